import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path

from ir_spread import SHEET, Failure, pairs, place_rect, read_def, read_pins

TOP_LAYERS = ["M7", "M8", "M9"]
MIDDLE_REACH_UM = 1.0


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="the sign-off's ir folder (NET.voltage.csv, NET.current.csv)")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the sign-off read")
    parser.add_argument("--lef", action="append", default=[], help="MACRO=FILE, a partition's abstract")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--worst", type=int, default=8)
    return parser.parse_args()


def point(x, y):
    return round(float(x), 4), round(float(y), 4)


# READING
def read_voltages(path, net, volts):
    drops = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Failure(f"{path}: unexpected header")
        for name, _, _, x, y, value in rows:
            drop = volts - float(value) if net == "VDD" else float(value)
            drops.append((drop, name, float(x), float(y)))
    if not drops:
        raise Failure(f"{path}: no node")
    return drops


def read_currents(path):
    """The segments on M6 and above: (layer, point) at each end and the current."""
    segments = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, [""])[0] != "Node0 Layer":
            raise Failure(f"{path}: unexpected header")
        for layer0, x0, y0, layer1, x1, y1, amperes in rows:
            if layer0 in ("M6", "M7", "M8", "M9"):
                segments.append((layer0, point(x0, y0), layer1, point(x1, y1), float(amperes)))
    if not segments:
        raise Failure(f"{path}: no segment on M6 or above")
    return segments


def strap_widths(wires):
    """The widest strap of each layer, the top's straps being one width a layer."""
    widths = defaultdict(float)
    for layer, width, _, _ in wires:
        widths[layer] = max(widths[layer], width)
    return widths


# PIN STRAPS
def middle_shares(net, placed, abstracts, segments):
    """Each partition's current at the middles of its pin straps, and the drop along M6 from there."""
    by_node = defaultdict(list)
    rows_m6 = defaultdict(set)
    for segment in segments:
        by_node[(segment[0], segment[1])].append(segment)
        by_node[(segment[2], segment[3])].append(segment)
        for layer, place in ((segment[0], segment[1]), (segment[2], segment[3])):
            if layer == "M6":
                rows_m6[place[1]].add(place[0])
    rows = {}
    for name, (master, x, y, orient) in sorted(placed.items()):
        if master not in abstracts:
            continue
        width, height, pins = abstracts[master]
        along = up = weighted = worst = 0.0
        for rect in pins[net]:
            x0, y0, x1, y1 = place_rect(rect, x, y, orient, width, height)
            # The solver draws the load at the strap's node nearest its middle, which is a via's own
            # node where an M7 strap lies close by.
            middle = point((x0 + x1) / 2, (y0 + y1) / 2)
            nearest = min(rows_m6.get(middle[1], []), key=lambda x: abs(x - middle[0]), default=None)
            if nearest is None or abs(nearest - middle[0]) > MIDDLE_REACH_UM:
                raise Failure(f"{net}: no node near the middle of a pin strap of {name} {middle}")
            touching = by_node[("M6", (nearest, middle[1]))]
            for layer0, start, layer1, end, amperes in touching:
                if layer0 == layer1 == "M6":
                    length = abs(start[0] - end[0])
                    drop = amperes * SHEET["M6"] * length / (y1 - y0)
                    along += amperes
                    weighted += amperes * drop
                    worst = max(worst, drop)
                elif {layer0, layer1} == {"M6", "M7"}:
                    up += amperes
        total = along + up
        rows[name] = (total, up / total if total else 0.0, weighted / along if along else 0.0, worst)
    return rows


# TOP STRAPS
def worst_segments(segments, widths, count):
    """The largest drops across single segments of the top's straps, a layer at a time."""
    found = defaultdict(list)
    for layer0, start, layer1, end, amperes in segments:
        if layer0 != layer1 or layer0 not in TOP_LAYERS:
            continue
        length = abs(start[0] - end[0]) + abs(start[1] - end[1])
        found[layer0].append((amperes * SHEET[layer0] * length / widths[layer0], amperes, length, start, end))
    return {layer: sorted(items, reverse=True)[:count] for layer, items in found.items()}


def main():
    args = parse_args()
    try:
        placed, wires, _ = read_def(args.def_file, ["VDD", "VSS"])
        abstracts = {master: read_pins(path, ["VDD", "VSS"]) for master, path in pairs(args.lef).items()}
        if not abstracts:
            raise Failure("no partition abstract given")
        for net in ("VDD", "VSS"):
            folder = Path(args.ir)
            drops = sorted(read_voltages(folder / f"{net}.voltage.csv", net, args.volts), reverse=True)
            segments = read_currents(folder / f"{net}.current.csv")
            widths = strap_widths(wires[net])
            missing = [layer for layer in TOP_LAYERS if not widths[layer]]
            if missing:
                raise Failure(f"{net}: no strap on {', '.join(missing)} in the DEF")

            print(f"{net}: worst nodes")
            for drop, name, x, y in drops[:args.worst]:
                print(f"  {name:24s} ({x:8.3f}, {y:8.3f})  {1000 * drop:6.2f} mV  {100 * drop / args.volts:5.2f}%")
            partitions = {name for name, (master, *_) in placed.items() if master in abstracts}
            cell = next(item for item in drops if item[1] not in partitions)
            print(f"  worst top cell {cell[1]} ({cell[2]:.3f}, {cell[3]:.3f}) {100 * cell[0] / args.volts:.2f}%")

            print(f"{net}: partitions (current at the pin straps' middles, share straight up into M7 there,"
                  f" drop along M6 from the middle to the nearest M7 crossing)")
            at_node = {name: drop for drop, name, _, _ in drops}
            for name, (total, up, mean, worst) in middle_shares(net, placed, abstracts, segments).items():
                drop = at_node[name]
                print(f"  {name:10s} {100 * drop / args.volts:5.2f}% {1000 * drop:6.2f} mV; {1000 * total:6.1f} mA,"
                      f" {100 * up:3.0f}% up at the middle; M6 {1000 * mean:5.2f} mV (current-weighted),"
                      f" {1000 * worst:5.2f} mV at most; above the M6 crossing {1000 * (drop - mean):5.2f} mV")

            print(f"{net}: largest drops across one segment of the top's straps")
            for layer, items in sorted(worst_segments(segments, widths, 3).items()):
                for drop, amperes, length, start, end in items:
                    print(f"  {layer} {widths[layer]:.3f} um  {start} to {end}  {1000 * amperes:5.2f} mA"
                          f" over {length:6.3f} um  {1000 * drop:5.2f} mV")
        return 0
    except (Failure, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"FAIL ir sites: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
