#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trunk_spacing.py : changed wiring within the clock trunks' spacing
# ----------------------------------------------------------------------------

import argparse
import math
import sys
from collections import defaultdict

from eco_def import (DefError, Design, attribute, hold_statement, read_net_list, routing_widths,
                     split_net, wiring_statements)

BUCKET = 2000


# ============================================================================
# Rules and vias
# ============================================================================

def trunk_rules(design):
    """Width and spacing of every non-default rule, per layer, in DEF units."""
    rules = {}
    if "NONDEFAULTRULES" not in design.sections:
        return rules
    first, last = design.sections["NONDEFAULTRULES"]
    rule = None
    for number in range(first + 1, last):
        words = design.lines[number].split()
        if words[:1] == ["-"]:
            rule = words[1]
            rules[rule] = {}
        elif words[:2] == ["+", "LAYER"] and rule:
            if "WIDTH" not in words or "SPACING" not in words:
                raise DefError("%s:%d: rule %s gives no width or spacing on %s"
                               % (design.path, number + 1, rule, words[2]))
            rules[rule][words[2]] = (int(words[words.index("WIDTH") + 1]),
                                     int(words[words.index("SPACING") + 1]))
    return rules


def lef_vias(lef_path, dbu):
    """Metal and cut rectangles of each fixed via of the technology LEF."""
    vias = {}
    name = layer = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name, layer = words[1], None
                vias[name] = []
            elif name and words[:2] == ["END", name]:
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                x1, y1, x2, y2 = (round(float(value) * dbu) for value in words[1:5])
                vias[name].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    return vias


def def_vias(design):
    """Rectangles of the DEF's own vias; vias given by a rule are marked None."""
    vias = {}
    for entry in design.entries("VIAS"):
        tokens = " ".join(entry).replace(";", " ").split()
        name = tokens[1]
        if "VIARULE" in tokens:
            vias[name] = None
            continue
        shapes = []
        index = 2
        while index < len(tokens):
            if tokens[index:index + 2] == ["+", "RECT"]:
                layer = tokens[index + 2]
                x1, y1, x2, y2 = (int(tokens[index + offset]) for offset in (4, 5, 8, 9))
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                index += 11
            else:
                index += 1
        vias[name] = shapes
    return vias


# ============================================================================
# Shapes of a net
# ============================================================================

def net_shapes(header, wiring, widths, rules, vias, dbu, skip_taper):
    """Rectangles (layer, box, kind) of a net's regular wiring."""
    net = header[1]
    rule = attribute(header, "NONDEFAULTRULE")
    table = {name: {layer: values[0] for layer, values in layers.items()} for name, layers in rules.items()}
    if rule:
        if rule not in rules:
            raise DefError("net %s: unknown rule %s" % (net, rule))
        table[None] = table[rule]
    shapes = []
    tapers = 0
    for statement in wiring_statements(wiring):
        if skip_taper and len(statement) > 1 and statement[1] in ("TAPER", "TAPERRULE"):
            tapers += 1
            continue
        for path in hold_statement(statement, net, widths, table, dbu):
            words = path.split()
            layer, width = words[0], int(words[1])
            if words[-1] != ")":
                via = words[-1]
                x, y = int(words[3]), int(words[4])
                geometry = vias.get(via)
                if geometry is None:
                    raise DefError("net %s: via %s has no fixed geometry" % (net, via))
                for via_layer, (x1, y1, x2, y2) in geometry:
                    shapes.append((via_layer, (x + x1, y + y1, x + x2, y + y2), "via " + via))
                continue
            x1, y1, x2, y2 = int(words[3]), int(words[4]), int(words[7]), int(words[8])
            half = width // 2
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            shapes.append((layer, box, "wire"))
    return shapes, tapers


def distance(first, second):
    dx = max(0, second[0] - first[2], first[0] - second[2])
    dy = max(0, second[1] - first[3], first[1] - second[3])
    return math.hypot(dx, dy)


def buckets_of(box, margin):
    for column in range((box[0] - margin) // BUCKET, (box[2] + margin) // BUCKET + 1):
        for row in range((box[1] - margin) // BUCKET, (box[3] + margin) // BUCKET + 1):
            yield column, row


# ============================================================================
# Report
# ============================================================================

def measure(arguments):
    design = Design(arguments.def_file)
    changed = set(read_net_list(arguments.nets))
    units = [line for line in design.lines[:40] if line.startswith("UNITS DISTANCE MICRONS")]
    if not units:
        raise DefError("%s: no UNITS line" % design.path)
    dbu = int(units[0].split()[3])
    widths = routing_widths(arguments.lef)
    rules = trunk_rules(design)
    vias = lef_vias(arguments.lef, dbu)
    vias.update(def_vias(design))

    trunks = defaultdict(lambda: defaultdict(list))
    trunk_nets = {}
    taper_count = 0
    changed_shapes = []
    found = set()
    unwired = []
    for entry in design.entries("NETS"):
        header, wiring = split_net(entry, design.path)
        net = header[1]
        rule = attribute(header, "NONDEFAULTRULE")
        if rule:
            shapes, tapers = net_shapes(header, wiring, widths, rules, vias, dbu, True)
            trunk_nets[net] = rule
            taper_count += tapers
            for layer, box, kind in shapes:
                if layer not in rules[rule]:
                    continue
                spacing = rules[rule][layer][1]
                for bucket in buckets_of(box, 0):
                    trunks[layer][bucket].append((box, net, kind, spacing))
        if net in changed:
            found.add(net)
            if not wiring:
                unwired.append(net)
                continue
            shapes, _ = net_shapes(header, wiring, widths, rules, vias, dbu, False)
            changed_shapes += [(net, layer, box, kind) for layer, box, kind in shapes if layer in widths]
    if changed - found:
        missing = sorted(changed - found)
        raise DefError("%d changed nets are not in %s, such as %s" % (len(missing), design.path, missing[0]))
    if not trunk_nets:
        raise DefError("%s: no net carries a non-default rule" % design.path)

    largest = max(spacing for rule in rules.values() for _, spacing in rule.values())
    near = []
    for net, layer, box, kind in changed_shapes:
        if net in trunk_nets:
            continue
        closest = None
        seen = set()
        for bucket in buckets_of(box, largest):
            for trunk_box, trunk_net, trunk_kind, spacing in trunks[layer].get(bucket, []):
                key = (trunk_box, trunk_net)
                if key in seen:
                    continue
                seen.add(key)
                gap = distance(box, trunk_box)
                if gap < spacing and (closest is None or gap < closest[0]):
                    closest = (gap, trunk_net, trunk_kind, trunk_box, spacing)
        if closest:
            near.append((net, layer, kind, box) + closest)

    scale = 1.0 / dbu
    rule_names = sorted(set(trunk_nets.values()))
    listed = "".join(" " + net for net in sorted(unwired)[:10]) + (" ..." if len(unwired) > 10 else "")
    lines = ["Clock trunks: %d nets with rule %s, %d taper paths left out (the rule does not hold there)"
             % (len(trunk_nets), ", ".join(rule_names), taper_count),
             "Changed nets: %d, with %d wires and via pads on routing layers"
             % (len(changed), len(changed_shapes)),
             "Changed nets without wiring: %d%s" % (len(unwired), listed),
             ""]
    for name in rule_names:
        lines.append("Spacing of rule %s (nm): " % name + ", ".join(
            "%s %d" % (layer, spacing * 1000 // dbu) for layer, (_, spacing) in rules[name].items()))
    lines.append("")
    if near:
        lines.append("%-34s %-5s %-12s %-40s %-28s %-12s %9s %9s"
                     % ("Net", "Layer", "Shape", "Box (um)", "Trunk", "Trunk shape", "Gap (nm)", "Rule (nm)"))
        for net, layer, kind, box, gap, trunk_net, trunk_kind, trunk_box, spacing in sorted(near):
            corners = "(%.3f %.3f) (%.3f %.3f)" % tuple(value * scale for value in box)
            lines.append("%-34s %-5s %-12s %-40s %-28s %-12s %9.1f %9.1f"
                         % (net, layer, kind, corners, trunk_net, trunk_kind,
                            gap * 1000 * scale, spacing * 1000 * scale))
        lines.append("")
    by_layer = defaultdict(int)
    for entry in near:
        by_layer[entry[1]] += 1
    lines.append("by layer: %s" % (", ".join("%s %d" % item for item in sorted(by_layer.items())) or "none"))
    wires = sum(1 for entry in near if entry[2] == "wire")
    lines.append("total: %d changed shapes within the trunk spacing, %d of them wires, on %d nets"
                 % (len(near), wires, len({entry[0] for entry in near})))
    return lines, len(near)


def main():
    parser = argparse.ArgumentParser(description="Counts changed wiring closer to a clock trunk than its rule.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF after the change")
    parser.add_argument("--nets", required=True, help="list of changed nets, one a line")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--max-count", type=int, help="fail above this many shapes")
    arguments = parser.parse_args()

    try:
        lines, count = measure(arguments)
    except (DefError, OSError, ValueError, IndexError) as error:
        print("trunk spacing: FAIL, cannot run: %s" % error)
        return 2
    print("\n".join(lines))
    if arguments.max_count is not None and count > arguments.max_count:
        print("trunk spacing: FAIL, %d shapes over the bound of %d" % (count, arguments.max_count))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
