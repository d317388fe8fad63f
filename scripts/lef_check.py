#!/usr/bin/env python3
# LEF abstract of the block held against the routed database (DEF)
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--cell-lef", nargs="+", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--min-spacing", type=float, required=True)
parser.add_argument("--wide-spacing", type=float, required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

report = open(args.report, "w")
failures = 0


def line(text):
    print(text)
    report.write(text + "\n")


def verdict(name, count, detail, examples=()):
    global failures
    line(f"{'PASS' if count == 0 else 'FAIL':4} {name:16} {count:8d}  {detail}")
    for example in list(examples)[:5]:
        line(f"     {example}")
    if count:
        failures += 1


def broken(name, message):
    global failures
    line(f"FAIL {name:16} {'-':>8}  not computed: {message}")
    failures += 1


def finish():
    line(f"{failures} failed")
    report.close()
    sys.exit(1 if failures else 0)


# Reserved track settings
settings = {}
with open(args.settings) as text:
    for row in text:
        match = re.match(r"\s*set\s+(reserved_\w+)\s+([-0-9.]+)\s*$", row)
        if match:
            settings[match.group(1)] = float(match.group(2))
missing = {"reserved_pitch", "reserved_offset", "reserved_width"} - settings.keys()
if missing:
    broken("settings", f"{' '.join(sorted(missing))} not set in {args.settings}")
    finish()


# LEF text: macro, pins and obstructions
def parse_lef(path):
    macro = {"pins": {}, "obs": {}, "obs_layers": [], "class": None, "size": None, "name": None}
    pin = None
    layer = None
    section = None
    with open(path) as text:
        for number, row in enumerate(text, 1):
            words = row.split("#", 1)[0].split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                if macro["name"]:
                    raise ValueError(f"line {number}: a second MACRO")
                macro["name"] = words[1]
            elif key == "CLASS" and section is None:
                macro["class"] = words[1]
            elif key == "SIZE" and section is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": None, "rects": {}}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif key == "OBS":
                section = "obs"
            elif key == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif key == "USE" and section == "pin":
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
                if section == "obs":
                    macro["obs_layers"].append((layer, " ".join(words[2:]).rstrip(";").strip()))
            elif key == "RECT":
                box = tuple(round(float(value) * 1000) for value in words[1:5])
                target = pin["rects"] if section == "pin" else macro["obs"]
                target.setdefault(layer, []).append(box)
            elif key == "END" and len(words) > 1 and section == "pin" and words[1] in macro["pins"]:
                section = None
            elif key == "END" and len(words) == 1 and section == "obs":
                section = None
            elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "ORIGIN", "FOREIGN", "PORT", "END",
                         "ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                continue
            else:
                raise ValueError(f"line {number}: unexpected '{row.strip()}'")
    return macro


# DEF pins: name, direction, use and shapes placed by each port's orientation
ORIENTS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
           "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y)}


def parse_def_pins(path):
    pins = {}
    units = None
    entries = []
    inside = False
    with open(path) as text:
        for row in text:
            if row.startswith("UNITS DISTANCE MICRONS"):
                units = int(row.split()[3])
            if row.startswith("PINS "):
                inside = True
                continue
            if row.startswith("END PINS"):
                break
            if inside:
                entries.append(row)
    if units != 1000:
        raise ValueError(f"DEF units of {units} per micron, expected 1000")
    for entry in " ".join(entries).split(";"):
        tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ValueError(f"unparsed pin entry '{entry.strip()[:60]}'")
        name = tokens[1]
        pin = {"direction": None, "use": "SIGNAL", "rects": {}}
        ports = [[[], None]]
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word != "+":
                raise ValueError(f"pin {name}: unparsed '{word}'")
            key = tokens[index + 1]
            if key == "NET":
                index += 3
            elif key == "SPECIAL":
                index += 2
            elif key in ("DIRECTION", "USE"):
                pin[key.lower()] = tokens[index + 2]
                index += 3
            elif key == "PORT":
                if ports[-1][0]:
                    ports.append([[], None])
                index += 2
            elif key == "LAYER":
                numbers = [int(value) for value in tokens[index + 3:index + 11] if value not in "()"]
                ports[-1][0].append((tokens[index + 2], numbers))
                index += 11
            elif key in ("PLACED", "FIXED", "COVER"):
                ports[-1][1] = (int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
                index += 7
            else:
                raise ValueError(f"pin {name}: unparsed '+ {key}'")
        for shapes, placement in ports:
            if not shapes:
                continue
            if placement is None or placement[2] not in ORIENTS:
                raise ValueError(f"pin {name}: placement {placement} not handled")
            x, y, orient = placement
            for layer, (x1, y1, x2, y2) in shapes:
                ax, ay = ORIENTS[orient](x1, y1)
                bx, by = ORIENTS[orient](x2, y2)
                box = (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))
                pin["rects"].setdefault(layer, []).append(box)
        pins[name] = pin
    return pins


# Layouts by KLayout's LEF and DEF readers, every kind of shape on a layer of
# its own
SUFFIXES = {"routing": ("", 0), "special_routing": (".SPNET", 1), "via_geometry": (".VIA", 2),
            "pins": (".PIN", 3), "lef_pins": (".LEFPIN", 4), "obstructions": (".OBS", 5),
            "blockages": (".BLK", 6), "labels": (".LABEL", 7), "lef_labels": (".LEFLABEL", 8),
            "fills": (".FILL", 9)}
METAL = {"", ".SPNET", ".VIA", ".PIN", ".LEFPIN", ".OBS"}


def load(path, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.create_other_layers = True
    for kind, (suffix, datatype) in SUFFIXES.items():
        setattr(config, f"{kind}_suffix", suffix)
        setattr(config, f"{kind}_datatype", datatype)
    layout = db.Layout()
    layout.read(path, options)
    if len(layout.top_cells()) != 1:
        raise ValueError(f"{path}: {len(layout.top_cells())} top cells")
    return layout


def shapes(layout, layer_name, suffixes):
    region = db.Region()
    top = layout.top_cell()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name, dot, suffix = info.name.partition(".")
        if name == layer_name and dot + suffix in suffixes:
            region.insert(top.begin_shapes_rec(index))
    return region


def boxes(rects):
    region = db.Region()
    for box in rects:
        region.insert(db.Box(*box))
    return region


def um(value):
    return f"{value / 1000:.3f}"


def where(region, limit=5):
    found = []
    for polygon in region.each():
        box = polygon.bbox()
        found.append(f"({um(box.left)} {um(box.bottom)}) ({um(box.right)} {um(box.top)})")
        if len(found) == limit:
            break
    return found


# KLayout's reader passes over a LEF file that is not there, and the DEF's
# wires then come out without width.
for path in [args.lef, args.def_file, args.tech_lef] + args.cell_lef:
    if not os.path.isfile(path):
        broken("inputs", f"no file {path}")
        finish()

try:
    lef = parse_lef(args.lef)
    lef_layout = load(args.lef, [args.tech_lef])
except Exception as error:
    broken("lef_reads", str(error).splitlines()[0])
    finish()
try:
    def_pins = parse_def_pins(args.def_file)
    block = load(args.def_file, [args.tech_lef] + args.cell_lef)
except Exception as error:
    broken("database_reads", str(error).splitlines()[0])
    finish()
top = block.top_cell()
die = top.bbox()
line(f"LEF check of {args.lef} against {args.def_file}")

# Macro
problems = []
if lef["name"] != top.name:
    problems.append(f"macro {lef['name']}, block {top.name}")
if lef["class"] != "BLOCK":
    problems.append(f"CLASS {lef['class']}")
if lef["size"] is None or (round(lef["size"][0] * 1000), round(lef["size"][1] * 1000)) != (die.width(), die.height()):
    problems.append(f"SIZE {lef['size']} against a die of {um(die.width())} x {um(die.height())} um")
if lef_layout.top_cell().name != top.name:
    problems.append(f"KLayout reads the macro as {lef_layout.top_cell().name}")
verdict("macro", len(problems), f"CLASS BLOCK and SIZE of the {um(die.width())} x {um(die.height())} um die", problems)

# Reserved track envelopes
# Each reserved centre line keeps the reserved wire plus the kit's minimum
# Metal5 spacing open on both sides (envelope), and the block's wide Metal5
# keeps the wide-metal spacing from that wire (wide envelope).
pitch = round(settings["reserved_pitch"] * 1000)
offset = round(settings["reserved_offset"] * 1000)
wire_width = round(settings["reserved_width"] * 1000)
wire_half = wire_width // 2
envelope_half = wire_half + round(args.min_spacing * 1000)
wide_half = wire_half + round(args.wide_spacing * 1000)
envelopes = db.Region()
wide_envelopes = db.Region()
first = (die.bottom - offset) // pitch - 1
last = (die.top - offset) // pitch + 1
lines = 0
for index in range(first, last + 1):
    centre = offset + index * pitch
    if die.bottom <= centre <= die.top:
        lines += 1
    envelopes.insert(db.Box(die.left, centre - envelope_half, die.right, centre + envelope_half))
    wide_envelopes.insert(db.Box(die.left, centre - wide_half, die.right, centre + wide_half))
envelopes &= db.Region(die)
wide_envelopes &= db.Region(die)

# Metal5 coverage
# The DEF's own Metal5 blockages mark the reserved centre lines for the
# router and are no metal, so they are left out.
known = METAL | {".BLK", ".LABEL", ".LEFLABEL"}
unknown = []
for index in block.layer_indexes():
    name, dot, suffix = block.get_info(index).name.partition(".")
    if name == "Metal5" and dot + suffix not in known:
        unknown.append(block.get_info(index).name)
if unknown:
    broken("metal5_covered", f"Metal5 layers of unknown kind: {' '.join(unknown)}")
else:
    metal5 = shapes(block, "Metal5", METAL)
    obstruction = shapes(lef_layout, "Metal5", {".OBS"})
    lef_metal5_pins = shapes(lef_layout, "Metal5", {".PIN"})
    uncovered = metal5 - obstruction - lef_metal5_pins
    verdict("metal5_covered", uncovered.count(),
            f"uncovered parts of the block's {metal5.count()} Metal5 shapes", where(uncovered))

    lef_metal5 = shapes(lef_layout, "Metal5", {".OBS", ".PIN"})
    blocked = lef_metal5 & envelopes
    verdict("reserved_open", blocked.count(),
            f"LEF Metal5 shapes in the envelopes of {lines} reserved tracks "
            f"({um(2 * envelope_half)} um, pitch {um(pitch)}, offset {um(offset)}, {obstruction.count()} obstruction rectangles)",
            where(blocked))

    # Together with reserved_open, the open Metal5 of the abstract is then
    # exactly the envelopes.
    open_elsewhere = db.Region(die) - envelopes - lef_metal5
    verdict("reserved_exact", open_elsewhere.count(),
            "open Metal5 areas of the abstract outside the envelopes", where(open_elsewhere))

    # The strips are declared at the reserved wire's width, which holds only
    # while no wide shape of the block stands within the wide-metal spacing
    # of a centred reserved wire.
    wide = db.Region()
    for polygon in metal5.merged().sized(-195).sized(195).each():
        if polygon.bbox().width() > 1000:
            wide.insert(polygon)
    close = wide & wide_envelopes
    verdict("metal5_wide", close.count(),
            f"wide Metal5 shapes of the block within {um(wide_half - wire_half)} um of a reserved wire "
            f"({wide.count()} parts over 0.39 um wide and 1 um long)", where(close))

    problems = []
    declarations = [rule for layer, rule in lef["obs_layers"] if layer == "Metal5"]
    expected = f"DESIGNRULEWIDTH {wire_width / 1000:.3f}"
    for rule in declarations:
        words = rule.split()
        if len(words) != 2 or words[0] != "DESIGNRULEWIDTH" or round(float(words[1]) * 1000) != wire_width:
            problems.append(f"LAYER Metal5 {rule or 'without a declaration'}")
    if not declarations:
        problems.append("no Metal5 obstruction")
    verdict("metal5_declared", len(problems),
            f"Metal5 obstruction statements without {expected} ({len(declarations)} statements)", problems)

# TopMetal2
lef_top = shapes(lef_layout, "TopMetal2", METAL).count()
block_top = shapes(block, "TopMetal2", METAL).count()
verdict("topmetal2_empty", lef_top + block_top, f"TopMetal2 shapes ({lef_top} in the LEF, {block_top} in the database)")

# Pins
problems = []
names = set(lef["pins"]) | set(def_pins)
for name in sorted(names):
    if name not in lef["pins"]:
        problems.append(f"{name} only in the database")
        continue
    if name not in def_pins:
        problems.append(f"{name} only in the LEF")
        continue
    ours, theirs = lef["pins"][name], def_pins[name]
    for key in ("direction", "use"):
        if ours[key] != theirs[key]:
            problems.append(f"{name} {key} {ours[key]} against {theirs[key]}")
    ours_rects = {layer: sorted(rects) for layer, rects in ours["rects"].items()}
    theirs_rects = {layer: sorted(rects) for layer, rects in theirs["rects"].items()}
    if ours_rects != theirs_rects:
        problems.append(f"{name} shapes differ")
signal_pins = sum(1 for pin in def_pins.values() if pin["use"] not in ("POWER", "GROUND"))
verdict("pins", len(problems), f"of {len(names)} pins differ in name, direction, use or shape ({signal_pins} signal pins)", problems)

# Supply pins and the block's TopMetal1
problems = []
supply = db.Region()
for name, pin in lef["pins"].items():
    if pin["use"] in ("POWER", "GROUND"):
        if set(pin["rects"]) != {"TopMetal1"}:
            problems.append(f"{name} on {' '.join(sorted(pin['rects']))}")
        supply.insert(boxes(pin["rects"].get("TopMetal1", [])))
topmetal1 = shapes(block, "TopMetal1", METAL)
outside = topmetal1 - supply
verdict("supply_pins", len(problems) + outside.count(),
        f"TopMetal1 shapes of the block outside the VDD and VSS pins ({supply.count()} stripes)",
        problems + where(outside))

# Metal1 to Metal4
# Every layer is blocked but for the notches round its own pins, which the
# obstruction must leave free.
for layer in ("Metal1", "Metal2", "Metal3", "Metal4"):
    obstruction = boxes(lef["obs"].get(layer, []))
    pins = db.Region()
    for pin in lef["pins"].values():
        pins.insert(boxes(pin["rects"].get(layer, [])))
    free = db.Region(die) - obstruction
    notches = pins.sized(210) & db.Region(die)
    loose = free - notches
    covered_pins = pins & obstruction
    verdict(f"{layer.lower()}_blocked", loose.count() + covered_pins.count(),
            f"free areas away from a pin and pins under the obstruction ({pins.count()} pins, {free.count()} notches)",
            where(loose) + where(covered_pins))

finish()
