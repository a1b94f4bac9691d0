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
ENTRY_WORDS = 8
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


def steps_to_snr(noise_steps):
    """SNR in dB of the channel model that gives noise_steps per component at the channel's amplitude."""
    if noise_steps == 0:
        return 200.0
    return -20.0 * math.log10(noise_steps / channel.AMPLITUDE)


# name, kind, payload, d, leaf, frequency (turn per sample), noise (steps per component), level
# of the second preamble half and after over the first, symbol delay (samples)
SLOT_BURSTS = [
    ("early_a", SLOT_PAIR, 5, 34, 0, 0.0, 0.0, 1.0, 0.0),
    ("early_b", SLOT_PAIR, 5, 10, 0, 0.0, 0.0, 1.0, 0.0),
    ("cut_a", SLOT_PAIR, 5, 20, 0, 0.0, 0.0, 1.0, 0.0),
    ("full_b", SLOT_PAIR, 40, 10, 0, 2e-3, 0.3, 1.0, 0.0),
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


def burst_list():
    bursts = list(SLOT_BURSTS)
    for d, rise, delay, trials in REPEAT_SET:
        for trial in range(trials):
            name = "repeat_d%d_rise%.2f_delay%+.1f_%d" % (d, rise, delay, trial)
            bursts.append((name, REPEAT, REPEAT_PAYLOAD, d, REPEAT_LEAF, REPEAT_FREQUENCY, REPEAT_NOISE, rise, delay))
    for d in EDGE_SET:
        bursts.append(("edge_d%d" % d, EDGE, REPEAT_PAYLOAD, d, REPEAT_LEAF, REPEAT_FREQUENCY, REPEAT_NOISE, 1.0, 0.0))
    return bursts


def make_burst(rng, payload, frequency, noise_steps, rise, delay):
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
    if rise != 1.0:
        second_half = lead + 2 * sequences.PREAMBLE_HALF
        block = [gen_cases.scaled(sample, rise) if index >= second_half else sample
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
    """The lane model's timing and outcome of one slot, and whether it put out the payload as sent."""
    model = lane_model.Lane(BENCH_EQ_TAPS)
    ports = model.run(slot_stimulus(block, lead, payload, d, leaf, noise_block))
    beats = [ports["sym_data"][t] for t in range(len(ports["sym_valid"]))
             if ports["sym_valid"][t] and not ports["sym_error"][t]]
    burst = model.bursts[0]
    return burst.acquisition, burst.outcome, beats == symbols


def generate(seed):
    rng = random.Random(seed)
    noise_block = channel.noise(rng, NOISE_SAMPLES, steps_to_snr(REPEAT_NOISE))
    samples = list(noise_block)
    nibbles = []
    entries = []
    notes = []
    for number, (name, kind, payload, d, leaf, frequency, noise_steps, rise, delay) in enumerate(burst_list()):
        block, lead, symbols = make_burst(rng, payload, frequency, noise_steps, rise, delay)
        acquisition, outcome, recovered = model_slot(block, lead, payload, d, leaf, noise_block, symbols)
        note = "burst %d %s: lane model %s at timing %d, metric %d" % (
            number, name, outcome, acquisition.timing, acquisition.metric)
        if outcome == "received":
            note += ", payload as sent" if recovered else ", payload wrong"

        # A burst taken at its second preamble half is placed two samples later as well, where the
        # half falls past the window, to show that its samples carry the payload at the true timing.
        if kind == REPEAT:
            moved, moved_outcome, moved_recovered = model_slot(block, lead, payload, d + 2, leaf, noise_block, symbols)
            if moved_outcome != "received" or abs(moved.timing - d - 2) > 1 or not moved_recovered:
                raise ValueError("%s: at d = %d the lane model gives %s at timing %d" % (
                    name, d + 2, moved_outcome, moved.timing))
            note += "; at d %d received at timing %d, payload as sent" % (d + 2, moved.timing)
        elif outcome != "received" or abs(acquisition.timing - d) > 1 or not recovered:
            raise ValueError("%s: the lane model does not receive it at d = %d" % (name, d))
        notes.append(note)

        tags = kind | (int(round(rise * 100)) << 8) | ((int(round(delay * 10)) & 0xFF) << 20)
        entries.append([len(samples) + SAMPLE_BASE - NOISE_SAMPLES, len(block), len(nibbles), payload, lead, d,
                        leaf, tags])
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
