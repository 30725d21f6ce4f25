set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
foreach lib {
  sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C
  RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C
} {
  read_liberty $lib_dir/$lib.lib
}
read_verilog $::env(NETLIST)
link_design natore_chip

set failures {}
proc verdict {item ok detail} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}]  scan_chains:$item: $detail"
  if {!$ok} {
    lappend failures $item
  }
}

proc cell_of {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc output_of {pin} {
  set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  return [get_nets -of_objects [lindex $outputs 0]]
}

proc pad_port {pin} {
  set pad [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == pad"]
  return [get_full_name [get_nets -of_objects $pad]]
}

# chain 5 shares the telecom pins
set chain_pins {
  scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]
  scan_in[4] scan_out[4] tb_in_spe tb_out_spe
}
set chain_outputs [dict values $chain_pins]

# from a driver's nets and their inversions, the next chain element, through buffers, inverters, delay
# cells and a select's scan input only
proc next_element {pending} {
  global chain_outputs
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net parity
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [cell_of $pin]
      set name [get_property $pin lib_pin_name]
      if {[regexp {^sg13g2_sdf} $cell] && $name eq "SCD"
          || [regexp {^sg13g2_dl[lh]} $cell] && $name eq "D"
          || [regexp {^sg13g2_IOPadOut} $cell] && $name eq "c2p" && [pad_port $pin] in $chain_outputs} {
        lappend found [list $pin $parity]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell] || [regexp {^sg13g2_mux2} $cell] && $name eq "A1"} {
        lappend pending [list [output_of $pin] $parity]
      } elseif {[regexp {^sg13g2_inv} $cell]} {
        lappend pending [list [output_of $pin] [expr {!$parity}]]
      }
    }
  }
  return $found
}

# spare flops, whose clock is tied, belong to no chain
proc tied_clock {flop} {
  set net [get_nets -quiet -of_objects [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]]
  if {![llength $net]} {
    return 1
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $drivers] == 1 && [string match sg13g2_tie* [cell_of $drivers]]}]
}

set all_flops {}
set scan_flops 0
set spare_flops 0
foreach flop [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" *] {
  if {[tied_clock $flop]} {
    incr spare_flops
  } else {
    lappend all_flops $flop
    incr scan_flops [string match sg13g2_sdf* [get_property $flop ref_name]]
  }
}
# each chain from its input pad to its output pad
set on_chains 0
set summary {}
set chain -1
foreach {input_port output_port} $chain_pins {
  incr chain
  set pad [get_pins -of_objects [get_nets $input_port]]
  if {[llength $pad] != 1 || ![string match sg13g2_IOPadIn [cell_of $pad]]} {
    verdict chain$chain 0 "$input_port does not reach an input pad"
    continue
  }
  set from [list [list [output_of $pad] 0]]
  set length 0
  set latches 0
  set inverted 0
  set end ""
  while {$end eq ""} {
    set next [next_element $from]
    if {[llength $next] != 1} {
      set end "[llength $next] successors after [get_full_name [lindex $from 0 0]]"
      break
    }
    lassign [lindex $next 0] pin parity
    set inverted [expr {$inverted ^ $parity}]
    set cell [cell_of $pin]
    if {[string match sg13g2_IOPadOut* $cell]} {
      set end [pad_port $pin]
    } elseif {[string match sg13g2_dl* $cell]} {
      incr latches
      set from [list [list [output_of $pin] 0]]
    } else {
      incr length
      set from {}
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {[llength $net]} {
          lappend from [list $net [expr {[get_property $output lib_pin_name] eq "Q_N"}]]
        }
      }
      if {$length > [llength $all_flops]} {
        set end "a loop"
      }
    }
  }
  set ok [expr {$end eq $output_port && $length > 0}]
  verdict chain$chain $ok \
    "$length flops, $latches latches, [expr {$inverted ? {inverted} : {not inverted}}], $input_port to $end"
  if {$ok} {
    incr on_chains $length
    lappend summary "+chain${chain}_length=$length +chain${chain}_inverted=$inverted"
  }
}

verdict coverage [expr {$on_chains == [llength $all_flops] && $scan_flops == [llength $all_flops]}] \
  "$on_chains of [llength $all_flops] flip-flops on the chains, $scan_flops of them scan flops,\
  $spare_flops spare flops left out"

if {[info exists ::env(CHAINS_OUT)]} {
  set out [open $::env(CHAINS_OUT) w]
  puts $out [join $summary \n]
  close $out
}
if {[llength $failures]} {
  exit 1
}
