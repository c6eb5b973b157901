"""Static drop of the top's grid with each partition's current drawn along its pin straps."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

# RESISTANCES
# Sheet resistance in ohm a square and via resistance in ohm a cut, the values that the
# sign-off's static drop uses for ASAP7.
SHEET = {"M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"V6": 8.2, "V7": 8.2, "V8": 6.3}
LAYERS = ["M6", "M7", "M8", "M9"]

# A partition's current leaves its pin straps at every crossing of its own M5 grid.
DRAW_STEP_UM = 2.7


class Failure(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="MACRO=FILE, a partition's abstract")
    parser.add_argument("--power", action="append", default=[], help="MACRO=REPORT, the partition's own sign-off report")
    parser.add_argument("--cells", required=True, help="the top's instances.tsv from its sign-off power check")
    parser.add_argument("--sources", required=True, help="the floorplan's power_sources.toml")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.5)
    parser.add_argument("--model", choices=["spread", "centre"], default="spread",
                        help="centre draws each partition's current from the middle of each pin strap")
    return parser.parse_args()


def pairs(text):
    result = {}
    for item in text:
        name, _, value = item.partition("=")
        if not value:
            raise Failure(f"expected NAME=VALUE, got {item!r}")
        result[name] = value
    return result


# READING
def read_def(path, nets):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = {}
    block = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not block:
        raise Failure("no VIAS section in the DEF")
    for line in block.group(1).split(";"):
        found = re.search(r"-\s+(\S+).*\+ LAYERS (\S+) (\S+) (\S+).*\+ ROWCOL (\d+) (\d+)", line)
        if found:
            vias[found.group(1)] = (found.group(2), found.group(3), found.group(4), int(found.group(5)) * int(found.group(6)))
    placed = {}
    for found in re.finditer(r"^\s+- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
        placed[found.group(1)] = (found.group(2), int(found.group(3)) / units, int(found.group(4)) / units, found.group(5))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise Failure("no SPECIALNETS section in the DEF")
    wires = {net: [] for net in nets}
    cuts = {net: [] for net in nets}
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*- (\S+)", entry)
        if not head or head.group(1) not in nets:
            continue
        net = head.group(1)
        for piece in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            found = re.match(r"\s*(\S+) (\d+)(.*)", piece, re.S)
            if not found:
                raise Failure(f"unparsed wire of {net}: {piece.strip()[:80]}")
            layer, width, rest = found.group(1), int(found.group(2)) / units, found.group(3)
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest)
            via = re.search(r"\)\s+(\S+)\s*$", rest.strip())
            coords = []
            for x, y in points:
                last = coords[-1] if coords else (None, None)
                coords.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            if len(coords) == 1 and via and via.group(1) in vias:
                lower, cut, upper, count = vias[via.group(1)]
                if cut in CUT:
                    cuts[net].append((lower, upper, count, coords[0]))
            elif len(coords) == 2 and layer in SHEET:
                wires[net].append((layer, width, coords[0], coords[1]))
    return placed, wires, cuts


def read_pins(path, nets):
    text = Path(path).read_text()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    pins = {}
    for net in nets:
        block = re.search(rf"PIN {net}\b(.*?)END {net}\b", text, re.S)
        if not block:
            raise Failure(f"{path}: no pin {net}")
        rects = []
        layer = None
        for line in block.group(1).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found and layer == "M6":
                rects.append(tuple(float(value) for value in found.groups()))
        if not rects:
            raise Failure(f"{path}: pin {net} has no M6 shape")
        pins[net] = rects
    return float(size.group(1)), float(size.group(2)), pins


def place_rect(rect, origin_x, origin_y, orient, width, height):
    x0, y0, x1, y1 = rect
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "FN", "FS", "S"):
        raise Failure(f"orientation {orient} is not handled")
    return origin_x + x0, origin_y + y0, origin_x + x1, origin_y + y1


def read_sources(path):
    text = Path(path).read_text()
    result = {}
    for net, body in re.findall(r"sources\.(\w+) = \[(.*)\]", text):
        result[net] = [(layer, float(x), float(y)) for layer, x, y in re.findall(r'\["(\w+)", ([\d.]+), ([\d.]+)\]', body)]
    return result


# NETWORK
class Grid:
    def __init__(self):
        self.index = {}
        self.edges = []

    def node(self, layer, x, y):
        key = (layer, round(x, 4), round(y, 4))
        if key not in self.index:
            self.index[key] = len(self.index)
        return self.index[key]

    def resistor(self, first, second, ohms):
        if first != second:
            self.edges.append((first, second, ohms))


def strap(grid, layer, width, start, end, stops):
    """Connect the points along one straight wire, each to the next."""
    horizontal = abs(start[1] - end[1]) < 1e-6
    if horizontal:
        low, high = sorted((start[0], end[0]))
        line = stops.get((layer, "y", round(start[1], 4)), [])
        along = sorted({low, high, *[x for x in line if low - 1e-6 <= x <= high + 1e-6]})
        nodes = [grid.node(layer, x, start[1]) for x in along]
    else:
        low, high = sorted((start[1], end[1]))
        line = stops.get((layer, "x", round(start[0], 4)), [])
        along = sorted({low, high, *[y for y in line if low - 1e-6 <= y <= high + 1e-6]})
        nodes = [grid.node(layer, start[0], y) for y in along]
    for index in range(len(along) - 1):
        length = along[index + 1] - along[index]
        grid.resistor(nodes[index], nodes[index + 1], SHEET[layer] * max(length, 1e-4) / width)


def add_stop(stops, layer, point):
    x, y = point
    stops[(layer, "y", round(y, 4))].append(x)
    stops[(layer, "x", round(x, 4))].append(y)


def solve(grid, loads, fixed):
    count = len(grid.index)
    first = numpy.array([edge[0] for edge in grid.edges])
    second = numpy.array([edge[1] for edge in grid.edges])
    conductance = 1.0 / numpy.array([edge[2] for edge in grid.edges])
    current = numpy.zeros(count)
    for node, amperes in loads.items():
        current[node] += amperes
    free = numpy.ones(count, dtype=bool)
    free[list(fixed)] = False
    diagonal = numpy.bincount(first, conductance, count) + numpy.bincount(second, conductance, count)
    if numpy.any(diagonal[free] == 0):
        raise Failure("a node of the grid has no resistor")

    def apply(drop):
        flow = conductance * (drop[first] - drop[second])
        result = numpy.bincount(first, flow, count) - numpy.bincount(second, flow, count)
        result[~free] = 0.0
        return result

    # Conjugate gradients with a diagonal preconditioner, from zero drop everywhere.
    drop = numpy.zeros(count)
    residual = numpy.where(free, current, 0.0)
    inverse = numpy.where(free, 1.0 / numpy.where(diagonal > 0, diagonal, 1.0), 0.0)
    step = inverse * residual
    product = residual @ step
    target = 1e-10 * numpy.linalg.norm(residual)
    for _ in range(20 * count):
        if numpy.linalg.norm(residual) <= target:
            break
        pushed = apply(step)
        scale = product / (step @ pushed)
        drop += scale * step
        residual -= scale * pushed
        change = inverse * residual
        new_product = residual @ change
        step = change + (new_product / product) * step
        product = new_product
    else:
        raise Failure("the solver did not converge")
    return drop


def unreached(grid, fixed):
    neighbours = defaultdict(list)
    for first, second, _ in grid.edges:
        neighbours[first].append(second)
        neighbours[second].append(first)
    seen = set(fixed)
    pending = list(fixed)
    while pending:
        node = pending.pop()
        for other in neighbours[node]:
            if other not in seen:
                seen.add(other)
                pending.append(other)
    return len(grid.index) - len(seen)


# ANALYSIS
def analyse(net, args, placed, wires, cuts, abstracts, block_watts, cell_watts, sources):
    grid = Grid()
    stops = defaultdict(list)
    for lower, upper, count, point in cuts[net]:
        add_stop(stops, lower, point)
        add_stop(stops, upper, point)
    for layer, x, y in sources[net]:
        add_stop(stops, layer, (x, y))

    # Partition pin straps, with the points where each draws its current
    straps = []
    for name, (master, x, y, orient) in placed.items():
        if master not in abstracts:
            continue
        width, height, pins = abstracts[master]
        for rect in pins[net]:
            x0, y0, x1, y1 = place_rect(rect, x, y, orient, width, height)
            if x1 - x0 < y1 - y0:
                raise Failure(f"{name}: an upright M6 pin strap of {net} is not handled")
            straps.append((name, x0, x1, (y0 + y1) / 2, y1 - y0, x + width / 2))
    draws = defaultdict(list)
    for name, left, right, middle, thickness, centre in straps:
        if args.model == "centre":
            points = [(centre, middle)]
        else:
            steps = max(1, int((right - left) / DRAW_STEP_UM))
            points = [(left + (right - left) * (index + 0.5) / steps, middle) for index in range(steps)]
        for point in points:
            add_stop(stops, "M6", point)
        strap(grid, "M6", thickness, (left, middle), (right, middle), stops)
        draws[name] += [grid.node("M6", px, middle) for px, _ in points]

    # The top's own straps
    for layer, width, start, end in wires[net]:
        strap(grid, layer, width, start, end, stops)

    # Vias join the node of each layer at the cut's place
    for lower, upper, count, point in cuts[net]:
        cut = {"M6": "V6", "M7": "V7", "M8": "V8"}[lower]
        grid.resistor(grid.node(lower, *point), grid.node(upper, *point), CUT[cut] / count)

    # Loads: each partition's power over its draw points, the top's cells over its own M6 straps
    loads = defaultdict(float)
    for name, nodes in draws.items():
        master = placed[name][0]
        amperes = block_watts[master] / args.volts
        if args.model == "centre":
            # One node for the whole block, joined to the middle of every pin strap
            common = grid.node(name, 0.0, 0.0)
            for node in nodes:
                grid.resistor(common, node, 1e-6)
            nodes = [common]
        for node in nodes:
            loads[node] += amperes / len(nodes)
    own = [grid.node("M6", *point) for layer, width, start, end in wires[net] if layer == "M6"
           for point in (start, end)]
    if not own:
        raise Failure(f"{net}: the top has no M6 strap of its own for its cells")
    for node in own:
        loads[node] += cell_watts / args.volts / len(own)

    fixed = set()
    for layer, x, y in sources[net]:
        key = (layer, round(x, 4), round(y, 4))
        if key not in grid.index:
            raise Failure(f"{net}: source {layer} ({x}, {y}) lies on no node of the grid")
        fixed.add(grid.index[key])
    if not fixed:
        raise Failure(f"{net}: no source")
    cut_off = unreached(grid, fixed)
    if cut_off:
        raise Failure(f"{net}: {cut_off} nodes are not joined to any source")

    drop = solve(grid, loads, fixed)
    worst = max(loads, key=lambda node: drop[node])
    names = {index: key for key, index in grid.index.items()}
    total = sum(loads.values())
    return drop[worst], names[worst], total, len(grid.index), len(grid.edges)


def main():
    args = parse_args()
    nets = ["VDD", "VSS"]
    try:
        placed, wires, cuts = read_def(args.def_file, nets)
        abstracts = {master: read_pins(path, nets) for master, path in pairs(args.lef).items()}
        block_watts = {}
        for master, path in pairs(args.power).items():
            figures = json.loads(Path(path).read_text())["figures"]
            if "power_mw" not in figures:
                raise Failure(f"{path}: no power_mw figure")
            value = figures["power_mw"]
            block_watts[master] = float(value["value"] if isinstance(value, dict) else value) / 1000
        missing = set(abstracts) - set(block_watts)
        if missing:
            raise Failure(f"no power for {', '.join(sorted(missing))}")
        cell_watts = 0.0
        lines = Path(args.cells).read_text().splitlines()
        if not lines or lines[0].split("\t")[-1] != "total_w":
            raise Failure(f"{args.cells}: no total_w column")
        for line in lines[1:]:
            fields = line.split("\t")
            if fields[1] not in abstracts:
                cell_watts += float(fields[-1])
        sources = read_sources(args.sources)
        status = 0
        for net in nets:
            if not sources.get(net):
                raise Failure(f"no sources for {net}")
            if not wires[net] or not cuts[net]:
                raise Failure(f"{net}: no straps or vias in the DEF")
            drop, (layer, x, y), amperes, nodes, edges = analyse(net, args, placed, wires, cuts, abstracts,
                                                                 block_watts, cell_watts, sources)
            percent = 100 * drop / args.volts
            verdict = "PASS" if percent <= args.limit_pct else "FAIL"
            status |= verdict == "FAIL"
            print(f"{verdict} ir {net} ({args.model}): {percent:.2f}% ({1000 * drop:.1f} mV, at most {args.limit_pct}%)"
                  f" at {layer} ({x:.3f}, {y:.3f}); {amperes:.3f} A, {nodes} nodes, {edges} resistors")
        return status
    except (Failure, OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"FAIL ir: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
