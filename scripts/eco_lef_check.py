#!/usr/bin/env python3
"""Compare a block's new LEF with the one the top was built with: outline, pins, pin order and pin shapes must match."""

import argparse
import sys
from pathlib import Path


def read_macro(path, name):
    macro = {"header": [], "pins": [], "obstructions": []}
    inside = False
    pin = None
    in_obstruction = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and words[1] == name:
            inside = True
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            return macro
        if words[0] == "PIN":
            pin = {"name": words[1], "lines": []}
            macro["pins"].append(pin)
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif in_obstruction and words == ["END"]:
            in_obstruction = False
        elif pin is not None:
            pin["lines"].append(" ".join(words))
        elif in_obstruction:
            macro["obstructions"].append(" ".join(words))
        else:
            macro["header"].append(" ".join(words))
    raise SystemExit(f"CHECK FAIL lef: no macro {name} in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    for path in (args.reference, args.candidate):
        if not Path(path).exists():
            print(f"CHECK FAIL lef: no file {path}")
            return 1
    reference = read_macro(args.reference, args.macro)
    candidate = read_macro(args.candidate, args.macro)

    faults = []
    if reference["header"] != candidate["header"]:
        faults.append("class, outline, origin or site differ")
    names = [pin["name"] for pin in reference["pins"]]
    new_names = [pin["name"] for pin in candidate["pins"]]
    if set(names) != set(new_names):
        missing = sorted(set(names) - set(new_names))
        extra = sorted(set(new_names) - set(names))
        faults.append(f"pins differ: {len(missing)} missing ({' '.join(missing[:5])}), {len(extra)} new ({' '.join(extra[:5])})")
    elif names != new_names:
        faults.append("pin order differs")
    shapes = {pin["name"]: pin["lines"] for pin in candidate["pins"]}
    moved = [pin["name"] for pin in reference["pins"] if pin["name"] in shapes and shapes[pin["name"]] != pin["lines"]]
    if moved:
        faults.append(f"{len(moved)} pins differ in direction, use or shape, first {moved[0]}")

    same_obstructions = reference["obstructions"] == candidate["obstructions"]
    print(f"pins: {len(names)} in {args.reference}, {len(new_names)} in {args.candidate}")
    print(f"obstructions: {'equal' if same_obstructions else 'different'} "
          f"({len(reference['obstructions'])} and {len(candidate['obstructions'])} lines)")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print(f"CHECK FAIL lef: {faults[0]}")
        return 1
    print("CHECK PASS lef")
    return 0


if __name__ == "__main__":
    sys.exit(main())
