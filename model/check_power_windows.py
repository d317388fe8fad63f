#!/usr/bin/env python3
"""Holds the sign-off power windows to the ones the case generator wrote."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

WINDOW = re.compile(r"^# power window (\w+): cycles (\d+) to (\d+), ([\d.]+) to ([\d.]+) ns$")


def generated_windows(expected):
    windows = {}
    for line in expected.read_text().splitlines():
        match = WINDOW.match(line)
        if match:
            windows[match.group(1)] = (float(match.group(4)), float(match.group(5)))
    return windows


def configured_window(config):
    power = tomllib.loads(config.read_text()).get("power", {})
    if "from_ns" not in power or "to_ns" not in power:
        raise ValueError(f"{config} has no [power] from_ns and to_ns")
    return float(power["from_ns"]), float(power["to_ns"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expected", type=Path, required=True)
    parser.add_argument("--window", nargs=2, action="append", metavar=("NAME", "CONFIG"), required=True)
    args = parser.parse_args()

    windows = generated_windows(args.expected)
    failures = 0
    for name, config in args.window:
        if name not in windows:
            print(f"FAIL {name}: no '# power window {name}' line in {args.expected}")
            failures += 1
            continue
        try:
            configured = configured_window(Path(config))
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL {name}: {error}")
            failures += 1
            continue
        generated = windows[name]
        verdict = "PASS" if all(abs(a - b) < 0.005 for a, b in zip(configured, generated)) else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {name}: {config} has {configured[0]:.2f} to {configured[1]:.2f} ns, "
              f"the workload {generated[0]:.2f} to {generated[1]:.2f} ns")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
