#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : floorplan and scan targets of the placed design
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

from change_list import ChangeListError, require_spares, used_spares


class CheckError(Exception):
    pass


# ============================================================================
# Settings
# ============================================================================

SETTING_NAMES = [
    "tech_lef", "cell_lefs", "macro_lefs", "target_utilization", "aspect_ratio",
    "south_pin_layers", "west_pin_layers", "macro_grid_x", "macro_grid_y",
    "macro_halo", "bank_master", "history_master", "bank_channel_min",
    "grid_pin_layer", "power_net", "ground_net", "signal_layers", "clock_layers",
    "scan_chain_count", "sync_first_stage", "lockup_master",
]

# The settings are Tcl, so a Tcl interpreter reads them.
def read_settings(path):
    environment = dict(os.environ)
    for name in ("LAYOUT_DIR", "SYNTH_NETLIST", "SDC_FUNC", "SDC_SHIFT", "LAYOUT_THREADS"):
        environment.setdefault(name, "unused")
    if "FLOW_HOME" not in environment:
        raise CheckError("FLOW_HOME is not set")
    script = "source {%s}\n" % path
    for name in SETTING_NAMES:
        script += 'puts "%s\\t[set %s]"\n' % (name, name)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            env=environment)
    if result.returncode != 0:
        raise CheckError("tclsh cannot read %s: %s" % (path, result.stderr.strip()))
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    missing = [name for name in SETTING_NAMES if name not in settings]
    if missing:
        raise CheckError("settings lack %s" % ", ".join(missing))
    return settings


def read_pin_order(path):
    ports = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", line)
            if match:
                base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
                step = 1 if last >= first else -1
                ports += ["%s[%d]" % (base, bit) for bit in range(first, last + step, step)]
            elif re.fullmatch(r"\w+(\[\d+\])?", line):
                ports.append(line)
            else:
                raise CheckError("%s:%d: cannot read '%s'" % (path, number, line))
    return ports


# ============================================================================
# LEF
# ============================================================================

def read_lefs(paths):
    layers = []
    directions = {}
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^SITE (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sites[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            if re.search(r"TYPE ROUTING", body):
                layers.append(match.group(1))
                direction = re.search(r"DIRECTION (\w+)", body)
                directions[match.group(1)] = direction.group(1) if direction else ""
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if not size or not kind:
                raise CheckError("%s: macro %s has no SIZE or CLASS" % (path, match.group(1)))
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL")
            masters[match.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1), "pins": pins,
            }
    if not layers or not masters or not sites:
        raise CheckError("no routing layers, sites or cells in the LEF files")
    return layers, directions, masters, sites


# ============================================================================
# DEF
# ============================================================================

def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) \d+ ;\s*\n(.*?)^END \1",
                             text, re.M | re.S):
        sections[match.group(1)] = match.group(2)
    return sections


def def_statements(section):
    return [statement.strip() for statement in re.split(r";\s*\n", section) if statement.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError("%s: no UNITS or no rectangular DIEAREA" % path)
    scale = float(units.group(1))
    design = {"scale": scale, "die": [int(value) / scale for value in die.groups()]}

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;",
                             text, re.M):
        design["rows"].append([match.group(1)] + [int(match.group(index)) for index in range(2, 8)])
    if not design["rows"]:
        raise CheckError("%s: no rows" % path)

    sections = def_sections(text)
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if name not in sections:
            raise CheckError("%s: no %s section" % (path, name))

    design["components"] = {}
    for statement in def_statements(sections["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)",
                         statement, re.S)
        if not match:
            raise CheckError("%s: unplaced or unread component '%s'" % (path, statement[:80]))
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", statement)
        design["components"][match.group(1)] = {
            "master": match.group(2), "x": int(match.group(4)) / scale,
            "y": int(match.group(5)) / scale, "orient": match.group(6),
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        }

    design["pins"] = {}
    for statement in def_statements(sections["PINS"]):
        name = re.match(r"- (\S+)", statement).group(1)
        use = re.search(r"\+ USE (\w+)", statement)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not shapes or not place:
            raise CheckError("%s: pin %s is not placed" % (path, name))
        if place.group(4) != "N":
            raise CheckError("%s: pin %s has orientation %s, which this check does not read"
                             % (path, name, place.group(4)))
        x, y = int(place.group(2)), int(place.group(3))
        rectangles = [(layer, (x + int(x1)) / scale, (y + int(y1)) / scale,
                       (x + int(x2)) / scale, (y + int(y2)) / scale)
                      for layer, x1, y1, x2, y2 in shapes]
        design["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "shapes": rectangles}

    design["nets"] = {}
    design["net_layers"] = {}
    for statement in def_statements(sections["NETS"]):
        name = re.match(r"- (\S+)", statement).group(1)
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        design["nets"][name] = connections
        design["net_layers"][name] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))

    design["special_layers"] = {}
    for statement in def_statements(sections["SPECIALNETS"]):
        name = re.match(r"- (\S+)", statement).group(1)
        design["special_layers"][name] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    return design


# ============================================================================
# Netlist
# ============================================================================

def netlist_areas(path, masters):
    cell_area = 0.0
    macro_area = 0.0
    modules = 0
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*module\s", line):
                modules += 1
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            master = masters.get(match.group(1))
            if master is None:
                raise CheckError("%s: cell %s is in no LEF" % (path, match.group(1)))
            area = master["width"] * master["height"]
            if master["class"].startswith("BLOCK"):
                macro_area += area
            else:
                cell_area += area
    if modules != 1:
        raise CheckError("%s: %d modules; a flat netlist is needed" % (path, modules))
    return cell_area, macro_area


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, passed, name, detail):
        print("%-4s %-22s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def component_box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and
            min(first[3], second[3]) - max(first[1], second[1]) > 1e-6)


def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-6


def layer_range(text, layers):
    low, _, high = text.partition("-")
    if low not in layers or high not in layers:
        raise CheckError("layer range '%s' names an unknown layer" % text)
    return layers.index(low), layers.index(high)


def check_outline(design, settings, netlist, masters, sites, report):
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom
    aspect = float(settings["aspect_ratio"])
    report.item(abs(width / height - aspect) <= 0.005 * aspect and width > height, "outline",
                "die %.3f x %.3f um, %.4f:1 with the long side south (target %.1f:1)"
                % (width, height, width / height, aspect))

    scale = design["scale"]
    for row in design["rows"]:
        if row[0] not in sites:
            raise CheckError("row site %s is in no LEF" % row[0])
    core = [min(row[1] for row in design["rows"]) / scale,
            min(row[2] for row in design["rows"]) / scale,
            max(row[1] + row[3] * row[5] for row in design["rows"]) / scale,
            max(row[2] / scale + sites[row[0]][1] for row in design["rows"])]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area, macro_area = netlist_areas(netlist, masters)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = 100.0 * float(settings["target_utilization"])
    report.item(abs(utilization - target) <= 1.0, "utilization",
                "%.2f%% of a %.1f um2 core at the floorplan (target %.0f +- 1%%), "
                "cells %.1f um2 and macros %.1f um2 of the netlist"
                % (utilization, core_area, target, cell_area, macro_area))
    return core


def check_macros(design, settings, masters, core, report):
    components = design["components"]
    bank_master, history_master = settings["bank_master"], settings["history_master"]
    banks = sorted((name for name, item in components.items() if item["master"] == bank_master),
                   key=lambda name: components[name]["x"])
    histories = [name for name, item in components.items() if item["master"] == history_master]
    macros = [name for name, item in components.items()
              if masters[item["master"]]["class"].startswith("BLOCK")]
    report.item(len(banks) == 8 and len(histories) == 2 and len(macros) == 10, "macro count",
                "%d banks, %d history macros, %d macros in all" % (len(banks), len(histories), len(macros)))

    grid_x, grid_y = float(settings["macro_grid_x"]), float(settings["macro_grid_y"])
    halo = float(settings["macro_halo"])
    boxes = {name: component_box(components[name], masters) for name in macros}
    faults = []
    for name in macros:
        box = boxes[name]
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 \
                or box[3] > core[3] + 1e-6:
            faults.append("%s outside the core" % name)
        if not on_grid(box[0], grid_x) or not on_grid(box[1], grid_y):
            faults.append("%s off the %.3f x %.2f um grid" % (name, grid_x, grid_y))
        for other in macros:
            if other < name and overlap(box, boxes[other]):
                faults.append("%s overlaps %s" % (name, other))
    report.item(not faults, "macro placement",
                "; ".join(faults) if faults else "inside the core, on the macro grid, no overlaps")

    # Pairs: a mirrored bank (FN) west of an unmirrored one (N), pins facing.
    faults = []
    channel_min = float(settings["bank_channel_min"])
    for pair in range(len(banks) // 2):
        west, east = banks[2 * pair], banks[2 * pair + 1]
        if components[west]["orient"] != "FN" or components[east]["orient"] != "N":
            faults.append("pair %d is %s %s, not FN N" % (pair, components[west]["orient"],
                                                          components[east]["orient"]))
        channel = boxes[east][0] - boxes[west][2]
        if channel < channel_min:
            faults.append("pair %d channel %.3f um" % (pair, channel))
    if len({round(boxes[name][1], 3) for name in banks}) != 1:
        faults.append("banks are not in one row")
    elif core[3] - boxes[banks[0]][3] > halo + grid_y:
        faults.append("bank row is %.2f um below the core's north edge" % (core[3] - boxes[banks[0]][3]))
    for name in histories:
        if components[name]["orient"] != "FN":
            faults.append("%s is %s, not FN" % (name, components[name]["orient"]))
        if boxes[name][2] > core[0] + (core[2] - core[0]) / 3.0:
            faults.append("%s is not in the west third" % name)
    report.item(not faults, "macro orientation",
                "; ".join(faults) if faults else
                "%d facing pairs (FN west, N east) in the north band, history macros FN in the west"
                % (len(banks) // 2))

    # Keep-outs: every macro has its halo, and no cell stands in one.
    faults = []
    keepouts = {}
    for name in macros:
        given = components[name]["halo"]
        if given is None or min(given) < halo - 1e-6:
            faults.append("%s has halo %s" % (name, given))
        box = boxes[name]
        keepouts[name] = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
    intruders = 0
    for name, component in components.items():
        if name in keepouts:
            continue
        box = component_box(component, masters)
        for macro, keepout in keepouts.items():
            if overlap(box, keepout):
                intruders += 1
                if intruders <= 3:
                    faults.append("%s lies in the keep-out of %s" % (name, macro))
    if intruders > 3:
        faults.append("%d cells in keep-outs in all" % intruders)
    report.item(not faults, "keep-outs",
                "; ".join(faults) if faults else "%.2f um halos on all sides, free of cells" % halo)


def check_pins(design, settings, layers, directions, south_order, west_order, report):
    left, bottom, right, top = design["die"]
    edges = defaultdict(list)
    faults = []
    supply = {settings["power_net"], settings["ground_net"]}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or name in supply:
            wrong = {shape[0] for shape in pin["shapes"]} - {settings["grid_pin_layer"]}
            if wrong:
                faults.append("supply pin %s on %s" % (name, " ".join(sorted(wrong))))
            continue
        _, x1, y1, x2, y2 = pin["shapes"][0]
        layer = pin["shapes"][0][0]
        touching = [edge for edge, hit in (("south", abs(y1 - bottom) < 1e-6),
                                           ("west", abs(x1 - left) < 1e-6),
                                           ("north", abs(y2 - top) < 1e-6),
                                           ("east", abs(x2 - right) < 1e-6)) if hit]
        if len(touching) != 1:
            faults.append("%s touches %s" % (name, touching or "no edge"))
            continue
        edges[touching[0]].append((name, layer, (x1 + x2) / 2.0, (y1 + y2) / 2.0))

    south = [entry[0] for entry in sorted(edges["south"], key=lambda entry: entry[2])]
    west = [entry[0] for entry in sorted(edges["west"], key=lambda entry: entry[3])]
    for edge in ("north", "east"):
        if edges[edge]:
            faults.append("%d pins on the %s edge, such as %s" % (len(edges[edge]), edge, edges[edge][0][0]))
    if south != south_order:
        first = next((index for index, pair in enumerate(zip(south, south_order)) if pair[0] != pair[1]),
                     min(len(south), len(south_order)))
        faults.append("south order differs from the order file at position %d (%s, expected %s)"
                      % (first, south[first] if first < len(south) else "none",
                         south_order[first] if first < len(south_order) else "none"))
    if west != west_order:
        first = next((index for index, pair in enumerate(zip(west, west_order)) if pair[0] != pair[1]),
                     min(len(west), len(west_order)))
        faults.append("west order differs from the order file at position %d (%s, expected %s)"
                      % (first, west[first] if first < len(west) else "none",
                         west_order[first] if first < len(west_order) else "none"))
    for edge, allowed in (("south", settings["south_pin_layers"].split()),
                          ("west", settings["west_pin_layers"].split())):
        wrong = [entry for entry in edges[edge] if entry[1] not in allowed]
        if wrong:
            faults.append("%d %s pins off %s, such as %s on %s"
                          % (len(wrong), edge, " ".join(allowed), wrong[0][0], wrong[0][1]))
        expected = "VERTICAL" if edge == "south" else "HORIZONTAL"
        crossing = [layer for layer in allowed if directions.get(layer) != expected]
        if crossing:
            faults.append("%s pin layers %s are not %s" % (edge, " ".join(crossing), expected.lower()))
    report.item(not faults, "pin sides",
                "; ".join(faults) if faults else
                "%d south pins and %d west pins in the order files, none north or east"
                % (len(south), len(west)))


def check_layers(design, settings, layers, report):
    faults = []
    top_signal = layers.index("M7")
    low, high = layer_range(settings["signal_layers"], layers)
    if low < layers.index("M1") or high != top_signal:
        faults.append("signal layers %s" % settings["signal_layers"])
    low, high = layer_range(settings["clock_layers"], layers)
    if high > top_signal:
        faults.append("clock layers %s" % settings["clock_layers"])
    raised = sorted(name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")
                    and any(layers.index(shape[0]) > top_signal for shape in pin["shapes"]))
    if raised:
        faults.append("%d signal pins above M7, such as %s" % (len(raised), raised[0]))
    wired = [name for name, used in design["net_layers"].items()
             if any(layers.index(layer) > top_signal for layer in used if layer in layers)]
    if wired:
        faults.append("%d signal nets above M7, such as %s" % (len(wired), wired[0]))
    supply = {settings["power_net"], settings["ground_net"]}
    for name, used in design["special_layers"].items():
        if name not in supply and any(layers.index(layer) > top_signal for layer in used if layer in layers):
            faults.append("special net %s above M7" % name)
    report.item(not faults, "routing layers",
                "; ".join(faults) if faults else
                "signals on %s, clocks on %s, M8 and M9 carry only %s"
                % (settings["signal_layers"], settings["clock_layers"], " and ".join(sorted(supply))))


def read_unscanned(path):
    entries = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = line.split(None, 1)
        if len(parts) < 2 or len(parts[1].split()) < 3:
            raise CheckError("%s:%d: an entry needs a register and a written reason" % (path, number))
        if parts[0] in entries:
            raise CheckError("%s:%d: %s is listed twice" % (path, number, parts[0]))
        entries[parts[0]] = parts[1]
    return entries


def check_chains(design, settings, masters, chain_path, report, used, unscanned):
    components = design["components"]
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def pin_direction(instance, pin):
        return masters[components[instance]["master"]]["pins"].get(pin, ("INPUT", "SIGNAL"))[0]

    def driver(net):
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                if design["pins"].get(pin) is not None and pin_is_input.get(pin, False):
                    return ("PIN", pin)
            elif pin_direction(instance, pin) == "OUTPUT":
                return (instance, pin)
        return None

    pin_is_input = {}
    with open(design["path"]) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*- (\S+) \+ NET \S+ \+ DIRECTION (\w+)", text, re.M):
        pin_is_input[match.group(1)] = match.group(2) == "INPUT"

    # Clock port and the first clock gate above a clock pin
    def clock_source(instance):
        net = pin_net.get((instance, "CLK"))
        gate = None
        for _ in range(64):
            if net is None:
                raise CheckError("%s has an open clock pin" % instance)
            source = driver(net)
            if source is None:
                raise CheckError("clock net %s has no driver" % net)
            if source[0] == "PIN":
                return source[1], gate
            pins = masters[components[source[0]]["master"]]["pins"]
            if "GCLK" in pins and "CLK" in pins:
                gate = gate or source[0]
                net = pin_net.get((source[0], "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", components[source[0]]["master"]):
                net = pin_net.get((source[0], "A"))
            else:
                raise CheckError("cannot trace the clock of %s through %s"
                                 % (instance, components[source[0]]["master"]))
        raise CheckError("clock of %s is deeper than 64 cells" % instance)

    # Loads reached from a net through buffers and inverters.
    def reached(net):
        found = set()
        pending, seen = [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN":
                    found.add(("PIN", pin))
                    continue
                found.add((instance, pin))
                master = components[instance]["master"]
                if re.match(r"(BUF|INV|HB)", master) and pin_direction(instance, pin) == "INPUT":
                    output = pin_net.get((instance, "Y"))
                    if output:
                        pending.append(output)
        return found

    chains = defaultdict(list)
    with open(chain_path) as handle:
        header = handle.readline().split()
        if header != ["chain", "index", "kind", "clock", "instance"]:
            raise CheckError("%s: unexpected header %s" % (chain_path, header))
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != 5 or fields[2] not in ("flop", "lockup"):
                raise CheckError("%s:%d: cannot read '%s'" % (chain_path, number, line.strip()))
            chains[int(fields[0])].append((int(fields[1]), fields[2], fields[3], fields[4]))

    count = int(settings["scan_chain_count"])
    faults = []
    if sorted(chains) != list(range(count)):
        faults.append("chains %s, expected 0 to %d" % (sorted(chains), count - 1))
    lengths = [sum(1 for element in chains[index] if element[1] == "flop") for index in sorted(chains)]
    if not lengths or max(lengths) > 1.05 * min(lengths):
        faults.append("lengths %s" % sorted(set(lengths)))

    # Every scan flop but the unused spares sits in exactly one chain, or is
    # listed as left out on purpose
    scan_flops = {name for name, item in components.items() if item["master"].startswith("SDFH")}
    spare_flops = {name for name in scan_flops if name.startswith(SPARE_PREFIX) and name not in used}
    flops = scan_flops - spare_flops
    plain = [name for name, item in components.items()
             if re.match(r"(DFF|DHL|SDFL)", item["master"]) or
             (item["master"].startswith("DLL") and item["master"] != settings["lockup_master"])]
    if plain:
        faults.append("%d flops or latches without scan, such as %s" % (len(plain), plain[0]))
    listed = [element[3] for index in chains for element in chains[index] if element[1] == "flop"]
    repeated = sorted(name for name, number in Counter(listed).items() if number > 1)
    for label, names in (("flops in more than one chain position", repeated),
                         ("scan flops in no chain", sorted(flops - set(listed) - set(unscanned or ()))),
                         ("spare flops in a chain", sorted(spare_flops & set(listed))),
                         ("chain entries that name no scan flop", sorted(set(listed) - scan_flops))):
        if names:
            faults.append("%d %s, such as %s" % (len(names), label, names[0]))

    crossings = 0
    for index in sorted(chains):
        elements = [element for element in sorted(chains[index])]
        if [element[0] for element in elements] != list(range(len(elements))):
            faults.append("chain %d positions are not consecutive" % index)
            continue
        missing = [element[3] for element in elements if element[3] not in components]
        if missing:
            faults.append("chain %d names %s, which the layout lacks" % (index, missing[0]))
            continue
        net = pin_net.get(("PIN", "%s[%d]" % ("scan_in", index)))
        previous_clock = None
        latched = False
        for position, kind, _, instance in elements:
            data_pin = "SI" if kind == "flop" else "D"
            if net is None or (instance, data_pin) not in reached(net):
                faults.append("chain %d breaks before %s" % (index, instance))
                break
            if kind == "flop":
                clock, _ = clock_source(instance)
                changed = previous_clock is not None and clock != previous_clock
                if changed and not latched:
                    faults.append("chain %d passes from %s to %s at %s without a lockup latch"
                                  % (index, previous_clock, clock, instance))
                if latched and not changed:
                    faults.append("chain %d has a lockup latch before %s where no clock changes"
                                  % (index, instance))
                previous_clock = clock
                latched = False
                net = pin_net.get((instance, "QN"))
            else:
                if components[instance]["master"] != settings["lockup_master"]:
                    faults.append("chain %d lockup %s is a %s" % (index, instance,
                                                                 components[instance]["master"]))
                latched = True
                crossings += 1
                net = pin_net.get((instance, "Q"))
        else:
            if net is None or ("PIN", "scan_out[%d]" % index) not in reached(net):
                faults.append("chain %d does not reach scan_out[%d]" % (index, index))
            last = [element for element in elements if element[1] == "flop"][-1][3]
            if fnmatch.fnmatchcase(last, settings["sync_first_stage"]):
                faults.append("chain %d ends on %s, a synchronizer's first stage" % (index, last))
    report.item(not faults, "scan chains",
                "; ".join(faults[:6]) if faults else
                "%d chains of %d to %d flops from scan_in to scan_out, %d lockup latches"
                % (len(chains), min(lengths), max(lengths), crossings))

    if unscanned is not None:
        check_unscanned(design, unscanned, scan_flops, spare_flops, set(listed), pin_net, driver, report)

    domains = {element[2] for index in chains for element in chains[index] if element[1] == "flop"}
    check_spares(design, masters, pin_net, driver, clock_source, domains, used, report)


# Registers left out of the chains must hold their scan enable at 0, so
# that they load their data in every mode
def check_unscanned(design, unscanned, scan_flops, spare_flops, chained, pin_net, driver, report):
    components = design["components"]
    faults = []
    for name in sorted(unscanned):
        if name not in components:
            faults.append("%s is listed but the layout lacks it" % name)
            continue
        if name not in scan_flops:
            faults.append("%s is a %s, not a scan flop" % (name, components[name]["master"]))
            continue
        if name in spare_flops:
            faults.append("%s is an unused spare flop, which needs no entry" % name)
            continue
        if name in chained:
            faults.append("%s is listed but sits in a chain" % name)
            continue
        net = pin_net.get((name, "SE"))
        source = driver(net) if net else None
        if source is None or source[0] == "PIN" or \
                not components[source[0]]["master"].startswith("TIELO"):
            faults.append("%s SE is on %s, which no TIELO cell drives" % (name, net or "no net"))
    if faults:
        detail = "; ".join(faults[:6] + (["%d faults in all" % len(faults)] if len(faults) > 6 else []))
    elif not unscanned:
        detail = "no registers listed"
    else:
        detail = "; ".join("%s outside the chains with SE tied low (%s)" % (name, unscanned[name])
                           for name in sorted(unscanned))
    report.item(not faults, "unscanned flops", detail)


# ============================================================================
# Spare cells
# ============================================================================

SPARE_PREFIX = "spare_"
TIE_MASTER = re.compile(r"TIE(LO|HI)")


def check_spares(design, masters, pin_net, driver, clock_source, domains, used, report):
    components = design["components"]
    spares = sorted(name for name in components if name.startswith(SPARE_PREFIX) and name not in used)
    faults = []

    # Each input is tied by a tie cell of the spare's own island, named with
    # the same prefix, and scan enable by its TIELO alone
    def tied(instance, pin, kinds=("tielo", "tiehi")):
        net = pin_net.get((instance, pin))
        if net is None:
            return "%s %s is open or on a supply" % (instance, pin)
        source = driver(net)
        if source is None or source[0] == "PIN" or \
                not TIE_MASTER.match(components[source[0]]["master"]):
            return "%s %s is on %s, which no tie cell drives" % (instance, pin, net)
        island = instance.rsplit("_", 2)[0]
        own = re.fullmatch(re.escape(island) + r"_(tielo|tiehi)_\d+", source[0])
        level = TIE_MASTER.match(components[source[0]]["master"]).group(1).lower()
        if not own or own.group(1) != "tie" + level or own.group(1) not in kinds:
            wanted = " or ".join(kind.upper() for kind in kinds)
            return "%s %s is tied by %s, not by its island's own %s" % (instance, pin, source[0], wanted)
        return None

    # Flops: data and scan input tied, scan enable held at 0, clock from an
    # ungated leaf of a scan clock
    flops = [name for name in spares if components[name]["master"].startswith("SDFH")]
    clocked = Counter()
    for name in flops:
        faults += [fault for fault in (tied(name, "D"), tied(name, "SI"), tied(name, "SE", ("tielo",)))
                   if fault]
        try:
            port, gate = clock_source(name)
        except CheckError as error:
            faults.append(str(error))
            continue
        if port not in domains:
            faults.append("%s is clocked from %s, which clocks no chain" % (name, port))
        elif gate is not None:
            faults.append("%s is clocked behind the clock gate %s" % (name, gate))
        else:
            clocked[port] += 1

    # Gates: every signal input tied
    gates = [name for name in spares if name not in flops
             and not TIE_MASTER.match(components[name]["master"])]
    for name in gates:
        pins = masters[components[name]["master"]]["pins"]
        faults += [fault for fault in (tied(name, pin) for pin, (direction, use) in sorted(pins.items())
                                       if direction == "INPUT" and use == "SIGNAL") if fault]

    islands = {name.rsplit("_", 2)[0] for name in spares}
    leaves = " and ".join("%s (%d)" % item for item in sorted(clocked.items()))
    if faults:
        detail = "; ".join(faults[:6] + (["%d faults in all" % len(faults)] if len(faults) > 6 else []))
    elif not spares:
        detail = "no spare cells"
    else:
        detail = ("%d cells in %d islands, %d flops outside the chains with tied data on ungated "
                  "%s leaves, %d gates with tied inputs, %d tie cells"
                  % (len(spares), len(islands), len(flops), leaves or "no", len(gates),
                     len(spares) - len(flops) - len(gates)))
    if used and not faults:
        detail += ", %d used as logic by the change list" % len(used)
    report.item(not faults, "spare cells", detail)


def main():
    parser = argparse.ArgumentParser(description="Checks the placed design against the "
                                     "floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist (floorplan area)")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--south", required=True)
    parser.add_argument("--west", required=True)
    parser.add_argument("--changes", help="metal-only change list whose connected spares count as logic")
    parser.add_argument("--unscanned", help="registers left out of the chains, each with its reason")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
        layers, directions, masters, sites = read_lefs(lefs)
        design = read_def(arguments.def_path)
        design["path"] = arguments.def_path
        unknown = {item["master"] for item in design["components"].values()} - set(masters)
        if unknown:
            raise CheckError("cells in no LEF: %s" % " ".join(sorted(unknown)[:5]))
        south_order = read_pin_order(arguments.south)
        west_order = read_pin_order(arguments.west)
        used = set()
        if arguments.changes:
            used = used_spares(arguments.changes)
            require_spares(used, [name for name in design["components"] if name.startswith(SPARE_PREFIX)])
        unscanned = read_unscanned(arguments.unscanned) if arguments.unscanned else None

        core = check_outline(design, settings, arguments.netlist, masters, sites, report)
        check_macros(design, settings, masters, core, report)
        check_pins(design, settings, layers, directions, south_order, west_order, report)
        check_layers(design, settings, layers, report)
        check_chains(design, settings, masters, arguments.chains, report, used, unscanned)
    except (CheckError, ChangeListError, OSError, ValueError, KeyError, IndexError) as error:
        report.item(False, "check", "could not run: %s" % error)

    print("floorplan and scan check: %s (%d failed)"
          % ("pass" if report.failures == 0 else "FAIL", report.failures))
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
