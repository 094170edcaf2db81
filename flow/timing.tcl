# MODES AND CORNERS
# From the clock tree on, the layout is timed as sign-off times it, each mode
# with its own constraints, at SS and at FF. A mode read again replaces its
# constraints, and its scenes stay. The port budgets take the mean clock
# arrival over every scene that holds parasitics when a mode is read, so func
# and capture, whose trees are alike, are read first, and shift, whose
# groups are staggered, last.
set timed_modes {}
proc read_modes {modes} {
  foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
    if {$mode ni $::timed_modes} {
      define_scene ${mode}_SS -mode $mode -liberty $::env(SS_LIBS)
      define_scene ${mode}_FF -mode $mode -liberty $::env(FF_LIBS)
      lappend ::timed_modes $mode
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $modes 0]
}

# TEST PINS FREE
# Sign-off judges slew and load on every net, the scan enable's tree too,
# which case analysis holds constant in every mode and so hides from the
# timer. Design repair runs with the test pins free in func, and the modes
# are read again after it.
proc free_test_pins {} {
  set_mode func
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# SLEW AND LOAD LIMITS
# Pins over Liberty's slew or capacitance limit in the slow functional
# scene, counted from the checker's violator report.
proc count_limit_violations {title} {
  set count 0
  foreach check {-max_slew -max_capacitance} {
    with_output_to_variable text {report_check_types $check -violators -scene func_SS}
    foreach line [split $text "\n"] {
      if {[regexp {\(VIOLATED\)} $line]} {
        incr count
      }
    }
  }
  puts "limits $title: $count pins over the slew or capacitance limit at SS"
  return $count
}

# SLACK BY SCENE
# Worst and total negative slack of setup and hold in each scene, with the
# count of failing endpoints, on one line each.
proc report_summary {title} {
  foreach scene [lsort [get_scenes]] {
    set name [get_name $scene]
    set line [format "timing %s, %-10s" $title $name]
    foreach {check delay} {setup max hold min} {
      set wns 0.0
      set tns 0.0
      set failing 0
      foreach path_end [find_timing_paths -scene $name -path_delay $delay -slack_max 0 \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$slack >= 0.0} {
          continue
        }
        set wns [expr {min($wns, $slack)}]
        set tns [expr {$tns + $slack}]
        incr failing
      }
      append line [format " %s wns %7.1f tns %10.1f ps %5d failing" $check $wns $tns $failing]
    }
    puts $line
  }
  report_design_area
}

# HOLD BUFFERS
# Cells that hold repair added carry the property hold_buffer. Their area
# must stay under a tenth of the standard cell area.
proc report_hold_buffers {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[odb::dbIntProperty_find $inst hold_buffer] ne "NULL"} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set ::hold_buffer_share [expr {100.0 * $hold_area / $cell_area}]
  puts [format "hold buffers: %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    $hold_count $hold_area $::hold_buffer_share $cell_area]
}

proc check_hold_buffers {} {
  if {$::hold_buffer_share >= 10.0} {
    error [format "hold buffers take %.2f%% of the cell area" $::hold_buffer_share]
  }
}

# Marks the instances that a command adds as hold buffers.
proc mark_new_cells {command} {
  foreach inst [[ord::get_db_block] getInsts] {
    set before([$inst getName]) 1
  }
  uplevel 1 $command
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![info exists before([$inst getName])]} {
      odb::dbIntProperty_create $inst hold_buffer 1
      incr added
    }
  }
  return $added
}

# WORST PATHS
proc report_paths {stage} {
  set report $::env(FLOW_DIR)/${stage}_paths.rpt
  close [open $report w]
  foreach scene [lsort [get_scenes]] {
    foreach delay {max min} {
      report_checks -scene [get_name $scene] -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack -fields {fanout cap slew} -format full_clock_expanded >> $report
    }
  }
}

# CLOCK GROUPS
# Insertion delay and spread of clk in func at the registers of each
# stagger group, late at SS and early at FF, and at the RAM clock pins.
proc report_clock_groups {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set clock_pin [$inst findITerm clk]
      set group RAM
    } else {
      set clock_pin [$inst findITerm CLK]
      set property [odb::dbStringProperty_find $inst scan_group]
      if {$property eq "NULL" || $clock_pin eq "NULL"} {
        continue
      }
      set group [$property getValue]
    }
    set pin [get_pins [$inst getName]/[[$clock_pin getMTerm] getName]]
    foreach {corner side} {SS late FF early} {
      with_output_to_variable text {report_arrival -scene func_$corner -digits 3 $pin}
      set clock [expr {$group eq "R" ? "reg_clk" : "clk"}]
      if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        lappend ${side}_at($group) [set $side]
      }
    }
  }
  puts [format "%-11s %6s  %23s  %23s" group pins "SS late min/mean/max" "FF early min/mean/max"]
  foreach group {G0 G1 G2 G3 R RAM} {
    if {![info exists late_at($group)]} {
      continue
    }
    set line [format "clock %-5s %6d " $group [llength $late_at($group)]]
    foreach values [list $late_at($group) $early_at($group)] {
      set sorted [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      append line [format " %7.1f %7.1f %7.1f" [lindex $sorted 0] $mean [lindex $sorted end]]
    }
    puts $line
  }
  foreach {corner side} {SS late FF early} {
    set all {}
    foreach group {G0 G1 G2 G3} {
      set all [concat $all [set ${side}_at($group)]]
    }
    set sorted [lsort -real $all]
    puts [format "clock clk at %s: insertion %.1f to %.1f ps, spread %.1f ps over %d registers" $corner \
      [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}] [llength $all]]
  }
}
