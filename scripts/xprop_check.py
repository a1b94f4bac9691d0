#!/usr/bin/env python3
"""Four-state simulation of the RTL out of reset, in which no control output may be unknown."""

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

LEVELS = {
    "top": {
        "design": "heron_bmrx",
        "json": "design.json",
        "clocks": {"dsp_clk": 941, "mac_clk": 2560, "ring_clk": 10000, "scan_clk": 10000},
        "resets": ("dsp_rst_n", "mac_rst_n", "ring_rst_n"),
        "controls": ("gnt_ready", "sym_valid", "sym_first", "sym_last", "sym_error", "ring_out_valid", "scan_out"),
    },
    "lane": {
        "design": "bmrx_lane",
        "json": "designs/bmrx_lane.json",
        "clocks": {"dsp_clk": 941, "ring_clk": 10000},
        "resets": ("dsp_rst_n", "ring_rst_n"),
        "controls": ("busy", "cfg_pending", "sym_valid", "wb_valid"),
    },
}
RESET_CYCLES = 16
RUN_CYCLES = 200


def source_files(level, description=None):
    settings = LEVELS[level]
    description = Path(description) if description else ROOT / settings["json"]
    if not description.exists():
        raise ReadError(f"no {description}")
    data = json.loads(description.read_text())
    files = [ROOT / name for name in data.get("files") or []]
    if not files:
        raise ReadError(f"{description} lists no files")
    for macro in data.get("macros") or []:
        for model in (macro.get("model") if isinstance(macro, dict) else None) or []:
            files.append(ROOT / model)
    text = "".join(path.read_text() for path in files if path.exists())
    if "fakeram_256x128" in text and not any("fakeram_256x128" in path.read_text() and
                                              re.search(r"^\s*module\s+fakeram_256x128\b", path.read_text(), re.M)
                                              for path in files if path.exists()):
        model = ROOT / "tb/models/fakeram_256x128.v"
        if not model.exists():
            raise ReadError("no simulation model of fakeram_256x128")
        files.append(model)
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise ReadError(f"missing {', '.join(missing[:3])}")
    return files, data.get("defines") or []


def evaluate(expression, parameters):
    text = expression
    for name, value in parameters.items():
        text = re.sub(rf"\b{name}\b", str(value), text)
    if not re.fullmatch(r"[0-9+\-*/() ]+", text):
        raise ReadError(f"cannot size a port range {expression}")
    return int(eval(text))


def ports_of(files, design):
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
        match = re.search(rf"\bmodule\s+{design}\b\s*(#\s*\((.*?)\)\s*)?\((.*?)\)\s*;", text, re.S)
        if not match:
            continue
        parameters = {name: int(value) for name, value in
                      re.findall(r"parameter\s+(?:\w+\s+)?(\w+)\s*=\s*(\d+)", match.group(2) or "")}
        ports = []
        for declaration in match.group(3).split(","):
            found = re.match(r"\s*(input|output|inout)\s+(?:wire|reg|logic)?\s*(\[(.+?):(.+?)\])?\s*(\w+)\s*$",
                             declaration)
            if not found:
                raise ReadError(f"cannot read the port declaration '{declaration.strip()}' of {design}")
            direction, _, high, low, name = found.groups()
            width = evaluate(high, parameters) - evaluate(low, parameters) + 1 if high else 1
            ports.append((name, direction, width))
        return ports
    raise ReadError(f"no module {design} among the sources")


def testbench(level, ports):
    settings = LEVELS[level]
    clocks = settings["clocks"]
    resets = settings["resets"]
    controls = settings["controls"]
    names = {name for name, _, _ in ports}
    missing = [name for name in list(clocks) + list(resets) + list(controls) if name not in names]
    if missing:
        raise ReadError(f"{settings['design']} has no port {', '.join(missing)}")
    release_ps = RESET_CYCLES * max(clocks.values())
    end_ps = release_ps + RUN_CYCLES * max(clocks.values())
    sample_clock = min(clocks, key=clocks.get)

    lines = ["`timescale 1ps/100fs", "module xprop_tb;"]
    for name, direction, width in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"    {kind} [{width - 1}:0] {name};")
    lines.append(f"    {settings['design']} dut (")
    lines.append("        " + ",\n        ".join(f".{name}({name})" for name, _, _ in ports))
    lines.append("    );")
    lines.append("")
    for name in controls:
        lines.append(f"    integer unknown_{name} = 0;")
        lines.append(f"    integer first_{name} = -1;")
    lines.append("    reg released = 0;")
    lines.append("    integer samples = 0;")
    lines.append("")
    for name, period in clocks.items():
        lines.append(f"    always #{period / 2:g} {name} = ~{name};")
    lines.append("")
    lines.append(f"    always @(negedge {sample_clock}) if (released) begin")
    lines.append("        samples = samples + 1;")
    for name in controls:
        lines.append(f"        if (^{name} === 1'bx) begin")
        lines.append(f"            unknown_{name} = unknown_{name} + 1;")
        lines.append(f"            if (first_{name} < 0) first_{name} = $time;")
        lines.append("        end")
    lines.append("    end")
    lines.append("")
    lines.append("    initial begin")
    for name, direction, width in ports:
        if direction == "input":
            lines.append(f"        {name} = 0;")
    lines.append(f"        #{release_ps};")
    for name in resets:
        lines.append(f"        {name} = 1;")
    lines.append("        released = 1;")
    lines.append(f"        #{end_ps - release_ps};")
    for name in controls:
        lines.append(f'        $display("XPROP {name} unknown %0d first %0d final %b", '
                     f"unknown_{name}, first_{name}, {name});")
    lines.append('        $display("XPROP samples %0d", samples);')
    lines.append('        $display("XPROP done");')
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", release_ps, end_ps


def check(level, description, out_dir, timeout):
    settings = LEVELS[level]
    files, defines = source_files(level, description)
    ports = ports_of(files, settings["design"])
    out_dir = Path(out_dir).resolve() if out_dir else ROOT / f"build/checks/xprop_{level}"
    out_dir.mkdir(parents=True, exist_ok=True)
    bench, release_ps, end_ps = testbench(level, ports)
    bench_path = out_dir / "xprop_tb.v"
    bench_path.write_text(bench)
    models = cell_models.prepare(ROOT / "build/checks/cells")
    file_list = out_dir / "files.f"
    file_list.write_text("\n".join(str(path) for path in files + models + [bench_path]) + "\n")

    if not os.environ.get("SIM"):
        raise ReadError("SIM is not set: run through make, which takes the simulator from the tool layer")
    simulator = shlex.split(os.environ["SIM"])
    flags = shlex.split(os.environ.get("SIM_FLAGS", ""))
    command = simulator + ["-f", str(file_list), "--top", "xprop_tb"] + [f"+define+{name}" for name in defines] + flags
    log_path = out_dir / "sim.log"
    print(f"running {' '.join(command)}, resets released at {release_ps / 1000:.0f} ns, "
          f"end at {end_ps / 1000:.0f} ns, log {log_path}")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, cwd=ROOT)
        log, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        log = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        code = "time-out"
    except FileNotFoundError:
        raise ReadError(f"simulator {simulator[0]} not found")
    log_path.write_text(log)

    faults = []
    if code != 0:
        faults.append(f"simulator ended with {code}; see {log_path}")
    if "XPROP done" not in log:
        faults.append("the run did not finish")
    samples = re.search(r"XPROP samples (\d+)", log)
    expected = RUN_CYCLES * max(settings["clocks"].values()) // min(settings["clocks"].values())
    if not samples or int(samples.group(1)) < expected:
        faults.append(f"{samples.group(1) if samples else 'no'} samples taken, {expected} expected")
    else:
        print(f"{samples.group(1)} samples on {min(settings['clocks'], key=settings['clocks'].get)} after the release")
    rows = []
    for name in settings["controls"]:
        match = re.search(rf"XPROP {name} unknown (\d+) first (-?\d+) final (\S+)", log)
        if not match:
            faults.append(f"no result for {name}")
            rows.append((name, "-", "-", "-", "no result"))
            continue
        unknown, first, final = int(match.group(1)), int(match.group(2)), match.group(3)
        good = unknown == 0 and not re.search(r"[xXzZ]", final)
        rows.append((name, unknown, f"{first / 1000:.1f} ns" if first >= 0 else "-", final, "ok" if good else "MISS"))
        if not good:
            faults.append(f"{name} unknown in {unknown} samples from {first / 1000:.1f} ns, final {final}")
    print_table(("output", "unknown samples", "first unknown", "final value", "result"), rows)
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--design-json", help="design description to take the sources from")
    parser.add_argument("--out", help="working folder (default build/checks/xprop_LEVEL)")
    parser.add_argument("--timeout", type=float, default=1800)
    args = parser.parse_args()
    return run(f"xprop_{args.level}", lambda: check(args.level, args.design_json, args.out, args.timeout))


if __name__ == "__main__":
    sys.exit(main())
