#!/usr/bin/env python3
"""Gaps at short edges on M1 to M3, measured on a whole GDS.

The kit's design rule manual (section 3.12, Table 3.12.1, M1 to M3 design
rules) sets the gap between two facing polygon edges by their lengths:

  S.1  both edges over 36 nm                                18 nm
  S.2  one edge 36 nm or shorter, the other over 36 nm      25 nm (tip to side)
  S.3  both edges from 24 to 36 nm                          27 nm (tip to tip)
  S.4  both edges under 24 nm                               31 nm (tip to tip)
  S.5  one edge from 24 to 36 nm, the other under 24 nm     31 nm (tip to tip)

The sign-off drc runs the flow's KLayout deck, whose S.2 to S.5 checks drop
every marker that touches an edge of the other length class; a marker at a
line end always touches the end's side edges, so gaps at short edges are not
seen there. This script measures them on the whole die, in tiles, with
projection metrics (a third shape in between shields), and chooses each
gap's rule by the lengths of the whole polygon edges that face each other.

Each gap is put in one of three classes:
  drawn   at least one of its edges comes from shapes that the flow drew
          (wires, vias, the supply grid, pins, a macro's metal), other than
          in the class 'pins'
  pins    on M1, a gap of S.2, S.4 or S.5 whose edges lie on the kit's
          cells and on the M1 pads of the vias onto their pins (drawn M1
          that holds a V1 cut and overlaps a cell's M1) alone: the places
          where the sign-off's drc counts M1.S.2 and M1.S.4-5 as rules that
          stock blocks break (the kit's cells, their abutment and the vias
          onto their pins)
  cells   the gap is there with the kit's standard cells alone (their own
          layouts and their abutment)
Only 'drawn' gaps are judged. The kit's cell layouts are not the project's
to change, and the pads of the vias onto their pins are the kit's via on
the kit's pin; both are counted and listed apart.

Usage:
  short_edge_gaps.py GDS TOP_CELL OUT_DIR [--jobs N] [--tile UM] [--layers M1,M2,M3]

Writes OUT_DIR/short_edge_gaps.txt (figures and the worst places) and
OUT_DIR/short_edge_gaps.tsv (every judged gap). Exit status: 0 when no
drawn gap breaks a rule, 1 when one does, 2 when the check cannot run.
"""

import argparse
import fnmatch
import multiprocessing
import os
import sys
import time

try:
    import klayout.db as db
except ImportError:
    print("short_edge_gaps: FAIL: the klayout Python module is missing (run with $PYTHON_EXE)")
    sys.exit(2)

# GDS layer numbers of the kit's layer map (drawn and pin datatypes)
LAYERS = {"M1": 19, "M2": 20, "M3": 30}
V1_LAYER = 21
# M1 rules that the sign-off counts as stock blocks' at the vias onto the
# kit's cell pins (M1.S.2, M1.S.4-5)
PIN_RULES = ("S.2", "S.4", "S.5")
DATATYPES = (0, 251)
KIT_CELL = "*_ASAP7_75t_*"

# name, required gap nm, edge length classes: 'short' <= 36 nm, 'mid' 24..36,
# 'tiny' < 24, 'long' > 36
RULES = ("S.1", "S.2", "S.3", "S.4", "S.5")
NEED_NM = {"S.1": 18, "S.2": 25, "S.3": 27, "S.4": 31, "S.5": 31}
BORDER_UM = 0.2

STATE = {}


def rule_of(length1, length2, dbu):
    """The rule that governs two facing edges of these lengths (dbu)."""
    nm = lambda value: value * dbu * 1000.0
    a, b = sorted((nm(length1), nm(length2)))
    eps = 1e-6
    if a > 36 + eps:
        return "S.1"
    if b > 36 + eps:
        return "S.2"
    if a >= 24 - eps:
        return "S.3"
    if b >= 24 - eps:
        return "S.5"
    return "S.4"


def line_of(edge):
    """(line key, low, high) of an axis-parallel edge; the key holds its direction."""
    if edge.p1.y == edge.p2.y:
        return ("h", edge.p1.y, edge.p2.x > edge.p1.x), min(edge.p1.x, edge.p2.x), max(edge.p1.x, edge.p2.x)
    if edge.p1.x == edge.p2.x:
        return ("v", edge.p1.x, edge.p2.y > edge.p1.y), min(edge.p1.y, edge.p2.y), max(edge.p1.y, edge.p2.y)
    return None, 0, 0


def whole_edges(region):
    """The merged polygons' edges by line and direction, with collinear
    pieces of one boundary joined: key -> [(low, high)]."""
    lines = {}
    for edge in region.edges().each():
        key, low, high = line_of(edge)
        if key is not None:
            lines.setdefault(key, []).append((low, high))
    for key, spans in lines.items():
        spans.sort()
        joined = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], high)
            else:
                joined.append([low, high])
        lines[key] = joined
    return lines


def length_of(part, lines):
    """Length of the polygon edge that holds this part of an edge (dbu); None if none does."""
    key, low, high = line_of(part)
    if key is None:
        return None
    for flip in (False, True):
        probe = (key[0], key[1], key[2] != flip)
        for start, end in lines.get(probe, ()):
            if start <= low and high <= end:
                return end - start
    return None


def gaps(region, dbu):
    """Every facing pair closer than its rule allows, as (rule, gap nm, pair, length1, length2).

    The check returns the parts of two edges that face each other across the
    gap (projection metrics); each rule is chosen by the lengths of the
    whole polygon edges that hold those parts."""
    to_dbu = lambda nm: int(round(nm / 1000.0 / dbu))
    pairs = region.space_check(to_dbu(31), False, db.Metrics.Projection)
    lines = whole_edges(region)
    found = []
    for pair in pairs.each():
        gap = pair.distance() * dbu * 1000.0
        if gap <= 0 or pair.first.length() == 0 or pair.second.length() == 0:
            continue
        length1, length2 = length_of(pair.first, lines), length_of(pair.second, lines)
        if length1 is None or length2 is None:
            raise RuntimeError(f"no polygon edge holds the part {pair.first} or {pair.second}")
        rule = rule_of(length1, length2, dbu)
        if gap < NEED_NM[rule] - 1e-6:
            found.append((rule, gap, pair, length1, length2))
    return found


def on_region(edge, region):
    """True when the region lies along the whole edge (on either side of it)."""
    strip = edge.bbox().enlarged(1, 1)
    covered = (region & db.Region(strip)).area()
    return covered * 2 >= strip.area() * 0.9


GRID = 400  # dbu buckets for the kit's gap places


def buckets(box):
    for x in range(box.left // GRID, box.right // GRID + 1):
        for y in range(box.bottom // GRID, box.top // GRID + 1):
            yield x, y


def iterate(cell, index, box, kit):
    shapes = cell.begin_shapes_rec_touching(index, box)
    if kit:
        shapes.unselect_all_cells()
        shapes.select_cells(KIT_CELL)
    else:
        shapes.unselect_cells(KIT_CELL)
    return shapes


def tile(job):
    """Gaps whose centre lies in one tile: (layer, class, rule, gap nm, x um, y um)."""
    layout, cell = STATE["layout"], STATE["cell"]
    dbu = layout.dbu
    x0, y0, x1, y1 = job
    inner = db.Box(x0, y0, x1, y1)
    outer = inner.enlarged(int(round(BORDER_UM / dbu)), int(round(BORDER_UM / dbu)))
    rows = []
    for name, number in STATE["layers"].items():
        drawn, kit = db.Region(), db.Region()
        for datatype in DATATYPES:
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            drawn.insert(iterate(cell, index, outer, False))
            kit.insert(iterate(cell, index, outer, True))
        everything = (drawn + kit).merged()
        # On M1: what a gap of the class 'pins' may lie on, the kit's cells
        # and the pads of the vias onto their pins
        allowed = None
        if name == "M1":
            cuts = db.Region()
            index = layout.find_layer(V1_LAYER, 0)
            if index is not None:
                cuts.insert(iterate(cell, index, outer, False))
            pads = drawn.merged().interacting(cuts).overlapping(kit)
            allowed = (kit + pads).merged()
        # A gap that the kit's cells show alone, at the same place, is the
        # kit's: its box overlaps the box of such a gap
        kit_boxes = {}
        for _, _, pair, _, _ in gaps(kit.merged(), dbu):
            for bucket in buckets(pair.bbox()):
                kit_boxes.setdefault(bucket, []).append(pair.bbox())
        for rule, gap, pair, length1, length2 in gaps(everything, dbu):
            box = pair.bbox()
            centre = box.center()
            if not (x0 <= centre.x < x1 and y0 <= centre.y < y1):
                continue
            kit_gap = any(box.overlaps(other) or box.inside(other) or other.inside(box)
                          for bucket in buckets(box) for other in kit_boxes.get(bucket, ()))
            kind = "cells" if kit_gap else "drawn"
            if kind == "drawn" and allowed is not None and rule in PIN_RULES \
                    and on_region(pair.first, allowed) and on_region(pair.second, allowed):
                kind = "pins"
            rows.append((name, kind, rule, gap, centre.x * dbu, centre.y * dbu,
                         length1 * dbu * 1000.0, length2 * dbu * 1000.0))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    parser.add_argument("--layers", default="M1,M2,M3")
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, "short_edge_gaps.txt")

    def cannot(why):
        text = f"short_edge_gaps: FAIL: the check did not run: {why}\n"
        with open(report, "w") as handle:
            handle.write(text)
        print(text, end="")
        sys.exit(2)

    if not os.path.isfile(args.gds):
        cannot(f"no GDS {args.gds}")
    layers = {}
    for name in args.layers.split(","):
        if name not in LAYERS:
            cannot(f"unknown layer {name}")
        layers[name] = LAYERS[name]

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.top)
    if cell is None:
        cannot(f"no cell {args.top} in {args.gds}")
    kits = [each.name for each in layout.each_cell() if fnmatch.fnmatchcase(each.name, KIT_CELL)]
    if not kits:
        cannot(f"no standard cell of the kit ({KIT_CELL}) in {args.gds}")
    for name, number in layers.items():
        if all(layout.find_layer(number, datatype) is None for datatype in DATATYPES):
            cannot(f"no {name} shapes (layer {number}) in {args.gds}")

    box = cell.bbox()
    step = int(round(args.tile / layout.dbu))
    jobs = [(x, y, min(x + step, box.right), min(y + step, box.top))
            for x in range(box.left, box.right, step) for y in range(box.bottom, box.top, step)]
    STATE.update(layout=layout, cell=cell, layers=layers)
    rows = []
    context = multiprocessing.get_context("fork")
    with context.Pool(args.jobs) as pool:
        for part in pool.imap_unordered(tile, jobs):
            rows.extend(part)
    seconds = time.time() - start

    lines = [f"short_edge_gaps: {args.gds}, cell {args.top}, layers {args.layers}, "
             f"{len(jobs)} tiles of {args.tile:g} um covering the whole cell, {seconds:.0f} s, {args.jobs} jobs",
             "Rules (design rule manual, Table 3.12.1): " +
             ", ".join(f"{rule} {NEED_NM[rule]} nm" for rule in RULES),
             "", f"{'layer':6} {'rule':5} {'need':>5} {'drawn':>8} {'worst':>7} {'pins':>8} {'worst':>7} {'cells':>8} {'worst':>7}"]
    judged = 0
    for name in layers:
        for rule in RULES:
            drawn = [row for row in rows if row[0] == name and row[2] == rule and row[1] == "drawn"]
            pins = [row for row in rows if row[0] == name and row[2] == rule and row[1] == "pins"]
            kit = [row for row in rows if row[0] == name and row[2] == rule and row[1] == "cells"]
            judged += len(drawn)
            worst = lambda found: f"{min(row[3] for row in found):.1f}" if found else "-"
            lines.append(f"{name:6} {rule:5} {NEED_NM[rule]:>5} {len(drawn):>8} {worst(drawn):>7} "
                         f"{len(pins):>8} {worst(pins):>7} {len(kit):>8} {worst(kit):>7}")
    drawn = sorted((row for row in rows if row[1] == "drawn"), key=lambda row: (row[3], row[4], row[5]))
    pin_count = sum(1 for row in rows if row[1] == "pins")
    lines += ["", f"drawn gaps: {judged} (judged); gaps at the vias onto the kit's cell pins: {pin_count} "
              f"(M1 S.2, S.4, S.5; counted); cell gaps: {len(rows) - judged - pin_count} (the kit's cell layouts, counted)"]
    if drawn:
        lines.append("worst drawn gaps (layer rule gap_nm x_um y_um edge1_nm edge2_nm):")
        lines += [f"  {row[0]} {row[2]} {row[3]:.1f} {row[4]:.3f} {row[5]:.3f} {row[6]:.1f} {row[7]:.1f}" for row in drawn[:40]]
    verdict = "PASS" if judged == 0 else "FAIL"
    lines.append(f"short_edge_gaps: {verdict}: {judged} drawn gaps under their rule")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "short_edge_gaps.tsv"), "w") as handle:
        handle.write("layer\tclass\trule\tgap_nm\tx_um\ty_um\tedge1_nm\tedge2_nm\n")
        for row in sorted(rows, key=lambda row: (row[0], row[1], row[2], row[3])):
            handle.write("\t".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in row) + "\n")
    print("\n".join(lines))
    sys.exit(0 if judged == 0 else 1)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except BaseException as error:  # a crash is never a pass
        print(f"short_edge_gaps: FAIL: the check did not run: {type(error).__name__}: {error}")
        sys.exit(2)
