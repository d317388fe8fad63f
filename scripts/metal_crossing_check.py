#!/usr/bin/env python3
"""Crossing entries of a metal change's sign-off file against its change file.

A metal change's new crossing registers are spare flip-flops, so the sign-off
file names them by spare instance, a second copy of the allocation that the
change file records. This check fails unless the spare instances named in the
sign-off file's [[crossing]] entries are exactly the change file's spare
flip-flops that take the given registers, each named once.

    metal_crossing_check.py CHANGE_FILE SIGNOFF_TOML REGISTER [REGISTER ...]

REGISTER is an RTL register of the changed design without its bit index, for
example u_apb_regs.cross_superlayer_mask.
"""

import re
import sys
import tomllib

FLOP = "sg13g2_sdfrbpq_1"


def fail(message):
    print(f"metal crossing check: {message}", file=sys.stderr)
    sys.exit(1)


def change_spares(path, registers):
    """Spare instances of the change file that take the given registers.

    Lines are read as the metal-change stage reads them: a '#' starts a
    comment, and a spare statement is 'spare INSTANCE MASTER FUNCTION'.
    """
    taken = {}
    found = set()
    lines = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words or words[0] != "spare":
                continue
            if len(words) != 4:
                fail(f"{path}:{number}: spare takes INSTANCE MASTER FUNCTION: {line.rstrip()}")
            lines += 1
            _, instance, master, function = words
            register = re.sub(r"\[\d+\]$", "", function)
            if register in registers:
                if master != FLOP:
                    fail(f"{path}:{number}: {instance} takes register {function} but is a {master}")
                taken[instance] = function
                found.add(register)
    if lines == 0:
        fail(f"{path} has no spare lines")
    for register in sorted(registers - found):
        fail(f"{path} gives no spare flip-flop to {register}")
    return taken


def toml_spares(path):
    """Spare instances named in the sign-off file's crossing entries."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    crossings = config.get("crossing")
    if not crossings:
        fail(f"{path} has no [[crossing]] entries")
    named = []
    for entry in crossings:
        if "from" not in entry:
            fail(f"{path}: a [[crossing]] entry has no 'from' list")
        named += [name for name in entry["from"] if name.startswith("spare_")]
    return named


def main():
    if len(sys.argv) < 4:
        fail("usage: metal_crossing_check.py CHANGE_FILE SIGNOFF_TOML REGISTER [REGISTER ...]")
    change, toml, registers = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    taken = change_spares(change, registers)
    named = toml_spares(toml)
    status = 0
    twice = sorted({name for name in named if named.count(name) > 1})
    for name in twice:
        print(f"metal crossing check: {name} is named more than once in {toml}", file=sys.stderr)
        status = 1
    for name in sorted(set(named) - set(taken)):
        print(f"metal crossing check: {toml} names {name}, which takes none of "
              f"{', '.join(sorted(registers))} in {change}", file=sys.stderr)
        status = 1
    for name in sorted(set(taken) - set(named)):
        print(f"metal crossing check: {change} gives {taken[name]} to {name}, "
              f"which no [[crossing]] entry of {toml} names", file=sys.stderr)
        status = 1
    if status == 0:
        print(f"metal crossing check: the {len(taken)} spare flip-flops of {', '.join(sorted(registers))} "
              f"in {change} are the {len(named)} spares named in {toml}'s crossing entries")
    sys.exit(status)


if __name__ == "__main__":
    main()
