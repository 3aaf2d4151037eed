#!/usr/bin/env python3
"""Copies a netlist with each spare flop of a change, and each flop that the changed RTL renames,
named after the register it now holds."""
import argparse
import json
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("--plan", required=True, help="the ECO plan, which pairs spare flops with registers")
parser.add_argument("--reference", required=True, help="synthesized netlist of the changed RTL")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

plan = json.loads(pathlib.Path(args.plan).read_text())
reference = pathlib.Path(args.reference).read_text()
text = pathlib.Path(args.netlist).read_text()
for change in plan["changes"]:
    for spare, register in {**change.get("registers", {}), **change.get("renames", {})}.items():
        # The register keeps the suffix that synthesis gave it, as the other flops do.
        names = set(re.findall(r"\\(" + re.escape(register) + r"\$\S*)", reference))
        if len(names) != 1:
            raise SystemExit(f"eco names: {register} matches {len(names)} flops in {args.reference}")
        name = names.pop()
        text, count = re.subn(r"(?<=\s)\\?" + re.escape(spare) + r"(?=\s+\()", lambda _: "\\" + name + " ", text)
        if count != 1:
            raise SystemExit(f"eco names: {spare} found {count} times in {args.netlist}")
        print(f"eco names: {spare} is {register}")
pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(args.out).write_text(text)
