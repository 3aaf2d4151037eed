#!/usr/bin/env python3
"""Plans a stepping's metal-only changes on a routed level from its spare cells."""
import argparse
import gzip
import itertools
import json
import math
import os
import pathlib
import random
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
# Longest wire that a spare flop or x1 inverter drives along the spine.
REPEATER_SEGMENT_UM = 65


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
def spare_liberty(path, by_count=False):
    lines = ["library (spares) {"]
    for base, (function, pins) in SPARE_GATES.items():
        lines.append(f"  cell ({base}_ASAP7_75t_R) {{")
        lines.append(f"    area : {1 if by_count else SPARE_AREA[base]};")
        for pin in pins:
            lines.append(f"    pin ({pin}) {{ direction : input; }}")
        lines.append(f'    pin (Y) {{ direction : output; function : "{function}"; }}')
        lines.append("  }")
    # The mapper needs a buffer in the library; it is priced out of every solution.
    lines.append('  cell (eco_buffer) { area : 100; pin (A) { direction : input; } '
                 'pin (Y) { direction : output; function : "A"; } }')
    lines.append("}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def map_logic(work, name, inputs, outputs, yosys, by_count=False):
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
    spare_liberty(liberty, by_count)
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
        self.net_counts = {}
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

    def build(self, change, gates, bit_name, input_nets, output_targets, anchor, sinks=None, hints=None):
        """Assigns mapped gates to the nearest free spares, inputs first."""
        net_of_bit = {}
        for bit, port in bit_name.items():
            if port in input_nets:
                net_of_bit[bit] = input_nets[port]
        for bit, port in bit_name.items():
            if port in output_targets:
                net_of_bit[bit] = output_targets[port]
        # Internal nets are numbered on from the change's earlier groups of gates.
        counter = self.net_counts.get(change["name"], 0)
        for gate in gates:
            out = gate["pins"]["Y"]
            if out not in net_of_bit:
                net_of_bit[out] = f"eco_{change['name']}_{counter}"
                counter += 1
        self.net_counts[change["name"]] = counter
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
                    if sinks and net_of_bit[out] in sinks:
                        points.append(sinks[net_of_bit[out]])
                points.append(anchor)
                point = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                if hints and gate.get("name") in hints:
                    point = hints[gate["name"]]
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


def plan_b1_kernel(design, planner, work, yosys):
    """B1 on A0's kernel: the tile overlap and the halo flag."""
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
    gates, bit_name = map_logic(work, "tile_overlap", inputs, {"release": expression}, yosys)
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
    gates, bit_name = map_logic(work, "halo_flag", inputs, {"halo_d": halo_next, "read_d": read_next}, yosys)
    change = {"name": "halo_flag", "inputs": inputs, "flops": [halo_flop], "registers": {halo_flop: "u_regs.halo"}}
    anchor = planner.centroid([anchor_flop, read_flop])
    targets = {"halo_d": "eco_halo_flag_d", "read_d": "eco_halo_flag_read"}
    change["edits"] = planner.build(change, gates, bit_name, inputs, targets, anchor)
    change["rewires"] = [
        {"inst": halo_flop, "pin": "D", "from": design.pin_net(halo_flop, "D"), "to": "eco_halo_flag_d"},
        {"inst": read_flop, "pin": "D", "from": read_d, "to": "eco_halo_flag_read"},
    ]
    plan["changes"].append(change)

    report_nets = [c["root"] for c in plan["changes"] if "root" in c] + ["eco_halo_flag_d", "eco_halo_flag_read"]
    return plan, report_nets


# HELPERS OF LATER STEPPINGS
class SampledSpace(Space):
    """Values of many register bits over random samples, where a truth table would be too large."""

    def __init__(self, vectors, samples):
        self.names = list(vectors)
        self.mask = (1 << samples) - 1
        self.vars = dict(vectors)


def bit_vector(values, bit):
    vector = 0
    for index, value in enumerate(values):
        if (value >> bit) & 1:
            vector |= 1 << index
    return vector


def one_net(values, space, target, what, design=None):
    """The net of a function, in either polarity, as (net, inverted); with the design, the
    root of its buffer tree, which sees it first."""
    plain, inverted = find_nets(values, space, target)
    if not plain and not inverted:
        raise SystemExit(f"eco: no net carries {what}")
    if design is not None:
        root = pick_root(design, plain + inverted)
        return root, root in inverted
    if plain:
        return sorted(plain)[0], False
    return sorted(inverted)[0], True


def some_nets(values, space, functions):
    """The nets of those functions that the netlist has, by key, as (net, inverted)."""
    found = {}
    for key, text in functions.items():
        plain, inverted = find_nets(values, space, space.evaluate(text))
        if plain:
            found[key] = (sorted(plain)[0], False)
        elif inverted:
            found[key] = (sorted(inverted)[0], True)
    return found


def cube_catalog(values, space):
    """Every net whose function is a product of register literals, by its literals."""
    size = 1 << len(space.names)
    catalog = {}
    for net in sorted(values):
        for inverted in (False, True):
            value = space.invert(values[net]) if inverted else values[net]
            minterms = [m for m in range(size) if (value >> m) & 1]
            if not minterms or len(minterms) == size:
                continue
            fixed = {}
            for position, name in enumerate(space.names):
                bits = {(m >> position) & 1 for m in minterms}
                if len(bits) == 1:
                    fixed[name] = bits.pop()
            if len(minterms) == size >> len(fixed):
                catalog.setdefault(frozenset(fixed.items()), (net, inverted))
    return catalog


class Terms:
    """Verilog terms over spare inputs: each register by its QN net, each found net in its polarity."""

    def __init__(self, design, registers):
        self.inputs = {}
        self.term = {}
        for name, register in registers.items():
            self.inputs[f"{name}_n"] = design.pin_net(design.register(register), "QN")
            self.term[name] = f"~{name}_n"

    def add_net(self, key, net, inverted=False):
        port = f"{key}_n" if inverted else key
        self.inputs[port] = net
        self.term[key] = f"~{port}" if inverted else port

    def add_nets(self, found, fallback):
        """Found nets by key; a function that no net carries is written out in terms."""
        for key, text in fallback.items():
            if key in found:
                self.add_net(key, *found[key])
            else:
                self.term[key] = "(" + text.format(**self.term) + ")"

    def __getitem__(self, key):
        return self.term[key]

    def cube(self, literals, catalog, prefix):
        """A product of literals from the largest decodes that the netlist already has."""
        remaining = set(literals.items())
        factors = []
        while remaining:
            best = max((c for c in catalog if c <= remaining), key=lambda c: (len(c), sorted(c)), default=None)
            if best is None or len(best) < 2:
                break
            net, inverted = catalog[best]
            key = f"{prefix}_{len(self.inputs)}"
            self.add_net(key, net, inverted)
            factors.append(self.term[key])
            remaining -= best
        factors += [self.term[name] if bit else f"~{self.term[name]}" for name, bit in sorted(remaining)]
        return "(" + " & ".join(factors) + ")"


def along(start, end, share):
    return (start[0] + share * (end[0] - start[0]), start[1] + share * (end[1] - start[1]))


def nearest_net(design, values, space, target, point, what):
    """Of the nets that carry a function in its plain polarity, the one whose ends lie nearest a point."""
    plain, _ = find_nets(values, space, target)
    if not plain:
        raise SystemExit(f"eco: no net carries {what}")

    def distance(net):
        ends = [i for i, _ in design.netlist.loads.get(net, [])]
        if net in design.netlist.drivers:
            ends.append(design.netlist.drivers[net][0])
        return min((math.dist(design.places[i], point) for i in ends if i in design.places), default=math.inf)

    return min(sorted(plain), key=distance)


def segments(start, end, odd):
    """Inverters for a wire from one point to another, one for each segment after the first,
    one more where the far end wants the other polarity."""
    count = max(0, math.ceil(math.dist(start, end) / 1000 / REPEATER_SEGMENT_UM) - 1)
    return count + 1 if count % 2 != odd else count


def inverted_after(change):
    """Whether the last chain of the change arrives inverted: a flop's QN through its inverters."""
    return change["chains"][-1] % 2 == 0


def repeat(planner, change, source_net, start, end, count):
    """A chain of spare inverters from one point to another; returns the net at its far end."""
    net = source_net
    first = sum(change.setdefault("chains", []))
    change["chains"].append(count)
    for index in range(first, first + count):
        share = (index - first + 1) / (count + 1)
        point = (start[0] + share * (end[0] - start[0]), start[1] + share * (end[1] - start[1]))
        spare = planner.nearest("INVx1", point)
        out = f"eco_{change['name']}_repeat_{index}"
        change["edits"].append({"spare": spare, "type": "INVx1", "pins": {"A": net, "Y": out}})
        net = out
    return net


def hand_mapped(name, inputs, outputs, text):
    """Gates written out by hand, checked against the outputs' expressions over every input value.

    Each line is 'NET TYPE PIN=NET ...'; a NET is an input port, an earlier line's NET or an
    output. A port wanted inverted (NAME_n) that only exists plain, or the reverse, gets an
    inverter, which counts as one of the change's gates."""
    lines = [line.split() for line in text.strip().splitlines()]
    gates = []
    bit_of = {port: index for index, port in enumerate(inputs)}
    bit_name = {index: port for port, index in bit_of.items()}

    def bit(net):
        if net in bit_of:
            return bit_of[net]
        other = net[:-2] if net.endswith("_n") else f"{net}_n"
        if other in inputs:
            bit_of[net] = len(bit_of)
            gates.append({"type": "INVx1", "pins": {"A": bit_of[other], "Y": bit_of[net]}})
            return bit_of[net]
        raise SystemExit(f"eco: {name}: no net {net}")

    for out, kind, *pins in lines:
        connections = {}
        for pin in pins:
            pin_name, net = pin.split("=")
            connections[pin_name] = bit(net)
        if out in bit_of:
            raise SystemExit(f"eco: {name}: {out} driven twice")
        bit_of[out] = len(bit_of)
        connections["Y"] = bit_of[out]
        gates.append({"type": kind, "pins": connections, "name": out})
    for out in outputs:
        bit_name[bit_of[out]] = out

    # Every value of the inputs that the outputs read.
    used = sorted({port for port in inputs if any(re.search(rf"\b{port}\b", e) for e in outputs.values())}
                  | {bit_name[b] for g in gates for p, b in g["pins"].items() if p != "Y" and b in bit_name and bit_name[b] in inputs})
    if len(used) > 20:
        raise SystemExit(f"eco: {name}: {len(used)} inputs are too many to check")
    # A port and its complement (NAME, NAME_n) are one variable.
    pairs = {port: port[:-2] for port in used if port.endswith("_n") and port[:-2] in used}
    space = Space([port for port in used if port not in pairs])
    scope = dict(space.vars)
    scope.update({port: space.invert(space.vars[base]) for port, base in pairs.items()})
    value = {bit_of[port]: scope[port] for port in used}
    for gate in gates:
        if gate["type"] not in SPARE_GATES:
            raise SystemExit(f"eco: {name}: {gate['type']} is no spare gate")
        function = SPARE_GATES[gate["type"]][0]
        pins = {pin: value[b] for pin, b in gate["pins"].items() if pin != "Y"}
        value[gate["pins"]["Y"]] = eval(python_function(function), {"__builtins__": {}}, pins) & space.mask
    for out, expression in outputs.items():
        if value[bit_of[out]] != eval(expression, {"__builtins__": {}}, dict(scope)) & space.mask:
            raise SystemExit(f"eco: {name}: {out} differs from {expression}")
    return gates, bit_name


def after_buffers(design, net):
    """The net past a chain of single buffers, as a port's buffer leaves it."""
    net = design.netlist.net_of(net)
    while True:
        loads = design.netlist.loads.get(net, [])
        if len(loads) != 1 or not re.match(r"(BUF|HB)", design.master(loads[0][0])):
            return net
        net = design.pin_net(loads[0][0], "Y")


def nearest_either(design, values, space, target, point, what, avoid=()):
    """Of the nets that carry a function in either polarity, other than those to avoid, the one
    whose ends lie nearest a point, as (net, inverted)."""
    plain, inverted = find_nets(values, space, target)
    candidates = [(n, False) for n in plain if n not in avoid] + [(n, True) for n in inverted if n not in avoid]
    if not candidates:
        raise SystemExit(f"eco: no net carries {what}")

    def distance(candidate):
        net = candidate[0]
        ends = [i for i, _ in design.netlist.loads.get(net, [])]
        if net in design.netlist.drivers:
            ends.append(design.netlist.drivers[net][0])
        return min((math.dist(design.places[i], point) for i in ends if i in design.places), default=math.inf)

    return min(sorted(candidates), key=distance)


def plan_e1_sample_ready(design, planner, work, yosys):
    """smp_ready counts the word taken in the cycle, and its flop clears with the kernel's rst_n,
    a cycle ahead of the queue."""
    change = {"name": "sample_ready", "edits": [], "rewires": [], "flops": []}
    ready_flop = design.register("u_queue.smp_ready")
    room_n = design.pin_net(ready_flop, "QN")
    old_d = design.pin_net(ready_flop, "D")

    # ROOM AFTER THE TAKE
    # E0's count adds the flop's own value as the word taken; the pins of the count that read
    # the flop take the word taken (smp_valid and the flop) instead. The port's inverter, the
    # input register's enable and the scan chain keep the flop.
    substituted = []
    for inst, pin in design.netlist.loads.get(room_n, []):
        master = design.master(inst)
        if design.cells.get(master, {}).get("sequential"):
            continue
        outs = [design.pin_net(inst, p) for p in design.outputs.get(master, ()) if p in design.netlist.instances[inst][1]]
        cone = set(outs)
        for out in outs:
            cone |= design.fanout_cone(out)
        sinks = {(i, p) for n in cone for i, p in design.netlist.loads.get(n, [])
                 if design.cells.get(design.master(i), {}).get("sequential") or design.master(i).startswith("ICG")}
        if sinks == {(ready_flop, "D")}:
            substituted.append((inst, pin))
        elif (ready_flop, "D") in sinks:
            raise SystemExit(f"eco: {inst}/{pin} reads the ready flop and reaches {sorted(sinks)[:4]}")
    if not substituted:
        raise SystemExit("eco: no gate of the ready flop's count reads its QN")
    t = Terms(design, {"room": "u_queue.smp_ready"})
    t.add_net("valid", after_buffers(design, "smp_valid"))
    t.add_net("early", after_buffers(design, "rst_n"))
    t.add_net("old", old_d)
    outputs = {"taken_n": f"~({t['valid']} & {t['room']})", "d": f"{t['old']} & {t['early']}"}
    gates, bit_name = map_logic(work, "sample_ready", t.inputs, outputs, yosys, by_count=True)
    targets = {"taken_n": "eco_sample_ready_taken_n", "d": "eco_sample_ready_d"}
    change["inputs"] = t.inputs
    change["edits"] = planner.build(change, gates, bit_name, t.inputs, targets, planner.place(ready_flop))
    change["rewires"] = [{"inst": inst, "pin": pin, "from": room_n, "to": "eco_sample_ready_taken_n"}
                         for inst, pin in substituted]
    change["rewires"].append({"inst": ready_flop, "pin": "D", "from": old_d, "to": "eco_sample_ready_d"})
    return change, ["eco_sample_ready_taken_n", "eco_sample_ready_d"]


# STEPPING E1, KERNEL
def plan_e1_kernel(design, planner, work, yosys):
    """E1 on E0's kernel: CFG.LATE_RELEASE and the drain's copy of it."""
    plan = {"changes": []}
    change = {"name": "late_release", "edits": [], "rewires": []}

    # RELEASE OF E0
    # The compare of B1's drain (5 in 2D, 8 in 3D) is found by its function and keeps its
    # gates; the spares drive its net with the choice between it and A0's (13, 19).
    names = ["draining", "dc0", "dc1", "dc2", "dc3", "dc4", "mode"]
    registers = {"draining": "u_sequencer.draining", "mode": "u_sequencer.current_mode"}
    registers.update({f"dc{b}": f"u_sequencer.drain_count[{b}]" for b in range(5)})
    space = Space(names)
    values = design.propagate(space, design.register_leaves(space, registers))
    drain_catalog = cube_catalog(values, space)

    def count_is(value):
        return {f"dc{b}": (value >> b) & 1 for b in range(5)}

    def as_text(literals):
        return "(" + " & ".join(name if bit else f"~{name}" for name, bit in sorted(literals.items())) + ")"

    release_e0 = space.evaluate(f"draining & (({as_text({'mode': 1, **count_is(8)})}) | ({as_text({'mode': 0, **count_is(5)})}))")
    plain, inverted = find_nets(values, space, release_e0)
    if not plain and not inverted:
        raise SystemExit("eco: no net carries the E0 release")
    root = pick_root(design, plain + inverted)
    root_inverted = root in inverted
    old_driver = design.netlist.drivers[root]
    early = "eco_late_release_early"
    change["rewires"].append({"inst": old_driver[0], "pin": old_driver[1], "from": root, "to": early})
    change.update({"root": root, "root_inverted": root_inverted, "old_driver": list(old_driver)})

    # REGISTER DECODES
    decode_registers = {"reset": "reset_n", "request": "u_regs.request", "seen": "u_regs.request_seen",
                        "request_write": "u_regs.request_write", "d1": "u_regs.request_data[1]"}
    decode_registers.update({f"a{b}": f"u_regs.request_addr[{b}]" for b in range(6)})
    space = Space(list(decode_registers))
    values = design.propagate(space, design.register_leaves(space, decode_registers))
    decode_catalog = cube_catalog(values, space)
    read_flop = design.register("u_regs.csr_rdata[1]")
    read_d = design.pin_net(read_flop, "D")

    # FLOPS
    # The bit sits by CFG.MODE, its drain copy by the sequencer's drain count.
    late_flop = planner.nearest("flop", planner.place(design.register("u_regs.cfg_mode")))
    copy_flop = planner.nearest("flop", planner.place(design.register("u_sequencer.draining")))
    change["flops"] = [late_flop, copy_flop]
    change["registers"] = {late_flop: "u_regs.cfg_late_release", copy_flop: "u_sequencer.drain_late"}

    # Each product is written either in register literals or from the decodes that the
    # netlist has; the mapping with the fewest spares is taken.
    cfg = {f"a{b}": 0 for b in range(6)}
    products = [({"request": 1, "seen": 0, "request_write": 1, **cfg}, decode_catalog),
                ({"reset": 1, "request_write": 0, **cfg}, decode_catalog),
                ({"draining": 1, "mode": 1, **count_is(19)}, drain_catalog),
                ({"draining": 1, "mode": 0, **count_is(13)}, drain_catalog)]
    best = None
    for choice in itertools.product((False, True), repeat=len(products)):
        t = Terms(design, {**registers, **decode_registers})
        t.add_net("late", design.pin_net(late_flop, "QN"), inverted=True)
        t.add_net("copy", design.pin_net(copy_flop, "QN"), inverted=True)
        t.add_net("early", early, inverted=root_inverted)
        t.add_net("read_e0", read_d)
        write_cfg, read_cfg, late_3d, late_2d = [t.cube(literals, catalog if use else {}, f"decode{index}")
                                                 for index, ((literals, catalog), use) in enumerate(zip(products, choice))]
        release = f"({t['copy']} & ({late_3d} | {late_2d})) | (~{t['copy']} & {t['early']})"
        outputs = {
            "late_d": f"{t['reset']} & (({write_cfg} & {t['d1']}) | (~{write_cfg} & {t['late']}))",
            "copy_d": f"({t['draining']} & {t['copy']}) | (~{t['draining']} & {t['late']})",
            "release": f"~({release})" if root_inverted else release,
            "read_d": f"read_e0 | ({read_cfg} & {t['late']})",
        }
        gates, bit_name = map_logic(work, "late_release", t.inputs, outputs, yosys, by_count=True)
        if best is None or len(gates) < len(best[0]):
            best = (gates, bit_name, t)
    gates, bit_name, t = best
    targets = {"late_d": "eco_late_release_d", "copy_d": "eco_late_release_copy_d", "release": root,
               "read_d": "eco_late_release_read"}
    anchor = planner.centroid([read_flop, design.register("u_sequencer.draining")])
    change["inputs"] = t.inputs
    change["edits"] = planner.build(change, gates, bit_name, t.inputs, targets, anchor)
    change["rewires"] += [
        {"inst": late_flop, "pin": "D", "from": design.pin_net(late_flop, "D"), "to": "eco_late_release_d"},
        {"inst": copy_flop, "pin": "D", "from": design.pin_net(copy_flop, "D"), "to": "eco_late_release_copy_d"},
        {"inst": read_flop, "pin": "D", "from": read_d, "to": "eco_late_release_read"},
    ]
    plan["changes"].append(change)

    # SAMPLE READY
    ready, ready_nets = plan_e1_sample_ready(design, planner, work, yosys)
    plan["changes"].append(ready)
    return plan, [root, "eco_late_release_d", "eco_late_release_copy_d", "eco_late_release_read"] + ready_nets


# HAND-MAPPED SPARE LOGIC OF E1'S SATURATION FLAG
# The mapper's networks took 31 and more gates, so these are written out; each is checked
# against its expressions over every input value. The late selects of the slice sum (q_n, i_n)
# enter the last two gates before their registers.
SATURATION_TAPS = """
valid        NAND2x1 A=west_valid_n B=east_valid_n
valid_n      INVx1   A=valid
q_tap        NOR2x1  A=valid_n B=q_n
weighted_any NAND2x1 A=weighted_i_n B=weighted_q_n
volume_any   NAND2x1 A=volume_i_n B=volume_q_n
volume_3d_n  NAND2x1 A=tag_enable B=reset_3d
volume_3d    INVx1   A=volume_3d_n
weighted_term AO22x1 A1=weighted_enable A2=weighted_any B1=volume_3d B2=volume_any
late         AO22x1  A1=weighted_term A2=reset_3d B1=weighted_term B2=reset_2d
east_none    NOR2x1  A=q_tap B=late
east_d       INVx1   A=east_none
i_clear      AO22x1  A1=west_valid_n A2=east_valid_n B1=i_n B2=i_n
middle_d     NAND2x1 A=i_clear B=east_n
"""
SATURATION_FLAG = """
high_a       NAND2x1 A=a1_n B=a2_n
high_b       NAND2x1 A=a3_n B=a4_n
high_zero    NOR2x1  A=high_a B=high_b
upper_n      NAND2x1 A=high_zero B=a5_n
status       NOR2x1  A=upper_n B=a0_n
write_two_n  NAND2x1 A=csr_we B=d2
answer_n     NAND2x1 A=csr_req B=ack
write_answer NOR2x1  A=write_two_n B=answer_n
clear_n      NAND2x1 A=status B=write_answer
reset_sat    NOR2x1  A=core_reset_n B=sat_n
sat_d        AO22x1  A1=core_reset A2=saturated B1=reset_sat B2=clear_n
sat_true     INVx1   A=sat_n
read_d       AO22x1  A1=status A2=sat_true B1=read_e0 B2=read_e0
"""


# STEPPING E1, TOP
SAMPLES = 2048
SUM_W = 24


def slice_sum_overflow(design, seed=1):
    """The nets of the slice sum's two clamp selects, found by simulating random pair sums."""
    generator = random.Random(seed)

    def pair_sum():
        bound = 1 << (SUM_W if generator.random() < 0.5 else SUM_W - 1)
        return generator.randrange(-bound, bound)

    vectors = {}
    registers = {}
    expected = {}
    for part in ("i", "q"):
        west = [pair_sum() for _ in range(SAMPLES)]
        east = [pair_sum() for _ in range(SAMPLES)]
        for bit in range(SUM_W + 1):
            vectors[f"w{part}{bit}"] = bit_vector(west, bit)
            registers[f"w{part}{bit}"] = f"u_west_pair.sum_{part}[{bit}]"
            vectors[f"e{part}{bit}"] = bit_vector(east, bit)
            registers[f"e{part}{bit}"] = f"u_east_pair.sum_{part}[{bit}]"
        expected[part] = bit_vector([0 if -(1 << (SUM_W - 1)) <= a + b < 1 << (SUM_W - 1) else 1
                                     for a, b in zip(west, east)], 0)
    space = SampledSpace(vectors, SAMPLES)
    values = design.propagate(space, design.register_leaves(space, registers))
    return {part: one_net(values, space, expected[part], f"the slice sum's {part} overflow", design)
            for part in ("i", "q")}


def plan_e1_top(design, planner, work, yosys):
    """E1 on E0's top: STATUS.SAT and the revision in ID."""
    plan = {"changes": []}

    # SATURATION TAPS
    # Each clamp's select is found by its function: the slice sum's by simulation, the
    # weighted plane's and the volume's by truth table over their register bits.
    overflow = slice_sum_overflow(design)
    registers = {"wi24": "u_z_stage.weighted_i[24]", "wi23": "u_z_stage.weighted_i[23]",
                 "wq24": "u_z_stage.weighted_q[24]", "wq23": "u_z_stage.weighted_q[23]",
                 "vi25": "u_z_stage.sum_i[25]", "vi24": "u_z_stage.sum_i[24]", "vi23": "u_z_stage.sum_i[23]",
                 "vq25": "u_z_stage.sum_q[25]", "vq24": "u_z_stage.sum_q[24]", "vq23": "u_z_stage.sum_q[23]"}
    space = Space(list(registers))
    values = design.propagate(space, design.register_leaves(space, registers))
    for key, text in {"weighted_i": "wi24 ^ wi23", "weighted_q": "wq24 ^ wq23",
                      "volume_i": "(vi25 ^ vi24) | (vi24 ^ vi23)", "volume_q": "(vq25 ^ vq24) | (vq24 ^ vq23)"}.items():
        overflow[key] = one_net(values, space, space.evaluate(text), f"the {key} overflow", design)

    change = {"name": "saturation_flag", "edits": [], "rewires": []}

    # REGISTERS
    # Both slice sum clamps select late in the cycle, so each tap is registered next to its
    # adder's select: the Q sum's with the z stage's taps, then the I sum's with that register.
    # The sticky flag, its clear and the read OR sit by the register crossing.
    def driver_place(key):
        return planner.place(design.netlist.drivers[overflow[key][0]][0])

    east_flop = planner.nearest("flop", driver_place("q"))
    middle_flop = planner.nearest("flop", driver_place("i"))
    read_flop = design.register("u_reg_core.cross_rdata[2]")
    read_d = design.pin_net(read_flop, "D")
    sticky_flop = planner.nearest("flop", planner.place(read_flop))
    east_point, middle_point, west_point = (planner.place(f) for f in (east_flop, middle_flop, read_flop))
    change["flops"] = [east_flop, middle_flop, sticky_flop]
    change["registers"] = {east_flop: "u_result.saturated_east", middle_flop: "u_result.saturated",
                           sticky_flop: "u_reg_core.sat"}

    # The valids of the z stage's taps reach the east end only as gate enables with the core
    # reset, and the slice sum's valid not at all; the copies nearest each end are taken.
    east_terms = {"tag_valid": "u_east_retime.tag_valid", "tag_mode": "u_east_retime.tag_mode",
                  "weighted_valid": "u_z_stage.weighted_valid", "reset": "u_reset.core_rst_n"}
    space = Space(list(east_terms))
    values = design.propagate(space, design.register_leaves(space, east_terms))
    east = Terms(design, {"west_valid": "u_west_pair.sum_valid", "east_valid": "u_east_pair.sum_valid"})
    for key, text in {"weighted_enable": "~reset | weighted_valid", "tag_enable": "~reset | tag_valid",
                      "reset_3d": "reset & tag_mode", "reset_2d": "reset & ~tag_mode"}.items():
        east.add_net(key, nearest_net(design, values, space, space.evaluate(text), east_point, key))
    for key, (net, inverted) in overflow.items():
        east.add_net(key, net, inverted)
    east_far = repeat(planner, change, design.pin_net(east_flop, "QN"), east_point, middle_point,
                      segments(east_point, middle_point, odd=False))
    east.add_net("east", east_far, inverted=inverted_after(change))
    t = east
    valid = f"({t['west_valid']} | {t['east_valid']})"
    reset = f"({t['reset_3d']} | {t['reset_2d']})"
    outputs = {
        "east_d": (f"({valid} & {t['q']}) | ({reset} & {t['weighted_enable']} & ({t['weighted_i']} | {t['weighted_q']}))"
                   f" | ({t['tag_enable']} & {t['reset_3d']} & ({t['volume_i']} | {t['volume_q']}))"),
        "middle_d": f"({valid} & {t['i']}) | {t['east']}",
    }
    targets = {"east_d": "eco_saturation_flag_east", "middle_d": "eco_saturation_flag_middle"}
    gates, bit_name = hand_mapped("saturation_taps", east.inputs, outputs, SATURATION_TAPS)
    # The slice sum's valid crosses to the east register in two hops; the gates on the
    # late selects sit by their registers, the z stage's taps by the east register.
    valid_start = planner.centroid([design.register("u_west_pair.sum_valid"), design.register("u_east_pair.sum_valid")])
    hints = {name: east_point for name in ("q_tap", "east_none", "east_d", "weighted_any", "volume_any", "volume_3d_n", "volume_3d",
                                           "weighted_term", "late")}
    hints.update({"i_clear": middle_point, "middle_d": middle_point,
                  "valid": along(valid_start, east_point, 1 / 3), "valid_n": along(valid_start, east_point, 2 / 3)})
    sinks = {"eco_saturation_flag_east": east_point, "eco_saturation_flag_middle": middle_point}
    change["edits"] += planner.build(change, gates, bit_name, east.inputs, targets, east_point, sinks, hints)

    # WEST END
    far = repeat(planner, change, design.pin_net(middle_flop, "QN"), middle_point, west_point,
                 segments(middle_point, west_point, odd=True))
    crossing = {"csr_req": "u_reg_core.csr_req", "csr_we": "u_reg_core.csr_we", "d2": "u_reg_core.csr_wdata[2]",
                "core_reset": "u_reset.core_rst_n"}
    space = Space(list(crossing))
    values = design.propagate(space, design.register_leaves(space, crossing))
    west = Terms(design, {f"a{b}": f"u_reg_core.csr_addr[{b}]" for b in range(6)})
    for key in crossing:
        west.add_net(key, nearest_net(design, values, space, space.vars[key], west_point, key))
    west.add_net("core_reset", nearest_net(design, values, space, space.invert(space.vars["core_reset"]), west_point,
                                           "the core reset's complement"), inverted=True)
    west.add_net("saturated", far, inverted=inverted_after(change))
    west.add_net("sat", design.pin_net(sticky_flop, "QN"), inverted=True)
    ack = design.pin_net("u_kernel", "csr_ack")
    west.add_net("ack", ack)
    west.add_net("read_e0", read_d)
    t = west
    status = f"{t['a0']} & ~{t['a1']} & ~{t['a2']} & ~{t['a3']} & ~{t['a4']} & ~{t['a5']}"
    clear = f"{t['csr_req']} & {t['ack']} & {t['csr_we']} & ({status}) & {t['d2']}"
    outputs = {
        "sat_d": f"{t['core_reset']} & ({t['saturated']} | ({t['sat']} & ~({clear})))",
        "read_d": f"read_e0 | (({status}) & {t['sat']})",
    }
    gates, bit_name = hand_mapped("saturation_flag", west.inputs, outputs, SATURATION_FLAG)
    targets = {"sat_d": "eco_saturation_flag_d", "read_d": "eco_saturation_flag_read"}
    change["edits"] += planner.build(change, gates, bit_name, west.inputs, targets, west_point)
    change["inputs"] = {**east.inputs, **west.inputs}
    change["rewires"] += [
        {"inst": east_flop, "pin": "D", "from": design.pin_net(east_flop, "D"), "to": "eco_saturation_flag_east"},
        {"inst": middle_flop, "pin": "D", "from": design.pin_net(middle_flop, "D"), "to": "eco_saturation_flag_middle"},
        {"inst": sticky_flop, "pin": "D", "from": design.pin_net(sticky_flop, "D"), "to": "eco_saturation_flag_d"},
        {"inst": read_flop, "pin": "D", "from": read_d, "to": "eco_saturation_flag_read"},
    ]
    plan["changes"].append(change)

    # REVISION
    # ID reads 0x4752_4402: bit 0 drops and bit 1 rises where the port loads ID.
    port = {"rst": "u_reset.port_rst_n", "reg_ack": "u_reg_port.reg_ack", "cross_req": "u_reg_port.cross_req",
            "ack_sync": "u_reg_port.u_ack_sync.q", "running": "u_reg_port.u_running_sync.q",
            "cross_we": "u_reg_port.cross_we", "r0": "u_reg_core.cross_rdata[0]", "r1": "u_reg_core.cross_rdata[1]"}
    inputs = {"reg_req": "reg_req", "reg_we": "reg_we"}
    inputs.update({f"addr{b}": f"reg_addr[{b}]" for b in range(7)})
    space = Space(list(port) + list(inputs))
    leaves = design.register_leaves(space, port)
    for name, net in inputs.items():
        leaves[design.netlist.net_of(net)] = space.vars[name]
    values = design.propagate(space, leaves)
    id_address = " & ".join(f"~addr{b}" for b in range(7))
    start_local = "reg_req & ~reg_ack & ~cross_req & ~addr6"
    functions = {"id_load": f"rst & {start_local} & ~reg_we & {id_address}",
                 "id_read": f"~reg_we & {id_address}", "start_local": start_local}
    found = some_nets(values, space, functions)
    flops = [design.register(f"u_reg_port.reg_rdata[{b}]") for b in range(2)]
    old = [design.pin_net(flop, "D") for flop in flops]
    change = {"name": "revision", "edits": [], "rewires": [], "flops": []}
    terms = Terms(design, port)
    for name, net in inputs.items():
        terms.add_net(name, design.netlist.net_of(net))
    terms.add_net("d0_e0", old[0])
    terms.add_net("d1_e0", old[1])
    terms.add_nets(found, {"start_local": "{reg_req} & ~{reg_ack} & ~{cross_req} & ~{addr6}",
                           "id_read": "~{reg_we} & " + " & ".join("~{addr%d}" % b for b in range(7))})
    terms.add_nets(found, {"id_load": "{rst} & {start_local} & {id_read}"})
    outputs = {"d0": f"{terms['d0_e0']} & ~{terms['id_load']}", "d1": f"{terms['d1_e0']} | {terms['id_load']}"}
    gates, bit_name = map_logic(work, "revision", terms.inputs, outputs, yosys, by_count=True)
    targets = {"d0": "eco_revision_d0", "d1": "eco_revision_d1"}
    change["inputs"] = terms.inputs
    change["edits"] = planner.build(change, gates, bit_name, terms.inputs, targets, planner.centroid(flops))
    change["rewires"] = [{"inst": flops[b], "pin": "D", "from": old[b], "to": f"eco_revision_d{b}"} for b in range(2)]
    plan["changes"].append(change)

    # READY AND CORE STATE
    avoid = {net for earlier in plan["changes"] for net in earlier["inputs"].values()}
    fill, fill_nets = plan_e1_fill_ready(design, planner, work, yosys, avoid)
    state, state_nets = plan_e1_core_state(design, planner, work, yosys, avoid)
    plan["changes"] += [fill, state]
    return plan, fill_nets + state_nets + ["eco_saturation_flag_east", "eco_saturation_flag_middle", "eco_saturation_flag_d", "eco_saturation_flag_read",
                  "eco_revision_d0", "eco_revision_d1"]


def reset_pins(design, values, space, flops, owners):
    """The pins in the D cones of the flops that read a reset net, each as (inst, pin, inverted);
    every register that such a pin reaches must be one of the owners."""
    pins = set()
    for flop in flops:
        cone = set()
        work = [design.pin_net(flop, "D")]
        while work:
            net = work.pop()
            if net in cone or net in values:
                continue
            cone.add(net)
            driver = design.netlist.drivers.get(net)
            if driver is None or design.cells.get(design.master(driver[0]), {}).get("sequential"):
                continue
            inst = driver[0]
            for pin, source in design.netlist.instances[inst][1].items():
                if pin in design.outputs.get(design.master(inst), ()):
                    continue
                source = design.netlist.net_of(source)
                if source in values:
                    pins.add((inst, pin, values[source] != space.vars["reset"]))
                else:
                    work.append(source)
    for inst, pin, _ in pins:
        outs = [design.pin_net(inst, p) for p in design.outputs.get(design.master(inst), ())
                if p in design.netlist.instances[inst][1]]
        reached = set(outs)
        for out in outs:
            reached |= design.fanout_cone(out)
        sinks = {i for n in reached for i, p in design.netlist.loads.get(n, [])
                 if design.cells.get(design.master(i), {}).get("sequential") or design.master(i).startswith("ICG")}
        if not sinks <= set(owners):
            raise SystemExit(f"eco: {inst}/{pin} reads the reset and reaches {sorted(sinks - set(owners))[:4]}")
    return sorted(pins)


# Four loads or so for each spare output, the inverted pins on the NAND.
FILL_RESET = """
both_n   NAND2x1 A=core B=early
both_a   INVx1   A=both_n
both_b   INVx1   A=both_n
"""


def plan_e1_fill_ready(design, planner, work, yosys, avoid):
    """The fill controller's reset is the core reset and the partitions' reset, a cycle ahead of
    it: every pin of the controller that reads the core reset takes both."""
    change = {"name": "fill_ready", "edits": [], "rewires": [], "flops": []}
    flops = [i for i in design.netlist.instances
             if i.startswith("u_fill.") and design.cells.get(design.master(i), {}).get("sequential")]
    space = Space(["reset"])
    values = design.propagate(space, design.register_leaves(space, {"reset": "u_reset.core_rst_n"}))
    pins = reset_pins(design, values, space, flops, flops)
    if not pins:
        raise SystemExit("eco: no pin of the fill controller reads the core reset")
    point = planner.centroid([inst for inst, _, _ in pins])
    space_early = Space(["early"])
    values_early = design.propagate(space_early, design.register_leaves(space_early, {"early": "u_reset.partition_rst_n"}))
    t = Terms(design, {})
    t.add_net("core", *nearest_either(design, values, space, space.vars["reset"], point, "the core reset", avoid))
    t.add_net("early", *nearest_either(design, values_early, space_early, space_early.vars["early"], point,
                                       "the partitions' reset", avoid))
    both = f"({t['core']} & {t['early']})"
    outputs = {"both_n": f"~{both}", "both_a": both, "both_b": both}
    gates, bit_name = hand_mapped("fill_reset", t.inputs, outputs, FILL_RESET)
    targets = {"both_n": "eco_fill_ready_reset_n", "both_a": "eco_fill_ready_reset_a", "both_b": "eco_fill_ready_reset_b"}
    change["inputs"] = t.inputs
    change["edits"] = planner.build(change, gates, bit_name, t.inputs, targets, point)
    plain = [(inst, pin) for inst, pin, inverted in pins if not inverted]
    for index, (inst, pin, inverted) in enumerate(pins):
        if inverted:
            target = "eco_fill_ready_reset_n"
        else:
            target = "eco_fill_ready_reset_a" if plain.index((inst, pin)) < len(plain) / 2 else "eco_fill_ready_reset_b"
        change["rewires"].append({"inst": inst, "pin": pin, "from": design.pin_net(inst, pin), "to": target})
    return change, ["eco_fill_ready_reset_n", "eco_fill_ready_reset_a", "eco_fill_ready_reset_b"]


def plan_e1_core_state(design, planner, work, yosys, avoid):
    """CORE's synchronizer leaves the register port's reset: its first flop takes the core reset
    itself, and its second the first through a spare inverter of its QN."""
    change = {"name": "core_state", "edits": [], "rewires": [], "flops": []}
    meta = design.register("u_reg_port.u_running_sync.meta")
    last = design.register("u_reg_port.u_running_sync.q")
    space = Space(["core"])
    values = design.propagate(space, design.register_leaves(space, {"core": "u_reset.core_rst_n"}))
    plain, _ = find_nets(values, space, space.vars["core"])
    if not any(n not in avoid for n in plain):
        raise SystemExit("eco: no plain net carries the core reset")
    core = nearest_net(design, {n: v for n, v in values.items() if n not in avoid}, space, space.vars["core"],
                       planner.place(meta), "the core reset")
    t = Terms(design, {"meta": "u_reg_port.u_running_sync.meta"})
    gates, bit_name = map_logic(work, "core_state", t.inputs, {"last_d": t["meta"]}, yosys, by_count=True)
    change["inputs"] = t.inputs
    change["edits"] = planner.build(change, gates, bit_name, t.inputs, {"last_d": "eco_core_state_d"},
                                    planner.place(last))
    change["rewires"] = [
        {"inst": meta, "pin": "D", "from": design.pin_net(meta, "D"), "to": core},
        {"inst": last, "pin": "D", "from": design.pin_net(last, "D"), "to": "eco_core_state_d"},
    ]
    change["renames"] = {meta: "u_reg_port.u_running_sync.meta", last: "u_reg_port.u_running_sync.q"}
    return change, [core, "eco_core_state_d"]


PLANS = {
    ("b1", "grd_kernel"): plan_b1_kernel,
    ("e1", "grd_kernel"): plan_e1_kernel,
    ("e1", "grd_top"): plan_e1_top,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stepping", default="b1", help="the stepping that the changes make")
    parser.add_argument("--level", default="grd_kernel")
    parser.add_argument("--netlist", required=True, help="routed netlist of the stepping before")
    parser.add_argument("--def", dest="def_file", required=True, help="its routed DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    if (args.stepping, args.level) not in PLANS:
        raise SystemExit(f"eco: no changes of {args.stepping} at {args.level}")
    work = pathlib.Path(args.work)
    design = Design(args.netlist, args.def_file, read_liberty(args.liberty))
    planner = Planner(design)
    plan, report_nets = PLANS[(args.stepping, args.level)](design, planner, work, args.yosys)

    # LIMITS
    for change in plan["changes"]:
        change["gates"] = len(change["edits"])
        print(f"eco: {change['name']}: {change['gates']} gates, {len(change['flops'])} flops")
        if change["gates"] > MAX_GATES or len(change["flops"]) > MAX_FLOPS:
            raise SystemExit(f"eco: {change['name']} needs more than {MAX_GATES} gates or {MAX_FLOPS} flops")

    # EDITS FOR THE ROUTER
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
