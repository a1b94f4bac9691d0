#!/usr/bin/env python3
"""Random-pattern comparison of a netlist with the patched synthesis: every register's next state at its D pin and
every output but the scan outputs. A quick look ahead of the equivalence proof, which it does not replace."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from eco_cones import Design, Library, PATTERNS
from layout_files import ReadError


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="synthesized netlist of the patched sources")
    parser.add_argument("--candidate", required=True, help="netlist to compare, such as the ECO's final netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    library = Library(args.liberty)
    reference = Design(args.reference, args.top, library)
    candidate = Design(args.candidate, args.top, library)
    reference_values = reference.signatures()
    candidate_values = candidate.signatures()

    missing = sorted(set(reference.registers) - set(candidate.registers))
    differ = []
    for key, name in sorted(reference.registers.items()):
        if key in candidate.registers:
            data = candidate.cells[candidate.registers[key]][1]["D"]
            if candidate_values[data] != reference_values[reference.cells[name][1]["D"]]:
                differ.append(candidate.registers[key])
    outputs = [port for port in reference.outputs if not port.startswith("scan_out")
               and reference_values.get(reference.port_net[port]) != candidate_values.get(candidate.port_net.get(port))]

    print(f"{PATTERNS} patterns, {len(reference.registers)} registers, {len(reference.outputs)} outputs")
    print(f"registers missing from the candidate: {len(missing)}")
    print(f"registers with another next state: {len(differ)}")
    print(f"outputs with another function: {len(outputs)}")
    for name in (missing + differ + outputs)[:10]:
        print(f"  {name}")
    if missing or differ or outputs:
        print(f"CHECK FAIL eco_signatures: {len(missing)} missing, {len(differ)} registers and {len(outputs)} outputs differ")
        return 1
    print("CHECK PASS eco_signatures")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReadError, OSError) as error:
        print(f"CHECK FAIL eco_signatures: {error}")
        sys.exit(1)
