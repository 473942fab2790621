import argparse
import json
import os
import re
import sys
import time

import klayout.db as db

# SETTINGS
parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--config", required=True)
args = parser.parse_args()

settings = {}
with open(args.config) as config:
    for line in config:
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)

threads = int(settings["FILL_THREADS"])
metal_space = float(settings["FILL_METAL_SPACE"])
seal_margin = float(settings["FILL_SEAL_MARGIN"])
reserved_side = float(settings["RESERVED_SQUARE"])

rules_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
with open(rules_file) as rules_json:
    rules = json.load(rules_json)["drc_rules"]

start = time.time()


def log(message):
    print(f"[{time.time() - start:6.1f} s] {message}", flush=True)


# LAYOUT
layout = db.Layout()
layout.read(args.input)
dbu = layout.dbu
top = layout.top_cell()
log(f"read {args.input}, top cell {top.name}")


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# Only shapes of our own top cell are removed, so the script can run again on its own output.
filler_layers = [(1, 22), (5, 22), (8, 22), (10, 22), (30, 22), (50, 22), (67, 22), (126, 22), (134, 22)]
for number, datatype in filler_layers:
    top.shapes(layer(number, datatype)).clear()

# RESERVED SQUARE
# The database's placement blockage of the reserved size marks the square.
reserved = None
with open(args.def_file) as def_file:
    in_blockages = False
    for line in def_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
        elif line.startswith("BLOCKAGES"):
            in_blockages = True
        elif line.startswith("END BLOCKAGES"):
            break
        elif in_blockages and "PLACEMENT" in line:
            x1, y1, x2, y2 = (int(value) for value in re.findall(r"-?\d+", line.split("RECT")[1]))
            side = reserved_side * def_units
            if x2 - x1 == side and y2 - y1 == side:
                scale = 1 / (def_units * dbu)
                reserved = db.Box(int(x1 * scale), int(y1 * scale), int(x2 * scale), int(y2 * scale))
if reserved is None:
    sys.exit(f"fill: no {reserved_side} um placement blockage in {args.def_file}")
log(f"reserved square {reserved.to_dtype(dbu)}")

# CELL CLASSES
# Via cells carry no device layers. The seal ring is found by its EdgeSeal layer. Standard cells
# are one row high and less than 50 um wide, so any larger instance is a pad, a pad filler, a bond
# pad or a macro.
device_layers = [layer(*pair) for pair in [(1, 0), (5, 0), (6, 0), (14, 0), (31, 0)]]
edge_seal = layer(39, 0)
cell_kind = {}
for cell in layout.each_cell():
    if not cell.bbox_per_layer(edge_seal).empty():
        cell_kind[cell.cell_index()] = "seal"
    elif all(cell.bbox_per_layer(index).empty() for index in device_layers):
        cell_kind[cell.cell_index()] = "wiring"
    else:
        cell_kind[cell.cell_index()] = "device"

cell_boxes = db.Region()
block_boxes = db.Region()
bond_pads = db.Region()
dfpad = layer(41, 0)
for instance in top.each_inst():
    kind = cell_kind[instance.cell_index]
    box = instance.bbox()
    if kind == "seal":
        continue
    if not instance.cell.bbox_per_layer(dfpad).empty():
        bond_pads.insert(box)
        block_boxes.insert(box)
    elif kind == "device":
        cell_boxes.insert(box)
        if min(box.width(), box.height()) > um(5) or max(box.width(), box.height()) > um(50):
            block_boxes.insert(box)
cell_boxes.merge()
block_boxes.merge()
log(f"{cell_boxes.count()} cell areas, {block_boxes.count()} pad and macro areas, {bond_pads.count()} bond pads")

# FRAME
seal = db.Region(top.begin_shapes_rec(edge_seal)).merged()
if seal.is_empty():
    sys.exit("fill: no EdgeSeal ring in the layout")
frame = seal.holes().sized(-um(seal_margin))
die_area = top.dbbox().area()


# FILLABLE AREA
# Each layer's fillable area is the frame less its keep-outs and its obstacles, each obstacle
# grown by its spacing. Obstacles are read only near the candidate area, so that the device
# layers of the standard cells are skipped, and tiles run in parallel.
def fillable(keepout, obstacles):
    candidate = frame - keepout
    reach = candidate.sized(um(max(space for _, _, space in obstacles) + 1.0))
    # The processor holds its inputs by reference, so they must outlive execute().
    inputs = [candidate]
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(200, 200)
    processor.tile_border(6, 6)
    processor.input("candidate", candidate)
    terms = []
    for position, (number, datatype, space) in enumerate(obstacles):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.region = reach
        inputs.append(shapes)
        name = f"obstacle{position}"
        processor.input(name, shapes)
        terms.append(f"{name}.sized({um(space)})")
    result = db.Region()
    processor.output("result", result)
    processor.queue(f"_output(result, (candidate & _tile) - ({' + '.join(terms)}), true)")
    processor.execute("fill area")
    result.merge()
    return result


# The first pass keeps one grid for the whole die. Later passes align the grid to each leftover
# piece and refill what is left a few times, which suits the narrow gaps between wires. Leftovers
# are cut back by the margin around every placed shape, so a later pass can never come closer.
def place(region, cell_name, shapes, footprint, pitch_x, pitch_y, margin, per_piece=False):
    pattern = layout.create_cell(cell_name)
    for number, datatype, box in shapes:
        pattern.shapes(layer(number, datatype)).insert(box)
    origin = None if per_piece else db.Point(0, 0)
    pending = region
    leftover = db.Region()
    placed_all = db.Region()
    for attempt in range(4 if per_piece else 1):
        scratch = layout.create_cell(cell_name + "_PLACED")
        parts = db.Region()
        untouched = db.Region()
        scratch.fill_region(pending, pattern.cell_index(), footprint, db.Vector(pitch_x, 0), db.Vector(0, pitch_y),
                            origin, parts, db.Vector(margin, margin), untouched)
        placed_now = db.Region()
        for number, datatype, _ in shapes:
            placed = db.Region()
            placed.insert(scratch.begin_shapes_rec(layer(number, datatype)))
            placed.merged_semantics = False
            # Two pieces can meet at a corner, where their own grids may come closer than the margin.
            if per_piece:
                placed = placed.not_interacting(placed.space_check(margin).second_edges())
            top.shapes(layer(number, datatype)).insert(placed)
            placed_now += placed
        layout.delete_cell(scratch.cell_index())
        placed_all += placed_now
        pending = parts - placed_now.sized(margin)
        leftover += untouched
        if pending.is_empty():
            break
    layout.delete_cell(pattern.cell_index())
    return (leftover + pending) - placed_all.sized(margin)


def report(name, number, datatype):
    shapes = db.Region(top.shapes(layer(number, datatype)))
    area = shapes.area() * dbu * dbu
    log(f"{name} fill: {shapes.count()} shapes, {area:.0f} um2, {100 * area / die_area:.2f}% of the die")


# ACTIV AND GATPOLY
# One tile carries both fillers, GatPoly across Activ, as in the kit's own pattern fill: Activ
# 4.6 x 5.0 um under GatPoly 5.0 x 3.0 um, so GatPoly ends 0.2 um past Activ (GFil.j), then
# tiles of 2.4 um in what is left. Tiles stand 1.2 um apart, which also holds the GatPoly spacing
# to the next tile's Activ (AFil.c). The reserved square takes this fill, since it is closed to
# cells and lower metal only.
feol_space = rules["GFil_d"]
feol_obstacles = [
    (1, 0, feol_space), (5, 0, feol_space), (6, 0, feol_space), (14, 0, feol_space),
    (7, 21, feol_space), (28, 0, feol_space), (31, 0, rules["GFil_e"]), (32, 0, rules["GFil_e"]),
    (26, 0, rules["GFil_f"]), (46, 21, rules["AFil_i"]), (44, 0, feol_space),
    (1, 23, 0), (5, 23, 0),
]
# Bond pads keep the kit's recommended distance to Activ (Pad.d1R).
feol_keepout = cell_boxes + bond_pads.sized(um(11.2))
feol_region = fillable(feol_keepout, feol_obstacles)
log(f"Activ and GatPoly fill area {feol_region.area() * dbu * dbu:.0f} um2")
remaining = place(feol_region, "FILL_ACTIV_GATPOLY_LARGE",
                  [(1, 22, db.Box(um(0.2), 0, um(4.8), um(5.0))), (5, 22, db.Box(0, um(1.0), um(5.0), um(4.0)))],
                  db.Box(0, 0, um(5.0), um(5.0)), um(6.0), um(6.0), um(1.2))
place(remaining, "FILL_ACTIV_GATPOLY_SMALL",
      [(1, 22, db.Box(um(0.2), 0, um(2.2), um(2.4))), (5, 22, db.Box(0, um(0.5), um(2.4), um(1.9)))],
      db.Box(0, 0, um(2.4), um(2.4)), um(3.6), um(3.6), 0)
report("Activ", 1, 22)
report("GatPoly", 5, 22)

# METAL1 TO METAL5
# Squares of 4.8 um first, then 1 x 4 um bars along the routing direction in the gaps between
# wires, then 1 um squares. Fill stands 0.6 um apart (MFil.b) and keeps FILL_METAL_SPACE from
# drawn metal, a little more than the kit's 0.42 um (MFil.c). Lower metal stays out of the
# reserved square.
metals = [("METAL1", 8, "horizontal"), ("METAL2", 10, "vertical"), ("METAL3", 30, "horizontal"),
          ("METAL4", 50, "vertical"), ("METAL5", 67, "horizontal")]
metal_keepout = block_boxes + db.Region(reserved)
fill_space = rules["MFil_b"]
for name, number, direction in metals:
    obstacles = [(number, 0, metal_space), (number, 2, metal_space), (number, 22, metal_space),
                 (26, 0, rules["MFil_d"]), (number, 23, 0), (number, 24, 0), (160, 0, 0)]
    region = fillable(metal_keepout, obstacles)
    log(f"{name} fill area {region.area() * dbu * dbu:.0f} um2")
    square = db.Box(0, 0, um(4.8), um(4.8))
    remaining = place(region, f"FILL_{name}_LARGE", [(number, 22, square)],
                      square, square.width() + um(fill_space), square.height() + um(fill_space), um(fill_space))
    bar = db.Box(0, 0, um(1.0), um(4.0)) if direction == "vertical" else db.Box(0, 0, um(4.0), um(1.0))
    remaining = place(remaining, f"FILL_{name}_BAR", [(number, 22, bar)],
                      bar, bar.width() + um(fill_space), bar.height() + um(fill_space), um(fill_space), per_piece=True)
    square = db.Box(0, 0, um(1.0), um(1.0))
    place(remaining, f"FILL_{name}_SMALL", [(number, 22, square)],
          square, square.width() + um(fill_space), square.height() + um(fill_space), um(fill_space), per_piece=True)
    report(name, number, 22)

# TOPMETAL1 AND TOPMETAL2
# The kit's TopMetal pattern of 5 x 10 um rectangles. They stand 0.05 um further apart than the
# minimum TMxFil.b, as the kit's own filler does, to avoid markers from rounding. TopMetal fill
# also stays out of the reserved square, which only the power straps cross.
for name, number, prefix in [("TOPMETAL1", 126, "TM1Fil"), ("TOPMETAL2", 134, "TM2Fil")]:
    space = rules[f"{prefix}_c"]
    obstacles = [(number, 0, space), (number, 2, space), (number, 22, space), (26, 0, rules[f"{prefix}_d"]),
                 (number, 23, 0), (number, 24, 0), (160, 0, 0)]
    region = fillable(metal_keepout, obstacles)
    log(f"{name} fill area {region.area() * dbu * dbu:.0f} um2")
    width = um(rules[f"{prefix}_size_x"])
    height = um(rules[f"{prefix}_size_y"])
    gap = um(rules[f"{prefix}_b"] + 0.05)
    place(region, f"FILL_{name}", [(number, 22, db.Box(0, 0, width, height))],
          db.Box(0, 0, width, height), width + gap, height + gap, 0)
    report(name, number, 22)

# OUTPUT
temporary = args.output + ".partial"
options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(temporary, options)
os.replace(temporary, args.output)
log(f"wrote {args.output}")
