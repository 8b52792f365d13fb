#!/bin/bash
# Scan shift simulation of one level: trace its chains, build the testbench and shift
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: run.sh LEVEL OUT NETLIST..." >&2
  exit 2
fi
level=$1
out=$2
shift 2
here=$(dirname "$0")
verilator=${VERILATOR:-verilator}
read -r -a library <<< "${SCAN_LIBRARY:?SCAN_LIBRARY names the cell and macro models}"
mkdir -p "$out"
rm -f "$out/sim.log"

# chains
trace=(--level "$level" --out "$out")
for netlist in "$@"; do
  trace+=(--netlist "$netlist")
done
for model in "${library[@]}"; do
  trace+=(--library "$model")
done
python3 "$here/chains.py" trace "${trace[@]}" ${SCAN_TRACE_FLAGS:-} || exit 1

# testbench build, with the partitions as blocks of their own at the top
hierarchical=()
if [ $# -gt 1 ]; then
  hierarchical=(--hierarchical "$here/hier_blocks.vlt")
fi
start=$SECONDS
"$verilator" --binary --timing -j 4 --threads 1 --top-module scan_tb --Mdir "$out/obj" -Wno-fatal \
  --timescale 1ns/1ps -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${hierarchical[@]}" \
  "${library[@]}" "$@" "$out/scan_setup.sv" "$here/scan_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; echo "scan-sim $level: testbench build failed"; exit 1; }
build_time=$((SECONDS - start))

# shift
start=$SECONDS
"$out/obj/Vscan_tb" > "$out/sim.log" 2>&1
status=$?
shift_time=$((SECONDS - start))
grep -E "^(pass|FAIL|     first)" "$out/sim.log"
echo "scan-sim $level: build $build_time s, shift $shift_time s, $(grep -c "%Warning" "$out/build.log") build warnings"
if ! grep -q "^scan-sim $level: [0-9]* passed, [0-9]* failed" "$out/sim.log"; then
  tail -n 5 "$out/sim.log"
  echo "scan-sim $level: the testbench gave no result"
  exit 1
fi
grep "^scan-sim $level:" "$out/sim.log"
if [ $status -ne 0 ] || ! grep -q "^scan-sim $level: [0-9]* passed, 0 failed" "$out/sim.log"; then
  exit 1
fi
