#!/usr/bin/env python3
"""Split a sign-off run's power by unit and kind, from its power/instances.tsv and report.json."""
import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

MACRO = re.compile(r"^fake(ram|regfile)")


def kind_of(name, cell):
    if MACRO.match(cell):
        return "macro"
    if cell.startswith("ICG"):
        return "clock gate"
    if re.match(r"^(clkbuf|clkload|clknet)", name):
        return "clock buffer"
    if re.match(r"^(S?DFF|SDF|DHL|DLL)", cell):
        return "register"
    if re.match(r"^(FILLER|TAPCELL|DECAP)", cell):
        return "fill"
    return "logic"


def unit_of(name):
    # Synthesis keeps the hierarchy in register and macro names; loose cells belong to the level.
    if "." not in name:
        return "(level)"
    return re.sub(r"\[\d+\]", "[*]", name.split(".")[0])


def fixed_macro_mw(limits):
    power = tomllib.loads(Path(limits).read_text()).get("power", {})
    return power.get("macro_mw", {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run's folder (report.json, power/instances.tsv)")
    parser.add_argument("--limits", required=True, help="the limits file with the macros' fixed figures")
    args = parser.parse_args()

    run = Path(args.run)
    report = json.loads((run / "report.json").read_text())
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"power split: no power_mw in {run / 'report.json'}")
    fixed = fixed_macro_mw(args.limits)

    by_kind = defaultdict(float)
    by_unit_kind = defaultdict(float)
    counts = defaultdict(int)
    with open(run / "power" / "instances.tsv") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit("power split: instances.tsv is empty")
    for row in rows:
        name, cell = row["instance"], row["cell"]
        milliwatts = float(row["total_w"]) * 1e3
        kind = kind_of(name, cell)
        by_kind[kind] += milliwatts
        by_unit_kind[(unit_of(name), kind)] += milliwatts
        counts[kind] += 1
        if kind == "macro":
            if cell not in fixed:
                sys.exit(f"power split: no fixed figure for {cell} in {args.limits}")
            by_kind["macro, fixed figure"] += fixed[cell]
            by_unit_kind[(unit_of(name), "macro, fixed figure")] += fixed[cell]
            counts["macro, fixed figure"] += 1

    total = sum(by_kind.values())
    # The split must add up to the run's own figure.
    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        sys.exit(f"power split: instances add up to {total:.2f} mW, the run reports {figures['power_mw']:.2f} mW")

    print(f"{report.get('name', run.name)}: {figures['power_mw']:.2f} mW "
          f"(instances add up to {total:.2f} mW), workload {figures.get('workload_ns', 0):.0f} ns")
    print(f"{'kind':24} {'cells':>7} {'mW':>8} {'share':>7}")
    for kind, milliwatts in sorted(by_kind.items(), key=lambda item: -item[1]):
        print(f"{kind:24} {counts[kind]:7d} {milliwatts:8.2f} {100 * milliwatts / total:6.1f}%")
    print()
    print(f"{'unit':28} {'kind':24} {'mW':>8}")
    for (unit, kind), milliwatts in sorted(by_unit_kind.items(), key=lambda item: -item[1]):
        if milliwatts >= 0.05:
            print(f"{unit:28} {kind:24} {milliwatts:8.2f}")


if __name__ == "__main__":
    main()
