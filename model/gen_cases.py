#!/usr/bin/env python3
"""Testbench case generator"""

import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import demod_model as model

CASES_DIR = model.ROOT / "tests" / "cases"

# Raw samples that the FIFO restart drops after the ADC reset at the
# testbench's clock phases, found by simulation: only 14 matched.
LEAD_IN = 14
TAIL = 64
AA_TAPS = 63

# Place the 64-QAM level unit at 12 ADC steps, so that the outer level and
# the pulse's overshoot stay inside 8 bits. Carrier gains of 4/3 and the
# equalizer's gain of eight then put the level unit at 128, the slicer's.
ORDER = 64
SHAPE_GAIN = 128
ADC_LEVEL = 12.0
CARRIER_GAIN = 1365

# Register settings. The defaults suit a clean 64-QAM stream; the
# known-channel case pulls in a 1 MHz offset through a strong echo, which
# needs a faster loop and step, and keeps to the inner 16 points so that
# decision-directed acquisition has an open eye.
MU = 2
THRESHOLD = 16
KP = 6
KI = 10


@dataclass
class Case:
    name: str
    symbols: int
    seed: int
    channel: list = field(default_factory=lambda: [1.0])
    offset_hz: float = 0.0
    noise: float = 0.4
    rolloff: float = 0.25
    span: int = 3
    level: float = ADC_LEVEL
    shape_gain: int = SHAPE_GAIN
    check_taps: bool = True
    order: int = ORDER
    gain: int = CARRIER_GAIN
    mu: int = MU
    kp: int = KP
    ki: int = KI
    saturate: bool = False
    early_symbols: int = 0
    registers: dict = field(default_factory=dict)
    gain_b_turns: int = 0
    skew_b: float = 0
    calibration: bool = False


def gain_word(gain):
    return (gain[1] & 0xFFF) << 16 | (gain[0] & 0xFFF)


def turned_gain(turns, gain):
    """GAIN_B as that many calibrator turns of 1/64 rad leave it, negative turns for negative counts."""
    for _ in range(abs(turns)):
        gain = model.turn_gain(gain, 1 if turns > 0 else -1)
    return gain


CASES = [
    Case("workload", symbols=3000, seed=1),
    Case("known_channel", symbols=6000, seed=2,
         channel=[1.0, 0.3 - 0.2j, -0.12 + 0.1j, 0.05j], offset_hz=1.0e6, order=16,
         mu=3, kp=3, ki=6, early_symbols=1500),
    # Shaping at four times the DC gain and carrier gains just under 2.0 clip the
    # gain stage, so that the interpolator's odd samples saturate both ways.
    Case("saturation", symbols=2000, seed=3, shape_gain=4 * SHAPE_GAIN, gain=2047,
         saturate=True),
    # GAIN_B starts six turns below the stitch phase, so that a run anywhere in
    # the stream turns it up. Nearer the stitch phase some records turn it down.
    Case("live_calibration", symbols=24000, seed=4, rolloff=0.1, gain_b_turns=-6, calibration=True),
]

# odd interpolator samples that must clip each way, per carrier and component
MIN_CLIPPED = 20


def raised_cosine(rolloff, span):
    """Raised-cosine pulse at two samples per symbol, over +-span symbols."""
    t = np.arange(-2 * span, 2 * span + 1) / 2
    pulse = np.sinc(t) * np.cos(np.pi * rolloff * t)
    denominator = 1 - (2 * rolloff * t) ** 2
    edge = np.isclose(denominator, 0)
    pulse[~edge] /= denominator[~edge]
    pulse[edge] = np.pi / 4 * np.sinc(1 / (2 * rolloff))
    return pulse


def anti_alias(taps=AA_TAPS):
    """Half-band low-pass at the composite rate, as the ADC front end of one carrier."""
    t = np.arange(taps) - (taps - 1) / 2
    return 0.5 * np.sinc(0.5 * t) * np.kaiser(taps, 7)


def qam(rng, count, order):
    """Points of the 64-QAM grid; order 16 keeps to the inner levels +-1 and +-3."""
    side = int(round(np.sqrt(order)))
    levels = 2 * rng.integers(0, side, size=(2, count)) - (side - 1)
    return levels[0] + 1j * levels[1]


def composite_signal(case, rng, samples):
    """Composite at two samples per symbol, in ADC units, with symbols up to the tail."""
    active = samples - TAIL
    symbols = np.zeros(samples, complex)
    symbols[:active] = qam(rng, active, case.order)
    upsampled = np.zeros(2 * samples, complex)
    upsampled[0::2] = symbols
    pulse = raised_cosine(case.rolloff, case.span)
    signal = np.convolve(upsampled, pulse)[:2 * samples]
    signal = np.convolve(signal, np.asarray(case.channel, complex))[:2 * samples]
    m = np.arange(2 * samples)
    signal *= np.exp(2j * np.pi * case.offset_hz / model.COMPOSITE_RATE * m)
    return signal * case.level, symbols


def carrier_samples(signal, offset, lead_in, rng, noise, active, half_late=False):
    """Raw ADC words of one carrier: shift its band to 0 Hz, filter, decimate, add noise, quantize.

    offset is the carrier centre as a fraction of the composite rate. The mixing
    phase is referred to composite sample 2 * lead_in - path_delay, so that both
    carriers line up in phase at the sum with unit gains. half_late delays the
    carrier by half a sample, one composite sample before the decimation.
    """
    m = np.arange(len(signal))
    reference = 2 * lead_in - model.path_delay()
    mixed = signal * np.exp(-2j * np.pi * offset * (m - reference))
    taps = anti_alias()
    filtered = np.convolve(mixed, taps)[(len(taps) - 1) // 2:][:len(signal)]
    if half_late:
        filtered = np.concatenate([[0], filtered[:-1]])
    carrier = filtered[0::2]
    count = len(carrier)
    carrier[:active] += noise * (rng.standard_normal(active) + 1j * rng.standard_normal(active))
    i = np.clip(np.floor(carrier.real + 0.5), -128, 127).astype(int)
    q = np.clip(np.floor(carrier.imag + 0.5), -128, 127).astype(int)
    tail = slice(active + 8, count)
    i[tail] = 0
    q[tail] = 0
    return [model.pack_sample(i[n], q[n]) for n in range(count)]


def configuration(case):
    shape_a, shape_b = model.shaping_pair(dc_gain=case.shape_gain)
    writes = {
        model.EQ_CONTROL: THRESHOLD << 8 | case.mu,
        model.LOOP_CONTROL: case.ki << 8 | case.kp,
        model.GAIN_A: case.gain & 0xFFF,
        model.GAIN_B: gain_word(turned_gain(case.gain_b_turns, (case.gain, 0))),
    }
    for j in range(model.PKG["SHAPE_TAPS"]):
        writes[model.SHAPE_A + j] = shape_a[j] & 0x3FF
        writes[model.SHAPE_B + j] = shape_b[j] & 0x3FF
    writes.update(case.registers)
    words = model.configuration_words(writes)

    # mark the stitch calibrated last, with both loops enabled
    control = model.CONTROL_LMS | model.CONTROL_LOOP | model.CONTROL_MARK_CALIBRATED
    return words + model.write_packet(model.CONTROL, [control])


def skewed(raw, samples):
    """The raw stream that many samples late, or early when negative."""
    if samples > 0:
        return [0] * samples + raw[:-samples]
    if samples < 0:
        return raw[-samples:] + [0] * -samples
    return raw


def build(case, lead_in=LEAD_IN, offsets=None):
    """Raw samples of both carriers, configuration words and the symbols sent.

    The carriers sit at the offsets given (fractions of the composite rate),
    or at those of the configured shift steps. Carrier B is skew_b samples late,
    in steps of half a sample.
    """
    rng = np.random.default_rng(case.seed)
    samples = lead_in + case.symbols + TAIL
    signal, symbols = composite_signal(case, rng, samples)
    active = samples - TAIL
    config = configuration(case)
    if offsets is None:
        settings = model.Parser().feed(config).settings()
        offsets = (model.carrier_offset(settings.step_a), model.carrier_offset(settings.step_b))
    raw_a = carrier_samples(signal, offsets[0], lead_in, rng, case.noise, active)
    whole = math.floor(case.skew_b)
    if 2 * (case.skew_b - whole) not in (0, 1):
        raise ValueError(f"{case.name}: skew {case.skew_b} is not a whole number of half samples")
    raw_b = carrier_samples(signal, offsets[1], lead_in, rng, case.noise, active, case.skew_b != whole)
    return raw_a, skewed(raw_b, whole), config, symbols


def check_clipping(case, raw_a, raw_b, config, lead_in):
    """Count the odd interpolator samples above 511 and below -512 in each carrier."""
    settings = model.Parser().feed(config).settings()
    limit = (1 << 9) - 1
    for name, raw, shape, gain in (("A", raw_a, settings.shape_a, settings.gain_a),
                                   ("B", raw_b, settings.shape_b, settings.gain_b)):
        x_i, x_q = model.unpack_samples(raw[lead_in:])
        for part, g in zip(("I", "Q"), model.shaped_and_turned(x_i, x_q, shape, gain)):
            odd = model.interpolated_odd(g)
            high = int(np.sum(odd > limit))
            low = int(np.sum(odd < -limit - 1))
            print(f"gen_cases: {case.name}: carrier {name} {part}: {high} odd samples clip high, {low} low")
            if min(high, low) < MIN_CLIPPED:
                raise RuntimeError(f"{case.name}: carrier {name} {part} clips fewer than {MIN_CLIPPED} "
                                   "odd samples one way")


def early_run(case, raw_a, raw_b, config, lead_in):
    """The case cut to its first early_symbols samples and zeros, as words of early.hex.

    The words are the raw samples played, the leading soft words that match the
    whole case, and the tap words once the zeros have filled the equalizer.
    """
    played = lead_in + case.early_symbols
    zeros = [0] * (len(raw_a) - played)
    result = model.run(raw_a[:played] + zeros, raw_b[:played] + zeros, config, lead_in)
    longer = model.run(raw_a[:played] + zeros + [0] * 256, raw_b[:played] + zeros + [0] * 256, config, lead_in)
    if longer.symbols.taps != result.symbols.taps:
        raise RuntimeError(f"{case.name}: early taps still move in the zeros")
    whole = model.run(raw_a, raw_b, config, lead_in)
    matching = 0
    while matching < len(result.symbols.soft) and result.symbols.soft[matching] == whole.symbols.soft[matching]:
        matching += 1
    if result.symbols.taps == whole.symbols.taps:
        raise RuntimeError(f"{case.name}: early taps equal the final taps")
    return [played, matching] + result.symbols.taps


def calibration_outcomes(case, raw_a, raw_b, config, lead_in, step=1):
    """Calibration outcome for every step-th record start from the first valid composite to the zero tail.

    Returns the first and last start (pair index n) and the outcomes by start.
    """
    settings = model.Parser().feed(config).settings()
    composite = model.stitch(model.unpack_samples(raw_a[lead_in:]), model.unpack_samples(raw_b[lead_in:]),
                             settings)
    first = model.PKG["STITCH_SETTLE"] + model.PKG["CAL_SETTLE"]
    last = case.symbols - model.RECORD - max(model.PKG["CAL_LEAD"], 0) - 2 * TAIL
    outcomes = {}
    for start in range(first, last + 1, step):
        calibration = model.calibrate(model.take_records(composite, start), settings)
        outcomes[start] = calibration
    return first, last, outcomes


def calibration_words(case, raw_a, raw_b, config, lead_in, step=1):
    """Words of calibration.hex, once every step-th record start has given the same refresh."""
    first, last, outcomes = calibration_outcomes(case, raw_a, raw_b, config, lead_in, step)
    refreshes = {}
    for start, calibration in outcomes.items():
        refreshes.setdefault((calibration.success, calibration.peak_lag, calibration.applied_lag, calibration.turn,
                              calibration.delay_a, calibration.delay_b, calibration.gain_b), []).append(start)
    ratios = [c.peak / c.second for c in outcomes.values()]
    for (success, lag, applied, turn, _, _, gain_b), starts in refreshes.items():
        print(f"gen_cases: {case.name}: {len(starts)} record starts: success {success}, peak lag {lag}, "
              f"applied lag {applied}, turn {turn:+d}, G_B {gain_b}")
    print(f"gen_cases: {case.name}: peak over second {min(ratios):.2f} to {max(ratios):.2f}")
    if len(refreshes) != 1:
        raise RuntimeError(f"{case.name}: record starts {first} to {last} do not all refresh alike")
    (success, lag, applied, turn, delay_a, delay_b, gain_b), _ = refreshes.popitem()
    if not success or lag != 0 or applied != 0:
        raise RuntimeError(f"{case.name}: the run fails or finds lag {lag}")
    settings = model.Parser().feed(config).settings()
    offset = lead_in + max(settings.delay_a, settings.delay_b)
    return [offset + first, offset + last, lag & 0xFF, delay_a | delay_b << 8, gain_word(gain_b)]


def hex_lines(values, digits):
    return "".join(f"{v & ((1 << 4 * digits) - 1):0{digits}x}\n" for v in values)


def write_case(case, lead_in=LEAD_IN, directory=CASES_DIR):
    raw_a, raw_b, config, _ = build(case, lead_in)
    if case.saturate:
        check_clipping(case, raw_a, raw_b, config, lead_in)
    result = model.run(raw_a, raw_b, config, lead_in)

    # extend the zero tail to show that the taps have settled
    longer = model.run(raw_a + [0] * 256, raw_b + [0] * 256, config, lead_in)
    if longer.symbols.taps != result.symbols.taps:
        raise RuntimeError(f"{case.name}: taps still move in the zero tail")

    taps = result.symbols.taps if case.check_taps else []
    folder = Path(directory) / case.name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "adc_a.hex").write_text(hex_lines(raw_a, 4))
    (folder / "adc_b.hex").write_text(hex_lines(raw_b, 4))
    (folder / "config.hex").write_text(hex_lines(config, 8))
    (folder / "soft.hex").write_text(hex_lines(result.symbols.soft, 8))
    (folder / "taps.hex").write_text(hex_lines(taps, 8))
    if case.early_symbols:
        (folder / "early.hex").write_text(hex_lines(early_run(case, raw_a, raw_b, config, lead_in), 8))
    if case.calibration:
        (folder / "calibration.hex").write_text(hex_lines(calibration_words(case, raw_a, raw_b, config, lead_in), 8))
    meta = [len(raw_a), len(config), len(result.symbols.soft), len(taps), lead_in,
            model.PKG["EQ_TAPS"]]
    (folder / "meta.hex").write_text(hex_lines(meta, 8))
    size = sum(p.stat().st_size for p in folder.iterdir())
    print(f"gen_cases: {case.name}: {len(raw_a)} samples, {len(result.symbols.soft)} symbols, "
          f"{len(taps)} taps, {size} bytes")
    if size > 1 << 20:
        raise RuntimeError(f"{case.name}: {size} bytes, above 1 MB")
    return result


def main(argv):
    parser = argparse.ArgumentParser(description="Write the testbench cases under tests/cases/.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--lead-in", type=int, default=LEAD_IN,
                        help="raw samples dropped by the FIFO restart before x[0]")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    arguments = parser.parse_args(argv)
    if arguments.lead_in % 2:
        parser.error("the lead-in is a whole number of FIFO words, so it must be even")
    chosen = [c for c in CASES if not arguments.names or c.name in arguments.names]
    unknown = set(arguments.names) - {c.name for c in chosen}
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")
    for case in chosen:
        write_case(case, arguments.lead_in, arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
