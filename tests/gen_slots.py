"""Writes tests/cases/lane_slots.hex, the bursts of the lane bench tb/extra/bmrx_lane_slots_tb.sv."""

import argparse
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

# word addresses in the file
ENTRY_BASE = 0x10
ENTRY_WORDS = 16
SAMPLE_BASE = 0x400
NOISE_SAMPLES = 512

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


def slot_stimulus(block, lead, payload, d, leaf, noise_block):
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
        stim["seed_data"][t] = gen_cases.default_seed(index, BENCH_EQ_TAPS) if index < 3 else 0
    return stim


def model_slot(block, lead, payload, d, leaf, noise_block, symbols):
    """The lane model's burst of one slot, whether it put out the payload as sent, and the metric of
    every search position."""
    searched = []
    acquire = lane_model.fe.acquire

    def recording_acquire(samples_x, samples_y, settings, state):
        searched.append((samples_x, samples_y))
        return acquire(samples_x, samples_y, settings, state)

    model = lane_model.Lane(BENCH_EQ_TAPS)
    lane_model.fe.acquire = recording_acquire
    try:
        ports = model.run(slot_stimulus(block, lead, payload, d, leaf, noise_block))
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
    for position in range(fe.SEARCH_FIRST, fe.SEARCH_LAST + 1):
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
    return entries, samples, nibbles, notes


def write(path, seed, entries, samples, nibbles, notes):
    with open(path, "w") as out:
        out.write("// generated by tests/gen_slots.py --seed %d, do not edit\n" % seed)
        for note in notes:
            out.write("// %s\n" % note)
        out.write("@%x\n" % 0)
        out.write("%08x\n%08x\n%08x\n" % (len(entries), SAMPLE_BASE - NOISE_SAMPLES, NOISE_SAMPLES))
        out.write("@%x\n" % ENTRY_BASE)
        for entry in entries:
            for word in entry:
                out.write("%08x\n" % word)
        out.write("@%x\n" % (SAMPLE_BASE - NOISE_SAMPLES))
        for sample in samples:
            out.write("%08x\n" % gen_cases.sample_word(sample))
        for nibble in nibbles:
            out.write("%08x\n" % nibble)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "lane_slots.hex"))
    args = parser.parse_args()

    entries, samples, nibbles, notes = generate(args.seed)
    write(args.out, args.seed, entries, samples, nibbles, notes)
    for note in notes:
        print(note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
