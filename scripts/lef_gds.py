#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_gds.py: hand-off LEF abstract against the merged GDS
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict

import pya

REMOVED_LAYERS = ("M8", "M9", "V7", "V8")
REPORT_LIMIT = 10


def read_layer_map(path):
    """Layer name (M4, M4.PIN, M4.LABEL, ...) to (layer, datatype), from the technology file."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        found.setdefault(name, (int(layer), int(datatype)))
    if not found:
        sys.exit(f"FAIL lef_gds: {path} holds no layer map")
    return found


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

def read_abstract(path):
    """Size, pin rectangles {pin: [(layer, box)]}, obstruction layers and every layer the macro names."""
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    size = None
    pins = {}
    obstructions = set()
    layers = Counter()
    pin = None
    layer = None
    in_macro = False
    in_obstruction = False
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if in_macro:
                sys.exit(f"FAIL lef_gds: {path} holds more than one macro")
            in_macro = True
        elif not in_macro:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "OBS":
            pin = None
            in_obstruction = True
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
            layers[layer] += 1
            if in_obstruction:
                obstructions.add(layer)
        elif words[0] in ("RECT", "POLYGON") and pin is not None:
            if words[0] == "POLYGON":
                sys.exit(f"FAIL lef_gds: {path}: pin {pin} has a polygon, which this check does not read")
            values = [float(word) for word in words[1:] if word != "MASK"][-4:]
            pins[pin].append((layer, values))
    if size is None:
        sys.exit(f"FAIL lef_gds: {path} gives no SIZE")
    return size, pins, obstructions, layers


def read_def_pin_count(path):
    """The count in the PINS header and the number of pins listed under it."""
    declared = None
    listed = 0
    with open(path) as handle:
        for line in handle:
            if declared is None:
                match = re.match(r"^PINS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
            elif line.startswith("END PINS"):
                return declared, listed
            elif line.lstrip().startswith("- "):
                listed += 1
    sys.exit(f"FAIL lef_gds: {path} has no PINS section")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("layer_map", help="KLayout technology file of the kit")
    parser.add_argument("--top", default="dmap")
    arguments = parser.parse_args()

    layer_map = read_layer_map(arguments.layer_map)
    size, pins, obstructions, lef_layers = read_abstract(arguments.lef)
    def_declared, def_listed = read_def_pin_count(arguments.def_file)

    layout = pya.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"FAIL lef_gds: {arguments.gds} has no cell {arguments.top}")
    faults = []

    # Shapes are compared in database units, not in microns, to avoid rounding
    def to_box(left, bottom, right, top_edge):
        return pya.Box(*(round(value / layout.dbu) for value in (left, bottom, right, top_edge)))

    # Outline
    outline = top.bbox()
    expected = to_box(0, 0, size[0], size[1])
    print(f"INFO lef_gds: LEF SIZE {size[0]:.3f} x {size[1]:.3f} um, GDS {arguments.top} box "
          f"{outline.to_dtype(layout.dbu)}")
    if outline != expected:
        faults.append(f"GDS box {outline.to_dtype(layout.dbu)} is not the LEF outline {expected.to_dtype(layout.dbu)}")

    # Pin shapes and labels
    pin_shapes = {}
    labels = defaultdict(list)
    for name in {layer for _, shapes in pins.items() for layer, _ in shapes}:
        for kind in ("PIN", "LABEL"):
            if f"{name}.{kind}" not in layer_map:
                sys.exit(f"FAIL lef_gds: the layer map has no {name}.{kind}")
        index = layout.find_layer(*layer_map[f"{name}.PIN"])
        pin_shapes[name] = [] if index is None else [shape.bbox() for shape in top.shapes(index).each()]
        index = layout.find_layer(*layer_map[f"{name}.LABEL"])
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels[name].append((shape.text_string, shape.text_pos))
    rectangles = 0
    matched = 0
    for pin, shapes in pins.items():
        if not shapes:
            faults.append(f"LEF pin {pin} has no shape")
        for layer, values in shapes:
            rectangles += 1
            box = to_box(*values)
            covering = [gds_box for gds_box in pin_shapes[layer] if gds_box.contains(box.p1) and gds_box.contains(box.p2)]
            named = [gds_box for gds_box in covering
                     if any(text == pin and gds_box.contains(position) for text, position in labels[layer])]
            if not covering:
                faults.append(f"LEF pin {pin} {layer} {box.to_dtype(layout.dbu)} has no GDS pin shape over it")
            elif not named:
                faults.append(f"LEF pin {pin} {layer} {box.to_dtype(layout.dbu)} has no label {pin} in its GDS pin shape")
            else:
                matched += 1
    gds_pins = sum(len(shapes) for shapes in pin_shapes.values())
    gds_labels = sum(len(texts) for texts in labels.values())
    print(f"INFO lef_gds: {len(pins)} LEF pins with {rectangles} shapes, {matched} matched by "
          f"{gds_pins} GDS pin shapes and {gds_labels} labels on {', '.join(sorted(pin_shapes))}")

    # Every metal drawn in the GDS is blocked in the abstract
    metals = sorted(name for name in layer_map if re.fullmatch(r"M\d", name) and name not in REMOVED_LAYERS)
    drawn = []
    for name in metals:
        index = layout.find_layer(*layer_map[name])
        if index is not None and any(cell.shapes(index).size() for cell in layout.each_cell()):
            drawn.append(name)
    for name in drawn:
        if name not in obstructions:
            faults.append(f"GDS draws {name}, which the LEF does not block")
    print(f"INFO lef_gds: GDS draws {', '.join(drawn)}; LEF blocks {', '.join(sorted(obstructions))}")

    # Layers the die does not have
    removed_numbers = {layer_map[name][0]: name for name in REMOVED_LAYERS if name in layer_map}
    if len(removed_numbers) != len(REMOVED_LAYERS):
        sys.exit(f"FAIL lef_gds: the layer map lacks one of {', '.join(REMOVED_LAYERS)}")
    above = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in removed_numbers:
            count = sum(cell.shapes(index).size() for cell in layout.each_cell())
            if count:
                faults.append(f"GDS holds {count} shapes on {info.layer}/{info.datatype} "
                              f"({removed_numbers[info.layer]})")
            above += count
    named_above = {name: lef_layers[name] for name in REMOVED_LAYERS if lef_layers[name]}
    for name, count in named_above.items():
        faults.append(f"LEF names {name} in {count} layer statements")
    print(f"INFO lef_gds: {above} GDS shapes and {sum(named_above.values())} LEF layer statements on "
          f"{', '.join(REMOVED_LAYERS)}")

    # Pin count
    print(f"INFO lef_gds: DEF PINS {def_declared} with {def_listed} listed, LEF {len(pins)} pins")
    if not (def_declared == def_listed == len(pins)):
        faults.append(f"LEF has {len(pins)} pins, the DEF declares {def_declared} and lists {def_listed}")

    for fault in faults[:REPORT_LIMIT]:
        print(f"FAIL lef_gds: {fault}")
    if len(faults) > REPORT_LIMIT:
        print(f"FAIL lef_gds: {len(faults) - REPORT_LIMIT} more faults")
    if faults:
        sys.exit(1)
    print(f"PASS lef_gds: outline, {matched} pin shapes with their labels, no {'/'.join(REMOVED_LAYERS)}, "
          f"{len(pins)} pins as in the DEF")


if __name__ == "__main__":
    main()
