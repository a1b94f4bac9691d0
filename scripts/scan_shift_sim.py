#!/usr/bin/env python3
"""Shift simulation through every scan chain of a level's final netlist, and one capture with scan_en low."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cell_models
from layout_files import Master, ReadError, netlist_from_verilog, read_lef, read_verilog
from report_table import print_table, run
from scan_trace import Tracer

ROOT = Path(__file__).resolve().parent.parent
DESIGNS = {"lane": "bmrx_lane", "top": "heron_bmrx"}
CHAINS = {"lane": 2, "top": 18}
PATTERN_BITS = 96
HALF_PERIOD_NS = 5


def default_netlist(design):
    return ROOT / "build/signoff" / design / "layout/final.v"


def block_masters(modules, names):
    masters = {}
    for name in names:
        module = modules[name]
        master = Master(name, kind="BLOCK")
        for port in module.ports:
            direction = module.directions[port]
            if port in module.ranges:
                high, low = module.ranges[port]
                for bit in range(min(high, low), max(high, low) + 1):
                    master.pins[f"{port}[{bit}]"] = direction
            else:
                master.pins[port] = direction
        masters[name] = master
    return masters


def trace(modules, design, masters, lane_chains=None):
    netlist = netlist_from_verilog(modules, design, masters)
    tracer = Tracer(netlist)
    chains = []
    for index in range(CHAINS["top" if design == DESIGNS["top"] else "lane"]):
        chain = tracer.chain(index)
        length = len(chain.flops)
        inversions = chain.inversions
        latches = len(chain.latches)
        blocks = [name for name, kind in chain.elements if kind == "block"]
        for block in blocks:
            bit = int(re.search(r"\[(\d+)\]$", block).group(1))
            if lane_chains is None:
                raise ReadError(f"chain {index} passes {block}, and no lane netlist was read")
            inner = lane_chains[bit]
            if inner["error"]:
                chain.error = chain.error or f"through {block}: {inner['error']}"
            length += inner["length"]
            inversions += inner["inversions"]
            latches += inner["latches"]
        if not length and not chain.error:
            chain.error = "holds no flop"
        chains.append({"index": index, "length": length, "inversions": inversions,
                       "latches": latches, "blocks": blocks, "error": chain.error})
    return netlist, chains


def testbench(module, design, chains, level):
    inputs = [(name, module.ranges.get(name)) for name in module.ports if module.directions[name] == "INPUT"]
    outputs = [(name, module.ranges.get(name)) for name in module.ports if module.directions[name] == "OUTPUT"]
    clocks = {"lane": ("dsp_clk", "ring_clk"), "top": ("scan_clk",)}[level]
    held_high = {"scan_en", "test_mode", "dsp_rst_n", "mac_rst_n", "ring_rst_n"}
    cycles = max(chain["length"] for chain in chains) + PATTERN_BITS + 2
    generator = random.Random(2027)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]

    def declare(kind, name, width):
        return f"    {kind} [{width[0]}:{width[1]}] {name};" if width else f"    {kind} {name};"

    for name, width in inputs:
        if name in clocks or name == "scan_in":
            continue
        lines.append(declare("reg", name, width))
    lines.append("    reg shift_clock;")
    lines.append(f"    reg [{CHAINS[level] - 1}:0] scan_in;")
    for name, width in outputs:
        lines.append(declare("wire", name, width))
    connections = []
    for name, _ in inputs + outputs:
        connections.append(f".{name}({'shift_clock' if name in clocks else name})")
    lines.append(f"    {design} dut (")
    lines.append("        " + ",\n        ".join(connections))
    lines.append("    );")
    lines.append("")
    lines.append("    integer cycle;")
    lines.append("    integer matched [0:%d];" % (CHAINS[level] - 1))
    lines.append("    integer unknown [0:%d];" % (CHAINS[level] - 1))
    lines.append("    integer first_bad [0:%d];" % (CHAINS[level] - 1))
    lines.append(f"    reg [{CHAINS[level] - 1}:0] head;")
    for chain in chains:
        bits = [generator.randint(0, 1) for _ in range(PATTERN_BITS)]
        bits[0], bits[1] = 1, 0
        value = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"    reg [{PATTERN_BITS - 1}:0] pattern_{chain['index']} = {PATTERN_BITS}'b{value};")
    lines.append("")
    lines.append("    initial begin")
    for name, width in inputs:
        if name in clocks or name == "scan_in":
            continue
        lines.append(f"        {name} = {'~0' if name in held_high else '0'};")
    lines.append("        shift_clock = 0;")
    lines.append("        scan_in = 0;")
    lines.append(f"        for (cycle = 0; cycle < {CHAINS[level]}; cycle = cycle + 1) begin")
    lines.append("            matched[cycle] = 0;")
    lines.append("            unknown[cycle] = 0;")
    lines.append("            first_bad[cycle] = -1;")
    lines.append("        end")
    lines.append(f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for chain in chains:
        index = chain["index"]
        lines.append(f"            scan_in[{index}] = cycle < {PATTERN_BITS} ? pattern_{index}[cycle] : 1'b0;")
    lines.append(f"            #{HALF_PERIOD_NS} shift_clock = 1;")
    lines.append(f"            #{HALF_PERIOD_NS} shift_clock = 0;")
    for chain in chains:
        index = chain["index"]
        start = chain["length"] - 1
        invert = "~" if chain["inversions"] % 2 else ""
        lines.append(f"            if (cycle >= {start} && cycle < {start + PATTERN_BITS}) begin")
        lines.append(f"                if (scan_out[{index}] === 1'bx || scan_out[{index}] === 1'bz)")
        lines.append(f"                    unknown[{index}] = unknown[{index}] + 1;")
        lines.append(f"                if (scan_out[{index}] === {invert}pattern_{index}[cycle - {start}])")
        lines.append(f"                    matched[{index}] = matched[{index}] + 1;")
        lines.append(f"                else if (first_bad[{index}] < 0)")
        lines.append(f"                    first_bad[{index}] = cycle - {start};")
        lines.append("            end")
    lines.append("        end")
    lines.append(f"        for (cycle = 0; cycle < {CHAINS[level]}; cycle = cycle + 1)")
    lines.append('            $display("SHIFT chain %0d matched %0d unknown %0d first_bad %0d", '
                 "cycle, matched[cycle], unknown[cycle], first_bad[cycle]);")

    # one capture with the enable low and unknown chain inputs: a chain head that took its chain input would hold
    # an unknown, which reaches scan_out after the chain's length less one further edge
    longest = max(chain["length"] for chain in chains)
    lines.append("        scan_en = 0;")
    lines.append(f"        scan_in = {CHAINS[level]}'bx;")
    lines.append(f"        #{HALF_PERIOD_NS} shift_clock = 1;")
    lines.append(f"        #{HALF_PERIOD_NS} shift_clock = 0;")
    lines.append("        scan_en = 1;")
    lines.append("        scan_in = 0;")
    for chain in chains:
        if chain["length"] == 1:
            lines.append(f"        head[{chain['index']}] = scan_out[{chain['index']}];")
    lines.append(f"        for (cycle = 0; cycle < {longest}; cycle = cycle + 1) begin")
    lines.append(f"            #{HALF_PERIOD_NS} shift_clock = 1;")
    lines.append(f"            #{HALF_PERIOD_NS} shift_clock = 0;")
    for chain in chains:
        if chain["length"] > 1:
            lines.append(f"            if (cycle == {chain['length'] - 2}) head[{chain['index']}] = scan_out[{chain['index']}];")
    lines.append("        end")
    lines.append(f"        for (cycle = 0; cycle < {CHAINS[level]}; cycle = cycle + 1)")
    lines.append('            $display("CAPTURE chain %0d head %b", cycle, head[cycle]);')
    lines.append('        $display("SHIFT done");')
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", cycles


def simulate(level, netlists, out_dir, timeout):
    out_dir.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ReadError("FLOW_HOME is not set")
    lef_dir = Path(flow_home) / "platforms/asap7/lef"
    masters = read_lef([lef_dir / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")]
                       + [lef_dir / "fakeram_256x128.lef"])
    for path in netlists:
        if not Path(path).exists():
            raise ReadError(f"no netlist at {path}")
    modules = read_verilog(netlists)
    design = DESIGNS[level]
    if design not in modules:
        raise ReadError(f"no module {design} in {', '.join(map(str, netlists))}")

    lane_chains = None
    if level == "top":
        lane = DESIGNS["lane"]
        if lane not in modules:
            raise ReadError("the top needs the lane's netlist too")
        _, inner = trace(modules, lane, masters)
        lane_chains = inner
        masters.update(block_masters(modules, [lane]))
    _, chains = trace(modules, design, masters, lane_chains)

    used = set()
    for module in modules.values():
        used.update(master for master, _, _ in module.instances)
    models = cell_models.prepare(ROOT / "build/checks/cells")
    files = list(models)
    if "fakeram_256x128" in used:
        files.append(cell_models.sram_model("fakeram_256x128"))
    files += [Path(path).resolve() for path in netlists]

    bench, cycles = testbench(modules[design], design, chains, level)
    bench_path = out_dir / "scan_shift_tb.v"
    bench_path.write_text(bench)
    file_list = out_dir / "files.f"
    file_list.write_text("\n".join(str(path) for path in files + [bench_path.resolve()]) + "\n")

    if not os.environ.get("SIM"):
        raise ReadError("SIM is not set: run through make, which takes the simulator from the tool layer")
    simulator = shlex.split(os.environ["SIM"])
    flags = shlex.split(os.environ.get("SIM_FLAGS", ""))
    flags += shlex.split(os.environ.get("NETLIST_SIM_FLAGS", ""))
    command = simulator + ["-f", str(file_list), "--top", "scan_shift_tb"] + flags
    log_path = out_dir / "sim.log"
    print(f"running {' '.join(command)}, {cycles} shift cycles, log {log_path}")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        log = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        log = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        code = "time-out"
    except FileNotFoundError:
        raise ReadError(f"simulator {simulator[0]} not found")
    log_path.write_text(log)

    faults = []
    if code != 0:
        faults.append(f"simulator ended with {code}; see {log_path}")
    results = {}
    for match in re.finditer(r"SHIFT chain (\d+) matched (\d+) unknown (\d+) first_bad (-?\d+)", log):
        results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    heads = {}
    for match in re.finditer(r"CAPTURE chain (\d+) head (\S+)", log):
        heads[int(match.group(1))] = match.group(2).lower()
    if "SHIFT done" not in log:
        faults.append("the shift run did not finish")

    rows = []
    for chain in chains:
        index = chain["index"]
        matched, unknown, first_bad = results.get(index, (0, 0, -1))
        good = not chain["error"] and index in results and matched == PATTERN_BITS
        head = heads.get(index, "none")
        rows.append((index, chain["length"], chain["inversions"] % 2 and "inverted" or "true",
                     chain["latches"], f"{matched}/{PATTERN_BITS}", unknown, head,
                     chain["error"] or ("ok" if good else f"first bad bit {first_bad}")))
        if head not in ("0", "1"):
            faults.append(f"chain {index}: with scan_en low the chain head captured {head} from unknown chain inputs")
        if chain["error"]:
            faults.append(f"chain {index} {chain['error']}")
        elif index not in results:
            faults.append(f"chain {index} has no result in the log")
        elif not good:
            faults.append(f"chain {index}: {matched} of {PATTERN_BITS} bits out after {chain['length']} cycles, "
                          f"{unknown} unknown, first bad bit {first_bad}")
    print_table(("chain", "flops", "polarity", "lock-up latches", "bits out", "unknown", "head in capture", "result"), rows)
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(DESIGNS))
    parser.add_argument("--netlist", action="append", help="netlist files (default: the sign-off's final netlists)")
    parser.add_argument("--out", help="working folder (default build/checks/scan_LEVEL)")
    parser.add_argument("--timeout", type=float, default=3600)
    args = parser.parse_args()

    def body():
        netlists = args.netlist
        if not netlists:
            netlists = [default_netlist(DESIGNS[args.level])]
            if args.level == "top":
                netlists.append(default_netlist(DESIGNS["lane"]))
        out_dir = Path(args.out) if args.out else ROOT / f"build/checks/scan_{args.level}"
        return simulate(args.level, netlists, out_dir, args.timeout)

    return run(f"scan_shift_{args.level}", body)


if __name__ == "__main__":
    sys.exit(main())
