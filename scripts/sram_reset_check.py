#!/usr/bin/env python3
"""Flip-flops at the SRAM control, address and data pins must not be cleared asynchronously"""

import argparse
import re
import sys
from collections import Counter

import netlist
from netlist import BUFFER, INVERTER

SRAM_PINS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN")
ENABLE_PINS = ("A_MEN", "A_WEN", "A_REN")
# Asynchronous clear and preset pins with the level at which they rest
ASYNC_PINS = {"RESET_B": "1", "SET_B": "1", "RESET": "0", "SET": "0"}


def through_buffers(design, net):
    """Driver behind buffers and inverters, and whether the path inverts"""
    inverted = False
    for _ in range(64):
        if net.startswith("1'b"):
            return ("constant", net[3:]), inverted
        driver = design.driver(net)
        if driver is None:
            return ("undriven", net), inverted
        instance, pin = driver
        if instance == "port":
            return ("port", pin), inverted
        master = design.master(instance)
        if BUFFER.match(master):
            net = design.net(instance, "A")
        elif INVERTER.match(master):
            net = design.net(instance, "A")
            inverted = not inverted
        elif master.startswith("sg13g2_tiehi"):
            return ("constant", "1"), inverted
        elif master.startswith("sg13g2_tielo"):
            return ("constant", "0"), inverted
        else:
            return ("cell", instance), inverted
        if net is None:
            return ("undriven", f"input of {instance}"), inverted
    return ("loop", net), inverted


def is_sequential(design, instance):
    pins = design.masters[design.master(instance)]
    return any(p.endswith("CLK") or p.startswith("GATE") for p in pins)


def cone_registers(design, nets):
    """Sequential cells at the first register level behind a set of nets"""
    seen = set()
    found = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        driver = design.driver(net)
        if driver is None or driver[0] == "port":
            continue
        instance = driver[0]
        if is_sequential(design, instance):
            found.add(instance)
            continue
        views = design.masters[design.master(instance)]
        stack += [n for p, n in design.instances[instance][1].items() if views[p]["direction"] == "input"]
    return found


def cleared(design, register):
    """Asynchronous pins of a register that do not rest at their inactive level"""
    views = design.masters[design.master(register)]
    sources = []
    for pin, rest in ASYNC_PINS.items():
        if pin not in views:
            continue
        net = design.net(register, pin)
        if net is None:
            sources.append(f"{pin} unconnected")
            continue
        source, inverted = through_buffers(design, net)
        level = source[1] if source[0] == "constant" else None
        if level is not None and inverted:
            level = "1" if level == "0" else "0"
        if level != rest:
            sources.append(f"{pin} from {describe(design, source)}")
    return sources


def describe(design, source):
    kind, name = source
    if kind == "cell":
        return f"{design.master(name)} {name}"
    return f"{kind} {name}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    design = netlist.load(options.netlist, options.lef)
    srams = sorted(name for name, (master, pins) in design.instances.items()
                   if "A_MEN" in design.masters[master] and "A_DOUT[0]" in design.masters[master])

    pins_seen = Counter()
    by_register = Counter()
    by_logic = Counter()
    by_constant = Counter()
    registers = {}
    behind_logic = {}
    enable_nets = {}
    for sram in srams:
        for pin, net in design.instances[sram][1].items():
            group = pin.split("[")[0]
            if group not in SRAM_PINS:
                continue
            pins_seen[group] += 1
            if group in ENABLE_PINS:
                enable_nets.setdefault(net, set()).add(f"{sram}/{group}")
            (kind, name), _ = through_buffers(design, net)
            if kind == "cell" and is_sequential(design, name):
                by_register[group] += 1
                registers.setdefault(name, set()).add(f"{sram}/{group}")
            elif kind == "constant":
                by_constant[group] += 1
            else:
                by_logic[group] += 1
                behind_logic.setdefault(group, set()).add(net)

    lines = []
    for group in SRAM_PINS:
        lines.append(f"{group:7} {pins_seen[group]:5} pins: {by_register[group]} from flip-flops, "
                     f"{by_logic[group]} through other logic, {by_constant[group]} tied")

    # Address and data pins behind other logic are not judged. Their
    # registers with an asynchronous reset are listed by name.
    for group in ("A_ADDR", "A_DIN"):
        if group not in behind_logic:
            continue
        cone = cone_registers(design, behind_logic[group])
        names = Counter(re.sub(r"\[\d+\]", "[*]", r.split("$")[0]) for r in cone if cleared(design, r))
        listed = ", ".join(f"{name} ({count})" for name, count in sorted(names.items()))
        lines.append(f"note    {group} logic cone: {len(cone)} registers, {sum(names.values())} with an "
                     f"asynchronous reset{': ' + listed if listed else ''}")

    # Registers at the pins, through buffers and inverters
    faults = []
    for register, reaches in sorted(registers.items()):
        for source in cleared(design, register):
            faults.append(f"{register} ({sorted(reaches)[0]}) {source}")
    ok = bool(srams) and bool(registers) and not faults
    if not srams:
        detail = "no SRAM macro found"
    elif not registers:
        detail = "no flip-flop found at the SRAM pins"
    else:
        detail = f"{len(registers)} flip-flops at the pins of {len(srams)} SRAMs, {len(faults)} with a reset or set not tied off"
    lines.append(f"{'PASS' if ok else 'FAIL'} sram_pins    {detail}")
    lines += [f"FAIL {fault}" for fault in faults[:20]]

    # Registers anywhere in the enable cones, since the write enable is
    # gated with the address select
    cone_faults = []
    cone = set()
    for net, reaches in sorted(enable_nets.items()):
        for register in cone_registers(design, [net]):
            if register in cone:
                continue
            cone.add(register)
            for source in cleared(design, register):
                cone_faults.append(f"{register} ({sorted(reaches)[0]}) {source}")
    cone_ok = bool(cone) and not cone_faults
    lines.append(f"{'PASS' if cone_ok else 'FAIL'} sram_enables "
                 f"{len(cone)} registers in the logic cones of the enable pins, {len(cone_faults)} with a reset or set not tied off")
    lines += [f"FAIL {fault}" for fault in cone_faults[:20]]

    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if ok and cone_ok else 1


if __name__ == "__main__":
    sys.exit(main())
