"""Bit-accurate model of the lane front end: acquisition, derotator and burst timing."""

import math
from dataclasses import dataclass

from sequences import PREAMBLE_HALF, PREAMBLE_X, PREAMBLE_Y, TRAINING_SYMBOLS

# sample indices count cycles from slot_start at the lane pins
SEARCH_FIRST = 2 * (PREAMBLE_HALF - 1)
SEARCH_LAST = SEARCH_FIRST + 64
HALF_SPAN = 2 * PREAMBLE_HALF
STREAM_LEAD = 8
STREAM_TAIL = 8
TRAINING_OFFSET = HALF_SPAN + 2
PAYLOAD_OFFSET = TRAINING_OFFSET + 2 * TRAINING_SYMBOLS

# delay-line tap of the data path and the port-to-port latencies
TAP_DEPTH = 36
FRONT_LATENCY = TAP_DEPTH + 6
DECISION_LATENCY = SEARCH_LAST + 7
WRITEBACK_DELAY = 12

# a found burst is late when a metric from SEARCH_LAST + 1 to its best position + GUARD_END exceeds
# LATE_NUMERATOR / LATE_DENOMINATOR times the best, compared on integers as in the RTL
LATE_NUMERATOR = 3
LATE_DENOMINATOR = 2
GUARD_END = HALF_SPAN - 2
# a best at position SEARCH_LAST - 1 or SEARCH_LAST must repeat HALF_SPAN positions later with at least
# REPEAT_NUMERATOR / REPEAT_DENOMINATOR of its repeat metric, which sums |re| + |im| + max(|re|, |im|) of the
# four correlations and so varies with their phase by 12% at most, where |re| + |im| varies by 41%
REPEAT_NUMERATOR = 5
REPEAT_DENOMINATOR = 8

PHASE_BITS = 20
PHASE_START = 1 << (PHASE_BITS - 9)
ANGLE_BITS = 14
OPERAND_BITS = 9
CORDIC_ANGLES = (2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5, 3, 1)

COS_TABLE = tuple(int(math.floor(127 * math.cos(2 * math.pi * j / 256) + 0.5)) for j in range(65))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


@dataclass
class Settings:
    mu_train: int = 6
    mu_track: int = 9
    cr_gain: int = 4
    threshold: int = 0x0180
    refine_frequency: int = 1
    use_stored_state: int = 1

    @classmethod
    def from_bytes(cls, word):
        byte = [(word >> (8 * k)) & 0xFF for k in range(8)]
        return cls(mu_train=byte[0] & 15, mu_track=byte[0] >> 4, cr_gain=byte[1] & 15,
                   threshold=byte[2] | (byte[3] << 8), refine_frequency=byte[4] & 1,
                   use_stored_state=(byte[4] >> 1) & 1)

    def to_bytes(self):
        return (self.mu_train | (self.mu_track << 4) | (self.cr_gain << 8) | (self.threshold << 16)
                | (self.refine_frequency << 32) | (self.use_stored_state << 33))


@dataclass
class State:
    frequency: int = 0
    timing: int = 0
    swap: int = 0
    direct: int = 0
    cross: int = 0
    valid: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(frequency=wrap(word, 16), timing=(word >> 16) & 0x7F, swap=(word >> 24) & 1,
                   direct=(word >> 32) & 0xFFFF, cross=(word >> 48) & 0xFFFF, valid=(word >> 127) & 1)

    def to_word(self):
        return ((self.frequency & 0xFFFF) | (self.timing << 16) | (self.swap << 24)
                | (min(self.direct, 0xFFFF) << 32) | (min(self.cross, 0xFFFF) << 48) | (self.valid << 127))


def sum_difference(sample):
    """Fold one complex sample into the (I+Q, I-Q) pair that the delay line keeps."""
    real, imag = sample
    return real + imag, real - imag


def correlate(folded, position, sequence):
    """Correlation of 32 on-time samples ending at position against one preamble half."""
    real = 0
    imag = 0
    for m, (bit_i, bit_q) in enumerate(sequence):
        total, difference = folded[position - 2 * (PREAMBLE_HALF - 1 - m)]
        sign = 1 - 2 * bit_i
        if bit_i == bit_q:
            real += sign * total
            imag -= sign * difference
        else:
            real += sign * difference
            imag += sign * total
    return real, imag


def magnitude(value):
    return abs(value[0]) + abs(value[1])


def repeat_magnitude(value):
    """|re| + |im| + max(|re|, |im|), from 2 to 2.24 times the correlation's modulus at any phase."""
    return abs(value[0]) + abs(value[1]) + max(abs(value[0]), abs(value[1]))


def correlations(folded_x, folded_y, position):
    """The four correlations xx, xy, yx, yy (received polarization, sequence)."""
    return (correlate(folded_x, position, PREAMBLE_X), correlate(folded_x, position, PREAMBLE_Y),
            correlate(folded_y, position, PREAMBLE_X), correlate(folded_y, position, PREAMBLE_Y))


def cordic_angle(x, y):
    """Angle of (x, y) in units of 2^-14 turn, twelve vectoring steps after a half-turn fold."""
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 1 << (ANGLE_BITS - 1)
    for step, table in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, angle = x + (y >> step), y - (x >> step), angle + table
        else:
            x, y, angle = x - (y >> step), y + (x >> step), angle - table
    return wrap(angle, ANGLE_BITS)


def sine_cosine(index):
    quadrant = index >> 6
    rest = index & 63
    near = COS_TABLE[rest]
    far = COS_TABLE[64 - rest]
    if quadrant == 0:
        return near, far
    if quadrant == 1:
        return -far, near
    if quadrant == 2:
        return -near, -far
    return far, -near


def derotate(sample, phase):
    """Multiply by exp(-j phase) with the 8-bit table, output at twice the input scale."""
    cosine, sine = sine_cosine(phase >> (PHASE_BITS - 8))
    real, imag = sample
    out_real = (real * cosine + imag * sine + 32) >> 6
    out_imag = (imag * cosine - real * sine + 32) >> 6
    assert -128 <= out_real <= 127 and -128 <= out_imag <= 127
    return out_real, out_imag


@dataclass
class Acquisition:
    found: int
    position: int
    timing: int
    swap: int
    metric: int
    direct: int
    cross: int
    shift: int
    frequency: int
    stored_used: int
    guard: int = 0
    repeat: int = 0
    repeat_best: int = 0
    late: int = 0
    late_position: int = -1


def rising(metric, best):
    return LATE_DENOMINATOR * metric > LATE_NUMERATOR * best


def repeated(metric, best):
    return REPEAT_DENOMINATOR * metric >= REPEAT_NUMERATOR * best


def acquire(samples_x, samples_y, settings, state):
    """Peak search, polarization and frequency estimate over one slot's samples."""
    folded_x = [sum_difference(s) for s in samples_x]
    folded_y = [sum_difference(s) for s in samples_y]

    metrics = {}
    for position in range(SEARCH_FIRST, SEARCH_LAST + HALF_SPAN + 1):
        values = correlations(folded_x, folded_y, position)
        direct = magnitude(values[0]) + magnitude(values[3])
        cross = magnitude(values[1]) + magnitude(values[2])
        metrics[position] = (direct + cross, direct, cross, values)

    # peak search with the tie and window-end rules
    best, best_position = metrics[SEARCH_FIRST][0], SEARCH_FIRST
    for position in range(SEARCH_FIRST + 1, SEARCH_LAST + 1):
        metric = metrics[position][0]
        replace = metric > best
        if position >= SEARCH_LAST - 1 and best_position <= SEARCH_FIRST + 1 and best >= settings.threshold:
            replace = False
        if replace:
            best, best_position = metric, position
    _, direct, cross, first = metrics[best_position]
    second = metrics[best_position + HALF_SPAN][3]

    # a burst that starts after the window keeps rising past it
    guard = [metrics[position][0] for position in range(SEARCH_LAST + 1, best_position + GUARD_END + 1)]
    late_position = next((SEARCH_LAST + 1 + n for n, metric in enumerate(guard) if rising(metric, best)), -1)

    # a burst found at 62 or 63 whose rising level carries the best to its repeat at 125 or 126 is late as well
    early_found = max(metrics[SEARCH_FIRST][0], metrics[SEARCH_FIRST + 1][0]) >= settings.threshold
    if early_found and best_position >= SEARCH_LAST - 1:
        late_position = SEARCH_LAST + 1

    # a best at 125 or 126 without its repeat 64 positions later was the second half of a burst at d = 0 or 1;
    # the repeat metric keeps a burst at d = 63 or 64 whose phase turns between the halves from looking weaker
    repeat_best = sum(repeat_magnitude(value) for value in first)
    repeat = sum(repeat_magnitude(value) for value in second)
    if late_position < 0 and best_position >= SEARCH_LAST - 1 and not repeated(repeat, repeat_best):
        late_position = best_position + HALF_SPAN

    # stored state keeps the timing within one sample and the polarization order
    use_stored = settings.use_stored_state and state.valid
    timing = best_position - SEARCH_FIRST
    if use_stored and state.timing <= 64 and abs(state.timing - timing) <= 1:
        timing = state.timing
    swap = state.swap if use_stored else int(cross > direct)

    # frequency from the two preamble halves
    shift = max(0, best.bit_length() - (OPERAND_BITS - 1))
    real = 0
    imag = 0
    for one, two in zip(first, second):
        one_real, one_imag = (saturate(v >> shift, OPERAND_BITS) for v in one)
        two_real, two_imag = (saturate(v >> shift, OPERAND_BITS) for v in two)
        real += two_real * one_real + two_imag * one_imag
        imag += two_imag * one_real - two_real * one_imag
    turn = cordic_angle(real, imag)
    residual = wrap(turn - state.frequency, ANGLE_BITS)
    frequency = wrap(state.frequency + residual, 16) if settings.refine_frequency else state.frequency

    return Acquisition(found=int(best >= settings.threshold), position=best_position, timing=timing,
                       swap=swap, metric=best, direct=direct, cross=cross, shift=shift,
                       frequency=frequency, stored_used=int(bool(use_stored)), guard=max(guard, default=0),
                       repeat=repeat, repeat_best=repeat_best, late=int(late_position >= 0), late_position=late_position)


@dataclass
class StreamSample:
    index: int
    phase: int
    kind: int
    first: int
    last: int
    xi: int
    xq: int
    yi: int
    yq: int


def stream(samples_x, samples_y, acquisition, payload, stop=None):
    """Derotated samples with their tags, from the last four preamble symbols to the end of the
    payload, or to the sample index stop, and then a tail of STREAM_TAIL samples of kind 0."""
    peak = acquisition.timing + SEARCH_FIRST
    begin = peak + HALF_SPAN - STREAM_LEAD + 2
    end = peak + PAYLOAD_OFFSET + 2 * payload
    if stop is not None:
        if stop < begin:
            return []
        end = min(end, stop + 1)
    phase = PHASE_START
    out = []
    for index in range(begin, end + STREAM_TAIL):
        offset = index - peak
        if acquisition.swap:
            pol_x, pol_y = samples_y[index], samples_x[index]
        else:
            pol_x, pol_y = samples_x[index], samples_y[index]
        xi, xq = derotate(pol_x, phase)
        yi, yq = derotate(pol_y, phase)
        symbol = offset - (offset & 1)
        if index >= end or offset < TRAINING_OFFSET:
            kind = 0
        elif offset < PAYLOAD_OFFSET:
            kind = 1
        else:
            kind = 2
        first = int(index < end and symbol in (TRAINING_OFFSET, PAYLOAD_OFFSET))
        last = int(index < end and stop is None and symbol == PAYLOAD_OFFSET + 2 * payload - 2)
        out.append(StreamSample(index, offset & 1, kind, first, last, xi, xq, yi, yq))
        phase = (phase + acquisition.frequency) & ((1 << PHASE_BITS) - 1)
    return out


def samples_needed(payload):
    """Sample count after slot_start that one slot can use."""
    return SEARCH_LAST + PAYLOAD_OFFSET + 2 * payload + STREAM_TAIL
