#!/usr/bin/env python3
"""Cell area of a layout by class, from its DEF, the kit's LEFs and its synthesized netlist.

  cell_area.py LAYOUT.def --netlist SYNTH.v --lef A.lef [--lef B.lef ...] [--json OUT.json]

Classes, from each cell's name as the flow's steps give it and its master:
  registers        flip-flops and latches (with the scan flops swapped in at the
                   floorplan; their growth over the synthesized flop is shown apart)
  clock gates      integrated clock gates
  clock tree       the trees' buffers and the macros' clock buffers
  logic            cells of the synthesized netlist, at their synthesized size
  sizing           area that repair added or took by resizing synthesized cells
  setup buffers    buffers of setup repair (rebuffer, split) and its remapped gates
  electrical       buffers of slew, capacitance, fanout and length repair
  port buffers     buffers behind input ports (the routed ECO's eco_port too) and in
                   front of scan outputs
  hold buffers     buffers of hold repair, at any stage
  ties             tie cells of the flow's constant nets
  ECO patch        cells of a functional patch (eco_, eco1_)
  spares           spare cells of the tape-out database (spare_)
  taps             tap and end cells
Fill and decap are left out. A cell that no rule names stops the script, so
that a new kind of cell is never counted silently in a class.
"""

import argparse
import collections
import gzip
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
RULES = [
    ("spares", re.compile(r"^spare_")),
    ("hold buffers", re.compile(r"^(hold|eco_hold)\d*")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clknet|cts_)")),
    ("setup buffers", re.compile(r"^(rebuffer|split|remap|gate_clone|clone)\d*")),
    ("electrical", re.compile(r"^(load_slew|max_cap|max_length|fanout|wire)\d*")),
    ("port buffers", re.compile(r"^(input|output)\d+$|^scan_out_buffer|^eco_port\d*$")),
    ("ECO patch", re.compile(r"^eco(1_|_)")),
]
ORDER = ["registers", "scan growth", "clock gates", "clock tree", "logic", "sizing", "setup buffers",
         "electrical", "port buffers", "hold buffers", "ties", "ECO patch", "spares", "taps"]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", block.group(2))
            sizes[block.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"cell_area: {path} has no COMPONENTS")
    return [(m.group(1).replace("\\", ""), m.group(2))
            for m in re.finditer(r"^\s*- (\S+) (\S+)", section.group(1), re.M)]


def read_netlist(path, sizes):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w[\w\[\]\.]*)\s*\(", text, re.M):
        master, name = match.groups()
        if master in sizes:
            cells[name.lstrip("\\")] = master
    if not cells:
        sys.exit(f"cell_area: no cells of the kit in {path}")
    return cells


def classify(components, synthesized, sizes):
    area = collections.Counter()
    count = collections.Counter()
    unknown = []
    for name, master in components:
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            sys.exit(f"cell_area: no LEF size for {master} ({name})")
        size = sizes[master]
        if master.startswith("fakeram"):
            continue
        if master.startswith("TAPCELL"):
            kind = "taps"
        elif master.startswith(("TIEHI", "TIELO")) and not name.startswith("spare_"):
            kind = "ties"
        elif master.startswith("ICG"):
            kind = "clock gates"
        elif SEQUENTIAL.match(master) and not name.startswith("spare_"):
            kind = "registers"
            start = synthesized.get(name)
            if start is not None and start != master:
                # The scan flop's growth over the synthesized flop
                area["scan growth"] += size - sizes[start]
                count["scan growth"] += 1
                size = sizes[start]
        else:
            kind = None
            for label, pattern in RULES:
                if pattern.match(name):
                    kind = label
                    break
            if kind is None:
                start = synthesized.get(name)
                if start is None:
                    unknown.append((name, master))
                    continue
                kind = "logic"
                if start != master and sizes[start] != size:
                    area["sizing"] += size - sizes[start]
                    count["sizing"] += 1
                    size = sizes[start]
        area[kind] += size
        count[kind] += 1
    if unknown:
        for name, master in unknown[:20]:
            print(f"cell_area: no class for {name} ({master})", file=sys.stderr)
        sys.exit(f"cell_area: {len(unknown)} cells of no class")
    return area, count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    components = read_def(args.layout)
    synthesized = read_netlist(args.netlist, sizes)
    area, count = classify(components, synthesized, sizes)
    total = sum(area[k] for k in ORDER if k != "taps")
    print(f"Cell area of {args.layout} by class (synthesized netlist {args.netlist})")
    print(f"{'class':16s} {'cells':>8s} {'um2':>10s} {'share':>7s}")
    for kind in ORDER:
        note = " (cells resized by repair; flavour swaps keep their area)" if kind == "sizing" else " (scan flops over synthesized flops)" \
            if kind == "scan growth" else ""
        print(f"{kind:16s} {count[kind]:8d} {area[kind]:10.1f} {100.0 * area[kind] / total:6.1f}%{note}")
    print(f"{'cells, no taps':16s} {sum(count[k] for k in ORDER if k not in ('taps', 'sizing', 'scan growth')):8d} "
          f"{total:10.1f}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"layout": args.layout, "area_um2": {k: round(area[k], 2) for k in ORDER},
                       "cells": {k: count[k] for k in ORDER}, "total_um2": round(total, 2)}, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
