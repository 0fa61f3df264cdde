#!/usr/bin/env python3
"""The flow's KLayout deck on the whole die.

The sign-off drc runs the flow's deck for the kit ($FLOW_HOME/platforms/
asap7/drc/asap7.lydrc) on a draw of 10 um windows of a large die (a fifth of
them, at least 36), so a fault in a window that is not drawn is not seen.
This script runs the same deck, read from the flow at run time, on the whole
GDS in the deck's own hierarchical mode on a given thread count, and counts
the markers of each rule.

The sign-off's drc counts markers in rules that stock blocks of the kit
break too (the kit's cells and their abutment, wire rules that the
technology LEF does not give the router, the platform's supply grids) and
does not judge them. This script takes that set from the sign-off's own run
on the same GDS (--signoff: its report.json, and drc/violations.txt, which
lists every marker in the windows that it read): a rule with markers there
and no failed item rule/NAME in the report is one that stock blocks break.
Those rules are counted here and not judged. Every marker of any other rule
fails the check, and its place is listed.

Usage:
  drc_full_die.py GDS TOP_CELL OUT_DIR --signoff RUN_DIR [--jobs N]

Writes OUT_DIR/deck.drc (the run-time copy), OUT_DIR/markers.lyrdb,
OUT_DIR/drc_full_die.txt. Exit status: 0 when no judged rule has a marker,
1 when one has, 2 when the check cannot run (no deck, no GDS, a deck that
did not finish, or a report that does not parse).
"""

import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

MARKER = "DECK FINISHED"


def stock_rules(folder, gds, cannot):
    """Rules with markers in the sign-off's windows and no failed item of their own."""
    report, listed = os.path.join(folder, "report.json"), os.path.join(folder, "drc", "violations.txt")
    for path in (report, listed):
        if not os.path.isfile(path):
            cannot(f"no sign-off file {path}")
    with open(report) as handle:
        text = handle.read()
    try:
        data = json.loads(text)
    except ValueError as error:
        cannot(f"{report} does not parse: {error}")
    digest = hashlib.sha256(open(gds, "rb").read()).hexdigest()
    if digest not in data.get("inputs", {}).values():
        cannot(f"{report} does not list the GDS {gds} (sha256 {digest[:12]}) among its inputs: not the same layout")
    failed = set()

    def walk(node):
        if isinstance(node, dict):
            name = node.get("name")
            if isinstance(name, str) and name.startswith("rule/") and node.get("status") in ("fail", "error"):
                failed.add(name[5:])
            for value in node.values():
                walk(value)
        elif isinstance(node, list):
            for value in node:
                walk(value)
    walk(data)
    found = set()
    with open(listed) as handle:
        for line in handle:
            if line.strip():
                found.add(line.split()[0])
    if not found:
        cannot(f"{listed} lists no marker, so the rules that stock blocks break are not known")
    return found - failed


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
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--signoff", required=True, help="the sign-off run folder of the same GDS")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, "drc_full_die.txt")

    def cannot(why):
        text = f"drc_full_die: FAIL: the check did not run: {why}\n"
        with open(report, "w") as handle:
            handle.write(text)
        print(text, end="")
        sys.exit(2)

    flow = os.environ.get("FLOW_HOME")
    if not flow:
        cannot("FLOW_HOME is not set")
    source = os.path.join(flow, "platforms", "asap7", "drc", "asap7.lydrc")
    if not os.path.isfile(source):
        cannot(f"no deck {source}")
    if not os.path.isfile(args.gds):
        cannot(f"no GDS {args.gds}")
    stock = stock_rules(args.signoff, args.gds, cannot)
    text = ElementTree.parse(source).findtext("text")
    if not text or "report(" not in text:
        cannot(f"no deck text in {source}")
    # The deck keeps its own run set-up (hierarchical mode), on our thread
    # count. Flat tiles are slower and wrong at their borders for the
    # latch-up rule, whose shapes are sized by 30 um.
    text, count = re.subn(r"^threads\(.*\)\s*$", "", text, flags=re.M)
    if count != 1 or not re.search(r"^deep\s*$", text, flags=re.M):
        cannot("the deck has not one threads() line and a deep line")
    setup = f"threads({args.jobs})\n"
    text = text.replace("# DRC section", setup + "# DRC section", 1)
    if setup not in text:
        cannot("the deck has no '# DRC section' line to put the tile set-up before")
    deck = os.path.join(args.out, "deck.drc")
    with open(deck, "w") as handle:
        handle.write(text + f'\nputs "{MARKER}"\n')
    lyrdb = os.path.join(args.out, "markers.lyrdb")
    log = os.path.join(args.out, "klayout.log")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.call(["klayout", "-b", "-r", deck, "-rd", f"in_gds={os.path.abspath(args.gds)}",
                                  "-rd", f"report_file={os.path.abspath(lyrdb)}"],
                                 stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    with open(log) as handle:
        finished = MARKER in handle.read()
    if status != 0 or not finished:
        cannot(f"klayout exit {status}, deck {'finished' if finished else 'did not finish'} (log {log})")

    try:
        root = ElementTree.parse(lyrdb).getroot()
    except (ElementTree.ParseError, OSError) as error:
        cannot(f"{lyrdb} does not parse: {error}")
    rules = [rule_name(each.findtext("name") or "") for each in root.iter("category")]
    if not rules:
        cannot(f"{lyrdb} lists no rule")
    places = collections.defaultdict(list)
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        value = item.findtext("values/value") or ""
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value)]
        where = (min(numbers[0::2]), min(numbers[1::2])) if len(numbers) >= 2 else None
        places[rule_name(category)].append(where)

    missing = sorted(stock - set(rules))
    if missing:
        cannot(f"the deck did not run the rules {', '.join(missing)}")
    judged = {rule: found for rule, found in places.items() if rule not in stock}
    stock = {rule: found for rule, found in places.items() if rule in stock}
    lines = [f"drc_full_die: {args.gds}, cell {args.top}, the flow's deck ({len(set(rules))} rules) on the whole die "
             f"in its hierarchical mode, {args.jobs} threads, {seconds:.0f} s",
             "", "judged rules with markers:"]
    for rule in sorted(judged):
        shown = ", ".join(f"({x:.3f}, {y:.3f})" for x, y in [p for p in judged[rule] if p][:10])
        lines.append(f"  {rule}: {len(judged[rule])} at {shown}")
    if not judged:
        lines.append("  none")
    lines += ["", "rules that stock blocks break (counted, not judged):"]
    for rule in sorted(stock):
        lines.append(f"  {rule}: {len(stock[rule])}")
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
