#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into plain wires.

usage: drop_ports.py NETLIST TOP COPY PORT...
"""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    source, top, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    # output declarations become wires, so the logic behind them stays
    for port in ports:
        declaration = re.compile(r"\boutput\b(\s*(?:wire\s*)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda match: "wire" + match.group(1) + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {port}")

    with open(copy, "w") as out:
        out.write(text[:header.start()] + f"module {top}({kept});" + body + text[body_end:])


if __name__ == "__main__":
    main()
