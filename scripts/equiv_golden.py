#!/usr/bin/env python3
"""Write the synthesized netlist as the golden of the placed netlist's equivalence check.

The synthesized netlist drives the scan outputs as the RTL does (tied low in the lane, the lanes' chain ends at the
top); in the placed netlist the stitched chains drive them, and its copy for the check has them taken off its ports
(scripts/equiv_netlist.tcl). This script takes the same ports off the top module of the synthesized netlist: they
leave the port list and their output declaration becomes a wire, so every cell and net stays as synthesis wrote it.

    equiv_golden.py NETLIST TOP PORT OUT

Exits non-zero, writing nothing, if the top module, the port or its one output declaration is not found.
"""

import re
import sys


def main(argv):
    if len(argv) != 5:
        sys.exit("usage: equiv_golden.py NETLIST TOP PORT OUT")
    netlist, top, port, out = argv[1:]
    text = open(netlist).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv_golden: module {top} not found in {netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if ports.count(port) != 1:
        sys.exit(f"equiv_golden: port {port} is not in the port list of {top} exactly once")
    ports.remove(port)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        sys.exit(f"equiv_golden: module {top} has no endmodule")
    body = text[body_start:body_end]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    found = declaration.findall(body)
    if len(found) != 1:
        sys.exit(f"equiv_golden: {len(found)} output declarations of {port} in {top}, expected 1")
    body = declaration.sub(lambda m: m.group(1) + "wire" + m.group(2) + port + ";", body)

    result = (text[:header.start()] + f"module {top}(" + ", ".join(ports) + ");" + body + text[body_end:])
    with open(out, "w") as handle:
        handle.write(result)
    print(f"equiv_golden: {top} written to {out} without the port {port}")


if __name__ == "__main__":
    main(sys.argv)
