#!/usr/bin/env python3
"""Checks that the lane's outputs into another clock domain's synchronizer leave from a register."""

import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from layout_files import ReadError, netlist_from_verilog, read_lef, read_verilog
from report_table import print_table, run
from scan_trace import kind_of

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "bmrx_lane"

# the top samples these on another clock, so only a register may drive them, through buffers or inverters
PORTS = ["cfg_pending"]


def default_netlists():
    return [ROOT / "build/lane/1_synth.v", ROOT / "build/lane/final.v"]


def source_of(netlist, masters, net):
    path = []
    while True:
        driver = netlist.driver(net)
        if driver is None:
            return "undriven", path
        instance, pin = driver
        if instance == "PIN":
            return f"input port {pin}", path
        master = netlist.instances[instance]
        kind = kind_of(master, masters)
        path.append(f"{instance} ({master})")
        if kind in ("flop", "scan_flop"):
            return "register", path
        if kind not in ("buffer", "inverter"):
            return f"{kind} cell", path
        inputs = netlist.inputs_of(instance)
        if len(inputs) != 1:
            return f"{kind} with {len(inputs)} inputs", path
        net = netlist.pin_net[(instance, inputs[0])]


def check(netlists):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ReadError("FLOW_HOME is not set")
    lef_dir = Path(flow_home) / "platforms/asap7/lef"
    masters = read_lef([lef_dir / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")])

    faults = []
    rows = []
    for path in netlists:
        if not Path(path).exists():
            raise ReadError(f"no netlist at {path}")
        modules = read_verilog([path])
        if DESIGN not in modules:
            raise ReadError(f"no module {DESIGN} in {path}")
        netlist = netlist_from_verilog(modules, DESIGN, masters)
        for port in PORTS:
            if port not in netlist.ports:
                raise ReadError(f"no port {port} in {path}")
            source, cells = source_of(netlist, masters, port)
            rows.append((Path(path).name, port, source, " <- ".join(cells) or "-"))
            if source != "register":
                faults.append(f"{port} in {Path(path).name} is driven by a {source}, not by a register")
    print_table(("netlist", "port", "source", "cells from the port back"), rows)
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", help="netlist files (default: the lane's synthesized and final netlists)")
    args = parser.parse_args()
    return run("port_driver_lane", lambda: check(args.netlist or default_netlists()))


if __name__ == "__main__":
    sys.exit(main())
