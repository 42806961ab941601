import os
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def net_entries(def_file, section):
    entries = {}
    inside = False
    name = None
    lines = []
    with open(def_file) as file:
        for line in file:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                break
            if name is None:
                name = line.split()[1]
                lines = []
            lines.append(line)
            if line.rstrip().endswith(";"):
                entries[name] = "".join(lines)
                name = None
    if name is not None:
        sys.exit(f"{def_file}: {section} ends inside net {name}")
    return entries


def read_names(file_name):
    with open(file_name) as file:
        return {line.strip() for line in file if line.strip()}


# Each routed statement of a regular net, as segments (default extension -1), vias and patches.
def net_shapes(entry):
    segments = []
    vias = []
    patches = []
    for line in entry.splitlines():
        text = line.strip().rstrip(";").strip()
        match = re.match(r"^(?:\+ (?:ROUTED|FIXED|COVER) |NEW )(\S+) (.*)$", text)
        if not match:
            continue
        layer, rest = match.groups()
        x = y = None
        previous = None
        tokens = re.findall(r"\([^)]*\)|RECT \([^)]*\)|\S+", rest)
        for token in tokens:
            if token.startswith("RECT"):
                offsets = [int(value) for value in token[4:].strip(" ()").split()]
                patches.append((layer, x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]))
                continue
            if token.startswith("("):
                fields = POINT.match(token).groups()
                x = x if fields[0] == "*" else int(fields[0])
                y = y if fields[1] == "*" else int(fields[1])
                extension = -1 if fields[2] is None else int(fields[2])
                if previous is not None:
                    segments.append((layer, *previous, x, y, extension))
                previous = (x, y, extension)
                continue
            vias.append((token, x, y))
            previous = None
    return segments, vias, patches


# Tcl data of every net that keeps its wires, for the routing session to turn into special wires, and
# the guides of the nets that it routes
def shapes(prefix):
    changed = read_names(f"{prefix}_changed.txt")
    entries = net_entries(f"{prefix}_unrouted.def", "NETS")
    missing = changed - set(entries)
    if missing:
        sys.exit(f"{len(missing)} changed nets not in the DEF, for example {sorted(missing)[0]}")
    held = 0
    with open(f"{prefix}_held.tcl", "w") as out:
        for name, entry in entries.items():
            if name in changed:
                continue
            segments, vias, patches = net_shapes(entry)
            segment_text = " ".join(" ".join(str(value) for value in segment) for segment in segments)
            via_text = " ".join(" ".join(str(value) for value in via) for via in vias)
            patch_text = " ".join(" ".join(str(value) for value in patch) for patch in patches)
            out.write(f"hold_net {{{name}}} {{{segment_text}}} {{{via_text}}} {{{patch_text}}}\n")
            held += 1

    guided = set()
    with open(f"{prefix}.guide") as guides, open(f"{prefix}_changed.guide", "w") as out:
        name = None
        keep = False
        for line in guides:
            text = line.strip()
            if name is None:
                name = text
                keep = name in changed
                if keep:
                    guided.add(name)
            elif text == ")":
                name = None
            if keep:
                out.write(line)
    print(f"nets held: {held}, nets to route: {len(changed)}, with guides: {len(guided)}")

    # The detailed router leaves a net without guides unrouted and reports no violation for it.
    unguided = changed - guided
    if unguided:
        sys.exit(f"{len(unguided)} nets to route have no guide, for example {sorted(unguided)[0]}")


# Held nets that the last pass's violations name are released for the next pass.
def release(prefix):
    changed = read_names(f"{prefix}_changed.txt")
    released = read_names(f"{prefix}_released.txt") if os.path.exists(f"{prefix}_released.txt") else set()
    found = set()
    violations = 0
    with open(f"{prefix}_drc.rpt") as report:
        for line in report:
            if line.startswith("violation type"):
                violations += 1
            if "srcs:" not in line:
                continue
            for source in line.split("srcs:")[1].split():
                if not source.startswith("net:"):
                    continue
                name = source[4:]
                if name not in changed and name not in ("VDD", "VSS"):
                    found.add(name)
    if violations == 0:
        sys.exit(f"{prefix}_drc.rpt lists no violation, so the pass should have finished")
    with open(f"{prefix}_released.txt", "w") as out:
        for name in sorted(released | found):
            out.write(name + "\n")
    print(f"violations: {violations}, held nets in them: {len(found)}, released in all: {len(released | found)}")


# The routed DEF with the held nets moved back from its special nets to its nets, with the
# statements that the DEF before routing gave them.
def splice(prefix):
    routed_file = f"{prefix}_routed.def"
    out_file = f"{prefix}.def"
    changed = read_names(f"{prefix}_changed.txt")
    before = net_entries(f"{prefix}_unrouted.def", "NETS")
    held = {name: entry for name, entry in before.items() if name not in changed}
    special = net_entries(routed_file, "SPECIALNETS")
    routed = net_entries(routed_file, "NETS")
    lost = set(held) - set(special) - set(routed)
    if lost:
        sys.exit(f"{len(lost)} held nets missing after routing, for example {sorted(lost)[0]}")
    unrouted = changed - set(routed)
    if unrouted:
        sys.exit(f"{len(unrouted)} changed nets missing after routing, for example {sorted(unrouted)[0]}")

    with open(routed_file) as file:
        lines = file.readlines()
    out_lines = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("SPECIALNETS ") or line.startswith("NETS "):
            section = line.split()[0]
            entries = net_entries_from(lines, index)
            if section == "SPECIALNETS":
                kept = [entry for name, entry in entries if name not in held]
            else:
                kept = [entry for name, entry in entries if name not in held] + list(held.values())
            out_lines.append(f"{section} {len(kept)} ;\n")
            out_lines.extend(kept)
            while not lines[index].startswith("END " + section):
                index += 1
            out_lines.append(lines[index])
            index += 1
            continue
        out_lines.append(line)
        index += 1
    with open(out_file, "w") as out:
        out.writelines(out_lines)
    print(f"held nets restored: {len(held)}, routed nets: {len(routed) - len(set(routed) & set(held))}")


def net_entries_from(lines, start):
    section = lines[start].split()[0]
    entries = []
    name = None
    block = []
    for line in lines[start + 1:]:
        if line.startswith("END " + section):
            break
        if name is None:
            name = line.split()[1]
            block = []
        block.append(line)
        if line.rstrip().endswith(";"):
            entries.append((name, "".join(block)))
            name = None
    return entries


if __name__ == "__main__":
    commands = {"shapes": shapes, "release": release, "splice": splice}
    if len(sys.argv) != 3 or sys.argv[1] not in commands:
        sys.exit("usage: held_nets.py shapes|release|splice STAGE_DIR/NAME")
    commands[sys.argv[1]](sys.argv[2])
