#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mask_changes.py: GDS layers whose shapes differ between two layouts
# ----------------------------------------------------------------------------
#
#   mask_changes.py RELEASE.gds CHANGED.gds LAYER_PROPERTIES.lyp OUT.txt [PICTURE.png]
#
# Each layer's shapes are merged over the whole hierarchy in both layouts
# and compared by XOR. A layer that only one layout holds counts as changed.
# The table names each layer as the layer properties do and gives the area
# of the difference; the last line lists the changed layers. The picture
# draws the differences, widened to be seen, over the release's metal.

import re
import sys

import klayout.db as db
import klayout.lay as lay

PICTURE_WIDTH = 1600
SHOWN_METALS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
CHANGE_LAYER = db.LayerInfo(1000, 0)


def layer_names(path):
    names = {}
    with open(path) as handle:
        for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", handle.read()):
            names[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask_changes: {path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit("usage: mask_changes.py RELEASE.gds CHANGED.gds LAYER_PROPERTIES.lyp OUT.txt [PICTURE.png]")
    release_path, changed_path, properties, out = sys.argv[1:5]
    names = layer_names(properties)
    release, release_top = read(release_path)
    changed, changed_top = read(changed_path)
    if release_top.name != changed_top.name:
        sys.exit(f"mask_changes: top cells {release_top.name} and {changed_top.name} differ")

    layers = {}
    for layout, side in ((release, 0), (changed, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

    store = db.DeepShapeStore()
    rows = []
    changed_layers = []
    differences = db.Region()
    for key in sorted(layers):
        release_index, changed_index = layers[key]
        name = names.get(key, "unnamed")
        if release_index is None or changed_index is None:
            rows.append(f"{key[0]:>4}/{key[1]:<4} {name:<24} {'only in ' + ('change' if release_index is None else 'release'):>16}")
            changed_layers.append(name)
            continue
        before = db.Region(release_top.begin_shapes_rec(release_index), store)
        after = db.Region(changed_top.begin_shapes_rec(changed_index), store)
        difference = before ^ after
        area = difference.area() * release.dbu ** 2
        rows.append(f"{key[0]:>4}/{key[1]:<4} {name:<24} {area:>12.4f} um2")
        if not difference.is_empty():
            changed_layers.append(name)
            differences.insert(difference)

    with open(out, "w") as handle:
        handle.write(f"# {release_path} against {changed_path}: area of the XOR per layer\n")
        handle.write("\n".join(rows) + "\n")
        handle.write("changed: " + (", ".join(changed_layers) if changed_layers else "none") + "\n")
    print(f"mask_changes: {len(changed_layers)} of {len(layers)} layers changed: {', '.join(changed_layers) or 'none'}")
    if len(sys.argv) == 6:
        draw(release, release_top, names, differences, sys.argv[5])


def draw(release, top, names, differences, path):
    """The release's metal in pale colours with the differences on top."""
    change = release.layer(CHANGE_LAYER)
    top.shapes(change).insert(differences.sized(int(0.4 / release.dbu)).merged())
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(release, False)
    view.max_hier()
    view.clear_layers()
    for index in release.layer_indexes():
        info = release.get_info(index)
        name = names.get((info.layer, info.datatype), "")
        if name.split()[:1] and name.split()[0] in SHOWN_METALS and name.endswith("drawing"):
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = node.frame_color = 0xd8d8d8
            node.dither_pattern = 1
            view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = f"{CHANGE_LAYER.layer}/{CHANGE_LAYER.datatype}@1"
    node.fill_color = node.frame_color = 0xd01010
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    box = top.bbox()
    view.save_image(path, PICTURE_WIDTH, int(PICTURE_WIDTH * box.height() / box.width()))


if __name__ == "__main__":
    main()
