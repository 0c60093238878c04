#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py : standard cells by threshold flavour, SLVT cap
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}

# Taps, fillers and decaps carry no logic and stay out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

CELL = re.compile(r"^(\w+)_ASAP7_75t_(\w+)$")


def instance_masters(path):
    masters = []
    with open(path) as handle:
        text = handle.read()
    if re.search(r"^COMPONENTS \d+ ;", text, re.M):
        section = re.search(r"^COMPONENTS \d+ ;\s*\n(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError("%s: COMPONENTS section has no end" % path)
        for statement in re.split(r";\s*\n", section.group(1)):
            match = re.match(r"\s*- (\S+) (\S+)", statement)
            if match:
                masters.append(match.group(2))
            elif statement.strip():
                raise ValueError("%s: cannot read component '%s'" % (path, statement.strip()[:80]))
    else:
        modules = len(re.findall(r"^\s*module\s", text, re.M))
        if modules != 1:
            raise ValueError("%s: %d modules; a flat netlist or a DEF is needed" % (path, modules))
        for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
            if match.group(1) not in ("module",):
                masters.append(match.group(1))
    if not masters:
        raise ValueError("%s: no cells found" % path)
    return masters


def main():
    parser = argparse.ArgumentParser(description="Counts ASAP7 standard cells by threshold "
                                     "flavour and fails above the SLVT cap.")
    parser.add_argument("design", help="flat Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=25.0, help="SLVT cap in percent of cells")
    arguments = parser.parse_args()

    try:
        masters = instance_masters(arguments.design)
    except (OSError, ValueError) as error:
        print("vt share: could not run: %s" % error)
        return 2

    counts = Counter()
    macros = Counter()
    physical = 0
    for master in masters:
        match = CELL.match(master)
        if not match:
            macros[master] += 1
            continue
        if PHYSICAL.match(match.group(1)):
            physical += 1
            continue
        if match.group(2) not in FLAVOURS:
            print("vt share: could not run: unknown flavour of %s" % master)
            return 2
        counts[FLAVOURS[match.group(2)]] += 1

    total = sum(counts.values())
    if total == 0:
        print("vt share: could not run: no standard cells in %s" % arguments.design)
        return 2
    print("%-8s %8s %8s" % ("flavour", "cells", "share"))
    for flavour in ("SLVT", "LVT", "RVT", "SRAM"):
        print("%-8s %8d %7.2f%%" % (flavour, counts[flavour], 100.0 * counts[flavour] / total))
    print("%-8s %8d" % ("total", total))
    print("not counted: %d taps, fillers and decaps; %d macros and other cells (%s)"
          % (physical, sum(macros.values()), ", ".join(sorted(macros)) or "none"))

    share = 100.0 * counts["SLVT"] / total
    passed = share <= arguments.limit
    print("vt share: %s, SLVT %.2f%% of standard cells (cap %.0f%%)"
          % ("pass" if passed else "FAIL", share, arguments.limit))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
