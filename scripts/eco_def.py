#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_def.py : DEF steps of the metal-only ECO
# ----------------------------------------------------------------------------

import argparse
import re
import sys

WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


# ============================================================================
# Reading
# ============================================================================

def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def find_section(lines, name):
    head = re.compile(r"^%s (\d+) ;$" % name)
    start = None
    for number, line in enumerate(lines):
        if start is None and head.match(line):
            start = number
        elif start is not None and line == "END %s" % name:
            return start, number
    if start is None:
        return None
    raise DefError("section %s has no end" % name)


def split_entries(lines, first, last, path, section):
    """Entries between the section's head and end, each a list of lines."""
    entries = []
    current = None
    for number in range(first + 1, last):
        line = lines[number]
        if current is None:
            if not line.strip():
                continue
            if not line.lstrip().startswith("- "):
                raise DefError("%s:%d: %s entry does not start with '-'" % (path, number + 1, section))
            current = []
        current.append(line)
        if line.rstrip().endswith(";"):
            entries.append(current)
            current = None
    if current is not None:
        raise DefError("%s: last %s entry has no ';'" % (path, section))
    return entries


def entry_name(entry):
    return entry[0].split()[1]


class Design:
    """The lines of a DEF, with its net entries by name."""

    def __init__(self, path):
        self.path = path
        self.lines = read_lines(path)
        self.sections = {}
        for name in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            bounds = find_section(self.lines, name)
            if bounds:
                self.sections[name] = bounds
        if "NETS" not in self.sections:
            raise DefError("%s: no NETS section" % path)

    def entries(self, section):
        if section not in self.sections:
            return []
        first, last = self.sections[section]
        entries = split_entries(self.lines, first, last, self.path, section)
        declared = int(self.lines[first].split()[1])
        if declared != len(entries):
            raise DefError("%s: %s declares %d entries and holds %d" % (self.path, section, declared, len(entries)))
        return entries

    def entry_map(self, section):
        found = {}
        for entry in self.entries(section):
            name = entry_name(entry)
            if name in found:
                raise DefError("%s: %s holds %s twice" % (self.path, section, name))
            found[name] = entry
        return found


def tokens_of(entry):
    return " ".join(entry).split()


def split_net(entry, path):
    """Header tokens (name, pins, attributes) and wiring tokens of a net."""
    tokens = tokens_of(entry)
    if tokens[-1] != ";":
        if tokens[-1].endswith(";"):
            tokens[-1] = tokens[-1][:-1]
            tokens.append(";")
        else:
            raise DefError("%s: net %s does not end with ';'" % (path, tokens[1]))
    tokens = tokens[:-1]
    for index in range(len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] in WIRING_KEYWORDS:
            return tokens[:index], tokens[index:]
    return tokens, []


def connections(header):
    pairs = set()
    index = 2
    while index < len(header):
        if header[index] == "(":
            if index + 3 >= len(header) or header[index + 3] != ")":
                raise DefError("net %s: cannot read connection at token %d" % (header[1], index))
            pairs.add((header[index + 1], header[index + 2]))
            index += 4
        else:
            index += 1
    return frozenset(pairs)


def attribute(header, key):
    for index in range(len(header) - 2):
        if header[index] == "+" and header[index + 1] == key:
            return header[index + 2]
    return None


def wiring_statements(wiring):
    """The paths of a wiring, each as a tuple of tokens, in sorted order."""
    statements = []
    current = []
    index = 0
    while index < len(wiring):
        token = wiring[index]
        opens = token == "NEW" or (token == "+" and index + 1 < len(wiring) and wiring[index + 1] in WIRING_KEYWORDS)
        if opens:
            if current:
                statements.append(tuple(current))
            current = []
            if token == "+":
                index += 1
                if wiring[index] != "ROUTED":
                    current.append(wiring[index])
            index += 1
            continue
        current.append(token)
        index += 1
    if current:
        statements.append(tuple(current))
    return sorted(statements)


def read_net_list(path):
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                names.append(line)
    if len(set(names)) != len(names):
        raise DefError("%s: a net is listed twice" % path)
    return names


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ============================================================================
# Hold
# ============================================================================

def routing_widths(lef_path):
    """Default wire width of each routing layer, in LEF microns."""
    widths = {}
    layer = None
    routing = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, routing = words[1], False
            elif layer and words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif layer and routing and len(words) == 3 and words[0] == "WIDTH" and words[2] == ";":
                widths.setdefault(layer, float(words[1]))
    if not widths:
        raise DefError("%s: no routing layer with a width" % lef_path)
    return widths


def nondefault_widths(design):
    rules = {}
    if "NONDEFAULTRULES" not in design.sections:
        return rules
    first, last = design.sections["NONDEFAULTRULES"]
    rule = None
    for line in design.lines[first + 1:last]:
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
            rules[rule] = {}
        elif words[:2] == ["+", "LAYER"] and rule:
            if "WIDTH" not in words:
                raise DefError("rule %s: layer %s has no width" % (rule, words[2]))
            rules[rule][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def parse_point(tokens, index, last):
    """A point ( x y [ext] ) from index; '*' repeats the last value."""
    if tokens[index] != "(":
        raise DefError("expected '(' at '%s'" % " ".join(tokens[index:index + 4]))
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise DefError("cannot read point '%s'" % " ".join(tokens[index:close + 1]))
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y, extension), close + 1


def special_path(layer, box):
    """A flush-ended special path that covers box exactly, or None."""
    x1, y1, x2, y2 = box
    width, height = x2 - x1, y2 - y1
    if height % 2 == 0 and (width >= height or width % 2):
        middle = (y1 + y2) // 2
        return "%s %d ( %d %d ) ( %d %d )" % (layer, height, x1, middle, x2, middle)
    if width % 2 == 0:
        middle = (x1 + x2) // 2
        return "%s %d ( %d %d ) ( %d %d )" % (layer, width, middle, y1, middle, y2)
    return None


def hold_statement(statement, net, widths, rule_widths, dbu):
    """One regular path as special paths with the same shapes."""
    tokens = list(statement)
    layer = tokens[0]
    index = 1
    width = None
    if index < len(tokens) and tokens[index] == "TAPER":
        width = round(widths[layer] * dbu)
        index += 1
    elif index < len(tokens) and tokens[index] == "TAPERRULE":
        width = rule_widths[tokens[index + 1]][layer]
        index += 2
    elif rule_widths.get(None) and layer in rule_widths[None]:
        width = rule_widths[None][layer]
    if width is None:
        if layer not in widths:
            raise DefError("net %s: no width for layer %s" % (net, layer))
        width = round(widths[layer] * dbu)
    if width % 2:
        raise DefError("net %s: odd width %d on %s" % (net, width, layer))

    paths = []
    points = []
    last = (0, 0)
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            point, index = parse_point(tokens, index, last)
            points.append(point)
            last = point[:2]
        elif token == "RECT":
            if not points or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise DefError("net %s: cannot read patch in '%s'" % (net, " ".join(tokens)))
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            x, y = last
            box = (x + dx1, y + dy1, x + dx2, y + dy2)
            path = special_path(layer, box)
            if path is None:
                raise DefError("net %s: patch %s on %s has odd sides" % (net, box, layer))
            paths.append(path)
            index += 7
        elif token in ("MASK", "VIRTUAL", "STYLE"):
            raise DefError("net %s: %s is not handled, in '%s'" % (net, token, " ".join(tokens)))
        else:
            if not points or index != len(tokens) - 1:
                raise DefError("net %s: via %s must end its path, in '%s'" % (net, token, " ".join(tokens)))
            paths.append("%s 0 ( %d %d ) %s" % (layer, last[0], last[1], token))
            index += 1

    half = width // 2
    for start, end in zip(points, points[1:]):
        (x1, y1, extension1), (x2, y2, extension2) = start, end
        extension1 = half if extension1 is None else extension1
        extension2 = half if extension2 is None else extension2
        if y1 == y2:
            low, high = (x1 - extension1, x2 + extension2) if x1 <= x2 else (x2 - extension2, x1 + extension1)
            paths.append("%s %d ( %d %d ) ( %d %d )" % (layer, width, low, y1, high, y1))
        elif x1 == x2:
            low, high = (y1 - extension1, y2 + extension2) if y1 <= y2 else (y2 - extension2, y1 + extension1)
            paths.append("%s %d ( %d %d ) ( %d %d )" % (layer, width, x1, low, x1, high))
        else:
            raise DefError("net %s: diagonal segment on %s" % (net, layer))
    return paths


def special_entry(header, wiring, widths, rule_widths, dbu):
    net = header[1]
    rule = attribute(header, "NONDEFAULTRULE")
    table = {key: value for key, value in rule_widths.items() if key is not None}
    if rule:
        if rule not in rule_widths:
            raise DefError("net %s: unknown rule %s" % (net, rule))
        table[None] = rule_widths[rule]
    kept = []
    index = 2
    while index < len(header):
        if header[index] == "(":
            kept.extend(header[index:index + 4])
            index += 4
        elif header[index] == "+" and header[index + 1] == "USE":
            kept.extend(header[index:index + 3])
            index += 3
        elif header[index] == "+" and header[index + 1] == "NONDEFAULTRULE":
            index += 3
        else:
            raise DefError("net %s: attribute '%s' is not handled" % (net, " ".join(header[index:index + 3])))
    paths = []
    for statement in wiring_statements(wiring):
        if statement[0] in WIRING_KEYWORDS:
            raise DefError("net %s: %s wiring is not handled" % (net, statement[0]))
        paths.extend(hold_statement(statement, net, widths, table, dbu))
    lines = ["    - %s %s" % (net, " ".join(kept))]
    for number, path in enumerate(paths):
        lines.append("      %s %s" % ("+ ROUTED" if number == 0 else "NEW", path))
    lines[-1] += " ;"
    return lines


def hold(arguments):
    design = Design(arguments.def_file)
    changed = set(read_net_list(arguments.nets))
    widths = routing_widths(arguments.lef)
    rule_widths = nondefault_widths(design)
    units = [line for line in design.lines[:40] if line.startswith("UNITS DISTANCE MICRONS")]
    if not units:
        raise DefError("%s: no UNITS line" % design.path)
    dbu = int(units[0].split()[3])

    routed = []
    held = []
    for entry in design.entries("NETS"):
        header, wiring = split_net(entry, design.path)
        if header[1] in changed:
            if wiring:
                raise DefError("changed net %s still has wiring" % header[1])
            routed.append(entry)
            changed.discard(header[1])
        else:
            held.append(special_entry(header, wiring, widths, rule_widths, dbu))
    if changed:
        raise DefError("changed nets missing from %s: %s" % (design.path, " ".join(sorted(changed))))

    specials = design.entries("SPECIALNETS") + held
    first, last = design.sections["SPECIALNETS"]
    nets_first, nets_last = design.sections["NETS"]
    if not first < last < nets_first:
        raise DefError("%s: SPECIALNETS must come before NETS" % design.path)
    lines = (design.lines[:first] + ["SPECIALNETS %d ;" % len(specials)]
             + [line for entry in specials for line in entry] + ["END SPECIALNETS"]
             + design.lines[last + 1:nets_first] + ["NETS %d ;" % len(routed)]
             + [line for entry in routed for line in entry] + design.lines[nets_last:])
    write_lines(arguments.out, lines)
    print("held %d nets as special wiring, %d left to route" % (len(held), len(routed)))


# ============================================================================
# Splice
# ============================================================================

def splice(arguments):
    patched = Design(arguments.def_file)
    routed = Design(arguments.routed)
    held = Design(arguments.held)
    changed = read_net_list(arguments.nets)

    # The scratch route must leave every held shape where it was
    before = {name: wiring_statements(split_net(entry, held.path)[1])
              for name, entry in held.entry_map("SPECIALNETS").items()}
    after = {name: wiring_statements(split_net(entry, routed.path)[1])
             for name, entry in routed.entry_map("SPECIALNETS").items()}
    moved = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
    if moved:
        raise DefError("the scratch route changed %d held nets, first %s" % (len(moved), " ".join(moved[:10])))

    routed_nets = routed.entry_map("NETS")
    if set(routed_nets) != set(changed):
        raise DefError("the scratch route holds nets %s, the change list %s"
                       % (" ".join(sorted(routed_nets)), " ".join(sorted(changed))))

    entries = []
    spliced = 0
    for entry in patched.entries("NETS"):
        name = entry_name(entry)
        if name not in routed_nets:
            entries.append(entry)
            continue
        header, wiring = split_net(entry, patched.path)
        routed_header, routed_wiring = split_net(routed_nets[name], routed.path)
        if wiring:
            raise DefError("changed net %s has wiring in %s" % (name, patched.path))
        if connections(header) != connections(routed_header):
            raise DefError("net %s has other pins after the scratch route" % name)
        text = routed_nets[name]
        start = next((number for number, line in enumerate(text)
                      if line.split()[:2] in (["+", word] for word in WIRING_KEYWORDS)), None)
        if start is None:
            entries.append(entry)
            continue
        head = list(entry)
        head[-1] = head[-1].rstrip()[:-1].rstrip()
        entries.append(head + text[start:])
        spliced += 1

    # Vias that the scratch route defined join the patched list
    vias = patched.entry_map("VIAS")
    added = [entry for name, entry in routed.entry_map("VIAS").items() if name not in vias]
    for name, entry in routed.entry_map("VIAS").items():
        if name in vias and tokens_of(vias[name]) != tokens_of(entry):
            raise DefError("via %s differs between %s and %s" % (name, patched.path, routed.path))

    lines = list(patched.lines)
    nets_first, nets_last = patched.sections["NETS"]
    lines[nets_first:nets_last] = ["NETS %d ;" % len(entries)] + [line for entry in entries for line in entry]
    if added:
        vias_first, vias_last = patched.sections["VIAS"]
        if vias_first > nets_first:
            raise DefError("%s: VIAS must come before NETS" % patched.path)
        body = [line for entry in patched.entries("VIAS") + added for line in entry]
        lines[vias_first:vias_last] = ["VIAS %d ;" % (len(vias) + len(added))] + body
    write_lines(arguments.out, lines)
    print("spliced the wiring of %d nets, %d vias added" % (spliced, len(added)))


# ============================================================================
# Compare
# ============================================================================

def net_table(design):
    table = {}
    for name, entry in design.entry_map("NETS").items():
        header, wiring = split_net(entry, design.path)
        table[name] = (connections(header), wiring_statements(wiring))
    return table


def compare(arguments):
    base = Design(arguments.base)
    new = Design(arguments.new)
    faults = []

    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        old_entries = {name: tokens_of(entry) for name, entry in base.entry_map(section).items()}
        new_entries = {name: tokens_of(entry) for name, entry in new.entry_map(section).items()}
        differing = sorted(name for name in old_entries.keys() | new_entries.keys()
                           if old_entries.get(name) != new_entries.get(name))
        if differing:
            faults.append("%s: %d entries differ, first %s" % (section, len(differing), " ".join(differing[:5])))

    old_nets = net_table(base)
    new_nets = net_table(new)
    rerouted = []
    for name in sorted(old_nets.keys() | new_nets.keys()):
        old = old_nets.get(name)
        now = new_nets.get(name)
        if old == now:
            continue
        if old is None:
            kind = "added"
        elif now is None:
            kind = "removed"
        elif old[0] != now[0]:
            kind = "pins"
        else:
            kind = "wiring"
        rerouted.append((name, kind, len(old[1]) if old else 0, len(now[1]) if now else 0))

    lines = ["%-40s %-8s %10s %10s" % ("net", "change", "paths_old", "paths_new")]
    lines += ["%-40s %-8s %10d %10d" % row for row in rerouted]
    clocks = {name for name, entry in base.entry_map("NETS").items()
              if attribute(split_net(entry, base.path)[0], "USE") == "CLOCK"}
    lines.append("%d of %d nets differ, %d of %d clock nets"
                 % (len(rerouted), len(new_nets), len({row[0] for row in rerouted} & clocks), len(clocks)))

    if arguments.expect:
        expected = set(read_net_list(arguments.expect))
        found = {row[0] for row in rerouted}
        if found - expected:
            faults.append("nets changed outside the list: %s" % " ".join(sorted(found - expected)))
        if expected - found:
            faults.append("listed nets left unchanged: %s" % " ".join(sorted(expected - found)))
    lines += ["FAIL  %s" % fault for fault in faults]
    lines.append("FAIL" if faults else "PASS")

    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="DEF steps of the metal-only ECO.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("hold", help="turn every unlisted net into special wiring")
    command.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    command.add_argument("--nets", required=True, help="changed nets, one a line")
    command.add_argument("--lef", required=True, help="technology LEF with the layer widths")
    command.add_argument("--out", required=True, help="DEF for the scratch route")

    command = commands.add_parser("splice", help="put the routed changed nets into the patched DEF")
    command.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    command.add_argument("--held", required=True, help="DEF given to the scratch route")
    command.add_argument("--routed", required=True, help="DEF written by the scratch route")
    command.add_argument("--nets", required=True, help="changed nets, one a line")
    command.add_argument("--out", required=True, help="spliced DEF")

    command = commands.add_parser("compare", help="list the nets whose pins or wiring differ")
    command.add_argument("--base", required=True, help="DEF before the change")
    command.add_argument("--new", required=True, help="DEF after the change")
    command.add_argument("--expect", help="nets that must differ, and no others")
    command.add_argument("--report", help="file for the table")

    arguments = parser.parse_args()
    try:
        if arguments.command == "hold":
            hold(arguments)
        elif arguments.command == "splice":
            splice(arguments)
        else:
            return compare(arguments)
    except (DefError, OSError, ValueError, IndexError, KeyError) as error:
        sys.exit("eco_def.py %s: %s" % (arguments.command, error))
    return 0


if __name__ == "__main__":
    sys.exit(main())
