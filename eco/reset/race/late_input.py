#!/usr/bin/env python3
"""Delays the input of named registers in a flat generic netlist."""

import argparse
import re
import sys


def register_pattern(name):
    match = re.fullmatch(r"([A-Za-z_][\w.$]*)(?:\[(\d+)\])?", name)
    if not match:
        sys.exit(f"late_input: cannot read register name '{name}'")
    target = re.escape("\\" + match.group(1) + " ")
    if match.group(2) is not None:
        target += r"\s*\[" + match.group(2) + r"\]"
    return re.compile(r"^(\s*(?:else\s+)?)(" + target + r")\s*<=\s*(.+?);\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--late", action="append", required=True, metavar="REGISTER=INSTANCE",
                        help="register (u_seq.state[2]) and the name of its delay instance")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        lines = handle.read().split("\n")

    modules = [i for i, line in enumerate(lines) if line.startswith("module ")]
    ends = [i for i, line in enumerate(lines) if line.startswith("endmodule")]
    if len(modules) != 1 or len(ends) != 1:
        sys.exit(f"late_input: {args.netlist} holds {len(modules)} modules, not one flat module")
    header_end = modules[0]
    while not lines[header_end].rstrip().endswith(");"):
        header_end += 1

    wires = []
    instances = []
    for item in args.late:
        register, _, instance = item.partition("=")
        if not re.fullmatch(r"[A-Za-z_]\w*", instance):
            sys.exit(f"late_input: '{item}' gives no plain instance name")
        pattern = register_pattern(register)
        found = [i for i, line in enumerate(lines) if pattern.match(line)]
        if len(found) != 1:
            sys.exit(f"late_input: {len(found)} assignments to register {register} in {args.netlist}, not one")
        index = found[0]

        # Only a clocked assignment is a register input.
        block = lines[index - 2] if pattern.match(lines[index]).group(1).strip() else lines[index - 1]
        if not re.match(r"\s*always @\(pos", block):
            sys.exit(f"late_input: {register} is not assigned in a clocked block: {block.strip()}")

        match = pattern.match(lines[index])
        lines[index] = f"{match.group(1)}{match.group(2)} <= {instance}_q;"
        wires.append(f"  wire {instance}_q;")
        instances.append(f"  race_late {instance} (.d({match.group(3)}), .q({instance}_q));")
        print(f"late_input: {register} takes its input through {instance}")

    lines[ends[0]:ends[0]] = instances
    lines[header_end + 1:header_end + 1] = wires
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
