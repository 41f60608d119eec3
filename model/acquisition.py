#!/usr/bin/env python3
"""Carrier acquisition check"""

import argparse
import os
import sys
import time
from dataclasses import replace

# Keep the linear algebra library to one thread. The model's small solves
# gain nothing from more, and the machine is shared.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

import demod_model as model
import gen_cases as cases

ROLLOFF = 0.1
SPAN = 8
RANGE_SYMBOLS = 8000
CAPTURE_SYMBOLS = 1024
CAPTURE_SKIP = 64
LOOP_SYMBOLS = 3000
LMS_SYMBOLS = 10000
JUDGED_SYMBOLS = 3000
LOCK_SER = 0.01
STEPS = 16
RANGE_STEP_DEGREES = 2
PROCEDURE_STEP_DEGREES = 5

# Software judges lock from a capture: its error power must fall below this
# share of the largest search trial's, which sits near 45 degrees off lock.
LOCK_SHARE = 0.4

CONTROL_LOOP = model.CONTROL_LOOP
CONTROL_BOTH = model.CONTROL_LMS | model.CONTROL_LOOP


def stream(symbols, phase_degrees, seed):
    """Raw ADC words of both carriers for a plain 64-QAM stream at a given carrier phase."""
    case = cases.Case("acquisition", symbols=symbols, seed=seed, rolloff=ROLLOFF, span=SPAN)
    rng = np.random.default_rng(seed)
    samples = cases.LEAD_IN + symbols + cases.TAIL
    signal, transmitted = cases.composite_signal(case, rng, samples)
    signal = signal * np.exp(1j * np.radians(phase_degrees))
    active = samples - cases.TAIL
    reset = model.Parser().settings()
    raw_a = cases.carrier_samples(signal, reset.shift_a, cases.LEAD_IN, rng, case.noise, active)
    raw_b = cases.carrier_samples(signal, reset.shift_b, cases.LEAD_IN, rng, case.noise, active)
    return raw_a, raw_b, transmitted[:active]


def gain_word(turn_degrees):
    turn = np.radians(turn_degrees)
    re = int(round(cases.CARRIER_GAIN * np.cos(turn)))
    im = int(round(cases.CARRIER_GAIN * np.sin(turn)))
    return (im & 0xFFF) << 16 | (re & 0xFFF)


def configuration(turn_degrees, control):
    """Shaping pair and turned gains, then CONTROL with the stitch marked calibrated.

    EQ_CONTROL and LOOP_CONTROL keep their reset values.
    """
    shape_a, shape_b = model.shaping_pair(dc_gain=cases.SHAPE_GAIN)
    gain = gain_word(turn_degrees)
    writes = {model.GAIN_A: gain, model.GAIN_B: gain}
    for j in range(model.PKG["SHAPE_TAPS"]):
        writes[model.SHAPE_A + j] = shape_a[j] & 0x3FF
        writes[model.SHAPE_B + j] = shape_b[j] & 0x3FF
    words = model.configuration_words(writes)
    return words + model.write_packet(model.CONTROL, [control | model.CONTROL_MARK_CALIBRATED])


def error_power(errors):
    """Mean of e_i^2 + e_q^2 over captured errors, each held to 8 bits as the symbol capture stores it."""
    e = np.array([(model.sat(i, 8), model.sat(q, 8)) for i, q in errors], dtype=float)
    return float(np.mean(e[:, 0] ** 2 + e[:, 1] ** 2))


def symbol_error_rate(y, transmitted):
    """Decision errors over the last judged symbols, at the best lag and quarter turn."""
    decisions = np.array([model.decide(i) + 1j * model.decide(q) for i, q in y])
    best = 1.0
    for lag in range(0, 40):
        end = min(len(decisions), len(transmitted) - lag)
        index = np.arange(end - JUDGED_SYMBOLS, end)
        for turn in (1, 1j, -1, -1j):
            best = min(best, float(np.mean(decisions[index] != transmitted[index + lag] * turn)))
    return best


class LmsFrom:
    """Settings whose LMS enable turns on after a given number of valid symbols.

    run_symbols reads loop_enable once for each valid symbol before it reads
    lms_enable, so counting those reads gives the symbol index.
    """

    def __init__(self, settings, first_symbol):
        self.__dict__.update(vars(settings))
        self.first_symbol = first_symbol
        self.symbols = 0

    @property
    def loop_enable(self):
        self.symbols += 1
        return True

    @property
    def lms_enable(self):
        return self.symbols > self.first_symbol


def run(raw_a, raw_b, words):
    return model.run(raw_a, raw_b, words, cases.LEAD_IN).symbols


def fixed_run(phase_degrees, control, seed):
    raw_a, raw_b, transmitted = stream(RANGE_SYMBOLS, phase_degrees, seed)
    symbols = run(raw_a, raw_b, configuration(0, control))
    return symbol_error_rate(symbols.y, transmitted)


def bring_up(phase_degrees, steps, seed):
    """Gain search with both loops off, then the loop alone, then LMS as well."""

    # take one capture for each turn of both gains
    trials = []
    for k in range(steps):
        turn = 90 * k / steps
        raw_a, raw_b, _ = stream(CAPTURE_SKIP + CAPTURE_SYMBOLS + 100, phase_degrees, seed + k)
        symbols = run(raw_a, raw_b, configuration(turn, 0))
        trials.append((error_power(symbols.error[CAPTURE_SKIP:CAPTURE_SKIP + CAPTURE_SYMBOLS]), turn))
    best_power, best_turn = min(trials)
    worst_power = max(power for power, _ in trials)

    # enable the loop at the best turn, then LMS after LOOP_SYMBOLS
    raw_a, raw_b, transmitted = stream(LOOP_SYMBOLS + LMS_SYMBOLS, phase_degrees, seed + steps)
    settings = model.Parser().feed(configuration(best_turn, CONTROL_LOOP)).settings()
    composite = model.stitch(model.unpack_samples(raw_a[cases.LEAD_IN:]),
                             model.unpack_samples(raw_b[cases.LEAD_IN:]), settings)
    scheduled = LmsFrom(settings, LOOP_SYMBOLS)
    symbols = model.run_symbols(composite, scheduled)
    if scheduled.symbols != len(symbols.soft):
        raise RuntimeError(f"LMS schedule counted {scheduled.symbols} symbols, the run made "
                           f"{len(symbols.soft)}")

    # judge lock as software does, then by the transmitted symbols
    loop_power = error_power(symbols.error[LOOP_SYMBOLS - CAPTURE_SYMBOLS:LOOP_SYMBOLS])
    residual = (phase_degrees + best_turn + 45) % 90 - 45
    return {
        "turn": best_turn,
        "residual": residual,
        "best": best_power,
        "worst": worst_power,
        "loop": loop_power,
        "capture_lock": loop_power < LOCK_SHARE * worst_power,
        "ser": symbol_error_rate(symbols.y, transmitted),
    }


def known_channel_variants():
    """The known_channel case with its own settings, the reset loop settings and the whole grid."""
    case = next(c for c in cases.CASES if c.name == "known_channel")
    reset = model.Parser().settings()
    variants = [
        ("its own settings", case),
        ("reset EQ_CONTROL and LOOP_CONTROL", replace(case, mu=reset.mu, kp=reset.kp, ki=reset.ki)),
        ("all 64 points", replace(case, order=64)),
    ]
    for name, variant in variants:
        raw_a, raw_b, config, transmitted = cases.build(variant)
        symbols = run(raw_a, raw_b, config)
        ser = symbol_error_rate(symbols.y, transmitted[:cases.LEAD_IN + variant.symbols])
        print(f"acquisition: known_channel, {name}: SER {ser:.4f} {'lock' if ser < LOCK_SER else 'no lock'}",
              flush=True)


def range_sweep(name, control):
    print(f"acquisition: {name}, start phases every {RANGE_STEP_DEGREES} degrees", flush=True)
    locked = []
    for phase in range(0, 360, RANGE_STEP_DEGREES):
        ser = fixed_run(phase, control, 10_000 + phase)
        offset = (phase + 45) % 90 - 45
        print(f"acquisition: {name}: phase {phase:3d} ({offset:+3d} from a quarter turn) "
              f"SER {ser:.4f} {'lock' if ser < LOCK_SER else 'no lock'}", flush=True)
        locked.append((offset, ser < LOCK_SER))
    return locked


def summarize(name, locked):
    count = sum(ok for _, ok in locked)
    bound = None
    for limit in range(0, 46, RANGE_STEP_DEGREES):
        if not all(ok for offset, ok in locked if abs(offset) <= limit):
            break
        bound = limit
    within = "no phase" if bound is None else f"every phase within {bound} degrees"
    print(f"acquisition: {name}: lock from {count} of {len(locked)} start phases, "
          f"{within} of a quarter turn")


def main(argv):
    parser = argparse.ArgumentParser(description="Check carrier acquisition and the bring-up on the model.")
    parser.add_argument("--steps", type=int, default=STEPS,
                        help="gain turns tried over a quarter turn (1 tries none)")
    parser.add_argument("--no-ranges", action="store_true", help="skip the fixed-setting sweeps")
    arguments = parser.parse_args(argv)
    started = time.time()

    # acquisition at the reset settings and with the loop alone
    if not arguments.no_ranges:
        both = range_sweep("LMS and loop on", CONTROL_BOTH)
        alone = range_sweep("loop alone", CONTROL_LOOP)
        summarize("LMS and loop on", both)
        summarize("loop alone", alone)
        known_channel_variants()

    # the bring-up from every start phase
    print(f"acquisition: bring-up with {arguments.steps} gain turns, start phases every "
          f"{PROCEDURE_STEP_DEGREES} degrees", flush=True)
    off_lock = []
    misjudged = []
    accepted = []
    sers = []
    for phase in range(0, 360, PROCEDURE_STEP_DEGREES):
        result = bring_up(phase, arguments.steps, 20_000 + 100 * phase)
        locked = result["ser"] < LOCK_SER
        sers.append(result["ser"])
        print(f"acquisition: bring-up: phase {phase:3d} turn {result['turn']:5.2f} residual "
              f"{result['residual']:+5.2f} trials {result['best']:6.0f} to {result['worst']:6.0f} "
              f"loop capture {result['loop']:6.0f} "
              f"({'lock' if result['capture_lock'] else 'off lock'}) SER {result['ser']:.4f} "
              f"{'lock' if locked else 'NO LOCK'}", flush=True)
        if not locked:
            off_lock.append(phase)
            if result["capture_lock"]:
                accepted.append(phase)
        elif not result["capture_lock"]:
            misjudged.append(phase)

    elapsed = time.time() - started
    print(f"acquisition: bring-up SER over {JUDGED_SYMBOLS} symbols: mean {np.mean(sers):.5f}, "
          f"worst {max(sers):.4f}")
    print(f"acquisition: {elapsed:.0f} s")
    if off_lock:
        print(f"acquisition: FAILED: the bring-up did not reach lock from start phases "
              f"{', '.join(map(str, off_lock))}")
    if accepted:
        print(f"acquisition: FAILED: the lock capture read lock at start phases "
              f"{', '.join(map(str, accepted))}, which did not lock")
    if misjudged:
        print(f"acquisition: FAILED: the lock capture read off lock at start phases "
              f"{', '.join(map(str, misjudged))}, which did lock")
    if off_lock or misjudged:
        return 1
    print(f"acquisition: the bring-up reached lock from all {len(sers)} start phases")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
