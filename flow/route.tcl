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
read_db $::env(FLOW_DIR)/cts.odb
source [file join [file dirname [info script]] wires.tcl]
set_wire_rc -clock -layer M5

# MODES
# The scenes are made and given parasitics first, so that the port budgets
# read next find the mean arrival of the routed tree at both corners.
read_modes {func capture}
estimate_parasitics -placement
set ::clock_tree_built 1
read_modes {func capture shift}
estimate_parasitics -placement
report_summary "before routing"

# GLOBAL ROUTE
# Routing stops here on overflow, before detailed routing is started. M7
# comes to two thirds of its tracks through the feedthrough obstructions.
global_route -congestion_report_file $::env(FLOW_DIR)/route_congestion.rpt -verbose
puts "global route: no overflow"
estimate_parasitics -global_routing
report_summary "at global route"

# REPAIR ON GLOBAL ROUTES
# Slews keep 25% in hand, because routed wires load the drivers more than
# the global routes do, and setup repair's new buffers are checked again.
# Design repair sees the scan enable's tree with the test pins free.
set setup_margin 5.0
set hold_margin 5.0
set slew_margin 25
global_route -start_incremental
free_test_pins
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
read_modes {func}
repair_timing -setup -setup_margin $setup_margin
free_test_pins
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
read_modes {func}
puts "hold repair: [mark_new_cells {repair_timing -hold -hold_margin $hold_margin}] cells added"
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_summary "after repair at global route"
report_hold_buffers
write_db $::env(FLOW_DIR)/grt.odb

# ANTENNAS
# The kit's LEF states no antenna rules, so the check finds nothing. It stays
# to catch a LEF that does, for which the kit has no diode to repair with.
check_antennas -report_file $::env(FLOW_DIR)/route_antennas.rpt
set antenna_nets [ant::antenna_violation_count]
puts "antenna violations: $antenna_nets"
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules"
}

# DETAILED ROUTE
# A route that does not close in 90 minutes stops with its violations left.
detailed_route -output_drc $::env(FLOW_DIR)/route_drc.rpt -droute_end_iter 64 -droute_time_limit 5400 -verbose 1
set violations [detailed_route_num_drvs]
puts "drc: $violations violations after detailed routing"

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_supply_pins
check_placement -verbose
check_macros

# CHECKPOINT
# The database is written before extraction, which drops the router's
# patches. The ECO stage makes the final layout from it.
write_db $::env(FLOW_DIR)/route.odb

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/route.spef
read_spef $::env(FLOW_DIR)/route.spef
report_summary "after routing"
report_hold_buffers
report_paths route
report_wire_length -summary -detailed_route
report_clock_groups
check_hold_buffers
