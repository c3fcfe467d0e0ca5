#!/usr/bin/env python3
"""Share of SLVT cells among the placed standard cells of a DEF.

usage: vt_share.py DEF [--limit PERCENT] [--unit-limit PERCENT]

Cells are told apart by the kit's name endings (_L, _R, _SL). Taps, fillers
and decaps are left out, and so are macros. The share is by count, and the
share of area follows for information when the cell LEFs are given. The
script exits 1 above the limit (32% by default) and 2 on a DEF it can't read.
With --unit-limit, each unit (the first part of a cell's name, one of the
plan's units), and the cells at the top level together, must also stay at or
under that share. The main reset synchronizer (u_rst_main) belongs to the top
level, as in the plan's table of units. The spare cells (spare_*), which are
SLVT by rule, are counted apart.
"""

import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def placed_cells(path):
    """Master names of the placed or fixed components."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"vt_share: {error}")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        print(f"vt_share: {path} has no COMPONENTS section")
        sys.exit(2)
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(2), re.S | re.M)
    if len(entries) != int(section.group(1)):
        print(f"vt_share: {path} declares {section.group(1)} components and lists {len(entries)}")
        sys.exit(2)
    cells = []
    for name, master, rest in entries:
        if not re.search(r"\+\s+(PLACED|FIXED)", rest):
            print(f"vt_share: {name} is not placed")
            sys.exit(2)
        cells.append((name.replace("\\", ""), master))
    return cells


UNITS = {"u_capture", "u_window", "u_aligner", "u_corr", "u_peak", "u_xform", "u_sss",
         "u_subtract", "u_seq", "u_link"}


def unit_of(name):
    if name.startswith("spare_"):
        return "spare cells"
    found = re.match(r"(u_\w+)\.", name)
    return found.group(1) if found and found.group(1) in UNITS else "top level"


def cell_areas(lefs):
    areas = {}
    for path in lefs:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              open(path).read(), re.S | re.M):
            areas[name] = float(width) * float(height)
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=32.0)
    parser.add_argument("--unit-limit", type=float, help="share that no unit may pass")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the share of area")
    args = parser.parse_args()

    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    areas = {flavour: 0.0 for flavour in FLAVOURS.values()}
    sizes = cell_areas(args.lef)
    others = set()
    units = {}
    for name, master in placed_cells(args.def_file):
        if PHYSICAL.match(master):
            continue
        found = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if not found:
            others.add(master)
            continue
        flavour = FLAVOURS[found.group(1)]
        counts[flavour] += 1
        unit = units.setdefault(unit_of(name), [0, 0])
        unit[0] += 1
        unit[1] += flavour == "SLVT"
        if args.lef:
            if master not in sizes:
                print(f"vt_share: {master} is in no LEF given")
                sys.exit(2)
            areas[flavour] += sizes[master]

    total = sum(counts.values())
    if not total:
        print("vt_share: no standard cells found")
        sys.exit(2)
    for flavour in FLAVOURS.values():
        line = f"{flavour:5s} {counts[flavour]:7d} cells  {100.0 * counts[flavour] / total:5.1f} %"
        if args.lef:
            line += f"  {areas[flavour]:9.1f} um2  {100.0 * areas[flavour] / sum(areas.values()):5.1f} % of area"
        print(line)
    print(f"other masters left out: {', '.join(sorted(others)) or 'none'}")
    share = 100.0 * counts["SLVT"] / total
    verdict = "ok" if share <= args.limit else "FAIL"
    print(f"{verdict}  SLVT share {share:.1f} % of {total} cells (limit {args.limit:g} %)")
    failed = share > args.limit
    if args.unit_limit is not None:
        for unit, (cells, slvt) in sorted(units.items(), key=lambda item: -item[1][0]):
            unit_share = 100.0 * slvt / cells
            if unit == "spare cells":
                print(f"--    {unit:12s} {slvt:6d} of {cells:6d} SLVT  {unit_share:5.1f} %  (SLVT by rule)")
                continue
            good = unit_share <= args.unit_limit
            failed |= not good
            print(f"{'ok' if good else 'FAIL':4s}  {unit:12s} {slvt:6d} of {cells:6d} SLVT  {unit_share:5.1f} %"
                  f"  (limit {args.unit_limit:g} %)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
