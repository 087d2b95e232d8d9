#!/usr/bin/env python3
# Supply straps and M5-to-M8 stacks of each tile copy in the top, against the static IR drop

import argparse
import csv
import math
import re
from collections import defaultdict

NETS = ("VDD", "VSS")
M5_OHMS_PER_SQUARE = 0.463


# tile abstract
def read_lef(path, macro):
    size = None
    pins = defaultdict(list)
    inside = False
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin in NETS:
                x1, y1, x2, y2 = map(float, words[1:5])
                pins[pin].append((layer, x1, y1, x2, y2))
    return size, pins


# top DEF: die, tile copies, via definitions, special wiring
def read_def(path, master):
    units = 1000.0
    die = None
    tiles = {}
    vias = {}
    wiring = {net: {"wires": [], "vias": []} for net in NETS}
    section = None
    net = None
    statement = []
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

    with open(path) as def_file:
        for line in def_file:
            if section is None:
                if line.startswith("UNITS DISTANCE"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                    die = [n / units for n in numbers[:4]]
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("VIAS"):
                    section = "vias"
                elif line.startswith("SPECIALNETS"):
                    section = "specialnets"
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "components":
                if master not in line:
                    continue
                match = placement.match(line)
                if match and match.group(2) == master:
                    name, _, x, y, orient = match.groups()
                    tiles[name] = (int(x) / units, int(y) / units, orient)

            elif section == "vias":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    name, cuts = via_cuts(" ".join(statement))
                    vias[name] = cuts
                    statement = []

            elif section == "specialnets":
                words = line.split()
                if words and words[0] == "-":
                    net = words[1] if words[1] in NETS else None
                    continue
                if net is None:
                    continue
                special_statement(words, wiring[net], units)

    return die, tiles, vias, wiring


# via name to (cut layer, cut rows, cut columns)
def via_cuts(text):
    name = text.split()[1]
    rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", text)
    layers = re.search(r"LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
    if layers:
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        return name, (layers.group(2), rows, columns)
    cuts = re.findall(r"RECT\s+(V\d)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    rows = len({y for _, _, y in cuts})
    columns = len({x for _, x, _ in cuts})
    return name, (cuts[0][0], rows, columns)


# single-cut vias of the technology, absent from the DEF's list
def library_via(name):
    match = re.fullmatch(r"VIA(\d)\d", name)
    return ("V" + match.group(1), 1, 1) if match else (None, 0, 0)


def special_statement(words, wiring, units):
    if not words or words[0] not in ("+", "NEW") or "SHAPE" not in words:
        return
    start = 2 if words[0] == "+" else 1
    if words[start - 1] not in ("ROUTED", "NEW", "FIXED", "COVER"):
        return
    layer = words[start]
    width = float(words[start + 1]) / units
    shape = words[words.index("SHAPE") + 1]
    points = []
    index = words.index("SHAPE") + 2
    via = None
    while index < len(words):
        if words[index] == "(":
            x = words[index + 1]
            y = words[index + 2]
            previous = points[-1] if points else (0.0, 0.0)
            points.append((previous[0] if x == "*" else int(x) / units,
                           previous[1] if y == "*" else int(y) / units))
            index += 4
        elif words[index] == ";":
            break
        else:
            via = words[index]
            index += 1
    if via:
        wiring["vias"].append((layer, points[-1][0], points[-1][1], via))
    elif len(points) == 2:
        wiring["wires"].append((layer, width, shape, points[0], points[1]))


# tile frame to top frame
def place(rect, origin, size, orient):
    x1, y1, x2, y2 = rect
    height = size[1]
    if orient in ("FS", "MX"):
        y1, y2 = height - y2, height - y1
    elif orient not in ("N", "R0"):
        raise ValueError("orientation " + orient)
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


def top_to_tile_y(y, origin, size, orient):
    if orient in ("FS", "MX"):
        return size[1] - (y - origin[1])
    return y - origin[1]


# sign-off voltages at the tile nodes, and the worst node of the net
def tile_voltages(path, net, volts):
    voltages = {}
    worst = (0.0, "")
    with open(path) as table:
        for row in csv.DictReader(table):
            name = row["Instance"]
            voltage = float(row["Voltage"])
            drop = volts - voltage if net == "VDD" else voltage
            worst = max(worst, (drop, name))
            if "g_tile" in name:
                voltages[name] = (float(row["X location"]), float(row["Y location"]), voltage)
    return voltages, worst


# M5 current next to each tile node
def m5_segments(path, nodes):
    wanted = {(round(x, 3), round(y, 3)) for x, y in nodes}
    strap_x = {x for x, _ in wanted}
    found = defaultdict(list)
    with open(path) as table:
        next(table)
        for line in table:
            if not line.startswith("M5,") or ",M5," not in line:
                continue
            fields = line.split(",")
            x = round(float(fields[1]), 3)
            if x not in strap_x:
                continue
            first = (x, round(float(fields[2]), 3))
            second = (round(float(fields[4]), 3), round(float(fields[5]), 3))
            current = float(fields[6])
            for node, other in ((first, second), (second, first)):
                if node in wanted:
                    found[node].append((abs(other[1] - node[1]), current))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--ir", help="folder with NET.voltage.csv and NET.current.csv")
    parser.add_argument("--master", default="nfp_tile")
    parser.add_argument("--volts", type=float, default=0.7)
    arguments = parser.parse_args()

    size, pins = read_lef(arguments.lef, arguments.master)
    die, tiles, vias, wiring = read_def(arguments.def_path, arguments.master)
    middle = (die[1] + die[3]) / 2
    stack_levels = {"V5", "V6", "V7"}

    # straps, M8 straps and stacks by tile and net
    results = {}
    for name, (x, y, orient) in sorted(tiles.items(), key=lambda item: natural(item[0])):
        row = "upper" if y > middle else "lower"
        tile_box = place((0, 0, size[0], size[1]), (x, y), size, orient)
        for net in NETS:
            straps = [place(rect[1:], (x, y), size, orient) for rect in pins[net] if rect[0] == "M5"]
            strap_x = sorted(round((s[0] + s[2]) / 2, 3) for s in straps)
            strap_low = min(s[1] for s in straps)
            strap_high = max(s[3] for s in straps)

            m8 = []
            for layer, width, _, start, end in wiring[net]["wires"]:
                if layer != "M8" or start[1] != end[1]:
                    continue
                low, high = start[1] - width / 2, start[1] + width / 2
                if high > tile_box[1] and low < tile_box[3] and min(start[0], end[0]) < tile_box[2] \
                        and max(start[0], end[0]) > tile_box[0]:
                    m8.append((start[1], low, high))
            m8.sort()

            stacks = defaultdict(dict)
            for layer, via_x, via_y, via in wiring[net]["vias"]:
                cut_layer, rows, columns = vias.get(via) or library_via(via)
                if cut_layer not in stack_levels:
                    continue
                if round(via_x, 3) in strap_x and strap_low <= via_y <= strap_high:
                    stacks[(round(via_x, 3), round(via_y, 3))][cut_layer] = rows * columns

            crossings = len(strap_x) * len(m8)
            complete = {key: levels for key, levels in stacks.items() if set(levels) == stack_levels}
            cuts = [min(levels.values()) for levels in complete.values()]
            rows_seen = defaultdict(int)
            for count in cuts:
                rows_seen[count] += 1

            m8_in_tile = [round(top_to_tile_y(center, (x, y), size, orient), 3) for center, _, _ in m8]
            results[(name, net)] = {
                "row": row, "orient": orient, "straps": strap_x, "strap_span": (strap_low, strap_high),
                "m8": [center for center, _, _ in m8], "m8_in_tile": sorted(m8_in_tile),
                "crossings": crossings, "stacks": len(complete), "cuts": sum(cuts),
                "rows_seen": dict(rows_seen), "stack_y": sorted({key[1] for key in complete}),
            }

    # per tile
    print("tile straps and stacks")
    print(f"{'tile':22} {'row':5} {'or':3} {'net':3} {'straps':>6} {'M8':>3} {'cross':>5} "
          f"{'stacks':>6} {'cuts':>5} {'rows':12} {'M8 y in tile frame (first, last)':30}")
    for (name, net), result in results.items():
        rows = " ".join(f"{count}x{rows}" for rows, count in sorted(result["rows_seen"].items()))
        in_tile = result["m8_in_tile"]
        print(f"{name:22} {result['row']:5} {result['orient']:3} {net:3} {len(result['straps']):6d} "
              f"{len(result['m8']):3d} {result['crossings']:5d} {result['stacks']:6d} "
              f"{result['cuts']:5d} {rows:12} {in_tile[0]:.3f} {in_tile[-1]:.3f}")

    # strap pattern as placed
    print()
    print("M5 strap pattern as placed, tile frame")
    for row in ("upper", "lower"):
        for net in NETS:
            sample = next(r for (n, nt), r in results.items() if r["row"] == row and nt == net)
            name = next(n for (n, nt), r in results.items() if r is sample)
            x0 = tiles[name][0]
            offsets = [round(s - x0, 3) for s in sample["straps"]]
            low, high = sample["strap_span"]
            y0 = tiles[name][1]
            print(f"  {row} {net}: x {offsets[0]:.3f} .. {offsets[-1]:.3f} step "
                  f"{offsets[1] - offsets[0]:.3f}, y {low - y0:.3f} .. {high - y0:.3f} above the tile's "
                  f"lower edge")

    # M8 phase against tile edges and cell rows
    print()
    print("M8 straps against the tile, tile frame (row 0 at 1.08, rows 0.27 high)")
    for row in ("upper", "lower"):
        for net in NETS:
            sample = next(r for (n, nt), r in results.items() if r["row"] == row and nt == net)
            in_tile = sample["m8_in_tile"]
            phase = [round((y - 1.08) % 0.54, 3) for y in in_tile]
            print(f"  {row} {net}: {len(in_tile)} straps from {in_tile[0]:.3f} to {in_tile[-1]:.3f} "
                  f"above the pin edge (tile height {size[1]:.3f}), {sorted(set(phase))} into a row pair")

    if not arguments.ir:
        return

    # drop at the tile nodes
    print()
    print("sign-off drop at each tile node, with the M5 stub from the node to its nearest stack")
    summary = defaultdict(list)
    stubs = defaultdict(list)
    for net in NETS:
        voltages, worst = tile_voltages(f"{arguments.ir}/{net}.voltage.csv", net, arguments.volts)
        print(f"  {net} worst node {worst[1]}, {worst[0] * 1e3:.3f} mV")
        nodes = {}
        for name in tiles:
            _, node_y, voltage = voltages[name]
            result = results[(name, net)]
            result["drop"] = arguments.volts - voltage if net == "VDD" else voltage
            result["node_y"] = node_y
            for strap in result["straps"]:
                nodes[(strap, node_y)] = name
            summary[(result["row"], net)].append(result["drop"])

        segments = m5_segments(f"{arguments.ir}/{net}.current.csv", nodes.keys())
        for (strap, node_y), name in nodes.items():
            result = results[(name, net)]
            below = max((y for y in result["stack_y"] if y <= node_y), default=math.nan)
            above = min((y for y in result["stack_y"] if y >= node_y), default=math.nan)
            result["nearest"] = (node_y - below, above - node_y)

            # A node closer than the solver's grid to a stack is merged with it and has no stub.
            edges = sorted(segments.get((round(strap, 3), round(node_y, 3)), []))
            length, current = edges[0] if edges else (0.0, 0.0)
            stub = length * M5_OHMS_PER_SQUARE / 0.12 * current
            result.setdefault("stub", []).append(stub)
            result.setdefault("currents", []).append(tuple(current for _, current in edges))

        for name in sorted(tiles, key=natural):
            result = results[(name, net)]
            below, above = result["nearest"]
            stub = sum(result["stub"]) / len(result["stub"])
            stubs[(result["row"], net)].append(stub)
            currents = " and ".join(f"{c * 1e3:.3f} mA" for c in result["currents"][0]) or "merged with the stack"
            print(f"  {name:22} {result['row']:5} {net} node y {result['node_y']:.3f}, "
                  f"stacks {below:.2f} below and {above:.2f} above, first strap {currents}, "
                  f"stub {stub * 1e3:.3f} mV, drop {result['drop'] * 1e3:.3f} mV")

    print()
    print(f"{'row':5} {'net':3} {'stacks/tile':>11} {'cuts/tile':>9} {'worst mV':>9} {'mean mV':>8} "
          f"{'worst %':>8} {'stub mV':>8}")
    for row in ("upper", "lower"):
        for net in NETS:
            drops = summary[(row, net)]
            members = [results[(name, net)] for name in tiles if results[(name, net)]["row"] == row]
            stacks = "/".join(map(str, sorted({r["stacks"] for r in members})))
            cuts = "/".join(map(str, sorted({r["cuts"] for r in members})))
            stub = sum(stubs[(row, net)]) / len(stubs[(row, net)])
            print(f"{row:5} {net:3} {stacks:>11} {cuts:>9} {max(drops) * 1e3:9.3f} "
                  f"{sum(drops) / len(drops) * 1e3:8.3f} {max(drops) / arguments.volts * 100:8.2f} "
                  f"{stub * 1e3:8.3f}")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


if __name__ == "__main__":
    main()
