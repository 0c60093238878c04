#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_eco_timing.py : sign-off timing of an ECO against its base
# ----------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict, deque

CORNERS = ("SS", "FF")
CHECKS = (("setup", "max"), ("hold", "min"))
SPARE_PREFIX = "spare_"

# Row kinds of the sign-off command's timing table. Slack, sink, clock, worst,
# end and constraint rows are read, and the other kinds are passed over.
ROW_KINDS = {"call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port",
             "reference", "register", "sdc", "sink", "slack", "width", "worst"}


class TimingError(Exception):
    pass


# ============================================================================
# Timing tables
# ============================================================================

class Table:
    def __init__(self, path):
        self.path = path
        self.slacks = {"max": {}, "min": {}}
        self.sinks = {}
        self.sink_clocks = {}
        self.clocks = {}
        self.sources = {}
        self.port_clocks = defaultdict(set)


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise TimingError("%s:%d: '%s' is not a number" % (path, line_number, text)) from None


def read_table(path):
    table = Table(path)
    worst = {}
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise TimingError("cannot read %s: %s" % (path, error.strerror))
    with handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended:
                raise TimingError("%s:%d: row after the end row" % (path, line_number))
            if kind not in ROW_KINDS:
                raise TimingError("%s:%d: unknown row '%s'" % (path, line_number, line.strip()[:80]))
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                    raise TimingError("%s:%d: cannot read slack row '%s'" % (path, line_number, line.strip()))
                side, check = fields[1], fields[2]
                if not check.endswith("setup" if side == "max" else "hold"):
                    raise TimingError("%s:%d: %s row of kind '%s'" % (path, line_number, side, check))
                slack = number(fields[4], path, line_number)
                endpoint, startpoint = fields[5], fields[6]
                if not endpoint or not startpoint:
                    raise TimingError("%s:%d: slack row without endpoint or startpoint" % (path, line_number))
                known = table.slacks[side].get(endpoint)
                if known is None or slack < known[0]:
                    table.slacks[side][endpoint] = (slack, startpoint)
            elif kind == "sink":
                if len(fields) != 4 or not fields[1] or not fields[2]:
                    raise TimingError("%s:%d: cannot read sink row '%s'" % (path, line_number, line.strip()))
                table.sinks[fields[2]] = (fields[1], number(fields[3], path, line_number))
                table.sink_clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif kind == "clock":
                if len(fields) != 5:
                    raise TimingError("%s:%d: cannot read clock row '%s'" % (path, line_number, line.strip()))
                table.clocks[fields[1]] = number(fields[2], path, line_number)
            elif kind == "worst":
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    raise TimingError("%s:%d: cannot read worst row '%s'" % (path, line_number, line.strip()))
                worst[fields[1]] = number(fields[2], path, line_number)
            elif kind == "sdc":
                read_constraint(table, fields, path, line_number)
            elif kind == "end":
                ended = True
    if not ended:
        raise TimingError("%s: no end row, the table is cut short" % path)
    for side in ("max", "min"):
        if not table.slacks[side]:
            raise TimingError("%s: no %s slack rows" % (path, side))
        lowest = min(slack for slack, _ in table.slacks[side].values())
        if side not in worst or abs(worst[side] - lowest) > 1e-6:
            raise TimingError("%s: worst %s slack %s does not match the rows' %.6f"
                              % (path, side, worst.get(side, "missing"), lowest))
    if not table.sinks or not table.sources:
        raise TimingError("%s: no clock sinks or no clock sources" % path)
    return table


def read_constraint(table, fields, path, line_number):
    command = fields[1] if len(fields) > 1 else ""
    if command == "create_clock":
        if "-name" not in fields:
            raise TimingError("%s:%d: create_clock without a name" % (path, line_number))
        name = fields[fields.index("-name") + 1]
        ports = [field[len("ports:"):] for field in fields if field.startswith("ports:")]
        if len(ports) != 1:
            raise TimingError("%s:%d: create_clock %s has no single source port" % (path, line_number, name))
        table.sources[ports[0]] = name
    elif command == "set_output_delay":
        if "-clock" not in fields:
            raise TimingError("%s:%d: output delay without a clock" % (path, line_number))
        clock = fields[fields.index("-clock") + 1]
        if not clock.startswith("clocks:"):
            raise TimingError("%s:%d: cannot read clock '%s'" % (path, line_number, clock))
        for field in fields:
            if field.startswith("ports:"):
                for port in field[len("ports:"):].split():
                    table.port_clocks[port].add(clock[len("clocks:"):])


# ============================================================================
# Liberty
# ============================================================================

# Timing and power groups hold most of the text and nothing that is read here
LIBERTY_TABLES = re.compile(r"\b(?:timing|internal_power|leakage_power)\s*\(\s*\)\s*\{(?:[^{}]|\{[^{}]*\})*\}")
LIBERTY_TOKEN = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*(\"[^\"]*\"|[^;{}]*?)\s*;")
SEQUENTIAL_GROUPS = {"ff", "ff_bank", "latch", "latch_bank", "statetable", "memory"}


class Cell:
    def __init__(self):
        self.directions = {}
        self.clock_pins = set()
        self.sequential = False
        self.gate = False


def read_liberty(path, cells):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
    except (OSError, EOFError) as error:
        raise TimingError("cannot read Liberty %s: %s" % (path, error))
    text = LIBERTY_TABLES.sub("", re.sub(r"/\*.*?\*/", "", text, flags=re.S))

    stack = []
    cell = pin = None
    found = 0
    for match in LIBERTY_TOKEN.finditer(text):
        head, argument, close, key, value = match.groups()
        if head:
            stack.append(head)
            if len(stack) == 2 and head == "cell":
                cell = Cell()
                cells[argument.strip().strip('"')] = cell
                found += 1
            elif len(stack) == 3 and stack[1] == "cell":
                if head in ("pin", "bus"):
                    pin = argument.strip().strip('"')
                elif head in SEQUENTIAL_GROUPS:
                    cell.sequential = True
        elif close:
            if not stack:
                raise TimingError("%s: unbalanced braces" % path)
            stack.pop()
        elif len(stack) == 2 and stack[1] == "cell" and key == "clock_gating_integrated_cell":
            cell.gate = True
            cell.sequential = True
        elif len(stack) == 3 and stack[1] == "cell" and stack[2] in ("pin", "bus"):
            value = value.strip('"')
            if key == "direction":
                cell.directions[pin] = value
            elif key == "clock" and value == "true":
                cell.clock_pins.add(pin)
    if stack or not found:
        raise TimingError("%s: %s" % (path, "unbalanced braces" if stack else "no cells"))
    for cell in cells.values():
        if cell.clock_pins:
            cell.sequential = True


# ============================================================================
# Netlist
# ============================================================================

NETLIST_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?"
                           r"|\d*'[bBhHdD][0-9a-fA-F_xXzZ]+|[.(){},])")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
ASSIGN = re.compile(r"^assign\s+(\S+)\s*=\s*(\S+)$", re.S)


class Netlist:
    def __init__(self):
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.nets = set()
        self.instances = {}
        self.aliases = []

    def bits(self, token):
        if token.startswith("\\"):
            name, first, last = token[1:], None, None
        elif "'" in token:
            return [None] * int(token.split("'")[0] or 1)
        else:
            name, first, last = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?",
                                             token).groups()
        if first is not None and last is not None:
            step = 1 if int(last) >= int(first) else -1
            return ["%s[%d]" % (name, bit) for bit in range(int(first), int(last) + step, step)]
        if first is not None:
            return ["%s[%s]" % (name, first)]
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]


def connections(netlist, body, where):
    tokens = NETLIST_TOKEN.findall(body)
    if "".join(tokens).replace(" ", "") != re.sub(r"\s+", "", body):
        raise TimingError("%s: cannot read its connections" % where)
    pins = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != "." or tokens[index + 2] != "(":
            text = " ".join(tokens[index:index + 4])
            raise TimingError("%s: expected a named connection at '%s'" % (where, text))
        pin = tokens[index + 1]
        close = tokens.index(")", index + 3)
        nets = []
        for token in tokens[index + 3:close]:
            if token not in ("{", "}", ","):
                nets += netlist.bits(token.strip())
        if len(nets) == 1:
            pins[pin] = nets[0]
        else:
            for position, net in enumerate(nets):
                pins["%s[%d]" % (pin, len(nets) - 1 - position)] = net
        index = close + 1
    return pins


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise TimingError("cannot read netlist %s: %s" % (path, error.strerror))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)//.*$", "", text)
    modules = re.findall(r"(?ms)^\s*module\s+\S+\s*(?:\([^;]*\))?\s*;(.*?)^\s*endmodule", text)
    if len(modules) != 1:
        raise TimingError("%s: %d modules, one flat module is needed" % (path, len(modules)))
    netlist = Netlist()
    for statement in modules[0].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                if high is not None:
                    netlist.ranges[name[1:] if name.startswith("\\") else name] = (int(high), int(low))
                bits = netlist.bits(name)
                netlist.nets.update(bits)
                if kind == "input":
                    netlist.inputs.update(bits)
                elif kind == "output":
                    netlist.outputs.update(bits)
            continue
        assignment = ASSIGN.match(statement)
        if assignment:
            netlist.aliases.append((netlist.bits(assignment.group(1)), netlist.bits(assignment.group(2))))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise TimingError("%s: cannot read statement '%s'" % (path, statement[:80]))
        master, name = instance.group(1), instance.group(2)
        name = name[1:] if name.startswith("\\") else name
        try:
            netlist.instances[name] = (master, connections(netlist, instance.group(3), name))
        except (IndexError, ValueError, AttributeError):
            raise TimingError("%s: cannot read the connections of %s" % (path, name)) from None
    if not netlist.instances:
        raise TimingError("%s: no instances" % path)
    return netlist


# ============================================================================
# Touched endpoints
# ============================================================================

class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = defaultdict(list)
        self.drivers = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                netlist.nets.add(net)
                direction = self.direction(cell, pin)
                if direction in ("input", "inout", None):
                    self.loads[net].append((name, pin))
                if direction in ("output", "inout"):
                    self.drivers[net] = (name, pin)
        for targets, sources in netlist.aliases:
            for target, source in zip(targets, sources):
                if target and source:
                    self.loads[source].append((None, target))
                    self.drivers[target] = (None, source)

    @staticmethod
    def direction(cell, pin):
        if cell is None:
            return None
        return cell.directions.get(pin, cell.directions.get(re.sub(r"\[\d+\]$", "", pin)))

    def cell_of(self, instance):
        master = self.netlist.instances[instance][0]
        if master not in self.cells:
            raise TimingError("no Liberty cell for %s (%s)" % (master, instance))
        return self.cells[master]

    def constant(self, net):
        """True for a net driven by a tie cell, which starts no path."""
        driver = self.drivers.get(net)
        if driver is None or driver[0] is None:
            return False
        cell = self.cell_of(driver[0])
        return "input" not in cell.directions.values()

    def forward(self, changed):
        """Endpoints reached from the changed nets through combinational cells."""
        touched = {}
        seen = set(changed)
        queue = deque((net, net) for net in changed)
        while queue:
            net, origin = queue.popleft()
            if net in self.netlist.outputs:
                touched.setdefault(net, origin)
            for instance, pin in self.loads.get(net, []):
                if instance is None:
                    if pin not in seen:
                        seen.add(pin)
                        queue.append((pin, origin))
                    continue
                cell = self.cell_of(instance)
                if cell.sequential:
                    touched.setdefault("%s/%s" % (instance, pin), origin)
                    continue
                for output, next_net in self.netlist.instances[instance][1].items():
                    if self.direction(cell, output) == "output" and next_net and next_net not in seen:
                        seen.add(next_net)
                        queue.append((next_net, origin))
        return touched

    def used_spares(self, changed):
        used = {}
        for name, (master, pins) in self.netlist.instances.items():
            if not name.startswith(SPARE_PREFIX):
                continue
            cell = self.cells.get(master)
            if cell is None or not cell.sequential or cell.gate:
                continue
            nets = [net for net in set(pins.values()) & changed if not self.constant(net)]
            if nets:
                used[name] = [pin for pin in pins if self.direction(cell, pin) == "input"
                              and pin not in cell.clock_pins]
        return used

    def clock_of(self, instance, sources):
        """Clock source port behind an instance's clock pin, through buffers and gates."""
        cell = self.cell_of(instance)
        pins = self.netlist.instances[instance][1]
        clock_pins = [pin for pin in cell.clock_pins if pin in pins]
        if not clock_pins:
            return None
        net = pins[clock_pins[0]]
        for _ in range(200):
            if net in sources:
                return sources[net]
            driver = self.drivers.get(net)
            if driver is None:
                return None
            name, pin = driver
            if name is None:
                net = pin
                continue
            cell = self.cell_of(name)
            inputs = [input_pin for input_pin in self.netlist.instances[name][1]
                      if self.direction(cell, input_pin) == "input"]
            if cell.gate:
                inputs = [input_pin for input_pin in inputs if input_pin in cell.clock_pins]
            if len(inputs) != 1:
                return None
            net = self.netlist.instances[name][1][inputs[0]]
        return None


# ============================================================================
# Comparison
# ============================================================================

def endpoint_clock(endpoint, tables, graph, cache):
    if "/" not in endpoint:
        clocks = set()
        for table in tables:
            clocks |= table.port_clocks.get(endpoint, set())
        return "/".join(sorted(clocks)) if clocks else None
    instance = endpoint.rsplit("/", 1)[0]
    if instance in cache:
        return cache[instance]
    clock = tables[1].sink_clocks.get(instance) or tables[0].sink_clocks.get(instance)
    if clock is None and instance in graph.netlist.instances:
        sources = dict(tables[1].sources)
        sources.update(tables[0].sources)
        clock = graph.clock_of(instance, sources)
    cache[instance] = clock
    return clock


def picoseconds(value):
    return "%.2f" % (value * 1000.0) if value is not None else "-"


def compare_side(base, eco, touched, clock_of):
    """Figures of one check at one corner, per clock."""
    figures = defaultdict(lambda: {"untouched": 0, "touched": 0, "new": 0, "gone": 0,
                                   "worst_base": None, "worst_eco": None,
                                   "loss_untouched": None, "loss_touched": None, "worst_touched": None})
    for endpoint in sorted(set(base) | set(eco)):
        entry = figures[clock_of(endpoint) or "unclocked"]
        base_slack = base.get(endpoint, (None,))[0]
        eco_slack = eco.get(endpoint, (None,))[0]
        if base_slack is not None and (entry["worst_base"] is None or base_slack < entry["worst_base"][0]):
            entry["worst_base"] = (base_slack, endpoint)
        if eco_slack is not None and (entry["worst_eco"] is None or eco_slack < entry["worst_eco"][0]):
            entry["worst_eco"] = (eco_slack, endpoint)
        if eco_slack is None:
            entry["gone"] += 1
            continue
        if base_slack is None:
            entry["new"] += 1
        is_touched = endpoint in touched or base_slack is None
        if is_touched:
            entry["touched"] += 1 if base_slack is not None else 0
            if entry["worst_touched"] is None or eco_slack < entry["worst_touched"][0]:
                entry["worst_touched"] = (eco_slack, endpoint)
        else:
            entry["untouched"] += 1
        if base_slack is None:
            continue
        loss = base_slack - eco_slack
        key = "loss_touched" if is_touched else "loss_untouched"
        if entry[key] is None or loss > entry[key][0]:
            entry[key] = (loss, endpoint)
    return figures


def compare_sinks(base, eco):
    """Skew of each clock in both tables and the largest latency change of its sinks."""
    figures = defaultdict(lambda: {"base": [], "eco": [], "change": None})
    for label, table in (("base", base), ("eco", eco)):
        for clock, latency in table.sinks.values():
            figures[clock][label].append(latency)
    for pin in sorted(set(base.sinks) & set(eco.sinks)):
        clock = eco.sinks[pin][0]
        difference = eco.sinks[pin][1] - base.sinks[pin][1]
        entry = figures[clock]
        if entry["change"] is None or abs(difference) > abs(entry["change"][0]):
            entry["change"] = (difference, pin)
    only = len(set(base.sinks) ^ set(eco.sinks))
    return figures, only


def report(arguments):
    changed = set()
    try:
        with open(arguments.changed_nets) as handle:
            for line in handle:
                line = line.split("#")[0].strip()
                if line:
                    changed.add(line.replace("\\", ""))
    except OSError as error:
        raise TimingError("cannot read %s: %s" % (arguments.changed_nets, error.strerror))
    if not changed:
        raise TimingError("%s lists no net" % arguments.changed_nets)

    tables = {}
    for corner in CORNERS:
        for label, folder in (("base", arguments.base_signoff), ("eco", arguments.eco_signoff)):
            path = os.path.join(folder, "timing", arguments.mode, corner, "sta.tsv")
            tables[(corner, label)] = read_table(path)

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    netlist = read_netlist(arguments.netlist)
    graph = Graph(netlist, cells)
    missing = sorted(changed - netlist.nets)
    if missing:
        raise TimingError("%d changed nets are not in the netlist, such as %s" % (len(missing), missing[0]))

    # Tie nets of the islands are rewired with every spare taken, but carry
    # a constant, so no path starts on them
    constants = sorted(net for net in changed if graph.constant(net))
    touched = graph.forward(sorted(changed - set(constants)))
    spares = graph.used_spares(changed)
    for spare, pins in spares.items():
        for pin in pins:
            touched.setdefault("%s/%s" % (spare, pin), "used spare")

    cache = {}
    timed = set()
    for table in tables.values():
        for side in ("max", "min"):
            timed |= set(table.slacks[side])
    untimed = sorted(endpoint for endpoint in touched if endpoint not in timed)

    lines = ["Timing of a metal-only ECO against its base, mode %s" % arguments.mode,
             "  base %s" % arguments.base_signoff,
             "  eco  %s" % arguments.eco_signoff,
             "",
             "Changed nets: %d, of which %d are tie nets (%s)."
             % (len(changed), len(constants), " ".join(constants) or "none"),
             "Touched endpoints: %d, of which %d have no timing row. Used spare registers: %s."
             % (len(touched), len(untimed), ", ".join(sorted(spares)) or "none"),
             "Slacks and losses are in ps. A loss is the base's slack less the ECO's,"
             " so a positive loss is worse.",
             ""]

    row = "%-9s %-6s %-6s %9s %7s %4s %4s %10s %10s %14s %12s  %s"
    lines += ["Endpoints by clock, corner and check:", "",
              row % ("Clock", "Corner", "Check", "Untouched", "Touched", "New", "Gone", "Worst base",
                     "Worst ECO", "Untouched loss", "Touched loss", "Worst touched (endpoint)")]
    untouched_worst = []
    for corner in CORNERS:
        base, eco = tables[(corner, "base")], tables[(corner, "eco")]
        pair = (base, eco)

        def clock_of(endpoint):
            return endpoint_clock(endpoint, pair, graph, cache)

        for check, side in CHECKS:
            figures = compare_side(base.slacks[side], eco.slacks[side], touched, clock_of)
            for clock in sorted(figures):
                entry = figures[clock]
                worst_touched = entry["worst_touched"]
                lines.append(row % (
                    clock, corner, check, entry["untouched"], entry["touched"], entry["new"], entry["gone"],
                    picoseconds(entry["worst_base"] and entry["worst_base"][0]),
                    picoseconds(entry["worst_eco"] and entry["worst_eco"][0]),
                    picoseconds(entry["loss_untouched"] and entry["loss_untouched"][0]),
                    picoseconds(entry["loss_touched"] and entry["loss_touched"][0]),
                    "%s (%s)" % (picoseconds(worst_touched[0]), worst_touched[1]) if worst_touched else "-"))
                if entry["loss_untouched"]:
                    untouched_worst.append((corner, check, clock) + entry["loss_untouched"])

    lines += ["", "Largest loss on an untouched endpoint:"]
    for corner, check, clock, loss, endpoint in untouched_worst:
        lines.append("  %-9s %-3s %-6s %8s ps  %s" % (clock, corner, check, picoseconds(loss),
                                                   endpoint if loss > 0 else "no endpoint lost slack"))

    lines += ["", "Clock sinks:", "",
              "%-6s %-9s %7s %10s %10s %10s  %s" % ("Corner", "Clock", "Sinks", "Skew base", "Skew ECO",
                                                     "Change", "Sink of the largest latency change")]
    for corner in CORNERS:
        figures, only = compare_sinks(tables[(corner, "base")], tables[(corner, "eco")])
        for clock in sorted(figures):
            entry = figures[clock]
            skews = [max(values) - min(values) if values else None
                     for values in (entry["base"], entry["eco"])]
            change = entry["change"]
            lines.append("%-6s %-9s %7d %10s %10s %10s  %s" % (
                corner, clock, len(entry["eco"]), picoseconds(skews[0]), picoseconds(skews[1]),
                picoseconds(change[0]) if change else "-", change[1] if change and change[0] else "-"))
        if only:
            lines.append("%-6s %d sinks stand in one table only" % (corner, only))

    lines += ["", "Touched endpoints and the changed net or spare behind each:"]
    for endpoint in sorted(touched):
        note = "  (no timing row)" if endpoint in untimed else ""
        lines.append("  %-60s %s%s" % (endpoint, touched[endpoint], note))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compares sign-off slacks and clock latencies of an ECO "
                                                 "with its base.")
    parser.add_argument("--base-signoff", required=True, help="sign-off folder of the base")
    parser.add_argument("--eco-signoff", required=True, help="sign-off folder of the ECO")
    parser.add_argument("--changed-nets", required=True, help="rerouted nets, one a line")
    parser.add_argument("--netlist", required=True, help="final netlist of the ECO")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--out", required=True, help="report to write")
    arguments = parser.parse_args()

    try:
        lines = report(arguments)
    except TimingError as error:
        print("ECO timing comparison: FAIL, cannot run: %s" % error)
        return 1
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
