#!/usr/bin/env python3
import csv
import math
import sys
from collections import defaultdict
from pathlib import Path
from statistics import median

DROP_LIMIT_MV = 24.0
DERATING = 0.6
BUCKET_UM = 20.0
TOLERANCE_UM = 0.002
WORST_COUNT = 5
ACTIVITY_SHARE = 0.95
PADS_PER_RAIL = 6
MAP_CELL_UM = 20.0
MAP_PIXELS = 900

# SG13G2 Process Specification, section Maximum Current Densities, rated for 11 years at 105 C.
# Lines up to the narrow width carry a fixed current (mA), wider lines a current per um of width.
SPEC_NARROW_LINES = {"Metal1": (0.36, 0.36), "Metal2": (0.3, 0.6), "Metal3": (0.3, 0.6), "Metal4": (0.3, 0.6),
                     "Metal5": (0.3, 0.6)}
SPEC_WIDE_LINES = {"Metal1": 1.0, "Metal2": 2.0, "Metal3": 2.0, "Metal4": 2.0, "Metal5": 2.0, "TopMetal1": 15.0,
                   "TopMetal2": 16.0}
SPEC_CUTS = {"Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}

# CURRENT CLASSES
# Each class must hold at least one judged segment, except the optional ones.
CLASSES = [
    ("pad", "pad stubs, pad to core ring"),
    ("ring_reserved", "core ring beside the reserved square"),
    ("ring", "core ring elsewhere"),
    ("top2", "TopMetal2 straps"),
    ("top1", "TopMetal1 straps"),
    ("via_top", "TopVia2 arrays, TopMetal2 to TopMetal1"),
    ("via_metal5", "TopVia1 arrays down to the Metal5 straps"),
    ("via_stack", "via stacks down to the follow-pins"),
    ("followpin", "Metal1 follow-pins"),
    ("metal5", "Metal5 straps over the macros"),
    ("via_pin", "Via4 arrays, Metal5 to the macro pins"),
    ("pin", "macro supply pins"),
]
OPTIONAL_CLASSES = {"ring", "via_top"}


def read_rows(folder, name):
    with open(folder / name, newline="") as handle:
        return list(csv.DictReader(handle))


def box_of(row):
    return tuple(float(row[key]) for key in ("x_min", "y_min", "x_max", "y_max"))


def inside(box, x, y, margin=TOLERANCE_UM):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def buckets(box):
    for i in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
        for j in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
            yield i, j


def bucket_of(x, y):
    return int(x // BUCKET_UM), int(y // BUCKET_UM)


def line_limit(layer, width):
    narrow = SPEC_NARROW_LINES.get(layer)
    if narrow and width <= narrow[0]:
        return narrow[1] * DERATING, "fixed"
    return SPEC_WIDE_LINES[layer] * width * DERATING, "per width"


def pitch_of(centres):
    steps = [b - a for a, b in zip(centres, centres[1:]) if b - a > 0.01]
    return median(steps) if steps else float("nan")


# DROP MAP
# The map is drawn as a layout and rendered by KLayout, so that no plotting package is needed.
def drop_map(path, title, points, limit_mv, core, ring_box, reserved, macros, macro_drop, pads, net):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("drop")
    scale = 1.0 / layout.dbu

    def to_box(box):
        return db.Box(*(round(value * scale) for value in box))

    cells = defaultdict(float)
    for x, y, drop in points:
        key = (int(x // MAP_CELL_UM), int(y // MAP_CELL_UM))
        cells[key] = max(cells[key], drop)
    worst = max(cells.values()) if cells else 0.0
    top_mv = max(1.0, worst * 1.05)
    palette = [0x2040a0, 0x2070d0, 0x20a0c0, 0x30b080, 0x80c040, 0xd0d030, 0xf0a020, 0xe06010, 0xc02010, 0x800010]
    steps = len(palette)
    bands = [layout.layer(200 + index, 0) for index in range(steps)]
    for (i, j), drop in cells.items():
        index = min(steps - 1, int(drop / top_mv * steps))
        top.shapes(bands[index]).insert(to_box((i * MAP_CELL_UM, j * MAP_CELL_UM, (i + 1) * MAP_CELL_UM,
                                                (j + 1) * MAP_CELL_UM)))

    # A macro has only a few pin nodes, so it is filled with the worst drop at its pins.
    for name, box in macros.items():
        index = min(steps - 1, int(macro_drop[(name, net)] / top_mv * steps))
        top.shapes(bands[index]).insert(to_box(box))

    outline = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    reserved_layer = layout.layer(3, 0)
    pad_layer = layout.layer(4, 0)
    other_pad_layer = layout.layer(5, 0)
    text_layer = layout.layer(6, 0)
    top.shapes(outline).insert(to_box(core))
    top.shapes(outline).insert(to_box(ring_box))
    for name, box in macros.items():
        top.shapes(macro_layer).insert(to_box(box))
        label = name.split(".")[1] if "." in name else name
        top.shapes(text_layer).insert(db.Text(label.removeprefix("u_"),
                                              db.Trans(round((box[0] + 5) * scale), round((box[1] + 40) * scale))))
    if reserved:
        top.shapes(reserved_layer).insert(to_box(reserved))
        top.shapes(text_layer).insert(db.Text("reserved", db.Trans(round((reserved[0] + 20) * scale),
                                                                   round((reserved[1] + 140) * scale))))
    for name, (pad_net, box) in pads.items():
        top.shapes(pad_layer if pad_net == net else other_pad_layer).insert(to_box(box))
        if pad_net == net:
            top.shapes(text_layer).insert(db.Text(name.removeprefix("u_pad_"), db.Trans(round(box[0] * scale),
                                                                                       round((box[3] + 10) * scale))))

    legend_x = ring_box[2] + 260
    height = (core[3] - core[1]) / steps
    for index in range(steps):
        low = index * top_mv / steps
        y = core[1] + index * height
        top.shapes(bands[index]).insert(to_box((legend_x, y, legend_x + 60, y + height)))
        top.shapes(text_layer).insert(db.Text(f"{low:.1f} mV", db.Trans(round((legend_x + 70) * scale),
                                                                       round((y + 10) * scale))))
    extent = pads_extent(pads, ring_box)
    top.shapes(text_layer).insert(db.Text(title, db.Trans(round(extent[0] * scale), round((extent[3] + 110) * scale))))
    top.shapes(text_layer).insert(db.Text(f"worst {worst:.2f} mV, limit {limit_mv:.0f} mV, {MAP_CELL_UM:.0f} um cells",
                                          db.Trans(round(extent[0] * scale), round((extent[3] + 50) * scale))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", "30")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.clear_layers()

    def show(layer, colour, pattern, frame=None, width=1):
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/0@1"
        props.fill_color = colour
        props.frame_color = frame if frame is not None else colour
        props.dither_pattern = pattern
        props.width = width
        view.insert_layer(view.end_layers(), props)

    for band, colour in enumerate(palette):
        show(200 + band, colour, 0)
    show(1, 0x404040, 1, width=1)
    show(2, 0x000000, 1, width=2)
    show(3, 0x000000, 5, frame=0x000000, width=2)
    show(4, 0xe02020, 0, frame=0x800000, width=2)
    show(5, 0xa0a0a0, 1, frame=0x606060, width=1)
    show(6, 0x000000, 1)
    view.max_hier()
    view.zoom_box(db.DBox(extent[0] - 30, extent[1] - 30, legend_x + 420, extent[3] + 190))
    view.save_image(str(path), MAP_PIXELS, MAP_PIXELS)


def pads_extent(pads, ring_box):
    boxes = [box for _, box in pads.values()] + [ring_box]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes),
            max(box[3] for box in boxes))


GROUPS = ["sequential", "clock", "combinational", "macro", "pad"]
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
UNANNOTATED_SHARE = 0.01


# Every line of a power table must be an instance row with finite powers.
def read_instances(path, columns):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(INSTANCE_COLUMNS)] != INSTANCE_COLUMNS or len(header) != columns:
            raise ValueError(f"{path} has the header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != columns:
                    raise ValueError
                powers = [float(value) for value in fields[2:6]]
                if not all(math.isfinite(value) for value in powers):
                    raise ValueError
            except ValueError:
                raise ValueError(f"line {number} of {path} is not an instance row: {line.strip()[:80]}") from None
            table[fields[0].replace("\\", "")] = (fields[1], powers, fields[6] if columns > 6 else "")
    if not table:
        raise ValueError(f"{path} holds no instance")
    return table


# POWER BY GROUP
# The groups are the sign-off's, so that the two figures can be set side by side. A routed database
# must have been read with its extracted parasitics.
def power_groups(out, run, core_mw, scale, say, problems):
    rows = {row["group"]: row for row in read_rows(out, "groups.csv")}
    if sorted(rows) != sorted(GROUPS):
        problems.append(f"groups.csv holds the groups {sorted(rows)}")
        return
    routed = int(run["routed_nets"])
    tree = int(run["clock_tree_nets"])
    say(f"Parasitics: {run['parasitics']}, clocks {'propagated through the tree' if tree else 'ideal, no tree yet'}, "
        f"{run['unannotated_drivers']} drivers without parasitics")
    if routed and run["parasitics"] != "extracted":
        problems.append(f"the database has {routed} routed nets and was read with the {run['parasitics']}")
    if routed and int(run["unannotated_drivers"]) > UNANNOTATED_SHARE * routed:
        problems.append(f"{run['unannotated_drivers']} drivers have no extracted parasitics, over "
                        f"{UNANNOTATED_SHARE:.0%} of the {routed} routed nets")
    say(f"{'group':14} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} {'total mW':>9}")
    for group in GROUPS:
        row = rows[group]
        say(f"{group:14} " + " ".join(f"{float(row[key]) * 1e3:{width}.3f}" for key, width in
                                     (("internal_w", 12), ("switching_w", 13), ("leakage_w", 11), ("total_w", 9))))
    core_sum = sum(float(rows[group]["total_w"]) for group in GROUPS if group != "pad") * 1e3
    if abs(core_sum - core_mw) > 1e-3 * max(core_mw, 1e-9):
        problems.append(f"the groups add up to {core_sum:.3f} mW, the core to {core_mw:.3f} mW")
    say(f"Switching on clock nets {float(run['clock_net_switching_w']) * 1e3:.3f} mW, on data nets "
        f"{float(run['data_net_switching_w']) * 1e3:.3f} mW")

    # SIGN-OFF FIGURE
    # The sign-off's table of the same layout is grouped as this one. Its core power, pads left out
    # as the grid leaves them out, must lie within the load on the grid.
    if not run.get("signoff_power"):
        return
    try:
        ours = read_instances(out / "instances.tsv", 7)
        theirs = read_instances(Path(run["signoff_power"]), 6)
    except (OSError, ValueError) as error:
        problems.append(f"no sign-off comparison: {error}")
        return
    if ours.keys() != theirs.keys():
        there = sorted(theirs.keys() - ours.keys())
        here = sorted(ours.keys() - theirs.keys())
        problems.append(f"the sign-off's table is of another netlist ({len(there)} instances only there, such as "
                        f"{there[:3]}, {len(here)} only here, such as {here[:3]})")
        return
    theirs_mw = defaultdict(float)
    ours_mw = defaultdict(float)
    for name, (_, powers, group) in ours.items():
        ours_mw[group] += powers[3] * 1e3
        theirs_mw[group] += theirs[name][1][3] * 1e3
    say()
    say(f"Sign-off's power of the workload, {run['signoff_power']}")
    say(f"{'group':14} {'here mW':>9} {'sign-off mW':>12} {'ratio':>6}")
    for group in GROUPS:
        say(f"{group:14} {ours_mw[group]:9.3f} {theirs_mw[group]:12.3f} "
            f"{ours_mw[group] / theirs_mw[group] if theirs_mw[group] else float('nan'):6.3f}")
    ours_core = sum(ours_mw[group] for group in GROUPS if group != "pad")
    theirs_core = sum(theirs_mw[group] for group in GROUPS if group != "pad")
    say(f"{'core':14} {ours_core:9.3f} {theirs_core:12.3f} {ours_core / theirs_core:6.3f}")
    say(f"{'all':14} {ours_core + ours_mw['pad']:9.3f} {theirs_core + theirs_mw['pad']:12.3f}")
    say(f"The grid carries {scale * ours_core:.2f} mW, {scale * ours_core / theirs_core:.3f} times the sign-off's "
        "core power")
    if theirs_core > scale * ours_core:
        problems.append(f"the sign-off puts the core at {theirs_core:.2f} mW, above the {scale * ours_core:.2f} mW "
                        f"on the grid at {scale:.2f} times")


# ONE LOAD
def check_load(out):
    problems = []
    needed = ["run.csv", "layers.csv", "regions.csv", "pads.csv", "shapes.csv", "activity.txt", "groups.csv",
              "instances.tsv"]
    needed += [f"{net}.{kind}" for net in ("VDD", "VSS") for kind in ("vsrc", "voltage.csv", "current.csv")]
    missing = [name for name in needed if not (out / name).is_file()]
    if missing:
        print(f"ir_em {out.name} FAIL: the grid analysis left no {', '.join(missing)}")
        return 1
    run = {row["key"]: row["value"] for row in read_rows(out, "run.csv")}
    supply = float(run["supply_v"])
    scale = float(run["scale"])

    # LIMITS
    # The kit's technology LEF must agree with the typed-in table, or one of the two is stale.
    layer_order = []
    resistance = {}
    for row in read_rows(out, "layers.csv"):
        layer_order.append(row["layer"])
        resistance[row["layer"]] = float(row["resistance"])
        spec = SPEC_CUTS.get(row["layer"]) if row["type"] == "CUT" else SPEC_WIDE_LINES.get(row["layer"])
        if spec is None or abs(float(row["dc_limit"]) - spec) > 1e-9:
            problems.append(f"technology LEF gives {row['dc_limit']} for {row['layer']}, the process "
                            f"specification {spec}")

    def cut_between(bottom, top):
        lower = layer_order.index(bottom)
        return layer_order[lower + 1] if layer_order.index(top) == lower + 2 else None

    # REGIONS
    regions = read_rows(out, "regions.csv")
    core = next(box_of(row) for row in regions if row["kind"] == "core")
    macros = {row["name"]: box_of(row) for row in regions if row["kind"] == "macro"}
    reserved_rows = [box_of(row) for row in regions if row["kind"] == "reserved"]
    reserved = reserved_rows[0] if len(reserved_rows) == 1 else None
    if reserved is None:
        problems.append(f"{len(reserved_rows)} placement blockages in the northeast core corner, the reserved "
                        "square needs exactly one")
    pad_rows_in = read_rows(out, "pads.csv")
    pads = {row["pad"]: (row["net"], box_of(row)) for row in pad_rows_in}
    pad_rail = {row["pad"]: (row["rail_layer"], int(row["source_vias"])) for row in pad_rows_in}

    def edge_of(box):
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        return max((core[0] - x, "west"), (x - core[2], "east"), (core[1] - y, "south"), (y - core[3], "north"))[1]

    # GRID SHAPES
    wires = defaultdict(lambda: defaultdict(list))
    vias = defaultdict(lambda: defaultdict(list))
    pins = defaultdict(list)
    straps = defaultdict(list)
    rings = []
    for row in read_rows(out, "shapes.csv"):
        box = box_of(row)
        if row["kind"] == "via":
            entry = (box, row["layer"], row["top_layer"], int(row["cuts"]))
            for key in buckets(box):
                vias[row["net"]][key].append(entry)
            continue
        entry = (box, row["layer"], row["owner"], row["kind"])
        for key in buckets(box):
            wires[(row["net"], row["layer"])][key].append(entry)
        if row["kind"] == "pin":
            pins[row["net"]].append((box, row["layer"], row["owner"]))
        elif row["owner"] == "STRIPE":
            straps[(row["net"], row["layer"])].append(box)
        elif row["owner"] == "RING":
            rings.append(box)
    if not rings:
        problems.append("no core ring shapes")
        rings = [core]
    ring_box = (min(box[0] for box in rings), min(box[1] for box in rings), max(box[2] for box in rings),
                max(box[3] for box in rings))

    def over_macro(x, y):
        return next((name for name, box in macros.items() if inside(box, x, y)), None)

    def place_of(x, y):
        for name, entry in pads.items():
            if inside(entry[1], x, y, 1.0):
                return f"in pad {name}"
        if not inside(ring_box, x, y):
            return "pad ring and stubs"
        if not inside(core, x, y):
            return "core ring"
        name = over_macro(x, y)
        return f"over {name}" if name else "core grid"

    def beside_reserved(x, y):
        return reserved is not None and ((y > core[3] and x >= reserved[0]) or (x > core[2] and y >= reserved[1]))

    # Shapes of one layer are merged metal, so a segment inside several takes the widest. A segment
    # that runs from one abutting shape into the next, as along the pad ring, takes the narrowest
    # shape at its midpoint.
    def line_width(net, layer, x0, y0, x1, y1):
        whole = []
        part = []
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        for box, _, owner, kind in wires[(net, layer)].get(bucket_of(middle_x, middle_y), []):
            if not inside(box, middle_x, middle_y):
                continue
            width = box[3] - box[1] if abs(y1 - y0) < abs(x1 - x0) else box[2] - box[0]
            if inside(box, x0, y0) and inside(box, x1, y1):
                whole.append((width, kind, owner))
            else:
                part.append((width, kind, owner))
        if whole:
            return max(whole)
        return min(part) if part else None

    def via_at(net, bottom, top, x, y):
        for entry in vias[net].get(bucket_of(x, y), []):
            box, low, high, _ = entry
            if low == bottom and high == top and inside(box, x, y):
                return entry
        return None

    def line_class(layer, x, y, kind, owner):
        if not inside(ring_box, x, y) or kind == "padpin":
            return "pad"
        if not inside(core, x, y) and owner != "STRIPE":
            return "ring_reserved" if beside_reserved(x, y) else "ring"
        if kind == "pin":
            return "pin"
        if layer == "Metal1":
            return "followpin"
        if layer == "TopMetal2":
            return "top2"
        if layer == "TopMetal1":
            return "top1"
        if over_macro(x, y):
            return "metal5" if layer == "Metal5" else "via_pin"
        return "via_stack"

    def via_class(cut, x, y):
        if not inside(ring_box, x, y):
            return "pad"
        if not inside(core, x, y):
            return "ring_reserved" if beside_reserved(x, y) else "ring"
        if cut == "TopVia2":
            return "via_top"
        if over_macro(x, y):
            return {"TopVia1": "via_metal5", "Via4": "via_pin"}.get(cut, "via_stack")
        return "via_stack"

    report = []
    summary = {}

    def say(line=""):
        report.append(line)

    stage = Path(run["database"]).stem
    say(f"Load {run['load']} at {scale:.2f} times, database {run['database']} (commit {run.get('commit', 'unknown')})")
    if not stage.startswith("6_final"):
        say(f"The database is {stage}, before the final routed one, so these figures are estimates.")
    say(f"Activity {run['activity']}")
    core_mw = float(run["core_power_w"]) * 1e3
    say(f"Core power {core_mw:.2f} mW at 1.0 times ({float(run['macro_power_w']) * 1e3:.2f} mW in "
        f"{run['macros']} macros), {core_mw * scale:.2f} mW on the grid at {scale:.2f} times. "
        f"Pad cells ({float(run['pad_power_w']) * 1e3:.2f} mW) draw on the pad ring and are left out.")
    summary["power_mw"] = core_mw * scale
    power_groups(out, run, core_mw, scale, say, problems)

    counts = {}
    for line in (out / "activity.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
    pins_total = sum(counts.values())
    unannotated = counts.get("unannotated", 0)
    say(f"Activity on {pins_total - unannotated} of {pins_total} pins")
    if pins_total == 0 or unannotated > (1.0 - ACTIVITY_SHARE) * pins_total:
        problems.append(f"{unannotated} of {pins_total} pins have no activity of their own")
    activity_nets = int(run["activity_nets"])
    unknown_nets = int(run["unknown_nets"])
    if activity_nets:
        say(f"{unknown_nets} of {activity_nets} nets are unknown for over a tenth of the run")
    if unknown_nets > (1.0 - ACTIVITY_SHARE) * activity_nets:
        problems.append(f"{unknown_nets} of {activity_nets} nets are unknown for over a tenth of the run, "
                        "so their toggles are missing from the power")
    floating = int(run["floating_supply_pins"])
    if floating:
        problems.append(f"{floating} supply pins on no net, so their cells draw no current "
                        f"({run['floating_examples']})")

    # STATIC DROP
    say()
    say("STATIC DROP")
    say(f"{'rail':5} {'worst mV':>9} {'limit mV':>9} {'average mV':>11} {'SRAM pins mV':>13}  worst pin")
    drop_rows = []
    points = {}
    macro_drop = defaultdict(float)
    for net in ("VDD", "VSS"):
        rows = read_rows(out, f"{net}.voltage.csv")
        if not rows:
            problems.append(f"no pin voltages for {net}")
            continue
        target = supply if net == "VDD" else 0.0
        drops = [(abs(float(row["Voltage"]) - target) * 1e3, row) for row in rows]
        worst, pin = max(drops, key=lambda item: item[0])
        average = sum(drop for drop, _ in drops) / len(drops)
        for drop, row in drops:
            if row["Instance"] in macros:
                macro_drop[(row["Instance"], net)] = max(macro_drop[(row["Instance"], net)], drop)
        strips = max((value for (name, rail), value in macro_drop.items() if rail == net), default=float("nan"))
        points[net] = [(float(row["X location"]), float(row["Y location"]), drop) for drop, row in drops]
        say(f"{net:5} {worst:9.2f} {DROP_LIMIT_MV:9.2f} {average:11.2f} {strips:13.2f}  "
            f"{pin['Instance']}/{pin['Terminal']} at ({float(pin['X location']):.1f}, "
            f"{float(pin['Y location']):.1f}) um")
        summary[f"drop_{net}_mv"] = worst
        summary[f"strips_{net}_mv"] = strips
        drop_rows.append([run["load"], net, f"{worst:.2f}", f"{average:.2f}", f"{strips:.2f}",
                          f"{pin['Instance']}/{pin['Terminal']}"])
        if worst > DROP_LIMIT_MV:
            problems.append(f"{net} drop {worst:.2f} mV over {DROP_LIMIT_MV:.0f} mV")

    # PAD SOURCES
    # A source square that touches no shape of its net leaves the solver to snap it to the nearest
    # node, which would hide a pad that the grid never reaches.
    pad_sources = {}
    touched = {}
    for net in ("VDD", "VSS"):
        sources = []
        with open(out / f"{net}.vsrc") as handle:
            for line in handle:
                x, y, size, _ = (float(value) for value in line.split(","))
                sources.append((x - size / 2, y - size / 2, x + size / 2, y + size / 2))
        pad_count = sum(1 for entry in pads.values() if entry[0] == net)
        if pad_count != PADS_PER_RAIL:
            problems.append(f"{pad_count} core supply pads feed {net}, the ring has {PADS_PER_RAIL}")
        for name, (pad_net, pad_box) in pads.items():
            if pad_net != net:
                continue
            hit = False
            for source in sources:
                if not overlaps(source, pad_box):
                    continue
                for key in buckets(source):
                    hit = hit or any(overlaps(source, entry[0]) for entry in vias[net].get(key, []))
                    for (wire_net, _), grid in wires.items():
                        if wire_net == net:
                            hit = hit or any(overlaps(source, entry[0]) and entry[3] != "pin"
                                             for entry in grid.get(key, []))
            pad_sources[name] = [source for source in sources if overlaps(source, pad_box)]
            touched[name] = hit
            if not hit:
                problems.append(f"the sources of pad {name} touch no {net} shape")

    # CURRENT DENSITY
    elements = []
    via_groups = defaultdict(float)
    unmatched = []
    pad_current = defaultdict(float)
    for net in ("VDD", "VSS"):
        with open(out / f"{net}.current.csv", newline="") as handle:
            reader = csv.reader(handle)
            next(reader)
            for layer0, x0, y0, layer1, x1, y1, current in reader:
                x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
                amps = abs(float(current))
                # A pad's current is what crosses the edge of its cell. The solver's own source
                # nodes are not written, and the pad-ring rails that pass through a pad add little.
                if not (inside(core, x0, y0) and inside(core, x1, y1)):
                    for name, (pad_net, pad_box) in pads.items():
                        if pad_net == net and inside(pad_box, x0, y0, 0.0) != inside(pad_box, x1, y1, 0.0):
                            pad_current[name] += amps
                if layer0 == layer1:
                    if x0 == x1 and y0 == y1:
                        continue
                    found = line_width(net, layer0, x0, y0, x1, y1)
                    if found is None:
                        unmatched.append((amps, net, layer0, x0, y0))
                        continue
                    width, kind, owner = found
                    limit, rule = line_limit(layer0, width)
                    x, y = (x0 + x1) / 2, (y0 + y1) / 2
                    length = abs(x1 - x0) + abs(y1 - y0)
                    elements.append({"ratio": amps * 1e3 / limit, "net": net, "layer": layer0,
                                     "size": f"w {width:.2f} um", "x": x, "y": y, "ma": amps * 1e3,
                                     "limit": limit, "rule": rule, "place": place_of(x, y),
                                     "class": line_class(layer0, x, y, kind, owner),
                                     "mv": amps * 1e3 * resistance[layer0] * length / width})
                    continue
                bottom, top = sorted((layer0, layer1), key=layer_order.index)
                entry = via_at(net, bottom, top, x0, y0)
                if entry is None:
                    unmatched.append((amps, net, f"{bottom}-{top}", x0, y0))
                    continue
                via_groups[(net, entry)] += amps

    for (net, entry), amps in via_groups.items():
        box, bottom, top, cuts = entry
        cut = cut_between(bottom, top)
        if cut is None or cuts == 0:
            unmatched.append((amps, net, f"{bottom}-{top}", box[0], box[1]))
            continue
        limit = SPEC_CUTS[cut] * cuts * DERATING
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        elements.append({"ratio": amps * 1e3 / limit, "net": net, "layer": cut, "size": f"{cuts} cuts", "x": x,
                         "y": y, "ma": amps * 1e3, "limit": limit, "rule": "per cut", "place": place_of(x, y),
                         "class": via_class(cut, x, y), "mv": amps * 1e3 * resistance[cut] / cuts})

    # MACRO SUPPLY PINS
    # Every pin stripe is held to the whole current of the vias that land on it, which bounds the
    # current in any part of the stripe.
    macro_rail = defaultdict(float)
    via_buckets = defaultdict(list)
    for (via_net, entry), current in via_groups.items():
        for key in buckets(entry[0]):
            via_buckets[(via_net, key)].append((entry, current))
    for net in ("VDD", "VSS"):
        for pin_box, pin_layer, owner in pins[net]:
            landed = {}
            for key in buckets(pin_box):
                for entry, current in via_buckets.get((net, key), []):
                    box, bottom, top, _ = entry
                    if pin_layer in (bottom, top) and overlaps(box, pin_box):
                        landed[entry] = current
            amps = sum(landed.values())
            width = min(pin_box[2] - pin_box[0], pin_box[3] - pin_box[1])
            limit, rule = line_limit(pin_layer, width)
            instance = owner.rsplit("/", 1)[0]
            macro_rail[(instance, net)] += amps
            elements.append({"ratio": amps * 1e3 / limit, "net": net, "layer": pin_layer,
                             "size": f"w {width:.2f} um", "x": (pin_box[0] + pin_box[2]) / 2,
                             "y": (pin_box[1] + pin_box[3]) / 2, "ma": amps * 1e3, "limit": limit,
                             "rule": rule + ", whole pin", "place": f"pin {owner}", "class": "pin"})

    # PAD STUBS
    # Each segment outside the core ring is put to the nearest supply pad of its rail, so that every
    # pad's own stubs and pad-ring rails can be read apart.
    def distance(box, x, y):
        return max(box[0] - x, 0.0, x - box[2]) + max(box[1] - y, 0.0, y - box[3])

    def nearest_pad(net, box):
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        edge = edge_of(box)
        candidates = [(edge_of(pad_box) != edge, distance(pad_box, x, y), name)
                      for name, (pad_net, pad_box) in pads.items() if pad_net == net]
        return min(candidates)[2] if candidates else None

    by_pad = defaultdict(list)
    for element in elements:
        if element["class"] == "pad":
            owner = nearest_pad(element["net"], (element["x"], element["y"], element["x"], element["y"]))
            by_pad[owner].append(element)
    stubs_of = defaultdict(list)
    for (net, layer), boxes in straps.items():
        if layer not in ("TopMetal1", "TopMetal2"):
            continue
        for box in boxes:
            if box[0] < ring_box[0] or box[1] < ring_box[1] or box[2] > ring_box[2] or box[3] > ring_box[3]:
                owner = nearest_pad(net, box)
                stub = [element for element in by_pad.get(owner, []) if element["layer"] == layer
                        and inside(box, element["x"], element["y"])]
                stubs_of[owner].append((max((element["ma"] for element in stub), default=0.0),
                                        max((element["ratio"] for element in stub), default=0.0)))

    say()
    say("PAD STUBS")
    say("Each pad gets the stubs and pad-ring segments nearest to it on its own edge.")
    say(f"{'pad':12} {'rail':4} {'pad rail':9} {'mA':>7} {'share':>6} {'stubs':>6} {'stub mA':>8} {'stub':>6} "
        f"{'worst':>6}  worst segment")
    pad_rows = []
    for net in ("VDD", "VSS"):
        total = sum(pad_current[name] for name, entry in pads.items() if entry[0] == net)
        drawn = summary["power_mw"] / supply
        say(f"{'':12} {net:4} pads give {total * 1e3:.2f} mA of the {drawn:.2f} mA that the cells draw")
        if abs(total * 1e3 - drawn) > 0.05 * drawn:
            problems.append(f"the {net} pads give {total * 1e3:.2f} mA, the cells draw {drawn:.2f} mA")
        for name in sorted(name for name, entry in pads.items() if entry[0] == net):
            own = by_pad.get(name, [])
            stubs = stubs_of.get(name, [])
            worst = max(own, key=lambda element: element["ratio"], default=None)
            share = pad_current[name] / total if total else float("nan")
            where = (f"{worst['layer']} {worst['size']} at ({worst['x']:.1f}, {worst['y']:.1f}), {worst['place']}"
                     if worst else "none")
            rail_layer = pad_rail[name][0]
            stub_ratio = max((ratio for _, ratio in stubs), default=0.0)
            say(f"{name:12} {net:4} {rail_layer:9} {pad_current[name] * 1e3:7.2f} {share:6.1%} {len(stubs):6d} "
                f"{sum(ma for ma, _ in stubs):8.2f} {stub_ratio:6.3f} {worst['ratio'] if worst else 0.0:6.3f}  "
                f"{where}")
            pad_rows.append((net, name, pad_current[name] * 1e3, share, len(stubs), stub_ratio,
                             worst["ratio"] if worst else 0.0))
            if not touched.get(name, False):
                say(f"{'':12} the pad's sources touch no conductor")
    lifted_pads = sorted(name for name, (_, vias) in pad_rail.items() if vias)
    if lifted_pads:
        say(f"The sources of {', '.join(lifted_pads)} reach TopMetal2 through TopVia2 arrays added in the checked "
            "copy, because their rails end below it.")
    for net in ("VDD", "VSS"):
        currents = [row[2] for row in pad_rows if row[0] == net]
        if currents and sum(currents) > 0:
            summary[f"pad_crowding_{net}"] = max(currents) / (sum(currents) / len(currents))

    # RING BESIDE THE RESERVED SQUARE
    ring_near = [element for element in elements if element["class"] == "ring_reserved"]
    ring_far = [element for element in elements if element["class"] == "ring"]
    near_ma = max((element["ma"] for element in ring_near if element["layer"].startswith("TopMetal")), default=0.0)
    far_ma = max((element["ma"] for element in ring_far if element["layer"].startswith("TopMetal")), default=0.0)
    near_ratio = max((element["ratio"] for element in ring_near), default=0.0)
    say()
    say("CORE RING BESIDE THE RESERVED SQUARE")
    if reserved:
        say(f"Reserved square ({reserved[0]:.1f}, {reserved[1]:.1f}) to ({reserved[2]:.1f}, {reserved[3]:.1f}) um. "
            f"The ring beside it carries at most {near_ma:.2f} mA in one segment (ratio {near_ratio:.3f}), "
            f"the rest of the ring at most {far_ma:.2f} mA.")
    summary["ring_reserved_ratio"] = near_ratio
    summary["ring_reserved_ma"] = near_ma

    # SRAM STRIP GRID
    # The strip grid's own drop is bounded by the sum of its worst TopVia1 array, its worst Metal5
    # section between two feeds, its worst Via4 array and its worst pin-stripe segment.
    strip_parts = defaultdict(list)
    for element in elements:
        if element["class"] in ("via_metal5", "metal5", "via_pin", "pin") and "mv" in element:
            strip_parts[element["net"]].append(element)

    def strip_drop(net, box):
        members = [element for element in strip_parts[net] if inside(box, element["x"], element["y"])]
        worst = {layer: max((element["mv"] for element in members if element["layer"] == layer), default=0.0)
                 for layer in ("TopVia1", "Via4", "Metal4")}
        section = 0.0
        for strap in straps[(net, "Metal5")]:
            if not overlaps(strap, box):
                continue
            on_strap = [element for element in members if inside(strap, element["x"], element["y"])]
            feeds = sorted(element["x"] for element in on_strap if element["layer"] == "TopVia1")
            sums = defaultdict(float)
            for element in on_strap:
                if element["layer"] == "Metal5":
                    sums[sum(1 for feed in feeds if feed < element["x"])] += element["mv"]
            section = max([section, *sums.values()])
        return sum(worst.values()) + section

    say()
    say("GRID OVER THE SRAM STRIPS")
    say("Pin drop is the solver's worst at the macro's pins. Grid drop bounds the part of it in the strip grid")
    say("itself, from the TopMetal1 feeds down to the pins.")
    say(f"{'macro':16} {'M5 per rail':>11} {'M5 w um':>8} {'M5 pitch':>9} {'TM1 per rail':>12} {'TM1 pitch':>10} "
        f"{'VDD mA':>7} {'VSS mA':>7} {'VDD pin mV':>10} {'VSS pin mV':>10} {'VDD grid mV':>11} {'VSS grid mV':>11}")
    for name in sorted(macros):
        box = macros[name]
        fine = {net: sorted(((strap[1] + strap[3]) / 2, strap[3] - strap[1]) for strap in straps[(net, "Metal5")]
                            if overlaps(strap, box)) for net in ("VDD", "VSS")}
        feeds = {net: sorted((strap[0] + strap[2]) / 2 for strap in straps[(net, "TopMetal1")]
                             if overlaps(strap, box) and strap[3] - strap[1] > strap[2] - strap[0])
                 for net in ("VDD", "VSS")}
        count = min(len(fine["VDD"]), len(fine["VSS"]))
        widths = [width for net in fine for _, width in fine[net]]
        width = median(widths) if widths else float("nan")
        pitch = pitch_of([centre for centre, _ in fine["VDD"]])
        feed_count = min(len(feeds["VDD"]), len(feeds["VSS"]))
        feed_pitch = pitch_of(feeds["VDD"])
        short = name.split(".")[1] if "." in name else name
        grid = {net: strip_drop(net, box) for net in ("VDD", "VSS")}
        for net in grid:
            summary[f"strip_grid_{net}_mv"] = max(summary.get(f"strip_grid_{net}_mv", 0.0), grid[net])
        say(f"{short:16} {count:11d} {width:8.2f} {pitch:9.2f} {feed_count:12d} {feed_pitch:10.2f} "
            f"{macro_rail[(name, 'VDD')] * 1e3:7.2f} {macro_rail[(name, 'VSS')] * 1e3:7.2f} "
            f"{macro_drop[(name, 'VDD')]:10.2f} {macro_drop[(name, 'VSS')]:10.2f} {grid['VDD']:11.3f} "
            f"{grid['VSS']:11.3f}")
        if count == 0 or feed_count == 0:
            problems.append(f"{name} has {count} Metal5 straps and {feed_count} TopMetal1 feeds per rail")

    # CURRENT CLASSES
    say()
    say(f"CURRENT DENSITY: {DERATING * 100:g}% of the DC limits of the SG13G2 Process Specification, section "
        "Maximum Current Densities (11 years at 105 C).")
    say("Lines up to the narrow width take the fixed current, wider lines the figure per um of width, and via "
        "arrays the figure per cut times their cuts, the cuts sharing equally.")
    say("  " + ", ".join(f"{layer} {SPEC_WIDE_LINES[layer]:g} mA/um"
                         + (f" ({narrow[1]:g} mA to {narrow[0]:g} um)" if (narrow := SPEC_NARROW_LINES.get(layer))
                            else "") for layer in SPEC_WIDE_LINES))
    say("  " + ", ".join(f"{cut} {value:g} mA/cut" for cut, value in SPEC_CUTS.items()))
    grouped = defaultdict(list)
    for element in elements:
        grouped[element["class"]].append(element)
    class_rows = []
    for key, title in CLASSES:
        members = sorted(grouped.get(key, []), key=lambda element: element["ratio"], reverse=True)
        say()
        say(f"{title}: {len(members)} judged, worst {members[0]['ratio'] if members else 0.0:.3f}")
        if not members:
            if key not in OPTIONAL_CLASSES:
                problems.append(f"no segment found in class '{title}'")
            continue
        say(f"  {'ratio':>6} {'rail':4} {'layer':9} {'size':12} {'mA':>8} {'limit mA':>9} {'rule':18} "
            f"{'x um':>8} {'y um':>8}  place")
        for element in members[:WORST_COUNT]:
            say(f"  {element['ratio']:6.3f} {element['net']:4} {element['layer']:9} {element['size']:12} "
                f"{element['ma']:8.3f} {element['limit']:9.3f} {element['rule']:18} {element['x']:8.1f} "
                f"{element['y']:8.1f}  {element['place']}")
        for element in members[:WORST_COUNT]:
            class_rows.append([run["load"], key, title, f"{element['ratio']:.4f}", element["net"], element["layer"],
                               element["size"], f"{element['ma']:.4f}", f"{element['limit']:.4f}", element["rule"],
                               f"{element['x']:.1f}", f"{element['y']:.1f}", element["place"]])

    worst = max(elements, key=lambda element: element["ratio"], default=None)
    summary["em_ratio"] = worst["ratio"] if worst else float("nan")
    if worst is None:
        problems.append("no segment was judged")
    elif worst["ratio"] > 1.0:
        over = sum(1 for element in elements if element["ratio"] > 1.0)
        problems.append(f"{over} elements over {DERATING * 100:g}% of the DC limit, worst {worst['ratio']:.2f} on "
                        f"{worst['layer']} at ({worst['x']:.1f}, {worst['y']:.1f}) um")

    unmatched_amps = sum(item[0] for item in unmatched)
    if unmatched:
        biggest = max(unmatched)
        say()
        say(f"{len(unmatched)} resistors matched no shape, {unmatched_amps * 1e3:.3f} mA in all, largest "
            f"{biggest[0] * 1e3:.3f} mA on {biggest[2]} at ({biggest[3]:.1f}, {biggest[4]:.1f}) um")
        if biggest[0] * 1e3 > 0.01:
            problems.append(f"{len(unmatched)} resistors with current not matched to a shape")

    # DROP MAPS
    for net in ("VDD", "VSS"):
        if net not in points:
            continue
        picture = out / f"{net}.drop.png"
        try:
            drop_map(picture, f"{net} static drop, {run['load']} at {scale:.2f} times, {stage} of commit "
                     f"{run.get('commit', 'unknown')}", points[net], DROP_LIMIT_MV,
                     core, ring_box, reserved, macros, macro_drop, pads, net)
        except Exception as error:
            problems.append(f"no drop map for {net}: {error}")
        else:
            say(f"Drop map {picture}")

    # VERDICT
    verdict = "FAIL" if problems else "PASS"
    line = (f"ir_em {run['load']} {verdict}: drop VDD {summary.get('drop_VDD_mv', float('nan')):.2f} mV, "
            f"VSS {summary.get('drop_VSS_mv', float('nan')):.2f} mV (limit {DROP_LIMIT_MV:.0f}), worst current "
            f"{summary['em_ratio']:.3f} of {DERATING * 100:g}% DC limit, {summary['power_mw']:.1f} mW at {scale:.2f} times")
    say()
    for problem in problems:
        say(f"MISS {problem}")
    say(line)
    (out / "report.txt").write_text("\n".join(report) + "\n")
    with open(out / "summary.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["load", "database", "commit", "verdict", "scale", "power_mw", "drop_vdd_mv", "drop_vss_mv",
                         "strips_vdd_mv", "strips_vss_mv", "strip_grid_vdd_mv", "strip_grid_vss_mv", "em_ratio",
                         "ring_reserved_ratio", "pad_crowding_vdd", "pad_crowding_vss", "misses"])
        writer.writerow([run["load"], stage, run.get("commit", "unknown"), verdict, f"{scale:g}",
                         f"{summary['power_mw']:.2f}",
                         *(f"{summary.get(key, float('nan')):.2f}" for key in
                           ("drop_VDD_mv", "drop_VSS_mv", "strips_VDD_mv", "strips_VSS_mv")),
                         *(f"{summary.get(key, float('nan')):.3f}" for key in
                           ("strip_grid_VDD_mv", "strip_grid_VSS_mv")),
                         f"{summary['em_ratio']:.3f}", f"{summary['ring_reserved_ratio']:.3f}",
                         f"{summary.get('pad_crowding_VDD', float('nan')):.2f}",
                         f"{summary.get('pad_crowding_VSS', float('nan')):.2f}", len(problems)])
    with open(out / "classes.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["load", "class", "title", "ratio", "rail", "layer", "size", "ma", "limit_ma", "rule", "x_um",
                         "y_um", "place"])
        writer.writerows(class_rows)
    with open(out / "pads.summary.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["rail", "pad", "ma", "share", "stubs", "stub_ratio", "worst_ratio"])
        writer.writerows([net, name, f"{ma:.3f}", f"{share:.3f}", stubs, f"{stub_ratio:.4f}", f"{ratio:.4f}"]
                         for net, name, ma, share, stubs, stub_ratio, ratio in pad_rows)
    for problem in problems:
        print(f"MISS {problem}")
    print(line)
    return 1 if problems else 0


# ALL LOADS
# The rail and class tables of every load are gathered into the two reports that are handed over.
def gather(power, loads):
    failed = False
    summaries = []
    classes = []
    for load in loads:
        folder = power / load
        if not (folder / "summary.csv").is_file() or not (folder / "classes.csv").is_file():
            print(f"ir_em {load} FAIL: no report in {folder}")
            failed = True
            continue
        summaries.extend(read_rows(folder, "summary.csv"))
        classes.extend(read_rows(folder, "classes.csv"))
    failed = failed or any(row["verdict"] != "PASS" for row in summaries)
    if not summaries:
        return 1

    first = summaries[0]
    drop = [f"Static drop at {float(first['scale']):.2f} times per rail and load, database {first['database']} "
            f"(commit {first['commit']}), limit {DROP_LIMIT_MV:.0f} mV", ""]
    drop.append(f"{'load':14} {'rail':4} {'power mW':>9} {'worst mV':>9} {'SRAM pins mV':>13} "
                f"{'strip grid mV':>14} {'verdict':>8}")
    for row in summaries:
        for net in ("vdd", "vss"):
            drop.append(f"{row['load']:14} {net.upper():4} {float(row['power_mw']):9.2f} "
                        f"{float(row[f'drop_{net}_mv']):9.2f} {float(row[f'strips_{net}_mv']):13.2f} "
                        f"{float(row[f'strip_grid_{net}_mv']):14.3f} {row['verdict']:>8}")
    drop.append("")
    drop.append("Power at 1.0 times per group (mW). The pads draw on the pad ring, not on the grid.")
    drop.append(f"{'load':14} " + " ".join(f"{group:>13}" for group in GROUPS))
    for load in loads:
        if (power / load / "groups.csv").is_file():
            rows = {row["group"]: float(row["total_w"]) * 1e3 for row in read_rows(power / load, "groups.csv")}
            drop.append(f"{load:14} " + " ".join(f"{rows.get(group, float('nan')):13.3f}" for group in GROUPS))
    drop.append("")
    drop.append("SRAM pins: the worst drop at any macro pin. Strip grid: a bound on the part of it between the")
    drop.append("TopMetal1 feeds and the pins.")
    drop.append("")
    drop.append("Drop maps: " + ", ".join(f"{load}/{net}.drop.png" for load in loads for net in ("VDD", "VSS")))
    (power / "drop_report.txt").write_text("\n".join(drop) + "\n")

    current = [f"Supply current density at {float(first['scale']):.2f} times, {DERATING * 100:g}% of the DC limits of the SG13G2 Process "
               "Specification, section Maximum Current Densities (11 years at 105 C)", ""]
    current.append(f"{'class':42} {'load':14} {'ratio':>6} {'rail':4} {'layer':9} {'size':12} {'mA':>8} "
                   f"{'limit mA':>9} {'rule':18}  place")
    for key, title in CLASSES:
        members = sorted((row for row in classes if row["class"] == key), key=lambda row: float(row["ratio"]),
                         reverse=True)
        if not members:
            current.append(f"{title:42} none found")
            continue
        for row in members[:WORST_COUNT]:
            current.append(f"{title:42} {row['load']:14} {float(row['ratio']):6.3f} {row['rail']:4} {row['layer']:9} "
                           f"{row['size']:12} {float(row['ma']):8.3f} {float(row['limit_ma']):9.3f} {row['rule']:18}  "
                           f"{row['place']}")
            title = ""
    current.append("")
    current.append(f"{'load':14} {'worst':>6} {'ring by square':>15} {'pad crowding VDD':>17} {'VSS':>5}")
    for row in summaries:
        current.append(f"{row['load']:14} {float(row['em_ratio']):6.3f} {float(row['ring_reserved_ratio']):15.3f} "
                       f"{float(row['pad_crowding_vdd']):17.2f} {float(row['pad_crowding_vss']):5.2f}")
    current.append("")
    current.append("Pad currents, the largest of all loads")
    current.append(f"{'pad':12} {'rail':4} {'mA':>7} {'share':>6} {'stubs':>6} {'stub':>6} {'worst':>6}  load")
    pad_rows = defaultdict(list)
    for load in loads:
        if (power / load / "pads.summary.csv").is_file():
            for row in read_rows(power / load, "pads.summary.csv"):
                pad_rows[(row["rail"], row["pad"])].append((float(row["ma"]), load, row))
    for (net, name), entries in sorted(pad_rows.items()):
        ma, load, row = max(entries, key=lambda entry: entry[0])
        worst = max(float(entry[2]["worst_ratio"]) for entry in entries)
        stub = max(float(entry[2]["stub_ratio"]) for entry in entries)
        current.append(f"{name:12} {net:4} {ma:7.2f} {float(row['share']):6.1%} {int(row['stubs']):6d} {stub:6.3f} "
                       f"{worst:6.3f}  {load}")
    current.append("")
    current.append("stub: worst ratio on the pad's own stubs to the core ring. worst: worst ratio anywhere on the pad's")
    current.append("rails, the pad ring's rails nearest to it and its stubs. The load is the one of the largest current.")
    (power / "current_report.txt").write_text("\n".join(current) + "\n")

    with open(power / "summary.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(summaries[0].keys()))
        writer.writeheader()
        writer.writerows(summaries)
    print(f"ir_em {'FAIL' if failed else 'PASS'}: {power / 'drop_report.txt'}, {power / 'current_report.txt'}")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) > 2 and sys.argv[1] == "--gather":
        sys.exit(gather(Path(sys.argv[2]), sys.argv[3:]))
    sys.exit(check_load(Path(sys.argv[1])))
