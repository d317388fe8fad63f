#!/usr/bin/env python3
"""Cells of each layout stage by kind, against synthesis, with hold buffers by step and mode."""

import argparse
import collections
import re
import sys

# Kinds by instance name: each repair and tree command names what it adds.
NAME_KINDS = [
    ("clock tree", r"^(clkbuf|clkload|clk_core_|clk_apb_|shift_balance)"),
    ("repair: rebuffer", r"^rebuffer"),
    ("repair: slew, load and fanout", r"^(load_slew|fanout|max_length|split|wire)"),
    ("port buffers", r"^(input|output)\d"),
    ("hold buffers", r"^hold\d"),
    ("scan lockups and gates", r"^scan_"),
    ("antenna diodes", r"^ANTENNA"),
]
KINDS = ["synthesis", "tie cells"] + [kind for kind, _ in NAME_KINDS] + ["other"]


def def_components(path):
    cells = {}
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return cells
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                cells[fields[1].replace("\\", "")] = fields[2]
    sys.exit(f"cell_growth: {path}: no COMPONENTS section")


def netlist_cells(path):
    text = open(path).read()
    names = re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\(", text, re.M)
    if not names:
        sys.exit(f"cell_growth: {path}: no cell instances")
    return {name.replace("\\", ""): master for master, name in names}


def kind_of(name, master, synthesized):
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        return None
    if name in synthesized:
        return "synthesis"
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie cells"
    for kind, pattern in NAME_KINDS:
        if re.match(pattern, name):
            return kind
    return "other"


def hold_buffers(log):
    """Hold buffers inserted by each call of the hold repair in one step's log."""
    try:
        text = open(log).read()
    except FileNotFoundError:
        sys.exit(f"cell_growth: missing log {log}")
    return [int(count) for count in re.findall(r"Inserted (\d+) hold buffers", text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--stage", nargs=2, action="append", metavar=("NAME", "DEF"), required=True)
    parser.add_argument("--hold-log", nargs=3, action="append", metavar=("STEP", "MODES", "LOG"), default=[],
                        help="MODES names the mode of each hold repair call in order, comma-separated")
    arguments = parser.parse_args()

    synthesized = netlist_cells(arguments.synth)
    print(f"synthesis netlist: {len(synthesized)} cells")
    counts = {}
    for stage, path in arguments.stage:
        tally = collections.Counter()
        for name, master in def_components(path).items():
            kind = kind_of(name, master, synthesized)
            if kind:
                tally[kind] += 1
        counts[stage] = tally

    stages = [stage for stage, _ in arguments.stage]
    print(f"{'kind':32}" + "".join(f"{stage:>12}" for stage in stages))
    for kind in KINDS:
        print(f"{kind:32}" + "".join(f"{counts[stage][kind]:>12}" for stage in stages))
    print(f"{'all but fill':32}" + "".join(f"{sum(counts[stage].values()):>12}" for stage in stages))

    print()
    print(f"{'hold buffers by step':24} {'mode':6} {'inserted':>8}")
    for step, modes, log in arguments.hold_log:
        calls = hold_buffers(log)
        modes = modes.split(",")
        if len(calls) != len(modes):
            sys.exit(f"cell_growth: {log}: {len(calls)} hold repairs, expected {len(modes)}")
        for mode, count in zip(modes, calls):
            print(f"{step:24} {mode:6} {count:>8}")


if __name__ == "__main__":
    main()
