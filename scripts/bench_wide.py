#!/usr/bin/env python3
"""Runs the lane slot bench on a copy of the lane and its cases built with more equalizer taps."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cell_models
from layout_files import ReadError
from report_table import print_table, run

ROOT = Path(__file__).resolve().parent.parent
BENCH = "bmrx_lane_slots_tb"
RUNS = ["training_cut", "gated_end", "slot_clock", "second_half", "repeat_phase"]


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
    bench = source / f"tb/extra/{BENCH}.sv"
    if not bench.exists():
        raise ReadError(f"no bench {bench}")
    return files, tb_dir, bench


def check(source, out_dir, taps, runs, timeout):
    out_dir.mkdir(parents=True, exist_ok=True)
    files, tb_dir, bench = prepare(source, out_dir, taps)
    models = cell_models.prepare(ROOT / "build/checks/cells")
    file_list = out_dir / "files.f"
    file_list.write_text("\n".join(str(path) for path in models + files + [bench]) + "\n")
    if not os.environ.get("SIM"):
        raise ReadError("SIM is not set: run through make, which takes the simulator from the tool layer")
    simulator = shlex.split(os.environ["SIM"])
    flags = shlex.split(os.environ.get("SIM_FLAGS", "")) + shlex.split(os.environ.get("BENCH_SIM_FLAGS", ""))

    faults = []
    rows = []
    for name in runs:
        command = simulator + flags + ["-f", str(file_list), "--top", BENCH, f"-I{tb_dir}", f"-I{source / 'tb'}",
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
        rows.append((name, code, verdict.strip(), first_error.strip()[:100]))
        if code != 0 or "BENCH PASS" not in verdict:
            faults.append(f"{name} at EQ_TAPS {taps}: exit {code}, verdict {verdict.strip()}, first error {first_error.strip()}; see {log_path}")
    print_table(("run", "exit", "verdict", "first error"), rows)
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, default=6)
    parser.add_argument("--source", default=str(ROOT), help="tree whose lane and bench are run (default this one)")
    parser.add_argument("--run", action="append", help=f"bench runs (default {', '.join(RUNS)})")
    parser.add_argument("--out", help="working folder (default build/checks/bench_wide)")
    parser.add_argument("--timeout", type=float, default=1200)
    args = parser.parse_args()
    out_dir = Path(args.out).resolve() if args.out else ROOT / "build/checks/bench_wide"
    return run(f"bench_eq_taps_{args.taps}",
               lambda: check(Path(args.source).resolve(), out_dir, args.taps, args.run or RUNS, args.timeout))


if __name__ == "__main__":
    sys.exit(main())
