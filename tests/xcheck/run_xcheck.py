#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_xcheck.py : four-state reset check of the RTL or a netlist
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_shift_check import (CheckError, command_from, module_names, netlist_masters, simulate,
                              write_cell_models)

BENCH_TOP = "xcheck_tb"
DESIGN_TOP = "cd_tracker"
OUTPUTS = ["tap_req", "tap_ready", "coef_valid", "setting_valid", "scan_out", "coef_addr", "coef_data",
           "setting_value", "ring_out_valid", "ring_out_data"]


# ============================================================================
# Sources
# ============================================================================

# Paths count from the project's root, where the check runs. A file given
# with --replace stands in for the design file of the same name, which is
# how a faulty copy of one unit is checked.
def rtl_sources(design_path, replacements):
    with open(design_path) as handle:
        design = json.load(handle)
    if design.get("top") != DESIGN_TOP or not design.get("files"):
        raise CheckError("%s names no %s sources" % (design_path, DESIGN_TOP))
    files = [os.path.abspath(path) for path in design["files"]]
    by_name = {os.path.basename(path): path for path in replacements}
    unused = set(by_name) - {os.path.basename(path) for path in files}
    if unused:
        raise CheckError("no design file to replace by %s" % " ".join(sorted(unused)))
    return [by_name.get(os.path.basename(path), path) for path in files], design_defines(design)


# Defines come as a table or as a list of NAME=VALUE, and reach the
# simulator as lines of the option file
def design_defines(design):
    defines = design.get("defines") or {}
    if isinstance(defines, dict):
        defines = ["%s=%s" % (name, value) for name, value in defines.items()]
    return ["+define+%s" % define for define in defines]


# ============================================================================
# Verdict
# ============================================================================

def judge(log_path, returncode):
    with open(log_path) as handle:
        text = handle.read()
    rows = {}
    for match in re.finditer(r"^(\w+)\s+(always|with \w+)\s+(\d+)\s+(\d+)\s+(.*)$", text, re.M):
        rows[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                match.group(5).strip())
    faults = []
    if returncode != 0:
        faults.append("the simulation exited with %d" % returncode)
    verdict = re.search(r"XCHECK (PASS|FAIL)", text)
    if not verdict:
        faults.append("the bench gave no verdict")
    elif verdict.group(1) != "PASS":
        faults.append("the bench reports a failure")
    missing = [name for name in OUTPUTS if name not in rows]
    if missing:
        faults.append("no result for %s" % " ".join(missing))
    for name, (_, samples, unknown, _) in rows.items():
        if samples == 0:
            faults.append("%s never judged" % name)
        if unknown:
            faults.append("%s unknown in %d samples" % (name, unknown))
    power_up = re.search(r"^power-up: .*$", text, re.M)
    events = re.search(r"^events: .*$", text, re.M)
    notes = re.findall(r"^(?:unknown \w+ at|commit \d+ not|block \d+ not|no ring beat|\w+ was never).*$",
                       text, re.M)
    lines = [match.group(0) for match in (power_up, events) if match]
    return rows, lines, notes, faults


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Runs the four-state reset bench on the RTL or a "
                                     "netlist and fails on any unknown output after reset.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design description that lists the RTL")
    source.add_argument("--netlist", help="gate-level netlist, with the kit's cell models")
    parser.add_argument("--replace", nargs="*", default=[], help="RTL files that replace their namesakes")
    parser.add_argument("--cells", nargs="*", default=[], help="cell models that the RTL instantiates")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--simulate", required=True, help="simulator command template")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    arguments = parser.parse_args()

    subject = arguments.netlist or "RTL of %s" % arguments.design
    if arguments.replace:
        subject += " with %s" % " ".join(arguments.replace)
    print("four-state reset check of the %s" % subject)
    try:
        for path in [arguments.bench] + arguments.models + arguments.cells + arguments.replace + \
                [arguments.netlist or arguments.design]:
            if not os.path.isfile(path):
                raise CheckError("%s does not exist" % path)
        os.makedirs(arguments.out, exist_ok=True)
        if arguments.netlist:
            masters = netlist_masters(arguments.netlist, DESIGN_TOP)
            cells, modules = write_cell_models(masters, os.path.join(arguments.out, "cells"))
            missing = sorted(masters - set(modules) - module_names(arguments.models))
            if missing:
                raise CheckError("no model for %d cells, such as %s" % (len(missing), " ".join(missing[:5])))
            design = cells + [arguments.netlist]
            defines = []
        else:
            files, defines = rtl_sources(arguments.design, arguments.replace)
            design = arguments.cells + files

        sources = os.path.join(arguments.out, "sources.f")
        with open(sources, "w") as handle:
            for define in defines:
                handle.write(define + "\n")
            for path in design + arguments.models + [arguments.bench]:
                handle.write(os.path.abspath(path) + "\n")
        words = command_from(arguments.simulate, {"sources": sources, "top": BENCH_TOP}, [])
        log_path = os.path.join(arguments.out, "simulation.log")
        print("simulation: %s" % " ".join(words))
        returncode, seconds = simulate(words, log_path, arguments.timeout)
        rows, lines, notes, faults = judge(log_path, returncode)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print("four-state reset check: FAIL (could not run: %s)" % error)
        return 1

    print("%-15s %-20s %9s %8s  %s" % ("output", "judged", "samples", "unknown", "first unknown"))
    for name in OUTPUTS:
        if name in rows:
            rule, samples, unknown, first = rows[name]
            print("%-15s %-20s %9d %8d  %s" % (name, rule, samples, unknown, first))
    for line in lines + notes[:10]:
        print(line)
    print("simulation took %.1f s, log in %s" % (seconds, log_path))
    if faults:
        print("four-state reset check: FAIL (%s)" % "; ".join(faults[:6]))
        return 1
    print("four-state reset check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
