#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# standalone_sdc.py - mode constraints with their common files inlined
# ----------------------------------------------------------------------------

import argparse
import os
import re

SOURCE = re.compile(r"^source \[file join \$constraints_dir (\S+)\]\s*$")
RULE = "# " + "-" * 76
TITLE = "# " + "=" * 76


def split_banner(lines):
    if len(lines) >= 3 and lines[0] == RULE and lines[2] == RULE:
        return lines[1], lines[3:]
    return None, lines


def inline(path, dropped):
    folder = os.path.dirname(path)
    _, body = split_banner(open(path).read().splitlines())
    out = []
    for line in body:
        if line.startswith("set constraints_dir "):
            continue
        match = SOURCE.match(line)
        if match:
            included = os.path.join(folder, match.group(1))
            title, _ = split_banner(open(included).read().splitlines())
            out += [TITLE, title or "# " + match.group(1), TITLE]
            out += inline(included, dropped)
            continue
        if any(line.startswith(command + " ") for command in dropped):
            continue
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", help="mode constraints, such as constraints/func.sdc")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--description", required=True, help="banner text after the file name")
    parser.add_argument("--drop", action="append", default=[], help="leave out lines of this command")
    args = parser.parse_args()

    # Blank lines collapse where a banner or a dropped line was taken out
    lines = inline(args.sdc, args.drop)
    text = []
    for line in lines:
        if line == "" and (not text or text[-1] == ""):
            continue
        text.append(line)
    while text and text[-1] == "":
        text.pop()

    name = os.path.basename(args.output)
    banner = [RULE, "# %s - %s" % (name, args.description), RULE, ""]
    with open(args.output, "w") as out:
        out.write("\n".join(banner + text) + "\n")


if __name__ == "__main__":
    main()
