#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design.py - design description of the patched copy
# ----------------------------------------------------------------------------
"""Writes the patched copy's design.json with every source, bench file and
data folder named from the project's root, where the sign-off command runs,
and points every bench run at the copy's cases."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", required=True, help="patched copy, relative to the project's root")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    src = Path(options.src)
    design = json.loads((src / "design.json").read_text())
    for key in ("files", "inc"):
        design[key] = [str(src / name) for name in design[key]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [str(src / name) for name in bench[key]]

    # The bench reads its cases from the copy
    bench["plusargs"] = [f"{args} +cases={src / 'tests' / 'cases'}/" for args in bench["plusargs"]]
    for name in design["files"] + bench["files"]:
        if not Path(name).is_file():
            raise SystemExit(f"design.py: {name} does not exist")

    Path(options.output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
