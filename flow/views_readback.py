import sys
from collections import Counter

import klayout.db as db


# LEF
def read_lef(path):
    macro = {"pins": {}}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "ports": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["ports"].append((layer, db.DBox(*map(float, words[1:5]))))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
    return macro


# LAYER MAP
# Each LEF layer gives its pin shapes (PIN), its label layer (NAME layer/PIN) and its fill.
def read_map(path):
    layers = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 4 or words[0].startswith("#"):
                continue
            number = (int(words[2]), int(words[3]))
            if words[0] == "NAME" and words[1].endswith("/PIN"):
                layers.setdefault(words[1][:-4], {})["label"] = number
            elif words[1] == "PIN,LEFPIN":
                layers.setdefault(words[0], {})["pin"] = number
            elif words[1] == "FILL":
                layers.setdefault(words[0], {})["fill"] = number
    return layers


def main(lef_path, gds_path, map_path):
    faults = []
    macro = read_lef(lef_path)
    layers = read_map(map_path)
    layout = db.Layout()
    layout.read(gds_path)

    # CELL AND SIZE
    tops = layout.top_cells()
    if len(tops) != 1:
        faults.append(f"the GDS has {len(tops)} top cells")
    top = tops[0]
    box = top.dbbox()
    width, height = macro["size"]
    print(f"cell      LEF {macro['name']}  GDS {top.name}")
    print(f"size um   LEF {width:g} x {height:g}  GDS {box.width():g} x {box.height():g} from ({box.left:g}, {box.bottom:g})")
    if top.name != macro["name"]:
        faults.append("the cell names differ")
    if abs(box.width() - width) > layout.dbu or abs(box.height() - height) > layout.dbu or box.left != 0 or box.bottom != 0:
        faults.append("the GDS outline is not the LEF size at the origin")

    # PINS
    # Every LEF port must lie on pin shapes of its layer in the GDS, every pin must be labelled
    # inside one of its ports, and every label must lie inside a port of its name and layer.
    # The supply pins also list the grid straps, which the GDS draws as pin shapes without labels.
    labels = []
    for name, numbers in layers.items():
        index = layout.find_layer(*numbers["label"]) if "label" in numbers else None
        if index is not None:
            labels += [(name, shape.text_string, shape.text_dpos) for shape in top.shapes(index).each(db.Shapes.STexts)]
    ports = []
    for pin_name, pin in macro["pins"].items():
        ports += [(layer, pin_name, rect) for layer, rect in pin["ports"]]
    for layer, pin_name, rect in ports:
        index = layout.find_layer(*layers[layer]["pin"])
        if index is None or top.begin_shapes_rec_touching(index, rect).at_end():
            faults.append(f"{pin_name}: no {layer} pin shape in the GDS under the LEF port {rect}")
    placed = set()
    for layer, text, point in labels:
        if any(port[0] == layer and port[1] == text and port[2].contains(point) for port in ports):
            placed.add(text)
        else:
            faults.append(f"GDS label {text} on {layer} at {point} lies in no LEF port of that name")
    for pin_name in sorted(set(macro["pins"]) - placed):
        faults.append(f"{pin_name}: no GDS label inside its LEF ports")
    pin_layers = Counter(port[0] for port in ports)
    label_layers = Counter(label[0] for label in labels)
    signal = sum(1 for pin in macro["pins"].values() if pin["use"] == "SIGNAL")
    print(f"pins      LEF {len(macro['pins'])} ({signal} signal) in {len(ports)} ports  GDS {len({label[1] for label in labels})} names in {len(labels)} labels")
    print(f"layers    LEF ports {dict(pin_layers)}  GDS labels {dict(label_layers)}")
    if set(label_layers) - set(pin_layers):
        faults.append("the GDS labels pins on layers that the LEF does not use")

    # SEAL RING AND FILL
    seal = [layout.cell(index) for index in top.each_child_cell() if layout.cell(index).name.startswith("sealring")]
    seal_box = seal[0].dbbox() if seal else None
    print(f"seal ring {seal[0].name + ' ' + str(seal_box) if seal else 'none'}")
    if not seal or seal_box != box:
        faults.append("no seal ring cell along the die edge")
    fill = {}
    for name, numbers in layers.items():
        index = layout.find_layer(*numbers["fill"]) if "fill" in numbers else None
        if index is not None:
            walker = top.begin_shapes_rec(index)
            shapes = 0
            while not walker.at_end():
                shapes += 1
                walker.next()
            if shapes:
                fill[name] = shapes
    print(f"fill      {fill}")
    if not fill:
        faults.append("no metal fill")

    for fault in faults:
        print(f"VIEWS FAIL: {fault}")
    print("VIEWS FAIL layout" if faults else "VIEWS PASS layout")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
