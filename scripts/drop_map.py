#!/usr/bin/env python3
"""Static IR drop map"""

import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser(description="Draw the static IR drop of one rail from a voltage file of the power grid analysis.")
parser.add_argument("voltage_csv", help="NET.voltage.csv written by the grid analysis")
parser.add_argument("png", help="picture to write")
parser.add_argument("--supply", type=float, required=True, help="rail voltage in V (0 for a ground rail)")
parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
parser.add_argument("--scale", type=int, default=3, help="pixels per bin")
parser.add_argument("--full-scale", type=float, default=25.0, help="drop in mV drawn in the hottest colour")
args = parser.parse_args()

# Read every node and keep the largest drop of each bin
worst = {}
peak = (0.0, None)
rows = 0
with open(args.voltage_csv) as file:
    reader = csv.DictReader(file)
    for field in ("X location", "Y location", "Voltage"):
        if field not in (reader.fieldnames or []):
            sys.exit(f"drop_map: FAIL, column '{field}' is missing from {args.voltage_csv}")
    for row in reader:
        try:
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
        except (TypeError, ValueError):
            sys.exit(f"drop_map: FAIL, unparsed line {reader.line_num} of {args.voltage_csv}")
        drop = abs(args.supply - volts) * 1000.0
        key = (int(x // args.bin), int(y // args.bin))
        worst[key] = max(worst.get(key, 0.0), drop)
        if drop > peak[0]:
            peak = (drop, (x, y, row.get("Instance", "")))
        rows += 1
if not rows:
    sys.exit(f"drop_map: FAIL, {args.voltage_csv} has no nodes")

# Colour each bin from blue (no drop) through green and yellow to red
def colour(drop):
    level = min(1.0, drop / args.full_scale)
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if level <= high:
            t = (level - low) / (high - low)
            return bytes(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return bytes(stops[-1][1])

columns = max(x for x, _ in worst) + 1
lines = max(y for _, y in worst) + 1
raw = bytearray()
for line in range(lines * args.scale - 1, -1, -1):
    raw.append(0)
    for column in range(columns * args.scale):
        key = (column // args.scale, line // args.scale)
        raw += colour(worst[key]) if key in worst else b"\xff\xff\xff"

# Write the PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

with open(args.png, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns * args.scale, lines * args.scale, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    file.write(chunk(b"IEND", b""))
x, y, name = peak[1]
print(f"drop_map: {rows} nodes, worst {peak[0]:.1f} mV at ({x:.1f}, {y:.1f}) {name}, full scale {args.full_scale:g} mV, wrote {args.png}")
