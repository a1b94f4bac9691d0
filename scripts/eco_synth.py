#!/usr/bin/env python3
"""Write the ECO'd synthesized netlist: the release's synthesis with the cones, new registers, rewired data pins and
removals of the ECO's patch, as the routed layout carries them but without scan, placement, repair or fill."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from eco_cones import Design, Library, register_key
from layout_files import ReadError


# patch

def read_patch(path):
    text = Path(path).read_text()

    def block(name):
        match = re.search(r"^set " + name + r" \{\n(.*?)^\}", text, re.M | re.S)
        if not match:
            raise ReadError(f"{path}: no list {name}")
        return [line.strip() for line in match.group(1).splitlines() if line.strip()]

    cells = []
    for line in block("eco_cells"):
        match = re.fullmatch(r"\{\{([^{}]+)\} (\S+) \{((?:\w+ \{[^{}]+\} ?)*)\} \{[^{}]*\}\}", line)
        if not match:
            raise ReadError(f"{path}: cannot read the cell {line}")
        name, master, connections = match.groups()
        cells.append((name, master, dict(re.findall(r"(\w+) \{([^{}]+)\}", connections))))
    sinks = []
    for line in block("eco_sinks"):
        match = re.fullmatch(r"\{\{([^{}]+)\} (\w+) \{([^{}]+)\}\}", line)
        if not match:
            raise ReadError(f"{path}: cannot read the sink {line}")
        sinks.append(match.groups())
    return cells, sinks


# layout nets to nets of the release's synthesis

class NetMap:
    def __init__(self, old, layout):
        self.old = old
        self.layout = layout
        self.old_values = old.signatures()
        self.layout_values = layout.signatures()
        self.index = {}
        for net, value in self.old_values.items():
            self.index.setdefault(value, []).append(net)
        self.kinds = {"port": 0, "register": 0, "name": 0, "function": 0}
        self.mapped = {}

    def _rank(self, net):
        name, _ = self.old.driver[net]
        if name == "PORT":
            kind = 3
        elif self.old.is_register(name):
            kind = 0
        elif re.match(r"(BUF|HB)", self.old.master(name)):
            kind = 2
        else:
            kind = 1
        return (kind, -len(self.old.loads.get(net, [])), net)

    def net(self, net):
        if net in self.mapped:
            return self.mapped[net]
        if net not in self.layout.driver:
            raise ReadError(f"layout net {net} has no driver")
        name, pin = self.layout.driver[net]
        if name == "PORT":
            found = self.old.port_net[pin]
            kind = "port"
        elif self.layout.is_register(name):
            key = register_key(name)
            if key not in self.old.registers:
                raise ReadError(f"layout register {name} is not in the synthesis")
            found = self.old.cells[self.old.registers[key]][1].get(pin)
            if found is None:
                raise ReadError(f"register {self.old.registers[key]} of the synthesis has no pin {pin}")
            kind = "register"
        elif net in self.old.driver and self.old_values[net] == self.layout_values[net]:
            found = net
            kind = "name"
        else:
            # a net of the router's own (a repair buffer's output), carried by a net of the same function
            candidates = self.index.get(self.layout_values[net], [])
            if not candidates:
                raise ReadError(f"no net of the synthesis has the function of layout net {net}")
            found = min(candidates, key=self._rank)
            kind = "function"
        if self.old_values[found] != self.layout_values[net]:
            raise ReadError(f"layout net {net} and synthesis net {found} differ")
        self.kinds[kind] += 1
        self.mapped[net] = found
        return found


# loads left after the rewiring, as the patch script removes cells

def sweep(cells, library, outputs, released):
    loads = {}
    driver = {}
    for name, (master, pins) in cells.items():
        directions = library.cell(master)["pins"]
        for pin, net in pins.items():
            if directions.get(pin) == "output":
                driver[net] = name
            else:
                loads.setdefault(net, set()).add(name)

    def unread(net):
        return not loads.get(net) and net not in outputs

    removed = []
    stack = sorted(set(released))
    while stack:
        net = stack.pop()
        if not unread(net) or net not in driver:
            continue
        name = driver[net]
        if name not in cells or library.is_state(cells[name][0]):
            continue
        master, pins = cells[name]
        directions = library.cell(master)["pins"]
        if any(directions.get(pin) == "output" and not unread(other) for pin, other in pins.items()):
            continue
        removed.append(name)
        del cells[name]
        for pin, other in pins.items():
            if directions.get(pin) == "output":
                driver.pop(other, None)
            else:
                loads[other].discard(name)
                stack.append(other)
    return removed


# verilog

def identifier(name, buses=()):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match and match.group(1) in buses:
        return name
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def write_verilog(path, source, cells, ports, buses):
    lines = []
    header = True
    used = {net for _, pins in cells.values() for net in pins.values()}
    declared = set()
    with open(source) as text:
        for line in text:
            if re.match(r"\s+wire\s", line):
                header = False
                match = re.fullmatch(r"\s+wire\s+(\S+);\s*", line)
                if not match or match.group(1).startswith("\\"):
                    raise ReadError(f"{source}: cannot read the declaration {line.strip()}")
                if match.group(1) in used:
                    lines.append(line.rstrip("\n"))
                    declared.add(match.group(1))
                continue
            if header:
                lines.append(line.rstrip("\n"))
            else:
                break
    for net in sorted(used - declared - ports):
        lines.append(f"  wire {identifier(net, buses)};")
    for name, (master, pins) in cells.items():
        lines.append(f"  {master} {identifier(name)} (")
        lines.append(",\n".join(f"    .{pin}({identifier(net, buses)})" for pin, net in pins.items()))
        lines.append("  );")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched sources")
    parser.add_argument("--layout", required=True, help="final netlist of the release layout")
    parser.add_argument("--patch", required=True, help="Tcl patch of the ECO")
    parser.add_argument("--changes", help="change list of the patched layout, whose removals must match")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = Library(args.liberty)
    old = Design(args.old, args.top, library)
    new = Design(args.new, args.top, library)
    layout = Design(args.layout, args.top, library)
    netmap = NetMap(old, layout)
    patch_cells, sinks = read_patch(args.patch)

    def net(name):
        return name if name.startswith("eco_") else netmap.net(name)

    cells = {name: (master, dict(pins)) for name, (master, pins) in old.cells.items()}

    # cones and new registers
    added = []
    for name, master, pins in patch_cells:
        if name in cells:
            raise ReadError(f"cell {name} of the patch is already in the synthesis")
        connections = {pin: net(value) for pin, value in pins.items()}
        if library.is_state(master):
            # the layout's scan twin; the synthesis keeps the register of the patched netlist, clocked as there
            if name not in new.cells:
                raise ReadError(f"new register {name} is not in the patched netlist")
            master, new_pins = new.cells[name]
            for pin, value in new_pins.items():
                if pin in connections:
                    continue
                driver, port = new.driver.get(value, (None, None))
                if driver != "PORT":
                    raise ReadError(f"pin {name}.{pin} of the new register is not driven by a port")
                connections[pin] = old.port_net[port]
        elif name[len("eco_"):] in new.cells and new.master(name[len("eco_"):]) != master:
            raise ReadError(f"cell {name} has master {master} in the patch but not in the patched netlist")
        cells[name] = (master, connections)
        added.append(name)

    # changed registers take their new cones
    released = []
    for name, pin, value in sinks:
        if name not in cells:
            raise ReadError(f"register {name} of the patch is not in the synthesis")
        master, pins = cells[name]
        released.append(pins[pin])
        pins[pin] = net(value)

    outputs = {old.port_net[port] for port in old.outputs}
    removed = sweep(cells, library, outputs, released)

    # the layout's removals, less its own repair cells, must be the same cells
    mismatch = []
    if args.changes:
        layout_removed = set()
        for line in Path(args.changes).read_text().splitlines():
            fields = line.split()
            if fields and fields[0] == "remove":
                layout_removed.add(fields[1].replace("\\", ""))
        synthesized = {name for name in layout_removed if name in old.cells}
        mismatch = sorted(synthesized ^ set(removed))

    ports = set(old.inputs) | set(old.outputs)
    buses = set()
    for port in ports:
        match = re.fullmatch(r"(\w+)\[\d+\]", port)
        if match:
            buses.add(match.group(1))
    write_verilog(args.out + ".new", args.old, cells, ports, buses)

    report = [
        f"synthesis {args.old} with the patch {args.patch}",
        f"cells added: {len(added)}",
        f"data pins rewired: {len(sinks)}",
        f"cells removed: {len(removed)}",
        f"layout nets taken as synthesis nets: {len(netmap.mapped)} "
        f"({', '.join(f'{count} by {kind}' for kind, count in netmap.kinds.items())})",
    ]
    if args.changes:
        report.append(f"removals that differ from the layout's: {len(mismatch)}")
        report += [f"    {name}" for name in mismatch]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if mismatch:
        Path(args.out + ".new").unlink()
        raise ReadError(f"{len(mismatch)} removals differ from the layout's, first {mismatch[0]}")
    Path(args.out + ".new").rename(args.out)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReadError as error:
        sys.exit(f"eco_synth: {error}")
