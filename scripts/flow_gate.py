#!/usr/bin/env python3
"""Fails the flow on negative slack or a router violation that signoff/pending does not list."""

import argparse
import fnmatch
import sys

# Sign-off's modes, and its names of the corners
MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def pending_rows(path):
    rows = []
    try:
        with open(path) as text:
            for line in text:
                if line.strip() and not line.startswith("#"):
                    rows.append(line.split()[0])
    except FileNotFoundError:
        pass
    return rows


def listed(rows, key):
    """A row lists the key itself, the whole check, or a wildcard item that matches it."""
    check = key.rsplit(":", 1)[0] if key.count(":") == 2 else key
    return any(row == check or fnmatch.fnmatchcase(key, row) for row in rows)


def read_timing(path):
    rows = {}
    with open(path) as text:
        header = text.readline().split()
        if header != ["mode", "corner", "check", "worst_ns", "tns_ns", "failing"]:
            sys.exit(f"flow_gate: {path}: unexpected header {header}")
        for line in text:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6:
                sys.exit(f"flow_gate: {path}: unparsed line: {line.rstrip()}")
            mode, corner, check, worst, total, failing = fields
            rows[(mode, corner, check)] = (float(worst), float(total), int(failing))
    expected = {(mode, corner, check) for mode in MODES for corner in CORNERS for check in ("setup", "hold")}
    if set(rows) != expected:
        sys.exit(f"flow_gate: {path}: expected rows {sorted(expected)}, found {sorted(rows)}")
    return rows


def count_violations(path):
    with open(path) as text:
        return sum(1 for line in text if line.startswith("violation type:"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    rows = pending_rows(arguments.pending)
    failures = 0

    for (mode, corner, check), (worst, total, failing) in sorted(read_timing(arguments.timing).items()):
        bad = worst < 0 or failing > 0
        key = f"shama3df:slack:{check}/{mode}/{CORNERS[corner]}"
        state = "FAIL" if bad and not listed(rows, key) else "open" if bad else "PASS"
        print(f"{state:4} {check}/{mode}/{corner}: worst {worst:.3f} ns, total {total:.3f} ns, {failing} failing")
        failures += state == "FAIL"

    violations = count_violations(arguments.drc)
    bad = violations > 0
    state = "FAIL" if bad and not listed(rows, "shama3df:routing:*") else "open" if bad else "PASS"
    print(f"{state:4} router violations: {violations}")
    failures += state == "FAIL"

    print(f"{failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
