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
# The stagger's own nets are kept too. A tree that the builder once put on
# the G2 gate's output added 60 ps ahead of the G2 mux, and the G2 to G3
# spacing in shift fell to 548 ps at FF. The four group roots stay free.
set stagger_cells [get_cells u_clock_stagger.*]
if {[llength $stagger_cells] == 0} {
  error "no clock stagger cells"
}
set stagger_roots [get_pins -of_objects [get_cells u_clock_stagger.u_g*_mux] -filter "direction == output"]
foreach pin [get_pins -of_objects $stagger_cells -filter "direction == output"] {
  if {[lsearch -exact $stagger_roots $pin] < 0} {
    set_dont_touch [get_nets -of_objects $pin]
  }
}
set_cts_config -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis -max_skew 30.0 -max_slew 70.0 -sink_clustering_size 24 -sink_clustering_max_diameter 40
estimate_parasitics -placement

proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e9} {
    return ""
  }
  return $arrival
}

# GROUP BALANCE
# The builder balances the four group trees behind their muxes only coarsely,
# and one group came 40 ps before the others. Sign-off holds the registers on
# port paths within 5% of the period of the mean arrival, so each group is
# judged by the mean arrival of its port registers, or of all its registers
# if it has none. A group that lies more than 20 ps before the mean of all
# registers at SS gets buffers on its mux's functional input. Shift does not
# use that input, so the stagger and the shift timing of the report outputs,
# which are timed at the pin, are left as they are.
set data_inputs [get_ports -filter "direction == input" {tone_* est_* rpt_ready}]
set port_ends [concat [get_fanin -to [all_outputs] -startpoints_only -flat] \
  [get_fanout -from $data_inputs -endpoints_only -flat]]
foreach cell [get_cells -quiet -of_objects $port_ends] {
  set port_register([get_full_name $cell]) 1
}
proc group_means {} {
  set block [ord::get_db_block]
  set all {}
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst scan_group]
    set clock_pin [$inst findITerm CLK]
    if {$property eq "NULL" || $clock_pin eq "NULL" || [$property getValue] eq "R"} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e9} {
      continue
    }
    set group [$property getValue]
    lappend arrivals($group) $arrival
    lappend all $arrival
    if {[info exists ::port_register([$inst getName])]} {
      lappend port_arrivals($group) $arrival
    }
  }
  set means [dict create all [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
  foreach group {G0 G1 G2 G3} {
    if {[info exists port_arrivals($group)]} {
      set values $port_arrivals($group)
    } elseif {[info exists arrivals($group)]} {
      set values $arrivals($group)
    } else {
      error "no clock arrivals at the registers of group $group"
    }
    dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}
set balance_buffer BUFx2_ASAP7_75t_R
set balance_tolerance 20.0
set means [group_means]
set target [dict get $means all]
set clock_net [get_nets -of_objects [get_pins -of_objects $clk_port_buffer -filter "direction == output"]]
unset_dont_touch $clock_net
foreach group {G0 G1 G2 G3} {
  set deficit [expr {$target - [dict get $means $group]}]
  set mux [get_cells -quiet *u_g[string index $group 1]_mux]
  if {[llength $mux] != 1} {
    error "found [llength $mux] muxes for the root of group $group"
  }
  set output [get_pins -of_objects $mux -filter "name == Y"]
  set start [pin_arrival $output]
  set added 0
  while {$deficit - ([pin_arrival $output] - $start) > $balance_tolerance} {
    if {$added == 8} {
      error "group $group is still [format %.1f [expr {$deficit - [pin_arrival $output] + $start}]] ps early"
    }
    set location [[ord::get_db_block] findInst [get_full_name $mux]]
    lassign [$location getLocation] x y
    unset_dont_touch $mux
    set buffer [insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins [get_full_name $mux]/A1] \
      -buffer_name group_balance -net_name group_balance -location [list [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]]]
    set_dont_touch [list $mux $buffer]
    estimate_parasitics -placement
    incr added
  }
  puts [format "group balance %s: port registers at %.1f ps, %.1f ps before the mean of all, %d buffers add %.1f ps" \
    $group [dict get $means $group] $deficit $added [expr {[pin_arrival $output] - $start}]]
}
set_dont_touch $clock_net

# EARLY INPUT REGISTERS
# Registers that take the tone input can still lie well before the mean at
# the near end of their tree. Each port register that only captures inputs
# and lies more than 30 ps before the mean at SS gets a buffer ahead of its
# clock pin, one for the early registers of each leaf net. Registers that
# launch outputs are left out, because their shift outputs are timed at the
# pin and have little room.
set output_starts {}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  lappend output_starts [get_full_name [get_cells -of_objects $pin]]
}
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == CLK"] {
  set arrival [pin_arrival $pin]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
set clock_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
array unset early_pins
foreach cell [lsort [array names port_register]] {
  set pin [get_pins -quiet $cell/CLK]
  if {[llength $pin] != 1 || $cell in $output_starts} {
    continue
  }
  set arrival [pin_arrival $pin]
  if {$arrival ne "" && $arrival < $clock_mean - 30.0} {
    lappend early_pins([get_full_name [get_nets -of_objects $pin]]) $pin
  }
}
foreach net [lsort [array names early_pins]] {
  insert_buffer -buffer_cell $balance_buffer -load_pins $early_pins($net) -buffer_name input_clock \
    -net_name input_clock
}
estimate_parasitics -placement
puts [format "early input registers: mean arrival %.1f ps at SS, %d leaf nets buffered" $clock_mean \
  [array size early_pins]]

# MACROS ON THE REGISTER TREE
# Each RAM takes its clock from its own group's tree at a net that switches
# at most 120 ps (SS) before the earliest register that drives its inputs,
# and ahead of the registers beside it. Its 50 ps input hold then costs few
# hold buffers, while the address paths across the core keep their setup.
# The tap is a buffer at the RAM's pin that carries its 25 fF, on the net of
# that window which passes nearest to the pin, because wire is slow in this
# kit and a long branch would slow the RAM's edge or the tree that it hangs on.
array set ram_lead {least 0.0 most 120.0}
set tap_buffer BUFx6f_ASAP7_75t_R
set tap_buffer_delay 35.0
set ram_buffers {}
set tapped_nets {}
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

# CLOCK BUFFERS ON THE RAILS
# Large clock buffers far from VDD M9 leave crowded VDD rail segments ahead of
# legalization, by the margin ECO's rule, where CTS_RAIL_RULE is 1.
if {$::env(CTS_RAIL_RULE)} {
  source [file join [file dirname [info script]] rails.tcl]
  read_vdd_grid
  set_mode func
  read_segment_loads func_SS
  move_clock_buffers $::env(CTS_IR_FAR_UM) $::env(CTS_IR_SEGMENT_UW)
}

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
check_macros
check_supply_pins
estimate_parasitics -placement
if {$::env(CTS_RAIL_RULE)} {
  count_shared_clock_buffers $::env(CTS_IR_FAR_UM)
}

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
