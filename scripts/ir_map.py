#!/usr/bin/env python3
"""Draws the static drop of one rail as a PNG map from the drop analysis's voltage table."""
import csv
import struct
import sys
import zlib

BIN_UM = 2.0
SCALE = 3
REGION_UM = 25.0
REGIONS = 5


def read_drops(path, net, supply):
    points = []
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"ir_map: no pins in {path}")
    return points


def colour(share):
    # blue through green and yellow to red
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 190, 90)), (0.66, (240, 210, 40)), (1.0, (220, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: ir_map.py VOLTAGE_CSV NET SUPPLY_V LIMIT_PCT OUT_PNG")
    path, net, supply, limit, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
    points = read_drops(path, net, supply)
    columns = int(max(x for x, _, _ in points) / BIN_UM) + 1
    rows = int(max(y for _, y, _ in points) / BIN_UM) + 1

    # worst drop in each bin
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column, row = int(x / BIN_UM), int(y / BIN_UM)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    # the scale runs to the limit, so red means at the limit
    full_scale = supply * limit / 100.0
    pixels = []
    for row in reversed(range(rows)):
        line = [(0, 0, 0) if drop is None else colour(drop / full_scale) for drop in worst[row]]
        line = [pixel for pixel in line for _ in range(SCALE)]
        pixels += [line] * SCALE
    write_png(out, columns * SCALE, rows * SCALE, pixels)
    peak = max(drop for _, _, drop in points)
    print(f"ir_map: {net} worst drop {peak * 1000:.2f} mV ({100 * peak / supply:.2f}% of {supply} V), scale to {limit}%, {out}")

    # worst regions; the grid is resistive, so the drop at 1.25 times the power is 1.25 times this one
    regions = {}
    for x, y, drop in points:
        key = (int(x / REGION_UM), int(y / REGION_UM))
        regions[key] = max(regions.get(key, 0.0), drop)
    for (column, row), drop in sorted(regions.items(), key=lambda item: -item[1])[:REGIONS]:
        print(f"ir_map: {net} region x {column * REGION_UM:.0f}-{(column + 1) * REGION_UM:.0f} um, "
              f"y {row * REGION_UM:.0f}-{(row + 1) * REGION_UM:.0f} um: {drop * 1000:.2f} mV, "
              f"{100 * drop / supply:.2f}% ({125 * drop / supply:.2f}% at 1.25 times)")


main()
