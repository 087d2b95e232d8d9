#!/usr/bin/env python3
"""Buffers that the layout added on the tile's input paths: hold_buffers.py TILE_NETLIST"""
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.MULTILINE)
BUFFER = re.compile(r"^(BUFx|HB)")
OUTPUTS = {"Y", "H", "L", "QN", "Q", "GCLK", "CON", "SN"}
SKIPPED_PORTS = {"clk_core", "scan_en"}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: hold_buffers.py TILE_NETLIST")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"FAIL hold buffers: {error}")
        return 1

    ports = []
    for high, low, name in PORT.findall(text):
        if name in SKIPPED_PORTS:
            continue
        if high:
            ports += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        else:
            ports.append(name)

    loads = defaultdict(list)
    buffers = {}
    for master, name, pins in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        for pin, net in connections.items():
            if pin not in OUTPUTS:
                loads[net].append(name)
        if BUFFER.match(master):
            buffers[name] = connections.get("Y", "")
    if not ports or not buffers:
        print(f"FAIL hold buffers: {len(ports)} input bits and {len(buffers)} buffers read from {sys.argv[1]}")
        return 1

    # Every buffer between an input port and its first other cell, except the port's own buffer.
    added = set()
    port_buffers = set()
    touched = 0
    for port in ports:
        queue = [port]
        found = 0
        while queue:
            net = queue.pop()
            for load in loads.get(net, []):
                if load in buffers:
                    if load.startswith("input"):
                        port_buffers.add(load)
                    else:
                        added.add(load)
                        found += 1
                    queue.append(buffers[load])
        touched += found > 0
    holds = sum(1 for name in buffers if name.startswith("hold"))
    print(f"INFO hold buffers on tile inputs: {len(added)} buffers on {touched} of {len(ports)} input bits, "
          f"past {len(port_buffers)} port buffers ({holds} buffers named hold* in the tile)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
