"""Synchronous assertion of every synchronous reset.

A reset synchronizer asserts at once, at any moment of the clock period. If
its output drove the synchronous reset of many flops, some would take the
reset at one edge and the rest at the next, and a request could leave with a
partly cleared address. The rule: the output of a flop with an asynchronous
reset reaches, through any logic, either another flop of its own kind (the
synchronizer's next stage) or the data input of exactly one plain flop, with
no logic between, which then asserts the reset on a clock edge for all.

The RTL is read flat with its SRAM and clock gate models, so that a clock
gate's latch and a memory count as loads like any flop.
"""
import argparse
import json
import pathlib
import subprocess
import sys

ASYNC = {"$adff", "$adffe", "$dffsr", "$dffsre", "$aldff", "$aldffe"}
STATE = ASYNC | {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch", "$adlatch", "$dlatchsr",
                 "$mem", "$mem_v2", "$memwr", "$memwr_v2", "$memrd", "$memrd_v2"}


def read_design(files, top, work):
    script = work / "read.ys"
    netlist = work / "design.json"
    script.write_text(
        f"read_slang {' '.join(str(f) for f in files)} --top {top}\n"
        f"hierarchy -top {top}\nproc\nflatten\nopt_clean\nwrite_json {netlist}\n")
    result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True)
    (work / "yosys.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.exists():
        sys.exit(f"reset assertion check FAILED: the design could not be read, see {work}/yosys.log")
    return json.loads(netlist.read_text())["modules"][top]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    module = read_design(args.files, args.top, work)

    cells = module["cells"]
    if not cells:
        sys.exit("reset assertion check FAILED: the design has no cells")
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or name.count(".") < names[bit].count(".")):
                names[bit] = name

    # loads of every bit: (cell, port)
    loads = {}
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port, "input") != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    loads.setdefault(bit, []).append((cell_name, port))

    def is_state(cell):
        kind = cells[cell]["type"]
        return kind in STATE or not kind.startswith("$")

    async_flops = [name for name, cell in cells.items() if cell["type"] in ASYNC]
    if not async_flops:
        sys.exit("reset assertion check FAILED: no flop with an asynchronous reset was found")

    errors = []
    for flop in sorted(async_flops):
        # forward through combinational cells to the state elements that the output reaches
        reached = {}
        seen = set()
        frontier = [(bit, True) for bit in cells[flop]["connections"]["Q"] if isinstance(bit, int)]
        while frontier:
            bit, direct = frontier.pop()
            if (bit, direct) in seen:
                continue
            seen.add((bit, direct))
            for cell, port in loads.get(bit, []):
                if is_state(cell):
                    reached.setdefault(cell, set()).add((port, direct))
                    continue
                for out_port, bits in cells[cell]["connections"].items():
                    if cells[cell].get("port_directions", {}).get(out_port) == "output":
                        frontier.extend((b, False) for b in bits if isinstance(b, int))
        plain = {cell: ports for cell, ports in reached.items() if cells[cell]["type"] not in ASYNC}
        source = names.get(cells[flop]["connections"]["Q"][0], flop)
        if not plain:
            continue
        if len(plain) > 1:
            errors.append(f"{source} asserts the reset of {len(plain)} state elements at no clock edge, "
                          f"for example {', '.join(sorted(names.get(cells[c]['connections'].get('Q', [0])[0], c) for c in plain)[:4])}")
            continue
        (cell, ports), = plain.items()
        if ports != {("D", True)}:
            errors.append(f"{source} reaches {cells[cell]['type']} {cell} on "
                          f"{', '.join(sorted(p for p, _ in ports))} through logic, not at its data input alone")
        else:
            print(f"{source}: asserted through {names.get(cells[cell]['connections']['Q'][0], cell)} on a clock edge")

    print(f"{len(async_flops)} flops with an asynchronous reset")
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        sys.exit(f"reset assertion check FAILED: {len(errors)} reset(s) asserted at no clock edge")
    print("reset assertion check passed")


if __name__ == "__main__":
    main()
