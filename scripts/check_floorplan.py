#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level and of the flow's settings."""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from layout_files import Def, ReadError, layer_number, netlist_from_def, read_lef
from report_table import print_table, run
from scan_trace import Tracer, check_chains

ROOT = Path(__file__).resolve().parent.parent

DESIGNS = {"lane": "bmrx_lane", "top": "heron_bmrx"}

# targets
UTILIZATION_PCT = (56.0, 60.0)
CHANNEL_UM = 12.0
SRAM_HALO_UM = (1.0, 1.5)
SRAM_ORIENTATIONS = ("R0",)
TOP_LAYER = {"lane": 5, "top": 7}
SUPPLY_TOP_LAYER = {"lane": 5, "top": 9}
CHAINS = {"lane": [0, 1], "top": [16, 17]}
LANES = 8
SRAM = "fakeram_256x128"
LANE = "bmrx_lane"

# lane pin sides
LANE_SIDES = [
    ("dsp_clk", "north centre"),
    ("ring_clk", "north"),
    ("dsp_rst_n", "north"),
    ("ring_rst_n", "north"),
    ("slot_*", "north"),
    ("seed_*", "north"),
    ("wb_*", "north"),
    ("busy", "north"),
    ("cfg_pending", "north"),
    ("sym_*", "north"),
    ("smp_*", "south"),
    ("scan_en", "south"),
    ("scan_in", "south"),
    ("scan_out", "south"),
    ("ring_in_*", "west"),
    ("ring_out_*", "east"),
]

NORTH_WEST = ("gnt_*", "ring_in_*", "ring_out_*", "mac_clk", "ring_clk", "test_mode", "mac_rst_n", "ring_rst_n")
SOUTH_WEST = ("dsp_clk", "scan_clk", "dsp_rst_n", "scan_en")


def split_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def platform_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ReadError("FLOW_HOME is not set")
    lef = Path(flow_home) / "platforms/asap7/lef"
    paths = [lef / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")]
    paths.append(lef / f"{SRAM}.lef")
    return paths


def flow_layers(makefile, level):
    text = Path(makefile).read_text()
    layers = {}
    for kind in ("SIGNAL", "CLOCK"):
        match = re.search(rf"^{level}_{kind}_LAYERS\s*:?=\s*(\S+)", text, re.M)
        if not match:
            raise ReadError(f"{makefile} sets no {level}_{kind}_LAYERS")
        layers[kind.lower()] = match.group(1)
    return layers


def pin_side(pin, die):
    if pin.rects:
        _, x0, y0, x1, y1 = pin.rects[0]
        x, y = pin.x + (x0 + x1) / 2, pin.y + (y0 + y1) / 2
    else:
        x, y = pin.x, pin.y
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distances, key=distances.get)
    return (side if distances[side] <= 1.0 else "inside"), x, y


def sram_pin_face(master, orient):
    xs = [(x0 + x1) / 2 for pin, shapes in master.shapes.items() for _, x0, _, x1, _ in shapes
          if master.pins.get(pin) in ("INPUT", "OUTPUT")]
    if not xs:
        return "none"
    face = "west" if sum(xs) / len(xs) < master.width / 2 else "east"
    if orient in ("MY", "R180", "FN", "S"):
        face = {"west": "east", "east": "west"}[face]
    return face


def check(level, def_path, lef_paths, makefile):
    faults = []
    rows = []

    def row(item, measured, limit, good):
        rows.append((item, measured, limit, "ok" if good else "MISS"))
        return good

    if not Path(def_path).exists():
        raise ReadError(f"no placed layout at {def_path}")
    masters = read_lef(lef_paths)
    layout = Def(def_path)
    if layout.design != DESIGNS[level]:
        raise ReadError(f"{def_path} holds {layout.design}, not {DESIGNS[level]}")
    missing = sorted({component.master for component in layout.components.values()} - set(masters))
    if missing:
        raise ReadError(f"no LEF for {', '.join(missing[:5])}")
    unplaced = [name for name, component in layout.components.items() if component.status == "UNPLACED"]
    if not row("placed instances", f"{len(layout.components) - len(unplaced)} of {len(layout.components)}",
               "all", not unplaced):
        faults.append(f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")

    die = layout.die
    macros = {name: component for name, component in layout.components.items()
              if masters[component.master].kind.startswith("BLOCK")}

    # utilization over the rows' area
    row_heights = sorted({y for _, _, y, _ in layout.rows})
    if not layout.rows:
        raise ReadError("no rows")
    height = min((b - a for a, b in zip(row_heights, row_heights[1:])), default=0.27)
    row_area = sum((x1 - x0) * height for _, x0, _, x1 in layout.rows)
    cell_area = sum(masters[component.master].width * masters[component.master].height
                    for component in layout.components.values()
                    if component.name not in macros and not masters[component.master].kind.startswith("CORE SPACER"))
    utilization = 100.0 * cell_area / row_area
    if level == "lane":
        low, high = UTILIZATION_PCT
        if not row("utilization", f"{utilization:.2f}% ({cell_area:.1f} of {row_area:.1f} um2)",
                   f"{low:.0f} to {high:.0f}%", low <= utilization <= high):
            faults.append(f"utilization {utilization:.2f}% outside {low:.0f} to {high:.0f}%")
    else:
        row("utilization, own cells", f"{utilization:.2f}%", "not a target", True)

    lanes = []
    if level == "top":
        lanes, sram_faults = check_top_macros(layout, masters, macros, row)
        faults += sram_faults

    # pin sides and layers
    side_faults = []
    layer_faults = []
    for name, pin in sorted(layout.pins.items()):
        supply = pin.use in ("POWER", "GROUND")
        numbers = [layer_number(layer) for layer in pin.layers]
        if any(number is None for number in numbers) or not numbers:
            layer_faults.append(f"pin {name} on layers {pin.layers}")
        elif supply:
            if max(numbers) > SUPPLY_TOP_LAYER[level] or (level == "lane" and set(numbers) != {5}):
                layer_faults.append(f"supply pin {name} on {'/'.join(sorted(set(pin.layers)))}")
        elif max(numbers) > TOP_LAYER[level]:
            layer_faults.append(f"pin {name} on {pin.layers[0]} above M{TOP_LAYER[level]}")
        if supply:
            continue
        side, x, y = pin_side(pin, die)
        if level == "lane":
            rule = lane_side_rule(name, die)
        elif lanes:
            rule = top_side_rule(name, lanes, masters[LANE].width, lanes[0].y + masters[LANE].height)
        else:
            rule = ("a lane row to measure against", lambda side, x, y: False)
        if rule is None:
            side_faults.append(f"pin {name} has no side in the plan")
        elif not rule[1](side, x, y):
            side_faults.append(f"pin {name} on the {side} side at ({x:.1f}, {y:.1f}), expected {rule[0]}")
    signal_pins = sum(1 for pin in layout.pins.values() if pin.use not in ("POWER", "GROUND"))
    row("pin sides", f"{signal_pins - len(side_faults)} of {signal_pins} as planned", "all", not side_faults)
    row("pin layers", f"{len(layer_faults)} above the limit",
        f"signals to M{TOP_LAYER[level]}, supply " + ("on M5" if level == "lane" else "to M9"), not layer_faults)
    faults += side_faults + layer_faults

    # layers that the flow may route on
    settings = flow_layers(makefile, level)
    for kind, text in settings.items():
        numbers = [layer_number(part) for part in text.split("-")]
        good = all(numbers) and 1 <= min(numbers) and max(numbers) <= TOP_LAYER[level]
        if not row(f"flow {kind} layers", text, f"M1 to M{TOP_LAYER[level]}", good):
            faults.append(f"flow routes {kind} nets on {text}")

    layout.read_nets(def_path)
    special = {}
    for net, layers in layout.special_layers.items():
        for layer in layers:
            number = layer_number(layer)
            if number is None or number > SUPPLY_TOP_LAYER[level]:
                special.setdefault(net, set()).add(layer)
    if not row("supply wiring layers", ", ".join(f"{net} {sorted(v)}" for net, v in special.items()) or "within limit",
               f"to M{SUPPLY_TOP_LAYER[level]}", not special):
        faults.append(f"supply wiring above M{SUPPLY_TOP_LAYER[level]}")

    faults += check_scan(level, layout, masters, lanes, row)

    print(f"{layout.design} from {def_path}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    print()
    print_table(("item", "measured", "limit", "result"), rows)
    return faults


def lane_side_rule(name, die):
    base, _ = split_bit(name)
    for pattern, wanted in LANE_SIDES:
        if not fnmatch.fnmatchcase(base, pattern):
            continue
        if wanted == "north centre":
            middle = (die[0] + die[2]) / 2
            reach = 0.05 * (die[2] - die[0])
            return wanted, lambda side, x, y: side == "north" and abs(x - middle) <= reach
        return wanted, lambda side, x, y: side == wanted
    return None


def top_side_rule(name, lanes, lane_width, lane_top):
    base, bit = split_bit(name)
    first = lanes[0]

    def over(lane, wanted):
        left, right = lanes[lane].x, lanes[lane].x + lane_width
        return (f"{wanted} between {left:.1f} and {right:.1f} um (lane {lane})",
                lambda side, x, y: side == wanted and left <= x <= right)

    north_west = ("north-west end", lambda side, x, y: (side == "west" and y >= lane_top)
                  or (side == "north" and x <= first.x + lane_width))
    south_west = ("south-west corner", lambda side, x, y: (side == "west" and y <= lane_top)
                  or (side == "south" and x <= first.x + lane_width / 2))

    if base in ("scan_in", "scan_out") and bit is not None:
        return over(bit // 2, "south") if bit < 2 * LANES else north_west
    if base == "smp_valid":
        return over(bit, "south")
    if base in ("smp_xi", "smp_xq", "smp_yi", "smp_yq"):
        return over(bit // 6, "south")
    if base in ("sym_valid", "sym_first", "sym_last", "sym_error"):
        return over(bit, "north")
    if base == "sym_data":
        return over(bit // 4, "north")
    if base == "sym_leaf":
        return over(bit // 6, "north")
    if any(fnmatch.fnmatchcase(base, pattern) for pattern in NORTH_WEST):
        return north_west
    if base in SOUTH_WEST:
        return south_west
    return None


def check_top_macros(layout, masters, macros, row):
    faults = []
    lanes = {}
    srams = {}
    for name, component in macros.items():
        match = re.search(r"(\d+)\D*$", name)
        index = int(match.group(1)) if match else None
        if component.master == LANE:
            lanes[index] = component
        elif component.master == SRAM:
            srams[index] = component
    count_good = sorted(lanes) == list(range(LANES)) and sorted(srams) == list(range(LANES))
    row("macros", f"{len(lanes)} lanes, {len(srams)} SRAMs", f"{LANES} of each, numbered 0 to {LANES - 1}", count_good)
    if not count_good:
        faults.append(f"found {len(lanes)} lanes and {len(srams)} SRAMs")
        return [], faults
    ordered = [lanes[index] for index in range(LANES)]
    lane = masters[LANE]
    sram = masters[SRAM]

    # lane row along the south edge, lane 0 at the west
    in_row = (len({component.y for component in ordered}) == 1
              and all(a.x < b.x for a, b in zip(ordered, ordered[1:]))
              and ordered[0].y + lane.height < (layout.die[1] + layout.die[3]) / 2)
    if not row("lane row", f"y {ordered[0].y:.2f} um, west to east " + ("in order" if in_row else "out of order"),
               "one row on the south side, lane 0 west", in_row):
        faults.append("lanes are not one row from west to east along the south edge")
    turned = [component.name for component in ordered if component.orient != "N"]
    if not row("lane orientation", ", ".join(sorted({component.orient for component in ordered})), "N (R0)", not turned):
        faults.append(f"lanes turned: {', '.join(turned)}")
    gaps = [b.x - (a.x + lane.width) for a, b in zip(ordered, ordered[1:])]
    if not row("channels between lanes", f"{min(gaps):.2f} to {max(gaps):.2f} um", f"0 to {CHANNEL_UM:.0f} um",
               all(0 < gap <= CHANNEL_UM for gap in gaps)):
        faults.append(f"channel widths {min(gaps):.2f} to {max(gaps):.2f} um")

    # SRAMs unrotated in their lane's column, clear of cells and rows by the halo
    orient_faults = []
    column_faults = []
    faces = set()
    for index in range(LANES):
        component = srams[index]
        orient = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}.get(component.orient, component.orient)
        if orient not in SRAM_ORIENTATIONS:
            orient_faults.append(f"{component.name} is {orient}")
        faces.add(sram_pin_face(sram, component.orient))
        left = ordered[index].x
        right = ordered[index + 1].x if index + 1 < LANES else layout.die[2]
        sram_width = sram.width if orient in ("R0", "MY", "R180", "MX") else sram.height
        if not (left <= component.x and component.x + sram_width <= right
                and component.y >= ordered[index].y + lane.height):
            column_faults.append(f"{component.name} at ({component.x:.1f}, {component.y:.1f}) is not above lane {index}")
    row("SRAM orientation", ", ".join(sorted({srams[i].orient for i in srams})) + f", pins face {'/'.join(sorted(faces))}",
        " or ".join(SRAM_ORIENTATIONS), not orient_faults)
    row("SRAM columns", f"{LANES - len(column_faults)} of {LANES} above their lane", "all", not column_faults)
    faults += orient_faults + column_faults

    boxes = []
    for component in srams.values():
        width, height = sram.width, sram.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        halo_x, halo_y = SRAM_HALO_UM
        boxes.append((component.name, component.x - halo_x, component.y - halo_y,
                      component.x + width + halo_x, component.y + height + halo_y))
    intruders = []
    for name, component in layout.components.items():
        if name in macros:
            continue
        master = masters[component.master]
        x0, y0, x1, y1 = component.x, component.y, component.x + master.width, component.y + master.height
        for box in boxes:
            if x0 < box[3] - 1e-6 and x1 > box[1] + 1e-6 and y0 < box[4] - 1e-6 and y1 > box[2] + 1e-6:
                intruders.append(f"{name} inside the keep-out of {box[0]}")
    row_intruders = 0
    row_height = 0.27
    for _, x0, y0, x1 in layout.rows:
        for box in boxes:
            if x0 < box[3] - 1e-6 and x1 > box[1] + 1e-6 and y0 < box[4] - 1e-6 and y0 + row_height > box[2] + 1e-6:
                row_intruders += 1
    if not row("SRAM keep-out", f"{len(intruders)} cells, {row_intruders} rows inside",
               f"none within {SRAM_HALO_UM[0]} um beside, {SRAM_HALO_UM[1]} um above and below",
               not intruders and not row_intruders):
        faults += intruders[:10]
        if row_intruders:
            faults.append(f"{row_intruders} rows reach into SRAM keep-outs")
    return ordered, faults


def check_scan(level, layout, masters, lanes, row):
    faults = []
    netlist = netlist_from_def(layout, masters)
    tracer = Tracer(netlist)
    ports = [name for name in netlist.ports if split_bit(name)[0] == "scan_in"]
    expected = CHAINS[level] + ([] if level == "lane" else list(range(2 * LANES)))
    if not row("scan ports", f"{len(ports)} chains", f"{len(expected)}", len(ports) == len(expected)):
        faults.append(f"{len(ports)} scan_in ports, expected {len(expected)}")

    chain_rows, chain_faults, on_chain = check_chains(tracer, CHAINS[level])
    faults += chain_faults
    for index, flops, latches, domains, last in chain_rows:
        row(f"chain {index}", f"{flops} flops, {latches} lock-up latches, {domains}, last {last}",
            "latch at a clock change, last not meta",
            not any(fault.startswith(f"chain {index}") for fault in chain_faults))

    if level == "top":
        through = []
        for index in range(2 * LANES):
            chain = tracer.chain(index)
            wanted = f"u_lane{index // 2}/scan_in[{index % 2}]"
            blocks = [name for name, kind in chain.elements if kind == "block"]
            own = [name for name, kind in chain.elements if kind != "block"]
            if chain.error or own or len(blocks) != 1 or not blocks[0].endswith(f"/scan_in[{index % 2}]") \
                    or not re.search(rf"(^|[./]){re.escape(f'u_lane{index // 2}')}/", blocks[0]):
                through.append(f"chain {index} does not pass straight through {wanted}: "
                               + (chain.error or f"{blocks} {own[:2]}"))
        row("lane chains at the top", f"{2 * LANES - len(through)} of {2 * LANES} straight through their lane",
            "all", not through)
        faults += through

    flops = [name for name, kind in tracer.kinds.items() if kind == "scan_flop"]
    plain = [name for name, kind in tracer.kinds.items() if kind == "flop"]
    off = [name for name in flops if name not in on_chain]
    twice = [name for name, chains in on_chain.items() if len(chains) > 1]
    if not row("scan flops on a chain", f"{len(flops) - len(off)} of {len(flops)}, {len(plain)} plain flops",
               "every register, once", not off and not plain and not twice):
        faults += [f"flop {name} on no chain" for name in off[:5]]
        faults += [f"plain flop {name}" for name in plain[:5]]
        faults += [f"flop {name} on chains {on_chain[name]}" for name in twice[:5]]

    enables = {}
    for name in flops:
        source, inversions = tracer.enable_source(name)
        key = source if inversions % 2 == 0 else f"inverted {source}"
        enables.setdefault(key, []).append(name)
    for name, component in layout.components.items():
        if component.master == LANE:
            source, inversions = tracer.enable_source(name, "scan_en")
            key = source if inversions % 2 == 0 else f"inverted {source}"
            enables.setdefault(key, []).append(name)
    wrong = {key: names for key, names in enables.items() if key != "scan_en"}
    if not row("shift enables", ", ".join(f"{key} {len(names)}" for key, names in sorted(enables.items())),
               "scan_en", not wrong):
        faults += [f"shift enable of {names[0]} comes from {key}" for key, names in wrong.items()]
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(DESIGNS))
    parser.add_argument("--def", dest="def_path", help="placed layout (default build/LEVEL/4_place.def)")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files")
    parser.add_argument("--makefile", default=str(ROOT / "Makefile"))
    args = parser.parse_args()

    def body():
        def_path = args.def_path or str(ROOT / "build" / args.level / "4_place.def")
        lefs = platform_lefs() + [Path(path) for path in args.lef]
        if args.level == "top" and not args.lef:
            lefs.append(ROOT / "build/lane/bmrx_lane.lef")
        for path in lefs:
            if not Path(path).exists():
                raise ReadError(f"no LEF at {path}")
        return check(args.level, def_path, lefs, args.makefile)

    return run(f"floorplan_{args.level}", body)


if __name__ == "__main__":
    sys.exit(main())
