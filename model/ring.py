"""Reference model of the register ring: frames, node register maps and the path through the ring."""

WRITE = 0x80
HOPS_TAKEN = 0xF
TAKEN = 0x01
REFUSED = 0x02
MISSING = 0x04

LANES = 8
# each node registers every byte, and the top registers the ring once more before ring_out
RING_LATENCY = 1 + LANES + 1

COMMIT = 0x08
SNAPSHOT = 0x09
ACC_LANE = 0x0A
ACC_CMD = 0x0B
ACC_ADDR = 0x0C
ACC_GO = 0x0D
LANE_STATUS = 0x10
TOP_STATUS = 0x20
ACC_WDATA = 0x40
ACC_RDATA = 0x50


def frame(write, hops, address, data=0):
    return [(WRITE if write else 0) | (hops & 0xF), address & 0xFF, data & 0xFF, 0]


def default_bytes(defaults):
    return [(defaults >> (8 * k)) & 0xFF for k in range(8)]


class Register:
    def __init__(self, name, address, access, reset):
        self.name = name
        self.address = address
        self.access = access
        self.reset = reset


def register_map(kind, defaults=0):
    registers = []
    for k, value in enumerate(default_bytes(defaults)):
        registers.append(Register("SETTING%d" % k, k, "rw", value))
    registers.append(Register("COMMIT", COMMIT, "w, r pending", 0x01))
    registers.append(Register("SNAPSHOT", SNAPSHOT, "w, r done", 0x00))
    if kind == "lane":
        for k in range(16):
            registers.append(Register("STATUS%d" % k, LANE_STATUS + k, "r", 0x00))
        return registers
    registers.append(Register("ACC_LANE", ACC_LANE, "rw", 0x00))
    registers.append(Register("ACC_CMD", ACC_CMD, "rw", 0x00))
    registers.append(Register("ACC_ADDR", ACC_ADDR, "rw", 0x00))
    registers.append(Register("ACC_GO", ACC_GO, "w, r busy", 0x00))
    for k in range(32):
        registers.append(Register("STATUS%d" % k, TOP_STATUS + k, "r", 0x00))
    for k in range(16):
        registers.append(Register("ACC_WDATA%d" % k, ACC_WDATA + k, "rw", 0x00))
    for k in range(16):
        registers.append(Register("ACC_RDATA%d" % k, ACC_RDATA + k, "r", 0x00))
    return registers


class Node:
    """One ring node. The values that come from the dsp_clk side (pending,
    snapshot, access busy and read data) are plain attributes that the user
    sets to the state the node is in when a frame reaches it."""

    def __init__(self, kind, defaults=0):
        self.kind = kind
        self.defaults = defaults
        self.registers = {r.address: r for r in register_map(kind, defaults)}
        self.reset()

    def reset(self, access_running=False):
        """A ring reset. The access registers keep their values while an
        access started before the reset still runs on the dsp_clk side."""
        self.holding = default_bytes(self.defaults)
        self.committed = list(self.holding)
        self.pending = True
        self.snapshot_done = False
        self.snapshot = None
        self.snapshot_requests = 0
        self.commits = 0
        self.access_busy = access_running
        if not access_running:
            self.access_fields = {ACC_LANE: 0, ACC_CMD: 0, ACC_ADDR: 0}
            self.wdata = [0] * 16
        self.rdata = None
        self.starts = 0

    def status_bytes(self):
        return 16 if self.kind == "lane" else 32

    def status_base(self):
        return LANE_STATUS if self.kind == "lane" else TOP_STATUS

    def refusable(self, write, address):
        if write:
            if address < 8 or address == COMMIT:
                return "pending"
            if self.kind == "top" and (address in self.access_fields or address == ACC_GO or ACC_WDATA <= address < ACC_WDATA + 16):
                return "busy"
            return None
        if self.kind == "top" and ACC_RDATA <= address < ACC_RDATA + 16:
            return "busy"
        return None

    def read(self, address):
        base = self.status_base()
        if address < 8:
            return self.holding[address]
        if address == COMMIT:
            return int(self.pending)
        if address == SNAPSHOT:
            return (int(self.snapshot is not None) << 1) | int(self.snapshot_done)
        if base <= address < base + self.status_bytes():
            return 0 if self.snapshot is None else self.snapshot[address - base]
        if self.kind == "top":
            if address in self.access_fields:
                return self.access_fields[address]
            if address == ACC_GO:
                return int(self.access_busy)
            if ACC_WDATA <= address < ACC_WDATA + 16:
                return self.wdata[address - ACC_WDATA]
            if ACC_RDATA <= address < ACC_RDATA + 16:
                if self.access_busy or self.rdata is None:
                    return 0
                return self.rdata[address - ACC_RDATA]
        return 0

    def exists(self, write, address):
        register = self.registers.get(address)
        if register is None:
            return False
        return register.access != "r" or not write

    def refused(self, write, address):
        reason = self.refusable(write, address)
        return (reason == "pending" and self.pending) or (reason == "busy" and self.access_busy)

    def peek(self, address):
        """Read data that the node puts into byte 2 of a read frame."""
        if not self.exists(False, address) or self.refused(False, address):
            return 0
        return self.read(address)

    def access(self, write, address, data):
        """Returns the data byte and the status byte that the node puts on a
        complete frame it takes, and applies the frame."""
        if not self.exists(write, address):
            return (data if write else 0), TAKEN | MISSING
        refused = self.refused(write, address)
        if not write:
            if address == self.status_base():
                self.snapshot_requests += 1
            return self.peek(address), TAKEN | (REFUSED if refused else 0)
        if refused:
            return data, TAKEN | REFUSED
        if address < 8:
            self.holding[address] = data
        elif address == COMMIT:
            self.committed = list(self.holding)
            self.commits += 1
        elif address == SNAPSHOT:
            self.snapshot_requests += 1
        elif address == ACC_LANE:
            self.access_fields[address] = data & 0x7
        elif address == ACC_CMD:
            self.access_fields[address] = data & 0x3
        elif address == ACC_ADDR:
            self.access_fields[address] = data
        elif address == ACC_GO:
            self.starts += 1
        elif ACC_WDATA <= address < ACC_WDATA + 16:
            self.wdata[address - ACC_WDATA] = data
        return data, TAKEN


class Ring:
    def __init__(self, lane_defaults=None, top_defaults=0, lanes=LANES):
        if lane_defaults is None:
            lane_defaults = [0] * lanes
        self.nodes = [Node("top", top_defaults)] + [Node("lane", d) for d in lane_defaults]

    def reset(self, access_running=False):
        self.nodes[0].reset(access_running)
        for node in self.nodes[1:]:
            node.reset()

    def latency(self):
        return len(self.nodes) + 1

    def send(self, data):
        """Passes the bytes of one frame, complete or cut short, through the
        ring. Returns the bytes at ring_out and the index of the node that
        took the frame (0 is the top, k + 1 is lane k), or None."""
        out = list(data)
        if not out:
            return out, None
        hops = out[0] & 0xF
        taker = hops if hops < len(self.nodes) else None
        if taker is not None:
            out[0] = (out[0] & 0xF0) | HOPS_TAKEN
        elif hops != HOPS_TAKEN:
            out[0] = (out[0] & 0xF0) | (hops - len(self.nodes))
        if taker is None or len(out) < 3:
            return out, taker
        node = self.nodes[taker]
        write = bool(out[0] & WRITE)
        if len(out) < 4:
            if not write:
                out[2] = node.peek(out[1])
            return out, taker
        value, status = node.access(write, out[1], out[2])
        out[2] = value
        out[3] = (out[3] & 0xF8) | status
        return out, taker
