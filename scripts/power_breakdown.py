#!/usr/bin/env python3
"""Power of one sign-off power run by cell class, by unit and by register group"""

import argparse
import bisect
import json
import os
import re
import sys
from collections import Counter, defaultdict, deque

import netlist

FLOP = re.compile(r"sg13g2_s?df\w+_\d+$")
LATCH = re.compile(r"sg13g2_dl[hl]\w*_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
SRAM = re.compile(r"RM_IHPSG13_\w+$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp|tiehi|tielo)\w*$")
CLOCK_PINS = {"CLK", "GATE", "GATE_N", "A_CLK"}
CLOCK_PORTS = ["clk_core", "clk_apb"]

CLASSES = ["flip-flops and latches", "clock tree", "clock gates", "combinational", "SRAMs", "physical"]

LANE_PARTS = [
    ("u_coefficients.", "u_coefficients"),
    ("u_z_fit.", "u_z_fit"),
    (r"unit\[\d+\]\.u_hit\.", "unit[*].u_hit"),
    ("u_geometry.", "u_geometry"),
    ("u_arc_length.", "u_arc_length"),
    (r"context_store\[\d+\]\.", "context_store[*]"),
]
TOP_UNITS = ["u_t0_solver", "u_event_seq", "u_seg_unpack", "u_trk_format", "u_core_link", "u_apb_regs"]
SYNCHRONIZERS = "u_reset_*"
TOP_LEVEL = "top level"
SHARED_TREE = "shared clock tree"
UNREACHED = "no register reached"

# A flop is clocked in every cycle when its clock pin toggles within this fraction of its port's rate
EVERY_CYCLE = 0.02
RARE_CHANGE = 0.05
QUIET_LISTED = 20


class InputError(Exception):
    pass


# Inputs
def read_report(folder):
    path = os.path.join(folder, "report.json")
    with open(path) as source:
        report = json.load(source)
    figures = report.get("figures", {})
    for key in ("power_mw", "workload_ns"):
        if key not in figures:
            raise InputError(f"{path}: no figure {key}")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    return figures, notes


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    instances = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line {line.strip()[:120]!r}") from None
            if fields[0] in instances:
                raise InputError(f"{path}:{number}: instance {fields[0]} twice")
            instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_activity(folder):
    """Pin or port name to (transition density per second, fraction of time high)"""
    path = os.path.join(folder, "activity", "activity.tcl")
    line_format = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    closed = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            match = line_format.match(line)
            if match is None:
                # the sign-off's own lines that apply the table close the file
                if line.startswith("foreach ") and activity:
                    closed = True
                    break
                raise InputError(f"{path}:{number}: unparsed line {line[:120]!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not closed:
        raise InputError(f"{path}: ends before the lines that apply the activity")
    return activity


def read_functions(path):
    """Output pin functions of the combinational cells, as Python expressions on truth tables"""
    cell_line = re.compile(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)')
    pin_line = re.compile(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)')
    function_line = re.compile(r'\s*function\s*:\s*"([^"]*)"')
    functions = defaultdict(dict)
    cell = pin = None
    with open(path) as source:
        for line in source:
            match = cell_line.match(line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = pin_line.match(line)
            if match:
                pin = match.group(1)
                continue
            match = function_line.match(line)
            if match and cell and pin:
                text = match.group(1)
                if re.search(r"[^\w\s!*+^()]", text):
                    continue
                python = text.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[cell][pin] = compile(python, f"{cell}.{pin}", "eval")
    if not functions:
        raise InputError(f"{path}: no cell functions")
    return functions


# Names
def unit_of(name):
    match = re.match(r"g_lane\[(\d+)\]\.u_fit_lane\.", name)
    if match:
        rest = name[match.end():]
        for pattern, part in LANE_PARTS:
            if re.match(pattern, rest):
                return f"g_lane[{match.group(1)}] {part}"
        return f"g_lane[{match.group(1)}] other"
    match = re.match(r"g_sl\[(\d+)\]\.u_xt_port\.", name)
    if match:
        return f"g_sl[{match.group(1)}] u_xt_port"
    for unit in TOP_UNITS:
        if name.startswith(unit + "."):
            return unit
    if re.match(r"u_reset_\w+\.", name):
        return SYNCHRONIZERS
    return TOP_LEVEL


def fold(name):
    return re.sub(r"\[\d+\](?=[. ])", "[*]", name)


def unit_order(unit):
    match = re.match(r"g_lane\[(\d+)\] (.*)", unit)
    if match:
        parts = [part for _, part in LANE_PARTS] + ["other"]
        return (0, int(match.group(1)), parts.index(match.group(2)))
    match = re.match(r"g_lane\[\*\] (.*)", unit)
    if match:
        parts = [part for _, part in LANE_PARTS] + ["other"]
        return (0, 0, parts.index(match.group(1)))
    match = re.match(r"g_sl\[(\d+|\*)\]", unit)
    if match:
        return (1, 0 if match.group(1) == "*" else int(match.group(1)), 0)
    others = TOP_UNITS + [SYNCHRONIZERS, TOP_LEVEL, SHARED_TREE, UNREACHED]
    return (2, others.index(unit), 0)


def register_group(name):
    name = re.sub(r"\$_\w+_$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


# Cell classes and the clock network
class Design:
    def __init__(self, netlist_path, lefs, liberty, instances, activity):
        self.net = netlist.load(netlist_path, lefs)
        self.functions = read_functions(liberty)
        self.instances = instances
        self.activity = activity
        missing = [name for name in self.net.instances if name not in instances]
        if missing:
            raise InputError(f"instances.tsv lacks {len(missing)} instances of the netlist, first {missing[0]}")
        self.kind = {}
        for name, (cell, *_) in instances.items():
            if name not in self.net.instances:
                if not PHYSICAL.match(cell):
                    raise InputError(f"instance {name} ({cell}) of instances.tsv is not in the netlist")
                self.kind[name] = "physical"
            elif self.net.master(name) != cell:
                raise InputError(f"{name} is {cell} in instances.tsv, {self.net.master(name)} in the netlist")
            elif FLOP.match(cell) or LATCH.match(cell):
                self.kind[name] = "flip-flops and latches"
            elif CLOCK_GATE.match(cell):
                self.kind[name] = "clock gates"
            elif SRAM.match(cell):
                self.kind[name] = "SRAMs"
            elif PHYSICAL.match(cell):
                self.kind[name] = "physical"
            elif cell in self.functions:
                self.kind[name] = "combinational"
            else:
                raise InputError(f"{name}: cell {cell} has no function in the Liberty file")
        self.trace_clocks()

    def outputs(self, name):
        master, pins = self.net.instances[name]
        views = self.net.masters[master]
        return [(pin, net) for pin, net in pins.items() if views[pin]["direction"] == "output"]

    def trace_clocks(self):
        """Walks from the clock ports through buffers and gates to the clock pins"""
        self.clock_sink = {}
        self.tree_children = defaultdict(list)
        stack = []
        for port in CLOCK_PORTS:
            if port not in self.net.ports:
                raise InputError(f"netlist has no clock port {port}")
            stack.append((self.net.resolve(port), port, None, None))
        visited = set()
        while stack:
            net, root, gate, parent = stack.pop()
            for name, pin in self.net.loads.get(net, []):
                if name == "port" or self.kind[name] == "physical":
                    continue
                kind = self.kind[name]
                if pin in CLOCK_PINS and kind in ("flip-flops and latches", "clock gates", "SRAMs"):
                    self.clock_sink[name] = (root, gate)
                    self.tree_children[parent].append(name)
                    if kind == "clock gates":
                        for _, gated in self.outputs(name):
                            stack.append((gated, root, name, name))
                    continue
                if kind != "combinational":
                    raise InputError(f"clock net {net} reaches pin {pin} of {name}")
                if name in visited:
                    continue
                visited.add(name)
                self.kind[name] = "clock tree"
                self.tree_children[parent].append(name)
                for _, out in self.outputs(name):
                    stack.append((out, root, gate, name))
        unclocked = [name for name, kind in self.kind.items()
                     if kind in ("flip-flops and latches", "clock gates") and name not in self.clock_sink]
        if unclocked:
            raise InputError(f"{len(unclocked)} registers not reached from a clock port, first {unclocked[0]}")

    def pin_activity(self, name, pin):
        key = f"{name}.{pin}"
        if key not in self.activity:
            raise InputError(f"no activity for {key}")
        return self.activity[key]

    def net_activity(self, net):
        driver = self.net.driver(net)
        if driver is None:
            return None
        name, pin = driver
        key = pin if name == "port" else f"{name}.{pin}"
        return self.activity.get(key)


# Attribution to units
def attribute(design, units):
    """Unit of every clock-tree and combinational cell"""
    owner = {}

    # a clock buffer whose clock pins all lie in one unit is that unit's own
    def sink_units(cell):
        found = set()
        stack = [cell]
        while stack:
            current = stack.pop()
            for child in design.tree_children.get(current, []):
                if design.kind[child] == "clock tree":
                    stack.append(child)
                else:
                    found.add(units[child])
        return found

    for name, kind in design.kind.items():
        if kind == "clock tree":
            found = sink_units(name)
            owner[name] = found.pop() if len(found) == 1 else SHARED_TREE

    # endpoints ordered by unit, so each unit is one range of bits
    endpoints = sorted((name for name in units), key=lambda name: (unit_order(units[name]), name))
    ports = sorted(port for port, direction in design.net.ports.items() if direction == "output")
    bit = {name: index for index, name in enumerate(endpoints)}
    for port in ports:
        bit[("port", port)] = len(bit)
    ranges = []
    for index, name in enumerate(endpoints):
        if not ranges or ranges[-1][0] != units[name]:
            ranges.append([units[name], index, index + 1])
        else:
            ranges[-1][2] = index + 1
    if ports:
        ranges.append([TOP_LEVEL, len(endpoints), len(bit)])
    starts = [start for _, start, _ in ranges]

    combinational = [name for name, kind in design.kind.items() if kind == "combinational"]
    successors = {}
    direct = {}
    for name in combinational:
        following = []
        bits = 0
        for _, net in design.outputs(name):
            for load, pin in design.net.loads.get(net, []):
                if load == "port":
                    bits |= 1 << bit[("port", pin)]
                    continue
                kind = design.kind[load]
                if kind == "combinational":
                    following.append(load)
                elif kind in ("flip-flops and latches", "clock gates", "SRAMs"):
                    bits |= 1 << bit[load]
                elif kind == "clock tree":
                    raise InputError(f"{name} drives the clock tree at {load}")
        successors[name] = following
        direct[name] = bits

    # registers reached, in post-order of the forward walk
    reach = {}
    for start in combinational:
        if start in reach:
            continue
        stack = [(start, iter(successors[start]))]
        open_cells = {start}
        while stack:
            cell, pending = stack[-1]
            for following in pending:
                if following in reach:
                    continue
                if following in open_cells:
                    raise InputError(f"combinational loop through {following}")
                open_cells.add(following)
                stack.append((following, iter(successors[following])))
                break
            else:
                stack.pop()
                open_cells.discard(cell)
                bits = direct[cell]
                for following in successors[cell]:
                    bits |= reach[following]
                reach[cell] = bits

    for name in combinational:
        bits = reach[name]
        if not bits:
            owner[name] = UNREACHED
            continue
        low = (bits & -bits).bit_length() - 1
        high = bits.bit_length() - 1
        counts = Counter()
        for index in range(bisect.bisect_right(starts, low) - 1, bisect.bisect_right(starts, high)):
            unit, first, last = ranges[index]
            counts[unit] += ((bits >> first) & ((1 << (last - first)) - 1)).bit_count()
        owner[name] = counts.most_common(1)[0][0]
    return owner


# Enable multiplexers
def variable_pattern(count, index):
    """Truth table of variable index over 2**count assignments"""
    width = 1 << count
    block = 1 << index
    unit = ((1 << block) - 1) << block
    return unit * (((1 << width) - 1) // ((1 << (2 * block)) - 1))


def enable_select(design, name, max_leaves=12, max_cells=40):
    """Net and value of the select that loads the flop, where D is a mux between Q and new data"""
    pins = design.net.instances[name][1]
    q, d = pins.get("Q"), pins.get("D")
    if q is None or d is None:
        return None

    # grow D's cone breadth first, leaving a net as an input where it would take too many
    driven = {}
    leaves = {d}
    queue = deque([d])
    while queue and len(driven) < max_cells:
        net = queue.popleft()
        driver = design.net.driver(net)
        if net == q or driver is None or driver[0] == "port" or design.kind[driver[0]] != "combinational":
            continue
        master, cell_pins = design.net.instances[driver[0]]
        sources = sorted({source for pin, source in cell_pins.items()
                          if design.net.masters[master][pin]["direction"] == "input" and source not in driven})
        grown = (leaves - {net}) | set(sources)
        if len(grown) > max_leaves:
            continue
        driven[net] = driver[0]
        leaves = grown
        queue.extend(sources)
        if q in leaves:
            found = solve_select(design, d, q, sorted(leaves), driven)
            if found:
                return found
    return None


def solve_select(design, d, q, leaves, driven):
    count = len(leaves)
    full = (1 << (1 << count)) - 1
    value = {net: variable_pattern(count, index) for index, net in enumerate(leaves)}

    def evaluate(net):
        if net in value:
            return value[net]
        cell = driven[net]
        master, pins = design.net.instances[cell]
        out = [pin for pin, wire in pins.items() if wire == net][0]
        inputs = {pin: evaluate(wire) for pin, wire in pins.items() if pin != out}
        value[net] = eval(design.functions[master][out], {"__builtins__": {}}, inputs) & full
        return value[net]

    table = evaluate(d)
    q_index = leaves.index(q)
    q_pattern = value[q]
    shift = 1 << q_index
    q_matters = (table & ~q_pattern) ^ ((table & q_pattern) >> shift)
    for net in leaves:
        if net == q:
            continue
        select = value[net]
        for hold in (0, 1):
            hold_region = select if hold else full & ~select
            load_region = full & ~hold_region
            if (table ^ q_pattern) & hold_region:
                continue
            if q_matters & ~q_pattern & load_region & full:
                continue
            return net, 1 - hold
    return None


# Report
def milliwatts(watts):
    return f"{round(watts * 1e3, 3) + 0.0:.3f}"


def table(headers, rows, aligns=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    lines = ["  ".join(f"{cell:{align}{width}}" for cell, align, width in zip(headers, aligns, widths))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{str(cell):{align}{width}}" for cell, align, width in zip(row, aligns, widths)))
    return "\n".join(lines)


def main():
    platform = os.environ.get("PLATFORM_DIR") or (
        os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2") if "FLOW_HOME" in os.environ else None)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off output folder of a power run")
    parser.add_argument("netlist", help="routed netlist of the layout that the run judged")
    parser.add_argument("--lef", nargs="+",
                        default=[os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                                 os.path.join(platform, "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]
                        if platform else None)
    parser.add_argument("--liberty", default=os.path.join(platform, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
                        if platform else None)
    parser.add_argument("--tolerance", type=float, default=0.005, help="classes against power_mw")
    options = parser.parse_args()
    if not options.lef or not options.liberty:
        sys.exit("FAIL: set PLATFORM_DIR or FLOW_HOME, or give --lef and --liberty")
    for path in [options.netlist, options.liberty, *options.lef,
                 *(os.path.join(options.folder, part) for part in
                   ("report.json", "power/instances.tsv", "activity/activity.tcl"))]:
        if not os.path.isfile(path):
            sys.exit(f"FAIL: no file {path}")

    try:
        figures, notes = read_report(options.folder)
        instances = read_instances(options.folder)
        activity = read_activity(options.folder)
        design = Design(options.netlist, options.lef, options.liberty, instances, activity)
        report(options, design, figures, notes)
    except (InputError, OSError, ValueError) as error:
        sys.exit(f"FAIL: {error}")


def report(options, design, figures, notes):
    instances = design.instances
    print("# generated by: python3 scripts/power_breakdown.py " + " ".join(sys.argv[1:]))
    print(f"# sign-off run {options.folder}, workload window {figures['workload_ns']:.2f} ns")
    for note in notes:
        print(f"# {note}")
    print()

    # power by class
    sums = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind in CLASSES}
    cells = {kind: Counter() for kind in CLASSES}
    for name, (cell, internal, switching, leakage, total) in instances.items():
        row = sums[design.kind[name]]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += total
        cells[design.kind[name]][cell] += 1
    empty = [kind for kind in CLASSES if sums[kind][0] == 0]
    if empty:
        raise InputError(f"empty class: {', '.join(empty)}")
    total = sum(row[4] for row in sums.values())
    rows = [[kind, row[0], milliwatts(row[1]), milliwatts(row[2]), milliwatts(row[3]), milliwatts(row[4]),
             f"{100 * row[4] / total:.1f}"] for kind, row in sums.items()]
    rows.append(["total", sum(row[0] for row in sums.values()),
                 *(milliwatts(sum(row[column] for row in sums.values())) for column in (1, 2, 3, 4)), "100.0"])
    print("Power by class (mW)")
    print(table(["class", "cells", "internal", "switching", "leakage", "total", "%"], rows))
    reported = figures["power_mw"]
    difference = total * 1e3 - reported
    print(f"\nreport.json power_mw {reported:.3f}, classes {total * 1e3:.3f}, "
          f"difference {difference:+.4f} mW ({100 * difference / reported:+.3f}%)")
    print("report.json groups: " + ", ".join(
        f"{key} {figures[key]:.3f}" for key in
        ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw") if key in figures))
    for kind in ("clock tree", "flip-flops and latches"):
        print(f"{kind} cells: " + ", ".join(f"{cell} {count}" for cell, count in sorted(cells[kind].items())))
    if abs(difference) > options.tolerance * reported:
        raise InputError(f"classes sum to {total * 1e3:.3f} mW against power_mw {reported:.3f}")

    # registers
    units = {name: unit_of(name) for name, kind in design.kind.items()
             if kind in ("flip-flops and latches", "clock gates", "SRAMs")}
    owner = attribute(design, units)
    root_density = {}
    for port in CLOCK_PORTS:
        if port not in design.activity:
            raise InputError(f"no activity for clock port {port}")
        root_density[port] = design.activity[port][0]
    flops = []
    for name, unit in units.items():
        if design.kind[name] != "flip-flops and latches":
            continue
        cell = instances[name][0]
        clock_pin = "CLK" if "CLK" in design.net.instances[name][1] else (
            "GATE_N" if "GATE_N" in design.net.instances[name][1] else "GATE")
        root, gate = design.clock_sink[name]
        clock = design.pin_activity(name, clock_pin)[0]
        q = design.pin_activity(name, "Q")[0]
        frequency = root_density[root] / 2
        every = abs(clock - root_density[root]) <= EVERY_CYCLE * root_density[root]
        flops.append({
            "name": name, "unit": unit, "group": register_group(name), "cell": cell, "gate": gate,
            "every": every, "power": instances[name][4], "change": q / frequency,
            "enable": "$_DFFE_" in name, "select": None, "duty": None,
        })
    for flop in flops:
        if flop["every"] and flop["enable"]:
            found = enable_select(design, flop["name"])
            if found:
                net, load_value = found
                seen = design.net_activity(net)
                if seen is not None:
                    flop["select"] = net
                    flop["duty"] = seen[1] if load_value else 1 - seen[1]

    # power by unit
    rows_by_unit = defaultdict(lambda: defaultdict(float))
    for flop in flops:
        row = rows_by_unit[flop["unit"]]
        row["flops"] += 1
        row["flop_w"] += flop["power"]
        if flop["every"]:
            row["every"] += 1
            row["every_w"] += flop["power"]
        if flop["gate"]:
            row["gated"] += 1
            row["gated_w"] += flop["power"]
    for name, unit in units.items():
        if design.kind[name] == "clock gates":
            rows_by_unit[unit]["gate_w"] += instances[name][4]
        elif design.kind[name] == "SRAMs":
            rows_by_unit[unit]["sram_w"] += instances[name][4]
    for name, unit in owner.items():
        column = "tree_w" if design.kind[name] == "clock tree" else "logic_w"
        rows_by_unit[unit][column] += instances[name][4]
    for row in rows_by_unit.values():
        row["total_w"] = sum(row[key] for key in ("flop_w", "gate_w", "tree_w", "logic_w", "sram_w"))

    def unit_rows(grouped):
        out = []
        for unit in sorted(grouped, key=unit_order):
            row = grouped[unit]
            out.append([unit, int(row["flops"]), int(row["every"]), milliwatts(row["every_w"]), int(row["gated"]),
                        milliwatts(row["gated_w"]), milliwatts(row["gate_w"]), milliwatts(row["tree_w"]),
                        milliwatts(row["logic_w"]), milliwatts(row["sram_w"]), milliwatts(row["total_w"])])
        return out

    headers = ["unit", "flops", "every cycle", "every-cycle mW", "gated", "gated mW", "gates mW", "own tree mW",
               "logic mW", "SRAM mW", "total mW"]
    physical = sum(values[4] for name, values in instances.items() if design.kind[name] == "physical")
    accounted = sum(row["total_w"] for row in rows_by_unit.values()) + physical
    print("\nPower by unit (mW). Flops clocked in every cycle have a clock-pin density within "
          f"{100 * EVERY_CYCLE:.0f}% of their clock port's ({root_density['clk_core']:.6g} clk_core, "
          f"{root_density['clk_apb']:.6g} clk_apb). A clock buffer is a unit's own where all its clock pins lie "
          "in that unit. Logic goes to the unit that holds most of the registers its cell feeds.")
    print(table(headers, unit_rows(rows_by_unit)))
    print(f"units {accounted * 1e3 - physical * 1e3:.3f} mW plus physical cells {physical * 1e3:.3f} mW "
          f"= {accounted * 1e3:.3f} mW")
    for label, chosen in (("clocked in every cycle", [flop for flop in flops if flop["every"]]),
                          ("behind a clock gate", [flop for flop in flops if flop["gate"]])):
        watts = sum(flop["power"] for flop in chosen)
        print(f"flops {label}: {len(chosen)}, {milliwatts(watts)} mW, "
              f"{1e6 * watts / max(len(chosen), 1):.2f} uW each")
    folded = defaultdict(lambda: defaultdict(float))
    for unit, row in rows_by_unit.items():
        for key, value in row.items():
            folded[fold(unit)][key] += value
    print("\nPower by unit over all lanes and all x-t ports (mW)")
    print(table(headers, unit_rows(folded)))

    # load duty
    def duty_rows(key_of, order):
        grouped = defaultdict(list)
        for flop in flops:
            key = key_of(flop) if flop["every"] else None
            if key is not None:
                grouped[key].append(flop)
        rows = []
        for key in sorted(grouped, key=order):
            members = grouped[key]
            enabled = [flop for flop in members if flop["enable"]]
            known = [flop["duty"] for flop in enabled if flop["duty"] is not None]
            changes = [flop["change"] for flop in members]
            rows.append([key, len(members), milliwatts(sum(flop["power"] for flop in members)), len(enabled),
                         len(known), f"{sum(known) / len(known):.4f}" if known else "-",
                         f"{sum(changes) / len(changes):.4f}", f"{max(changes):.4f}"])
        return rows

    duty_headers = ["", "flops", "mW", "enable mux", "select found", "mean load duty", "mean Q change",
                    "max Q change"]
    print("\nLoad duty of the flops clocked in every cycle, by unit. The load duty is the fraction of time "
          "the enable multiplexer's select loads new data; the Q change rate is Q's transitions per clock cycle.")
    print(table(["unit"] + duty_headers[1:], duty_rows(lambda flop: flop["unit"], unit_order)))
    print("\nOver all lanes and all x-t ports")
    print(table(["unit"] + duty_headers[1:], duty_rows(lambda flop: fold(flop["unit"]), unit_order)))
    enabled = [flop for flop in flops if flop["every"] and flop["enable"]]
    print(f"flops clocked in every cycle with an enable multiplexer: {len(enabled)}, select found for "
          f"{sum(1 for flop in enabled if flop['duty'] is not None)}")

    power_of = defaultdict(float)
    for flop in flops:
        if flop["every"]:
            power_of[fold(flop["group"])] += flop["power"]
    print("\nRegister groups clocked in every cycle over all lanes, contexts and x-t ports, by power")
    print(table(["register group"] + duty_headers[1:],
                duty_rows(lambda flop: fold(flop["group"]), lambda key: -power_of[key])))

    quiet = {}
    for key in power_of:
        changes = [flop["change"] for flop in flops if flop["every"] and fold(flop["group"]) == key]
        if sum(changes) / len(changes) < RARE_CHANGE:
            quiet[key] = power_of[key]
    print(f"\nOf these, the {QUIET_LISTED} groups of most power whose Q changes in fewer than "
          f"{100 * RARE_CHANGE:.0f}% of cycles on average")
    print(table(["register group"] + duty_headers[1:],
                duty_rows(lambda flop: fold(flop["group"]) if fold(flop["group"]) in quiet else None,
                          lambda key: -quiet[key])[:QUIET_LISTED]))

    power_of_group = defaultdict(float)
    for flop in flops:
        if flop["every"]:
            power_of_group[flop["group"]] += flop["power"]
    print("\nRegister groups clocked in every cycle, by power")
    print(table(["register group"] + duty_headers[1:],
                duty_rows(lambda flop: flop["group"], lambda key: -power_of_group[key])))


if __name__ == "__main__":
    main()
