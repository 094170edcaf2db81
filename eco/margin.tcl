# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [lsort -unique [concat $::env(SS_LIBS) $::env(FF_LIBS)]] {
  read_liberty $lib
}
source flow/checks.tcl
source flow/timing.tcl

# START
read_db $::env(ECO_START_DIR)/final.odb
source flow/wires.tcl
set_wire_rc -clock -layer M5
read_modes {func capture}
read_spef $::env(ECO_START_DIR)/final.spef
set ::clock_tree_built 1
read_modes {func capture shift}
read_spef $::env(ECO_START_DIR)/final.spef
report_summary "release 1.0"

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
  set location_before([$inst getName]) [$inst getLocation]
}
set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]

# Midpoint of the early and late arrival of clk at a clock pin. Flip-flops
# and the high-enable lockup latches take the rising edge, the clock gates'
# low-enable latches the falling edge, at which they open.
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  set cell [get_cells -of_objects $pin]
  if {[string match DLL* [get_property $cell ref_name]]} {
    if {[regexp {\(clk v\) r \S+ f ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      return [expr {($early + $late) / 2.0 - $::half_period}]
    }
  } elseif {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Early and late arrival of a group's own clock at a flop in shift.
proc group_arrival {pin scene group} {
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  if {[regexp "\\(clk_g$group \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
    return [list $early $late]
  }
  return ""
}

proc clock_driver {pin} {
  set net [get_nets -of_objects $pin]
  return [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
}

# PORT SKEW
# The tree stage gave each early input register a buffer of its own ahead of
# its clock pin, judged before routing. Where the routed clock now reaches
# that register more than ECO_PORT_SKEW after the mean of the port
# registers in func at SS, the buffer is taken out again and the register
# hangs on the leaf net as before.
set data_inputs [get_ports -filter "direction == input" {tone_* est_* rpt_ready}]
set port_ends [concat [get_fanin -to [all_outputs] -startpoints_only -flat] \
  [get_fanout -from $data_inputs -endpoints_only -flat]]
set port_arrivals {}
foreach cell [get_cells -quiet -of_objects $port_ends] {
  set name [get_full_name $cell]
  if {[info exists port_register($name)]} {
    continue
  }
  set port_register($name) 1
  set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
  if {[llength $pin] == 1} {
    set arrival [clock_arrival $pin func_SS]
    if {$arrival ne ""} {
      lappend port_arrivals $arrival
    }
  }
}
set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
puts [format "port skew: %d port registers, mean arrival %.1f ps in func at SS" [llength $port_arrivals] $port_mean]
set removed_buffers 0
set rewired_nets {}
foreach buffer [get_cells -quiet input_clock*] {
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if {[llength $loads] != 1} {
    continue
  }
  set arrival [clock_arrival $loads func_SS]
  if {$arrival eq "" || $arrival - $port_mean <= $::env(ECO_PORT_SKEW)} {
    continue
  }
  set input_net [$block findNet [get_full_name [get_nets -of_objects \
    [get_pins -of_objects $buffer -filter "direction == input"]]]]
  set load_iterm [$block findITerm [get_full_name $loads]]
  set inst [$block findInst [get_full_name $buffer]]
  set output_net [[$inst findITerm Y] getNet]
  puts [format "port skew: %s %.1f ps after the mean, buffer %s removed" [get_full_name $loads] \
    [expr {$arrival - $port_mean}] [$inst getName]]
  $load_iterm disconnect
  $load_iterm connect $input_net
  lappend rewired_nets $input_net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr removed_buffers
}
puts "port skew: $removed_buffers input clock buffers removed"

# STAGGER FROM G2 TO G3
# At FF the gap closes between the latest G2 flops, which sit behind clock
# gates, and the earliest G3 flops, the report queue's registers at the near
# end of the G3 tree. Those must stay early, because they launch the report
# outputs that shift times at the pin. So the clock gates of the G2 flops
# within 10 ps of the latest are sized up one step, and the G3 delay line
# is reworked below.
proc group_flops {group} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set property [odb::dbStringProperty_find $inst scan_group]
    if {$property ne "NULL" && [$property getValue] eq "G$group" && [$inst findITerm CLK] ne "NULL"} {
      set pin [get_pins -quiet [get_full_name [get_cells -quiet [$inst getName]]]/CLK]
      if {[llength $pin] == 1} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
proc stagger_edges {g2_pins g3_pins} {
  set latest -1e30
  set late_pins {}
  foreach pin $g2_pins {
    set arrival [group_arrival $pin shift_FF 2]
    if {$arrival ne ""} {
      lappend late_pins [list [lindex $arrival 1] $pin]
      set latest [expr {max($latest, [lindex $arrival 1])}]
    }
  }
  set earliest 1e30
  foreach pin $g3_pins {
    set arrival [group_arrival $pin shift_FF 3]
    if {$arrival ne ""} {
      set earliest [expr {min($earliest, [lindex $arrival 0])}]
    }
  }
  return [list $latest $earliest $late_pins]
}
set g2_pins [group_flops 2]
set g3_pins [group_flops 3]
lassign [stagger_edges $g2_pins $g3_pins] g2_latest g3_earliest late_pins
puts [format "stagger: G2 latest %.1f ps, G3 earliest %.1f ps at FF, gap %.1f ps" $g2_latest $g3_earliest \
  [expr {$g3_earliest - $g2_latest}]]
set resized_gates 0
array unset gate_done
foreach entry $late_pins {
  lassign $entry arrival pin
  if {$arrival <= $g2_latest - 10.0} {
    continue
  }
  set gate [clock_driver $pin]
  set gate_name [get_full_name $gate]
  set cell_name [get_property $gate ref_name]
  if {[info exists gate_done($gate_name)] || ![regexp {^AND2x(2|4)_(.*)$} $cell_name -> size flavour]} {
    continue
  }
  set gate_done($gate_name) 1
  set larger AND2x[expr {$size == 2 ? 4 : 6}]_$flavour
  replace_cell $gate [get_lib_cells */$larger]
  puts "stagger: clock gate $gate_name sized from $cell_name to $larger"
  incr resized_gates
}
lassign [stagger_edges $g2_pins $g3_pins] g2_latest g3_earliest late_pins
puts [format "stagger: %d clock gates sized, G2 latest %.1f ps, gap %.1f ps" $resized_gates $g2_latest \
  [expr {$g3_earliest - $g2_latest}]]

# G3 DELAY LINE
# Sizing the gates leaves the G2 to G3 gap at FF where it was, and the G2
# tree's late end is a third of the group. The G3 line sets two gaps at
# once: G2 to G3 at FF from its fast delay, and G3 to the next G0 at SS from
# its slow delay. Its RVT cells are about 1.96 times slower at SS than at
# FF, LVT ones about 1.77 times. So the line's cells become LVT, and LVT
# cells of the same kind are added at its end until the gap at FF reaches
# ECO_STAGGER_GAP_FF. The shorter slow delay then widens the SS gap from G3
# to the next G0 instead of narrowing it. Every G3 flop hangs below the
# line, so the earliest G3 flop at FF and the latest at SS stay the same
# flops, and only those two are timed again after each step. The line
# switches only in shift, so func power is unchanged. The added cells are
# named inside the stagger (u_clock_stagger.g3_extend), where the stagger
# check and the netlist fault of the G3 line look for its cells.
proc rise_arrival {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
    return [list $early $late]
  }
  return ""
}
proc extreme_pin {pins scene clock which} {
  set best ""
  set best_pin ""
  foreach pin $pins {
    set arrival [rise_arrival $pin $scene $clock]
    if {$arrival eq ""} {
      continue
    }
    set value [lindex $arrival [expr {$which eq "earliest" ? 0 : 1}]]
    if {$best eq "" || ($which eq "earliest" ? $value < $best : $value > $best)} {
      set best $value
      set best_pin $pin
    }
  }
  return [list $best $best_pin]
}
# The shift period, from the shift constraints (the timer's clock objects
# here are those of func).
set sdc [open constraints/shift.sdc]
if {![regexp {create_clock -name clk -period ([0-9.]+)} [read $sdc] -> period]} {
  error "no clk period in constraints/shift.sdc"
}
close $sdc
lassign [extreme_pin [group_flops 0] shift_SS clk earliest] g0_earliest_ss g0_pin
lassign [extreme_pin $g3_pins shift_FF clk_g3 earliest] g3_earliest g3_early_pin
lassign [extreme_pin $g3_pins shift_SS clk_g3 latest] g3_latest_ss g3_late_pin
proc line_gaps {} {
  set early [lindex [rise_arrival $::g3_early_pin shift_FF clk_g3] 0]
  set late [lindex [rise_arrival $::g3_late_pin shift_SS clk_g3] 1]
  return [list [expr {$early - $::g2_latest}] [expr {$::g0_earliest_ss + $::period - $late}]]
}
lassign [line_gaps] gap_ff gap_ss
puts [format "stagger: G2 to G3 %.1f ps at FF, G3 to the next G0 %.1f ps at SS" $gap_ff $gap_ss]

set g3_mux [get_cells -quiet *.u_g3_mux]
if {[llength $g3_mux] != 1} {
  error "found [llength $g3_mux] roots of group G3"
}
set line_end [get_pins [get_full_name $g3_mux]/B1]
set line {}
set pin $line_end
while 1 {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  if {![regexp {^HB\dxp67_ASAP7_75t_} [get_property $driver ref_name]]} {
    break
  }
  lappend line $driver
  set pin [get_pins [get_full_name $driver]/A]
}
puts "stagger: G3 delay line of [llength $line] cells, fed by [get_full_name $driver]"
set line_swapped 0
foreach cell $line {
  set master [get_property $cell ref_name]
  if {[regexp {^(HB\dxp67_ASAP7_75t_)R$} $master -> stem]} {
    set inst [$block findInst [get_full_name $cell]]
    $inst setDoNotTouch 0
    replace_cell $cell [get_lib_cells */${stem}L]
    $inst setDoNotTouch 1
    incr line_swapped
  }
}
lassign [line_gaps] gap_ff gap_ss
puts [format "stagger: %d line cells made LVT, G2 to G3 %.1f ps at FF, G3 to the next G0 %.1f ps at SS" \
  $line_swapped $gap_ff $gap_ss]
set stagger_group [$block findGroup clock_stagger]
lassign [[$block findInst [get_full_name $g3_mux]] getLocation] mux_x mux_y
set line_added 0
unset_dont_touch $g3_mux
while {$gap_ff < $::env(ECO_STAGGER_GAP_FF)} {
  unset_dont_touch [get_nets -of_objects $line_end]
  if {$line_added == 8} {
    error [format "G2 to G3 is still %.1f ps at FF after 8 cells" $gap_ff]
  }
  set buffer [insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $line_end -buffer_name u_clock_stagger.g3_extend \
    -net_name g3_line -location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]]]
  set inst [$block findInst [get_full_name $buffer]]
  if {$stagger_group ne "NULL"} {
    $stagger_group addInst $inst
  }
  $inst setDoNotTouch 1
  incr line_added
  lassign [line_gaps] gap_ff gap_ss
  puts [format "stagger: line cell %d added, G2 to G3 %.1f ps at FF, G3 to the next G0 %.1f ps at SS" \
    $line_added $gap_ff $gap_ss]
}
set_dont_touch [list $g3_mux [get_nets -of_objects $line_end]]
if {$gap_ss < $::env(ECO_STAGGER_GAP_SS)} {
  error [format "G3 to the next G0 is %.1f ps at SS, under %s" $gap_ss $::env(ECO_STAGGER_GAP_SS)]
}

# IR DROP AT THE CLOCK ROOT
# The rails are tapped to the M5 straps every 5.4 um, and current goes up to
# M9 through the stacks under the M8 straps. Under a VSS pad the nearest VDD
# M9 strap is 15 um away or more, and there the clock root's large buffers
# (drive 6 and up) share rail segments with the est port's input buffers.
# Each large clock buffer that is that far from VDD M9 and lies on a VDD rail
# segment (between two taps) whose cells draw more than ECO_IR_SEGMENT_UW,
# or that shares its segment with another large clock buffer, moves four, six
# or two rows to a segment where it breaks neither rule. Power is the
# timer's estimate in func at SS.
source flow/rails.tcl
read_vdd_grid
set_mode func
read_segment_loads func_SS
set moved_buffers [move_clock_buffers $::env(ECO_IR_FAR_UM) $::env(ECO_IR_SEGMENT_UW)]

# HOLD REPAIR
# The removed buffer, the sized gates and the moved buffers shift clock
# arrivals by a few picoseconds. Only endpoints that now fail hold are
# repaired. With a margin of 0 or more the repair also pads every endpoint
# that passes narrowly, which the release flow has already done, so the
# margin is set just below 0.
remove_fillers
global_route -start_incremental
puts "eco hold repair: [mark_new_cells {repair_timing -hold -hold_margin -0.1}] cells added"

# PLACEMENT
# Every cell that the ECO did not add, resize or move keeps its place.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]
      || $location_before($name) ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The rule is checked again after legalization.
count_shared_clock_buffers $::env(ECO_IR_FAR_UM)

# ROUTING
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $rewired_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] cells added, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -droute_end_iter 64 -droute_time_limit 3600 -verbose 1
puts "drc: [detailed_route_num_drvs] violations after the ECO route"

# FILL AND CHECKS
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_supply_pins
check_placement -verbose
check_macros

# CHECKPOINT
write_def $::env(ECO_DIR)/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(ECO_DIR)/final.v
write_db $::env(ECO_DIR)/final.odb

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_DIR)/final.spef
read_spef $::env(ECO_DIR)/final.spef
count_limit_violations "after the margin ECO"
read_modes {func capture shift}
read_spef $::env(ECO_DIR)/final.spef
report_summary "after the margin ECO"
lassign [stagger_edges [group_flops 2] [group_flops 3]] g2_latest g3_earliest late_pins
puts [format "stagger: G2 latest %.1f ps, G3 earliest %.1f ps at FF after routing, gap %.1f ps" $g2_latest \
  $g3_earliest [expr {$g3_earliest - $g2_latest}]]
report_hold_buffers
check_hold_buffers
