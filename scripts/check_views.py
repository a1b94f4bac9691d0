#!/usr/bin/env python3
"""Consistency of a level's hand-off views: the abstract against every timing view, and the GDS."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from layout_files import ReadError
from report_table import print_table, run

ROOT = Path(__file__).resolve().parent.parent

DESIGNS = {"lane": "bmrx_lane", "top": "heron_bmrx"}
CORNERS = ("SS", "TT", "FF")
LANE = "bmrx_lane"

# the timing view's area is written to three decimals, so it must equal the abstract's outline to 0.01%
AREA_TOLERANCE = 1e-4

LEF_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID", "CLEARANCEMEASURE",
               "USEMINSPACING", "FIXEDMASK"}
LEF_SECTIONS = {"UNITS", "PROPERTYDEFINITIONS"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ", "FIXEDMASK"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY"}


class Abstract:
    def __init__(self):
        self.name = None
        self.kind = None
        self.size = None
        self.pins = {}
        self.bus_chars = "[]"


def lef_tokens(path):
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            yield number, word


def read_abstract(path):
    path = Path(path)
    if not path.exists():
        raise ReadError(f"no abstract at {path}")
    abstract = Abstract()
    tokens = list(lef_tokens(path))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ReadError(f"{path} ends inside a statement")
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while True:
            _, word = take()
            if word == ";":
                return words
            words.append(word)

    def section_end(name):
        while True:
            _, word = take()
            if word == "END":
                _, closing = take()
                if closing == name:
                    return

    while position < len(tokens):
        line, word = take()
        if word in LEF_SKIPPED:
            words = statement()
            if word == "BUSBITCHARS" and words:
                abstract.bus_chars = words[0].strip('"')
        elif word in LEF_SECTIONS:
            section_end(word)
        elif word == "MACRO":
            if abstract.name is not None:
                raise ReadError(f"{path} holds more than one macro")
            _, abstract.name = take()
            read_macro(path, abstract, take, statement)
        elif word == "END":
            _, closing = take()
            if closing != "LIBRARY":
                raise ReadError(f"{path}:{line}: END {closing} outside a macro")
        else:
            raise ReadError(f"{path}:{line}: unread statement {word}")
    if abstract.name is None:
        raise ReadError(f"{path} holds no macro")
    if abstract.size is None:
        raise ReadError(f"{path}: macro {abstract.name} has no SIZE")
    return abstract


def read_macro(path, abstract, take, statement):
    while True:
        line, word = take()
        if word == "END":
            _, closing = take()
            if closing != abstract.name:
                raise ReadError(f"{path}:{line}: END {closing} inside macro {abstract.name}")
            return
        if word == "SIZE":
            words = statement()
            if len(words) != 3 or words[1] != "BY":
                raise ReadError(f"{path}:{line}: unread SIZE {' '.join(words)}")
            abstract.size = (float(words[0]), float(words[2]))
        elif word == "CLASS":
            abstract.kind = " ".join(statement())
        elif word in MACRO_STATEMENTS:
            statement()
        elif word == "PIN":
            _, name = take()
            abstract.pins[name] = read_pin(path, name, take, statement)
        elif word in ("OBS", "DENSITY"):
            while True:
                _, inner = take()
                if inner == "END":
                    break
                statement()
        else:
            raise ReadError(f"{path}:{line}: unread statement {word} in macro {abstract.name}")


def read_pin(path, name, take, statement):
    pin = {"direction": None, "use": "SIGNAL"}
    while True:
        line, word = take()
        if word == "END":
            _, closing = take()
            if closing != name:
                raise ReadError(f"{path}:{line}: END {closing} inside pin {name}")
            return pin
        if word == "PORT":
            while True:
                _, inner = take()
                if inner == "END":
                    break
                statement()
        elif word in ("DIRECTION", "USE"):
            words = statement()
            pin[word.lower()] = words[0] if words else None
        elif word in PIN_STATEMENTS or word.startswith("ANTENNA"):
            statement()
        else:
            raise ReadError(f"{path}:{line}: unread statement {word} in pin {name}")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def read_liberty(path):
    path = Path(path)
    if not path.exists():
        raise ReadError(f"no timing view at {path}")
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ReadError(f"{path} ends inside a group")
        position += 1
        return tokens[position - 1]

    def body(group):
        nonlocal position
        while True:
            name = take()
            if name == "}":
                return
            mark = take()
            if mark == ":":
                words = []
                while (word := take()) != ";":
                    words.append(word)
                group.attributes[name] = " ".join(words).strip('"')
            elif mark == "(":
                args = []
                while (word := take()) != ")":
                    if word != ",":
                        args.append(word.strip('"'))
                after = take()
                if after == "{":
                    child = Group(name, args)
                    group.groups.append(child)
                    body(child)
                elif after != ";":
                    position -= 1
            else:
                raise ReadError(f"{path}: unread attribute {name} {mark}")

    top = Group("file", [])
    first = take()
    if first != "library" or take() != "(":
        raise ReadError(f"{path} does not begin with a library group")
    name = take().strip('"')
    if take() != ")" or take() != "{":
        raise ReadError(f"{path}: unread library header")
    library = Group("library", [name])
    top.groups.append(library)
    body(library)
    if position != len(tokens):
        raise ReadError(f"{path}: text after the library group")
    return library


def timing_view(path):
    library = read_liberty(path)
    cells = library.children("cell")
    if len(cells) != 1:
        raise ReadError(f"{path} holds {len(cells)} cells, not one")
    cell = cells[0]
    if "area" not in cell.attributes:
        raise ReadError(f"{path}: cell {cell.args[0]} has no area")
    types = {}
    for group in library.children("type"):
        attributes = group.attributes
        try:
            types[group.args[0]] = (int(attributes["bit_width"]), int(attributes["bit_from"]), int(attributes["bit_to"]))
        except KeyError as missing:
            raise ReadError(f"{path}: type {group.args[0]} has no {missing}")
    if cell.children("bundle"):
        raise ReadError(f"{path}: bundles are not read")

    pins = {}
    for group in cell.children("pin"):
        for name in group.args:
            pins[name] = group.attributes.get("direction")
    buses = {}
    for group in cell.children("bus"):
        name = group.args[0]
        bus_type = group.attributes.get("bus_type")
        if bus_type not in types:
            raise ReadError(f"{path}: bus {name} has no type of the library")
        width, first, last = types[bus_type]
        step = 1 if last >= first else -1
        indices = list(range(first, last + step, step))
        if len(indices) != width:
            raise ReadError(f"{path}: type {bus_type} is {width} bits wide over {first} to {last}")
        buses[name] = (width, first, last)
        direction = group.attributes.get("direction")
        bit_directions = {member.args[0]: member.attributes.get("direction") for member in group.children("pin")}
        for index in indices:
            bit = f"{name}[{index}]"
            pins[bit] = bit_directions.get(bit) or bit_directions.get(str(index)) or direction
    supplies = {group.args[0]: group.attributes.get("pg_type") for group in cell.children("pg_pin")}
    return {"library": library.args[0], "cell": cell.args[0], "area": float(cell.attributes["area"]),
            "pins": pins, "buses": buses, "supplies": supplies}


def bit_of(name, chars):
    match = re.fullmatch(rf"(.*){re.escape(chars[0])}(\d+){re.escape(chars[1])}", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def abstract_buses(abstract):
    buses = {}
    for name, pin in abstract.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base, index = bit_of(name, abstract.bus_chars)
        if index is not None:
            buses.setdefault(base, []).append(index)
    return buses


def compare(abstract, view, corner, row):
    faults = []
    label = f"{corner}: "
    if not row(label + "cell", abstract.name, f"{view['cell']} in {view['library']}", view["cell"] == abstract.name):
        faults.append(f"{corner} view describes {view['cell']}, the abstract {abstract.name}")

    # signal pins bit by bit, then their directions
    signals = {name: pin for name, pin in abstract.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    only_lef = sorted(set(signals) - set(view["pins"]))
    only_lib = sorted(set(view["pins"]) - set(signals))
    if not row(label + "signal pins", f"{len(signals)} bits", f"{len(view['pins'])} bits", not only_lef and not only_lib):
        faults += [f"{corner}: pin {name} is in the abstract only" for name in only_lef]
        faults += [f"{corner}: pin {name} is in the timing view only" for name in only_lib]
    turned = []
    for name in sorted(set(signals) & set(view["pins"])):
        lef_direction = (signals[name]["direction"] or "none").lower()
        lib_direction = (view["pins"][name] or "none").lower()
        if lef_direction != lib_direction:
            turned.append(f"{corner}: pin {name} is {lef_direction} in the abstract, {lib_direction} in the timing view")
    row(label + "directions", f"{len(set(signals) & set(view['pins'])) - len(turned)} agree", "all agree", not turned)
    faults += turned

    # buses, as width and index range
    lef_buses = abstract_buses(abstract)
    bus_faults = []
    for name in sorted(set(lef_buses) | set(view["buses"])):
        indices = sorted(lef_buses.get(name, []))
        if name not in view["buses"]:
            bus_faults.append(f"{corner}: {name}[{indices[-1]}:{indices[0]}] is no bus in the timing view")
            continue
        width, first, last = view["buses"][name]
        if not indices:
            bus_faults.append(f"{corner}: bus {name} has no bits in the abstract")
            continue
        contiguous = indices == list(range(indices[0], indices[-1] + 1))
        if not contiguous or len(indices) != width or {indices[0], indices[-1]} != {first, last}:
            bus_faults.append(f"{corner}: bus {name} is {len(indices)} bits [{indices[-1]}:{indices[0]}] in the abstract, "
                              f"{width} bits [{first}:{last}] in the timing view")
    row(label + "buses", f"{len(lef_buses)}", f"{len(view['buses'])}", not bus_faults)
    faults += bus_faults

    # supply pins against the timing view's power pins
    lef_supplies = {name: pin["use"] for name, pin in abstract.pins.items() if pin["use"] in ("POWER", "GROUND")}
    kinds = {"primary_power": "POWER", "primary_ground": "GROUND"}
    lib_supplies = {name: kinds.get(kind, kind) for name, kind in view["supplies"].items()}
    if not row(label + "supply pins", ", ".join(f"{name} {use}" for name, use in sorted(lef_supplies.items())),
               ", ".join(f"{name} {use}" for name, use in sorted(lib_supplies.items())), lef_supplies == lib_supplies):
        faults.append(f"{corner}: supply pins {lef_supplies} in the abstract, {lib_supplies} in the timing view")

    # area of the outline
    width, height = abstract.size
    outline = width * height
    good = abs(view["area"] - outline) <= AREA_TOLERANCE * outline
    if not row(label + "area", f"{outline:.3f} um2 ({width} x {height})", f"{view['area']:.3f} um2", good):
        faults.append(f"{corner}: cell area {view['area']:.3f} um2 against the outline's {outline:.3f} um2 "
                      f"({100 * view['area'] / outline:.1f}%)")
    return faults


def check_gds(path, abstract, lane_gds, row, note):
    import klayout.db as db

    faults = []
    path = Path(path)
    if not path.exists():
        raise ReadError(f"no GDS at {path}")
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if not row("GDS top cell", ", ".join(tops), abstract.name, tops == [abstract.name]):
        faults.append(f"GDS top cells {tops}, expected {abstract.name} alone")
        return faults
    box = layout.top_cell().dbbox()
    width, height = abstract.size
    inside = box.left >= -1e-6 and box.bottom >= -1e-6 and box.right <= width + 1e-6 and box.top <= height + 1e-6
    if not row("GDS extent", f"0, 0 to {width:g}, {height:g}", f"{box.left:g}, {box.bottom:g} to {box.right:g}, {box.top:g}",
               inside and not box.empty()):
        faults.append(f"GDS extent {box} outside the abstract's outline")

    # the top carries the lane's own layout, and every other macro without shapes is shown
    if lane_gds is not None:
        lane = db.Layout()
        lane.read(str(lane_gds))
        source = lane.cell(LANE)
        merged = layout.cell(LANE)
        if source is None or merged is None:
            raise ReadError(f"no {LANE} cell in {lane_gds if source is None else path}")

        def content(cell, owner):
            shapes = sum(cell.shapes(index).size() for index in owner.layer_indexes())
            box = cell.dbbox()
            extent = "empty" if box.empty() else f"{box.width():g} x {box.height():g}"
            return f"{shapes} shapes, {cell.child_instances()} cells placed, {extent}"

        mine, theirs = content(merged, layout), content(source, lane)
        instances = sum(1 for instance in layout.top_cell().each_inst() if instance.cell.name == LANE)
        if not row("lane layout merged", f"{theirs} in {Path(lane_gds).name}", f"{instances} instances of {mine}",
                   mine == theirs and instances > 0):
            faults.append(f"the lane in {path.name} has {mine}, the lane's own GDS {theirs}")
        for index in layout.top_cell().each_child_cell():
            child = layout.cell(index)
            if child.name != LANE and child.is_leaf() and child.is_empty():
                note(f"macro {child.name}", "abstract only", "no shapes")
    return faults


def shown(path):
    path = Path(path).absolute()
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def check(level, lef, libs, gds, lane_gds):
    rows = []

    def row(item, lef_value, lib_value, good):
        rows.append((item, lef_value, lib_value, "ok" if good else "MISS"))
        return good

    def note(item, lef_value, lib_value):
        rows.append((item, lef_value, lib_value, "note"))

    abstract = read_abstract(lef)
    if abstract.name != DESIGNS[level]:
        raise ReadError(f"{lef} describes {abstract.name}, not {DESIGNS[level]}")
    if not abstract.kind or not abstract.kind.startswith("BLOCK"):
        raise ReadError(f"{lef}: macro class {abstract.kind}, not BLOCK")
    views = [(corner, timing_view(path)) for corner, path in libs]
    faults = []
    for corner, view in views:
        faults += compare(abstract, view, corner, row)
    if gds is not None:
        faults += check_gds(gds, abstract, lane_gds, row, note)

    names = [shown(lef)] + [shown(path) for _, path in libs] + ([shown(gds)] if gds else [])
    print(f"{abstract.name}: {names[0]} against {', '.join(names[1:])}")
    print()
    print_table(("item", "abstract", "view", "result"), rows)
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(DESIGNS))
    parser.add_argument("--views", default=ROOT / "build/views", type=Path, help="folder with a subfolder for each level")
    parser.add_argument("--lef", type=Path)
    parser.add_argument("--lib", action="append", metavar="CORNER=FILE", help="timing view of a corner, repeatable")
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--lane-gds", type=Path, help="the lane's own GDS, which the top's must carry")
    parser.add_argument("--no-gds", action="store_true", help="compare the abstract with the timing views only")
    args = parser.parse_args()

    design = DESIGNS[args.level]
    folder = args.views / args.level
    lef = args.lef or folder / f"{design}.lef"
    if args.lib:
        libs = [tuple(item.split("=", 1)) if "=" in item else (Path(item).stem, item) for item in args.lib]
    else:
        libs = [(corner, folder / f"{design}_{corner}.lib") for corner in CORNERS]
    gds = None if args.no_gds else (args.gds or folder / f"{design}.gds")
    lane_gds = None
    if args.level == "top" and gds is not None:
        lane_gds = args.lane_gds or args.views / "lane" / f"{LANE}.gds"
    return run(f"views_{args.level}", lambda: check(args.level, lef, libs, gds, lane_gds))


if __name__ == "__main__":
    sys.exit(main())
