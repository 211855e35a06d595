#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_upf.py - power intent of the routed netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import read_def  # noqa: E402

DOMAIN = re.compile(r"^create_power_domain\s+(\S+)\s+-elements\s+\{([^}]*)\}\s*$")


def main():
    parser = argparse.ArgumentParser(description="The RTL's power intent with the switched domain's cells of a "
                                                 "routed, flat netlist listed by name.")
    parser.add_argument("--upf", required=True, help="power intent of the RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--domain", default="PD_SW", help="domain whose elements the layout gives")
    parser.add_argument("--region", default="switched", help="layout region of that domain")
    parser.add_argument("--skip", default="sg13g2_fill_", help="prefix of the masters that the netlist leaves out")
    parser.add_argument("--macros", default="RM_", help="masters of the macros, which belong to the domain")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    members = sorted(name for name, component in design["components"].items()
                     if (component["region"] == args.region or re.match(args.macros, component["master"]))
                     and not component["master"].startswith(args.skip))
    if not members:
        sys.exit(f"no cell of region {args.region} in {args.def_file}")

    # The domain's elements: every cell that the layout put in its region,
    # macros included, since the flat netlist has no instance of the RTL's
    # module
    lines = open(args.upf).read().splitlines()
    out = []
    replaced = 0
    for line in lines:
        match = DOMAIN.match(line)
        if match and match.group(1) == args.domain:
            out.append(f"# {len(members)} cells of the routed netlist, from region {args.region} of the layout;")
            out.append(f"# the RTL's elements were {{{match.group(2).strip()}}}")
            out.append(f"create_power_domain {args.domain} -elements {{")
            out += [f"    {name}" for name in members]
            out.append("}")
            replaced += 1
        else:
            out.append(line)
    if replaced != 1:
        sys.exit(f"{replaced} create_power_domain lines of {args.domain} in {args.upf}, one expected")

    name = os.path.basename(args.output)
    banner = ["# " + "-" * 76,
              f"# {name} - power intent of the routed netlist, generated from {args.upf}",
              "# " + "-" * 76]
    start = 3 if len(lines) > 2 and lines[0].startswith("# ---") and lines[2].startswith("# ---") else 0
    body = out[start:]
    with open(args.output, "w") as handle:
        handle.write("\n".join(banner + body) + "\n")
    print(f"handoff upf: {len(members)} cells of region {args.region} in {args.domain}, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
