#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_gating_check.py : clock gates and enabled registers of a netlist
# ----------------------------------------------------------------------------

import argparse
import gzip
import random
import re
import sys
from collections import Counter, defaultdict

from change_list import ChangeListError, require_spares, used_spares


class CheckError(Exception):
    pass


class Undecided(CheckError):
    pass


# ============================================================================
# Liberty
# ============================================================================

# Timing and power groups are cut out whole before the walk, because they
# hold nearly all of the text and none of the logic.
LIBERTY_TABLES = re.compile(
    r"\b(?:timing|internal_power|leakage_power)\s*\(\s*\)\s*\{(?:[^{}]|\{[^{}]*\})*\}")
LIBERTY_TOKEN = re.compile(
    r"(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*(\"(?:[^\"\\]|\\[\s\S])*\"|[^;{}\"]*?)\s*;")
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text.replace("\\\n", " ")):
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3):
            tokens.append(("op", match.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in (("op", "|"), ("op", "+")):
            take()
            node = ("|", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            token = peek()
            if token in (("op", "&"), ("op", "*")):
                take()
            elif token[0] in ("name", "const") or token in (("op", "("), ("op", "!")):
                pass
            else:
                return node
            node = ("&", node, parse_xor())

    def parse_xor():
        node = parse_unary()
        while peek() == ("op", "^"):
            take()
            node = ("^", node, parse_unary())
        return node

    def parse_unary():
        token = take() if position < len(tokens) else ("end", None)
        if token == ("op", "!"):
            node = ("!", parse_unary())
        elif token == ("op", "("):
            node = parse_or()
            if peek() != ("op", ")"):
                raise CheckError("unbalanced parentheses in function '%s'" % text)
            take()
        elif token[0] == "name":
            node = ("v", token[1])
        elif token[0] == "const":
            node = ("c", token[1])
        else:
            raise CheckError("cannot read function '%s'" % text)
        while peek() == ("op", "'"):
            take()
            node = ("!", node)
        return node

    node = parse_or()
    if position != len(tokens):
        raise CheckError("cannot read function '%s'" % text)
    return node


def function_names(node, names=None):
    names = set() if names is None else names
    if node[0] == "v":
        names.add(node[1])
    elif node[0] != "c":
        for child in node[1:]:
            function_names(child, names)
    return names


def evaluate(node, values, logic):
    kind = node[0]
    if kind == "v":
        return values[node[1]]
    if kind == "c":
        return logic.constant(node[1])
    if kind == "!":
        return logic.invert(evaluate(node[1], values, logic))
    left = evaluate(node[1], values, logic)
    right = evaluate(node[2], values, logic)
    if kind == "&":
        return logic.both(left, right)
    if kind == "|":
        return logic.either(left, right)
    return logic.differ(left, right)


class ThreeValued:
    """0, 1 and None for unknown."""

    @staticmethod
    def constant(value):
        return value

    @staticmethod
    def invert(a):
        return None if a is None else 1 - a

    @staticmethod
    def both(a, b):
        if a == 0 or b == 0:
            return 0
        return 1 if a == 1 and b == 1 else None

    @staticmethod
    def either(a, b):
        if a == 1 or b == 1:
            return 1
        return 0 if a == 0 and b == 0 else None

    @staticmethod
    def differ(a, b):
        return None if a is None or b is None else a ^ b


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.inputs = []
        self.outputs = {}
        self.clock_pins = set()
        self.state = None
        self.state_inverse = None
        self.next_state = None
        self.data_pins = []
        self.gate_pins = {}


def read_liberty(path, cells):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
    except (OSError, EOFError) as error:
        raise CheckError("cannot read Liberty %s: %s" % (path, error))
    text = LIBERTY_TABLES.sub("", re.sub(r"/\*.*?\*/", "", text, flags=re.S))

    stack = []
    raw = {}
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append(kind)
            if len(stack) == 2 and kind == "cell":
                current = {"attributes": {}, "pins": {}, "groups": []}
                raw[name] = current
            elif len(stack) == 3 and stack[1] == "cell":
                if kind in ("pin", "bus"):
                    current["pins"][name] = {}
                    target = current["pins"][name]
                else:
                    current["groups"].append((kind, name, {}))
                    target = current["groups"][-1][2]
        elif match.group(3):
            if not stack:
                raise CheckError("%s: unbalanced braces" % path)
            stack.pop()
        elif len(stack) == 2 and stack[1] == "cell":
            current["attributes"][match.group(4)] = match.group(5).strip('"')
        elif len(stack) == 3 and stack[1] == "cell":
            target[match.group(4)] = match.group(5).strip('"')
    if stack or not raw:
        raise CheckError("%s: %s" % (path, "unbalanced braces" if stack else "no cells"))

    for name, description in raw.items():
        cells[name] = build_cell(name, description)


def build_cell(name, description):
    cell = Cell(name)
    groups = {kind: (arguments, attributes) for kind, arguments, attributes in description["groups"]}
    for pin, attributes in description["pins"].items():
        direction = attributes.get("direction")
        if attributes.get("clock") == "true":
            cell.clock_pins.add(pin)
        for role in ("clock", "enable", "test", "out"):
            if attributes.get("clock_gate_%s_pin" % role) == "true":
                cell.gate_pins[role] = pin
        if direction == "input":
            cell.inputs.append(pin)
        elif direction == "output":
            function = attributes.get("function") or attributes.get("state_function")
            cell.outputs[pin] = parse_function(function) if function else None
        elif direction != "internal":
            cell.kind = "unusable"

    if "clock_gating_integrated_cell" in description["attributes"]:
        cell.kind = "gate" if set(cell.gate_pins) == {"clock", "enable", "test", "out"} else "unusable"
    elif "memory" in groups:
        cell.kind = "memory"
    elif "ff" in groups or "latch" in groups:
        kind = "ff" if "ff" in groups else "latch"
        arguments, attributes = groups[kind]
        variables = [part.strip().strip('"') for part in arguments.split(",")]
        cell.state, cell.state_inverse = variables[0], variables[1]
        if kind == "ff":
            cell.kind = "flop"
            cell.next_state = parse_function(attributes.get("next_state", ""))
            clock = attributes.get("clocked_on", "")
        else:
            cell.kind = "latch"
            cell.next_state = parse_function(attributes.get("data_in", ""))
            clock = attributes.get("enable", "")
        cell.clock_pins |= function_names(parse_function(clock))
        cell.data_pins = sorted(function_names(cell.next_state))
        if set(attributes) & {"clear", "preset"}:
            cell.kind = "unusable"
    elif "statetable" in groups or any(function is None for function in cell.outputs.values()):
        cell.kind = "unusable"
    elif cell.kind is None:
        cell.kind = "logic"
    return cell


def transparent_input(cell):
    """The input of a buffer or inverter and whether it inverts."""
    if cell.kind != "logic" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    pin = cell.inputs[0]
    function = next(iter(cell.outputs.values()))
    low = evaluate(function, {pin: 0}, ThreeValued)
    high = evaluate(function, {pin: 1}, ThreeValued)
    if (low, high) == (0, 1):
        return pin, False
    if (low, high) == (1, 0):
        return pin, True
    return None


# ============================================================================
# Netlist
# ============================================================================

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(%s)\s*\((.*)\)$" % IDENTIFIER, re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)
EXPRESSION_TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)(?:\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?"
                              r"|(\d+)'[bB]([01]+)|([{},]))")


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, expression, where):
        nets = []
        position = 0
        expression = expression.strip() + " "
        while position < len(expression.rstrip()):
            match = EXPRESSION_TOKEN.match(expression, position)
            if not match:
                raise CheckError("%s: cannot read '%s'" % (where, expression.strip()[:80]))
            position = match.end()
            escaped, name, first, last, width, value, _ = match.groups()
            if escaped:
                nets.append(escaped[1:])
            elif name:
                if first is not None and last is not None:
                    step = 1 if int(last) >= int(first) else -1
                    nets += ["%s[%d]" % (name, bit) for bit in range(int(first), int(last) + step, step)]
                elif first is not None:
                    nets.append("%s[%s]" % (name, first))
                elif name in self.ranges:
                    high, low = self.ranges[name]
                    step = -1 if high >= low else 1
                    nets += ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
                else:
                    nets.append(name)
            elif value is not None:
                digits = value.rjust(int(width), "0")[-int(width):]
                nets += ["'%s" % digit for digit in digits]
        return nets


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError("cannot read netlist %s: %s" % (path, error))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)//.*$", "", text)
    modules = re.findall(r"(?m)^\s*module\s+(%s)\s*(\([^;]*\))?\s*;(.*?)^\s*endmodule" % IDENTIFIER, text, re.S)
    if len(modules) != 1:
        raise CheckError("%s: %d modules; one flat module is needed" % (path, len(modules)))
    netlist = Netlist()

    # Statements end at a semicolon, which no name of these netlists contains
    for statement in modules[0][2].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                if not re.fullmatch(IDENTIFIER, name):
                    raise CheckError("%s: cannot read declaration '%s'" % (path, statement[:80]))
                name = plain_name(name)
                if high is not None:
                    netlist.ranges[name] = (int(high), int(low))
                if kind != "wire":
                    netlist.ports[name] = kind
            continue
        assignment = ASSIGN.match(statement)
        if assignment:
            netlist.assigns.append((assignment.group(1), assignment.group(2)))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise CheckError("%s: cannot read statement '%s'" % (path, statement[:80]))
        master, name, body = instance.group(1), plain_name(instance.group(2)), instance.group(3)
        connections = {}
        for connection in CONNECTION.finditer(body):
            connections[connection.group(1)] = connection.group(2)
        if CONNECTION.sub("", body).replace(",", "").strip():
            raise CheckError("%s: cannot read the connections of %s" % (path, name))
        netlist.instances.append((master, name, connections))
    if not netlist.instances:
        raise CheckError("%s: the netlist has no instances" % path)
    return netlist


# ============================================================================
# Connectivity
# ============================================================================

class Design:
    def __init__(self, netlist, cells, physical, ties):
        self.names = []
        self.cells = []
        self.pins = []
        self.outputs = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.constant = {}
        self.physical = Counter()

        for master, name, connections in netlist.instances:
            if master in physical:
                if connections:
                    raise CheckError("%s (%s) is listed as physical only but has connections" % (name, master))
                self.physical[master] += 1
                continue
            cell = cells.get(master)
            if cell is None:
                raise CheckError("%s: cell %s is in no Liberty read" % (name, master))
            if cell.kind == "unusable":
                raise CheckError("%s: cell %s has a function that this check cannot model" % (name, master))
            index = len(self.names)
            self.names.append(name)
            self.cells.append(cell)
            pins = {}
            for pin, expression in connections.items():
                if pin not in cell.inputs and pin not in cell.outputs:
                    raise CheckError("%s: %s has no signal pin %s" % (name, master, pin))
                if not expression.strip():
                    continue
                nets = netlist.bits(expression, name)
                if len(nets) != 1 and cell.kind != "memory":
                    raise CheckError("%s: pin %s is connected to %d bits" % (name, pin, len(nets)))
                pins[pin] = nets
                for net in nets:
                    if pin in cell.outputs:
                        self.add_driver(net, (index, pin))
                    elif not net.startswith("'"):
                        self.loads[net].append((index, pin))
            self.pins.append({pin: nets[0] for pin, nets in pins.items() if len(nets) == 1})
            self.pins[-1].update({pin: None for pin in cell.inputs if pin not in pins})
            self.outputs.append([net for pin in cell.outputs for net in pins.get(pin, [])])

        for port, direction in netlist.ports.items():
            if direction != "input":
                continue
            for net in netlist.bits(port, "port"):
                self.add_driver(net, ("port", port))

        for left, right in netlist.assigns:
            targets = netlist.bits(left, "assign")
            sources = netlist.bits(right, "assign")
            if len(targets) != len(sources):
                raise CheckError("assign %s = %s: widths differ" % (left, right))
            for target, source in zip(targets, sources):
                self.add_driver(target, ("alias", source))

        for tie in ties:
            port, _, value = tie.partition("=")
            if port not in netlist.ports or netlist.ports[port] != "input" or value not in ("0", "1"):
                raise CheckError("--tie %s: needs an input port of the netlist and 0 or 1" % tie)
            for net in netlist.bits(port, "tie"):
                self.constant[net] = int(value)

        self.propagate_constants()

    def add_driver(self, net, driver):
        if net.startswith("'"):
            raise CheckError("constant %s is driven" % net)
        if net in self.driver:
            raise CheckError("net %s has more than one driver" % net)
        self.driver[net] = driver

    def resolve(self, net):
        seen = set()
        while net in self.driver and self.driver[net][0] == "alias":
            if net in seen:
                raise CheckError("assign loop at %s" % net)
            seen.add(net)
            net = self.driver[net][1]
        return net

    def value(self, net):
        if net is None:
            raise CheckError("an unconnected input pin is read")
        if net.startswith("'"):
            return int(net[1])
        return self.constant.get(net)

    # Constants come from tie cells and tied ports and spread through logic
    def propagate_constants(self):
        for net, driver in list(self.driver.items()):
            if driver[0] == "alias":
                for load in self.loads.pop(net, []):
                    self.loads[self.resolve(net)].append(load)
        work = list(self.constant)
        for index, cell in enumerate(self.cells):
            if cell.kind == "logic" and not cell.inputs:
                work += self.evaluate_constants(index)
        while work:
            net = work.pop()
            for index, _ in self.loads.get(net, []):
                if self.cells[index].kind == "logic":
                    work += self.evaluate_constants(index)

    def evaluate_constants(self, index):
        cell = self.cells[index]
        values = {pin: self.value(self.net(index, pin)) for pin in cell.inputs}
        found = []
        for pin, function in cell.outputs.items():
            net = self.pins[index].get(pin)
            if net is None or net in self.constant:
                continue
            result = evaluate(function, values, ThreeValued)
            if result is not None:
                self.constant[net] = result
                found.append(net)
        return found

    def net(self, index, pin):
        net = self.pins[index].get(pin)
        return None if net is None else self.resolve(net)

    def driver_of(self, net):
        return self.driver.get(self.resolve(net))


# ============================================================================
# Clock paths
# ============================================================================

class ClockPath:
    def __init__(self, root, gate, open_gate):
        self.root = root
        self.gate = gate
        self.open_gate = open_gate


def trace_clock(design, net, memo):
    """Root port and first clock gate above a clock pin."""
    path = []
    while True:
        net = design.resolve(net)
        if net in memo:
            result = memo[net]
            break
        path.append(net)
        driver = design.driver.get(net)
        if driver is None:
            raise CheckError("clock net %s has no driver" % net)
        if driver[0] == "port":
            result = ClockPath(driver[1], None, False)
            break
        index, pin = driver
        cell = design.cells[index]
        if cell.kind == "gate" and pin == cell.gate_pins["out"]:
            above = trace_clock(design, design.net(index, cell.gate_pins["clock"]), memo)
            enable = design.value(design.net(index, cell.gate_pins["enable"]))
            test = design.value(design.net(index, cell.gate_pins["test"]))
            result = ClockPath(above.root, index, enable == 1 or test == 1)
            break
        through = transparent_input(cell)
        if through is None:
            raise CheckError("clock net %s is driven by %s (%s), which is no buffer, inverter or clock gate"
                             % (net, design.names[index], cell.name))
        net = design.net(index, through[0])
        if net is None:
            raise CheckError("%s (%s) on a clock path has no input" % (design.names[index], cell.name))
    for visited in path:
        memo[visited] = result
    return result


# ============================================================================
# Register groups
# ============================================================================

SYNTHESIS_SUFFIX = re.compile(r"\$[\w$]*$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")
SPARE_PREFIX = "spare_"


def register_group(name):
    return BIT_INDEX.sub("", SYNTHESIS_SUFFIX.sub("", name))


def pattern_expression(pattern):
    return re.compile("^%s$" % re.escape(pattern).replace(r"\*", r"[^.]*"))


def read_exceptions(path):
    entries = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError("cannot read exception list %s: %s" % (path, error))
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = line.split(None, 1)
        if len(parts) < 2 or len(parts[1].split()) < 3:
            raise CheckError("%s:%d: an entry needs a group and a written reason" % (path, number))
        entries.append((parts[0], parts[1], pattern_expression(parts[0])))
    return entries


# ============================================================================
# Decision diagrams
# ============================================================================

class Diagrams:
    """Reduced ordered decision diagrams, with node 0 false and node 1 true."""

    def __init__(self, limit):
        self.variable = [1 << 30, 1 << 30]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.cache = {}
        self.limit = limit

    def node(self, variable, low, high):
        if low == high:
            return low
        key = (variable, low, high)
        found = self.unique.get(key)
        if found is None:
            found = len(self.variable)
            if found > self.limit:
                raise Undecided("its decision diagram passes %d nodes" % self.limit)
            self.variable.append(variable)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = found
        return found

    def ite(self, f, g, h):
        if f < 2:
            return g if f == 1 else h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = ("ite", f, g, h)
        if key in self.cache:
            return self.cache[key]
        top = min(self.variable[f], self.variable[g], self.variable[h])
        f0, f1 = self.branches(f, top)
        g0, g1 = self.branches(g, top)
        h0, h1 = self.branches(h, top)
        result = self.node(top, self.ite(f0, g0, h0), self.ite(f1, g1, h1))
        self.cache[key] = result
        return result

    def branches(self, f, top):
        if self.variable[f] == top:
            return self.low[f], self.high[f]
        return f, f

    def constant(self, value):
        return value

    def invert(self, f):
        return self.ite(f, 0, 1)

    def both(self, f, g):
        return self.ite(f, g, 0)

    def either(self, f, g):
        return self.ite(f, 1, g)

    def differ(self, f, g):
        return self.ite(f, self.invert(g), g)

    def restrict(self, f, variable, value):
        if f < 2 or self.variable[f] > variable:
            return f
        if self.variable[f] == variable:
            return self.high[f] if value else self.low[f]
        key = ("restrict", f, variable, value)
        if key not in self.cache:
            self.cache[key] = self.node(self.variable[f], self.restrict(self.low[f], variable, value),
                                        self.restrict(self.high[f], variable, value))
        return self.cache[key]

    def path(self, f, target):
        """Variable values on one path from f to the target terminal."""
        values = {}
        while f > 1:
            low, high = self.low[f], self.high[f]
            take_low = low == target or (low > 1 and high != target)
            values[self.variable[f]] = 0 if take_low else 1
            f = low if take_low else high
        if f != target:
            raise CheckError("no path to %d in a decision diagram" % target)
        return values


# ============================================================================
# Hold analysis
# ============================================================================

def analyse_group(design, members, node_limit):
    """Class of each flop of one ungated register group.

    A flop holds when some setting of the nets outside the group's own
    feedback logic makes its next state equal its state whatever the values
    of the group's own flops. Those outside nets are taken as free, which can
    only add settings, so a hold is never missed.
    """
    own = {}
    for index in members:
        for pin, net in design.pins[index].items():
            if pin in design.cells[index].outputs and net is not None:
                own[design.resolve(net)] = (index, pin)

    # Logic reached from the group's own outputs
    reached = set(own)
    work = list(own)
    while work:
        net = work.pop()
        for index, _ in design.loads.get(net, []):
            if design.cells[index].kind != "logic":
                continue
            for output in design.outputs[index]:
                output = design.resolve(output)
                if output not in reached and output not in design.constant:
                    reached.add(output)
                    work.append(output)

    classes = {}
    for index in members:
        try:
            classes[index] = classify_flop(design, index, own, reached, node_limit)
        except Undecided as error:
            raise Undecided("%s: %s" % (design.names[index], error))
    return classes


class HoldCone:
    """Next state of one flop over its feedback logic."""

    def __init__(self, design, flop, own, reached, deepest_first=True):
        self.deepest_first = deepest_first
        self.design = design
        self.flop = flop
        self.own = own
        self.reached = reached
        cell = design.cells[flop]
        self.data_nets = [design.net(flop, pin) for pin in cell.data_pins]

        # Own flops in the cone, and the logic depth of every cone net
        self.flops = set()
        self.depth = {}
        stack = [net for net in self.data_nets if net is not None]
        while stack:
            net = stack[-1]
            if net in self.depth:
                stack.pop()
                continue
            if design.value(net) is not None or net in own or net not in reached:
                if net in own:
                    self.flops.add(own[net][0])
                self.depth[net] = 0
                stack.pop()
                continue
            index, _ = design.driver[net]
            inputs = [design.net(index, pin) for pin in design.cells[index].inputs]
            pending = [input_net for input_net in inputs if input_net not in self.depth]
            if pending:
                stack += pending
                continue
            self.depth[net] = 1 + max([self.depth[input_net] for input_net in inputs] or [0])
            stack.pop()

    def next_state(self, diagrams, variables, own_values=None, free_values=None):
        """Diagram of the next state, with fixed values in place of some variables."""
        design = self.design
        functions = {}

        def variable_for(key):
            if key not in variables:
                variables[key] = len(variables)
            return diagrams.node(variables[key], 0, 1)

        def leaf(net):
            value = design.value(net)
            if value is not None:
                return value
            if net in self.own:
                index, pin = self.own[net]
                cell = design.cells[index]
                if index != self.flop and own_values is not None:
                    state = own_values[index]
                else:
                    state = variable_for(("state", index))
                values = {cell.state: state, cell.state_inverse: diagrams.invert(state)}
                return evaluate(cell.outputs[pin], values, diagrams)
            if net not in self.reached:
                if free_values is not None:
                    return free_values.get(net, 0)
                return variable_for(("free", net))
            return None

        # The walk numbers variables as it meets them. Taking the deepest
        # input first interleaves the bits of most adders and comparators,
        # which keeps their diagrams small, and the other order is the retry.
        def function_of(net):
            stack = [net]
            while stack:
                net = stack[-1]
                if net in functions:
                    stack.pop()
                    continue
                value = leaf(net)
                if value is not None:
                    functions[net] = value
                    stack.pop()
                    continue
                index, _ = design.driver[net]
                cell = design.cells[index]
                inputs = [design.net(index, pin) for pin in cell.inputs]
                pending = [input_net for input_net in inputs if input_net not in functions]
                if pending:
                    sign = 1 if self.deepest_first else -1
                    stack += sorted(pending, key=lambda input_net: sign * self.depth[input_net])
                    continue
                values = {pin: functions[input_net] for pin, input_net in zip(cell.inputs, inputs)}
                for pin, function in cell.outputs.items():
                    output = design.pins[index].get(pin)
                    if output is not None:
                        functions[design.resolve(output)] = evaluate(function, values, diagrams)
                stack.pop()
            return functions[net]

        cell = design.cells[self.flop]
        values = {pin: function_of(net) for pin, net in zip(cell.data_pins, self.data_nets)}
        variable_for(("state", self.flop))
        return evaluate(cell.next_state, values, diagrams)


HOLD_ROUNDS = 100
DEPENDENCE_SAMPLES = 16


def classify_flop(design, flop, own, reached, node_limit):
    cone = HoldCone(design, flop, own, reached)
    if flop not in cone.flops:
        return "load"
    try:
        return refine_hold(design, flop, cone, node_limit)
    except Undecided:
        return refine_hold(design, flop, HoldCone(design, flop, own, reached, False), node_limit)


def refine_hold(design, flop, cone, node_limit):
    """Feedback or hold, by refining samples of the group's own values.

    Each sample of the other own flops narrows the outside settings that could
    hold the flop. A setting that is left is then tried against every own
    value, and the own values that break it become the next sample.
    """
    others = sorted(cone.flops - {flop})
    samples = [dict.fromkeys(others, 0), dict.fromkeys(others, 1)]
    depends = False

    for _ in range(HOLD_ROUNDS):
        diagrams = Diagrams(node_limit)
        variables = {}
        settings = 1
        for sample in samples:
            following = cone.next_state(diagrams, variables, own_values=sample)
            state = variables[("state", flop)]
            low = diagrams.restrict(following, state, 0)
            high = diagrams.restrict(following, state, 1)
            depends = depends or diagrams.differ(low, high) != 0
            settings = diagrams.both(settings, diagrams.both(diagrams.invert(low), high))
            if settings == 0:
                return "feedback" if depends or feeds_back(diagrams, flop, cone, others) else "load"
        names = {number: key[1] for key, number in variables.items() if key[0] == "free"}
        setting = {names[number]: value for number, value in diagrams.path(settings, 1).items()}

        diagrams = Diagrams(node_limit)
        variables = {}
        following = cone.next_state(diagrams, variables, free_values=setting)
        same = diagrams.invert(diagrams.differ(following, diagrams.node(variables[("state", flop)], 0, 1)))
        if same == 1:
            return "hold"
        broken = diagrams.path(same, 0)
        samples.append({index: broken.get(variables.get(("state", index)), 0) for index in others})
    raise Undecided("no decision after %d rounds" % HOLD_ROUNDS)


def feeds_back(diagrams, flop, cone, others):
    """Whether the next state follows the state under a few more samples."""
    chance = random.Random(flop)
    for _ in range(DEPENDENCE_SAMPLES):
        variables = {}
        sample = {index: chance.randint(0, 1) for index in others}
        following = cone.next_state(diagrams, variables, own_values=sample)
        state = variables[("state", flop)]
        if diagrams.restrict(following, state, 0) != diagrams.restrict(following, state, 1):
            return True
    return False


def hold_cell(design, index):
    """The first cell behind the data pin that is no buffer or inverter."""
    cell = design.cells[index]
    pin = "D" if "D" in cell.data_pins else cell.data_pins[0]
    net = design.net(index, pin)
    while True:
        driver = design.driver_of(net)
        if driver is None or driver[0] == "port":
            return "port %s" % (driver[1] if driver else net)
        through = transparent_input(design.cells[driver[0]])
        if through is None:
            return "%s (%s)" % (design.names[driver[0]], design.cells[driver[0]].name)
        net = design.net(driver[0], through[0])


def capture_source(design, index, clocks):
    """Another domain's flop or an input port straight behind the data pin."""
    cell = design.cells[index]
    pin = "D" if "D" in cell.data_pins else cell.data_pins[0]
    net = design.net(index, pin)
    while True:
        driver = design.driver_of(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return "input port %s" % driver[1]
        source = design.cells[driver[0]]
        if source.kind in ("flop", "latch"):
            root = clocks[driver[0]].root
            return "%s register" % root if root != clocks[index].root else None
        through = transparent_input(source)
        if through is None:
            return None
        net = design.net(driver[0], through[0])


# ============================================================================
# Check
# ============================================================================

PLURALS = {"flop": "flops", "latch": "latches", "memory": "memories", "gate": "gates"}


def summary_name(group, logic_spares):
    """A group name with its generate indices replaced by a star."""
    if group.startswith(SPARE_PREFIX) and group not in logic_spares:
        return SPARE_PREFIX + "*_" + group.rsplit("_", 2)[1] + "_*"
    scope, _, register = group.rpartition(".")
    return (re.sub(r"\[\d+\]", "[*]", scope) + "." if scope else "") + register


def check(args):
    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    exceptions = read_exceptions(args.exceptions)
    design = Design(read_netlist(args.netlist), cells, set(args.physical), args.tie)
    failures = []
    logic_spares = set()
    if args.changes:
        logic_spares = used_spares(args.changes)
        require_spares(logic_spares, [name for name in design.names if name.startswith(SPARE_PREFIX)])

    # Clock of every sequential cell
    memo = {}
    clocks = {}
    driven = defaultdict(Counter)
    for index, cell in enumerate(design.cells):
        if cell.kind not in ("flop", "latch", "gate", "memory"):
            continue
        pins = [cell.gate_pins["clock"]] if cell.kind == "gate" else sorted(cell.clock_pins)
        for pin in pins:
            net = design.net(index, pin)
            if net is None:
                raise CheckError("%s: clock pin %s is unconnected" % (design.names[index], pin))
            clocks[index] = trace_clock(design, net, memo)
            if clocks[index].gate is not None:
                driven[clocks[index].gate][cell.kind] += 1

    flops = [index for index, cell in enumerate(design.cells) if cell.kind == "flop"]
    latches = [index for index, cell in enumerate(design.cells) if cell.kind == "latch"]
    gates = [index for index, cell in enumerate(design.cells) if cell.kind == "gate"]
    if not flops:
        raise CheckError("%s has no flops" % args.netlist)
    gated = {index for index in flops if clocks[index].gate is not None and not clocks[index].open_gate}
    for index in gates:
        if not driven[index]:
            failures.append("clock gate %s drives no clock pin" % design.names[index])
    for index in sorted({clocks[index].gate for index in flops if clocks[index].open_gate}):
        failures.append("clock gate %s is held open by a constant" % design.names[index])

    # Spare flops load their tied data every cycle on an ungated leaf, so
    # they need no exception entry. A spare clock gate would drive nothing.
    # A spare that the change list uses is a register like any other.
    spares = [index for index in flops
              if design.names[index].startswith(SPARE_PREFIX) and design.names[index] not in logic_spares]
    for index in spares:
        if clocks[index].gate is not None:
            failures.append("spare flop %s is clocked behind the clock gate %s" % (
                design.names[index], design.names[clocks[index].gate]))
        loose = [pin for pin in design.cells[index].data_pins
                 if design.value(design.net(index, pin)) is None]
        if loose:
            failures.append("spare flop %s has %s not tied" % (design.names[index], " ".join(loose)))
    for index in gates:
        if design.names[index].startswith(SPARE_PREFIX):
            failures.append("%s is a spare clock gate, which no spare island may hold" % design.names[index])

    # Register groups
    groups = defaultdict(list)
    for index in flops:
        groups[register_group(design.names[index])].append(index)
    rows = []
    used = set()
    kinds = Counter()
    for group in sorted(groups):
        members = [index for index in groups[group] if index not in gated]
        if not members:
            continue
        if len(members) != len(groups[group]):
            failures.append("%s: %d of %d flops are gated" % (
                group, len(groups[group]) - len(members), len(groups[group])))
        roots = "/".join(sorted({clocks[index].root for index in members}))
        listed = [entry for entry in exceptions if entry[2].match(group)]
        try:
            classes = analyse_group(design, members, args.node_limit)
        except Undecided as error:
            kinds["undecided"] += len(members)
            if listed:
                used.update(entry[0] for entry in listed)
                reason = "undecided, listed: %s" % listed[0][1]
            else:
                reason = "UNDECIDED"
                failures.append("%s: no decision on a hold, %s" % (group, error))
            rows.append((group, len(members), roots, reason))
            continue
        count = Counter(classes.values())
        kinds.update(count)
        if count["hold"] and listed:
            used.update(entry[0] for entry in listed)
            reason = "holds, listed: %s" % listed[0][1]
        elif count["hold"]:
            holding = [index for index in members if classes[index] == "hold"]
            reason = "HOLDS WITHOUT A GATE (%d of %d flops)" % (len(holding), len(members))
            failure = "%s: %d of %d flops hold under an enable without a gate, feedback through %s" % (
                group, len(holding), len(members), hold_cell(design, holding[0]))
            if len(holding) < len(members):
                failure += ", holding %s" % " ".join(design.names[index] for index in holding[:4])
            failures.append(failure)
        elif count["feedback"]:
            reason = "feeds back but never holds (counter or state)"
        else:
            sources = {capture_source(design, index, clocks) for index in members}
            reason = "loads every cycle"
            if len(sources) == 1 and None not in sources:
                reason += " from %s" % sources.pop()
        rows.append((group, len(members), roots, reason))

    for pattern, _, expression in exceptions:
        if pattern in used:
            continue
        if any(expression.match(group) for group in groups):
            failures.append("exception %s matches only groups that are gated or never hold (stale entry)"
                            % pattern)
        else:
            failures.append("exception %s matches no register group of the netlist (stale entry)" % pattern)

    # Report
    lines = ["Clock gating of %s" % args.netlist, ""]
    ungated = len(flops) - len(gated)
    lines.append("  %-30s %6d" % ("flops", len(flops)))
    lines.append("  %-30s %6d  %5.1f%%" % ("gated flops", len(gated), 100.0 * len(gated) / len(flops)))
    lines.append("  %-30s %6d  %5.1f%%" % ("ungated flops", ungated, 100.0 * ungated / len(flops)))
    for kind, label in (("load", "loading every cycle"), ("feedback", "feeding back, never holding"),
                        ("hold", "holding"), ("undecided", "undecided")):
        if kinds[kind]:
            lines.append("  %-30s %6d" % ("  " + label, kinds[kind]))
    functional = len(flops) - len(spares)
    functional_gated = len(gated - set(spares))
    lines.append("  %-30s %6d  %5.1f%%" % ("spare flops", len(spares), 100.0 * len(spares) / len(flops)))
    if args.changes:
        lines.append("  %-30s %6d" % ("spare flops used as logic", sum(1 for index in flops
                                                                      if design.names[index] in logic_spares)))
    lines.append("  %-30s %6d" % ("flops without spares", functional))
    lines.append("  %-30s %6d  %5.1f%%" % ("gated flops without spares", functional_gated,
                                           100.0 * functional_gated / functional if functional else 0.0))
    latch_roots = Counter(clocks[index].root for index in latches)
    behind = sum(1 for index in latches if clocks[index].gate is not None)
    lines.append("  %-30s %6d  %s" % ("latches", len(latches), ", ".join(
        ["%d on %s" % (number, root) for root, number in sorted(latch_roots.items())] +
        (["%d behind gates" % behind] if behind else []))))
    lines.append("  %-30s %6d" % ("clock gates", len(gates)))
    for loads, number in sorted(Counter(tuple(sorted(driven[index])) for index in gates).items()):
        label = " and ".join(PLURALS[kind] for kind in loads) or "nothing"
        lines.append("  %-30s %6d" % ("  driving " + label, number))
    for master, number in sorted(design.physical.items()):
        lines.append("  %-30s %6d" % ("skipped " + master, number))

    # Repeated units share one line
    merged = {}
    for group, count, roots, reason in rows:
        key = (summary_name(group, logic_spares), roots, reason)
        first, instances, total = merged.get(key, (group, 0, 0))
        merged[key] = (first, instances + 1, total + count)
    lines += ["", "Ungated register groups", ""]
    lines.append("  %-48s %6s  %-9s %s" % ("group", "flops", "clock", "reason"))
    for (name, roots, reason), (first, instances, total) in sorted(merged.items()):
        label = first if instances == 1 else "%s (x%d)" % (name, instances)
        lines.append("  %-48s %6d  %-9s %s" % (label, total, roots, reason))
    return lines, failures


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(description="Counts gated flops and fails on ungated registers that hold.")
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell used")
    parser.add_argument("--exceptions", required=True, help="ungated holding groups with their reasons")
    parser.add_argument("--physical", nargs="*", default=[], help="masters without logic, such as taps")
    parser.add_argument("--tie", action="append", default=[], help="input port held in the mode, PORT=0|1")
    parser.add_argument("--node-limit", type=int, default=500000, help="decision diagram nodes per flop")
    parser.add_argument("--changes", help="metal-only change list whose connected spares count as logic")
    args = parser.parse_args()

    try:
        lines, failures = check(args)
    except (CheckError, ChangeListError, OSError) as error:
        print("clock gating: %s" % error)
        print("clock gating: FAIL")
        return 2
    print("\n".join(lines))
    print()
    for failure in failures:
        print("clock gating: %s" % failure)
    print("clock gating: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
