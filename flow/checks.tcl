# MACRO LEGALITY
# Every macro is fixed, R0 or MY, inside the core on the manufacturing grid,
# overlaps no other macro, and stands flush with the core edge and with its
# neighbours or at least MIN_CHANNEL from them, so that every row beside it
# is long enough for a tap. A gap narrower than two halos, to the core edge
# or between macros, holds no row and is only routing room.
proc check_macros {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set gap [expr {round($::env(MIN_CHANNEL) * $dbu)}]
  set rowless [expr {round(2 * $::env(MACRO_HALO) * $dbu)}]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || \
          [$box yMax] > [$core yMax]} {
      lappend faults "$name is outside the core"
    }
    foreach distance [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                        [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
      if {$distance >= $rowless && $distance < $gap} {
        lappend faults "$name stands [expr {$distance / double($dbu)}] um from the core edge"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach first $boxes {
    lassign $first name1 ax0 ay0 ax1 ay1
    foreach second $boxes {
      lassign $second name2 bx0 by0 bx1 by1
      if {$name1 >= $name2} {
        continue
      }
      set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {$dx < 0 && $dy < 0} {
        lappend faults "$name1 overlaps $name2"
      } elseif {$dy < 0 && $dx >= $rowless && $dx < $gap} {
        lappend faults "$name1 and $name2 leave a channel of [expr {$dx / double($dbu)}] um"
      } elseif {$dx < 0 && $dy >= $rowless && $dy < $gap} {
        lappend faults "$name1 and $name2 leave a channel of [expr {$dy / double($dbu)}] um"
      }
    }
  }
  foreach fault $faults {
    puts "macro fault: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] macro faults"
  }
  puts "macros: [llength $boxes] legal"
}

# SUPPLY PINS
# global_connect ties the supply pins of every new cell, and any pin still
# open stops the run.
proc check_supply_pins {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are open"
  }
}

# ENDPOINTS
# Every endpoint must be timed and every register clocked. check_setup also
# lists endpoints that only a path exception bounds (the free test pins in
# the flow's constraints). They count as timed when a bounded path reaches
# them. Before stitching the open scan inputs are the only exception.
proc check_endpoints {report} {
  check_setup -unconstrained_endpoints -no_clock -verbose > $report
  set block [ord::get_db_block]
  set listed {}
  set open_scan_inputs 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s+(\S+)$} $line -> pin]} {
      continue
    }
    if {[regexp {^(.*)/SI$} $pin -> name]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_scan_inputs
        continue
      }
    }
    lappend listed $pin
  }
  close $channel
  set bounded 0
  if {[llength $listed] > 0} {
    set pins [get_pins -quiet $listed]
    foreach path_end [find_timing_paths -to $pins -path_delay max -endpoint_path_count 1 -group_path_count 1000000] {
      set timed([get_full_name [get_property $path_end endpoint]]) 1
      incr bounded
    }
  }
  set faults 0
  foreach pin $listed {
    if {![info exists timed($pin)]} {
      puts "untimed: $pin"
      incr faults
    }
  }
  if {$faults > 0} {
    error "$faults endpoints or clock pins are not timed (see $report)"
  }
  puts "endpoints: all timed, $bounded bounded by path exceptions alone,\
    $open_scan_inputs open scan inputs left for stitching"
}
