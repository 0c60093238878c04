#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_check.py : scan shift simulation of every chain
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict


class CheckError(Exception):
    pass


CHAIN_COUNT = 12
BENCH_TOP = "scan_shift_tb"
DESIGN_TOP = "cd_tracker"
KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_FLAVOUR = "R"

# Clock to output of every flop in the simulation. Cells and wires have no
# delay otherwise, so a flop behind a clock gate or buffer could capture its
# neighbour's new value in the same time step.
FLOP_DELAY_PS = 20


# ============================================================================
# Chains
# ============================================================================

def read_chains(path):
    chains = defaultdict(list)
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "index", "kind", "clock", "instance"]:
            raise CheckError("%s: unexpected header %s" % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != 5 or fields[2] not in ("flop", "lockup") or \
                    not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
            chains[int(fields[0])].append((int(fields[1]), fields[2], fields[3], fields[4]))
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckError("%s lists chains %s, expected 0 to %d" % (path, sorted(chains), CHAIN_COUNT - 1))
    for index, elements in chains.items():
        elements.sort()
        if [element[0] for element in elements] != list(range(len(elements))):
            raise CheckError("%s: positions of chain %d are not consecutive" % (path, index))
        if not any(element[1] == "flop" for element in elements):
            raise CheckError("%s: chain %d holds no flop" % (path, index))
    return chains


def chain_summary(elements):
    flops = [element for element in elements if element[1] == "flop"]
    latches = len(elements) - len(flops)
    clocks = defaultdict(int)
    for element in flops:
        clocks[element[2]] += 1
    return len(flops), latches, ", ".join("%s %d" % item for item in clocks.items())


# ============================================================================
# Cell models
# ============================================================================

def netlist_masters(path, top):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M):
        raise CheckError("%s holds no module %s" % (path, top))
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0",
                "supply1", "tri", "logic"}
    masters = set()
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) not in keywords:
            masters.add(match.group(1))
    if not masters:
        raise CheckError("%s instantiates no cells" % path)
    return masters


# The kit's models exist for one threshold flavour only. Each flavour that
# the netlist uses gets a renamed copy in the build folder.
def write_cell_models(masters, folder):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    kit = os.path.join(flow_home, KIT_MODELS)
    sources = sorted(name for name in os.listdir(kit) if re.match(r"asap7sc7p5t_\w+\.v$", name))
    sources.append("empty.v")
    if len(sources) < 6:
        raise CheckError("no cell models in %s" % kit)

    flavours = {match.group(1) for match in
                (re.search(r"_ASAP7_75t_(\w+)$", master) for master in masters) if match}
    flavours.add(KIT_FLAVOUR)
    os.makedirs(folder, exist_ok=True)
    files = []
    modules = {}
    for source in sources:
        with open(os.path.join(kit, source)) as handle:
            text = handle.read()
        for flavour in sorted(flavours):
            renamed = re.sub(r"_ASAP7_75t_%s\b" % KIT_FLAVOUR, "_ASAP7_75t_%s" % flavour, text)
            path = os.path.join(folder, "%s_%s.v" % (os.path.splitext(source)[0], flavour))
            with open(path, "w") as handle:
                handle.write(renamed)
            files.append(path)
            for match in re.finditer(r"^module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^endmodule",
                                     renamed, re.M | re.S):
                modules[match.group(1)] = match.group(3)
    return files, modules


def module_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return names


# Flops are the models built on the kit's edge-triggered primitive.
def write_flop_delays(masters, modules, path):
    cells = []
    for master in sorted(masters):
        body = modules.get(master, "")
        if "altos_dff " not in body and "altos_dff(" not in body:
            continue
        outputs = re.findall(r"^\s*output\s+(\w+)\s*;", body, re.M)
        if len(outputs) != 1:
            raise CheckError("cannot find the output of flop %s" % master)
        cells.append((master, outputs[0]))
    if not cells:
        raise CheckError("the netlist holds no flops")
    with open(path, "w") as handle:
        handle.write('(DELAYFILE\n  (SDFVERSION "3.0")\n  (DESIGN "%s")\n  (DIVIDER .)\n'
                     "  (TIMESCALE 1ps)\n" % DESIGN_TOP)
        for master, output in cells:
            handle.write('  (CELL\n    (CELLTYPE "%s")\n    (INSTANCE *)\n'
                         "    (DELAY (ABSOLUTE (IOPATH (posedge CLK) %s (%d) (%d))))\n  )\n"
                         % (master, output, FLOP_DELAY_PS, FLOP_DELAY_PS))
        handle.write(")\n")
    return [master for master, _ in cells]


# ============================================================================
# Simulation
# ============================================================================

# The command comes from the tool layer as a template whose words may hold
# {sources}, {top}, {scope}, {sdf} and {plusargs}.
def command_from(template, values, plusargs):
    if "{plusargs}" not in template:
        raise CheckError("the simulator template has no {plusargs}")
    words = []
    for word in shlex.split(template):
        if word == "{plusargs}":
            words.extend(plusargs)
        else:
            words.append(word.format(**values))
    return words


def simulate(words, log_path, timeout):
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("the simulator %s is not installed" % words[0])
    except subprocess.TimeoutExpired:
        raise CheckError("the simulation ran past %d s" % timeout)
    return result.returncode, time.monotonic() - start


def judge(log_path, returncode, chains):
    with open(log_path) as handle:
        text = handle.read()
    results = {}
    for match in re.finditer(r"^CHAIN (\d+) length (\d+) compared (\d+) mismatches (\d+) first (-?\d+)$",
                             text, re.M):
        results[int(match.group(1))] = tuple(int(match.group(index)) for index in range(2, 6))
    verdict = re.search(r"SCAN SHIFT (PASS|FAIL)", text)
    faults = []
    if returncode != 0:
        faults.append("the simulation exited with %d" % returncode)
    if not verdict:
        faults.append("the bench gave no verdict")
    elif verdict.group(1) != "PASS":
        faults.append("the bench reports a failure")
    if sorted(results) != sorted(chains):
        faults.append("the bench reported chains %s" % sorted(results))
    return results, faults


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shifts patterns through every scan chain of a netlist "
                                     "and checks them at the scan outputs.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the stitching step")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--simulate", required=True, help="simulator command template")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    arguments = parser.parse_args()

    print("scan shift check of %s with %s" % (arguments.netlist, arguments.chains))
    try:
        for path in [arguments.netlist, arguments.chains, arguments.bench] + arguments.models:
            if not os.path.isfile(path):
                raise CheckError("%s does not exist" % path)
        chains = read_chains(arguments.chains)
        masters = netlist_masters(arguments.netlist, DESIGN_TOP)
        os.makedirs(arguments.out, exist_ok=True)

        cell_files, modules = write_cell_models(masters, os.path.join(arguments.out, "cells"))
        missing = sorted(masters - set(modules) - module_names(arguments.models))
        if missing:
            raise CheckError("no model for %d cells, such as %s" % (len(missing), " ".join(missing[:5])))
        sdf = os.path.join(arguments.out, "flop_delays.sdf")
        flop_masters = write_flop_delays(masters, modules, sdf)

        sources = os.path.join(arguments.out, "sources.f")
        with open(sources, "w") as handle:
            for path in cell_files + arguments.models + [arguments.netlist, arguments.bench]:
                handle.write(os.path.abspath(path) + "\n")
        lengths = {index: chain_summary(chains[index])[0] for index in chains}
        plusargs = ["+chain_length_%d=%d" % (index, lengths[index]) for index in sorted(lengths)]
        words = command_from(arguments.simulate, {"sources": sources, "top": BENCH_TOP, "sdf": sdf,
                                                  "scope": "%s.dut" % BENCH_TOP}, plusargs)
        log_path = os.path.join(arguments.out, "simulation.log")
        print("flops delayed by %d ps: %s" % (FLOP_DELAY_PS, " ".join(flop_masters)))
        print("simulation: %s" % " ".join(words))
        returncode, seconds = simulate(words, log_path, arguments.timeout)
        results, faults = judge(log_path, returncode, chains)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print("scan shift check: FAIL (could not run: %s)" % error)
        return 1

    print("%-6s %6s %8s  %-26s %9s %11s  %s" % ("chain", "flops", "lockups", "clocks", "compared",
                                                 "mismatches", "result"))
    for index in sorted(chains):
        flops, latches, clocks = chain_summary(chains[index])
        result = results.get(index)
        if result is None:
            print("%-6d %6d %8d  %-26s %9s %11s  %s" % (index, flops, latches, clocks, "-", "-", "not run"))
            continue
        length, compared, mismatches, first = result
        verdict = "pass"
        if length != flops:
            verdict = "FAIL (bench took %d flops)" % length
            faults.append("chain %d length" % index)
        elif mismatches or compared <= flops:
            verdict = "FAIL" + (" from bit %d" % first if mismatches else " (too few bits)")
            faults.append("chain %d" % index)
        print("%-6d %6d %8d  %-26s %9d %11d  %s" % (index, flops, latches, clocks, compared, mismatches,
                                                    verdict))
    print("simulation took %.1f s, log in %s" % (seconds, log_path))
    if faults:
        print("scan shift check: FAIL (%s)" % "; ".join(faults[:6]))
        return 1
    print("scan shift check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
