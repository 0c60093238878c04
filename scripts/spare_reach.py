#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_reach.py : distance from logic to spare cells of each kind
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy

from change_list import ChangeListError, require_spares, used_spares


class CheckError(Exception):
    pass


SPARE_PREFIX = "spare_"

# A spare kind names its master, except for the scan flop
MASTER_PREFIX = {"sdff": "SDFH"}

SPARE_NAME = re.compile(r"spare_(?P<island>\w+_\d+)_(?P<kind>[a-z][a-z0-9]*)_(?P<number>\d+)$")


# ============================================================================
# LEF and DEF
# ============================================================================

def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", match.group(2), re.M)
            kind = re.search(r"^\s*CLASS ([\w ]+?)\s*;", match.group(2), re.M)
            if not size or not kind:
                raise CheckError("%s: macro %s has no SIZE or CLASS" % (path, match.group(1)))
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    if not masters:
        raise CheckError("no cells in the LEF files")
    return masters


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\s*\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise CheckError("%s: no UNITS or no COMPONENTS section" % path)
    scale = float(units.group(1))

    components = []
    for statement in re.split(r";\s*\n", section.group(2)):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)",
                         statement, re.S)
        if not match:
            raise CheckError("%s: unplaced or unread component '%s'" % (path, statement[:80]))
        components.append((match.group(1).replace("\\", ""), match.group(2),
                           int(match.group(3)) / scale, int(match.group(4)) / scale, match.group(5)))
    if len(components) != int(section.group(1)):
        raise CheckError("%s: %d components read of %s declared" % (path, len(components), section.group(1)))
    return components


# ============================================================================
# Cells
# ============================================================================

# A spare that the change list uses is logic and no longer a spare of its kind
def classify(components, masters, used):
    logic = []
    spares = defaultdict(list)
    islands = defaultdict(set)
    area = Counter()
    require_spares(used, [component[0] for component in components if component[0].startswith(SPARE_PREFIX)])
    for name, master, x, y, orient in components:
        if master not in masters:
            raise CheckError("%s: cell %s is in no LEF" % (name, master))
        width, height, kind = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (x + width / 2.0, y + height / 2.0)

        if kind.startswith("BLOCK"):
            continue
        if not kind.startswith("CORE"):
            raise CheckError("%s: %s has class %s, which this check does not read" % (name, master, kind))
        if kind in ("CORE WELLTAP", "CORE SPACER"):
            area["physical"] += width * height
            continue
        area["standard"] += width * height

        if name in used:
            area["used"] += width * height
            area["used cells"] += 1
            if kind == "CORE":
                logic.append((name, centre))
        elif name.startswith(SPARE_PREFIX):
            match = SPARE_NAME.match(name)
            if not match:
                raise CheckError("cannot read the spare name %s" % name)
            spare_kind = match.group("kind")
            if not master.startswith(MASTER_PREFIX.get(spare_kind, spare_kind.upper())):
                raise CheckError("%s is a %s, which its kind %s does not name" % (name, master, spare_kind))
            spares[spare_kind].append(centre)
            islands[spare_kind].add(match.group("island"))
            area["spare"] += width * height
        elif kind == "CORE":
            logic.append((name, centre))
    return logic, spares, islands, area


# ============================================================================
# Check
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Largest distance from a placed logic cell to the "
                                     "nearest spare cell of each kind.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--kinds", nargs="+", required=True, help="spare kinds that every layout must hold")
    parser.add_argument("--max-reach-um", type=float, required=True,
                        help="largest Manhattan distance allowed to the nearest spare of a kind")
    parser.add_argument("--changes", help="metal-only change list whose connected spares count as logic")
    parser.add_argument("--report-only", action="store_true",
                        help="report a kind beyond the bound without failing, as after a change")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        used = used_spares(arguments.changes) if arguments.changes else set()
        logic, spares, islands, area = classify(read_components(arguments.def_path), masters, used)
    except (CheckError, ChangeListError, OSError, ValueError) as error:
        print("spare reach: could not run: %s" % error)
        print("spare reach: FAIL")
        return 1
    if not logic:
        print("spare reach: could not run: no logic cells in %s" % arguments.def_path)
        print("spare reach: FAIL")
        return 1

    # Reach of each kind
    names = [name for name, _ in logic]
    logic_x = numpy.array([centre[0] for _, centre in logic])
    logic_y = numpy.array([centre[1] for _, centre in logic])
    failures = []
    beyond = []
    print("Spare cells of %s, reach from %d logic cells" % (arguments.def_path, len(logic)))
    print()
    print("  %-8s %8s %6s %10s %6s  %s" % ("kind", "islands", "cells", "reach um", "over", "farthest logic cell"))
    for kind in sorted(set(spares) | set(arguments.kinds)):
        if kind not in spares:
            print("  %-8s %8d %6d %10s %6s  %s" % (kind, 0, 0, "-", "-", "-"))
            failures.append("kind %s has no island" % kind)
            continue
        distance = numpy.full(len(logic), numpy.inf)
        for spare_x, spare_y in spares[kind]:
            numpy.minimum(distance, numpy.abs(logic_x - spare_x) + numpy.abs(logic_y - spare_y), out=distance)
        farthest = int(distance.argmax())
        reach = float(distance[farthest])
        note = "" if kind in arguments.kinds else "  (not in the kinds asked for)"
        over = int((distance > arguments.max_reach_um).sum())
        print("  %-8s %8d %6d %10.1f %6d  %s at (%.1f, %.1f)%s"
              % (kind, len(islands[kind]), len(spares[kind]), reach, over, names[farthest],
                 logic_x[farthest], logic_y[farthest], note))
        if reach > arguments.max_reach_um:
            beyond.append((kind, "kind %s reaches %.2f um, over the bound of %g um, from %d logic cell%s" % (
                kind, reach, arguments.max_reach_um, over, "" if over == 1 else "s")))
    if not arguments.report_only:
        failures += [message for _, message in beyond]

    # Area share
    count = sum(len(centres) for centres in spares.values())
    every_island = set().union(*islands.values()) if islands else set()
    print()
    print("  %-30s %8d in %d islands" % ("spare cells", count, len(every_island)))
    print("  %-30s %8.1f um2" % ("spare cell area", area["spare"]))
    print("  %-30s %8.1f um2" % ("standard cell area", area["standard"]))
    print("  %-30s %8.2f%%" % ("spare share of that area", 100.0 * area["spare"] / area["standard"]))
    print("  %-30s %8.1f um2" % ("taps and fill, not counted", area["physical"]))
    if arguments.changes:
        print("  %-30s %8d cells, %.1f um2" % ("used by the change list", area["used cells"], area["used"]))
    if beyond:
        print("  %-30s %s" % ("kinds beyond the bound", " ".join(kind for kind, _ in beyond)))
    print()

    if not count:
        failures.append("no spare cells in %s" % arguments.def_path)
    for failure in failures:
        print("spare reach: %s" % failure)
    if arguments.report_only:
        for _, message in beyond:
            print("spare reach: %s, reported only" % message)
    verdict = "FAIL" if failures else "PASS"
    if arguments.report_only:
        print("spare reach: %s (bound %g um, %d kind%s beyond it reported only)" % (
            verdict, arguments.max_reach_um, len(beyond), "" if len(beyond) == 1 else "s"))
    else:
        print("spare reach: %s (bound %g um)" % (verdict, arguments.max_reach_um))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
