"""Demodulator reference model"""

import math
import re
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path

import numpy as np

import tables

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "demod_pkg.sv"


def read_package(path=PACKAGE):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        values[name] = int(eval(" ".join(expression.split()), {"__builtins__": {}}, dict(values)))
    return values


PKG = read_package()

COS = np.array([tables.cos_entry(a) for a in range(256)], dtype=np.int64)
SIN = np.array([tables.sin_entry(a) for a in range(256)], dtype=np.int64)


# Fixed-point arithmetic

def rounded_shift(value, shift):
    """Arithmetic shift right, rounded to nearest with ties up."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return low if value < low else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap(value, bits):
    return signed(value, bits)


# Registers

ID = 0x00
CONTROL = 0x01
COARSE_DELAY = 0x02
GAIN_A = 0x03
GAIN_B = 0x04
SHIFT = 0x05
EQ_CONTROL = 0x06
LOOP_CONTROL = 0x07
CAL_CONTROL = 0x08
SHIFT_FRACTION = 0x09
SHAPE_A = 0x10
SHAPE_B = 0x18
EVENTS = 0x24
TAP = 0x40

REVISION = 4
ID_VALUE = 0xDE30 << 16 | REVISION << 8 | PKG["EQ_TAPS"]

CONTROL_LMS = 1 << 0
CONTROL_LOOP = 1 << 1
CONTROL_MARK_CALIBRATED = 1 << 2
CONTROL_START_CALIBRATION = 1 << 3
CONTROL_START_CAPTURE = 1 << 4
CONTROL_CLEAR_COUNTERS = 1 << 5
CONTROL_HOLD = 1 << 6
CONTROL_HOLD_ON_LOSS = 1 << 7
CONTROL_PULSES = 0x3C

RESET_VALUES = {
    CONTROL: 0x0000_0003,
    COARSE_DELAY: 0x0000_0000,
    GAIN_A: 0x0000_0400,
    GAIN_B: 0x0000_0400,
    SHIFT: 0x2492_DB6D,
    SHIFT_FRACTION: 0x0007_0205,
    EQ_CONTROL: 0x0000_1002,
    LOOP_CONTROL: 0x0000_0A06,
    CAL_CONTROL: 0x0000_1000,
}
for _j in range(PKG["SHAPE_TAPS"]):
    RESET_VALUES[SHAPE_A + _j] = 128 if _j == 0 else 0
    RESET_VALUES[SHAPE_B + _j] = 128 if _j == 0 else 0

WRITE_MASKS = {
    CONTROL: 0xFF,
    COARSE_DELAY: 0xFFFF,
    GAIN_A: 0x0FFF_0FFF,
    GAIN_B: 0x0FFF_0FFF,
    SHIFT: 0xFFFF_FFFF,
    SHIFT_FRACTION: 0x00FF_FFFF,
    EQ_CONTROL: 0xFF07,
    LOOP_CONTROL: 0x0F0F,
    CAL_CONTROL: 0xFFFF_FFFF,
}
for _j in range(PKG["SHAPE_TAPS"]):
    WRITE_MASKS[SHAPE_A + _j] = 0x3FF
    WRITE_MASKS[SHAPE_B + _j] = 0x3FF


def shift_step(integer, remainder, denominator):
    """Exact shift step N + R/Q in 1/65536 turn a composite sample; R counts as 0 unless below Q."""
    if remainder >= denominator:
        return Fraction(integer)
    return integer + Fraction(remainder, denominator)


def register_steps(registers):
    shift = registers[SHIFT]
    fraction = registers[SHIFT_FRACTION]
    denominator = (fraction >> 16) & 0xFF
    return (shift_step(shift & 0xFFFF, fraction & 0xFF, denominator),
            shift_step((shift >> 16) & 0xFFFF, (fraction >> 8) & 0xFF, denominator))


@dataclass
class Settings:
    lms_enable: bool
    loop_enable: bool
    delay_a: int
    delay_b: int
    gain_a: tuple
    gain_b: tuple
    step_a: Fraction
    step_b: Fraction
    mu: int
    threshold: int
    kp: int
    ki: int
    min_peak: int
    shape_a: list
    shape_b: list
    calibrated: bool = False
    shift: int = RESET_VALUES[SHIFT]
    shift_fraction: int = RESET_VALUES[SHIFT_FRACTION]

    @classmethod
    def from_registers(cls, registers, calibrated=False):
        taps = PKG["SHAPE_TAPS"]
        control = registers[CONTROL]
        step_a, step_b = register_steps(registers)
        return cls(
            lms_enable=bool(control & CONTROL_LMS),
            loop_enable=bool(control & CONTROL_LOOP),
            delay_a=registers[COARSE_DELAY] & 0xFF,
            delay_b=(registers[COARSE_DELAY] >> 8) & 0xFF,
            gain_a=(signed(registers[GAIN_A], 12), signed(registers[GAIN_A] >> 16, 12)),
            gain_b=(signed(registers[GAIN_B], 12), signed(registers[GAIN_B] >> 16, 12)),
            step_a=step_a,
            step_b=step_b,
            mu=registers[EQ_CONTROL] & 0x7,
            threshold=(registers[EQ_CONTROL] >> 8) & 0xFF,
            kp=registers[LOOP_CONTROL] & 0xF,
            ki=(registers[LOOP_CONTROL] >> 8) & 0xF,
            min_peak=registers[CAL_CONTROL],
            shape_a=[signed(registers[SHAPE_A + j], 10) for j in range(taps)],
            shape_b=[signed(registers[SHAPE_B + j], 10) for j in range(taps)],
            calibrated=calibrated,
            shift=registers[SHIFT],
            shift_fraction=registers[SHIFT_FRACTION],
        )


# Configuration packets

SYNC = 0xA5
OP_WRITE = 0
OP_READ = 1
OP_READ_MEMORY = 2


def header(op, count, address):
    word = SYNC << 24 | op << 22 | ((count - 1) & 3) << 20 | (address & 0xFF) << 12
    check = ~((word >> 24) ^ (word >> 16) ^ (word >> 8)) & 0xFF
    return word | check


def header_ok(word):
    check = ~((word >> 24) ^ (word >> 16) ^ (word >> 8)) & 0xFF
    return (word >> 24 == SYNC and (word >> 8) & 0xF == 0
            and word & 0xFF == check and (word >> 22) & 3 != 3)


def closing_word(words):
    value = 0
    for word in words:
        value ^= word
    return value


def write_packet(address, values):
    if not 1 <= len(values) <= 4:
        raise ValueError("a write packet carries 1 to 4 words")
    words = [header(OP_WRITE, len(values), address)] + [v & 0xFFFF_FFFF for v in values]
    return words + [closing_word(words)]


def read_packet(address, count):
    words = [header(OP_READ, count, address)]
    return words + [closing_word(words)]


def read_memory_packet(memory, first, count):
    words = [header(OP_READ_MEMORY, 1, 0), memory << 28 | first << 16 | (count - 1)]
    return words + [closing_word(words)]


def configuration_words(writes):
    """Pack {address: value} into write packets of up to four consecutive registers, in address order."""
    words = []
    addresses = sorted(writes)
    start = 0
    while start < len(addresses):
        end = start + 1
        while (end < len(addresses) and end - start < 4
               and addresses[end] == addresses[end - 1] + 1):
            end += 1
        words += write_packet(addresses[start], [writes[a] for a in addresses[start:end]])
        start = end
    return words


@dataclass
class Parser:
    registers: dict = field(default_factory=lambda: dict(RESET_VALUES))
    calibrated: bool = False
    discards: int = 0
    check_failures: int = 0

    def feed(self, words):
        position = 0
        while position < len(words):
            word = words[position]
            if not header_ok(word):
                self.discards += 1
                position += 1
                continue
            op = (word >> 22) & 3
            count = ((word >> 20) & 3) + 1
            length = {OP_WRITE: count, OP_READ: 0, OP_READ_MEMORY: 1}[op]
            packet = words[position:position + length + 2]
            position += length + 2
            if len(packet) < length + 2 or closing_word(packet[:-1]) != packet[-1]:
                self.check_failures += 1
                continue
            if op == OP_WRITE:
                self.write((word >> 12) & 0xFF, packet[1:-1])
        return self

    def write(self, address, values):
        for offset, value in enumerate(values):
            target = address + offset
            if target not in WRITE_MASKS:
                continue
            value &= WRITE_MASKS[target]
            if target == CONTROL:
                if value & CONTROL_MARK_CALIBRATED:
                    self.calibrated = True
                value &= ~CONTROL_PULSES
            self.registers[target] = value

    def settings(self):
        return Settings.from_registers(self.registers, self.calibrated)

    @property
    def hold(self):
        return bool(self.registers[CONTROL] & CONTROL_HOLD)

    @property
    def hold_on_loss(self):
        return bool(self.registers[CONTROL] & CONTROL_HOLD_ON_LOSS)


# Capture and FIFO

def unpack_samples(words):
    words = np.asarray(words, dtype=np.int64)
    i = ((words >> 8) & 0xFF) ^ 0x80
    q = (words & 0xFF) ^ 0x80
    return i - 0x80, q - 0x80


def pack_sample(i, q):
    return (int(i) & 0xFF) << 8 | (int(q) & 0xFF)


def fifo_words(raw):
    """ADC words as the write side stores them, odd sample in bits 31:16."""
    return [raw[k + 1] << 16 | raw[k] for k in range(0, len(raw) - 1, 2)]


def fifo_samples(words):
    samples = []
    for word in words:
        samples += [word & 0xFFFF, word >> 16]
    return samples


# Stitcher

def shaped_and_turned(x_i, x_q, shape, gain):
    """Shaping filter, then gain and phase, of one carrier."""
    count = len(x_i)
    h = np.asarray(shape, dtype=np.int64)
    y_i = sat(np.convolve(x_i, h)[:count] >> 7, 10)
    y_q = sat(np.convolve(x_q, h)[:count] >> 7, 10)
    g_re, g_im = gain
    a_i = sat((y_i * g_re - y_q * g_im) >> 10, 10)
    a_q = sat((y_i * g_im + y_q * g_re) >> 10, 10)
    return a_i, a_q


def interpolated_odd(g):
    """Odd samples of the half-band interpolator before they saturate to 10 bits."""
    padded = np.concatenate([np.zeros(3, dtype=np.int64), g])
    g0 = padded[3:]
    g1 = padded[2:-1]
    g2 = padded[1:-2]
    g3 = padded[:-3]
    return (9 * (g2 + g1) - (g3 + g0)) >> 4


def phase_parts(count, step, changes=()):
    """Integer parts P of one carrier's shift phase for composite samples 0 to count - 1.

    changes lists (pair k, step, fraction written) in pair order. The new step
    first advances the even sample 2k from the odd sample before it, and a
    write of SHIFT_FRACTION clears the remainder before that advance.
    """
    segments = [(0, Fraction(step), False)] + [(2 * k, Fraction(s), cleared) for k, s, cleared in changes]
    parts = np.zeros(count, dtype=np.int64)
    last = Fraction(0)
    for index, (begin, step, cleared) in enumerate(segments):
        end = segments[index + 1][0] if index + 1 < len(segments) else count
        end = min(end, count)
        if begin >= end:
            continue
        base = Fraction(0) if begin == 0 else (math.floor(last) if cleared else last) + step
        base %= 65536

        # integer arithmetic over the common denominator
        denominator = math.lcm(base.denominator, step.denominator)
        m = np.arange(end - begin, dtype=np.int64)
        numerator = (base.numerator * (denominator // base.denominator)
                     + m * (step.numerator * (denominator // step.denominator)))
        parts[begin:end] = (numerator // denominator) & 0xFFFF
        last = base + (end - begin - 1) * step
    return parts


def _carrier(x_i, x_q, shape, gain, step, changes=()):
    count = len(x_i)
    a_i, a_q = shaped_and_turned(x_i, x_q, shape, gain)

    # 2x interpolation
    u_i = np.zeros(2 * count, dtype=np.int64)
    u_q = np.zeros(2 * count, dtype=np.int64)
    for g, u in ((a_i, u_i), (a_q, u_q)):
        u[0::2] = np.concatenate([np.zeros(2, dtype=np.int64), g])[:count]
        u[1::2] = sat(interpolated_odd(g), 10)

    # shift to the common baseband, phi[m] = m * S exactly until a write
    address = phase_parts(2 * count, step, changes) >> 8
    c = COS[address]
    s = SIN[address]
    v_i = sat((u_i * c - u_q * s) >> 9, 10)
    v_q = sat((u_i * s + u_q * c) >> 9, 10)
    return v_i, v_q


@dataclass
class Composite:
    s_i: np.ndarray
    s_q: np.ndarray
    a_i: np.ndarray
    a_q: np.ndarray
    b_i: np.ndarray
    b_q: np.ndarray
    first_valid: int
    delayed_a: tuple
    delayed_b: tuple


def shift_changes(settings, shift_writes):
    """Steps of both carriers after each write of SHIFT or SHIFT_FRACTION.

    shift_writes lists (pair k, address, value) with k counted like n, for
    writes that take effect at pair k.
    """
    registers = {SHIFT: settings.shift, SHIFT_FRACTION: settings.shift_fraction}
    changes = {}
    for pair, address, value in sorted(shift_writes, key=lambda write: write[0]):
        if address not in registers:
            raise ValueError(f"register 0x{address:02x} is not a shift register")
        registers[address] = value & WRITE_MASKS[address]
        cleared = changes.get(pair, (None, None, False))[2] or address == SHIFT_FRACTION
        changes[pair] = (*register_steps(registers), cleared)
    return ([(pair, step_a, cleared) for pair, (step_a, _, cleared) in sorted(changes.items())],
            [(pair, step_b, cleared) for pair, (_, step_b, cleared) in sorted(changes.items())])


def stitch(x_a, x_b, settings, shift_writes=()):
    """x_a, x_b are (I, Q) carrier streams from each carrier's first FIFO sample.

    shift_writes lists writes of SHIFT and SHIFT_FRACTION during the stream
    as (pair k, address, value); every other setting holds for the whole stream.
    """
    delay = max(settings.delay_a, settings.delay_b)
    skip_a = delay - settings.delay_a
    skip_b = delay - settings.delay_b
    count = min(len(x_a[0]) - skip_a, len(x_b[0]) - skip_b)
    if count <= PKG["STITCH_SETTLE"]:
        raise ValueError("carrier streams too short")

    # coarse delays, n = 0 where both delayed carriers are valid
    a = [np.asarray(p[skip_a:skip_a + count], dtype=np.int64) for p in x_a]
    b = [np.asarray(p[skip_b:skip_b + count], dtype=np.int64) for p in x_b]

    changes_a, changes_b = shift_changes(settings, shift_writes)
    a_i, a_q = _carrier(a[0], a[1], settings.shape_a, settings.gain_a, settings.step_a, changes_a)
    b_i, b_q = _carrier(b[0], b[1], settings.shape_b, settings.gain_b, settings.step_b, changes_b)
    return Composite(sat(a_i + b_i, 10), sat(a_q + b_q, 10), a_i, a_q, b_i, b_q,
                     2 * PKG["STITCH_SETTLE"], tuple(a), tuple(b))


# Slicer and demapper

def decide(y):
    return min(7, max(-7, 2 * (y >> 8) + 1))


def soft_values(y):
    magnitude = abs(y)
    l0 = sat(y >> 5, 6)
    l1 = sat((512 - magnitude) >> 5, 5)
    l2 = sat((256 - abs(magnitude - 512)) >> 5, 5)
    return (l0 & 0x3F) | (l1 & 0x1F) << 6 | (l2 & 0x1F) << 11


def soft_word(y_i, y_q):
    return soft_values(y_i) | soft_values(y_q) << 16


def capture_word(y_i, y_q, e_i, e_q):
    return (((y_q >> 4) & 0xFF) << 24 | ((y_i >> 4) & 0xFF) << 16
            | (sat(e_q, 8) & 0xFF) << 8 | (sat(e_i, 8) & 0xFF))


def sign(value, threshold):
    if value > threshold:
        return 1
    if value < -threshold:
        return -1
    return 0


# Equalizer, delayed LMS and carrier loop

@dataclass
class SymbolResult:
    first_symbol: int
    soft: list
    y: list
    error: list
    theta: list
    taps: list
    integrator: int
    phase: int
    tap_history: list


def reset_taps(taps):
    w_re = [0] * taps
    w_im = [0] * taps
    w_re[taps // 2] = 16384
    return w_re, w_im


def run_symbols(composite, settings, taps=None, pairing_shift=0, lms_latency=None,
                loop_latency=None, history_every=0):
    """Run the equalizer, carrier loop and slicer over every symbol of the composite.

    pairing_shift moves the sample that each error is paired with by that many line
    positions; it is 0 in the design and exists to show that a wrong offset fails.
    """
    taps = taps or PKG["EQ_TAPS"]
    lms_latency = lms_latency or PKG["LMS_LATENCY"]
    loop_latency = loop_latency or PKG["LOOP_LATENCY"]
    s_i = composite.s_i.tolist()
    s_q = composite.s_q.tolist()
    length = len(s_i)
    first = composite.first_valid
    stream_ok = settings.calibrated

    w_re, w_im = reset_taps(taps)
    theta = 0
    integrator = 0
    frequency = {}
    updates = {}
    result = SymbolResult(None, [], [], [], [], [], 0, 0, [])

    symbols = length // 2
    for t in range(symbols):
        # apply the update that reaches the multipliers at this symbol
        pending = updates.pop(t - lms_latency, None)
        if pending is not None:
            delta_re, delta_im = pending
            for k in range(taps):
                w_re[k] = sat(w_re[k] + delta_re[k], 16)
                w_im[k] = sat(w_im[k] + delta_im[k], 16)

        oldest = 2 * t + 2 - taps
        valid = oldest >= first and 2 * t + 1 < length
        ok = valid and stream_ok
        step = 0

        if valid:
            if result.first_symbol is None:
                result.first_symbol = t

            # equalizer
            acc_re = 0
            acc_im = 0
            for k in range(taps):
                x_re = s_i[2 * t + 1 - k]
                x_im = s_q[2 * t + 1 - k]
                c_re = w_re[k] >> 4
                c_im = w_im[k] >> 4
                acc_re += c_re * x_re - c_im * x_im
                acc_im += c_re * x_im + c_im * x_re
            z_re = sat(acc_re >> PKG["EQ_SHIFT"], 12)
            z_im = sat(acc_im >> PKG["EQ_SHIFT"], 12)

            # derotator
            address = (theta >> 8) & 0xFF
            cosine = int(COS[address])
            sine = int(SIN[address])
            y_re = sat((z_re * cosine + z_im * sine) >> 9, 12)
            y_im = sat((z_im * cosine - z_re * sine) >> 9, 12)

            # slicer
            d_re = decide(y_re)
            d_im = decide(y_im)
            e_re = sat(y_re - 128 * d_re, 9)
            e_im = sat(y_im - 128 * d_im, 9)
            if ok:
                result.soft.append(soft_word(y_re, y_im))
                result.y.append((y_re, y_im))
                result.error.append((e_re, e_im))
                result.theta.append(theta)

            # phase detector and PI filter
            if ok and settings.loop_enable:
                detector = y_im * d_re - y_re * d_im
                step = (integrator + rounded_shift(detector, settings.kp)) & 0xFFFF
                integrator = sat(integrator + rounded_shift(detector, settings.ki), 16)

            # error back into the equalizer domain, then the tap update
            if ok and settings.lms_enable:
                b_re = sat((e_re * cosine - e_im * sine) >> 9, 10)
                b_im = sat((e_re * sine + e_im * cosine) >> 9, 10)
                q_re = sign(b_re, settings.threshold)
                q_im = sign(b_im, settings.threshold)
                delta_re = [0] * taps
                delta_im = [0] * taps
                if q_re or q_im:
                    for k in range(taps):
                        index = 2 * t + 1 - k - pairing_shift
                        if 0 <= index < length:
                            x_re = s_i[index]
                            x_im = s_q[index]
                        else:
                            x_re = x_im = 0
                        u_re = -(q_re * x_re + q_im * x_im)
                        u_im = -(q_im * x_re - q_re * x_im)
                        delta_re[k] = u_re >> settings.mu
                        delta_im[k] = u_im >> settings.mu
                    updates[t] = (delta_re, delta_im)

        # NCO
        frequency[t] = step
        theta = (theta + frequency.pop(t - (loop_latency - 1), 0)) & 0xFFFF
        if history_every and t % history_every == 0:
            result.tap_history.append((t, list(w_re), list(w_im)))

    # the stream continues with zeros, so every pending update still lands
    for t in sorted(updates):
        delta_re, delta_im = updates[t]
        for k in range(taps):
            w_re[k] = sat(w_re[k] + delta_re[k], 16)
            w_im[k] = sat(w_im[k] + delta_im[k], 16)

    result.taps = [(w_im[k] & 0xFFFF) << 16 | (w_re[k] & 0xFFFF) for k in range(taps)]
    result.integrator = integrator
    result.phase = theta
    return result


def tap_values(words):
    return np.array([complex(signed(w, 16), signed(w >> 16, 16)) for w in words]) / 16384


# Soft output hold

COUNT_LIMIT = 255


def events_word(ignored=0, lost=0, check_failures=0, dropped=0):
    fields = (ignored, lost, check_failures, dropped)
    return sum(min(value, COUNT_LIMIT) << 8 * place for place, value in enumerate(fields))


@dataclass
class HoldResult:
    offered: list
    dropped: list
    counts: dict
    reads: dict
    holds: dict
    controls: dict


def soft_hold(words, writes=(), reads=(), resets=(), invalid=(), until=None, loss_wins=True):
    """Soft words offered and dropped under CONTROL bits 6 and 7, one core_clk edge at a time.

    words maps each edge at which the demapper's word would be taken to that word;
    an edge without a word is one at which the demapper made none. writes lists
    (edge, value) for each CONTROL write, by the edge that takes its closing check
    word, and reads the same edge of each EVENTS read. A write acts at edge W,
    the second edge after its closing check word. At an edge in resets the
    core reset sets both bits and the count to 0. invalid holds every edge E at
    which either carrier's valid state was 0 in the cycle that ends at E, so
    that E is a loss edge while bit 7 is 1. The edges run at least up to until.
    loss_wins=False lets a write at a loss edge win instead, for the checks.
    """
    changes = {edge + 2: value for edge, value in writes}
    invalid = set(invalid)
    edges = list(words) + list(changes) + [edge + 1 for edge in reads] + list(resets) + list(invalid)
    if until is not None:
        edges.append(until)
    result = HoldResult([], [], {}, {}, {}, {})
    if not edges:
        return result
    hold = False
    on_loss = False
    count = 0
    for edge in range(min(edges) - 1, max(edges) + 1):
        word = words.get(edge)

        # the word at this edge goes by the bit as it stood before the edge
        dropping = word is not None and hold
        if dropping:
            result.dropped.append((edge, word))
        elif word is not None:
            result.offered.append((edge, word))

        # then the edge updates the bits and the count
        value = changes.get(edge)
        loss = on_loss and edge in invalid
        if edge in resets:
            hold = False
            on_loss = False
            count = 0
        else:
            if value is not None and value & CONTROL_CLEAR_COUNTERS:
                count = 0
            elif dropping:
                count = min(count + 1, COUNT_LIMIT)
            if value is not None:
                hold = bool(value & CONTROL_HOLD)
                on_loss = bool(value & CONTROL_HOLD_ON_LOSS)

            # a loss wins over a release written at the same edge
            if loss and (loss_wins or value is None):
                hold = True
        result.counts[edge] = count
        result.holds[edge] = hold
        result.controls[edge] = CONTROL_HOLD * hold | CONTROL_HOLD_ON_LOSS * on_loss

    # a read samples the count at the edge after its closing check word
    for edge in reads:
        result.reads[edge] = result.counts[edge]
    return result


def outage_edges(fall, rise):
    """Loss edges of an outage whose valid state falls at edge fall and rises at edge rise."""
    return range(fall + 1, rise + 1)


def stopped_by_outage(words, fall, rise):
    """The words that still come when a carrier is invalid from edge fall to edge rise.

    The word made at fall is taken at fall + 1; no word is made at the edges
    that follow while the valid state is 0, so none is taken up to rise + 1.
    """
    return {edge: word for edge, word in words.items() if not fall + 2 <= edge <= rise + 1}


# Calibrator

RECORD = 1024
LAG_SUM = (8, 1015)
PHASE_SUM = (16, 1007)


@dataclass
class Records:
    delay_a: tuple
    delay_b: tuple
    shift_a: tuple
    shift_b: tuple


def take_records(composite, start):
    """Delay and shift records of both carriers, the shift record starting at pair start.

    The delay record takes x_d[k + CAL_LEAD] in the cycle in which the shift
    record takes the pair v[2k], v[2k + 1].
    """
    first = start + PKG["CAL_LEAD"]
    if start < PKG["STITCH_SETTLE"] or first < 0:
        raise ValueError(f"pair {start} is before the first valid composite pair")
    if first + RECORD > len(composite.delayed_a[0]) or 2 * start + RECORD > len(composite.a_i):
        raise ValueError(f"records from pair {start} run past the stream")
    n = first + np.arange(RECORD)
    m = 2 * start + np.arange(RECORD)
    return Records(
        tuple(p[n] for p in composite.delayed_a),
        tuple(p[n] for p in composite.delayed_b),
        (composite.a_i[m] >> 2, composite.a_q[m] >> 2),
        (composite.b_i[m] >> 2, composite.b_q[m] >> 2),
    )


def record_words(i, q):
    """Two consecutive samples a word, the earlier in bits 15:0."""
    return [pack_sample(i[n + 1], q[n + 1]) << 16 | pack_sample(i[n], q[n]) for n in range(0, len(i), 2)]


def sample_memory(records):
    """Words of sample memories 0 to 7: each carrier's delay record in two macros, then its shift record."""
    macros = []
    for record in (records.delay_a, records.shift_a, records.delay_b, records.shift_b):
        words = record_words(*record)
        macros += [words[:256], words[256:]]
    return macros


def magnitude_estimate(re, im):
    big = max(abs(re), abs(im))
    small = min(abs(re), abs(im))
    return big + (small >> 1)


def turned(i, q, phase):
    address = (np.asarray(phase, dtype=np.int64) & 0xFFFF) >> 8
    c = COS[address]
    s = SIN[address]
    return (i * c - q * s) >> 9, (i * s + q * c) >> 9


def product_sum(x, y, shift, first, last):
    """sum x[n] * conj(y[n + shift]) for n = first..last, wrapped to 32 bits."""
    n = np.arange(first, last + 1)
    re = int(np.sum(x[0][n] * y[0][n + shift] + x[1][n] * y[1][n + shift]))
    im = int(np.sum(x[1][n] * y[0][n + shift] - x[0][n] * y[1][n + shift]))
    return wrap(re, 32), wrap(im, 32)


def integer_part(step):
    return math.floor(step) & 0xFFFF


def lag_sums(delay_a, delay_b, step_a, step_b):
    """C(L) for every lag, carrier A's delay record turned to carrier B's frequency."""
    a = tuple(np.asarray(p, dtype=np.int64) for p in delay_a)
    b = tuple(np.asarray(p, dtype=np.int64) for p in delay_b)
    theta = 2 * np.arange(len(a[0]), dtype=np.int64) * (integer_part(step_a) - integer_part(step_b))
    r = turned(a[0], a[1], theta)
    return {lag: product_sum(r, b, lag, *LAG_SUM)
            for lag in range(PKG["CAL_LAG_MIN"], PKG["CAL_LAG_MAX"] + 1)}


def phase_sum(shift_a, shift_b, lag, step_b):
    """E over even and odd samples, with carrier B as it will be once its delay has moved by lag."""
    a = tuple(np.asarray(p, dtype=np.int64) for p in shift_a)
    b = tuple(np.asarray(p, dtype=np.int64) for p in shift_b)
    w = turned(a[0], a[1], 2 * lag * integer_part(step_b))
    return product_sum(w, b, 2 * lag, *PHASE_SUM)


def turn_gain(gain, turn):
    """G_B turned by 1/64 rad in three shears, positive when turn is 1."""
    g_re, g_im = gain
    sign = 1 if turn > 0 else -1
    g_re = sat(g_re - sign * ((g_im + 64) >> 7), 12)
    g_im = sat(g_im + sign * ((g_re + 32) >> 6), 12)
    g_re = sat(g_re - sign * ((g_im + 64) >> 7), 12)
    return g_re, g_im


RECORD_REGISTERS = ({COARSE_DELAY, GAIN_A, GAIN_B, SHIFT, SHIFT_FRACTION}
                    | {SHAPE_A + j for j in range(PKG["SHAPE_TAPS"])}
                    | {SHAPE_B + j for j in range(PKG["SHAPE_TAPS"])})


def record_abort(start, invalid=(), writes=()):
    """First cycle that aborts records starting at cycle start, or None.

    Cycles are counted like the shift record's pairs. invalid holds the cycles
    in which the composite is invalid, writes the (cycle, address) of each
    write by the cycle in which it acts.
    """
    window = range(start, start + RECORD)
    hits = [cycle for cycle in invalid if cycle in window]
    hits += [cycle for cycle, address in writes if cycle in window and address in RECORD_REGISTERS]
    return min(hits) if hits else None


@dataclass
class Calibration:
    success: bool
    aborted: bool
    peak_lag: int
    applied_lag: int
    peak: int
    second: int
    correlation: dict
    phase: tuple
    turn: int
    delay_a: int
    delay_b: int
    gain_b: tuple
    lost: int = 0

    @property
    def calibrated(self):
        return self.success

    def result_register(self):
        return (self.peak & 0xFFFF_FF00) | (self.peak_lag & 0xFF)


def calibrate(records, settings, written=None):
    """Lag search, phase sum and refresh of one run.

    settings are the registers during the records. written maps COARSE_DELAY
    and GAIN_B to a value written after the records, up to and including the
    refresh edge, and CAL_CONTROL to one written before the lag search ends.
    """
    written = written or {}
    correlation = lag_sums(records.delay_a, records.delay_b, settings.step_a, settings.step_b)
    estimates = {lag: magnitude_estimate(*c) for lag, c in correlation.items()}

    # the first lag wins a tie
    peak_lag = max(estimates, key=lambda lag: (estimates[lag], -lag))
    peak = estimates[peak_lag]
    others = [e for lag, e in estimates.items() if abs(lag - peak_lag) > 2]
    second = max(others) if others else 0
    min_peak = written.get(CAL_CONTROL, settings.min_peak)
    success = peak > 2 * second and peak >= min_peak

    # move the delay only for a peak clearly above lag 0
    zero = estimates[0]
    applied_lag = peak_lag if peak >= zero + (zero >> 2) else 0

    phase = phase_sum(records.shift_a, records.shift_b, applied_lag, settings.step_b)
    turn = 1 if phase[1] > 0 else -1

    delay_a, delay_b = settings.delay_a, settings.delay_b
    gain_b = settings.gain_b
    if success:
        delay_b = min(252, max(0, delay_b - applied_lag))
        gain_b = turn_gain(gain_b, turn)

    # a configuration write after the records wins over the refresh
    lost = 0
    if COARSE_DELAY in written:
        delay_a = written[COARSE_DELAY] & 0xFF
        delay_b = (written[COARSE_DELAY] >> 8) & 0xFF
        lost += success
    if GAIN_B in written:
        gain_b = (signed(written[GAIN_B], 12), signed(written[GAIN_B] >> 16, 12))
        lost += success
    return Calibration(success, False, peak_lag, applied_lag, peak, second, correlation, phase, turn,
                       delay_a, delay_b, gain_b, lost)


def calibration_run(composite, settings, start, invalid=(), writes=(), written=None):
    """A run whose records start at cycle start, aborted by a gap or a write during them."""
    if record_abort(start, invalid, writes) is not None:
        return Calibration(False, True, None, None, None, None, {}, None, None,
                           settings.delay_a, settings.delay_b, settings.gain_b)
    return calibrate(take_records(composite, start), settings, written)


# Whole block

@dataclass
class Run:
    settings: Settings
    composite: Composite
    symbols: SymbolResult


def run(raw_a, raw_b, config_words, lead_in, **options):
    """From raw ADC samples and configuration words to soft words and final taps."""
    settings = Parser().feed(list(config_words)).settings()
    x_a = unpack_samples(raw_a[lead_in:])
    x_b = unpack_samples(raw_b[lead_in:])
    composite = stitch(x_a, x_b, settings)
    return Run(settings, composite, run_symbols(composite, settings, **options))


# Shaping pair

COMPOSITE_RATE = 2.8e9
INTERPOLATOR = np.array([0, -1, 0, 9, 16, 9, 0, -1]) / 16
INTERPOLATOR_DELAY = 4


DEFAULT_STEPS = register_steps(RESET_VALUES)


def carrier_offset(step):
    """Carrier centre in the composite, as a fraction of the composite rate, from the exact step."""
    step = Fraction(step) % 65536
    if step >= 32768:
        step -= 65536
    return float(step / 65536)


def path_delay(taps=None):
    """Composite samples from a carrier sample to the composite, for a linear-phase shaping filter."""
    taps = taps or PKG["SHAPE_TAPS"]
    return INTERPOLATOR_DELAY + (taps - 1)


def _carrier_terms(frequency, offset, taps, delay):
    """Composite response of one carrier per shaping coefficient, at composite frequencies."""
    relative = frequency - offset
    interpolator = np.exp(-2j * np.pi * np.outer(relative, np.arange(len(INTERPOLATOR)))) @ INTERPOLATOR / 2
    shaping = np.exp(-4j * np.pi * np.outer(relative, np.arange(taps))) / 128
    alignment = np.exp(-2j * np.pi * offset * delay)
    return shaping * (interpolator * alignment)[:, None]


def stitch_response(shape_a, shape_b, step_a, step_b, frequency):
    """Composite response of a flat channel, with the carriers aligned in phase as the generator does."""
    taps = len(shape_a)
    delay = path_delay(taps)
    terms_a = _carrier_terms(frequency, carrier_offset(step_a), taps, delay)
    terms_b = _carrier_terms(frequency, carrier_offset(step_b), taps, delay)
    response = terms_a @ np.asarray(shape_a, float) + terms_b @ np.asarray(shape_b, float)
    return response * np.exp(2j * np.pi * frequency * delay)


def overlap_band(step_a=DEFAULT_STEPS[0], step_b=DEFAULT_STEPS[1]):
    """Composite frequencies that both carriers cover, as fractions of the composite rate."""
    half_carrier = 0.25
    return carrier_offset(step_b) - half_carrier, carrier_offset(step_a) + half_carrier


def shaping_pair(dc_gain=128, step_a=DEFAULT_STEPS[0], step_b=DEFAULT_STEPS[1], band=0.3, overlap_weight=10.0):
    """Least-squares band-edge pair whose carrier responses sum to a flat composite.

    The coefficients are real, so each carrier's response is even about its own
    centre, and the pair is flat only over |f| < band (composite rate) with the
    overlap weighted most.
    """
    taps = PKG["SHAPE_TAPS"]
    delay = path_delay(taps)
    frequency = np.linspace(-band, band, 401)
    low, high = overlap_band(step_a, step_b)
    weight = np.where((frequency >= low) & (frequency <= high), overlap_weight, 1.0)
    matrix = np.hstack([
        _carrier_terms(frequency, carrier_offset(step_a), taps, delay),
        _carrier_terms(frequency, carrier_offset(step_b), taps, delay),
    ]) * np.exp(2j * np.pi * frequency * delay)[:, None]
    target = np.ones(len(frequency), complex)
    rows = np.vstack([matrix.real, matrix.imag]) * np.concatenate([weight, weight])[:, None]
    values = np.concatenate([target.real, target.imag]) * np.concatenate([weight, weight])

    # hold each filter's DC gain with a heavy row
    for carrier in range(2):
        row = np.zeros(2 * taps)
        row[carrier * taps:(carrier + 1) * taps] = 100.0 / 128
        rows = np.vstack([rows, row])
        values = np.append(values, 100.0)
    solution = np.linalg.lstsq(rows, values, rcond=None)[0] * dc_gain / 128
    coefficients = np.round(solution).astype(int)
    return coefficients[:taps].tolist(), coefficients[taps:].tolist()
