#!/usr/bin/env python3
# ============================================================================
# eco_hold_compare.py : the routed hold ECO's sessions before and after
# ============================================================================
"""Compare the need lists of the routed top before and after the hold ECO.

Usage: eco_hold_compare.py BEFORE_DIR AFTER_DIR [SETUP_TOLERANCE_PS]

Each folder holds need_MODE_CORNER.tsv for func and shift at slow, typical
and fast, as flow/top/eco_hold_need.tcl writes them. The script prints each
session's hold figures (and setup and the pins over the slew limit at SS)
before and after, and passes when no session's hold WNS got worse below
HOLD_MET_PS, setup WNS at SS lost at most the tolerance (SETUP_TOLERANCE_PS
unless given) and no more pins are over the slew limit. It exits 0 on PASS,
1 on FAIL and 2 when a list is missing or has a line it cannot read, which
is a failure too.
"""

import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
HOLD_TOLERANCE_PS = 0.05
# A session whose hold WNS stays at or above this counts as not worse, since
# it is above every aim of the stage. The touch stage of run top-route-12
# closed scan_out[1] (-4.7 to +1.6 ps at FF in shift) and was dropped
# because SS hold went from +24.6 to +23.9 ps.
HOLD_MET_PS = 10.0
# The stage may route the whole top again, which moves paths that it does
# not edit, and the swap stage after it repairs setup at SS on the stage's
# own wires. One swap round took func setup at SS from -9.7 to +5.5 ps on
# run top-route-11, so a loss up to that is left to the swap stage.
SETUP_TOLERANCE_PS = 15.0


class Unreadable(Exception):
    pass


def read_need(path):
    """Return the wns figures, the negative hold endpoints and the pins over
    the slew limit of one list."""
    if not path.is_file():
        raise Unreadable(f"no need list {path}")
    wns = {}
    negative = 0
    slew = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "wns" and len(fields) == 4 and fields[1] in ("hold", "setup"):
                wns[fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind == "hold" and len(fields) == 3:
                negative += float(fields[2]) < 0
            elif kind == "slew" and len(fields) == 3:
                slew += float(fields[2]) > 1.0
            elif kind in ("path", "setup", "delay", "fork", "boundary") and len(fields) == 3:
                if kind not in ("path", "boundary"):
                    float(fields[2])
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'") from None
    if "hold" not in wns or (path.stem.endswith("_slow") and "setup" not in wns):
        raise Unreadable(f"{path}: no wns line")
    return wns, negative, slew


def main(argv):
    if len(argv) not in (3, 4):
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    before_dir, after_dir = Path(argv[1]), Path(argv[2])
    try:
        tolerance = float(argv[3]) if len(argv) == 4 else SETUP_TOLERANCE_PS
    except ValueError:
        print(f"ECO hold compare: FAIL setup tolerance '{argv[3]}' is no number")
        return 2
    failures = []
    print(f"{'session':<14} {'hold wns before':>16} {'after':>8} {'tns before':>11} {'after':>8}"
          f" {'misses':>9} {'setup wns before':>17} {'after':>8} {'slew pins':>10}")
    try:
        for mode in MODES:
            for corner in CORNERS:
                name = f"need_{mode}_{corner}.tsv"
                before, misses_before, slew_before = read_need(before_dir / name)
                after, misses_after, slew_after = read_need(after_dir / name)
                hold_b, hold_a = before["hold"], after["hold"]
                setup = ""
                if corner == "slow":
                    setup_b, setup_a = before["setup"][0], after["setup"][0]
                    setup = f" {setup_b:17.1f} {setup_a:8.1f} {slew_before:5d}>{slew_after:<4d}"
                    if setup_a < setup_b - tolerance:
                        failures.append(f"{mode} {corner}: setup wns {setup_b:.1f} -> {setup_a:.1f} ps")
                    if slew_after > slew_before:
                        failures.append(f"{mode} {corner}: pins over the slew limit {slew_before} -> {slew_after}")
                if hold_a[0] < hold_b[0] - HOLD_TOLERANCE_PS and hold_a[0] < HOLD_MET_PS:
                    failures.append(f"{mode} {corner}: hold wns {hold_b[0]:.1f} -> {hold_a[0]:.1f} ps")
                print(f"{mode + ' ' + corner:<14} {hold_b[0]:16.1f} {hold_a[0]:8.1f} {hold_b[1]:11.1f}"
                      f" {hold_a[1]:8.1f} {misses_before:4d}>{misses_after:<4d}{setup}")
    except Unreadable as error:
        print(f"ECO hold compare: FAIL {error}")
        return 2
    for failure in failures:
        print(f"ECO hold compare: worse {failure}")
    print(f"ECO hold compare: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
