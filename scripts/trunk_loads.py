#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trunk_loads.py : clock trunk capacitance before and after a change
# ----------------------------------------------------------------------------

import argparse
import sys

from eco_def import DefError, Design, attribute, split_net


def trunk_nets(def_path):
    design = Design(def_path)
    names = []
    for entry in design.entries("NETS"):
        header, _ = split_net(entry, design.path)
        if attribute(header, "NONDEFAULTRULE"):
            names.append(header[1])
    if not names:
        raise DefError("%s has no net with a non-default rule" % def_path)
    return names


def net_caps(spef_path):
    """Total capacitance of every net in pF, by name."""
    names = {}
    caps = {}
    unit = None
    in_map = False
    try:
        handle = open(spef_path)
    except OSError as error:
        raise DefError("cannot read %s: %s" % (spef_path, error))
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                unit = (float(words[1]), words[2].upper())
            elif words[0] == "*NAME_MAP":
                in_map = True
            elif in_map and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1].replace("\\", "")
            elif words[0] == "*D_NET":
                in_map = False
                if len(words) != 3:
                    raise DefError("%s:%d: cannot read '%s'" % (spef_path, number, line.strip()))
                name = names.get(words[1], words[1]).replace("\\", "")
                caps[name] = float(words[2])
            elif words[0].startswith("*") and words[0] not in ("*CONN", "*CAP", "*RES", "*END", "*I", "*P"):
                in_map = in_map and False
    if unit != (1.0, "PF"):
        raise DefError("%s: capacitance unit %s, not 1 PF" % (spef_path, unit))
    if not caps:
        raise DefError("%s holds no net" % spef_path)
    return caps


def main():
    parser = argparse.ArgumentParser(description="Prints the change of each clock trunk's total capacitance "
                                     "between two extractions.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that names the trunks")
    parser.add_argument("--base-spef", required=True)
    parser.add_argument("--new-spef", required=True)
    arguments = parser.parse_args()
    try:
        trunks = trunk_nets(arguments.def_file)
        before = net_caps(arguments.base_spef)
        after = net_caps(arguments.new_spef)
    except DefError as error:
        sys.exit("trunk loads: FAIL, cannot run: %s" % error)

    missing = [name for name in trunks if name.replace("\\", "") not in before
               or name.replace("\\", "") not in after]
    if missing:
        sys.exit("trunk loads: FAIL, %d trunks are missing from an extraction, such as %s"
                 % (len(missing), missing[0]))

    changes = []
    for name in trunks:
        key = name.replace("\\", "")
        delta = after[key] - before[key]
        if delta != 0.0:
            changes.append((abs(delta), delta, before[key], key))
    changes.sort(reverse=True)
    print("clock trunks: %d nets with a non-default rule, %d with another total capacitance"
          % (len(trunks), len(changes)))
    for _, delta, base, name in changes[:20]:
        print("  %-40s %9.3f fF -> %9.3f fF  (%+.3f fF, %+.2f%%)"
              % (name, base * 1e3, (base + delta) * 1e3, delta * 1e3, 100.0 * delta / base))
    largest = changes[0][1] * 1e3 if changes else 0.0
    print("largest trunk capacitance change: %+.3f fF" % largest)


if __name__ == "__main__":
    main()
