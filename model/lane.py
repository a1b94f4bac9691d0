"""Cycle-true model of one lane at its ports: the front end feeding the back-end model."""

from dataclasses import dataclass, field

import lane_frontend as fe
import lane_backend

PORT_NAMES = ("sym_valid", "sym_data", "sym_leaf", "sym_first", "sym_last", "sym_error",
              "wb_valid", "wb_index", "wb_leaf", "wb_data", "busy")

# port cycles after slot_start
BUSY_RISE = 2
# busy stays high to this cycle at least, so that the seed check of cycle 13 has its clock
BUSY_HOLD = 13
FAIL_LATENCY = fe.DECISION_LATENCY + 1
ABORT_LATENCY = 2
LATE_LATENCY = 7

# status byte 1
RESULT_FOUND = 1
RESULT_WRITTEN = 2
RESULT_FAILED = 4
RESULT_SWAPPED = 8
RESULT_STORED = 16
RESULT_ENDED = 32
RESULT_LATE = 64


def late_fail_latency(position):
    """Failure beat of a late preamble whose guard metric at sample position first exceeded the
    bound. It waits for the decision as well."""
    return max(FAIL_LATENCY + 1, position + LATE_LATENCY)


@dataclass
class Burst:
    start: int
    leaf: int
    payload: int
    settings: fe.Settings
    state: fe.State
    acquisition: fe.Acquisition = None
    stream: list = field(default_factory=list)
    failed: int = 0
    fail_cycle: int = -1
    end: int = 0
    late: int = 0
    ended: int = 0

    @property
    def outcome(self):
        if self.ended:
            return "ended early"
        if self.late:
            return "late preamble"
        if self.failed:
            return "missed preamble"
        return "received"

    @property
    def result(self):
        """Status byte 1 after the burst. Bits 3 and 4 of a slot that ended before the decision
        come from the burst before it in the lane and are left 0 here."""
        acquisition = self.acquisition
        decided = not self.ended or self.fail_cycle >= self.start + FAIL_LATENCY + 1
        value = RESULT_FAILED if self.failed else RESULT_WRITTEN
        if decided:
            value |= RESULT_SWAPPED * acquisition.swap + RESULT_STORED * acquisition.stored_used
            if acquisition.found and not self.late:
                value |= RESULT_FOUND
        if self.ended:
            value |= RESULT_ENDED
        if self.late:
            value |= RESULT_LATE
        return value


class Lane:
    def __init__(self, eq_taps=3, settings=None, backend=None, late_check=True):
        self.eq_taps = eq_taps
        self.settings = settings or fe.Settings()
        self.backend_class = backend or lane_backend.LaneBackend

        # release 1.0 has no late-preamble check
        self.late_check = late_check

    def run(self, stim, cycles=None):
        """Per-cycle lists named after the lane's input ports (samples as 6-bit fields, and an
        optional cfg list of the ring node's settings word) in, per-cycle lists of the sym_, wb_
        and busy outputs out."""
        cycles = cycles or len(stim["smp_valid"])
        rst_n = stim.get("dsp_rst_n", [1] * cycles)
        cfg = stim.get("cfg")

        def accepted(name, t):
            return 0 <= t < cycles and rst_n[t] and stim[name][t]

        def sample(t):
            if not accepted("smp_valid", t):
                return (0, 0), (0, 0)
            return ((fe.wrap(stim["smp_xi"][t], 6), fe.wrap(stim["smp_xq"][t], 6)),
                    (fe.wrap(stim["smp_yi"][t], 6), fe.wrap(stim["smp_yq"][t], 6)))

        def settings_at(t):
            return fe.Settings.from_bytes(cfg[t]) if cfg else self.settings

        # the lane's logic sees a reset one cycle after its pin
        internal_reset = [t + 1 for t in range(cycles) if not rst_n[t]]

        bursts = []
        for start in range(cycles):
            if not accepted("slot_start", start):
                continue
            word = 0
            for t in range(start, min(cycles, start + fe.DECISION_LATENCY - 2)):
                if accepted("seed_valid", t) and stim["seed_index"][t] == 3:
                    word = stim["seed_data"][t]
            bursts.append(Burst(start, stim["slot_leaf"][start], stim["slot_length"][start],
                                settings_at(min(start + 1, cycles - 1)), fe.State.from_word(word)))

        for number, burst in enumerate(bursts):
            following = bursts[number + 1].start + 1 if number + 1 < len(bursts) else cycles + 10000
            burst.end = min([r for r in internal_reset if r > burst.start] + [following])
            count = fe.samples_needed(burst.payload) + fe.HALF_SPAN
            pairs = [sample(burst.start + n) for n in range(count)]
            samples_x = [p[0] for p in pairs]
            samples_y = [p[1] for p in pairs]
            acquisition = fe.acquire(samples_x, samples_y, burst.settings, burst.state)
            burst.acquisition = acquisition

            # a slot_end before the first payload sample ends the burst
            peak = acquisition.timing + fe.SEARCH_FIRST
            late = self.late_check and acquisition.found and acquisition.late
            if late:
                decision = late_fail_latency(acquisition.late_position)
                limit = decision - ABORT_LATENCY + 1
            elif acquisition.found:
                limit = peak + fe.PAYLOAD_OFFSET
            else:
                decision = FAIL_LATENCY
                limit = fe.DECISION_LATENCY
            abort = None
            for t in range(burst.start + 1, min(cycles, burst.start + limit)):
                if accepted("slot_end", t):
                    abort = t - burst.start
                    break
            if abort is not None:
                burst.failed = 1
                burst.ended = 1
                burst.fail_cycle = burst.start + abort + ABORT_LATENCY
                burst.late = int(late and abort + ABORT_LATENCY == decision)
                if acquisition.found and not late:
                    burst.stream = fe.stream(samples_x, samples_y, acquisition, burst.payload,
                                             stop=abort - 1 - fe.TAP_DEPTH)
            elif not acquisition.found or late:
                burst.failed = 1
                burst.late = int(late)
                burst.fail_cycle = burst.start + decision
            else:
                burst.stream = fe.stream(samples_x, samples_y, acquisition, burst.payload)

        # back-end inputs, cycle by cycle
        stream_at = {}
        settings_from = []
        for burst in bursts:
            for s in burst.stream:
                t = burst.start + s.index + fe.FRONT_LATENCY
                if t <= burst.end:
                    stream_at[t] = s
            settings_from.append((burst.start + BUSY_RISE, burst.settings))

        backend = self.backend_class(self.eq_taps)
        backend_out = []
        out = (0, 0, 0, 0)
        settings = fe.Settings.from_bytes(0)
        pending = list(settings_from)
        for t in range(cycles):
            while pending and pending[0][0] <= t:
                settings = pending.pop(0)[1]
            backend.mu_train = settings.mu_train
            backend.mu_track = settings.mu_track
            backend.cr_gain = settings.cr_gain
            words = backend.taps_words()
            backend_out.append(dict(valid=out[0], data=out[1], first=out[2], last=out[3],
                                    taps=words, power=backend.error_power()))
            if t == 0 or not rst_n[t - 1]:
                backend.reset()
                out = (0, 0, 0, 0)
                continue
            inputs = dict(burst_start=int(bool(accepted("slot_start", t - 1))))
            if accepted("seed_valid", t - 1) and stim["seed_index"][t - 1] != 3:
                inputs.update(seed_valid=1, seed_index=stim["seed_index"][t - 1],
                              seed_data=stim["seed_data"][t - 1])
            s = stream_at.get(t)
            if s is not None:
                inputs.update(valid=1, phase=s.phase, sample=(s.xi, s.xq, s.yi, s.yq), kind=s.kind,
                              first=s.first, last=s.last)
            out = backend.cycle(**inputs)

        ports = {name: [0] * cycles for name in PORT_NAMES}
        for burst in bursts:
            end = min(cycles, burst.end + 1)
            last_activity = burst.start + 1
            if burst.stream:
                last_activity = burst.start + burst.stream[-1].index + fe.FRONT_LATENCY
            if burst.failed:
                t = burst.fail_cycle
                if t < end:
                    for name, value in (("sym_valid", 1), ("sym_first", 1), ("sym_last", 1),
                                        ("sym_error", 1), ("sym_leaf", burst.leaf)):
                        ports[name][t] = value
                last_activity = max(last_activity, t)
            else:
                symbols_done = cycles + 10000
                for t in range(burst.start + BUSY_RISE, end):
                    beat = backend_out[t - 1]
                    if beat["valid"]:
                        ports["sym_valid"][t] = 1
                        ports["sym_data"][t] = beat["data"]
                        ports["sym_first"][t] = beat["first"]
                        ports["sym_last"][t] = beat["last"]
                        ports["sym_leaf"][t] = burst.leaf
                        if beat["last"]:
                            symbols_done = t
                            break
                final = burst.stream[-1 - fe.STREAM_TAIL]
                first_word = burst.start + final.index + fe.FRONT_LATENCY + fe.WRITEBACK_DELAY
                acquisition = burst.acquisition
                state = fe.State(frequency=acquisition.frequency, timing=acquisition.timing,
                                 swap=acquisition.swap, direct=acquisition.direct,
                                 cross=acquisition.cross, valid=1).to_word()
                for index in range(4):
                    t = first_word + index
                    if t >= end:
                        break
                    ports["wb_valid"][t] = 1
                    ports["wb_index"][t] = index
                    ports["wb_leaf"][t] = burst.leaf
                    ports["wb_data"][t] = backend_out[t - 1]["taps"][index] if index < 3 else state
                last_activity = max(first_word + 3, symbols_done)
            last_activity = max(last_activity, burst.start + BUSY_HOLD)
            for t in range(burst.start + BUSY_RISE, min(end, last_activity + 1)):
                ports["busy"][t] = 1
        self.bursts = bursts
        self.backend_out = backend_out
        return ports
