#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    if path:
        text = open(path).read()
        for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text):
            names[(int(layer), int(datatype))] = name
    return names


def top_cell(layout, path):
    tops = list(layout.top_cells())
    if len(tops) != 1:
        sys.exit(f"layer_changes: {path} has {len(tops)} top cells")
    return tops[0]


def placements(layout, top):
    found = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        key = (name, str(instance.trans))
        found[key] = found.get(key, 0) + 1
    return found


def layers_drawn(layout, names):
    drawn = set()
    for name in names:
        cell = layout.cell(name)
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                drawn.add((info.layer, info.datatype))
    return drawn


def top_shapes(layout, top):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.shapes(index))
        if not region.is_empty():
            shapes[(info.layer, info.datatype)] = region
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", help="the kit's layer properties, for the layers' names")
    args = parser.parse_args()
    names = layer_names(args.layers)

    def label(key):
        return names.get(key, f"{key[0]}/{key[1]}")

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append((layout, top_cell(layout, path)))
    (old, old_top), (new, new_top) = layouts

    # cells placed in the top, by master and transformation
    old_places = placements(old, old_top)
    new_places = placements(new, new_top)
    removed = sorted(key for key in old_places if old_places[key] > new_places.get(key, 0))
    added = sorted(key for key in new_places if new_places[key] > old_places.get(key, 0))
    print(f"cell placements removed {len(removed)}, added {len(added)}")
    for kind, keys in (("removed", removed), ("added", added)):
        vias = [name for name, _ in keys if name.startswith("VIA")]
        if vias:
            print(f"  {kind} vias: {len(vias)}")
        for name, trans in keys:
            if not name.startswith("VIA"):
                print(f"  {kind} {name} {trans}")
    cells = {name for name, _ in removed + added if not name.startswith("VIA")}
    base = layers_drawn(old, {name for name in cells if old.has_cell(name)}) | \
        layers_drawn(new, {name for name in cells if new.has_cell(name)})
    via_layers = layers_drawn(old, {name for name, _ in removed if name.startswith("VIA")}) | \
        layers_drawn(new, {name for name, _ in added if name.startswith("VIA")})
    print("layers of the cells: " + " ".join(label(key) for key in sorted(base)))
    print("layers of the vias: " + " ".join(label(key) for key in sorted(via_layers)))

    # the top cell's own shapes: wires, vias, pins and the grid
    old_shapes = top_shapes(old, old_top)
    new_shapes = top_shapes(new, new_top)
    changed = []
    for key in sorted(set(old_shapes) | set(new_shapes)):
        before = old_shapes.get(key, db.Region())
        after = new_shapes.get(key, db.Region())
        gone = before - after
        came = after - before
        if gone.is_empty() and came.is_empty():
            continue
        changed.append(key)
        print(f"top shapes {label(key)}: area removed {gone.area() / 1e6:.3f} um2, added {came.area() / 1e6:.3f} um2")
    print("layers with changed top shapes: " + (" ".join(label(key) for key in changed) or "none"))
    print("layers changed in all: " + " ".join(label(key) for key in sorted(base | via_layers | set(changed))))


if __name__ == "__main__":
    main()
