import sys

from held_nets import net_entries, net_shapes

# half widths in database units, with 0.1 um of room on each side
SEGMENT_HALF = {"Metal1": 180, "Metal2": 200}
VIA_HALF = 250
PATCH_ROOM = 100

# A Metal1 shape or a Via1 landing, with its Metal1 pad, takes the whole place under it. A Metal2 shape
# or a Via2 landing takes only the pins under it.
LEVEL = {"Metal1": "cell", "Via1": "cell", "Metal2": "pin", "Via2": "pin"}


def row_ys(def_file):
    ys = set()
    with open(def_file) as file:
        for line in file:
            if line.startswith("ROW "):
                ys.add(int(line.split()[4]))
    if not ys:
        sys.exit(f"{def_file}: no rows")
    return sorted(ys)


# Every Metal1 and Metal2 wire, patch and Via1 or Via2 landing of a routed net, as x ranges of the rows
# that it crosses. A cell placed under one can find its pin access taken by a wire that the ECO holds.
def main(def_file, out_file):
    ys = row_ys(def_file)
    height = ys[1] - ys[0]
    first = ys[0]
    rectangles = 0
    lines = 0
    with open(out_file, "w") as out:
        for name, entry in net_entries(def_file, "NETS").items():
            segments, vias, patches = net_shapes(entry)
            boxes = []
            for layer, x0, y0, _, x1, y1, _ in segments:
                if layer not in SEGMENT_HALF:
                    continue
                half = SEGMENT_HALF[layer]
                boxes.append((LEVEL[layer], min(x0, x1) - half, min(y0, y1) - half,
                              max(x0, x1) + half, max(y0, y1) + half))
            for via, x, y in vias:
                level = via[:4].capitalize()
                if level in LEVEL:
                    boxes.append((LEVEL[level], x - VIA_HALF, y - VIA_HALF, x + VIA_HALF, y + VIA_HALF))
            for layer, x0, y0, x1, y1 in patches:
                if layer in SEGMENT_HALF:
                    boxes.append((LEVEL[layer], min(x0, x1) - PATCH_ROOM, min(y0, y1) - PATCH_ROOM,
                                  max(x0, x1) + PATCH_ROOM, max(y0, y1) + PATCH_ROOM))
            ranges = {}
            for level, x0, y0, x1, y1 in boxes:
                rectangles += 1
                low = max(0, (y0 - first) // height)
                high = min(len(ys) - 1, (y1 - first) // height)
                for index in range(low, high + 1):
                    ranges.setdefault((ys[index], level), []).append((x0, x1))

            # ranges of one net in one row merged
            for (y, level), spans in ranges.items():
                spans.sort()
                start, end = spans[0]
                for left, right in spans[1:] + [(None, None)]:
                    if left is not None and left <= end:
                        end = max(end, right)
                        continue
                    out.write(f"{y} {level} {start} {end} {name}\n")
                    lines += 1
                    start, end = left, right
    print(f"wire shapes: {rectangles}, row ranges: {lines}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: wire_sites.py DEF OUT")
    main(sys.argv[1], sys.argv[2])
