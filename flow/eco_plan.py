#!/usr/bin/env python3
"""Plans the B1 metal-only changes on the routed A0 kernel from spare cells."""
import argparse
import gzip
import json
import math
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "checks"))
from netlist import Netlist  # noqa: E402

SPARE_GATES = {
    "NAND2x1": ("!(A*B)", ["A", "B"]),
    "NOR2x1": ("!(A+B)", ["A", "B"]),
    "INVx1": ("!A", ["A"]),
    "AO22x1": ("(A1*A2)+(B1*B2)", ["A1", "A2", "B1", "B2"]),
}
SPARE_AREA = {"NAND2x1": 0.087, "NOR2x1": 0.087, "INVx1": 0.044, "AO22x1": 0.131}
MAX_GATES = 30
MAX_FLOPS = 3


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r"\n\s*cell \((\w+)\) \{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\bpin \((\w+)\) \{(.*?)\n    \}", body, re.S):
                direction = re.search(r"direction : (\w+)", pin.group(2))
                function = re.search(r'\bfunction : "([^"]*)"', pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch|statetable) \(", body))
            cells.setdefault(match.group(1), {"pins": pins, "sequential": sequential})
    return cells


def python_function(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


# TRUTH TABLES
class Space:
    """Truth tables over a few register values, as integers of 2**k bits."""

    def __init__(self, names):
        self.names = list(names)
        size = 1 << len(names)
        self.mask = (1 << size) - 1
        self.vars = {}
        for position, name in enumerate(names):
            value = 0
            for minterm in range(size):
                if (minterm >> position) & 1:
                    value |= 1 << minterm
            self.vars[name] = value

    def invert(self, value):
        return ~value & self.mask

    def evaluate(self, expression):
        return eval(expression, {"__builtins__": {}}, dict(self.vars)) & self.mask


class Design:
    def __init__(self, netlist_path, def_path, cells):
        self.netlist = Netlist(netlist_path)
        self.cells = cells
        self.outputs = {name: {p for p, (d, _) in cell["pins"].items() if d == "output"} for name, cell in cells.items()}
        self.netlist.index(self.outputs)
        self.places = {}
        in_components = False
        for line in open(def_path):
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    self.places[name] = (int(match.group(3)), int(match.group(4)))

    def master(self, inst):
        return self.netlist.instances[inst][0]

    def pin_net(self, inst, pin):
        return self.netlist.net_of(self.netlist.instances[inst][1][pin])

    def register(self, name):
        """The flop of an RTL register name, whatever suffix synthesis gave it."""
        found = [i for i in self.netlist.instances if i == name or i.startswith(name + "$")]
        if len(found) != 1:
            raise SystemExit(f"eco: register {name} matches {len(found)} flops")
        return found[0]

    def propagate(self, space, leaves):
        """Truth tables of every net that is a function of the leaf nets alone."""
        values = dict(leaves)
        work = list(leaves)
        done = set()
        while work:
            net = work.pop()
            for inst, _ in self.netlist.loads.get(net, []):
                if inst in done:
                    continue
                master, pins = self.netlist.instances[inst]
                cell = self.cells.get(master)
                if cell is None or cell["sequential"]:
                    continue
                inputs = {p: self.netlist.net_of(n) for p, n in pins.items() if cell["pins"].get(p, (None,))[0] == "input"}
                if not all(n in values for n in inputs.values()):
                    continue
                done.add(inst)
                scope = {p: values[n] for p, n in inputs.items()}
                for pin, net_name in pins.items():
                    direction, function = cell["pins"].get(pin, (None, None))
                    out = self.netlist.net_of(net_name)
                    if direction == "output" and function and out not in values:
                        values[out] = eval(python_function(function), {"__builtins__": {}}, scope) & space.mask
                        work.append(out)
        return values

    def register_leaves(self, space, registers):
        """Each flop's QN carries the complement of its register."""
        leaves = {}
        for name, register in registers.items():
            flop = self.register(register)
            pins = self.netlist.instances[flop][1]
            if "QN" not in pins:
                raise SystemExit(f"eco: {flop} has no QN")
            leaves[self.netlist.net_of(pins["QN"])] = space.invert(space.vars[name])
        return leaves

    def fanout_cone(self, net, limit=100000):
        seen = set()
        work = [net]
        while work and len(seen) < limit:
            current = work.pop()
            for inst, _ in self.netlist.loads.get(current, []):
                master = self.master(inst)
                cell = self.cells.get(master)
                if cell is None or cell["sequential"]:
                    continue
                for pin in self.outputs.get(master, ()):
                    if pin in self.netlist.instances[inst][1]:
                        out = self.pin_net(inst, pin)
                        if out not in seen:
                            seen.add(out)
                            work.append(out)
        return seen


# MATCHING
def find_nets(values, space, target):
    """Nets equal to the target and nets equal to its complement."""
    inverse = space.invert(target)
    return ([n for n, v in values.items() if v == target], [n for n, v in values.items() if v == inverse])


def literal_nets(values, space, names):
    """For each named value the net of its true and of its complemented form, where one exists."""
    found = {}
    for name in names:
        plain, inverted = find_nets(values, space, space.vars[name])
        found[name] = (sorted(plain)[0] if plain else None, sorted(inverted)[0] if inverted else None)
    return found


def pick_root(design, nets):
    """Of equal nets, the one that drives the others through buffers and inverters."""
    for net in sorted(nets):
        driver = design.netlist.drivers.get(net)
        if driver is None:
            continue
        master = design.master(driver[0])
        inputs = [design.pin_net(driver[0], p) for p in design.netlist.instances[driver[0]][1] if p not in design.outputs[master]]
        if not (re.match(r"(BUF|INV|HB)", master) and inputs and inputs[0] in nets):
            return net
    raise SystemExit("eco: no root among " + " ".join(nets))


# MAPPING TO SPARES
def spare_liberty(path):
    lines = ["library (spares) {"]
    for base, (function, pins) in SPARE_GATES.items():
        lines.append(f"  cell ({base}_ASAP7_75t_R) {{")
        lines.append(f"    area : {SPARE_AREA[base]};")
        for pin in pins:
            lines.append(f"    pin ({pin}) {{ direction : input; }}")
        lines.append(f'    pin (Y) {{ direction : output; function : "{function}"; }}')
        lines.append("  }")
    # The mapper needs a buffer in the library; it is priced out of every solution.
    lines.append('  cell (eco_buffer) { area : 100; pin (A) { direction : input; } '
                 'pin (Y) { direction : output; function : "A"; } }')
    lines.append("}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def map_logic(work, name, inputs, outputs, yosys):
    """Maps 'outputs' (dict of name -> Verilog expression over 'inputs') onto the spare gates."""
    work.mkdir(parents=True, exist_ok=True)
    source = work / f"{name}.v"
    ports = ", ".join(list(inputs) + list(outputs))
    body = [f"module {name} ({ports});"]
    body += [f"  input {i};" for i in inputs]
    body += [f"  output {o};" for o in outputs]
    body += [f"  assign {o} = {e};" for o, e in outputs.items()]
    body.append("endmodule")
    source.write_text("\n".join(body) + "\n")
    liberty = work / "spares.lib"
    spare_liberty(liberty)
    mapped = work / f"{name}.json"
    script = (f"read_verilog {source}; hierarchy -top {name}; proc; opt; techmap; opt; "
              f"abc -liberty {liberty}; opt_clean -purge; write_json {mapped}; stat")
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True, env=environment)
    (work / f"{name}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit(f"eco: mapping of {name} failed, see {work / name}.log")
    module = json.loads(mapped.read_text())["modules"][name]
    bit_name = {}
    for port, info in module["ports"].items():
        bit_name[info["bits"][0]] = port
    gates = []
    for cell_name, cell in module["cells"].items():
        base = cell["type"].replace("_ASAP7_75t_R", "")
        if base not in SPARE_GATES:
            raise SystemExit(f"eco: mapping of {name} gave {cell['type']}")
        gates.append({"type": base, "pins": {p: bits[0] for p, bits in cell["connections"].items()}})
    # Output ports that are a plain copy of another bit need no gate, but can't be wired so.
    for port, info in module["ports"].items():
        if info["direction"] == "output" and not any(g["pins"]["Y"] == info["bits"][0] for g in gates):
            raise SystemExit(f"eco: output {port} of {name} is driven by no gate")
    return gates, bit_name


# PLAN
class Planner:
    def __init__(self, design):
        self.design = design
        self.used = set()
        self.changes = []
        spares = {}
        for inst, (master, pins) in design.netlist.instances.items():
            match = re.match(r"spare_(\d+)_(\w+)$", inst)
            if not match or match.group(2) == "tie":
                continue
            low = f"spare_{match.group(1)}_low"
            inputs = [p for p in pins if p not in design.outputs.get(master, ()) and p not in ("CLK", "SE", "SI")]
            if not all(design.netlist.net_of(pins[p]) == low for p in inputs):
                continue
            base = re.sub(r"_ASAP7_75t_\w+$", "", master)
            kind = "flop" if base.startswith("SDFH") else base
            spares.setdefault(kind, []).append(inst)
        self.spares = spares

    def place(self, inst):
        if inst not in self.design.places:
            raise SystemExit(f"eco: {inst} has no place in the DEF")
        return self.design.places[inst]

    def nearest(self, kind, point):
        free = [s for s in self.spares.get(kind, []) if s not in self.used]
        if not free:
            raise SystemExit(f"eco: no free spare {kind}")
        best = min(free, key=lambda s: (math.dist(self.place(s), point), s))
        self.used.add(best)
        return best

    def centroid(self, insts):
        points = [self.place(i) for i in insts if i in self.design.places]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def net_ends(self, net):
        ends = [i for i, _ in self.design.netlist.loads.get(net, [])]
        if net in self.design.netlist.drivers:
            ends.append(self.design.netlist.drivers[net][0])
        return ends

    def build(self, change, gates, bit_name, input_nets, output_targets, anchor):
        """Assigns mapped gates to the nearest free spares, inputs first."""
        net_of_bit = {}
        for bit, port in bit_name.items():
            if port in input_nets:
                net_of_bit[bit] = input_nets[port]
        for bit, port in bit_name.items():
            if port in output_targets:
                net_of_bit[bit] = output_targets[port]
        counter = 0
        for gate in gates:
            out = gate["pins"]["Y"]
            if out not in net_of_bit:
                net_of_bit[out] = f"eco_{change['name']}_{counter}"
                counter += 1
        placed = {}
        pending = list(range(len(gates)))
        driver_of = {gate["pins"]["Y"]: index for index, gate in enumerate(gates)}
        edits = []
        while pending:
            progress = False
            for index in list(pending):
                gate = gates[index]
                sources = [b for p, b in gate["pins"].items() if p != "Y"]
                if any(b in driver_of and driver_of[b] not in placed for b in sources):
                    continue
                points = []
                for bit in sources:
                    if bit in driver_of:
                        points.append(self.place(placed[driver_of[bit]]))
                    elif isinstance(bit, int):
                        points.extend(self.place(i) for i in self.net_ends(net_of_bit[bit]) if i in self.design.places)
                out = gate["pins"]["Y"]
                if bit_name.get(out) in output_targets:
                    points.extend(self.place(i) for i, _ in self.design.netlist.loads.get(net_of_bit[out], [])
                                  if i in self.design.places)
                points.append(anchor)
                point = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                spare = self.nearest(gate["type"], point)
                placed[index] = spare
                pending.remove(index)
                progress = True
                pins = {}
                for pin, bit in gate["pins"].items():
                    if bit in ("0", "1"):
                        raise SystemExit(f"eco: a constant reached {spare}/{pin}")
                    pins[pin] = net_of_bit[bit]
                edits.append({"spare": spare, "type": gate["type"], "pins": pins})
            if not progress:
                raise SystemExit(f"eco: the mapped logic of {change['name']} loops")
        return edits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed A0 netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed A0 DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    design = Design(args.netlist, args.def_file, read_liberty(args.liberty))
    planner = Planner(design)
    plan = {"changes": []}

    # TILE OVERLAP
    # The sequencer's release compares the drain count with the drain of the mode. The net
    # that carries A0's compare is found by its function, and driven from spares with B1's.
    names = ["draining", "dc0", "dc1", "dc2", "dc3", "dc4", "mode"]
    space = Space(names)
    registers = {"draining": "u_sequencer.draining", "mode": "u_sequencer.current_mode"}
    registers.update({f"dc{b}": f"u_sequencer.drain_count[{b}]" for b in range(5)})
    values = design.propagate(space, design.register_leaves(space, registers))

    def count_is(value):
        bits = " & ".join(f"{'' if (value >> b) & 1 else '~'}dc{b}" for b in range(5))
        return f"({bits})"

    release_a0 = space.evaluate(f"draining & ((mode & {count_is(19)}) | (~mode & {count_is(13)}))")
    plain, inverted = find_nets(values, space, release_a0)
    if not plain and not inverted:
        raise SystemExit("eco: no net carries the A0 release")
    root = pick_root(design, plain + inverted)
    root_inverted = root in inverted
    literals = literal_nets(values, space, names)
    cone = design.fanout_cone(root)
    inputs = {}
    terms = {}
    for name in names:
        true_net, false_net = literals[name]
        true_net = true_net if true_net not in cone else None
        false_net = false_net if false_net not in cone else None
        if true_net:
            inputs[name] = true_net
            terms[name] = name
        if false_net:
            inputs[f"{name}_n"] = false_net
            terms[f"~{name}"] = f"{name}_n"
        if not true_net:
            terms[name] = f"~{name}_n"
        if not false_net:
            terms[f"~{name}"] = f"~{name}"

    def literal(name, value):
        return terms[name] if value else terms[f"~{name}"]

    def equal_to(value):
        return " & ".join(literal(f"dc{b}", (value >> b) & 1) for b in range(5))

    release_b1 = f"{literal('draining', 1)} & (({literal('mode', 1)} & {equal_to(8)}) | ({literal('mode', 0)} & {equal_to(5)}))"
    expression = f"~({release_b1})" if root_inverted else release_b1
    gates, bit_name = map_logic(work, "tile_overlap", inputs, {"release": expression}, args.yosys)
    old_driver = design.netlist.drivers[root]
    change = {"name": "tile_overlap", "root": root, "root_inverted": root_inverted,
              "old_driver": list(old_driver), "inputs": inputs}
    anchor = planner.centroid(planner.net_ends(root))
    change["edits"] = planner.build(change, gates, bit_name, inputs, {"release": root}, anchor)
    change["rewires"] = [{"inst": old_driver[0], "pin": old_driver[1], "from": root, "to": None}]
    change["flops"] = []
    plan["changes"].append(change)

    # HALO FLAG
    # A spare flop holds the flag; its QN is the complement. The clear reuses the write and
    # STATUS decodes of the other sticky bit, and the read ORs the flag into bit 1's read data,
    # which A0 holds at zero for STATUS.
    decode_names = ["reset", "request", "seen", "request_write", "a0", "a1", "a2", "a3", "a4", "a5",
                    "d0", "d1", "fill_len_err", "len_error"]
    decode_registers = {"reset": "reset_n", "request": "u_regs.request", "seen": "u_regs.request_seen",
                        "request_write": "u_regs.request_write", "d0": "u_regs.request_data[0]",
                        "d1": "u_regs.request_data[1]", "fill_len_err": "u_regs.fill_len_err",
                        "len_error": "u_regs.len_error"}
    decode_registers.update({f"a{b}": f"u_regs.request_addr[{b}]" for b in range(6)})
    space = Space(decode_names)
    values = design.propagate(space, design.register_leaves(space, decode_registers))
    status = "a0 & ~a1 & ~a2 & ~a3 & ~a4 & ~a5"
    functions = {
        "write": "request & ~seen & request_write",
        "status": status,
        "read_status": f"reset & ~request_write & {status}",
    }
    decodes = {}
    for key, text in functions.items():
        plain, inverted = find_nets(values, space, space.evaluate(text))
        if plain:
            decodes[key] = (sorted(plain)[0], False)
        elif inverted:
            decodes[key] = (sorted(inverted)[0], True)
        else:
            raise SystemExit(f"eco: no net carries {key} = {text}")
    fill_len_err_d = design.pin_net(design.register("u_regs.fill_len_err"), "D")
    fill_d = space.evaluate("reset & (len_error | (fill_len_err & ~(request & ~seen & request_write & "
                            f"{status} & d0)))")
    if values.get(fill_len_err_d) != fill_d:
        raise SystemExit("eco: u_regs.fill_len_err is not the sticky bit that the plan expects")

    anchor_flop = design.register("u_regs.fill_len_err")
    halo_flop = planner.nearest("flop", planner.place(anchor_flop))
    halo_n = design.pin_net(halo_flop, "QN")
    read_flop = design.register("u_regs.csr_rdata[1]")
    read_d = design.pin_net(read_flop, "D")
    sources = {"iss_valid": "iss_valid", "mode": "mode_c2"}
    for axis in range(3):
        sources[f"below{axis}"] = f"below_c2[{axis}]"
        sources[f"above{axis}"] = f"above_3_c2[{axis}]"
    sources.update({"reset": "reset_n", "d1": "u_regs.request_data[1]"})
    inputs = {"halo_n": halo_n, "read_a0": read_d}
    for name, register in sources.items():
        inputs[f"{name}_n"] = design.pin_net(design.register(register), "QN")
    for key, (net, inverted) in decodes.items():
        inputs[f"{key}_n" if inverted else key] = net
    term = {name: f"~{name}_n" for name in list(sources) + ["halo"]}
    for key, (net, inverted) in decodes.items():
        term[key] = f"~{key}_n" if inverted else key
    halo_set = (f"{term['iss_valid']} & ({term['below0']} | {term['above0']} | {term['below1']} | {term['above1']}"
                f" | ({term['mode']} & ({term['below2']} | {term['above2']})))")
    halo_next = (f"{term['reset']} & (({halo_set}) | ({term['halo']} & ~({term['write']} & {term['status']}"
                 f" & {term['d1']})))")
    read_next = f"read_a0 | ({term['read_status']} & {term['halo']})"
    gates, bit_name = map_logic(work, "halo_flag", inputs, {"halo_d": halo_next, "read_d": read_next}, args.yosys)
    change = {"name": "halo_flag", "inputs": inputs, "flops": [halo_flop], "registers": {halo_flop: "u_regs.halo"}}
    anchor = planner.centroid([anchor_flop, read_flop])
    targets = {"halo_d": "eco_halo_flag_d", "read_d": "eco_halo_flag_read"}
    change["edits"] = planner.build(change, gates, bit_name, inputs, targets, anchor)
    change["rewires"] = [
        {"inst": halo_flop, "pin": "D", "from": design.pin_net(halo_flop, "D"), "to": "eco_halo_flag_d"},
        {"inst": read_flop, "pin": "D", "from": read_d, "to": "eco_halo_flag_read"},
    ]
    plan["changes"].append(change)

    # LIMITS
    for change in plan["changes"]:
        change["gates"] = len(change["edits"])
        print(f"eco: {change['name']}: {change['gates']} gates, {len(change['flops'])} flops")
        if change["gates"] > MAX_GATES or len(change["flops"]) > MAX_FLOPS:
            raise SystemExit(f"eco: {change['name']} needs more than {MAX_GATES} gates or {MAX_FLOPS} flops")

    # EDITS FOR THE ROUTER
    report_nets = [c["root"] for c in plan["changes"] if "root" in c] + ["eco_halo_flag_d", "eco_halo_flag_read"]
    lines = ["set eco_report_nets {" + " ".join(report_nets) + "}", ""]
    for change in plan["changes"]:
        lines.append(f"# {change['name'].upper().replace('_', ' ')}")
        for rewire in change["rewires"]:
            target = rewire["to"] or ""
            lines.append(f"eco_rewire {{{rewire['inst']}}} {rewire['pin']} {{{rewire['from']}}} {{{target}}}")
        for edit in change["edits"]:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(edit["pins"].items()))
            lines.append(f"eco_spare {{{edit['spare']}}} {{{pins}}}")
        lines.append("")
    pathlib.Path(args.tcl).write_text("\n".join(lines))
    pathlib.Path(args.json).write_text(json.dumps(plan, indent=1) + "\n")


if __name__ == "__main__":
    main()
