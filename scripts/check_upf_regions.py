#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_upf_regions.py - UPF power domains held to the layout's regions
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import tkinter
from collections import defaultdict

from floorplan_check import bbox, read_def, read_lef, read_settings

SWITCHED = "switched"
ALWAYS_ON = "always_on"


class Check:
    def __init__(self, limit):
        self.limit = limit
        self.groups = {}
        self.failures = 0
        self.passes = 0

    def expect(self, condition, message, group=None):
        if condition:
            self.passes += 1
            return True
        self.failures += 1
        count = self.groups[group] = self.groups.get(group, 0) + 1
        if group is None or not self.limit or count <= self.limit:
            print(message)
        return False

    def report(self, counts):
        for group, count in self.groups.items():
            if group and self.limit and count > self.limit:
                print(f"... {count - self.limit} more {group}")
        if self.failures:
            print(f"FAIL upf regions: {self.failures} failures, {self.passes} checks passed; {counts}")
            return 1
        print(f"PASS upf regions: {self.passes} checks; {counts}")
        return 0


# UPF: read by a Tcl interpreter that records the power commands
def read_upf(path):
    upf = {"domains": defaultdict(lambda: {"elements": [], "top": False, "power": None, "ground": None, "set": None}),
           "nets": [], "ports": [], "connections": {}, "sets": {}, "strategies": {}}
    tcl = tkinter.Tcl()
    tcl.eval("proc unknown {args} {}")

    def record(command, *words):
        options, positional, index = {}, [], 0
        while index < len(words):
            value = words[index + 1] if index + 1 < len(words) and not words[index + 1].startswith("-") else True
            if words[index].startswith("-"):
                options.setdefault(words[index][1:], []).append(value)
                index += 1 if value is True else 2
            else:
                positional.append(words[index])
                index += 1
        first = lambda key: options.get(key, [None])[0]
        items = lambda key: [item for value in options.get(key, []) for item in tcl.splitlist(value)]
        if command == "create_power_domain":
            domain = upf["domains"][positional[0]]
            domain["elements"] += items("elements")
            domain["top"] |= "include_scope" in options or "." in domain["elements"]
            for value in options.get("supply", []):
                if tcl.splitlist(value)[0] == "primary":
                    domain["set"] = tcl.splitlist(value)[1]
        elif command == "create_supply_net":
            upf["nets"].append(positional[0])
        elif command == "create_supply_port":
            upf["ports"].append(positional[0])
        elif command == "connect_supply_net":
            upf["connections"].update({port: positional[0] for port in items("ports")})
        elif command == "create_supply_set":
            upf["sets"].setdefault(positional[0], {}).update(tcl.splitlist(value) for value in options.get("function", []))
        elif command == "set_domain_supply_net":
            upf["domains"][positional[0]].update(power=first("primary_power_net"), ground=first("primary_ground_net"))
        else:
            name = first("strategy") if command == "use_interface_cell" else positional[0]
            strategy = upf["strategies"].setdefault((first("domain"), name), {"lib_cells": []})
            strategy["lib_cells"] += items("lib_cells")
            if command == "set_isolation":
                strategy.update({key: value[0] for key, value in options.items() if key not in ("update", "domain")})

    for command in ("create_power_domain", "create_supply_net", "create_supply_port", "connect_supply_net",
                    "create_supply_set", "set_domain_supply_net", "set_isolation", "use_interface_cell",
                    "map_isolation_cell"):
        tcl.createcommand(command, lambda *words, command=command: record(command, *words))
    tcl.evalfile(path)
    for domain in upf["domains"].values():
        functions = upf["sets"].get(domain["set"], {})
        domain["power"] = domain["power"] or functions.get("power")
        domain["ground"] = domain["ground"] or functions.get("ground")
    return upf


# DEF: supply nets by use, and the net of each supply pin (of every cell for "*")
def read_special_nets(path):
    text = open(path).read()
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    uses, net_of = {}, {}
    for entry in section.group(1).split(";\n") if section else []:
        match = re.search(r"- (\S+)", entry)
        if match:
            use = re.search(r"\+ USE (\w+)", entry)
            uses[match.group(1)] = use.group(1) if use else "SIGNAL"
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]):
                net_of.setdefault((inst.replace("\\", ""), pin), match.group(1))
    return uses, net_of


def expand(value, settings):
    for _ in range(4):
        value = re.sub(r"\$\{?(\w+)\}?", lambda match: settings.get(match.group(1), match.group(0)), value)
        value = re.sub(r"\$::env\((\w+)\)", lambda match: os.environ.get(match.group(1), match.group(0)), value)
    return value


def inside(box, area):
    return area[0] <= box[0] and area[1] <= box[1] and box[2] <= area[2] and box[3] <= area[3]


def main():
    parser = argparse.ArgumentParser(description="Hold the UPF's power domains to the regions and supplies of the DEF.")
    parser.add_argument("--upf", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limit", type=int, default=20, help="lines shown per kind of cell fault (0: all)")
    args = parser.parse_args()

    # Inputs
    try:
        settings = read_settings(args.settings)

        # A respin's or derivative's settings on top, as the layout stages read them
        if os.environ.get("RESPIN_SETTINGS"):
            settings = read_settings(os.environ["RESPIN_SETTINGS"], settings)
        lefs = [expand(settings[key], settings) for key in ("cell_lef", "sram_lef")]
        masters = read_lef(lefs)
        upf = read_upf(args.upf)
        design = read_def(args.def_file)
        special, net_of = read_special_nets(args.def_file)
    except (OSError, KeyError, AttributeError, IndexError, ValueError, tkinter.TclError) as error:
        print(f"FAIL upf regions: input not read: {type(error).__name__} {error}")
        return 1
    domains = upf["domains"]
    regions = design["regions"]
    missing = [name for name, found in (("UPF power domains", domains), ("UPF supply nets", upf["nets"]),
                                        ("UPF isolation strategy", upf["strategies"]), ("DEF SPECIALNETS", special),
                                        ("DEF COMPONENTS", design["components"]), ("DEF region " + SWITCHED, SWITCHED in regions),
                                        ("DEF region " + ALWAYS_ON, ALWAYS_ON in regions)) if not found]
    if missing:
        print("FAIL upf regions: missing " + ", ".join(missing))
        return 1

    check = Check(args.limit)
    components = design["components"]
    units = design["units"]
    unknown = sorted({c["master"] for c in components.values()} - set(masters))
    if not check.expect(not unknown, f"masters without LEF: {' '.join(unknown)}"):
        return check.report("cells not read")

    # ------------------------------------------------------------------------
    # Domains by instance name
    # ------------------------------------------------------------------------
    tops = [name for name, domain in domains.items() if domain["top"]]
    check.expect(len(tops) == 1, f"UPF domains holding the top scope: {tops or 'none'}")
    top = tops[0] if tops else None
    owner = {}
    for name, domain in domains.items():
        for element in domain["elements"]:
            if element != ".":
                owner[element.replace(".", "/")] = name

    # An element names a cell or a scope above it: the longest match wins
    def domain_of(instance):
        path = instance.replace(".", "/")
        while True:
            if path in owner:
                return owner[path]
            if "/" not in path:
                return top
            path = path.rsplit("/", 1)[0]

    # The switched domain is the one on the switched supply
    switched_net = settings.get("switched_net", "VDD_SW")
    on_switched = [name for name, domain in domains.items() if domain["power"] == switched_net]
    check.expect(len(on_switched) == 1, f"UPF domains on {switched_net}: {on_switched or 'none'}")
    switched = on_switched[0] if on_switched else None
    check.expect(switched and switched != top, f"the domain on {switched_net} is the top-scope domain {top}")
    by_region = {SWITCHED: switched, ALWAYS_ON: top}
    for name, domain in domains.items():
        for key in ("power", "ground"):
            check.expect(domain[key] in upf["nets"], f"domain {name}: primary {key} {domain[key]} is not a UPF supply net")

    # ------------------------------------------------------------------------
    # Placement against the regions
    # ------------------------------------------------------------------------
    fill = set(settings.get("fill_cells", "").split())
    region_of = {}
    for name, component in components.items():
        master = masters[component["master"]]
        if not check.expect(component["place"], f"cell {name} is not placed", "unplaced cells"):
            continue
        box = bbox(component, masters, units)
        found = next((r for r in (ALWAYS_ON, SWITCHED) if inside(box, regions[r])), None)
        if master["class"] == "BLOCK":
            region_of[name] = found
            check.expect(domain_of(name) == switched, f"macro {name} in domain {domain_of(name)}, not {switched}")
            check.expect(found == SWITCHED, f"macro {name} outside region {SWITCHED}")
        elif master["class"] == "CORE SPACER" or component["master"] in fill:
            region_of[name] = found
            check.expect(found and component["region"] in (None, found),
                         f"fill {name} in region {component['region']}, lies in {found}", "fill cells off their region")
        else:
            domain = domain_of(name)
            want = SWITCHED if domain == switched else ALWAYS_ON
            region_of[name] = component["region"]
            check.expect(component["region"] == want and found == want,
                         f"cell {name}: domain {domain} wants region {want}, has REGION {component['region']} and lies in {found}",
                         f"cells of {domain} outside region {want}")

    # ------------------------------------------------------------------------
    # Supply pins of every cell against its region's primary nets
    # ------------------------------------------------------------------------
    def supply_nets(name):
        return [(pin, use.lower(), net_of.get((name, pin), net_of.get(("*", pin))))
                for pin, (direction, use, rects) in masters[components[name]["master"]]["pins"].items()
                if use in ("POWER", "GROUND")]

    supply_pins = 0
    for name in components:
        region = region_of.get(name)
        domain = domains.get(by_region.get(region)) or {}
        for pin, use, net in supply_nets(name):
            supply_pins += 1
            check.expect(net == domain.get(use), f"cell {name} in region {region}: {pin} on {net}, "
                         f"{by_region.get(region)} primary {use} {domain.get(use)}", "supply pins off their region's primary net")

    # ------------------------------------------------------------------------
    # Isolation cells
    # ------------------------------------------------------------------------
    clamp = re.compile(settings.get("clamp_pattern", "^u_iso"))
    clamps = sorted(name for name in components if clamp.search(name))
    check.expect(clamps, f"no isolation cell matches {clamp.pattern} in the DEF")
    always_on = domains.get(top) or {}
    lib_cells = set()
    for (domain, name), strategy in upf["strategies"].items():
        parent = always_on if strategy.get("location") == "parent" else domains.get(domain) or {}
        functions = upf["sets"].get(strategy.get("isolation_supply_set"), {})
        for key in ("power", "ground"):
            net = strategy.get(f"isolation_{key}_net") or functions.get(key) or parent.get(key)
            check.expect(net == always_on.get(key), f"isolation {name}: {key} {net}, not the always-on {always_on.get(key)}")
        check.expect(strategy["lib_cells"], f"isolation {name}: no isolation cell named")
        lib_cells |= set(strategy["lib_cells"])
    for name in clamps:
        master = components[name]["master"]
        check.expect(master in lib_cells, f"clamp {name} is a {master}, not one of {sorted(lib_cells)}", "clamps of another cell")
        check.expect(region_of.get(name) == ALWAYS_ON, f"clamp {name} in region {region_of.get(name)}", "clamps off always_on")
        for pin, use, net in supply_nets(name):
            check.expect(net == always_on.get(use), f"clamp {name}: {pin} on {net}, not on {always_on.get(use)}",
                         "clamps off the always-on supply")

    # ------------------------------------------------------------------------
    # Supply nets and ports
    # ------------------------------------------------------------------------
    pins = design["pins"]
    supplies = {net for net, use in special.items() if use in ("POWER", "GROUND")}
    for net in upf["nets"]:
        check.expect(net in supplies, f"supply net {net}: not a DEF supply net")
        check.expect(any(p["net"] == net and p["use"] in ("POWER", "GROUND") for p in pins.values()),
                     f"supply net {net}: no DEF supply pin")
    for net in sorted(supplies - set(upf["nets"])):
        check.expect(False, f"DEF supply net {net} is not created in the UPF")
    for port in upf["ports"]:
        if check.expect(port in pins, f"supply port {port}: no DEF pin"):
            want = upf["connections"].get(port, port)
            check.expect(pins[port]["net"] == want, f"supply port {port}: DEF pin on {pins[port]['net']}, UPF connects {want}")

    return check.report(f"{len(components)} cells, {supply_pins} supply pins, {len(clamps)} clamps, "
                        f"domains {top} ({ALWAYS_ON}) and {switched} ({SWITCHED}), supplies {' '.join(upf['nets'])}")


if __name__ == "__main__":
    sys.exit(main())
