# Hold misses of every mode at the slow and the fast corner, and delay cells in front of them. With several
# corners in one session a forwarded clock's latency mixes them (slow data against a fast strobe at pkt_tx
# and tb_out), so each mode and corner is listed by flow/mode_hold.tcl in a session of its own, all six side
# by side. The resizer's own hold repair stopped the tool on the routed design (RSZ-3009).

# {endpoint pin -> worst slack in seconds} over the modes and corners of database db. tag names the lists
# and logs; spef is a pattern with CORNER in it for extracted parasitics, or empty for the global routes.
proc hold_misses {db tag spef} {
  global build
  set sessions {}
  foreach mode {func shift bist} {
    foreach corner {slow fast} {
      set list $build/${tag}_${mode}_${corner}_hold.txt
      file delete -force $list
      set log $build/logs/${tag}_${mode}_${corner}_hold.log
      set command [list env HOLD_DB=$db HOLD_MODE=$mode HOLD_CORNER=$corner \
        HOLD_SPEF=[string map [list CORNER $corner] $spef] HOLD_LIST=$list \
        openroad -exit -no_init -threads 1 $::hold_delays_dir/mode_hold.tcl]
      lappend sessions [list $mode $corner $list $log [open "|$command 2>@1" r]]
    }
  }
  set misses {}
  foreach session $sessions {
    lassign $session mode corner list log channel
    set output [read $channel]
    set file [open $log w]
    puts -nonewline $file $output
    close $file
    if {[catch {close $channel} message] || ![file exists $list]} {
      utl::error FLW 84 "hold list of $mode at the $corner corner failed (see $log): $message"
    }
    set file [open $list]
    set count 0
    foreach line [split [string trim [read $file]] \n] {
      lassign $line pin slack
      if {$pin ne ""} {
        incr count
        if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
          dict set misses $pin $slack
        }
      }
    }
    close $file
    utl::report "$tag: hold misses in $mode at the $corner corner: $count"
  }
  utl::report "$tag: hold endpoints to mend: [dict size $misses]"
  return $misses
}
set ::hold_delays_dir [file dirname [info script]]

# Delay cells in front of each endpoint (slack in ns, as the lists give it) up to the hold margin, about
# 0.1 ns apiece at the fast corner and at most four. Returns the new cells; prefix starts their names.
# The delay cells that mend listed hold misses, each with the least delay that it gives at the fast corner
# (the Liberty's rise delay at its lightest load): the smallest that covers what a miss still needs goes in
# first. With the smallest cell alone, run 24's 1,043 endpoints at global route needed about 2,100 cells,
# whose nets its incremental global route could not place.
set hold_steps {sg13g2_dlygate4sd1_1 0.078 sg13g2_dlygate4sd2_1 0.116 sg13g2_dlygate4sd3_1 0.240}

proc insert_hold_delays {misses prefix} {
  global cts hold_steps
  set delay_cells {}
  dict for {name slack} $misses {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      utl::warn FLW 80 "hold endpoint $name is a port, left to the tree's delays"
      continue
    }
    # A memory's origin is its lower left corner: run 24's cells for the counters and templates memories'
    # endpoints, put there, crowded the west end of the channel between the two, and at the pins they
    # would fill the channel. In front of a memory the cells therefore stand by the net's driver, and in
    # front of a register by its pin.
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
        set box [$driver getBBox]
      }
    }
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    # up to four cells, each the smallest that covers the rest of the miss, else the largest
    set need [expr {$cts(hold_margin) - $slack}]
    for {set step 0} {$step < 4 && $need > 0} {incr step} {
      foreach {cell delay} $hold_steps {
        if {$delay >= $need} {
          break
        }
      }
      set need [expr {$need - $delay}]
      lappend delay_cells [insert_buffer -buffer_cell $cell -load_pins $pin \
        -location $location \
        -buffer_name ${prefix}_[llength $delay_cells]]
    }
  }
  return $delay_cells
}
