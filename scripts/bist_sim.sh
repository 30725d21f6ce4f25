#!/bin/bash
# usage: bist_sim.sh NETLIST OUT [MEMORY_MODEL...]
set -u -o pipefail

netlist=$1
out=$2
shift 2

fail() {
  echo "FAIL  bist_sim: $1"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist at $netlist"

scripts/verilate_netlist.sh bist_tb tests/netlist/bist_tb.sv "$netlist" "$out" "$@" \
  || fail "the testbench did not build (see $out/verilate.log)"
timeout 900 "$out/obj/bist_tb" > "$out/simulation.log" 2>&1
grep -E '^(PASS|FAIL)  ' "$out/simulation.log"
grep -q '^BIST PASS$' "$out/simulation.log" || fail "the March test did not pass over SPI (see $out/simulation.log)"
echo "PASS  bist_sim: started over SPI, done without a failing memory, every marked word zero afterwards"
