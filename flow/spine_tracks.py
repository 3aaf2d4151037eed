#!/usr/bin/env python3
import argparse
import json
import re

# Wires that run east-west in the spine take its M4 and M6 tracks.
LAYERS = ("M4", "M6")
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+\S+)?\s*\)\s*"
                     r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def spine_segments(def_path, spine):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    top = spine[3] * units
    for net in section.split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", net)
        if not name:
            continue
        for layer, x0, y0, x1, y1 in SEGMENT.findall(net):
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            if layer in LAYERS and y0 == y1 and y0 <= top:
                yield name.group(1), min(x0, x1) / units, max(x0, x1) / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the routed top")
    parser.add_argument("--plan", required=True, help="the top's floorplan.json")
    parser.add_argument("--step", type=float, default=1.0)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    spine = plan["spine"]
    segments = list(spine_segments(args.def_path, spine))
    if not segments:
        raise SystemExit(f"spine tracks: no {'/'.join(LAYERS)} wires in the spine of {args.def_path}")

    # NETS ACROSS EACH CUT
    counts = []
    x = spine[0] + args.step
    while x < spine[2]:
        nets = {name for name, west, east in segments if west < x < east}
        counts.append((len(nets), round(x, 3)))
        x += args.step
    peak, where = max(counts)
    slices = [block["x"] for block in plan["macros"]["grd_slice"]]
    print(f"spine tracks: {len(counts)} cuts {args.step:g} um apart, peak {peak} nets on "
          f"{'/'.join(LAYERS)} at x = {where} um (slices from x = {', '.join(f'{s:g}' for s in slices)} um)")


if __name__ == "__main__":
    main()
