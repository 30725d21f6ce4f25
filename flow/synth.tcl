yosys -import

source [file join [file dirname [info script]] settings.tcl]

set build $::env(BUILD_DIR)
set threads $::env(NUM_THREADS)
file mkdir $build

# kit cells, pads and memories as black boxes
read_liberty -lib $cell_lib(slow)
read_liberty -lib $pad_lib(slow)
foreach lib $sram_libs(slow) {
  read_liberty -lib $lib
}

# rtl
set sources $::env(RTL_FILES)
set tops [list --top $synth(top)]

# REORDER_WINDOW lives in natore_core, below the top, so it is set by defparam from a second top-level module
if {[info exists ::env(REORDER_WINDOW)] && $::env(REORDER_WINDOW) ne ""} {
  set sizing $build/1_synth_sizing.sv
  set file [open $sizing w]
  puts $file "module natore_sizing;"
  puts $file "  defparam $synth(top).u_core.REORDER_WINDOW = $::env(REORDER_WINDOW);"
  puts $file "endmodule"
  close $file
  lappend sources $sizing
  lappend tops --top natore_sizing
}

read_slang --threads $threads {*}$tops {*}$sources
hierarchy -check -top $synth(top)

# an input pad whose output is unread still belongs to the ring
setattr -set keep 1 t:sg13g2_IOPad*

# generic synthesis
synth -top $synth(top) -flatten -run :fine
synth -top $synth(top) -run fine:check
chformal -remove

# register names
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}
opt -purge

# mapping
set dont_use {}
foreach cell $synth(dont_use) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use
opt
setundef -zero
abc -liberty $cell_lib(slow) {*}$dont_use -script $synth(abc_script)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth(tie_high) -locell {*}$synth(tie_low)
insbuf -buf {*}$synth(buffer)
check -assert -mapped

# reports
set libs [list -liberty $cell_lib(slow) -liberty $pad_lib(slow)]
foreach lib $sram_libs(slow) {
  lappend libs -liberty $lib
}
tee -o $build/1_synth_stat.rpt stat {*}$libs
select -set core_cells t:sg13g2_* t:sg13g2_IOPad* %d
select -set buffers t:sg13g2_buf_*
tee -q -o $build/1_synth_core.json stat -json -liberty $cell_lib(slow) @core_cells
tee -q -o $build/1_synth_buffers.json stat -json -liberty $cell_lib(slow) @buffers

proc design_figures {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set design [string range $text [string first {"design"} $text] end]
  regexp {"num_cells":\s*(\d+)} $design -> cells
  regexp {"area":\s*([0-9.eE+-]+)} $design -> area
  return [list $cells $area]
}
lassign [design_figures $build/1_synth_core.json] cells area
lassign [design_figures $build/1_synth_buffers.json] buffer_cells buffer_area

set report [open $build/1_synth_area.rpt w]
puts $report [format "%-28s %10d" cells $cells]
puts $report [format "%-28s %10.1f" area_um2 $area]
puts $report [format "%-28s %10d" cells_without_buffers [expr {$cells - $buffer_cells}]]
puts $report [format "%-28s %10.1f" area_without_buffers_um2 [expr {$area - $buffer_area}]]
close $report
log [exec cat $build/1_synth_area.rpt]

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
