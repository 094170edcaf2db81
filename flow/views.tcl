# LIBRARIES
# Each corner's view is written in a session of its own. With both corners
# loaded, the fast view takes the slow corner's clock-to-output and hides hold
# misses at the chip.
set corner $::env(VIEWS_CORNER)
if {$corner ni {SS FF}} {
  error "VIEWS_CORNER is $corner, not SS or FF"
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(${corner}_LIBS) {
  read_liberty $lib
}
source [file join [file dirname [info script]] timing.tcl]
read_db $::env(FLOW_DIR)/final.odb
read_spef $::env(FLOW_DIR)/final.spef

# FUNCTIONAL CONSTRAINTS
# The model is written from a copy of the functional constraints without the
# input driving cell. Its delay would otherwise enter every arc of the model,
# those of the clock pins included, and the chip times its own drivers.
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
file mkdir $views_dir
set model_sdc $views_dir/func_model_$corner.sdc
set source_channel [open constraints/func.sdc]
set model_channel [open $model_sdc w]
set dropped 0
while {[gets $source_channel line] >= 0} {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $model_channel $line
}
close $source_channel
close $model_channel
puts "views: $dropped set_driving_cell lines left out of $model_sdc"

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
report_summary "views $corner"

# TIMING MODEL
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $views_dir/$::env(DESIGN)_$corner.lib

# ABSTRACT
# The abstract does not depend on the corner and is written in the SS session.
# Its writer grows and merges the shapes of each layer, which closes the free
# feedthrough tracks, and the obstructions that reserve them in the layout
# close them too. Its M7 obstruction is therefore replaced by bars that cover
# the layer except a wire and a spacing on either side of each reserved track,
# which the layout keeps clear.
if {$corner eq "SS"} {
  set abstract $views_dir/$::env(DESIGN).lef
  write_abstract_lef $abstract.merged

  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set m7 [[ord::get_db_tech] findLayer M7]
  set spacing [$m7 getSpacing]
  set die [$block getDieArea]
  set free_tracks {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend free_tracks [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
    }
  }
  if {[llength $free_tracks] == 0} {
    error "no reserved M7 tracks in $::env(FLOW_DIR)/final.odb"
  }
  set bars {}
  set left [$die xMin]
  foreach track [lsort -integer -index 0 $free_tracks] {
    lassign $track track_left track_right
    if {$track_left > $left} {
      lappend bars [list $left $track_left]
    }
    set left [expr {max($left, $track_right)}]
  }
  if {[$die xMax] > $left} {
    lappend bars [list $left [$die xMax]]
  }
  set bottom [expr {double([$die yMin]) / $dbu}]
  set top [expr {double([$die yMax]) / $dbu}]

  set merged_channel [open $abstract.merged]
  set abstract_channel [open $abstract w]
  set section ""
  set replaced 0
  while {[gets $merged_channel line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section OBS
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set section ""
    } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set section [expr {$layer eq "M7" ? "M7" : "OBS"}]
      if {$section eq "M7"} {
        puts $abstract_channel $line
        foreach bar $bars {
          lassign $bar bar_left bar_right
          puts $abstract_channel [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($bar_left) / $dbu}] $bottom \
            [expr {double($bar_right) / $dbu}] $top]
        }
        incr replaced
        continue
      }
    } elseif {$section eq "M7"} {
      continue
    }
    puts $abstract_channel $line
  }
  close $merged_channel
  close $abstract_channel
  file delete $abstract.merged
  if {$replaced != 1} {
    error "the abstract has $replaced M7 obstructions, not one"
  }
  puts "views: M7 obstruction of $abstract in [llength $bars] bars beside [llength $free_tracks] free tracks"
}
