# LIBRARIES AND NETLIST
set corner $::env(CORNER)
foreach lib $::env(${corner}_LIBS) {
  read_liberty $lib
}
read_verilog $::env(STAGGER_NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(STAGGER_SDC)
set_propagated_clock [all_clocks]

# The timer is brought up to date before single arrivals are read.
report_wns

# GROUP ROOTS
# The stagger's outputs are the nets that leave its cells for clock pins.
# Each is named by the group number in its driver's name (u_g1_mux drives
# G1).
set stagger_cells [get_cells *stagger*]
if {[llength $stagger_cells] == 0} {
  error "no clock stagger cells"
}
foreach cell $stagger_cells {
  set in_stagger([get_full_name $cell]) 1
}
set roots {}
foreach cell $stagger_cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set leaves 0
    set clocks 0
    foreach load $loads {
      if {![info exists in_stagger([get_full_name [get_cells -of_objects $load]])]} {
        incr leaves
      }
      if {[get_name $load] in {CLK clk}} {
        incr clocks
      }
    }
    if {$leaves == 0 || $clocks == 0} {
      continue
    }
    if {![regexp {g(\d)_} [get_name $cell] -> group]} {
      error "cannot tell the group of stagger output [get_full_name $pin]"
    }
    set edge 0.0
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set arrival [get_property $input arrival_max_rise]
      if {$arrival ne "" && abs($arrival) < 1e9 && $arrival > $edge} {
        set edge $arrival
      }
    }
    lappend roots [list $group $net $edge]
  }
}
if {[llength $roots] != 4} {
  error "the stagger drives [llength $roots] group clocks, expected 4"
}

# ARRIVALS AT THE SINKS
# Every register, latch and macro clock pin below a root must see a rising
# edge in shift. The walk goes through buffers, inverters and clock gates.
set failed 0
foreach root [lsort -integer -index 0 $roots] {
  lassign $root group net edge
  set queue [list $net]
  set sinks 0
  set missing 0
  set first 1e30
  set last -1e30
  array unset seen
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if {[info exists in_stagger($name)] || [info exists seen($name)]} {
        continue
      }
      set seen($name) 1
      if {[get_pins -quiet -of_objects $cell -filter "name == CLK || name == clk"] ne ""} {
        if {[get_name $load] ne "CLK" && [get_name $load] ne "clk"} {
          continue
        }
        incr sinks
        set arrival [get_property $load arrival_max_rise]
        if {[get_property $load clock_domains] eq "" || $arrival eq "" || abs($arrival) > 1e9} {
          incr missing
          continue
        }
        set first [expr {min($first, $arrival)}]
        set last [expr {max($last, $arrival)}]
      } else {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne ""} {
            lappend queue $next
          }
        }
      }
    }
  }
  if {$sinks == 0 || $missing > 0} {
    puts "group G$group: $missing of $sinks clock pins without a rising edge in shift"
    incr failed
    continue
  }
  # Before the tree the sinks hang on the root unbuffered, so their spread
  # is reported but judged only after clock tree synthesis.
  puts [format "group G%d at %s: root edge %.0f ps, %5d clock pins, rising edges %.0f to %.0f ps" \
    $group $corner $edge $sinks $first $last]
}
if {$failed > 0} {
  error "$failed stagger groups lack clock arrivals in shift at $corner"
}
puts "stagger at $corner: all four groups have clock arrivals in shift"
