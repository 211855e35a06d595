# ----------------------------------------------------------------------------
# ir_picture.py - map of the static drop of one supply rail
# ----------------------------------------------------------------------------

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

SUPPLY_V = 1.2


def read_pins(path):
    pins = []
    with path.open(newline="") as handle:
        for row in csv.DictReader(handle):
            pins.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not pins:
        raise SystemExit(f"{path}: no pin voltages")
    return pins


def colour(fraction):
    # Dark blue through green and yellow to red at the limit
    stops = [(0.0, (20, 30, 90)), (0.33, (30, 150, 90)), (0.66, (230, 210, 40)), (1.0, (200, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the static drop of one rail from its pin voltages.")
    parser.add_argument("voltages", type=Path, help="NET.voltage.csv of the sign-off ir check")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground, so the drop is V - 0")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--limit-pct", type=float, default=1.6, help="drop shown at full scale")
    parser.add_argument("--width", type=int, default=440)
    parser.add_argument("-o", "--output", type=Path, required=True)
    options = parser.parse_args()

    pins = read_pins(options.voltages)
    die_width, die_height = options.die
    width = options.width
    height = round(width * die_height / die_width)
    limit_v = options.limit_pct / 100 * SUPPLY_V

    # Worst drop of each pixel
    worst = [[None] * width for _ in range(height)]
    largest = 0.0
    for x, y, volts in pins:
        drop = volts if options.ground else SUPPLY_V - volts
        largest = max(largest, drop)
        column = min(int(x / die_width * width), width - 1)
        row = min(int((die_height - y) / die_height * height), height - 1)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    rows = []
    for line in worst:
        pixels = []
        for drop in line:
            pixels.extend((0, 0, 0) if drop is None else colour(drop / limit_v))
        rows.append(pixels)
    write_png(options.output, width, height, rows)
    print(f"{options.voltages.name}: {len(pins)} pins, worst drop {largest * 1000:.2f} mV "
          f"({largest / SUPPLY_V * 100:.2f}%), full scale {options.limit_pct}%, {options.output}")


if __name__ == "__main__":
    sys.exit(main())
