import re
import sys

import klayout.db as db
import klayout.lay as lay


# PICTURE DATA
def read_picture_data(path):
    data = {"macros": [], "pads": [], "corridors": [], "density": {}, "mouths": [], "spares": []}
    with open(path) as handle:
        for line in handle:
            if line.startswith("mouth\t"):
                _, corridor, net, inside, outside, pins = line.rstrip("\n").split("\t")
                data["mouths"].append((corridor, net, inside.split(","), outside.split(","), pins.split(",") if pins else []))
                continue
            words = line.split()
            kind = words[0]
            if kind in ("die", "core", "reserved"):
                data[kind] = db.DBox(*map(float, words[1:5]))
            elif kind == "macro":
                data["macros"].append((words[1], words[2], db.DBox(*map(float, words[4:8]))))
            elif kind == "pad":
                data["pads"].append((words[1], words[2], db.DBox(*map(float, words[3:7]))))
            elif kind == "spare":
                data["spares"].append(db.DBox(*map(float, words[2:6])))
            elif kind == "corridor":
                data["corridors"].append((words[1], db.DBox(*map(float, words[2:6]))))
            elif kind == "bins":
                data["bin"] = float(words[1])
                data["origin"] = (float(words[2]), float(words[3]))
            elif kind == "density":
                data["density"][int(words[1])] = [float(value) for value in words[2:]]
    return data


def short_name(instance):
    return instance.removeprefix("u_core.").removesuffix(".gen_macro.u_sram")


# DRAWING
# Shapes go on one layer per style, and KLayout's layout view draws them in the order the styles
# were made, so a later style covers an earlier one. Texts use the view's screen font, which keeps
# its pixel size at any zoom.
class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def style(self, fill, frame=None, dither=0, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, fill, fill if frame is None else frame, dither, width))
        return self.layout.layer(number, 0)

    def box(self, style, box):
        self.top.shapes(style).insert(box)

    def region(self, style, boxes):
        region = db.Region()
        for box in boxes:
            region.insert(box.to_itype(self.layout.dbu))
        self.top.shapes(style).insert(region.merged())

    def text(self, style, x, y, string, align="center"):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}[align]
        text.valign = db.VAlign.VAlignCenter
        self.top.shapes(style).insert(text)

    def save(self, png, target, width):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, fill, frame, dither, line_width in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = dither
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "0")
        view.set_config("text-color", "#000000")
        height = round(width * target.height() / target.width())
        # Oversampling shrinks the screen font, so the picture is drawn at its own size.
        view.save_image_with_options(png, width, height, 0, 1, 0, target, False)


# FLOORPLAN
HOLLOW = 1
HATCHED = 5


def floorplan_styles(picture, macro_fill, macro_dither=0):
    return {
        "die": picture.style(0xffffff, 0x808080, HOLLOW),
        "pad": picture.style(0xb8b8b8, 0x909090),
        "spacer": picture.style(0xe0e0e0),
        "bond": picture.style(0x8c8c8c, 0x606060),
        "core": picture.style(0xffffff, 0x000000, HOLLOW, 2),
        "macro": picture.style(macro_fill, 0x1f3b57, macro_dither, 2),
        "corridor": picture.style(0xd62728, 0xd62728, HOLLOW, 3),
        "reserved": picture.style(0x8e44ad, 0x8e44ad, HATCHED, 3),
        "label": picture.style(0x000000, 0xffffff),
    }


def draw_floorplan(picture, styles, data):
    picture.box(styles["die"], data["die"])
    for _, master, box in data["pads"]:
        if master.startswith("bondpad"):
            picture.box(styles["bond"], box)
        elif "Filler" in master or "Corner" in master:
            picture.box(styles["spacer"], box)
        else:
            picture.box(styles["pad"], box)
    picture.box(styles["core"], data["core"])

    # Macros
    for name, master, box in data["macros"]:
        picture.box(styles["macro"], box)
        size = re.search(r"_(\d+x\d+)_", master).group(1)
        centre = box.center()
        picture.text(styles["label"], centre.x, centre.y + 18, short_name(name))
        picture.text(styles["label"], centre.x, centre.y - 18, size)

    # Corridors and their west mouths
    for _, box in data["corridors"]:
        picture.box(styles["corridor"], box)
        centre = box.center()
        picture.text(styles["label"], centre.x, centre.y, f"corridor {box.height():.0f} um")
        picture.text(styles["label"], box.left - 8, centre.y, "mouth", "right")

    square = data["reserved"]
    picture.box(styles["reserved"], square)
    picture.text(styles["label"], square.center().x, square.center().y + 18, "reserved")
    picture.text(styles["label"], square.center().x, square.center().y - 18, f"{square.width():.0f} um")


# LEGEND
# The legend is a strip under the die, one swatch per entry and a note line under them.
def draw_legend(picture, data, entries, note):
    die = data["die"]
    swatch = 60.0
    columns = 4
    spacing = die.width() / columns
    label = picture.style(0x000000, 0xffffff)
    for index, (style, text) in enumerate(entries):
        x = die.left + (index % columns) * spacing
        y = die.bottom - 100 - (index // columns) * 85
        picture.box(style, db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        picture.text(label, x + swatch + 20, y, text, "left")
    rows = (len(entries) + columns - 1) // columns
    bottom = die.bottom - 100 - rows * 85
    picture.text(label, die.left, bottom, note, "left")
    return db.DBox(die.left - 40, bottom - 60, die.right + 40, die.top + 40)


# LAYOUT PICTURE
DENSITY_LEVELS = [
    (0.05, 0xe4ece4),
    (0.25, 0xc8d8c8),
    (0.45, 0xa8c2a8),
    (0.65, 0x88aa88),
    (0.85, 0x6a8f6a),
]


def main():
    data_path, png = sys.argv[1], sys.argv[2]
    data = read_picture_data(data_path)
    picture = Picture()

    # Cell density shading
    shades = [picture.style(colour) for _, colour in DENSITY_LEVELS]
    boxes = [[] for _ in DENSITY_LEVELS]
    size = data["bin"]
    x0, y0 = data["origin"]
    for row, values in data["density"].items():
        for column, value in enumerate(values):
            level = sum(1 for floor, _ in DENSITY_LEVELS if value >= floor) - 1
            if level >= 0:
                x = x0 + column * size
                y = y0 + row * size
                boxes[level].append(db.DBox(x, y, x + size, y + size))
    for shade, level_boxes in zip(shades, boxes):
        picture.region(shade, level_boxes)

    styles = floorplan_styles(picture, 0xa9c4e0)
    draw_floorplan(picture, styles, data)

    # Spare cells
    # A spare is a few microns wide, so each is drawn as a marker that stays visible at the
    # picture's scale. Clusters then show as dark patches.
    spare_style = picture.style(0xe67e22, 0x8a4b0f, 0, 1)
    marker = 6.0
    for box in data["spares"]:
        centre = box.center()
        picture.box(spare_style, db.DBox(centre.x - marker, centre.y - marker, centre.x + marker, centre.y + marker))

    bounds = [floor for floor, _ in DENSITY_LEVELS] + [1.0]
    entries = [
        (shade, f"cells {100 * low:.0f} to {100 * high:.0f}%")
        for shade, low, high in zip(shades, bounds, bounds[1:])
    ]
    entries[-1] = (shades[-1], f"cells {100 * bounds[-2]:.0f}% and over")
    entries += [
        (styles["macro"], "SRAM macro"),
        (styles["corridor"], "corridor"),
        (styles["reserved"], "reserved square"),
        (spare_style, f"spare cell ({len(data['spares'])})"),
        (styles["pad"], "pad cell"),
        (styles["bond"], "bond pad"),
    ]
    target = draw_legend(picture, data, entries, f"Standard cells are shaded by the share of each {size:.1f} um bin that they cover, fillers left out.")
    picture.save(png, target, 1000)


if __name__ == "__main__":
    main()
