#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_lib_arcs.py - block timing models held to the routed layout
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join(ROOT, "scripts", "check_lib_arcs.tcl")
TOP = "sesia_vec"
MODEL_TOP = "model_top"
CORNERS = ["slow", "typ", "fast"]

# Tolerance of a slack: the larger of a floor and a share of the path's
# delay inside the block.  The floor covers the model's table interpolation
# and the port drivers, which see a lumped pin load in the model and the
# extracted net in the layout; the share covers slews that drift along
# longer paths.
FLOOR_PS = 20.0
SHARE_PERCENT = 2.0

# rst_n and tx_rst_n are bounded by a delay from the pin without clock
# latency, which a model can only carry as a setup arc with the capture
# arrival at the synchronizer added back.  That leaves up to 30 ps at the
# slow corner, on a slack of over 4 ns.
RESET_PORTS = {"rst_n", "tx_rst_n"}
RESET_FLOOR_PS = 50.0


class CheckError(Exception):
    pass


# ============================================================================
# Sessions
# ============================================================================

def layout_tool():
    """The layout tool's command, as the make include names it"""
    if os.environ.get("PNR"):
        return os.environ["PNR"]
    include = os.path.join(ROOT, "tools", "tools.mk")
    try:
        for line in open(include):
            match = re.match(r"^PNR\s*\??=\s*(\S+)", line)
            if match:
                return match.group(1)
    except OSError:
        pass
    raise CheckError(f"no layout tool: set PNR or name it in {include}")


def run_session(tool, name, variables, work, timeout):
    if shutil.which(tool) is None:
        raise CheckError(f"{tool} not found")
    result = os.path.join(work, name + ".txt")
    log = os.path.join(work, name + ".log")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, RESULT=result, **variables)
    start = time.time()
    try:
        with open(log, "w") as output:
            code = subprocess.run([tool, "-exit", SESSION], cwd=ROOT, env=environment, stdout=output,
                                  stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name} session ran past {timeout} s, see {log}")
    seconds = time.time() - start
    errors = [line.rstrip() for line in open(log) if re.match(r"^(Error|\[ERROR)", line)]
    if code != 0 or errors or not os.path.exists(result):
        reason = errors[0] if errors else f"exit code {code}"
        raise CheckError(f"{name} session failed ({reason}), see {log}")
    return result, seconds


# ============================================================================
# Results
# ============================================================================

NUMBER = r"(-?\d+\.\d+|none)"
REFERENCE_LINE = re.compile(r"^reference (\S+) (\S+) (-?\d+\.\d+) (-?\d+\.\d+)$")
PORT_LINE = re.compile(r"^port (\S+) (input|output|clock) " + " ".join([NUMBER] * 6) + "$")
DONE_LINE = re.compile(r"^done (\d+)$")
OPEN_LINE = re.compile(r"^open (\S+) (max|min) (-?\d+\.\d+) (\S+)$")


def value(text):
    return None if text == "none" else float(text)


def read_result(path):
    """References {clock: (pin, early, late)}, ports {name: (direction,
    checks)} and open ends {(name, check): (slack, pin)}"""
    references = {}
    ports = {}
    opened = {}
    done = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        match = REFERENCE_LINE.match(line)
        if match and done is None:
            clock, pin, early, late = match.groups()
            references[clock] = (pin, float(early), float(late))
            continue
        match = PORT_LINE.match(line)
        if match and done is None:
            name, direction = match.groups()[:2]
            numbers = [value(text) for text in match.groups()[2:]]
            ports[name] = (direction, {"setup": tuple(numbers[:3]), "hold": tuple(numbers[3:])})
            continue
        match = OPEN_LINE.match(line)
        if match and done is None:
            name, bound, slack, pin = match.groups()
            opened[(name, "setup" if bound == "max" else "hold")] = (float(slack), pin)
            continue
        match = DONE_LINE.match(line)
        if match and done is None:
            done = int(match.group(1))
            continue
        raise CheckError(f"{path} line {number} not understood: {line!r}")
    if done is None or done != len(ports):
        raise CheckError(f"{path} is incomplete: {len(ports)} ports, end line {done}")
    return references, ports, opened


# ============================================================================
# Model wrapper
# ============================================================================

def model_ports(path, cell):
    """Ports of the cell in a Liberty file: {name: (direction, range or None)}"""
    header = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    stack = []
    types = {}
    ports = {}
    group = None
    for line in text.splitlines():
        match = header.match(line)
        if match:
            group = {"kind": match.group(1), "name": match.group(2)}
            stack.append(group)
        else:
            match = attribute.match(line)
            if match and stack:
                stack[-1][match.group(1)] = match.group(2)
        for _ in range(line.count("}")):
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            closed = stack.pop()
            kind = closed["kind"]
            if kind == "type" and len(stack) == 1:
                types[closed["name"]] = (int(closed["bit_from"]), int(closed["bit_to"]))
            in_cell = len(stack) == 2 and stack[1]["kind"] == "cell" and stack[1]["name"] == cell
            if in_cell and kind in ("pin", "bus"):
                if "direction" not in closed:
                    raise CheckError(f"{path}: port {closed['name']} has no direction")
                span = types.get(closed.get("bus_type")) if kind == "bus" else None
                if kind == "bus" and span is None:
                    raise CheckError(f"{path}: bus {closed['name']} has no type")
                ports[closed["name"]] = (closed["direction"], span)
    if stack:
        raise CheckError(f"{path}: unbalanced braces")
    if not ports:
        raise CheckError(f"{path} holds no cell {cell} with ports")
    return ports


def bits(ports):
    """Bit names of Liberty ports and their directions"""
    found = {}
    for name, (direction, span) in ports.items():
        if span is None:
            found[name] = direction
        else:
            low, high = sorted(span)
            for index in range(low, high + 1):
                found[f"{name}[{index}]"] = direction
    return found


def write_wrapper(path, layout_bits, model, cell):
    """A top with one port for each port of either side, the model cell
    inside, and each model pin on the top port of its name"""
    directions = dict(layout_bits)
    directions.update(bits(model))
    buses = {}
    scalars = {}
    for name, direction in directions.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), {})[int(match.group(2))] = direction
        else:
            scalars[name] = direction
    declarations = []
    for name, direction in sorted(scalars.items()):
        declarations.append(f"  {direction} {name};")
    for name, members in sorted(buses.items()):
        if len(set(members.values())) != 1:
            raise CheckError(f"bus {name} has bits of both directions")
        declarations.append(f"  {next(iter(members.values()))} [{max(members)}:{min(members)}] {name};")
    connections = []
    for name, (direction, span) in sorted(model.items()):
        if span is None:
            connections.append(f"    .{name}({name})")
        else:
            connections.append(f"    .{name}({name}[{span[0]}:{span[1]}])")
    names = sorted(scalars) + sorted(buses)
    with open(path, "w") as out:
        out.write(f"module {MODEL_TOP} ({', '.join(names)});\n")
        out.write("\n".join(declarations) + "\n\n")
        out.write(f"  {cell} u_model (\n" + ",\n".join(connections) + "\n  );\n")
        out.write("endmodule\n")


# ============================================================================
# Comparison
# ============================================================================

def tolerance(delay, port=""):
    floor = RESET_FLOOR_PS if port in RESET_PORTS else FLOOR_PS
    return max(floor, SHARE_PERCENT / 100.0 * 1000.0 * abs(delay or 0.0))


def compare(layout, model):
    """Rows (port, check, layout slack, credit ps, model slack, difference
    ps, limit ps) of the slacks found on both sides, and the faults"""
    rows = []
    faults = []
    for name in sorted(set(layout) & set(model)):
        layout_direction, layout_checks = layout[name]
        model_direction, model_checks = model[name]
        if layout_direction != model_direction:
            faults.append(f"port {name}: {layout_direction} in the layout, {model_direction} in the model")
            continue
        if layout_direction == "clock":
            continue
        for check in ("setup", "hold"):
            layout_slack, delay, credit = layout_checks[check]
            model_slack = model_checks[check][0]
            if layout_slack is None and model_slack is None:
                continue
            if layout_slack is None or model_slack is None:
                timed, untimed = ("model", "layout") if layout_slack is None else ("layout", "model")
                slack = model_slack if layout_slack is None else layout_slack
                faults.append(f"port {name} {check}: {slack:.4f} ns in the {timed}, no path in the {untimed}")
                continue

            # The model has no tree that it could share with the reference
            # pin, so the layout's slack is taken without that credit.
            credit = 1000.0 * credit + 0.0
            difference = 1000.0 * (model_slack - layout_slack) + credit
            limit = tolerance(delay, name)
            rows.append((name, check, layout_slack, credit, model_slack, difference, limit))
            if abs(difference) > limit:
                faults.append(f"port {name} {check}: layout {layout_slack:.4f} ns (credit {credit:.1f} ps), "
                              f"model {model_slack:.4f} ns, difference {difference:+.1f} ps over {limit:.1f} ps")
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description="Per-port setup and hold slacks of a block timing model against "
                                     "the routed layout, in one corner and mode")
    parser.add_argument("--corner", required=True, choices=CORNERS)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--lib", help="model to check (build/views/sesia_vec_CORNER_MODE.lib)")
    parser.add_argument("--sdc", help="constraints of both sides (constraints/MODE.sdc)")
    parser.add_argument("--db", help="routed database (build/flow/eco.odb)")
    parser.add_argument("--spef", help="parasitics (build/views/sesia_vec_CORNER.spef)")
    parser.add_argument("--cell-lib", action="append", default=[],
                        help="cell and SRAM library, repeated (the corner's set in flow/settings.tcl)")
    parser.add_argument("--work", help="folder of the sessions (build/libcheck/LIB)")
    parser.add_argument("--tool", help="layout tool (PNR, or as tools/tools.mk names it)")
    parser.add_argument("--model-tool", help="tool of the model session (the layout tool)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per session")
    parser.add_argument("--show", type=int, default=10, help="rows of the worst differences")
    args = parser.parse_args()

    lib = os.path.abspath(args.lib or os.path.join(ROOT, f"build/views/{TOP}_{args.corner}_{args.mode}.lib"))
    name = os.path.basename(lib)
    start = time.time()
    try:
        sdc = os.path.abspath(args.sdc or os.path.join(ROOT, f"constraints/{args.mode}.sdc"))
        db = os.path.abspath(args.db or os.path.join(ROOT, "build/flow/eco.odb"))
        spef = os.path.abspath(args.spef or os.path.join(ROOT, f"build/views/{TOP}_{args.corner}.spef"))
        cell_libs = [os.path.abspath(path) for path in args.cell_lib]
        for path in [lib, sdc, db, spef] + cell_libs:
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        work = os.path.abspath(args.work or os.path.join(ROOT, "build", "libcheck", os.path.splitext(name)[0]))
        os.makedirs(work, exist_ok=True)
        tool = args.tool or layout_tool()
        common = {"CORNER": args.corner, "SDC": sdc, "LIBS": " ".join(cell_libs)}

        print(f"model       {lib}")
        print(f"layout      {db}, {spef}")
        print(f"constraints {sdc}, corner {args.corner}")
        result, layout_seconds = run_session(tool, "layout", dict(common, SIDE="layout", DB=db, SPEF=spef),
                                             work, args.timeout)
        references, layout, layout_open = read_result(result)

        model_cell_ports = model_ports(lib, TOP)
        wrapper = os.path.join(work, MODEL_TOP + ".v")
        layout_bits = {port: "input" if direction == "clock" else direction
                       for port, (direction, _) in layout.items()}
        write_wrapper(wrapper, layout_bits, model_cell_ports, TOP)
        offsets = " ".join(f"{clock} {{{early:.6f} {late:.6f}}}" for clock, (_, early, late) in references.items())
        result, model_seconds = run_session(args.model_tool or tool, "model",
                                            dict(common, SIDE="model", MODEL_LIB=lib, TOP_VERILOG=wrapper,
                                                 TOP=MODEL_TOP, OFFSETS=offsets), work, args.timeout)
        model_references, model, model_open = read_result(result)
        if model_references:
            raise CheckError(f"the model session found reference pins: {' '.join(model_references)}")
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL {name}: {error}")
        return 1

    # Budget references
    for clock, (pin, early, late) in sorted(references.items()):
        print(f"reference   {clock}: {pin}, early {early:.4f} ns, late {late:.4f} ns")
    print(f"sessions    layout {layout_seconds:.1f} s, model {model_seconds:.1f} s")

    rows, faults = compare(layout, model)
    for side, opened in (("layout", layout_open), ("model", model_open)):
        for (port, check), (slack, pin) in sorted(opened.items()):
            print(f"open        {port} {check} in the {side}: {slack:.4f} ns to {pin}, which has no timing check")
    for side, names in (("layout", sorted(set(layout) - set(model))), ("model", sorted(set(model) - set(layout)))):
        if names:
            shown = " ".join(names[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")
            faults.append(f"{len(names)} ports only in the {side}: {shown}")

    # Worst differences
    print(f"\n{'port':<20} {'check':<6} {'layout ns':>10} {'credit ps':>10} {'model ns':>10} {'diff ps':>9} "
          f"{'limit ps':>9}")
    for row in sorted(rows, key=lambda row: -abs(row[5]))[:args.show]:
        print(f"{row[0]:<20} {row[1]:<6} {row[2]:>10.4f} {row[3]:>10.1f} {row[4]:>10.4f} {row[5]:>+9.1f} "
              f"{row[6]:>9.1f}")
    print()

    # Reset hold of the power control
    found = [row for row in rows if row[0] == "pc_rst_n" and row[1] == "hold"]
    if found:
        row = found[0]
        print(f"pc_rst_n hold: layout {row[2]:.4f} ns (credit {row[3]:.1f} ps), model {row[4]:.4f} ns, "
              f"difference {row[5]:+.1f} ps, limit {row[6]:.1f} ps")
    else:
        checks = [side[1]["hold"][0] if side else None for side in (layout.get("pc_rst_n"), model.get("pc_rst_n"))]
        print(f"pc_rst_n hold: layout {checks[0]}, model {checks[1]} (not timed on both sides)")

    for fault in faults[:20]:
        print("FAIL " + fault)
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more faults")

    worst = max(rows, key=lambda row: abs(row[5])) if rows else None
    summary = (f"{len(layout)} ports, {len(rows)} slacks compared, worst difference "
               + (f"{worst[5]:+.1f} ps ({worst[0]} {worst[1]})" if worst else "none")
               + f", {time.time() - start:.0f} s")
    if not rows:
        faults.append("no slack compared")
    if faults:
        print(f"FAIL {name}: {len(faults)} fault{'s' if len(faults) > 1 else ''}; {summary}")
        return 1
    print(f"PASS {name}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
