#!/usr/bin/env python3
"""Reference model checks"""

import math
import sys
import time
import traceback
from dataclasses import replace
from fractions import Fraction
from pathlib import Path

import numpy as np

import demod_model as model
import gen_cases

PKG = model.PKG
OVERLAP_RIPPLE_DB = 0.3
STITCH_RESIDUAL_DB = -20.0
ISI_LIMIT_DB = -20.0
MEASURED_ISI_LIMIT_DB = -25.0
WRONG_PAIRING = 2 * 3

checks = []


def check(function):
    checks.append(function)
    return function


def known_case():
    return next(c for c in gen_cases.CASES if c.name == "known_channel")


def flatness_db(shape_a, shape_b):
    frequency = np.linspace(*model.overlap_band(), 201)
    response = np.abs(model.stitch_response(shape_a, shape_b, *model.DEFAULT_STEPS, frequency))
    return 20 * np.log10(response.max() / response.min())


def stitch_impulse(shape_a, shape_b, length=64):
    """Composite impulse response of the stitch for a flat channel, by inverse FFT."""
    frequency = np.fft.fftfreq(256)
    response = model.stitch_response(shape_a, shape_b, *model.DEFAULT_STEPS, frequency)
    response *= np.exp(-2j * np.pi * frequency * model.path_delay())
    return np.roll(np.fft.ifft(response), length // 2)[:length]


def residual_isi_db(case, taps, shape_a, shape_b):
    """ISI of pulse, channel, stitch and taps, sampled at the symbol rate, against the main tap."""
    cascade = np.convolve(gen_cases.raised_cosine(case.rolloff, case.span),
                          np.asarray(case.channel, complex))
    cascade = np.convolve(np.convolve(cascade, stitch_impulse(shape_a, shape_b)), taps)
    best = None
    for phase in (0, 1):
        samples = np.abs(cascade[phase::2]) ** 2
        main = samples.max()
        if best is None or main > best[0]:
            best = (main, (samples.sum() - main) / main)
    return 10 * np.log10(best[1])


def measured_isi_db(result, symbols, lags=6):
    """ISI seen at the slicer over the second half of the stream, by least squares on the sent symbols."""
    y = np.array([complex(*v) for v in result.symbols.y])
    count = len(y)
    index = np.arange(count // 2, count - gen_cases.TAIL - 20)

    # find the symbol that the centre tap lines up with
    best = None
    for offset in range(-40, 40):
        first = result.symbols.first_symbol + gen_cases.LEAD_IN + offset
        if first - lags < 0:
            continue
        sent = symbols[first + index]
        gain = abs(np.vdot(sent, y[index]))
        if best is None or gain > best[0]:
            best = (gain, first)
    first = best[1]
    matrix = np.stack([symbols[first + index + lag] for lag in range(-lags, lags + 1)], axis=1)
    coefficients = np.linalg.lstsq(matrix, y[index], rcond=None)[0]
    main = abs(coefficients[lags]) ** 2
    return 10 * np.log10((np.sum(np.abs(coefficients) ** 2) - main) / main)


def equalizes(case, result, symbols):
    shape_a, shape_b = model.shaping_pair(case.shape_gain)
    taps = model.tap_values(result.symbols.taps)
    isi = residual_isi_db(case, taps, shape_a, shape_b)
    measured = measured_isi_db(result, symbols)
    return isi <= ISI_LIMIT_DB and measured <= MEASURED_ISI_LIMIT_DB, isi, measured


_known = {}


def known_run(pairing_shift=0):
    if pairing_shift not in _known:
        case = known_case()
        raw_a, raw_b, config, symbols = gen_cases.build(case)
        result = model.run(raw_a, raw_b, config, gen_cases.LEAD_IN, pairing_shift=pairing_shift)
        _known[pairing_shift] = (case, result, symbols)
    return _known[pairing_shift]


# Package and number formats

@check
def package_constants():
    assert PKG["LMS_DELAY"] == 10, PKG["LMS_DELAY"]
    assert PKG["LMS_OFFSET"] == 20 and PKG["LMS_LATENCY"] == 12
    assert PKG["LOOP_LATENCY"] == 8 and PKG["STITCH_SETTLE"] == 12
    assert 6 <= PKG["EQ_TAPS"] <= 18


@check
def saturation_and_shift():
    assert model.sat(600, 10) == 511 and model.sat(-600, 10) == -512
    assert model.sat(np.array([-3000, 5]), 12).tolist() == [-2048, 5]
    assert (-1) >> 4 == -1 and (-17) >> 4 == -2
    assert model.signed(0x3FF, 10) == -1 and model.signed(0x1FF, 10) == 511


@check
def sine_table():
    assert model.SIN[0] == model.COS[192] == 6
    assert model.SIN[64] == model.COS[0] == 511
    assert model.SIN[128 + 5] == -model.SIN[5]


# Packets and registers

@check
def header_check_byte():
    word = model.header(model.OP_WRITE, 4, 0x10)
    assert word == 0xA531_006B, hex(word)
    assert model.header_ok(word)
    assert not model.header_ok(word ^ 0x1), "a wrong check byte must fail"
    assert not model.header_ok(word | 0x100), "a non-zero field must fail"
    assert not model.header_ok(model.header(3, 1, 0)), "op 3 must fail"


@check
def write_packet_applies():
    words = [0x1234_5678] + model.write_packet(model.GAIN_B, [0x0012_0345, 0x1111_2222])
    parser = model.Parser().feed(words)
    assert parser.discards == 1
    assert parser.registers[model.GAIN_B] == 0x0012_0345
    assert parser.registers[model.SHIFT] == 0x1111_2222


@check
def bad_closing_word_has_no_effect():
    words = model.write_packet(model.COARSE_DELAY, [0x0505])
    words[-1] ^= 0x80
    parser = model.Parser().feed(words)
    assert parser.check_failures == 1
    assert parser.registers[model.COARSE_DELAY] == 0


@check
def mark_calibrated_is_a_pulse():
    parser = model.Parser().feed(model.write_packet(model.CONTROL, [0x7]))
    assert parser.calibrated and parser.registers[model.CONTROL] == 0x3
    assert not model.Parser().settings().calibrated


@check
def register_defaults():
    settings = model.Parser().settings()
    assert settings.lms_enable and settings.loop_enable
    assert settings.step_a == 0xDB6D + Fraction(5, 7) and settings.step_b == 0x2492 + Fraction(2, 7)
    assert abs(model.carrier_offset(settings.step_a) * model.COMPOSITE_RATE + 400e6) < 1e-3
    assert abs(model.carrier_offset(settings.step_b) * model.COMPOSITE_RATE - 400e6) < 1e-3
    assert settings.mu == 2 and settings.threshold == 16
    assert settings.kp == 6 and settings.ki == 10
    assert settings.gain_a == (1024, 0) and settings.shape_b[0] == 128


# Capture and stitcher

@check
def fifo_word_order():
    raw = [0x0102, 0x0304, 0x0506, 0x0708]
    words = model.fifo_words(raw)
    assert words == [0x0304_0102, 0x0708_0506]
    assert model.fifo_samples(words) == raw
    i, q = model.unpack_samples([0x80FF, 0x7F01])
    assert i.tolist() == [-128, 127] and q.tolist() == [-1, 1]


@check
def stitch_impulse_timing():
    settings = model.Parser().settings()
    settings.step_a = settings.step_b = 0
    settings.shape_b = [0] * 8
    length = 40
    x_a = (np.zeros(length, np.int64), np.zeros(length, np.int64))
    x_a[0][5] = 100
    x_b = (np.zeros(length, np.int64), np.zeros(length, np.int64))
    composite = model.stitch(x_a, x_b, settings)
    assert composite.first_valid == 24

    # a zero shift step still scales by 511/512
    assert composite.s_i[2 * 5 + 4] == (100 * 511) >> 9, "u[2n] = g[n-2]"
    assert composite.s_i[2 * 5 + 3] == (((9 * 100) >> 4) * 511) >> 9
    assert composite.s_i[2 * 5 + 1] == (((-100) >> 4) * 511) >> 9


@check
def coarse_delay_aligns():
    settings = model.Parser().settings()
    settings.delay_b = 3
    settings.step_a = settings.step_b = 0
    ramp = np.arange(50, dtype=np.int64)
    zero = np.zeros(50, np.int64)
    composite = model.stitch((ramp, zero), (ramp, zero), settings)
    assert len(composite.s_i) == 2 * 47

    # n = 0 is carrier A's sample 3 and carrier B's sample 0
    n = 10
    assert composite.a_i[2 * n] == ((n - 2 + 3) * 511) >> 9
    assert composite.b_i[2 * n] == ((n - 2) * 511) >> 9


@check
def shaping_pair_gain():
    shape_a, shape_b = model.shaping_pair()
    for shape in (shape_a, shape_b):
        assert abs(sum(shape) - 128) <= 2, shape
        assert all(-512 <= h <= 511 for h in shape)
    print(f"    pair A {shape_a}, B {shape_b}")


@check
def shaping_pair_flat_across_overlap():
    shape_a, shape_b = model.shaping_pair()
    ripple = flatness_db(shape_a, shape_b)
    single = flatness_db([128] + [0] * 7, [128] + [0] * 7)
    print(f"    overlap ripple {ripple:.2f} dB (limit {OVERLAP_RIPPLE_DB}), "
          f"single-tap pair {single:.2f} dB")
    assert ripple <= OVERLAP_RIPPLE_DB
    assert single > OVERLAP_RIPPLE_DB, "the flatness check must reject the single-tap pair"


@check
def stitch_rebuilds_composite():
    case = replace(gen_cases.CASES[0], noise=0.0, shape_gain=128, level=12.0, gain=1024, symbols=2000)
    rng = np.random.default_rng(case.seed)
    samples = gen_cases.LEAD_IN + case.symbols + gen_cases.TAIL
    signal, _ = gen_cases.composite_signal(case, rng, samples)
    raw_a, raw_b, config, _ = gen_cases.build(case)
    result = model.run(raw_a, raw_b, config, gen_cases.LEAD_IN)
    composite = result.composite.s_i + 1j * result.composite.s_q
    span = np.arange(100, 3800)
    sent = signal[span + 2 * gen_cases.LEAD_IN - model.path_delay()]
    received = composite[span]
    gain = np.vdot(sent, received) / np.vdot(sent, sent)
    residual = 10 * np.log10(np.mean(np.abs(received - gain * sent) ** 2) / np.mean(np.abs(received) ** 2))
    print(f"    stitch gain {abs(gain):.3f}, phase {np.degrees(np.angle(gain)):.1f} deg, "
          f"residual {residual:.1f} dB")
    assert abs(abs(gain) - 1) < 0.05 and abs(np.angle(gain)) < 0.05
    assert residual <= STITCH_RESIDUAL_DB


# Shift to the common baseband

GRID_SHIFT = 0x2492_DB6E
EXACT_OFFSET = 400e6 / model.COMPOSITE_RATE


@check
def shift_fraction_register():
    parser = model.Parser()
    assert parser.registers[model.SHIFT] == 0x2492_DB6D, hex(parser.registers[model.SHIFT])
    assert parser.registers[model.SHIFT_FRACTION] == 0x0007_0205

    # CAL_CONTROL and SHIFT_FRACTION in one packet, bits 31:24 not written
    parser.feed(model.write_packet(model.CAL_CONTROL, [0x55, 0xFF0F_0A03]))
    assert parser.registers[model.SHIFT_FRACTION] == 0x000F_0A03, hex(parser.registers[model.SHIFT_FRACTION])
    settings = parser.settings()
    assert settings.step_a == 0xDB6D + Fraction(3, 15) and settings.step_b == 0x2492 + Fraction(10, 15)

    # a remainder that is not below Q counts as 0, and so does every remainder with Q = 0
    settings = parser.feed(model.write_packet(model.SHIFT_FRACTION, [0x0005_0405])).settings()
    assert settings.step_a == 0xDB6D and settings.step_b == 0x2492 + Fraction(4, 5)
    settings = parser.feed(model.write_packet(model.SHIFT_FRACTION, [0x0000_0102])).settings()
    assert settings.step_a == 0xDB6D and settings.step_b == 0x2492


def constant_composite(settings, length=40000, value=100):
    level = np.full(length, value, np.int64)
    zero = np.zeros(length, np.int64)
    return model.stitch((level, zero), (level, zero), settings)


@check
def shift_phases_exact():
    # a constant carrier comes out as the shift's own phasor once the filters have filled
    settings = model.Parser().settings()
    composite = constant_composite(settings)
    steady = np.arange(64, len(composite.a_i) - 7)
    mismatches = {}
    for name, v_i, v_q in (("A", composite.a_i, composite.a_q), ("B", composite.b_i, composite.b_q)):
        mismatches[name] = int(np.sum((v_i[steady] != v_i[steady + 7]) | (v_q[steady] != v_q[steady + 7])))
    print(f"    default steps over {len(steady)} samples: A differs from 7 samples earlier at "
          f"{mismatches['A']}, B at {mismatches['B']}")
    assert mismatches == {"A": 0, "B": 0}, "steps of 65536/7 repeat every 7 samples"

    # phi[m] = m * S exactly, on a step that does not divide a turn
    settings = model.Parser().feed(model.write_packet(model.SHIFT, [0x0123_F00D])
                                   + model.write_packet(model.SHIFT_FRACTION, [0x00FB_F901])).settings()
    composite = constant_composite(settings)
    for m in list(range(24, 64)) + list(range(len(composite.a_i) - 40, len(composite.a_i))):
        for v_i, v_q, step in ((composite.a_i, composite.a_q, settings.step_a),
                               (composite.b_i, composite.b_q, settings.step_b)):
            address = (math.floor(m * step) % 65536) >> 8
            expected = ((100 * int(model.COS[address])) >> 9, (100 * int(model.SIN[address])) >> 9)
            assert (v_i[m], v_q[m]) == expected, (m, step, (v_i[m], v_q[m]), expected)

    # the 16-bit grid step of release 1.8 drifts
    grid = model.Parser().feed(model.write_packet(model.SHIFT, [GRID_SHIFT])
                               + model.write_packet(model.SHIFT_FRACTION, [0])).settings()
    composite = constant_composite(grid)
    drift = int(np.sum(composite.a_i[steady] != composite.a_i[steady + 7]))
    print(f"    grid steps: A differs from 7 samples earlier at {drift} samples")
    assert drift > 0, "the periodicity check must reject the grid step"


def accumulated_parts(count, fields, writes):
    """P[m] by the remainder rule sample by sample, fields (N, R, Q) changed by writes {pair: (fields, cleared)}."""
    integer, remainder, denominator = fields
    part = 0
    rest = 0
    parts = []
    for m in range(count):
        if m % 2 == 0 and m // 2 in writes:
            (integer, remainder, denominator), cleared = writes[m // 2]
            if cleared:
                rest = 0
        if m:
            if remainder < denominator:
                rest += remainder
                if rest >= denominator:
                    rest -= denominator
                    part += 1
            part = (part + integer) & 0xFFFF
        parts.append(part)
    return parts


def fields_step(fields):
    return model.shift_step(*fields)


@check
def shift_fraction_writes():
    rng = np.random.default_rng(31)
    count = 600
    trials = 0
    for _ in range(200):
        # random steps, Q of 0 and remainders not below Q among them
        def random_fields():
            denominator = int(rng.choice([0, 1, 7, 15, 200, 255, int(rng.integers(2, 256))]))
            return int(rng.integers(0, 65536)), int(rng.integers(0, 256)), denominator
        start = fields = random_fields()
        writes = {}
        for pair in sorted(rng.choice(np.arange(1, count // 2), size=3, replace=False)):
            cleared = bool(rng.integers(0, 2))
            new = random_fields() if cleared else (int(rng.integers(0, 65536)), fields[1], fields[2])
            writes[int(pair)] = (new, cleared)
            fields = new
        writes_list = [(pair, fields_step(f), cleared) for pair, (f, cleared) in writes.items()]
        parts = model.phase_parts(count, fields_step(start), writes_list)
        assert parts.tolist() == accumulated_parts(count, start, writes), (start, writes)
        trials += 1

    # a SHIFT_FRACTION write of the value in force moves the phase by less than one unit
    settings = model.Parser().settings()
    x = (np.full(4000, 100, np.int64), np.zeros(4000, np.int64))
    plain = model.stitch(x, x, settings)
    rewritten = model.stitch(x, x, settings, [(1000, model.SHIFT_FRACTION, settings.shift_fraction)])
    parts = model.phase_parts(8000, settings.step_b)
    cleared = model.phase_parts(8000, settings.step_b, [(1000, settings.step_b, True)])
    moved = (cleared - parts) % 65536
    assert (moved[:2000] == 0).all() and set(moved[2000:].tolist()) <= {0, 65535}, set(moved.tolist())
    assert (moved[2000:] == 65535).any(), "the cleared remainder must show"
    differs = int(np.sum((plain.b_i != rewritten.b_i) | (plain.b_q != rewritten.b_q)))
    print(f"    {trials} write sequences match the remainder rule; a rewrite of SHIFT_FRACTION at pair 1000 "
          f"changes {differs} of carrier B's samples after it")
    assert (plain.b_i[:2000] == rewritten.b_i[:2000]).all()

    # a SHIFT write keeps the remainder, and SHIFT at the value in force changes nothing
    same = model.stitch(x, x, settings, [(1000, model.SHIFT, settings.shift)])
    assert (same.b_i == plain.b_i).all() and (same.a_q == plain.a_q).all()


LONG_RUN_SYMBOLS = 45000
LONG_RUN_SEED = 1
SER_LIMIT = 1e-3
SER_WINDOW = 1000


def symbol_errors(result, symbols, first_span=5000):
    """Decision errors of every symbol, aligned with the sent symbols over the first span."""
    decided = np.array([model.decide(i) + 1j * model.decide(q) for i, q in result.symbols.y])
    best = None
    for offset in range(-40, 40):
        first = result.symbols.first_symbol + gen_cases.LEAD_IN + offset
        if first < 0:
            continue
        hits = np.sum(decided[500:first_span] == symbols[first + 500:first + first_span])
        if best is None or hits > best[0]:
            best = (hits, first)
    first = best[1]
    count = min(len(decided), len(symbols) - first - gen_cases.TAIL)
    return decided[:count] != symbols[first:first + count]


@check
def exact_offsets_hold_a_long_run():
    case = gen_cases.Case("exact_offsets", symbols=LONG_RUN_SYMBOLS, seed=LONG_RUN_SEED, rolloff=0.1)
    raw_a, raw_b, config, symbols = gen_cases.build(case, offsets=(-EXACT_OFFSET, EXACT_OFFSET))
    grid = model.write_packet(model.SHIFT, [GRID_SHIFT]) + model.write_packet(model.SHIFT_FRACTION, [0])
    outcomes = {}
    for name, words in (("exact steps", config), ("grid steps", config + grid)):
        start = time.time()
        errors = symbol_errors(model.run(raw_a, raw_b, words, gen_cases.LEAD_IN), symbols)
        windows = [errors[k:k + SER_WINDOW].mean() for k in range(0, len(errors) - SER_WINDOW + 1, SER_WINDOW)]
        lost = next((SER_WINDOW * k for k, rate in enumerate(windows) if rate > 0.5), None)
        outcomes[name] = (errors.mean(), max(windows))
        print(f"    {name}: {len(errors)} symbols, SER {errors.mean():.2e}, worst window of {SER_WINDOW} "
              f"{max(windows):.1%}, first window above 50% at symbol {lost}, {time.time() - start:.1f} s",
              flush=True)
    assert outcomes["exact steps"][0] < SER_LIMIT
    assert outcomes["grid steps"][1] > 0.5, "the error rate check must reject the grid steps"


# Symbol path

@check
def soft_word_packing():
    assert model.soft_values(0) == (0 | 15 << 6 | (-8 & 0x1F) << 11)
    assert model.soft_values(2047) == (31 | (-16 & 0x1F) << 6 | (-16 & 0x1F) << 11)
    assert model.soft_word(-2048, 0) & 0x3F == 0x20
    assert model.decide(0) == 1 and model.decide(-1) == -1 and model.decide(2000) == 7
    assert model.capture_word(-16, 32, 300, -5) == 0x02FF_FB7F


@check
def first_symbol_and_latencies():
    case = replace(gen_cases.CASES[0], symbols=400, kp=0)
    raw_a, raw_b, config, _ = gen_cases.build(case)
    settings = model.Parser().feed(config).settings()
    composite = model.stitch(model.unpack_samples(raw_a[gen_cases.LEAD_IN:]),
                             model.unpack_samples(raw_b[gen_cases.LEAD_IN:]), settings)
    result = model.run_symbols(composite, settings, history_every=1)
    first = result.first_symbol
    assert first == (24 + PKG["EQ_TAPS"] - 2 + 1) // 2, first

    # taps first move LMS_LATENCY symbols after the first error
    reset = model.reset_taps(PKG["EQ_TAPS"])
    moved = next(t for t, w_re, w_im in result.tap_history if (w_re, w_im) != reset)
    assert moved == first + PKG["LMS_LATENCY"], (moved, first)

    # the NCO first moves LOOP_LATENCY symbols after the first detector output
    turned = next(i for i, theta in enumerate(result.theta) if theta)
    assert turned == PKG["LOOP_LATENCY"], turned


@check
def taps_settle_in_zero_tail():
    case = replace(gen_cases.CASES[0], symbols=600)
    raw_a, raw_b, config, _ = gen_cases.build(case)
    short = model.run(raw_a, raw_b, config, gen_cases.LEAD_IN).symbols.taps
    longer = model.run(raw_a + [0] * 300, raw_b + [0] * 300, config, gen_cases.LEAD_IN).symbols.taps
    assert short == longer


@check
def known_channel_converges():
    case, result, symbols = known_run()
    good, isi, measured = equalizes(case, result, symbols)
    shape_a, shape_b = model.shaping_pair(case.shape_gain)
    reset = np.zeros(PKG["EQ_TAPS"])
    reset[PKG["EQ_TAPS"] // 2] = 1
    before = residual_isi_db(case, reset, shape_a, shape_b)
    print(f"    residual ISI {isi:.1f} dB (reset taps {before:.1f} dB, limit {ISI_LIMIT_DB}), "
          f"at the slicer {measured:.1f} dB (limit {MEASURED_ISI_LIMIT_DB})")
    assert good


@check
def wrong_pairing_offset_fails():
    case, result, symbols = known_run(WRONG_PAIRING)
    good, isi, measured = equalizes(case, result, symbols)
    print(f"    offset k + {PKG['LMS_OFFSET'] + WRONG_PAIRING}: residual ISI {isi:.1f} dB, "
          f"at the slicer {measured:.1f} dB")
    assert not good, "the convergence check must reject a wrong pairing offset"


# Calibrator

def random_record(rng, count=None, low=-60, high=60):
    count = count or model.RECORD
    return rng.integers(low, high, count), rng.integers(low, high, count)


def lagged_records(lag, seed=5):
    """Delay records in which B is A a lag later, turned to B's frequency as the correlator expects."""
    settings = model.Parser().settings()
    rng = np.random.default_rng(seed)
    count = model.RECORD + 32
    i, q = random_record(rng, count)
    n = np.arange(count) - 16
    difference = model.integer_part(settings.step_a) - model.integer_part(settings.step_b)
    turned = (i + 1j * q) * np.exp(2j * np.pi * 2 * n * difference / 65536)
    index = 16 + np.arange(model.RECORD)
    a = (i[index], q[index])
    b = (np.round(turned.real[index - lag]).astype(np.int64), np.round(turned.imag[index - lag]).astype(np.int64))
    return a, b


def turned_records(degrees, seed=6):
    """Shift records in which B is A turned back by the given angle, so that E lies at that angle."""
    rng = np.random.default_rng(seed)
    i, q = random_record(rng)
    b = (i + 1j * q) * np.exp(-1j * np.radians(degrees))
    return (i, q), (np.round(b.real).astype(np.int64), np.round(b.imag).astype(np.int64))


@check
def calibration_finds_lag():
    settings = model.Parser().settings()
    settings.delay_b = 10
    delay_a, delay_b = lagged_records(3)
    shift_a, shift_b = turned_records(30)
    calibration = model.calibrate(model.Records(delay_a, delay_b, shift_a, shift_b), settings)
    print(f"    peak {calibration.peak} at lag {calibration.peak_lag}, second {calibration.second}")
    assert calibration.success and calibration.peak_lag == 3, calibration.peak_lag
    assert calibration.delay_b == 7
    assert calibration.peak > 2 * calibration.second

    # without the turn to B's frequency the peak is gone
    flat = model.lag_sums(delay_a, delay_b, 0, 0)
    estimates = {lag: model.magnitude_estimate(*c) for lag, c in flat.items()}
    print(f"    unturned: largest estimate {max(estimates.values())} at lag {max(estimates, key=estimates.get)}")
    assert max(estimates.values()) * 4 < calibration.peak


@check
def calibration_turn_sign():
    settings = model.Parser().settings()
    delay_a, delay_b = lagged_records(0)
    turns = {}
    for degrees in (30, 5, -5, -30):
        shift_a, shift_b = turned_records(degrees)
        calibration = model.calibrate(model.Records(delay_a, delay_b, shift_a, shift_b), settings)
        assert calibration.success and calibration.peak_lag == 0
        turns[degrees] = calibration.turn
        g_re, g_im = calibration.gain_b
        assert (g_re, g_im) == ((1024, 16) if calibration.turn > 0 else (1024, -16)), calibration.gain_b
    print(f"    turn by angle of E: {turns}")
    assert turns == {30: 1, 5: 1, -5: -1, -30: -1}


@check
def calibration_margin_fails_on_noise():
    settings = model.Parser().settings()
    rng = np.random.default_rng(9)
    records = model.Records(*(random_record(rng) for _ in range(4)))
    calibration = model.calibrate(records, settings)
    print(f"    noise: peak {calibration.peak}, second {calibration.second}")
    assert not calibration.success
    assert calibration.delay_b == settings.delay_b and calibration.gain_b == settings.gain_b

    # all lags tie on zero records, so the first lag is the peak
    zero = (np.zeros(model.RECORD, np.int64), np.zeros(model.RECORD, np.int64))
    calibration = model.calibrate(model.Records(zero, zero, zero, zero), settings)
    assert calibration.peak_lag == PKG["CAL_LAG_MIN"] and not calibration.success


@check
def calibration_minimum_peak():
    settings = model.Parser().settings()
    delay_a, delay_b = lagged_records(-2)
    shift_a, shift_b = turned_records(10)
    records = model.Records(delay_a, delay_b, shift_a, shift_b)
    peak = model.calibrate(records, settings).peak
    settings.min_peak = peak
    assert model.calibrate(records, settings).success
    settings.min_peak = peak + 1
    assert not model.calibrate(records, settings).success


def lag_mix(weights, seed=5):
    """Delay records in which B is a sum of A at several lags, weights {lag: weight}."""
    settings = model.Parser().settings()
    rng = np.random.default_rng(seed)
    count = model.RECORD + 32
    i, q = random_record(rng, count)
    n = np.arange(count) - 16
    difference = model.integer_part(settings.step_a) - model.integer_part(settings.step_b)
    turned = (i + 1j * q) * np.exp(2j * np.pi * 2 * n * difference / 65536)
    index = 16 + np.arange(model.RECORD)
    b = sum(weight * turned[index - lag] for lag, weight in weights.items())
    return (i[index], q[index]), (np.round(b.real).astype(np.int64), np.round(b.imag).astype(np.int64))


@check
def second_peak_beyond_two_lags():
    settings = model.Parser().settings()
    shift_a, shift_b = turned_records(10)
    outcomes = {}
    for other in (4, 5, 6):
        delay_a, delay_b = lag_mix({3: 1.0, other: 0.6})
        calibration = model.calibrate(model.Records(delay_a, delay_b, shift_a, shift_b), settings)
        estimates = {lag: model.magnitude_estimate(*c) for lag, c in calibration.correlation.items()}
        assert calibration.peak_lag == 3
        assert calibration.second == max(e for lag, e in estimates.items() if abs(lag - 3) > 2)
        outcomes[other] = calibration.success
        print(f"    B at lags 3 and {other} (0.6): peak {calibration.peak}, second {calibration.second}, "
              f"success {calibration.success}")
    assert outcomes == {4: True, 5: True, 6: False}, outcomes


@check
def applied_lag_quarter_rule():
    settings = model.Parser().settings()
    settings.delay_b = 10
    shift_a, shift_b = turned_records(10)
    applied = {}
    for weight in (0.9, 1.1, 1.2, 1.3, 1.4, 2.0):
        delay_a, delay_b = lag_mix({0: 1.0, 1: weight})
        records = model.Records(delay_a, delay_b, shift_a, shift_b)
        calibration = model.calibrate(records, settings)
        zero = model.magnitude_estimate(*calibration.correlation[0])
        lag = calibration.peak_lag
        expected = lag if calibration.peak >= zero + (zero >> 2) else 0
        assert calibration.success and calibration.applied_lag == expected, (weight, calibration.applied_lag)
        assert calibration.result_register() & 0xFF == lag & 0xFF, "CAL_RESULT holds the peak lag"
        assert calibration.delay_b == 10 - expected
        assert calibration.phase == model.phase_sum(shift_a, shift_b, expected, settings.step_b)
        applied[weight] = (lag, expected, round(calibration.peak / zero, 3))
    print(f"    B at lag 1 over lag 0: (peak lag, applied lag, peak over lag 0) {applied}")
    assert [applied[w][1] for w in (0.9, 1.1, 1.2, 1.3, 1.4, 2.0)] == [0, 0, 0, 1, 1, 1], applied


@check
def writes_after_the_records_win():
    settings = model.Parser().settings()
    settings.delay_b = 10
    settings.delay_a = 4
    delay_a, delay_b = lagged_records(3)
    shift_a, shift_b = turned_records(-30)
    records = model.Records(delay_a, delay_b, shift_a, shift_b)
    plain = model.calibrate(records, settings)
    assert plain.success and plain.turn == -1 and plain.applied_lag == 3
    assert (plain.delay_a, plain.delay_b, plain.lost) == (4, 7, 0)
    assert plain.gain_b == model.turn_gain(settings.gain_b, -1)

    # each written register keeps its value, the other is refreshed
    calibration = model.calibrate(records, settings, {model.COARSE_DELAY: 0x0105})
    assert (calibration.delay_a, calibration.delay_b, calibration.lost) == (5, 1, 1)
    assert calibration.gain_b == plain.gain_b
    calibration = model.calibrate(records, settings, {model.GAIN_B: 0x0258_07FD})
    assert calibration.gain_b == (2045, 600) and calibration.delay_b == 7 and calibration.lost == 1
    calibration = model.calibrate(records, settings, {model.GAIN_B: 0x0258_07FD, model.COARSE_DELAY: 0x0105})
    assert calibration.lost == 2

    # a run that fails its margin refreshes nothing, so nothing is lost
    failing = model.calibrate(records, settings, {model.GAIN_B: 0x0258_07FD, model.CAL_CONTROL: plain.peak + 1})
    assert not failing.success and failing.lost == 0 and failing.gain_b == (2045, 600)
    assert failing.delay_b == 10
    print(f"    refresh D_B 7, G_B {plain.gain_b}; a COARSE_DELAY write keeps 1 and G_B turns, "
          f"a failing run loses nothing")

    # D_B - L held to 0 to 252
    assert model.calibrate(records, replace(settings, delay_b=1)).delay_b == 0, "1 - 3 is held to 0"
    delay_a, delay_b = lagged_records(-5)
    calibration = model.calibrate(model.Records(delay_a, delay_b, shift_a, shift_b), replace(settings, delay_b=250))
    assert calibration.applied_lag == -5 and calibration.delay_b == 252, "250 + 5 is held to 252"


@check
def records_abort_on_gaps_and_writes():
    settings = model.Parser().settings()
    rng = np.random.default_rng(14)
    x_a = random_record(rng, 3000, -128, 128)
    x_b = random_record(rng, 3000, -128, 128)
    composite = model.stitch(x_a, x_b, settings)
    start = 300
    last = start + model.RECORD - 1
    assert model.record_abort(start) is None
    for cycle, aborts in ((start - 1, False), (start, True), (last, True), (last + 1, False)):
        assert (model.record_abort(start, invalid=[cycle]) is not None) == aborts, cycle
        assert (model.record_abort(start, writes=[(cycle, model.GAIN_A)]) is not None) == aborts, cycle
    for address in model.RECORD_REGISTERS:
        assert model.record_abort(start, writes=[(start + 700, address)]) == start + 700, hex(address)
    others = (model.CONTROL, model.EQ_CONTROL, model.LOOP_CONTROL, model.CAL_CONTROL)
    assert model.record_abort(start, writes=[(start + 5, address) for address in others]) is None
    addresses = sorted(model.RECORD_REGISTERS)
    assert addresses[:5] == [model.COARSE_DELAY, model.GAIN_A, model.GAIN_B, model.SHIFT, model.SHIFT_FRACTION]

    # an aborted run clears the flag and refreshes nothing
    run = model.calibration_run(composite, settings, start, invalid=[start + 40])
    assert run.aborted and not run.calibrated and run.gain_b == settings.gain_b
    whole = model.calibration_run(composite, settings, start, writes=[(last + 1, model.GAIN_B)])
    assert not whole.aborted and whole == model.calibrate(model.take_records(composite, start), settings)
    print(f"    records over cycles {start} to {last}: a gap or a write of {len(addresses)} registers "
          f"aborts, one cycle either side does not")


@check
def gain_turn_saturates():
    cases = {((2045, 600), -1): (2047, 568), ((2045, 600), 1): (2035, 632),
             ((600, 2045), 1): (568, 2047), ((-2045, -600), -1): (-2048, -568),
             ((1024, 0), 1): (1024, 16), ((1024, 0), -1): (1024, -16)}
    for (gain, turn), expected in cases.items():
        result = model.turn_gain(gain, turn)
        print(f"    G_B {gain} turned {turn:+d}: {result}")
        assert result == expected, (gain, turn, result, expected)
    assert gen_cases.gain_word(model.turn_gain((2045, 600), -1)) == 0x0238_07FF


def two_shear_turn(gain, turn):
    """The turn of the specification before the three shears, for the check below."""
    g_re, g_im = gain
    sign = 1 if turn > 0 else -1
    return model.sat(g_re - sign * (g_im >> 6), 12), model.sat(g_im + sign * (g_re >> 6), 12)


def turn_round_trips(turn_gain, limit=2015, spacing=3):
    """Values inside +-limit, from which a turn cannot saturate, that a turn and the opposite turn do not restore."""
    values = np.arange(-limit, limit + 1, spacing, dtype=np.int64)
    g_re, g_im = (v.ravel() for v in np.meshgrid(values, values))
    failures = 0
    for first in (1, -1):
        back = turn_gain(turn_gain((g_re, g_im), first), -first)
        failures += int(np.sum((back[0] != g_re) | (back[1] != g_im)))
    return 2 * len(g_re), failures


@check
def opposite_turn_undoes_a_turn():
    count, failures = turn_round_trips(model.turn_gain)
    print(f"    {count} turns and opposite turns: {failures} not restored")
    assert failures == 0
    count, failures = turn_round_trips(two_shear_turn)
    print(f"    the two-shear turn: {failures} of {count} not restored")
    assert failures > 0, "the round-trip check must reject the two-shear turn"

    # runs that alternate keep |G_B|
    gain = (1365, 0)
    for run in range(200):
        gain = model.turn_gain(gain, 1 if run % 2 == 0 else -1)
    assert gain == (1365, 0), gain


@check
def calibration_sum_ranges():
    zero = np.zeros(model.RECORD, np.int64)

    # one product at n, lag 0: inside the lag sum only for n = 8 to 1015
    product = (((100 * int(model.COS[0])) >> 9) * 100, ((100 * int(model.SIN[0])) >> 9) * 100)
    seen = {}
    for n in (7, 8, 1015, 1016):
        a_i = zero.copy()
        a_i[n] = 100
        seen[n] = model.lag_sums((a_i, zero), (a_i, zero), 0, 0)[0]
    print(f"    lag sum at n = 7, 8, 1015, 1016: {[seen[n][0] for n in (7, 8, 1015, 1016)]}")
    assert seen[7] == seen[1016] == (0, 0) and seen[8] == seen[1015] == product, seen

    # the same for the phase sum, m = 16 to 1007, even and odd samples alike
    for m in (15, 16, 17, 1006, 1007, 1008):
        v_i = zero.copy()
        v_i[m] = 100
        expected = (0, 0) if m in (15, 1008) else product
        assert model.phase_sum((v_i, zero), (v_i, zero), 0, 0) == expected, m


@check
def phase_sum_takes_odd_samples():
    # B turned +10 degrees at even samples and -40 at odd ones: the odd samples carry the sign
    rng = np.random.default_rng(8)
    i, q = random_record(rng)
    angle = np.where(np.arange(model.RECORD) % 2, np.radians(-40), np.radians(10))
    b = (i + 1j * q) * np.exp(1j * angle)
    shift_b = (np.round(b.real).astype(np.int64), np.round(b.imag).astype(np.int64))
    re, im = model.phase_sum((i, q), shift_b, 0, 0)
    print(f"    E at {np.degrees(np.angle(re + 1j * im)):+.1f} deg")
    assert im > 0, "E sums both samples of each pair"


@check
def records_line_up():
    settings = model.Parser().settings()
    rng = np.random.default_rng(12)
    x_a = random_record(rng, 3000, -128, 128)
    x_b = random_record(rng, 3000, -128, 128)
    composite = model.stitch(x_a, x_b, settings)
    start = 200
    records = model.take_records(composite, start)
    first = start + PKG["CAL_LEAD"]
    for record, x in ((records.delay_a, x_a), (records.delay_b, x_b)):
        assert all((record[k] == x[k][first:first + model.RECORD]).all() for k in (0, 1)), "x_d[k + CAL_LEAD]"
    m = 2 * start + np.arange(model.RECORD)
    assert (records.shift_a[0] == composite.a_i[m] >> 2).all() and (records.shift_b[1] == composite.b_q[m] >> 2).all()
    for bad in (PKG["STITCH_SETTLE"] - 1, 3000 - model.RECORD // 2 + 1):
        try:
            model.take_records(composite, bad)
        except ValueError:
            continue
        raise AssertionError(f"records from pair {bad} must be refused")


@check
def sample_memory_layout():
    rng = np.random.default_rng(13)
    records = model.Records(*(random_record(rng, model.RECORD, -128, 128) for _ in range(4)))
    macros = model.sample_memory(records)
    assert len(macros) == 8 and all(len(m) == 256 for m in macros)
    for memory, record in zip((0, 2, 4, 6), (records.delay_a, records.shift_a, records.delay_b, records.shift_b)):
        i, q = record
        low = macros[memory]
        high = macros[memory + 1]
        assert low[0] == model.pack_sample(i[1], q[1]) << 16 | model.pack_sample(i[0], q[0]), memory
        assert low[255] >> 16 == model.pack_sample(i[511], q[511]), memory
        assert high[0] & 0xFFFF == model.pack_sample(i[512], q[512]), memory
        assert high[255] >> 16 == model.pack_sample(i[1023], q[1023]), memory
    i, q = records.delay_a
    assert macros[0][0] & 0xFFFF == (int(i[0]) & 0xFF) << 8 | (int(q[0]) & 0xFF)


# Calibration on a live stream

CAL_SYMBOLS = 6000
CAL_SEEDS = (21, 22, 23)
CAL_STARTS = (100, 1337, 2500, 3700)
SKEWS = {"aligned": 0, "3 samples late": 3, "5 samples early": -5}
TURN_DEGREES = 20
CONVERGE_RUNS = 36
CONVERGE_LIMIT_DEGREES = 6.0

_streams = {}


def gain_at(degrees, magnitude=gen_cases.CARRIER_GAIN):
    gain = magnitude * np.exp(1j * np.radians(degrees))
    return math.floor(gain.real), math.floor(gain.imag)


def gain_degrees(gain):
    return float(np.degrees(np.angle(complex(*gain))))


def live_stream(seed, skew):
    """Raw samples and settings of a 64-QAM stream, roll-off 0.1, B skew samples late, both delays 8."""
    if (seed, skew) not in _streams:
        registers = {model.COARSE_DELAY: 0x0808, model.CAL_CONTROL: 0}
        case = gen_cases.Case("calibration", symbols=CAL_SYMBOLS, seed=seed, rolloff=0.1, skew_b=skew,
                              registers=registers)
        raw_a, raw_b, config, _ = gen_cases.build(case, offsets=(-EXACT_OFFSET, EXACT_OFFSET))
        x_a = model.unpack_samples(raw_a[gen_cases.LEAD_IN:])
        x_b = model.unpack_samples(raw_b[gen_cases.LEAD_IN:])
        _streams[seed, skew] = (x_a, x_b, model.Parser().feed(config).settings())
    return _streams[seed, skew]


def live_composite(seed, skew, gain_b):
    x_a, x_b, settings = live_stream(seed, skew)
    settings = replace(settings, gain_b=gain_b)
    return settings, model.stitch(x_a, x_b, settings)


def release_1_8_correlation(composite, start, count=2048, first=8, last=2039):
    """Peak lag, peak over second and turn of the correlation of release 1.8, on even shifted samples."""
    index = 2 * (start + np.arange(count))
    a = composite.a_i[index] >> 2, composite.a_q[index] >> 2
    b = composite.b_i[index] >> 2, composite.b_q[index] >> 2
    n = np.arange(first, last + 1)
    sums = {}
    for lag in range(PKG["CAL_LAG_MIN"], PKG["CAL_LAG_MAX"] + 1):
        re = int(np.sum(a[0][n] * b[0][n + lag] + a[1][n] * b[1][n + lag]))
        im = int(np.sum(a[1][n] * b[0][n + lag] - a[0][n] * b[1][n + lag]))
        sums[lag] = (re, im)
    estimates = {lag: max(abs(re), abs(im)) + (min(abs(re), abs(im)) >> 1) for lag, (re, im) in sums.items()}
    peak_lag = max(estimates, key=lambda lag: (estimates[lag], -lag))
    second = max(e for lag, e in estimates.items() if abs(lag - peak_lag) > 1)
    return peak_lag, estimates[peak_lag] / max(second, 1), 1 if sums[peak_lag][1] > 0 else -1


@check
def release_1_8_correlation_fails_live():
    passed = 0
    runs = 0
    for name, skew in SKEWS.items():
        ratios = []
        lags = set()
        for seed in CAL_SEEDS:
            for degrees in (TURN_DEGREES, -TURN_DEGREES):
                _, composite = live_composite(seed, skew, gain_at(degrees))
                for start in CAL_STARTS:
                    lag, ratio, turn = release_1_8_correlation(composite, start)
                    runs += 1
                    passed += ratio > 2 and lag == skew and turn == (-1 if degrees > 0 else 1)
                    ratios.append(ratio)
                    lags.add(lag)
        print(f"    B {name}: peak over second {min(ratios):.2f} to {max(ratios):.2f}, peak lags {sorted(lags)}")
    print(f"    release 1.8 correlation: {passed} of {runs} runs right")
    assert passed == 0


@check
def live_stream_calibration():
    wrong = []
    runs = 0
    for name, skew in SKEWS.items():
        ratios = []
        for seed in CAL_SEEDS:
            for degrees in (TURN_DEGREES, -TURN_DEGREES):
                settings, composite = live_composite(seed, skew, gain_at(degrees))
                for start in CAL_STARTS:
                    calibration = model.calibrate(model.take_records(composite, start), settings)
                    runs += 1
                    ratios.append(calibration.peak / calibration.second)
                    turn = -1 if degrees > 0 else 1
                    if not (calibration.success and calibration.peak_lag == skew and calibration.turn == turn
                            and calibration.applied_lag == skew and calibration.delay_b == 8 - skew):
                        wrong.append((name, seed, degrees, start, calibration.success, calibration.peak_lag,
                                      calibration.turn))
        print(f"    B {name}: peak over second {min(ratios):.2f} to {max(ratios):.2f}", flush=True)
    print(f"    {runs - len(wrong)} of {runs} runs find the lag and turn G_B towards the stitch phase")
    assert not wrong, wrong[:4]


@check
def repeated_calibration_converges():
    for degrees in (TURN_DEGREES, -TURN_DEGREES):
        gain = gain_at(degrees)
        phases = [gain_degrees(gain)]
        turns = []
        for run in range(CONVERGE_RUNS):
            settings, composite = live_composite(CAL_SEEDS[0], 0, gain)
            calibration = model.calibrate(model.take_records(composite, 100 + 131 * run), settings)
            assert calibration.success and calibration.peak_lag == 0
            gain = calibration.gain_b
            phases.append(gain_degrees(gain))
            turns.append(calibration.turn)
        settled = phases[-10:]
        print(f"    from {phases[0]:+.1f} deg: {phases[10]:+.1f} after 10 runs, {phases[20]:+.1f} after 20, "
              f"last 10 from {min(settled):+.1f} to {max(settled):+.1f} deg (mean {np.mean(settled):+.1f})")

        # every run turns towards the stitch phase until it is near, then the turns alternate
        far = [turn for phase, turn in zip(phases, turns) if abs(phase) > CONVERGE_LIMIT_DEGREES]
        assert all(turn == (-1 if degrees > 0 else 1) for turn in far), turns
        assert all(abs(phase) < CONVERGE_LIMIT_DEGREES for phase in settled), settled
        assert set(turns[-10:]) == {-1, 1}, turns[-10:]


HALF_SKEW = 2.5
HALF_RUNS = 12


def repeated_delays(seed, apply_peak=False):
    """D_B and the lag applied over repeated runs on a stream with B 2.5 samples late, from D_B 8."""
    x_a, x_b, settings = live_stream(seed, HALF_SKEW)
    delays = [settings.delay_b]
    applied = []
    for run in range(HALF_RUNS):
        composite = model.stitch(x_a, x_b, settings)
        calibration = model.calibrate(model.take_records(composite, 100 + 317 * run), settings)
        assert calibration.success, (seed, run, calibration.peak, calibration.second)
        lag = calibration.peak_lag if apply_peak else calibration.applied_lag
        applied.append(lag)
        settings = replace(settings, delay_b=settings.delay_b - lag, gain_b=calibration.gain_b)
        delays.append(settings.delay_b)
    return delays, applied


@check
def half_sample_delay_holds_the_lag():
    moves = {}
    for seed in CAL_SEEDS:
        delays, applied = repeated_delays(seed)
        print(f"    seed {seed}: applied lags {applied}, D_B {delays[0]} to {delays[-1]}", flush=True)
        assert applied[0] in (2, 3) and not any(applied[1:]), applied

        # the peak lag alone moves the delay back and forth
        delays, peaks = repeated_delays(seed, apply_peak=True)
        moves[seed] = sum(1 for lag in peaks[1:] if lag)
        print(f"    seed {seed}, peak lag applied: {peaks}")
    assert any(moves.values()), "the stability check must reject a refresh by the peak lag"


# Generated cases

CASE_START_STEP = 97


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


@check
def cases_match_model():
    for case in gen_cases.CASES:
        folder = gen_cases.CASES_DIR / case.name
        if not folder.is_dir():
            raise AssertionError(f"{folder} is missing; run model/gen_cases.py")
        meta = read_hex(folder / "meta.hex")
        raw_a = read_hex(folder / "adc_a.hex")
        raw_b = read_hex(folder / "adc_b.hex")
        config = read_hex(folder / "config.hex")
        soft = read_hex(folder / "soft.hex")
        taps = read_hex(folder / "taps.hex")
        assert meta == [len(raw_a), len(config), len(soft), len(taps), meta[4], PKG["EQ_TAPS"]], meta
        assert len(raw_b) == len(raw_a)
        result = model.run(raw_a, raw_b, config, meta[4])
        assert result.symbols.soft == soft, f"{case.name}: soft words differ"
        if taps:
            assert result.symbols.taps == taps, f"{case.name}: taps differ"
        if case.early_symbols:
            early = read_hex(folder / "early.hex")
            assert early == gen_cases.early_run(case, raw_a, raw_b, config, meta[4]), f"{case.name}: early.hex differs"
        if case.calibration:
            # every 97th record start, since the generator has checked them all
            words = gen_cases.calibration_words(case, raw_a, raw_b, config, meta[4], CASE_START_STEP)
            assert read_hex(folder / "calibration.hex") == words, f"{case.name}: calibration.hex differs"
        size = sum(p.stat().st_size for p in folder.iterdir())
        assert size < 1 << 20
        print(f"    {case.name}: {len(raw_a)} samples, {len(soft)} soft words, {size} bytes")


# Soft output hold

HOLD_ON = model.CONTROL_LMS | model.CONTROL_LOOP | model.CONTROL_HOLD
HOLD_OFF = model.CONTROL_LMS | model.CONTROL_LOOP


def steady_words(first, last):
    """One word a cycle, each word its own edge number."""
    return {edge: edge for edge in range(first, last + 1)}


@check
def id_and_control_hold_bit():
    assert model.ID_VALUE == 0xDE30_0400 + PKG["EQ_TAPS"], hex(model.ID_VALUE)
    assert (model.ID_VALUE >> 8) & 0xFF == 4
    parser = model.Parser()
    assert not parser.hold and not parser.hold_on_loss and parser.registers[model.CONTROL] == 0x3
    parser.feed(model.write_packet(model.CONTROL, [0xFFFF_FFFF]))
    assert parser.hold and parser.hold_on_loss
    assert parser.registers[model.CONTROL] == 0xC3, hex(parser.registers[model.CONTROL])
    parser.feed(model.write_packet(model.CONTROL, [HOLD_OFF]))
    assert not parser.hold and not parser.hold_on_loss
    assert model.events_word(1, 2, 3, 300) == 0xFF03_0201


@check
def hold_edges():
    words = steady_words(100, 199)
    result = model.soft_hold(words, writes=[(120, HOLD_ON), (150, HOLD_OFF)], reads=[170])
    offered = [edge for edge, _ in result.offered]
    dropped = [edge for edge, _ in result.dropped]

    # W is the second edge after the closing check word: its word is delivered, the next dropped
    assert 122 in offered and dropped[0] == 123, dropped[:2]

    # a release drops the word at its W and offers the next whole word
    assert dropped[-1] == 152 and 153 in offered, dropped[-1]
    assert sorted(offered + dropped) == list(words), "every word is either offered or dropped, once"
    assert result.reads[170] == 30 == len(dropped)
    print(f"    set at 120, released at 150: dropped edges {dropped[0]} to {dropped[-1]}, count {result.reads[170]}")


@check
def hold_read_timing():
    # the stream starts while held, so the first drop is at edge 50 whatever W is
    words = steady_words(50, 99)
    result = model.soft_hold(words, writes=[(10, HOLD_ON)], reads=[49, 50, 51, 60])

    # a read includes a drop at its closing word's edge, not one at the next
    assert result.reads[49] == 0 and result.reads[50] == 1 and result.reads[51] == 2, result.reads
    assert result.reads[60] == 11, result.reads


@check
def hold_clear_counters():
    words = steady_words(0, 199)

    # clear while held: 0 after the clear's edge W, then counting on
    writes = [(10, HOLD_ON), (50, HOLD_ON | model.CONTROL_CLEAR_COUNTERS), (90, HOLD_OFF)]
    result = model.soft_hold(words, writes=writes, reads=[52, 53, 60, 100])
    assert result.counts[51] == 39 and result.counts[52] == 0, "the word at the clear's edge is not counted"
    assert result.reads[52] == 0 and result.reads[53] == 1 and result.reads[60] == 8, result.reads
    assert result.reads[100] == 40, result.reads[100]
    assert len(result.dropped) == 80

    # set and clear in one packet start the count with the first dropped word
    result = model.soft_hold(words, writes=[(10, HOLD_ON), (20, HOLD_OFF),
                                            (40, HOLD_ON | model.CONTROL_CLEAR_COUNTERS)], reads=[42, 43])
    assert result.counts[42] == 0 and result.counts[43] == 1
    assert result.reads[42] == 0 and result.reads[43] == 1


@check
def hold_count_saturates():
    words = steady_words(0, 599)
    result = model.soft_hold(words, writes=[(0, HOLD_ON), (400, HOLD_OFF)], reads=[300, 500])
    assert result.reads[300] == 255 and result.reads[500] == 255
    assert len(result.dropped) == 400, "words are still dropped at 255"


@check
def hold_core_reset_and_idle_carriers():
    # no word while a carrier is invalid, so nothing is dropped or counted then
    words = {edge: edge for edge in list(range(0, 30)) + list(range(60, 100))}
    result = model.soft_hold(words, writes=[(20, HOLD_ON)], reads=[70])
    assert result.reads[70] == 7 + 11, result.reads[70]

    # a core reset sets the bit and the count to 0, and the stream comes back without a write
    words = {edge: edge for edge in list(range(0, 30)) + list(range(70, 100))}
    result = model.soft_hold(words, writes=[(20, HOLD_ON)], reads=[50, 80], resets=[60])
    assert result.reads[50] == 7 and result.reads[80] == 0, result.reads
    assert [edge for edge, _ in result.offered if edge > 60][0] == 70

    # the hold set by the first packet after a reset, before the carriers are valid
    words = {edge: edge for edge in range(60, 100)}
    result = model.soft_hold(words, writes=[(40, HOLD_ON)], reads=[90], resets=[35])
    assert result.dropped[0] == (60, 60) and result.reads[90] == 31, result.reads


@check
def hold_off_keeps_stream():
    words = steady_words(0, 999)
    result = model.soft_hold(words, writes=[(100, HOLD_OFF), (500, model.CONTROL_CLEAR_COUNTERS | HOLD_OFF)])
    assert result.offered == list(words.items()) and not result.dropped


@check
def hold_on_workload_case():
    soft = read_hex(gen_cases.CASES_DIR / "workload" / "soft.hex")
    words = dict(enumerate(soft))
    result = model.soft_hold(words, writes=[(200, HOLD_ON), (300, HOLD_OFF)], reads=[400])
    offered = [word for _, word in result.offered]
    assert offered == soft[:203] + soft[303:], "the stream resumes on the model's word after the dropped ones"
    assert result.reads[400] == 100


# Hold on carrier loss

LOSS_ON = HOLD_OFF | model.CONTROL_HOLD_ON_LOSS
LOSS_HELD = HOLD_ON | model.CONTROL_HOLD_ON_LOSS


@check
def loss_sets_hold_from_next_edge(soft_hold=model.soft_hold):
    # valid state falls at 50, rises at 80; mark calibrated lets words come again from 120
    words = model.stopped_by_outage(steady_words(0, 199), 50, 80)
    words = {edge: word for edge, word in words.items() if not 82 <= edge < 120}
    result = soft_hold(words, writes=[(10, LOSS_ON), (148, LOSS_ON)], reads=[51, 119, 130],
                             invalid=model.outage_edges(50, 80))
    assert not result.holds[50] and result.holds[51], "the first loss edge is the one after the fall"
    assert (51, 51) in result.offered and 52 not in words, "the word at the first loss edge is taken"
    assert all(result.holds[edge] for edge in range(51, 150)), "the hold stays on after the outage"
    dropped = [edge for edge, _ in result.dropped]
    assert dropped == list(range(120, 151)), dropped
    assert result.reads[51] == 0 and result.reads[119] == 0 and result.reads[130] == 11, result.reads
    assert (151, 151) in result.offered and not result.holds[150]


@check
def loss_bit_written_while_invalid(soft_hold=model.soft_hold):
    invalid = model.outage_edges(20, 100)
    result = soft_hold({}, writes=[(30, LOSS_ON)], invalid=invalid, until=120)
    assert not result.holds[32] and result.controls[32] == model.CONTROL_HOLD_ON_LOSS
    assert result.holds[33] and result.controls[33] == model.CONTROL_HOLD | model.CONTROL_HOLD_ON_LOSS
    assert all(result.holds[edge] for edge in range(33, 120)), "the hold stays on after the carrier is valid"

    # the same write with bit 6 at 1 holds from W
    result = soft_hold({}, writes=[(30, LOSS_HELD)], invalid=invalid)
    assert result.holds[32]


@check
def loss_bit_written_at_the_rise(soft_hold=model.soft_hold):
    # valid state rises at 60, so 60 is the last loss edge
    invalid = model.outage_edges(20, 60)
    result = soft_hold({}, writes=[(57, LOSS_ON)], invalid=invalid, until=80)
    assert not result.holds[59] and result.holds[60], "W + 1 = 60 is a loss edge"
    result = soft_hold({}, writes=[(58, LOSS_ON)], invalid=invalid, until=80)
    assert not result.holds[60] and not result.holds[61] and not result.holds[80], "W + 1 = 61 sets nothing"


@check
def loss_wins_over_a_write(soft_hold=model.soft_hold):
    invalid = model.outage_edges(20, 60)

    # a write that clears bit 7 at a loss edge
    result = soft_hold({}, writes=[(10, LOSS_ON), (28, HOLD_OFF), (50, HOLD_OFF)], invalid=invalid)
    assert result.controls[30] == model.CONTROL_HOLD, hex(result.controls[30])
    assert all(result.holds[edge] for edge in range(30, 52)), "the hold stays until bit 6 is written as 0"
    assert not result.holds[52] and not result.holds[58], "bit 7 is 0, so later edges set nothing"

    # a release at a loss edge, and one while the carrier is invalid
    result = soft_hold({}, writes=[(10, LOSS_HELD), (28, LOSS_ON), (40, LOSS_ON)], invalid=invalid,
                             until=100)
    assert all(result.holds[edge] for edge in range(12, 100)), "the loss wins over every release in the outage"

    # the release at the last loss edge has no effect, the one at the next edge acts
    result = soft_hold({}, writes=[(10, LOSS_HELD), (58, LOSS_ON)], invalid=invalid, until=70)
    assert result.holds[60] and result.holds[61]
    result = soft_hold({}, writes=[(10, LOSS_HELD), (59, LOSS_ON)], invalid=invalid, until=70)
    assert result.holds[60] and not result.holds[61]


@check
def loss_after_core_reset(soft_hold=model.soft_hold):
    invalid = model.outage_edges(20, 200)
    result = soft_hold({}, writes=[(10, LOSS_HELD), (100, LOSS_ON)], resets=[50], invalid=invalid)
    assert result.holds[49] and result.controls[50] == 0 and not result.holds[90], "a loss after the reset sets nothing"
    assert not result.holds[102] and result.holds[103], "until bit 7 is written as 1 again"


@check
def loss_bit_off_as_release_15(soft_hold=model.soft_hold):
    # bit 7 at 0: the outages change nothing beyond the words that they stop, held or not
    words = model.stopped_by_outage(model.stopped_by_outage(steady_words(0, 499), 100, 160), 300, 330)
    invalid = list(model.outage_edges(100, 160)) + list(model.outage_edges(300, 330))
    writes = [(20, HOLD_ON), (60, HOLD_OFF), (90, HOLD_ON), (140, HOLD_ON | model.CONTROL_CLEAR_COUNTERS),
              (250, HOLD_OFF)]
    reads = [101, 102, 150, 170, 300, 400]
    with_outage = soft_hold(words, writes=writes, reads=reads, invalid=invalid)
    without = soft_hold(words, writes=writes, reads=reads)
    assert with_outage.offered == without.offered and with_outage.dropped == without.dropped
    assert with_outage.reads == without.reads and with_outage.holds == without.holds

    # held across the first outage: the count stands while the carrier is invalid, then goes on
    assert with_outage.reads[101] == 49 and with_outage.reads[102] == 49, with_outage.reads
    assert with_outage.reads[150] == 0 and with_outage.reads[170] == 9, with_outage.reads
    assert with_outage.reads[400] == 91 and not with_outage.holds[400], with_outage.reads


LOSS_CHECKS = [loss_sets_hold_from_next_edge, loss_bit_written_while_invalid, loss_bit_written_at_the_rise,
               loss_wins_over_a_write, loss_after_core_reset, loss_bit_off_as_release_15]


def shifted_loss(shift):
    def variant(words, invalid=(), **options):
        return model.soft_hold(words, invalid=[edge + shift for edge in invalid], **options)
    return variant


def bit_7_ignored(words, writes=(), **options):
    writes = [(edge, value & ~model.CONTROL_HOLD_ON_LOSS) for edge, value in writes]
    return model.soft_hold(words, writes=writes, **options)


def bit_7_always_on(words, writes=(), **options):
    writes = [(edge, value | model.CONTROL_HOLD_ON_LOSS) for edge, value in writes]
    return model.soft_hold(words, writes=writes, **options)


def write_wins(words, **options):
    return model.soft_hold(words, loss_wins=False, **options)


def reset_keeps_bit_7(words, writes=(), resets=(), **options):
    # after each reset, write back the last bit 7 written before it
    writes = list(writes)
    for reset in resets:
        before = [value for edge, value in writes if edge + 2 < reset]
        if before and before[-1] & model.CONTROL_HOLD_ON_LOSS:
            writes.append((reset - 1, model.CONTROL_HOLD_ON_LOSS))
    return model.soft_hold(words, writes=writes, resets=resets, **options)


@check
def loss_checks_reject_variants():
    variants = {"loss an edge late": shifted_loss(1), "loss an edge early": shifted_loss(-1),
                "bit 7 ignored": bit_7_ignored, "bit 7 always on": bit_7_always_on,
                "write wins at a loss edge": write_wins,
                "reset keeps bit 7": reset_keeps_bit_7}
    caught = {function.__name__: [] for function in LOSS_CHECKS}
    for name, variant in variants.items():
        failed = []
        for function in LOSS_CHECKS:
            try:
                function(variant)
            except (AssertionError, KeyError):
                failed.append(function.__name__)
                caught[function.__name__].append(name)
        print(f"    {name}: fails {', '.join(failed) or 'nothing'}")
        assert failed, f"no loss check rejects the variant '{name}'"
    for function, names in caught.items():
        assert names, f"{function} rejects no variant"


def main():
    passed = 0
    failed = 0
    for function in checks:
        print(f"{function.__name__} ...", flush=True)
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=3, file=sys.stdout)
        else:
            passed += 1
            print(f"ok   {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
