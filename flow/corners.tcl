# Liberty and wire parasitics of each corner. The platform's layer values are nominal, and sign-off's
# extraction scales capacitance by rc(scale), so each corner gets the same spread here.
proc load_corners {corners} {
  global cell_lib pad_lib sram_libs platform_dir rc
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $cell_lib($corner) $pad_lib($corner) $sram_libs($corner)] {
      read_liberty -corner $corner $lib
    }
  }

  source $platform_dir/setRC.tcl
  set file [open $platform_dir/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  foreach corner $corners {
    set scale [dict get $rc(scale) $corner]
    foreach line $lines {
      if {[regexp {^(set_layer_rc|set_wire_rc) (.*-capacitance )(\S+)(.*)$} $line -> command before value after]} {
        $command {*}$before[expr {$value * $scale}]$after -corner $corner
      }
    }
  }
}

# setup and hold at each corner, in the form the run records quote
proc corner_figures {corners} {
  set figures {}
  foreach corner $corners {
    foreach {side path_delay} {setup max hold min} {
      set worst [sta::worst_slack -corner $corner -$path_delay]
      set total [sta::total_negative_slack -corner $corner -$path_delay]
      lappend figures [format "%s %s wns %.3f ns tns %.2f ns" $corner $side $worst $total]
    }
  }
  return $figures
}
