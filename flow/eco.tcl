# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [lsort -unique [concat $::env(SS_LIBS) $::env(FF_LIBS)]] {
  read_liberty $lib
}
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
read_db $::env(FLOW_DIR)/route.odb
source [file join [file dirname [info script]] wires.tcl]
set_wire_rc -clock -layer M5

# MODES
# The routed wires come from the route stage's extraction, read again after
# the second reading of the modes, as set_load needs.
read_modes {func capture}
read_spef $::env(FLOW_DIR)/route.spef

# LATE PORT REGISTERS
# Where LATE_PORT_PS is above 0, the buffer or clock gate that clocks a port
# register of clk later than the port registers' mean by more than that at
# SS in func takes its clock from one buffer further up the tree. Its old and
# new clock nets are routed again with the repair's. Arrivals are read while
# only func and capture are loaded, since shift's group clocks reach the same
# pins up to 4 ns later.
set rewired {}
if {$::env(LATE_PORT_PS) > 0} {
  set data_inputs [get_ports -filter "direction == input" {tone_* est_* rpt_ready}]
  set port_pins {}
  foreach cell [get_cells -quiet -of_objects [concat [get_fanin -to [all_outputs] -startpoints_only -flat] \
      [get_fanout -from $data_inputs -endpoints_only -flat]]] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin] == 1 && "clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && abs($arrival) < 1e9} {
        lappend port_pins [list $pin $arrival]
      }
    }
  }
  set port_mean [expr {[tcl::mathop::+ {*}[lmap item $port_pins {lindex $item 1}]] / [llength $port_pins]}]
  set late 0
  foreach item $port_pins {
    lassign $item pin arrival
    if {$arrival <= $port_mean + $::env(LATE_PORT_PS)} {
      continue
    }
    incr late
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $rewired [$driver getInst]] >= 0} {
      continue
    }
    # The clock input is the one driven by a clock buffer.
    foreach input [[$driver getInst] getITerms] {
      set net [$input getNet]
      if {![$input isInputSignal] || $net eq "NULL" || [set source [$net getFirstOutput]] eq "NULL"} {
        continue
      }
      set source_cell [$source getInst]
      if {![string match BUF* [[$source_cell getMaster] getName]]} {
        continue
      }
      set parent [[$source_cell findITerm A] getNet]
      if {$parent ne "NULL"} {
        $input disconnect
        $input connect $parent
        lappend rewired [$driver getInst] $source_cell
        puts "late port registers: [[$driver getInst] getName] takes its clock ahead of [$source_cell getName]"
      }
      break
    }
  }
  puts [format "late port registers: mean %.1f ps at SS, %d later than %s ps after it, %d drivers moved up" \
    $port_mean $late $::env(LATE_PORT_PS) [expr {[llength $rewired] / 2}]]

  # A buffer left with no load goes, with its net, which would otherwise stay
  # in the netlist unrouted and without parasitics.
  set sources [dict create]
  set moved {}
  foreach {driver source} $rewired {
    lappend moved $driver
    dict set sources [$source getName] $source
  }
  dict for {name source} $sources {
    set output [[$source findITerm Y] getNet]
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $source
      odb::dbNet_destroy $output
      puts "late port registers: $name has no load left and is removed"
    } else {
      lappend moved $source
    }
  }
  set rewired $moved
}

set ::clock_tree_built 1
read_modes {func capture shift}
read_spef $::env(FLOW_DIR)/route.spef
report_summary "routed, before the ECO"

# SLEW AND LOAD LIMITS
free_test_pins
count_limit_violations "before the ECO"

# REPAIR
# Every cell that stands now is locked, so that legalization moves only the
# buffers and resized cells that the repair brings. Slews keep 10% in hand
# against the routed wires, with the test pins free.
foreach inst [[ord::get_db_block] getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# The routed wires can leave a few endpoints a picosecond short of hold at
# FF, or a few picoseconds short of setup at SS. With the test pins held
# again, a setup miss is repaired first by sizes and thresholds alone, with
# 5 ps in hand, so that the clock tree and the other cells stay where they
# are. Hold is then repaired with 5 ps in hand.
read_modes {func capture shift}

# STAGGER FROM G2 TO G3
# At FF in shift the earliest G3 flops, near the root of their tree, can come
# closer than 600 ps after the latest G2 flops, which sit behind clock gates
# at the far end of theirs. The line's smallest delay cells then go at its
# end until the gap is 605 ps, 5 ps in hand for the final extraction. Each
# delays G3 about twice as much at SS, so the gap from G3 to the next G0
# must stay at least 620 ps there, and shift setup from G3 is repaired after
# it. A cell of the line's own kind would take 91 ps from that gap, and a
# buffer would hide the line from the margin ECO, which walks its cells.
proc shift_rise {pin scene clock which} {
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
    return ""
  }
  return [expr {$which eq "early" ? $early : $late}]
}
proc group_clock_pins {group} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set property [odb::dbStringProperty_find $inst scan_group]
    if {$property ne "NULL" && [$property getValue] eq "G$group" && [$inst findITerm CLK] ne "NULL"} {
      lappend pins [get_pins [get_full_name [get_cells [$inst getName]]]/CLK]
    }
  }
  return $pins
}
proc extreme_rise {pins scene clock which} {
  set best ""
  set best_pin ""
  foreach pin $pins {
    set arrival [shift_rise $pin $scene $clock $which]
    if {$arrival ne "" && ($best eq "" || ($which eq "early" ? $arrival < $best : $arrival > $best))} {
      set best $arrival
      set best_pin $pin
    }
  }
  return [list $best $best_pin]
}
set shift_sdc [open constraints/shift.sdc]
if {![regexp {create_clock -name clk -period ([0-9.]+)} [read $shift_sdc] -> shift_period]} {
  error "no clk period in constraints/shift.sdc"
}
close $shift_sdc
set g3_pins [group_clock_pins 3]
lassign [extreme_rise [group_clock_pins 2] shift_FF clk_g2 late] g2_latest
lassign [extreme_rise [group_clock_pins 0] shift_SS clk early] g0_earliest_ss
lassign [extreme_rise $g3_pins shift_FF clk_g3 early] g3_earliest g3_early_pin
lassign [extreme_rise $g3_pins shift_SS clk_g3 late] g3_latest_ss g3_late_pin
if {$g2_latest eq "" || $g0_earliest_ss eq "" || $g3_earliest eq "" || $g3_latest_ss eq ""} {
  error "no shift arrivals at the flops of G0, G2 or G3"
}
set gap_ff [expr {$g3_earliest - $g2_latest}]
set gap_ss [expr {$g0_earliest_ss + $shift_period - $g3_latest_ss}]
puts [format "eco stagger: G2 to G3 %.1f ps at FF, G3 to the next G0 %.1f ps at SS" $gap_ff $gap_ss]
set g3_mux [get_cells -quiet *.u_g3_mux]
if {[llength $g3_mux] != 1} {
  error "found [llength $g3_mux] roots of group G3"
}
set line_end [get_pins [get_full_name $g3_mux]/B1]
set block [ord::get_db_block]
set stagger_group [$block findGroup clock_stagger]
lassign [[$block findInst [get_full_name $g3_mux]] getLocation] mux_x mux_y
set line_added 0
while {$gap_ff < 605.0} {
  if {$line_added == 4} {
    error [format "G2 to G3 is still %.1f ps at FF after 4 cells" $gap_ff]
  }
  unset_dont_touch [list $g3_mux [get_nets -of_objects $line_end]]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $line_end -buffer_name u_clock_stagger.g3_extend \
    -net_name g3_line -location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]]]
  set inst [$block findInst [get_full_name $buffer]]
  if {$stagger_group ne "NULL"} {
    $stagger_group addInst $inst
  }
  set_dont_touch [list $g3_mux $buffer [get_nets -of_objects $line_end]]
  incr line_added
  set gap_ff [expr {[shift_rise $g3_early_pin shift_FF clk_g3 early] - $g2_latest}]
  set gap_ss [expr {$g0_earliest_ss + $shift_period - [shift_rise $g3_late_pin shift_SS clk_g3 late]}]
}
puts [format "eco stagger: %d line cells added, G2 to G3 %.1f ps at FF, G3 to the next G0 %.1f ps at SS" \
  $line_added $gap_ff $gap_ss]
if {$gap_ss < 620.0} {
  error [format "G3 to the next G0 is %.1f ps at SS, under 620" $gap_ss]
}

# SETUP AND HOLD
set setup_failing 0
foreach scene [get_scenes] {
  incr setup_failing [llength [find_timing_paths -scene [get_name $scene] -path_delay max -slack_max 0 \
    -group_path_count 1000 -endpoint_path_count 1]]
}
if {$setup_failing > 0} {
  repair_timing -setup -setup_margin 5.0 -sequence {size vt_swap} -skip_last_gasp
}
puts "eco setup repair: $setup_failing failing endpoints before it"
puts "eco hold repair: [mark_new_cells {repair_timing -hold -hold_margin 5.0}] cells added"
set block [ord::get_db_block]

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
if {[llength $rewired] > 0} {
  set changed [lsort -unique [concat $changed $rewired]]
}
puts "eco: [llength $changed] cells added or resized"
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

# The nets of every added or resized cell lose their wires and are routed
# again.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $::env(FLOW_DIR)/eco_drc.rpt -droute_end_iter 64 -droute_time_limit 3600 -verbose 1
set violations [detailed_route_num_drvs]
puts "drc: $violations violations after the ECO route"

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_supply_pins
check_placement -verbose
check_macros

# CHECKPOINT
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(FLOW_DIR)/final.v
write_db $::env(FLOW_DIR)/final.odb

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/final.spef
read_spef $::env(FLOW_DIR)/final.spef
count_limit_violations "after the ECO"
read_modes {func capture shift}
read_spef $::env(FLOW_DIR)/final.spef
report_summary "after the ECO"
report_hold_buffers
report_paths eco
check_hold_buffers
