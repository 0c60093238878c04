#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# margins_by_class.py : setup and hold margins grouped by unit
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# ============================================================================
# Classes
# ============================================================================

# Checked in this order; the first match names the class of a path
CLASSES = [
    ("port paths",
     lambda start, end: is_port(start) or is_port(end)),
    ("macro paths",
     lambda start, end: is_macro(start) or is_macro(end)),
    ("network, banks to butterflies",
     lambda start, end: register_of(end) in BUTTERFLY_INPUTS),
    ("network, butterflies to banks",
     lambda start, end: register_of(end) == "g_bank.u_bank.write_data_q"),
    ("multipliers",
     lambda start, end: register_of(end) in MULTIPLIER_STAGES),
    ("butterfly sums and scaling",
     lambda start, end: end.startswith("g_butterfly[")),
    ("chirp accumulator",
     lambda start, end: end.startswith("u_chirp_accumulator.")),
    ("coefficient lookup",
     lambda start, end: end.startswith("u_coefficient_generator.")),
    ("cost lanes",
     lambda start, end: end.startswith("g_cost[")),
    ("bank registers",
     lambda start, end: end.startswith("g_bank[")),
    ("sequencer and network control",
     lambda start, end: end.startswith(("u_stage_sequencer.", "u_permutation_network."))),
    ("loop filter and history",
     lambda start, end: end.startswith("u_loop_filter.")),
    ("tap ingest and coefficient port",
     lambda start, end: end.startswith(("u_tap_ingest.", "u_coefficient_port."))),
    ("ring node and crossings",
     lambda start, end: end.startswith(("u_ring_node.", "u_config_sync.", "u_status_sync."))),
    ("other",
     lambda start, end: True),
]

MACRO_PIN = re.compile(r"\.u_memory/")

# Register groups at the two ends of the network and in the multipliers
BUTTERFLY_INPUTS  = {"g_butterfly.u_butterfly.word_0"}
MULTIPLIER_STAGES = {"g_butterfly.u_butterfly.pair_1", "g_butterfly.u_butterfly.kept_2"}


def register_of(pin):
    """Register group of an endpoint pin: no bit index, suffix or pin name."""
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    return re.sub(r"\[[0-9]+\]", "", name)


def is_port(name):
    return "/" not in name and "." not in name


def is_macro(name):
    return bool(MACRO_PIN.search(name))


def classify(start, end):
    for label, test in CLASSES:
        if test(start, end):
            return label
    raise AssertionError("no class")


# ============================================================================
# Slack table
# ============================================================================

def read_slacks(path, side):
    """Rows of (slack_ns, endpoint, startpoint) for one side, max or min."""
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"margins: cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"margins: {path}:{number}: unexpected slack row: {line.strip()}")
            if fields[1] != side:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                sys.exit(f"margins: {path}:{number}: slack is not a number: {fields[4]}")
            rows.append((slack, fields[5], fields[6], fields[2]))
    if not rows:
        sys.exit(f"margins: {path} has no {side} slack rows")
    return rows


def pin_kind(endpoint):
    pin = endpoint.rsplit("/", 1)[-1] if "/" in endpoint else "port"
    return "scan input" if pin == "SI" else ("output port" if pin == "port" else "data")


# ============================================================================
# Reports
# ============================================================================

def setup_report(rows, period_ns, window_pct, worst):
    window_ns = period_ns * window_pct / 100.0
    groups = defaultdict(list)
    for slack, endpoint, startpoint, _ in rows:
        groups[classify(startpoint, endpoint)].append((slack, endpoint, startpoint))

    print(f"Setup at SS, func: {len(rows)} endpoints, window {window_pct:g}% of "
          f"{period_ns * 1000:.1f} ps = {window_ns * 1000:.1f} ps")
    print()
    print(f"{'Class':<34} {'Endpoints':>9} {'Within':>7} {'Worst ps':>9}  Worst endpoint (startpoint)")
    ordered = sorted(groups.items(), key=lambda item: min(item[1])[0])
    for label, members in ordered:
        members.sort()
        within = sum(1 for slack, _, _ in members if slack < window_ns)
        slack, endpoint, startpoint = members[0]
        print(f"{label:<34} {len(members):>9} {within:>7} {slack * 1000:>9.1f}  {endpoint} ({startpoint})")
    total_within = sum(1 for row in rows if row[0] < window_ns)
    print(f"{'All':<34} {len(rows):>9} {total_within:>7}")
    print()

    print(f"Worst {worst} setup endpoints")
    for slack, endpoint, startpoint, _ in sorted(rows)[:worst]:
        print(f"  {slack * 1000:7.1f} ps  {classify(startpoint, endpoint):<32} {endpoint}  from {startpoint}")
    print()


def hold_report(rows, worst):
    kinds = defaultdict(list)
    for slack, endpoint, startpoint, _ in rows:
        kinds[pin_kind(endpoint)].append((slack, endpoint, startpoint))

    print(f"Hold at FF, func: {len(rows)} endpoints")
    print()
    print(f"{'Endpoint pin':<14} {'Endpoints':>9} {'Worst ps':>9}  Worst endpoint (startpoint)")
    for kind, members in sorted(kinds.items(), key=lambda item: min(item[1])[0]):
        members.sort()
        slack, endpoint, startpoint = members[0]
        print(f"{kind:<14} {len(members):>9} {slack * 1000:>9.1f}  {endpoint} ({startpoint})")
    print()

    print(f"Worst {worst} hold endpoints")
    for slack, endpoint, startpoint, _ in sorted(rows)[:worst]:
        print(f"  {slack * 1000:7.1f} ps  {pin_kind(endpoint):<12} {endpoint}  from {startpoint}")
    print()

    for kind, members in sorted(kinds.items()):
        if kind == "scan input":
            continue
        print(f"Worst {worst} hold endpoints at {kind} pins")
        for slack, endpoint, startpoint in sorted(members)[:worst]:
            print(f"  {slack * 1000:7.1f} ps  {classify(startpoint, endpoint):<32} {endpoint}  from {startpoint}")
        print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="slack table of func at SS")
    parser.add_argument("--hold", help="slack table of func at FF; without it, setup alone")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--window-pct", type=float, default=5.0)
    parser.add_argument("--worst", type=int, default=10)
    arguments = parser.parse_args()

    setup_rows = [row for row in read_slacks(arguments.setup, "max") if row[3].endswith("setup")]
    setup_report(setup_rows, arguments.period_ns, arguments.window_pct, arguments.worst)
    if arguments.hold:
        hold_rows = [row for row in read_slacks(arguments.hold, "min") if row[3].endswith("hold")]
        hold_report(hold_rows, arguments.worst)


if __name__ == "__main__":
    main()
