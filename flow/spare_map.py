#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
from collections import Counter

WINDOW = 40.0                      # um, edge of a window and length of a spine segment
SPARE = re.compile(r"spare_(\d+)_(\w+)$")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the stepping")
parser.add_argument("--a0-def", required=True, help="routed DEF of A0, the same file for A0 itself")
parser.add_argument("--floorplan", required=True, help="the level's floorplan.json, for its core or spine")
parser.add_argument("--plan", help="ECO plan of a metal-only stepping, which names the change of each spare it wires")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def read_def(path):
    """Spare instances {name: (master, x, y)}, their pins {(instance, pin): net} and the tie nets' members."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        sys.exit(f"{path}: no COMPONENTS or NETS section")
    cells = {}
    for name, master, x, y in re.findall(r"^\s*- (spare_\S+) (\S+)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                         components.group(1), re.M):
        cells[name] = (master, int(x) / units, int(y) / units)
    pins = {}
    ties = {}
    net = None
    for line in nets.group(1).splitlines():
        start = re.match(r"\s*- (\S+)(.*)", line)
        if start:
            net, line = start.groups()
        elif net is None or not line.lstrip().startswith("("):
            continue
        head = line.split("+")[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if instance.startswith("spare_"):
                pins[(instance, pin)] = net
            if re.fullmatch(r"spare_\d+_low", net):
                ties.setdefault(net, []).append(instance)
        if "+" in line or line.rstrip().endswith(";"):
            net = None
    return cells, pins, ties


cells, pins, ties = read_def(args.def_file)
a0_cells, a0_pins, _ = read_def(args.a0_def)
if not cells:
    sys.exit(f"{args.def_file}: no spare cells")

# FROZEN SPARES
# A metal-only stepping keeps every spare of A0, of the same kind and in the same place.
errors = []
for name, (master, x, y) in sorted(a0_cells.items()):
    if name not in cells:
        errors.append(f"{name} of A0 is gone")
    elif cells[name] != (master, x, y):
        errors.append(f"{name} is {cells[name][0]} at {cells[name][1:]}, A0 has {master} at {(x, y)}")
errors += [f"{name} is not in A0" for name in sorted(set(cells) - set(a0_cells))]
if errors:
    print("\n".join(errors))
    sys.exit(f"spare map: {len(errors)} spares differ from A0")


# USE
# A spare is used where a pin that A0 left on its set's tie net or open is wired elsewhere, and
# a tie cell where its net reaches beyond its own set.
def changed(name):
    index = SPARE.match(name).group(1)
    tie = f"spare_{index}_low"
    nets = set()
    if name == f"spare_{index}_tie":
        strangers = [instance for instance in ties.get(tie, []) if not instance.startswith(f"spare_{index}_")]
        return {tie} if strangers else set()
    for (instance, pin), a0_net in a0_pins.items():
        if instance == name and a0_net == tie and pins.get((instance, pin)) != tie:
            nets.add(pins.get((instance, pin)) or "(open)")
    for (instance, pin), net in pins.items():
        if instance == name and (instance, pin) not in a0_pins:
            nets.add(net)
    return nets


# WINDOWS
plan = json.load(open(args.floorplan))
spine = plan.get("spine")


def window(x, y):
    if spine:
        x0, y0, x1, y1 = spine
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            sys.exit(f"spare at ({x}, {y}) lies outside the spine {spine}")
        segment = math.floor((x - x0) / WINDOW)
        return f"s{segment}", [x0 + segment * WINDOW, y0, min(x0 + (segment + 1) * WINDOW, x1), y1]
    x0, y0, x1, y1 = plan["core"]
    column, row = math.floor((x - x0) / WINDOW), math.floor((y - y0) / WINDOW)
    return f"c{column}r{row}", [x0 + column * WINDOW, y0 + row * WINDOW,
                                min(x0 + (column + 1) * WINDOW, x1), min(y0 + (row + 1) * WINDOW, y1)]


# CHANGES
owner = {}
if args.plan:
    for change in json.load(open(args.plan))["changes"]:
        for spare in [edit["spare"] for edit in change["edits"]] + change.get("flops", []):
            owner[spare] = change["name"]

# MAP
rows = []
for name, (master, x, y) in sorted(cells.items(), key=lambda item: (int(SPARE.match(item[0]).group(1)), item[0])):
    index, role = SPARE.match(name).groups()
    label, box = window(x, y)
    nets = changed(name)
    rows.append({"instance": name, "set": index, "role": role, "master": master, "x_um": f"{x:.3f}", "y_um": f"{y:.3f}",
                 "window": label, "window_box_um": " ".join(f"{v:.3f}" for v in box),
                 "used": "yes" if nets else "no", "nets": " ".join(sorted(nets))})
    if args.plan:
        rows[-1]["change"] = owner.get(name, "")
        if bool(rows[-1]["change"]) != bool(nets):
            sys.exit(f"spare map: {name} is {'used' if nets else 'free'} but the plan "
                     f"{'gives it to ' + rows[-1]['change'] if rows[-1]['change'] else 'does not name it'}")
with open(args.out, "w", newline="") as out:
    writer = csv.DictWriter(out, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)

sets = {row["set"] for row in rows}
windows = {row["window"] for row in rows}
used = Counter(row["master"] for row in rows if row["used"] == "yes")
print(f"{plan['level']}: {len(rows)} spare cells in {len(sets)} sets over {len(windows)} "
      f"{'spine segments' if spine else 'windows'}, {sum(used.values())} used"
      + (": " + ", ".join(f"{count} {master}" for master, count in sorted(used.items())) if used else ""))
for change in sorted({row["change"] for row in rows if row.get("change")}):
    print(f"  {change}: " + ", ".join(f"{count} {master}" for master, count in
                                     sorted(Counter(row["master"] for row in rows if row.get("change") == change).items())))
