#!/usr/bin/env python3
"""Find the registers whose next state a patched synthesis changes, and write the cones that carry the change
into the routed layout as a Tcl patch."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from layout_files import Def, ReadError, expand_bits, open_text, read_verilog

PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1
# a reused net must show both values this often, so that a rare function never stands for another
INFORMATIVE = 256


# liberty functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        sequential = None
        with open_text(path) as text:
            for line in text:
                line = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = {"pins": {}, "functions": {}, "state": None}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    cell["pins"][pin] = "input"
                    continue
                match = re.match(r'(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)', line)
                if match:
                    sequential = {"kind": match.group(1), "vars": (match.group(2), match.group(3))}
                    cell["state"] = sequential
                    pin = None
                    continue
                match = re.match(r'(direction|function|next_state|data_in)\s*:\s*"?([^";]*)"?\s*;', line)
                if not match:
                    continue
                key, value = match.groups()
                if key == "direction" and pin is not None:
                    cell["pins"][pin] = value.strip()
                elif key == "function" and pin is not None:
                    cell["functions"][pin] = value.strip()
                elif key in ("next_state", "data_in") and cell["state"] is not None:
                    cell["state"]["next"] = value.strip()
    return cells


_expression_token = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def compile_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = _expression_token.match(text, position)
        if not match:
            raise ReadError(f"cannot read the function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ReadError(f"unbalanced function {text!r}")
            value = inner
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def starts_operand(token):
        return token is not None and (token in ("!", "(") or re.match(r"[A-Za-z_01]", token))

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    code = disjunction()
    if index != len(tokens):
        raise ReadError(f"cannot read the function {text!r}")
    return eval(f"lambda v, M: {code}")


class Library:
    def __init__(self, paths):
        self.cells = read_liberty(paths)
        self.compiled = {}

    def cell(self, master):
        if master not in self.cells:
            raise ReadError(f"no Liberty cell {master}")
        return self.cells[master]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.cell(master)["functions"][pin])
        return self.compiled[key]

    def is_state(self, master):
        return master in self.cells and self.cells[master]["state"] is not None

    def output_value(self, master, pin, data):
        # an output of a register as a function of the value it took from D, with the shift enable low
        cell = self.cell(master)
        state = cell["state"]
        inputs = {name: 0 for name, direction in cell["pins"].items() if direction == "input"}
        inputs["D"] = data
        first = compile_function(state["next"])(inputs, MASK)
        values = {state["vars"][0]: first, state["vars"][1]: MASK ^ first}
        return self.function(master, pin)(values, MASK)


# flat gate-level netlists

class Design:
    def __init__(self, path, top, library):
        modules = read_verilog([path])
        if top not in modules:
            raise ReadError(f"no module {top} in {path}")
        module = modules[top]
        self.path = path
        self.library = library
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.inputs = []
        self.outputs = []
        alias = {}

        def find(net):
            while net in alias:
                net = alias[net]
            return net

        for name in module.ports:
            if name in module.ranges:
                high, low = module.ranges[name]
                step = -1 if high >= low else 1
                bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits = [name]
            if module.directions[name] == "INPUT":
                self.inputs += bits
            elif module.directions[name] == "OUTPUT":
                self.outputs += bits
            else:
                raise ReadError(f"port {name} is {module.directions[name]}")
        for left, right in module.assigns:
            for target, source in zip(expand_bits(left, module.ranges), expand_bits(right, module.ranges)):
                if target is None or source is None:
                    raise ReadError(f"{path}: an assignment of a constant is not handled")
                a, b = find(target), find(source)
                if a != b:
                    alias[a] = b
        for port in self.inputs:
            self.driver[find(port)] = ("PORT", port)
        for master, name, connections in module.instances:
            pins = {}
            for pin, expression in connections.items():
                if len(expression) == 1 and re.fullmatch(r"1'b[01]", expression[0]):
                    raise ReadError(f"{path}: {name}.{pin} is tied to a constant, which is not handled")
                bits = expand_bits(expression, module.ranges)
                if len(bits) != 1 or bits[0] is None:
                    raise ReadError(f"{path}: {name}.{pin} is not one net")
                pins[pin] = find(bits[0])
            self.cells[name] = (master, pins)
            if master not in library.cells:
                continue
            directions = library.cells[master]["pins"]
            for pin, net in pins.items():
                if directions.get(pin) == "output":
                    if net in self.driver:
                        raise ReadError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_net = {port: find(port) for port in self.inputs + self.outputs}
        self.registers = {}
        for name, (master, _) in self.cells.items():
            if library.is_state(master):
                base = register_key(name)
                if base in self.registers:
                    raise ReadError(f"{path}: registers {self.registers[base]} and {name} share the name {base}")
                self.registers[base] = name

    def master(self, name):
        return self.cells[name][0]

    def is_register(self, name):
        return self.library.is_state(self.master(name))

    def signatures(self):
        values = {}
        for net, (name, pin) in self.driver.items():
            if name == "PORT":
                values[net] = leaf_value(f"port:{pin}")
            elif self.is_register(name):
                data = leaf_value(f"reg:{register_key(name)}")
                values[net] = self.library.output_value(self.master(name), pin, data)

        # combinational cells in dependence order
        for start in list(self.driver):
            if start in values:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                if net not in self.driver:
                    raise ReadError(f"{self.path}: net {net} has no driver")
                name, pin = self.driver[net]
                master, pins = self.cells[name]
                inputs = {}
                pending = []
                for input_pin, direction in self.library.cell(master)["pins"].items():
                    if direction != "input":
                        continue
                    if input_pin not in pins:
                        raise ReadError(f"{self.path}: {name}.{input_pin} is open")
                    source = pins[input_pin]
                    if source in values:
                        inputs[input_pin] = values[source]
                    else:
                        pending.append(source)
                if pending:
                    if len(stack) > 200000:
                        raise ReadError(f"{self.path}: a loop through {name}")
                    stack.extend(pending)
                    continue
                values[net] = self.library.function(master, pin)(inputs, MASK)
                stack.pop()
        return values


def register_key(name):
    return name.split("$", 1)[0]


# patterns in segments of falling and rising density of ones, so that a counter's carry or a wide compare is seen
# about as often as a plain gate; each entry draws words and joins them by AND or OR
DENSITIES = [(1, "and"), (1, "and"), (2, "and"), (2, "or"), (3, "and"), (3, "or"), (5, "and"), (5, "or")]


def leaf_value(key):
    size = PATTERNS // len(DENSITIES) // 8
    value = 0
    for index, (draws, join) in enumerate(DENSITIES):
        segment = None
        for draw in range(draws):
            word = int.from_bytes(hashlib.shake_128(f"{key}/{index}/{draw}".encode()).digest(size), "little")
            segment = word if segment is None else (segment & word if join == "and" else segment | word)
        value |= segment << (index * size * 8)
    return value


def informative(value):
    ones = bin(value).count("1")
    return INFORMATIVE <= ones <= PATTERNS - INFORMATIVE


# comparison

def tainted_nets(design, added):
    # nets whose cone holds a new register, which no net of the old design can equal
    stack = [net for net, (name, _) in design.driver.items()
             if name != "PORT" and design.is_register(name) and register_key(name) in added]
    tainted = set(stack)
    while stack:
        net = stack.pop()
        for name, _ in design.loads.get(net, []):
            if design.is_register(name) or design.master(name) not in design.library.cells:
                continue
            directions = design.library.cell(design.master(name))["pins"]
            for pin, output in design.cells[name][1].items():
                if directions.get(pin) == "output" and output not in tainted:
                    tainted.add(output)
                    stack.append(output)
    return tainted


def compare(old, new, old_values, new_values):
    added = sorted(key for key in new.registers if key not in old.registers)
    tainted = tainted_nets(new, set(added))
    changed = []
    for key, name in sorted(new.registers.items()):
        data = new.cells[name][1]["D"]
        if key in old.registers and (data in tainted
                                     or old_values[old.cells[old.registers[key]][1]["D"]] != new_values[data]):
            changed.append(key)
    removed = sorted(set(old.registers) - set(new.registers))
    outputs = [port for port in new.outputs
               if port not in old.port_net or old_values.get(old.port_net[port]) != new_values.get(new.port_net[port])]
    return changed, added, removed, outputs


def cone_nets(design, roots):
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen or net not in design.driver:
            continue
        seen.add(net)
        name, _ = design.driver[net]
        if name == "PORT" or design.is_register(name):
            continue
        stack.extend(net for pin, net in design.cells[name][1].items()
                     if design.library.cell(design.master(name))["pins"].get(pin) == "input")
    return seen


# transplant

class Transplant:
    def __init__(self, new, new_values, layout, layout_values, added, old_cones):
        self.new = new
        self.values = new_values
        self.layout = layout
        self.added = set(added)
        self.cells = {}
        self.nets = {}
        self.reused = 0
        self.taint = tainted_nets(new, self.added)
        self.index = {}
        for net, value in layout_values.items():
            self.index.setdefault(value, []).append(net)
        self.old_cones = old_cones

    def _rank(self, net):
        driver = self.layout.driver.get(net)
        if driver is None:
            return (9, net)
        name, _ = driver
        if name == "PORT":
            kind = 3
        elif self.layout.is_register(name):
            kind = 0
        elif re.match(r"(BUF|HB)", self.layout.master(name)):
            kind = 2
        else:
            kind = 1
        return (kind, net in self.old_cones, len(self.layout.loads.get(net, [])), net)

    def existing(self, net):
        if net in self.taint:
            return None
        value = self.values[net]
        driver = self.new.driver[net][0]
        leaf = driver == "PORT" or self.new.is_register(driver)
        if not leaf and not informative(value):
            return None
        candidates = self.index.get(value, [])
        if not candidates:
            if leaf:
                raise ReadError(f"the layout has no net for {net}, an input or register output of the patched netlist")
            return None
        return min(candidates, key=self._rank)

    def net(self, net):
        # the layout net that carries a net of the patched netlist, copying its driver where none does
        if net in self.nets:
            return self.nets[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.nets:
                stack.pop()
                continue
            name, pin = self.new.driver[current]
            if name != "PORT" and self.new.is_register(name) and register_key(name) in self.added:
                self.nets[current] = self.copy_net(current)
                self.cells.setdefault(name, {})[pin] = self.nets[current]
                stack.pop()
                continue
            found = self.existing(current)
            if found is not None:
                self.nets[current] = found
                self.reused += 1
                stack.pop()
                continue
            if name == "PORT" or self.new.is_register(name):
                raise ReadError(f"no layout net for {current}")
            master, pins = self.new.cells[name]
            directions = self.new.library.cell(master)["pins"]
            pending = [source for input_pin, source in pins.items()
                       if directions.get(input_pin) == "input" and source not in self.nets]
            if pending:
                stack.extend(pending)
                continue
            cell = self.cells.setdefault(name, {})
            for input_pin, source in pins.items():
                if directions.get(input_pin) == "input":
                    cell[input_pin] = self.nets[source]
            self.nets[current] = self.copy_net(current)
            cell[pin] = self.nets[current]
            stack.pop()
        return self.nets[net]

    def leaf_drivers(self, net):
        # layout cells that drive the layout nets at the edge of a copied cone
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            mapped = self.nets[current]
            if not mapped.startswith("eco_"):
                driver = self.layout.driver.get(mapped)
                if driver and driver[0] != "PORT":
                    found.add(driver[0])
                continue
            name, _ = self.new.driver[current]
            if self.new.is_register(name):
                continue
            directions = self.new.library.cell(self.new.master(name))["pins"]
            stack.extend(source for pin, source in self.new.cells[name][1].items() if directions.get(pin) == "input")
        return found

    def copy_net(self, net):
        name = f"eco_{net}"
        if name in self.layout.driver or name in self.layout.loads:
            raise ReadError(f"net name {name} is taken in the layout")
        return name


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise ReadError(f"name {text!r} cannot be written as a plain Tcl word")
    return "{" + text + "}"


def scan_twin(master):
    match = re.fullmatch(r"DFFHQNx(\d+)_(ASAP7_75t_[A-Z]+)", master)
    if not match:
        raise ReadError(f"register master {master} has no scan twin")
    return f"SDFHx{match.group(1)}_{match.group(2)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched sources")
    parser.add_argument("--layout", required=True, help="final netlist of the release layout")
    parser.add_argument("--layout-def", required=True, help="final DEF of the release layout")
    parser.add_argument("--chains", required=True, help="scan chain list of the release layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="Tcl patch to write")
    parser.add_argument("--chains-out", required=True, help="scan chain list of the patched layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = Library(args.liberty)
    old = Design(args.old, args.top, library)
    new = Design(args.new, args.top, library)
    layout = Design(args.layout, args.top, library)
    old_values = old.signatures()
    new_values = new.signatures()
    layout_values = layout.signatures()

    changed, added, removed, outputs = compare(old, new, old_values, new_values)
    if removed:
        raise ReadError(f"registers without a successor in the patched netlist: {', '.join(removed)}")
    if outputs:
        raise ReadError(f"output ports with another function: {', '.join(outputs)}")
    if not changed and not added:
        raise ReadError("the patched netlist changes no register")

    # the release layout must agree with its own synthesis, or the registers are paired wrongly
    disagree = [key for key, name in old.registers.items()
                if key not in layout.registers
                or layout_values[layout.cells[layout.registers[key]][1]["D"]] != old_values[old.cells[name][1]["D"]]]
    if disagree:
        raise ReadError(f"{len(disagree)} registers of the layout differ from its synthesis, first {disagree[0]}")

    old_cones = cone_nets(layout, [layout.cells[layout.registers[key]][1]["D"] for key in changed])
    transplant = Transplant(new, new_values, layout, layout_values, added, old_cones)
    sinks = []
    for key in changed:
        root = transplant.net(new.cells[new.registers[key]][1]["D"])
        sinks.append((layout.registers[key], "D", root))
    for key in added:
        name = new.registers[key]
        transplant.net(new.cells[name][1]["QN"])
        transplant.cells[name]["D"] = transplant.net(new.cells[name][1]["D"])

    # the DEF and the chain list escape brackets in names, the netlist does not
    layout_def = Def(args.layout_def)
    layout_def.components = {name.replace("\\", ""): component for name, component in layout_def.components.items()}
    pins_of_net = {}
    for name, pins in transplant.cells.items():
        for net in pins.values():
            pins_of_net.setdefault(net, []).append(name)
    # a new register stands among the registers that launch into its cone, and every other new cell at the middle
    # of the cells it connects to
    places = {}
    for key in added:
        name = new.registers[key]
        launching = transplant.leaf_drivers(new.cells[name][1]["D"])
        points = [(layout_def.components[cell].x, layout_def.components[cell].y)
                  for cell in launching if cell in layout_def.components]
        if not points:
            raise ReadError(f"new register {name} has no launching register in the layout")
        places[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    fixed = set(places)
    for _ in range(4):
        for name, pins in transplant.cells.items():
            if name in fixed:
                continue
            neighbours = [cell for net in pins.values() for cell in layout.loads.get(net, [])]
            neighbours = [cell for cell, _ in neighbours]
            for net in pins.values():
                driver = layout.driver.get(net)
                if driver and driver[0] != "PORT":
                    neighbours.append(driver[0])
            points = [layout_def.components[cell] for cell in neighbours if cell in layout_def.components]
            points = [(component.x, component.y) for component in points]
            points += [places[cell] for net in pins.values() for cell in pins_of_net[net]
                       if cell != name and cell in places]
            if points:
                places[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # scan: each new register goes between two flops of its clock, after the nearest one
    chains = json.loads(Path(args.chains).read_text())
    scan = []
    for key in added:
        name = new.registers[key]
        clock_net = new.cells[name][1]["CLK"]
        driver = new.driver.get(clock_net)
        if not driver or driver[0] != "PORT":
            raise ReadError(f"new register {name} is not clocked straight from a port")
        clock = driver[1]
        where = places.get(name)
        if where is None:
            raise ReadError(f"new register {name} has no neighbours to be placed by")
        best = None
        for chain in chains["chains"]:
            cells = chain["cells"]
            for position in range(len(cells) - 1):
                first, second = cells[position], cells[position + 1]
                if first["kind"] != "flop" or second["kind"] != "flop":
                    continue
                if first["clock"] != clock or second["clock"] != clock:
                    continue
                component = layout_def.components.get(first["name"].replace("\\", ""))
                if component is None:
                    raise ReadError(f"chain flop {first['name']} is not in the layout")
                distance = abs(component.x - where[0]) + abs(component.y - where[1])
                if best is None or distance < best[0]:
                    best = (distance, chain, position)
        if best is None:
            raise ReadError(f"no chain has two neighbouring flops of {clock}")
        _, chain, position = best
        previous = chain["cells"][position]["name"].replace("\\", "")
        following = chain["cells"][position + 1]["name"].replace("\\", "")
        escaped = re.sub(r"([\[\]])", r"\\\1", name)
        chain["cells"].insert(position + 1, {"name": escaped, "kind": "flop", "clock": clock})
        chain["stages"] += 1
        chain["inverted"] = chain["stages"] % 2 == 1
        scan.append((name, previous, following, chain["index"]))
    Path(args.chains_out).write_text(json.dumps(chains, indent=2) + "\n")

    # patch
    lines = []
    lines.append("set eco_cells {")
    for name, pins in sorted(transplant.cells.items()):
        master = new.master(name)
        if new.is_register(name):
            master = scan_twin(master)
            instance = name
        else:
            instance = f"eco_{name}"
            if instance in layout.cells:
                raise ReadError(f"instance name {instance} is taken in the layout")
        x, y = places.get(name, (None, None))
        place = f"{int(x)} {int(y)}" if x is not None else ""
        connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"    {{{tcl_word(instance)} {master} {{{connections}}} {{{place}}}}}")
    lines.append("}")
    lines.append("set eco_sinks {")
    for instance, pin, net in sinks:
        lines.append(f"    {{{tcl_word(instance)} {pin} {tcl_word(net)}}}")
    lines.append("}")
    lines.append("# new register, the flop after which it shifts, and the flop that now follows it")
    lines.append("set eco_scan {")
    for name, previous, following, _ in scan:
        lines.append(f"    {{{tcl_word(name)} {tcl_word(previous)} {tcl_word(following)}}}")
    lines.append("}")
    Path(args.patch).write_text("\n".join(lines) + "\n")

    new_cells = len(transplant.cells)
    report = [
        f"patched netlist {args.new} against {args.old} and the layout netlist {args.layout}",
        f"{PATTERNS} random patterns over ports and register values, in segments of several densities of ones",
        f"changed registers: {len(changed)}",
        *[f"    {layout.registers[key]}" for key in changed],
        f"new registers: {len(added)}",
        *[f"    {new.registers[key]}" for key in added],
        f"output ports with another function: {len(outputs)}",
        f"cells copied from the patched netlist: {new_cells}",
        f"nets of the patched cones found in the layout: {transplant.reused}",
        *[f"scan: {name} after {previous}, before {following}, chain {index}" for name, previous, following, index in scan],
    ]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReadError as error:
        sys.exit(f"eco_cones: {error}")
