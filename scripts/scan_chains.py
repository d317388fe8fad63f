#!/usr/bin/env python3
"""Scan chain lengths of a stitched netlist, as plusargs for the shift bench"""

import argparse
import sys

import netlist
from netlist import BUFFER, INVERTER


def is_scan_register(design, instance):
    pins = design.masters[design.master(instance)]
    return "SCD" in pins and "CLK" in pins


def is_latch(design, instance):
    pins = design.masters[design.master(instance)]
    return ("GATE_N" in pins or "GATE" in pins) and "D" in pins and "CLK" not in pins


def forward(design, net, chain):
    """Registers from scan_in to the output gate, and how the walk ended"""
    registers = 0
    inverted = False
    visited = set()
    while True:
        queue = [(net, inverted)]
        found = None
        while queue and found is None:
            net, inverted = queue.pop(0)
            if net in visited:
                return registers, f"loop at {net}", inverted
            visited.add(net)
            for instance, pin in design.loads.get(net, []):
                if instance == "port":
                    continue
                master = design.master(instance)
                if pin == "SCD" and is_scan_register(design, instance):
                    found = ("register", design.net(instance, "Q"), inverted)
                elif pin == "D" and is_latch(design, instance):
                    found = ("latch", design.net(instance, "Q"), inverted)
                elif BUFFER.match(master):
                    queue.append((design.net(instance, "X"), inverted))
                elif INVERTER.match(master):
                    queue.append((design.net(instance, "Y"), not inverted))
                elif master.startswith("sg13g2_and2_") and reaches_port(design, instance, f"scan_out[{chain}]"):
                    found = ("gate", None, inverted)
                if found:
                    break
        if found is None:
            return registers, f"open after register {registers}", inverted
        kind, net, inverted = found
        if kind == "gate":
            return registers, "complete", inverted
        if kind == "register":
            registers += 1
        if net is None:
            return registers, f"open after register {registers} (Q unconnected)", inverted


def reaches_port(design, instance, port):
    net = design.net(instance, "X")
    for _ in range(16):
        loads = design.loads.get(net, [])
        if ("port", port) in loads:
            return True
        followers = [i for i, _ in loads if i != "port" and BUFFER.match(design.master(i))]
        if len(followers) != 1:
            return False
        net = design.net(followers[0], "X")
    return False


def backward(design, chain):
    """Registers from the output gate back towards scan_in, and how the walk ended"""
    net = f"scan_out[{chain}]"
    registers = 0
    state = "gate"
    for _ in range(1_000_000):
        driver = design.driver(net)
        if driver is None:
            return registers, f"undriven net {net}"
        instance, pin = driver
        if instance == "port":
            if state == "chain" and pin == f"scan_in[{chain}]":
                return registers, "complete"
            return registers, f"reaches port {pin}"
        master = design.master(instance)
        if BUFFER.match(master) or INVERTER.match(master):
            net = design.net(instance, "A")
        elif state == "gate" and master.startswith("sg13g2_and2_"):
            inputs = [design.net(instance, p) for p in ("A", "B")]
            others = [n for n in inputs if ("port", "scan_mode") not in design.drivers.get(n, []) and not from_scan_mode(design, n)]
            if len(others) != 1:
                return registers, f"output gate {instance} has no single chain input"
            net = others[0]
            state = "chain"
        elif state == "chain" and is_scan_register(design, instance) and pin == "Q":
            registers += 1
            net = design.net(instance, "SCD")
        elif state == "chain" and is_latch(design, instance):
            net = design.net(instance, "D")
        else:
            return registers, f"reaches {master} {instance}"
        if net is None:
            return registers, f"pin of {instance} unconnected"
    return registers, "no end"


def from_scan_mode(design, net):
    for _ in range(32):
        driver = design.driver(net)
        if driver is None:
            return False
        instance, pin = driver
        if instance == "port":
            return pin == "scan_mode"
        master = design.master(instance)
        if not (BUFFER.match(master) or INVERTER.match(master)):
            return False
        net = design.net(instance, "A")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--args", required=True, help="plusargs file for the bench")
    options = parser.parse_args()

    design = netlist.load(options.netlist, options.lef)
    # Spare flip-flops stay out of the chains and are counted apart.
    spares = sum(1 for name in design.instances if is_scan_register(design, name) and name.startswith("spare_"))
    total = sum(1 for name in design.instances if is_scan_register(design, name)) - spares
    lengths = []
    faults = []
    for chain in range(options.chains):
        if f"scan_in[{chain}]" not in design.ports or f"scan_out[{chain}]" not in design.ports:
            faults.append(f"chain {chain} has no scan_in or scan_out port")
            lengths.append(0)
            continue
        ahead, end, inverted = forward(design, f"scan_in[{chain}]", chain)
        behind, start = backward(design, chain)
        if end == "complete" and start == "complete" and ahead == behind:
            length = ahead
            if inverted:
                faults.append(f"chain {chain} inverts its data")
        else:
            # A single break leaves both parts, so the chain's length is their sum
            length = ahead + behind
            faults.append(f"chain {chain}: from scan_in {end}, from scan_out {behind} registers back, {start}")
        lengths.append(length)
        print(f"chain {chain}: {length} registers")

    stitched = sum(lengths)
    print(f"{stitched} of {total} scan registers in {options.chains} chains, {spares} spare flip-flops outside")
    if stitched != total:
        faults.append(f"{total - stitched} scan registers outside the chains")

    with open(options.args, "w") as out:
        for chain, length in enumerate(lengths):
            out.write(f"+chain_length{chain}={length}\n")
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
