#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lib_port_table.py - port timing by interface from Liberty models
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

INTERFACES = [
    ("Symbol input", ["sym_in_"]),
    ("Symbol output", ["sym_out_"]),
    ("Through bus", ["tb_in_", "tb_out_"]),
    ("Power control", ["pc_"]),
    ("Scan", ["scan_"]),
    ("Resets", ["rst_n", "tx_rst_n"]),
]

DELAY_TABLES = {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


# Liberty text
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    return TOKEN.findall(text)


def parse_group(words, position):
    """Statements up to the closing brace: attributes as (name, value), groups as dicts."""
    body = []
    while position < len(words) and words[position] != "}":
        name = words[position]
        position += 1
        if words[position] == ":":
            value = []
            position += 1
            while words[position] not in (";", "}"):
                value.append(words[position].strip('"'))
                position += 1
            if words[position] == ";":
                position += 1
            body.append((name, " ".join(value)))
            continue
        arguments = []
        position += 1
        while words[position] != ")":
            if words[position] != ",":
                arguments.append(words[position].strip('"'))
            position += 1
        position += 1
        if position < len(words) and words[position] == "{":
            children, position = parse_group(words, position + 1)
            body.append({"kind": name, "args": arguments, "body": children})
            position += 1
        else:
            body.append((name, arguments))
            if position < len(words) and words[position] == ";":
                position += 1
    return body, position


def groups(body, kind):
    return [item for item in body if isinstance(item, dict) and item["kind"] == kind]


def attribute(body, name, default=None):
    for item in body:
        if isinstance(item, tuple) and item[0] == name:
            return item[1]
    return default


def table_values(group):
    values = attribute(group["body"], "values", [])
    return [float(number) for entry in values for number in entry.split(",") if number.strip()]


# Pins and their arcs
def read_model(path):
    with open(path) as handle:
        library = parse_group(tokens(handle.read()), 0)[0][0]
    cell = groups(library["body"], "cell")[0]
    pins = []
    for item in groups(cell["body"], "pin") + [pin for bus in groups(cell["body"], "bus")
                                               for pin in groups(bus["body"], "pin")]:
        arcs = []
        for timing in groups(item["body"], "timing"):
            kind = attribute(timing["body"], "timing_type", "combinational")
            tables = [value for table in timing["body"]
                      if isinstance(table, dict) and table["kind"] in DELAY_TABLES
                      for value in table_values(table)]
            if tables:
                arcs.append((kind, attribute(timing["body"], "related_pin", ""), max(tables)))
        pins.append((item["args"][0], attribute(item["body"], "direction"), arcs))
    name = library["args"][0]
    label = name[len(cell["args"][0]) + 1:] if name.startswith(cell["args"][0] + "_") else name
    return label, pins


def interface_of(port):
    base = port.split("[")[0]
    for title, prefixes in INTERFACES:
        if any(base == prefix or (prefix.endswith("_") and base.startswith(prefix)) for prefix in prefixes):
            return title
    return None


def worst(values):
    return f"{max(values):.3f}" if values else "none"


def table_line(cells, widths):
    return ("   " + " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()


def main():
    parser = argparse.ArgumentParser(description="Worst port setup, hold and clock to output per interface.")
    parser.add_argument("models", nargs="+", help="Liberty models, one per corner")
    args = parser.parse_args()

    rows = []
    for path in args.models:
        if not os.path.isfile(path):
            print(f"lib_port_table: {path} does not exist", file=sys.stderr)
            return 1
        label, pins = read_model(path)
        for title, prefixes in INTERFACES:
            setup, hold, output, clocks = [], [], [], set()
            ports = [pin for pin in pins if interface_of(pin[0]) == title]
            if not ports:
                print(f"lib_port_table: no {title.lower()} ports in {path}", file=sys.stderr)
                return 1
            for port, direction, arcs in ports:
                for kind, clock, value in arcs:
                    if kind == "setup_rising" and direction == "input":
                        setup.append(value)
                    elif kind == "hold_rising" and direction == "input":
                        hold.append(value)
                    elif kind == "rising_edge" and direction == "output":
                        output.append(value)
                    else:
                        continue
                    clocks.add(clock)
            rows.append([title, label, " ".join(sorted(clocks)) or "none", worst(setup), worst(hold), worst(output)])

    # Table
    header = ["Interface", "Model", "Clock", "Setup (ns)", "Hold (ns)", "Clock to output (ns)"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    order = [title for title, prefixes in INTERFACES]
    rows.sort(key=lambda row: order.index(row[0]))
    print(".. Generated by scripts/lib_port_table.py from " + ", ".join(args.models) + ".")
    print()
    print(".. table:: Worst port timing by interface")
    print()
    print(rule)
    print(table_line(header, widths))
    print(rule)
    for row in rows:
        print(table_line(row, widths))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
