#!/usr/bin/env python3
"""Where the power of a sign-off run goes, by unit and by kind of cell.

usage: power_breakdown.py RUN_DIR [--netlist FINAL.v] [--registers PREFIX ...]

RUN_DIR is the output folder of a sign-off run, with power/instances.tsv, the
activity (activity/activity.tcl or activity.tcl) and report.json. The macros'
stated figures are added on their own line, and the total must come within
0.1 mW of the check's power_mw. With the final netlist, every sink is traced
to its clock or clock gate, and the tree buffers found must be exactly those
named as such. The script exits 1 on a line it can't read, a cell it can't
classify, a missing pin activity, a tree that disagrees with the names, or a
total that misses.
"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# stated power of each macro, mW, that the power check adds to the view's own
STATED_MW = {"fakeram_256x64": 2.0, "fakeram7_256x32": 1.2}
TOTAL_TOLERANCE_MW = 0.1

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
LOGIC = re.compile(r"^(INV|BUF|HB\d|CKINVDC|AND\d|NAND\d|OR\d|NOR\d|XOR\d|XNOR\d|AO\d|AOI\d|OA\d|OAI\d|"
                   r"A2O1A1|O2A1O1|MAJI?x|FAx|HAx|TIE(HI|LO))")
TREE_NAME = re.compile(r"^(clkbuf_|clkload)")
TREE_CELL = re.compile(r"^(BUF|INV|CKINVDC|HB\d)")

KINDS = ["macro clock pins and views", "registers", "clock gates", "clock tree buffers",
         "other logic", "fill and taps"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value) or value < 0:
        raise InputError(f"{where}: '{text}' is not a power or activity")
    return value


def classify(name, cell):
    if cell in STATED_MW:
        return "macro clock pins and views", None
    match = KIT_CELL.match(cell)
    if not match:
        raise InputError(f"{name}: cell {cell} is neither a kit cell nor a known macro")
    base, flavour = match.groups()
    top_level = "." not in name
    if top_level and TREE_NAME.match(name):
        if not TREE_CELL.match(base):
            raise InputError(f"{name}: a clock tree name on {cell}, which is not a buffer or inverter")
        return "clock tree buffers", flavour
    if REGISTER.match(base):
        return "registers", flavour
    if CLOCK_GATE.match(base):
        return "clock gates", flavour
    if PHYSICAL.match(base):
        return "fill and taps", flavour
    if LOGIC.match(base):
        return "other logic", flavour
    raise InputError(f"{name}: cell {cell} fits no kind")


def unit_of(name, kind):
    # The flow names top-level cells after the nets they drive, so a tree
    # buffer of a gated clock can carry a unit's name without a dot.
    if "." in name:
        return name.split(".", 1)[0]
    if kind == "clock tree buffers":
        return "clock tree (top level)"
    if kind == "fill and taps":
        return "fill and taps"
    return "top level"


def read_instances(path):
    rows = []
    seen = set()
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}:1: header is {header}, not {HEADER}")
        for number_, line in enumerate(table, start=2):
            where = f"{path}:{number_}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{where}: {len(fields)} fields, not 6")
            name, cell = fields[0], fields[1]
            if not name or not cell or name in seen:
                raise InputError(f"{where}: empty or repeated instance name '{name}'")
            seen.add(name)
            internal, switching, leakage, total = (number(text, where) for text in fields[2:])
            # the parts come in single precision, so they sum to the total only within 1e-6
            if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
                raise InputError(f"{where}: total {total} is not the sum of its parts")
            kind, flavour = classify(name, cell)
            rows.append((name, cell, kind, flavour, internal, switching, leakage, total))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_activity(run_dir):
    for relative in ("activity/activity.tcl", "activity.tcl"):
        path = run_dir / relative
        if path.is_file():
            break
    else:
        raise InputError(f"{run_dir}: no activity/activity.tcl or activity.tcl")

    activity = {}
    footer = []
    with open(path) as source:
        for number_, line in enumerate(source, start=1):
            line = line.rstrip("\n")
            if footer or line.startswith("foreach "):
                footer.append(line)
                continue
            if not line.strip():
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise InputError(f"{path}:{number_}: can't read '{line[:80]}'")
            pin = match.group(1).replace("\\", "")
            where = f"{path}:{number_}"
            density, probability = number(match.group(2), where), number(match.group(3), where)
            if probability > 1.0:
                raise InputError(f"{where}: static probability {probability} over 1")
            activity[pin] = (density, probability)

    # The file ends with the loop that applies the table. A cut copy loses its
    # closing braces, so the loop must be present and balanced.
    text = "\n".join(footer)
    if not footer or text.count("{") != text.count("}") or footer[-1].strip() != "}":
        raise InputError(f"{path}: the closing loop is missing or cut")
    if not activity:
        raise InputError(f"{path}: no pin activity")
    return path, activity


def pin_activity(activity, pin):
    if pin not in activity:
        raise InputError(f"no activity for pin {pin}")
    return activity[pin]


NETLIST_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
NETLIST_PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}
REGISTER_OUTPUTS = ("Q", "QN")


def read_netlist(path):
    instances = {}
    loads = defaultdict(list)
    text = open(path).read()
    for cell, name, body in NETLIST_INSTANCE.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in NETLIST_PIN.findall(body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                loads[net].append((name, pin))
    if not instances:
        raise InputError(f"{path}: no cell instances")
    return instances, loads


def trace_clocks(ports, instances, loads, kinds):
    """Clock domain of every sink, and the tree buffers of each domain."""
    domain_of = {}
    tree = defaultdict(list)
    for port in ports:
        if port not in loads:
            raise InputError(f"clock port {port} drives nothing in the netlist")
        stack = [(port, port)]
        while stack:
            net, domain = stack.pop()
            for name, pin in loads[net]:
                cell, pins = instances[name]
                base = cell.split("_ASAP7")[0]
                if TREE_CELL.match(base) and pin == "A":
                    tree[domain].append(name)
                    stack.append((pins["Y"], domain))
                    continue
                domain_of[name] = domain
                if CLOCK_GATE.match(base) and pin == "CLK":
                    stack.append((pins["GCLK"], name))
    traced = {name for names in tree.values() for name in names}
    named = {name for name, kind in kinds.items() if kind == "clock tree buffers"}
    for message, names in (("on a clock but not named as a tree cell", traced - named),
                           ("named as a tree cell but on no clock", named - traced)):
        if names:
            raise InputError(f"{len(names)} buffers {message}, such as {sorted(names)[:3]}")
    return domain_of, tree


def milliwatts(value):
    return f"{value * 1e3:9.3f}"


def print_table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    print(title)
    print("  ".join(f"{header[i]:<{widths[i]}}" if i == 0 else f"{header[i]:>{widths[i]}}"
                    for i in range(len(header))))
    for row in rows:
        print("  ".join(f"{str(row[i]):<{widths[i]}}" if i == 0 else f"{str(row[i]):>{widths[i]}}"
                        for i in range(len(row))))
    print()


def sums(rows):
    count = len(rows)
    internal = sum(row[4] for row in rows)
    switching = sum(row[5] for row in rows)
    leakage = sum(row[6] for row in rows)
    total = sum(row[7] for row in rows)
    return count, internal, switching, leakage, total


def power_rows(groups, order, stated_w, check_w):
    out = []
    for key in order:
        count, internal, switching, leakage, total = sums(groups[key])
        out.append([key, count, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                    milliwatts(total), f"{100 * total / check_w:5.1f}"])
    out.append(["macros, stated figures", "", "", "", "", milliwatts(stated_w),
                f"{100 * stated_w / check_w:5.1f}"])
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run_dir", type=Path)
    parser.add_argument("--clocks", nargs="+", default=["clk", "fab_clk"], metavar="PORT",
                        help="clock ports, the first being the one that the duties refer to")
    parser.add_argument("--netlist", type=Path, help="final netlist, to split registers and tree by clock")
    parser.add_argument("--registers", nargs="*", default=[], metavar="PREFIX",
                        help="also list register groups whose names begin with PREFIX")
    args = parser.parse_args()

    try:
        rows = read_instances(args.run_dir / "power" / "instances.tsv")
        activity_path, activity = read_activity(args.run_dir)
        report_path = args.run_dir / "report.json"
        try:
            check_mw = float(json.load(open(report_path))["figures"]["power_mw"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise InputError(f"{report_path}: no power_mw ({error})")

        macros = [row for row in rows if row[2] == "macro clock pins and views"]
        stated_w = sum(STATED_MW[row[1]] for row in macros) * 1e-3
        cells_w = sum(row[7] for row in rows)
        total_mw = (cells_w + stated_w) * 1e3
        check_w = check_mw * 1e-3

        # by kind
        by_kind = defaultdict(list)
        for row in rows:
            by_kind[row[2]].append(row)
        header = ["kind", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "%"]
        table = power_rows(by_kind, [kind for kind in KINDS if kind in by_kind], stated_w, check_w)
        table.append(["total", len(rows), "", "", "", f"{total_mw:9.3f}", ""])
        print_table(f"Power by kind in {args.run_dir} (the check's power_mw is {check_mw:.3f} mW)",
                    header, table)

        # by unit
        by_unit = defaultdict(list)
        for row in rows:
            by_unit[unit_of(row[0], row[2])].append(row)
        order = sorted(by_unit, key=lambda unit: -sums(by_unit[unit])[4])
        table = power_rows(by_unit, order, stated_w, check_w)
        for line, unit in zip(table, order):
            registers = [row for row in by_unit[unit] if row[2] == "registers"]
            line[2:2] = [len(registers), milliwatts(sum(row[7] for row in registers))]
        table[-1][2:2] = ["", ""]
        table.append(["total", len(rows), "", "", "", "", "", f"{total_mw:9.3f}", ""])
        print_table("Power by top-level unit", ["unit", "cells", "registers", "registers mW"] + header[2:],
                    table)

        # top level by the flow's names
        by_name = defaultdict(list)
        for row in by_unit.get("top level", []):
            stem = re.sub(r"[\d_]+$", "", re.sub(r"\[\d+\]\$_\w+$", "", row[0]))
            by_name[stem or "_N_ (synthesis)"].append(row)
        table = []
        for name in sorted(by_name, key=lambda key: -sums(by_name[key])[4]):
            count, internal, switching, leakage_w, total = sums(by_name[name])
            table.append([name, count, milliwatts(total)])
        print_table("Top-level cells by name", ["name", "cells", "total mW"], table)

        # leakage
        leakage = defaultdict(lambda: [0, 0.0])
        for row in rows:
            if row[2] == "fill and taps":
                continue
            key = "macros (views)" if row[3] is None else f"cells, {FLAVOURS[row[3]]}"
            leakage[key][0] += 1
            leakage[key][1] += row[6]
        table = [[key, count, milliwatts(watts)] for key, (count, watts) in sorted(leakage.items())]
        print_table("Leakage by threshold voltage", ["cells", "count", "leakage mW"], table)

        # macros
        clock = args.clocks[0]
        port_toggles = pin_activity(activity, clock)[0]
        if port_toggles <= 0:
            raise InputError(f"clock port {clock} does not toggle")
        table = []
        for row in sorted(macros):
            name = row[0]
            access = pin_activity(activity, f"{name}.ce_in")[1]
            clock_duty = pin_activity(activity, f"{name}.clk")[0] / port_toggles
            table.append([name, row[1], f"{access:6.3f}", f"{clock_duty:6.3f}", milliwatts(row[4]),
                          milliwatts(row[7]), f"{STATED_MW[row[1]]:4.1f}"])
        print_table(f"Macros (access duty is ce_in high, clock duty is clk toggles over {clock}'s)",
                    ["macro", "cell", "access", "clock", "internal mW", "view mW", "stated mW"], table)

        # clock gates
        table = []
        for row in sorted(by_kind.get("clock gates", [])):
            name = row[0]
            enable = pin_activity(activity, f"{name}.ENA")[1]
            clock_in = pin_activity(activity, f"{name}.CLK")[0]
            clock_out = pin_activity(activity, f"{name}.GCLK")[0]
            if clock_in <= 0:
                raise InputError(f"{name}.CLK does not toggle")
            table.append([name, f"{clock_out / clock_in:6.3f}", f"{enable:6.3f}", milliwatts(row[7])])
        print_table("Clock gates (open is GCLK toggles over CLK toggles, enable is ENA high)",
                    ["gate", "open", "enable", "own mW"], table)

        # clock domains
        if args.netlist:
            instances, loads = read_netlist(args.netlist)
            power = {row[0]: row for row in rows}
            missing = [name for name in instances if name not in power]
            if missing:
                raise InputError(f"{len(missing)} netlist instances have no power, such as {missing[:3]}")
            domain_of, tree = trace_clocks(args.clocks, instances, loads, {row[0]: row[2] for row in rows})
            table = []
            for domain in list(args.clocks) + sorted(set(domain_of.values()) - set(args.clocks)):
                sinks = [name for name, of in domain_of.items() if of == domain]
                registers = [power[name] for name in sinks if power[name][2] == "registers"]
                sink_macros = [name for name in sinks if power[name][2] == "macro clock pins and views"]
                gates = [name for name in sinks if power[name][2] == "clock gates"]
                others = len(sinks) - len(registers) - len(sink_macros) - len(gates)

                # A register whose outputs never toggle draws only its clock pin power.
                idle = [row for row in registers
                        if all(pin_activity(activity, f"{row[0]}.{pin}")[0] == 0
                               for pin in REGISTER_OUTPUTS if pin in instances[row[0]][1])]

                # Leaf buffers drive sinks, and those that drive a macro are kept apart.
                leaves, macro_buffers, leaf_sinks = [], [], 0
                for name in tree.get(domain, []):
                    driven = [load for load, pin in loads[instances[name][1]["Y"]] if load in domain_of]
                    if any(load in sink_macros for load in driven):
                        macro_buffers.append(power[name])
                    elif driven:
                        leaves.append(power[name])
                        leaf_sinks += len(driven)
                table.append([
                    domain, len(registers), len(sink_macros), len(gates), others, len(tree.get(domain, [])),
                    milliwatts(sum(power[name][7] for name in tree.get(domain, []))),
                    milliwatts(sum(row[7] for row in macro_buffers)),
                    f"{1e6 * sum(row[7] for row in leaves) / leaf_sinks:6.3f}" if leaf_sinks else "-",
                    milliwatts(sum(row[7] for row in registers)),
                    f"{1e6 * sum(row[4] for row in idle) / len(idle):6.3f} ({len(idle)})" if idle else "-"])
            print_table("Clock domains (a gate's domain is named after the gate)",
                        ["domain", "registers", "macros", "gates", "other", "tree cells", "tree mW",
                         "macro buffers mW", "leaf uW/sink", "registers mW", "idle register uW"], table)

        # register groups on request
        if args.registers:
            groups = defaultdict(list)
            for row in rows:
                if row[2] == "registers" and row[0].startswith(tuple(args.registers)):
                    base = re.sub(r"\$_\w+$", "", re.sub(r"\[\d+\]", "[]", row[0]))
                    groups[base].append(row)
            table = []
            for base in sorted(groups):
                count, internal, switching, leakage_w, total = sums(groups[base])
                table.append([base, count, milliwatts(internal), milliwatts(switching), milliwatts(total)])
            print_table("Register groups", ["register", "count", "internal mW", "switching mW", "total mW"],
                        table)

        print(f"activity from {activity_path}, {len(activity)} pins")
        if abs(total_mw - check_mw) > TOTAL_TOLERANCE_MW:
            raise InputError(f"the breakdown gives {total_mw:.3f} mW and the check {check_mw:.3f} mW, "
                             f"more than {TOTAL_TOLERANCE_MW} mW apart")
        print(f"total {total_mw:.3f} mW against the check's {check_mw:.3f} mW")
    except (InputError, OSError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
