#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eqcheck_fault.py - eqcheck job of one stuck-at fault
# ----------------------------------------------------------------------------
"""Writes a copy of a netlist with one stuck-at fault made permanent, and the
eqcheck job that proves it against the good netlist with the registers paired
by name.  Every port stays in both netlists."""

import argparse
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import Netlist, plain  # noqa: E402


# Exit status of a fault that cannot be written, apart from the checker's own
REFUSED = 6


class Refused(Exception):
    pass


def refuse(message):
    print(f"eqcheck_fault: {message}", file=sys.stderr)
    sys.exit(REFUSED)


# ============================================================================
# Liberty pin directions
# ============================================================================

GROUP = re.compile(r"^\s*(cell|pin|bus|type)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(direction|bus_type|bit_from|bit_to)\s*:\s*\"?([\w]+)\"?\s*;")


def read_directions(paths):
    """Direction of each pin and bus of every cell, with the bit range of each bus."""
    cells = {}
    for path in paths:
        types = {}
        stack = []
        with open(path) as handle:
            for line in handle:
                group = GROUP.match(line)
                attribute = None if group else ATTRIBUTE.match(line)
                if attribute and stack:
                    record(cells, types, stack, *attribute.groups())
                opened = line.count("{")
                if group:
                    stack.append(group.groups())
                    opened -= 1
                    kind, name = group.groups()
                    if kind == "type":
                        types[name] = {}
                    elif kind == "cell":
                        cells.setdefault(name, {})
                    elif kind in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] == "cell":
                        cells[stack[-2][1]].setdefault(name, {"direction": None, "range": None})
                stack += [("", "")] * opened
                for _ in range(line.count("}")):
                    if stack:
                        stack.pop()
    return cells


def record(cells, types, stack, key, value):
    kind, name = stack[-1]
    if kind == "type" and key in ("bit_from", "bit_to"):
        types[name][key] = int(value)
        return
    if kind not in ("pin", "bus") or len(stack) < 2:
        return
    parent_kind, parent = stack[-2]
    if parent_kind == "cell":
        entry = cells[parent][name]
        if key == "direction":
            entry["direction"] = value
        elif key == "bus_type":
            entry["range"] = (types[value]["bit_from"], types[value]["bit_to"])
    elif parent_kind == "bus" and key == "direction" and len(stack) >= 3 and stack[-3][0] == "cell":
        bus = cells[stack[-3][1]][parent]
        if bus["direction"] is None:
            bus["direction"] = value


# ============================================================================
# Netlist connections
# ============================================================================

def elements(items):
    """The parts of a pin connection as (net, start, end) in the netlist text."""
    if not items:
        return []
    if items[0][1] != "{":
        return [(plain_net(items), items[0][2], items[-1][3])]
    if items[-1][1] != "}":
        raise Refused("a concatenation that does not end in '}'")
    parts, current = [], []
    for item in items[1:-1]:
        if item[1] in ("{", "}"):
            raise Refused("nested concatenation or replication in a pin connection")
        if item[1] == ",":
            parts.append(current)
            current = []
        else:
            current.append(item)
    parts.append(current)
    return [(plain_net(part), part[0][2], part[-1][3]) for part in parts]


def plain_net(items):
    return "".join(plain(value) for _, value, _, _ in items)


def pin_base(pin):
    return pin.split("[")[0]


class Design:

    def __init__(self, path, top, cells):
        self.netlist = Netlist(path)
        if top not in self.netlist.modules:
            raise Refused(f"no module {top} in {path}")
        if len(self.netlist.modules) != 1:
            raise Refused(f"{path} holds more than the flat module {top}")
        self.module = self.netlist.modules[top]
        if self.module.assigns:
            raise Refused(f"{path} holds assign statements, which the fault writer does not follow")
        self.cells = cells
        self.instances = {instance.name: instance for instance in self.module.instances}
        self.ports = self.read_ports(top)

    def read_ports(self, top):
        """Direction of each port bit, such as {'scan_in[3]': 'input'}."""
        ports = {}
        for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                 self.netlist.text, re.M):
            direction, high, low, names = match.groups()
            for name in (plain(part.strip()) for part in names.split(",")):
                if high is None:
                    ports[name] = direction
                else:
                    step = -1 if int(high) >= int(low) else 1
                    for bit in range(int(high), int(low) + step, step):
                        ports[f"{name}[{bit}]"] = direction
        return ports

    def pin_direction(self, instance, pin):
        cell = self.cells.get(instance.cell)
        if cell is None:
            raise Refused(f"cell {instance.cell} of {instance.name} is in no library")
        entry = cell.get(pin_base(pin))
        if entry is None or entry["direction"] is None:
            raise Refused(f"cell {instance.cell} has no pin {pin_base(pin)} with a direction")
        return entry["direction"]

    def pin_elements(self, instance, pin):
        """Each bit of a pin as (bit index or None, net, start, end)."""
        if pin not in instance.pins:
            return []
        _, items = instance.pins[pin]
        parts = elements(items)
        self.pin_direction(instance, pin)
        entry = self.cells[instance.cell][pin_base(pin)]
        if entry["range"] is None:
            if len(parts) > 1:
                raise Refused(f"{instance.name}/{pin} is one bit but connected to {len(parts)}")
            return [(None, net, start, end) for net, start, end in parts]
        first, last = entry["range"]
        step = -1 if first >= last else 1
        if len(parts) != abs(first - last) + 1:
            raise Refused(f"{instance.name}/{pin} is connected to {len(parts)} nets, not one a bit")
        return [(first + step * index, net, start, end) for index, (net, start, end) in enumerate(parts)]

    def bit_of_pin(self, instance, pin):
        """The connection of one pin or one bit of a bus pin, such as A_DIN[5]."""
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        if base not in instance.pins:
            return None
        for index, net, start, end in self.pin_elements(instance, base):
            if index == bit:
                return net, start, end
        raise Refused(f"{instance.name} has no bit {pin}")

    def connections_of(self, net):
        """Drivers and loads of a net as lists of (instance, pin, start, end)."""
        drivers, loads = [], []
        for instance in self.module.instances:
            for pin in instance.pins:
                for index, connected, start, end in self.pin_elements(instance, pin):
                    if connected != net:
                        continue
                    name = pin if index is None else f"{pin}[{index}]"
                    direction = self.pin_direction(instance, pin)
                    if direction == "output":
                        drivers.append((instance, name, start, end))
                    elif direction == "input":
                        loads.append((instance, name, start, end))
                    else:
                        raise Refused(f"{instance.name}/{name} on {net} is neither input nor output")
        return drivers, loads


# ============================================================================
# Faulty copy
# ============================================================================

def faulty_copy(design, site, value, top):
    """The netlist text with the fault made permanent, and lines that describe the change."""
    constant = f"1'b{value}"
    edits = []
    notes = [f"fault {site} stuck-at {value}"]
    declarations = []
    assigns = []

    if "/" in site:
        name, pin = site.rsplit("/", 1)
        instance = design.instances.get(name)
        if instance is None:
            raise Refused(f"no instance {name}")
        direction = design.pin_direction(instance, pin)
        connection = design.bit_of_pin(instance, pin)
        if connection is None and direction == "output":
            notes.append(f"output pin: {site} drives no net, so the copy equals the netlist")
        elif connection is None:
            raise Refused(f"{site} is not connected")
        elif direction == "input":
            net, start, end = connection
            edits.append((start, end, constant))
            notes.append(f"input pin: {site} connected to {constant} in place of {net}")
        elif direction == "output":
            net, start, end = connection
            drivers, loads = design.connections_of(net)
            if len(drivers) != 1:
                raise Refused(f"net {net} has {len(drivers)} drivers")
            open_net = unused_name(design, "fault_open")
            declarations.append(f" wire {open_net};")
            edits.append((start, end, open_net))
            notes.append(f"output pin: {site} moved from {net} to the open net {open_net}")
            edits += tie_loads(loads, constant, notes)
            if design.ports.get(net) == "output":
                assigns.append(f" assign {escaped(net)} = {constant};")
                notes.append(f"output port {net} tied to {constant}")
        else:
            raise Refused(f"{site} is an {direction} pin")
    else:
        direction = design.ports.get(site)
        if direction is None:
            raise Refused(f"no port {site}")
        drivers, loads = design.connections_of(site)
        if direction == "input":
            notes.append(f"input port: {site} kept, its loads tied")
        elif direction == "output":
            if len(drivers) > 1:
                raise Refused(f"port {site} has {len(drivers)} drivers")
            for instance, pin, start, end in drivers:
                open_net = unused_name(design, "fault_open")
                declarations.append(f" wire {open_net};")
                edits.append((start, end, open_net))
                notes.append(f"output port: driver {instance.name}/{pin} moved to the open net {open_net}")
            assigns.append(f" assign {escaped(site)} = {constant};")
            notes.append(f"output port {site} tied to {constant}")
        else:
            raise Refused(f"port {site} is {direction}")
        edits += tie_loads(loads, constant, notes)

    original = design.netlist.text
    pieces = []
    position = 0
    for start, end, replacement in sorted(edits):
        pieces += [original[position:start], replacement]
        position = end
    text = "".join(pieces) + original[position:]
    if assigns:
        ending = text.rindex("endmodule")
        text = text[:ending] + "\n".join(assigns) + "\n" + text[ending:]
    for declaration in declarations:
        text = design.netlist.with_declaration(text, top, declaration)
    return text, notes


def tie_loads(loads, constant, notes):
    edits = [(start, end, constant) for _, _, start, end in loads]
    notes.append(f"loads tied to {constant}: {len(loads)}")
    notes += [f"  {instance.name}/{pin}" for instance, pin, _, _ in loads]
    return edits


def unused_name(design, stem):
    name = stem
    count = 0
    while re.search(rf"[\s\\(]{re.escape(name)}[\s,;)]", design.netlist.text):
        count += 1
        name = f"{stem}_{count}"
    return name


def escaped(net):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net):
        return net
    return "\\" + net + " "


# ============================================================================
# Job
# ============================================================================

def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def cells_without_function(design):
    """Cells of the netlist with no output pin, such as antenna diodes, fill and decap."""
    used = {instance.cell for instance in design.module.instances}
    return sorted(cell for cell in used
                  if not any(pin["direction"] == "output" for pin in design.cells.get(cell, {}).values()))


def write_job(run, options, constants, ignored):
    lines = [
        "input_paths:",
        "  - 'in/good.v'",
        "  - 'in/faulty.v'",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {yaml_list(options.lib)}",
        # Paired by name, each register's outputs are one free input of both
        # designs, so the proof is combinational over every register, latch
        # and macro output, as the test generator's own proof is.
        "registers: paired",
        "mode: strict",
        f"clock: {yaml_list(options.clock)}",
        # Two asynchronous clocks: the pulse guard cannot hold across them.
        "control_rule: off",
        "no_guess: true",
        # Their pins would otherwise count as box pins that the fault can reach.
        f"ignored_cells: {yaml_list(ignored)}",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
        f"budget_wall_s: {options.wall}",
        f"threads: {options.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (run / "job.yaml").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="good netlist")
    parser.add_argument("--top", default="sesia_vec")
    parser.add_argument("--fault", nargs=2, required=True, metavar=("SITE", "VALUE"),
                        help="INSTANCE/PIN or a port bit, and the stuck-at value")
    parser.add_argument("--run", required=True, help="real folder the job runs in")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files")
    parser.add_argument("--clock", action="append", required=True, help="clock inputs")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE",
                        help="input held in capture, such as scan_en=0")
    parser.add_argument("--free", action="store_true", help="no input held: the test constraints lifted")
    parser.add_argument("--wall", type=int, default=1800, help="time budget in seconds")
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()

    site, value = options.fault
    if value not in ("0", "1"):
        refuse(f"stuck-at value {value} is not 0 or 1")
    constants = {}
    for item in options.constant:
        port, _, held = item.partition("=")
        if not port or held not in ("0", "1"):
            refuse(f"--constant {item} is not PORT=0 or PORT=1")
        constants[port] = int(held)
    if not constants and not options.free:
        refuse("give the capture constants with --constant, or --free")

    run = Path(options.run)
    if run.resolve() != run.absolute():
        refuse(f"{run} passes through a symbolic link")
    inputs = run / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    try:
        design = Design(options.netlist, options.top, read_directions(options.lib))
        missing = [port for port in constants if design.ports.get(port) != "input"]
        if missing:
            raise Refused(f"held inputs that are no input port: {', '.join(missing)}")
        text, notes = faulty_copy(design, site, value, options.top)
        ignored = cells_without_function(design)
    except Refused as reason:
        refuse(f"{site} stuck-at {value}: {reason}")

    shutil.copyfile(options.netlist, inputs / "good.v")
    (inputs / "faulty.v").write_text(text)
    (run / "fault.txt").write_text("\n".join(notes) + "\n")
    write_job(run, options, constants, ignored)


if __name__ == "__main__":
    main()
