#!/usr/bin/env python3
"""Draw the static IR drop of one supply net as a small PNG.

Reads the voltage file of the sign-off IR check (instance, terminal, layer,
x, y, voltage), takes the worst drop in each tile, and colours it from green
(no drop) through yellow to red at the full scale, the limit by default.
"""

import argparse
import csv
import struct
import sys
import zlib


def read_drops(path, net, supply):
    points = []
    with open(path) as source:
        for row in csv.DictReader(source):
            voltage = float(row["Voltage"])
            drop = supply - voltage if net == "VDD" else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"drop_map: no voltages in {path}")
    return points


def colour(share):
    share = min(max(share, 0.0), 1.0)
    if share < 0.5:
        return (int(510 * share), 200, 0)
    return (255, int(200 * (2 - 2 * share)), 0)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        output.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltages", required=True, help="NET.voltage.csv of the IR check")
    parser.add_argument("--net", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the IR check, V")
    parser.add_argument("--die", type=float, nargs=2, default=[319.68, 162.0], help="die width and height, um")
    parser.add_argument("--tile", type=float, default=1.0, help="tile size, um (one pixel)")
    parser.add_argument("--scale", type=float, default=3.0, help="drop at full red, % of the supply")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    width = int(args.die[0] / args.tile + 0.5)
    height = int(args.die[1] / args.tile + 0.5)
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in read_drops(args.voltages, args.net, args.supply):
        column = min(int(x / args.tile), width - 1)
        row = min(int((args.die[1] - y) / args.tile), height - 1)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    full = args.scale / 100 * args.supply
    pixels = [[(40, 40, 40) if drop is None else colour(drop / full) for drop in row] for row in worst]
    write_png(args.output, pixels, width, height)
    peak = max(drop for row in worst for drop in row if drop is not None)
    print(f"drop_map: {args.net} worst {1000 * peak:.1f} mV ({100 * peak / args.supply:.2f}%), "
          f"red at {args.scale:g}%, {width} x {height} tiles of {args.tile:g} um, written to {args.output}")


if __name__ == "__main__":
    main()
