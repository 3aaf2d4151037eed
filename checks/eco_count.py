#!/usr/bin/env python3
"""Counts the spare gates and flops that each metal-only change takes."""
import argparse
import fnmatch
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist import Netlist, cell_outputs  # noqa: E402

SPARE = re.compile(r"spare_(\d+)_(\w+)$")
CONTROL_PINS = {"CLK", "SE", "SI"}


def used_spares(netlist):
    """Spares with an input off their own tie net, or an output that drives something."""
    used = {}
    for inst, (master, pins) in netlist.instances.items():
        match = SPARE.match(inst)
        if not match or match.group(2) == "tie":
            continue
        low = f"spare_{match.group(1)}_low"
        outputs = netlist.cell_outputs.get(master, set())
        for pin, net in pins.items():
            net = netlist.net_of(net)
            if pin in CONTROL_PINS or (master.startswith("SDF") and pin == "QN"):
                continue
            if pin in outputs:
                if netlist.loads.get(net):
                    used[inst] = master
            elif net != low:
                used[inst] = master
    return used


def components(netlist, used):
    """Groups of used spares joined by nets on their changed pins."""
    parent = {inst: inst for inst in used}

    def find(inst):
        while parent[inst] != inst:
            parent[inst] = parent[parent[inst]]
            inst = parent[inst]
        return inst

    for inst in used:
        master, pins = netlist.instances[inst]
        for pin, net in pins.items():
            if pin in CONTROL_PINS:
                continue
            net = netlist.net_of(net)
            ends = [i for i, _ in netlist.loads.get(net, [])]
            if net in netlist.drivers:
                ends.append(netlist.drivers[net][0])
            for other in ends:
                if other in used and other != inst:
                    parent[find(other)] = find(inst)
    groups = {}
    for inst in used:
        groups.setdefault(find(inst), []).append(inst)
    return list(groups.values())


def reached_registers(netlist, group, depth=12):
    """Registers whose D the group's outputs reach through plain logic."""
    reached = set()
    members = set(group)
    frontier = []
    for inst in group:
        master, pins = netlist.instances[inst]
        for pin in netlist.cell_outputs.get(master, set()):
            if pin in pins:
                frontier.append(netlist.net_of(pins[pin]))
    seen = set(frontier)
    for _ in range(depth):
        next_frontier = []
        for net in frontier:
            for inst, pin in netlist.loads.get(net, []):
                if inst in members:
                    continue
                master, pins = netlist.instances[inst]
                if master.startswith(("SDF", "DFF")):
                    if pin == "D":
                        reached.add(inst.split("$")[0])
                    continue
                for out in netlist.cell_outputs.get(master, set()):
                    if out in pins:
                        out_net = netlist.net_of(pins[out])
                        if out_net not in seen:
                            seen.add(out_net)
                            next_frontier.append(out_net)
        frontier = next_frontier
    return reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="routed netlist of the first stepping")
    parser.add_argument("--after", required=True, help="routed netlist after the change")
    parser.add_argument("--models", required=True, help="Verilog cell models, for the output pins")
    parser.add_argument("--change", action="append", required=True,
                        help="NAME=PATTERN[,PATTERN]: the registers whose logic the change feeds")
    parser.add_argument("--blackbox", nargs="*", default=[], help="hardened blocks of a top, which have no model")
    parser.add_argument("--max-gates", type=int, default=30)
    parser.add_argument("--max-flops", type=int, default=3)
    args = parser.parse_args()

    outputs = cell_outputs(args.models)
    netlists = {}
    for key, path in (("before", args.before), ("after", args.after)):
        netlist = Netlist(path)
        netlist.cell_outputs = outputs
        netlist.index(outputs)
        missing = {m for m, _ in netlist.instances.values()
                   if m not in outputs and not m.startswith("fake") and m not in args.blackbox}
        if missing:
            raise SystemExit(f"eco count: no model for {', '.join(sorted(missing))}")
        netlists[key] = netlist
    before, after = netlists["before"], netlists["after"]
    failures = []

    # CELLS
    # A metal-only change neither adds, removes nor resizes a cell.
    added = sorted(set(after.instances) - set(before.instances))
    removed = sorted(set(before.instances) - set(after.instances))
    resized = sorted(i for i in set(after.instances) & set(before.instances)
                     if after.instances[i][0] != before.instances[i][0])
    for what, names in (("added", added), ("removed", removed), ("resized", resized)):
        if names:
            failures.append(f"{len(names)} cells {what}: {' '.join(names[:5])}")

    # SPARES
    already = used_spares(before)
    if already:
        failures.append(f"{len(already)} spares are in use before the change: {' '.join(sorted(already)[:5])}")
    used = {i: m for i, m in used_spares(after).items() if i not in already}
    changes = []
    for item in args.change:
        name, _, patterns = item.partition("=")
        changes.append((name, [p for p in patterns.split(",") if p]))
    counts = {name: {"gates": [], "flops": []} for name, _ in changes}
    for group in components(after, used):
        registers = reached_registers(after, group)
        owners = [name for name, patterns in changes
                  if any(fnmatch.fnmatchcase(r, p) for r in registers for p in patterns)]
        if len(owners) != 1:
            what = "no change" if not owners else "several changes (" + ", ".join(owners) + ")"
            failures.append(f"spares {' '.join(sorted(group)[:4])} feed {what}; registers reached: "
                            + (" ".join(sorted(registers)[:6]) or "none"))
            continue
        for inst in group:
            kind = "flops" if used[inst].startswith("SDF") else "gates"
            counts[owners[0]][kind].append(inst)

    # REPORT
    print(f"{'change':<16}{'gates':>7}{'flops':>7}  limit {args.max_gates} gates, {args.max_flops} flops")
    for name, _ in changes:
        gates, flops = counts[name]["gates"], counts[name]["flops"]
        print(f"{name:<16}{len(gates):>7}{len(flops):>7}")
        if not gates and not flops:
            failures.append(f"{name} uses no spare")
        if len(gates) > args.max_gates:
            failures.append(f"{name} uses {len(gates)} spare gates, over {args.max_gates}")
        if len(flops) > args.max_flops:
            failures.append(f"{name} uses {len(flops)} spare flops, over {args.max_flops}")
    for name, _ in changes:
        for kind in ("gates", "flops"):
            if counts[name][kind]:
                print(f"  {name} {kind}: {' '.join(sorted(counts[name][kind], key=lambda s: (len(s), s)))}")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        sys.exit(1)
    print("eco count passed")


if __name__ == "__main__":
    main()
