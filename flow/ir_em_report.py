#!/usr/bin/env python3
import csv
import sys
from collections import defaultdict
from pathlib import Path

DROP_LIMIT_MV = 24.0
DERATING = 0.6
BUCKET_UM = 20.0
TOLERANCE_UM = 0.002
WORST_COUNT = 15
RING_BAND_UM = 30.0
ACTIVITY_SHARE = 0.95
PADS_PER_RAIL = 6

# Per-cut limits of the SG13G2 Process Specification, section Maximum Current Densities, in mA.
SPEC_CUT_LIMITS = {"Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}

out = Path(sys.argv[1])
problems = []


def read_rows(name):
    with open(out / name, newline="") as handle:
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


# RUN FIGURES AND LIMITS
needed = ["run.csv", "layers.csv", "regions.csv", "pads.csv", "shapes.csv", "activity.txt"]
needed += [f"{net}.{kind}" for net in ("VDD", "VSS") for kind in ("vsrc", "voltage.csv", "current.csv")]
missing = [name for name in needed if not (out / name).is_file()]
if missing:
    print(f"ir_em {out.name} FAIL: the grid analysis left no {', '.join(missing)}")
    sys.exit(1)
run = {row["key"]: row["value"] for row in read_rows("run.csv")}
supply = float(run["supply_v"])
scale = float(run["scale"])

layer_order = []
line_limits = {}
cut_limits = {}
for row in read_rows("layers.csv"):
    layer_order.append(row["layer"])
    if row["type"] == "CUT":
        cut_limits[row["layer"]] = float(row["dc_limit"])
    else:
        line_limits[row["layer"]] = float(row["dc_limit"])
for cut, value in SPEC_CUT_LIMITS.items():
    if cut_limits.get(cut) != value:
        problems.append(f"technology LEF gives {cut_limits.get(cut)} mA for {cut}, the specification {value} mA")
    cut_limits[cut] = value


def cut_between(bottom, top):
    lower = layer_order.index(bottom)
    return layer_order[lower + 1] if layer_order.index(top) == lower + 2 else None


# REGIONS
regions = read_rows("regions.csv")
core = next(box_of(row) for row in regions if row["kind"] == "core")
macros = {row["name"]: box_of(row) for row in regions if row["kind"] == "macro"}
pads = {row["pad"]: (row["net"], box_of(row)) for row in read_rows("pads.csv")}


def place_of(x, y):
    for name, entry in pads.items():
        if inside(entry[1], x, y, 1.0):
            return f"pad {name}"
    if not inside(core, x, y):
        return "core ring" if inside(core, x, y, RING_BAND_UM) else "pad ring and connections"
    for name, box in macros.items():
        if inside(box, x, y):
            return f"over {name}"
    return "core grid"


# GRID SHAPES
wires = defaultdict(lambda: defaultdict(list))
vias = defaultdict(lambda: defaultdict(list))
pins = defaultdict(list)
for row in read_rows("shapes.csv"):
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


# Shapes of one layer are merged metal, so a segment inside several takes the widest. A segment
# that runs from one abutting shape into the next, as along the pad ring, takes the narrowest shape
# at its midpoint.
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
        box, low, high, cuts = entry
        if low == bottom and high == top and inside(box, x, y):
            return entry
    return None


report = []
summary = {}


def say(line=""):
    report.append(line)


stage = Path(run["database"]).stem
say(f"Load {run['load']} at {scale:.2f} times, database {run['database']}")
if not stage.startswith("6_final"):
    say(f"The database is {stage}, before the final routed one, so these figures are estimates.")
say(f"Activity {run['activity']}")
core_mw = float(run["core_power_w"]) * 1e3
say(f"Core power {core_mw:.2f} mW at 1.0 times ({float(run['macro_power_w']) * 1e3:.2f} mW in "
    f"{run['macros']} macros), {core_mw * scale:.2f} mW on the grid at {scale:.2f} times. "
    f"Pad cells ({float(run['pad_power_w']) * 1e3:.2f} mW) draw on the pad ring and are left out.")
summary["power_mw"] = core_mw * scale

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
say("Static drop")
say(f"{'net':6} {'worst mV':>9} {'limit mV':>9} {'average mV':>11}  worst pin")
for net in ("VDD", "VSS"):
    rows = read_rows(f"{net}.voltage.csv")
    if not rows:
        problems.append(f"no pin voltages for {net}")
        continue
    target = supply if net == "VDD" else 0.0
    drops = [(abs(float(row["Voltage"]) - target) * 1e3, row) for row in rows]
    worst, pin = max(drops, key=lambda item: item[0])
    average = sum(drop for drop, _ in drops) / len(drops)
    say(f"{net:6} {worst:9.2f} {DROP_LIMIT_MV:9.2f} {average:11.2f}  {pin['Instance']}/{pin['Terminal']} at "
        f"({float(pin['X location']):.1f}, {float(pin['Y location']):.1f}) um")
    summary[f"drop_{net}_mv"] = worst
    if worst > DROP_LIMIT_MV:
        problems.append(f"{net} drop {worst:.2f} mV over {DROP_LIMIT_MV:.0f} mV")

# PAD SOURCES
# A source square that touches no shape of its net leaves the solver to snap it to the nearest
# node, which would hide a pad that the grid never reaches.
say()
say("Pad sources")
say(f"{'pad':14} {'net':4} {'current mA':>11}  sources on")
pad_current = defaultdict(float)
pad_sources = {}
for net in ("VDD", "VSS"):
    sources = []
    with open(out / f"{net}.vsrc") as handle:
        for line in handle:
            x, y, size, _ = (float(value) for value in line.split(","))
            sources.append((x - size / 2, y - size / 2, x + size / 2, y + size / 2))
    pad_count = sum(1 for entry in pads.values() if entry[0] == net)
    if pad_count != PADS_PER_RAIL:
        problems.append(f"{pad_count} core supply pads feed {net}, the ring has {PADS_PER_RAIL}")
    for name, entry in list(pads.items()):
        pad_net, pad_box = entry[0], entry[1]
        if pad_net != net:
            continue
        touched = False
        for source in sources:
            if not overlaps(source, pad_box):
                continue
            for key in buckets(source):
                touched = touched or any(overlaps(source, entry[0]) for entry in vias[net].get(key, []))
                for (wire_net, _), grid in wires.items():
                    if wire_net == net:
                        touched = touched or any(overlaps(source, entry[0]) and entry[3] != "pin"
                                                 for entry in grid.get(key, []))
        pad_sources[name] = [source for source in sources if overlaps(source, pad_box)]
        pads[name] = (net, pad_box, touched)
        if not touched:
            problems.append(f"the sources of pad {name} touch no {net} shape")

# CURRENT DENSITY
elements = []
via_groups = defaultdict(float)
unmatched = []
for net in ("VDD", "VSS"):
    with open(out / f"{net}.current.csv", newline="") as handle:
        reader = csv.reader(handle)
        next(reader)
        for layer0, x0, y0, layer1, x1, y1, current in reader:
            x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
            amps = abs(float(current))
            if not (inside(core, x0, y0) and inside(core, x1, y1)):
                for name, squares in pad_sources.items():
                    if pads[name][0] != net:
                        continue
                    first = any(inside(square, x0, y0, 0.0) for square in squares)
                    second = any(inside(square, x1, y1, 0.0) for square in squares)
                    if first != second:
                        pad_current[name] += amps
            if layer0 == layer1:
                if x0 == x1 and y0 == y1:
                    continue
                found = line_width(net, layer0, x0, y0, x1, y1)
                if found is None:
                    unmatched.append((amps, net, layer0, x0, y0))
                    continue
                width, kind, owner = found
                limit = line_limits[layer0] * width * DERATING
                elements.append((amps * 1e3 / limit, net, layer0, f"w {width:.2f} um", (x0 + x1) / 2,
                                 (y0 + y1) / 2, amps * 1e3, limit, kind))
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
    limit = cut_limits[cut] * cuts * DERATING
    elements.append((amps * 1e3 / limit, net, cut, f"{cuts} cuts", (box[0] + box[2]) / 2,
                     (box[1] + box[3]) / 2, amps * 1e3, limit, "via"))

for name, entry in pads.items():
    net, _, touched = entry
    say(f"{name:14} {net:4} {pad_current[name] * 1e3:11.2f}  {'a conductor' if touched else 'NOTHING'}")

# MACRO SUPPLY PINS
# Every pin stripe is held to the whole current of the vias that land on it, which bounds the
# current in any part of the stripe.
say()
say("Macro supply pins (sum over the vias on each pin shape)")
macro_rail = defaultdict(float)
pin_elements = []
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
        limit = line_limits[pin_layer] * width * DERATING
        instance = owner.rsplit("/", 1)[0]
        macro_rail[(instance, net)] += amps
        pin_elements.append((amps * 1e3 / limit, net, pin_layer, f"w {width:.2f} um",
                             (pin_box[0] + pin_box[2]) / 2, (pin_box[1] + pin_box[3]) / 2, amps * 1e3, limit,
                             f"pin {owner}"))
say(f"{'macro':34} {'VDD mA':>8} {'VSS mA':>8}")
for instance in sorted({key[0] for key in macro_rail}):
    say(f"{instance:34} {macro_rail[(instance, 'VDD')] * 1e3:8.2f} {macro_rail[(instance, 'VSS')] * 1e3:8.2f}")
elements.extend(pin_elements)

# LIMITS AND WORST ELEMENTS
say()
say(f"Limits: {DERATING:.0%} of the DC limits. Cuts per the SG13G2 Process Specification (Maximum Current "
    "Densities); lines per um of width from the kit's technology LEF (DCCURRENTDENSITY), which equal the "
    "specification's wide-line figures and lie at or below its fixed narrow-line currents.")
say("  " + ", ".join(f"{layer} {value:g} mA/um" for layer, value in line_limits.items()))
say("  " + ", ".join(f"{layer} {value:g} mA/cut" for layer, value in cut_limits.items()))

elements.sort(key=lambda item: item[0], reverse=True)
say()
say(f"Worst {WORST_COUNT} of {len(elements)} segments, vias and pin shapes")
say(f"{'ratio':>6} {'net':4} {'layer':10} {'size':14} {'x um':>8} {'y um':>8} {'mA':>8} {'limit mA':>9}  place")
for ratio, net, layer, size, x, y, milliamps, limit, kind in elements[:WORST_COUNT]:
    place = kind if kind.startswith("pin ") else place_of(x, y)
    say(f"{ratio:6.3f} {net:4} {layer:10} {size:14} {x:8.2f} {y:8.2f} {milliamps:8.3f} {limit:9.3f}  {place}")

by_kind = defaultdict(lambda: (0.0, None))
for element in elements:
    place = place_of(element[4], element[5])
    group = "macro pins" if element[8].startswith("pin ") else element[2]
    if place.startswith("pad"):
        group = "pads and pad ring"
    elif place == "core ring":
        group = "core ring"
    if element[0] > by_kind[group][0]:
        by_kind[group] = (element[0], element)
say()
say("Worst ratio by layer, with the ring and pad connections and the macro pins apart")
for group, (ratio, element) in sorted(by_kind.items()):
    say(f"  {group:16} {ratio:6.3f}  at ({element[4]:.1f}, {element[5]:.1f}) um on {element[2]}")

worst = elements[0] if elements else None
summary["em_ratio"] = worst[0] if worst else float("nan")
if worst is None:
    problems.append("no segment was judged")
elif worst[0] > 1.0:
    over = sum(1 for element in elements if element[0] > 1.0)
    problems.append(f"{over} elements over {DERATING:.0%} of the DC limit, worst {worst[0]:.2f} on {worst[2]} at "
                    f"({worst[4]:.1f}, {worst[5]:.1f}) um")

unmatched_amps = sum(item[0] for item in unmatched)
if unmatched:
    biggest = max(unmatched)
    say()
    say(f"{len(unmatched)} resistors matched no shape, {unmatched_amps * 1e3:.3f} mA in all, largest "
        f"{biggest[0] * 1e3:.3f} mA on {biggest[2]} at ({biggest[3]:.1f}, {biggest[4]:.1f}) um")
    if biggest[0] * 1e3 > 0.01:
        problems.append(f"{len(unmatched)} resistors with current not matched to a shape")

# VERDICT
verdict = "FAIL" if problems else "PASS"
line = (f"ir_em {run['load']} {verdict}: drop VDD {summary.get('drop_VDD_mv', float('nan')):.2f} mV, "
        f"VSS {summary.get('drop_VSS_mv', float('nan')):.2f} mV (limit {DROP_LIMIT_MV:.0f}), worst current "
        f"{summary['em_ratio']:.2f} of {DERATING:.0%} DC limit, {summary['power_mw']:.1f} mW at {scale:.2f} times")
say()
for problem in problems:
    say(f"MISS {problem}")
say(line)
(out / "report.txt").write_text("\n".join(report) + "\n")
with open(out / "summary.csv", "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["load", "database", "verdict", "power_mw", "drop_vdd_mv", "drop_vss_mv", "em_ratio", "misses"])
    writer.writerow([run["load"], stage, verdict, f"{summary['power_mw']:.2f}",
                     f"{summary.get('drop_VDD_mv', float('nan')):.2f}",
                     f"{summary.get('drop_VSS_mv', float('nan')):.2f}", f"{summary['em_ratio']:.3f}", len(problems)])
for problem in problems:
    print(f"MISS {problem}")
print(line)
sys.exit(1 if problems else 0)
