#!/usr/bin/env python3
"""Maps a released pin file onto a smaller outline, keeping each edge's order.

  pin_map.py --pins OLD.csv --die W H --map EDGE:OLD_LOW:OLD_HIGH:NEW_LOW:NEW_HIGH ... -o NEW.csv

Each port keeps its edge and layer. Along its edge it moves by the linear map
of its edge's interval in the old outline onto the interval in the new one,
snapped to the routing tracks (origin and pitch given), and a port closer than
--min-step to the one before it moves on to that distance, so that the order
along every edge is the old file's. The new places of north and east ports
take the new die's height and width. Exits 1 if a port falls outside its new
interval or off the die, or if an edge has no map.
"""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pins", required=True, help="released pin file: port,direction,edge,layer,x_um,y_um")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--old-die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--map", action="append", required=True,
                        help="EDGE:OLD_LOW:OLD_HIGH:NEW_LOW:NEW_HIGH in um along the edge")
    parser.add_argument("--track-origin", type=float, default=0.012)
    parser.add_argument("--track-pitch", type=float, default=0.048)
    parser.add_argument("--min-step", type=float, default=0.096)
    parser.add_argument("--header", default="", help="comment line written first")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    maps = {}
    for text in args.map:
        edge, *values = text.split(":")
        if len(values) != 4:
            sys.exit(f"pin_map: bad --map {text}")
        maps[edge] = [float(v) for v in values]

    with open(args.pins) as handle:
        rows = [row for row in csv.reader(line for line in handle if not line.startswith("#"))]
    header, rows = rows[0], rows[1:]
    if header[:6] != ["port", "direction", "edge", "layer", "x_um", "y_um"]:
        sys.exit(f"pin_map: {args.pins} has an unknown header {header}")

    width, height = args.die
    old_width, old_height = args.old_die
    placed = []
    failures = []
    for edge in ("west", "east", "north", "south"):
        ports = [row for row in rows if row[2] == edge]
        if not ports:
            continue
        if edge not in maps:
            sys.exit(f"pin_map: {len(ports)} ports on the {edge} edge and no map for it")
        old_low, old_high, new_low, new_high = maps[edge]
        scale = (new_high - new_low) / (old_high - old_low)
        # Position along the edge: x on the north and south edges, y on the others
        along = 4 if edge in ("north", "south") else 5
        ports.sort(key=lambda row: float(row[along]))
        last = None
        for row in ports:
            old = float(row[along])
            target = new_low + (old - old_low) * scale
            tracks = round((target - args.track_origin) / args.track_pitch)
            value = args.track_origin + tracks * args.track_pitch
            if last is not None and value < last + args.min_step - 1e-9:
                steps = -(-round((last + args.min_step - args.track_origin) * 1000) // round(args.track_pitch * 1000))
                value = args.track_origin + steps * args.track_pitch
            last = value
            if not new_low <= value <= new_high:
                failures.append(f"{row[0]} at {value:.3f} um, outside {new_low}-{new_high} on the {edge} edge")
            across = float(row[9 - along])
            if edge == "north":
                across = height - (old_height - across)
            elif edge == "east":
                across = width - (old_width - across)
            x, y = (value, across) if along == 4 else (across, value)
            if not (0 <= x <= width and 0 <= y <= height):
                failures.append(f"{row[0]} at ({x:.3f}, {y:.3f}) off the die")
            placed.append([row[0], row[1], edge, row[3], f"{x:.3f}", f"{y:.3f}"])
    if len(placed) != len(rows):
        sys.exit(f"pin_map: {len(rows) - len(placed)} ports on no known edge")
    if failures:
        print("\n".join(failures), file=sys.stderr)
        sys.exit(f"pin_map: {len(failures)} ports misplaced")

    with open(args.out, "w", newline="") as handle:
        if args.header:
            handle.write(f"# {args.header}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(placed)
    print(f"pin_map: {len(placed)} ports written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
