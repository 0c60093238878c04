#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py : sign-off power by group, unit, flavour and gate
# ----------------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

from change_list import ChangeListError, require_spares, used_spares


class BreakdownError(Exception):
    pass


# Largest gap allowed between the table's total and the sign-off's power_mw
TOLERANCE_MW = 0.005

TOP_GATES = 40

KINDS = ("internal", "switching", "leakage")

FLAVOURS = (("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"))

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF|DLL)")
MACRO_CLOCK_PINS = ("rclk", "wclk", "clk")

# Names that the layout flow gives to the cells it adds at the top level
FLOW_NAMES = [
    ("hold",     re.compile(r"^hold\d+$")),
    ("rebuffer", re.compile(r"^rebuffer\d+$")),
    ("port",     re.compile(r"^((input|output)\d+|scan_en_buffer\d*)$")),
    ("repair",   re.compile(r"^(load_slew|max_cap|max_length|wire|split)\d+$")),
    ("lockup",   re.compile(r"^scan_lockup_\d+_\d+$")),
]
SYNTHESIZED_NAME = re.compile(r"^_\d+_$")

GROUPS = [
    ("macro",         "macros, Liberty power"),
    ("macro_added",   "macros, added figure"),
    ("clock_tree",    "clock tree buffers and inverters"),
    ("clock_gate",    "clock gates"),
    ("register",      "registers and lockup latches"),
    ("hold",          "hold buffers"),
    ("rebuffer",      "setup repair buffers"),
    ("port",          "port buffers"),
    ("spare",         "spare cells"),
    ("combinational", "combinational logic"),
    ("physical",      "fillers, taps and ties"),
]

FLOW_UNITS = {
    "clock_tree": "clock tree (flow)",
    "hold":       "hold buffers (flow)",
    "rebuffer":   "setup repair buffers (flow)",
    "port":       "port buffers (flow)",
    "repair":     "other repair buffers (flow)",
    "lockup":     "scan lockup latches (flow)",
    "spare":      "spare cells (flow)",
    "used_spare": "spare cells used as logic (flow)",
    "physical":   "fillers, taps and ties (flow)",
}
SYNTHESIZED_UNIT = "top level, synthesized"


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def milliwatts(power):
    return {kind: 1e3 * power[kind] for kind in KINDS + ("total",)}


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


# ============================================================================
# Inputs
# ============================================================================

def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise BreakdownError("cannot read LEF %s: %s" % (path, error.strerror))
        found = 0
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            if not size or not kind:
                raise BreakdownError("%s: macro %s has no SIZE or CLASS" % (path, match.group(1)))
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"^\s*DIRECTION (\w+)", pin.group(2), re.M)
                use = re.search(r"^\s*USE (\w+)", pin.group(2), re.M)
                pins[pin.group(1)] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL")
            masters[match.group(1)] = {
                "area": float(size.group(1)) * float(size.group(2)),
                "class": kind.group(1),
                "pins": pins,
            }
            found += 1
        if not found:
            raise BreakdownError("%s holds no MACRO" % path)
    return masters


def read_instances(path):
    instances = {}
    try:
        handle = open(path)
    except OSError as error:
        raise BreakdownError("cannot read %s: %s" % (path, error.strerror))
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError("%s: unexpected header %s" % (path, "\t".join(header)))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError("%s line %d: %d fields, not 6: %r" % (path, number, len(fields), line[:120]))
            name, master = fields[0], fields[1]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise BreakdownError("%s line %d: power is not a number: %r" % (path, number, line[:120]))
            if not name or not master:
                raise BreakdownError("%s line %d: empty instance or cell name" % (path, number))
            if name in instances:
                raise BreakdownError("%s line %d: instance %s listed twice" % (path, number, name))
            internal, switching, leakage, total = values
            # The power tool works in single precision
            if abs(total - (internal + switching + leakage)) > 1e-5 * abs(total) + 1e-15:
                raise BreakdownError("%s line %d: total of %s is not the sum of its parts" % (path, number, name))
            instances[name] = {"master": master, "internal": internal, "switching": switching,
                               "leakage": leakage, "total": total}
    if not instances:
        raise BreakdownError("%s has no instances" % path)
    return instances


def read_activity(path):
    activity = {}
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    try:
        lines = Path(path).read_text().split("\n")
    except OSError as error:
        raise BreakdownError("cannot read %s: %s" % (path, error.strerror))
    while lines and lines[-1] == "":
        lines.pop()

    # The file ends in the loop that applies the table to every pin and
    # port, which is read as one brace-balanced block.
    number = 0
    for number, line in enumerate(lines, 1):
        match = entry.match(line)
        if not match:
            break
        try:
            activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise BreakdownError("%s line %d: activity is not a number: %r" % (path, number, line[:120]))
    else:
        number = len(lines) + 1
    tail = lines[number - 1:]
    if tail:
        text = "\n".join(tail)
        if not tail[0].startswith("foreach ") or text.count("{") != text.count("}") or tail[-1].strip() != "}" \
                or "::so::activity" not in text:
            raise BreakdownError("%s line %d: cannot read %r" % (path, number, tail[0][:120]))
    if not activity:
        raise BreakdownError("%s has no activity entries" % path)
    return activity


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except OSError as error:
        raise BreakdownError("cannot read %s: %s" % (path, error.strerror))
    except json.JSONDecodeError as error:
        raise BreakdownError("%s is not JSON: %s" % (path, error))
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise BreakdownError("%s has no figures section" % path)
    wanted = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "macro_power_mw", "clock_power_mw")
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BreakdownError("%s: figures lack %s" % (path, ", ".join(missing)))
    return {name: float(figures[name]) for name in wanted}


def read_macro_power(paths):
    # Includes are taken from the project's root, as the sign-off does
    added = {}
    pending = list(paths)
    seen = set()
    while pending:
        path = pending.pop(0)
        if path in seen:
            continue
        seen.add(path)
        try:
            with open(path, "rb") as handle:
                config = tomllib.load(handle)
        except OSError as error:
            raise BreakdownError("cannot read configuration %s: %s" % (path, error.strerror))
        except tomllib.TOMLDecodeError as error:
            raise BreakdownError("%s: %s" % (path, error))
        include = config.get("include", [])
        pending.extend([include] if isinstance(include, str) else include)
        table = config.get("power", {}).get("macro_mw", {})
        for master, value in table.items():
            if not isinstance(value, (int, float)):
                raise BreakdownError("%s: power.macro_mw.%s is not a number" % (path, master))
            if master in added and added[master] != float(value):
                raise BreakdownError("%s: power.macro_mw.%s differs from an included file's" % (path, master))
            added[master] = float(value)
    if not added:
        raise BreakdownError("no [power] macro_mw table in %s or the files it includes" % ", ".join(paths))
    return added


def read_def(path, masters):
    components = {}
    nets = {}
    pin_net = {}
    declared = {}
    section = None
    net = None
    header = False
    connection = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")
    try:
        handle = open(path)
    except OSError as error:
        raise BreakdownError("cannot read DEF %s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|NETS) (\d+) ;", text)
                if match:
                    section = match.group(1)
                    declared[section] = int(match.group(2))
                continue
            if text == "END " + section:
                section = None
                continue
            if not text:
                continue

            if section == "COMPONENTS":
                if text.startswith("- "):
                    match = re.match(r"^- (\S+) (\S+)", text)
                    if not match:
                        raise BreakdownError("%s line %d: cannot read component %r" % (path, number, text[:120]))
                    components[unescape(match.group(1))] = match.group(2)
                elif not text.startswith("+"):
                    raise BreakdownError("%s line %d: cannot read %r" % (path, number, text[:120]))
                continue

            if text.startswith("- "):
                match = re.match(r"^- (\S+)(.*)$", text)
                net = unescape(match.group(1))
                nets[net] = {"use": "SIGNAL", "pins": []}
                rest = match.group(2)
                header = True
            elif header and text.startswith("("):
                rest = text
            elif text.startswith(("+", "NEW ")) and net is not None:
                header = False
                rest = text if text.startswith("+ USE ") else ""
            else:
                raise BreakdownError("%s line %d: cannot read %r" % (path, number, text[:120]))
            use = re.search(r"\+ USE (\w+)", rest)
            if use:
                nets[net]["use"] = use.group(1)
            if header:
                body = rest.split(" + ", 1)[0].rstrip(" ;")
                pins = connection.findall(body)
                if connection.sub("", body).strip():
                    raise BreakdownError("%s line %d: cannot read connections %r" % (path, number, text[:120]))
                for instance, pin in pins:
                    instance = unescape(instance)
                    nets[net]["pins"].append((instance, pin))
                    if instance != "PIN":
                        pin_net[(instance, pin)] = net
                if " + " in rest or rest.endswith(";"):
                    header = False
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise BreakdownError("%s has no %s section" % (path, section))
    if len(components) != declared["COMPONENTS"] or len(nets) != declared["NETS"]:
        raise BreakdownError("%s: read %d components and %d nets, the header says %d and %d" % (
            path, len(components), len(nets), declared["COMPONENTS"], declared["NETS"]))

    # Drivers of the clock nets
    clock_drivers = {}
    for name, record in nets.items():
        drivers = []
        for instance, pin in record["pins"]:
            if instance == "PIN":
                continue
            master = masters.get(components.get(instance))
            if master is None:
                raise BreakdownError("%s: net %s reaches %s, whose cell is not in the LEF files" % (path, name, instance))
            if pin not in master["pins"]:
                raise BreakdownError("%s: net %s reaches pin %s of %s, which its LEF lacks" % (path, name, pin, instance))
            if master["pins"][pin][0] == "OUTPUT":
                drivers.append((instance, pin))
        record["drivers"] = drivers
        if record["use"] == "CLOCK":
            if len(drivers) > 1:
                raise BreakdownError("%s: clock net %s has %d drivers" % (path, name, len(drivers)))
            for instance, pin in drivers:
                clock_drivers[instance] = name
    return components, nets, pin_net, clock_drivers


# ============================================================================
# Groups and units
# ============================================================================

def classify(instances, components, masters, clock_drivers, added, used):
    macros = set()
    require_spares(used, [name for name in components if name.startswith("spare_")])
    for name, record in instances.items():
        master = record["master"]
        if name not in components:
            raise BreakdownError("instance %s of the power table is not in the DEF" % name)
        if components[name] != master:
            raise BreakdownError("instance %s is %s in the power table and %s in the DEF" % (
                name, master, components[name]))
        if master not in masters:
            raise BreakdownError("cell %s of instance %s is in no LEF file" % (master, name))
        lef = masters[master]
        top = "." not in name
        flow = next((kind for kind, pattern in FLOW_NAMES if top and pattern.match(name)), None)
        clocked = any(use == "CLOCK" for _, use in lef["pins"].values())

        if lef["class"] == "BLOCK":
            if master not in added:
                raise BreakdownError("macro %s (%s) has no added figure in power.macro_mw" % (name, master))
            group = "macro"
            macros.add(name)
        elif name.startswith("spare_") and name not in used:
            group = "spare"
        elif lef["class"] != "CORE":
            raise BreakdownError("cannot group %s: cell %s is of class %s" % (name, master, lef["class"]))
        elif PHYSICAL.match(master) or TIE.match(master):
            group = "physical"
        elif CLOCK_GATE.match(master):
            group = "clock_gate"
        elif REGISTER.match(master):
            group = "register"
        elif clocked:
            raise BreakdownError("cannot group %s: cell %s has a clock pin but is no register or clock gate" % (
                name, master))
        elif name in clock_drivers:
            group = "clock_tree"
        elif flow in ("hold", "rebuffer", "port"):
            group = flow
        elif top and re.match(r"^(hold|rebuffer|input|output)", name):
            raise BreakdownError("cannot group %s: named like a flow buffer but not numbered as one" % name)
        else:
            group = "combinational"
        record["group"] = group

        if group == "macro":
            unit = None
        elif not top:
            unit = re.sub(r"\[\d+\]$", "", name.split(".", 1)[0])
        elif name in used:
            unit = FLOW_UNITS["used_spare"]
        elif SYNTHESIZED_NAME.match(name):
            unit = SYNTHESIZED_UNIT
        elif group in ("clock_tree", "spare", "physical"):
            unit = FLOW_UNITS[group]
        elif flow is not None:
            unit = FLOW_UNITS[flow]
        else:
            raise BreakdownError("cannot decide the unit of top-level instance %s (%s)" % (name, master))
        record["unit"] = unit

        flavour = None
        if lef["class"] == "CORE" and not PHYSICAL.match(master):
            flavour = next((label for label, suffix in FLAVOURS if master.endswith(suffix)), None)
            if flavour is None:
                raise BreakdownError("cannot tell the threshold flavour of %s (%s)" % (name, master))
        record["flavour"] = flavour
    for name, master in components.items():
        if name not in instances:
            raise BreakdownError("component %s (%s) of the DEF is not in the power table" % (name, master))
    return macros


def summed(records):
    total = {kind: 0.0 for kind in KINDS + ("total",)}
    count = 0
    for record in records:
        count += 1
        for kind in total:
            total[kind] += record[kind]
    return count, total


# ============================================================================
# Clock gates
# ============================================================================

def trace_gate(gate, instances, masters, nets, pin_net):
    output = pin_net.get((gate, "GCLK"))
    if output is None:
        raise BreakdownError("clock gate %s has no net on GCLK" % gate)
    found = {"registers": 0, "macro_pins": 0, "gates": 0, "buffers": 0, "clocked_w": 0.0}
    pending = [output]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin in nets[net]["pins"]:
            if instance == "PIN":
                raise BreakdownError("clock gate %s reaches port %s through net %s" % (gate, pin, net))
            record = instances[instance]
            lef = masters[record["master"]]
            if lef["pins"][pin][0] == "OUTPUT":
                continue
            if REGISTER.match(record["master"]) and lef["pins"][pin][1] == "CLOCK":
                found["registers"] += 1
                found["clocked_w"] += record["total"]
            elif record["group"] == "macro" and pin in MACRO_CLOCK_PINS:
                found["macro_pins"] += 1
            elif CLOCK_GATE.match(record["master"]) and pin == "CLK":
                found["gates"] += 1
            elif record["group"] == "clock_tree":
                found["buffers"] += 1
                found["clocked_w"] += record["total"]
                outputs = [pin_net[(instance, name)] for name, (direction, _) in lef["pins"].items()
                           if direction == "OUTPUT" and (instance, name) in pin_net]
                pending.extend(outputs)
            else:
                raise BreakdownError("clock gate %s reaches pin %s of %s (%s) on net %s, which is no register, "
                                     "macro clock pin or clock buffer" % (gate, pin, instance, record["master"], net))
    return found


def enable_and_scan(gate, instances, nets, pin_net, activity):
    key = gate + ".ENA"
    if key not in activity:
        raise BreakdownError("clock gate %s has no activity entry for its ENA pin" % gate)
    density, duty = activity[key]

    net = pin_net.get((gate, "SE"))
    if net is None:
        scan = "open"
    else:
        drivers = nets[net]["drivers"]
        masters = [instances[instance]["master"] for instance, _ in drivers]
        if len(masters) == 1 and TIE.match(masters[0]):
            scan = "tied %s" % ("high" if masters[0].startswith("TIEHI") else "low")
        else:
            if gate + ".SE" not in activity:
                raise BreakdownError("clock gate %s has no activity entry for its SE pin" % gate)
            scan_density, scan_duty = activity[gate + ".SE"]
            scan = "held %d" % round(scan_duty) if scan_density == 0 else "toggles"
    return density, duty, scan


# ============================================================================
# Tables
# ============================================================================

def layout(headers, rows, rules=()):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]

    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  " + "  ".join(cells).rstrip()

    text = [line(headers), "  " + "-" * (sum(widths) + 2 * (len(widths) - 1))]
    for number, row in enumerate(rows):
        if number in rules:
            text.append("  " + "-" * (sum(widths) + 2 * (len(widths) - 1)))
        text.append(line(row))
    return text


def title(text):
    return ["", text, "=" * len(text), ""]


def power_row(label, count, power, whole):
    values = milliwatts(power)
    return [label, count] + ["%.3f" % values[kind] for kind in KINDS + ("total",)] + \
        ["%.1f%%" % share(values["total"], whole)]


def main():
    parser = argparse.ArgumentParser(description="Tabulates the sign-off's power of one level by group, "
                                     "kind, unit, threshold flavour, hold buffer and clock gate.")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the level")
    parser.add_argument("--config", nargs="+", required=True,
                        help="sign-off configuration of the level (includes are followed)")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEF files (default: from FLOW_HOME)")
    parser.add_argument("--out", required=True, help="text report; the gate table goes beside it as CSV")
    parser.add_argument("--changes", help="metal-only change list whose connected spares count as logic")
    arguments = parser.parse_args()

    try:
        lefs = arguments.lef
        if not lefs:
            home = os.environ.get("FLOW_HOME")
            if not home:
                raise BreakdownError("no --lef given and FLOW_HOME is not set")
            folder = Path(home) / "platforms" / "asap7" / "lef"
            lefs = [str(folder / ("asap7sc7p5t_28_%s_1x_220121a.lef" % vt)) for vt in ("R", "L", "SL")] + \
                   [str(folder / "fakeregfile_128x64.lef"), str(folder / "fakeram7_64x28.lef")]
        signoff = Path(arguments.signoff)
        masters = read_lefs(lefs)
        instances = read_instances(signoff / "power" / "instances.tsv")
        activity = read_activity(signoff / "activity" / "activity.tcl")
        figures = read_report(signoff / "report.json")
        added = read_macro_power(arguments.config)
        components, nets, pin_net, clock_drivers = read_def(arguments.def_path, masters)
        used = used_spares(arguments.changes) if arguments.changes else set()
        macros = classify(instances, components, masters, clock_drivers, added, used)
        text, gate_rows, matched = tabulate(arguments, instances, masters, nets, pin_net, activity,
                                            figures, added, macros)
    except (BreakdownError, ChangeListError, OSError) as error:
        print("power breakdown: could not run: %s" % error, file=sys.stderr)
        return 1

    print("\n".join(text))
    if not matched:
        print("power breakdown: FAIL, the table's total differs from the sign-off's power_mw by more than "
              "%.3f mW" % TOLERANCE_MW, file=sys.stderr)
        return 1

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(text) + "\n")
    gates_csv = out.with_name(out.stem + "_clock_gates.csv")
    with open(gates_csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["gate", "unit", "cell", "ena_transitions_per_s", "ena_duty", "se", "internal_uw",
                         "switching_uw", "leakage_uw", "total_uw", "registers", "macro_clock_pins",
                         "gates", "tree_cells", "clocked_cells_uw"])
        writer.writerows(gate_rows)
    print("\nwritten: %s, %s" % (out, gates_csv))
    return 0


def tabulate(arguments, instances, masters, nets, pin_net, activity, figures, added, macros):
    text = ["Power of %s at sign-off" % arguments.signoff,
            "  power table  %s" % os.path.join(arguments.signoff, "power", "instances.tsv"),
            "  layout       %s" % arguments.def_path,
            "  macro power  %s" % ", ".join("%s %.2f mW" % item for item in sorted(added.items()))]

    # Groups
    by_group = defaultdict(list)
    for record in instances.values():
        by_group[record["group"]].append(record)
    added_w = sum(1e-3 * added[instances[name]["master"]] for name in macros)
    added_power = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": added_w}
    _, everything = summed(instances.values())
    whole = 1e3 * (everything["total"] + added_w)
    rows = []
    for key, label in GROUPS:
        if key == "macro_added":
            rows.append(power_row(label, len(macros), added_power, whole))
            continue
        count, power = summed(by_group[key])
        rows.append(power_row(label, count, power, whole))
    total = dict(everything)
    total["total"] += added_w
    rows.append(power_row("total", len(instances), total, whole))
    difference = round(whole - figures["power_mw"], 3) + 0.0
    matched = abs(difference) <= TOLERANCE_MW
    text += title("1. Power by group (mW)")
    text += ["Macros' added figures stand in the total column only. Clock tree cells hold the switching "
             "power of the clock wires they drive."]
    text.append("")
    text += layout(["group", "cells", "internal", "switching", "leakage", "total", "share"], rows,
                   rules=(len(rows) - 1,))
    text += ["",
             "  table total            %9.3f mW" % whole,
             "  sign-off power_mw      %9.3f mW" % figures["power_mw"],
             "  difference             %9.3f mW  (%s, tolerance %.3f mW)" % (
                 difference, "matches" if matched else "DOES NOT MATCH", TOLERANCE_MW),
             "  sign-off clock_power_mw %8.3f mW, macro_power_mw %.3f mW" % (
                 figures["clock_power_mw"], figures["macro_power_mw"])]

    # Kinds
    standard = [record for record in instances.values() if record["group"] != "macro"]
    _, cells = summed(standard)
    cells_mw = milliwatts(cells)
    design_mw = milliwatts(everything)
    rows = []
    for kind in KINDS:
        rows.append([kind, "%.3f" % design_mw[kind], "%.1f%%" % share(design_mw[kind], whole),
                     "%.3f" % figures[kind + "_power_mw"],
                     "%.3f" % cells_mw[kind], "%.1f%%" % share(cells_mw[kind], cells_mw["total"])])
    rows.append(["macros, added figure", "%.3f" % (1e3 * added_w), "%.1f%%" % share(1e3 * added_w, whole),
                 "-", "-", "-"])
    rows.append(["total", "%.3f" % whole, "100.0%", "%.3f" % figures["power_mw"],
                 "%.3f" % cells_mw["total"], "100.0%"])
    text += title("2. Power by kind (mW)")
    text += ["Standard cells are every instance but the macros."]
    text.append("")
    text += layout(["kind", "design", "share", "report.json", "standard cells", "share"], rows,
                   rules=(len(rows) - 1,))

    # Units
    by_unit = defaultdict(list)
    for record in instances.values():
        if record["unit"] is not None:
            by_unit[record["unit"]].append(record)
    flow_units = set(FLOW_UNITS.values())
    design_units = sorted((unit for unit in by_unit if unit not in flow_units),
                          key=lambda unit: -summed(by_unit[unit])[1]["total"])
    rows = []
    for unit in design_units + [unit for unit in FLOW_UNITS.values() if unit in by_unit]:
        count, power = summed(by_unit[unit])
        rows.append(power_row(unit, count, power, whole))
    count, power = summed(instances[name] for name in macros)
    rows.append(power_row("macros, Liberty power", count, power, whole))
    rows.append(power_row("macros, added figure", count, added_power, whole))
    rows.append(power_row("total", len(instances), total, whole))
    text += title("3. Power by unit (mW)")
    text += ["Units are the first level of the instance name with generate indices folded. Cells that the "
             "layout flow adds at the top level stand in rows of their own, and the synthesized top-level "
             "cells (_N_) in \"%s\"." % SYNTHESIZED_UNIT]
    text.append("")
    text += layout(["unit", "cells", "internal", "switching", "leakage", "total", "share"], rows,
                   rules=(len(design_units), len(rows) - 3, len(rows) - 1))

    # Threshold flavours
    flavoured = [record for record in instances.values() if record["flavour"]]
    _, flavoured_power = summed(flavoured)
    rows = []
    for label, _ in FLAVOURS:
        count, power = summed(record for record in flavoured if record["flavour"] == label)
        rows.append([label, count, "%.1f%%" % share(count, len(flavoured)),
                     "%.3f" % (1e3 * power["leakage"]), "%.1f%%" % share(power["leakage"], flavoured_power["leakage"]),
                     "%.3f" % (1e3 * power["total"]), "%.1f%%" % share(power["total"], flavoured_power["total"])])
    rows.append(["all", len(flavoured), "100.0%", "%.3f" % (1e3 * flavoured_power["leakage"]), "100.0%",
                 "%.3f" % (1e3 * flavoured_power["total"]), "100.0%"])
    physical = sum(1 for record in instances.values()
                   if record["group"] == "physical" and PHYSICAL.match(record["master"]))
    text += title("4. Threshold flavours of the standard cells")
    text += ["Fillers, taps and decaps (%d cells) are left out. Ties and spare cells are counted." % physical]
    text.append("")
    text += layout(["flavour", "cells", "share", "leakage mW", "share", "total mW", "share"], rows,
                   rules=(len(rows) - 1,))

    # Hold buffers
    holds = by_group["hold"]
    by_master = defaultdict(list)
    for record in holds:
        by_master[record["master"]].append(record)
    rows = []
    for master in sorted(by_master, key=lambda master: -len(by_master[master])):
        count, power = summed(by_master[master])
        values = milliwatts(power)
        rows.append([master, count, "%.1f" % (count * masters[master]["area"])] +
                    ["%.3f" % values[kind] for kind in KINDS + ("total",)])
    count, power = summed(holds)
    values = milliwatts(power)
    area = sum(masters[record["master"]]["area"] for record in holds)
    rows.append(["all", count, "%.1f" % area] + ["%.3f" % values[kind] for kind in KINDS + ("total",)])
    text += title("5. Hold buffers")
    text += ["%d hold buffers take %.1f um2 and %.3f mW (%.1f%% of the total)." % (
        count, area, values["total"], share(values["total"], whole))]
    text.append("")
    text += layout(["cell", "count", "area um2", "internal mW", "switching mW", "leakage mW", "total mW"], rows,
                   rules=(len(rows) - 1,))

    # Clock gates
    gates = []
    for name, record in instances.items():
        if record["group"] != "clock_gate":
            continue
        density, duty, scan = enable_and_scan(name, instances, nets, pin_net, activity)
        found = trace_gate(name, instances, masters, nets, pin_net)
        gates.append((name, record, density, duty, scan, found))
    gates.sort(key=lambda gate: (-gate[1]["total"], gate[0]))
    rows = []
    gate_rows = []
    for name, record, density, duty, scan, found in gates:
        microwatts = {kind: 1e6 * record[kind] for kind in KINDS + ("total",)}
        clocked = "%.2f" % (1e6 * found["clocked_w"])
        rows.append([name, "%.3f" % duty, scan, "%.2f" % microwatts["total"], found["registers"],
                     found["macro_pins"], found["buffers"], clocked])
        gate_rows.append([name, record["unit"], record["master"], "%.6g" % density, "%.6f" % duty, scan] +
                         ["%.4f" % microwatts[kind] for kind in KINDS + ("total",)] +
                         [found["registers"], found["macro_pins"], found["gates"], found["buffers"], clocked])
    registers = [record for record in instances.values()
                 if REGISTER.match(record["master"]) and record["group"] != "spare"]
    gated = sum(found["registers"] for *_, found in gates)
    _, gate_power = summed(record for _, record, *_ in gates)
    text += title("6. Clock gates")
    text += ["%d clock gates draw %.3f mW and clock %d of the %d registers outside the spare islands, and %d "
             "macro clock pins." % (len(gates), 1e3 * gate_power["total"], gated, len(registers),
                                    sum(found["macro_pins"] for *_, found in gates)),
             "The %d gates of the highest own power follow (uW). Duty is the share of time that ENA is high. "
             "Clocked power is that of the registers and tree cells below the gate, macros apart."
             % min(TOP_GATES, len(gates))]
    text.append("")
    text += layout(["gate", "duty", "SE", "own uW", "registers", "macro pins", "tree cells", "clocked uW"],
                   rows[:TOP_GATES])

    by_unit = defaultdict(list)
    for gate in gates:
        by_unit[gate[1]["unit"]].append(gate)
    rows = []
    for unit in sorted(by_unit):
        members = by_unit[unit]
        weight = sum(found["registers"] for *_, found in members)
        mean = sum(duty * found["registers"] for _, _, _, duty, _, found in members) / weight if weight else None
        rows.append([unit, len(members), weight, sum(found["macro_pins"] for *_, found in members),
                     "-" if mean is None else "%.3f" % mean,
                     "%.3f" % max(duty for _, _, _, duty, _, _ in members),
                     "%.2f" % (1e6 * sum(record["total"] for _, record, *_ in members)),
                     "%.2f" % (1e6 * sum(found["clocked_w"] for *_, found in members))])
    text += ["", "Clock gates by unit. The mean duty is weighted by the registers each gate clocks.", ""]
    text += layout(["unit", "gates", "registers", "macro pins", "mean duty", "top duty", "own uW", "clocked uW"],
                   rows)
    text += ["", "The table of every gate is written to %s." % Path(arguments.out).with_name(
        Path(arguments.out).stem + "_clock_gates.csv").name]

    # Macros
    rows = []
    for name in sorted(macros):
        record = instances[name]
        lef = masters[record["master"]]
        clocks = []
        for pin in MACRO_CLOCK_PINS:
            if pin in lef["pins"]:
                key = name + "." + pin
                if key not in activity:
                    raise BreakdownError("macro %s has no activity entry for its %s pin" % (name, pin))
                clocks.append("%s %.3f" % (pin, activity[key][0] / 2e9))
        values = milliwatts(record)
        rows.append([name, record["master"], ", ".join(clocks)] +
                     ["%.3f" % values[kind] for kind in KINDS + ("total",)] +
                     ["%.3f" % added[record["master"]]])
    text += title("7. Macros")
    text += ["Clock pins are given in rising edges per ns (GHz). Liberty power is in mW, beside the added figure."]
    text.append("")
    text += layout(["macro", "cell", "clock edges per ns", "internal", "switching", "leakage", "total", "added"],
                   rows)
    return text, gate_rows, matched


if __name__ == "__main__":
    sys.exit(main())
