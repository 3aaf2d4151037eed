#!/usr/bin/env python3
import argparse
import json
import math
import re

# GRIDS OF THE KIT
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
BLOCK_GRID = 0.192          # common step of the M4 to M7 tracks, for hardened blocks in the top
MARGIN = 0.54               # die to core, two rows

# PARTITIONS
UTILIZATION = 0.54
UTILIZATION_FLOOR = 0.53    # a partition may be widened this far to keep its rows tapped
PLACE_DENSITY = 0.62        # global placement's target, which the rows must hold the cells at
SRAM_CHANNEL = 5.0          # at each grid bank and 64x64 pin edge
TABLE_CHANNEL = 15.0        # at each 64x256 pin edge, whose pins sit on consecutive M4 tracks
TAP_DISTANCE = 25.0         # shorter row pieces are dropped at the floorplan
HALO_X = 1.08               # rows stop this far from a macro side
HALO_Y = 0.54
STACK_GAP = 1.152           # between stacked macros, for the routes into their lowest pins (24 M4 tracks)
BANK = "fakeram7_256x32"    # the slice's grid bank, set by --slice-bank
MACROS = {"grd_slice": [BANK], "grd_kernel": ["fakeregfile_64x64", "fakeram7_64x256"]}

# TOP
ASPECT = 3.0
SPINE_HEIGHT = 12.0
PARTITION_GAP = 2.0
EDGE_STRIP = 2.0            # top rows for the port buffers on the west, north and east edges
M7_BAND_WIDTH = 8.0
M7_BAND_PITCH = 24.0


def snap_up(value, step):
    return round(math.ceil(round(value / step, 6)) * step, 3)


def snap_down(value, step):
    return round(math.floor(round(value / step, 6)) * step, 3)


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        text = open(lef).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def netlist_masters(netlist, sizes):
    counts = {}
    for line in open(netlist):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", line)
        if match and match.group(1) in sizes:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def site_x(left, x):
    # Macro edges on the site grid, so that cut rows end on whole sites; a
    # macro against the east edge keeps a gap of less than one site.
    return round(left + snap_down(x - left, SITE_WIDTH), 3)


def rect(x, y, width, height):
    return [round(x, 3), round(y, 3), round(x + width, 3), round(y + height, 3)]


def core_box(core_width, core_height):
    return rect(MARGIN, MARGIN, core_width, core_height)


def slice_macros(core, sizes):
    width, height = sizes[BANK]
    left, bottom, right, top = core
    # Buffer A above buffer B; in each row two facing pairs, one flush with each side edge.
    slots = []
    for row in range(2):
        y = top - (row + 1) * height - row * STACK_GAP
        east = site_x(left, right - width)
        pair_left = [(left, "MY"), (left + width + SRAM_CHANNEL, "R0")]
        pair_right = [(east - width - SRAM_CHANNEL, "MY"), (east, "R0")]
        for x, orient in pair_left + pair_right:
            slots.append({"x": site_x(left, x), "y": round(y, 3), "orient": orient})
    channels = []
    for row in range(2):
        y = top - (row + 1) * height - row * STACK_GAP
        channels.append(rect(left + width, y, SRAM_CHANNEL, height))
        channels.append(rect(right - width - SRAM_CHANNEL, y, SRAM_CHANNEL, height))
    return {BANK: slots}, channels, []


def kernel_macros(core, sizes):
    left, bottom, right, top = core
    queue_width, queue_height = sizes["fakeregfile_64x64"]
    table_width, table_height = sizes["fakeram7_64x256"]
    # Queue in the north-west corner, pins facing east into the split logic.
    queue_y = snap_down(top - queue_height, M4_PITCH)
    queue = [{"x": left, "y": queue_y, "orient": "MY"}]
    # Tables stacked on the east edge, pins facing west to the evaluators.
    tables = []
    for k in range(2):
        y = snap_down(top - (k + 1) * table_height - k * STACK_GAP, M4_PITCH)
        tables.append({"x": site_x(left, right - table_width), "y": round(y, 3), "orient": "R0"})
    channels = [rect(left + queue_width, queue_y, SRAM_CHANNEL, queue_height),
                rect(right - table_width - TABLE_CHANNEL, top - 2 * table_height - STACK_GAP,
                     TABLE_CHANNEL, 2 * table_height + STACK_GAP)]
    return {"fakeregfile_64x64": queue, "fakeram7_64x256": tables}, channels, channels


def level_areas(level, netlist, sizes):
    counts = netlist_masters(netlist, sizes)
    cells = sum(n * sizes[m][0] * sizes[m][1] for m, n in counts.items() if m not in MACROS[level])
    macros = sum(counts.get(m, 0) * sizes[m][0] * sizes[m][1] for m in MACROS[level])
    return cells, macros


# PARTITION WIDTH
# A partition is its area at 54% over the core height wide, widened where a row
# beside its macros would come out shorter than the tap distance. The rows between
# the slice's bank pairs hold the fill registers under the lane pins, and the rows
# between the kernel's queue and tables hold the coordinate split.
def middle_rows(level, width, sizes):
    if level == "grd_slice":
        return width - 4 * sizes[BANK][0] - 2 * SRAM_CHANNEL - 2 * HALO_X
    return width - sizes["fakeram7_64x256"][0] - sizes["fakeregfile_64x64"][0] - 2 * HALO_X


def macro_stack(level, sizes):
    if level == "grd_slice":
        return 2 * sizes[BANK][1] + STACK_GAP + HALO_Y
    return max(2 * sizes["fakeram7_64x256"][1] + STACK_GAP, sizes["fakeregfile_64x64"][1]) + HALO_Y


def partition_width(level, cells, macros, height, sizes):
    width = snap_up((cells + macros) / UTILIZATION / height, SITE_WIDTH)
    # Two sites more, because the macros and the row ends are snapped to the site grid.
    shortfall = TAP_DISTANCE + 2 * SITE_WIDTH - middle_rows(level, width, sizes)
    if shortfall > 0:
        width = snap_up(width + shortfall, SITE_WIDTH)
    if (cells + macros) / (width * height) < UTILIZATION_FLOOR or macro_stack(level, sizes) >= height:
        return None
    # Rows under the macro stack and in the middle must hold the cells at the placement density.
    rows = width * (height - macro_stack(level, sizes)) + middle_rows(level, width, sizes) * macro_stack(level, sizes)
    if cells > PLACE_DENSITY * rows:
        return None
    return width


# PARTITION HEIGHT
# With core height h shared by every partition, ASPECT x top height = top width gives
#   ASPECT (h + 2 MARGIN + SPINE + 2 MARGIN) = (kernel + 4 slices) / h + 5 x 2 MARGIN + 4 GAP + 2 MARGIN,
# a quadratic in h. The row count is then the one nearest the root whose core top lies
# on an M4 track and at which both partitions fit.
def partition_height(areas, sizes):
    total = sum((cells + macros) / UTILIZATION * (4 if level == "grd_slice" else 1)
                for level, (cells, macros) in areas.items())
    fixed_width = 12 * MARGIN + 4 * PARTITION_GAP
    fixed_height = 4 * MARGIN + SPINE_HEIGHT
    b = ASPECT * fixed_height - fixed_width
    ideal = (-b + math.sqrt(b * b + 4 * ASPECT * total)) / (2 * ASPECT)
    candidates = []
    for rows in range(int(ideal / ROW_HEIGHT / 2), int(2 * ideal / ROW_HEIGHT)):
        height = round(rows * ROW_HEIGHT, 3)
        if abs((MARGIN + height) / M4_PITCH - round((MARGIN + height) / M4_PITCH)) > 1e-6:
            continue
        if all(partition_width(level, *area, height, sizes) for level, area in areas.items()):
            candidates.append(height)
    if not candidates:
        raise SystemExit("no partition height fits both partitions")
    return round(ideal, 2), min(candidates, key=lambda height: abs(height - ideal))


# AREA RECOVERY
# A stepping in a smaller outline sets the core's rows and the top's die area. The partitions
# then share the width that the die area leaves, each as narrow as lets its free rows hold its
# routed cells at one density for both: synthesized area times the growth from synthesis to
# routing in D0 (release-1.2). Free rows lie beside and under the macro stacks, outside the
# pin channels and the kernel's queue corner.
ROUTED_GROWTH = {"grd_slice": 1.19, "grd_kernel": 1.29}
# The strip under the kernel's tables, 5.7 um high, carries the south pins beneath them into the
# logic region: it holds cells at most as densely as D0's 12.2 um strip did after placement.
TABLE_STRIP_DENSITY = 32


def free_rows(level, width, height, sizes):
    stack = macro_stack(level, sizes)
    if level == "grd_slice":
        return width * (height - stack) + middle_rows(level, width, sizes) * stack
    queue_width, queue_height = sizes["fakeregfile_64x64"]
    logic = width - sizes["fakeram7_64x256"][0] - TABLE_CHANNEL - HALO_X
    return width * (height - stack) + logic * stack - (queue_width + SRAM_CHANNEL + HALO_X) * (queue_height + HALO_Y)


def width_at_density(level, cells, height, density, sizes):
    # Free rows grow linearly with the width.
    lost = free_rows(level, 0.0, height, sizes)
    per_um = free_rows(level, 1.0, height, sizes) - lost
    return snap_up((ROUTED_GROWTH[level] * cells / density - lost) / per_um, SITE_WIDTH)


def top_outline(kernel_width, slice_width, height):
    x = snap_up(MARGIN + EDGE_STRIP, BLOCK_GRID)
    x = snap_up(x + kernel_width + PARTITION_GAP, BLOCK_GRID)
    for _ in range(4):
        x = snap_up(x + slice_width + PARTITION_GAP, BLOCK_GRID)
    y = snap_up(MARGIN + SPINE_HEIGHT, BLOCK_GRID)
    core_right = round(MARGIN + snap_up(x - PARTITION_GAP + EDGE_STRIP - MARGIN, SITE_WIDTH), 3)
    core_top = round(MARGIN + snap_up(y + height + EDGE_STRIP - MARGIN, ROW_HEIGHT), 3)
    return round(core_right + MARGIN, 3), round(core_top + MARGIN, 3)


def recovered_widths(areas, rows, die_area, sizes, kept=None):
    kept = kept or {}
    height = round(rows * ROW_HEIGHT, 3)
    if abs((MARGIN + height) / M4_PITCH - round((MARGIN + height) / M4_PITCH)) > 1e-6:
        raise SystemExit(f"a core of {rows} rows does not end on an M4 track")
    if any(macro_stack(level, sizes) >= height for level in areas):
        raise SystemExit(f"a core of {rows} rows is lower than a macro stack")

    # A kept partition keeps its core width, and the others share what the die area leaves.
    def widths(density):
        return {level: kept.get(level) or width_at_density(level, areas[level][0], height, density, sizes)
                for level in areas}

    def die(density):
        cores = widths(density)
        width, top_height = top_outline(cores["grd_kernel"] + 2 * MARGIN, cores["grd_slice"] + 2 * MARGIN,
                                        height + 2 * MARGIN)
        return width * top_height

    low, high = 0.3, 0.95
    if die(high) > die_area:
        raise SystemExit(f"no density up to {high} fits a die of {die_area} um2 at {rows} rows")
    for _ in range(50):
        middle = (low + high) / 2
        low, high = (low, middle) if die(middle) <= die_area else (middle, high)
    return height, high, widths(high)


def partition_plan(level, netlists, sizes, rows=None, die_area=None, kept=None):
    kept = kept or {}
    areas = {name: level_areas(name, netlist, sizes) for name, netlist in netlists.items()}
    cell_area, macro_area = areas[level]
    if level in kept:
        return kept_plan(level, kept[level], netlists[level], cell_area, macro_area, sizes, die_area)
    if rows:
        kept_widths = {}
        for name, path in kept.items():
            core = json.load(open(path))["core"]
            kept_widths[name] = round(core[2] - core[0], 3)
        core_height, density, widths = recovered_widths(areas, rows, die_area, sizes, kept_widths)
        ideal, core_width = None, widths[level]
    else:
        ideal, core_height = partition_height(areas, sizes)
        core_width = partition_width(level, cell_area, macro_area, core_height, sizes)
    core = core_box(core_width, core_height)
    die = [0.0, 0.0, round(core_width + 2 * MARGIN, 3), round(core_height + 2 * MARGIN, 3)]
    if level == "grd_slice":
        macros, channels, partial = slice_macros(core, sizes)
    else:
        macros, channels, partial = kernel_macros(core, sizes)
    counts = netlist_masters(netlists[level], sizes)
    for name in MACROS[level]:
        if counts.get(name, 0) != len(macros[name]):
            raise SystemExit(f"{level}: {counts.get(name, 0)} instances of {name}, floorplan has {len(macros[name])} slots")
    pins = partition_pins(level, die, core, sizes)
    plan = {
        "level": level, "die": die, "core": core,
        "ideal_height": ideal, "rows": round(core_height / ROW_HEIGHT),
        "cell_area": round(cell_area, 2), "macro_area": round(macro_area, 2),
        "utilization": round((cell_area + macro_area) / (core_width * core_height), 4),
        "macros": macros, "sizes": {m: sizes[m] for m in MACROS[level]},
        "channels": channels, "soft_blockages": partial,
        "pins": pins, "top_layer": "M6",
    }
    if rows:
        # Short row pieces keep a tap at each end; only pieces narrower than a pin channel,
        # which lie in the channels, are dropped, and blockages keep the channels clear.
        plan.update({"die_area_goal": die_area, "row_density": round(density, 4),
                     "free_rows": round(free_rows(level, core_width, core_height, sizes), 1),
                     "row_min_width": SRAM_CHANNEL, "blockages": [] if partial else channels})
        if level == "grd_kernel":
            table = min(macros["fakeram7_64x256"], key=lambda slot: slot["y"])
            strip = [table["x"], core[1], core[2], round(table["y"] - HALO_Y, 3)]
            plan["partial_blockages"] = [{"box": strip, "max_density": TABLE_STRIP_DENSITY}]
    return plan


# KEPT FLOORPLAN
# A partition may keep an earlier stepping's floorplan as it stands, with the cell area
# and utilization of its own netlist.
def kept_plan(level, path, netlist, cell_area, macro_area, sizes, die_area=None):
    plan = json.load(open(path))
    if plan["level"] != level:
        raise SystemExit(f"{path} is the floorplan of {plan['level']}, not {level}")
    counts = netlist_masters(netlist, sizes)
    for name, slots in plan["macros"].items():
        if counts.get(name, 0) != len(slots):
            raise SystemExit(f"{level}: {counts.get(name, 0)} instances of {name}, kept floorplan has {len(slots)} slots")
    core = plan["core"]
    plan.update({"cell_area": round(cell_area, 2), "macro_area": round(macro_area, 2),
                 "utilization": round((cell_area + macro_area) / ((core[2] - core[0]) * (core[3] - core[1])), 4),
                 "kept_from": path})
    if die_area:
        plan["die_area_goal"] = die_area
    return plan


def partition_pins(level, die, core, sizes):
    width = die[2]
    middle = round(width / 2, 3)
    if level == "grd_slice":
        # Lane pins over the rows between the bank pairs, where the fill registers sit.
        bank = sizes[BANK][0]
        lane = [round(core[0] + 2 * bank + SRAM_CHANNEL + HALO_X, 3), round(core[2] - 2 * bank - SRAM_CHANNEL - HALO_X, 3)]
        # The 256x34 bank's slice has the parity ports of the fill command.
        parity = ["fill_init", "fill_inject*"] if BANK == "fakeram7_256x34" else []
        return [
            {"ports": ["fill_data*"], "edge": "top", "span": lane, "layers": ["M5"]},
            {"ports": ["cmd_*", "psum_*", "fill_we", "fill_buf", "fill_bank*", "fill_addr*"] + parity +
                      ["clk", "rst_n", "test_mode", "scan_*"],
             "edge": "bottom", "span": [2.0, width - 2.0], "layers": ["M5"]},
        ]
    return [
        {"ports": ["smp_*", "iss_*"], "edge": "left", "span": [10.0, 100.0], "layers": ["M4", "M6"]},
        {"ports": ["csr_*", "tile_*", "clk", "rst_n", "test_mode", "scan_*"],
         "edge": "bottom", "span": [2.0, middle], "layers": ["M5"]},
        {"ports": ["cmd_*", "zw_*", "tag_*"], "edge": "bottom", "span": [middle, width - 2.0], "layers": ["M5"]},
    ]


def top_plan(netlist, sizes, partitions):
    kernel = partitions["grd_kernel"]
    slice_plan = partitions["grd_slice"]
    kernel_width, height = kernel["die"][2], kernel["die"][3]
    slice_width = slice_plan["die"][2]
    if abs(slice_plan["die"][3] - height) > 1e-6:
        raise SystemExit("partitions differ in height and cannot abut in a row")
    y = snap_up(MARGIN + SPINE_HEIGHT, BLOCK_GRID)
    x = snap_up(MARGIN + EDGE_STRIP, BLOCK_GRID)
    blocks = {"grd_kernel": [{"x": x, "y": y, "orient": "R0"}], "grd_slice": []}
    x = snap_up(x + kernel_width + PARTITION_GAP, BLOCK_GRID)
    for k in range(4):
        blocks["grd_slice"].append({"x": x, "y": y, "orient": "R0"})
        x = snap_up(x + slice_width + PARTITION_GAP, BLOCK_GRID)
    core_right = round(MARGIN + snap_up(x - PARTITION_GAP + EDGE_STRIP - MARGIN, SITE_WIDTH), 3)
    core_top = round(MARGIN + snap_up(y + height + EDGE_STRIP - MARGIN, ROW_HEIGHT), 3)
    core = [MARGIN, MARGIN, core_right, core_top]
    die = [0.0, 0.0, round(core_right + MARGIN, 3), round(core_top + MARGIN, 3)]
    counts = netlist_masters(netlist, sizes)
    cell_area = sum(n * sizes[m][0] * sizes[m][1] for m, n in counts.items() if m not in blocks)
    spine = [MARGIN, MARGIN, core_right, y]
    gaps = []
    edges = [blocks["grd_kernel"][0]["x"] + kernel_width]
    starts = [b["x"] for b in blocks["grd_slice"]]
    widths = [slice_width] * 4
    for k in range(4):
        gaps.append([round(edges[-1], 3), y, round(starts[k], 3), core_top])
        edges.append(starts[k] + widths[k])
    bands = []
    start = M7_BAND_PITCH - M7_BAND_WIDTH
    while start < die[2]:
        bands.append([round(start, 3), die[1], round(min(start + M7_BAND_WIDTH, die[2]), 3), die[3]])
        start += M7_BAND_PITCH
    # Each lane's ports stand straight above its slice's lane pins.
    lane = next(group["span"] for group in slice_plan["pins"] if group["ports"] == ["fill_data*"])
    lanes = []
    for k, block in enumerate(blocks["grd_slice"]):
        lanes.append({"ports": [f"fill_tdata[{32 * k + 31}:{32 * k}]"], "edge": "top",
                      "span": [round(block["x"] + lane[0], 3), round(block["x"] + lane[1], 3)], "layers": ["M5"]})
    middle = round((blocks["grd_slice"][1]["x"] + slice_width + blocks["grd_slice"][2]["x"]) / 2, 3)
    pins = [
        {"ports": ["smp_*", "iss_*"], "edge": "left", "span": [y + 10.0, y + 100.0], "layers": ["M4", "M6"]},
        {"ports": ["reg_*"], "edge": "left", "span": [MARGIN, y], "layers": ["M4", "M6"]},
        {"ports": ["fill_tvalid", "fill_tlast", "fill_tready"], "edge": "top",
         "span": [middle - 0.9, middle + 0.9], "layers": ["M5"]},
        {"ports": ["res_*"], "edge": "right", "span": [MARGIN, y], "layers": ["M4", "M6"]},
        {"ports": ["clk", "rst_n", "scan_*", "test_mode"], "edge": "bottom",
         "span": [2.0, die[2] - 2.0], "layers": ["M5"]},
    ] + lanes
    goal = kernel.get("die_area_goal")
    if goal and die[2] * die[3] > goal:
        raise SystemExit(f"die {die[2]} x {die[3]} um is over the goal of {goal} um2")
    extra = {"die_area_goal": goal} if goal else {}
    return extra | {
        "level": "grd_top", "die": die, "core": core, "aspect": round(die[2] / die[3], 3),
        "cell_area": round(cell_area, 2), "macro_area": 0.0,
        "utilization": round(cell_area / ((spine[2] - spine[0]) * (spine[3] - spine[1])), 4),
        "macros": blocks, "sizes": {"grd_kernel": [kernel_width, height], "grd_slice": [slice_width, height]},
        "spine": spine, "gaps": gaps, "m7_bands": bands,
        "channels": [], "soft_blockages": [],
        "pins": pins, "top_layer": "M7",
    }


def tcl_list(values):
    return "{" + " ".join(f"{v:g}" if isinstance(v, float) else str(v) for v in values) + "}"


def write_tcl(plan, path):
    lines = []
    lines.append("# OUTLINE")
    lines.append(f"initialize_floorplan -die_area {tcl_list(plan['die'])} -core_area {tcl_list(plan['core'])} -site asap7sc7p5t")
    lines.append("make_kit_tracks")
    lines.append("")
    lines.append("# MACROS")
    for master, slots in plan["macros"].items():
        spec = " ".join("{" + f"{s['x']:g} {s['y']:g} {s['orient']}" + "}" for s in slots)
        lines.append(f"place_macros_of {master} {{{spec}}}")
    lines.append("")
    if "row_min_width" in plan:
        lines.append("# ROWS")
        lines.append(f"set row_min_width {plan['row_min_width']:g}")
        lines.append("")
    if plan.get("blockages"):
        lines.append("# PIN CHANNELS")
        for box in plan["blockages"]:
            lines.append(f"create_blockage -region {tcl_list(box)}")
        lines.append("")
    if plan.get("partial_blockages"):
        lines.append("# UNDER THE TABLES")
        for item in plan["partial_blockages"]:
            lines.append(f"create_blockage -region {tcl_list(item['box'])} -max_density {item['max_density']}")
        lines.append("")
    if plan["soft_blockages"]:
        lines.append("# PIN CHANNELS")
        lines.append("# Soft blockages keep global placement out of the channels and still let")
        lines.append("# legalization and repair put buffers next to the pins.")
        for box in plan["soft_blockages"]:
            lines.append(f"create_blockage -region {tcl_list(box)} -soft")
        lines.append("")
    if plan.get("m7_bands"):
        lines.append("# CHIP RESERVATION ON M7")
        for box in plan["m7_bands"]:
            lines.append(f"reserve_band M7 {tcl_list(box)}")
        lines.append("")
    lines.append("# PINS")
    for group in plan["pins"]:
        lo, hi = group["span"]
        names = " ".join(group["ports"])
        lines.append(f"set_io_pin_constraint -pin_names [pin_names {{{names}}}] -region {group['edge']}:{lo:.3f}-{hi:.3f}")
    horizontal = sorted({l for g in plan["pins"] for l in g["layers"] if l in ("M4", "M6")}) or ["M4"]
    vertical = sorted({l for g in plan["pins"] for l in g["layers"] if l in ("M5", "M7")}) or ["M5"]
    lines.append(f"place_pins -hor_layers {{{' '.join(horizontal)}}} -ver_layers {{{' '.join(vertical)}}} -min_distance 2 -min_distance_in_tracks")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    global BANK
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", nargs="*", default=[])
    parser.add_argument("--row", nargs="*", default=[], help="LEVEL=NETLIST of each partition in the row")
    parser.add_argument("--rows", type=int, help="core rows of a stepping in a smaller outline")
    parser.add_argument("--die-area", type=float, help="the top's die area goal of that stepping, um2")
    parser.add_argument("--keep", nargs="*", default=[], help="LEVEL=FLOORPLAN_JSON of a partition that keeps its floorplan")
    parser.add_argument("--slice-bank", default=BANK, help="the slice's grid bank")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    BANK = args.slice_bank
    MACROS["grd_slice"] = [BANK]
    sizes = read_sizes(args.lef)
    if args.level == "grd_top":
        partitions = {}
        for path in args.partition:
            plan = json.load(open(path))
            partitions[plan["level"]] = plan
        plan = top_plan(args.netlist, sizes, partitions)
    else:
        netlists = dict(item.split("=", 1) for item in args.row)
        netlists[args.level] = args.netlist
        if sorted(netlists) != sorted(MACROS):
            raise SystemExit(f"the partition height needs the netlists of {sorted(MACROS)}, got {sorted(netlists)}")
        if bool(args.rows) != bool(args.die_area):
            raise SystemExit("--rows and --die-area go together")
        kept = dict(item.split("=", 1) for item in args.keep)
        plan = partition_plan(args.level, netlists, sizes, args.rows, args.die_area, kept)
    write_tcl(plan, args.tcl)
    json.dump(plan, open(args.json, "w"), indent=1)
    print(f"{args.level}: die {plan['die'][2]:.3f} x {plan['die'][3]:.3f} um, "
          f"cells {plan['cell_area']:.0f} um2, macros {plan['macro_area']:.0f} um2, "
          f"utilization {100 * plan['utilization']:.1f}%, aspect {plan['die'][2] / plan['die'][3]:.2f}")


if __name__ == "__main__":
    main()
