#!/usr/bin/env bash
# Register-group duty on the bench's workload: register_duty.sh [TREE], TREE a
# checkout (this one by default), built in DUTY_DIR (/var/cache/ncs-duty)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
tree=$(cd "${1:-$root}" && pwd)
build=${DUTY_DIR:-/var/cache/ncs-duty}
threads=${TOOL_THREADS:-4}
period_ns=${PERIOD_NS:-0.8889}
test_name=${TEST:-workload}

# the clock gate model, as the bench build makes it
cells=$root/build/sim/asap7_cells.v
[[ -f $cells ]] || "$root/scripts/sim_cells.sh"

mapfile -t rtl < <(sed -e 's|//.*||' -e 's|#.*||' "$tree/rtl/files.f" | awk 'NF { print "'"$tree"'/" $1 }')
mkdir -p "$build"

# build
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "$threads" \
  --top-module ncs_tb --Mdir "$build/obj" -o ncs_tb \
  "${rtl[@]}" "$tree"/rtl/models/*.sv "$cells" "$tree/tb/ncs_tb.sv" "$root/scripts/register_duty.sv" \
  >"$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "register_duty: build failed, see $build/build.log" >&2
  exit 1
fi

# run, from the tree so that the bench finds its cases
log=$build/$test_name.log
status=0
(cd "$tree" && "$build/obj/ncs_tb" +test="$test_name" +period_ns="$period_ns") >"$log" 2>&1 || status=$?
last=$(grep -v '^- ' "$log" | grep -v '^DUTY ' | tail -1)
if [[ $status -ne 0 || $last != "BENCH PASS" ]] || grep -qE 'BENCH FAIL|%Error' "$log"; then
  echo "register_duty: the $test_name run failed (exit $status), see $log" >&2
  exit 1
fi

# The bench counts its own clk cycles, and every main-clock group must have seen
# exactly that many edges.
bench_cycles=$(sed -n 's/^INFO .*: \([0-9]*\) clk cycles.*/\1/p' "$log" | tail -1)
fab_cycles=$(sed -n 's/^INFO .*clk cycles, \([0-9]*\) fab_clk cycles.*/\1/p' "$log" | tail -1)
if [[ -z $bench_cycles || -z $fab_cycles ]] || ! grep -q '^DUTY ' "$log"; then
  echo "register_duty: no cycle count or no DUTY line in $log" >&2
  exit 1
fi

awk -v clk="$bench_cycles" -v fab="$fab_cycles" -v test="$test_name" '
  /^DUTY / {
    groups++
    expected = ($2 ~ /@fab_clk$/) ? fab : clk
    if ($4 != expected) {
      printf "register_duty: %s saw %d edges, the bench counted %d\n", $2, $4, expected > "/dev/stderr"
      bad = 1
    }
    printf "%-36s %9d %9.4f %9.4f\n", $2, $3, $5 / $4, $6 / $4
    registers += ($2 ~ /\.ce$|\.needed$|^main_reset$/) ? 0 : $3
  }
  BEGIN {
    printf "%s: %d clk cycles, %d fab_clk cycles\n", test, clk, fab
    printf "%-36s %9s %9s %9s\n", "group", "registers", "changes", "needed"
  }
  END {
    printf "%d groups, %d registers\n", groups, registers
    exit bad
  }' "$log"
