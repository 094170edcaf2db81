source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $::env(FLOW_DIR)/floorplan.odb
source [file join [file dirname [info script]] wires.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6. M7 carries no strap, and M8 and
# M9 are drawn below by script.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_STRAP_PITCH) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The RAMs' supply pins are M4 bars across the whole macro. The core's M5
# straps run over them and drop a via onto every bar they cross.
define_pdn_grid -name rams -macro -cells {fakeram.*} -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

# M6 STRAPS
# The M6 straps of each net by height, each with the pieces that the grid
# left between the macros, for M8 to land on.
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} {
  set pieces [dict create]
  foreach grid_wire [[$block findNet $net_name] getSWires] {
    foreach sbox [$grid_wire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m6} {
        dict lappend pieces [list [$sbox yMin] [$sbox yMax]] [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  set m6_straps($net_name) {}
  dict for {height spans} $pieces {
    lappend m6_straps($net_name) [concat $height [list [lsort -integer -index 0 $spans]]]
  }
  set m6_straps($net_name) [lsort -integer -index 0 $m6_straps($net_name)]
  if {[llength $m6_straps($net_name)] == 0} {
    error "no M6 strap on $net_name"
  }
}

# M8 STRAPS
# One M8 strap across the core over every M8_STRAP_EVERY-th M6 strap of each
# net, VSS half a step after VDD. The straps also cross the RAM rows, whose
# obstructions end at M4, so the channels between the RAMs are fed from above.
set m8_width [expr {round($::env(M8_STRAP_WIDTH) * $dbu)}]
set core_left [$core xMin]
set core_right [$core xMax]
set m8_straps {}
set every $::env(M8_STRAP_EVERY)
foreach net_name {VDD VSS} phase [list 0 [expr {$every / 2}]] {
  set net [$block findNet $net_name]
  set swire($net_name) [odb::dbSWire_create $net ROUTED]
  set index 0
  foreach strap $m6_straps($net_name) {
    if {$index % $every == $phase} {
      lassign $strap y0 y1 spans
      set middle [expr {($y0 + $y1) / 2}]
      set bottom [expr {$middle - $m8_width / 2}]
      set top [expr {$bottom + $m8_width}]
      if {$bottom >= [$core yMin] && $top <= [$core yMax]} {
        odb::dbSBox_create $swire($net_name) $m8 $core_left $bottom $core_right $top STRIPE
        lappend m8_straps [list $net_name $bottom $top $y0 $y1 $spans]
      }
    }
    incr index
  }
}

# BUMP STRAPS
# The chip's bumps form one checkerboard array, registered to the die
# centre. Bump (i, j) stands at (BUMP_ORIGIN_X + 50 i, BUMP_ORIGIN_Y + 50 j)
# um from the die origin, VDD where i + j is even. Under
# each 16 um pad M9 straps of the bump's net run up and down to 1 um short of
# halfway to the next bump of the column, or to the die edge past the last
# one. The part under the pad is the block's supply pin. A strap that would
# pass the end of the M8 straps is left out, because its via array would
# leave a short step in the M8 strap end.
set pitch $::env(BUMP_PITCH)
set offset_x $::env(BUMP_ORIGIN_X)
set offset_y $::env(BUMP_ORIGIN_Y)
set pad $::env(BUMP_PAD)
set m9_width [expr {round($::env(M9_STRAP_WIDTH) * $dbu)}]
set straps_per_pad $::env(M9_STRAPS_PER_PAD)
set strap_pitch [expr {round(($pad * $dbu - $m9_width) / ($straps_per_pad - 1))}]
set die_width [$die xMax]
set die_height [$die yMax]
set columns [expr {int(floor(($die_width / double($dbu) - $offset_x) / $pitch)) + 1}]
set rows [expr {int(floor(($die_height / double($dbu) - $offset_y) / $pitch)) + 1}]
foreach net_name {VDD VSS} {
  set bterm [odb::dbBTerm_create [$block findNet $net_name] $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  set supply_pin($net_name) [odb::dbBPin_create $bterm]
  $supply_pin($net_name) setPlacementStatus FIRM
}
set m9_straps {}
set bumps 0
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set net_name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    set x_center [expr {round(($offset_x + $i * $pitch) * $dbu)}]
    set y_center [expr {round(($offset_y + $j * $pitch) * $dbu)}]
    set half_pitch [expr {round($pitch * $dbu / 2)}]
    set bottom [expr {$j == 0 ? 0 : $y_center - $half_pitch + 1000}]
    set top [expr {$j == $rows - 1 ? $die_height : $y_center + $half_pitch - 1000}]
    set pad_bottom [expr {max($bottom, $y_center - round($pad * $dbu / 2))}]
    set pad_top [expr {min($top, $y_center + round($pad * $dbu / 2))}]
    set first [expr {$x_center - round($pad * $dbu / 2) + $m9_width / 2}]
    for {set k 0} {$k < $straps_per_pad} {incr k} {
      set x0 [expr {$first + $k * $strap_pitch - $m9_width / 2}]
      set x1 [expr {$x0 + $m9_width}]
      if {$x0 < $core_left || $x1 > $core_right} {
        continue
      }
      odb::dbSBox_create $swire($net_name) $m9 $x0 $bottom $x1 $top STRIPE
      odb::dbBox_create $supply_pin($net_name) $m9 $x0 $pad_bottom $x1 $pad_top
      lappend m9_straps [list $net_name $x0 $x1 $bottom $top]
    }
    incr bumps
  }
}
puts "bumps over the die: $bumps ($columns columns, $rows rows)"

# M9 MESH
# Between the columns of pads, where no bump stands, M9 straps of both nets
# run the height of the core and cross every M8 strap, so that current also
# spreads north and south on M9 and not only along M8.
set mesh_pitch [expr {round($::env(M9_MESH_PITCH) * $dbu)}]
set clearance [expr {round(1.0 * $dbu)}]
set half_pad [expr {round($pad * $dbu / 2)}]
set band_edges [list [expr {$core_left - $clearance}]]
for {set i 0} {$i < $columns} {incr i} {
  set x_center [expr {round(($offset_x + $i * $pitch) * $dbu)}]
  lappend band_edges [expr {$x_center - $half_pad}] [expr {$x_center + $half_pad}]
}
lappend band_edges [expr {$core_right + $clearance}]
set mesh_straps 0
foreach {band_left band_right} $band_edges {
  set left [expr {$band_left + $clearance}]
  set right [expr {$band_right - $clearance}]
  set count [expr {min($::env(M9_MESH_MAX), ($right - $left - $m9_width) / $mesh_pitch + 1)}]
  if {$count < 2} {
    continue
  }
  set first [expr {($left + $right) / 2 - ($count - 1) * $mesh_pitch / 2}]
  for {set k 0} {$k < $count} {incr k} {
    set net_name [expr {$k % 2 == 0 ? "VDD" : "VSS"}]
    set x0 [expr {$first + $k * $mesh_pitch - $m9_width / 2}]
    set x1 [expr {$x0 + $m9_width}]
    odb::dbSBox_create $swire($net_name) $m9 $x0 [$core yMin] $x1 [$core yMax] STRIPE
    lappend m9_straps [list $net_name $x0 $x1 [$core yMin] [$core yMax]]
    incr mesh_straps
  }
}
puts "M9 mesh: $mesh_straps straps between the pad columns"

# EDGE STRAPS
# The bands between the core edge and the outer columns of pads are too
# narrow for the mesh. Without a strap there, the edge rows between two pads
# of one net reach that net's M9 only over 35 um or more of M8. Each such band
# takes one strap of each net, on M9 tracks and as far apart as the band
# allows, which must be at least the 1 um that wide M9 needs.
set m9_tracks [[$block findTrackGrid $m9] getGridX]
set wide_spacing [expr {round(1.0 * $dbu)}]
set edge_straps 0
foreach {band_left band_right} [concat [lrange $band_edges 0 1] [lrange $band_edges end-1 end]] {
  set left [expr {$band_left + $clearance}]
  set right [expr {$band_right - $clearance}]
  if {$right - $left - $m9_width >= $mesh_pitch} {
    continue
  }
  set centers {}
  foreach x $m9_tracks {
    if {$x - $m9_width / 2 >= $left && $x + $m9_width / 2 <= $right} {
      lappend centers $x
    }
  }
  if {[llength $centers] < 2 || [lindex $centers end] - [lindex $centers 0] < $m9_width + $wide_spacing} {
    puts "edge band from [expr {$left / double($dbu)}] to [expr {$right / double($dbu)}] um holds no strap pair"
    continue
  }
  foreach net_name {VDD VSS} x [list [lindex $centers 0] [lindex $centers end]] {
    set x0 [expr {$x - $m9_width / 2}]
    set x1 [expr {$x0 + $m9_width}]
    odb::dbSBox_create $swire($net_name) $m9 $x0 [$core yMin] $x1 [$core yMax] STRIPE
    lappend m9_straps [list $net_name $x0 $x1 [$core yMin] [$core yMax]]
    incr edge_straps
  }
}
puts "M9 edge straps: $edge_straps"

# M8 TO M9 VIAS
# The V8 cuts are set 0.114 um apart, because the default array fails the
# deck's wire checks.
proc via_array {name bottom cut top rows columns cut_size pitch_x pitch_y enclosures} {
  set via [odb::dbVia_create [ord::get_db_block] $name]
  set params [odb::dbViaParams]
  $params setBottomLayer $bottom
  $params setCutLayer $cut
  $params setTopLayer $top
  $params setXCutSize $cut_size
  $params setYCutSize $cut_size
  $params setXCutSpacing [expr {$pitch_x - $cut_size}]
  $params setYCutSpacing [expr {$pitch_y - $cut_size}]
  lassign $enclosures bottom_x bottom_y top_x top_y
  $params setXBottomEnclosure $bottom_x
  $params setYBottomEnclosure $bottom_y
  $params setXTopEnclosure $top_x
  $params setYTopEnclosure $top_y
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $via setViaParams $params
  return $via
}
set v8_count [expr {($m8_width - 40) / 114 + 1}]
set v8_array [via_array bump_v8 $m8 [$tech findLayer V8] $m9 $v8_count $v8_count 40 114 114 {0 0 0 20}]
set bump_vias 0
foreach m9_strap $m9_straps {
  lassign $m9_strap net_name x0 x1 bottom top
  foreach m8_strap $m8_straps {
    lassign $m8_strap m8_net y0 y1
    if {$m8_net eq $net_name && $y0 >= $bottom && $y1 <= $top} {
      odb::dbSBox_create $swire($net_name) $v8_array [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
      incr bump_vias
    }
  }
}
puts "M8-M9 via arrays: $bump_vias"

# M6 TO M8 STACKS
# Each stack is a bar on one free M7 track across the M8 strap: four V6 cuts
# at 84 nm pitch into the M6 strap below (V6 wants 45 nm between cuts) and
# V7 cuts at 78 nm pitch along the bar. A group of bars every 10 um takes
# only tracks of one of the two free classes, so neighbouring bars stand
# 192 nm apart and never on a reserved track.
set track_grid [$block findTrackGrid $m7]
set m7_tracks [$track_grid getGridX]
set bar_class [expr {($::env(M7_RESERVED_PHASE) + 1) % $::env(M7_RESERVED_EVERY)}]
set bar_width [$m7 getWidth]
set v6_array [via_array stack_v6 $m6 [$tech findLayer V6] $m7 4 1 32 84 84 {11 0 0 11}]
# The end cuts keep 11 nm of the M7 bar beyond them, because the bar is no
# wider than a cut and the deck wants that enclosure on two opposite sides.
set v7_rows [expr {($m8_width - 32 - 2 * 11) / 78 + 1}]
set v7_array [via_array stack_v7 $m7 [$tech findLayer V7] $m8 $v7_rows 1 32 78 78 {0 0 11 0}]
set spacing [expr {round($::env(STACK_SPACING) * $dbu)}]
set bars_per_group $::env(STACK_BARS)
array set bars {VDD 0 VSS 0}
array set planned {VDD 0 VSS 0}
array set strap_count {VDD 0 VSS 0}
foreach m8_strap $m8_straps {
  lassign $m8_strap net_name y0 y1 m6_y0 m6_y1 spans
  incr strap_count($net_name)
  foreach span $spans {
    lassign $span m6_x0 m6_x1
    incr planned($net_name) [expr {max(0, int(($m6_x1 - $m6_x0 - $spacing / 2) / $spacing)) * $bars_per_group}]
    set next_group [expr {$m6_x0 + $spacing / 2}]
    set in_group 0
    set index 0
    foreach x $m7_tracks {
      if {$index % $::env(M7_RESERVED_EVERY) == $bar_class && $x >= $next_group && $x + $bar_width < $m6_x1} {
        odb::dbSBox_create $swire($net_name) $m7 [expr {$x - $bar_width / 2}] $y0 [expr {$x + $bar_width / 2}] $y1 \
          STRIPE
        odb::dbSBox_create $swire($net_name) $v6_array $x [expr {($m6_y0 + $m6_y1) / 2}] STRIPE
        odb::dbSBox_create $swire($net_name) $v7_array $x [expr {($y0 + $y1) / 2}] STRIPE
        incr bars($net_name)
        incr in_group
        if {$in_group == $bars_per_group} {
          set in_group 0
          set next_group [expr {$next_group + $spacing}]
        }
      }
      incr index
    }
  }
}

# STACK COUNT
# Each stack carries its share of the rail current through four V6 cuts in
# parallel. The kit states no current limit for a cut, so the count is only
# held to 90% of the stacks that fit, one group of bars every STACK_SPACING
# along every M6 piece under an M8 strap.
foreach net_name {VDD VSS} {
  set per_cut [expr {$::env(RAIL_CURRENT_MA) * 1000.0 / (4 * max($bars($net_name), 1))}]
  puts [format "%s: %d stacks of %d planned on %d M8 straps, %.1f uA per V6 cut at %s mA" $net_name \
    $bars($net_name) $planned($net_name) $strap_count($net_name) $per_cut $::env(RAIL_CURRENT_MA)]
  if {$bars($net_name) < 0.9 * $planned($net_name)} {
    error "$net_name has $bars($net_name) M6-M8 stacks of $planned($net_name) planned"
  }
}

# SUPPLY CHECKS
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# CHECKPOINT
write_def $::env(FLOW_DIR)/pdn.def
write_db $::env(FLOW_DIR)/pdn.odb
