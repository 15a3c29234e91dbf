#!/usr/bin/env python3
import argparse
import collections
import sys

import klayout.db as db

LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
LABEL_DATATYPE = 5
SUPPLY_USES = ("POWER", "GROUND")


def read_lef(path, macro):
    pins = {}
    obstructions = collections.defaultdict(set)
    size = None
    inside = False
    section = None
    name = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                section, name = "pin", words[1]
                pins[name] = {"use": "SIGNAL", "shapes": set()}
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "USE" and section == "pin":
                pins[name]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                try:
                    box = tuple(round(float(value) * 1000) for value in words[1:5])
                except ValueError:
                    sys.exit(f"{path} line {number}: cannot read {line.strip()}")
                if section == "pin":
                    pins[name]["shapes"].add((layer, box))
                elif section == "obs":
                    obstructions[layer].add(box)
                else:
                    sys.exit(f"{path} line {number}: RECT outside a pin or obstruction")
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                inside = False
    if size is None or not pins:
        sys.exit(f"{path}: no macro {macro} with a size and pins")
    return size, pins, obstructions


def read_gds(path, top_name):
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    for index, (layer, number) in enumerate(LAYERS.items()):
        layer_map.map(db.LayerInfo(number, PIN_DATATYPE), 2 * index)
        layer_map.map(db.LayerInfo(number, LABEL_DATATYPE), 2 * index + 1)
    options.set_layer_map(layer_map, False)
    layout = db.Layout()
    layout.read(path, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"{path}: no cell {top_name}")
    scale = round(0.001 / layout.dbu)
    shapes = {}
    labels = {}
    for layer, number in LAYERS.items():
        pin_index = layout.find_layer(number, PIN_DATATYPE)
        label_index = layout.find_layer(number, LABEL_DATATYPE)
        shapes[layer] = []
        labels[layer] = []
        if pin_index is not None:
            for shape in top.shapes(pin_index).each():
                if shape.is_box() or shape.is_polygon() or shape.is_path():
                    box = shape.bbox()
                    if not shape.is_box() and shape.polygon.num_points() != 4:
                        sys.exit(f"{path}: pin shape on {layer} at {box} is not a rectangle")
                    shapes[layer].append(tuple(value // scale for value in (box.left, box.bottom, box.right, box.top)))
        if label_index is not None:
            for shape in top.shapes(label_index).each():
                if shape.is_text():
                    labels[layer].append((shape.text.string, shape.text.x // scale, shape.text.y // scale))
    box = top.bbox()
    return (box.right // scale, box.top // scale), shapes, labels


def edges(box, size):
    found = []
    if box[0] == 0:
        found.append("west")
    if box[2] == size[0]:
        found.append("east")
    if box[1] == 0:
        found.append("south")
    if box[3] == size[1]:
        found.append("north")
    return found


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="cavity_feedforward")
    parser.add_argument("--expect-fail", action="store_true", help="exit 0 only if LEF and GDS disagree")
    args = parser.parse_args()

    size, lef_pins, obstructions = read_lef(args.lef, args.top)
    gds_size, gds_shapes, gds_labels = read_gds(args.gds, args.top)
    errors = []
    if gds_size != size:
        errors.append(f"GDS extent {gds_size} differs from the LEF size {size} (nm)")

    # GDS PINS
    # A signal pin is the pin shape under its label. Supply straps carry one label for each net, so
    # an unlabelled met5 pin shape is matched to the LEF by its geometry alone.
    gds_pins = collections.defaultdict(set)
    unlabelled = []
    for layer, shapes in gds_shapes.items():
        for box in shapes:
            names = {text for text, x, y in gds_labels[layer] if box[0] <= x <= box[2] and box[1] <= y <= box[3]}
            if len(names) > 1:
                errors.append(f"GDS pin shape {box} on {layer} carries labels {sorted(names)}")
            for text in names:
                gds_pins[text].add((layer, box))
            if not names:
                unlabelled.append((layer, box))
    for layer, labels in gds_labels.items():
        for text, x, y in labels:
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in gds_shapes[layer]):
                errors.append(f"GDS label {text} on {layer} lies on no pin shape")

    # SIGNAL PINS
    table = collections.Counter()
    signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in SUPPLY_USES}
    for name, pin in sorted(signals.items()):
        if name not in gds_pins:
            errors.append(f"LEF pin {name} has no labelled pin shape in the GDS")
            continue
        if pin["shapes"] != gds_pins[name]:
            errors.append(f"{name}: LEF {sorted(pin['shapes'])}, GDS {sorted(gds_pins[name])}")
            continue
        for layer, box in pin["shapes"]:
            sides = edges(box, size)
            if len(sides) != 1:
                errors.append(f"{name} on {layer} touches {sides or 'no'} die edge")
            table[(sides[0] if sides else "none", layer)] += 1
    supplies = {name for name, pin in lef_pins.items() if pin["use"] in SUPPLY_USES}
    for name in sorted(set(gds_pins) - set(signals) - supplies):
        errors.append(f"GDS pin {name} is not in the LEF")

    # SUPPLY PINS
    supply_rects = collections.Counter()
    stubs = 0
    inner = 0
    for name in sorted(supplies):
        for layer, box in lef_pins[name]["shapes"]:
            if box not in gds_shapes[layer]:
                errors.append(f"{name} strap {box} on {layer} is no pin shape in the GDS")
            if edges(box, size) != ["west", "east"]:
                errors.append(f"{name} strap {box} does not run from the west to the east edge")
            supply_rects[(name, layer)] += 1
        if not any(entry in lef_pins[name]["shapes"] for entry in gds_pins.get(name, ())):
            errors.append(f"no GDS label of {name} lies on one of its LEF straps")
    supply_shapes = {entry for name in supplies for entry in lef_pins[name]["shapes"]}
    for layer, box in unlabelled + [entry for name in supplies for entry in gds_pins.get(name, ())]:
        if (layer, box) in supply_shapes:
            continue
        if any(layer == strap_layer and contains(strap, box) for strap_layer, strap in supply_shapes):
            stubs += 1
        elif box in obstructions.get(layer, ()):
            inner += 1
        else:
            errors.append(f"GDS pin shape {box} on {layer} is neither a LEF pin nor a LEF obstruction")

    print(f"LEF {args.lef}: {len(signals)} signal pins, supplies {', '.join(sorted(supplies))}")
    print(f"GDS {args.gds}: {sum(len(shapes) for shapes in gds_shapes.values())} pin shapes, "
          f"{sum(len(labels) for labels in gds_labels.values())} labels")
    print("signal pins by edge and layer (LEF and GDS agree on these):")
    for (side, layer), count in sorted(table.items()):
        print(f"  {side:<6} {layer:<5} {count}")
    for (name, layer), count in sorted(supply_rects.items()):
        print(f"  {name} {layer}: {count} pin rectangles")
    print(f"  GDS supply pin shapes inside a LEF strap: {stubs}; "
          f"GDS supply pin shapes that the LEF gives as met5 obstructions: {inner}")
    for error in errors[:40]:
        print("FAIL " + error)
    if len(errors) > 40:
        print(f"... and {len(errors) - 40} more")
    print(f"{len(errors)} differences, {'refused' if errors else 'passed'}")
    if args.expect_fail:
        sys.exit(0 if errors else 1)
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
