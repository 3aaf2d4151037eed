#!/usr/bin/env python3
import argparse
import json
import re
import sys

TOLERANCE = 1e-4

parser = argparse.ArgumentParser()
parser.add_argument("lef", help="the abstract as the router wrote it")
parser.add_argument("--floorplan", required=True, help="the top's floorplan.json, which holds the M7 bands")
parser.add_argument("--layer", default="M7")
parser.add_argument("--out", required=True)
args = parser.parse_args()

bands = json.load(open(args.floorplan)).get("m7_bands")
if not bands:
    sys.exit(f"{args.floorplan} names no M7 bands")
text = open(args.lef).read()


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def subtract(box, cut):
    if not overlaps(box, cut):
        return [box]
    x0, y0, x1, y1 = box
    pieces = [[x0, y0, cut[0], y1], [cut[2], y0, x1, y1],
              [max(x0, cut[0]), y0, min(x1, cut[2]), cut[1]], [max(x0, cut[0]), cut[3], min(x1, cut[2]), y1]]
    return [p for p in pieces if p[2] - p[0] > TOLERANCE and p[3] - p[1] > TOLERANCE]


def layer_rects(body):
    rects = []
    for layer, shapes in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|\Z)", body, re.S):
        rects += [(layer, [float(v) for v in rect]) for rect in
                  re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", shapes)]
    return rects


# PINS
# A pin inside a band would take a track that belongs to the chip.
for pin, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
    for layer, rect in layer_rects(body):
        if layer == args.layer and any(overlaps(rect, band) for band in bands):
            sys.exit(f"pin {pin} has {layer} at {rect} inside a reserved band")

# OBSTRUCTIONS
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
if not obstruction:
    sys.exit(f"{args.lef} has no OBS section")
layers = re.findall(r"(    LAYER (\S+) ;\n)((?:     RECT .*\n)*)", obstruction.group(1))
if not any(name == args.layer for _, name, _ in layers):
    sys.exit(f"{args.lef} has no {args.layer} obstruction")
lines = []
for head, name, rects in layers:
    lines.append(head)
    if name != args.layer:
        lines.append(rects)
        continue
    pieces = [[float(v) for v in rect] for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", rects)]
    for band in bands:
        pieces = [piece for box in pieces for piece in subtract(box, band)]
    lines += [f"     RECT  {' '.join(f'{v:g}' for v in box)} ;\n" for box in pieces]
    print(f"{args.layer} obstruction in {len(pieces)} pieces around {len(bands)} reserved bands")
body = "".join(lines)
if any(overlaps(rect, band) for layer, rect in layer_rects(body) if layer == args.layer for band in bands):
    sys.exit(f"{args.layer} obstruction is left inside a reserved band")
open(args.out, "w").write(text[:obstruction.start(1)] + body + text[obstruction.end(1):])
