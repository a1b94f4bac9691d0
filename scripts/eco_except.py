#!/usr/bin/env python3
"""Print the [frozen] except list of an ECO'd level from its change list: the cells that the ECO removed and the
new registers, which join the clock tree."""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changes", help="the ECO's change list (eco_changes.txt)")
    args = parser.parse_args()

    path = Path(args.changes)
    if not path.exists():
        sys.exit(f"eco_except: no {path}")
    removed = []
    registers = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "remove" and len(words) == 3:
            removed.append(words[1])
        elif words[0] == "scan" and len(words) >= 2:
            registers.append(words[1])
        elif words[0] not in ("add", "place", "reroute", "remove", "restore", "scan", "resize"):
            sys.exit(f"eco_except: {path}:{number}: unknown change '{words[0]}'")
    if not removed and not registers:
        sys.exit(f"eco_except: {path} lists no removed cell and no new register")

    names = [name.replace("\\", "") for name in registers + sorted(removed)]
    print("except = [")
    for start in range(0, len(names), 6):
        print("    " + ", ".join(f'"{name}"' for name in names[start:start + 6]) + ",")
    print("]")


if __name__ == "__main__":
    main()
