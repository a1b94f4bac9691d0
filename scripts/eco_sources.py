#!/usr/bin/env python3
"""Copy the sources of release 1.0 under the build folder and apply the ECO's patches to the copy."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

TREES = ["rtl", "tb", "designs", "tests", "design.json"]


def prefixed(paths, prefix):
    return [str(prefix / path) if not Path(path).is_absolute() else path for path in paths]


def rewrite(design_file, prefix):
    design = json.loads(design_file.read_text())
    design["files"] = prefixed(design["files"], prefix)
    design["inc"] = prefixed(design.get("inc", []), prefix)
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            if key in bench:
                bench[key] = prefixed(bench[key], prefix)
    design_file.write_text(json.dumps(design, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copy, relative to the project root")
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for tree in TREES:
        source = Path(tree)
        if source.is_dir():
            shutil.copytree(source, out / tree)
        else:
            shutil.copy2(source, out / tree)

    # patches apply in name order, and any rejected hunk fails the copy
    for patch in args.patches:
        result = subprocess.run(["patch", "-s", "-p1", "--no-backup-if-mismatch", "-d", str(out), "-i",
                                 str(Path(patch).resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            sys.stderr.write(result.stdout + result.stderr)
            sys.exit(f"eco_sources: {patch} does not apply")

    # the copied design descriptions and the benches' test inputs point at the copy, because the benches run from the
    # project's root
    for design_file in [out / "design.json", *sorted((out / "designs").glob("*.json"))]:
        rewrite(design_file, out)
    for bench_file in sorted((out / "tb").rglob("*")):
        if bench_file.suffix in (".sv", ".svh", ".v"):
            text = bench_file.read_text()
            relocated = text.replace('"tests/cases/', f'"{out}/tests/cases/')
            if relocated != text:
                bench_file.write_text(relocated)


if __name__ == "__main__":
    main()
