#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys

UTILIZATION_TOLERANCE = 0.015
ASPECT = 3.0
ASPECT_TOLERANCE = 0.10
CHANNEL_TOLERANCE = 0.06
SPARE_SHARE = 0.02
SPARE_WINDOW = 40.0
SPARE_SPACING_TOP = 40.0
CHAIN_LIMIT = 500
CHAINS = {"grd_slice": {"clk": 4}, "grd_kernel": {"clk": 8}, "grd_top": {"clk": 4, "reg_clk": 1}}
CHANNELS = {"fakeram7_256x32": 5.0, "fakeram7_256x34": 5.0, "fakeregfile_64x64": 5.0, "fakeram7_64x256": 15.0}
PIN_EDGE = {"R0": "west", "MY": "east", "R180": "east", "MX": "west"}
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
SPINE_CHANNEL = 12.0
ROW_HEIGHT = 0.27
SPARE_KINDS = {"nand": "NAND2", "nor": "NOR2", "inv": "INV", "mux": "AO22", "flop": "SDF"}


class Layout:
    def __init__(self, path, sizes):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.units for v in die.groups()]
        self.rows = sorted({(int(x) / self.units, int(y) / self.units)
                            for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)})
        self.components = []
        self.unplaced = []
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if not match:
                unplaced = re.search(r"-\s+(\S+)\s+(\S+)", entry)
                if unplaced:
                    self.unplaced.append({"name": unplaced.group(1), "master": unplaced.group(2)})
                continue
            name, master, status, x, y, orient = match.groups()
            name = name.replace("\\", "")
            orient = DEF_ORIENT[orient]
            if master not in sizes:
                raise SystemExit(f"{path}: no size for {master}")
            width, height = sizes[master]
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            x0, y0 = int(x) / self.units, int(y) / self.units
            self.components.append({"name": name, "master": master, "status": status, "orient": orient,
                                    "box": [x0, y0, x0 + width, y0 + height]})
        self.pins = []
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
        for entry in section.split(";\n"):
            name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            if not name:
                continue
            if "+ USE POWER" in entry or "+ USE GROUND" in entry or "SPECIAL" in entry:
                continue
            layer = re.search(r"LAYER (\S+)", entry)
            place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            self.pins.append({"name": name.group(1).replace("\\", ""),
                              "layer": layer.group(1) if layer else None,
                              "at": [int(v) / self.units for v in place.groups()] if place else None})


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = open(lef).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.54,
                        help="the plan's utilization at the floorplan; the starting 54% by default")
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    settings = json.load(open(args.settings))
    sizes = read_sizes(args.lef)
    level = plan["level"]
    core = plan["core"]
    errors = []
    figures = []

    # UTILIZATION AT THE FLOORPLAN
    floorplan = Layout(args.floorplan, sizes)
    used = sum(area(c["box"]) for c in floorplan.components if not c["master"].startswith("TAPCELL"))
    used += sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in floorplan.unplaced)
    # TOP OUTLINE
    if level == "grd_top":
        width = floorplan.die[2] - floorplan.die[0]
        height = floorplan.die[3] - floorplan.die[1]
        aspect = width / height
        figures.append(f"outline {width:.2f} x {height:.2f} um, aspect {aspect:.2f}")
        if abs(aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
            errors.append(f"aspect ratio {aspect:.2f} is not within {100 * ASPECT_TOLERANCE:.0f}% of {ASPECT:.0f}:1")
        # A top in a smaller outline: its die area goal, and channels of at most the spine's height.
        if plan.get("die_area_goal"):
            figures.append(f"die area {width * height:.0f} um2, goal {plan['die_area_goal']:.0f}")
            if width * height > plan["die_area_goal"]:
                errors.append(f"die area {width * height:.0f} um2 is over the goal of {plan['die_area_goal']:.0f}")
            spine_rows = len({y for _, y in floorplan.rows
                              if y >= plan["spine"][1] - 1e-6 and y + ROW_HEIGHT <= plan["spine"][3] + 1e-6})
            spine = spine_rows * ROW_HEIGHT
            gaps = [gap[2] - gap[0] for gap in plan["gaps"]]
            figures.append(f"spine {spine_rows} rows ({spine:.2f} um), gaps {min(gaps):.2f} to {max(gaps):.2f} um")
            if spine > SPINE_CHANNEL + 1e-6 or max(gaps) > SPINE_CHANNEL + 1e-6:
                errors.append(f"a channel is wider than {SPINE_CHANNEL} um")

    if level == "grd_top":
        figures.append(f"top cells {used - sum(area(c['box']) for c in floorplan.components if c['master'] in plan['macros']):.0f} um2 in the spine")
    else:
        utilization = used / area(core)
        figures.append(f"utilization at the floorplan {100 * utilization:.1f}%")
        if abs(utilization - args.utilization) > UTILIZATION_TOLERANCE:
            errors.append(f"utilization {100 * utilization:.1f}% is not {100 * args.utilization:.1f}%")

    # MACROS
    placed = Layout(args.placed, sizes)
    if placed.unplaced:
        errors.append(f"{len(placed.unplaced)} cells unplaced, such as {placed.unplaced[0]['name']}")
    macros = [c for c in placed.components if c["master"] in plan["macros"]]
    for master, slots in plan["macros"].items():
        instances = sorted((c for c in macros if c["master"] == master), key=lambda c: c["name"])
        if len(instances) != len(slots):
            errors.append(f"{len(instances)} instances of {master} against {len(slots)} slots")
            continue
        for inst, slot in zip(instances, slots):
            if inst["orient"] != slot["orient"]:
                errors.append(f"{inst['name']} is {inst['orient']}, the floorplan gives {slot['orient']}")
            if abs(inst["box"][0] - slot["x"]) > 1e-3 or abs(inst["box"][1] - slot["y"]) > 1e-3:
                errors.append(f"{inst['name']} at {inst['box'][:2]}, the floorplan gives {slot['x']} {slot['y']}")
            if inst["status"] not in ("FIXED", "FIRM"):
                errors.append(f"{inst['name']} is not fixed")
            box = inst["box"]
            if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
                errors.append(f"{inst['name']} lies outside the core")
    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            if overlap(a["box"], b["box"]):
                errors.append(f"{a['name']} overlaps {b['name']}")

    # CHANNELS AND KEEP-OUTS
    cells = [c for c in placed.components if c["master"] not in plan["macros"]]
    for inst in macros:
        need = CHANNELS.get(inst["master"])
        if need is None:
            continue
        box = inst["box"]
        side = PIN_EDGE[inst["orient"]]
        if side == "west":
            others = [o["box"][2] for o in macros if o is not inst and o["box"][2] <= box[0] + 1e-6
                      and o["box"][1] < box[3] and box[1] < o["box"][3]]
            width = box[0] - max(others + [core[0]])
            channel = [box[0] - need, box[1], box[0], box[3]]
        else:
            others = [o["box"][0] for o in macros if o is not inst and o["box"][0] >= box[2] - 1e-6
                      and o["box"][1] < box[3] and box[1] < o["box"][3]]
            width = min(others + [core[2]]) - box[2]
            channel = [box[2], box[1], box[2] + need, box[3]]
        if width < need - CHANNEL_TOLERANCE:
            errors.append(f"{inst['name']}: pin channel {width:.2f} um, needs {need}")
        crowd = sum(area(c["box"]) for c in cells if overlap(c["box"], channel) and not c["master"].startswith("TAPCELL"))
        # A shared channel is counted from both banks; half of it at most may hold cells.
        if crowd > 0.5 * area(channel):
            errors.append(f"{inst['name']}: pin channel {100 * crowd / area(channel):.0f}% full of cells")
        halo = [box[0] - 1.0, box[1] - 0.5, box[2] + 1.0, box[3] + 0.5]
        for c in cells:
            if overlap(c["box"], halo):
                errors.append(f"{c['name']} lies in the keep-out of {inst['name']}")
                break
    figures.append(f"{len(macros)} macros checked for orientation, place, channels and keep-outs")

    # PINS BY PREFIX
    tolerance = 0.6
    for group in plan["pins"]:
        names = []
        for pattern in group["ports"]:
            bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", pattern)
            if bus:
                names += [f"{bus.group(1)}[{b}]" for b in range(int(bus.group(3)), int(bus.group(2)) + 1)]
            else:
                names += [p["name"] for p in placed.pins if fnmatch.fnmatchcase(p["name"], pattern)]
        if not names:
            errors.append(f"no port matches {group['ports']}")
        for name in names:
            pin = next((p for p in placed.pins if p["name"] == name), None)
            if pin is None or pin["at"] is None:
                errors.append(f"port {name} is not placed")
                continue
            x, y = pin["at"]
            edge = {"left": abs(x - placed.die[0]), "right": abs(x - placed.die[2]),
                    "bottom": abs(y - placed.die[1]), "top": abs(y - placed.die[3])}[group["edge"]]
            along = y if group["edge"] in ("left", "right") else x
            if edge > tolerance or not (group["span"][0] - tolerance <= along <= group["span"][1] + tolerance):
                errors.append(f"port {name} at {x:.2f} {y:.2f} is off its {group['edge']} span {group['span']}")
            if pin["layer"] not in group["layers"]:
                errors.append(f"port {name} on {pin['layer']}, not {group['layers']}")

    # ROUTING LAYERS
    if settings["signal_layers"][1] != plan["top_layer"] or settings["clock_layers"][1] != plan["top_layer"]:
        errors.append(f"routing layers {settings['signal_layers']} {settings['clock_layers']}, top layer must be {plan['top_layer']}")
    top_index = int(plan["top_layer"][1:])
    for pin in placed.pins:
        if pin["layer"] and pin["layer"].startswith("M") and int(pin["layer"][1:]) > top_index:
            errors.append(f"port {pin['name']} on {pin['layer']}, above {plan['top_layer']}")

    # SCAN CHAINS
    flops = {c["name"] for c in placed.components if c["master"].startswith("SDF")}
    expected = dict(CHAINS[level])
    seen = set()
    for chain in settings["chains"]:
        if chain["length"] != len(chain["flops"]) or chain["length"] > CHAIN_LIMIT:
            errors.append(f"chain {chain['index']} has {len(chain['flops'])} flops, limit {CHAIN_LIMIT}")
        expected[chain["clock"]] = expected.get(chain["clock"], 0) - 1
        for name in chain["flops"]:
            name = name.replace("\\", "")
            if name not in flops:
                errors.append(f"chain {chain['index']}: {name} is no scan flop of {level}")
            if name in seen:
                errors.append(f"{name} is on two chains")
            if any(fnmatch.fnmatchcase(name, p) for p in settings["scan_exclude"]):
                errors.append(f"chain {chain['index']}: {name} must stay off the chains")
            seen.add(name)
    if any(expected.values()):
        errors.append(f"chains per clock differ from the plan {CHAINS[level]}")
    if flops - seen:
        errors.append(f"{len(flops - seen)} scan flops on no chain, such as {sorted(flops - seen)[0]}")
    figures.append(f"{len(settings['chains'])} chains, longest {max(c['length'] for c in settings['chains'])}")

    # SPARES
    spares = [c for c in placed.components if c["name"].startswith("spare_")]
    cell_area = sum(area(c["box"]) for c in cells if not c["master"].startswith("TAPCELL"))
    spare_area = sum(area(c["box"]) for c in spares)
    share = spare_area / (cell_area - spare_area) if cell_area > spare_area else 0.0
    figures.append(f"spares {spare_area:.1f} um2, {100 * share:.2f}% of the other cells")
    if share < SPARE_SHARE:
        errors.append(f"spares are {100 * share:.2f}% of the cell area, under {100 * SPARE_SHARE:.0f}%")
    kinds = {kind: [c for c in spares if re.match(rf"spare_\d+_{kind}(_|$)", c["name"]) and c["master"].startswith(prefix)]
             for kind, prefix in SPARE_KINDS.items()}
    if level == "grd_top":
        flops_x = sorted(c["box"][0] for c in kinds["flop"])
        gaps = [b - a for a, b in zip([core[0]] + flops_x, flops_x + [core[2]])]
        if not flops_x or max(gaps) > SPARE_SPACING_TOP:
            errors.append(f"spare sets along the spine are up to {max(gaps):.1f} um apart")
    else:
        step = 5.0
        windows = 0
        y = core[1]
        while y + SPARE_WINDOW <= core[3] + 1e-6:
            x = core[0]
            while x + SPARE_WINDOW <= core[2] + 1e-6:
                window = [x, y, x + SPARE_WINDOW, y + SPARE_WINDOW]
                if not any(overlap(m["box"], window) for m in macros):
                    windows += 1
                    for kind, items in kinds.items():
                        if not any(overlap(c["box"], window) for c in items):
                            errors.append(f"window at {x:.0f} {y:.0f} has no spare {kind}")
                x += step
            y += step
        figures.append(f"{windows} macro-free 40 um windows checked for spares")

    for line in figures:
        print(f"{level}: {line}")
    for line in errors[:40]:
        print(f"{level}: FAIL {line}")
    if errors:
        print(f"{level}: floorplan check FAILED with {len(errors)} faults")
        sys.exit(1)
    print(f"{level}: floorplan check passed")


if __name__ == "__main__":
    main()
