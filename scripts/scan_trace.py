import re
from dataclasses import dataclass, field

FUNCTIONAL_CLOCKS = ("dsp_clk", "mac_clk", "ring_clk")
SHIFT_CLOCK = "scan_clk"

# first stage of a bmrx_sync2, under any naming that synthesis gives its register
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|[./])meta($|\$|\\?\[|_reg)")


def kind_of(master, masters):
    cell = masters.get(master)
    if cell is not None and cell.kind.startswith("BLOCK"):
        return "macro"
    if re.match(r"SDF[HL]x", master):
        return "scan_flop"
    if re.match(r"(DFF|ASYNC_DFF)", master):
        return "flop"
    if re.match(r"(DLL|DHL)x", master):
        return "latch"
    if re.match(r"ICGx", master):
        return "clock_gate"
    if re.match(r"(BUFx|HB\dx)", master):
        return "buffer"
    if re.match(r"(INVx|CKINVDCx)", master):
        return "inverter"
    if re.match(r"(TAPCELL|FILLER|DECAP)", master):
        return "physical"
    if cell is not None and not cell.pins:
        return "physical"
    return "logic"


@dataclass
class Chain:
    index: int
    elements: list = field(default_factory=list)
    inversions: int = 0
    error: str = ""

    @property
    def flops(self):
        return [name for name, kind in self.elements if kind == "flop"]

    @property
    def latches(self):
        return [name for name, kind in self.elements if kind == "latch"]


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.kinds = {name: kind_of(master, netlist.masters) for name, master in netlist.instances.items()}
        self.sources = {}

    def _continuations(self, net, depth=0, inverted=0, seen=None):
        seen = set() if seen is None else seen
        if net in seen or depth > 256:
            return []
        seen.add(net)
        found = []
        for instance, pin in self.netlist.loads(net):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append((instance, pin, inverted))
                continue
            kind = self.kinds[instance]
            if kind == "scan_flop" and pin == "SI":
                found.append((instance, pin, inverted))
            elif kind == "latch" and pin == "D":
                found.append((instance, pin, inverted))
            elif kind == "macro" and pin.startswith("scan_in"):
                found.append((instance, pin, inverted))
            elif kind in ("buffer", "inverter"):
                for output in self.netlist.output_of(instance):
                    step = 1 if kind == "inverter" else 0
                    found.extend(self._continuations(self.netlist.pin_net[(instance, output)],
                                                     depth + 1, inverted + step, seen))
        return found

    def chain(self, index, limit=200000):
        chain = Chain(index)
        start = f"scan_in[{index}]"
        target = f"scan_out[{index}]"
        if start not in self.netlist.ports or target not in self.netlist.ports:
            chain.error = f"no port {start} or {target}"
            return chain
        net = self._port_net(start)
        visited = set()
        while True:
            found = self._continuations(net) if net is not None else []
            if not found:
                last = chain.elements[-1][0] if chain.elements else start
                chain.error = f"broken after {last}"
                return chain
            if len(found) > 1:
                names = ", ".join(f"{instance}/{pin}" for instance, pin, _ in found[:4])
                chain.error = f"forks after {chain.elements[-1][0] if chain.elements else start} into {names}"
                return chain
            instance, pin, inverted = found[0]
            chain.inversions += inverted
            if instance == "PIN":
                if pin != target:
                    chain.error = f"ends on {pin}, not {target}"
                return chain
            if instance in visited:
                chain.error = f"loops at {instance}"
                return chain
            visited.add(instance)
            kind = self.kinds[instance]
            if kind == "scan_flop":
                chain.elements.append((instance, "flop"))
                chain.inversions += 1
                net = self.netlist.pin_net.get((instance, "QN"))
            elif kind == "latch":
                chain.elements.append((instance, "latch"))
                net = self.netlist.pin_net.get((instance, "Q"))
            else:
                bit = pin[pin.index("["):]
                chain.elements.append((f"{instance}/{pin}", "block"))
                net = self.netlist.pin_net.get((instance, "scan_out" + bit))
            if len(chain.elements) > limit:
                chain.error = "longer than any chain can be"
                return chain

    def _port_net(self, port):
        for net, terminals in self.netlist.net_terminals.items():
            if ("PIN", port) in terminals:
                return net
        return None

    def clock_sources(self, net, depth=0):
        # a clock gate is followed through its clock pin only, so that its enable logic is left out
        if net in self.sources:
            return self.sources[net]
        if depth > 64:
            return {"deep"}
        self.sources[net] = set()
        driver = self.netlist.driver(net)
        if driver is None:
            result = {"undriven"}
        elif driver[0] == "PIN":
            result = {driver[1]}
        else:
            instance = driver[0]
            kind = self.kinds[instance]
            if kind == "clock_gate":
                pins = ["CLK"]
            elif kind in ("scan_flop", "flop", "latch", "macro"):
                pins = []
                result = {f"register {instance}"}
            else:
                pins = self.netlist.inputs_of(instance)
                if not pins:
                    result = {"constant"}
            if pins:
                result = set()
                for pin in pins:
                    result |= self.clock_sources(self.netlist.pin_net[(instance, pin)], depth + 1)
        self.sources[net] = result
        return result

    def clock_domain(self, instance, pin="CLK"):
        net = self.netlist.pin_net.get((instance, pin))
        if net is None:
            return "unconnected"
        sources = self.clock_sources(net)
        functional = sorted(sources & set(FUNCTIONAL_CLOCKS))
        if len(functional) == 1:
            return functional[0]
        if not functional and sources == {SHIFT_CLOCK}:
            return SHIFT_CLOCK
        return "unknown (" + ", ".join(sorted(sources)[:3]) + ")"

    def enable_source(self, instance, pin="SE"):
        net = self.netlist.pin_net.get((instance, pin))
        inversions = 0
        for _ in range(64):
            if net is None:
                return "unconnected", inversions
            driver = self.netlist.driver(net)
            if driver is None:
                return "undriven", inversions
            if driver[0] == "PIN":
                return driver[1], inversions
            kind = self.kinds[driver[0]]
            if kind not in ("buffer", "inverter"):
                return f"{self.netlist.instances[driver[0]]} {driver[0]}", inversions
            inversions += kind == "inverter"
            inputs = self.netlist.inputs_of(driver[0])
            net = self.netlist.pin_net[(driver[0], inputs[0])]
        return "deep", inversions


def check_chains(tracer, indices):
    rows = []
    faults = []
    on_chain = {}
    for index in indices:
        chain = tracer.chain(index)
        if chain.error:
            faults.append(f"chain {index} {chain.error}")
            rows.append((index, len(chain.flops), len(chain.latches), "-", chain.error))
            continue
        domains = []
        previous = None
        for position, (name, kind) in enumerate(chain.elements):
            if kind == "block":
                previous = None
                continue
            domain = tracer.clock_domain(name)
            if domain.startswith("unknown") or domain == "unconnected":
                faults.append(f"chain {index}: clock of {name} is {domain}")
            if kind == "flop":
                on_chain.setdefault(name, []).append(index)
                if domain not in domains:
                    domains.append(domain)
                if previous is not None and previous[1] != domain:
                    latch = chain.elements[position - 1] if position else None
                    if latch is None or latch[1] != "latch":
                        faults.append(f"chain {index} crosses from {previous[1]} to {domain} at {name} without a lock-up latch")
                    elif tracer.clock_domain(latch[0]) != previous[1]:
                        faults.append(f"chain {index}: lock-up latch {latch[0]} is not clocked by {previous[1]}")
                previous = (name, domain)
        last = next((name for name, kind in reversed(chain.elements) if kind != "latch"), None)
        if last and SYNCHRONIZER_FIRST_STAGE.search(last):
            faults.append(f"chain {index} ends on synchronizer first stage {last}")
        rows.append((index, len(chain.flops), len(chain.latches), "+".join(domains) or "-",
                     last or "-"))
    return rows, faults, on_chain
