# ----------------------------------------------------------------------------
# sesia_vec_model.py - bit-exact port-level reference model
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field, replace

TONES = 512
LINES = 8
TERMS = 56
BEATS = 4

# A run of March C- over two backgrounds takes 10 x 512 x 2 operations plus a
# few cycles at each change of phase, so a DRAIN this long always ends it.
BIST_DRAIN_CYCLES = 11000

# The model keeps BIST running between its start and the long DRAIN. It
# refuses scripts that spend more than this many cycles of their own in that
# window, because the end of the run would then depend on timing.
BIST_WINDOW_LIMIT = 2000

COUNTER_MAX = 0xFFFF

# Input type codes
SAMPLE = 0
SYMBOL_START = 1
CONFIG = 2
UNUSED = 3

# Output type code of a status word
STATUS_TYPE = 2

# Opcodes
OP_NOP = 0x0
OP_REG_WRITE = 0x1
OP_COEF_WRITE = 0x2
OP_STATUS = 0x3
OP_BIST_START = 0x4

# Register addresses
REG_CTRL = 0
REG_MASK = 1
REG_FLAG_CLEAR = 2
REG_COUNT_CLEAR = 3

# Flag bits
FLAG_STORE_LOST = 0
FLAG_WRITE_REFUSED = 1
FLAG_BIST_REFUSED = 2
FLAG_ENABLE_REFUSED = 3
FLAG_TONE_ZEROED = 4
FLAG_FRAMING = 5
FLAG_INDEX_WRAP = 6
FLAG_DROPPED_CODE3 = 7
FLAG_CFG_IN_TONE = 8
FLAG_BAD_CONFIG = 9

# Counters in status word order, (page, bit offset)
COUNTERS = {
    "dropped_code3":  (1, 0),
    "framing":        (1, 16),
    "index_wrap":     (1, 32),
    "cfg_in_tone":    (1, 48),
    "zero_completed": (2, 0),
    "write_refused":  (2, 16),
}

# RESET record selection bits
RESET_MAIN = 1
RESET_THROUGH = 2
RESET_MINIMUM_CYCLES = 4


class ScriptError(Exception):
    pass


class UnknownCoefficient(ScriptError):
    pass


# ---- Arithmetic ------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def row_result(z, total):
    return sat16((128 * z - total + 64) >> 7)


def term_index(i, j):
    m = j if j < i else j - 1
    return 7 * i + m


def term_lines(k):
    i, m = divmod(k, 7)
    return i, (m if m < i else m + 1)


def neumann_pass(z, operand, coefs, mask):
    result = []
    for i in range(LINES):
        total_i = 0
        total_q = 0
        for m in range(LINES - 1):
            j = m if m < i else m + 1
            if not (mask >> i & 1 and mask >> j & 1):
                continue
            c_i, c_q = coefs[7 * i + m]
            v_i, v_q = operand[j]
            total_i += c_i * v_i - c_q * v_q
            total_q += c_i * v_q + c_q * v_i
        result.append((row_result(z[i][0], total_i), row_result(z[i][1], total_q)))
    return result


def cancel_tone(z, coefs, mask):
    x1 = neumann_pass(z, z, coefs, mask)
    return neumann_pass(z, x1, coefs, mask)


# ---- Beat and word formats -------------------------------------------------

def pack_sample(sample):
    i, q = sample
    return (q & 0xFFFF) << 16 | (i & 0xFFFF)


def unpack_sample(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_tone(samples):
    return [pack_sample(samples[2 * b]) | pack_sample(samples[2 * b + 1]) << 32 for b in range(BEATS)]


def unpack_tone(beats):
    samples = []
    for data in beats:
        samples.append(unpack_sample(data))
        samples.append(unpack_sample(data >> 32))
    return samples


def nop_word():
    return OP_NOP << 60


def reg_write_word(address, value):
    return OP_REG_WRITE << 60 | (address & 0xF) << 56 | value & 0xFFFFFFFF


def coef_write_word(tone, term, coef):
    coef_i, coef_q = coef
    return OP_COEF_WRITE << 60 | (tone & 0x1FF) << 40 | (term & 0x3F) << 32 | (coef_q & 0xFF) << 8 | coef_i & 0xFF


def status_word(page):
    return OP_STATUS << 60 | page & 0x3


def bist_start_word():
    return OP_BIST_START << 60


# ---- Script records --------------------------------------------------------

@dataclass(frozen=True)
class Beat:
    type: int
    data: int


@dataclass(frozen=True)
class Gap:
    cycles: int


@dataclass(frozen=True)
class Drain:
    cycles: int
    count: int = 0


@dataclass(frozen=True)
class Power:
    rst_n: int
    clk_en: int
    iso_en: int


@dataclass(frozen=True)
class Figure:
    event: int


@dataclass(frozen=True)
class Reset:
    which: int
    cycles: int


@dataclass(frozen=True)
class Mark:
    label: int


@dataclass(frozen=True)
class End:
    pass


@dataclass
class Expect:
    kind: str
    type: int = 0
    data: int = 0
    number: int = 0


FIGURE_PEAK_START = 1
FIGURE_PEAK_END = 2

STIMULUS_OPS = {End: 0x00, Beat: 0x01, Gap: 0x02, Drain: 0x03, Power: 0x04, Figure: 0x05, Reset: 0x06, Mark: 0x07}
EXPECT_KINDS = {"END": 0x00, "BEAT": 0x01, "MAYBE_ZERO": 0x02, "STATUS_ANY": 0x03, "SYNC": 0x04}


def encode_stimulus(record):
    op = STIMULUS_OPS[type(record)] << 72
    if isinstance(record, Beat):
        return op | (record.type & 3) << 64 | record.data & (1 << 64) - 1
    if isinstance(record, Gap):
        return op | record.cycles
    if isinstance(record, Drain):
        return op | record.count << 32 | record.cycles
    if isinstance(record, Power):
        return op | record.rst_n << 2 | record.clk_en << 1 | record.iso_en
    if isinstance(record, Figure):
        return op | record.event
    if isinstance(record, Reset):
        return op | record.cycles << 16 | record.which
    if isinstance(record, Mark):
        return op | record.label
    return op


def encode_expect(record):
    kind = EXPECT_KINDS[record.kind] << 72
    if record.kind == "SYNC":
        return kind | record.number
    if record.kind == "END":
        return kind
    return kind | (record.type & 3) << 64 | record.data


# ---- Block model -----------------------------------------------------------

@dataclass
class Tone:
    index: int
    first_type: int
    canceller: bool
    mask: int
    coefs: list = None
    beats: list = field(default_factory=list)
    zeroed: bool = False


class SesiaVecModel:

    def __init__(self):
        self.expected = []
        self.stimulus = []
        self.rst_n = 1
        self.clk_en = 1
        self.iso_en = 0
        self.sync_count = 0
        self.pc_reset_cycles = 0
        self.dirty = True
        self.previous = None
        self.reset_clock_logic()

    def reset_clock_logic(self):
        self.cancel_en = 0
        self.path = 0
        self.mask = 0
        self.flags = 1 << FLAG_STORE_LOST
        self.unknown_flags = 0
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.unknown_counters = set()
        self.store = [[None] * TERMS for _ in range(TONES)]
        self.bist_running = False
        self.bist_done = 0
        self.bist_fail = 0
        self.bist_cycles = 0
        self.position = 0
        self.last_index = None
        self.tone = None
        self.unresolved = []

    @property
    def ready(self):
        return not self.iso_en and bool(self.rst_n) and not self.bist_running

    # ---- Script handling ---------------------------------------------------

    def run(self, script):
        for record in script:
            self.process(record)
        if not isinstance(self.previous, End):
            self.process(End())
        return self.stimulus, self.expected

    def process(self, record):
        if isinstance(self.previous, End):
            raise ScriptError("record after END")
        if isinstance(record, Beat):
            self.dirty = True
            self.count_cycles(1)
            self.take_beat(record.type, record.data)
        elif isinstance(record, Gap):
            self.count_cycles(record.cycles)
        elif isinstance(record, Drain):
            record = self.drain(record)
        elif isinstance(record, Power):
            self.power(record)
        elif isinstance(record, Reset):
            self.reset(record)
        elif isinstance(record, End):
            if self.tone is not None:
                raise ScriptError("END inside a tone")
            self.expected.append(Expect("END"))
        self.stimulus.append(record)
        self.previous = record

    def count_cycles(self, cycles):
        if not self.rst_n and self.clk_en:
            self.pc_reset_cycles += cycles
        if self.bist_running:
            self.bist_cycles += cycles
            if self.bist_cycles > BIST_WINDOW_LIMIT:
                raise ScriptError("too much traffic while BIST runs, its end would depend on timing")

    def drain(self, record):
        if self.tone is not None:
            raise ScriptError("DRAIN inside a tone")
        if self.bist_running:
            if record.cycles >= BIST_DRAIN_CYCLES:
                self.bist_running = False
                self.bist_done = 1
                self.bist_fail = 0
        self.count_cycles(record.cycles)
        self.unresolved = []
        self.dirty = False
        return replace(record, count=len(self.expected))

    def power(self, record):
        if not record.iso_en and not record.clk_en:
            raise ScriptError("pc_clk_en low while pc_iso_en is low")
        iso_rise = record.iso_en and not self.iso_en
        reset_fall = not record.rst_n and self.rst_n
        if reset_fall:
            self.pc_reset_cycles = 0
        if record.rst_n and not self.rst_n and self.pc_reset_cycles < RESET_MINIMUM_CYCLES:
            raise ScriptError("pc_rst_n released before it was low for its minimum with the clock on")
        self.rst_n = record.rst_n
        self.clk_en = record.clk_en
        self.iso_en = record.iso_en
        if iso_rise or reset_fall:
            self.canceller_lost()

    def reset(self, record):
        if record.cycles < RESET_MINIMUM_CYCLES:
            raise ScriptError("reset shorter than its minimum")
        if not record.which & RESET_MAIN:
            return

        # A reset that is neither behind a DRAIN nor hits traffic would be read
        # differently by a bench that numbers SYNC records by the record order.
        if not self.dirty and not isinstance(self.previous, Drain):
            raise ScriptError("rst_n must follow a DRAIN directly or hit traffic")

        if self.dirty:
            if self.tone is not None and not self.tone.canceller:
                for b, data in enumerate(self.tone.beats):
                    self.expected.append(Expect("BEAT", self.tone.first_type if b == 0 else SAMPLE, data))
            self.sync_count += 1
            self.expected.append(Expect("SYNC", number=self.sync_count))
        self.reset_clock_logic()
        self.dirty = False

    # ---- Power events ------------------------------------------------------

    def canceller_lost(self):
        if self.bist_running:
            raise ScriptError("power event during BIST")
        self.cancel_en = 0
        self.set_flag(FLAG_STORE_LOST)
        self.invalidate_store()
        self.bist_done = 0
        self.bist_fail = 0

        # The tone still at the input is certainly hit, completed tones since
        # the last DRAIN may have left already.
        certain = 0
        if self.tone is not None and self.tone.canceller and not self.tone.zeroed:
            self.tone.zeroed = True
            certain = 1
        for first in self.unresolved:
            for record in self.expected[first:first + BEATS]:
                record.kind = "MAYBE_ZERO"
        uncertain = len(self.unresolved)
        self.unresolved = []

        self.count("zero_completed", certain)
        if uncertain:
            self.unknown_counters.add("zero_completed")
        if certain:
            self.set_flag(FLAG_TONE_ZEROED)
        elif uncertain and not self.flags >> FLAG_TONE_ZEROED & 1:
            self.unknown_flags |= 1 << FLAG_TONE_ZEROED

    def invalidate_store(self):
        self.store = [[None] * TERMS for _ in range(TONES)]

    # ---- Flags and counters ------------------------------------------------

    def set_flag(self, bit):
        self.flags |= 1 << bit
        self.unknown_flags &= ~(1 << bit)

    def count(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    # ---- Framing -----------------------------------------------------------

    def take_beat(self, type_code, data):
        if type_code == UNUSED:
            self.count("dropped_code3")
            self.set_flag(FLAG_DROPPED_CODE3)
            return

        if type_code == CONFIG:
            if self.position != 0:
                self.count("cfg_in_tone")
                self.set_flag(FLAG_CFG_IN_TONE)
                return
            self.parse_config(data)
            return

        if type_code == SYMBOL_START and self.position != 0:
            self.count("framing")
            self.set_flag(FLAG_FRAMING)
            self.finish_tone()

        if self.position == 0:
            self.start_tone(type_code)
        self.tone.beats.append(data)
        self.position += 1
        if self.position == BEATS:
            self.finish_tone()

    def start_tone(self, type_code):
        if type_code == SYMBOL_START or self.last_index is None:
            index = 0
        else:
            index = self.last_index + 1
            if index == TONES:
                index = 0
                self.count("index_wrap")
                self.set_flag(FLAG_INDEX_WRAP)
        self.last_index = index

        canceller = bool(self.cancel_en) and self.ready
        self.path = int(canceller)
        self.tone = Tone(index, type_code, canceller, self.mask)
        if canceller:
            coefs = list(self.store[index])
            if None in coefs:
                missing = [k for k, coef in enumerate(coefs) if coef is None]
                raise UnknownCoefficient(f"tone {index} uses unwritten terms {missing[:8]}")
            self.tone.coefs = coefs

    def finish_tone(self):
        tone = self.tone
        beats = tone.beats + [0] * (BEATS - len(tone.beats))
        kind = "BEAT"
        if tone.zeroed:
            kind = "MAYBE_ZERO"
            output = [0] * BEATS
        elif tone.canceller:
            output = pack_tone(cancel_tone(unpack_tone(beats), tone.coefs, tone.mask))
            self.unresolved.append(len(self.expected))
        else:
            output = beats
        for b, data in enumerate(output):
            self.expected.append(Expect(kind, tone.first_type if b == 0 else SAMPLE, data))
        self.tone = None
        self.position = 0

    # ---- Configuration words -----------------------------------------------

    def parse_config(self, data):
        opcode = data >> 60 & 0xF
        if opcode == OP_NOP:
            return
        if opcode == OP_REG_WRITE:
            self.register_write(data >> 56 & 0xF, data & 0xFFFFFFFF)
        elif opcode == OP_COEF_WRITE:
            self.coef_write(data >> 40 & 0x1FF, data >> 32 & 0x3F, data & 0xFFFF)
        elif opcode == OP_STATUS:
            self.status(data & 0x3)
        elif opcode == OP_BIST_START:
            self.bist_start()
        else:
            self.set_flag(FLAG_BAD_CONFIG)

    def register_write(self, address, value):
        if address == REG_CTRL:
            enable = value & 1
            if enable and not self.ready:
                self.set_flag(FLAG_ENABLE_REFUSED)
            else:
                self.cancel_en = enable
        elif address == REG_MASK:
            self.mask = value & 0xFF
        elif address == REG_FLAG_CLEAR:
            self.flags &= ~value & 0xFFFF
            self.unknown_flags &= ~value & 0xFFFF
        elif address == REG_COUNT_CLEAR:
            self.counters = dict.fromkeys(COUNTERS, 0)
            self.unknown_counters = set()
        else:
            self.set_flag(FLAG_BAD_CONFIG)

    def coef_write(self, tone, term, coef):
        if term >= TERMS:
            self.set_flag(FLAG_BAD_CONFIG)
        elif not self.ready:
            self.set_flag(FLAG_WRITE_REFUSED)
            self.count("write_refused")
        else:
            self.store[tone][term] = (to_signed(coef, 8), to_signed(coef >> 8, 8))

    def bist_start(self):
        if not self.ready:
            self.set_flag(FLAG_BIST_REFUSED)
            return
        self.set_flag(FLAG_STORE_LOST)
        self.invalidate_store()
        self.cancel_en = 0
        self.bist_running = True
        self.bist_done = 0
        self.bist_fail = 0
        self.bist_cycles = 0

    # ---- Status words ------------------------------------------------------

    def status_data(self, page):
        if page == 0:
            canceller_visible = not self.iso_en and self.rst_n
            busy = int(self.bist_running and canceller_visible)
            done = self.bist_done if canceller_visible else 0
            fail = self.bist_fail if canceller_visible else 0
            path = self.path
            return (int(self.ready) | self.cancel_en << 1 | busy << 2 | done << 3 | path << 4
                    | self.mask << 8 | fail << 16 | (self.flags & 0xFFFF) << 32)
        word = 0
        for name, (counter_page, offset) in COUNTERS.items():
            if counter_page == page:
                word |= self.counters[name] << offset
        return word

    def status_known(self, page):
        if page == 0:
            return not self.unknown_flags
        return not any(COUNTERS[name][0] == page for name in self.unknown_counters)

    def status(self, page):
        if self.status_known(page):
            self.expected.append(Expect("BEAT", STATUS_TYPE, self.status_data(page)))
        else:
            self.expected.append(Expect("STATUS_ANY", STATUS_TYPE))


def run_script(script):
    return SesiaVecModel().run(script)
