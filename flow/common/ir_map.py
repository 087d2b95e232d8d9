#!/usr/bin/env python3
"""IR map picture from sign-off's static drop: ir_map.py VOLTAGE_CSV NET_V SUPPLY_V LIMIT_PCT PNG

VOLTAGE_CSV is the per-terminal voltage file that sign-off's ir check writes for a supply net
(Instance,Terminal,Layer,X location,Y location,Voltage); NET_V is the net's ideal voltage (the
supply for VDD, 0 for VSS). Each pixel of the picture is a 2 um square
of the die, three pixels wide, coloured by the largest drop of the terminals in it, from blue at no drop to red at
LIMIT_PCT of SUPPLY_V; black where no terminal lies within 6 um. A hardened block is one
terminal, drawn as a square of 14 um. The worst drop and its place are printed.
"""
import csv
import struct
import sys
import zlib

BIN_UM = 2.0
SCALE = 3


def colour(fraction):
    """blue, cyan, green, yellow, red as fraction goes from 0 to 1"""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0, 0, 160), (0, 200, 255), (0, 200, 0), (255, 230, 0), (230, 0, 0)]
    position = fraction * (len(stops) - 1)
    low = min(int(position), len(stops) - 2)
    t = position - low
    return tuple(int(a + (b - a) * t) for a, b in zip(stops[low], stops[low + 1]))


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__.splitlines()[0])
    path, ideal, supply, limit, picture = (sys.argv[1], float(sys.argv[2]), float(sys.argv[3]),
                                           float(sys.argv[4]), sys.argv[5])
    points = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader)
            if [name.strip() for name in header[:6]] != ["Instance", "Terminal", "Layer", "X location",
                                                         "Y location", "Voltage"]:
                print(f"FAIL ir map: unexpected header in {path}: {header}")
                return 1
            for row in reader:
                points.append((float(row[3]), float(row[4]), float(row[5])))
    except (OSError, ValueError, IndexError, StopIteration) as error:
        print(f"FAIL ir map: {path}: {error}")
        return 1
    if not points:
        print(f"FAIL ir map: no terminals in {path}")
        return 1

    # drop: below the supply on VDD, above ground on VSS
    drops = [(x, y, abs(ideal - v)) for x, y, v in points]
    reference = supply
    width = int(max(x for x, _, _ in drops) / BIN_UM) + 1
    height = int(max(y for _, y, _ in drops) / BIN_UM) + 1
    worst = {}
    for x, y, drop in drops:
        key = (int(x / BIN_UM), int(y / BIN_UM))
        if drop > worst.get(key, -1.0):
            worst[key] = drop
    # A hardened block is one terminal; its value fills the empty squares within 3 of it.
    spread = {}
    for (column, row), drop in worst.items():
        for dx in range(-3, 4):
            for dy in range(-3, 4):
                key = (column + dx, row + dy)
                if key not in worst and drop > spread.get(key, -1.0):
                    spread[key] = drop
    worst.update(spread)
    full_scale = reference * limit / 100.0
    rows = []
    for row in range(height - 1, -1, -1):
        pixels = []
        for column in range(width):
            if (column, row) in worst:
                pixel = colour(worst[(column, row)] / full_scale)
            else:
                pixel = (0, 0, 0)
            pixels.extend(pixel * SCALE)
        rows.extend([pixels] * SCALE)
    write_png(picture, width * SCALE, height * SCALE, rows)
    x, y, drop = max(drops, key=lambda point: point[2])
    print(f"INFO ir map {picture}: worst drop {drop * 1000:.2f} mV ({100 * drop / reference:.2f}% of "
          f"{reference} V) at ({x:.1f}, {y:.1f}) um; red is {limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
