#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from decimal import ROUND_HALF_EVEN, Decimal, InvalidOperation

DEFAULT_SCALE = 10000              # database units per um where a LEF gives none
POWER_USES = ("POWER", "GROUND")
DIRECTIONS = ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU")
USES = ("SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK")
PIN_SHAPES = ("ABUTMENT", "RING", "FEEDTHRU")
MACRO_SETTINGS = ("FOREIGN", "CLASS", "SYMMETRY", "SITE")
LISTED_SHAPES = 4
MOVE_STEPS = (2, -2, 4, -4, 6, -6, 8, -8)
TOKEN = re.compile(r'"[^"]*"|\S+')

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True, help="LEF of the slot, stepping A0")
parser.add_argument("--candidate", help="LEF that must drop into the same slot")
parser.add_argument("--macro", required=True)
parser.add_argument("--write-moved", nargs=2, metavar=("PIN", "OUT"),
                    help="writes a copy of the reference with this one signal pin moved along its edge")
args = parser.parse_args()


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = None
        self.use = "SIGNAL"
        self.rects = []            # (layer, box, first line, last line), box as written
        self.shapes = set()        # (layer, x1, y1, x2, y2) with the origin applied

    @property
    def power(self):
        return self.use in POWER_USES


class Macro:
    def __init__(self, name, path, scale):
        self.name = name
        self.path = path
        self.scale = scale
        self.width = None
        self.height = None
        self.origin = (0, 0)
        self.pins = {}
        self.obstructions = 0

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if not pin.power}

    def power_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin.power}


# READING
def read_tokens(path):
    tokens = []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            tokens += [(word, number) for word in TOKEN.findall(line.split("#", 1)[0])]
    return tokens


def database_units(tokens):
    for i in range(len(tokens) - 2):
        if tokens[i][0] == "DATABASE" and tokens[i + 1][0] == "MICRONS":
            try:
                return int(tokens[i + 2][0])
            except ValueError:
                raise LefError(f"line {tokens[i][1]}: DATABASE MICRONS {tokens[i + 2][0]} is not a whole number")
    return None


class Reader:
    def __init__(self, path, tokens, index, scale):
        self.path = path
        self.tokens = tokens
        self.index = index
        self.scale = scale

    def fail(self, line, message):
        raise LefError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            raise LefError(f"{self.path}: the file ends inside the MACRO")
        return self.tokens[self.index]

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def statement(self):
        words = []
        first = self.peek()[1]
        while True:
            word, line = self.take()
            if word == ";":
                if not words:
                    self.fail(line, "empty statement")
                return words, first, line
            words.append(word)

    def number(self, word, line):
        try:
            value = Decimal(word) * self.scale
        except InvalidOperation:
            self.fail(line, f'"{word}" is not a number')
        return int(value.to_integral_value(ROUND_HALF_EVEN))

    def closing(self, name, kind):
        self.take()
        word, line = self.take()
        if word != name:
            self.fail(line, f"END {word} closes {kind} {name}")


def read_port(reader, pin):
    reader.take()
    layer = None
    count = 0
    while True:
        word, line = reader.peek()
        if word == "END":
            reader.take()
            break
        words, line, last = reader.statement()
        text = " ".join(words)
        if words[0] == "CLASS" and len(words) == 2 and layer is None:
            continue
        if words[0] == "LAYER":
            if len(words) != 2:
                reader.fail(line, f'cannot read "{text}" in pin {pin.name}: layer options are not read')
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None:
                reader.fail(line, f"RECT before any LAYER in pin {pin.name}")
            if len(words) != 5:
                reader.fail(line, f'cannot read "{text}" in pin {pin.name}')
            x1, y1, x2, y2 = (reader.number(value, line) for value in words[1:])
            box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            pin.rects.append((layer, box, line, last))
            count += 1
        else:
            reader.fail(line, f'cannot read "{text}" in a port of pin {pin.name}')
    if not count:
        reader.fail(line, f"a port of pin {pin.name} has no RECT")


def read_pin(reader, macro):
    reader.take()
    name, line = reader.take()
    if name in macro.pins:
        reader.fail(line, f"pin {name} is defined twice")
    pin = Pin(name, line)
    while True:
        word, line = reader.peek()
        if word == "END":
            reader.closing(name, "PIN")
            break
        if word == "PORT":
            read_port(reader, pin)
            continue
        words, line, _ = reader.statement()
        text = " ".join(words)
        if words[0] == "DIRECTION" and len(words) in (2, 3) and words[1] in DIRECTIONS \
                and (len(words) == 2 or words[1:] == ["OUTPUT", "TRISTATE"]):
            pin.direction = " ".join(words[1:])
        elif words[0] == "USE" and len(words) == 2 and words[1] in USES:
            pin.use = words[1]
        elif words[0] == "SHAPE" and len(words) == 2 and words[1] in PIN_SHAPES:
            pass
        else:
            reader.fail(line, f'cannot read "{text}" in pin {name}')
    if not pin.rects:
        reader.fail(pin.line, f"pin {name} has no shapes")
    macro.pins[name] = pin


def read_obstructions(reader, macro):
    reader.take()
    layer = None
    while True:
        word, line = reader.peek()
        if word == "END":
            reader.take()
            return
        words, line, _ = reader.statement()
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 5 and layer is not None:
            for value in words[1:]:
                reader.number(value, line)
            macro.obstructions += 1
        else:
            reader.fail(line, f'cannot read "{" ".join(words)}" in OBS')


def read_macro(path, name, tokens, scale):
    starts = [i for i in range(len(tokens) - 1) if tokens[i][0] == "MACRO" and tokens[i + 1][0] == name]
    if not starts:
        raise LefError(f"{path}: no MACRO {name}")
    if len(starts) > 1:
        raise LefError(f"{path}: MACRO {name} is defined {len(starts)} times")
    reader = Reader(path, tokens, starts[0] + 2, scale)
    macro = Macro(name, path, scale)
    while True:
        word, line = reader.peek()
        if word == "END":
            reader.closing(name, "MACRO")
            break
        if word == "PIN":
            read_pin(reader, macro)
            continue
        if word == "OBS":
            read_obstructions(reader, macro)
            continue
        words, line, _ = reader.statement()
        text = " ".join(words)
        if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro.width = reader.number(words[1], line)
            macro.height = reader.number(words[3], line)
        elif words[0] == "ORIGIN" and len(words) == 3:
            macro.origin = (reader.number(words[1], line), reader.number(words[2], line))
        elif words[0] in MACRO_SETTINGS and 2 <= len(words) <= 5:
            pass
        else:
            reader.fail(line, f'cannot read "{text}" in MACRO {name}')
    if macro.width is None:
        raise LefError(f"{path}: MACRO {name} has no SIZE")

    # Shapes are compared where they land in the slot, so the origin is added to them.
    dx, dy = macro.origin
    for pin in macro.pins.values():
        pin.shapes = {(layer, x1 + dx, y1 + dy, x2 + dx, y2 + dy) for layer, (x1, y1, x2, y2), _, _ in pin.rects}
    return macro


def read_files(paths, name):
    tokens = {path: read_tokens(path) for path in paths}
    units = {path: database_units(tokens[path]) for path in paths}
    scale = max(unit or DEFAULT_SCALE for unit in units.values())
    return [read_macro(path, name, tokens[path], scale) for path in paths]


# EDGES
def microns(value, scale):
    text = format((Decimal(value) / scale).normalize(), "f")
    return "0" if text in ("-0", "0") else text


def edge_of(shape, macro):
    _, x1, y1, x2, y2 = shape
    gaps = {"south": y1, "north": macro.height - y2, "west": x1, "east": macro.width - x2}
    edge = min(gaps, key=gaps.get)
    return edge, gaps[edge]


def place(shape, macro):
    layer, x1, y1, x2, y2 = shape
    edge, gap = edge_of(shape, macro)
    axis, centre = ("x", x1 + x2) if edge in ("south", "north") else ("y", y1 + y2)
    text = f"{edge} {axis}={microns(Decimal(centre) / 2, macro.scale)} on {layer}"
    if gap > 0:
        text += f" {microns(gap, macro.scale)} um in from the edge"
    elif gap < 0:
        text += f" {microns(-gap, macro.scale)} um outside the outline"
    return text


def pin_edge(pin, macro):
    edges = set()
    for shape in pin.shapes:
        edge, gap = edge_of(shape, macro)
        edges.add(edge if gap == 0 else "off-edge")
    return "+".join(sorted(edges))


def pin_places(pin, macro):
    return ", ".join(sorted({place(shape, macro) for shape in pin.shapes}))


def shape_list(shapes, macro):
    if not shapes:
        return "none"
    texts = [f"{layer} {' '.join(microns(v, macro.scale) for v in box)}" for layer, *box in sorted(shapes)]
    if len(texts) > LISTED_SHAPES:
        texts = texts[:LISTED_SHAPES] + [f"{len(texts) - LISTED_SHAPES} more"]
    return ", ".join(texts)


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# COMPARISON
# A chip grid lands on a supply strap across its width, so a strap keeps its layer and its
# cross-section, and may run further along its length than the reference's.
def unmatched_straps(ref_shapes, cand_shapes):
    def section(shape):
        layer, x0, y0, x1, y1 = shape
        return (layer, "x", x0, x1, y0, y1) if y1 - y0 >= x1 - x0 else (layer, "y", y0, y1, x0, x1)
    cand_list = list(cand_shapes)
    candidates = [section(shape) for shape in cand_list]
    used = set()
    only_ref = set()
    for shape in ref_shapes:
        layer, axis, low, high, start, end = section(shape)
        match = next((i for i, c in enumerate(candidates) if i not in used and c[:4] == (layer, axis, low, high)
                      and c[4] <= start and c[5] >= end), None)
        if match is None:
            only_ref.add(shape)
        else:
            used.add(match)
    only_cand = {cand_list[i] for i in range(len(cand_list)) if i not in used}
    return only_ref, only_cand


def compare_outline(reference, candidate):
    differences = []
    ref_size = f"{microns(reference.width, reference.scale)} x {microns(reference.height, reference.scale)} um"
    cand_size = f"{microns(candidate.width, candidate.scale)} x {microns(candidate.height, candidate.scale)} um"
    if (reference.width, reference.height) != (candidate.width, candidate.height):
        differences.append(f"outline: reference {ref_size}, candidate {cand_size}")
    if reference.origin != candidate.origin:
        ref_origin = " ".join(microns(v, reference.scale) for v in reference.origin)
        cand_origin = " ".join(microns(v, candidate.scale) for v in candidate.origin)
        differences.append(f"origin: reference {ref_origin}, candidate {cand_origin}")
    return differences


def compare_pin(name, ref_pin, cand_pin, reference, candidate):
    label = "power pin" if (ref_pin or cand_pin).power else "pin"
    if cand_pin is None:
        return [f"{label} {name}: missing from candidate (reference has it at {pin_places(ref_pin, reference)})"]
    if ref_pin is None:
        return [f"{label} {name}: not in reference (candidate has it at {pin_places(cand_pin, candidate)})"]
    differences = []
    if ref_pin.direction != cand_pin.direction:
        differences.append(f"{label} {name}: direction {ref_pin.direction} in reference, {cand_pin.direction} in candidate")
    if ref_pin.use != cand_pin.use:
        differences.append(f"{label} {name}: use {ref_pin.use} in reference, {cand_pin.use} in candidate")
    if ref_pin.power:
        only_ref, only_cand = unmatched_straps(ref_pin.shapes, cand_pin.shapes)
        if only_ref or only_cand:
            differences.append(
                f"{label} {name}: {len(only_ref)} of {len(ref_pin.shapes)} shapes only in reference "
                f"({shape_list(only_ref, reference)}), {len(only_cand)} of {len(cand_pin.shapes)} only in candidate "
                f"({shape_list(only_cand, candidate)})")
    elif ref_pin.shapes != cand_pin.shapes:
        only_ref = ref_pin.shapes - cand_pin.shapes
        only_cand = cand_pin.shapes - ref_pin.shapes
        old, new = pin_places(ref_pin, reference), pin_places(cand_pin, candidate)
        change = f"moved from {old} to {new}" if old != new else f"shapes differ at {old}"
        differences.append(f"{label} {name}: {change} (reference {shape_list(only_ref, reference)}, "
                           f"candidate {shape_list(only_cand, candidate)})")
    return differences


def check(reference, candidate):
    for macro in (reference, candidate):
        if not macro.signal_pins():
            print(f"pin check FAILED: {macro.path} has no signal pins in MACRO {macro.name}")
            return 1

    outline = compare_outline(reference, candidate)
    signal, power = [], []
    for name in sorted(set(reference.pins) | set(candidate.pins), key=natural):
        ref_pin, cand_pin = reference.pins.get(name), candidate.pins.get(name)
        found = compare_pin(name, ref_pin, cand_pin, reference, candidate)
        (power if (ref_pin or cand_pin).power else signal).extend(found)

    total = len(outline) + len(signal) + len(power)
    if total:
        for line in outline + signal + power:
            print(line)
        print(f"pin check FAILED: {counted(total, 'difference')} ({len(outline)} outline, "
              f"{counted(len(signal), 'signal pin')}, {counted(len(power), 'power pin')})")
        return 1

    edges = Counter(pin_edge(pin, reference) for pin in reference.signal_pins().values())
    power_pins = reference.power_pins()
    power_shapes = sum(len(pin.shapes) for pin in power_pins.values())
    print(f"pin check passed: outline {microns(reference.width, reference.scale)} x "
          f"{microns(reference.height, reference.scale)} um, {len(reference.signal_pins())} pins on the same edges "
          f"at the same positions ({', '.join(f'{edge} {count}' for edge, count in sorted(edges.items()))}), "
          f"power pins {' '.join(sorted(power_pins, key=natural)) or 'none'} with {power_shapes} straps of the same sections")
    return 0


# MOVED COPY
def overlaps(a, b):
    return a[0] == b[0] and a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]


def write_moved(macro, pin_name, out):
    pin = macro.pins.get(pin_name)
    if pin is None or pin.power:
        raise LefError(f"{macro.path}: no signal pin {pin_name} in MACRO {macro.name}")
    edges = {edge_of(shape, macro) for shape in pin.shapes}
    layers = {shape[0] for shape in pin.shapes}
    if len(edges) != 1 or len(layers) != 1 or next(iter(edges))[1] != 0:
        raise LefError(f"pin {pin_name} is not on exactly one edge and one layer: {pin_places(pin, macro)}")
    edge, layer = next(iter(edges))[0], next(iter(layers))
    low, high, length = (1, 3, macro.width) if edge in ("south", "north") else (2, 4, macro.height)

    # The pitch is the closest spacing of pin centres on this edge and layer, in twice the database units.
    others = [shape for other in macro.signal_pins().values() if other is not pin for shape in other.shapes]
    neighbours = {shape[low] + shape[high] for shape in others
                  if shape[0] == layer and edge_of(shape, macro) == (edge, 0)}
    own = {shape[low] + shape[high] for shape in pin.shapes}
    centres = sorted(neighbours | own)
    spacings = [b - a for a, b in zip(centres, centres[1:]) if b > a]
    if not neighbours or not spacings:
        raise LefError(f"pin {pin_name} has no neighbours on {layer} at the {edge} edge to take a pitch from")
    pitch = min(spacings)

    for steps in MOVE_STEPS:
        delta = steps // 2 * pitch
        moved = set()
        for shape in pin.shapes:
            shifted = list(shape)
            shifted[low] += delta
            shifted[high] += delta
            moved.add(tuple(shifted))
        inside = all(0 <= shape[low] and shape[high] <= length for shape in moved)
        free = all(abs(shape[low] + shape[high] - centre) >= pitch for shape in moved for centre in neighbours)
        clear = not any(overlaps(shape, other) for shape in moved for other in others)
        if inside and free and clear:
            break
    else:
        raise LefError(f"pin {pin_name} has no free position within {max(MOVE_STEPS)} pitches along the {edge} edge")

    with open(macro.path) as lef:
        lines = lef.readlines()
    for _, box, first, last in pin.rects:
        text = lines[first - 1]
        if first != last or len(TOKEN.findall(text.split("#", 1)[0])) != 6:
            raise LefError(f"{macro.path}:{first}: the RECT of pin {pin_name} does not stand alone on its line")
        values = list(box)
        values[low - 1] += delta
        values[high - 1] += delta
        indent = text[:len(text) - len(text.lstrip())]
        lines[first - 1] = f"{indent}RECT  {' '.join(microns(v, macro.scale) for v in values)} ;\n"
    with open(out, "w") as lef:
        lef.writelines(lines)

    moved_pin = Pin(pin_name, pin.line)
    moved_pin.shapes = moved
    print(f"pin {pin_name} moved from {pin_places(pin, macro)} to {pin_places(moved_pin, macro)} "
          f"({abs(steps)} pitches of {microns(Decimal(pitch) / 2, macro.scale)} um)")


# MAIN
if args.write_moved:
    try:
        reference, = read_files([args.reference], args.macro)
        write_moved(reference, *args.write_moved)
    except (LefError, OSError) as error:
        print(error)
        print(f"pin move FAILED: no moved copy of {args.reference}")
        sys.exit(1)
    sys.exit(0)

if not args.candidate:
    parser.error("--candidate is needed unless --write-moved is given")
try:
    reference, candidate = read_files([args.reference, args.candidate], args.macro)
except (LefError, OSError) as error:
    print(error)
    print("pin check FAILED: the LEF files could not be read")
    sys.exit(1)
sys.exit(check(reference, candidate))
