#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stil_read.py - STIL reader and cycle vector writer
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from operator import itemgetter
from dataclasses import dataclass, field
from pathlib import Path

import stil

VECTOR_FORMAT = "sesia-vec vectors 1"


class StilError(Exception):
    pass


# ============================================================================
# Tokens and blocks
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*)
  | (?P<annotation>\{\*.*?\*\})
  | (?P<string>"[^"\n]*")
  | (?P<expression>'[^'\n]*')
  | (?P<repeat>\\r\d+)
  | (?P<punct>[{};:=])
  | (?P<word>[A-Za-z0-9_.#/%]+)
""", re.S | re.X)


@dataclass
class Token:
    kind: str
    text: str
    line: int

    @property
    def value(self):
        if self.kind in ("string", "expression"):
            return self.text[1:-1]
        if self.kind == "annotation":
            return self.text[2:-2].strip()
        if self.kind == "repeat":
            return int(self.text[2:])
        return self.text


@dataclass
class Item:
    """One statement: its words up to ';', or up to a block that ends it."""
    words: list
    block: list = None
    line: int = 0

    def head(self):
        return self.words[0].value if self.words else None


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise StilError(f"line {line}: unexpected text {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append(Token(kind, match.group(), line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


def parse_block(tokens, position, closing):
    items = []
    words = []
    while position < len(tokens):
        token = tokens[position]
        if token.kind == "punct" and token.text == "}":
            if not closing:
                raise StilError(f"line {token.line}: '}}' without its '{{'")
            if words:
                raise StilError(f"line {token.line}: statement without ';' before '}}'")
            return items, position + 1
        if token.kind == "punct" and token.text == ";":
            if not words:
                raise StilError(f"line {token.line}: empty statement")
            items.append(Item(words, None, words[0].line))
            words = []
            position += 1
            continue
        if token.kind == "punct" and token.text == "{":
            block, position = parse_block(tokens, position + 1, True)
            items.append(Item(words, block, words[0].line if words else token.line))
            words = []
            continue
        if token.kind == "annotation":
            if [word.text for word in words] != ["Ann"]:
                raise StilError(f"line {token.line}: an annotation follows Ann")
            items.append(Item(words + [token], None, token.line))
            words = []
            position += 1
            continue
        words.append(token)
        position += 1
    if closing:
        raise StilError("end of file inside a block")
    if words:
        raise StilError(f"line {words[0].line}: statement without ';' at the end of the file")
    return items, position


def unlabelled(item):
    """A statement without its label ("name": statement)."""
    words = item.words
    if len(words) >= 2 and words[0].kind == "string" and words[1].text == ":":
        return Item(words[2:], item.block, item.line), words[0].value
    return item, None


def fail(item, message):
    raise StilError(f"line {item.line}: {message}")


def names(item, words, kinds=("string", "word")):
    for word in words:
        if word.kind not in kinds:
            fail(item, f"unexpected {word.text!r}")
    return [word.value for word in words]


def time_ns(item, text):
    match = re.fullmatch(r"(\d+(?:\.\d+)?)ns", text)
    if not match:
        fail(item, f"time {text!r} is not a plain time in ns")
    return float(match.group(1))


def wfc_data(item, words):
    """A WFC string, with repeats expanded; '#' marks a parameter."""
    data = []
    position = 0
    while position < len(words):
        word = words[position]
        if word.kind == "repeat":
            if position + 1 >= len(words) or words[position + 1].kind != "word":
                fail(item, "repeat without data")
            data.append(words[position + 1].text * word.value)
            position += 2
            continue
        if word.kind != "word" or not re.fullmatch(r"[A-Za-z0-9#]+", word.text):
            fail(item, f"unexpected data {word.text!r}")
        data.append(word.text)
        position += 1
    return "".join(data)


# ============================================================================
# STIL file
# ============================================================================

@dataclass
class Chain:
    name: str
    length: int = None
    scan_in: str = None
    scan_out: str = None
    inversion: int = None
    cells: list = None
    clock: str = None


@dataclass
class Procedure:
    name: str
    body: list
    shift: bool = False


@dataclass
class Design:
    signals: dict = field(default_factory=dict)
    groups: dict = field(default_factory=dict)
    chains: list = field(default_factory=list)
    tables: dict = field(default_factory=dict)
    procedures: dict = field(default_factory=dict)
    macros: dict = field(default_factory=dict)
    pattern: list = None
    pattern_name: str = None
    burst: dict = field(default_factory=dict)
    executed: str = None


class Reader:

    def __init__(self, text):
        self.design = Design()
        items, _ = parse_block(tokenize(text), 0, False)
        if not items or [word.text for word in items[0].words] != ["STIL", "1.0"] or items[0].block is not None:
            raise StilError("the file does not begin with 'STIL 1.0;'")
        for item in items[1:]:
            self.top_item(item)
        self.check()

    def top_item(self, item):
        head = item.head()
        readers = {"Header": self.header, "Signals": self.signals, "SignalGroups": self.signal_groups,
                   "ScanStructures": self.scan_structures, "Timing": self.timing,
                   "PatternBurst": self.pattern_burst, "PatternExec": self.pattern_exec,
                   "Procedures": self.procedures, "MacroDefs": self.macro_defs, "Pattern": self.pattern}
        if head == "Ann" and item.block is None:
            return
        if head not in readers or item.block is None:
            fail(item, f"unknown block {head!r}")
        readers[head](item)

    def header(self, item):
        for entry in item.block:
            if entry.head() == "Ann" and entry.block is None:
                continue
            if entry.head() not in ("Title", "Source", "Date", "History") or entry.block is not None:
                fail(entry, f"unknown header entry {entry.head()!r}")

    def signals(self, item):
        for entry in item.block:
            if len(entry.words) != 2 or entry.block is not None or entry.words[1].text not in ("In", "Out"):
                fail(entry, "a signal is declared as NAME In; or NAME Out;")
            name = names(entry, entry.words[:1])[0]
            if name in self.design.signals:
                fail(entry, f"signal {name} declared twice")
            self.design.signals[name] = entry.words[1].text

    def signal_groups(self, item):
        for entry in item.block:
            if len(entry.words) != 3 or entry.words[1].text != "=" or entry.words[2].kind != "expression":
                fail(entry, "a group is declared as NAME = 'expression';")
            name = names(entry, entry.words[:1])[0]
            members = []
            for part in entry.words[2].value.split("+"):
                part = part.strip()
                match = re.fullmatch(r'"([^"]+)"|([A-Za-z_][A-Za-z0-9_]*)', part)
                member = match and (match.group(1) or match.group(2))
                if member not in self.design.signals:
                    fail(entry, f"group {name} names {part!r}, which is no signal")
                members.append(member)
            if name in self.design.groups or name in self.design.signals:
                fail(entry, f"group {name} declared twice")
            self.design.groups[name] = members

    def scan_structures(self, item):
        for entry in item.block:
            if entry.head() != "ScanChain" or entry.block is None or len(entry.words) != 2:
                fail(entry, "ScanStructures holds ScanChain blocks only")
            chain = Chain(names(entry, entry.words[1:])[0])
            for field_item in entry.block:
                key = field_item.head()
                values = field_item.words[1:]
                if field_item.block is not None:
                    fail(field_item, f"{key} takes no block")
                if key == "ScanLength" and len(values) == 1 and values[0].text.isdigit():
                    chain.length = int(values[0].text)
                elif key == "ScanInversion" and len(values) == 1 and values[0].text in ("0", "1"):
                    chain.inversion = int(values[0].text)
                elif key in ("ScanIn", "ScanOut", "ScanMasterClock") and len(values) == 1:
                    value = names(field_item, values)[0]
                    if value not in self.design.signals:
                        fail(field_item, f"{key} {value} is no signal")
                    setattr(chain, {"ScanIn": "scan_in", "ScanOut": "scan_out", "ScanMasterClock": "clock"}[key],
                            value)
                elif key == "ScanCells":
                    chain.cells = names(field_item, values, ("string",))
                else:
                    fail(field_item, f"unknown or malformed chain entry {key!r}")
            if None in (chain.length, chain.scan_in, chain.scan_out, chain.inversion, chain.cells):
                fail(entry, f"chain {chain.name} lacks ScanLength, ScanIn, ScanOut, ScanInversion or ScanCells")
            if chain.length != len(chain.cells):
                fail(entry, f"chain {chain.name}: ScanLength {chain.length} against {len(chain.cells)} cells")
            if chain.inversion:
                fail(entry, f"chain {chain.name} is inverting, which the reader does not take")
            self.design.chains.append(chain)

    def timing(self, item):
        for entry in item.block:
            if entry.head() != "WaveformTable" or entry.block is None or len(entry.words) != 2:
                fail(entry, "Timing holds WaveformTable blocks only")
            name = names(entry, entry.words[1:])[0]
            period = None
            waves = {}
            for part in entry.block:
                if part.head() == "Period" and part.block is None and len(part.words) == 2 \
                        and part.words[1].kind == "expression":
                    period = time_ns(part, part.words[1].value)
                elif part.head() == "Waveforms" and part.block is not None and len(part.words) == 1:
                    for wave in part.block:
                        self.waveform(wave, waves)
                else:
                    fail(part, f"unknown waveform table entry {part.head()!r}")
            if period is None:
                fail(entry, f"waveform table {name} has no Period")
            self.design.tables[name] = (period, waves)

    def waveform(self, wave, waves):
        if len(wave.words) != 1 or wave.block is None:
            fail(wave, "a waveform is SIGNAL { WFCS { events } }")
        reference = names(wave, wave.words)[0]
        signals = self.signal_list(wave, reference)
        for definition in wave.block:
            if len(definition.words) != 1 or definition.block is None or definition.words[0].kind != "word":
                fail(definition, "a waveform definition is WFCS { events }")
            characters = definition.words[0].text
            events = [[] for _ in characters]
            for edge in definition.block:
                if len(edge.words) != 2 or edge.words[0].kind != "expression" or edge.block is not None:
                    fail(edge, "an event is 'TIME' EVENTS;")
                time = time_ns(edge, edge.words[0].value)
                parts = edge.words[1].text.split("/")
                if len(parts) == 1:
                    parts = parts * len(characters)
                if len(parts) != len(characters) or any(part not in "DUZPLHXTN" or len(part) != 1 for part in parts):
                    fail(edge, f"events {edge.words[1].text} do not fit WFCs {characters}")
                for position, part in enumerate(parts):
                    events[position].append((time, part))
            for character, timeline in zip(characters, events):
                for signal in signals:
                    key = (signal, character)
                    if key in waves:
                        fail(definition, f"WFC {character} of {signal} defined twice")
                    waves[key] = timeline

    def signal_list(self, item, reference):
        if reference in self.design.groups:
            return self.design.groups[reference]
        if reference in self.design.signals:
            return [reference]
        fail(item, f"{reference} is neither a signal nor a group")

    def pattern_burst(self, item):
        name = names(item, item.words[1:])[0] if len(item.words) == 2 else fail(item, "PatternBurst NAME { }")
        lists = [entry for entry in item.block if entry.head() == "PatList" and entry.block is not None]
        if len(lists) != 1 or len(item.block) != 1:
            fail(item, "a pattern burst holds one PatList")
        self.design.burst[name] = [names(entry, entry.words)[0] for entry in lists[0].block
                                   if len(entry.words) == 1 and entry.block is None]
        if len(self.design.burst[name]) != len(lists[0].block):
            fail(item, "PatList holds pattern names only")

    def pattern_exec(self, item):
        if len(item.words) != 1 or len(item.block) != 1 or item.block[0].head() != "PatternBurst" \
                or len(item.block[0].words) != 2:
            fail(item, "PatternExec holds one PatternBurst")
        self.design.executed = names(item, item.block[0].words[1:])[0]

    def procedures(self, item):
        for entry in item.block:
            if len(entry.words) != 1 or entry.block is None:
                fail(entry, "a procedure is NAME { statements }")
            name = names(entry, entry.words)[0]
            shift = any(unlabelled(statement)[0].head() == "Shift" for statement in entry.block)
            self.design.procedures[name] = Procedure(name, entry.block, shift)

    def macro_defs(self, item):
        for entry in item.block:
            if len(entry.words) != 1 or entry.block is None:
                fail(entry, "a macro is NAME { statements }")
            self.design.macros[names(entry, entry.words)[0]] = Procedure(names(entry, entry.words)[0], entry.block)

    def pattern(self, item):
        if self.design.pattern is not None:
            fail(item, "the reader takes one Pattern block")
        if len(item.words) != 2:
            fail(item, "Pattern NAME { statements }")
        self.design.pattern_name = names(item, item.words[1:])[0]
        self.design.pattern = item.block

    def check(self):
        design = self.design
        if design.pattern is None or not design.signals or not design.tables:
            raise StilError("the file lacks Signals, Timing or a Pattern")
        if design.executed is None or design.executed not in design.burst:
            raise StilError("PatternExec names no known PatternBurst")
        if design.burst[design.executed] != [design.pattern_name]:
            raise StilError(f"the burst runs {design.burst[design.executed]}, not pattern {design.pattern_name}")


# ============================================================================
# Waveform classes
# ============================================================================

@dataclass
class Timing:
    period: float
    strobe: float = None
    pulse: tuple = None
    kinds: dict = field(default_factory=dict)
    pulsed: set = field(default_factory=set)

    def note(self, item, what, value):
        current = getattr(self, what)
        if current is not None and current != value:
            fail(item, f"{what} at {value} against {current}: the bench takes one timing")
        setattr(self, what, value)


def classify(table, design, item):
    """Input WFCs drive 0 or 1 at 0 ns or pulse high; output WFCs strobe L, H or nothing."""
    period, waves = table
    timing = Timing(period)
    for (signal, character), timeline in sorted(waves.items()):
        events = [event for _, event in timeline]
        times = [time for time, _ in timeline]
        if design.signals[signal] == "In":
            if events in (["D"], ["U"]) and times == [0.0]:
                wave = ("drive", "0" if events == ["D"] else "1")
            elif events == ["D", "U", "D"] and times[0] == 0.0 and times[1] < times[2] < period:
                timing.note(item, "pulse", (times[1], times[2]))
                wave = ("pulse", "1")
            else:
                fail(item, f"waveform {character} of input {signal} is neither a drive at 0 ns nor a pulse")
        else:
            if events[:1] != ["X"] or times[:1] != [0.0] or len(events) != 2 or events[1] not in "LHX":
                fail(item, f"waveform {character} of output {signal} is not one strobe")
            timing.note(item, "strobe", times[1])
            wave = ("strobe", {"L": "0", "H": "1", "X": "X"}[events[1]])
        timing.kinds.setdefault(signal, {})[character] = wave
    timing.pulsed = {signal for signal, waves_of_signal in timing.kinds.items()
                     if any(kind == "pulse" for kind, _ in waves_of_signal.values())}
    return timing


# ============================================================================
# Expansion
# ============================================================================

@dataclass
class Cycle:
    kind: str
    operation: int
    shift: int
    inputs: str
    outputs: str


class Expander:

    def __init__(self, design):
        self.design = design
        self.inputs = [name for name, direction in design.signals.items() if direction == "In"]
        self.outputs = [name for name, direction in design.signals.items() if direction == "Out"]
        self.columns = {name: position for position, name in enumerate(self.inputs + self.outputs)}
        self.values = [None] * len(self.columns)
        self.assignments = {}
        self.table = None
        self.timing = None
        self.cycles = []
        self.operations = []
        self.captures = {}
        self.events = []
        self.layout = None

    def run(self):
        self.block(self.design.pattern, None, "T")
        return self.cycles

    def set_table(self, item, name):
        if name == self.table:
            return
        if name not in self.design.tables:
            fail(item, f"unknown waveform table {name}")
        if self.table not in (None, name):
            fail(item, "the reader takes one waveform table")
        self.table = name
        self.timing = classify(self.design.tables[name], self.design, item)

    def parsed(self, item):
        """Assignments of a C or V block, parsed once."""
        key = id(item)
        if key not in self.assignments:
            entries = []
            for entry in item.block:
                entry, label = unlabelled(entry)
                if label is not None or entry.block is not None or len(entry.words) < 3 \
                        or entry.words[1].text != "=":
                    fail(entry, "an assignment is SIGNAL = DATA;")
                reference = names(entry, entry.words[:1])[0]
                signals = self.design_signals(entry, reference)
                data = wfc_data(entry, entry.words[2:])
                if len(data) != len(signals):
                    fail(entry, f"{reference} takes {len(signals)} WFCs, given {len(data)}")
                entries.append((entry, reference, signals, data))
            self.assignments[key] = entries
        return self.assignments[key]

    def assign(self, item, context):
        if self.timing is None:
            fail(item, "an assignment before any waveform table")
        kinds = self.timing.kinds
        for entry, reference, signals, data in self.parsed(item):
            for signal, character in zip(signals, data):
                if character == "#":
                    if context is None:
                        fail(entry, "'#' outside a procedure")
                    character = context.take(entry, reference, signal)
                wave = kinds.get(signal, {}).get(character)
                if wave is None:
                    fail(entry, f"WFC {character} of {signal} is not in the waveform table")

                # A clock column reads 1 for a pulse, so a clock is never driven high
                if wave == ("drive", "1") and signal in self.timing.pulsed:
                    fail(entry, f"{signal} is driven high, which the bench does not take for a clock")
                self.values[self.columns[signal]] = wave[1]

    def design_signals(self, item, reference):
        if reference in self.design.groups:
            return self.design.groups[reference]
        if reference in self.design.signals:
            return [reference]
        fail(item, f"{reference} is neither a signal nor a group")

    def emit(self, item, kind, operation, shift):
        if None in self.values:
            fail(item, f"{(self.inputs + self.outputs)[self.values.index(None)]} has no value in this vector")
        count = len(self.inputs)
        self.cycles.append(Cycle(kind, operation, shift, "".join(self.values[:count]),
                                 "".join(self.values[count:])))

    def block(self, statements, context, kind):
        for statement in statements:
            statement, _ = unlabelled(statement)
            head = statement.head()
            if head == "Ann" and statement.block is None:
                continue
            if head == "W" and statement.block is None and len(statement.words) == 2:
                self.set_table(statement, names(statement, statement.words[1:])[0])
            elif head in ("C", "V") and statement.block is not None and len(statement.words) == 1:
                self.assign(statement, context)
                if head == "V":
                    self.emit(statement, "C" if kind == "C" else "T", context.operation if context else -1, 0)
            elif head == "Shift" and statement.block is not None and context is not None and kind == "S":
                self.shift(statement, context)
            elif head in ("Call", "Macro") and len(statement.words) == 2:
                self.call(statement, head, names(statement, statement.words[1:])[0])
            else:
                fail(statement, f"statement {head!r} is not in the subset that the reader takes")

    def shift(self, statement, context):
        vectors = [unlabelled(item)[0] for item in statement.block]
        if len(vectors) != 1 or vectors[0].head() != "V" or vectors[0].block is None:
            fail(statement, "Shift holds one V")

        # Each '#' takes the next WFC of its parameter, so in shift cycle i
        # the j-th use of a parameter reads its WFC i * uses + j
        uses = {}
        plan = []
        for entry, reference, signals, data in self.parsed(vectors[0]):
            for signal, character in zip(signals, data):
                if character == "#":
                    key = context.key(entry, reference, signal)
                    plan.append((entry, signal, key, uses.get(key, 0)))
                    uses[key] = uses.get(key, 0) + 1
        if not uses:
            fail(statement, "Shift without parameter data")
        counts = {key: len(context.parameters[key]) // used for key, used in uses.items()}
        if len(set(counts.values())) != 1 or any(len(context.parameters[key]) % used for key, used in uses.items()):
            fail(statement, f"shift data of unequal lengths ({min(counts.values())} to {max(counts.values())})")
        fixed = Item([], [entry for entry, _, _, data in self.parsed(vectors[0]) if "#" not in data])

        # Vector value of each WFC that a '#' may take, clocks never driven high
        steps = []
        for entry, signal, key, offset in plan:
            waves = {character: wave[1] for character, wave in self.timing.kinds.get(signal, {}).items()
                     if not (wave == ("drive", "1") and signal in self.timing.pulsed)}
            steps.append((entry, signal, self.columns[signal], waves, context.parameters[key], uses[key], offset))
        for position in range(next(iter(counts.values()))):
            if fixed.block:
                self.assign(fixed, context)
            for entry, signal, column, waves, parameter, stride, offset in steps:
                character = parameter[position * stride + offset]
                value = waves.get(character)
                if value is None:
                    fail(entry, f"WFC {character} of {signal} does not fit its waveforms in shift")
                self.values[column] = value
            self.emit(vectors[0], "S", context.operation, position)
        for key in uses:
            context.used[key] = len(context.parameters[key])

    def call(self, statement, head, name):
        table = self.design.procedures if head == "Call" else self.design.macros
        if name not in table:
            fail(statement, f"{head} of unknown {name}")
        procedure = table[name]
        parameters = {}
        for entry in statement.block or []:
            if entry.block is not None or len(entry.words) < 3 or entry.words[1].text != "=":
                fail(entry, "a parameter is SIGNAL = DATA;")
            reference = names(entry, entry.words[:1])[0]
            self.design_signals(entry, reference)
            if reference in parameters:
                fail(entry, f"parameter {reference} given twice")
            parameters[reference] = wfc_data(entry, entry.words[2:])
        # A procedure with a shift is a scan operation; another procedure is
        # the capture of the pattern that the operation before it loaded, of
        # one cycle or, with a recovery cycle, two
        if procedure.shift:
            operation = len(self.operations)
            self.operations.append(len(self.cycles))
            self.events.append(("scan", operation))
            context = Context(parameters, operation, statement)
            self.block(procedure.body, context, "S")
        elif head == "Call":
            operation = len(self.operations) - 1
            if not self.events or self.events[-1] != ("scan", operation):
                fail(statement, f"{name} does not follow a scan operation")
            first = len(self.cycles)
            context = Context(parameters, operation, statement)
            self.block(procedure.body, context, "C")
            count = len(self.cycles) - first
            if count not in (1, 2):
                fail(statement, f"{name} gives {count} cycles; a capture takes one or two")
            self.captures[operation] = (first, count)
            self.events.append(("capture", operation))
        else:
            self.events.append(("macro", name))
            context = Context(parameters, -1, statement)
            self.block(procedure.body, context, "T")
        context.finish()


class Context:
    """Parameter data of one call, taken a WFC at a time."""

    def __init__(self, parameters, operation, statement):
        self.parameters = parameters
        self.used = {name: 0 for name in parameters}
        self.operation = operation
        self.statement = statement

    def key(self, item, reference, signal):
        if reference in self.parameters:
            return reference
        if signal in self.parameters:
            return signal
        fail(item, f"no parameter data for {signal}")

    def take(self, item, reference, signal):
        key = self.key(item, reference, signal)
        position = self.used[key]
        if position >= len(self.parameters[key]):
            fail(item, f"parameter data of {key} runs out")
        self.used[key] = position + 1
        return self.parameters[key][position]

    def finish(self):
        for name, data in self.parameters.items():
            if self.used[name] != len(data):
                fail(self.statement, f"parameter {name}: {len(data) - self.used[name]} WFCs left unused")


# ============================================================================
# Patterns of the expanded vectors
# ============================================================================

def rebuild(design, expander, cycles):
    """Loads, captures and unloads, read back through the scan structures.

    A scan operation loads a pattern when a capture or the next scan
    operation follows it, and unloads the pattern of the operation before it
    when nothing but that pattern's capture lies between them."""
    if expander.layout is not None:
        return expander.layout
    inputs = {name: position for position, name in enumerate(expander.inputs)}
    outputs = {name: position for position, name in enumerate(expander.outputs)}
    operations = expander.operations + [len(cycles)]
    scans = []
    for first, end in zip(operations, operations[1:]):
        scans.append([cycle for cycle in cycles[first:end] if cycle.kind == "S"])
    count = len(scans[0])
    if any(len(shifts) != count for shifts in scans):
        raise StilError("scan operations of different shift counts")
    for chain in design.chains:
        if chain.length > count:
            raise StilError(f"chain {chain.name} is longer than the shift count {count}")

    events = expander.events + [("end", None)]
    position = {event: number for number, event in enumerate(events) if event[0] == "scan"}
    loads = [-1] * len(scans)
    unloads = [-1] * len(scans)
    patterns = []
    for operation, shifts in enumerate(scans):
        following = events[position[("scan", operation)] + 1]
        if following not in (("capture", operation), ("scan", operation + 1)):
            continue
        after = operation + 1
        between = events[position[("scan", operation)] + 1:position.get(("scan", after), len(events))]
        if after >= len(scans) or between not in ([], [("capture", operation)]):
            raise StilError(f"the pattern that scan operation {operation} loads is never unloaded")
        loads[operation] = len(patterns)
        unloads[after] = len(patterns)
        load = []
        unload = []
        for chain in design.chains:
            column = inputs[chain.scan_in]
            load.append("".join(shifts[count - 1 - i].inputs[column] for i in range(chain.length)))
            column = outputs[chain.scan_out]
            unload.append("".join(scans[after][chain.length - 1 - i].outputs[column] for i in range(chain.length)))
        pattern = {"load": load, "unload": unload, "pi": "", "po": "", "cycles": 0, "recovery": None}
        if operation in expander.captures:
            first, length = expander.captures[operation]
            cycle = cycles[first]
            pattern["pi"] = "".join(("P" if value == "1" else value) if pulse_column(expander, name) else value
                                    for name, value in zip(expander.inputs, cycle.inputs))
            pattern["po"] = cycle.outputs
            pattern["cycles"] = length
            pattern["recovery"] = cycles[first + 1] if length == 2 else None
        patterns.append(pattern)
    expander.layout = (patterns, scans, loads, unloads)
    return expander.layout


def pulse_column(expander, name):
    return name in expander.timing.pulsed


def compare(data, design, expander, cycles):
    """Differences of the STIL's patterns from patterns.json."""
    differences = []
    if [name for name, direction in design.signals.items() if direction == "In"] != data["inputs"]:
        differences.append("inputs differ from patterns.json in name or order")
    if [name for name, direction in design.signals.items() if direction == "Out"] != data["outputs"]:
        differences.append("outputs differ from patterns.json in name or order")
    if differences:
        return differences
    if len(design.chains) != len(data["chains"]):
        return [f"{len(design.chains)} scan chains against {len(data['chains'])}"]
    for chain, expected in zip(design.chains, data["chains"]):
        if (chain.scan_in, chain.scan_out, chain.length) != (expected["scan_in"], expected["scan_out"],
                                                            expected["length"]):
            differences.append(f"chain {chain.name}: ports or length differ from chain {expected['index']}")
        elif chain.cells != expected["cells"]:
            position = next(i for i, (a, b) in enumerate(zip(chain.cells, expected["cells"])) if a != b)
            differences.append(f"chain {chain.name}: cell {position} is {chain.cells[position]}, "
                               f"expected {expected['cells'][position]}")
    if differences:
        return differences

    patterns, scans, loads, unloads = rebuild(design, expander, cycles)
    if len(patterns) != len(data["patterns"]):
        return [f"{len(patterns)} patterns against {len(data['patterns'])}"]
    clocks = set(data["clocks"])
    scan_inputs = {chain["scan_in"] for chain in data["chains"]}
    scan_outputs = {chain["scan_out"] for chain in data["chains"]}
    held = [i for i, name in enumerate(data["inputs"]) if name not in scan_inputs]
    unstrobed = [i for i, name in enumerate(data["outputs"]) if name not in scan_outputs]
    inputs_of, outputs_of = itemgetter(*held), itemgetter(*unstrobed)

    # Each scan operation shifts with the constants of its set
    for operation, shifts in enumerate(scans):
        touched = [data["patterns"][index] for index in (loads[operation], unloads[operation]) if index >= 0]
        modes = {stil.KINDS[pattern["kind"]][0] for pattern in touched} or {"shift"}
        if len(modes) != 1:
            differences.append(f"scan operation {operation} joins the main and the isolated set")
            continue
        shift = stil.shift_values(data, modes.pop())
        wanted = tuple("1" if data["inputs"][i] in clocks else shift[i] for i in held)
        for cycle in shifts:
            values = inputs_of(cycle.inputs)
            if values != wanted:
                i = next(i for i, value, want in zip(held, values, wanted) if value != want)
                differences.append(f"scan operation {operation}, shift {cycle.shift}: {data['inputs'][i]} is "
                                   f"{cycle.inputs[i]}, expected {wanted[held.index(i)]}")
            if set(outputs_of(cycle.outputs)) != {"X"}:
                i = next(i for i in unstrobed if cycle.outputs[i] != "X")
                differences.append(f"scan operation {operation}, shift {cycle.shift}: {data['outputs'][i]} "
                                   f"strobed in shift")

    # Scan outputs are strobed only where a cell of an unloaded pattern comes out
    count = len(scans[0])
    for chain in data["chains"]:
        column = data["outputs"].index(chain["scan_out"])
        for operation, shifts in enumerate(scans):
            start = chain["length"] if unloads[operation] >= 0 else 0
            if {shifts[k].outputs[column] for k in range(start, count)} - {"X"}:
                differences.append(f"scan operation {operation}: {chain['scan_out']} strobed outside an unload")

    recovery = tuple(stil.shift_values(data))
    for index, (found, wanted) in enumerate(zip(patterns, data["patterns"])):
        capture = stil.KINDS[wanted["kind"]][1]
        cycles_wanted = 0 if capture is None else 2 if capture == "reset" else 1
        if found["cycles"] != cycles_wanted:
            differences.append(f"pattern {index}: {found['cycles']} capture cycles for kind {wanted['kind']}")
            continue
        if found["recovery"] is not None and (tuple(found["recovery"].inputs) != recovery
                                              or set(found["recovery"].outputs) != {"X"}):
            differences.append(f"pattern {index}: the recovery cycle is not the shift constants without a strobe")
        for key in ("load", "unload"):
            for n, (bits, expected) in enumerate(zip(found[key], wanted[key])):
                if bits != expected:
                    position = next(i for i, (a, b) in enumerate(zip(bits, expected)) if a != b)
                    differences.append(f"pattern {index}: {key} of chain {n}, cell {position} is "
                                       f"{bits[position]}, expected {expected[position]}")
        for key, ports in (("pi", data["inputs"]), ("po", data["outputs"])):
            if found[key] != wanted[key]:
                position = next(i for i, (a, b) in enumerate(zip(found[key], wanted[key])) if a != b)
                differences.append(f"pattern {index}: {key} {ports[position]} is {found[key][position]}, "
                                   f"expected {wanted[key][position]}")
    return differences


# ============================================================================
# Vector file
# ============================================================================

def write_vectors(path, design, expander, cycles, source):
    """Cycle vectors: the header, then per cycle its kind, scan operation,
    the pattern whose values it compares, the shift, inputs and outputs."""
    patterns, _, loads, unloads = rebuild(design, expander, cycles)
    timing = expander.timing
    compares = sum(len(cycle.outputs) - cycle.outputs.count("X") for cycle in cycles)
    with open(path, "w") as handle:
        handle.write(f"# {VECTOR_FORMAT}\n")
        handle.write(f"# source {source}\n")
        handle.write(f"# period {timing.period:g} strobe {timing.strobe:g} "
                     f"pulse {timing.pulse[0]:g} {timing.pulse[1]:g}\n")
        handle.write(f"# cycles {len(cycles)} compares {compares} patterns {len(patterns)} "
                     f"shifts {sum(1 for cycle in cycles if cycle.kind == 'S' and cycle.operation == 0)}\n")
        for operation, (load, unload) in enumerate(zip(loads, unloads)):
            handle.write(f"# operation {operation} load {load} unload {unload}\n")
        for position, name in enumerate(expander.inputs):
            kind = "pulse" if pulse_column(expander, name) else "drive"
            handle.write(f"# input {position} {name} {kind}\n")
        for position, name in enumerate(expander.outputs):
            handle.write(f"# output {position} {name}\n")
        for chain in design.chains:
            handle.write(f"# chain {chain.name} {chain.scan_in} {chain.scan_out} {chain.length}\n")
            for position, cell in enumerate(chain.cells):
                handle.write(f"# cell {chain.name} {position} {cell}\n")
        handle.write("# data: kind, scan operation, pattern compared, shift, inputs, expected outputs\n")
        for cycle in cycles:
            pattern = unloads[cycle.operation] if cycle.kind == "S" else \
                loads[cycle.operation] if cycle.kind == "C" else -1
            handle.write(f"{cycle.kind} {cycle.operation} {pattern} {cycle.shift} {cycle.inputs} {cycle.outputs}\n")
    return compares


def read_stil(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise StilError(str(error))
    reader = Reader(text)
    expander = Expander(reader.design)
    cycles = expander.run()
    if not expander.operations:
        raise StilError("the pattern holds no scan operation")
    if expander.timing.strobe is None or expander.timing.pulse is None:
        raise StilError("the waveform table has no output strobe or no clock pulse")
    return reader.design, expander, cycles


def main():
    parser = argparse.ArgumentParser(description="Read a STIL pattern file, check it against the pattern set "
                                                 "and write the cycle vectors of the serial bench.")
    parser.add_argument("--stil", type=Path, required=True)
    parser.add_argument("--patterns", type=Path, required=True, help="patterns.json that the STIL was written from")
    parser.add_argument("--vectors", type=Path, help="cycle vector file to write")
    options = parser.parse_args()
    try:
        data = stil.read_pattern_set(options.patterns)
        design, expander, cycles = read_stil(options.stil)
        differences = compare(data, design, expander, cycles)
    except (StilError, stil.PatternError) as error:
        print(f"stil-read: FAIL {options.stil}: {error}")
        return 1
    if differences:
        for line in differences[:20]:
            print(f"  {line}")
        print(f"stil-read: FAIL {options.stil}: {len(differences)} differences from {options.patterns}")
        return 1
    compares = None
    if options.vectors:
        options.vectors.parent.mkdir(parents=True, exist_ok=True)
        compares = write_vectors(options.vectors, design, expander, cycles, options.stil.name)
    print(f"stil-read: PASS {options.stil}: {len(data['patterns'])} patterns, {len(cycles)} cycles"
          + (f", {compares} compares in {options.vectors}" if options.vectors else "")
          + f", equal to {options.patterns}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
