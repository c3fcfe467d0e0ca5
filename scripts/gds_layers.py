#!/usr/bin/env python3
"""Which GDS layers of a layout differ from another's.

    gds_layers.py OLD.gds NEW.gds [--top ncs]

Both layouts are flattened hierarchically and compared layer by layer by XOR.
Prints each layer with its shape count in both and the area of the XOR, and
exits 1 when a layer cannot be read or a top cell is missing.
"""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", default="ncs")
    args = parser.parse_args()

    layouts = []
    for path in (args.old, args.new):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            print(f"gds_layers: no cell {args.top} in {path}")
            return 1
        layouts.append(layout)

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    changed = 0
    print(f"{'layer':>9} {'shapes old':>12} {'shapes new':>12} {'XOR um2':>12}")
    for key in sorted(keys):
        regions = []
        counts = []
        for layout in layouts:
            index = layout.find_layer(db.LayerInfo(*key))
            top = layout.cell(args.top)
            if index is None:
                regions.append(db.Region())
                counts.append(0)
                continue
            iterator = top.begin_shapes_rec(index)
            regions.append(db.Region(iterator, store))
            counts.append(regions[-1].count())
        area = (regions[0] ^ regions[1]).area() * layouts[0].dbu ** 2
        if area > 0:
            changed += 1
        print(f"{key[0]:>5}/{key[1]:<3} {counts[0]:>12} {counts[1]:>12} {area:>12.4f}")
    print(f"gds_layers: {changed} of {len(keys)} layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
