#!/usr/bin/env python3
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--master", default="NAND2x1_ASAP7_75t_R", help="the kind of cell to move")
parser.add_argument("--dx", type=float, default=0.5, help="um, off the 54 nm gate pitch")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
for instance in top.each_inst():
    if instance.cell.name == args.master:
        break
else:
    raise SystemExit(f"{args.gds}: no instance of {args.master} in {top.name}")

before = instance.dcplx_trans.disp
instance.transform(db.DTrans(args.dx, 0.0))
print(f"moved one {args.master} of {top.name} from ({before.x:.3f}, {before.y:.3f}) by {args.dx} um in x")
layout.write(args.out)
