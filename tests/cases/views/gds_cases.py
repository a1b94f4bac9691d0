#!/usr/bin/env python3
"""Writes the small layouts of the views check's self-test into a folder, since no GDS is kept in the repository."""

import sys
from pathlib import Path

import klayout.db as db

M1 = (19, 0)
M2 = (20, 0)


def lane_layout(layout, extent=10.8):
    lane = layout.create_cell("bmrx_lane")
    lane.shapes(layout.layer(*M1)).insert(db.DBox(0, 0, extent, 5.4))
    lane.shapes(layout.layer(*M2)).insert(db.DBox(0, 2.016, 0.036, 2.034))
    return lane


def write_lane(path, extent=10.8):
    layout = db.Layout()
    layout.dbu = 0.00025
    lane_layout(layout, extent)
    layout.write(str(path))


def write_top(path, merged=True):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("heron_bmrx")
    lane = lane_layout(layout) if merged else layout.create_cell("bmrx_lane")
    sram = layout.create_cell("fakeram_256x128")
    top.shapes(layout.layer(*M2)).insert(db.DBox(0, 0, 30.0, 0.5))
    for index in range(2):
        top.insert(db.DCellInstArray(lane.cell_index(), db.DTrans(1.0 + 14.0 * index, 1.0)))
        top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(1.0 + 14.0 * index, 7.0)))
    layout.write(str(path))


folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
write_lane(folder / "lane_good.gds")
write_lane(folder / "lane_bad_extent.gds", extent=12.0)
write_top(folder / "top_good.gds")
write_top(folder / "top_bad_unmerged.gds", merged=False)
