#!/usr/bin/env python3
"""Stream a routed DEF to GDS and merge the cells' own layouts.

usage: gds_merge.py --def DEF --lyt LYT --lef LEF... --gds GDS... --out GDS

The DEF is read with the LEFs and the layer map of the platform's KLayout
technology. Each cell placed in it is then given its layout from the GDS
libraries, and stays an instance. A macro with no layout in them (class
BLOCK in its LEF) is left as an empty cell, which sign-off takes as a black
box with its LEF pins. The script exits 1 when a cell has no layout, when the
GDS has no vias, or when reading the written GDS back does not give the DEF's
placements.
"""

import argparse
import collections
import re
import sys

import klayout.db as db


def fail(message):
    print(f"gds_merge: {message}")
    sys.exit(1)


def def_components(path):
    """{master: count} of the DEF's components, and the design's name."""
    text = open(path).read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not design or not section:
        fail(f"{path} has no DESIGN or COMPONENTS")
    found = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M))
    if sum(found.values()) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {sum(found.values())}")
    return design.group(1), found


def blocks(lefs):
    names = set()
    for path in lefs:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", open(path).read(), re.S | re.M):
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                names.add(name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design, placed = def_components(args.def_file)
    macros = blocks(args.lef)

    # Read the DEF with the platform's layer map, and the LEFs named here
    # rather than the technology's, whose paths count from the DEF's folder
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(design)
    if top is None:
        fail(f"no cell {design} after reading {args.def_file}")

    # Cell layouts from the libraries
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-12:
            fail(f"{path} has a database unit of {library.dbu}, the layout {layout.dbu}")
        libraries.append((path, library))
    sources = {}
    for master in placed:
        cell = layout.cell(master)
        if cell is None:
            fail(f"no cell for {master} after reading the DEF")
        for path, library in libraries:
            if library.has_cell(master):
                sources[master] = (path, library.cell(master))
                break
    missing = sorted(set(placed) - set(sources) - macros)
    if missing:
        fail(f"no layout in any GDS for {len(missing)} masters: {', '.join(missing[:10])}")
    for master in placed:
        cell = layout.cell(master)
        cell.clear()
        if master in sources:
            cell.copy_tree(sources[master][1])
    empty = sorted(set(placed) & macros - set(sources))
    for master in empty:
        print(f"{master}: no layout in the GDS given, left as an empty cell")

    # Vias of the routing, outside the cells: every cut layer up to V7 must
    # have some, else the LEF's vias were lost
    masters = [layout.cell(master).cell_index() for master in placed]
    vias = {}
    for name, number in (("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45), ("V5", 55), ("V6", 65), ("V7", 75)):
        shapes = top.begin_shapes_rec(layout.layer(number, 0))
        shapes.unselect_cells(masters)
        vias[name] = db.Region(shapes).count()
    lost = [name for name, count in vias.items() if not count]
    if lost:
        fail(f"no routed vias on {', '.join(lost)}")

    layout.write(args.out)

    # Read back: the same placements of every master
    check = db.Layout()
    check.read(args.out)
    counts = collections.Counter()
    for instance in check.top_cell().each_inst():
        counts[check.cell(instance.cell_index).name] += instance.size()
    if check.top_cell().name != design:
        fail(f"the top cell of {args.out} is {check.top_cell().name}, not {design}")
    differ = [master for master in set(counts) | set(placed) if counts[master] != placed[master]
              and (master in placed or master in sources)]
    if differ:
        fail(f"{args.out} places {len(differ)} masters other than the DEF, first {differ[0]}: "
             f"{counts[differ[0]]} against {placed[differ[0]]}")
    box = check.top_cell().dbbox()
    print(f"{args.out}: top {design}, {sum(placed.values())} instances of {len(placed)} masters, "
          f"{len(empty)} empty macro cells, extent {box.width():.3f} x {box.height():.3f} um")
    print("routed vias: " + ", ".join(f"{name} {count}" for name, count in vias.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
