"""Reference model of the top: grant decoding and rules, timebase, lane queues,
slot events and gate wake term, and the leaf store of one lane.

Times are dsp_clk cycles counted by the scheduler's cycle counter, which is 0
in the first cycle after a dsp reset and is never aligned. The timebase is the
cycle counter plus the offset that the last alignment set.
"""

from dataclasses import dataclass, field

from sequences import GUARD_CYCLES, LEAD_MIN_CYCLES, slot_cycles

LANES = 8
LEAVES = 64
FIFO_WORDS = 8
QUEUE_DEPTH = 4
LEAD_MIN = LEAD_MIN_CYCLES

# decoder stages: the second word is taken in cycle d, the rules see the
# timebase and the lane state of cycle d + 1, and the outcome takes effect at
# the end of cycle d + 3
CHECK_DELAY = 1
DECODE_CYCLES = 4

# a slot event is decided in the scheduler and reaches the lane pins this many
# cycles later; the wake term starts two cycles ahead of the decision
EVENT_DEPTH = 5
WAKE_AHEAD = EVENT_DEPTH + 2

# the enable register follows its terms by one cycle, and the wake term at the
# enable logic runs from two cycles before slot_start to slot_end
ENABLE_FROM = -1
ENABLE_AFTER_END = 1
RESET_TAIL = 8

KIND_GRANT = 0
KIND_ALIGN = 1

REASONS = ("malformed", "unaligned", "late", "overlapping", "queue_full", "incomplete")

# status bytes given to the ring node
STATUS_FLAGS = 0
STATUS_COUNTS = 1
STATUS_ACCEPTED = 7
STATUS_TIMEBASE = 8
STATUS_LEVELS = 12
STATUS_BUSY = 16
STATUS_GATE = 17


def grant_words(lane, leaf, length, time):
    first = (1 << 31) | (KIND_GRANT << 29) | (lane << 26) | (leaf << 20) | (length << 8) | (time >> 24)
    second = time & 0xFFFFFF
    return first, second


def align_words(time):
    first = (1 << 31) | (KIND_ALIGN << 29) | (time >> 24)
    return first, time & 0xFFFFFF


@dataclass
class Command:
    kind: int
    lane: int
    leaf: int
    length: int
    time: int
    malformed: bool

    @classmethod
    def from_words(cls, first, second):
        kind = (first >> 29) & 3
        length = (first >> 8) & 0xFFF
        time = ((first & 0xFF) << 24) | (second & 0xFFFFFF)
        malformed = kind >= 2 or ((second >> 24) & 0x7F) != 0 or (kind == KIND_GRANT and length == 0)
        return cls(kind, (first >> 26) & 7, (first >> 20) & 63, length, time, malformed)


class Decoder:
    """First-word marker rule over the word stream."""

    def __init__(self):
        self.first = None
        self.incomplete = 0

    def flush(self):
        self.first = None

    def feed(self, word):
        if word >> 31:
            if self.first is not None:
                self.incomplete += 1
            self.first = word
            return None
        if self.first is None:
            self.incomplete += 1
            return None
        first, self.first = self.first, None
        return Command.from_words(first, word)


@dataclass
class Slot:
    lane: int
    leaf: int
    length: int
    start: int
    accepted: int
    time: int = 0

    @property
    def end(self):
        return self.start + slot_cycles(self.length) - 1

    @property
    def wake(self):
        return self.start - WAKE_AHEAD

    @property
    def free(self):
        return self.start + slot_cycles(self.length) + GUARD_CYCLES


@dataclass
class Counters:
    flags: dict = field(default_factory=lambda: {reason: 0 for reason in REASONS})
    counts: dict = field(default_factory=lambda: {reason: 0 for reason in REASONS})
    accepted: int = 0

    def drop(self, reason):
        self.flags[reason] = 1
        self.counts[reason] = min(self.counts[reason] + 1, 255)

    def status_bytes(self):
        flags = sum(self.flags[reason] << bit for bit, reason in enumerate(REASONS))
        return [flags] + [self.counts[reason] for reason in REASONS] + [self.accepted & 0xFF]


class Scheduler:
    """Grant rules, timebase, lane queues and slot events."""

    def __init__(self):
        self.offset = 0
        self.aligned = False
        self.slots = {lane: [] for lane in range(LANES)}
        self.counters = Counters()
        self.outcomes = []

    def timebase(self, cycle):
        return (cycle + self.offset) & 0xFFFFFFFF

    def level(self, lane, cycle):
        """Grants waiting in the lane's queue in a cycle; a grant leaves at its wake."""
        return sum(1 for slot in self.slots[lane]
                   if slot.accepted + DECODE_CYCLES <= cycle and slot.wake >= cycle)

    def last(self, lane):
        return self.slots[lane][-1] if self.slots[lane] else None

    def command(self, command, taken):
        """Apply a complete command whose second word the decoder took in cycle taken."""
        check = taken + CHECK_DELAY
        outcome = self._rules(command, check)
        if outcome == "aligned":
            # the timebase shows T in the cycle after the outcome
            self.offset = (command.time - (taken + DECODE_CYCLES)) & 0xFFFFFFFF
            self.aligned = True
        elif outcome == "accepted":
            lead = (command.time - self.timebase(check)) & 0xFFFFFFFF
            self.slots[command.lane].append(Slot(command.lane, command.leaf, command.length,
                                                 check + lead, taken, command.time))
            self.counters.accepted += 1
        else:
            self.counters.drop(outcome)
        self.outcomes.append((taken, command, outcome))
        return outcome

    def _rules(self, command, check):
        if command.malformed:
            return "malformed"
        if command.kind == KIND_ALIGN:
            return "aligned"
        if not self.aligned:
            return "unaligned"
        lead = (command.time - self.timebase(check)) & 0xFFFFFFFF
        if lead < LEAD_MIN or lead >= 1 << 31:
            return "late"
        last = self.last(command.lane)
        if last is not None and check + lead < last.free:
            return "overlapping"
        if self.level(command.lane, check) >= QUEUE_DEPTH:
            return "queue_full"
        return "accepted"

    def events(self, lane):
        """Slot events at the lane pins: (slot_start cycle, slot_end cycle, leaf, length)."""
        return [(slot.start, slot.end, slot.leaf, slot.length) for slot in self.slots[lane]]

    def wake_window(self, lane):
        """Cycles in which the wake term holds the lane's enable register high."""
        return [(slot.start + ENABLE_FROM, slot.end + ENABLE_AFTER_END) for slot in self.slots[lane]]


def run_commands(words_taken, flush_cycles=()):
    """words_taken: (cycle, word) pairs in the order the decoder takes them.
    flush_cycles: cycles in which the dsp_clk side of the FIFO flushes. A
    command completed in a flushing cycle is dropped. Returns the scheduler
    with its outcomes and counters."""
    decoder = Decoder()
    scheduler = Scheduler()
    flushes = sorted(flush_cycles)
    for cycle, word in words_taken:
        while flushes and flushes[0] < cycle:
            decoder.flush()
            flushes.pop(0)
        command = decoder.feed(word)
        if flushes and flushes[0] == cycle:
            decoder.flush()
            command = None
        if command is not None:
            scheduler.command(command, cycle)
    scheduler.counters.counts["incomplete"] = min(decoder.incomplete, 255)
    scheduler.counters.flags["incomplete"] = int(decoder.incomplete > 0)
    return scheduler


def default_seed(eq_taps, index):
    """Seed word of a leaf whose valid flag is clear."""
    word = 0
    if index == 3:
        return word
    for slot in range(8):
        tap = 8 * index + slot
        filter_index, position = divmod(tap, 6)
        if filter_index in (0, 3) and position == eq_taps // 2:
            word |= 64 << (16 * slot)
    return word


ACCESS_READ = 0
ACCESS_WRITE = 1
ACCESS_CLEAR = 2
ACCESS_FLAGS = 3


class LeafStore:
    """One lane's leaf store, cycle by cycle, as seen at its own pins.

    Inputs of a cycle: slot_start with its leaf (from the event pipeline),
    a writeback word at the lane's wb_ pins, and the ring access request as
    it reaches the store. Outputs: the SRAM operation issued in the cycle, the
    seed word at the lane's seed_ pins and the access result at the store.
    A read of a word that was never written gives None, where the SRAM holds
    an unknown value.
    """

    def __init__(self, eq_taps=3):
        self.eq_taps = eq_taps
        self.memory = {}
        self.flags = [0] * LEAVES
        self.reset()

    def reset(self):
        self.flags = [0] * LEAVES
        self.wb_register = None
        self.wb_count = 0
        self.seed = None
        self.access_wait = False
        self.read_stage = None
        self.seed_out = None
        self.done_out = False
        self.rdata = 0

    def step(self, slot_leaf=None, wb=None, access=None):
        """access: (cmd, addr, wdata) while acc_req for this lane is high, else None."""
        out = {"seed": self.seed_out, "done": self.done_out, "rdata": self.rdata, "sram": None}

        # result registers load from the read stage and the flags as they stand
        seed_out = None
        done_out = False
        rdata = self.rdata
        stage = self.read_stage
        if stage is not None and stage[0] == "seed":
            seed_out = (stage[1], stage[2])
            rdata = stage[2]
        elif stage is not None:
            cmd, word = stage[1], stage[2]
            if cmd == ACCESS_FLAGS:
                word = sum(bit << leaf for leaf, bit in enumerate(self.flags))
            rdata = word if cmd in (ACCESS_READ, ACCESS_FLAGS) else 0
            done_out = True

        # one SRAM access a cycle: writeback, then seed read, then ring access
        seed_go = self.seed is not None and self.wb_register is None
        access_go = (access is not None and not self.access_wait
                     and self.wb_register is None and not seed_go)

        issued = None
        if self.wb_register is not None:
            index, leaf, data = self.wb_register
            self.memory[4 * leaf + index] = data
            out["sram"] = ("write", 4 * leaf + index)
            if self.wb_count == 3:
                self.flags[leaf] = 1
            self.wb_count = (self.wb_count + 1) & 3
        elif seed_go:
            leaf, step, from_sram = self.seed
            if step == 0:
                from_sram = bool(self.flags[leaf])
            if from_sram:
                word = self.memory.get(4 * leaf + step, 0)
                out["sram"] = ("read", 4 * leaf + step)
            else:
                word = default_seed(self.eq_taps, step)
            issued = ("seed", step, word)
            self.seed = None if step == 3 else (leaf, step + 1, from_sram)

        if access_go:
            cmd, addr, wdata = access
            if cmd == ACCESS_READ:
                out["sram"] = ("read", addr)
                issued = ("access", cmd, self.memory.get(addr))
            elif cmd == ACCESS_WRITE:
                out["sram"] = ("write", addr)
                issued = ("access", cmd, 0)
                self.memory[addr] = wdata
            else:
                if cmd == ACCESS_CLEAR:
                    self.flags = [0] * LEAVES
                issued = ("access", cmd, None)
            self.access_wait = True
        elif access is None:
            self.access_wait = False

        self.seed_out = seed_out
        self.done_out = done_out
        self.rdata = rdata
        self.read_stage = issued

        # a slot start restarts the seed sequence
        if slot_leaf is not None:
            self.seed = (slot_leaf, 0, False)
        self.wb_register = wb
        return out


if __name__ == "__main__":
    scheduler = Scheduler()
    taken = 10
    for words in (align_words(1000), grant_words(2, 5, 100, 1400), grant_words(2, 6, 10, 1500)):
        print(hex(words[0]), hex(words[1]), scheduler.command(Command.from_words(*words), taken))
        taken += 3
    print(scheduler.events(2))
    print(["%032x" % default_seed(5, index) for index in range(4)])
