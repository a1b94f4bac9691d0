#!/usr/bin/env python3
"""Runs the lane's extra benches on a copy of the lane and its cases built with more equalizer taps."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cell_models
from layout_files import ReadError
from report_table import print_table, run

ROOT = Path(__file__).resolve().parent.parent
BENCH = "bmrx_lane_slots_tb"
RUNS = [(BENCH, name) for name in ("training_cut", "gated_end", "slot_clock", "second_half", "repeat_phase", "late_seed")]
RUNS.append(("bmrx_lane_reset_tb", "exact_slots"))


def widened(text, pattern, taps, path):
    result, count = re.subn(pattern, lambda match: match.group(1) + str(taps), text)
    if count != 1:
        raise ReadError(f"{path}: expected one EQ_TAPS default, found {count}")
    return result


def prepare(source, out_dir, taps):
    # the sign-off bench may not override the parameter, so the lane's default and the cases' copy are changed
    design = json.loads((source / "designs/bmrx_lane.json").read_text())
    rtl_dir = out_dir / "rtl"
    tb_dir = out_dir / "tb"
    rtl_dir.mkdir(parents=True, exist_ok=True)
    tb_dir.mkdir(parents=True, exist_ok=True)
    files = []
    for name in design["files"]:
        path = source / name
        if not path.exists():
            raise ReadError(f"no source {path}")
        text = path.read_text()
        if path.name == "bmrx_lane.v":
            text = widened(text, r"(parameter EQ_TAPS = )3\b", taps, path)
        target = rtl_dir / path.name
        target.write_text(text)
        files.append(target)
    cases = source / "tb/bmrx_cases.svh"
    (tb_dir / cases.name).write_text(widened(cases.read_text(), r"(localparam EQ_TAPS = )3\b", taps, cases))
    return files, tb_dir


def bench_files(source, bench):
    # a bench is built from the files that sign-off lists for it, in their order
    config = tomllib.loads((source / "signoff/bmrx_lane.toml").read_text())
    for entry in config.get("extra_bench", []):
        if entry["top"] == bench:
            files = [source / name for name in entry["files"]]
            missing = [path for path in files if not path.exists()]
            if missing:
                raise ReadError(f"no bench file {missing[0]}")
            return files
    raise ReadError(f"{bench} is not an extra bench of signoff/bmrx_lane.toml")


def check(source, out_dir, taps, runs, timeout):
    out_dir.mkdir(parents=True, exist_ok=True)
    files, tb_dir = prepare(source, out_dir, taps)
    models = cell_models.prepare(ROOT / "build/checks/cells")
    if not os.environ.get("SIM"):
        raise ReadError("SIM is not set: run through make, which takes the simulator from the tool layer")
    simulator = shlex.split(os.environ["SIM"])
    flags = shlex.split(os.environ.get("SIM_FLAGS", "")) + shlex.split(os.environ.get("BENCH_SIM_FLAGS", ""))

    faults = []
    rows = []
    for bench, name in runs:
        file_list = out_dir / f"{bench}.f"
        file_list.write_text("\n".join(str(path) for path in models + files + bench_files(source, bench)) + "\n")
        command = simulator + flags + ["-f", str(file_list), "--top", bench, f"-I{tb_dir}", f"-I{source / 'tb'}",
                                       f"-I{source / 'tb/extra'}", f"+test={name}"]
        log_path = out_dir / f"{name}.log"
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=timeout, cwd=source)
            log, code = result.stdout, result.returncode
        except subprocess.TimeoutExpired as error:
            log = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
            code = "time-out"
        except FileNotFoundError:
            raise ReadError(f"simulator {simulator[0]} not found")
        log_path.write_text(log)
        lines = [line for line in log.splitlines() if line.strip()]
        verdict = next((line for line in reversed(lines) if "BENCH PASS" in line or "BENCH FAIL" in line), "none")
        first_error = next((line for line in lines if "ERROR" in line or "Assertion" in line or "assert" in line), "-")
        rows.append((bench, name, code, verdict.strip(), first_error.strip()[:100]))
        if code != 0 or "BENCH PASS" not in verdict:
            faults.append(f"{bench} {name} at EQ_TAPS {taps}: exit {code}, verdict {verdict.strip()}, first error "
                          f"{first_error.strip()}; see {log_path}")
    print_table(("bench", "run", "exit", "verdict", "first error"), rows)
    return faults


def chosen_runs(names, bench):
    if not names:
        return RUNS
    listed = {name: top for top, name in RUNS}
    return [(bench or listed.get(name, BENCH), name) for name in names]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, default=6)
    parser.add_argument("--source", default=str(ROOT), help="tree whose lane and bench are run (default this one)")
    parser.add_argument("--run", action="append",
                        help=f"bench runs (default {', '.join(name for bench, name in RUNS)})")
    parser.add_argument("--bench", help=f"bench of the runs given (default the one that runs them by default, else {BENCH})")
    parser.add_argument("--out", help="working folder (default build/checks/bench_wide)")
    parser.add_argument("--timeout", type=float, default=1200)
    args = parser.parse_args()
    out_dir = Path(args.out).resolve() if args.out else ROOT / "build/checks/bench_wide"
    return run(f"bench_eq_taps_{args.taps}",
               lambda: check(Path(args.source).resolve(), out_dir, args.taps, chosen_runs(args.run, args.bench),
                             args.timeout))


if __name__ == "__main__":
    sys.exit(main())
