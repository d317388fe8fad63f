#!/usr/bin/env python3
# Markers of the kit's DRC deck by rule, held to what the case expects
import argparse
import sys

# The geometry module binds the types that markers carry
import klayout.db  # noqa: F401
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--case", required=True)
parser.add_argument("--expect", choices=("clean", "markers"), required=True)
parser.add_argument("--rules", nargs="+", required=True, help="rules that must have run")
args = parser.parse_args()

database = rdb.ReportDatabase("")
try:
    database.load(args.report)
except Exception as error:
    print(f"FAIL {args.case}: {args.report} unread: {str(error).splitlines()[0]}")
    sys.exit(1)

counts = {}
where = {}
for category in database.each_category():
    counts[category.name()] = category.num_items()
for item in database.each_item():
    name = database.category_by_id(item.category_id()).name()
    for value in item.each_value():
        if value.is_edge_pair():
            box = value.edge_pair().bbox()
        elif value.is_polygon():
            box = value.polygon().bbox()
        elif value.is_box():
            box = value.box()
        else:
            continue
        if len(where.setdefault(name, [])) < 3:
            where[name].append(f"({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f})")
        break

missing = [rule for rule in args.rules if rule not in counts]
if missing:
    print(f"FAIL {args.case}: rules {' '.join(missing)} not in {args.report}")
    sys.exit(1)

total = sum(counts.values())
for name, count in sorted(counts.items()):
    if count:
        print(f"  {name:8} {count:6d}  {' '.join(where.get(name, []))}")
passed = total == 0 if args.expect == "clean" else total > 0
verdict = "PASS" if passed else "FAIL"
print(f"{verdict} {args.case}: {total} DRC markers over {len(counts)} rules, {args.expect} expected")
sys.exit(0 if passed else 1)
