#!/usr/bin/env python3
r"""Hand-off views of the routed block against the ports of the RTL top.

usage: check_views.py [--rtl SV] [--views DIR] [--lef LEF] [--lib CORNER=LIB ...] [--pins CSV]

Seen to fail on a copy of the abstract with one pin taken out:

  mkdir -p build/views/bad
  sed '/^  PIN scan_in\[3\]$/,/^  END scan_in\[3\]$/d' build/ncs/views/ncs.lef >build/views/bad/ncs.lef
  python3 scripts/check_views.py --lef build/views/bad/ncs.lef

which reports "FAIL  lef: ports missing: scan_in[3]" and, since the pin file
is held to the abstract's pin shapes, "FAIL  pins: not on the abstract's pin
shape: scan_in[3]", and exits 1.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

TOP = "ncs"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = {"M8", "M9"}
CLOSED_LAYERS = [f"M{n}" for n in range(1, 8)]
OPEN_LAYERS = ["M8", "M9"]
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
CORNERS = {"ss": (0.63, 100.0), "ff": (0.77, 0.0)}
# Held constant by case analysis in the func mode, so they have no arcs
CONSTANT_PORTS = {"scan_en", "test_mode"}
OTHER_VIEWS = ["ncs.v", "ncs_ss.spef", "ncs_ff.spef", "ncs_func.sdc", "ncs_shift.sdc", "ncs.gds"]

failures = []


def report(ok, what, detail):
    print(f"{'ok  ' if ok else 'FAIL'}  {what}: {detail}")
    if not ok:
        failures.append(what)


def names(items, limit=8):
    items = sorted(items)
    text = " ".join(items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def read(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        report(False, what, f"can't read {path} ({error})")
        return None


# RTL ports, one entry a bit: {name: direction}
def rtl_ports(path):
    text = read(path, "rtl")
    if text is None:
        return {}
    header = re.search(rf"^module\s+{TOP}\b.*?\)\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        report(False, "rtl", f"no port list of module {TOP} in {path}")
        return {}
    ports = {}
    pattern = r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)"
    for direction, high, low, name in re.findall(pattern, header.group(1), re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    report(bool(ports), "rtl", f"{len(ports)} port bits of {TOP} in {path}")
    return ports


def rects(body):
    found = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, *map(float, words[1:5])))
    return found


def check_lef(path, ports):
    text = read(path, "lef")
    if text is None:
        return {}
    macro = re.search(rf"^MACRO\s+{TOP}\s*$(.*?)^END\s+{TOP}\s*$", text, re.S | re.M)
    if not macro:
        report(False, "lef", f"no MACRO {TOP} in {path}")
        return {}
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    block = re.search(r"^\s*CLASS\s+BLOCK\s*;", body, re.M)
    report(bool(size and block), "lef", f"CLASS BLOCK and SIZE {size.group(1)} by {size.group(2)} um"
           if size and block else "no CLASS BLOCK or no SIZE")
    if not size:
        return {}
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for name, pin in re.findall(r"^  PIN\s+(\S+)\s*$(.*?)^  END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        pins[name] = (direction.group(1).lower() if direction else None, use.group(1) if use else None, rects(pin))
    signals = {name for name in pins if name not in SUPPLIES}
    missing = set(ports) - signals
    extra = signals - set(ports)
    report(not missing, "lef", f"ports missing: {names(missing)}" if missing else f"every port of the RTL, {len(signals)}")
    if extra:
        report(False, "lef", f"pins that the RTL lacks: {names(extra)}")

    wrong = [name for name in signals & set(ports) if pins[name][0] != ports[name]]
    report(not wrong, "lef", f"direction unlike the RTL: {names(wrong)}" if wrong else "directions as in the RTL")

    off_edge = []
    for name in signals:
        edge_shapes = [r for r in pins[name][2] if r[0] in ("M4", "M5") and
                       (r[1] <= 0 or r[3] >= width or r[2] <= 0 or r[4] >= height)]
        if not edge_shapes:
            off_edge.append(name)
    report(not off_edge, "lef", f"no M4 or M5 shape on the outline: {names(off_edge)}" if off_edge
           else "every signal pin on M4 or M5 at the outline")

    for name, use in SUPPLIES.items():
        if name not in pins:
            report(False, "lef", f"supply pin {name} missing")
            continue
        layers = {r[0] for r in pins[name][2]}
        good = pins[name][1] == use and layers == SUPPLY_LAYERS
        report(good, "lef", f"supply pin {name}, USE {pins[name][1]}, {len(pins[name][2])} shapes on "
               f"{' '.join(sorted(layers)) or 'no layer'}")

    obstruction = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.S | re.M)
    blocked = rects(obstruction.group(1)) if obstruction else []
    whole = {r[0] for r in blocked if r[1] <= 0 and r[2] <= 0 and r[3] >= width and r[4] >= height}
    unclosed = [layer for layer in CLOSED_LAYERS if layer not in whole]
    report(not unclosed, "lef", f"not closed over the block: {' '.join(unclosed)}" if unclosed
           else f"{CLOSED_LAYERS[0]} to {CLOSED_LAYERS[-1]} closed over the block")
    shut = sorted({r[0] for r in blocked} & set(OPEN_LAYERS))
    report(not shut, "lef", f"obstructions on {' '.join(shut)}" if shut
           else f"{' and '.join(OPEN_LAYERS)} free for the top apart from the supply pins")
    return {"width": width, "height": height, "pins": pins}


# Liberty groups as (kind, argument, attributes, children)
def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*([{;])|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);')
    root = ("", "", {}, [])
    stack = [root]
    for match in token.finditer(text):
        if match.group(3) == "{":
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3) == ";":
            stack[-1][2][match.group(1)] = match.group(2)
        elif match.group(0) == "}":
            if len(stack) == 1:
                raise ValueError("unbalanced braces")
            stack.pop()
        else:
            stack[-1][2][match.group(4)] = match.group(5).strip().strip('"')
    if len(stack) != 1:
        raise ValueError("unclosed group")
    return root


def check_lib(corner, path, ports):
    what = f"lib {corner}"
    text = read(path, what)
    if text is None:
        return None
    try:
        root = liberty_groups(text)
    except ValueError as error:
        report(False, what, f"{path} can't be parsed ({error})")
        return None
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        report(False, what, f"{len(libraries)} library groups in {path}")
        return None
    library = libraries[0]
    voltage, temperature = CORNERS[corner]
    nominal = (float(library[2].get("nom_voltage", "nan")), float(library[2].get("nom_temperature", "nan")))
    report(nominal == (voltage, temperature), what, f"library {library[1]} at {nominal[0]} V, {nominal[1]} C")
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == TOP]
    if len(cells) != 1:
        report(False, what, f"no cell {TOP}")
        return None
    cell = cells[0]

    pins = {}
    for group in cell[3]:
        members = [group] if group[0] == "pin" else [g for g in group[3] if g[0] == "pin"] if group[0] == "bus" else []
        for pin in members:
            pins[pin[1]] = pin
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    report(not missing, what, f"ports missing: {names(missing)}" if missing else f"cell {TOP} with every port of the RTL")
    if extra:
        report(False, what, f"pins that the RTL lacks: {names(extra)}")
    wrong = [name for name in set(pins) & set(ports) if pins[name][2].get("direction") != ports[name]]
    report(not wrong, what, f"direction unlike the RTL: {names(wrong)}" if wrong else "directions as in the RTL")

    arcs = {name: [g for g in pin[3] if g[0] == "timing"] for name, pin in pins.items()}
    total = sum(len(groups) for groups in arcs.values())
    bare = {name for name, groups in arcs.items() if not groups} - CONSTANT_PORTS
    report(total > 0 and not bare, what, f"ports without an arc: {names(bare)}" if bare
           else f"{total} timing arcs, and none on the constant {' and '.join(sorted(CONSTANT_PORTS))}")

    clocks = [name for name in ("clk", "fab_clk") if pins.get(name, (0, 0, {}))[2].get("clock") != "true"]
    report(not clocks, what, f"not marked as clock: {' '.join(clocks)}" if clocks else "clk and fab_clk are clocks")

    # Earliest clock-to-output, to hold the corners apart
    times = []
    for groups in arcs.values():
        for arc in groups:
            if arc[2].get("timing_type") == "rising_edge":
                for table in arc[3]:
                    if table[0] in ("cell_rise", "cell_fall") and "values" in table[2]:
                        times.append(float(re.search(r"[-\d.]+", table[2]["values"]).group()))
    return min(times) if times else None


def check_pins(path, ports, lef):
    text = read(path, "pins")
    if text is None:
        return
    rows = list(csv.reader(text.splitlines()))
    header = ["port", "direction", "edge", "layer", "x_um", "y_um"]
    if not rows or rows[0] != header:
        report(False, "pins", f"header is not {','.join(header)}")
        return
    seen = {}
    bad = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            bad.append(f"line {number}")
            continue
        name, direction, edge, layer, x, y = row
        try:
            x, y = float(x), float(y)
        except ValueError:
            bad.append(f"line {number}")
            continue
        if name in seen:
            bad.append(f"{name} twice")
        seen[name] = (direction, edge, layer, x, y)
    report(not bad, "pins", f"unreadable or repeated: {names(bad)}" if bad else f"{len(seen)} rows")
    missing = set(ports) - set(seen)
    extra = set(seen) - set(ports)
    report(not missing, "pins", f"ports missing: {names(missing)}" if missing else "every port of the RTL")
    if extra:
        report(False, "pins", f"ports that the RTL lacks: {names(extra)}")
    wrong = [name for name in set(seen) & set(ports) if seen[name][0] != ports[name]]
    report(not wrong, "pins", f"direction unlike the RTL: {names(wrong)}" if wrong else "directions as in the RTL")
    layers = [name for name, row in seen.items() if EDGE_LAYERS.get(row[1]) != row[2]]
    report(not layers, "pins", f"edge or layer off the plan: {names(layers)}" if layers
           else "M4 on the west and east edges, M5 on the north and south")
    if not lef:
        return
    outside = []
    for name, (direction, edge, layer, x, y) in seen.items():
        shapes = lef["pins"].get(name, (None, None, []))[2]
        if not any(r[0] == layer and r[1] <= x <= r[3] and r[2] <= y <= r[4] for r in shapes):
            outside.append(name)
    report(not outside, "pins", f"not on the abstract's pin shape: {names(outside)}" if outside
           else "every row on its pin shape in the abstract")


def check_others(views):
    for name in OTHER_VIEWS:
        path = views / name
        size = path.stat().st_size if path.is_file() else 0
        if not size:
            report(False, "views", f"{path} missing or empty")
            continue
        head = path.open("rb").read(4096)
        if name.endswith(".v"):
            good = re.search(rb"\bmodule\s+" + TOP.encode() + rb"\b", path.read_bytes()) is not None
        elif name.endswith(".spef"):
            good = head.startswith(b"*SPEF")
        elif name.endswith(".gds"):
            good = head[2:4] == b"\x00\x02"
        else:
            sdc = path.read_text()
            good = not re.search(r"^\s*source\s|at_mean_arrival|mean_clock_arrival", sdc, re.M)
        report(good, "views", f"{path}, {size:,} bytes")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default="rtl/ncs.sv")
    parser.add_argument("--views", default="build/ncs/views", type=Path)
    parser.add_argument("--lef")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=LIB")
    parser.add_argument("--pins")
    args = parser.parse_args()

    libs = {corner: args.views / f"ncs_{corner}.lib" for corner in CORNERS}
    for item in args.lib:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            parser.error(f"--lib takes CORNER=LIB with CORNER one of {' '.join(CORNERS)}")
        libs[corner] = Path(path)

    ports = rtl_ports(args.rtl)
    if ports:
        lef = check_lef(args.lef or args.views / "ncs.lef", ports)
        earliest = {}
        for corner, path in libs.items():
            earliest[corner] = check_lib(corner, path, ports)
        slow, fast = earliest["ss"], earliest["ff"]
        if slow is None or fast is None:
            report(False, "lib", "no clock-to-output arc to compare the corners by")
        else:
            report(fast < slow, "lib", f"earliest clock-to-output {slow:.1f} ps at SS, {fast:.1f} ps at FF")
        check_pins(args.pins or args.views / "ncs_pins.csv", ports, lef)
    check_others(args.views)

    if failures:
        print(f"check_views: {len(failures)} misses")
        return 1
    print("check_views: every view as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
