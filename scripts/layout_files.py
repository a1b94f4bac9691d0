import gzip
import re
from dataclasses import dataclass, field


class ReadError(Exception):
    pass


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)
    shapes: dict = field(default_factory=dict)


def read_lef(paths, masters=None):
    masters = {} if masters is None else masters
    for path in paths:
        master = None
        pin = None
        layer = None
        with open_text(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif keyword == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
                elif pin is None and keyword == "CLASS":
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif pin is None and keyword == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif keyword == "PIN":
                    pin = words[1]
                    master.pins[pin] = "INPUT"
                    master.shapes[pin] = []
                elif pin is not None and keyword == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin is not None and keyword == "DIRECTION":
                    master.pins[pin] = words[1]
                elif pin is not None and keyword == "LAYER":
                    layer = words[1]
                elif pin is not None and keyword == "RECT":
                    numbers = [float(word) for word in words[1:5]]
                    master.shapes[pin].append((layer, *numbers))
    return masters


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str
    halo: tuple = None


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    use: str
    layers: list
    x: float
    y: float
    rects: list


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


class Def:

    def __init__(self, path):
        with open_text(path) as text:
            self.text = text.read()
        header = self.text[:20000]
        self.design = self._one(r"^\s*DESIGN\s+(\S+)\s*;", header)
        self.dbu = float(self._one(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", header))
        die = self._one(r"^\s*DIEAREA\s+(.*?);", self.text, flags=re.M | re.S)
        points = [float(value) / self.dbu for value in re.findall(r"-?\d+", die)]
        xs, ys = points[0::2], points[1::2]
        self.die = (min(xs), min(ys), max(xs), max(ys))
        self.rows = self._rows()
        self.components = self._components()
        self.pins = self._pins()
        self.nets, self.special_layers = None, None
        del self.text

    def _one(self, pattern, text, flags=re.M):
        match = re.search(pattern, text, flags)
        if not match:
            raise ReadError(f"no match for {pattern!r}")
        return match.group(1)

    def _section(self, name):
        match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", self.text, re.M | re.S)
        return match.group(1) if match else None

    def _rows(self):
        rows = []
        pattern = r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)"
        for site, x, y, count_x, count_y, step_x, step_y in re.findall(pattern, self.text, re.M):
            x0, y0 = int(x) / self.dbu, int(y) / self.dbu
            width = int(count_x) * max(int(step_x), 1) / self.dbu
            rows.append((site, x0, y0, x0 + width))
        return rows

    def _components(self):
        section = self._section("COMPONENTS")
        if section is None:
            raise ReadError("no COMPONENTS section")
        components = {}
        for statement in section.split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name, master = words[1], words[2]
            status, x, y, orient, halo = "UNPLACED", 0.0, 0.0, "N", None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    status = word
                    x = int(words[index + 2]) / self.dbu
                    y = int(words[index + 3]) / self.dbu
                    orient = words[index + 5]
                elif word == "HALO":
                    values = [value for value in words[index + 1:index + 6] if value != "SOFT"][:4]
                    halo = tuple(int(value) / self.dbu for value in values)
            components[name] = Component(name, master, status, x, y, orient, halo)
        return components

    def _pins(self):
        section = self._section("PINS")
        if section is None:
            raise ReadError("no PINS section")
        pins = {}
        for statement in section.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            net = direction = use = ""
            layers, rects = [], []
            x = y = None
            for index, word in enumerate(words):
                following = words[index + 1] if index + 1 < len(words) else ""
                if word == "NET":
                    net = following
                elif word == "DIRECTION":
                    direction = following
                elif word == "USE":
                    use = following
                elif word == "LAYER":
                    numbers = [int(value) for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)][:4]
                    layers.append(following)
                    rects.append((following, *[value / self.dbu for value in numbers]))
                elif word in ("PLACED", "FIXED", "COVER") and following == "(":
                    x = int(words[index + 2]) / self.dbu
                    y = int(words[index + 3]) / self.dbu
            if x is None and not name.startswith(("VDD", "VSS")):
                raise ReadError(f"pin {name} is not placed")
            pins[name] = Pin(name, net or name, direction, use or "SIGNAL", layers, x or 0.0, y or 0.0, rects)
        return pins

    def read_nets(self, path):
        # read apart from the rest, because the nets are the bulk of a DEF
        with open_text(path) as text:
            self.text = text.read()
        self.nets = {}
        section = self._section("NETS")
        if section is None:
            raise ReadError("no NETS section")
        connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        for statement in section.split(";"):
            start = statement.find("-")
            if start < 0:
                continue
            body = statement[start + 1:]
            head = body.split("+", 1)[0]
            words = head.split(None, 1)
            if not words:
                continue
            name = words[0]
            terminals = connection.findall(words[1]) if len(words) > 1 else []
            self.nets[name] = terminals
        self.special_layers = {}
        section = self._section("SPECIALNETS") or ""
        for statement in section.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", statement))
            self.special_layers.setdefault(words[1], set()).update(layers)
        del self.text


class Netlist:

    def __init__(self, masters):
        self.masters = masters
        self.instances = {}
        self.pin_net = {}
        self.net_terminals = {}
        self.ports = {}

    def connect(self, instance, pin, net):
        self.pin_net[(instance, pin)] = net
        self.net_terminals.setdefault(net, []).append((instance, pin))

    def direction(self, instance, pin):
        master = self.masters.get(self.instances[instance])
        if master is None:
            raise ReadError(f"no LEF for {self.instances[instance]} ({instance})")
        if pin not in master.pins:
            raise ReadError(f"{master.name} has no pin {pin}")
        return master.pins[pin]

    def driver(self, net):
        for instance, pin in self.net_terminals.get(net, []):
            if instance == "PIN":
                if self.ports[pin] == "INPUT":
                    return instance, pin
            elif self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def loads(self, net):
        result = []
        for instance, pin in self.net_terminals.get(net, []):
            if instance == "PIN":
                if self.ports[pin] == "OUTPUT":
                    result.append((instance, pin))
            elif self.direction(instance, pin) != "OUTPUT":
                result.append((instance, pin))
        return result

    def inputs_of(self, instance):
        master = self.masters[self.instances[instance]]
        return [pin for pin, direction in master.pins.items()
                if direction == "INPUT" and (instance, pin) in self.pin_net]

    def output_of(self, instance):
        master = self.masters[self.instances[instance]]
        outputs = [pin for pin, direction in master.pins.items()
                   if direction == "OUTPUT" and (instance, pin) in self.pin_net]
        return outputs


def netlist_from_def(layout, masters):
    netlist = Netlist(masters)
    for name, component in layout.components.items():
        netlist.instances[name] = component.master
    for name, pin in layout.pins.items():
        if pin.use in ("POWER", "GROUND"):
            continue
        netlist.ports[name] = pin.direction
    for net, terminals in layout.nets.items():
        for instance, pin in terminals:
            if instance == "PIN":
                if pin in netlist.ports:
                    netlist.net_terminals.setdefault(net, []).append(("PIN", pin))
            elif instance in netlist.instances:
                netlist.connect(instance, pin, net)
            else:
                raise ReadError(f"net {net} names unknown instance {instance}")
    return netlist


# gate-level Verilog

_token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in _token.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open_text(path) as text:
            tokens = list(_tokens(text.read()))
        _parse_modules(tokens, modules)
    return modules


def _parse_modules(tokens, modules):
    position = 0
    count = len(tokens)

    def until(stop, start):
        end = start
        while tokens[end] != stop:
            end += 1
        return end

    while position < count:
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position += 2
        if tokens[position] == "(":
            end = until(")", position)
            module.ports = [token for token in tokens[position + 1:end] if token != ","]
            position = end + 1
        position = until(";", position) + 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            end = until(";", position)
            statement = tokens[position:end]
            position = end + 1
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                body = statement[1:]
                width = None
                if body and body[0] == "[":
                    width = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in body:
                    if name == ",":
                        continue
                    if width:
                        module.ranges[name] = width
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword.upper()
            elif keyword == "assign":
                split = statement.index("=")
                module.assigns.append((statement[1:split], statement[split + 1:]))
            elif keyword in ("timescale",):
                continue
            else:
                master, name = statement[0], statement[1]
                connections = {}
                inner = statement[3:-1]
                index = 0
                while index < len(inner):
                    if inner[index] == ".":
                        pin = inner[index + 1]
                        depth = 0
                        start = index + 2
                        stop = start
                        while True:
                            if inner[stop] == "(":
                                depth += 1
                            elif inner[stop] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            stop += 1
                        connections[pin] = inner[start + 1:stop]
                        index = stop + 1
                    else:
                        index += 1
                module.instances.append((master, name, connections))
        position += 1


def expand_bits(expression, ranges):
    # bit names, most significant first, with None for a constant bit
    bits = []
    tokens = [token for token in expression if token not in ("{", "}")]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == ",":
            index += 1
            continue
        if re.fullmatch(r"\d+'[bBhHdDoO].*", token):
            bits.extend([None] * int(token.split("'")[0]))
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == "[":
            if tokens[index + 3] == ":":
                high, low = int(tokens[index + 2]), int(tokens[index + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{token}[{bit}]" for bit in range(high, low + step, step))
                index += 6
            else:
                bits.append(f"{token}[{tokens[index + 2]}]")
                index += 4
            continue
        if token in ranges:
            high, low = ranges[token]
            step = -1 if high >= low else 1
            bits.extend(f"{token}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(token)
        index += 1
    return bits


def netlist_from_verilog(modules, top, masters, path_prefix=""):
    netlist = Netlist(masters)
    module = modules[top]
    for name in module.ports:
        direction = module.directions[name]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            for bit in range(high, low + step, step):
                netlist.ports[f"{name}[{bit}]"] = direction
        else:
            netlist.ports[name] = direction
    _flatten(modules, module, "", netlist, {})
    return netlist


def _flatten(modules, module, prefix, netlist, outer):
    # outer maps the module's port bits to nets of the level above
    alias = {}

    def find(net):
        while net in alias:
            net = alias[net]
        return net

    def net_name(bit):
        if bit is None:
            return None
        if bit in outer:
            return outer[bit]
        return prefix + bit

    for left, right in module.assigns:
        left_bits = expand_bits(left, module.ranges)
        right_bits = expand_bits(right, module.ranges)
        for target, source in zip(left_bits, right_bits):
            if source is None:
                continue
            a, b = find(net_name(target)), find(net_name(source))
            if a != b:
                alias[a] = b

    if not prefix:
        for port in list(netlist.ports):
            net = find(net_name(port))
            netlist.net_terminals.setdefault(net, []).append(("PIN", port))

    for master, name, connections in module.instances:
        instance = prefix + name
        if master in modules and master not in netlist.masters:
            child = modules[master]
            mapping = {}
            for pin, expression in connections.items():
                bits = expand_bits(expression, module.ranges)
                if pin in child.ranges:
                    high, low = child.ranges[pin]
                    step = -1 if high >= low else 1
                    names = [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    names = [pin]
                for child_bit, bit in zip(names, bits):
                    if bit is not None:
                        mapping[child_bit] = find(net_name(bit))
            _flatten(modules, child, instance + "/", netlist, mapping)
            continue
        netlist.instances[instance] = master
        cell = netlist.masters.get(master)
        for pin, expression in connections.items():
            bits = expand_bits(expression, module.ranges)
            if len(bits) == 1:
                names = [pin]
            elif cell is not None:
                width = len(bits)
                names = [f"{pin}[{width - 1 - offset}]" for offset in range(width)]
            else:
                raise ReadError(f"no LEF for {master}, whose bus pin {pin} cannot be split")
            for pin_name, bit in zip(names, bits):
                if bit is not None:
                    netlist.connect(instance, pin_name, find(net_name(bit)))
