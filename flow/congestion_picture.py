import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

from layout_picture import Picture, draw_floorplan, draw_legend, floorplan_styles, read_picture_data, short_name

# OVERFLOW LEVELS
HEAT_LEVELS = [
    (1, 0xffe08a),
    (2, 0xffb347),
    (3, 0xf07c2a),
    (5, 0xd7301f),
    (9, 0x7f0000),
]


# CONGESTION REPORT
# Each marker is one gcell in one direction. The two directions of a gcell are added.
def read_congestion(path):
    marker = re.compile(
        r"violation type: (\w+) congestion.*?capacity:(-?\d+) usage:(-?\d+) congestion:(-?\d+).*?"
        r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)",
        re.S,
    )
    overflow = Counter()
    totals = Counter()
    with open(path) as handle:
        text = handle.read()
    matches = list(marker.finditer(text))
    # A marker that the pattern misses would drop out of the map unseen, so the count must agree.
    if len(matches) != text.count("violation type:"):
        sys.exit(f"{path}: {text.count('violation type:')} markers, {len(matches)} read")
    for match in matches:
        direction = match.group(1)
        excess = int(match.group(4))
        corners = tuple(float(value) for value in match.group(5, 6, 7, 8))
        overflow[corners] += excess
        totals[direction] += excess
    return overflow, totals


# MOUTH NETS
def group_name(modules):
    named = sorted({"wide fan-out" if module.startswith("fan-out") else module for module in modules})
    if len(named) > 1 and "top-level logic" in named:
        named.remove("top-level logic")
    return ", ".join(named)


def print_mouths(data):
    nets = defaultdict(list)
    for corridor, net, inside, outside, pins in data["mouths"]:
        if pins:
            net += " (" + " ".join(short_name(pin.rsplit("/", 1)[0]) + "/" + pin.rsplit("/", 1)[1] for pin in pins) + ")"
        nets[corridor].append((net, inside + outside))
    for corridor, box in data["corridors"]:
        members = nets[corridor]
        print(f"corridor above {short_name(corridor)}: {len(members)} nets cross the west mouth "
              f"(x {box.left:.1f} um, y {box.bottom:.1f} to {box.top:.1f} um)")

        reach = Counter()
        groups = defaultdict(list)
        for net, modules in members:
            names = group_name(modules)
            groups[names].append(net)
            reach.update(names.split(", "))
        print("  nets  module reached")
        for module, count in reach.most_common():
            print(f"  {count:4d}  {module}")

        print("  nets  modules of their pins, with the nets")
        for names, group in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
            print(f"  {len(group):4d}  {names}")
            line = ""
            for net in sorted(group):
                if line and len(line) + len(net) > 90:
                    print(" " * 8 + line + ",")
                    line = ""
                line += (", " if line else "") + net
            print(" " * 8 + line)
        print()


def main():
    report, data_path, png = sys.argv[1], sys.argv[2], sys.argv[3]
    data = read_picture_data(data_path)
    overflow, totals = read_congestion(report)
    picture = Picture()

    # Heat map
    heat = [picture.style(colour) for _, colour in HEAT_LEVELS]
    boxes = [[] for _ in HEAT_LEVELS]
    for corners, excess in overflow.items():
        level = sum(1 for floor, _ in HEAT_LEVELS if excess >= floor) - 1
        if level >= 0:
            boxes[level].append(db.DBox(*corners))
    for style, level_boxes in zip(heat, boxes):
        picture.region(style, level_boxes)

    styles = floorplan_styles(picture, 0xd0d0d0, 1)
    draw_floorplan(picture, styles, data)

    floors = [floor for floor, _ in HEAT_LEVELS]
    entries = []
    for index, style in enumerate(heat):
        low = floors[index]
        if index + 1 == len(floors):
            text = f"overflow {low} and over"
        elif floors[index + 1] - 1 == low:
            text = f"overflow {low}"
        else:
            text = f"overflow {low} to {floors[index + 1] - 1}"
        entries.append((style, text))
    entries += [
        (styles["macro"], "SRAM macro"),
        (styles["corridor"], "corridor"),
        (styles["reserved"], "reserved square"),
    ]
    if overflow:
        size = next(iter(overflow))
        gcell = f"{size[2] - size[0]:.1f} um gcell"
        peak = max(overflow.values())
    else:
        gcell = "gcell"
        peak = 0
    note = (f"Usage less capacity per {gcell}, both directions added: {len(overflow)} gcells, "
            f"horizontal {totals['Horizontal']}, vertical {totals['Vertical']}, peak {peak}.")
    target = draw_legend(picture, data, entries, note)
    picture.save(png, target, 1000)

    print(note)
    print()
    print_mouths(data)


if __name__ == "__main__":
    main()
