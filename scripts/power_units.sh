#!/bin/bash
# usage: power_units.sh NETLIST FINAL_DB SPEF OUT [BIST_INSTANCE_POWER] [WORKLOAD_INSTANCE_POWER]
set -u -o pipefail

netlist=$1
final_db=$2
spef=$3
out=$4
declare -A signoff_power=([bist]=${5:-} [workload]=${6:-})
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
mkdir -p "$out"

fail() {
  echo "FAIL  power_units: $1"
  exit 1
}

[ -s "$final_db" ] || fail "no $final_db"

report() {
  local test=$1
  shift
  env "$@" FINAL_DB=$final_db SDC_FILES=constraints/func.sdc REPORT=$out/$test.rpt \
    openroad -exit -no_init -threads 3 scripts/power_units.tcl > "$out/$test.power.log" 2>&1 \
    || fail "no power report for test=$test (see $out/$test.power.log)"
  echo "test=$test"
  cat "$out/$test.rpt"
}

# tests from the sign-off's own power runs
simulated=()
for test in bist workload; do
  if [ -s "${signoff_power[$test]}" ]; then
    report $test INSTANCE_POWER=${signoff_power[$test]}
  else
    simulated+=($test)
  fi
done

# The gate-level testbench is built only for a test that no sign-off run gives, because its C++ compile
# had not finished after 80 minutes on run 16's netlist.
[ ${#simulated[@]} -gt 0 ] || exit 0
for file in "$netlist" "$spef"; do
  [ -s "$file" ] || fail "no $file"
done

# gate-level testbench that writes SAIF over a window
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $lib/sg13g2_stdcell_slow_1p08V_125C.lib;
  read_liberty -ignore_miss_func $lib/sg13g2_io_slow_1p08V_3p0V_125C.lib; write_verilog -noattr $out/cells.v" \
  || fail "no cell models"
timeout 7200 verilator --binary --timing --trace-saif --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -DFUNCTIONAL -j 3 -CFLAGS -O1 --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
  --top-module power_tb -Mdir "$out/obj" -o power_tb -Imodel -Itb model/natore_model.sv tb/natore_stimulus.sv \
  tb/natore_tb.sv tests/netlist/power_tb.sv "$netlist" "$out/cells.v" tests/netlist/clock_gate_cell.v \
  tb/sram_models.sv > "$out/verilate.log" 2>&1 || fail "the testbench did not build (see $out/verilate.log)"

# A first run of each test finds its window: the March pass between the bench's own marks, and 100 us of
# the full receive bus from 20 us after its first frame. The second run writes the activity over it.
windows=()
for test in "${simulated[@]}"; do
  timeout 3600 "$out/obj/power_tb" +verilator+seed+1 +test=$test > "$out/${test}_marks.log" 2>&1
  grep -q '^BENCH PASS' "$out/${test}_marks.log" || fail "test=$test did not pass (see $out/${test}_marks.log)"
  if [ "$test" = bist ]; then
    from=$(awk '/^FIGURE bist_start_ns/ { print $3 }' "$out/${test}_marks.log")
    to=$(awk '/^FIGURE bist_end_ns/ { print $3 }' "$out/${test}_marks.log")
  else
    first_frame=$(awk '/^POWER first_sop_ns/ { print $3 }' "$out/${test}_marks.log")
    [ -n "$first_frame" ] || fail "test=workload sent no receive frame"
    from=$((first_frame + 20000))
    to=$((first_frame + 120000))
  fi
  [ -n "$from" ] && [ -n "$to" ] || fail "no window in $out/${test}_marks.log"
  windows+=("$test $from $to")
done

for window in ${windows[@]+"${windows[@]}"}; do
  read -r test from to <<< "$window"
  timeout 3600 "$out/obj/power_tb" +verilator+seed+1 +test=$test +power_from_ns=$from +power_to_ns=$to \
    +power_saif=$out/$test.raw.saif > "$out/$test.log" 2>&1
  grep -q '^POWER window_ns' "$out/$test.log" || fail "test=$test wrote no activity (see $out/$test.log)"

  # the window's length in the SAIF's unit of 1 ps, with the state times scaled to it
  awk -v window=$(( (to - from) * 1000 )) '
    /^\(DURATION / { total = $2 + 0; sub(/[0-9]+/, window) }
    /\(T0 / && total > 0 {
      for (field = 1; field <= NF; field++) {
        if ($field == "(T0" || $field == "(T1") { value = $(field + 1); sub(/\).*/, "", value); $(field + 1) = int(value * window / total) ")" }
      }
    }
    { print }' "$out/$test.raw.saif" > "$out/$test.saif"
  echo "window of test=$test: $from to $to ns"
  report $test SPEF=$spef ACTIVITY=$out/$test.saif SCOPE=power_tb/bench/dut
done
