#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion.py - congestion map of the trial global route
# ----------------------------------------------------------------------------

import argparse
import re
import struct
import zlib

BACKGROUND = (24, 24, 28)
CORE = (48, 48, 56)
BAND = (40, 64, 72)
MACRO = (96, 96, 104)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    regions = {}
    for name, x0, y0, x1, y1 in re.findall(
            r"^\s*- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text.split("REGIONS", 1)[1].split("END REGIONS")[0]
            if "REGIONS" in text else "", re.M):
        regions[name] = [int(x0), int(y0), int(x1), int(y1)]
    macros = []
    components = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS")[0]
    for master, x, y, orient in re.findall(r"^\s*- \S+ (RM_\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", components, re.M):
        macros.append((master, int(x), int(y), orient))
    return units, die, regions, macros


def macro_size(master, lef_text, units):
    match = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % re.escape(master), lef_text, re.S)
    return round(float(match.group(1)) * units), round(float(match.group(2)) * units)


def read_report(path, units):
    cells = []
    pattern = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(-?\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    for capacity, usage, _, x0, y0, x1, y1 in pattern.findall(open(path).read()):
        ratio = int(usage) / max(int(capacity), 1)
        box = [round(float(v) * units) for v in (x0, y0, x1, y1)]
        cells.append((box, ratio))
    return cells


def heat(ratio):
    # 1.0 yellow up to 2.0 and more red
    share = min(max(ratio - 1.0, 0.0), 1.0)
    return (255, int(230 * (1.0 - share)), 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the overflowing gcells of a global route over the floorplan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", default=None)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    units, die, regions, macros = read_def(args.def_file)
    lef_path = args.lef
    if lef_path is None:
        import os
        lef_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef",
                                "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")
    lef_text = open(lef_path).read()

    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, color):
        x0 = max(int((box[0] - die[0]) * scale), 0)
        x1 = min(int((box[2] - die[0]) * scale) + 1, width)
        y0 = max(int((box[1] - die[1]) * scale), 0)
        y1 = min(int((box[3] - die[1]) * scale) + 1, height)
        for y in range(y0, y1):
            row = (height - 1 - y) * width
            pixels[(row + x0) * 3:(row + x1) * 3] = bytes(color) * (x1 - x0)

    for name, box in regions.items():
        if not name.endswith("_grid"):
            fill(box, BAND if name == "always_on" else CORE)
    for master, x, y, orient in macros:
        w, h = macro_size(master, lef_text, units)
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        fill([x, y, x + w, y + h], MACRO)
    cells = read_report(args.report, units)
    for box, ratio in sorted(cells, key=lambda cell: cell[1]):
        fill(box, heat(ratio))

    write_png(args.output, width, height, pixels)
    worst = max((ratio for _, ratio in cells), default=0.0)
    print(f"congestion map: {len(cells)} overflowing gcell edges, worst use {worst:.2f} of capacity, {args.output}")


if __name__ == "__main__":
    main()
