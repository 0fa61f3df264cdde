#!/usr/bin/env python3
"""Writes the GDS cases of scripts/short_edge_gaps.py (generated at test time).

Each case is a top cell with one stand-in of a kit cell (its name matches the
kit's cell names) and wires on M2 (layer 20) drawn by the 'flow':
  good_tips        two 18 nm line ends 31 nm apart (S.4 met exactly)
  bad_tips         two 18 nm line ends 30 nm apart (S.4, 31 nm)
  bad_tip_side     an 18 nm line end 24 nm from a long side (S.2, 25 nm)
  bad_mid_tips     two 30 nm wide ends 26 nm apart (S.3, 27 nm)
  bad_mixed_tips   a 30 nm end 30 nm from an 18 nm end (S.5, 31 nm)
  cell_only        a 20 nm tip-to-tip gap inside the stand-in cell only
                   (counted as the kit's, not judged)
  pin_via          an M1 via pad (with its V1 cut, layer 21) on the end of
                   the stand-in cell's M1 pin, 24 nm from the cell's M1 rail
                   (S.2 at a via onto a cell pin: counted apart, not judged)
  pin_pad_no_via   the same M1 pad with no V1 cut (S.2, judged)
Usage: make_cases.py OUT_DIR
"""
import os
import sys

import klayout.db as db

NM = 4  # dbu per nm at 0.00025 um


def write(path, wires, cell_gap=None, pads=(), cuts=()):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("case_top")
    kit = layout.create_cell("INVx1_ASAP7_75t_R")
    m1, m2 = layout.layer(19, 0), layout.layer(20, 0)
    kit.shapes(m1).insert(db.Box(0, 0, 200 * NM, 18 * NM))
    if cell_gap is not None:
        kit.shapes(m2).insert(db.Box(0, 100 * NM, 100 * NM, 118 * NM))
        kit.shapes(m2).insert(db.Box((100 + cell_gap) * NM, 100 * NM, (300 + cell_gap) * NM, 118 * NM))
    top.insert(db.CellInstArray(kit.cell_index(), db.Trans(db.Point(0, 0))))
    for x0, y0, x1, y1 in wires:
        top.shapes(m2).insert(db.Box(x0 * NM, y0 * NM, x1 * NM, y1 * NM))
    if pads or cuts:
        # the cell's upright M1 pin, whose end lies 28 nm above its rail
        kit.shapes(m1_layer(layout)).insert(db.Box(100 * NM, 46 * NM, 118 * NM, 300 * NM))
    for x0, y0, x1, y1 in pads:
        top.shapes(m1_layer(layout)).insert(db.Box(x0 * NM, y0 * NM, x1 * NM, y1 * NM))
    for x0, y0, x1, y1 in cuts:
        top.shapes(layout.layer(21, 0)).insert(db.Box(x0 * NM, y0 * NM, x1 * NM, y1 * NM))
    layout.write(path)


def m1_layer(layout):
    return layout.layer(19, 0)


def tips(gap, width1=18, width2=18):
    # two horizontal wires whose ends face each other: the ends are the short
    # (vertical) edges of the widths given
    return [(0, 1000, 400, 1000 + width1), (400 + gap, 1000, 800 + gap, 1000 + width2)]


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "good_tips.gds"), tips(31))
    write(os.path.join(out, "bad_tips.gds"), tips(30))
    # a vertical wire end (18 nm, horizontal edge) 24 nm under a long horizontal wire
    write(os.path.join(out, "bad_tip_side.gds"), [(0, 2000, 800, 2018), (300, 1500, 318, 1976)])
    write(os.path.join(out, "bad_mid_tips.gds"), tips(26, 30, 30))
    write(os.path.join(out, "bad_mixed_tips.gds"), tips(30, 30, 18))
    write(os.path.join(out, "cell_only.gds"), tips(40), cell_gap=20)
    # the pad runs 4 nm past the pin's lower end: 24 nm from the rail (top at 18)
    pad, cut = [(100, 42, 118, 64)], [(100, 46, 118, 64)]
    write(os.path.join(out, "pin_via.gds"), tips(40), pads=pad, cuts=cut)
    write(os.path.join(out, "pin_pad_no_via.gds"), tips(40), pads=pad)


if __name__ == "__main__":
    main()
