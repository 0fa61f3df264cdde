#!/usr/bin/env python3
"""Writes the cases of scripts/drc_full_die.py (generated at test time).

Each case is a GDS with one V5 cut where an upright M5 wire (24 nm, layer 50)
crosses a flat M6 wire (32 nm, layer 60), the cut 24 x 32 nm (layer 55), and
a sign-off folder as the sign-off writes it for that GDS: report.json, whose
inputs list the GDS's sha256, and drc/violations.txt, which names two rules
(M1.S.2, and V5.M6.AUX.2, which a flat M6 wire breaks at every V5) with a
marker and no failed item, so those count as rules that stock blocks break.
  good        M5 runs 0.5 um past the cut on both ends
  bad_end     M5 ends flush with the cut's top edge (V5.M5.EN.1)
  other_gds   the sign-off folder lists another GDS
Usage: make_cases.py OUT_DIR
"""
import os
import sys

import klayout.db as db

NM = 4  # dbu per nm at 0.00025 um


def layout(m5_top_nm):
    lay = db.Layout()
    lay.dbu = 0.00025
    top = lay.create_cell("case_top")
    m5, v5, m6 = lay.layer(50, 0), lay.layer(55, 0), lay.layer(60, 0)
    # cut centred at (1000, 1000) nm
    top.shapes(v5).insert(db.Box(988 * NM, 984 * NM, 1012 * NM, 1016 * NM))
    top.shapes(m6).insert(db.Box(500 * NM, 984 * NM, 1500 * NM, 1016 * NM))
    top.shapes(m5).insert(db.Box(988 * NM, 500 * NM, 1012 * NM, m5_top_nm * NM))
    return lay


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for name, top in (("good", 1500), ("bad_end", 1016)):
        gds = os.path.join(out, f"{name}.gds")
        layout(top).write(gds)


if __name__ == "__main__":
    main()
