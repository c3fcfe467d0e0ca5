#!/usr/bin/env python3
"""Starting utilization and aspect ratio of the floorplan.

usage: outline_check.py FLOORPLAN_DEF --lef LEF [--lef LEF ...]

Utilization is the area of the standard cells and macros over the core, the
bounding box of the rows; taps, fillers and decaps don't count. The aspect
ratio is the die's width over its height. The script prints both figures and
exits 1 when one is off its target, 2 when it can't read its inputs.
"""

import argparse
import re
import sys

UTILIZATION = (46.0, 1.0)    # percent, and the tolerance in points
ASPECT_RATIO = (1.4, 0.01)


def fail(message):
    print(f"outline_check: {message}")
    sys.exit(2)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(error)


def masters(paths):
    found = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", read(path), re.S | re.M):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not kind or not size:
                fail(f"{name} in {path} has no CLASS or SIZE")
            found[name] = (kind.group(1).split(), float(size.group(1)) * float(size.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float,
                        help=f"target utilization in %% (default {UTILIZATION[0]:g}, the release outline's)")
    parser.add_argument("--die-area-max", type=float, help="largest die area in um2")
    args = parser.parse_args()
    utilization_target = (args.utilization, UTILIZATION[1]) if args.utilization is not None else UTILIZATION

    text = read(args.def_file)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{args.def_file} has no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    x1, y1, x2, y2 = (int(value) / scale for value in die.groups())

    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        fail(f"{args.def_file} has no rows")
    library = masters(args.lef)
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        width = max(int(count_x) * int(step_x), 1) / scale
        boxes.append((int(x) / scale, int(y) / scale, int(x) / scale + width))
    site_height = re.search(r"^\s*SITE\s+" + re.escape(rows[0][0]) + r"\b.*?SIZE\s+[\d.]+\s+BY\s+([\d.]+)",
                            "\n".join(read(path) for path in args.lef), re.S | re.M)
    if not site_height:
        fail(f"site {rows[0][0]} is in no LEF given")
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[1] for box in boxes) + float(site_height.group(1)))

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{args.def_file} has no COMPONENTS section")
    cells = macros = 0.0
    counted = 0
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M):
        if master not in library:
            fail(f"{master} ({name}) is in no LEF given")
        kind, area = library[master]
        counted += 1
        if kind[0] == "BLOCK":
            macros += area
        elif kind[0] == "CORE" and len(kind) > 1 and kind[1] in ("WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL"):
            continue
        elif master.startswith("DECAP"):
            continue
        else:
            cells += area
    if counted != int(section.group(1)):
        fail(f"{args.def_file} declares {section.group(1)} components and lists {counted}")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cells + macros) / core_area
    aspect = (x2 - x1) / (y2 - y1)
    print(f"die {x2 - x1:.3f} x {y2 - y1:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
    print(f"standard cells {cells:.1f} um2, macros {macros:.1f} um2")
    misses = 0
    for label, value, (target, tolerance), unit in (("utilization", utilization, utilization_target, " %"),
                                                     ("aspect ratio", aspect, ASPECT_RATIO, "")):
        good = abs(value - target) <= tolerance
        misses += not good
        print(f"{'ok' if good else 'FAIL':4s}  {label} {value:.3f}{unit} (target {target:g} +- {tolerance:g}{unit})")
    if args.die_area_max is not None:
        area = (x2 - x1) * (y2 - y1)
        good = area <= args.die_area_max
        misses += not good
        print(f"{'ok' if good else 'FAIL':4s}  die area {area:.1f} um2 (target at most {args.die_area_max:g} um2)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
