#!/usr/bin/env python3
r"""Scan shift through every chain of the gate-level netlist, in the simulator.

Seen to fail on a copy of the placed netlist in which the scan inputs of flop
700 of chain 2 and flop 700 of chain 5 are exchanged:

  python3 - <<'EOF'
  import re
  text = open("build/ncs/place/ncs.v").read()
  order = [line.split() for line in open("build/ncs/place/scan_chains.order")]
  names = [[name for chain, name in order if chain == c][700] for c in "25"]
  spans = [re.search(re.escape("\\" + name) + r" [^;]*?\.SI\(([^)]*)\)", text).span(1) for name in names]
  nets = [text[slice(*span)] for span in spans]
  for span, net in sorted(zip(spans, reversed(nets)), reverse=True):
      text = text[:span[0]] + net + text[span[1]:]
  open("build/scan/bad/ncs.v", "w").write(text)
  EOF
  make scan-shift SCAN_NETLIST=build/scan/bad/ncs.v SCAN_CHAINS=build/ncs/place/scan_chains.rpt SCAN_OUT=build/scan/bad

Chains 2 and 5 then fail, each named as carrying the other's scan_in, and the
run exits 1.
"""

import argparse
import collections
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_cells  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CHAIN_CLOCKS = {**{chain: "clk" for chain in range(7)}, 7: "fab_clk"}
SCAN_CELL = "SDFHx1_ASAP7_75t_L"
# Spare flops of the tape-out database stay out of the chains until a metal
# change joins one; the floorplan check asks their scan pins tied low.
SPARE_PREFIX = "spare_"
SIM_LIMIT_S = 600
TOP = "scan_shift_tb"
SHIFT_PERIOD_NS = 10
FAB_DELAY_NS = 2.5


class CheckError(Exception):
    pass


def default_netlist():
    final = ROOT / "build/ncs/final/ncs.v"
    return final if final.exists() else ROOT / "build/ncs/place/ncs.v"


def default_chains(netlist):
    beside = Path(netlist).parent / "scan_chains.rpt"
    return beside if beside.exists() else ROOT / "build/ncs/place/scan_chains.rpt"


def read_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing {what}: {path}")
    return path.read_text()


# Chain report

Chain = collections.namedtuple("Chain", "index clock length inverts first last")


def parse_report(text):
    lines = [line.rstrip() for line in text.splitlines() if line.strip()]
    if not lines or not re.match(r"chain\s+clock\s+length\s+inverts\b", lines[0]):
        raise CheckError("chain report has no header line 'chain clock length inverts ...'")
    chains = {}
    rows = iter(lines[1:])
    for line in rows:
        match = re.match(r"(\d+)\s+(\S+)\s+(\d+)\s+(yes|no)\s+(\S+)$", line)
        if not match:
            raise CheckError(f"chain report: unparsed line '{line}'")
        last = next(rows, "").strip()
        if not last or " " in last:
            raise CheckError(f"chain report: chain {match.group(1)} has no last flop line")
        index = int(match.group(1))
        if index in chains:
            raise CheckError(f"chain report: chain {index} listed twice")
        chains[index] = Chain(index, match.group(2), int(match.group(3)),
                              match.group(4) == "yes", match.group(5), last)
    if sorted(chains) != sorted(CHAIN_CLOCKS):
        raise CheckError(f"chain report lists chains {sorted(chains)}, expected 0 to 7")
    for chain in chains.values():
        if chain.clock != CHAIN_CLOCKS[chain.index]:
            raise CheckError(f"chain report: chain {chain.index} on {chain.clock}, "
                             f"expected {CHAIN_CLOCKS[chain.index]}")
        if chain.length < 2:
            raise CheckError(f"chain report: chain {chain.index} has length {chain.length}")
        if chain.inverts != (chain.length % 2 == 1):
            raise CheckError(f"chain report: chain {chain.index} of length {chain.length} "
                             f"says inverts {'yes' if chain.inverts else 'no'}, but every flop inverts")
    return chains


def check_order(text, chains, netlist_text):
    """The order file against the report and the netlist's scan flops."""
    order = collections.defaultdict(list)
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        match = re.match(r"(\d+) (\S+)$", line)
        if not match:
            raise CheckError(f"chain order line {number}: unparsed '{line}'")
        order[int(match.group(1))].append(match.group(2))
    for chain in chains.values():
        flops = order.get(chain.index, [])
        if len(flops) != chain.length:
            raise CheckError(f"chain order has {len(flops)} flops in chain {chain.index}, "
                             f"the report {chain.length}")
        if (flops[0], flops[-1]) != (chain.first, chain.last):
            raise CheckError(f"chain order: chain {chain.index} runs {flops[0]} to {flops[-1]}, "
                             f"the report says {chain.first} to {chain.last}")
    if set(order) - set(chains):
        raise CheckError(f"chain order has chains {sorted(set(order) - set(chains))} not in the report")

    scan_flops = set()
    for cell, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", netlist_text, flags=re.M):
        if cell == SCAN_CELL:
            scan_flops.add(name.lstrip("\\"))
    ordered = [name for flops in order.values() for name in flops]
    if len(set(ordered)) != len(ordered):
        raise CheckError("chain order lists a flop twice")
    unknown = set(ordered) - scan_flops
    if unknown:
        raise CheckError(f"chain order names {len(unknown)} flops that are not scan flops "
                         f"of the netlist, such as {sorted(unknown)[0]}")
    unchained = scan_flops - set(ordered)
    spares = {name for name in unchained if name.startswith(SPARE_PREFIX)}
    if unchained - spares:
        raise CheckError(f"{len(unchained - spares)} scan flops of the netlist are in no chain, "
                         f"such as {sorted(unchained - spares)[0]}")
    return len(ordered), len(spares)


# Streams

def streams_for(chains, margin, seed):
    """Bits shifted into each chain: 0011..., pseudo-random, then a flush.

    Each pattern is the chain's length plus the margin, and the flush brings
    the random one out whole. The random streams differ between chains, so a
    swapped or crossed chain shows, and so does any other length.
    """
    streams = {}
    for chain in chains.values():
        span = chain.length + margin
        alternating = [(bit >> 1) & 1 for bit in range(span)]
        draw = random.Random(seed * 1000 + chain.index)
        noise = [draw.getrandbits(1) for _ in range(span)]
        flush = [draw.getrandbits(1) for _ in range(chain.length)]
        streams[chain.index] = alternating + noise + flush
    return streams


def write_bench(path, chains, streams):
    edges = {clock: max(len(streams[c.index]) for c in chains.values() if c.clock == clock)
             for clock in ("clk", "fab_clk")}
    main = [c.index for c in chains.values() if c.clock == "clk"]
    fab = [c.index for c in chains.values() if c.clock == "fab_clk"]
    limit = max(edges.values()) * SHIFT_PERIOD_NS + 1000

    lines = ["// Generated by scripts/scan_shift.py. Do not edit.",
             "`timescale 1ns/1ps",
             f"module {TOP};",
             "",
             "  logic clk = 1'b0;",
             "  logic fab_clk = 1'b0;",
             "  logic [7:0] scan_in = '0;",
             "  wire [7:0] scan_out;",
             "  wire smp_ready, cmd_ready, rpt_valid;",
             "  wire [31:0] rpt_data;",
             "  int main_done = 0;",
             "  int fab_done = 0;",
             "",
             "  ncs dut (",
             "    .clk(clk), .rst_n(1'b1), .smp_valid(1'b0), .smp_data(32'd0), .smp_ready(smp_ready),",
             "    .fab_clk(fab_clk), .fab_rst_n(1'b1), .cmd_valid(1'b0), .cmd_data(32'd0),",
             "    .cmd_ready(cmd_ready), .rpt_valid(rpt_valid), .rpt_data(rpt_data), .rpt_ready(1'b0),",
             "    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));",
             ""]
    for chain in chains.values():
        bits = streams[chain.index]
        text = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"  localparam bit [{len(bits) - 1}:0] STREAM_{chain.index} = {len(bits)}'b{text};")
    lines.append("")

    # One process a clock: drive, rise, fall, then record what the last flop
    # holds. Both clocks run at the shift period, fab_clk a little later.
    half = SHIFT_PERIOD_NS / 2
    for clock, members, label in (("clk", main, "main"), ("fab_clk", fab, "fab")):
        lines += [f"  initial begin : shift_{label}"]
        if clock == "fab_clk":
            lines.append(f"    #{FAB_DELAY_NS};")
        lines += [f"    for (int edge_count = 0; edge_count < {edges[clock]}; edge_count++) begin"]
        for index in members:
            size = len(streams[index])
            lines.append(f"      scan_in[{index}] = edge_count < {size} ? STREAM_{index}[edge_count] : 1'b0;")
        lines += [f"      #{half} {clock} = 1'b1;",
                  f"      #{half} {clock} = 1'b0;",
                  f'      $display("OUT {label} %0d %b", edge_count + 1, '
                  + "{" + ", ".join(f"scan_out[{index}]" for index in reversed(members)) + "});",
                  "    end",
                  f"    {label}_done = 1;",
                  "  end",
                  ""]
    lines += ["  initial begin : finish",
              "    wait (main_done == 1 && fab_done == 1);",
              '    $display("DONE");',
              "    $finish;",
              "  end",
              "",
              "  initial begin : watchdog",
              f"    #{limit};",
              '    $display("TIMEOUT");',
              "    $finish;",
              "  end",
              "",
              "endmodule",
              ""]
    Path(path).write_text("\n".join(lines))
    return main, fab


def read_outputs(log, main, fab, streams):
    seen = {index: {} for index in streams}
    done = False
    for line in log.splitlines():
        if line.startswith("OUT "):
            match = re.match(r"OUT (main|fab) (\d+) ([01xzXZ]+)$", line)
            if not match:
                raise CheckError(f"unparsed bench line '{line}'")
            members = main if match.group(1) == "main" else fab
            values = match.group(3).lower()
            if len(values) != len(members):
                raise CheckError(f"bench line '{line}' has {len(values)} bits for {len(members)} chains")
            edge = int(match.group(2))
            for index, value in zip(reversed(members), values):
                seen[index][edge] = value
        elif line.strip() == "DONE":
            done = True
        elif line.strip() == "TIMEOUT":
            raise CheckError("bench timed out")
    if not done:
        raise CheckError("bench ended without its DONE line")
    return seen


def expected_at(stream, length, inverts, edge):
    return str(stream[edge - length] ^ inverts)


def judge(chain, seen, streams):
    """Compares a chain's outputs, and names what arrived on a miss."""
    stream = streams[chain.index]
    observed = seen[chain.index]
    edges = range(chain.length, len(stream) + 1)
    if any(edge not in observed for edge in edges):
        return False, "outputs missing from the bench log"
    misses = [edge for edge in edges
              if observed[edge] != expected_at(stream, chain.length, chain.inverts, edge)]
    if not misses:
        return True, f"{len(edges)} bits out intact"

    detail = f"{len(misses)} of {len(edges)} bits wrong from edge {misses[0]}"
    unknown = sum(1 for edge in edges if observed[edge] not in "01")
    if unknown:
        detail += f", {unknown} unknown"

    # the last 64 bits against every input of the same clock, at any length
    last = edges[-64:]
    for source, other in sorted(streams.items()):
        if CHAIN_CLOCKS[source] != chain.clock:
            continue
        for length in range(1, last[0] + 1):
            for inverts in (0, 1):
                if all(edge - length < len(other)
                       and observed[edge] == expected_at(other, length, inverts, edge) for edge in last):
                    return False, (f"{detail}; they are scan_in[{source}] after {length} flops"
                                   f"{' inverted' if inverts else ''}")
    return False, detail


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of the netlist.")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files} and {top}")
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--chains", type=Path)
    parser.add_argument("--order", type=Path)
    parser.add_argument("--out", type=Path, default=ROOT / "build/scan")
    parser.add_argument("--margin", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--models", type=Path, action="append",
                        help="folder of memory models (default rtl/models); may be repeated")
    args = parser.parse_args()

    netlist = args.netlist or default_netlist()
    report = args.chains or default_chains(netlist)
    order = args.order or report.with_suffix(".order")
    start = time.monotonic()
    try:
        if "{files}" not in args.simulate or "{top}" not in args.simulate:
            raise CheckError("the simulator command needs {files} and {top}")
        netlist_text = read_file(netlist, "netlist")
        chains = parse_report(read_file(report, "chain report"))
        flops, spares = check_order(read_file(order, "chain order"), chains, netlist_text)
        if not re.search(r"^\s*output\s+\[7:0\]\s+scan_out\s*;", netlist_text, flags=re.M):
            raise CheckError(f"{netlist} has no output [7:0] scan_out")
        print(f"scan_shift: {netlist}, {report}: 8 chains, {flops} flops, order as reported"
              + (f"; {spares} spare flops outside the chains" if spares else ""))

        # bench, cell models and file list
        args.out.mkdir(parents=True, exist_ok=True)
        cells = args.out / "asap7_cells.v"
        gate_cells.build([netlist], cells)
        folders = args.models or [ROOT / "rtl/models"]
        models = sorted(path for folder in folders for path in Path(folder).glob("*.sv"))
        if not models:
            raise CheckError(f"no memory models in {' '.join(map(str, folders))}")
        streams = streams_for(chains, args.margin, args.seed)
        bench = args.out / f"{TOP}.sv"
        main_chains, fab_chains = write_bench(bench, chains, streams)
        file_list = args.out / "files.f"
        file_list.write_text("".join(f"{path}\n" for path in [cells, *models, netlist, bench]))

        # simulation
        command = [word.replace("{files}", str(file_list)).replace("{top}", TOP)
                   for word in shlex.split(args.simulate)]
        log_path = args.out / "sim.log"
        with open(log_path, "w") as log_file:
            try:
                status = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT, cwd=ROOT,
                                        timeout=SIM_LIMIT_S).returncode
            except subprocess.TimeoutExpired:
                raise CheckError(f"simulator stopped after {SIM_LIMIT_S} s, log {log_path}") from None
        log = log_path.read_text()
        if status != 0:
            tail = "\n".join(log.splitlines()[-15:])
            raise CheckError(f"simulator exited {status}, log {log_path}:\n{tail}")
        seen = read_outputs(log, main_chains, fab_chains, streams)
    except (CheckError, gate_cells.CellError, OSError) as error:
        print(f"scan_shift: FAIL: {error}")
        return 1

    # verdict a chain
    failed = []
    for chain in sorted(chains.values()):
        passed, detail = judge(chain, seen, streams)
        print(f"chain {chain.index}  {chain.clock:<7} length {chain.length:5d}  "
              f"inverts {'yes' if chain.inverts else 'no ':<3}  {'pass' if passed else 'FAIL'}  {detail}")
        if not passed:
            failed.append(chain.index)
    seconds = time.monotonic() - start
    if failed:
        print(f"scan_shift: FAIL: chains {' '.join(map(str, failed))} ({seconds:.0f} s, log {log_path})")
        return 1
    print(f"scan_shift: PASS: 8 chains shift intact ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
