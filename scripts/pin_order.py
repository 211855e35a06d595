#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_order.py - pins of a DEF by edge, in order
# ----------------------------------------------------------------------------

import argparse
import os
import re

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*?);\s*$", re.M | re.S)
PORT = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                  r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
EDGES = ("west", "east", "south", "north")


def read_pins(path):
    # The PINS section lies near the top, so the file is read only up to its end
    head = []
    with open(path) as text:
        for line in text:
            head.append(line)
            if line.startswith("END PINS"):
                break
    head = "".join(head)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head).groups()]
    section = head.split("\nPINS ", 1)[1].split("END PINS")[0]
    pins = []
    for name, body in PIN.findall(section):
        direction = re.search(r"\+ DIRECTION (\S+)", body).group(1).lower()
        use = re.search(r"\+ USE (\S+)", body).group(1).lower()
        for layer, x0, y0, x1, y1, x, y, orient in PORT.findall(body):
            if orient != "N":
                raise SystemExit("%s: pin orientation %s is not handled" % (name, orient))
            box = (int(x) + int(x0), int(y) + int(y0), int(x) + int(x1), int(y) + int(y1))
            pins.append({"name": name, "direction": direction, "use": use, "layer": layer, "box": box})
    return units, die, pins


def edge_of(box, die):
    gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    edge = min(EDGES, key=lambda name: gaps[name])
    if gaps[edge] != 0:
        raise SystemExit("pin at %s does not touch the die edge" % (box,))
    return edge


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    by_edge = {edge: [] for edge in EDGES}
    for pin in pins:
        box = pin["box"]
        pin["x"] = (box[0] + box[2]) / 2 / units
        pin["y"] = (box[1] + box[3]) / 2 / units
        by_edge[edge_of(box, die)].append(pin)

    # Side edges count from the south, the others from the west
    lines = [
        "# %s - pin order along each edge, generated from %s" % (os.path.basename(args.output), args.def_file),
        "# Positions are pin centres in um, die %.2f x %.2f um." % ((die[2] - die[0]) / units, (die[3] - die[1]) / units),
        "#",
        "# %-6s %5s  %-20s %-9s %-7s %-10s %10s %10s" % ("edge", "index", "pin", "direction", "use", "layer", "x", "y"),
    ]
    for edge in EDGES:
        along = "y" if edge in ("west", "east") else "x"
        ordered = sorted(by_edge[edge], key=lambda pin: (pin[along], pin["name"]))
        for index, pin in enumerate(ordered):
            lines.append("  %-6s %5d  %-20s %-9s %-7s %-10s %10.3f %10.3f" % (
                edge, index, pin["name"], pin["direction"], pin["use"], pin["layer"], pin["x"], pin["y"]))
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    counts = ", ".join("%s %d" % (edge, len(by_edge[edge])) for edge in EDGES)
    print("pin order: %d pins (%s)" % (len(pins), counts))


if __name__ == "__main__":
    main()
