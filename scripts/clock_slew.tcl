proc verdict {item ok detail} {
  puts "[expr {$ok ? {PASS} : {FAIL}}]  clock_slew$item: $detail"
}

# without a clock-path limit in any SDC there is nothing to measure
if {![info exists ::env(MODE)]} {
  set limited {}
  foreach sdc $::env(SDC_FILES) {
    set file [open $sdc]
    set text [read $file]
    close $file
    foreach line [split [string map [list "\\\n" " "] $text] \n] {
      if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
        lappend limited $sdc
      }
    }
  }
  if {![llength $limited]} {
    verdict "" 1 "not applicable, no set_max_transition -clock_path in [join $::env(SDC_FILES) {, }]"
    exit 0
  }

  if {![file exists $::env(FINAL_DB)]} {
    verdict "" 0 "$::env(FINAL_DB) does not exist"
    exit 1
  }

  # each mode and corner in an OpenROAD run of its own, so that no constraint or corner carries over
  set failed 0
  foreach {mode sdc} $::env(MODES) {
    foreach corner {slow typ fast} {
      set status [catch {exec timeout 3600 env MODE=$mode MODE_SDC=$sdc CORNER=$corner \
        openroad -no_init -exit -threads 2 [info script] 2>@1} output]
      set log [open $::env(OUT)/clock_slew_${mode}_$corner.log w]
      puts $log $output
      close $log
      set lines [regexp -all -inline -line {^(?:PASS|FAIL)  .*$} $output]
      if {[llength $lines]} {
        puts [join $lines \n]
      } else {
        verdict :$mode:$corner 0 "the measurement stopped: [lindex [split [string trim $output] \n] end]"
      }
      incr failed $status
    }
  }
  exit [expr {$failed > 0}]
}

set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $::env(CORNER)]
set pad_suffix [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $::env(CORNER)]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $::env(CORNER)]

read_db $::env(FINAL_DB)
read_liberty $lib_dir/sg13g2_stdcell_$suffix.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$pad_suffix.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $lib_dir/${master}_$sram_suffix.lib
}

# the limits as the SDC states them, taken as it is read
set limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global limits
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -not -regexp $args {^-}]
    foreach clock [lindex $values 1] {
      set name [get_name $clock]
      if {![dict exists $limits $name] || [lindex $values 0] < [dict get $limits $name]} {
        dict set limits $name [lindex $values 0]
      }
    }
  }
  sdc_set_max_transition {*}$args
}
read_sdc $::env(MODE_SDC)

# extracted parasitics once the layout is routed, placement estimates before
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # One extraction serves every run. Each corner scales its capacitance as the flow's own extraction does.
  source flow/settings.tcl
  set nominal $::env(OUT)/nominal.spef
  if {![file exists $nominal] || [file mtime $nominal] < [file mtime $::env(FINAL_DB)]} {
    extract_parasitics -ext_model_file $rc(rules)
    write_spef $nominal
  }
  set scale [expr {[dict exists $rc(scale) $::env(CORNER)] ? [dict get $rc(scale) $::env(CORNER)] : 1}]
  set spef $::env(OUT)/$::env(CORNER).spef
  exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $nominal > $spef
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# every pin that carries a limited clock. Cells without Liberty (bond pads, pad fillers) carry none.
set pins 0
set over 0
set worst_margin ""
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set limit ""
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {[dict exists $limits $name] && ($limit eq "" || [dict get $limits $name] < $limit)} {
        set limit [dict get $limits $name]
      }
    }
    if {$limit eq ""} {
      continue
    }
    incr pins
    set slew [get_property $pin slew_max]
    set margin [expr {$limit - $slew}]
    if {$margin < 0} {
      incr over
    }
    if {$worst_margin eq "" || $margin < $worst_margin} {
      set worst_margin $margin
      set worst [list [get_full_name $pin] $slew $limit]
    }
  }
}

set where [expr {$routed ? "extracted" : "placement estimate"}]
if {!$pins} {
  set ok [expr {![dict size $limits]}]
  verdict :$::env(MODE):$::env(CORNER) $ok "no clock-tree pin under a limit ([dict size $limits] clocks limited)"
} else {
  set ok [expr {$over == 0}]
  lassign $worst pin slew limit
  verdict :$::env(MODE):$::env(CORNER) $ok [format \
    "%d of %d clock-tree pins over their limit; the worst is %s at %.3f ns against %.3f ns (%s)" \
    $over $pins $pin $slew $limit $where]
}
exit [expr {!$ok}]
