#!/usr/bin/env python3
"""Holds the layout and the flow settings to the floorplan and scan targets.

  check_floorplan.py --out build/ncs [--placed DEF] [--floorplan DEF] [--chains RPT]

Reads the DEFs that the flow wrote and the kit's LEFs, prints each figure,
and exits 1 on any miss.
"""

import argparse
import bisect
import collections
import gzip
import os
import pathlib
import re
import subprocess
import sys

UTILIZATION = (46.0, 2.0)
ASPECT_RATIO = (1.4, 0.02)
TAP_LIMIT_UM = 30.0
PAIR_CHANNEL_UM = (5.0, 0.1)
# Window macros m0..m3 of each set; set 0 is set 1 mirrored about the horizontal
SET_ORIENTATIONS = {0: (["S", "FS", "S", "FS"], "R180 MX R180 MX"),
                    1: (["FN", "N", "FN", "N"], "MY R0 MY R0")}
# A derivative whose sets are each two fakeram_256x128 stands them in one row
# along the south edge, set 0 west of set 1, each pair facing its channel
ROW_MASTER = "fakeram_256x128"
ROW_ORIENTATIONS = (["FN", "N"], "MY R0")
ROW_CHANNEL_UM = (7.0, 0.1)
SCAN_CHAINS = {"clk": 7, "fab_clk": 1}
# Spare flops of the tape-out database stay out of the chains, with scan data
# and scan enable tied low, until a metal change joins one to a chain. Chains
# are balanced on the other flops.
SPARE_PREFIX = "spare_"
SPARE_TIED_PINS = ("SI", "SE")
SIGNAL_TOP = "M7"
SUPPLY_ONLY = ("M8", "M9")
SUPPLY_PIN_LAYER = "M9"

# Ports by edge and layer, and where along the edge
PORT_RULES = [
    (("clk", "rst_n"), "west", "M4", "middle"),
    (("smp_*",), "west", "M4", "between sets"),
    (("fab_clk", "fab_rst_n", "cmd_*", "rpt_*"), "north", "M5", "east of set 0"),
    (("test_mode", "scan_en", "scan_in*", "scan_out*"), "south", "M5", "east of set 1"),
]

SETTINGS = ("tech_lef", "cell_lefs", "macro_lefs", "utilization", "aspect_ratio",
            "signal_layers", "clock_layers", "scan_chains", "scan_cell", "site")


class Check:
    def __init__(self):
        self.misses = 0

    def figure(self, name, value, good, target=""):
        verdict = "ok" if good else "FAIL"
        if not good:
            self.misses += 1
        note = f"  (target {target})" if target else ""
        print(f"{verdict:4}  {name}: {value}{note}")


def plain(name):
    return name.replace("\\", "")


def read_settings(path):
    names = " ".join(SETTINGS)
    script = f"source {{{path}}}\nforeach name {{{names}}} {{ puts \"$name\\t[set $name]\" }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        sys.exit(f"check_floorplan: {path} lacks {', '.join(missing)}")
    return settings


def read_lefs(tech, cells):
    layers = []
    site = None
    text = pathlib.Path(tech).read_text()
    for match in re.finditer(r"^LAYER (\S+)\s*\n\s*TYPE (\w+)", text, re.M):
        if match.group(2) == "ROUTING":
            layers.append(match.group(1))
    masters = {}
    for path in cells:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        match = re.search(r"^SITE (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S)
        if match and site is None:
            site = (match.group(1), float(match.group(2)), float(match.group(3)))
        for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = block.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([\w ]+?) ;", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[block.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1) if kind else "", "pins": pins}
    return layers, site, masters


def sections(path):
    text = pathlib.Path(path).read_text()
    found = {}
    for name in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        found[name] = match.group(1) if match else ""
    absent = [name for name in ("PINS", "COMPONENTS", "NETS") if not found[name].strip()]
    if absent:
        sys.exit(f"check_floorplan: {path} has no {', '.join(absent)}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not units or not die:
        sys.exit(f"check_floorplan: {path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    return found, scale, [int(v) / scale for v in die.groups()], \
        [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale) for x, y, _, count, _, step, _ in rows]


def statements(text):
    for statement in text.split(";"):
        tokens = statement.split()
        if tokens and tokens[0] == "-":
            yield tokens[1:]


class Design:
    def __init__(self, path, masters):
        found, self.scale, self.die, self.rows = sections(path)
        self.masters = masters
        self.components = {}
        for tokens in statements(found["COMPONENTS"]):
            name, master = tokens[0], tokens[1]
            place = None
            halo = None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                    place = (int(tokens[index + 2]) / self.scale, int(tokens[index + 3]) / self.scale,
                             tokens[index + 5], token)
                if token == "HALO":
                    values = [t for t in tokens[index + 1:index + 6] if t.lstrip("-").isdigit()][:4]
                    halo = [int(v) / self.scale for v in values]
            if master not in masters:
                sys.exit(f"check_floorplan: no LEF for {master} ({name})")
            self.components[name] = {"master": master, "place": place, "halo": halo}
        self.ports = {}
        for tokens in statements(found["PINS"]):
            name = tokens[0]
            layer = None
            place = None
            for index, token in enumerate(tokens):
                if token == "LAYER" and layer is None:
                    layer = tokens[index + 1]
                if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                    place = (int(tokens[index + 2]) / self.scale, int(tokens[index + 3]) / self.scale)
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
            direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else "INOUT"
            self.ports[plain(name)] = {"layer": layer, "place": place, "use": use, "direction": direction}
        self.nets = {}
        self.pin_net = {}
        for tokens in statements(found["NETS"]):
            name = tokens[0]
            members = []
            index = 1
            while index < len(tokens) and tokens[index] == "(":
                inst, pin = tokens[index + 1], tokens[index + 2]
                members.append((inst, plain(pin) if inst == "PIN" else pin))
                index += 4
            self.nets[name] = members
            for inst, pin in members:
                self.pin_net[(inst, pin)] = name
        self.special_layers = collections.defaultdict(set)
        self.special_use = {}
        for tokens in statements(found["SPECIALNETS"]):
            name = tokens[0]
            if "USE" in tokens:
                self.special_use[name] = tokens[tokens.index("USE") + 1]
            for index, token in enumerate(tokens[:-1]):
                if token in ("ROUTED", "FIXED", "COVER", "NEW", "RECT", "POLYGON", "SHIELD"):
                    self.special_layers[name].add(tokens[index + 1])
        self.blockages = [tuple(int(v) / self.scale for v in rect) for rect in re.findall(
            r"PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", found["BLOCKAGES"])]
        self.kind_cache = {}

    def master(self, inst):
        return self.masters[self.components[inst]["master"]]

    def kind(self, inst):
        master = self.components[inst]["master"]
        if master not in self.kind_cache:
            info = self.masters[master]
            if info["class"].startswith("BLOCK"):
                kind = "macro"
            elif "GCLK" in info["pins"]:
                kind = "gate"
            elif "CLK" in info["pins"]:
                kind = "flop"
            elif "WELLTAP" in info["class"] or "ENDCAP" in info["class"]:
                kind = "tap"
            else:
                kind = "logic"
            self.kind_cache[master] = kind
        return self.kind_cache[master]

    def direction(self, inst, pin):
        return self.master(inst)["pins"].get(pin, "INOUT")

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                if self.is_input_port(pin):
                    return ("PIN", pin)
            elif self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def is_input_port(self, name):
        return self.ports.get(name, {}).get("direction") == "INPUT"

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, [])
                if (inst == "PIN" and not self.is_input_port(pin))
                or (inst != "PIN" and self.direction(inst, pin) == "INPUT")]

    def inputs(self, inst):
        master = self.master(inst)
        return [pin for pin, direction in master["pins"].items()
                if direction == "INPUT" and (inst, pin) in self.pin_net]

    def output(self, inst):
        master = self.master(inst)
        outputs = [pin for pin, direction in master["pins"].items()
                   if direction == "OUTPUT" and (inst, pin) in self.pin_net]
        return outputs[0] if len(outputs) == 1 else None

    def clock_root(self, inst):
        pin = "CLK" if "CLK" in self.master(inst)["pins"] else "clk"
        net = self.pin_net.get((inst, pin))
        for _ in range(1000):
            if net is None:
                return ""
            source = self.driver(net)
            if source is None:
                return ""
            if source[0] == "PIN":
                return plain(source[1])
            previous = source[0]
            if self.kind(previous) == "gate":
                net = self.pin_net.get((previous, "CLK"))
                continue
            inputs = self.inputs(previous)
            if self.kind(previous) != "logic" or len(inputs) != 1:
                return ""
            net = self.pin_net.get((previous, inputs[0]))
        return ""


def origins(design, net, cache, domains):
    if net in cache:
        return cache[net]
    cache[net] = frozenset()
    source = design.driver(net)
    found = set()
    if source is None:
        pass
    elif source[0] == "PIN":
        found.add("port")
    else:
        inst = source[0]
        kind = design.kind(inst)
        if kind in ("flop", "macro"):
            found.add(domains.setdefault(inst, design.clock_root(inst)))
        elif kind == "logic":
            for pin in design.inputs(inst):
                found |= origins(design, design.pin_net[(inst, pin)], cache, domains)
    cache[net] = frozenset(found)
    return cache[net]


def check_floorplan_figures(check, settings, floorplan, die_area_max=None):
    core = core_box(floorplan)
    cells = sum(m["width"] * m["height"] for c in floorplan.components.values()
                for m in [floorplan.masters[c["master"]]]
                if not m["class"].startswith("BLOCK") and "WELLTAP" not in m["class"] and "ENDCAP" not in m["class"])
    macros = sum(m["width"] * m["height"] for c in floorplan.components.values()
                 for m in [floorplan.masters[c["master"]]] if m["class"].startswith("BLOCK"))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cells + macros) / core_area
    die_width = floorplan.die[2] - floorplan.die[0]
    die_height = floorplan.die[3] - floorplan.die[1]
    aspect = die_width / die_height
    print(f"      cells {cells:.1f} um2, macros {macros:.1f} um2, core {core[2] - core[0]:.3f} x "
          f"{core[3] - core[1]:.3f} um, die {die_width:.3f} x {die_height:.3f} um")
    check.figure("utilization at the floorplan", f"{utilization:.2f} %",
                 abs(utilization - UTILIZATION[0]) <= UTILIZATION[1], f"{UTILIZATION[0]} +- {UTILIZATION[1]} %")
    if die_area_max is not None:
        die_area = die_width * die_height
        check.figure("die area", f"{die_area:.1f} um2", die_area <= die_area_max, f"at most {die_area_max} um2")
    check.figure("aspect ratio of the outline", f"{aspect:.4f}",
                 abs(aspect - ASPECT_RATIO[0]) <= ASPECT_RATIO[1], f"{ASPECT_RATIO[0]} +- {ASPECT_RATIO[1]}")
    check.figure("utilization setting", settings["utilization"],
                 abs(100.0 * float(settings["utilization"]) - UTILIZATION[0]) < 1e-6, f"{UTILIZATION[0] / 100}")
    check.figure("aspect ratio setting", settings["aspect_ratio"],
                 abs(float(settings["aspect_ratio"]) - ASPECT_RATIO[0]) < 1e-6, f"{ASPECT_RATIO[0]}")


def core_box(design):
    if not design.rows:
        sys.exit("check_floorplan: the layout has no rows")
    _, _, row_height = site_figures
    return (min(x for x, _, _ in design.rows), min(y for _, y, _ in design.rows),
            max(x + width for x, _, width in design.rows), max(y for _, y, _ in design.rows) + row_height)


def macro_box(design, name):
    x, y, orient, _ = design.components[name]["place"]
    master = design.master(name)
    width, height = master["width"], master["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height, orient)


def check_macros(check, design, window_row=False):
    macros = {name: c for name, c in design.components.items() if design.kind(name) == "macro"}
    die = design.die
    origin_x = min(x for x, _, _ in design.rows)
    origin_y = min(y for _, y, _ in design.rows)
    site_width, row_height = site_figures[1], site_figures[2]
    boxes = {}
    for name, component in sorted(macros.items()):
        if component["place"] is None:
            check.figure(f"macro {plain(name)}", "unplaced", False)
            continue
        boxes[name] = macro_box(design, name)
        x, y = component["place"][0], component["place"][1]
        on_grid = abs(round((x - origin_x) / site_width) * site_width - (x - origin_x)) < 1e-4 \
            and abs(round((y - origin_y) / row_height) * row_height - (y - origin_y)) < 1e-4
        halo = component["halo"]
        check.figure(f"macro {plain(name)} halo", halo if halo else "none", bool(halo) and min(halo) > 0, "> 0 each side")
        check.figure(f"macro {plain(name)} on the placement grid", f"({x:.3f}, {y:.3f}) {component['place'][3]}",
                     on_grid and component["place"][3] == "FIXED", "sites and rows, FIXED")

    def pick(master, *parts):
        return sorted(name for name in macros if design.components[name]["master"] == master
                      and all(part in plain(name) for part in parts))

    core = core_box(design)
    middle_x = (die[0] + die[2]) / 2.0
    layout = {}
    if window_row:
        check_window_row(check, design, boxes, pick, core, layout)
    for set_index, edge in (() if window_row else ((0, "north"), (1, "south"))):
        members = []
        for macro in range(4):
            found = pick("fakeram_256x64", "u_window", f"u_set{set_index}_m{macro}")
            check.figure(f"set {set_index} macro m{macro}", ", ".join(plain(n) for n in found) or "missing",
                         len(found) == 1 and found[0] in boxes, "one fakeram_256x64")
            if len(found) == 1 and found[0] in boxes:
                members.append(boxes[found[0]])
        if len(members) != 4:
            continue
        orients = [box[4] for box in members]
        wanted, named = SET_ORIENTATIONS[set_index]
        check.figure(f"set {set_index} orientations m0..m3", " ".join(orients),
                     orients == wanted, f"{named} (DEF {' '.join(wanted)})")
        channels = [members[1][0] - members[0][2], members[3][0] - members[2][2]]
        check.figure(f"set {set_index} pin channels", " ".join(f"{c:.3f}" for c in channels) + " um",
                     all(abs(c - PAIR_CHANNEL_UM[0]) <= PAIR_CHANNEL_UM[1] for c in channels),
                     f"{PAIR_CHANNEL_UM[0]} um between m0-m1 and m2-m3")
        covered = sum(1 for left, right in ((members[0], members[1]), (members[2], members[3]))
                      if any(b[0] <= left[2] + 1e-3 and right[0] <= b[2] + 1e-3 and b[1] <= left[1] + 1e-3
                             and left[3] <= b[3] + 1e-3 for b in design.blockages))
        check.figure(f"set {set_index} channels under placement blockages", f"{covered} of 2", covered == 2, "both")
        west = all(box[2] <= middle_x for box in members) and members[0][0] - core[0] < 1.0 \
            and all(members[i][0] < members[i + 1][0] for i in range(3))
        # Flush: the strip between a macro and the edge is narrower than its
        # halo, so no row is lost there. Set 0 stands up to 1.08 um off the
        # edge, where its mirrored pins meet the M4 tracks.
        halos = [design.components[name]["halo"] or [0, 0, 0, 0] for name in
                 (pick("fakeram_256x64", "u_window", f"u_set{set_index}_m{macro}")[0] for macro in range(4))]
        if edge == "north":
            gaps = [core[3] - box[3] for box in members]
            flush = all(gap < halo[3] for gap, halo in zip(gaps, halos))
        else:
            gaps = [box[1] - core[1] for box in members]
            flush = all(gap < halo[1] for gap, halo in zip(gaps, halos))
        check.figure(f"set {set_index} along the {edge} edge, west part",
                     f"x {members[0][0]:.2f} to {members[-1][2]:.2f} um, {max(gaps):.2f} um from the edge",
                     west and flush, "flush with the core edge (closer than the halo), west to east")
        layout[set_index] = members
    stores = pick("fakeram7_256x32", "u_xform")
    check.figure("transform store macros", ", ".join(plain(n) for n in stores) or "missing",
                 len(stores) == 2 and all(n in boxes for n in stores), "two fakeram7_256x32 in u_xform")
    if len(stores) == 2 and all(n in boxes for n in stores):
        low, high = sorted((boxes[n] for n in stores), key=lambda box: box[1])
        middle_y = (core[1] + core[3]) / 2.0
        stacked = abs(low[0] - high[0]) < 1e-6 and 0 <= high[1] - low[3] < 2.5
        east = core[2] - low[2] < 1.0
        centred = abs((low[1] + high[3]) / 2.0 - middle_y) < 0.1 * (core[3] - core[1])
        check.figure("transform store orientations", f"{low[4]} {high[4]}",
                     low[4] in ("N", "FS") and high[4] in ("N", "FS"), "pins facing west (R0 or MX)")
        check.figure("transform store stacked at the middle of the east edge",
                     f"x {low[0]:.2f}, y {low[1]:.2f} to {high[3]:.2f} um", stacked and east and centred,
                     "flush east, centred on the core's middle")
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    check.figure("macro overlaps", len(overlaps), not overlaps, "0")
    inside = all(die[0] <= b[0] and die[1] <= b[1] and b[2] <= die[2] and b[3] <= die[3] for b in boxes.values())
    check.figure("macros inside the die", "yes" if inside else "no", inside)
    keepout = 0
    for name, component in design.components.items():
        if design.kind(name) in ("macro", "tap") or component["place"] is None:
            continue
        x, y = component["place"][0], component["place"][1]
        master = design.master(name)
        for macro, box in boxes.items():
            halo = design.components[macro]["halo"] or [0, 0, 0, 0]
            if x < box[2] + halo[2] and box[0] - halo[0] < x + master["width"] \
                    and y < box[3] + halo[3] and box[1] - halo[1] < y + master["height"]:
                keepout += 1
                break
    check.figure("cells inside macro halos", keepout, keepout == 0, "0")
    return layout


def check_window_row(check, design, boxes, pick, core, layout):
    members = []
    for set_index in (0, 1):
        pair = []
        for macro in range(2):
            found = pick(ROW_MASTER, "u_window", f"u_set{set_index}_m{macro}")
            check.figure(f"set {set_index} macro m{macro}", ", ".join(plain(n) for n in found) or "missing",
                         len(found) == 1 and found[0] in boxes, f"one {ROW_MASTER}")
            if len(found) == 1 and found[0] in boxes:
                pair.append((boxes[found[0]], design.components[found[0]]["halo"] or [0, 0, 0, 0]))
        if len(pair) != 2:
            continue
        orients = [box[4] for box, _ in pair]
        check.figure(f"set {set_index} orientations m0 m1", " ".join(orients), orients == ROW_ORIENTATIONS[0],
                     f"{ROW_ORIENTATIONS[1]} (DEF {' '.join(ROW_ORIENTATIONS[0])}), pin edges facing the channel")
        (left, _), (right, _) = pair
        channel = right[0] - left[2]
        check.figure(f"set {set_index} pin channel", f"{channel:.3f} um",
                     abs(channel - ROW_CHANNEL_UM[0]) <= ROW_CHANNEL_UM[1], f"{ROW_CHANNEL_UM[0]} um between m0 and m1")
        covered = any(b[0] <= left[2] + 1e-3 and right[0] <= b[2] + 1e-3 and b[1] <= min(left[1], right[1]) + 1e-3
                      and max(left[3], right[3]) <= b[3] + 1e-3 for b in design.blockages)
        check.figure(f"set {set_index} channel under a placement blockage", "yes" if covered else "no", covered, "yes")
        layout[set_index] = [box for box, _ in pair]
        members += pair
    if len(members) != 4:
        return
    boxes_west_to_east = [box for box, _ in members]
    ordered = all(boxes_west_to_east[i][2] <= boxes_west_to_east[i + 1][0] + 1e-3 for i in range(3))
    west = boxes_west_to_east[0][0] - core[0] < 1.0
    # Flush: the strip between a macro and the edge is narrower than its halo
    gaps = [box[1] - core[1] for box, _ in members]
    flush = all(gap < halo[1] for gap, (_, halo) in zip(gaps, members))
    check.figure("window row along the south edge from the west corner, set 0 west of set 1",
                 f"x {boxes_west_to_east[0][0]:.2f} to {boxes_west_to_east[-1][2]:.2f} um, {max(gaps):.2f} um from the edge",
                 ordered and west and flush, "flush with the core edge (closer than the halo), m0 and m1 of set 0, then of set 1")
    layout["row_top"] = max(box[3] for box in boxes_west_to_east)


def edge_of(design, place):
    x, y = place
    die = design.die
    tolerance = 1.0
    if x - die[0] <= tolerance:
        return "west"
    if die[2] - x <= tolerance:
        return "east"
    if y - die[1] <= tolerance:
        return "south"
    if die[3] - y <= tolerance:
        return "north"
    return "inside"


def check_pin_order(check, design, reference):
    """Each edge's ports in the order of a reference pin file (port,direction,edge,layer,x_um,y_um)."""
    wanted = collections.defaultdict(list)
    with open(reference) as handle:
        for line in handle:
            fields = line.strip().split(",")
            if line.startswith("#") or fields[0] == "port" or len(fields) < 6:
                continue
            wanted[fields[2]].append((float(fields[4] if fields[2] in ("north", "south") else fields[5]), fields[0]))
    found = collections.defaultdict(list)
    for name, port in design.ports.items():
        if port["use"] in ("POWER", "GROUND") or port["place"] is None:
            continue
        edge = edge_of(design, port["place"])
        found[edge].append((port["place"][0] if edge in ("north", "south") else port["place"][1], name))
    for edge in sorted(set(wanted) | set(found)):
        expected = [name for _, name in sorted(wanted[edge])]
        placed = [name for _, name in sorted(found[edge])]
        first = next((i for i, (a, b) in enumerate(zip(expected, placed)) if a != b), None)
        detail = f"{len(placed)} ports" + (f", first difference at position {first}: {placed[first]} for {expected[first]}"
                                           if first is not None else "")
        check.figure(f"port order on the {edge} edge", detail, expected == placed,
                     f"{len(expected)} ports in the order of {os.path.basename(reference)}")


def check_ports(check, design, layout):
    die = design.die
    signal = {name: port for name, port in design.ports.items() if port["use"] not in ("POWER", "GROUND")}
    claimed = set()
    for patterns, edge, layer, where in PORT_RULES:
        names = sorted(n for n in signal if any(re.fullmatch(p.replace("*", ".*"), n) for p in patterns))
        claimed.update(names)
        misplaced = []
        for name in names:
            port = signal[name]
            if port["place"] is None or edge_of(design, port["place"]) != edge or port["layer"] != layer:
                misplaced.append(name)
                continue
            x, y = port["place"]
            if "row_top" in layout and where in ("middle", "between sets"):
                # The window row covers the middle of the west edge
                if y <= layout["row_top"]:
                    misplaced.append(name)
                continue
            if where == "middle" and abs(y - (die[1] + die[3]) / 2.0) > 0.05 * (die[3] - die[1]):
                misplaced.append(name)
            if where == "between sets" and 0 in layout and 1 in layout \
                    and not layout[1][0][3] <= y <= layout[0][0][1]:
                misplaced.append(name)
            if where == "east of set 0" and 0 in layout and x <= layout[0][-1][2]:
                misplaced.append(name)
            if where == "east of set 1" and 1 in layout and x <= layout[1][-1][2]:
                misplaced.append(name)
        label = " ".join(patterns)
        if "row_top" in layout and where in ("middle", "between sets"):
            where = "above the window row"
        check.figure(f"ports {label}", f"{len(names) - len(misplaced)} of {len(names)} on the {edge} edge, {layer}, {where}",
                     names and not misplaced, f"all; misplaced: {' '.join(misplaced[:6])}" if misplaced else "all")
    others = sorted(set(signal) - claimed)
    check.figure("ports without a rule", " ".join(others) or "none", not others, "none")


def check_layers(check, design, settings, layers):
    def span(text):
        low, high = text.split("-")
        return layers.index(low), layers.index(high)

    top = layers.index(SIGNAL_TOP)
    for name in ("signal_layers", "clock_layers"):
        low, high = span(settings[name])
        check.figure(f"{name} setting", settings[name], 0 <= low <= high <= top, f"within M1-{SIGNAL_TOP}")
    high_signal = [name for name, port in design.ports.items()
                   if port["use"] not in ("POWER", "GROUND") and port["layer"] in layers
                   and layers.index(port["layer"]) > top]
    check.figure("signal ports above M7", len(high_signal), not high_signal, "0")
    supply_layers = set()
    strays = []
    for net, used in design.special_layers.items():
        if design.special_use.get(net) in ("POWER", "GROUND"):
            supply_layers |= used
        elif used & set(SUPPLY_ONLY):
            strays.append(net)
    check.figure("supply wiring on M8 and M9", " ".join(sorted(supply_layers & set(SUPPLY_ONLY))) or "none",
                 set(SUPPLY_ONLY) <= supply_layers, "both")
    check.figure("signal wiring on M8 or M9", len(strays), not strays, "0")
    supply_pins = {name: port["layer"] for name, port in design.ports.items() if port["use"] in ("POWER", "GROUND")}
    check.figure("block supply pins", " ".join(f"{n} {l}" for n, l in sorted(supply_pins.items())),
                 sorted(supply_pins) == ["VDD", "VSS"] and set(supply_pins.values()) == {SUPPLY_PIN_LAYER},
                 f"VDD and VSS on {SUPPLY_PIN_LAYER}")


def check_taps(check, design):
    _, _, row_height = site_figures
    taps = collections.defaultdict(list)
    for name, component in design.components.items():
        if design.kind(name) == "tap" and component["place"]:
            x, y = component["place"][0], component["place"][1]
            taps[round(y, 3)].append(x + design.master(name)["width"] / 2.0)
    for row in taps.values():
        row.sort()

    def nearest(row, x):
        line = taps.get(round(row, 3), [])
        if not line:
            return float("inf")
        index = bisect.bisect_left(line, x)
        return min(abs(line[i] - x) for i in (index - 1, index) if 0 <= i < len(line))

    worst = 0.0
    far = 0
    for name, component in design.components.items():
        if design.kind(name) in ("macro", "tap") or component["place"] is None:
            continue
        x, y = component["place"][0], component["place"][1]
        centre = x + design.master(name)["width"] / 2.0
        own = nearest(y, centre)
        shared = max(nearest(y - row_height, centre), nearest(y + row_height, centre))
        distance = min(own, shared)
        worst = max(worst, distance)
        if distance > TAP_LIMIT_UM:
            far += 1
    check.figure("cells beyond the tap distance", f"{far} (worst {worst:.1f} um)", far == 0, f"0 within {TAP_LIMIT_UM} um")


def check_chains(check, design, settings, chains_report):
    scan_cell = settings["scan_cell"]
    domains = {}
    cache = {}
    flops = [name for name in design.components if design.kind(name) == "flop"]
    first_stages = set()
    for name in flops:
        own = domains.setdefault(name, design.clock_root(name))
        net = design.pin_net.get((name, "D"))
        if net is None:
            continue
        sources = origins(design, net, cache, domains)
        if own not in sources and any(s not in ("port", own, "") for s in sources):
            first_stages.add(name)
    scan_flops = {name for name in flops if design.components[name]["master"] == scan_cell}
    print(f"      {len(scan_flops)} scan flops, {len(first_stages)} synchronizer first stages")
    check.figure("synchronizer first stages made scan flops", len(first_stages & scan_flops),
                 not first_stages & scan_flops, "0")

    expected = []
    for clock, count in SCAN_CHAINS.items():
        expected += [clock] * count
    settings_chains = settings["scan_chains"].split()
    check.figure("scan_chains setting", settings["scan_chains"],
                 settings_chains == [str(v) for pair in SCAN_CHAINS.items() for v in pair],
                 " ".join(f"{k} {v}" for k, v in SCAN_CHAINS.items()))

    traced = []
    seen = set()
    for index, clock in enumerate(expected):
        start = design.pin_net.get(("PIN", f"scan_in[{index}]"))
        members, inversions, ending, fault = [], 0, None, ""
        net = start
        while net is not None and not fault:
            found, reached, odd = [], [], {}
            frontier = [(net, 0)]
            visited = set()
            while frontier:
                current, parity = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                for inst, pin in design.loads(current):
                    if inst == "PIN":
                        reached.append((plain(pin), parity))
                    elif pin == "SI" and design.components[inst]["master"] == scan_cell:
                        found.append((inst, parity))
                    elif design.kind(inst) == "logic" and len(design.inputs(inst)) == 1 and design.output(inst):
                        flip = 1 if design.components[inst]["master"].startswith("INV") else 0
                        frontier.append((design.pin_net[(inst, design.output(inst))], parity ^ flip))
            # The last flop's output may also reach a functional port, through
            # the port's buffer, so the chain's end is its own scan output.
            ends = [r for r in reached if r[0] == f"scan_out[{index}]"]
            if len(found) + len(ends) != 1:
                fault = f"after {len(members)} flops the chain forks or stops"
                break
            if found:
                inst, parity = found[0]
                if inst in seen:
                    fault = f"{plain(inst)} is in two chains"
                    break
                seen.add(inst)
                members.append(inst)
                inversions += parity + 1
                net = design.pin_net.get((inst, "QN"))
            else:
                inversions += ends[0][1]
                ending = ends[0][0]
                break
        clocks = collections.Counter(domains.get(m) or design.clock_root(m) for m in members)
        traced.append({"clock": clock, "members": members, "inverts": inversions % 2 == 1,
                       "ending": ending, "fault": fault, "clocks": clocks})

    spares = {name for name in scan_flops if plain(name).startswith(SPARE_PREFIX)}
    unchained = len(scan_flops - seen - spares)
    check.figure("scan flops outside the chains, spare flops aside", unchained, unchained == 0, "0")
    if spares:
        loose = []
        for name in sorted(spares - seen):
            for pin in SPARE_TIED_PINS:
                net = design.pin_net.get((name, pin))
                source = design.driver(net) if net is not None else None
                if source is None or source[0] == "PIN" \
                        or not design.components[source[0]]["master"].startswith("TIELO"):
                    loose.append(f"{plain(name)}/{pin}")
        check.figure("spare flops outside the chains with SI and SE tied low",
                     f"{len(spares - seen) - len({p.split('/')[0] for p in loose})} of {len(spares - seen)}",
                     not loose, "all" + (f"; not: {', '.join(loose[:5])}" if loose else ""))
    enable = design.pin_net.get(("PIN", "scan_en"))
    reached_enable = 0
    frontier, visited = [enable], set()
    while frontier:
        current = frontier.pop()
        if current is None or current in visited:
            continue
        visited.add(current)
        for inst, pin in design.loads(current):
            if inst == "PIN":
                continue
            if pin == "SE" and design.components[inst]["master"] == scan_cell \
                    and (inst not in spares or inst in seen):
                reached_enable += 1
            elif design.kind(inst) == "logic" and len(design.inputs(inst)) == 1 and design.output(inst):
                frontier.append(design.pin_net[(inst, design.output(inst))])
    chained = len(scan_flops - (spares - seen))
    check.figure("scan enables driven from scan_en, unused spare flops aside", f"{reached_enable} of {chained}",
                 reached_enable == chained, "all")

    recorded = read_chains_report(chains_report)
    by_clock = collections.defaultdict(list)
    for index, chain in enumerate(traced):
        members = chain["members"]
        by_clock[chain["clock"]].append(len([m for m in members if not plain(m).startswith(SPARE_PREFIX)]))
        clocks = ", ".join(f"{c or 'none'} {n}" for c, n in chain["clocks"].items())
        good = not chain["fault"] and chain["ending"] == f"scan_out[{index}]" \
            and set(chain["clocks"]) == {chain["clock"]}
        detail = f"{len(members)} flops on {clocks or 'nothing'}"
        if chain["fault"]:
            detail += f", {chain['fault']}"
        check.figure(f"chain {index}", detail, good, f"scan_in[{index}] to scan_out[{index}] on {chain['clock']} alone")
        if members:
            last = members[-1]
            check.figure(f"chain {index} last flop", plain(last), last not in first_stages,
                         "no synchronizer first stage")
        entry = recorded.get(index)
        agrees = entry is not None and members and entry["clock"] == chain["clock"] \
            and entry["length"] == len(members) and entry["inverts"] == chain["inverts"] \
            and entry["first"] == plain(members[0]) and entry["last"] == plain(members[-1])
        check.figure(f"chain {index} report", f"inverts {'yes' if chain['inverts'] else 'no'}", bool(agrees),
                     "as traced: clock, length, inversion, first and last flop")
    for clock, lengths in by_clock.items():
        mean = sum(lengths) / len(lengths)
        check.figure(f"chain lengths on {clock}, spare flops aside", " ".join(map(str, lengths)) + f" (mean {mean:.1f})",
                     all(abs(n - mean) <= 1.0 for n in lengths), "within 1 flop of the mean")


def read_chains_report(path):
    recorded = {}
    if not os.path.exists(path):
        return recorded
    lines = pathlib.Path(path).read_text().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"^(\d+)\s+(\S+)\s+(\d+)\s+(yes|no)\s+(\S+)$", line)
        if match and index + 1 < len(lines):
            recorded[int(match.group(1))] = {
                "clock": match.group(2), "length": int(match.group(3)), "inverts": match.group(4) == "yes",
                "first": match.group(5), "last": lines[index + 1].strip()}
    return recorded


def main():
    global site_figures, UTILIZATION
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="the flow's output folder, such as build/ncs")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--placed", help="placed DEF (default OUT/place/ncs.def)")
    parser.add_argument("--floorplan", help="floorplan DEF (default OUT/floorplan/1_floorplan.def)")
    parser.add_argument("--chains", help="chain report (default OUT/place/scan_chains.rpt)")
    parser.add_argument("--utilization", type=float,
                        help=f"target utilization at the floorplan in %% (default {UTILIZATION[0]}, the release outline's)")
    parser.add_argument("--die-area-max", type=float, help="largest die area in um2")
    parser.add_argument("--pin-order", help="pin file whose order on each edge the ports keep")
    parser.add_argument("--window-row", action="store_true",
                        help=f"the window sets are pairs of {ROW_MASTER} in one row along the south edge")
    args = parser.parse_args()
    placed = args.placed or os.path.join(args.out, "place", "ncs.def")
    floorplan_def = args.floorplan or os.path.join(args.out, "floorplan", "1_floorplan.def")
    chains = args.chains or os.path.join(args.out, "place", "scan_chains.rpt")
    for path in (placed, floorplan_def, chains):
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: missing {path}")

    if args.utilization is not None:
        UTILIZATION = (args.utilization, UTILIZATION[1])
    if args.pin_order and not os.path.exists(args.pin_order):
        sys.exit(f"check_floorplan: missing {args.pin_order}")
    settings = read_settings(args.settings)
    lefs = settings["cell_lefs"].split() + settings["macro_lefs"].split()
    layers, site, masters = read_lefs(settings["tech_lef"], lefs)
    if site is None or site[0] != settings["site"]:
        sys.exit(f"check_floorplan: no site {settings['site']} in {settings['tech_lef']}")
    site_figures = site

    check = Check()
    print(f"Floorplan ({floorplan_def})")
    floorplan = Design(floorplan_def, masters)
    check_floorplan_figures(check, settings, floorplan, args.die_area_max)

    print(f"Placed design ({placed})")
    design = Design(placed, masters)
    layout = check_macros(check, design, args.window_row)
    check_ports(check, design, layout)
    if args.pin_order:
        check_pin_order(check, design, args.pin_order)
    check_taps(check, design)
    check_layers(check, design, settings, layers)
    print(f"Scan chains ({chains})")
    check_chains(check, design, settings, chains)

    if check.misses:
        print(f"check_floorplan: FAIL, {check.misses} misses")
        return 1
    print("check_floorplan: all targets met")
    return 0


site_figures = None

if __name__ == "__main__":
    sys.exit(main())
