#!/usr/bin/env python3
# Layout copy of an SRAM Liberty view whose clock pin carries the early tap as internal latency
import re
import sys

tap, source, target = float(sys.argv[1]), sys.argv[2], sys.argv[3]
text = open(source).read()

# The tree builder balances a sink's pin latency plus its internal latency
# against the register leaves, so an internal latency equal to the tap puts
# the SRAM clock pin that much ahead. The timer leaves internal latency out of
# every path, so timing still sees the pin's real arrival.
arcs = "".join(f"""
\t   timing () {{
\t\t timing_type : {kind}_clock_tree_path;
\t\t timing_sense : positive_unate;
\t\t cell_rise (scalar) {{ values ("{tap:.3f}"); }}
\t\t cell_fall (scalar) {{ values ("{tap:.3f}"); }}
\t   }}""" for kind in ("max", "min"))
text, count = re.subn(r"(pin\s*\(\s*A_CLK\s*\)\s*\{)", lambda match: match.group(1) + arcs, text)
if count != 1:
    sys.exit(f"{source}: found {count} A_CLK pins, expected 1")
open(target, "w").write(text)
