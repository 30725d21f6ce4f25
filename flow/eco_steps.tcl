# Steps that the ECO's try (flow/eco.tcl) and its mending round (flow/eco_mend.tcl) share: extraction in a
# session of its own, a record of every cell, legalising only what changed, and routing again the nets of
# what changed.

# extracted parasitics of a database, each corner's from its own copy
proc read_extracted {db name} {
  global build env flow_dir
  set env(EXTRACT_DB) $db
  set env(EXTRACT_SPEF) $build/$name
  exec openroad -exit -no_init -threads $env(NUM_THREADS) $flow_dir/extract.tcl \
    > $build/logs/$name.extract.log 2>@1
  foreach corner $::eco_corners {
    read_spef -corner $corner $build/${name}_$corner.spef
  }
}

# {instance -> {master location orientation}} of every cell
proc cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $record
}

# whether a cell stands as the record has it
proc unchanged {record inst} {
  set name [$inst getName]
  expr {[dict exists $record $name]
    && [dict get $record $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}
}

# Decap leaves the rows for legalising and comes back afterwards wherever no new or resized cell
# stands. The thinned decap leaves holes of one decap cell, so with decap in place a resized scan flop
# found no room within 240 um (run 22, DPL-0036). Only new and resized cells move.
proc legalise_changes {before} {
  set block [ord::get_db_block]
  set decaps {}
  foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]]} {
      lappend decaps [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # decap back in its old place, except under cells that moved in
  set landed [dict create]
  set growing 0
  foreach inst [$block getInsts] {
    if {[unchanged $before $inst]} {
      continue
    }
    incr growing
    set box [$inst getBBox]
    dict lappend landed [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach entry $decaps {
    lassign $entry name master x y orient
    set x1 [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $landed $y]} {
      foreach span [dict get $landed $y] {
        if {[lindex $span 1] > $x && [lindex $span 0] < $x1} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  global_connect
  utl::report "eco: $restored of [llength $decaps] decap cells back, the rest under $growing new, resized or moved cells"
}

# the wires of every net on a new, resized or moved cell go, for the routers to draw again
proc unroute_changes {before} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[unchanged $before $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::report "eco: [dict size $touched] nets routed again"
}

# The incremental global route, the detailed router and its antenna rounds, then the checks, and the
# database written to db. Returns 0 where the incremental global route fails: a try whose incremental
# route overflows is not kept, since its detours would cost more than it mends.
proc route_changes {tag db} {
  global build drt
  if {[catch {global_route -end_incremental -congestion_report_file $build/${tag}_congestion.rpt} message]} {
    utl::warn FLW 82 "eco: the incremental global route failed: $message"
    return 0
  }
  set route_options [list -droute_end_iter $drt(end_iteration) -output_drc $build/${tag}_drc.rpt \
    -drc_report_iter_step 1 -verbose 1]
  detailed_route {*}$route_options
  antenna_rounds $route_options $drt(antenna_rounds)
  check_antennas -report_file $build/${tag}_antennas.rpt
  check_placement -verbose
  global_connect
  check_supplies
  write_db $db
  return 1
}

# Design repair holds the sign-off's limits here, not the flow's tighter slew target: on run 19's clean
# route that target buffered 637 nets, and the router's ECO pass started again from 60,340 violations.
proc design_repair_without_diodes {} {
  global grt place
  set block [ord::get_db_block]
  # The sign-off counts fanout without antenna diodes, the resizer with them: on run 19's route 219 of its
  # fanout misses were nets within 8 loads without their diodes. The diodes leave their nets for design
  # repair and join them again after it.
  set diode_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $grt(antenna_cell)} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend diode_pins [list $iterm [$net getName]]
          $iterm disconnect
        }
      }
    }
  }
  hold_clock_buffer_inputs 1
  repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
  hold_clock_buffer_inputs 0
  foreach pair $diode_pins {
    lassign $pair iterm name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 83 "eco: net $name of an antenna diode is gone after design repair"
    }
    $iterm connect $net
  }
  utl::report "eco: [llength $diode_pins] antenna diode pins out of design repair and back"
}
