# LIBRARIES
# Both corners are read, and each scene picks its own.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [lsort -unique [concat $::env(SS_LIBS) $::env(FF_LIBS)]] {
  read_liberty $lib
}
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
read_db $::env(FLOW_DIR)/stitch.odb
source [file join [file dirname [info script]] wires.tcl]

# The tree is priced as M5 wire rather than the platform's clock average.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# FUNCTIONAL MODE
# The tree is built in func, where every group root passes clk unchanged,
# so the four group trees are balanced as one tree of clk. The flow's own
# constraints would also offer the tester's clocks through the delay lines.
read_modes func

# MACRO CLOCK PINS
# The RAMs come off the group trees while these are built, or the builder
# would give them a macro tree of their own, clocked well before the
# registers around them.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $inst [$pin getNet]]
    $pin disconnect
  }
}
puts "macro clock pins: [llength $macro_clocks] taken off their group roots"

# CLOCK TREE
# The nets from the clock pin through its buffer to the stagger are left as
# they are. They hold the stagger's enable register and the heads of the
# delay lines, which the builder would otherwise push back to the registers'
# latency.
set clk_port_buffer [get_cells clk_port_buffer*]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $clk_port_buffer -filter "direction == output"]]
set_dont_touch [get_nets clk]
set_cts_config -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis -max_skew 30.0 -max_slew 70.0 -sink_clustering_size 24 -sink_clustering_max_diameter 40
estimate_parasitics -placement

# MACROS ON THE REGISTER TREE
# Each RAM takes its clock from its own group's tree at a net that switches
# at most 120 ps (SS) before the earliest register that drives its inputs,
# and ahead of the registers beside it. Its 50 ps input hold then costs few
# hold buffers, while the address paths across the core keep their setup.
# The tap is a buffer at the RAM's pin that carries its 25 fF, on the net of
# that window which passes nearest to the pin: wire is slow in this kit, and
# a long branch would slow the RAM's edge or the tree that it hangs on.
array set ram_lead {least 0.0 most 120.0}
set tap_buffer BUFx6f_ASAP7_75t_R
set tap_buffer_delay 35.0
set ram_buffers {}
set tapped_nets {}
proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e9} {
    return ""
  }
  return $arrival
}
proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach item $macro_clocks {
  lassign $item macro root
  set name [$macro getName]

  # Earliest clock at the registers that drive the RAM
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
  set first ""
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set clock_pins [get_pins -quiet -of_objects [get_cells -quiet -of_objects $start] -filter "name == CLK"]
    if {[llength $clock_pins] == 0} {
      continue
    }
    set arrival [pin_arrival [lindex $clock_pins 0]]
    if {$arrival ne "" && ($first eq "" || $arrival < $first)} {
      set first $arrival
    }
  }
  if {$first eq ""} {
    error "no clocked driver found for RAM $name"
  }
  set latest [expr {$first - $ram_lead(least) - $tap_buffer_delay}]
  set earliest [expr {$first - $ram_lead(most) - $tap_buffer_delay}]

  # Nets of the group tree behind buffers alone, with the arrival at their
  # driver and the distance from their nearest pin to the RAM's clock pin
  set clock_pin [$macro findITerm clk]
  lassign [iterm_center $clock_pin] pin_x pin_y
  set best ""
  set queue [list $root]
  array unset seen
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {![$load isInputSignal] || [info exists seen([$cell getName])] || [$cell getName] in $ram_buffers \
            || ![string match BUF* [[$cell getMaster] getName]]} {
        continue
      }
      set seen([$cell getName]) 1
      set next [[$cell findITerm Y] getNet]
      if {$next eq "NULL"} {
        continue
      }
      lappend queue $next
      set arrival [pin_arrival [get_pins [$cell getName]/Y]]
      if {$arrival eq "" || $arrival > $latest || $arrival < $earliest} {
        continue
      }
      set distance 1e9
      foreach iterm [$next getITerms] {
        lassign [iterm_center $iterm] x y
        set distance [expr {min($distance, (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu))}]
      }
      # Each RAM already on a net counts as 30 um more, so that the extra
      # loads spread over the branches of the tree.
      set cost [expr {$distance + 30.0 * [llength [lsearch -all -exact $tapped_nets [$next getName]]]}]
      if {$best eq "" || $cost < [lindex $best 3]} {
        set best [list $arrival $distance $next $cost]
      }
    }
  }
  if {$best eq ""} {
    error "no net of the tree of [$root getName] switches between $earliest and $latest ps for RAM $name"
  }
  lassign $best tap_arrival distance tap_net
  lappend tapped_nets [$tap_net getName]
  $clock_pin connect $tap_net
  set buffer [insert_buffer -buffer_cell $tap_buffer -load_pins [get_pins $name/clk] -buffer_name ram_clock \
    -net_name ram_clock -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]]
  lappend ram_buffers [get_full_name $buffer]
  set planned($name) [list $first $tap_arrival $distance [$tap_net getName]]
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
foreach name [lsort [array names planned]] {
  lassign $planned($name) first tap_arrival distance tap_name
  puts [format "RAM %s: drivers from %.1f ps, tap %s at %.1f ps, %.0f um away, clock pin at %.1f ps" $name \
    $first $tap_name $tap_arrival $distance [pin_arrival [get_pins $name/clk]]]
}
report_clock_groups

# ALL MODES ON THE TREE
# Port budgets now count from the mean arrival at the registers, so func is
# read again, and capture and shift join it.
set ::clock_tree_built 1
read_modes {func capture shift}
leave_shift_outputs
estimate_parasitics -placement
report_summary "after the tree"

# TIMING REPAIR
# Setup at SS first, then hold in every mode at both corners, with a margin
# for the wires to come. The cells that hold repair adds are marked, so that
# their area can be counted after routing too.
set setup_margin 10.0
set hold_margin 10.0
set slew_margin 15
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
puts "hold repair: [mark_new_cells {repair_timing -hold -hold_margin $hold_margin}] cells added"

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
check_macros
check_supply_pins
estimate_parasitics -placement

# REPORTS
report_summary "after repair"
report_hold_buffers
report_paths cts
report_clock_groups

# CHECKPOINT
write_def $::env(FLOW_DIR)/cts.def
write_verilog -remove_cells {TAPCELL*} $::env(FLOW_DIR)/cts.v
write_db $::env(FLOW_DIR)/cts.odb
check_hold_buffers
