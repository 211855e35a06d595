# ----------------------------------------------------------------------------
# test_model.py - unit tests of the reference model
# ----------------------------------------------------------------------------

import random
import sys
from pathlib import Path

import numpy
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from gen_cases import Script  # noqa: E402
from sesia_vec_model import (  # noqa: E402
    BIST_DRAIN_CYCLES, CONFIG, COUNTER_MAX, LINES, REG_COUNT_CLEAR, REG_CTRL, REG_FLAG_CLEAR, REG_MASK,
    RESET_MAIN, RESET_THROUGH, SAMPLE, STATUS_TYPE, SYMBOL_START, TERMS, TONES, UNUSED, Beat, Drain, Expect, Gap,
    Power, Reset, ScriptError, SesiaVecModel, UnknownCoefficient, cancel_tone, coef_write_word, encode_expect,
    encode_stimulus, neumann_pass, pack_tone, row_result, run_script, term_index, term_lines, unpack_tone,
)

ZERO_COEFS = [(0, 0)] * TERMS


def coefs_with(terms):
    coefs = list(ZERO_COEFS)
    for (i, j), coef in terms.items():
        coefs[term_index(i, j)] = coef
    return coefs


def lines(*values):
    samples = [(0, 0)] * LINES
    for line, sample in values:
        samples[line] = sample
    return samples


def tone_outputs(expected):
    beats = [record for record in expected if record.kind in ("BEAT", "MAYBE_ZERO") and record.type != STATUS_TYPE]
    return [beats[n:n + 4] for n in range(0, len(beats), 4)]


def status_outputs(expected):
    return [record for record in expected if record.type == STATUS_TYPE]


def started(tones=(), coefs=None, enable=True, mask=0xFF):
    script = Script("unit")
    script.start()
    for tone in tones:
        for term, coef in enumerate(coefs[tone] if coefs else ZERO_COEFS):
            script.coef_write(tone, term, coef)
    if enable:
        script.enable(mask)
    return script


# ---- Arithmetic ------------------------------------------------------------

def test_term_numbering_covers_every_pair():
    pairs = [term_lines(k) for k in range(TERMS)]
    assert sorted(pairs) == sorted((i, j) for i in range(LINES) for j in range(LINES) if i != j)
    assert all(term_index(*term_lines(k)) == k for k in range(TERMS))
    assert term_lines(0) == (0, 1)
    assert term_lines(7) == (1, 0)
    assert term_lines(8) == (1, 2)
    assert term_lines(55) == (7, 6)


def test_complex_product_row_by_hand():
    # S = (10 - 20j)(300 + 400j) = 11000 - 2000j
    z = lines((0, (1000, -1000)), (1, (300, 400)))
    x1 = neumann_pass(z, z, coefs_with({(0, 1): (10, -20)}), 0xFF)
    assert x1[0] == (914, -984)
    assert x1[1] == (300, 400)


def test_two_passes_by_hand():
    # x1 = (0, 1750), then x2 = (1000 - 0.5 * 1750, 2000 - 0.25 * 0)
    z = lines((0, (1000, 0)), (1, (2000, 0)))
    coefs = coefs_with({(0, 1): (64, 0), (1, 0): (32, 0)})
    assert neumann_pass(z, z, coefs, 0xFF)[:2] == [(0, 0), (1750, 0)]
    assert cancel_tone(z, coefs, 0xFF)[:2] == [(125, 0), (2000, 0)]


def test_quadrature_terms_by_hand():
    # c = 3j on line 2 into line 5: S = 3j (100 - 50j) = 150 + 300j
    z = lines((5, (128, 256)), (2, (100, -50)))
    x1 = neumann_pass(z, z, coefs_with({(5, 2): (0, 3)}), 0xFF)
    assert x1[5] == (row_result(128, 150), row_result(256, 300))
    assert x1[5] == (127, 254)


@pytest.mark.parametrize("total, expected", [
    (64, 0),      # -0.5 rounds up to 0
    (-64, 1),     # +0.5 rounds up to 1
    (192, -1),    # -1.5 rounds up to -1
    (-192, 2),    # +1.5 rounds up to 2
    (65, -1),     # just below -0.5
    (-63, 0),     # just below +0.5
    (128, -1),
])
def test_rounding_at_halves(total, expected):
    assert row_result(0, total) == expected
    z = lines((0, (0, 0)), (1, (total, 0)))
    x2 = cancel_tone(z, coefs_with({(0, 1): (1, 0)}), 0xFF)
    assert x2[0] == (expected, 0)
    z = lines((0, (0, 0)), (1, (total, 0)))
    x2 = cancel_tone(z, coefs_with({(0, 1): (0, 1)}), 0xFF)
    assert x2[0] == (0, expected)


def test_saturation_both_ways():
    z = lines((0, (32767, -32768)), (1, (32767, -32768)))
    x1 = neumann_pass(z, z, coefs_with({(0, 1): (-128, 0)}), 0xFF)
    assert x1[0] == (32767, -32768)
    z = lines((0, (-32768, 32767)), (1, (32767, 0)))
    x1 = neumann_pass(z, z, coefs_with({(0, 1): (127, -128)}), 0xFF)
    assert x1[0] == (-32768, 32767)


def test_pass_two_uses_saturated_pass_one():
    # Unclamped, x1[0] would be 60000 and x2[1] would be 0
    z = lines((0, (30000, 0)), (1, (30000, 0)))
    coefs = coefs_with({(0, 1): (-128, 0), (1, 0): (64, 0)})
    assert neumann_pass(z, z, coefs, 0xFF)[:2] == [(32767, 0), (15000, 0)]
    assert cancel_tone(z, coefs, 0xFF)[:2] == [(32767, 0), (13617, 0)]


def test_mask_makes_inactive_lines_equal_their_input():
    rng = random.Random(7)
    for mask in (0x00, 0x5A, 0x01, 0x7F, 0x80, 0xA5):
        z = gen_cases.random_samples(rng, 30000)
        coefs = gen_cases.random_coefs(rng, 127)
        x2 = cancel_tone(z, coefs, mask)
        cut = [coef if mask >> i & 1 and mask >> j & 1 else (0, 0)
               for coef, (i, j) in zip(coefs, map(term_lines, range(TERMS)))]
        assert x2 == cancel_tone(z, cut, 0xFF)
        for line in range(LINES):
            if not mask >> line & 1:
                assert x2[line] == z[line]


def test_matches_matrix_form():
    # The same series written as integer matrix products
    rng = random.Random(11)
    for trial in range(200):
        amplitude = 127 if trial % 4 == 0 else 24
        z = gen_cases.random_samples(rng, 32768 if trial % 4 == 0 else 8000)
        coefs = gen_cases.random_coefs(rng, amplitude)
        mask = rng.randrange(256) if trial % 2 else 0xFF
        active = numpy.array([mask >> line & 1 for line in range(LINES)], dtype=numpy.int64)
        f_real = numpy.zeros((LINES, LINES), dtype=numpy.int64)
        f_imag = numpy.zeros((LINES, LINES), dtype=numpy.int64)
        for k, (c_i, c_q) in enumerate(coefs):
            i, j = term_lines(k)
            f_real[i, j] = c_i * active[i] * active[j]
            f_imag[i, j] = c_q * active[i] * active[j]
        z_real = numpy.array([sample[0] for sample in z], dtype=numpy.int64)
        z_imag = numpy.array([sample[1] for sample in z], dtype=numpy.int64)

        def step(v_real, v_imag):
            s_real = f_real @ v_real - f_imag @ v_imag
            s_imag = f_real @ v_imag + f_imag @ v_real
            return (numpy.clip((128 * z_real - s_real + 64) // 128, -32768, 32767),
                    numpy.clip((128 * z_imag - s_imag + 64) // 128, -32768, 32767))

        x_real, x_imag = step(*step(z_real, z_imag))
        assert cancel_tone(z, coefs, mask) == list(zip(x_real.tolist(), x_imag.tolist()))


def test_beat_packing():
    samples = [(line + 1, -(line + 1)) for line in range(LINES)]
    beats = pack_tone(samples)
    assert beats[0] == 0xFFFE_0002_FFFF_0001
    assert unpack_tone(beats) == samples


# ---- Stream order ----------------------------------------------------------

def test_write_after_a_tone_is_not_used_by_it():
    rng = random.Random(1)
    coefs = {0: gen_cases.random_coefs(rng, 40)}
    z = gen_cases.random_samples(rng, 8000)
    script = started([0], coefs)
    new = (90, -70)
    script.tone(z, SYMBOL_START)
    script.coef_write(0, 12, new)
    script.tone(z, SYMBOL_START)
    _, expected = run_script(script.records)
    first, second = tone_outputs(expected)
    changed = list(coefs[0])
    changed[12] = new
    assert [record.data for record in first] == pack_tone(cancel_tone(z, coefs[0], 0xFF))
    assert [record.data for record in second] == pack_tone(cancel_tone(z, changed, 0xFF))
    assert first[0].type == SYMBOL_START and {record.type for record in first[1:]} == {SAMPLE}


def test_write_inside_a_tone_is_dropped():
    rng = random.Random(2)
    coefs = {1: gen_cases.random_coefs(rng, 40), 0: ZERO_COEFS}
    z = gen_cases.random_samples(rng, 8000)
    script = started([0, 1], coefs)
    script.random_tone(100, SYMBOL_START)
    writes = [Beat(CONFIG, coef_write_word(1, term, (5, 5))) for term in range(20)]
    script.tone(z, inserts={1: writes})
    script.random_tone(100, SYMBOL_START)
    script.tone(z)
    script.status(1)
    _, expected = run_script(script.records)
    outputs = tone_outputs(expected)
    reference = pack_tone(cancel_tone(z, coefs[1], 0xFF))
    assert [record.data for record in outputs[1]] == reference
    assert [record.data for record in outputs[3]] == reference
    assert status_outputs(expected)[0].data >> 48 == 20


def test_mask_write_follows_stream_order():
    rng = random.Random(3)
    coefs = {0: gen_cases.random_coefs(rng, 60)}
    z = gen_cases.random_samples(rng, 8000)
    script = started([0], coefs)
    script.tone(z, SYMBOL_START)
    script.reg_write(REG_MASK, 0x0F)
    script.tone(z, SYMBOL_START)
    _, expected = run_script(script.records)
    first, second = tone_outputs(expected)
    assert [record.data for record in first] == pack_tone(cancel_tone(z, coefs[0], 0xFF))
    assert [record.data for record in second] == pack_tone(cancel_tone(z, coefs[0], 0x0F))


def test_bypass_passes_input():
    script = started(enable=False)
    rng = random.Random(4)
    tones = [gen_cases.random_samples(rng, 32768) for _ in range(3)]
    for n, samples in enumerate(tones):
        script.tone(samples, SYMBOL_START if n == 0 else SAMPLE)
    _, expected = run_script(script.records)
    assert [[record.data for record in tone] for tone in tone_outputs(expected)] == [pack_tone(t) for t in tones]


# ---- Framing ---------------------------------------------------------------

def test_symbol_start_in_mid_tone_fills_zero_samples():
    script = started(enable=False)
    samples = [(n, -n) for n in range(1, 9)]
    script.tone(samples, SAMPLE, beats=2)
    script.tone(samples, SYMBOL_START)
    script.status(0, 1)
    _, expected = run_script(script.records)
    cut, whole = tone_outputs(expected)
    assert [record.data for record in cut] == pack_tone(samples)[:2] + [0, 0]
    assert [record.type for record in cut] == [SAMPLE] * 4
    assert [record.type for record in whole] == [SYMBOL_START, 0, 0, 0]
    page0, page1 = status_outputs(expected)
    assert page1.data >> 16 & 0xFFFF == 1
    assert page0.data >> 32 & 1 << 5


def test_symbol_start_in_mid_tone_through_canceller():
    rng = random.Random(5)
    coefs = {0: gen_cases.random_coefs(rng, 60), 1: gen_cases.random_coefs(rng, 60)}
    z = gen_cases.random_samples(rng, 8000)
    script = started([0, 1], coefs)
    script.random_tone(100, SYMBOL_START)
    script.tone(z, beats=3)
    script.random_tone(100, SYMBOL_START)
    _, expected = run_script(script.records)
    filled = z[:6] + [(0, 0), (0, 0)]
    assert [record.data for record in tone_outputs(expected)[1]] == pack_tone(cancel_tone(filled, coefs[1], 0xFF))


def test_index_wrap_and_first_index():
    script = started([0, 1], enable=False)
    script.random_tone()
    script.reg_write(REG_CTRL, 1)
    script.random_tone()
    script.reg_write(REG_CTRL, 0)
    script.symbol(TONES)
    script.reg_write(REG_CTRL, 1)
    script.random_tone()
    script.status(0, 1)
    _, expected = run_script(script.records)
    page0, page1 = status_outputs(expected)
    assert page1.data >> 32 & 0xFFFF == 1
    assert page0.data >> 32 & 1 << 6

    # Index 2 is not loaded, so a wrong index raises
    script = started([0, 1], enable=False)
    script.symbol(TONES)
    script.reg_write(REG_CTRL, 1)
    script.random_tone()
    script.random_tone()
    run_script(script.records)
    script.random_tone()
    with pytest.raises(UnknownCoefficient):
        run_script(script.records)


def test_first_tone_after_reset_takes_index_zero():
    rng = random.Random(7)
    coefs = [[(rng.randint(-20, 20), rng.randint(-20, 20)) for _ in range(TERMS)] for _ in range(3)]
    samples = [(rng.randint(-8000, 7999), rng.randint(-8000, 7999)) for _ in range(LINES)]
    script = started([0, 1, 2], coefs)
    script.symbol(3)
    script.drain()
    script.reset(RESET_MAIN, 4)
    for term, coef in enumerate(coefs[0]):
        script.coef_write(0, term, coef)
    script.enable()
    script.tone(samples)
    _, expected = run_script(script.records)
    assert [record.data for record in tone_outputs(expected)[-1]] == pack_tone(cancel_tone(samples, coefs[0], 0xFF))

    # Only tone 0 is loaded again, so the next index raises
    script.random_tone()
    with pytest.raises(UnknownCoefficient):
        run_script(script.records)


def test_unused_code_and_words_inside_tones():
    script = started(enable=False)
    samples = [(n, n) for n in range(8)]
    script.beat(UNUSED, 123)
    script.tone(samples, SYMBOL_START, inserts={1: [Beat(UNUSED, 5)], 2: [Beat(CONFIG, 0x3 << 60)],
                                                3: [Beat(CONFIG, 0xF << 60)]})
    script.word(0xF << 60)
    script.reg_write(12, 0)
    script.coef_write(0, 56, (1, 1))
    script.status(0, 1)
    _, expected = run_script(script.records)
    assert [record.data for record in tone_outputs(expected)[0]] == pack_tone(samples)
    page0, page1 = status_outputs(expected)
    assert page1.data == 2 << 48 | 2
    assert page0.data >> 32 == 1 << 0 | 1 << 7 | 1 << 8 | 1 << 9


# ---- Registers and status --------------------------------------------------

def test_status_after_reset():
    script = Script("unit")
    script.start()
    script.status(0, 1, 2, 3)
    _, expected = run_script(script.records)
    assert [record.data for record in status_outputs(expected)] == [1 << 32 | 1, 0, 0, 0]
    assert expected[0].kind == "SYNC"


def test_register_fields_and_clears():
    script = started(enable=False)
    script.reg_write(REG_MASK, 0xFFFFFF5A)
    script.reg_write(REG_CTRL, 0xFFFFFFFF)
    script.status(0)
    script.reg_write(REG_FLAG_CLEAR, 0xFFFE)
    script.status(0)
    script.reg_write(REG_FLAG_CLEAR, 1)
    script.beat(UNUSED, 0)
    script.status(0, 1)
    script.reg_write(REG_COUNT_CLEAR, 0)
    script.status(0, 1)
    _, expected = run_script(script.records)
    words = [record.data for record in status_outputs(expected)]
    assert words[0] == 1 << 32 | 0x5A << 8 | 1 << 1 | 1
    assert words[1] == words[0]
    assert words[2] == 1 << 39 | 0x5A03
    assert words[3] == 1
    assert words[4] == words[2]
    assert words[5] == 0


def test_counter_saturates():
    model = SesiaVecModel()
    model.counters["dropped_code3"] = COUNTER_MAX - 1
    model.process(Beat(UNUSED, 0))
    model.process(Beat(UNUSED, 0))
    assert model.counters["dropped_code3"] == COUNTER_MAX


# ---- Power, BIST and resets ------------------------------------------------

def test_refusals_after_drain_are_exact():
    script = started([0])
    script.drain()
    script.power(1, 1, 1)
    script.refused_words()
    script.random_tone(8000, SYMBOL_START)
    script.status(0, 2)
    script.power(1, 1, 0)
    script.random_write(0)
    script.status(0, 2)
    _, expected = run_script(script.records)
    page0, page2, after0, after2 = status_outputs(expected)
    assert page0.kind == "BEAT"
    assert page0.data == 0xF << 32 | 0xFF << 8
    assert page2.data == 1 << 16
    assert after0.data == 0xF << 32 | 0xFF << 8 | 1
    assert after2.data == 1 << 16
    assert all(record.kind == "BEAT" for record in expected[1:-1])


def test_store_is_lost_at_isolation():
    script = started([0])
    script.drain()
    script.power(1, 1, 1)
    script.power(1, 1, 0)
    script.reg_write(REG_CTRL, 1)
    script.random_tone(8000, SYMBOL_START)
    with pytest.raises(UnknownCoefficient):
        run_script(script.records)


def test_power_event_in_flight():
    script = started([0, 1])
    script.drain()
    script.symbol(2)
    script.power(0, 1, 0)
    script.random_tone(8000, SYMBOL_START)
    script.status(0, 1, 2)
    script.power(1, 1, 0)
    script.clear_all()
    script.status(0, 2)
    _, expected = run_script(script.records)
    kinds = [record.kind for record in expected]
    assert kinds[1:9] == ["MAYBE_ZERO"] * 8
    assert kinds[9:13] == ["BEAT"] * 4
    assert kinds[13:16] == ["STATUS_ANY", "BEAT", "STATUS_ANY"]
    assert [record.kind for record in expected[16:18]] == ["BEAT", "BEAT"]
    assert expected[16].data == 0xFF << 8 | 1


def test_tone_cut_by_isolation_is_certainly_zero():
    script = started([0])
    script.drain()
    script.random_tone(8000, SYMBOL_START, beats=1)
    script.power(1, 1, 1)
    for _ in range(3):
        script.beat(SAMPLE, 0x1234)
    script.status(0, 2)
    _, expected = run_script(script.records)
    tone = tone_outputs(expected)[0]
    assert [(record.kind, record.type, record.data) for record in tone] == \
        [("MAYBE_ZERO", SYMBOL_START, 0)] + [("MAYBE_ZERO", SAMPLE, 0)] * 3
    page0, page2 = status_outputs(expected)
    assert page0.kind == page2.kind == "BEAT"
    assert page0.data >> 32 == 1 << 4 | 1
    assert page2.data == 1


def test_bist_run():
    script = started([0])
    script.symbol(1)
    script.word(0x4 << 60)
    script.reg_write(REG_CTRL, 1)
    script.random_write(0)
    script.word(0x4 << 60)
    script.random_tone(8000, SYMBOL_START)
    script.status(0, 2)
    script.drain(BIST_DRAIN_CYCLES)
    script.status(0)
    _, expected = run_script(script.records)
    during, refused, after = status_outputs(expected)
    assert during.data == 0xF << 32 | 0xFF << 8 | 1 << 2
    assert refused.data == 1 << 16
    assert after.data == 0xF << 32 | 0xFF << 8 | 1 << 3 | 1
    assert [record.data for record in tone_outputs(expected)[1]] != [0] * 4

    script.reg_write(REG_CTRL, 1)
    script.random_tone(8000, SYMBOL_START)
    with pytest.raises(UnknownCoefficient):
        run_script(script.records)


def test_bist_window_must_stay_short():
    script = started([0])
    script.word(0x4 << 60)
    script.gap(5000)
    with pytest.raises(ScriptError):
        run_script(script.records)


def test_reset_in_mid_traffic_writes_sync():
    script = started([0])
    script.symbol(1)
    script.random_tone(8000, SYMBOL_START, beats=2)
    script.reset(RESET_MAIN, 4)
    script.status(0)
    script.drain()
    script.reset(RESET_MAIN | RESET_THROUGH, 4)
    script.reset(RESET_THROUGH, 4)
    script.status(0)
    _, expected = run_script(script.records)
    assert [record.number for record in expected if record.kind == "SYNC"] == [1, 2]
    assert [record.kind for record in expected[1:7]] == ["BEAT"] * 4 + ["SYNC", "BEAT"]
    assert expected[6].data == 1 << 32 | 1
    assert expected[7].data == 1 << 32 | 1


def test_reset_rules():
    script = started()
    script.drain()
    script.gap(3)
    script.reset(RESET_MAIN, 8)
    with pytest.raises(ScriptError):
        run_script(script.records)
    script = started()
    script.reset(RESET_MAIN, 3)
    with pytest.raises(ScriptError):
        run_script(script.records)


def test_power_control_rules():
    script = started()
    script.power(1, 0, 0)
    with pytest.raises(ScriptError):
        run_script(script.records)

    # pc_rst_n counts only while the canceller clock runs
    script = started()
    script.power(1, 1, 1)
    script.power(1, 0, 1)
    script.power(0, 0, 1)
    script.gap(20)
    script.power(0, 1, 1)
    script.gap(3)
    script.power(1, 1, 1)
    with pytest.raises(ScriptError):
        run_script(script.records)
    script.records[-2] = Gap(4)
    run_script(script.records)


# ---- Record encoding -------------------------------------------------------

def test_record_encoding():
    assert encode_stimulus(Beat(2, 0xFEDC_BA98_7654_3210)) == 0x01_02_FEDCBA9876543210
    assert encode_stimulus(Drain(11000, 42)) == 0x03 << 72 | 42 << 32 | 11000
    assert encode_stimulus(Reset(3, 4)) == 0x06 << 72 | 4 << 16 | 3
    assert encode_expect(Expect("STATUS_ANY", 2)) == 0x03_02 << 64
    assert encode_expect(Expect("SYNC", number=3)) == 0x04 << 72 | 3


def test_drain_counts_expected_records():
    script = started(enable=False)
    script.symbol(2)
    script.drain(5)
    stimulus, expected = run_script(script.records)
    drain = [record for record in stimulus if isinstance(record, Drain)][0]
    assert drain.count == 9
    assert expected[:1] == [Expect("SYNC", number=1)]


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_generated_case(name, tmp_path):
    stimulus, expected = gen_cases.build_case(name)
    assert len(stimulus) <= gen_cases.RECORD_LIMIT
    assert expected[-1].kind == "END"
    path = tmp_path / f"{name}.in.hex"
    gen_cases.write_hex(path, "test", [encode_stimulus(record) for record in stimulus])
    lines = path.read_text().splitlines()
    assert all(line.startswith("//") for line in lines[:3])
    assert all(len(line) == 20 for line in lines[3:])


@pytest.mark.parametrize("event", [gen_cases.ISOLATION, gen_cases.CANCELLER_RESET])
@pytest.mark.parametrize("offset", [0, 1, 2, 3, 14, 19])
def test_power_hit_on_a_waiting_first_beat(offset, event):
    script = Script("unit")
    script.start()
    gen_cases.power_hit(script, offset, event)
    stimulus, expected = run_script(script.records)

    # Place of the event in the last burst tone
    power = next(n for n, record in enumerate(stimulus)
                 if isinstance(record, Power) and (record.iso_en or not record.rst_n))
    drain = max(n for n, record in enumerate(stimulus[:power]) if isinstance(record, Drain))
    beats = [record for record in stimulus[drain:power] if isinstance(record, Beat)]
    gaps = sum(record.cycles for record in stimulus[drain:power] if isinstance(record, Gap))
    ahead = len(beats) - 4 * (gen_cases.BURST_TONES - 1)
    assert ahead == min(offset, 3)
    assert ahead + gaps == offset

    # Burst tones may be hit, the cut tone is certainly zero, later tones pass
    tones = tone_outputs(expected)
    burst = gen_cases.BURST_TONES
    assert all(record.kind == "MAYBE_ZERO" for tone in tones[:burst - 1] for record in tone)
    sent = [record.data for record in stimulus[power + 1:] if isinstance(record, Beat) and record.type == SAMPLE]
    cut = tones[burst - 1]
    if offset == 0:
        assert [(record.kind, record.data) for record in cut] == [("BEAT", data) for data in sent[:4]]
    else:
        assert [(record.kind, record.type, record.data) for record in cut] == [("MAYBE_ZERO", SAMPLE, 0)] * 4
    following = [record for tone in tones[burst:] for record in tone]
    assert all(record.kind == "BEAT" for record in following)
    assert len(following) == 4 * (4 if event == gen_cases.ISOLATION else 3)

    # Status while off, then after power-up and the clears
    off_page0, _, _, on_page0, on_page2 = status_outputs(expected)
    assert off_page0.kind == ("STATUS_ANY" if offset == 0 else "BEAT")
    if offset:
        assert off_page0.data == 0x1F << 32 | 0xFF << 8
    assert on_page0.data == 0xFF << 8 | 1
    assert on_page2.data == 0
