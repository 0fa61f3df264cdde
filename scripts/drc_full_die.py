#!/usr/bin/env python3
"""The flow's KLayout deck on the whole die.

The sign-off drc runs the flow's deck for the kit ($FLOW_HOME/platforms/
asap7/drc/asap7.lydrc) on a draw of 10 um windows of a large die (a fifth of
them, at least 36), so a fault in a window that is not drawn is not seen.
This script runs the same deck, read from the flow at run time, on the whole
GDS in the deck's own hierarchical mode on a given thread count, and counts
the markers of each rule. One rule is left out and named in the report as
not run: ACTIVE.LUP.1, the latch-up distance, whose sizing by 30 um does
not finish on a whole die.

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
  drc_full_die.py GDS TOP_CELL OUT_DIR --signoff RUN_DIR [--jobs N] [--rules REGEX]

--jobs N shares the deck's rules out over N KLayout sessions of one thread
(each reads the whole GDS and makes every layer); --rules runs only the
rules whose names match, and names the others in the report as not run.

Writes OUT_DIR/sessionK/ (each session's run-time deck, markers.lyrdb and
klayout.log) and OUT_DIR/drc_full_die.txt. Exit status: 0 when no judged rule has a marker,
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
    parser.add_argument("--jobs", type=int, default=4, help="KLayout sessions of one thread side by side")
    parser.add_argument("--signoff", required=True, help="the sign-off run folder of the same GDS")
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
    # The deck keeps its own run set-up (hierarchical mode), on our thread
    # count. Flat tiles are slower and wrong at their borders for the
    # latch-up rule, whose shapes are sized by 30 um.
    text, count = re.subn(r"^threads\(.*\)\s*$", "", text, flags=re.M)
    if count != 1 or not re.search(r"^deep\s*$", text, flags=re.M):
        cannot("the deck has not one threads() line and a deep line")
    setup = "threads(1)\n"
    # The latch-up rule sizes every device's ACTIVE by 30 um, which merges
    # a die's devices into one polygon: on the partition its not_interacting
    # step ran 45 minutes on one thread at 10 GB and did not finish. It is
    # left out here and named in the report as not run.
    text, count = re.subn(r"^.*\.output\(\"ACTIVE\.LUP\.1\".*$", "", text, flags=re.M)
    if count != 2:
        cannot(f"the deck has {count} ACTIVE.LUP.1 lines, not the 2 that this script leaves out")
    left_out = ["ACTIVE.LUP.1"]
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
    text = text.replace("# DRC section", setup + "# DRC section", 1)
    if setup not in text:
        cannot("the deck has no '# DRC section' line to put the set-up before")
    # The deck's hierarchical mode runs on about one thread whatever its
    # threads() says, so the rules are shared out over --jobs sessions of
    # one thread each, every session with every layer definition and its
    # share of the output lines (each a statement of its own line)
    rows = text.split("\n")
    outputs = [number for number, row in enumerate(rows) if ".output(" in row]
    if not outputs:
        cannot("the deck has no output line")
    sessions = []
    start = time.time()
    for job in range(args.jobs):
        mine = set(outputs[job::args.jobs])
        body = "\n".join("" if number in outputs and number not in mine else row
                         for number, row in enumerate(rows))
        folder = os.path.join(args.out, f"session{job}")
        os.makedirs(folder, exist_ok=True)
        deck, lyrdb, log = (os.path.join(folder, name) for name in ("deck.drc", "markers.lyrdb", "klayout.log"))
        with open(deck, "w") as handle:
            handle.write(body + f'\nputs "{MARKER}"\n')
        handle = open(log, "w")
        process = subprocess.Popen(["klayout", "-b", "-r", deck, "-rd", f"in_gds={os.path.abspath(args.gds)}",
                                    "-rd", f"report_file={os.path.abspath(lyrdb)}"],
                                   stdout=handle, stderr=subprocess.STDOUT)
        sessions.append((process, handle, lyrdb, log))
    failures = []
    for process, handle, lyrdb, log in sessions:
        status = process.wait()
        handle.close()
        with open(log) as reading:
            finished = MARKER in reading.read()
        if status != 0 or not finished:
            failures.append(f"klayout exit {status}, deck {'finished' if finished else 'did not finish'} (log {log})")
    seconds = time.time() - start
    if failures:
        cannot("; ".join(failures))

    rules = []
    places = collections.defaultdict(list)
    for _, _, lyrdb, _ in sessions:
        try:
            root = ElementTree.parse(lyrdb).getroot()
        except (ElementTree.ParseError, OSError) as error:
            cannot(f"{lyrdb} does not parse: {error}")
        rules += [rule_name(each.findtext("name") or "") for each in root.iter("category")]
        for item in root.iter("item"):
            category = (item.findtext("category") or "").strip("'")
            value = item.findtext("values/value") or ""
            numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value)]
            where = (min(numbers[0::2]), min(numbers[1::2])) if len(numbers) >= 2 else None
            places[rule_name(category)].append(where)
    if not rules:
        cannot("the sessions' reports list no rule")

    # Read after the deck, so that the check can run beside the sign-off
    stock = stock_rules(args.signoff, args.gds, cannot)
    missing = sorted(stock - set(rules) - set(left_out))
    if missing:
        cannot(f"the deck did not run the rules {', '.join(missing)}")
    judged = {rule: found for rule, found in places.items() if rule not in stock}
    stock = {rule: found for rule, found in places.items() if rule in stock}
    lines = [f"drc_full_die: {args.gds}, cell {args.top}, the flow's deck ({len(set(rules))} rules) on the whole die "
             f"in its hierarchical mode, {args.jobs} sessions of one thread, {seconds:.0f} s",
             "", "judged rules with markers:"]
    for rule in sorted(judged):
        shown = ", ".join(f"({x:.3f}, {y:.3f})" for x, y in [p for p in judged[rule] if p][:10])
        lines.append(f"  {rule}: {len(judged[rule])} at {shown}")
    if not judged:
        lines.append("  none")
    lines += ["", "not run on the whole die: ACTIVE.LUP.1 (the deck sizes every device by 30 um, "
              "which does not finish on a whole die; the sign-off's windows run it)"]
    if len(left_out) > 1:
        names = sorted(set(left_out[1:]))
        lines.append(f"not run on the whole die (outside --rules {args.rules}), {len(names)} rules: "
                     + ", ".join(names))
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
