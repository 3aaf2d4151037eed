#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

# The imported modules live in the source tree, which gets no byte code.
sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "flow"))
from check_floorplan import Layout, area, overlap, read_sizes

BAND_WIDTH = 8.0
BAND_PITCH = 24.0
STRAPS_PER_GAP = 2                 # pairs of M7 straps between two bands
SPARE_SHARE = 0.02
SELECT_DISTANCE = 5.0              # um from a spare AO22 to its own select inverter
RESERVED_LAYERS = ("M7", "M8", "M9")
TOLERANCE = 1e-3

parser = argparse.ArgumentParser()
parser.add_argument("--plan", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--usage", help="writes the DEF's cell usage here for the cell count")
args = parser.parse_args()

plan = json.load(open(args.plan))
level = plan["level"]
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
layout = Layout(args.def_file, read_sizes(args.lef))
errors = []
figures = []


def section(name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


# CELL USAGE FOR THE SLVT SHARE
# Tap and fill cells carry no logic and stay out of the count, so that a routed layout, whose
# fill covers every free site, is judged like a placed one.
cells = [c for c in layout.components
         if c["master"] not in plan["macros"] and not c["master"].startswith(("TAPCELL", "FILLER"))]
if args.usage:
    usage = {}
    for c in cells:
        count, total = usage.get(c["master"], (0, 0.0))
        usage[c["master"]] = (count + 1, total + area(c["box"]))
    lines = [f"{count:9d} {total:12.3f}   {master}" for master, (count, total) in sorted(usage.items())]
    pathlib.Path(args.usage).write_text("\n".join(lines) + "\n")

# SPARES
spares = {c["name"]: c for c in cells if c["name"].startswith("spare_")}
cell_area = sum(area(c["box"]) for c in cells)
spare_area = sum(area(c["box"]) for c in spares.values())
share = spare_area / cell_area if cell_area else 0.0
figures.append(f"spares {100 * share:.2f}% of all {cell_area:.0f} um2 of cells")
if share < SPARE_SHARE:
    errors.append(f"spares are {100 * share:.2f}% of the cell area, under {100 * SPARE_SHARE:.0f}%")
muxes = [c for c in spares.values() if re.fullmatch(r"spare_\d+_mux", c["name"])]
for mux in muxes:
    select = spares.get(mux["name"] + "_select")
    if not mux["master"].startswith("AO22x1"):
        errors.append(f"{mux['name']} is {mux['master']}, not an AO22x1")
    if select is None or not select["master"].startswith("INVx1"):
        errors.append(f"{mux['name']} has no select inverter of its own")
        continue
    gap = abs(select["box"][0] - mux["box"][0]) + abs(select["box"][1] - mux["box"][1])
    if gap > SELECT_DISTANCE:
        errors.append(f"{mux['name']}: its select inverter lies {gap:.1f} um away")
if not muxes:
    errors.append("no spare multiplexers")
paired = sum(1 for mux in muxes if spares.get(mux["name"] + "_select", {}).get("master", "").startswith("INVx1"))
figures.append(f"{len(muxes)} spare multiplexers, {paired} with a select inverter of their own")


# LAYOUT SHAPES ON THE RESERVED LAYERS
def tech_vias(path):
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", pathlib.Path(path).read_text(), re.S | re.M):
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|\Z)", body, re.S):
            for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", rects):
                shapes.append((layer, [float(v) for v in rect]))
        vias[name] = shapes
    return vias


def def_vias():
    vias = {}
    for entry in section("VIAS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        shapes = [(layer, [int(v) / units for v in rect]) for layer, *rect in
                  re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        rule = re.search(r"CUTSIZE (\d+) (\d+).*LAYERS (\S+) \S+ (\S+).*CUTSPACING (\d+) (\d+).*ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry, re.S)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty = rule.groups()
            rows, columns = map(int, re.search(r"ROWCOL (\d+) (\d+)", entry).groups()) if "ROWCOL" in entry else (1, 1)
            width = (columns * int(cut_x) + (columns - 1) * int(space_x)) / units
            height = (rows * int(cut_y) + (rows - 1) * int(space_y)) / units
            for layer, ex, ey in ((bottom, bx, by), (top, tx, ty)):
                half_x, half_y = width / 2 + int(ex) / units, height / 2 + int(ey) / units
                shapes.append((layer, [-half_x, -half_y, half_x, half_y]))
        vias[name.group(1)] = shapes
    return vias


vias = tech_vias(args.tech_lef)
vias.update(def_vias())
widths = {}
for layer, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", pathlib.Path(args.tech_lef).read_text(), re.S | re.M):
    width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
    if width:
        widths[layer] = float(width.group(1))


def routed_shapes(block, special):
    """Wires and vias of a NETS or SPECIALNETS section: (net, layer, box, kind)."""
    shapes = []
    for entry in block.split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name or "ROUTED" not in entry:
            continue
        net = name.group(1)
        tokens = re.findall(r"\(|\)|[^\s()]+", entry[entry.index("ROUTED"):])
        position = 0
        layer = None
        width = 0.0
        last = None
        while position < len(tokens):
            token = tokens[position]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 1 < len(tokens):
                layer = tokens[position + 1]
                position += 2
                if special and position < len(tokens) and re.fullmatch(r"\d+", tokens[position]):
                    width = int(tokens[position]) / units
                    position += 1
                else:
                    width = widths.get(layer, 0.0)
                last = None
                continue
            if token == "RECT" and last is not None:
                close = tokens.index(")", position)
                dx0, dy0, dx1, dy1 = [int(v) / units for v in tokens[position + 2:close]]
                shapes.append((net, layer, [last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1],
                               "strap" if special else "wire"))
                position = close + 1
                continue
            if token == "VIRTUAL":
                last = None
                position += 1
                continue
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = last[0] if values[0] == "*" else int(values[0]) / units
                y = last[1] if values[1] == "*" else int(values[1]) / units
                if last is not None and width > 0:
                    half = width / 2
                    box = [min(last[0], x) - half, min(last[1], y) - half, max(last[0], x) + half, max(last[1], y) + half]
                    shapes.append((net, layer, box, "strap" if special else "wire"))
                last = (x, y)
                position = close + 1
                continue
            if token in vias and last is not None:
                for via_layer, rect in vias[token]:
                    shapes.append((net, via_layer, [last[0] + rect[0], last[1] + rect[1], last[0] + rect[2], last[1] + rect[3]],
                                   "strap via" if special else "via"))
            elif token not in vias and re.fullmatch(r"via\S*|VIA\S*", token):
                errors.append(f"via {token} of {net} has no definition")
            position += 1
    return shapes


ORIENT = {"N": lambda x0, y0, x1, y1: (x0, y0, x1, y1), "S": lambda x0, y0, x1, y1: (-x1, -y1, -x0, -y0),
          "E": lambda x0, y0, x1, y1: (y0, -x1, y1, -x0), "W": lambda x0, y0, x1, y1: (-y1, x0, -y0, x1),
          "FN": lambda x0, y0, x1, y1: (-x1, y0, -x0, y1), "FS": lambda x0, y0, x1, y1: (x0, -y1, x1, -y0)}


def pin_shapes():
    shapes = []
    for entry in section("PINS").split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        for port in re.split(r"\+ PORT", entry):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                continue
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            for layer, *rect in re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x0, y0, x1, y1 = ORIENT[place.group(3)](*[int(v) / units for v in rect])
                shapes.append((name.group(1), layer, [x + x0, y + y0, x + x1, y + y1], "pin"))
    return shapes


shapes = routed_shapes(section("SPECIALNETS"), True) + routed_shapes(section("NETS"), False) + pin_shapes()
wires = sum(1 for s in shapes if s[3] in ("wire", "via"))
figures.append(f"{len(shapes)} shapes read, {wires} of them signal wiring")

# M7 RESERVATION
die = layout.die
if level == "grd_top":
    blockages = sorted([int(v) / units for v in rect] for layer, rect in
                       ((m.group(1), m.groups()[1:]) for m in
                        re.finditer(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("BLOCKAGES"), re.S))
                       if layer == "M7")
    bands = sorted(plan.get("m7_bands", []))
    if len(blockages) != len(bands) or any(abs(a - b) > TOLERANCE for p, q in zip(blockages, bands) for a, b in zip(p, q)):
        errors.append(f"{len(blockages)} M7 blockages against {len(bands)} bands of the floorplan")
    for band in bands:
        width = band[2] - band[0]
        clipped = abs(band[2] - die[2]) < TOLERANCE or abs(band[0] - die[0]) < TOLERANCE
        if abs(width - BAND_WIDTH) > TOLERANCE and not (clipped and width < BAND_WIDTH):
            errors.append(f"M7 band at x {band[0]:.2f} is {width:.2f} um wide, not {BAND_WIDTH:.0f}")
        if band[1] > die[1] + TOLERANCE or band[3] < die[3] - TOLERANCE:
            errors.append(f"M7 band at x {band[0]:.2f} does not span the outline's height")
    starts = [b[0] for b in bands]
    if any(abs(b - a - BAND_PITCH) > TOLERANCE for a, b in zip(starts, starts[1:])):
        errors.append(f"M7 bands are not at a {BAND_PITCH:.0f} um pitch")
    free = BAND_PITCH - BAND_WIDTH
    if not bands or starts[0] - die[0] > free + TOLERANCE or die[2] - bands[-1][2] > free + TOLERANCE:
        errors.append("M7 bands leave part of the outline without its reservation")
    figures.append(f"{len(bands)} M7 bands of {BAND_WIDTH:.0f} um at a {BAND_PITCH:.0f} um pitch, "
                   f"{100 * sum(b[2] - b[0] for b in bands) / (die[2] - die[0]):.1f}% of the width")

    # Nothing of the top on M7 inside a band
    intruders = [s for s in shapes if s[1] == "M7" and any(overlap(s[2], band) for band in bands)]
    for net, layer, box, kind in intruders[:10]:
        errors.append(f"{kind} of {net} on M7 at x {box[0]:.2f} to {box[2]:.2f} lies in a reserved band")
    if len(intruders) > 10:
        errors.append(f"{len(intruders) - 10} more M7 shapes in reserved bands")

    # Straps as planned: two pairs in every gap between bands
    gaps = [[a, b] for a, b in zip([die[0]] + [b[2] for b in bands], starts + [die[2]]) if b - a >= free - TOLERANCE]
    straps = [s for s in shapes if s[1] == "M7" and s[3] == "strap" and s[2][3] - s[2][1] > 0.9 * (die[3] - die[1])]
    for low, high in gaps:
        for net in ("VDD", "VSS"):
            found = sum(1 for s in straps if s[0] == net and low <= s[2][0] and s[2][2] <= high)
            if found < STRAPS_PER_GAP:
                errors.append(f"{found} {net} straps on M7 between x {low:.1f} and {high:.1f}, planned {STRAPS_PER_GAP}")
    figures.append(f"{len(straps)} M7 straps in {len(gaps)} gaps, {len(intruders)} shapes in the bands")
else:
    above = [s for s in shapes if s[1] in RESERVED_LAYERS]
    for net, layer, box, kind in above[:10]:
        errors.append(f"{kind} of {net} on {layer}, above the partition's top layer")
    figures.append(f"{len(above)} shapes on M7 and above")

for line in figures:
    print(f"{level}: {line}")
for line in errors[:40]:
    print(f"{level}: FAIL {line}")
if errors:
    print(f"{level}: layout target check FAILED with {len(errors)} faults")
    sys.exit(1)
print(f"{level}: layout target check passed")
