#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_by_unit.py : worst static drop of each unit's cells
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys

# Checked in this order; the first match names the unit of an instance
UNITS = [
    ("bank macros",            r"^g_bank\[\d+\]\.u_bank\.u_memory$"),
    ("history macros",         r"^u_loop_filter\..*u_memory$"),
    ("butterflies",            r"^g_butterfly\["),
    ("cost lanes",             r"^g_cost\["),
    ("network",                r"^u_permutation_network\."),
    ("bank wrappers",          r"^g_bank\["),
    ("sequencer",              r"^u_stage_sequencer\."),
    ("coefficient generator",  r"^(u_coefficient_generator|u_chirp_accumulator|u_coefficient_port)\."),
    ("loop filter",            r"^u_loop_filter\."),
    ("tap ingest",             r"^u_tap_ingest\."),
    ("ring and crossings",     r"^(u_ring_node|u_config_sync|u_status_sync)\."),
]

FILLERS = re.compile(r"^(FILLER_|TAP_|PHY_)")


def unit_of(name):
    for label, pattern in UNITS:
        if re.search(pattern, name):
            return label
    return "other logic"


def worst_drops(path, volts, ground):
    worst = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or "Instance" not in reader.fieldnames or "Voltage" not in reader.fieldnames:
            sys.exit(f"ir_by_unit: {path} has no Instance and Voltage columns")
        rows = 0
        for row in reader:
            rows += 1
            name = row["Instance"].replace("\\", "")
            if FILLERS.match(name):
                continue
            voltage = float(row["Voltage"])
            drop = voltage if ground else volts - voltage
            unit = unit_of(name)
            if drop > worst.get(unit, (-1.0, ""))[0]:
                worst[unit] = (drop, name)
    if rows == 0:
        sys.exit(f"ir_by_unit: {path} has no rows")
    return worst


# ============================================================================
# Table
# ============================================================================

parser = argparse.ArgumentParser(description="worst static drop by unit, from the voltage tables of the sign-off's ir check")
parser.add_argument("ir_dir", help="the ir folder of a sign-off run, holding VDD.voltage.csv and VSS.voltage.csv")
parser.add_argument("--volts", type=float, default=0.63)
arguments = parser.parse_args()

power = worst_drops(f"{arguments.ir_dir}/VDD.voltage.csv", arguments.volts, ground=False)
ground = worst_drops(f"{arguments.ir_dir}/VSS.voltage.csv", arguments.volts, ground=True)

print(f"{'Unit':<24} {'VDD %':>7} {'VSS %':>7}")
for unit in sorted(set(power) | set(ground), key=lambda unit: -max(power.get(unit, (0,))[0], ground.get(unit, (0,))[0])):
    vdd = 100 * power[unit][0] / arguments.volts if unit in power else float("nan")
    vss = 100 * ground[unit][0] / arguments.volts if unit in ground else float("nan")
    print(f"{unit:<24} {vdd:7.2f} {vss:7.2f}")
