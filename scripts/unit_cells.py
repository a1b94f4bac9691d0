#!/usr/bin/env python3
"""Count the cells of a synthesized netlist by unit."""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from check_floorplan import platform_lefs
from layout_files import ReadError, read_lef, read_verilog, netlist_from_verilog
from report_table import print_table, run

ROOT = Path(__file__).resolve().parent.parent
DESIGNS = {"lane": ("bmrx_lane", 2), "top": ("heron_bmrx", 1)}
SRAM = "fakeram_256x128"
ANONYMOUS = re.compile(r"_\d+_")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL)")
BOUNDARY = "<boundary>"


def unit_of(instance, depth):
    parts = instance.split(".")[:-1] or [instance]
    parts = [re.sub(r"\[\d+\]$", "", part) for part in parts[:depth]]
    return ".".join(parts)


def group_of(unit):
    # copies of one module (u_leaf_store0 to 7) share a row
    return ".".join(re.sub(r"\d+$", "N", part) if re.search(r"[a-z]\d+$", part) else part
                    for part in unit.split("."))


def cone_units(cells, edges, seeds):
    # units reached from each anonymous cell through other anonymous cells
    reached = {}
    state = set()
    for start in cells:
        if start in state:
            continue
        state.add(start)
        stack = [(start, iter(edges[start]))]
        while stack:
            cell, pending = stack[-1]
            for other in pending:
                if other in edges and other not in state:
                    state.add(other)
                    stack.append((other, iter(edges[other])))
                    break
            else:
                stack.pop()
                units = set()
                for other in edges[cell]:
                    if other in edges:
                        units |= reached.get(other, set())
                    else:
                        units.add(seeds(other))
                reached[cell] = units
    return reached


def count(netlist, depth, macros):
    instances = netlist.instances
    unknown = sorted({master for master in instances.values() if master not in netlist.masters})
    if unknown:
        raise ReadError(f"no LEF for {', '.join(unknown[:5])}")

    anonymous = [name for name in instances if ANONYMOUS.fullmatch(name)]
    named = {name: unit_of(name, depth) for name in instances if not ANONYMOUS.fullmatch(name)}
    boundary = {name for name, master in instances.items() if master in macros and master != SRAM}

    def seed(terminal):
        if terminal == "PIN" or terminal in boundary:
            return BOUNDARY
        return named[terminal]

    fanout = {}
    fanin = {}
    for cell in anonymous:
        loads = []
        for pin in netlist.output_of(cell):
            loads += [instance for instance, _ in netlist.loads(netlist.pin_net[(cell, pin)])]
        fanout[cell] = loads
        drivers = []
        for pin in netlist.inputs_of(cell):
            driver = netlist.driver(netlist.pin_net[(cell, pin)])
            if driver is not None:
                drivers.append(driver[0])
        fanin[cell] = drivers
    sinks = cone_units(anonymous, fanout, seed)
    sources = cone_units(anonymous, fanin, seed)

    # logic belongs to the unit it feeds, or where it feeds several, to the one that drives it
    owner = dict(named)
    for cell in anonymous:
        fed = sinks[cell] - {BOUNDARY}
        driving = sources[cell] - {BOUNDARY}
        choices = [fed, (driving & fed) if fed else driving, driving]
        owner[cell] = next((next(iter(units)) for units in choices if len(units) == 1), "shared")

    registers = {name for name, master in instances.items() if REGISTER.match(master)}
    outputs = defaultdict(set)
    for register in registers:
        for pin in netlist.output_of(register):
            outputs[register].add(netlist.pin_net[(register, pin)])
    output_nets = {net: register for register, nets in outputs.items() for net in nets}

    inverters = set()
    for cell in anonymous:
        if not instances[cell].startswith("INV"):
            continue
        for pin in netlist.inputs_of(cell):
            register = output_nets.get(netlist.pin_net[(cell, pin)])
            if register is not None:
                inverters.add(cell)
                for out in netlist.output_of(cell):
                    outputs[register].add(netlist.pin_net[(cell, out)])

    holds = set()
    for register in registers:
        if (register, "D") not in netlist.pin_net:
            continue
        driver = netlist.driver(netlist.pin_net[(register, "D")])
        if driver is None or driver[0] not in fanout:
            continue
        nets = {netlist.pin_net[(driver[0], pin)] for pin in netlist.inputs_of(driver[0])}
        if nets & outputs[register]:
            holds.add(driver[0])

    rows = defaultdict(Counter)
    copies = defaultdict(set)
    for cell, unit in owner.items():
        if instances[cell] in macros:
            continue
        group = group_of(unit)
        copies[group].add(unit)
        if cell in registers:
            kind = "registers"
        elif cell in inverters:
            kind = "inverters"
        elif cell in holds:
            kind = "holds"
        else:
            kind = "logic"
        rows[group][kind] += 1
    return rows, copies, Counter(master for master in instances.values() if master in macros)


def report(rows, copies, macro_counts, expected):
    kinds = ("registers", "inverters", "holds", "logic")
    table = []
    totals = Counter()
    for group in sorted(rows, key=lambda name: -sum(rows[name].values())):
        counts = rows[group]
        total = sum(counts.values())
        totals.update(counts)
        number = len(copies[group])
        each = f"{total / number:,.0f}" if number > 1 else ""
        table.append([group, number if group != "shared" else "", *(f"{counts[kind]:,}" for kind in kinds), f"{total:,}", each])
    table.append(["all", "", *(f"{totals[kind]:,}" for kind in kinds), f"{sum(totals.values()):,}", ""])
    print_table(["unit", "copies", "registers", "output inverters", "hold multiplexers", "other logic",
                 "cells", "each"], table)
    if macro_counts:
        print_table(["macro", "instances"], sorted(macro_counts.items()))
    faults = []
    counted = sum(totals.values())
    if counted + sum(macro_counts.values()) != expected:
        faults.append(f"{counted} cells and {sum(macro_counts.values())} macros counted, "
                      f"the netlist has {expected} instances")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(DESIGNS))
    parser.add_argument("--netlist", help="synthesized netlist (default build/LEVEL/1_synth.v)")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files")
    parser.add_argument("--depth", type=int, help="levels of the instance name that make a unit")
    args = parser.parse_args()
    top, depth = DESIGNS[args.level]

    def body():
        path = Path(args.netlist or ROOT / "build" / args.level / "1_synth.v")
        if not path.exists():
            raise ReadError(f"no netlist at {path}")
        lefs = platform_lefs() + [Path(name) for name in args.lef]
        if args.level == "top" and not args.lef:
            lefs.append(ROOT / "build/lane/bmrx_lane.lef")
        for lef in lefs:
            if not lef.exists():
                raise ReadError(f"no LEF at {lef}")
        masters = read_lef(lefs)
        modules = read_verilog([path])
        if top not in modules:
            raise ReadError(f"{path} has no module {top}")
        netlist = netlist_from_verilog(modules, top, masters)
        macros = {name for name, master in masters.items() if master.kind.startswith("BLOCK")}
        rows, copies, macro_counts = count(netlist, args.depth or depth, macros)
        print(f"netlist {path}")
        return report(rows, copies, macro_counts, len(netlist.instances))

    return run(f"unit_cells_{args.level}", body)


if __name__ == "__main__":
    sys.exit(main())
