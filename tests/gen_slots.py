"""Writes tests/cases/lane_slots.hex, the bursts of the lane bench tb/extra/bmrx_lane_slots_tb.sv."""

import argparse
import cmath
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import channel  # noqa: E402
import gen_cases  # noqa: E402
import lane as lane_model  # noqa: E402
import sequences  # noqa: E402

# word addresses in the file, and the bench's memory
ENTRY_BASE = 0x10
ENTRY_WORDS = 16
SAMPLE_BASE = 0x400
NOISE_SAMPLES = 512
SLOT_WORDS = 65536

# the bench's slot timing, as the model plays it
SLOT_AT = 16
SEED_DELAY = 3
BENCH_EQ_TAPS = gen_cases.BENCH_EQ_TAPS

# kinds of burst, which the bench reads from the entry
SLOT_PAIR = 1
REPEAT = 2
EDGE = 3
RISING = 4
HOLD = 5
SECOND_HALF = 6
NEAR = 7

# outcomes in the entry
OUTCOME_CODES = {"received": 0, "late preamble": 1, "missed preamble": 2}


def steps_to_snr(noise_steps):
    """SNR in dB of the channel model that gives noise_steps per component at the channel's amplitude."""
    if noise_steps == 0:
        return 200.0
    return -20.0 * math.log10(noise_steps / channel.AMPLITUDE)


# name, kind, payload, d, leaf, frequency (turn per sample), noise (steps per component), level of the
# first preamble half, level of the second preamble half and after, symbol delay (samples)
SLOT_BURSTS = [
    ("early_a", SLOT_PAIR, 5, 34, 0, 0.0, 0.0, 1.0, 1.0, 0.0),
    ("early_b", SLOT_PAIR, 5, 10, 0, 0.0, 0.0, 1.0, 1.0, 0.0),
    ("cut_a", SLOT_PAIR, 5, 20, 0, 0.0, 0.0, 1.0, 1.0, 0.0),
    ("full_b", SLOT_PAIR, 40, 10, 0, 2e-3, 0.3, 1.0, 1.0, 0.0),
]

REPEAT_FREQUENCY = -1.465e-3
REPEAT_NOISE = 0.3
REPEAT_PAYLOAD = 27
REPEAT_LEAF = 14

# d, rise, symbol delay, trials
REPEAT_SET = [
    (0, 1.75, 0.0, 3),
    (0, 1.5, 0.0, 2),
    (0, 2.0, 0.0, 2),
    (0, 3.0, 0.0, 2),
    (1, 1.5, 0.0, 1),
    (1, 1.75, 0.0, 1),
    (1, 2.0, 0.0, 1),
    (1, 3.0, 0.0, 1),
    (0, 1.0, -0.5, 2),
]
EDGE_SET = [63, 64]

# the rising case of model/arrivals.py at d = 0 and 1: d, trials
RISING_FIRST = 0.35
RISING_AFTER = 2.3
RISING_SET = [(0, 2), (1, 2)]

# bursts at d = 0 whose repeat at position 125 is above every metric before it: rise, symbol delay, trials
HOLD_SET = [(1.75, 0.5, 2), (2.0, 0.5, 2)]

# The bursts below are placed after the nibbles of those above, with a table of their own, and each
# comes from a generator of its own, so the entries and samples above keep their addresses and values.
LATER_ENTRY_COUNT = 3
LATER_TABLE = 4

# the third slot of the clock runs, clean as the slot pairs: name, payload, d, leaf
CLOCK_BURSTS = [("clock_c", 8, 12, 0)]

# bursts at d = 0 whose first preamble half stays below the threshold while its repeat at position
# 125 or 126 reaches it: name, payload, level of the first preamble half and after it (steps per
# component), frequency (turn per sample), polarization rotation, its cross-path phase and the carrier
# phase (rad)
SECOND_HALF_BURSTS = [
    ("input_a", 18, 1.7, 1.7, -1.58e-3, 0.87, 4.79, 0.47),
    ("input_b", 20, 2.0, 12.0, 0.64e-3, 0.15, 1.48, 6.09),
]
SECOND_HALF_NOISE = 0.3
SECOND_HALF_LEAF = 21

# constant-level bursts on the channel of input_a with carrier phases of their own: d, level (steps per
# component), draws. At d = 0 and 1 a draw is kept when its metric at position 62 + d lies from
# NEAR_LOW to NEAR_HIGH times the threshold. A draw that the model receives with a wrong payload, at
# the bench's taps or at six, is passed over, because the bench judges a received payload as sent.
NEAR_PAYLOAD = 18
NEAR_LEVELS = (1.4, 1.6, 1.8, 2.0)
NEAR_SET = ([(d, level, 3) for d in (0, 1) for level in NEAR_LEVELS]
            + [(d, level, 1) for d in (63, 64) for level in NEAR_LEVELS])
NEAR_LOW = 0.7
NEAR_HIGH = 1.1
NEAR_TRIES = 20
WIDE_EQ_TAPS = 6

# Bursts of a third table, after the later table's nibbles, built without the channel model: every symbol
# at a constant level on the even samples from d on, each odd sample the mean of its two neighbours (the
# one ahead of the first symbol half of it), both polarizations without rotation, the carrier counted from
# slot_start, no noise and zero outside the burst, which the bench plays as zero samples.
PHASE = 8
PHASE_FIRST = 5
PHASE_TABLE = 6
PHASE_LEAF = 5
PHASE_PAYLOAD = 27

# name, d, level (steps per component), frequency (turn per sample), carrier phase (rad)
PHASE_FIXED = [
    ("phase_d63", 63, 1.85, -2.0e-3, 5.105),
    ("phase_d64", 64, 1.85, -2.0e-3, 5.105),
]
# metrics that the fixed bursts must show: d, {position: M}, direct and cross part at p, highest M from 62
# to p - 1
PHASE_FIGURES = {
    63: ({62: 8, 63: 16, 125: 408, 189: 252}, (352, 56), 184),
    64: ({126: 404, 190: 252}, None, None),
}

# bursts at d = 63 and 64 whose carrier phase puts the first half's correlations near 45 degrees and the
# repeat's near 0 or 90, where |re| + |im| is smallest: levels, frequencies, and the phase grid searched
DIAGONAL_LEVELS = (1.85, 1.9, 2.0)
DIAGONAL_FREQUENCIES = (2.0e-3, -2.0e-3)
DIAGONAL_D = (63, 64)
PHASE_STEPS = 360

# the lowest repeat ratio of the model's sweeps at d = 63 and 64
SLOW_BURSTS = [("slow_d63", 63, 1.85, -0.4e-3, 0.785)]

# Bursts at d = 0 whose first preamble half stays below the threshold while the second reaches it at
# position 126: level, frequency. The phase is the one with the widest margin on both sides of the
# threshold. At d = 1 the window ends a sample ahead of the second half's peak, and at these levels and
# offsets no phase lifts M(126) above 0.86 of the first half's metric, so no such burst is made there.
SECOND_FIRST_SET = [(level, frequency) for level in (1.9, 2.0) for frequency in (2.0e-3, -2.0e-3)]
SECOND_FIRST_MARGIN = 1.04

# Bursts of a fourth table, after the phase table's nibbles, built as those of the phase table except that the
# level falls to a share of the first half's at the first symbol of the second preamble half. That brings the
# repeat ratio R(p + 64) / R(p) of *Lane*, "Peak search" to its bound of 5/8 at p = 125 and 126. A kept burst
# has 8 R(p + 64) - 5 R(p) = 0, and a late one lies at most BOUND_CLOSE below, where a unit less of R(p) keeps
# it. Bit BOUND_BIT of the sum of max(|re|, |im|) at p is clear in a kept burst and set in a late one, so that
# inverting it in the stored best moves 5 R(p) by 20 across the bound in both.
BOUND = 9
BOUND_FIRST = 7
BOUND_TABLE = 8
BOUND_LATE_TAG = 28
BOUND_LEVEL = 3.0
BOUND_BIT = 2
BOUND_CLOSE = 4

# name, d, kept by the repeat check
BOUND_SET = [
    ("bound_kept_d63", 63, True),
    ("bound_late_d63", 63, False),
    ("bound_kept_d64", 64, True),
    ("bound_late_d64", 64, False),
]

# The grid is searched in this order, falls nearest 0.62 first. A quarter turn of the carrier maps the QPSK
# points onto each other, so the phase runs over a quarter turn in steps of 1 degree.
BOUND_FALLS = (0.62, 0.61, 0.63, 0.60, 0.64, 0.59, 0.65, 0.58, 0.66, 0.57, 0.67, 0.56, 0.68)
BOUND_FREQUENCIES = (0.0, 0.5e-3, -0.5e-3, 1.0e-3, -1.0e-3, 1.5e-3, -1.5e-3, 2.0e-3, -2.0e-3)


def burst_list():
    bursts = list(SLOT_BURSTS)
    for d, rise, delay, trials in REPEAT_SET:
        for trial in range(trials):
            name = "repeat_d%d_rise%.2f_delay%+.1f_%d" % (d, rise, delay, trial)
            bursts.append((name, REPEAT, REPEAT_PAYLOAD, d, REPEAT_LEAF, REPEAT_FREQUENCY, REPEAT_NOISE, 1.0, rise,
                           delay))
    for d in EDGE_SET:
        bursts.append(("edge_d%d" % d, EDGE, REPEAT_PAYLOAD, d, REPEAT_LEAF, REPEAT_FREQUENCY, REPEAT_NOISE, 1.0, 1.0,
                       0.0))
    for d, trials in RISING_SET:
        for trial in range(trials):
            bursts.append(("rising_d%d_%d" % (d, trial), RISING, REPEAT_PAYLOAD, d, REPEAT_LEAF, REPEAT_FREQUENCY,
                           REPEAT_NOISE, RISING_FIRST, RISING_AFTER, 0.0))
    for rise, delay, trials in HOLD_SET:
        for trial in range(trials):
            name = "hold_rise%.2f_delay%+.1f_%d" % (rise, delay, trial)
            bursts.append((name, HOLD, REPEAT_PAYLOAD, 0, REPEAT_LEAF, REPEAT_FREQUENCY, REPEAT_NOISE, 1.0, rise, delay))
    return bursts


def make_burst(rng, payload, frequency, noise_steps, first, rise, delay):
    leaf = channel.Leaf(rng)
    leaf.frequency = 2.0 * frequency
    leaf.delay = delay
    leaf.jones = ((1.0 + 0j, 0j), (0j, 1.0 + 0j))
    leaf.echo = (0j, 0j)
    leaf.spread = 0.0
    payload_x = channel.random_payload(rng, payload)
    payload_y = channel.random_payload(rng, payload)
    block = channel.burst(rng, leaf, payload_x, payload_y, steps_to_snr(noise_steps))
    lead = channel.LEAD_SAMPLES + gen_cases.on_time(leaf)
    if (first, rise) != (1.0, 1.0):
        second_half = lead + 2 * sequences.PREAMBLE_HALF
        block = [gen_cases.scaled(sample, rise if index >= second_half else first)
                 for index, sample in enumerate(block)]
    symbols = [channel.symbol_nibble(x, y) for x, y in zip(payload_x, payload_y)]
    return block, lead, symbols


def rotation_matrix(angle, cross_phase):
    """Unitary Jones matrix that turns the polarizations by angle, with cross_phase on the cross paths."""
    cosine = math.cos(angle)
    sine = math.sin(angle)
    cross = cmath.exp(1j * cross_phase)
    return ((cosine + 0j, -sine * cross.conjugate()), (sine * cross, cosine + 0j))


def level_burst(rng, payload, first, level, frequency, jones, phase, noise_steps):
    """A burst with its first preamble symbol on time at its lead and no echo, the first preamble half at
    level first and the rest at level, in steps per component ahead of the noise."""
    payload_x = channel.random_payload(rng, payload)
    payload_y = channel.random_payload(rng, payload)
    x_bits, y_bits = channel.burst_symbols(payload_x, payload_y)
    count = channel.block_samples(payload)
    tx_x = channel.shape([sequences.qpsk(s) for s in x_bits], 0.0, count)
    tx_y = channel.shape([sequences.qpsk(s) for s in y_bits], 0.0, count)
    second_half = channel.LEAD_SAMPLES + 2 * sequences.PREAMBLE_HALF
    sigma = channel.noise_sigma(steps_to_snr(noise_steps))
    (j00, j01), (j10, j11) = jones
    rx_x = []
    rx_y = []
    for m, (a, b) in enumerate(zip(tx_x, tx_y)):
        gain = (first if m < second_half else level) / channel.AMPLITUDE
        carrier = gain * cmath.exp(1j * (phase + 2.0 * math.pi * frequency * m))
        rx_x.append((j00 * a + j01 * b) * carrier + complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma)))
        rx_y.append((j10 * a + j11 * b) * carrier + complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma)))
    symbols = [channel.symbol_nibble(x, y) for x, y in zip(payload_x, payload_y)]
    return channel.to_samples(rx_x, rx_y), channel.LEAD_SAMPLES, symbols


def slot_stimulus(block, lead, payload, d, leaf, noise_block, eq_taps=BENCH_EQ_TAPS):
    """One full slot at the lane pins with default seeds in cycles 3 to 6, as the bench plays it."""
    cycles = SLOT_AT + sequences.slot_cycles(payload) + sequences.GUARD_CYCLES + 200
    begin = SLOT_AT + d - lead
    stim = {name: [0] * cycles for name in (
        "smp_valid", "smp_xi", "smp_xq", "smp_yi", "smp_yq", "slot_start", "slot_leaf", "slot_length",
        "slot_end", "seed_valid", "seed_index", "seed_data")}
    for t in range(cycles):
        sample = block[t - begin] if begin <= t < begin + len(block) else noise_block[t % NOISE_SAMPLES]
        stim["smp_valid"][t] = 1
        for name, value in zip(("smp_xi", "smp_xq", "smp_yi", "smp_yq"), sample):
            stim[name][t] = value & 0x3F
    stim["slot_start"][SLOT_AT] = 1
    stim["slot_leaf"][SLOT_AT] = leaf
    stim["slot_length"][SLOT_AT] = payload
    stim["slot_end"][SLOT_AT + sequences.slot_cycles(payload) - 1] = 1
    for index in range(4):
        t = SLOT_AT + SEED_DELAY + index
        stim["seed_valid"][t] = 1
        stim["seed_index"][t] = index
        stim["seed_data"][t] = gen_cases.default_seed(index, eq_taps) if index < 3 else 0
    return stim


def model_slot(block, lead, payload, d, leaf, noise_block, symbols, eq_taps=BENCH_EQ_TAPS):
    """The lane model's burst of one slot, whether it put out the payload as sent, and the metric of
    every search position."""
    searched = []
    acquire = lane_model.fe.acquire

    def recording_acquire(samples_x, samples_y, settings, state):
        searched.append((samples_x, samples_y))
        return acquire(samples_x, samples_y, settings, state)

    model = lane_model.Lane(eq_taps)
    lane_model.fe.acquire = recording_acquire
    try:
        ports = model.run(slot_stimulus(block, lead, payload, d, leaf, noise_block, eq_taps))
    finally:
        lane_model.fe.acquire = acquire
    beats = [ports["sym_data"][t] for t in range(len(ports["sym_valid"]))
             if ports["sym_valid"][t] and not ports["sym_error"][t]]
    return model.bursts[0], beats == symbols, window_metrics(*searched[0])


def window_metrics(samples_x, samples_y):
    fe = lane_model.fe
    folded_x = [fe.sum_difference(s) for s in samples_x]
    folded_y = [fe.sum_difference(s) for s in samples_y]
    metrics = {}
    for position in range(fe.SEARCH_FIRST, fe.SEARCH_LAST + fe.HALF_SPAN + 1):
        values = fe.correlations(folded_x, folded_y, position)
        metrics[position] = sum(fe.magnitude(value) for value in values)
    return metrics


def check_burst(name, kind, d, burst, recovered, metrics, moved):
    """Raises unless the burst is of the kind that its entry says."""
    fe = lane_model.fe
    acquisition = burst.acquisition
    outcome = burst.outcome
    threshold = fe.Settings().threshold
    first = fe.SEARCH_FIRST
    if kind == REPEAT:
        moved_burst, moved_recovered = moved
        if moved_burst.outcome != "received" or abs(moved_burst.acquisition.timing - d - 2) > 1 or not moved_recovered:
            raise ValueError("%s: at d = %d the lane model gives %s at timing %d" % (
                name, d + 2, moved_burst.outcome, moved_burst.acquisition.timing))
    elif kind == RISING:
        early = max(metrics[first], metrics[first + 1])
        if outcome != "late preamble" or acquisition.position < fe.SEARCH_LAST - 1 or early < threshold:
            raise ValueError("%s: the lane model gives %s at position %d, first metric %d" % (
                name, outcome, acquisition.position, early))
    elif kind == HOLD:
        before = max(metrics[position] for position in range(first, fe.SEARCH_LAST - 1))
        if (outcome != "received" or acquisition.timing != 0 or not recovered or metrics[first] < threshold
                or metrics[fe.SEARCH_LAST - 1] <= before):
            raise ValueError("%s: the lane model gives %s at timing %d, metric %d before position 125 and %d there" % (
                name, outcome, acquisition.timing, before, metrics[fe.SEARCH_LAST - 1]))
    elif outcome != "received" or abs(acquisition.timing - d) > 1 or not recovered:
        raise ValueError("%s: the lane model does not receive it at d = %d" % (name, d))


def search_without_repeat(metrics, threshold):
    """Best position and metric of the search without the repeat check at positions 125 and 126, as
    release 2.1 has it: a found best at 62 or 63 is held against them, and nothing else."""
    fe = lane_model.fe
    best, position = metrics[fe.SEARCH_FIRST], fe.SEARCH_FIRST
    for candidate in range(fe.SEARCH_FIRST + 1, fe.SEARCH_LAST + 1):
        held = candidate >= fe.SEARCH_LAST - 1 and position <= fe.SEARCH_FIRST + 1 and best >= threshold
        if metrics[candidate] > best and not held:
            best, position = metrics[candidate], candidate
    return position, best


def metric_text(metrics):
    fe = lane_model.fe
    return "M(62) %d, M(63) %d, M(125) %d, M(126) %d, M(189) %d, M(190) %d" % tuple(
        metrics[position] for position in (fe.SEARCH_FIRST, fe.SEARCH_FIRST + 1, fe.SEARCH_LAST - 1, fe.SEARCH_LAST,
                                           fe.SEARCH_LAST - 1 + fe.HALF_SPAN, fe.SEARCH_LAST + fe.HALF_SPAN))


def outcome_text(burst, recovered):
    acquisition = burst.acquisition
    text = "lane model %s at timing %d, metric %d" % (burst.outcome, acquisition.timing, acquisition.metric)
    if burst.outcome == "received":
        return text + (", payload as sent" if recovered else ", payload wrong")
    return text + ", failure beat in slot cycle %d" % (burst.fail_cycle - burst.start)


def check_window(name, d, burst, recovered):
    """Raises unless a burst inside the window is received within one sample with its payload, or
    fails with a single beat, a late one at a best of 125 or 126 in slot cycle p + 71."""
    fe = lane_model.fe
    acquisition = burst.acquisition
    if burst.outcome == "received":
        if abs(acquisition.timing - d) > 1 or not recovered:
            raise ValueError("%s: the lane model receives it at timing %d, %s" % (
                name, acquisition.timing, "payload as sent" if recovered else "payload wrong"))
    elif burst.outcome == "late preamble" and acquisition.position >= fe.SEARCH_LAST - 1 and d <= 1:
        if burst.fail_cycle - burst.start != acquisition.position + fe.HALF_SPAN + lane_model.LATE_LATENCY:
            raise ValueError("%s: late at position %d, failure beat in slot cycle %d" % (
                name, acquisition.position, burst.fail_cycle - burst.start))


def wide_recovered(name, burst, block, lead, payload, d, leaf, noise_block, symbols):
    """Raises unless the model at six taps gives the same outcome and timing, and tells whether it puts
    out the payload as sent there."""
    wide, recovered, _ = model_slot(block, lead, payload, d, leaf, noise_block, symbols, WIDE_EQ_TAPS)
    if (wide.outcome, wide.acquisition.timing) != (burst.outcome, burst.acquisition.timing):
        raise ValueError("%s: at %d taps the lane model gives %s at timing %d" % (
            name, WIDE_EQ_TAPS, wide.outcome, wide.acquisition.timing))
    return recovered


def later_entry(number, name, kind, payload, d, leaf, first, level, block, lead, symbols, noise_block):
    """Entry of a burst of the later table, with the model's outcome at the bench's taps."""
    burst, recovered, metrics = model_slot(block, lead, payload, d, leaf, noise_block, symbols)
    acquisition = burst.acquisition
    note = "burst %d %s: %s" % (number, name, outcome_text(burst, recovered))
    if kind != SLOT_PAIR:
        note += "; %s" % metric_text(metrics)
    rise = level / first
    tags = kind | (int(round(rise * 100)) << 8)
    fail_cycle = burst.fail_cycle - burst.start if burst.failed else 0
    entry = [len(block), payload, lead, d, leaf, tags, OUTCOME_CODES[burst.outcome], acquisition.timing, fail_cycle,
             acquisition.metric, burst.result, int(round(first * 100))]
    return entry, burst, recovered, metrics, note


def later_bursts(seed, noise_block):
    """The clock runs' slot and the bursts near the window's repeat: entries (with the sample and
    nibble offsets first), samples, nibbles and notes."""
    fe = lane_model.fe
    threshold = fe.Settings().threshold
    first_number = len(burst_list())
    rows = []
    notes = []

    def add(entry, block, symbols, note):
        rows.append((entry, block, symbols))
        notes.append(note)

    for name, payload, d, leaf in CLOCK_BURSTS:
        rng = random.Random("%d %s" % (seed, name))
        block, lead, symbols = make_burst(rng, payload, 0.0, 0.0, 1.0, 1.0, 0.0)
        entry, burst, recovered, _, note = later_entry(first_number + len(rows), name, SLOT_PAIR, payload, d, leaf,
                                                       1.0, 1.0, block, lead, symbols, noise_block)
        if burst.outcome != "received" or burst.acquisition.timing != d or not recovered:
            raise ValueError("%s: the lane model does not receive it at d = %d" % (name, d))
        add(entry, block, symbols, note)

    # each must show the fault under the search without the repeat check
    for name, payload, first, level, frequency, angle, cross_phase, phase in SECOND_HALF_BURSTS:
        rng = random.Random("%d %s" % (seed, name))
        block, lead, symbols = level_burst(rng, payload, first, level, frequency, rotation_matrix(angle, cross_phase),
                                           phase, SECOND_HALF_NOISE)
        entry, burst, recovered, metrics, note = later_entry(first_number + len(rows), name, SECOND_HALF, payload, 0,
                                                             SECOND_HALF_LEAF, first, level, block, lead, symbols,
                                                             noise_block)
        position, best = search_without_repeat(metrics, threshold)
        note += "; without the repeat check best at %d with %d" % (position, best)
        early = max(metrics[fe.SEARCH_FIRST], metrics[fe.SEARCH_FIRST + 1])
        if early >= threshold or position < fe.SEARCH_LAST - 1 or best < threshold:
            raise ValueError("%s: first half %d, best at %d with %d without the repeat check" % (
                name, early, position, best))
        recovered = wide_recovered(name, burst, block, lead, payload, 0, SECOND_HALF_LEAF, noise_block,
                                   symbols) and recovered
        check_window(name, 0, burst, recovered)
        add(entry, block, symbols, note)

    for d, level, draws in NEAR_SET:
        kept = 0
        for trial in range(NEAR_TRIES):
            if kept == draws:
                break
            name = "near_d%d_level%.2f_%d" % (d, level, trial)
            rng = random.Random("%d %s" % (seed, name))
            frequency, angle, cross_phase = SECOND_HALF_BURSTS[0][4:7]
            phase = rng.uniform(0.0, 2.0 * math.pi)
            block, lead, symbols = level_burst(rng, NEAR_PAYLOAD, level, level, frequency,
                                               rotation_matrix(angle, cross_phase), phase, SECOND_HALF_NOISE)
            entry, burst, recovered, metrics, note = later_entry(first_number + len(rows), name, NEAR, NEAR_PAYLOAD, d,
                                                                 SECOND_HALF_LEAF, level, level, block, lead, symbols,
                                                                 noise_block)
            if d <= 1 and not NEAR_LOW <= metrics[fe.SEARCH_FIRST + d] / threshold <= NEAR_HIGH:
                continue
            recovered = wide_recovered(name, burst, block, lead, NEAR_PAYLOAD, d, SECOND_HALF_LEAF, noise_block,
                                       symbols) and recovered
            if burst.outcome == "received" and not recovered:
                continue
            position, best = search_without_repeat(metrics, threshold)
            note += "; without the repeat check best at %d with %d" % (position, best)
            if d > 1 and burst.acquisition.metric >= threshold and burst.outcome != "received":
                raise ValueError("%s: found with metric %d and %s" % (name, burst.acquisition.metric, burst.outcome))
            check_window(name, d, burst, recovered)
            add(entry, block, symbols, note)
            kept += 1
        if kept < draws:
            raise ValueError("%d of %d draws kept at d = %d, level %.2f" % (kept, draws, d, level))

    entries = []
    samples = []
    nibbles = []
    for entry, block, symbols in rows:
        entries.append([len(samples), entry[0], len(nibbles)] + entry[1:])
        samples.extend(block)
        nibbles.extend(symbols)
    return entries, samples, nibbles, notes


def phase_block(d, level, frequency, phase, payload_x, payload_y, fall=1.0):
    """Samples from LEAD_SAMPLES ahead of the first symbol at d to TAIL_SAMPLES after the last, and the
    lead. From the second preamble half on the level is fall times level."""
    lead = channel.LEAD_SAMPLES
    x_bits, y_bits = channel.burst_symbols(payload_x, payload_y)
    last = lead + 2 * (len(x_bits) - 1)
    count = last + 1 + channel.TAIL_SAMPLES
    points = [(0j, 0j)] * count
    for k, (x, y) in enumerate(zip(x_bits, y_bits)):
        scale = level if k < sequences.PREAMBLE_HALF else level * fall
        points[lead + 2 * k] = (scale * sequences.qpsk(x), scale * sequences.qpsk(y))
    for m in range(lead - 1, last + 2, 2):
        before = points[m - 1]
        after = points[m + 1] if m + 1 < count else (0j, 0j)
        points[m] = ((before[0] + after[0]) / 2, (before[1] + after[1]) / 2)

    def rounded(value):
        return max(channel.SAMPLE_MIN, min(channel.SAMPLE_MAX, int(math.floor(value + 0.5))))

    block = []
    for m, (x, y) in enumerate(points):
        carrier = cmath.exp(1j * (phase + 2.0 * math.pi * frequency * (d - lead + m)))
        x, y = x * carrier, y * carrier
        block.append((rounded(x.real), rounded(x.imag), rounded(y.real), rounded(y.imag)))
    return block, lead


def slot_correlations(block, lead, d, positions):
    """The four correlations at each position, counted from slot_start, of a block alone in its slot."""
    fe = lane_model.fe
    begin = d - lead
    folded_x = {}
    folded_y = {}
    for position in positions:
        for n in range(position - 2 * (sequences.PREAMBLE_HALF - 1), position + 1, 2):
            sample = block[n - begin] if 0 <= n - begin < len(block) else (0, 0, 0, 0)
            folded_x[n] = fe.sum_difference(sample[0:2])
            folded_y[n] = fe.sum_difference(sample[2:4])
    return {position: fe.correlations(folded_x, folded_y, position) for position in positions}


def metric_of(values):
    return sum(lane_model.fe.magnitude(value) for value in values)


def direct_angles(values):
    """Angles of the direct correlations xX and yY in degrees, modulo the quarter turn over which
    |re| + |im| repeats."""
    return tuple(math.degrees(math.atan2(values[k][1], values[k][0])) % 90.0 for k in (0, 3))


def grid_phase(step):
    return 2.0 * math.pi * step / PHASE_STEPS


def diagonal_phase(d, level, frequency, payload_x, payload_y):
    """The grid phase at which M(p) reaches the threshold and M(p) / M(p + 64) is highest."""
    fe = lane_model.fe
    threshold = fe.Settings().threshold
    position = fe.SEARCH_FIRST + d
    best = None
    for step in range(PHASE_STEPS):
        block, lead = phase_block(d, level, frequency, grid_phase(step), payload_x, payload_y)
        values = slot_correlations(block, lead, d, (position, position + fe.HALF_SPAN))
        peak = metric_of(values[position])
        ratio = peak / max(1, metric_of(values[position + fe.HALF_SPAN]))
        if peak >= threshold and (best is None or ratio > best[0]):
            best = (ratio, step)
    if best is None:
        raise ValueError("d = %d, level %.3f, %+.1e: no phase reaches the threshold at %d" % (
            d, level, frequency, position))
    return grid_phase(best[1])


def second_phase(d, level, frequency, payload_x, payload_y):
    """The grid phase at which the second preamble half reaches the threshold at position 125 or 126 and
    the first stays below it by the widest margin on both sides, or None."""
    fe = lane_model.fe
    threshold = fe.Settings().threshold
    early = (fe.SEARCH_FIRST, fe.SEARCH_FIRST + 1)
    late = (fe.SEARCH_LAST - 1, fe.SEARCH_LAST)
    best = None
    for step in range(PHASE_STEPS):
        block, lead = phase_block(d, level, frequency, grid_phase(step), payload_x, payload_y)
        values = slot_correlations(block, lead, d, early + late)
        first = max(metric_of(values[position]) for position in early)
        second = max(metric_of(values[position]) for position in late)
        margin = min(second / threshold, threshold / max(1, first))
        if best is None or margin > best[0]:
            best = (margin, step)
    return grid_phase(best[1]) if best[0] >= SECOND_FIRST_MARGIN else None


def metric_check(name, d, metrics, burst):
    """Raises unless a fixed burst shows the metrics of PHASE_FIGURES."""
    figures, parts, highest = PHASE_FIGURES[d]
    position = lane_model.fe.SEARCH_FIRST + d
    shown = {n: metrics[n] for n in figures}
    if shown != figures:
        raise ValueError("%s: metrics %s, expected %s" % (name, shown, figures))
    if parts is not None and (burst.acquisition.direct, burst.acquisition.cross) != parts:
        raise ValueError("%s: D %d and X %d at %d, expected %d and %d" % (
            name, burst.acquisition.direct, burst.acquisition.cross, position, parts[0], parts[1]))
    if highest is not None and max(metrics[n] for n in range(lane_model.fe.SEARCH_FIRST, position)) != highest:
        raise ValueError("%s: highest metric ahead of %d is not %d" % (name, position, highest))


def phase_bursts(seed, first_number):
    """The phase table: entries (with the sample and nibble offsets first), samples, nibbles and notes."""
    fe = lane_model.fe
    threshold = fe.Settings().threshold
    quiet = [(0, 0, 0, 0)] * NOISE_SAMPLES
    chosen = [("fixed",) + burst for burst in PHASE_FIXED]
    for d in DIAGONAL_D:
        for frequency in DIAGONAL_FREQUENCIES:
            for level in DIAGONAL_LEVELS:
                name = "diagonal_d%d_level%.2f_%+.1f" % (d, level, frequency * 1e3)
                chosen.append(("diagonal", name, d, level, frequency, None))
    chosen += [("slow",) + burst for burst in SLOW_BURSTS]
    for level, frequency in SECOND_FIRST_SET:
        name = "second_d0_level%.2f_%+.1f" % (level, frequency * 1e3)
        chosen.append(("second", name, 0, level, frequency, None))

    rows = []
    notes = []
    for role, name, d, level, frequency, phase in chosen:
        rng = random.Random("%d %s" % (seed, name))
        payload_x = channel.random_payload(rng, PHASE_PAYLOAD)
        payload_y = channel.random_payload(rng, PHASE_PAYLOAD)
        symbols = [channel.symbol_nibble(x, y) for x, y in zip(payload_x, payload_y)]
        if role == "diagonal":
            phase = diagonal_phase(d, level, frequency, payload_x, payload_y)
        elif role == "second":
            phase = second_phase(d, level, frequency, payload_x, payload_y)
            if phase is None:
                raise ValueError("%s: no carrier phase keeps the first half below %d and takes the second to it" % (
                    name, threshold))
        block, lead = phase_block(d, level, frequency, phase, payload_x, payload_y)
        burst, recovered, metrics = model_slot(block, lead, PHASE_PAYLOAD, d, PHASE_LEAF, quiet, symbols)
        acquisition = burst.acquisition
        position = acquisition.position
        values = slot_correlations(block, lead, d, (position, position + fe.HALF_SPAN))
        first_angles = direct_angles(values[position])
        repeat_angles = direct_angles(values[position + fe.HALF_SPAN])
        note = "burst %d %s: d %d, %.3f steps, %+.1f x 10^-3 turn per sample, carrier phase %.3f rad: %s" % (
            first_number + len(rows), name, d, level, frequency * 1e3, phase, outcome_text(burst, recovered))
        note += "; M(62) %d, M(63) %d" % (metrics[fe.SEARCH_FIRST], metrics[fe.SEARCH_FIRST + 1])
        if d <= 1:
            note += ", M(125) %d" % metrics[fe.SEARCH_LAST - 1]
        note += ", M(%d) %d (D %d, X %d), M(%d) %d" % (
            position, metrics[position], acquisition.direct, acquisition.cross, position + fe.HALF_SPAN,
            metrics[position + fe.HALF_SPAN])
        note += "; direct correlations at %.0f and %.0f degrees, %.0f and %.0f at the repeat" % (
            first_angles + repeat_angles)
        if position >= fe.SEARCH_LAST - 1:
            ratio = metrics[position + fe.HALF_SPAN] / metrics[position]
            marked = 3 * metrics[position + fe.HALF_SPAN] < 2 * metrics[position]
            note += "; M(p + 64) / M(p) %.3f, %s under a bound of 2/3; repeat metric %d of %d, %.3f against 5/8" % (
                ratio, "late" if marked else "kept", acquisition.repeat, acquisition.repeat_best,
                acquisition.repeat / acquisition.repeat_best)

        if d <= 1:
            early = max(metrics[fe.SEARCH_FIRST], metrics[fe.SEARCH_FIRST + 1])
            if (early >= threshold or position < fe.SEARCH_LAST - 1 or acquisition.metric < threshold
                    or burst.outcome != "late preamble"
                    or burst.fail_cycle - burst.start != position + fe.HALF_SPAN + lane_model.LATE_LATENCY):
                raise ValueError("%s: first half %d, %s at position %d" % (name, early, burst.outcome, position))
        else:
            if burst.outcome != "received" or abs(acquisition.timing - d) > 1 or not recovered:
                raise ValueError("%s: the lane model does not receive it at d = %d" % (name, d))
            if role == "diagonal" and not 3 * metrics[position + fe.HALF_SPAN] < 2 * metrics[position]:
                raise ValueError("%s: M(p + 64) %d and M(p) %d keep the bound of 2/3" % (
                    name, metrics[position + fe.HALF_SPAN], metrics[position]))
        if role == "fixed":
            metric_check(name, d, metrics, burst)
        wide = wide_recovered(name, burst, block, lead, PHASE_PAYLOAD, d, PHASE_LEAF, quiet, symbols)
        if d > 1 and not wide:
            raise ValueError("%s: the lane model at %d taps puts out a wrong payload" % (name, WIDE_EQ_TAPS))

        tags = PHASE | (100 << 8)
        fail_cycle = burst.fail_cycle - burst.start if burst.failed else 0
        entry = [len(block), PHASE_PAYLOAD, lead, d, PHASE_LEAF, tags, OUTCOME_CODES[burst.outcome],
                 acquisition.timing, fail_cycle, acquisition.metric, burst.result, int(round(level * 100)),
                 int(round(frequency * 1e6)) & 0xFFFFFFFF, int(round(phase * 1000))]
        rows.append((entry, block, symbols))
        notes.append(note)

    entries = []
    samples = []
    nibbles = []
    for entry, block, symbols in rows:
        entries.append([len(samples), entry[0], len(nibbles)] + entry[1:])
        samples.extend(block)
        nibbles.extend(symbols)
    return entries, samples, nibbles, notes


def repeat_figures(first, second):
    """M(p), R(p), R(p + 64) and the sum of max(|re|, |im|) at p, from the correlations at p and p + 64."""
    fe = lane_model.fe
    larger = sum(max(abs(value[0]), abs(value[1])) for value in first)
    return (metric_of(first), sum(fe.repeat_magnitude(value) for value in first),
            sum(fe.repeat_magnitude(value) for value in second), larger)


def bound_difference(figures):
    return 8 * figures[2] - 5 * figures[1]


def on_target(kept, figures):
    difference = bound_difference(figures)
    bit = (figures[3] >> BOUND_BIT) & 1
    if kept:
        return difference == 0 and bit == 0
    return -BOUND_CLOSE <= difference < 0 and bit == 1


def bound_search(name, d, kept, payload_x, payload_y, symbols, quiet):
    """The first point of the grid whose figures meet the burst's target, passing over a kept burst that the
    model receives with a wrong payload at three or six taps: fall, frequency, phase, block, lead, the model's
    burst, whether it put out the payload as sent, and the figures."""
    fe = lane_model.fe
    position = fe.SEARCH_FIRST + d
    for fall in BOUND_FALLS:
        for frequency in BOUND_FREQUENCIES:
            for step in range(PHASE_STEPS // 4):
                phase = grid_phase(step)
                block, lead = phase_block(d, BOUND_LEVEL, frequency, phase, payload_x, payload_y, fall)
                values = slot_correlations(block, lead, d, (position, position + fe.HALF_SPAN))
                figures = repeat_figures(values[position], values[position + fe.HALF_SPAN])
                if not on_target(kept, figures):
                    continue
                burst, recovered, _ = model_slot(block, lead, PHASE_PAYLOAD, d, PHASE_LEAF, quiet, symbols)
                if burst.outcome == "received" and not recovered:
                    continue
                wide = wide_recovered(name, burst, block, lead, PHASE_PAYLOAD, d, PHASE_LEAF, quiet, symbols)
                if burst.outcome == "received" and not wide:
                    continue
                return fall, frequency, phase, block, lead, burst, recovered, figures
    raise ValueError("%s: no point of the grid meets its target" % name)


def bound_bursts(seed, first_number):
    """The bound table: entries (with the sample and nibble offsets first), samples, nibbles and notes."""
    fe = lane_model.fe
    threshold = fe.Settings().threshold
    quiet = [(0, 0, 0, 0)] * NOISE_SAMPLES
    rows = []
    notes = []
    for name, d, kept in BOUND_SET:
        rng = random.Random("%d %s" % (seed, name))
        payload_x = channel.random_payload(rng, PHASE_PAYLOAD)
        payload_y = channel.random_payload(rng, PHASE_PAYLOAD)
        symbols = [channel.symbol_nibble(x, y) for x, y in zip(payload_x, payload_y)]
        fall, frequency, phase, block, lead, burst, recovered, figures = bound_search(name, d, kept, payload_x,
                                                                                      payload_y, symbols, quiet)
        acquisition = burst.acquisition
        position = fe.SEARCH_FIRST + d
        peak, best, repeat, larger = figures
        difference = bound_difference(figures)
        note = "burst %d %s: d %d, %.3f steps falling to %.2f of it at the second preamble half, %+.1f x 10^-3 turn " \
               "per sample, carrier phase %.3f rad: %s" % (
                   first_number + len(rows), name, d, BOUND_LEVEL, fall, frequency * 1e3, phase,
                   outcome_text(burst, recovered))
        note += "; M(%d) %d, R(%d) %d, R(%d) %d, 8 R(p + 64) - 5 R(p) %d; sum of max(|re|, |im|) at p %d, bit %d %s" % (
            position, peak, position, best, position + fe.HALF_SPAN, repeat, difference, larger, BOUND_BIT,
            "set" if (larger >> BOUND_BIT) & 1 else "clear")

        # the model must follow the rule on its own figures, and mark nothing else
        if acquisition.position != position or acquisition.metric != peak or peak < threshold:
            raise ValueError("%s: best %d at position %d, expected %d at %d" % (
                name, acquisition.metric, acquisition.position, peak, position))
        if (acquisition.repeat_best, acquisition.repeat) != (best, repeat):
            raise ValueError("%s: the lane model's repeat metrics %d and %d differ from R(p) %d and R(p + 64) %d" % (
                name, acquisition.repeat_best, acquisition.repeat, best, repeat))
        if kept and (burst.outcome != "received" or acquisition.timing != d):
            raise ValueError("%s: kept by the repeat check, but the lane model gives %s at timing %d" % (
                name, burst.outcome, acquisition.timing))
        if not kept and (burst.outcome != "late preamble" or acquisition.late_position != position + fe.HALF_SPAN
                         or burst.fail_cycle - burst.start != position + fe.HALF_SPAN + lane_model.LATE_LATENCY):
            raise ValueError("%s: marked late by the repeat check, but the lane model gives %s, failing in slot "
                             "cycle %d" % (name, burst.outcome, burst.fail_cycle - burst.start))
        if any(value in (channel.SAMPLE_MIN, channel.SAMPLE_MAX) for sample in block for value in sample):
            raise ValueError("%s: a sample clips" % name)

        tags = BOUND | (int(round(fall * 100)) << 8) | ((0 if kept else 1) << BOUND_LATE_TAG)
        fail_cycle = burst.fail_cycle - burst.start if burst.failed else 0
        entry = [len(block), PHASE_PAYLOAD, lead, d, PHASE_LEAF, tags, OUTCOME_CODES[burst.outcome],
                 acquisition.timing, fail_cycle, acquisition.metric, burst.result, int(round(BOUND_LEVEL * 100)),
                 int(round(frequency * 1e6)) & 0xFFFFFFFF, int(round(phase * 1000))]
        rows.append((entry, block, symbols))
        notes.append(note)

    entries = []
    samples = []
    nibbles = []
    for entry, block, symbols in rows:
        entries.append([len(samples), entry[0], len(nibbles)] + entry[1:])
        samples.extend(block)
        nibbles.extend(symbols)
    return entries, samples, nibbles, notes


def generate(seed):
    rng = random.Random(seed)
    noise_block = channel.noise(rng, NOISE_SAMPLES, steps_to_snr(REPEAT_NOISE))
    samples = list(noise_block)
    nibbles = []
    entries = []
    notes = []
    bursts = burst_list()
    if ENTRY_BASE + ENTRY_WORDS * len(bursts) > SAMPLE_BASE - NOISE_SAMPLES:
        raise ValueError("%d entries do not fit ahead of the samples" % len(bursts))
    for number, (name, kind, payload, d, leaf, frequency, noise_steps, first, rise, delay) in enumerate(bursts):
        block, lead, symbols = make_burst(rng, payload, frequency, noise_steps, first, rise, delay)
        burst, recovered, metrics = model_slot(block, lead, payload, d, leaf, noise_block, symbols)
        acquisition = burst.acquisition
        note = "burst %d %s: lane model %s at timing %d, metric %d" % (
            number, name, burst.outcome, acquisition.timing, acquisition.metric)
        if burst.outcome == "received":
            note += ", payload as sent" if recovered else ", payload wrong"
        else:
            note += ", failure beat in slot cycle %d" % (burst.fail_cycle - burst.start)

        # A burst taken at its second preamble half is placed two samples later as well, where the
        # half falls past the window, to show that its samples carry the payload at the true timing.
        moved = None
        if kind == REPEAT:
            moved_burst, moved_recovered, _ = model_slot(block, lead, payload, d + 2, leaf, noise_block, symbols)
            moved = (moved_burst, moved_recovered)
            note += "; at d %d %s at timing %d" % (d + 2, moved_burst.outcome, moved_burst.acquisition.timing)
        check_burst(name, kind, d, burst, recovered, metrics, moved)
        notes.append(note)

        tags = kind | (int(round(rise * 100)) << 8) | ((int(round(delay * 10)) & 0xFF) << 20)
        fail_cycle = burst.fail_cycle - burst.start if burst.failed else 0
        entries.append([len(samples) + SAMPLE_BASE - NOISE_SAMPLES, len(block), len(nibbles), payload, lead, d,
                        leaf, tags, OUTCOME_CODES[burst.outcome], acquisition.timing, fail_cycle, acquisition.metric,
                        burst.result] + [0] * (ENTRY_WORDS - 13))
        samples.extend(block)
        nibbles.extend(symbols)

    symbol_base = SAMPLE_BASE - NOISE_SAMPLES + len(samples)
    for entry in entries:
        entry[2] += symbol_base

    # the later table follows the nibbles, and its samples and nibbles follow it
    later, later_samples, later_nibbles, later_notes = later_bursts(seed, noise_block)
    later_base = symbol_base + len(nibbles)
    later_samples_at = later_base + ENTRY_WORDS * len(later)
    later_nibbles_at = later_samples_at + len(later_samples)
    for entry in later:
        entry[0] += later_samples_at
        entry[2] += later_nibbles_at
        entry.extend([0] * (ENTRY_WORDS - len(entry)))

    # the phase table follows the later table's nibbles in the same way
    phase, phase_samples, phase_nibbles, phase_notes = phase_bursts(seed, len(entries) + len(later))
    phase_base = later_nibbles_at + len(later_nibbles)
    phase_samples_at = phase_base + ENTRY_WORDS * len(phase)
    phase_nibbles_at = phase_samples_at + len(phase_samples)
    for entry in phase:
        entry[0] += phase_samples_at
        entry[2] += phase_nibbles_at

    # the bound table follows the phase table's nibbles
    bound, bound_samples, bound_nibbles, bound_notes = bound_bursts(seed, len(entries) + len(later) + len(phase))
    bound_base = phase_nibbles_at + len(phase_nibbles)
    bound_samples_at = bound_base + ENTRY_WORDS * len(bound)
    bound_nibbles_at = bound_samples_at + len(bound_samples)
    if bound_nibbles_at + len(bound_nibbles) > SLOT_WORDS:
        raise ValueError("the file ends at word %d, past the bench's %d" % (
            bound_nibbles_at + len(bound_nibbles), SLOT_WORDS))
    for entry in bound:
        entry[0] += bound_samples_at
        entry[2] += bound_nibbles_at
    return ((entries, samples, nibbles, notes), (later_base, later, later_samples, later_nibbles, later_notes),
            (phase_base, phase, phase_samples, phase_nibbles, phase_notes),
            (bound_base, bound, bound_samples, bound_nibbles, bound_notes))


def write(path, seed, first, later, phase, bound):
    entries, samples, nibbles, notes = first
    later_base, later_entries, later_samples, later_nibbles, later_notes = later
    phase_base, phase_entries, phase_samples, phase_nibbles, phase_notes = phase
    bound_base, bound_entries, bound_samples, bound_nibbles, bound_notes = bound
    header = [0] * (BOUND_TABLE + 1)
    header[0:3] = [len(entries) + len(later_entries) + len(phase_entries) + len(bound_entries),
                   SAMPLE_BASE - NOISE_SAMPLES, NOISE_SAMPLES]
    header[LATER_ENTRY_COUNT] = len(entries)
    header[LATER_TABLE] = later_base
    header[PHASE_FIRST] = len(entries) + len(later_entries)
    header[PHASE_TABLE] = phase_base
    header[BOUND_FIRST] = len(entries) + len(later_entries) + len(phase_entries)
    header[BOUND_TABLE] = bound_base
    with open(path, "w") as out:
        out.write("// generated by tests/gen_slots.py --seed %d, do not edit\n" % seed)
        for note in notes + later_notes + phase_notes + bound_notes:
            out.write("// %s\n" % note)
        out.write("@%x\n" % 0)
        for word in header:
            out.write("%08x\n" % word)
        out.write("@%x\n" % ENTRY_BASE)
        for entry in entries:
            for word in entry:
                out.write("%08x\n" % word)
        out.write("@%x\n" % (SAMPLE_BASE - NOISE_SAMPLES))
        for sample in samples:
            out.write("%08x\n" % gen_cases.sample_word(sample))
        for nibble in nibbles:
            out.write("%08x\n" % nibble)
        out.write("@%x\n" % later_base)
        for entry in later_entries:
            for word in entry:
                out.write("%08x\n" % word)
        for sample in later_samples:
            out.write("%08x\n" % gen_cases.sample_word(sample))
        for nibble in later_nibbles:
            out.write("%08x\n" % nibble)
        for entry in phase_entries:
            for word in entry:
                out.write("%08x\n" % word)
        for sample in phase_samples:
            out.write("%08x\n" % gen_cases.sample_word(sample))
        for nibble in phase_nibbles:
            out.write("%08x\n" % nibble)
        for entry in bound_entries:
            for word in entry:
                out.write("%08x\n" % word)
        for sample in bound_samples:
            out.write("%08x\n" % gen_cases.sample_word(sample))
        for nibble in bound_nibbles:
            out.write("%08x\n" % nibble)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "lane_slots.hex"))
    args = parser.parse_args()

    first, later, phase, bound = generate(args.seed)
    write(args.out, args.seed, first, later, phase, bound)
    for note in first[3] + later[4] + phase[4] + bound[4]:
        print(note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
