#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# atpg.py - stuck-at test generation for the full-scan netlist
# ----------------------------------------------------------------------------

import argparse
import os
import sys
import time
import tomllib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import capture as capture_model  # noqa: E402
import chaintest  # noqa: E402
import liberty  # noqa: E402
import model as model_module  # noqa: E402
import outputs  # noqa: E402
import sat  # noqa: E402
import simulator  # noqa: E402
import verilog  # noqa: E402
from faults import FaultList  # noqa: E402

DEFAULTS = {
    "seed": 1,
    "random_batches_max": 256,
    "random_stop_gain": 8,
    "sat_conflicts": 2000,
    "sat_proof_conflicts": 20000,
    "open_patterns": 64,
    "merge_faults": 256,
    "free_random_batches": 8,
    "extra_random_batches": 16,
    "shift_patterns": 128,
    "pattern_limit": 3000,
    "after_reset": False,
    "flushes": ["0011", "lfsr31"],
}

UNKNOWN = 2


class Run:
    def __init__(self, arguments):
        self.arguments = arguments
        self.started = time.time()
        self.times = {}
        self.log_lines = []

    def log(self, text):
        line = f"[{time.time() - self.started:7.1f} s] {text}"
        self.log_lines.append(line)
        print(line, flush=True)

    def step(self, name):
        self.times[name] = round(time.time() - self.started, 1)

    # ------------------------------------------------------------ setup

    def setup(self):
        arguments = self.arguments
        try:
            with open(arguments.protocol, "rb") as handle:
                data = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise model_module.ModelError(f"cannot read protocol {arguments.protocol}: {error}")
        self.protocol = model_module.Protocol(data, arguments.protocol)
        if self.protocol.top and self.protocol.top != arguments.top:
            raise model_module.ModelError(f"protocol top {self.protocol.top} is not {arguments.top}")
        settings = dict(DEFAULTS)
        settings.update(self.protocol.settings)
        settings.update(self.protocol.chain_test)
        if arguments.seed is not None:
            settings["seed"] = arguments.seed
        settings["threads"] = arguments.threads
        self.settings = settings
        paths = list(arguments.liberty)
        for pattern in data.get("black_box_liberty", []):
            paths.append(os.path.expandvars(pattern))
        library = liberty.Library([], self.protocol.black_boxes)
        for path in paths:
            if "{cell}" in path:
                continue
            library.cells.update({name: cell for name, cell in liberty.Library([path]).cells.items()
                                  if name not in library.cells})
        self.box_patterns = [path for path in paths if "{cell}" in path]
        self.library = library
        self.add_box_libraries(arguments.netlist)
        self.model = model_module.Model(arguments.netlist, arguments.top, library, self.protocol)
        self.log(f"netlist {arguments.netlist}: {len(self.model.instances)} instances, "
                 f"{len(self.model.flops)} flops, {self.model.count} model nodes")
        build = arguments.build or str(Path(arguments.out).resolve().parent / ".atpg_build")
        self.simulator = simulator.Simulator(self.model, build, arguments.threads)
        self.model.prepare(self.simulator)
        lengths = [len(chain.flops) for chain in self.model.chains]
        self.log(f"{len(self.model.chains)} chains, lengths {min(lengths)} to {max(lengths)}, "
                 f"{len(self.model.chain_flops)} scan flops")
        for flop in self.model.flops:
            if flop.role == "steady":
                self.log(f"{flop.instance.name} is in no chain and holds {flop.stable} through shift; "
                         "capture takes that value")
        for note in self.model.notes:
            self.log(note)
        self.step("model")

    def add_box_libraries(self, netlist):
        """Liberty of black-box cells named by the protocol's path patterns, where the file exists."""
        if not self.box_patterns:
            return
        import verilog
        cells = set()
        for module in verilog.read(netlist).values():
            for cell, name, pins, place in module.instances:
                if self.library.is_black_box(cell):
                    cells.add(cell)
        for cell in sorted(cells):
            if cell in self.library.cells:
                continue
            for pattern in self.box_patterns:
                path = pattern.replace("{cell}", cell)
                if os.path.isfile(path):
                    for name, entry in liberty.Library([path]).cells.items():
                        self.library.cells.setdefault(name, entry)
                    break

    # ------------------------------------------------------------ structure

    def structure(self):
        model = self.model
        faults = FaultList(model)
        self.faults = faults
        tie_ports = {}
        tie_values = model.values(self.simulator, tie_ports, UNKNOWN, {})
        self.tie_values = tie_values
        roots = [flop.captured for flop in model.chain_flops] + [model.output_node[bit] for bit in model.outputs]
        for instance in model.instances:
            if instance.kind == "black_box":
                roots += [node for pin, node in instance.nodes.items()]
        nonscan = [(flop.q, flop.captured, flop.pins[flop.instance.model.clock_pin])
                   for flop in model.flops if flop.chain is None]
        classes = faults.structure(tie_values, roots, nonscan)
        model.used_flops = [flop for flop in model.flops if flop.chain is None and faults.used[flop.captured]]
        self.representatives = sorted(set(int(item) for item in faults.representative))
        self.structural = classes
        for fault in self.representatives:
            if fault in classes:
                faults.classes[fault] = classes[fault]
        counts = {}
        for fault in self.representatives:
            name = faults.classes[fault]
            if name:
                counts[name] = counts.get(name, 0) + 1
        self.log(f"{faults.count} faults, {len(self.representatives)} after collapsing; structural classes "
                 + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
        self.step("faults")

    # ------------------------------------------------------------ chain test

    def chain_test(self):
        model = self.model
        faults = self.faults
        shift = chaintest.Shift(model, self.simulator)
        self.shift = shift
        open_faults = [fault for fault in self.representatives if faults.classes[fault] is None]
        sensitive, static, needed = chaintest.shift_sensitive(model, self.simulator, faults, open_faults)
        self.shift_faults = set(sensitive)
        self.log(f"chain test: {len(sensitive)} collapsed faults can change shifting")
        flushes = list(self.settings["flushes"])
        self.flushes = flushes
        self.flush_loads = [shift.flush_load(kind) for kind in flushes]
        nodes = faults.node[sensitive]
        values = faults.value[sensitive]
        detected = np.zeros(len(sensitive), dtype=bool)
        possible = np.zeros(len(sensitive), dtype=bool)
        after_reset = bool(self.settings["after_reset"])
        schedules = [shift.flush_schedule(loads) for loads in self.flush_loads]
        model.out_start, model.fanout = self.simulator.out_start, self.simulator.fanout
        clocked = chaintest.clock_only(model, needed)[nodes]

        # A stopped clock freezes its flops, so an affected chain unloads one repeated value whatever the
        # flops held before; a fault found with the frozen flops all 0 and again all 1 is found from any state.
        picked = np.nonzero(clocked)[0]
        for number, schedule in enumerate(schedules):
            if len(picked) == 0:
                break
            hits = np.ones(len(picked), dtype=bool)
            for level in (0, 1):
                fill = np.full(len(model.flops), level, dtype=np.uint8)
                first, maybe, good = shift.run(nodes[picked], values[picked], schedule,
                                               shift.initial_state(False), fill)
                hits &= first >= 0
            detected[picked[hits]] = True
            self.log(f"chain test flush {flushes[number]}, stopped clocks: {int(np.sum(hits))} detected")
            picked = picked[~hits]

        # Every other fault from unknown flops; after a reset, flops whose clock stops keep their reset value
        frozen = shift.reset_values if after_reset else None
        for number, schedule in enumerate(schedules):
            picked = np.nonzero(~detected)[0]
            if len(picked) == 0:
                break
            initial = shift.initial_state(number == 0 and after_reset)
            first, maybe, good = shift.run(nodes[picked], values[picked], schedule, initial,
                                           frozen if number == 0 else None)
            found = first >= 0
            detected[picked[found]] = True
            possible[picked[maybe.astype(bool)]] = True
            self.log(f"chain test flush {flushes[number]}: {int(np.sum(found))} detected")
        self.chain_possible = set()
        for fault, hit, maybe in zip(sensitive, detected, possible):
            if hit:
                faults.classes[fault] = "DI"
            elif maybe:
                self.chain_possible.add(fault)
                faults.reason[fault] = "scan path, possibly detected by the chain test"
            else:
                faults.reason[fault] = "scan path, not detected by the chain test"
        self.step("chain_test")

    # ------------------------------------------------------------ pattern sets

    def new_set(self, name, engine, context, prefix=""):
        entry = {"name": name, "engine": engine, "context": context, "prefix": prefix, "patterns": []}
        self.sets[name] = entry
        self.engines[name] = engine
        return entry

    def steady_values(self, mode):
        ports = self.model.shift_ports(mode)
        return self.model.steady_flops(self.simulator, ports)

    def context_for(self, engine, steady):
        model = self.model
        static = model.values(self.simulator, dict(engine.constants), engine.clock, steady)
        sources = {int(node): ("load", index) for index, node in enumerate(engine.load_nodes)}
        sources.update({int(node): ("pi", index) for index, node in enumerate(engine.free_nodes)})
        return sat.Context(self.graph, static, sources, engine.observed)

    def credit(self, fault, entry, index):
        faults = self.faults
        if fault not in self.before:
            self.before[fault] = (faults.classes[fault], faults.reason[fault])
        faults.classes[fault] = "DT"
        faults.pattern[fault] = index
        self.credited[fault] = entry["name"]

    def keep(self, entry, pattern):
        self.patterns_made += 1
        entry["patterns"].append(pattern)
        return len(entry["patterns"]) - 1

    def random_phase(self, entry, targets, kind, seed, batches, stop_gain):
        faults = self.faults
        engine = entry["engine"]
        remaining = np.array(targets, dtype=np.int64)
        rng = np.random.default_rng(seed)
        total = len(remaining)
        for batch in range(batches):
            if len(remaining) == 0:
                break
            loads = rng.integers(0, 2, (64, len(engine.load_nodes)), dtype=np.uint8)
            inputs = rng.integers(0, 2, (64, len(engine.free)), dtype=np.uint8)
            one, zero = engine.good(loads, inputs)
            detected, maybe = engine.detect(one, zero, faults, remaining, 64)
            self.possible[remaining[maybe != 0]] = True
            hit = detected != 0
            lanes = {}
            for fault, word in zip(remaining[hit], detected[hit]):
                word = int(word)
                lanes.setdefault((word & -word).bit_length() - 1, []).append(int(fault))
            for lane in sorted(lanes):
                index = self.keep(entry, {"kind": kind, "load": loads[lane].copy(), "pi": inputs[lane].copy()})
                for fault in lanes[lane]:
                    self.credit(fault, entry, index)
            gain = int(np.sum(hit))
            remaining = remaining[~hit]
            self.log(f"{kind} batch {batch}: {gain} detected, {len(lanes)} patterns kept, "
                     f"{len(remaining)} of {total} left")
            if gain < stop_gain:
                break

    def sat_phase(self, entry, targets, kind, seed, record=True):
        """Tests from SAT on each fault's cone, merged into open patterns, confirmed by fault simulation."""
        settings = self.settings
        faults = self.faults
        engine = entry["engine"]
        context = entry["context"]
        fill = np.random.default_rng(seed)
        no_path, unsat, aborted = set(), set(), set()
        batch = []
        stats = {"solved": 0, "patterns": 0}
        open_faults = set(targets)

        def close(pattern):
            if not pattern["merged"]:
                return
            loads = fill.integers(0, 2, len(engine.load_nodes), dtype=np.uint8)
            inputs = fill.integers(0, 2, len(engine.free), dtype=np.uint8)
            for node, value in pattern["assigned"].items():
                source, index = context.sources[node]
                (loads if source == "load" else inputs)[index] = value
            batch.append({"kind": kind, "load": loads, "pi": inputs, "targets": list(pattern["merged"])})
            if len(batch) == 64:
                simulate()

        def simulate():
            if not batch:
                return
            remaining = np.array(sorted(fault for fault in open_faults if faults.classes[fault] != "DT"),
                                 dtype=np.int64)
            loads = np.array([pattern["load"] for pattern in batch])
            inputs = np.array([pattern["pi"] for pattern in batch])
            one, zero = engine.good(loads, inputs)
            detected, maybe = engine.detect(one, zero, faults, remaining, len(batch))
            self.possible[remaining[maybe != 0]] = True
            lanes = {}
            for fault, word in zip(remaining[detected != 0], detected[detected != 0]):
                word = int(word)
                lanes.setdefault((word & -word).bit_length() - 1, []).append(int(fault))
            for lane, pattern in enumerate(batch):
                if lane not in lanes:
                    continue
                index = self.keep(entry, {key: pattern[key] for key in ("kind", "load", "pi")})
                for fault in lanes[lane]:
                    self.credit(fault, entry, index)
                    open_faults.discard(fault)
            missed = 0
            for pattern in batch:
                for fault in pattern["targets"]:
                    if faults.classes[fault] != "DT" and fault in open_faults:
                        missed += 1
                        aborted.add(fault)
                        open_faults.discard(fault)
            if missed:
                self.log(f"warning: {missed} tests found by SAT were not confirmed by fault simulation")
            stats["patterns"] += len(lanes)
            batch.clear()

        open_patterns = []
        for position, fault in enumerate(targets):
            if faults.classes[fault] == "DT" or fault not in open_faults:
                continue
            site = faults.sites[fault // 2]
            problem = sat.encode(context, int(faults.node[fault]), int(faults.value[fault]), site.clock)
            if problem is None or problem == "inactive":
                no_path.add(fault)
                open_faults.discard(fault)
                continue
            attempts = sat.Attempts(problem, settings["sat_conflicts"])
            placed = False
            alone = None
            for pattern in open_patterns:
                result, values = attempts.ask(pattern["assigned"])
                stats["solved"] += 1
                if result:
                    pattern["assigned"].update(values)
                    pattern["merged"].append(fault)
                    placed = True
                    break
                if result is False and not values:
                    alone = False
                    break
            if not placed and alone is None:
                result, values = attempts.ask({})
                stats["solved"] += 1
                if result:
                    if len(open_patterns) >= settings["open_patterns"]:
                        fullest = max(open_patterns, key=lambda item: len(item["merged"]))
                        open_patterns.remove(fullest)
                        close(fullest)
                    open_patterns.append({"assigned": dict(values), "merged": [fault]})
                elif result is False:
                    alone = False
                else:
                    aborted.add(fault)
                    open_faults.discard(fault)
            attempts.close()
            if alone is False:
                unsat.add(fault)
                open_faults.discard(fault)
            for pattern in list(open_patterns):
                if len(pattern["merged"]) >= settings["merge_faults"]:
                    open_patterns.remove(pattern)
                    close(pattern)
            if position % 2000 == 1999:
                self.log(f"{kind}: {position + 1} of {len(targets)} targets, {stats['solved']} solves, "
                         f"{stats['patterns']} patterns")
        for pattern in open_patterns:
            close(pattern)
        simulate()
        self.log(f"{kind}: {len(targets)} targets, {stats['solved']} solves, {stats['patterns']} patterns, "
                 f"{len(unsat)} untestable, {len(no_path)} without a path to an observed cell, "
                 f"{len(aborted)} aborted")
        if record:
            self.no_capture |= no_path
            self.capture_unsat |= unsat
            self.aborted |= aborted
            for fault in aborted:
                if faults.classes[fault] != "DT":
                    faults.reason[fault] = "SAT aborted in the capture model"

    # ------------------------------------------------------------ capture set

    def capture_targets(self):
        faults = self.faults
        return [fault for fault in self.representatives if faults.classes[fault] is None
                and fault not in self.shift_faults]

    def capture_set(self):
        settings = self.settings
        model = self.model
        steady = {flop.instance.name: flop.stable for flop in model.flops if flop.role == "steady"}
        engine = capture_model.Capture(model, self.simulator, "capture", 1, steady)
        self.engine = engine
        self.graph = sat.Graph(model, self.simulator)
        context = self.context_for(engine, steady)
        self.capture_context = context
        entry = self.new_set("capture", engine, context)
        self.random_phase(entry, self.capture_targets(), "random", settings["seed"],
                          settings["random_batches_max"], settings["random_stop_gain"])
        self.step("random")
        self.sat_phase(entry, [fault for fault in self.capture_targets()], "deterministic", settings["seed"] + 1)
        self.step("deterministic")

    def free_model(self):
        model = self.model
        free = capture_model.Capture(model, self.simulator, "capture", 1, None, observe_boxes=True,
                                     free_constraints=True, free_state=True)
        self.free_engine = free
        free_static = model.values(self.simulator, {}, 1, {})
        free_static = np.where(np.isin(np.arange(model.count), free.box_free), UNKNOWN, free_static).astype(np.uint8)
        sources = {int(node): ("load", index) for index, node in enumerate(free.load_nodes)}
        sources.update({int(node): ("pi", index) for index, node in enumerate(free.free_nodes)})
        sources.update({int(node): ("box", index) for index, node in enumerate(free.box_free)})
        for node in range(model.count):
            if model.types[node] == model_module.CONSTX:
                sources[node] = ("none", node)
        self.free_context = sat.Context(self.graph, free_static, sources, free.observed)

    def proofs(self):
        """Faults with no capture test: detectable with constraints lifted and every state free (AU),
        proved undetectable there (UD.RE), or aborted (ND)."""
        settings = self.settings
        faults = self.faults
        free = self.free_engine
        candidates = sorted(self.no_capture | self.capture_unsat |
                            {fault for fault in self.representatives if faults.classes[fault] is None
                             and fault in self.shift_faults})
        candidates = [fault for fault in candidates if faults.classes[fault] is None]
        remaining = np.array(candidates, dtype=np.int64)
        found = set()
        rng = np.random.default_rng(settings["seed"] + 2)
        for batch in range(settings["free_random_batches"]):
            if len(remaining) == 0:
                break
            loads = rng.integers(0, 2, (64, len(free.load_nodes)), dtype=np.uint8)
            inputs = rng.integers(0, 2, (64, len(free.free_nodes)), dtype=np.uint8)
            extra = rng.integers(0, 2, (64, len(free.box_free)), dtype=np.uint8)
            one, zero = free.good(loads, inputs, extra)
            detected, maybe = free.detect(one, zero, faults, remaining, 64)
            found.update(int(fault) for fault in remaining[detected != 0])
            remaining = remaining[detected == 0]
        proved = 0
        for fault in remaining.tolist():
            site = faults.sites[fault // 2]
            problem = sat.encode(self.free_context, int(faults.node[fault]), int(faults.value[fault]), site.clock)
            if problem is None or problem == "inactive":
                faults.classes[fault] = "UD.RE"
                proved += 1
                continue
            result, values, core = sat.solve(problem, {}, settings["sat_proof_conflicts"])
            if result is None:
                faults.reason[fault] = "redundancy proof aborted"
            elif result:
                found.add(fault)
            else:
                faults.classes[fault] = "UD.RE"
                proved += 1
        for fault in sorted(found):
            faults.classes[fault] = "AU"
            if not faults.reason[fault]:
                faults.reason[fault] = self.untestable_reason(fault)
        self.log(f"proofs: {len(candidates)} faults without a capture test, {len(found)} ATPG-untestable, "
                 f"{proved} redundant")
        self.step("proofs")

    def untestable_reason(self, fault):
        faults = self.faults
        if fault in self.no_capture:
            order, changed = sat.fanout_cone(self.free_context, int(faults.node[fault]), int(faults.value[fault]))
            observed = [node for node in order if self.free_context.observed[node]]
            if observed and all(node in self.box_inputs for node in observed):
                return "observed only at macro inputs"
            return "no path to a scan flop or output under the test constraints"
        order, changed = sat.fanout_cone(self.capture_context, int(faults.node[fault]), int(faults.value[fault]))
        if any(self.capture_context.maybe[node] for node in order):
            return "unknown value (macro output or flop in no chain) in its cone"
        return "test constraints"

    # ------------------------------------------------------------ compaction and final values

    def compact(self, entry):
        """Reverse-order fault simulation over one set; patterns that add nothing are dropped."""
        faults = self.faults
        engine = entry["engine"]
        patterns = entry["patterns"]
        detected = [fault for fault in self.representatives if self.credited.get(fault) == entry["name"]]
        remaining = np.array(detected, dtype=np.int64)
        keep = set()
        order = list(range(len(patterns) - 1, -1, -1))
        for start in range(0, len(order), 64):
            chunk = order[start:start + 64]
            loads = np.array([patterns[index]["load"] for index in chunk])
            inputs = np.array([patterns[index]["pi"] for index in chunk])
            one, zero = engine.good(loads, inputs)
            hits, maybe = engine.detect(one, zero, faults, remaining, len(chunk))
            hit = hits != 0
            for word in hits[hit]:
                word = int(word)
                keep.add(chunk[(word & -word).bit_length() - 1])
            remaining = remaining[~hit]
        lost = remaining.tolist()
        for fault in lost:
            self.uncredit(fault)
        entry["patterns"] = [patterns[index] for index in sorted(keep)]
        entry["compaction"] = {"before": len(patterns), "after": len(entry["patterns"])}
        self.log(f"{entry['name']} patterns: {len(patterns)} before compaction, {len(entry['patterns'])} after"
                 + (f", {len(lost)} faults no longer detected" if lost else ""))

    def uncredit(self, fault):
        faults = self.faults
        faults.classes[fault], faults.reason[fault] = self.before.get(fault, (None, ""))
        faults.pattern[fault] = -1
        self.credited.pop(fault, None)

    def final_simulation(self, entry, offset):
        """First detecting pattern of every fault credited to the set, and its expected values."""
        faults = self.faults
        engine = entry["engine"]
        patterns = entry["patterns"]
        detected = [fault for fault in self.representatives if self.credited.get(fault) == entry["name"]]
        remaining = np.array(detected, dtype=np.int64)
        for start in range(0, len(patterns), 64):
            chunk = patterns[start:start + 64]
            loads = np.array([pattern["load"] for pattern in chunk])
            inputs = np.array([pattern["pi"] for pattern in chunk])
            one, zero = engine.good(loads, inputs)
            cells, outputs_ = engine.expectations(one, zero, len(chunk))
            for position, pattern in enumerate(chunk):
                pattern["cells"] = cells[position]
                pattern["po"] = outputs_[position]
                pattern["mode"] = entry["name"]
            hits, maybe = engine.detect(one, zero, faults, remaining, len(chunk))
            hit = hits != 0
            for fault, word in zip(remaining[hit], hits[hit]):
                word = int(word)
                faults.pattern[int(fault)] = offset + start + (word & -word).bit_length() - 1
            remaining = remaining[~hit]
        for fault in remaining.tolist():
            self.uncredit(fault)
        if len(remaining):
            self.log(f"warning: {len(remaining)} faults of the {entry['name']} set not detected by its final patterns")

    # ------------------------------------------------------------ scan path through the patterns

    def input_row(self, engine, pattern, clock=None):
        model = self.model
        free = dict(zip(engine.free, pattern["pi"]))
        row = []
        for bit in model.inputs:
            if bit in model.protocol.clocks:
                row.append(engine.clock if clock is None else clock)
            elif bit in engine.constants:
                row.append(engine.constants[bit])
            else:
                row.append(int(free[bit]))
        return np.array(row, dtype=np.uint8)

    def shift_through_patterns(self):
        """Faults that change shifting and escape the chain test, simulated through the loads and
        unloads of the capture patterns with their real data."""
        faults = self.faults
        entry = self.sets["capture"]
        candidates = sorted(fault for fault in self.representatives if fault in self.shift_faults
                            and faults.classes[fault] in (None, "AU", "PD", "ND"))
        captures = entry["patterns"][:int(self.settings["shift_patterns"])]
        if not candidates or not captures:
            return
        rows = [{"load": pattern["load"], "rows": [(self.input_row(entry["engine"], pattern), pattern["po"])],
                 "cells": pattern["cells"]} for pattern in captures]
        schedule = self.shift.pattern_schedule(rows, self.model.outputs)
        first, maybe, good = self.shift.run(faults.node[candidates], faults.value[candidates], schedule,
                                            self.shift.initial_state(False))
        found = 0
        for fault, cycle in zip(candidates, first.tolist()):
            if cycle >= 0:
                self.credit(fault, {"name": "shift"}, len(self.flush_loads) + int(schedule["owner"][cycle]))
                self.shift_credited.add(fault)
                faults.reason[fault] = ""
                found += 1
        self.log(f"scan path faults through {len(captures)} patterns: {found} of {len(candidates)} detected")
        self.step("shift_through_patterns")

    # ------------------------------------------------------------ reset set

    def open_targets(self):
        faults = self.faults
        return [fault for fault in self.representatives if faults.classes[fault] in (None, "AU", "PD", "ND")
                and fault not in self.shift_faults]

    def cone_sites(self, roots, forward):
        """Nodes reached from roots over fan-in (forward False) or fan-out (forward True) edges."""
        graph = self.graph
        reached = set()
        stack = list(roots)
        while stack:
            node = stack.pop()
            if node in reached:
                continue
            reached.add(node)
            stack.extend(graph.fanout[node] if forward else graph.fanin[node])
        return reached

    def reset_set(self):
        model = self.model
        settings = self.settings
        if "reset" not in model.protocol.modes:
            return
        steady = {flop.instance.name: flop.stable for flop in model.flops if flop.role == "steady"}
        hidden = set()
        for attempt in range(3):
            engine = capture_model.Capture(model, self.simulator, "reset", 0, steady, hidden=hidden)
            context = self.context_for(engine, steady)
            entry = self.new_set("reset", engine, context)
            if attempt == 0:
                roots = [flop.pins[pin] for flop in model.flops
                         for tree in (flop.instance.model.clear, flop.instance.model.preset) if tree is not None
                         for pin in liberty.support(tree)]
                self.reset_cone = self.cone_sites(roots, False)
            targets = self.open_targets()
            self.random_phase(entry, targets, "reset", settings["seed"] + 3, settings["extra_random_batches"],
                              settings["random_stop_gain"])
            cone_targets = [fault for fault in self.open_targets() if int(self.faults.node[fault]) in self.reset_cone]
            self.sat_phase(entry, cone_targets, "reset", settings["seed"] + 4, record=False)
            self.compact(entry)
            self.final_simulation(entry, 0)
            opaque = self.reset_unload(entry)
            if opaque <= hidden:
                break
            self.log(f"reset unload: {len(opaque - hidden)} cells read through a closed path; generating again")
            for fault in [fault for fault, name in self.credited.items() if name == "reset"]:
                self.uncredit(fault)
            hidden |= opaque
        self.step("reset")

    def reset_unload(self, entry):
        """Cells whose value does not reach the scan output in the unload after a reset cycle and the
        recovery cycle: the unload is run from the state after the reset with the chain cells as captured
        and again with them complemented, and a cell counts only where its scan output follows it."""
        model = self.model
        engine = entry["engine"]
        shift = self.shift
        longest = shift.longest
        recovery = np.array([0 if bit in model.protocol.clocks else shift.held[position]
                             for position, bit in enumerate(model.inputs)], dtype=np.uint8)
        chain_position = {id(flop): position for position, flop in enumerate(model.chain_flops)}
        starts = []
        start = 0
        for chain in model.chains:
            starts.append(start)
            start += len(chain.flops)
        opaque = set()
        nothing = (np.zeros(0, dtype=np.int32), np.zeros(0, dtype=np.uint8))
        for start in range(0, len(entry["patterns"]), 64):
            chunk = entry["patterns"][start:start + 64]
            loads = np.array([pattern["load"] for pattern in chunk])
            inputs = np.array([pattern["pi"] for pattern in chunk])
            one, zero = engine.good(loads, inputs)
            for lane, pattern in enumerate(chunk):
                bit = np.uint64(1) << np.uint64(lane)
                initial = np.full(len(model.flops), UNKNOWN, dtype=np.uint8)
                for index, flop in enumerate(model.flops):
                    position = chain_position.get(id(flop))
                    if position is not None:
                        initial[index] = pattern["cells"][position]
                    elif one[flop.captured] & bit:
                        initial[index] = 1
                    elif zero[flop.captured] & bit:
                        initial[index] = 0
                schedule = shift.base(1 + longest)
                schedule["capture_row"][0] = 0
                schedule["capture_values"] = recovery[None, :]
                for position, chain in enumerate(model.chains):
                    schedule["compare"][1:1 + len(chain.flops), position] = 1
                runs = []
                for flip in (0, 1):
                    state = initial.copy()
                    for index, flop in enumerate(model.flops):
                        if id(flop) in chain_position and state[index] != UNKNOWN:
                            state[index] ^= flip
                    first, maybe, good = shift.run(*nothing, schedule, state, check=False)
                    runs.append(good)
                for position, chain in enumerate(model.chains):
                    length = len(chain.flops)
                    for step in range(length):
                        cell = length - 1 - step
                        index = starts[position] + cell
                        value = int(pattern["cells"][index])
                        if value == UNKNOWN:
                            continue
                        seen = (int(runs[0][1 + step, position]), int(runs[1][1 + step, position]))
                        if seen != (value ^ chain.out_parity[cell], value ^ 1 ^ chain.out_parity[cell]):
                            opaque.add(index)
        for pattern in entry["patterns"]:
            cells = pattern["cells"].copy()
            cells[sorted(opaque)] = UNKNOWN
            pattern["cells"] = cells
        return opaque

    # ------------------------------------------------------------ isolated set

    def iso_set(self):
        model = self.model
        settings = self.settings
        modes = model.protocol.modes
        if "iso_shift" not in modes or "iso_capture" not in modes:
            return
        steady = self.steady_values("iso_shift")
        shift = chaintest.Shift(model, self.simulator, "iso_shift")
        self.iso_shift = shift
        flush = shift.flush_load("0011")
        schedule = shift.flush_schedule(flush)
        first, maybe, good = shift.run(np.zeros(0, dtype=np.int32), np.zeros(0, dtype=np.uint8), schedule,
                                       shift.initial_state(False), check=False)
        observed = set()
        for position, chain in enumerate(model.chains):
            rows = schedule["compare"][:, position] == 1
            if np.all(good[rows, position] == schedule["expected"][rows, position]):
                observed.add(chain.index)
        self.iso_observed = observed
        self.iso_flush = flush
        self.log(f"isolated set: chains {sorted(observed)} read at their scan outputs with the clamps closed")
        engine = capture_model.Capture(model, self.simulator, "iso_capture", 1, steady, observe_chains=observed)
        context = self.context_for(engine, steady)
        entry = self.new_set("iso", engine, context, prefix="iso_")
        targets = self.open_targets()
        self.random_phase(entry, targets, "iso_random", settings["seed"] + 5, settings["extra_random_batches"],
                          settings["random_stop_gain"])
        changed = [model.port_node[bit] for bit, value in modes["iso_capture"].items()
                   if modes["capture"].get(bit) != value]
        cone = self.cone_sites(changed, True)
        near = set(cone)
        for node in cone:
            near.update(self.graph.fanin[node])
        cone_targets = [fault for fault in self.open_targets() if int(self.faults.node[fault]) in near]
        self.sat_phase(entry, cone_targets, "iso_deterministic", settings["seed"] + 6, record=False)
        self.compact(entry)
        self.step("iso")

    # ------------------------------------------------------------ classes

    def verify_patterns(self):
        """Every pattern set simulated through its loads, capture cycles and unloads in its own shift
        mode; the good machine must give the expected outputs and unloads."""
        model = self.model
        nothing = (np.zeros(0, dtype=np.int32), np.zeros(0, dtype=np.uint8))
        checked = 0
        for name, mode in (("capture", "shift"), ("reset", "shift"), ("iso", "iso_shift")):
            if name not in self.sets or not self.sets[name]["patterns"]:
                continue
            entry = self.sets[name]
            shift = self.shift if mode == "shift" else chaintest.Shift(model, self.simulator, mode)
            rows = []
            for pattern in entry["patterns"]:
                cycle = [(self.input_row(entry["engine"], pattern), pattern["po"])]
                if name == "reset":
                    cycle.append((np.array([0 if bit in model.protocol.clocks else shift.held[position]
                                            for position, bit in enumerate(model.inputs)], dtype=np.uint8), None))
                cells = pattern["cells"]
                observed = self.observed_chains(name)
                if observed is not None:
                    cells = cells.copy()
                    start = 0
                    for chain in model.chains:
                        if chain.index not in observed:
                            cells[start:start + len(chain.flops)] = UNKNOWN
                        start += len(chain.flops)
                rows.append({"load": pattern["load"], "rows": cycle, "cells": cells})
            schedule = shift.pattern_schedule(rows, model.outputs)
            shift.run(*nothing, schedule, shift.initial_state(False))
            checked += len(rows)
        self.log(f"expected values of {checked} patterns confirmed through shift, capture and unload")
        self.step("verify")

    def observed_chains(self, name):
        if name == "iso":
            return self.iso_observed
        return None

    def leftover(self):
        faults = self.faults
        for fault in self.representatives:
            if faults.classes[fault] == "AU" and self.possible[fault]:
                faults.classes[fault] = "PD"
            if faults.classes[fault] is None:
                if self.possible[fault]:
                    faults.classes[fault] = "PD"
                else:
                    faults.classes[fault] = "ND"
                    if not faults.reason[fault]:
                        faults.reason[fault] = "not targeted"
        for fault in range(faults.count):
            representative = int(faults.representative[fault])
            if fault in self.structural and faults.classes[representative].startswith("UD."):
                faults.classes[fault] = self.structural[fault]
                continue
            faults.classes[fault] = faults.classes[representative]
            faults.pattern[fault] = faults.pattern[representative]
            faults.reason[fault] = faults.reason[representative]

    def run(self):
        self.setup()
        self.structure()
        self.chain_test()
        self.sets = {}
        self.engines = {}
        self.credited = {}
        self.shift_credited = set()
        self.before = {}
        self.patterns_made = 0
        self.possible = np.zeros(self.faults.count, dtype=bool)
        self.possible[sorted(self.chain_possible)] = True
        self.no_capture, self.capture_unsat, self.aborted = set(), set(), set()
        self.box_inputs = {node for instance in self.model.instances if instance.kind == "black_box"
                           for pin, node in instance.nodes.items()}
        self.capture_set()
        self.free_model()
        self.proofs()
        capture = self.sets["capture"]
        self.compact(capture)
        self.final_simulation(capture, len(self.flush_loads))
        self.step("compaction")
        self.shift_through_patterns()
        self.reset_set()
        self.iso_set()
        offset = len(self.flush_loads) + len(capture["patterns"])
        if "reset" in self.sets:
            self.final_simulation(self.sets["reset"], offset)
            self.reset_unload(self.sets["reset"])
            offset += len(self.sets["reset"]["patterns"])
        if "iso" in self.sets:
            offset += 1
            self.final_simulation(self.sets["iso"], offset)
        self.patterns = [pattern for name in ("capture", "reset", "iso") if name in self.sets
                         for pattern in self.sets[name]["patterns"]]
        self.compaction = {name: entry.get("compaction", {}) for name, entry in self.sets.items()}
        total = len(self.flush_loads) + len(self.patterns) + (1 if "iso" in self.sets else 0)
        if total > int(self.settings["pattern_limit"]):
            self.log(f"warning: {total} patterns, over the limit of {self.settings['pattern_limit']}")
        self.verify_patterns()
        self.leftover()
        self.step("total")
        outputs.write_all(self)
        self.log(f"written to {self.arguments.out}")


def main():
    parser = argparse.ArgumentParser(description="Stuck-at test generation for a full-scan netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--protocol", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=None)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build", default=None, help="folder for the compiled fault simulator")
    arguments = parser.parse_args()
    run = Run(arguments)
    try:
        run.run()
    except (liberty.LibertyError, model_module.ModelError, simulator.SimulatorError, verilog.NetlistError) as error:
        print(f"atpg: error: {error}", file=sys.stderr)
        return 1
    except Exception as error:
        if os.environ.get("ATPG_TRACEBACK"):
            raise
        print(f"atpg: error: {type(error).__name__}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
