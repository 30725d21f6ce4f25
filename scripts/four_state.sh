#!/bin/bash
# usage: four_state.sh rtl|NETLIST OUT
set -u -o pipefail

design=$1
out=$2

fail() {
  echo "FAIL  four_state: $1"
  exit 1
}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
memories=$kit/sg13g2_sram/verilog
mkdir -p "$out"

# the kit's pad models drive pad as an inout, which Icarus refuses on the RTL's output variables, so pads
# come from the kit's Liberty
yosys -q -l "$out/pads.log" -p "read_liberty -ignore_miss_func $lib/sg13g2_io_slow_1p08V_3p0V_125C.lib;
  write_verilog -noattr $out/pads.v" || fail "no pad models (see $out/pads.log)"

# The kit's flop models have no delay, so behind a clock tree a flop whose clock passes more buffers takes
# its neighbour's new value. In the netlist every flop and latch output therefore gets 0.1 ns.
if [ "$design" = rtl ]; then
  cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  sources=(${RTL_FILES:?})
else
  [ -s "$design" ] || fail "no netlist at $design"
  cells=$out/sg13g2_stdcell_q_delay.v
  sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$cells"
  [ "$(grep -c 'buf #0.1 (Q' "$cells")" -gt 10 ] || fail "the flop outputs in the kit's models were not found"
  sources=("$design")
fi

iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$out/four_state.vvp" tests/netlist/four_state_tb.sv \
  "${sources[@]}" "$cells" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$out/pads.v" \
  "$memories/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$memories/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/compile.log" 2>&1 \
  || fail "Icarus did not build the run (see $out/compile.log)"
timeout 3600 vvp -n "$out/four_state.vvp" > "$out/simulation.log" 2>&1
grep -E '^(PASS|FAIL)  ' "$out/simulation.log"
grep -q '^PASS  four_state: ' "$out/simulation.log" \
  || fail "a control output was unknown after reset or the run stopped (see $out/simulation.log)"
