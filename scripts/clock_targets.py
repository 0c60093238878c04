#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_targets.py : hold the clock report to the skew and insertion targets
# ----------------------------------------------------------------------------

import argparse
import sys

# Targets of the design specification, section 11.1, at the SS corner
TARGETS = {
    "clk_core": {"skew_ps": 40.0, "max_ps": 300.0},
    "clk_ring": {"skew_ps": 40.0, "max_ps": 300.0},
}
CORNER = "func_ss"

# Room of the design specification, section 15.5, that a base layout keeps
# for metal-only changes: skew at most 38 ps at SS, 2 ps under the target
SKEW_ROOM_PS = 38.0


def main():
    parser = argparse.ArgumentParser(description="Checks skew and insertion delay against their targets.")
    parser.add_argument("report", help="clock report written by scripts/clock_report.tcl")
    parser.add_argument("--skew-room", type=float, default=SKEW_ROOM_PS,
                        help="skew bound of a base layout in ps (default %(default)s)")
    parser.add_argument("--no-room", action="store_true",
                        help="hold a layout after a metal-only change to the targets alone")
    args = parser.parse_args()

    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        print("clock targets: cannot read %s: %s" % (args.report, error))
        return 2

    header = None
    rows = {}
    for line in lines:
        words = line.split()
        if words[:2] == ["clock", "corner"]:
            header = words
            continue
        if header is None or not words:
            continue
        if len(words) != 10 or len(header) != 10:
            print("clock targets: cannot parse line '%s'" % line)
            return 2
        # The register columns come first; the macro columns repeat their names
        rows[(words[0], words[1])] = {"max_ps": words[5], "skew_ps": words[6]}

    failed = 0
    for clock, target in TARGETS.items():
        row = rows.get((clock, CORNER))
        if row is None:
            print("FAIL %-9s no row at %s" % (clock, CORNER))
            failed += 1
            continue
        skew = float(row["skew_ps"])
        latest = float(row["max_ps"])
        verdicts = [
            ("skew", skew, target["skew_ps"]),
            ("insertion", latest, target["max_ps"]),
        ]
        if not args.no_room:
            verdicts.append(("skew room", skew, args.skew_room))
        for name, value, limit in verdicts:
            state = "PASS" if value <= limit else "FAIL"
            failed += state == "FAIL"
            print("%s %-9s %-9s %7.1f ps (at most %.0f ps)" % (state, clock, name, value, limit))
    print("clock targets: %s" % ("pass" if failed == 0 else "fail (%d)" % failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
