#!/bin/bash
# usage: verilate_netlist.sh TOP BENCH NETLIST OUT [MEMORY_MODEL...]
set -u -o pipefail

top=$1
bench=$2
netlist=$3
out=$4
shift 4

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
memories=("$@")
if [ ${#memories[@]} -eq 0 ]; then
  memories=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v")
fi
mkdir -p "$out"

# cells and pads from the kit's Liberty. It gives the clock gate no function, so tests/netlist models it.
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $lib/sg13g2_stdcell_slow_1p08V_125C.lib;
  read_liberty -ignore_miss_func $lib/sg13g2_io_slow_1p08V_3p0V_125C.lib; write_verilog -noattr $out/cells.v" \
  || exit 1

timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -CFLAGS -O1 -DFUNCTIONAL \
  --top-module "$top" -Mdir "$out/obj" -o "$top" \
  "$bench" "$netlist" "$out/cells.v" tests/netlist/clock_gate_cell.v "${memories[@]}" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/verilate.log" 2>&1
