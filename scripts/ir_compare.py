#!/usr/bin/env python3
"""Static IR drop of two sign-off power and ir runs side by side, by place"""

import argparse
import csv
import hashlib
import math
import os
import re
import sys
from collections import defaultdict

MACRO = re.compile(r"RM_IHPSG13_\w+$")


class InputError(Exception):
    pass


# Inputs
def open_input(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    return open(path, newline="")


def read_supply(folder, net):
    path = os.path.join(folder, "ir", f"{net}.log")
    with open_input(path) as log:
        text = log.read()
    match = re.search(r"Supply voltage\s*:\s*(\S+) V", text)
    if not match:
        raise InputError(f"{path}: no supply voltage line")
    return float(match.group(1))


def read_voltages(folder, net):
    path = os.path.join(folder, "ir", f"{net}.voltage.csv")
    voltages = {}
    with open_input(path) as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                name = row[0].replace("\\", "")
                voltages[name] = (float(row[3]), float(row[4]), float(row[5]))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unparsed line {','.join(row)[:40]!r}")
    if not voltages:
        raise InputError(f"{path}: no terminal")
    return voltages


def read_powers(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    powers = {}
    with open_input(path) as source:
        rows = csv.reader(source, delimiter="\t")
        header = next(rows, None)
        if header is None or header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                powers[row[0]] = (row[1], float(row[-1]))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unparsed line {chr(9).join(row)[:40]!r}")
    return powers


# Lowest via of each stack on the rails, with the current through it
def read_stacks(folder, net):
    path = os.path.join(folder, "ir", f"{net}.current.csv")
    stacks = {}
    with open_input(path) as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if header is None or header[-1] != "Current" or len(header) != 7:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                if row[0] == "Metal1" and row[3] == "Metal2":
                    stacks[float(row[4]), float(row[5])] = float(row[6])
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unparsed line {','.join(row)[:40]!r}")
    if not stacks:
        raise InputError(f"{path}: no via from Metal1 to Metal2")
    return stacks


# Special wiring of each supply net, as text and shapes by layer
def read_grid(path, nets):
    wiring = {net: [] for net in nets}
    net = None
    inside = False
    with open_input(path) as source:
        for line in source:
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1)
                elif net in wiring:
                    wiring[net].append(line.strip())
    if not inside:
        raise InputError(f"{path}: no SPECIALNETS section")
    grids = {}
    for net, lines in wiring.items():
        if not lines:
            raise InputError(f"{path}: no special wiring of {net}")
        layers = defaultdict(int)
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+\s+\+\s+SHAPE\s+\S+\s+\([^)]*\)\s+\(", "\n".join(lines)):
            layers[match.group(1)] += 1
        grids[net] = (hashlib.sha256("\n".join(lines).encode()).hexdigest(), len(lines), dict(layers))
    return grids


class Run:
    def __init__(self, label, folder, net):
        self.label = label
        self.supply = read_supply(folder, net)
        self.voltages = read_voltages(folder, net)
        self.powers = read_powers(folder)
        self.stacks = read_stacks(folder, net)
        self.ground = self.supply == 0.0
        missing = [name for name in self.voltages if name not in self.powers]
        if missing:
            raise InputError(f"{folder}: {len(missing)} terminals without power, first {missing[0]}")

    def drop(self, name):
        value = self.voltages[name][2]
        return value if self.ground else self.supply - value

    def worst(self):
        return max(self.voltages, key=self.drop)

    def cells_near(self, x, y, side):
        # Macros are fed through their own pins, not the rails, so they are left out
        for name, (cell_x, cell_y, _) in self.voltages.items():
            cell, watts = self.powers[name]
            if abs(cell_x - x) <= side / 2 and abs(cell_y - y) <= side / 2 and not MACRO.match(cell):
                yield name, cell, watts

    def stack_on_rail(self, x, y):
        rail = min({stack_y for _, stack_y in self.stacks}, key=lambda stack_y: abs(stack_y - y))
        column = min((stack_x for stack_x, stack_y in self.stacks if stack_y == rail), key=lambda stack_x: abs(stack_x - x))
        return (column, rail), self.stacks[column, rail]

    def tiles(self, side):
        power = defaultdict(float)
        worst = defaultdict(float)
        for name, (x, y, _) in self.voltages.items():
            cell, watts = self.powers[name]
            key = (math.floor(x / side), math.floor(y / side))
            if not MACRO.match(cell):
                power[key] += watts
            worst[key] = max(worst[key], self.drop(name))
        return power, worst


def millivolts(volts):
    return f"{volts * 1e3:.3f} mV"


def report_net(net, runs, side, count, percent_of):
    print(f"net {net}")
    for run in runs:
        name = run.worst()
        x, y, _ = run.voltages[name]
        mean = sum(run.drop(cell) for cell in run.voltages) / len(run.voltages)
        total = sum(watts for _, watts in run.powers.values())
        print(f"  {run.label}: worst {millivolts(run.drop(name))} ({run.drop(name) / percent_of * 100:.4f}%) at {name} "
              f"({run.powers[name][0]}) {x:.2f} {y:.2f}, mean {millivolts(mean)}, power {total * 1e3:.2f} mW")
        place, current = max(run.stacks.items(), key=lambda item: item[1])
        print(f"  {run.label}: largest stack current {current * 1e6:.1f} uA at {place[0]:.2f} {place[1]:.2f}")

    # Each run's worst point seen in both runs
    for origin in runs:
        name = origin.worst()
        x, y, _ = origin.voltages[name]
        print(f"  at {origin.label}'s worst point {x:.2f} {y:.2f}:")
        for run in runs:
            place, current = run.stack_on_rail(x, y)
            near = list(run.cells_near(x, y, side))
            local = max((run.drop(cell) for cell, _, _ in near), default=0.0)
            print(f"    {run.label}: nearest stack on the rail {place[0]:.2f} {place[1]:.2f} carries {current * 1e6:.1f} uA; "
                  f"{len(near)} cells within {side:g} um draw {sum(watts for _, _, watts in near) * 1e3:.3f} mW, worst {millivolts(local)}")

    # Busiest and worst tiles
    for run in runs:
        power, worst = run.tiles(side)
        mean = sum(power.values()) / len(power)
        for title, order in (("power", power), ("drop", worst)):
            ranked = sorted(order, key=lambda key: -order[key])[:count]
            cells = ", ".join(f"({key[0] * side:.0f}, {key[1] * side:.0f}) {power[key] * 1e3:.3f} mW {millivolts(worst[key])}"
                              for key in ranked)
            print(f"  {run.label}: tiles of {side:g} um by {title} (mean {mean * 1e3:.4f} mW): {cells}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="sign-off run folder (ir/, power/, layout/final.def)")
    parser.add_argument("after", help="sign-off run folder of the later layout")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--tile", type=float, default=75.6, help="tile side in um")
    parser.add_argument("--count", type=int, default=4, help="tiles listed per run")
    options = parser.parse_args()
    folders = [options.before, options.after]

    try:
        grids = [read_grid(os.path.join(folder, "layout", "final.def"), options.nets) for folder in folders]
        for net in options.nets:
            (before, lines, layers), (after, _, _) = grids[0][net], grids[1][net]
            state = "the same" if before == after else "different"
            print(f"grid {net}: special wiring {state} ({lines} lines, wire shapes by layer {layers})")
        supplies = [read_supply(folders[1], net) for net in options.nets]
        percent_of = max(supplies)
        for net in options.nets:
            runs = [Run(label, folder, net) for label, folder in zip(options.labels, folders)]
            report_net(net, runs, options.tile, options.count, percent_of)
    except InputError as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
