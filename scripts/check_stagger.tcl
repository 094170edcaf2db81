# LIBRARIES AND NETLIST
set corner $::env(CORNER)
foreach lib $::env(${corner}_LIBS) {
  read_liberty $lib
}
read_verilog $::env(STAGGER_NETLIST)
link_design $::env(DESIGN)

# PARASITICS
# Without a parasitics file the wires are ideal. With one, the nets of the
# stagger and of the group trees must all be annotated, which is checked
# below once the trees have been walked.
set spef_used [expr {[info exists ::env(STAGGER_SPEF)] && $::env(STAGGER_SPEF) ne ""}]
if {$spef_used} {
  read_spef $::env(STAGGER_SPEF)
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
    error "cannot read the parasitic annotation report"
  }
  foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> driver]} {
      set unannotated([string map {\\ {}} $driver]) 1
    }
  }
  puts "parasitics from $::env(STAGGER_SPEF): $unannotated_count drivers unannotated"
}

read_sdc $::env(STAGGER_SDC)
set_propagated_clock [all_clocks]

# The timer is brought up to date before single arrivals are read.
report_wns

# EDGES
# G0 and G1 rise with clk, G2 and G3 with its falling edge through the
# inverting gate. Arrivals are read per edge of clk, because the enable
# register of the G2 gate and the clock gate latches also bring data
# arrivals onto the group trees, which the pin's overall arrival includes.
# Where the constraints give a group a generated clock of its own (clk_g1
# to clk_g3), its rising edge stands for that edge of clk and is read first,
# since the arrivals of clk on that tree are then only the data arrivals.
array set source_edge {0 ^ 1 ^ 2 v 3 v}
proc rising_edge {pin edge {group 0}} {
  with_output_to_variable text [list report_arrival $pin]
  if {$group > 0 && [regexp "\\(clk_g$group \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
    return [list $early $late]
  }
  set pattern "\\(clk [string map {^ \\^} $edge]\\) r (\[-0-9.]+):(\[-0-9.]+)"
  if {[regexp $pattern $text -> early late]} {
    return [list $early $late]
  }
  return ""
}

# GROUP ROOTS
# The stagger's outputs are the nets that leave its cells for the group
# trees. Each is named by the group number in its driver's name (u_g1_mux
# drives G1).
set stagger_cells [get_cells *stagger*]
if {[llength $stagger_cells] == 0} {
  error "no clock stagger cells"
}
foreach cell $stagger_cells {
  set in_stagger([get_full_name $cell]) 1
}

# Buffers that the placer's repair puts on the stagger's own nets (its mode
# select, for one) carry names of their own. A cell whose every load is in
# the stagger belongs to it, so that only the group roots leave it.
set grown 1
while {$grown} {
  set grown 0
  foreach cell $stagger_cells {
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $input]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set candidate [get_cells -of_objects $driver]
        if {[info exists in_stagger([get_full_name $candidate])]} {
          continue
        }
        set inside 1
        set loads 0
        foreach output [get_pins -of_objects $candidate -filter "direction == output"] {
          set driven [get_nets -quiet -of_objects $output]
          if {$driven eq ""} {
            continue
          }
          foreach load [get_pins -quiet -of_objects $driven -filter "direction == input"] {
            incr loads
            if {![info exists in_stagger([get_full_name [get_cells -of_objects $load]])]} {
              set inside 0
            }
          }
        }
        if {$inside && $loads > 0} {
          set in_stagger([get_full_name $candidate]) 1
          lappend stagger_cells $candidate
          set grown 1
        }
      }
    }
  }
}

set roots {}
foreach cell $stagger_cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set leaves 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![info exists in_stagger([get_full_name [get_cells -of_objects $load]])]} {
        incr leaves
      }
    }
    if {$leaves == 0} {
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
if {[llength $roots] != 4 || [lsort -unique [lmap root $roots {lindex $root 0}]] ne {0 1 2 3}} {
  error "the stagger drives [llength $roots] group clocks, expected G0 to G3 once each"
}

# REGISTERS
# The stagger is judged at the clock pins of flip-flops. Latches (clock
# gates, lockup latches) and the RAMs, idle in shift, need only an edge.
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set register_pin([get_full_name $pin]) 1
  }
}

# ARRIVALS AT THE SINKS
# Every register, latch and macro clock pin below a root must see a rising
# edge in shift. The walk goes through buffers, inverters and clock gates.
set stagger_outputs [get_pins -of_objects $stagger_cells -filter "direction == output"]
set clock_nets [concat [get_nets clk] [get_nets -of_objects $stagger_outputs]]
set failed 0
foreach root [lsort -integer -index 0 $roots] {
  lassign $root group net edge
  set queue [list $net]
  set sinks 0
  set registers 0
  set missing 0
  set first 1e30
  set last -1e30
  array unset seen
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend clock_nets $net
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
        set arrival [rising_edge $load $source_edge($group) $group]
        if {$arrival eq ""} {
          incr missing
          continue
        }
        if {[info exists register_pin([get_full_name $load])]} {
          incr registers
          set first [expr {min($first, [lindex $arrival 0])}]
          set last [expr {max($last, [lindex $arrival 1])}]
        }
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
  if {$sinks == 0 || $missing > 0 || $registers == 0} {
    puts "group G$group: $missing of $sinks clock pins without a rising edge in shift, $registers registers"
    incr failed
    continue
  }
  set edges($group) [list $first $last]
  puts [format "group G%d at %s: root edge %.0f ps, %5d clock pins, registers rise %.0f to %.0f ps" \
    $group $corner $edge $sinks $first $last]
}
if {$failed > 0} {
  error "$failed stagger groups lack clock arrivals in shift at $corner"
}

# ANNOTATION OF THE CLOCK NETS
if {$spef_used} {
  set bare 0
  foreach net [lsort -unique $clock_nets] {
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
      [get_ports -quiet -of_objects $net -filter "direction == input"]]
    foreach driver $drivers {
      if {[info exists unannotated([get_full_name $driver])]} {
        puts "no parasitics on clock net [get_full_name $net]"
        incr bare
      }
    }
  }
  if {$bare > 0} {
    error "$bare clock nets of the stagger and the group trees lack parasitics"
  }
  puts "parasitics: all [llength [lsort -unique $clock_nets]] clock nets of the stagger and the group trees annotated"
}
puts "stagger at $corner: all four groups have clock arrivals in shift"

# ORDER AND SPACING
# The groups rise in the order G0 to G3. Each group's earliest register edge
# comes at least 600 ps after the latest edge of the group before it, and G3
# ends at least 600 ps before the next period's G0. Earliest edges are early
# arrivals and latest edges late ones, both with the mode's derates. Before
# the tree the unbuffered roots spread the edges far, so the order is judged
# only when STAGGER_ORDER is 1.
if {![info exists ::env(STAGGER_ORDER)] || $::env(STAGGER_ORDER) ne "1"} {
  exit 0
}
set spacing 600.0
set period [get_property [get_clocks clk] period]
set previous_last [expr {[lindex $edges(3) 1] - $period}]
set previous "G3 a period before"
set short 0
set closest 1e30
foreach group {0 1 2 3} {
  lassign $edges($group) first last
  set gap [expr {$first - $previous_last}]
  set closest [expr {min($closest, $gap)}]
  set verdict ok
  if {$gap < $spacing} {
    set verdict short
    incr short
  }
  puts [format "group G%d at %s: %.1f ps after the latest edge of %s, %s" $group $corner $gap $previous $verdict]
  set previous_last $last
  set previous G$group
}
if {$short > 0} {
  puts [format "stagger order at %s: FAIL, %d gaps under %.0f ps, closest %.1f ps" $corner $short $spacing $closest]
  error "stagger order fails at $corner"
}
puts [format "stagger order at %s: pass, G0 to G3 and on to the next G0 at least %.0f ps apart, closest %.1f ps" \
  $corner $spacing $closest]
