source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
source [file join [file dirname [info script]] constraints.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# OUTLINE
# The die and core are fixed at RTL freeze. A netlist that has grown past the
# starting utilization they were derived for stops here.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f %%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100.0 * $utilization}]]
if {$utilization > $::env(CORE_UTILIZATION)} {
  error "cells and macros fill [format %.1f [expr {100.0 * $utilization}]] % of the fixed core"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source [file join [file dirname [info script]] wires.tcl]

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]

proc snap {value grid} {
  return [expr {$grid * round($value / $grid)}]
}
set site_width 0.054

# The RAM pins lie on M4 at a multiple of the M4 track pitch from the macro's
# origin, so every macro row is put on that pitch. Off it, the detailed router
# finds no track to a pin.
set m4_pitch 0.048
proc snap_down {value grid} {
  return [expr {$grid * floor($value / $grid + 1e-6)}]
}

# ESTIMATE RAMS
# Three columns, one per slice of the PRB word, slice 0 at the west. Each
# column is a face-to-face pair: bank 0 mirrored with its pins east, bank 1
# with its pins west, across a channel wide enough for tapped rows. Page 0 is
# the upper row, flush with the north edge, and page 1 sits under it.
set estimate_master [[ord::get_db] findMaster fakeram_256x64]
set ram_width [expr {double([$estimate_master getWidth]) / $dbu}]
set ram_height [expr {double([$estimate_master getHeight]) / $dbu}]
set channel $::env(PIN_CHANNEL)
set pair_width [expr {2 * $ram_width + $channel}]
set bank_left [snap [expr {$core_left + ($core_width - 3 * $pair_width) / 2}] $site_width]

# The columns move west as far as the filter RAM on the east edge needs to
# keep a tapped channel beside them.
set filter_master [[ord::get_db] findMaster fakeram_256x128]
set filter_width [expr {double([$filter_master getWidth]) / $dbu}]
set east_gap [expr {$core_right - $filter_width - ($bank_left + 3 * $pair_width)}]
if {$east_gap < $::env(MIN_CHANNEL)} {
  set bank_left [expr {$bank_left - $site_width * ceil(($::env(MIN_CHANNEL) - $east_gap) / $site_width)}]
}
if {$bank_left - $core_left < $::env(MIN_CHANNEL)} {
  error "core of $core_width um is too narrow for the estimate RAMs and the filter RAM"
}
# The lowest pin of a page 0 RAM lies 48 nm above its bottom edge, too close
# to the M4 obstruction of an abutting page 1 RAM for the wide-metal spacing,
# so the two rows stand apart.
set page_gap $::env(RAM_ROW_GAP)
set estimate_rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {page\D*(\d+)} $name -> page] || ![regexp {bank\D*(\d+)} $name -> bank] \
        || ![regexp {slice\D*(\d+)} $name -> slice]} {
    error "estimate RAM $name: no page, bank and slice in its path"
  }
  set x [expr {$bank_left + $slice * $pair_width + $bank * ($ram_width + $channel)}]
  set y [snap_down [expr {$core_top - ($page + 1) * $ram_height - $page * $page_gap}] $m4_pitch]
  set orientation [expr {$bank == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  lappend estimate_rams $inst
}
if {[llength $estimate_rams] != 12} {
  error "found [llength $estimate_rams] estimate RAMs, expected 12"
}
set estimate_bottom [snap_down [expr {$core_top - 2 * $ram_height - $page_gap}] $m4_pitch]

# MASK RAM
# On the south edge, centred between the accumulator sets.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set mask_left [snap [expr {$core_left + ($core_width - $width) / 2}] $site_width]
    set mask_right [expr {$mask_left + $width}]
    set mask_bottom [expr {$m4_pitch * ceil($core_bottom / $m4_pitch - 1e-6)}]
    place_macro -macro_name [$inst getName] -location [list $mask_left $mask_bottom] -orientation R0 -exact
  }
}

# FILTER RAM
# Flush with the east edge at mid height, pins facing the filter logic.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set filter_bottom [snap [expr {$core_bottom + ($core_height - $height) / 2}] $m4_pitch]
    set filter_top [expr {$filter_bottom + $height}]
    place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $filter_bottom] \
      -orientation R0 -exact
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros

# Every signal pin of a macro must sit on an M4 track.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_rows [$m4_grid getGridY]
set m4_first [lindex $m4_rows 0]
set m4_step [expr {[lindex $m4_rows 1] - $m4_first}]
set off_track 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($centre - $m4_first) % $m4_step != 0} {
      incr off_track
    }
  }
}
if {$off_track > 0} {
  error "$off_track macro signal pins lie off the M4 tracks"
}
puts "macros: every signal pin on an M4 track"

# HALOS AND CHANNELS
# Rows end one halo short of every macro. The pin channels get soft
# blockages, so that global placement leaves them to the buffers of the RAM
# pins while legalization and repair can still use them.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
# The middle channel stays open for the clock stagger, at its north end or
# around the height STAGGER_Y.
if {$::env(STAGGER_Y) eq "north"} {
  set stagger_spans [list [list $estimate_bottom [expr {$core_top - $::env(STAGGER_REGION)}]]]
} else {
  set stagger_spans [list [list $estimate_bottom [expr {$::env(STAGGER_Y) - $::env(STAGGER_REGION) / 2.0}]] \
    [list [expr {$::env(STAGGER_Y) + $::env(STAGGER_REGION) / 2.0}] $core_top]]
}
for {set slice 0} {$slice < 3} {incr slice} {
  set left [expr {$bank_left + $slice * $pair_width + $ram_width}]
  set spans [expr {$slice == 1 ? $stagger_spans : [list [list $estimate_bottom $core_top]]}]
  foreach span $spans {
    lassign $span bottom top
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round(($left + $channel) * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
  }
}

# PINS
# Tone input at mid height on the west, estimate port over its RAM columns on
# the north, one slice of est_data over each column. Reports above the filter
# RAM and the register port below it on the east, with reg_clk and reg_rst_n.
# Scan and test ports on the south, clear of the mask RAM. clk and rst_n enter
# on the north over the middle channel, where the clock stagger stands.
set tone_pins [get_ports {tone_*}]
set_io_pin_constraint -pin_names $tone_pins \
  -region left:[expr {$core_bottom + 0.3 * $core_height}]-[expr {$core_bottom + 0.7 * $core_height}]
for {set slice 0} {$slice < 3} {incr slice} {
  set left [expr {$bank_left + $slice * $pair_width}]
  set names {}
  for {set bit [expr {64 * $slice}]} {$bit < 64 * ($slice + 1)} {incr bit} {
    lappend names "est_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names [get_ports $names] -region top:$left-[expr {$left + $pair_width}]
}
set middle_channel [expr {$bank_left + $pair_width + $ram_width + $channel / 2}]
set_io_pin_constraint -pin_names [get_ports {est_valid est_ready est_last est_prb*}] \
  -region top:[expr {$middle_channel - 12}]-[expr {$middle_channel - 2}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
  -region top:[expr {$middle_channel - 1}]-[expr {$middle_channel + 1}]
set_io_pin_constraint -pin_names [get_ports {rpt_*}] -region right:[expr {$filter_top + 2}]-$core_top
set_io_pin_constraint -pin_names [get_ports {reg_*}] -region right:$core_bottom-[expr {$filter_bottom - 2}]
set_io_pin_constraint -pin_names [get_ports {scan_in* scan_en test_mode}] \
  -region bottom:$core_left-[expr {$mask_left - 2}]
set_io_pin_constraint -pin_names [get_ports {scan_out*}] -region bottom:[expr {$mask_right + 2}]-$core_right
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# M7 FEEDTHROUGH TRACKS
# Every third M7 track over the whole die belongs to the chip's feedthroughs.
# An obstruction one wire wide on each keeps the router and the grid off it,
# and the global router sees the remaining two thirds of the layer.
set m7 [$tech findLayer M7]
set m7_half_width [expr {[$m7 getWidth] / 2}]
set track_grid [$block findTrackGrid $m7]
set reserved 0
set index 0
foreach x [$track_grid getGridX] {
  if {$index % $::env(M7_RESERVED_EVERY) == $::env(M7_RESERVED_PHASE)} {
    odb::dbObstruction_create $block $m7 [expr {$x - $m7_half_width}] 0 [expr {$x + $m7_half_width}] \
      [expr {round($die_height * $dbu)}]
    incr reserved
  }
  incr index
}
puts "M7: $reserved of $index tracks reserved for feedthroughs"

# CHECKPOINT
write_def $::env(FLOW_DIR)/floorplan.def
write_db $::env(FLOW_DIR)/floorplan.odb
