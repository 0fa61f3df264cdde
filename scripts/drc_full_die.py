#!/usr/bin/env python3
"""The flow's KLayout deck on the whole die.

The sign-off drc runs the flow's deck for the kit ($FLOW_HOME/platforms/
asap7/drc/asap7.lydrc) on a draw of 10 um windows of a large die (a fifth of
them, at least 36), so a fault in a window that is not drawn is not seen.
This script runs the same deck, read from the flow at run time, on the whole
GDS in the deck's own tiled flat mode (its tile_borders of 1 um, tiles of
--tile um) on --threads threads, and counts the markers of each rule. One
rule is left out and named in the report as not run: ACTIVE.LUP.1, the
latch-up distance, which sizes every device by 30 um and on the whole
partition in one piece did not finish in 45 minutes. Two rules of 1 mm
reach are run in forms that give the same markers (GATE.AUX.2 on the
merged gates, ACTIVE.AUX.3 to the height of the tallest ACTIVE polygon).

The sign-off's drc does not judge the rules that stock blocks of the kit
break too (the kit's cells and their abutment, wire rules that the
technology LEF does not give the router, the platform's supply grids): its
fixed set STOCK in the sign-off command's ASAP7 module. This script reads
that set from the installed sign-off command at run time (--signoff-home,
by default the folder above the signoff command's bin/), counts markers of
those rules and does not judge them. Every marker of any other rule fails
the check, and its place is listed.

Usage:
  drc_full_die.py GDS TOP_CELL OUT_DIR [--threads N] [--tile UM] [--rules REGEX] [--signoff-home DIR]

--rules runs only the rules whose names match, and names the others in the
report as not run (for a partial look; make drc-full runs every rule).

Writes OUT_DIR/deck.drc (the run-time deck), OUT_DIR/markers.lyrdb,
OUT_DIR/klayout.log and OUT_DIR/drc_full_die.txt. Exit status: 0 when no
judged rule has a marker, 1 when one has, 2 when the check cannot run (no
deck, no GDS, no sign-off set of stock rules, a deck that did not finish, or
a report that does not parse).
"""

import argparse
import collections
import importlib
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

MARKER = "DECK FINISHED"


def stock_rules(home, cannot):
    """The sign-off's set of rules that stock blocks break (STOCK of its ASAP7 module)."""
    if not home:
        command = shutil.which("signoff")
        if not command:
            cannot("no signoff command on PATH, so the rules that stock blocks break are not known")
        home = os.path.dirname(os.path.dirname(os.path.realpath(command)))
    if not os.path.isfile(os.path.join(home, "signoff", "asap7.py")):
        cannot(f"{home} holds no signoff/asap7.py, so the rules that stock blocks break are not known")
    sys.path.insert(0, home)
    try:
        stock = set(importlib.import_module("signoff.asap7").STOCK)
    except Exception as error:  # any failure to read the set stops the check
        cannot(f"the sign-off's ASAP7 module in {home} did not give its STOCK set: {type(error).__name__}: {error}")
    if not stock:
        cannot(f"the sign-off's STOCK set in {home} is empty")
    return stock


def tallest_active(gds, top, cannot):
    """Height in um of the tallest merged ACTIVE polygon (layer 11) of the whole die; 0 without ACTIVE."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        cannot(f"no cell {top} in {gds}")
    index = layout.find_layer(11, 0)
    if index is None:
        return 0.0  # no ACTIVE: the rule has no polygon to look in
    heights = [polygon.bbox().height() for polygon in db.Region(cell.begin_shapes_rec(index)).merged().each()]
    return max(heights, default=0) * layout.dbu


def rule_name(category):
    """The deck runs some names into their text ('V5.AUX.1V5.AUX.1 : ...') or leaves them blank."""
    name = category.strip().split(" :")[0].strip() or "M1.S.2"
    half = len(name) // 2
    return name[:half] if len(name) % 2 == 0 and name[:half] == name[half:] else name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--threads", type=int, default=4, help="threads of the one KLayout session")
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    parser.add_argument("--signoff-home", default="", help="the sign-off command's folder (holds signoff/asap7.py)")
    parser.add_argument("--rules", default="", help="run only the rules whose names match this regular "
                        "expression; the others are named in the report as not run")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, "drc_full_die.txt")

    def cannot(why):
        text = f"drc_full_die: FAIL: the check did not run: {why}\n"
        with open(report, "w") as handle:
            handle.write(text)
        print(text, end="")
        sys.exit(2)

    # Read first, so that a run without it stops before the deck's hours
    stock_set = stock_rules(args.signoff_home, cannot)
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        cannot("FLOW_HOME is not set")
    source = os.path.join(flow, "platforms", "asap7", "drc", "asap7.lydrc")
    if not os.path.isfile(source):
        cannot(f"no deck {source}")
    if not os.path.isfile(args.gds):
        cannot(f"no GDS {args.gds}")
    text = ElementTree.parse(source).findtext("text")
    if not text or "report(" not in text:
        cannot(f"no deck text in {source}")
    # The deck's own tiled flat set-up, with its 1 um tile borders, on our
    # tile size and thread count: its hierarchical mode ('deep') runs on
    # about one thread, and on the whole top it had not finished the layer
    # definitions of eight metal levels after 50 minutes in 4 sessions
    setup = {r"^deep\s*$": "", r"^threads\(.*\)\s*$": f"threads({args.threads})",
             r"^tiles\(.*\)\s*$": f"tiles({args.tile}.um)", r"^tile_borders\(.*\)\s*$": "tile_borders(1.um)"}
    for pattern, line in setup.items():
        text, count = re.subn(pattern, line, text, flags=re.M)
        if count != 1:
            cannot(f"the deck has {count} lines that match {pattern!r}, not one")
    # The latch-up rule sizes every device's ACTIVE by 30 um, which merges a
    # die's devices into one polygon: on the partition in one piece its
    # not_interacting step ran 45 minutes on one thread at 10 GB and did not
    # finish. It is left out here and named in the report as not run.
    text, count = re.subn(r"^.*\.output\(\"ACTIVE\.LUP\.1\".*$", "", text, flags=re.M)
    if count != 2:
        cannot(f"the deck has {count} ACTIVE.LUP.1 lines, not the 2 that this script leaves out")
    left_out = ["ACTIVE.LUP.1"]
    # GATE.AUX.2 grows the gates by 1 mm upright and ands the result with
    # the gates again. In tiled mode that step had not ended after 4 minutes
    # on the partition (an operation of 1 mm reaches across the whole die
    # from every tile). The grown layer holds every gate, so
    # its and with the gates is the merged gates themselves: the same
    # polygons, with the same holes, are taken straight from them.
    grown = "gate.sized(1.dbu,1.mm).and(gate).with_holes(2,nil)"
    if text.count(grown) != 1:
        cannot(f"the deck has {text.count(grown)} GATE.AUX.2 lines of the form {grown}, not one")
    text = text.replace(grown, "gate.merged.with_holes(2,nil)")
    # ACTIVE.AUX.3 looks for a notch (two facing horizontal edges of one
    # polygon) up to 1 mm deep, and had not ended after 4 minutes either. A notch between horizontal edges of one polygon is no
    # deeper than the polygon is tall, so the check is the same with the
    # height of the tallest merged ACTIVE polygon of the die as its depth.
    notch = "active.notch(1.mm, projection)"
    if text.count(notch) != 1:
        cannot(f"the deck has {text.count(notch)} ACTIVE.AUX.3 lines of the form {notch}, not one")
    tallest = tallest_active(args.gds, args.top, cannot)
    depth_nm = int(tallest * 1000) + 1
    text = text.replace(notch, f"active.notch({depth_nm}.nm, projection)")
    if args.rules:
        try:
            wanted = re.compile(args.rules)
        except re.error as error:
            cannot(f"--rules does not parse: {error}")

        def keep(match):
            # A name with #{...} is made in a loop over every layer and runs
            if "#{" in match.group(2) or wanted.search(rule_name(match.group(2))):
                return match.group(0)
            left_out.append(rule_name(match.group(2)))
            return ""
        text = re.sub(r'^(.*\.output\(\s*"([^"]+)".*)$', keep, text, flags=re.M)
        if not re.search(r'\.output\(', text):
            cannot(f"--rules {args.rules} matches no rule of the deck")

    deck, lyrdb, log = (os.path.join(args.out, name) for name in ("deck.drc", "markers.lyrdb", "klayout.log"))
    with open(deck, "w") as handle:
        handle.write(text + f'\nputs "{MARKER}"\n')
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.call(["klayout", "-b", "-r", deck, "-rd", f"in_gds={os.path.abspath(args.gds)}",
                                  "-rd", f"report_file={os.path.abspath(lyrdb)}"],
                                 stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    with open(log) as reading:
        finished = MARKER in reading.read()
    if status != 0 or not finished:
        cannot(f"klayout exit {status}, deck {'finished' if finished else 'did not finish'} (log {log})")

    try:
        root = ElementTree.parse(lyrdb).getroot()
    except (ElementTree.ParseError, OSError) as error:
        cannot(f"{lyrdb} does not parse: {error}")
    rules = [rule_name(each.findtext("name") or "") for each in root.iter("category")]
    places = collections.defaultdict(list)
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        value = item.findtext("values/value") or ""
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value)]
        where = (min(numbers[0::2]), min(numbers[1::2])) if len(numbers) >= 2 else None
        places[rule_name(category)].append(where)
    if not rules:
        cannot("the report lists no rule")
    unknown = sorted(set(places) - set(rules))
    if unknown:
        cannot(f"markers of rules that the report does not list: {', '.join(unknown)}")

    judged = {rule: found for rule, found in places.items() if rule not in stock_set}
    stock = {rule: found for rule, found in places.items() if rule in stock_set}
    lines = [f"drc_full_die: {args.gds}, cell {args.top}, the flow's deck ({len(set(rules))} rules) on the whole die "
             f"in its tiled flat mode ({args.tile:g} um tiles, 1 um borders), {args.threads} threads, {seconds:.0f} s",
             "", "judged rules with markers:"]
    for rule in sorted(judged):
        shown = ", ".join(f"({x:.3f}, {y:.3f})" for x, y in [p for p in judged[rule] if p][:10])
        lines.append(f"  {rule}: {len(judged[rule])} at {shown}")
    if not judged:
        lines.append("  none")
    lines += ["", f"ACTIVE.AUX.3 run to a depth of {depth_nm} nm, the height of the die's tallest merged ACTIVE "
              "polygon, in place of 1 mm; GATE.AUX.2 run on the merged gates in place of their and with the "
              "gates grown by 1 mm (the same polygons)"]
    lines += ["", "not run on the whole die: ACTIVE.LUP.1 (the deck sizes every device by 30 um, which did not "
              "finish on the partition in one piece in 45 minutes; the sign-off's windows run it)"]
    if len(left_out) > 1:
        names = sorted(set(left_out[1:]))
        lines.append(f"not run on the whole die (outside --rules {args.rules}), {len(names)} rules: "
                     + ", ".join(names))
    lines += ["", f"rules that stock blocks break (the sign-off's set of {len(stock_set)}; counted, not judged):"]
    for rule in sorted(stock):
        lines.append(f"  {rule}: {len(stock[rule])}")
    if not stock:
        lines.append("  none")
    count = sum(len(found) for found in judged.values())
    lines += ["", f"drc_full_die: {'PASS' if count == 0 else 'FAIL'}: {count} markers in {len(judged)} judged rules; "
              f"{sum(len(found) for found in stock.values())} markers in {len(stock)} rules that stock blocks break"]
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if count == 0 else 1)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except BaseException as error:  # a crash is never a pass
        print(f"drc_full_die: FAIL: the check did not run: {type(error).__name__}: {error}")
        sys.exit(2)
