"""Outcome of a burst at every arrival in its slot, in release 1.0 and with the late-preamble guard."""

import argparse
import cmath
import math
import random
import sys
from concurrent.futures import ProcessPoolExecutor

import channel
import lane
import lane_frontend as fe
import sequences
import top

PAYLOAD = 64
EQ_TAPS = 3
ARRIVALS = range(0, 131)
WINDOW_LAST = 64
SLOT_AT = 16
SEED = 1

HALF = math.sqrt(0.5)
SWAPPED = ((0j, 1 + 0j), (1 + 0j, 0j))
MIXED = ((complex(HALF, 0.0), complex(-HALF, 0.0)), (complex(HALF, 0.0), complex(HALF, 0.0)))
QUARTER_TURN_MIX = ((complex(HALF, 0.0), complex(0.0, HALF)), (complex(0.0, HALF), complex(HALF, 0.0)))

# channel cases: name, leaf, gain of the first preamble half, gain from the second half on
CASES = [
    ("nominal", "ideal", 1.0, 1.0),
    ("leaf", "random", 1.0, 1.0),
    ("offset", "offset", 1.0, 1.0),
    ("range+", "range+", 1.0, 1.0),
    ("range-", "range-", 1.0, 1.0),
    ("weak", "quarter", 0.25, 0.25),
    ("strong", "random", 2.3, 2.3),
    ("rising", "random", 0.35, 2.3),
    ("swapped", "swapped", 1.0, 1.0),
    ("mixed", "mixed", 1.0, 1.0),
    ("circular", "quarter", 1.0, 1.0),
    ("noise", None, 1.0, 1.0),
]

CASE_TEXT = {
    "nominal": "no delay, frequency offset, echo or rotation",
    "leaf": "a leaf's channel drawn as for the benches",
    "offset": "a leaf's channel with a frequency offset of 0.01 of the symbol rate (5 x 10^-3 turn per sample)",
    "range+": "a leaf's channel with a frequency offset of +7.2 x 10^-3 turn per sample",
    "range-": "a leaf's channel with a frequency offset of -7.2 x 10^-3 turn per sample",
    "weak": "0.25 of the level, polarizations mixed half and half with a quarter turn",
    "strong": "2.3 times the level, clipped",
    "rising": "0.35 of the level to the end of the first preamble half, 2.3 times after it",
    "swapped": "received X and Y exchanged",
    "mixed": "polarizations mixed half and half",
    "circular": "polarizations mixed half and half with a quarter turn",
    "noise": "noise only",
}


# leaf frequency in units of the symbol rate, twice the turns per sample
OFFSETS = {"offset": 0.01, "range+": 0.0144, "range-": -0.0144}


def make_leaf(kind, rng):
    leaf = channel.Leaf(rng)
    if kind == "random":
        return leaf
    if kind in OFFSETS:
        leaf.frequency = OFFSETS[kind]
        return leaf
    leaf.frequency = 0.0
    leaf.delay = 0.0
    leaf.spread = 0.0
    leaf.echo = (0j, 0j)
    leaf.jones = {"ideal": ((1 + 0j, 0j), (0j, 1 + 0j)), "swapped": SWAPPED, "mixed": MIXED,
                  "quarter": QUARTER_TURN_MIX}[kind]
    return leaf


def scaled(sample, gain):
    return tuple(max(channel.SAMPLE_MIN, min(channel.SAMPLE_MAX, int(math.floor(value * gain + 0.5))))
                 for value in sample)


def make_burst(case, trial):
    """One burst of a case with its own noise: samples from LEAD_SAMPLES ahead of the first
    preamble symbol, the on-time offset of that symbol, the payload nibbles and the noise."""
    _, kind, first_gain, gain = next(entry for entry in CASES if entry[0] == case)
    rng = random.Random("%d %s %d" % (SEED, case, trial))
    noise = channel.noise(rng, 2048)
    if kind is None:
        return channel.noise(rng, channel.block_samples(PAYLOAD)), 0, None, noise
    leaf = make_leaf(kind, rng)
    payload_x = channel.random_payload(rng, PAYLOAD)
    payload_y = channel.random_payload(rng, PAYLOAD)
    block = channel.burst(rng, leaf, payload_x, payload_y)
    on_time = int(leaf.delay + 0.5)
    second_half = channel.LEAD_SAMPLES + on_time + 2 * sequences.PREAMBLE_HALF
    if (first_gain, gain) != (1.0, 1.0):
        block = [scaled(sample, first_gain if index < second_half else gain) for index, sample in enumerate(block)]
    nibbles = [channel.symbol_nibble(x, y) for x, y in zip(payload_x, payload_y)]
    return block, on_time, nibbles, noise


def stimulus(block, on_time, noise, d):
    cycles = SLOT_AT + sequences.slot_cycles(PAYLOAD) + sequences.GUARD_CYCLES + 200
    begin = SLOT_AT + d - channel.LEAD_SAMPLES - on_time
    stim = {name: [0] * cycles for name in (
        "smp_valid", "smp_xi", "smp_xq", "smp_yi", "smp_yq", "slot_start", "slot_leaf", "slot_length",
        "slot_end", "seed_valid", "seed_index", "seed_data")}
    for t in range(cycles):
        sample = block[t - begin] if begin <= t < begin + len(block) else noise[t % len(noise)]
        stim["smp_valid"][t] = 1
        for name, value in zip(("smp_xi", "smp_xq", "smp_yi", "smp_yq"), sample):
            stim[name][t] = value & 0x3F
    stim["slot_start"][SLOT_AT] = 1
    stim["slot_leaf"][SLOT_AT] = 1
    stim["slot_length"][SLOT_AT] = PAYLOAD
    stim["slot_end"][SLOT_AT + sequences.slot_cycles(PAYLOAD) - 1] = 1
    for index in range(4):
        stim["seed_valid"][SLOT_AT + 8 + index] = 1
        stim["seed_index"][SLOT_AT + 8 + index] = index
        stim["seed_data"][SLOT_AT + 8 + index] = top.default_seed(EQ_TAPS, index)
    return stim


def acquire_at(block, on_time, noise, d):
    stim = stimulus(block, on_time, noise, d)
    count = fe.SEARCH_LAST + 2 * fe.HALF_SPAN + 1
    samples = []
    for n in range(count):
        t = SLOT_AT + n
        samples.append(tuple(fe.wrap(stim[name][t], 6) for name in ("smp_xi", "smp_xq", "smp_yi", "smp_yq")))
    return fe.acquire([s[:2] for s in samples], [s[2:] for s in samples], fe.Settings(), fe.State())


def row(acquisition, payload_right):
    if not acquisition.found:
        outcome = "missed"
    elif acquisition.late:
        outcome = "late"
    elif payload_right:
        outcome = "received"
    else:
        outcome = "wrong"
    return dict(position=acquisition.position - fe.SEARCH_FIRST, best=acquisition.metric, guard=acquisition.guard,
                late_position=acquisition.late_position, found=acquisition.found, late=acquisition.late,
                right=payload_right, outcome=outcome)


def run_table(case):
    """Every arrival of trial 0 of a case, through the whole lane model of release 1.0."""
    block, on_time, nibbles, noise = make_burst(case, 0)
    rows = []
    for d in ARRIVALS:
        model = lane.Lane(EQ_TAPS, late_check=False)
        ports = model.run(stimulus(block, on_time, noise, d))
        beats = [ports["sym_data"][t] for t in range(len(ports["sym_valid"]))
                 if ports["sym_valid"][t] and not ports["sym_error"][t]]
        right = nibbles is not None and beats == nibbles
        rows.append(row(model.bursts[0].acquisition, right))
    return case, rows


def run_ratios(job):
    """Guard ratio of every found arrival of one trial, acquisition only."""
    case, trial = job
    block, on_time, _, noise = make_burst(case, trial)
    found = []
    for d in ARRIVALS:
        acquisition = acquire_at(block, on_time, noise, d)
        if acquisition.found:
            found.append((d, acquisition.position - fe.SEARCH_FIRST, acquisition.metric, acquisition.guard,
                          acquisition.late))
    return case, trial, found


GROUPS = ("inside the window, timing within one sample", "inside the window, timing further off",
          "d = %d" % (WINDOW_LAST + 1), "d = %d and later" % (WINDOW_LAST + 2))


def group_of(d, position):
    if d <= WINDOW_LAST:
        return GROUPS[0] if abs(position - d) <= 1 else GROUPS[1]
    if d == WINDOW_LAST + 1:
        return GROUPS[2]
    return GROUPS[3]


def spread(items):
    items = sorted(items)
    if not items:
        return None, None, 0, 0
    return items[0], items[-1], len(items), sum(1 for item in items if item[1])


def margins(results, cases=None):
    """Guard ratio max M(g)/M(p) of the found bursts by group: smallest, largest, count and the
    count marked late. Arrival 65 is a group of its own, because the search takes it at 64."""
    groups = {group: [] for group in GROUPS}
    for case, trial, found in results:
        if cases is not None and case not in cases:
            continue
        for d, position, best, guard, late in found:
            groups[group_of(d, position)].append((guard / best, late, case, trial, d, position))
    return [(group,) + spread(groups[group]) for group in GROUPS]


def unmarked(results):
    """Bursts past the window that are found and not marked late, so still written back."""
    return sorted((case, trial, d, position, guard / best) for case, trial, found in results
                  for d, position, best, guard, late in found if d > WINDOW_LAST + 1 and not late)


def where_text(item):
    return "%s burst %d, d = %d, timing %d" % item[2:]


def ratio_text(ratio):
    return "%.3f" % ratio if ratio is not None else "-"


CODES = {"received": "R", "late": "L", "missed": "M", "wrong": "W"}


def list_table(title, heads, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [heads] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    return lines + [""]


def bound_text():
    return "%g" % (fe.LATE_NUMERATOR / fe.LATE_DENOMINATOR)


def case_rows(results, cases):
    """Per case: largest ratio inside the window, bound over it, bursts there marked late, smallest
    ratio past the window, it over the bound, bursts there not marked late, and d = 65."""
    bound = fe.LATE_NUMERATOR / fe.LATE_DENOMINATOR
    rows = []
    for case in cases + [None]:
        summary = dict((entry[0], entry[1:]) for entry in margins(results, None if case is None else [case]))
        inside = summary[GROUPS[0]]
        late = summary[GROUPS[3]]
        edge = summary[GROUPS[2]]
        low = late[0][0] if late[0] else None
        high = inside[1][0] if inside[1] else None
        rows.append([case or "all",
                     ratio_text(high), ratio_text(bound / high) if high else "-", "%d of %d" % (inside[3], inside[2]),
                     ratio_text(low), ratio_text(low / bound) if low is not None else "-",
                     "%d of %d" % (late[2] - late[3], late[2]),
                     "%s to %s, %d of %d" % (ratio_text(edge[0][0]), ratio_text(edge[1][0]), edge[3], edge[2])
                     if edge[2] else "-"])
    return rows


# level-step scan: the first preamble half at 1/sqrt(rise) of the level, the rest at sqrt(rise)
STEP_RISES = (1.0, 2.0, 3.0, 3.5, 4.0, 5.0, 5.5, 5.9, 6.0, 6.6, 8.0, 10.0)
STEP_ARRIVALS = range(0, WINDOW_LAST + 1)


def run_step(job):
    """Found bursts of one trial inside the window at one level rise: within one sample of their
    timing and marked late, within one sample, further off and marked late, further off."""
    rise, trial = job
    block, on_time, _, noise = make_burst("leaf", trial)
    second_half = channel.LEAD_SAMPLES + on_time + 2 * sequences.PREAMBLE_HALF
    first_gain = 1.0 / math.sqrt(rise)
    gain = math.sqrt(rise)
    block = [scaled(sample, first_gain if index < second_half else gain) for index, sample in enumerate(block)]
    counts = [0, 0, 0, 0]
    lowest = None
    for d in STEP_ARRIVALS:
        acquisition = acquire_at(block, on_time, noise, d)
        if not acquisition.found:
            continue
        near = abs(acquisition.position - fe.SEARCH_FIRST - d) <= 1
        slot = 0 if near else 2
        counts[slot] += acquisition.late
        counts[slot + 1] += 1
        if near and acquisition.late and lowest is None:
            lowest = d
    return rise, trial, counts, lowest


# repeat scan: bursts at the window's ends, the first preamble half and the rest at their own gains
REPEAT_LEVELS = ((1.0, 1.0), (0.5, 0.5), (0.35, 0.35), (0.3, 0.3), (0.27, 0.27), (0.25, 0.25), (0.3, 1.0),
                 (0.25, 1.5), (0.2, 2.0), (0.35, 2.3), (0.4, 2.4), (0.5, 3.0))
REPEAT_ARRIVALS = (0, 1, WINDOW_LAST - 1, WINDOW_LAST)
REPEAT_GROUPS = ("d = %d and %d, best at %d or %d" % (WINDOW_LAST - 1, WINDOW_LAST, fe.SEARCH_LAST - 1, fe.SEARCH_LAST),
                 "d = 0 and 1, best at %d or %d" % (fe.SEARCH_LAST - 1, fe.SEARCH_LAST))


def run_repeat(job):
    """Found bursts at d = 0, 1, 63 and 64 whose best position is 125 or 126: the ratio of the metric
    64 positions later to the best, and whether the repeat check or any check marks them late."""
    case, trial, first_gain, gain = job
    block, on_time, _, noise = make_burst(case, trial)
    second_half = channel.LEAD_SAMPLES + on_time + 2 * sequences.PREAMBLE_HALF
    block = [scaled(sample, first_gain if index < second_half else gain) for index, sample in enumerate(block)]
    found = []
    for d in REPEAT_ARRIVALS:
        acquisition = acquire_at(block, on_time, noise, d)
        if not acquisition.found or acquisition.position < fe.SEARCH_LAST - 1:
            continue
        repeat_marked = acquisition.late_position == acquisition.position + fe.HALF_SPAN
        found.append((d, acquisition.repeat / acquisition.repeat_best, repeat_marked, acquisition.late, case, trial,
                      first_gain, gain))
    return found


# phase scan: constant-level bursts without noise or echo, symbols on the even samples and the mean of their
# neighbours between them, at every offset, carrier phase and polarization; levels in steps per component
PHASE_LEVELS = (1.5, 1.6, 1.7, 1.75, 1.8, 1.85, 1.9, 1.95, 2.0, 2.25, 2.5, 3.0, 4.0, 6.0, 9.0, 12.0)
PHASE_OFFSETS = tuple(round(-7.2e-3 + 0.4e-3 * k, 6) for k in range(37)) + (-1.0 / 512, 1.0 / 512, -2.0e-3, 2.0e-3)
PHASE_STEPS = 24
OFFSET_END_TEXT = "7.2 x 10^-3"
PHASE_JONES = {"none": ((1 + 0j, 0j), (0j, 1 + 0j)), "swapped": SWAPPED, "mixed": MIXED,
               "quarter": QUARTER_TURN_MIX}


def even_samples(symbols, d, level, count):
    """Symbol k at sample d + 2k, the samples between two symbols at their mean, zero before and after."""
    out = [0j] * count
    for n in range(max(0, d - 1), count):
        k, odd = divmod(n - d, 2)
        here = symbols[k] if 0 <= k < len(symbols) else 0j
        after = symbols[k + 1] if 0 <= k + 1 < len(symbols) else 0j
        out[n] = level * ((here + after) / 2 if odd else here)
    return out


def run_phase(job):
    """Acquisition of one constant-level burst at d = 0, 1, 63 and 64: the best position, whether it
    is found and marked late, and the ratios of the repeat metric and of M 64 positions after the best."""
    level, offset, jones_name = job
    count = fe.SEARCH_LAST + 2 * fe.HALF_SPAN + 1
    x_symbols = [sequences.qpsk(s) for s in sequences.preamble("x") + sequences.training("x")]
    y_symbols = [sequences.qpsk(s) for s in sequences.preamble("y") + sequences.training("y")]
    (j00, j01), (j10, j11) = PHASE_JONES[jones_name]
    rows = []
    for d in REPEAT_ARRIVALS:
        sent_x = even_samples(x_symbols, d, level, count)
        sent_y = even_samples(y_symbols, d, level, count)
        for step in range(PHASE_STEPS):
            phase = 2.0 * math.pi * step / PHASE_STEPS
            samples_x = []
            samples_y = []
            for n, (a, b) in enumerate(zip(sent_x, sent_y)):
                carrier = cmath.exp(1j * (phase + 2.0 * math.pi * offset * n))
                samples_x.append(quantized((j00 * a + j01 * b) * carrier))
                samples_y.append(quantized((j10 * a + j11 * b) * carrier))
            acquisition = fe.acquire(samples_x, samples_y, fe.Settings(), fe.State())
            if not acquisition.found:
                continue
            position = acquisition.position
            repeat_ratio = None
            metric_ratio = None
            if position >= fe.SEARCH_LAST - 1:
                folded_x = [fe.sum_difference(sample) for sample in samples_x]
                folded_y = [fe.sum_difference(sample) for sample in samples_y]
                repeat = sum(fe.magnitude(value) for value in fe.correlations(folded_x, folded_y,
                                                                              position + fe.HALF_SPAN))
                repeat_ratio = acquisition.repeat / acquisition.repeat_best
                metric_ratio = repeat / acquisition.metric
            repeat_marked = acquisition.late_position == position + fe.HALF_SPAN
            rows.append((d, position - fe.SEARCH_FIRST, acquisition.late, repeat_marked, repeat_ratio, metric_ratio,
                         level, offset, phase, jones_name))
    return rows


def quantized(value):
    return tuple(max(channel.SAMPLE_MIN, min(channel.SAMPLE_MAX, int(math.floor(part + 0.5))))
                 for part in (value.real, value.imag))


def phase_where(item):
    return "d = %d, %g steps, %+.4g turn per sample, %.3f rad, %s" % (item[0], item[6], item[7], item[8], item[9])


def phase_rows(phases):
    """By group: found bursts, those found within one sample of their timing, those whose best lies at
    125 or 126, their smallest or largest ratios, and the marks."""
    items = [item for rows in phases for item in rows]
    rows = []
    late_edge = [item for item in items if item[0] >= WINDOW_LAST - 1]
    near = [item for item in late_edge if abs(item[1] - item[0]) <= 1]
    at_end = [item for item in late_edge if item[4] is not None]
    low = min(at_end, key=lambda item: item[4]) if at_end else None
    low_metric = min(at_end, key=lambda item: item[5]) if at_end else None
    rows.append([REPEAT_GROUPS[0].split(",")[0], "%d" % len(late_edge), "%d" % len(near), "%d" % len(at_end),
                 "%.3f (%s)" % (low[4], phase_where(low)) if low else "-",
                 "%.3f" % low_metric[5] if low_metric else "-",
                 "%d, %d by the repeat" % (sum(item[2] for item in late_edge), sum(item[3] for item in late_edge))])
    early_edge = [item for item in items if item[0] <= 1]
    near = [item for item in early_edge if abs(item[1] - item[0]) <= 1]
    at_end = [item for item in early_edge if item[4] is not None]
    unmarked_end = [item for item in at_end if not item[2] or item[3]]
    high = max(unmarked_end, key=lambda item: item[4]) if unmarked_end else None
    high_metric = max(unmarked_end, key=lambda item: item[5]) if unmarked_end else None
    rows.append([REPEAT_GROUPS[1].split(",")[0], "%d" % len(early_edge), "%d" % len(near), "%d" % len(at_end),
                 "%.3f (%s)" % (high[4], phase_where(high)) if high else "-",
                 "%.3f" % high_metric[5] if high_metric else "-",
                 "%d of %d, %d by the repeat" % (sum(item[2] for item in at_end), len(at_end),
                                                 sum(item[3] for item in at_end))])
    return rows


def repeat_rows(repeats):
    rows = []
    for number, group in enumerate(REPEAT_GROUPS):
        items = sorted(item for found in repeats for item in found if (item[0] <= 1) == (number == 1))
        if not items:
            rows.append([group, "0", "-", "-", "-", "-", "-"])
            continue
        earlier = [item for item in items if item[3] and not item[2]]
        repeat = [item for item in items if item[2]]
        rows.append([group, "%d" % len(items), ratio_text(items[0][1]), ratio_text(items[-1][1]),
                     "%d" % len(earlier), "%d, largest ratio %s" % (len(repeat), ratio_text(repeat[-1][1]))
                     if repeat else "0", "%d" % (len(items) - len(earlier) - len(repeat))])
    return rows


def step_rows(steps):
    rows = []
    for rise in STEP_RISES:
        counts = [0, 0, 0, 0]
        arrivals = []
        for step_rise, trial, found, lowest in steps:
            if step_rise != rise:
                continue
            counts = [a + b for a, b in zip(counts, found)]
            if lowest is not None:
                arrivals.append(lowest)
        rows.append(["%g" % rise, "%.2f" % (1.0 / math.sqrt(rise)), "%.2f" % math.sqrt(rise),
                     "%d of %d" % (counts[0], counts[1]), "%d of %d" % (counts[2], counts[3]),
                     "%d" % min(arrivals) if arrivals else "-"])
    return rows


def write_rst(path, tables, results, steps, repeats, phases, trials):
    cases = [entry[0] for entry in CASES]
    lines = [".. generated by model/arrivals.py with its defaults (%d bursts of every case, about 6 minutes"
             % trials,
             "   on 4 threads), rerun with",
             "   cd model && python3 arrivals.py --rst ../doc/lane_arrivals.inc", ""]

    # margin by case
    lines.append("Guard ratio max M(g)/M(p) over %d bursts of every case at every d from 0 to %d. A burst "
                 "is marked late when %d x M(g) > %d x M(p), a ratio above %s. Inside counts the bursts "
                 "found inside the window within one sample of their timing, past those found from d = %d "
                 "on. The margin inside is %s over the largest ratio there, and past the window the "
                 "smallest ratio there over %s."
                 % (trials, ARRIVALS[-1], fe.LATE_DENOMINATOR, fe.LATE_NUMERATOR, bound_text(),
                    WINDOW_LAST + 2, bound_text(), bound_text()))
    lines.append("")
    lines += list_table("margin by case", ["case", "inside, largest", "inside, margin", "inside, marked late",
                                           "past, smallest", "past, margin", "past, not marked late",
                                           "d = %d, ratios and marked late" % (WINDOW_LAST + 1)],
                        case_rows(results, cases))

    # ratio groups
    lines.append("The same bursts by group, with the burst that gives each extreme:")
    lines.append("")
    rows = []
    for group, low, high, count, marked in margins(results):
        rows.append([group, "%.3f (%s)" % (low[0], where_text(low)) if low else "-",
                     "%.3f (%s)" % (high[0], where_text(high)) if high else "-", count, marked])
    lines += list_table("ratio", ["found bursts", "smallest", "largest", "count", "marked late"], rows)

    missed = unmarked(results)
    if missed:
        lines.append("Bursts past the window that are found and not marked late:")
        lines.append("")
        lines += list_table("not marked", ["case", "burst", "d", "timing", "ratio"],
                            [[case, trial, d, position, ratio_text(ratio)] for case, trial, d, position, ratio in missed])
    else:
        lines.append("Every burst found past the window is marked late.")
        lines.append("")

    # level step
    lines.append("Found bursts inside the window (d = 0 to %d) that are marked late, over %d bursts of the "
                 "leaf case at each level rise, with the first preamble half at 1/sqrt(rise) of the level "
                 "and the rest of the burst at sqrt(rise), clipped:" % (WINDOW_LAST, trials))
    lines.append("")
    lines += list_table("level step", ["rise", "first half", "after it", "within one sample, marked late",
                                       "further off, marked late", "lowest d marked within one sample"],
                        step_rows(steps))

    # repeat
    lines.append("A best position of %d or %d is marked late when %d x R(p + %d) < %d x R(p), a repeat ratio "
                 "R(p + %d)/R(p) below %s. Found bursts at d = 0, 1, %d and %d whose best lies there, over %d "
                 "bursts of every case but noise at each pair of gains, the first preamble half at the first "
                 "gain and the rest of the burst at the second (%s):"
                 % (fe.SEARCH_LAST - 1, fe.SEARCH_LAST, fe.REPEAT_DENOMINATOR, fe.HALF_SPAN, fe.REPEAT_NUMERATOR,
                    fe.HALF_SPAN, "%d/%d" % (fe.REPEAT_NUMERATOR, fe.REPEAT_DENOMINATOR), WINDOW_LAST - 1,
                    WINDOW_LAST, trials, ", ".join("%g and %g" % level for level in REPEAT_LEVELS)))
    lines.append("")
    lines += list_table("repeat", ["found bursts", "count", "smallest ratio", "largest ratio",
                                   "marked late before the repeat", "marked late by the repeat",
                                   "not marked late"], repeat_rows(repeats))

    lines.append("The same check over constant-level bursts without noise, built from their symbols at %s steps "
                 "per component (the symbols on the even samples from d on, the samples between at the mean of "
                 "their neighbours, rounded to 6 bits), at %d frequency offsets from -%s to %s turn per sample "
                 "(steps of 4 x 10^-4, and plus and minus 1/512 and 2 x 10^-3), %d carrier phases %d degrees apart "
                 "and %d polarization cases (%s), at d = 0, 1, %d and %d. For d = %d and %d the smallest ratios "
                 "are given, for d = 0 and 1 the largest of the bursts found at %d or %d that no earlier rule "
                 "marks:" % (", ".join("%g" % level for level in PHASE_LEVELS), len(PHASE_OFFSETS),
                             OFFSET_END_TEXT, OFFSET_END_TEXT, PHASE_STEPS, 360 // PHASE_STEPS,
                             len(PHASE_JONES), ", ".join(PHASE_JONES), WINDOW_LAST - 1, WINDOW_LAST,
                             WINDOW_LAST - 1, WINDOW_LAST, fe.SEARCH_LAST - 1, fe.SEARCH_LAST))
    lines.append("")
    lines += list_table("phase", ["bursts", "found", "found within one sample of their timing",
                                  "best at %d or %d" % (fe.SEARCH_LAST - 1, fe.SEARCH_LAST),
                                  "repeat ratio R(p + %d)/R(p)" % fe.HALF_SPAN, "same for M(p + %d)/M(p)" % fe.HALF_SPAN,
                                  "marked late"], phase_rows(phases))

    # cases
    lines += list_table("cases", ["case", "channel"], [[case, CASE_TEXT[case]] for case in cases])

    # outcome by case
    lines.append("Outcome in release 1.1 of the first burst of every case, from the lane model "
                 "(``model/lane.py``) with the default settings and seed words, arrivals of equal outcomes "
                 "merged. Codes: R received with its payload right, W found with a wrong payload and "
                 "written back, L late preamble, M missed preamble.")
    lines.append("")
    groups = []
    for d in ARRIVALS:
        codes = [CODES[tables[case][d]["outcome"]] for case in cases]
        if groups and groups[-1][2] == codes:
            groups[-1][1] = d
        else:
            groups.append([d, d, codes])
    rows = [[str(first) if first == last else "%d to %d" % (first, last)] + codes for first, last, codes in groups]
    lines += list_table("outcome by case", ["d"] + cases, rows)

    # nominal burst
    lines.append("The nominal burst at every d, with the timing that the search reports, its best position p "
                 "(timing + %d) and g the first guard position that marks it late:" % fe.SEARCH_FIRST)
    lines.append("")
    rows = []
    for d in ARRIVALS:
        entry = tables["nominal"][d]
        if entry["found"]:
            old = "found at timing %d, payload %s" % (entry["position"], "right" if entry["right"] else "wrong")
        else:
            old = "missed"
        rows.append([d, entry["position"], entry["position"] + fe.SEARCH_FIRST, entry["best"], entry["guard"] or "-",
                     ratio_text(entry["guard"] / entry["best"]),
                     entry["late_position"] if entry["late_position"] >= 0 else "-", old, CODES[entry["outcome"]]])
    lines += list_table("nominal burst", ["d", "timing", "p", "M(p)", "max M(g)", "ratio", "g", "release 1.0",
                                          "release 1.1"],
                        rows)

    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=24, help="bursts of every case for the ratios")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--rst", help="write the tables as an include of the specification")
    args = parser.parse_args()

    cases = [entry[0] for entry in CASES]
    with ProcessPoolExecutor(max_workers=args.threads) as pool:
        tables = dict(pool.map(run_table, cases))
        results = list(pool.map(run_ratios, [(case, trial) for case in cases for trial in range(args.trials)]))
        steps = list(pool.map(run_step, [(rise, trial) for rise in STEP_RISES for trial in range(args.trials)]))
        repeats = list(pool.map(run_repeat, [(case, trial) + level for case in cases if case != "noise"
                                             for trial in range(args.trials) for level in REPEAT_LEVELS]))
        phases = list(pool.map(run_phase, [(level, offset, jones) for level in PHASE_LEVELS
                                           for offset in PHASE_OFFSETS for jones in PHASE_JONES], chunksize=8))

    print("%-4s %s" % ("d", " ".join("%-22s" % case for case in cases)))
    for d in ARRIVALS:
        cells = []
        for case in cases:
            entry = tables[case][d]
            cells.append("%-22s" % ("%2d %5d %5d %-8s" % (entry["position"], entry["best"], entry["guard"],
                                                          entry["outcome"])))
        print("%-4d %s" % (d, " ".join(cells)))

    for group, low, high, count, marked in margins(results):
        if low:
            print("%s: %.3f (%s) to %.3f (%s), %d found, %d marked late" % (
                group, low[0], where_text(low), high[0], where_text(high), count, marked))
    print("case  inside-largest  inside-margin  inside-marked  past-smallest  past-margin  past-unmarked  d=65")
    for line in case_rows(results, cases):
        print("  ".join(str(cell) for cell in line))
    for case, trial, d, position, ratio in unmarked(results):
        print("not marked: %s burst %d, d = %d, timing %d, ratio %.3f" % (case, trial, d, position, ratio))
    print("rise  first  after  near-marked  off-marked  lowest-d")
    for line in step_rows(steps):
        print("  ".join(str(cell) for cell in line))
    print("repeat group  count  smallest  largest  marked-before  marked-by-repeat  not-marked")
    for line in repeat_rows(repeats):
        print("  ".join(str(cell) for cell in line))
    for found in repeats:
        for item in found:
            if item[0] <= 1 and not item[3]:
                print("not marked: %s burst %d, d = %d, gains %g and %g, repeat ratio %.3f" % (
                    item[4], item[5], item[0], item[6], item[7], item[1]))
    print("phase group  bursts found  within one sample  best at 125 or 126  extreme repeat ratio  extreme M ratio  "
          "marked late")
    for line in phase_rows(phases):
        print("  ".join(str(cell) for cell in line))
    if args.rst:
        write_rst(args.rst, tables, results, steps, repeats, phases, args.trials)
    return 0


if __name__ == "__main__":
    sys.exit(main())
