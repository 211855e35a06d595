#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py - testbench vector cases from the reference model
# ----------------------------------------------------------------------------

import argparse
import random
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from sesia_vec_model import (  # noqa: E402
    BEATS, BIST_DRAIN_CYCLES, CONFIG, FIGURE_PEAK_END, FIGURE_PEAK_START, LINES, REG_COUNT_CLEAR, REG_CTRL,
    REG_FLAG_CLEAR, REG_MASK, RESET_MAIN, RESET_THROUGH, SAMPLE, SYMBOL_START, TERMS, TONES, UNUSED, Beat, Drain,
    End, Figure, Gap, Mark, Power, Reset, bist_start_word, coef_write_word, encode_expect, encode_stimulus,
    nop_word, pack_tone, reg_write_word, run_script, status_word, term_index,
)

COMMAND = "python3 model/gen_cases.py"
RECORD_LIMIT = 131072
DEFAULT_OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases"

# MARK labels of the latency case
MARK_BACK_TO_BACK = 1
MARK_BEHIND_WORDS = 2
MARK_AFTER_GAP = 3

BOTH_RESETS = RESET_MAIN | RESET_THROUGH


# ---- Random data -----------------------------------------------------------

def random_samples(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1)) for _ in range(LINES)]


def random_coef(rng, amplitude):
    return rng.randint(-amplitude, min(amplitude, 127)), rng.randint(-amplitude, min(amplitude, 127))


def random_coefs(rng, amplitude):
    return [random_coef(rng, amplitude) for _ in range(TERMS)]


def join_terms(line):
    row = [7 * line + m for m in range(LINES - 1)]
    column = [term_index(i, line) for i in range(LINES) if i != line]
    return row + column


# ---- Script builder --------------------------------------------------------

class Script:

    def __init__(self, name):
        self.random = random.Random(zlib.crc32(name.encode()))
        self.records = []

    def beat(self, type_code, data):
        self.records.append(Beat(type_code, data))

    def word(self, data):
        self.beat(CONFIG, data)

    def tone(self, samples, first_type=SAMPLE, beats=BEATS, inserts=None):
        for b, data in enumerate(pack_tone(samples)[:beats]):
            for record in (inserts or {}).get(b, []):
                self.records.append(record)
            self.beat(first_type if b == 0 else SAMPLE, data)

    def random_tone(self, amplitude=8000, first_type=SAMPLE, beats=BEATS, inserts=None):
        self.tone(random_samples(self.random, amplitude), first_type, beats, inserts)

    def symbol(self, count, amplitude=8000):
        for index in range(count):
            self.random_tone(amplitude, SYMBOL_START if index == 0 else SAMPLE)

    def reg_write(self, address, value):
        self.word(reg_write_word(address, value))

    def coef_write(self, tone, term, coef):
        self.word(coef_write_word(tone, term, coef))

    def random_write(self, tone, amplitude=20):
        self.coef_write(tone, self.random.randrange(TERMS), random_coef(self.random, amplitude))

    def load_tone(self, tone, amplitude=20):
        for term, coef in enumerate(random_coefs(self.random, amplitude)):
            self.coef_write(tone, term, coef)

    def load(self, tones, amplitude=20):
        for tone in tones:
            self.load_tone(tone, amplitude)

    def status(self, *pages):
        for page in pages:
            self.word(status_word(page))

    def enable(self, mask=0xFF):
        self.reg_write(REG_MASK, mask)
        self.reg_write(REG_CTRL, 1)

    def clear_all(self):
        self.reg_write(REG_FLAG_CLEAR, 0xFFFF)
        self.reg_write(REG_COUNT_CLEAR, 0)

    def refused_words(self, tone=0):
        self.random_write(tone)
        self.word(bist_start_word())
        self.reg_write(REG_CTRL, 1)

    def gap(self, cycles):
        self.records.append(Gap(cycles))

    def drain(self, cycles=0):
        self.records.append(Drain(cycles))

    def power(self, rst_n, clk_en, iso_en):
        self.records.append(Power(rst_n, clk_en, iso_en))

    def figure(self, event):
        self.records.append(Figure(event))

    def reset(self, which, cycles=8):
        self.records.append(Reset(which, cycles))

    def mark(self, label):
        self.records.append(Mark(label))

    def start(self):
        self.power(1, 1, 0)
        self.reset(BOTH_RESETS, 8)

    def end(self):
        self.records.append(End())


# ---- Cases -----------------------------------------------------------------

def case_workload(script):
    rng = script.random
    script.start()

    saturating = set(rng.sample(range(TONES), 16))
    coef_amplitude = [127 if tone in saturating else 20 for tone in range(TONES)]
    sample_amplitude = [30000 if tone in saturating else 8000 for tone in range(TONES)]
    for tone in range(TONES):
        script.load_tone(tone, coef_amplitude[tone])
    script.enable(0xFF)
    script.drain(32)

    # Full rate with a line join behind every tone
    script.figure(FIGURE_PEAK_START)
    for tone in range(TONES):
        script.random_tone(sample_amplitude[tone], SYMBOL_START if tone == 0 else SAMPLE)
        for term in join_terms(tone % LINES):
            script.coef_write(tone, term, random_coef(rng, coef_amplitude[tone]))
    script.figure(FIGURE_PEAK_END)

    for tone in range(TONES):
        script.random_tone(sample_amplitude[tone], SYMBOL_START if tone == 0 else SAMPLE)
    script.status(0, 1, 2)
    script.end()


def case_join(script):
    rng = script.random
    tones = 32
    script.start()
    script.load(range(tones))
    script.enable()
    script.drain(16)

    # Writes ahead of a tone are used by it, writes behind it are not
    for part, (before, own_after, next_after, other_after) in ((1, (4, 4, 2, 2)), (2, (5, 5, 2, 2))):
        script.mark(part)
        for tone in range(tones):
            for _ in range(before):
                script.random_write(tone)
            script.random_tone(8000, SYMBOL_START if tone == 0 else SAMPLE)
            for _ in range(own_after):
                script.random_write(tone)
            for _ in range(next_after):
                script.random_write((tone + 1) % tones)
            for _ in range(other_after):
                script.random_write(rng.randrange(tones))

    script.mark(3)
    script.symbol(tones)
    script.status(0, 1, 2)
    script.end()


def case_latency(script):
    rng = script.random
    tones = 32
    script.start()
    script.load(range(tones))
    script.enable()
    script.drain(32)

    kind = None
    run = 0
    for position in range(3 * tones):
        index = position % tones
        if run == 0:
            kind = rng.choice((MARK_BACK_TO_BACK, MARK_BEHIND_WORDS, MARK_AFTER_GAP))
            run = rng.randint(2, 8)
            script.mark(kind)
        run -= 1

        if kind == MARK_BEHIND_WORDS:
            for _ in range(rng.choice((1, 1, 2, 3, 5))):
                choice = rng.randrange(5)
                if choice == 0:
                    script.word(nop_word())
                elif choice == 1:
                    script.reg_write(REG_MASK, 0xFF)
                elif choice == 2:
                    script.reg_write(REG_CTRL, 1)
                elif choice == 3:
                    script.status(rng.randrange(4))
                else:
                    script.random_write(rng.randrange(tones))
        elif kind == MARK_AFTER_GAP:
            script.gap(rng.choice((1, 2, 3, 5, 8, 13, 21, 40, 100)))
        script.random_tone(8000, SYMBOL_START if index == 0 else SAMPLE)

    script.status(0, 1, 2)
    script.end()


def case_bist(script):
    tones = 16
    script.start()
    script.load(range(tones))
    script.enable()
    script.drain(16)

    # Start right behind canceller traffic
    script.symbol(tones)
    script.word(bist_start_word())

    # Requests while the run goes on
    script.random_tone(8000, SYMBOL_START)
    script.reg_write(REG_CTRL, 1)
    for _ in range(4):
        script.random_tone()
    script.random_write(3)
    script.word(bist_start_word())
    script.status(0, 2)
    for _ in range(3):
        script.random_tone()

    script.drain(BIST_DRAIN_CYCLES)
    script.status(0, 1, 2)

    script.load(range(tones))
    script.reg_write(REG_CTRL, 1)
    script.symbol(tones)
    script.status(0)
    script.end()


# Power events against a waiting first beat
# The bench applies a PC record at the falling edge after the beat ahead of it
# was taken, so the registered pin changes at the next rising edge. In a
# back-to-back burst at seven lanes the last tone's first beat is taken at
# edge E and waits in the feed register until its admission at E + 14, with
# beats 1 and 2 taken at E + 1 and E + 2. Sending min(k, 3) of its beats ahead
# of the PC record and a GAP of the rest puts the event at edge E + k. At
# k = 0 the event meets the take of the first beat, so that tone takes the
# bypass.
HIT_OFFSETS = 20
BURST_TONES = 3
ISOLATION = 0
CANCELLER_RESET = 1


def power_hit(script, offset, event):
    script.load(range(BURST_TONES))
    script.reg_write(REG_CTRL, 1)
    script.drain(16)

    # Burst, the last tone cut by the event
    script.symbol(BURST_TONES - 1)
    beats = pack_tone(random_samples(script.random, 8000))
    ahead = min(offset, BEATS - 1)
    for data in beats[:ahead]:
        script.beat(SAMPLE, data)
    if offset > ahead:
        script.gap(offset - ahead)
    if event == ISOLATION:
        script.power(1, 1, 1)
    else:
        script.power(0, 1, 0)
    for data in beats[ahead:]:
        script.beat(SAMPLE, data)

    # Link traffic while the canceller is off
    for _ in range(2):
        script.random_tone()
    script.word(nop_word())
    script.reg_write(REG_MASK, 0xFF)
    script.refused_words()
    script.status(0, 1, 2)
    script.random_tone()

    # Rest of the power-down, then power-up
    if event == ISOLATION:
        script.power(1, 0, 1)
        script.power(0, 0, 1)
        script.random_tone()
    script.power(0, 1, 1)
    script.gap(8)
    script.power(1, 1, 1)
    script.gap(2)
    script.power(1, 1, 0)
    script.clear_all()
    script.status(0, 2)


def case_power(script):
    tones = 16
    script.start()
    script.load(range(tones))
    script.enable()
    script.drain(16)

    # pc_rst_n alone in mid-traffic
    script.symbol(10)
    script.power(0, 1, 0)
    for _ in range(3):
        script.random_tone()
    script.random_write(2)
    script.status(0, 1, 2)
    script.gap(8)
    script.power(1, 1, 0)

    script.load(range(tones))
    script.reg_write(REG_CTRL, 1)
    script.symbol(tones)
    script.status(0, 1, 2)
    script.clear_all()
    script.status(0, 2)
    script.drain(16)

    # Power-down in mid-traffic
    script.symbol(9)
    script.power(1, 1, 1)
    for _ in range(3):
        script.random_tone()
    script.power(1, 0, 1)
    script.random_tone()
    script.power(0, 0, 1)
    for _ in range(3):
        script.random_tone()
    script.refused_words()
    script.status(0, 1, 2)

    # Power-up
    script.power(0, 1, 1)
    script.gap(8)
    script.power(1, 1, 1)
    script.gap(2)
    script.power(1, 1, 0)
    script.load(range(tones))
    script.reg_write(REG_CTRL, 1)
    script.symbol(tones)
    script.status(0, 1, 2)
    script.clear_all()
    script.status(0, 1, 2)

    # Every offset of the event from a waiting first beat, both events
    for offset in range(HIT_OFFSETS):
        for event in (ISOLATION, CANCELLER_RESET):
            power_hit(script, offset, event)
    script.load(range(BURST_TONES))
    script.reg_write(REG_CTRL, 1)
    script.symbol(BURST_TONES)
    script.status(0, 1, 2)
    script.end()


def case_refused(script):
    tones = 8
    script.start()
    script.load(range(tones))
    script.enable()
    script.symbol(tones)
    script.drain(16)

    # Isolation
    script.power(1, 1, 1)
    script.refused_words(1)
    script.random_write(2)
    script.symbol(4)
    script.status(0, 1, 2)

    # Clock off and pc_rst_n under isolation
    script.power(1, 0, 1)
    script.power(0, 0, 1)
    script.refused_words(3)
    script.status(0, 2)
    script.power(0, 1, 1)
    script.gap(8)

    # Release of pc_rst_n with isolation still on
    script.power(1, 1, 1)
    script.random_write(4)
    script.status(0, 2)
    script.gap(4)

    # Release of isolation, words in the first cycle
    script.power(1, 1, 0)
    script.random_write(5)
    script.reg_write(REG_CTRL, 1)
    script.status(0, 2)
    script.load(range(tones))
    script.symbol(tones)
    script.drain(16)

    # pc_rst_n alone
    script.power(0, 1, 0)
    script.refused_words(6)
    script.symbol(4)
    script.status(0, 1, 2)
    script.gap(8)
    script.power(1, 1, 0)
    script.word(bist_start_word())
    script.status(0)
    script.drain(BIST_DRAIN_CYCLES)
    script.status(0, 2)
    script.drain(16)

    script.power(0, 1, 0)
    script.gap(8)
    script.power(1, 1, 0)
    script.random_write(7)
    script.reg_write(REG_CTRL, 1)
    script.load(range(tones))
    script.symbol(tones)
    script.status(0, 1, 2)
    script.end()


def case_malformed(script):
    rng = script.random
    script.start()
    script.load(list(range(8)) + list(range(TONES - 4, TONES)))
    script.enable()
    script.drain(16)

    # Symbol start in mid-tone
    script.random_tone(8000, SYMBOL_START)
    script.random_tone()
    script.random_tone(beats=2)
    script.random_tone(8000, SYMBOL_START)
    script.random_tone(beats=3)
    script.random_tone(8000, SYMBOL_START, beats=1)
    script.random_tone(8000, SYMBOL_START)

    # Words inside tones
    own_writes = [Beat(CONFIG, coef_write_word(2, rng.randrange(TERMS), random_coef(rng, 120))) for _ in range(20)]
    script.random_tone(inserts={1: [Beat(CONFIG, nop_word())],
                                2: [Beat(CONFIG, reg_write_word(REG_MASK, 0x0F))],
                                3: [Beat(CONFIG, status_word(0))]})
    script.random_tone(inserts={1: own_writes})
    script.random_tone(inserts={1: [Beat(CONFIG, 0x7 << 60)],
                                2: [Beat(CONFIG, bist_start_word())],
                                3: [Beat(CONFIG, reg_write_word(REG_CTRL, 0))]})
    script.random_tone(inserts={2: [Beat(CONFIG, coef_write_word(4, 60, (1, 1)))]})

    # Unused type code in and between tones
    script.random_tone(inserts={1: [Beat(UNUSED, rng.getrandbits(64))],
                                2: [Beat(UNUSED, 0), Beat(UNUSED, rng.getrandbits(64))],
                                3: [Beat(UNUSED, rng.getrandbits(64))]})
    script.beat(UNUSED, rng.getrandbits(64))
    script.beat(UNUSED, rng.getrandbits(64))
    script.random_tone()

    # Bad opcodes, registers and terms
    for opcode in range(0x5, 0x10):
        script.word(opcode << 60 | rng.getrandbits(60))
    for address in range(4, 16):
        script.reg_write(address, 1)
    for term in range(TERMS, 64):
        script.coef_write(7, term, (127, -128))
    script.random_tone()
    script.status(0, 1, 2)

    script.symbol(8)
    script.status(0)

    # 513 tones in one symbol, the last ones through the canceller
    script.reg_write(REG_CTRL, 0)
    for tone in range(TONES - 4):
        script.random_tone(8000, SYMBOL_START if tone == 0 else SAMPLE)
    script.reg_write(REG_CTRL, 1)
    for _ in range(5):
        script.random_tone()
    script.status(0, 1, 2)
    script.clear_all()
    script.status(0, 1, 2)
    script.end()


def case_resets(script):
    tones = 8
    script.start()
    script.load(range(tones))
    script.enable()
    script.drain(16)

    # rst_n alone in mid-traffic, inside a tone
    script.symbol(tones)
    script.random_tone(8000, SYMBOL_START, beats=2)
    script.reset(RESET_MAIN, 8)
    script.random_tone(8000, SYMBOL_START)
    script.status(0, 1, 2)
    script.load(range(tones))
    script.enable()
    script.symbol(tones)

    # Both resets in mid-traffic
    script.reset(BOTH_RESETS, 6)
    script.random_write(0)
    script.load(range(tones))
    script.enable()
    script.status(0)
    script.symbol(tones)

    # tx_rst_n alone in mid-traffic
    script.reset(RESET_THROUGH, 4)
    script.symbol(tones)
    script.status(0, 1)

    # rst_n at its minimum length, then code 0 tones through the canceller,
    # the first of which takes tone index 0
    script.drain(8)
    script.reset(RESET_MAIN, 4)
    script.status(0)
    script.load(range(tones))
    script.enable()
    for _ in range(3):
        script.random_tone()
    script.symbol(tones)

    # tx_rst_n at its minimum length
    script.drain(8)
    script.reset(RESET_THROUGH, 4)
    script.symbol(tones)

    # Both at the minimum length
    script.drain(8)
    script.reset(BOTH_RESETS, 4)
    script.random_tone(8000, SYMBOL_START)
    script.status(0)
    script.load(range(tones))
    script.enable()
    script.symbol(tones)
    script.status(0, 1, 2)
    script.end()


def case_backpressure(script):
    rng = script.random
    tones = 16
    script.start()
    script.load(range(tones))
    script.reg_write(REG_MASK, 0xFF)

    # Short symbols put many symbol-start beats into the stalled output
    def traffic():
        for tone in range(tones):
            first = tone == 0 or rng.randrange(3) == 0
            script.random_tone(8000, SYMBOL_START if first else SAMPLE)
            if rng.randrange(4) == 0:
                script.status(rng.randrange(4))

    traffic()
    script.reg_write(REG_CTRL, 1)
    traffic()
    traffic()
    script.reg_write(REG_CTRL, 0)
    traffic()
    script.status(0, 1, 2)
    script.end()


def case_registers(script):
    tones = 8
    script.start()
    script.status(0, 1, 2, 3)

    # Register fields and ignored bits
    script.reg_write(REG_MASK, 0xFFFFFF5A)
    script.status(0)
    script.reg_write(REG_CTRL, 0xFFFFFFFE)
    script.status(0)
    script.reg_write(REG_CTRL, 1)
    script.status(0)
    script.reg_write(REG_CTRL, 0)

    # Active-line mask, one value per tone
    script.load(range(tones))
    script.reg_write(REG_CTRL, 1)
    for tone, mask in enumerate((0x5A, 0x00, 0x01, 0x80, 0xFE, 0x7F, 0xA5, 0xFF)):
        script.reg_write(REG_MASK, mask)
        script.random_tone(12000, SYMBOL_START if tone == 0 else SAMPLE)
    script.status(0)

    # Bypass
    script.reg_write(REG_CTRL, 0)
    script.symbol(tones)
    script.status(0)

    # Refusals and a tone cut by isolation, all exact behind a DRAIN
    script.reg_write(REG_CTRL, 1)
    script.drain(8)
    script.random_tone(8000, SYMBOL_START, beats=1)
    script.power(1, 1, 1)
    samples = random_samples(script.random, 8000)
    for data in pack_tone(samples)[1:]:
        script.beat(SAMPLE, data)
    script.refused_words()
    script.status(0, 2)
    script.power(1, 1, 0)

    # Framing, wrap, unused code, word in a tone, bad words
    script.random_tone(beats=2)
    script.symbol(TONES + 1)
    script.beat(UNUSED, 0)
    script.random_tone(inserts={3: [Beat(CONFIG, nop_word())]})
    script.word(0xF << 60)
    script.reg_write(9, 0)
    script.status(0, 1, 2, 3)

    # Clear one flag at a time
    for bit in range(16):
        script.reg_write(REG_FLAG_CLEAR, 1 << bit)
        script.status(0)
    script.reg_write(REG_COUNT_CLEAR, 0x5A5A5A5A)
    script.status(1, 2)

    script.load(range(tones))
    script.enable()
    script.symbol(tones)
    script.status(0, 1, 2, 3)
    script.end()


def case_through(script):
    script.start()
    script.symbol(6)
    script.status(0)
    script.end()


def case_lanes58(script):
    tones = 24
    saturating = (5, 11, 17, 23)
    script.start()
    for tone in range(tones):
        script.load_tone(tone, 127 if tone in saturating else 20)
    script.enable()
    script.drain(16)
    for tone in range(tones):
        script.random_tone(30000 if tone in saturating else 8000, SYMBOL_START if tone == 0 else SAMPLE)
    script.status(0)
    script.end()


CASES = {
    "workload":     case_workload,
    "join":         case_join,
    "latency":      case_latency,
    "bist":         case_bist,
    "power":        case_power,
    "refused":      case_refused,
    "malformed":    case_malformed,
    "resets":       case_resets,
    "backpressure": case_backpressure,
    "registers":    case_registers,
    "through":      case_through,
    "lanes58":      case_lanes58,
}


# ---- Output files ----------------------------------------------------------

def build_case(name):
    script = Script(name)
    CASES[name](script)
    return run_script(script.records)


def write_hex(path, description, values):
    if len(values) > RECORD_LIMIT:
        raise ValueError(f"{path.name}: {len(values)} records, over {RECORD_LIMIT}")
    rule = "// " + "-" * 76
    lines = [rule, f"// {path.name} - {description}", rule]
    lines += [f"{value:020x}" for value in values]
    path.write_text("\n".join(lines) + "\n")
    return path.stat().st_size


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vector cases.")
    parser.add_argument("cases", nargs="*", metavar="case", help="cases to write (default all)")
    parser.add_argument("--output", type=Path, default=DEFAULT_OUTPUT, help="folder of the .hex files")
    arguments = parser.parse_args()
    unknown = [name for name in arguments.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)} (cases: {', '.join(CASES)})")

    arguments.output.mkdir(parents=True, exist_ok=True)
    total = 0
    print(f"{'case':<14}{'stimulus':>10}{'expected':>10}{'bytes':>11}")
    for name in arguments.cases or CASES:
        stimulus, expected = build_case(name)
        size = write_hex(arguments.output / f"{name}.in.hex", f"stimulus, generated by {COMMAND}",
                         [encode_stimulus(record) for record in stimulus])
        size += write_hex(arguments.output / f"{name}.out.hex", f"expected output, generated by {COMMAND}",
                          [encode_expect(record) for record in expected])
        total += size
        print(f"{name:<14}{len(stimulus):>10}{len(expected):>10}{size:>11}")
    print(f"{'total':<14}{'':>20}{total:>11}")


if __name__ == "__main__":
    main()
