#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_level_constraints.py : a level's functional constraints against the block's
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

BANNER_TITLE = re.compile(r"^# (\S+) : \S.*$")
PERIOD_LINE = re.compile(r"^set core_period_ps\s+([0-9]+(?:\.[0-9]+)?)\s*$")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        sys.exit(f"level constraints: FAIL, cannot read {path}: {error}")


def allowed(index, reference_line, level_line, reference_name, level_name):
    # The banner's title line names its own file
    if index < 3:
        reference_title = BANNER_TITLE.match(reference_line)
        level_title = BANNER_TITLE.match(level_line)
        if reference_title and level_title:
            return reference_title.group(1) == reference_name and level_title.group(1) == level_name
    return bool(PERIOD_LINE.match(reference_line) and PERIOD_LINE.match(level_line))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="the block's functional constraints")
    parser.add_argument("--level", required=True, help="the level's functional constraints")
    parser.add_argument("--period-ns", type=float, required=True, help="the level's clk_core period")
    args = parser.parse_args()

    reference = read_lines(args.reference)
    level = read_lines(args.level)
    reference_name = os.path.basename(args.reference)
    level_name = os.path.basename(args.level)
    errors = []

    # Line for line, so that no statement is added, dropped or moved
    if len(reference) != len(level):
        errors.append(f"{len(level)} lines against the reference's {len(reference)}")
    for index, (reference_line, level_line) in enumerate(zip(reference, level)):
        if reference_line == level_line:
            continue
        if not allowed(index, reference_line, level_line, reference_name, level_name):
            errors.append(f"line {index + 1} differs:\n    reference: {reference_line}\n    level:     {level_line}")

    # The period line, once, equal to the level's period
    periods = [PERIOD_LINE.match(line) for line in level]
    periods = [match for match in periods if match]
    if len(periods) != 1:
        errors.append(f"{len(periods)} core_period_ps lines, where exactly one is expected")
    elif abs(float(periods[0].group(1)) - args.period_ns * 1000.0) > 0.05:
        errors.append(f"core_period_ps is {periods[0].group(1)}, the level's period is {args.period_ns * 1000.0:.1f} ps")

    if errors:
        print(f"level constraints: {args.level} against {args.reference}")
        for error in errors:
            print(f"  {error}")
        print("level constraints: FAIL")
        return 1
    print(f"level constraints: {args.level} equals {args.reference} but for its title and "
          f"core_period_ps {periods[0].group(1)}")
    print("level constraints: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
