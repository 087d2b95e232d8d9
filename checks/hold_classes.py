#!/usr/bin/env python3
"""Hold buffers that the layout flow inserted, by class, in the tile and the top.

usage: hold_classes.py TILE_NETLIST TILE_SCAN_CHAINS TOP_NETLIST LABEL
"""
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.MULTILINE)
HOLD_LINE = re.compile(r"^\s*[A-Za-z_]\w*\s+hold\w*\s*\(", re.MULTILINE)
BUFFER = re.compile(r"^(BUFx|HB)")
OUTPUTS = {"Y", "H", "L", "QN", "Q", "GCLK", "CON", "SN"}
SKIPPED_PORTS = {"clk_core", "scan_en"}
TILE = "nfp_tile"
CLASSES = ["tile inputs", "scan paths between leaves", "other tile paths", "top nets into the tiles", "top elsewhere"]


class Fail(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Fail(f"cannot read {path}: {error}")


def parse(path, module, tile_outputs=frozenset()):
    """Ports (bit name -> direction), instances, loads per net and buffer outputs of one flat module."""
    text = read(path)
    if not re.search(rf"^\s*module\s+{module}\b", text, re.MULTILINE) or "endmodule" not in text:
        raise Fail(f"{path} holds no complete module {module}")
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
        ports.update((bit, direction) for bit in bits)
    instances, loads, buffers = {}, defaultdict(list), {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, nets in PIN.findall(body):
            pins[pin] = [net.strip() for net in nets.strip("{}").split(",") if net.strip()]
        instances[name] = (master, pins)
        for pin, nets in pins.items():
            # A tile instance drives the nets on the tile's output ports; every other pin is a load.
            if pin not in OUTPUTS and not (master == TILE and pin in tile_outputs):
                for net in nets:
                    loads[net].append((name, pin))
        if BUFFER.match(master):
            buffers[name] = pins.get("Y", [""])[0]
    holds = [name for name in instances if name.startswith("hold")]
    if not holds:
        raise Fail(f"no hold buffer found in {path}")
    # Instances the pattern above missed would leave hold buffers out of every class.
    if len(holds) != len(HOLD_LINE.findall(text)):
        raise Fail(f"{path}: {len(holds)} hold buffers parsed of {len(HOLD_LINE.findall(text))} in the text")
    return ports, instances, loads, buffers, holds


def walker(ports, instances, loads, buffers):
    """Returns ends(net): the loads past the chain of buffers from net, as ("port", bit) or (master, pin)."""
    memo = {}

    def ends(net, seen=()):
        if net in memo:
            return memo[net]
        found = {("port", net)} if ports.get(net) == "output" else set()
        for load, pin in loads.get(net, []):
            if load in buffers and buffers[load] not in seen:
                found |= ends(buffers[load], seen + (net,))
            elif load not in buffers:
                found.add((instances[load][0], load, pin))
        memo[net] = found
        return found
    return ends


def forward(start, loads, buffers):
    """Every buffer on the chains of buffers from net start."""
    met, queue = set(), [start]
    while queue:
        for load, _ in loads.get(queue.pop(), []):
            if load in buffers and load not in met:
                met.add(load)
                queue.append(buffers[load])
    return met


def short(master):
    return master.replace("_ASAP7_75t_L", "").replace("_ASAP7_75t_", "_")


def classify(tile_path, chains_path, top_path):
    tports, tinst, tloads, tbufs, tholds = parse(tile_path, TILE)
    # Chain file: "chain N CLOCK SCAN_IN SCAN_OUT FLOPS INVERSIONS", then one indented flop name a line.
    text = read(chains_path)
    chains = re.findall(r"^chain\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)", text, re.MULTILINE)
    flops = {line.strip().replace("\\", "") for line in text.splitlines() if line.startswith(" ")}
    if not chains or not flops:
        raise Fail(f"no scan chain read from {chains_path}")
    names = {name.replace("\\", "") for name in tinst}
    missing = [flop for flop in flops if flop not in names]
    unknown = [port for _, scan_in, scan_out in chains for port in (scan_in, scan_out) if port not in tports]
    if missing or unknown:
        raise Fail(f"{chains_path} does not match {tile_path}: {len(missing)} flops and ports {unknown} missing")
    scan_in = {scan_in for _, scan_in, _ in chains}
    scan_out = {scan_out for _, _, scan_out in chains}
    skipped = SKIPPED_PORTS | {clock for clock, _, _ in chains}

    # Class 1: hold buffers on the buffer chains from the functional input bits.
    inputs = [bit for bit, direction in tports.items() if direction == "input"
              and bit not in scan_in and bit.split("[")[0] not in skipped]
    classes, touched = {}, 0  # hold buffer -> index into CLASSES (0 is class 1)
    for bit in inputs:
        met = [name for name in forward(bit, tloads, tbufs) if name.startswith("hold")]
        touched += bool(met)
        for name in met:
            classes.setdefault(name, 0)
    # Class 2: chains from a scan_in port, or ending at the SI pin of a chained flop or a scan_out port.
    ends = walker(tports, tinst, tloads, tbufs)
    from_scan_in = set().union(*(forward(bit, tloads, tbufs) for bit in scan_in))
    doubts = Counter()
    for name in tholds:
        scan = {end for end in ends(tbufs.get(name, "")) if end[0] == "port" and end[1] in scan_out
                or end[0] != "port" and end[2] == "SI" and end[1].replace("\\", "") in flops}
        others = ends(tbufs.get(name, "")) - scan
        if scan or name in from_scan_in:
            doubts["tile input path also on a scan path"] += name in classes
            doubts["scan chain also feeding other loads"] += bool(others) and name not in classes
            classes.setdefault(name, 1)
        classes.setdefault(name, 2)

    # Classes 4 and 5: top hold buffers whose chain ends at an input pin of a tile instance, and the rest.
    tile_outputs = {bit.split("[")[0] for bit, direction in tports.items() if direction == "output"}
    pports, pinst, ploads, pbufs, pholds = parse(top_path, "nfp_top", tile_outputs)
    tiles = [name for name, (master, _) in pinst.items() if master == TILE]
    if len(tiles) != 16:
        raise Fail(f"{top_path} has {len(tiles)} {TILE} instances, not 16")
    tile_inputs = {bit.split("[")[0] for bit, direction in tports.items() if direction == "input"}
    ends = walker(pports, pinst, ploads, pbufs)
    for name in pholds:
        found = ends(pbufs.get(name, ""))
        into = {end for end in found if end[0] == TILE and end[2] in tile_inputs}
        doubts["top chain into a tile also feeding other loads"] += bool(into) and bool(found - into)
        classes["top:" + name] = 3 if into else 4

    masters = [Counter() for _ in CLASSES]
    for name, number in classes.items():
        inst = pinst if name.startswith("top:") else tinst
        masters[number][short(inst[name.removeprefix("top:")][0])] += 1
    counts = [sum(m.values()) for m in masters]
    if sum(counts[:3]) != len(tholds) or sum(counts[3:]) != len(pholds):
        raise Fail(f"classes add up to {sum(counts[:3])} and {sum(counts[3:])}, "
                   f"not {len(tholds)} and {len(pholds)} hold buffers")
    return counts, masters, touched, len(inputs), doubts


def main():
    if len(sys.argv) != 5:
        print("FAIL hold classes: usage: hold_classes.py TILE_NETLIST TILE_SCAN_CHAINS TOP_NETLIST LABEL")
        return 1
    label = sys.argv[4]
    try:
        counts, masters, touched, bits, doubts = classify(*sys.argv[1:4])
    except Fail as error:
        print(f"FAIL hold classes: {error}")
        return 1
    tile, top = sum(counts[:3]), sum(counts[3:])
    rows = [(CLASSES[i], counts[i], masters[i]) for i in range(3)]
    rows += [("tile total", tile, sum(masters[:3], Counter()))]
    rows += [(CLASSES[i], counts[i], masters[i]) for i in range(3, 5)]
    rows += [("top total", top, sum(masters[3:], Counter()))]
    rows.append(("grade total (16 x tile + top)", 16 * tile + top, None))
    for name, count, _ in rows:
        print(f"INFO hold classes {label}: {name.split(' (')[0]} {count}")
    print(f"INFO hold classes {label}: tile input bits touched {touched} of {bits}")
    for doubt, count in sorted(doubts.items()):
        print(f"INFO hold classes {label}: {doubt} {count}")
    cells = [(name, str(count), ", ".join(f"{m} {n}" for m, n in sorted(split.items())) if split else "")
             for name, count, split in rows]
    cells.insert(0, ("Class", "Buffers", "Masters"))
    widths = [max(len(row[i]) for row in cells) for i in range(3)]
    rule = " ".join("=" * width for width in widths)
    print(f"\nHold buffers of {label}\n\n{rule}")
    for index, row in enumerate(cells):
        print(" ".join([row[0].ljust(widths[0]), row[1].rjust(widths[1]), row[2].ljust(widths[2])]).rstrip())
        if index == 0 or index == len(cells) - 1:
            print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
