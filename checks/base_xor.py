#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# Layers that a metal-only stepping may change. The die area and the text layer carry no
# mask and stay out as well.
CHANGEABLE = re.compile(r"(M[2-9]|V[1-9])$")
ANNOTATION = {"TEXT", "DIEAREA", "Die"}
# Layers that every placed level draws. Empty ones mean that the cell layouts were not merged,
# and an XOR of two such files would pass on nothing.
REQUIRED = ("fin", "Gate", "Active", "LISD", "V0", "M1")

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="GDS of stepping A0")
parser.add_argument("candidate", help="GDS of the later stepping")
parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
parser.add_argument("--tech", help="the kit's KLayout technology (.lyt), for layers the .lyp leaves unnamed")
parser.add_argument("--layer-name", action="append", default=[], metavar="LAYER/DATATYPE=NAME",
                    help="a layer that neither kit file names, compared with the base layers")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
args = parser.parse_args()


def broken(message):
    print(f"base XOR: cannot run: {message}")
    sys.exit(2)


# LAYER TABLE
# The .lyp names each entry "LAYER / DATATYPE  NAME PURPOSE", its source "LAYER/DATATYPE@1".
names = {}
try:
    properties = ElementTree.parse(args.layers).getroot()
except (OSError, ElementTree.ParseError) as error:
    broken(f"{args.layers}: {error}")
for entry in properties.iter("properties"):
    source = re.fullmatch(r"\s*(\d+)/(\d+)@\d+\s*", entry.findtext("source", ""))
    label = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(\S+)\s*(.*)", entry.findtext("name", ""))
    if source and label:
        names[tuple(map(int, source.groups()))] = (label.group(1), label.group(2).strip() or "drawing")
if not names:
    broken(f"{args.layers} names no layers")
if args.tech:
    try:
        text = pathlib.Path(args.tech).read_text()
    except OSError as error:
        broken(f"{args.tech}: {error}")
    for name, purpose, layer, datatype in re.findall(r"'(\w+)(?:\.(\w+))? : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), (name, purpose.lower() or "drawing"))
for item in args.layer_name:
    match = re.fullmatch(r"(\d+)/(\d+)=(\w+)", item)
    if not match:
        broken(f"--layer-name {item}: give LAYER/DATATYPE=NAME")
    names[(int(match.group(1)), int(match.group(2)))] = (match.group(3), "drawing")


def base(key):
    layer = names[key][0]
    return not CHANGEABLE.match(layer) and layer not in ANNOTATION


# FILES
layouts = []
for path in (args.reference, args.candidate):
    if not pathlib.Path(path).is_file():
        broken(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        broken(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        broken(f"{path} has {len(tops)} top cells")
    layouts.append(layout)
if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
    broken(f"database units differ ({layouts[0].dbu} and {layouts[1].dbu})")

keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
unknown = sorted(key for key in keys if key not in names)
if unknown:
    broken("layers not in the layer table: " + ", ".join(f"{layer}/{datatype}" for layer, datatype in unknown))
base_keys = sorted(key for key in keys if base(key))
absent = sorted(key for key in names if base(key) and key not in keys)
skipped = sorted(key for key in keys if not base(key))


def shapes(layout, key, flags):
    index = layout.find_layer(*key)
    if index is None:
        return None
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.shape_flags = flags
    return iterator


def texts(layout, key):
    iterator = shapes(layout, key, db.Shapes.STexts)
    if iterator is None:
        return []
    return [(text.string, text.x, text.y) for text in db.Texts(iterator).each()]


def xor(key):
    """Polygons of the XOR, counted per tile, and its area in um2."""
    processor = db.TilingProcessor()
    for name, layout in zip("ab", layouts):
        iterator = shapes(layout, key, db.Shapes.SAll - db.Shapes.STexts)
        processor.input(name, iterator if iterator is not None else db.Region())
    result = db.Region()
    processor.output("result", result)
    processor.dbu = layouts[0].dbu
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    processor.queue("_output(result, a ^ b, true)")
    processor.execute("base layer XOR")
    return result.count(), result.area() * layouts[0].dbu ** 2


def count(layout, key):
    iterator = shapes(layout, key, db.Shapes.SAll - db.Shapes.STexts)
    return db.Region(iterator).count() if iterator is not None else 0


for key, (layer, purpose) in names.items():
    if layer in REQUIRED and purpose == "drawing" and not count(layouts[0], key):
        broken(f"{layer} is empty in {args.reference}: the cell layouts are not merged")

# XOR
print(f"base XOR of {args.reference} and {args.candidate}, top cells "
      f"{layouts[0].top_cell().name} and {layouts[1].top_cell().name}")
print(f"{'layer':<20} {'shapes A':>10} {'shapes B':>10} {'xor':>8} {'area um2':>10} {'texts A':>9} {'texts off':>9}")
failed = []
for key in base_keys:
    name = " ".join(names[key])
    reference_count, candidate_count = count(layouts[0], key), count(layouts[1], key)
    reference_texts, candidate_texts = Counter(texts(layouts[0], key)), Counter(texts(layouts[1], key))
    text_off = sum(((reference_texts - candidate_texts) + (candidate_texts - reference_texts)).values())
    xor_count, xor_area = xor(key) if reference_count or candidate_count else (0, 0.0)
    print(f"{name + ' ' + '/'.join(map(str, key)):<20} {reference_count:>10} {candidate_count:>10} {xor_count:>8} "
          f"{xor_area:>10.4f} {sum(reference_texts.values()):>9} {text_off:>9}")
    if xor_count or text_off:
        failed.append(name)
print("base layers in neither file: " + ", ".join(f"{' '.join(names[key])} {key[0]}/{key[1]}" for key in absent))
print("not compared: " + ", ".join(f"{' '.join(names[key])} {key[0]}/{key[1]}" for key in skipped))

if failed:
    print(f"base XOR FAILED on {len(failed)} layers: {', '.join(failed)}")
    sys.exit(1)
print(f"base XOR passed: {len(base_keys)} layers, every XOR empty")
