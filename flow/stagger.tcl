source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FLOW_DIR)/scan_swap.odb
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] wires.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# STAGGER CELLS
set stagger_cells {}
foreach inst [$block getInsts] {
  if {[string match -nocase *stagger* [$inst getName]]} {
    lappend stagger_cells $inst
    set in_stagger([$inst getName]) 1
  }
}
if {[llength $stagger_cells] == 0} {
  error "no clock stagger cells"
}

# GROUP ROOTS
# The nets that leave the stagger and reach clock pins are its group clocks.
# They are told apart by their rising edges in shift, which come in the
# order G0 to G3. A clock of the shift period is added on clk for this alone.
set roots {}
foreach inst $stagger_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set leaves 0
    set clocks 0
    foreach load [$net getITerms] {
      if {![info exists in_stagger([[$load getInst] getName])]} {
        incr leaves
      }
      if {[[$load getMTerm] getName] in {CLK clk}} {
        incr clocks
      }
    }
    if {$leaves > 0 && $clocks > 0} {
      lappend roots [list [$inst getName]/[[$iterm getMTerm] getName] $net]
    }
  }
}
create_clock -name stagger_order -period 5000 -waveform {0 2500} -add [get_ports clk]
set_case_analysis 1 [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
# Edges are read at the inputs of each output cell, because the unbuffered
# load of a whole group would swamp the difference.
set timed_roots {}
foreach root $roots {
  lassign $root pin_name net
  set driver [$block findInst [file dirname $pin_name]]
  set arrival 0.0
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input_arrival [get_property [get_pins [$driver getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {$input_arrival ne "" && abs($input_arrival) < 1e9 && $input_arrival > $arrival} {
        set arrival $input_arrival
      }
    }
  }
  lappend timed_roots [list $arrival $pin_name $net]
  puts [format "stagger output %s (%s): rising edge at %.0f ps in shift" $pin_name [$net getName] $arrival]
}
set timed_roots [lsort -real -index 0 $timed_roots]
set groups [llength $timed_roots]
if {$groups == 3} {
  # G0 is the clock port itself, passed on without a cell
  set timed_roots [linsert $timed_roots 0 [list 0 clk [$block findNet clk]]]
} elseif {$groups != 4} {
  error "clock stagger drives $groups nets, expected 3 or 4"
}
unset_case_analysis [get_ports {scan_en test_mode}]

# GROUP MEMBERS
# Each register takes the group whose root reaches its clock pin through
# buffers, inverters and clock gates. The reg_clk registers form group R.
# The group is kept on the instance for scan stitching.
proc sequential {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] eq "CLK" || [$mterm getName] eq "clk"} {
      return 1
    }
  }
  return 0
}
set register_roots {}
foreach root $timed_roots {
  lappend register_roots [lindex $root 2]
}
lappend register_roots [$block findNet reg_clk]
set group_names {G0 G1 G2 G3 R}
set listing [open $::env(FLOW_DIR)/stagger_groups.txt w]
foreach root_net $register_roots group $group_names {
  set group_registers($group) 0
  set group_macros($group) 0
  set queue [list $root_net]
  array unset seen
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set name [$inst getName]
      if {[info exists in_stagger($name)] || [info exists seen($name)]} {
        continue
      }
      set seen($name) 1
      if {[[$inst getMaster] isBlock]} {
        incr group_macros($group)
      } elseif {[sequential $inst]} {
        if {[[$load getMTerm] getName] eq "CLK"} {
          set property [odb::dbStringProperty_find $inst scan_group]
          if {$property ne "NULL"} {
            error "$name is clocked from groups [$property getValue] and $group"
          }
          odb::dbStringProperty_create $inst scan_group $group
          incr group_registers($group)
        }
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  set line [format "group %-2s root %-24s registers %6d macros %2d" $group [$root_net getName] \
    $group_registers($group) $group_macros($group)]
  puts $line
  puts $listing $line
}
close $listing

# STAGGER PLACEMENT
# The stagger and its delay lines stand in the middle RAM channel under the
# clock pin, at its north end or around STAGGER_Y, away from the lanes and
# accumulator sets, which draw most of the current.
set clock_box [lindex [[$block findBTerm clk] getBPins] 0]
set clock_x [expr {([[$clock_box getBBox] xMin] + [[$clock_box getBBox] xMax]) / 2}]
set core [$block getCoreArea]
set half_width [expr {round($::env(PIN_CHANNEL) * $dbu / 2) - round($::env(MACRO_HALO) * $dbu)}]
set height [expr {round($::env(STAGGER_REGION) * $dbu)}]
if {$::env(STAGGER_Y) eq "north"} {
  set region_top [$core yMax]
} else {
  set region_top [expr {round($::env(STAGGER_Y) * $dbu) + $height / 2}]
}
set region [odb::dbRegion_create $block clock_stagger]
odb::dbBox_create $region [expr {$clock_x - $half_width}] [expr {$region_top - $height}] \
  [expr {$clock_x + $half_width}] $region_top
set group [odb::dbGroup_create $region clock_stagger]
# The delay lines are sized for the stagger at both corners, so repair
# leaves every stagger cell as it is.
foreach inst $stagger_cells {
  $group addInst $inst
  $inst setDoNotTouch 1
}
puts "clock stagger: [llength $stagger_cells] cells fenced at x [expr {$clock_x / double($dbu)}] um"

# CHECKPOINT
write_def $::env(FLOW_DIR)/stagger.def
write_db $::env(FLOW_DIR)/stagger.odb
