source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $::env(FLOW_DIR)/stagger.odb
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] wires.tcl]

# CHECKS BEFORE PLACEMENT
check_macros
check_endpoints $::env(FLOW_DIR)/place_setup.rpt

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# REPAIR
estimate_parasitics -placement
repair_design
check_supply_pins

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
check_macros
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_wns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} \
  -format full > $::env(FLOW_DIR)/place_paths.rpt

# WORST SLACK BY SOURCE AND UNIT
# Failing endpoints are summed by the clock or unclocked port that launches
# their worst path, and by the first level of their instance path. Ports and
# top-level registers stand apart.
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set worst_ends {}
foreach path_end $ends {
  set pin [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set launch [get_property $path_end startpoint_clock]
  if {$launch eq ""} {
    set clock "port [get_full_name [get_property $path_end startpoint]]"
  } else {
    set clock [get_name $launch]
  }
  if {[string first / $pin] < 0} {
    set unit ports
  } elseif {[string first . [file dirname $pin]] < 0} {
    set unit top
  } else {
    set unit [lindex [split $pin .] 0]
  }
  lappend worst_ends [list $slack $clock [get_full_name [get_property $path_end startpoint]] $pin]
  foreach {table key} [list source $clock unit $unit] {
    if {![info exists worst($table,$key)] || $slack < $worst($table,$key)} {
      set worst($table,$key) $slack
    }
    set total($table,$key) [expr {[info exists total($table,$key)] ? $total($table,$key) + $slack : $slack}]
    incr failing($table,$key)
  }
}
set channel [open $::env(FLOW_DIR)/place_units.rpt w]
foreach table {source unit} {
  puts $channel [format "%-24s %10s %12s %8s" $table wns_ps tns_ps failing]
  foreach name [lsort [array names worst $table,*]] {
    set key [join [lrange [split $name ,] 1 end] ,]
    puts $channel [format "%-24s %10.1f %12.1f %8d" $key $worst($name) $total($name) $failing($name)]
  }
  puts $channel ""
}
puts $channel [format "%10s  %-16s %s" slack_ps source "startpoint -> endpoint"]
foreach item [lrange [lsort -real -index 0 $worst_ends] 0 39] {
  lassign $item slack clock start pin
  puts $channel [format "%10.1f  %-16s %s -> %s" $slack $clock $start $pin]
}
close $channel

# CHECKPOINT
write_def $::env(FLOW_DIR)/place.def
write_verilog -remove_cells {TAPCELL*} $::env(FLOW_DIR)/place.v
write_db $::env(FLOW_DIR)/place.odb
