import argparse
import re
import sys


def die_polygon(def_file):
    with open(def_file) as handle:
        units = None
        for line in handle:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None:
                    raise SystemExit(f"outline: no UNITS ahead of DIEAREA in {def_file}")
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
                return units, points
            if line.startswith("COMPONENTS"):
                break
    raise SystemExit(f"outline: no DIEAREA in {def_file}")


# RECTANGLES OF A RECTILINEAR OUTLINE
# The outline is cut into horizontal slabs at every vertex height, each slab into the spans that
# lie inside, and slabs with the same spans are joined again.
def rectangles(points):
    edges = [(a, b) for a, b in zip(points, points[1:] + points[:1]) if a[0] == b[0]]
    heights = sorted({y for _, y in points})
    slabs = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if min(a[1], b[1]) < middle < max(a[1], b[1]))
        spans = list(zip(crossings[0::2], crossings[1::2]))
        if slabs and slabs[-1][2] == spans and slabs[-1][1] == low:
            slabs[-1][1] = high
        else:
            slabs.append([low, high, spans])
    return [(x1, low, x2, high) for low, high, spans in slabs for x1, x2 in spans]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="abstract whose obstructions cover the bounding box; rewritten")
    parser.add_argument("--free", action="append", default=[], help="layer left to the tile over the block")
    args = parser.parse_args()

    units, points = die_polygon(args.def_file)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    pieces = rectangles(points)

    def microns(value):
        return f"{value / units:g}"

    with open(args.lef) as handle:
        lines = handle.read().split("\n")

    # OBSTRUCTIONS
    # Each obstruction that covers the bounding box is replaced by the outline's rectangles, and
    # a layer left to the tile loses its obstruction.
    output = []
    inside = False
    layer = None
    replaced = 0
    freed = []
    for line in lines:
        text = line.strip()
        if text == "OBS":
            inside = True
        elif inside and text == "END":
            inside = False
        elif inside:
            found = re.match(r"LAYER\s+(\S+)", text)
            if found:
                layer = found.group(1)
                if layer in args.free:
                    freed.append(layer)
                    continue
            rect = re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", text)
            if rect and layer in args.free:
                continue
            if rect and tuple(round(float(value) * units) for value in rect.groups()) == box:
                indent = line[: len(line) - len(line.lstrip())]
                for x1, y1, x2, y2 in pieces:
                    output.append(f"{indent}RECT  {microns(x1)} {microns(y1)} {microns(x2)} {microns(y2)} ;")
                replaced += 1
                continue
        output.append(line)

    if replaced == 0:
        print(f"outline: no obstruction of {args.lef} covers the bounding box", file=sys.stderr)
        return 1
    missing = sorted(set(args.free) - set(freed))
    if missing:
        print(f"outline: {args.lef} has no obstruction on {', '.join(missing)}", file=sys.stderr)
        return 1
    with open(args.lef, "w") as handle:
        handle.write("\n".join(output))
    print(f"outline: {len(points)} vertices, {len(pieces)} rectangles, {replaced} obstructions cut to the outline, "
          f"{', '.join(freed) or 'no layer'} left free")
    return 0


if __name__ == "__main__":
    sys.exit(main())
