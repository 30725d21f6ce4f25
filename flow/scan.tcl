source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set build $::env(BUILD_DIR)

read_db $build/3_pdn.odb
set block [ord::get_db_block]

# scan_en as the core sees it, past its pad
set scan_enable NULL
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set scan_enable [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if {$scan_enable eq "NULL"} {
  utl::error FLW 50 "no net behind the scan_en pad"
}

# every flop becomes its scan twin under the same name, so registers keep their names. Until the chains
# are stitched after global placement, the scan data input takes the flop's own output, which keeps it a
# timed endpoint.
lassign $scan(flops) plain_name scan_name
set scan_master [[ord::get_db] findMaster $scan_name]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $plain_name} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect [[$flop findITerm Q] getNet]
  incr swapped
}

set left 0
set open 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $plain_name} {
    incr left
  } elseif {$master eq $scan_name} {
    foreach pin {CLK D Q RESET_B SCD SCE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        incr open
      }
    }
  }
}
if {$swapped == 0 || $left || $open} {
  utl::error FLW 51 "$swapped flops swapped, $left left, $open pins open"
}
global_connect
check_supplies
utl::report "scan flops $swapped, enable on [$scan_enable getName]"

write_db $build/3_1_scan.odb
