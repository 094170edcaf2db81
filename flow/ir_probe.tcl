# INPUTS
foreach name {PROBE_DB PROBE_DIR IR_SUPPLY_V} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {![file readable $::env(PROBE_DB)]} {
  error "cannot read $::env(PROBE_DB)"
}
file mkdir $::env(PROBE_DIR)

source [file join [file dirname [info script]] setup.tcl]
if {[file extension $::env(PROBE_DB)] eq ".def"} {
  read_def $::env(PROBE_DB)
} else {
  read_db $::env(PROBE_DB)
}
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] wires.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set supply $::env(IR_SUPPLY_V)
set activity [expr {[info exists ::env(PROBE_ACTIVITY)] ? $::env(PROBE_ACTIVITY) : 0.1}]
set macro_power [expr {1e-3 * ([info exists ::env(PROBE_MACRO_MW)] ? $::env(PROBE_MACRO_MW) : 1.5)}]
set tile [expr {[info exists ::env(PROBE_TILE)] ? $::env(PROBE_TILE) : 10.0}]

# PARASITICS
if {[info exists ::env(PROBE_SPEF)] && $::env(PROBE_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(PROBE_SPEF)
} else {
  estimate_parasitics -placement
}

# FUNCTIONAL ACTIVITY
# Data nets toggle at PROBE_ACTIVITY per clock period, and every net of the
# clock network toggles twice a period of its fastest clock, as the full-rate
# workload keeps every clock gate open.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_power_activity -global -activity $activity
set clock_drivers {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set fastest ""
  foreach clock [get_property $pin clocks] {
    if {$fastest eq "" || [get_property $clock period] < [get_property $fastest period]} {
      set fastest $clock
    }
  }
  if {$fastest ne ""} {
    dict lappend clock_pins [get_name $fastest] $pin
    lappend clock_drivers $pin
  }
}
if {[llength $clock_drivers] == 0} {
  error "no clock reaches a cell"
}
dict for {clock pins} $clock_pins {
  set_power_activity -pins $pins -activity 2 -duty 0.5 -clock $clock
}
report_power

# POWER BY INSTANCE
set scene [sta::cmd_scene]
set cell_total 0.0
set macro_total 0.0
set macros {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    set power($name) $macro_power
    set macro_total [expr {$macro_total + $macro_power}]
    lappend macros $name
  } else {
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    set power($name) $total
    set switched($name) $switching
    set cell_total [expr {$cell_total + $total}]
  }
}

# UNBUILT CLOCK TREE
# Before the tree is built one cell drives each clock net and would draw the
# whole net's switching current at one spot. The flow's tree drives at most
# 24 pins a net, so a clock net with more loads has no tree yet, and its
# switching power is shared out among the cells it clocks, where the last
# stage of the tree will stand.
set tree_fanout 24
set shared 0.0
foreach pin $clock_drivers {
  set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if {[llength $loads] <= $tree_fanout} {
    continue
  }
  set clocked {}
  foreach load $loads {
    set name [get_full_name [get_cells -of_objects $load]]
    if {[info exists switched($name)]} {
      lappend clocked $name
    }
  }
  set driver [get_full_name [get_cells -of_objects $pin]]
  set power($driver) [expr {$power($driver) - $switched($driver)}]
  set shared [expr {$shared + $switched($driver)}]
  foreach name $clocked {
    set power($name) [expr {$power($name) + $switched($driver) / [llength $clocked]}]
  }
}

# SCALING
# Without a target the computed power stands. With PROBE_POWER_MW every
# standard cell is scaled by one factor so that cells and macros reach it.
set scale 1.0
if {[info exists ::env(PROBE_POWER_MW)] && $::env(PROBE_POWER_MW) ne ""} {
  set scale [expr {(1e-3 * $::env(PROBE_POWER_MW) - $macro_total) / $cell_total}]
  if {$scale <= 0} {
    error "macros alone draw [format %.1f [expr {1e3 * $macro_total}]] mW, over the target"
  }
}
set total_power 0.0
foreach name [array names power] {
  if {$name ni $macros} {
    set power($name) [expr {$power($name) * $scale}]
  }
  set_pdnsim_inst_power -inst $name -power $power($name)
  set total_power [expr {$total_power + $power($name)}]
}
puts [format "probe power %.1f mW: cells %.1f mW computed, times %.3f, macros %.1f mW, %.1f mW of clock nets shared out" \
  [expr {1e3 * $total_power}] [expr {1e3 * $cell_total}] $scale [expr {1e3 * $macro_total}] [expr {1e3 * $shared}]]

# CURRENT BY TILE
# Each instance's current is spread over the tiles under it by area.
set die [$block getDieArea]
set columns [expr {int(ceil([$die dx] / ($tile * $dbu)))}]
set rows [expr {int(ceil([$die dy] / ($tile * $dbu)))}]
foreach name [array names power] {
  set box [[$block findInst $name] getBBox]
  lassign [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] x0 y0 x1 y1
  set current [expr {$power($name) / $supply / (($x1 - $x0) * ($y1 - $y0))}]
  for {set i [expr {int($x0 / $tile)}]} {$i <= min($columns - 1, int($x1 / $tile))} {incr i} {
    for {set j [expr {int($y0 / $tile)}]} {$j <= min($rows - 1, int($y1 / $tile))} {incr j} {
      set overlap_x [expr {min($x1, ($i + 1) * $tile) - max($x0, $i * $tile)}]
      set overlap_y [expr {min($y1, ($j + 1) * $tile) - max($y0, $j * $tile)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        if {![info exists tile_current($i,$j)]} {
          set tile_current($i,$j) 0.0
        }
        set tile_current($i,$j) [expr {$tile_current($i,$j) + $current * $overlap_x * $overlap_y}]
      }
    }
  }
}

# BUMP SOURCES
# Three feed points on each M9 strap under a pad, at the pad's centre and
# 1 um inside its ends, on the net of the bump, as in the sign-off sources.
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set strap_width [expr {round($::env(M9_STRAP_WIDTH) * $dbu)}]
set strap_pitch [expr {round(($pad * $dbu - $strap_width) / ($::env(M9_STRAPS_PER_PAD) - 1))}]
set core [$block getCoreArea]
set bump_columns [expr {int(floor(([$die xMax] / double($dbu) - $::env(BUMP_ORIGIN_X)) / $pitch)) + 1}]
set bump_rows [expr {int(floor(([$die yMax] / double($dbu) - $::env(BUMP_ORIGIN_Y)) / $pitch)) + 1}]
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
  set m9_boxes($net_name) {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach sbox [$wire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m9} {
        lappend m9_boxes($net_name) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set sources($net_name) {}
}
for {set i 0} {$i < $bump_columns} {incr i} {
  for {set j 0} {$j < $bump_rows} {incr j} {
    set net_name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    set x_center [expr {round(($::env(BUMP_ORIGIN_X) + $i * $pitch) * $dbu)}]
    set y_center [expr {round(($::env(BUMP_ORIGIN_Y) + $j * $pitch) * $dbu)}]
    set first [expr {$x_center - round($pad * $dbu / 2) + $strap_width / 2}]
    for {set k 0} {$k < $::env(M9_STRAPS_PER_PAD)} {incr k} {
      set x [expr {$first + $k * $strap_pitch}]
      if {$x - $strap_width / 2 < [$core xMin] || $x - $strap_width / 2 + $strap_width > [$core xMax]} {
        continue
      }
      foreach dy [list [expr {-($pad / 2 - 1)}] 0.0 [expr {$pad / 2 - 1}]] {
        set y [expr {$y_center + round($dy * $dbu)}]
        if {$y <= 0 || $y >= [$die yMax]} {
          continue
        }
        set on_strap 0
        foreach box $m9_boxes($net_name) {
          lassign $box x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set on_strap 1
            break
          }
        }
        if {!$on_strap} {
          error "feed point ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um lies on no $net_name M9 strap"
        }
        lappend sources($net_name) [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
  }
}
foreach net_name {VDD VSS} voltage [list $supply 0.0] {
  if {[llength $sources($net_name)] == 0} {
    error "no bump feeds $net_name"
  }
  set channel [open $::env(PROBE_DIR)/$net_name.vsrc w]
  foreach point $sources($net_name) {
    puts $channel [format "%.3f, %.3f, %.3f, %.4f" {*}$point $::env(M9_STRAP_WIDTH) $voltage]
  }
  close $channel
}

# GRID ANALYSIS
# The worst node of each rail is read back from the voltage of every
# instance pin on it.
set_pdnsim_net_voltage -net VDD -voltage $supply
foreach net_name {VDD VSS} {
  set voltage_file $::env(PROBE_DIR)/$net_name.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $net_name -vsrc $::env(PROBE_DIR)/$net_name.vsrc -voltage_file $voltage_file \
    -error_file $::env(PROBE_DIR)/$net_name.errors
  set channel [open $voltage_file]
  gets $channel
  set worst -1.0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at [list $x $y $instance]
    }
    set key [expr {int($x / $tile)}],[expr {int($y / $tile)}]
    if {![info exists tile_drop($net_name,$key)] || $drop > $tile_drop($net_name,$key)} {
      set tile_drop($net_name,$key) $drop
    }
  }
  close $channel
  if {$worst <= 0} {
    error "$net_name shows no drop"
  }
  lassign $worst_at x y instance
  puts [format "probe %s worst %.1f mV %.2f %% at (%.1f, %.1f) um, %s" $net_name [expr {1e3 * $worst}] \
    [expr {100 * $worst / $supply}] $x $y $instance]
}

# TILE MAP
set channel [open $::env(PROBE_DIR)/tiles.csv w]
puts $channel "x_um,y_um,current_ma,vdd_drop_mv,vss_rise_mv"
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set row [list [expr {$i * $tile}] [expr {$j * $tile}] \
      [format %.4f [expr {[info exists tile_current($i,$j)] ? 1e3 * $tile_current($i,$j) : 0.0}]]]
    foreach net_name {VDD VSS} {
      lappend row [expr {[info exists tile_drop($net_name,$i,$j)] ? \
        [format %.3f [expr {1e3 * $tile_drop($net_name,$i,$j)}]] : ""}]
    }
    puts $channel [join $row ,]
  }
}
close $channel
puts "probe tiles $::env(PROBE_DIR)/tiles.csv, $columns x $rows of $tile um"
