#!/usr/bin/env python3
"""Cells and wires that an ECO changed, from the DEF of the release layout and that of the ECO."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from layout_files import Def, ReadError, open_text

FILL = re.compile(r"^(FILLER|DECAP)")


def wiring(path):
    with open_text(path) as text:
        content = text.read()
    match = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS\b", content, re.M | re.S)
    if not match:
        raise ReadError(f"no NETS section in {path}")
    nets = {}
    for statement in match.group(1).split(";"):
        start = statement.find("-")
        if start < 0:
            continue
        body = statement[start + 1:]
        name = body.split(None, 1)[0]
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+", 1)[0])))
        routed = body.split("+ ROUTED", 1)
        segments = []
        if len(routed) > 1:
            segments = sorted(" ".join(part.split()) for part in re.split(r"\bNEW\b", routed[1]))
        nets[name] = (pins, tuple(segments))
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release")
    parser.add_argument("eco")
    parser.add_argument("--list", help="file for the names of every changed cell and net")
    args = parser.parse_args()

    before = Def(args.release).components
    after = Def(args.eco).components
    cells = {name for name, component in before.items() if not FILL.match(component.master)}
    new_cells = {name for name, component in after.items() if not FILL.match(component.master)}
    added = sorted(new_cells - cells)
    removed = sorted(cells - new_cells)
    kept = sorted(cells & new_cells)
    resized = [name for name in kept if before[name].master != after[name].master]
    moved = [name for name in kept if (before[name].x, before[name].y, before[name].orient)
             != (after[name].x, after[name].y, after[name].orient)]
    fill_before = sum(1 for component in before.values() if FILL.match(component.master))
    fill_after = sum(1 for component in after.values() if FILL.match(component.master))

    old_nets = wiring(args.release)
    new_nets = wiring(args.eco)
    net_added = sorted(set(new_nets) - set(old_nets))
    net_removed = sorted(set(old_nets) - set(new_nets))
    shared = sorted(set(old_nets) & set(new_nets))
    connected = [name for name in shared if old_nets[name][0] != new_nets[name][0]]
    rerouted = [name for name in shared if old_nets[name][1] != new_nets[name][1]]
    untouched_rerouted = [name for name in rerouted if old_nets[name][0] == new_nets[name][0]]

    rows = [
        ("cells added", len(added)),
        ("cells removed", len(removed)),
        ("cells resized", len(resized)),
        ("cells moved", len(moved)),
        ("fill and decap cells", f"{fill_before} -> {fill_after}"),
        ("nets added", len(net_added)),
        ("nets removed", len(net_removed)),
        ("nets with other pins", len(connected)),
        ("nets with other wires", len(rerouted)),
        ("of these, nets whose pins did not change", len(untouched_rerouted)),
    ]
    width = max(len(label) for label, _ in rows)
    for label, value in rows:
        print(f"{label:<{width}}  {value}")
    if resized or moved:
        print("resized or moved: " + " ".join(sorted(set(resized) | set(moved))))

    if args.list:
        lines = [f"add {name} {after[name].master}" for name in added]
        lines += [f"remove {name} {before[name].master}" for name in removed]
        lines += [f"resize {name} {before[name].master} {after[name].master}" for name in resized]
        lines += [f"move {name}" for name in moved]
        lines += [f"net_add {name}" for name in net_added]
        lines += [f"net_remove {name}" for name in net_removed]
        lines += [f"reroute {name}{'' if name in connected else ' (pins unchanged)'}" for name in rerouted]
        Path(args.list).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReadError as error:
        sys.exit(f"eco_compare: {error}")
