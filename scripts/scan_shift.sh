#!/bin/bash
# usage: scan_shift.sh NETLIST OUT
set -u -o pipefail

netlist=$1
out=$2

fail() {
  echo "FAIL  scan_shift: $1"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist at $netlist"
mkdir -p "$out"
rm -f "$out/chains.args"

# chain lengths from the netlist
NETLIST=$netlist CHAINS_OUT=$out/chains.args timeout 900 sta -no_init -exit scripts/scan_chains.tcl \
  > "$out/chains.log" 2>&1
traced=$?
grep -E '^(PASS|FAIL)  ' "$out/chains.log"
[ -s "$out/chains.args" ] && [ "$(wc -l < "$out/chains.args")" -eq 6 ] \
  || fail "the six chains do not trace from their input pads to their output pads (see $out/chains.log)"

# shift through every chain at 20 MHz
scripts/verilate_netlist.sh scan_shift_tb tests/netlist/scan_shift_tb.sv "$netlist" "$out" \
  || fail "the testbench did not build (see $out/verilate.log)"
timeout 900 "$out/obj/scan_shift_tb" $(cat "$out/chains.args") > "$out/simulation.log" 2>&1
grep -E '^(PASS|FAIL)  ' "$out/simulation.log"
grep -q '^SCAN PASS$' "$out/simulation.log" || fail "a pattern came out wrong or the run stopped (see $out/simulation.log)"
[ $traced -eq 0 ] || fail "the patterns came through, but a flip-flop is off the chains (see $out/chains.log)"

flops=$(grep -oE '[0-9]+ of [0-9]+ flip-flops on the chains' "$out/chains.log" | cut -d' ' -f1)
echo "PASS  scan_shift: a random pattern came through each of the six chains intact ($flops flops)"
