#!/usr/bin/env python3
# No shape on TopMetal2 in a GDS: the chip's power grid owns that layer.
#
# usage: $PYTHON_EXE scripts/check_gds_layers.py [--layer-map MAP] GDS...

import argparse
import os
import sys

import klayout.db as db

LAYER = "TopMetal2"


def layer_numbers(map_file, name):
    numbers = set()
    with open(map_file) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) >= 4 and not line.startswith("#") and fields[0] == name:
                numbers.add(int(fields[2]))
    return numbers


def shapes_on(gds, numbers):
    layout = db.Layout()
    layout.read(gds)
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        for cell in layout.each_cell():
            shapes = cell.shapes(index)
            if shapes.size() > 0:
                box = cell.bbox_per_layer(index).to_dtype(layout.dbu)
                found.append((cell.name, info.layer, info.datatype, shapes.size(), box))
    return layout, found


def main():
    default_map = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                               "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    parser = argparse.ArgumentParser()
    parser.add_argument("--layer-map", default=default_map)
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()

    numbers = layer_numbers(args.layer_map, LAYER)
    if not numbers:
        print(f"FAIL: {LAYER} is not in {args.layer_map}")
        return 1

    failures = 0
    for gds in args.gds:
        if not os.path.isfile(gds):
            print(f"FAIL: {gds} is missing")
            failures += 1
            continue
        layout, found = shapes_on(gds, numbers)
        tops = ", ".join(cell.name for cell in layout.top_cells())
        layers = sorted({(layout.get_info(i).layer, layout.get_info(i).datatype) for i in layout.layer_indexes()})
        print(f"{gds}: top {tops}, {layout.cells()} cells, {len(layers)} layers")
        if not found:
            print(f"ok: no shape on {LAYER} (GDS layer {', '.join(map(str, sorted(numbers)))})")
            continue
        failures += 1
        for cell, layer, datatype, count, box in found:
            print(f"FAIL: {count} shapes on {LAYER} {layer}/{datatype} in cell {cell}, within {box}")

    if failures:
        print(f"check_gds_layers: {failures} of {len(args.gds)} files fail")
        return 1
    print(f"check_gds_layers: no {LAYER} in {len(args.gds)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
