#!/usr/bin/env python3
"""Registers behind the SRAM pins and behind the enables of the gates that clock them must have no asynchronous reset"""

import argparse
import re
import sys
from collections import defaultdict

import netlist

REQUIRED_PINS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN")
WRITE_PINS = ("A_ADDR", "A_DIN", "A_BM")
WRITE_ENABLE = "A_WEN"
MAX_WRITE_SOURCES = 12


class LibertyError(Exception):
    pass


# Liberty reader

LIBERTY_TOKEN = re.compile(r"""
    ([ \t\r\f\v]+|\\\r?\n|/\*.*?\*/)
  | ("(?:[^"\\]|\\.)*")
  | ([{}();:,\n])
  | ([^\s{}();:,"\\]+)
""", re.X | re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastindex != 1:
            yield match.group(match.lastindex)
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise LibertyError(f"{path} line {line}: unexpected {text[position]!r}")


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    with open(path) as source:
        items = list(liberty_tokens(source.read(), path))
    root = Group("file", [])
    stack = [root]
    index = 0
    try:
        while index < len(items):
            word = items[index]
            if word == "}":
                if len(stack) == 1:
                    raise LibertyError(f"{path}: unbalanced braces")
                stack.pop()
                index += 1
                continue
            if word in (";", "\n"):
                index += 1
                continue
            following = items[index + 1]
            # Some kit files end an attribute with the line alone
            if following == ":":
                end = index + 2
                while items[end] not in (";", "}", "\n"):
                    end += 1
                stack[-1].attributes[word] = " ".join(unquote(item) for item in items[index + 2:end])
                index = end + (items[end] != "}")
            elif following == "(":
                end = index + 2
                names = [""]
                while items[end] != ")":
                    if items[end] == ",":
                        names.append("")
                    elif items[end] != "\n":
                        names[-1] += unquote(items[end])
                    end += 1
                end += 1
                while end < len(items) and items[end] == "\n":
                    end += 1
                if end < len(items) and items[end] == "{":
                    group = Group(word, [name for name in names if name])
                    stack[-1].groups.append(group)
                    stack.append(group)
                    end += 1
                elif end < len(items) and items[end] == ";":
                    end += 1
                index = end
            else:
                raise LibertyError(f"{path}: unexpected {following!r} after {word!r}")
    except IndexError:
        raise LibertyError(f"{path}: file ends inside a statement") from None
    if len(stack) != 1:
        raise LibertyError(f"{path}: {len(stack) - 1} groups left open")
    return root


# Boolean functions

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'&*|+^()]))")


def parse_expression(text):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"cannot read function {text!r}")
        position = match.end()
        if match.group(1):
            item = ("name", match.group(1))
        elif match.group(2):
            item = ("constant", int(match.group(2)))
        else:
            item = ("operator", match.group(3))
        # A space between two operands is an AND
        starts = item[0] != "operator" or item[1] in "(!"
        ends = items and (items[-1][0] != "operator" or items[-1][1] in ")'")
        if starts and ends:
            items.append(("operator", "&"))
        items.append(item)

    position = 0

    def peek():
        return items[position] if position < len(items) else (None, None)

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def either():
        node = both()
        while peek() in (("operator", "|"), ("operator", "+")):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = exclusive()
        while peek() in (("operator", "&"), ("operator", "*")):
            take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = inverted()
        while peek() == ("operator", "^"):
            take()
            node = ("xor", node, inverted())
        return node

    def inverted():
        if peek() == ("operator", "!"):
            take()
            return ("not", inverted())
        node = operand()
        while peek() == ("operator", "'"):
            take()
            node = ("not", node)
        return node

    def operand():
        kind, value = take() if position < len(items) else (None, None)
        if kind == "name":
            return ("name", value)
        if kind == "constant":
            return ("constant", value)
        if value == "(":
            node = either()
            if take() != ("operator", ")"):
                raise LibertyError(f"unbalanced parentheses in {text!r}")
            return node
        raise LibertyError(f"cannot read function {text!r}")

    try:
        node = either()
    except IndexError:
        raise LibertyError(f"cannot read function {text!r}") from None
    if position != len(items):
        raise LibertyError(f"cannot read function {text!r}")
    return node


def names_in(node):
    if node[0] == "name":
        return {node[1]}
    if node[0] == "constant":
        return set()
    return set().union(*(names_in(part) for part in node[1:]))


def evaluate(node, values):
    kind = node[0]
    if kind == "name":
        return values[node[1]]
    if kind == "constant":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def truth_table(node, support):
    table = []
    for index in range(1 << len(support)):
        values = {pin: index >> bit & 1 for bit, pin in enumerate(support)}
        table.append(evaluate(node, values))
    return table


def single_pin_level(text, wanted):
    """Pin of a one-pin expression and the level at which the expression is `wanted`"""
    node = parse_expression(text)
    pins = names_in(node)
    if len(pins) != 1:
        raise LibertyError(f"expression {text!r} has {len(pins)} pins")
    pin = pins.pop()
    levels = [level for level in (0, 1) if evaluate(node, {pin: level}) == wanted]
    if len(levels) != 1:
        raise LibertyError(f"expression {text!r} does not depend on {pin}")
    return pin, levels[0]


# Cell views

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.tables = {}
        self.register_outputs = {}
        self.asynchronous = {}
        self.clocks = []
        self.gate_inputs = []
        self.write_level = None
        self.write_level_source = None
        self.problems = {}


def is_true(attributes, name):
    return attributes.get(name, "").lower() == "true"


def cell_view(group):
    cell = Cell(group.names[0])
    pins = {}
    for pin in group.find("pin") + [pin for bus in group.find("bus") for pin in bus.find("pin")]:
        for name in pin.names:
            pins[name] = pin.attributes
    inputs = {name for name, view in pins.items() if view.get("direction") == "input"}

    state = []
    for storage in group.find("ff") + group.find("latch"):
        cell.kind = "register"
        state = storage.names
        for attribute in ("clocked_on", "clocked_on_also", "enable"):
            if attribute in storage.attributes:
                cell.clocks += sorted(names_in(parse_expression(storage.attributes[attribute])))
        for attribute in ("clear", "preset"):
            if attribute in storage.attributes:
                pin, active = single_pin_level(storage.attributes[attribute], 1)
                cell.asynchronous[pin] = 1 - active
    if "clock_gating_integrated_cell" in group.attributes:
        cell.kind = "gate"
        cell.clocks = [name for name, view in pins.items() if is_true(view, "clock_gate_clock_pin")]
        cell.gate_inputs = [name for name, view in pins.items()
                            if is_true(view, "clock_gate_enable_pin") or is_true(view, "clock_gate_test_pin")]
    if group.find("memory"):
        cell.kind = "macro"
        cell.clocks = [name for name, view in pins.items() if is_true(view, "clock")]

    for name, view in pins.items():
        if view.get("direction") != "output" or cell.kind in ("gate", "macro"):
            continue
        if "three_state" in view:
            cell.problems[name] = f"{name} is three-state"
            continue
        if "function" not in view:
            continue
        node = parse_expression(view["function"])
        if cell.kind == "register":
            levels = [dict(zip(state, (level, 1 - level))) for level in (0, 1)]
            if not names_in(node) <= set(state) or \
                    [evaluate(node, values) for values in levels] not in ([0, 1], [1, 0]):
                cell.problems[name] = f"{name} is not a register output"
                continue
            cell.register_outputs[name] = evaluate(node, levels[0])
            continue
        support = sorted(names_in(node))
        unknown = [pin for pin in support if pin not in inputs]
        if unknown:
            cell.problems[name] = f"function of {name} names {', '.join(unknown)}"
            continue
        cell.tables[name] = (support, truth_table(node, support))

    # The write enable's active level, where the macro's Liberty gives one
    for memory_write in [write for bus in group.find("bus") for write in bus.find("memory_write")]:
        text = memory_write.attributes.get("enable")
        if text:
            pin, level = single_pin_level(text, 1)
            if pin == WRITE_ENABLE:
                cell.write_level = level
                cell.write_level_source = "the macro's Liberty"
    return cell


def read_library(paths):
    library = {}
    for path in paths:
        root = read_liberty(path)
        for top in root.find("library"):
            for group in top.find("cell"):
                library[group.names[0]] = cell_view(group)
    return library


# Constants

def fixed_value(cell, output, fixed):
    support, table = cell.tables[output]
    seen = set()
    for index, value in enumerate(table):
        if all(index >> bit & 1 == fixed[pin] for bit, pin in enumerate(support) if pin in fixed):
            seen.add(value)
    return seen.pop() if len(seen) == 1 else None


SENSITIVE = {}


def sensitive(cell, output, fixed):
    """Inputs that the output still depends on, given the fixed ones"""
    key = (cell.name, output, tuple(sorted(fixed.items())))
    if key in SENSITIVE:
        return SENSITIVE[key]
    support, table = cell.tables[output]
    result = []
    for bit, pin in enumerate(support):
        if pin in fixed:
            continue
        for index in range(len(table)):
            if index >> bit & 1:
                continue
            if any(index >> other & 1 != fixed[name] for other, name in enumerate(support) if name in fixed):
                continue
            if table[index] != table[index | 1 << bit]:
                result.append(pin)
                break
    SENSITIVE[key] = result
    return result


def known_inputs(design, instance, support, values):
    return {pin: values[design.net(instance, pin)] for pin in support if design.net(instance, pin) in values}


def propagate(design, library, seeds, base):
    """Nets whose value the seeds fix, carried forward through the logic"""
    values = dict(base)
    values.update(seeds)
    queue = list(seeds)
    while queue:
        net = queue.pop()
        for instance, _ in design.loads.get(net, []):
            if instance == "port":
                continue
            cell = library[design.master(instance)]
            for output, (support, _) in cell.tables.items():
                target = design.net(instance, output)
                if target is None or target in values:
                    continue
                value = fixed_value(cell, output, known_inputs(design, instance, support, values))
                if value is not None:
                    values[target] = value
                    queue.append(target)
    return values


def tie_constants(design, library):
    seeds = {net: int(net[-1]) for net in design.loads if net in ("1'b0", "1'b1")}
    for master, pins in design.instances.values():
        for output, (support, table) in library[master].tables.items():
            if not support and pins.get(output):
                seeds[pins[output]] = table[0]
    return propagate(design, library, seeds, {})


# Tracing

class Trace:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.faults = set()

    def driver(self, net):
        try:
            return self.design.driver(net)
        except netlist.NetlistError as error:
            self.faults.add(str(error))
            return None

    def cone(self, roots, constants):
        """First register level behind the roots, the nets where it stops, and the logic in evaluation order"""
        design = self.design
        registers = set()
        boundary = set()
        logic = set()
        order = []
        state = {}

        def inputs(net):
            if net in constants:
                return []
            driver = self.driver(net)
            if driver is None:
                self.faults.add(f"net {net} is undriven")
                return []
            instance, pin = driver
            if instance == "port":
                boundary.add(net)
                return []
            cell = self.library[design.master(instance)]
            if cell.kind in ("register", "macro"):
                registers.add(instance)
                boundary.add(net)
                return []
            if cell.kind == "gate":
                self.faults.add(f"clock gate {short(instance)} drives logic behind an SRAM pin or a gate enable")
                return []
            if pin not in cell.tables:
                problem = cell.problems.get(pin, f"no function for {pin}")
                self.faults.add(f"{cell.name} {short(instance)}: {problem}")
                return []
            support, _ = cell.tables[pin]
            missing = [name for name in support if design.net(instance, name) is None]
            if missing:
                self.faults.add(f"{short(instance)}: {', '.join(missing)} unconnected")
                return []
            logic.add(net)
            fixed = known_inputs(design, instance, support, constants)
            return [design.net(instance, name) for name in sensitive(cell, pin, fixed)]

        for root in roots:
            if root in state:
                continue
            state[root] = "open"
            stack = [(root, iter(inputs(root)))]
            while stack:
                net, pending = stack[-1]
                following = next(pending, None)
                if following is None:
                    stack.pop()
                    state[net] = "done"
                    if net in logic:
                        order.append(net)
                    continue
                if state.get(following) == "open":
                    self.faults.add(f"combinational loop through {following}")
                    continue
                if following in state:
                    continue
                state[following] = "open"
                stack.append((following, iter(inputs(following))))
        return registers, boundary, order

    def clock_gates(self, register, constants):
        """Clock gates on a register's clock path, nearest first"""
        design = self.design
        gates = []
        clocks = self.library[design.master(register)].clocks
        if not clocks:
            self.faults.add(f"{design.master(register)} {short(register)}: no clock pin")
        for pin in clocks:
            net = design.net(register, pin)
            for _ in range(1000):
                if net is None:
                    self.faults.add(f"clock path of {short(register)} is unconnected")
                    break
                if net in constants:
                    break
                driver = self.driver(net)
                if driver is None:
                    self.faults.add(f"clock net {net} of {short(register)} is undriven")
                    break
                instance, output = driver
                if instance == "port":
                    break
                cell = self.library[design.master(instance)]
                if cell.kind == "gate":
                    gates.append(instance)
                    net = design.net(instance, cell.clocks[0]) if cell.clocks else None
                    continue
                if output in cell.tables:
                    support, _ = cell.tables[output]
                    following = sensitive(cell, output, known_inputs(design, instance, support, constants))
                    if len(following) == 1:
                        net = design.net(instance, following[0])
                        continue
                self.faults.add(f"clock of {short(register)} passes through {cell.name} {short(instance)}")
                break
            else:
                self.faults.add(f"clock path of {short(register)} loops")
        return gates


def variables(design, library, registers, boundary):
    """Free inputs of a cone: one per register, with the level of each of its output nets, and one per other net"""
    result = []
    taken = set()
    for register in sorted(registers):
        outputs = library[design.master(register)].register_outputs
        nets = [(design.net(register, pin), inverted) for pin, inverted in outputs.items()
                if design.net(register, pin) in boundary]
        if nets:
            result.append((register, nets))
            taken.update(net for net, _ in nets)
    result += [(net, [(net, 0)]) for net in sorted(boundary - taken)]
    return result


def evaluate_cone(design, library, order, values):
    for net in order:
        instance, pin = design.driver(net)
        support, table = library[design.master(instance)].tables[pin]
        index = sum(values.get(design.net(instance, name), 0) << bit for bit, name in enumerate(support))
        values[net] = table[index]


def write_condition(trace, macro, ties, level):
    """Cone inputs with the same value in every assignment that writes, or None"""
    design, library = trace.design, trace.library
    net = design.net(macro, WRITE_ENABLE)
    if net is None:
        trace.faults.add(f"{macro}/{WRITE_ENABLE} unconnected")
        return None
    if net in ties:
        if ties[net] != level:
            trace.faults.add(f"{macro}/{WRITE_ENABLE} is tied inactive")
            return None
        return []
    faults = len(trace.faults)
    registers, boundary, order = trace.cone([net], ties)
    if len(trace.faults) > faults:
        trace.faults.add(f"{macro}/{WRITE_ENABLE} cannot be evaluated")
        return None
    inputs = variables(design, library, registers, boundary)
    if len(inputs) > MAX_WRITE_SOURCES:
        trace.faults.add(f"{macro}/{WRITE_ENABLE} depends on {len(inputs)} registers and ports, "
                         f"more than {MAX_WRITE_SOURCES}")
        return None

    writes = []
    for assignment in range(1 << len(inputs)):
        values = dict(ties)
        for bit, (_, nets) in enumerate(inputs):
            for source, inverted in nets:
                values[source] = (assignment >> bit & 1) ^ inverted
        evaluate_cone(design, library, order, values)
        if values[net] == level:
            writes.append(assignment)
    if not writes:
        trace.faults.add(f"{macro}/{WRITE_ENABLE} is never active")
        return None

    held = []
    for bit, (name, nets) in enumerate(inputs):
        levels = {assignment >> bit & 1 for assignment in writes}
        if len(levels) == 1:
            held.append((name, nets, levels.pop()))
    return held


# Reset pins

def through_buffers(design, library, net):
    """Driver behind buffers and inverters"""
    for _ in range(64):
        if net is None:
            return ("unconnected", "")
        if net.startswith("1'b"):
            return ("constant", net[3:])
        try:
            driver = design.driver(net)
        except netlist.NetlistError:
            return ("several drivers", net)
        if driver is None:
            return ("undriven", net)
        instance, pin = driver
        if instance == "port":
            return ("port", pin)
        cell = library[design.master(instance)]
        support, table = cell.tables.get(pin, (None, None))
        if support is not None and len(support) == 1 and table in ([0, 1], [1, 0]):
            net = design.net(instance, support[0])
        else:
            return ("cell", instance)
    return ("loop", net)


def cleared(design, library, ties, register):
    """Asynchronous pins of a register that do not rest at their inactive level"""
    sources = []
    for pin, rest in sorted(library[design.master(register)].asynchronous.items()):
        net = design.net(register, pin)
        if net is None:
            sources.append(f"{pin} unconnected")
        elif ties.get(net) != rest:
            sources.append(f"{pin} from {describe(design, through_buffers(design, library, net))}")
    return sources


def describe(design, source):
    kind, name = source
    if kind == "cell":
        return f"{design.master(name)} {short(name)}"
    return f"{kind} {name}"


def short(name):
    return name.split("$")[0]


def bus_name(name):
    return re.sub(r"\[\d+\]$", "[*]", short(name))


# Check

def trace_pins(trace, ties, macro, counts, reaches, lines):
    """Level 1 registers of every input pin of one macro"""
    design, library = trace.design, trace.library
    cell = library[design.master(macro)]
    level = 1 if cell.write_level is None else cell.write_level
    held = write_condition(trace, macro, ties, level)
    if held is not None:
        seeds = {net: value ^ inverted for _, nets, value in held for net, inverted in nets}
        write_constants = propagate(design, library, seeds, ties)
        listed = ", ".join(f"{short(name)}={value}" for name, _, value in held) or "nothing"
        source = cell.write_level_source or "default level"
        lines.append(f"write   {short(macro)}: {WRITE_ENABLE}={level} ({source}) holds {listed}")

    for pin, view in sorted(design.masters[cell.name].items()):
        if view["direction"] != "input" or view["use"] in ("POWER", "GROUND"):
            continue
        group = counts[pin.split("[")[0]]
        group["pins"] += 1
        net = design.net(macro, pin)
        if net is None:
            group["unconnected"] += 1
            trace.faults.add(f"{short(macro)}/{pin} unconnected")
            continue
        if net in ties:
            group["tied"] += 1
            continue
        if pin in cell.clocks:
            group["clock"] += 1
            continue
        # A lane read takes its address from the schedule registers, which are
        # reset asynchronously, but only a write changes a table. Address, data
        # and mask are therefore traced with the write's registers held.
        constants = ties
        if pin.split("[")[0] in WRITE_PINS:
            if held is None:
                group["untraced"] += 1
                continue
            constants = write_constants
        if net in constants:
            group["fixed in a write"] += 1
            continue
        registers, _, _ = trace.cone([net], constants)
        group["traced"] += 1
        group["registers"] += len(registers)
        for register in registers:
            reaches.setdefault(register, []).append(f"{short(macro)}/{pin}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    design = netlist.load(options.netlist, options.lef)
    try:
        library = read_library(options.liberty)
    except (LibertyError, OSError) as error:
        sys.exit(f"FAIL liberty: {error}")
    trace = Trace(design, library)

    # Every cell needs a view
    masters = {master for master, _ in design.instances.values()}
    unknown = sorted(masters - set(library))
    if unknown:
        return finish(options.report, [f"FAIL sram_trace    {len(unknown)} cells without a Liberty view"]
                      + [f"FAIL   no Liberty view of {master}" for master in unknown])

    # Level 1
    ties = tie_constants(design, library)
    macros = sorted(name for name, (master, _) in design.instances.items() if library[master].kind == "macro")
    if not macros:
        trace.faults.add("no SRAM macro found")
    lines = []
    counts = defaultdict(lambda: defaultdict(int))
    reaches = {}
    for macro in macros:
        trace_pins(trace, ties, macro, counts, reaches, lines)

    for group in list(REQUIRED_PINS) + sorted(set(counts) - set(REQUIRED_PINS)):
        kinds = ("traced", "fixed in a write", "tied", "clock", "untraced", "unconnected")
        parts = [f"{counts[group][kind]} {kind}" for kind in kinds if counts[group][kind]]
        if counts[group]["traced"]:
            parts.append(f"{counts[group]['registers']} registers at level 1")
        lines.append(f"{group:12} {counts[group]['pins']:4} pins: {', '.join(parts)}")
        if macros and group in REQUIRED_PINS and not counts[group]["registers"]:
            trace.faults.add(f"no register found at {group}")

    # Level 2
    gate_registers = {}
    behind = defaultdict(list)
    for register in sorted(reaches):
        for gate in trace.clock_gates(register, ties):
            if gate not in gate_registers:
                nets = [design.net(gate, pin) for pin in library[design.master(gate)].gate_inputs]
                gate_registers[gate], _, _ = trace.cone([net for net in nets if net], ties)
            for source in gate_registers[gate]:
                behind[source].append((gate, register))

    # Verdicts
    lines.append(f"{'FAIL' if trace.faults else 'PASS'} sram_trace    {len(macros)} SRAMs, "
                 f"{sum(group['pins'] for group in counts.values())} input pins, {len(trace.faults)} faults")
    lines += [f"FAIL   {fault}" for fault in sorted(trace.faults)]

    level_one = defaultdict(list)
    for register in sorted(reaches):
        for source in cleared(design, library, ties, register):
            level_one[(bus_name(register), source)].append(register)
    lines.append(f"{'FAIL' if level_one or not reaches else 'PASS'} sram_pins     {len(reaches)} registers at level 1, "
                 f"{sum(len(names) for names in level_one.values())} with a reset or set not tied off")
    for (name, source), registers in sorted(level_one.items()):
        pins = sorted({pin for register in registers for pin in reaches[register]})
        lines.append(f"FAIL   {name} ({len(registers)}) {source}, reaches {pins[0]}{more(pins)}")

    level_two = defaultdict(list)
    for register in sorted(behind):
        for source in cleared(design, library, ties, register):
            level_two[(bus_name(register), source)].append(register)
    lines.append(f"{'FAIL' if level_two else 'PASS'} sram_gates    {len(gate_registers)} clock gates load the level 1 "
                 f"registers, {len(behind)} registers at level 2, "
                 f"{sum(len(names) for names in level_two.values())} with a reset or set not tied off")
    for (name, source), registers in sorted(level_two.items()):
        paths = sorted({path for register in registers for path in behind[register]})
        gate, register = paths[0]
        pins = sorted({pin for _, loaded in paths for pin in reaches[loaded]})
        lines.append(f"FAIL   {name} ({len(registers)}) {source}, enables {short(gate)}, "
                     f"which clocks {short(register)} at {reaches[register][0]}{more(pins)}")

    return finish(options.report, lines)


def more(items):
    return f" and {len(items) - 1} more pins" if len(items) > 1 else ""


def finish(path, lines):
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if any(line.startswith("FAIL") for line in lines) else 0


if __name__ == "__main__":
    sys.exit(main())
