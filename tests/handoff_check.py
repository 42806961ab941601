import csv
import hashlib
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

check = sys.argv[1]
handoff = Path(sys.argv[2])
design = "prairie_tbc"
failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def need(path):
    if not Path(path).is_file():
        print(f"FAIL no {path}")
        raise SystemExit(1)
    return Path(path)


def chain_table():
    summary, flops = [], []
    sections = need(handoff / "chains.txt").read_text().split("\n\n")
    for line in sections[0].splitlines()[1:]:
        chain, group, length, scan_in, scan_out, clock = line.split()
        summary.append(dict(chain=int(chain), group=int(group), length=int(length), scan_in=scan_in,
                            scan_out=scan_out, clock=clock))
    for line in sections[1].splitlines()[1:]:
        chain, position, cell, flop = line.split()
        flops.append(dict(chain=int(chain), position=int(position), cell=cell, flop=flop))
    return summary, flops


def netlist_ports(path):
    ports = {}
    with open(path) as file:
        for line in file:
            if line.startswith(" wire "):
                break
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", line)
            if not found:
                continue
            direction, high, low, name = found.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


# instances and their connections, from a flat netlist written by OpenROAD
def read_netlist(path):
    instances = {}
    text = need(path).read_text()
    body = text[text.index(";", text.index("module ")) + 1:]
    for statement in body.split(";"):
        found = re.match(r"\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not found or found.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        cell, name, connections = found.groups()
        pins = {pin: plain(net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        instances[plain(name)] = (cell, pins)
    return instances


def liberty_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        cell = pin = None
        for line in open(path):
            found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            if re.match(r'\s*direction\s*:\s*"?output', line) and cell and pin:
                outputs[cell].add(pin)
    return outputs


if check == "pins":
    rows = list(csv.DictReader(open(need(handoff / "pins.csv"))))
    print(f"pins: {len(rows)} pads")
    if len(rows) != 76:
        fail(f"{len(rows)} pads in the pin list, the chip has 76")
    sides = Counter(row["side"] for row in rows)
    print("pins: " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))
    if sides != Counter(north=26, west=18, south=16, east=16):
        fail("pads on each side differ from 26 north, 18 west, 16 south and 16 east")
    supplies = Counter(row["pin"] for row in rows if row["direction"] in ("power", "ground"))
    if supplies != Counter(VDD=5, VSS=5, IOVDD=3, IOVSS=3):
        fail(f"supply pads {dict(supplies)}, planned five VDD and VSS, three IOVDD and IOVSS")

    # sides and order
    allowed = {
        "north": r"strobe_[iq]\[\d+\]|VDD|VSS",
        "west": r"strobe_sample\[\d+\]|strobe_clk|strobe_valid|VDD|VSS",
        "south": r"clk|rst_n|arm|done|test_mode|scan_en|spi_\w+|IOVDD|IOVSS|VDD|VSS",
        "east": r"rd_clk|rd_valid|rd_data\[\d+\]|IOVDD|IOVSS|VDD|VSS",
    }
    for side, pattern in allowed.items():
        placed = sorted((row for row in rows if row["side"] == side), key=lambda row: int(row["order"]))
        for row in placed:
            if not re.fullmatch(pattern, row["pin"]):
                fail(f"{row['pin']} is on the {side} side")
        if [int(row["order"]) for row in placed] != list(range(1, len(placed) + 1)):
            fail(f"the order on the {side} side is not 1 to {len(placed)}")
        along = [float(row["x_um"] if side in ("north", "south") else row["y_um"]) for row in placed]
        if along != sorted(along):
            fail(f"the order on the {side} side does not follow the coordinates")
    by_pin = {row["pin"]: row for row in rows}
    if by_pin.get("clk", {}).get("side") != "south" or by_pin.get("clk", {}).get("order") != "1":
        fail("clk is not the first pad of the south side, next to the southwest corner")

    # uses
    for row in rows:
        if not row["function"] or not row["pad"] or not row["pad_cell"]:
            fail(f"{row['pin']} lacks its function, pad or pad cell")
    for chain in range(8):
        for pin, role in ((f"strobe_sample[{chain}]", "scan in"), (f"rd_data[{chain}]", "scan out")):
            if not by_pin.get(pin, {}).get("test_use", "").startswith(f"{role} of chain {chain} "):
                fail(f"{pin} is not listed as the {role} of chain {chain}")
    if "shift clock" not in by_pin.get("clk", {}).get("test_use", ""):
        fail("clk is not listed as the shift clock")

    # against the netlist's ports and the abstract's pin shapes
    ports = netlist_ports(need(handoff / f"{design}.v"))
    signals = {row["pin"]: row["direction"] for row in rows if row["direction"] not in ("power", "ground")}
    if signals != ports:
        fail(f"signal pins differ from the netlist's ports: {sorted(set(signals.items()) ^ set(ports.items()))}")
    shapes = Counter()
    lef_directions = {}
    for line in need(handoff / "work/lef_pins.txt").read_text().splitlines()[1:]:
        pin, use, direction, x, y = line.split()
        shapes[(pin, round(float(x), 1), round(float(y), 1))] += 1
        if use in ("signal", "clock"):
            lef_directions[pin] = direction
    if lef_directions != signals:
        fail(f"directions differ from the abstract's: {sorted(set(signals.items()) ^ set(lef_directions.items()))[:6]}")
    listed = Counter((row["pin"], round(float(row["x_um"]), 1), round(float(row["y_um"]), 1)) for row in rows)
    if listed != shapes:
        fail(f"pads differ from the abstract's pin shapes: {sorted((listed - shapes) + (shapes - listed))[:6]}")
    print(f"pins: {len(signals)} signal pins as in the netlist, {sum(supplies.values())} supply pads, "
          f"{sum(shapes.values())} pin shapes in the abstract at the listed centres")

elif check == "chains":
    summary, flops = chain_table()
    platform = os.environ["PLATFORM_DIR"]
    outputs = liberty_outputs([f"{platform}/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
                               f"{platform}/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"])
    instances = read_netlist(handoff / f"{design}.v")
    drivers, loads = {}, defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                drivers[net] = (name, pin)
            elif net:
                loads[net].append((name, pin))
    scan_flops = sorted(name for name, (cell, pins) in instances.items() if "SCD" in pins)
    print(f"chains: {len(instances)} instances in the netlist, {len(scan_flops)} scan flops")

    def source(net):
        # back through repair buffers and delay cells
        while net in drivers:
            name, pin = drivers[net]
            cell, pins = instances[name]
            if not re.match(r"sg13g2_(buf|dlygate)", cell):
                return name, pin
            net = pins["A"]
        return None, None

    def reaches_port(net, port, depth=12):
        for name, pin in loads[net]:
            cell, pins = instances[name]
            if cell.startswith("sg13g2_IOPadOut") and pins.get("pad") == port:
                return True
            if depth and (re.match(r"sg13g2_(buf|dlygate)", cell) or (cell.startswith("sg13g2_mux2") and pin == "A1")):
                if reaches_port(pins["X"], port, depth - 1):
                    return True
        return False

    if len(summary) != 8:
        fail(f"{len(summary)} chains described, the chip has 8")
    by_chain = defaultdict(list)
    for flop in flops:
        by_chain[flop["chain"]].append(flop)
    for chain in summary:
        number = chain["chain"]
        listed = sorted(by_chain[number], key=lambda flop: flop["position"])
        problems = []
        if chain["scan_in"] != f"strobe_sample[{number}]" or chain["scan_out"] != f"rd_data[{number}]":
            problems.append(f"runs from {chain['scan_in']} to {chain['scan_out']}")
        if chain["group"] != number // 2 or chain["clock"] != f"clk_shift_g{number // 2}":
            problems.append(f"is in group {chain['group']} on {chain['clock']}")
        if chain["length"] != len(listed) or [flop["position"] for flop in listed] != list(range(1, len(listed) + 1)):
            problems.append(f"has length {chain['length']} and {len(listed)} flops listed")
        previous = None
        for flop in listed:
            if flop["flop"] not in instances or "SCD" not in instances[flop["flop"]][1]:
                problems.append(f"lists {flop['flop']}, no scan flop of the netlist")
                break
            cell, pins = instances[flop["flop"]]
            if cell != flop["cell"]:
                problems.append(f"gives {flop['flop']} as {flop['cell']}, the netlist as {cell}")
            name, pin = source(pins["SCD"])
            if previous is None:
                pad = instances.get(name, ("", {}))
                if not (pad[0].startswith("sg13g2_IOPadIn") and pad[1].get("pad") == chain["scan_in"]):
                    problems.append(f"starts at {flop['flop']}, whose SCD comes from {name} {pin}")
                    break
            elif (name, pin) != (previous, "Q"):
                problems.append(f"has {flop['flop']} at {flop['position']}, whose SCD comes from {name} {pin}, "
                                f"not from {previous} Q")
                break
            previous = flop["flop"]
        if previous and not reaches_port(instances[previous][1]["Q"], chain["scan_out"]):
            problems.append(f"ends at {previous}, whose Q does not reach {chain['scan_out']}")
        for problem in problems:
            fail(f"chain {number} {problem}")
        print(f"chains: chain {number}, {len(listed)} flops from {chain['scan_in']} to {chain['scan_out']}"
              f"{', as connected in the netlist' if not problems else ''}")
    listed_flops = [flop["flop"] for flop in flops]
    if sorted(listed_flops) != scan_flops:
        fail(f"the chains list {len(listed_flops)} flops ({len(set(listed_flops))} different), "
             f"the netlist has {len(scan_flops)} scan flops")

elif check == "ir":
    text = need(handoff / "ir.txt").read_text()
    manifest = need(handoff / "manifest.txt").read_text()
    found = re.search(r"^database \S+ sha256 (\w+)", text, re.M)
    reference = re.search(r"^database \S+ sha256 (\w+)", manifest, re.M)
    if not found or not reference or found.group(1) != reference.group(1):
        fail("the IR reports name another database than the handoff's")
    for line in text.splitlines():
        if re.search(r": no sign-off report|judged another database|holds no power|unread item", line):
            fail(line)
    rows = {}
    lines = text.splitlines()
    header = next((index for index, line in enumerate(lines) if line.startswith("workload ")), None)
    for line in lines[header + 1:] if header is not None else []:
        found = re.match(r"(acquisition|scan shift)\s+(\w+)\s+([\d.]+)\s+(VDD|VSS)\s+(\w+)\s+([\d.]+)\s+([\d.]+)"
                         r"\s+([\d.]+)\s+([\d.]*)\s+([\d.]+)\s+([\d.]+)\s+(\S+)", line)
        if found:
            rows[(found.group(1), found.group(4))] = found.groups()
    for workload in ("acquisition", "scan shift"):
        for rail in ("VDD", "VSS"):
            row = rows.get((workload, rail))
            if not row:
                fail(f"no {rail} drop for the {workload} workload")
                continue
            _, mode, power, _, status, percent, limit, millivolts, _, x, y, node = row
            print(f"ir: {workload} ({mode}), {power} mW, {rail} {percent}% ({millivolts} mV) at {node} ({x}, {y}), "
                  f"limit {limit}%")
            if status != "pass" or float(percent) > float(limit):
                fail(f"{workload} {rail} drop {percent}% against {limit}%, status {status}")
    logs = sorted(path.name for path in (handoff / "ir").glob("*.log"))
    if logs != ["func_VDD.log", "func_VSS.log", "shift_VDD.log", "shift_VSS.log"]:
        fail(f"sign-off IR logs {logs}")

elif check == "sims":
    summary, _ = chain_table()
    shift = need(handoff / "shift_sim.log").read_text()
    if not re.search(r"^shift simulation: passed", shift, re.M):
        fail("the shift simulation did not pass")
    for chain in summary:
        found = re.search(rf"^chain {chain['chain']}: (\d+) bits out of rd_data\[{chain['chain']}\] after (\d+) shifts, "
                          r"as described", shift, re.M)
        if not found or int(found.group(2)) != chain["length"]:
            fail(f"the shift simulation does not find chain {chain['chain']} at {chain['length']} flops")
    bist = need(handoff / "bist_sim.log").read_text()
    for line in bist.splitlines():
        if line.startswith("FAIL"):
            fail(f"memory BIST simulation: {line[5:]}")
    if not re.search(r"^memory BIST: passed, 8 banks", bist, re.M):
        fail("the memory BIST simulation did not pass")
    banks = re.findall(r"^bank (\d): passed", bist, re.M)
    if sorted(banks) != [str(bank) for bank in range(8)]:
        fail(f"banks passed: {' '.join(banks) or 'none'}")
    for line in shift.splitlines() + bist.splitlines():
        if re.match(r"(shift simulation|memory BIST|MBIST_RESULT|simulation run time)", line):
            print(f"sims: {line}")

elif check == "manifest":
    listed = 0
    for line in need(handoff / "manifest.txt").read_text().splitlines():
        found = re.match(r"(\S+)\s+([0-9a-f]{64}|missing)  ", line)
        if not found:
            continue
        listed += 1
        name, digest = found.groups()
        path = handoff / name
        if digest == "missing" or not path.is_file():
            fail(f"{name} is missing")
            continue
        sha = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                sha.update(block)
        if sha.hexdigest() != digest:
            fail(f"{name} differs from its manifest entry")
    print(f"manifest: {listed} files")
    if listed < 17:
        fail(f"{listed} files in the manifest, at least 17 planned")

else:
    fail(f"no check {check}")

raise SystemExit(1 if failures else 0)
