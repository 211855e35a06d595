#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_timing.py - slack with grounded metal fill, with its verdict
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "fill_timing.tcl"
VERDICT = "lp-fill-timing: "

# Capacitance factors of the corners, as for the hand-off parasitics
RC_FACTORS = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
MODES = ("func", "func_off", "shift")
FILLS = ("without", "grounded")
# Timed cases: each extraction alone, and both as early and late parasitics
TIMED = ("without", "grounded", "bounded")

# Least capacitance that the grounded fill must add to the design (pF)
LEAST_ADDED = 0.001


def run_session(pnr, log, variables, timeout):
    environment = dict(os.environ, **variables)
    command = shlex.split(pnr) + ["-exit", str(SCRIPT)]
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return status, time.time() - start


# Corner copy of a nominal SPEF: the capacitance unit scaled, and the bar as
# divider, since the flat instance names hold slashes
def write_corner_spef(nominal, target, factor):
    with open(nominal) as source, open(target, "w") as out:
        for line in source:
            match = re.match(r"^\*C_UNIT (\S+) (\S+)$", line)
            if match:
                line = f"*C_UNIT {float(match.group(1)) * factor:g} {match.group(2)}\n"
            elif line.startswith("*DIVIDER "):
                line = "*DIVIDER |\n"
            out.write(line)
            if line.startswith("*NAME_MAP"):
                break
        while True:
            block = source.read(1 << 22)
            if not block:
                break
            out.write(block)


# Sum of every net's total capacitance in a SPEF, in pF
def total_capacitance(path):
    unit = None
    total = 0.0
    nets = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, name = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[name.upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    if unit is None or nets == 0:
        raise ValueError(f"{path}: no capacitance unit or no net")
    return total * unit, nets


def read_extraction_log(path):
    layers = {}
    shapes = grounded = None
    for line in Path(path).read_text(errors="replace").splitlines():
        if match := re.match(r"^fill layer (\S+) (\d+)$", line):
            layers[match.group(1)] = int(match.group(2))
        elif match := re.match(r"^fill shapes (\d+)$", line):
            shapes = int(match.group(1))
        elif match := re.match(r"^fill grounded (\d+)$", line):
            grounded = int(match.group(1))
    return layers, shapes, grounded


def read_result(path):
    numbers = ("setup_wns", "setup_tns", "hold_wns", "hold_tns",
               "unannotated_loaded", "unannotated_unloaded", "partially_unannotated")
    result = {"unannotated_pin": []}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        if key == "unannotated_pin":
            result[key].append(value)
        elif key in numbers:
            result[key] = float(value)
        elif key in ("libraries", "setup_endpoint", "hold_endpoint"):
            result[key] = value
        else:
            raise ValueError(f"{path}: unparsed line: {line}")
    missing = [key for key in numbers if key not in result]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return result


def main():
    parser = argparse.ArgumentParser(description="Slack of a filled layout without its fill and with it grounded")
    parser.add_argument("--layout", required=True, help="filled database of the router, or DEF")
    parser.add_argument("--work", required=True)
    parser.add_argument("--pnr", required=True, help="command of the layout tool")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--liberty", choices=("kit", "platform"), default="kit")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    args = parser.parse_args()

    failures = []
    work = Path(args.work)
    sessions = work / "sessions"
    sessions.mkdir(parents=True, exist_ok=True)
    if not Path(args.layout).is_file():
        print(f"FAIL no layout {args.layout}")
        print(VERDICT + "FAIL")
        return 1
    threads = str(args.threads)

    # Extraction of both cases
    def extract(fill):
        for name in (f"{fill}_nominal.spef", f"{fill}.odb"):
            (work / name).unlink(missing_ok=True)
        variables = {"STEP": "extract", "FILL": fill, "LAYOUT": args.layout, "THREADS": threads,
                     "SPEF": str(work / f"{fill}_nominal.spef"), "DB": str(work / f"{fill}.odb")}
        return run_session(args.pnr, work / f"extract_{fill}.log", variables, args.timeout)

    with ThreadPoolExecutor(max_workers=min(args.jobs, 2)) as pool:
        extractions = dict(zip(FILLS, pool.map(extract, FILLS)))
    for fill, (status, seconds) in extractions.items():
        print(f"extraction {fill} fill: exit {status}, {seconds:.0f} s")
        if status != 0:
            failures.append(f"extraction with the fill {fill} ended with {status} (see {work}/extract_{fill}.log)")
    if failures:
        for failure in failures:
            print("FAIL " + failure)
        print(VERDICT + "FAIL")
        return 1

    layers, shapes, _ = read_extraction_log(work / "extract_without.log")
    _, grounded_shapes, grounded = read_extraction_log(work / "extract_grounded.log")
    if shapes is None or grounded_shapes != shapes or grounded != shapes:
        failures.append(f"fill shapes read {shapes} and {grounded_shapes}, grounded {grounded}")
    by_layer = ", ".join(f"{layer} {count:,}" for layer, count in sorted(layers.items())) or "none"
    print(f"fill shapes of {args.layout}: {shapes if shapes is not None else 'unknown'} ({by_layer})")

    # Capacitance added, and the corner copies
    capacitance = {}
    for fill in FILLS:
        nominal = work / f"{fill}_nominal.spef"
        try:
            capacitance[fill] = total_capacitance(nominal)
        except (OSError, ValueError) as error:
            failures.append(f"capacitance of the fill {fill}: {error}")
            continue
        for corner, factor in RC_FACTORS.items():
            write_corner_spef(nominal, work / f"{fill}_{corner}.spef", factor)
    added = None
    if len(capacitance) == 2:
        (without, nets), (with_fill, grounded_nets) = capacitance["without"], capacitance["grounded"]
        added = with_fill - without
        print(f"nominal capacitance of {nets} nets: {without:.3f} pF without fill, {with_fill:.3f} pF with the fill "
              f"grounded, {added:.3f} pF ({100 * added / without:.2f}%) added")
        if nets != grounded_nets:
            failures.append(f"{nets} nets extracted without fill, {grounded_nets} with it")
        if added <= LEAST_ADDED:
            failures.append(f"the grounded fill adds {added:.4f} pF, so the extraction saw no fill "
                            f"({shapes} fill shapes in the layout)")

    # Timing sessions, every mode and corner of both cases
    cases = [(fill, mode, corner) for fill in TIMED for mode in MODES for corner in RC_FACTORS]

    def time_case(case):
        fill, mode, corner = case
        name = f"{fill}_{mode}_{corner}"
        extracted = "grounded" if fill == "bounded" else fill
        variables = {"STEP": "time", "CORNER": corner, "LIBERTY": args.liberty, "THREADS": threads,
                     "DB": str(work / f"{extracted}.odb"), "SPEF": str(work / f"{extracted}_{corner}.spef"),
                     "SDC": str(Path(args.constraints) / f"{mode}.sdc"), "OUT": str(sessions / f"{name}.txt")}
        if fill == "bounded":
            variables["SPEF_MIN"] = str(work / f"without_{corner}.spef")
        (sessions / f"{name}.txt").unlink(missing_ok=True)
        return run_session(args.pnr, sessions / f"{name}.log", variables, args.timeout)

    results = {}
    if len(capacitance) == 2:
        start = time.time()
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            statuses = dict(zip(cases, pool.map(time_case, cases)))
        print(f"timing: {len(cases)} sessions, {args.jobs} at a time, {time.time() - start:.0f} s")
        for case, (status, _) in statuses.items():
            name = "_".join(case)
            if status != 0:
                failures.append(f"timing {name} ended with {status} (see {sessions}/{name}.log)")
                continue
            try:
                results[case] = read_result(sessions / f"{name}.txt")
            except (OSError, ValueError) as error:
                failures.append(f"timing {name}: {error}")
                continue
            result = results[case]
            if result["unannotated_loaded"] or result["partially_unannotated"]:
                pins = " ".join(result["unannotated_pin"][:5])
                failures.append(f"timing {name}: {result['unannotated_loaded']:.0f} loaded drivers and "
                                f"{result['partially_unannotated']:.0f} partly without parasitics ({pins})")

    # Table
    print()
    print(f"Slack without fill, with the fill grounded, and bounded by both (ns), {args.liberty} Liberty")
    header = (f"{'mode':<9} {'corner':<6} {'setup WNS':>29} {'setup TNS':>29} {'hold WNS':>29}")
    print(header)
    print(f"{'':<9} {'':<6}" + f" {'without':>9} {'grounded':>9} {'bounded':>9}" * 3)
    print("-" * len(header))
    for mode in MODES:
        for corner in RC_FACTORS:
            cells = []
            for key in ("setup_wns", "setup_tns", "hold_wns"):
                for fill in TIMED:
                    result = results.get((fill, mode, corner))
                    cells.append(f"{result[key]:+9.4f}" if result else f"{'missing':>9}")
            print(f"{mode:<9} {corner:<6} " + " ".join(cells))
    print("-" * len(header))
    if added is not None:
        print(f"capacitance added by the grounded fill: {added:.3f} pF nominal, "
              + ", ".join(f"{corner} {added * factor:.3f} pF" for corner, factor in RC_FACTORS.items()))

    # Worst endpoints with the fill
    print()
    for mode in MODES:
        for corner in RC_FACTORS:
            result = results.get(("grounded", mode, corner))
            if result:
                print(f"with fill {mode:<9} {corner:<5} setup {result['setup_wns']:+.4f} at "
                      f"{result.get('setup_endpoint', '-')}, hold {result['hold_wns']:+.4f} at "
                      f"{result.get('hold_endpoint', '-')}")

    # Verdict on the grounded fill
    for (fill, mode, corner), result in sorted(results.items()):
        if fill == "without":
            continue
        for check in ("setup", "hold"):
            if result[f"{check}_wns"] < 0:
                failures.append(f"{check} slack {result[f'{check}_wns']:+.4f} ns in {mode} at {corner} with the "
                                f"fill {fill} (TNS {result[f'{check}_tns']:.4f} ns, {result.get(f'{check}_endpoint')})")
    print()
    for failure in failures:
        print("FAIL " + failure)
    print(VERDICT + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
