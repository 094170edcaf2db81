# VDD GRID
# M5 straps tap the rails, M1 carries them, and M9 feeds them from the bumps.
proc read_vdd_grid {} {
  global tap_x vdd_rail vdd_m9
  set tech [ord::get_db_tech]
  set m1 [$tech findLayer M1]
  set m5 [$tech findLayer M5]
  set m9 [$tech findLayer M9]
  set tap_x {}
  set vdd_m9 {}
  array unset vdd_rail
  foreach wire [[[ord::get_db_block] findNet VDD] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {$layer eq $m5} {
        lappend tap_x [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      } elseif {$layer eq $m1} {
        set vdd_rail([expr {([$box yMin] + [$box yMax]) / 2}]) 1
      } elseif {$layer eq $m9} {
        lappend vdd_m9 [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}

# The VDD rail segment between two taps that a cell sits on.
proc rail_segment {inst} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set rail ""
  foreach edge [list $y [expr {$y + [$master getHeight]}]] {
    if {[info exists ::vdd_rail($edge)]} {
      set rail $edge
    }
  }
  if {$rail eq ""} {
    return ""
  }
  set center [expr {$x + [$master getWidth] / 2}]
  set left -1
  set right -1
  foreach tap $::tap_x {
    lassign $tap tx y0 y1
    if {$y0 <= $rail && $rail <= $y1} {
      if {$tx <= $center && $tx > $left} {
        set left $tx
      }
      if {$tx > $center && ($right < 0 || $tx < $right)} {
        set right $tx
      }
    }
  }
  return "$rail:$left:$right"
}

proc m9_distance {inst} {
  lassign [$inst getLocation] x y
  set distance 1e30
  foreach strap $::vdd_m9 {
    lassign $strap x0 x1 y0 y1
    if {$y0 <= $y && $y <= $y1} {
      set distance [expr {min($distance, $x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0))}]
    }
  }
  return [expr {$distance / double($::dbu)}]
}

proc large_clock_buffer {inst} {
  if {![regexp {^BUFx(6f|8|10|12|16|24)_} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

# SEGMENT LOADS
# Power of every cell on each segment, from the timer's estimate in the
# given scene, and the large clock buffers on it.
proc read_segment_loads {scene} {
  global power segment_power segment_buffers
  with_output_to_variable power_report {report_power -scene $scene -instances [get_cells *] -digits 10}
  foreach line [split $power_report "\n"] {
    if {[regexp {^\s*\S+\s+\S+\s+\S+\s+([0-9.eE+-]+)\s+(\S+)$} $line -> total name]} {
      set power($name) [expr {$total * 1e6}]
    }
  }
  array unset segment_power
  array unset segment_buffers
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![info exists power($name)]} {
      continue
    }
    set segment [rail_segment $inst]
    if {$segment eq ""} {
      continue
    }
    set segment_power($segment) [expr {[info exists segment_power($segment)] ? $segment_power($segment) + $power($name) : $power($name)}]
    if {[large_clock_buffer $inst]} {
      lappend segment_buffers($segment) $inst
    }
  }
}

proc crowded {segment inst limit_uw} {
  set others 0
  if {[info exists ::segment_buffers($segment)]} {
    foreach other $::segment_buffers($segment) {
      if {$other ne $inst} {
        incr others
      }
    }
  }
  set load [expr {[info exists ::segment_power($segment)] ? $::segment_power($segment) : 0.0}]
  return [expr {$others > 0 || $load > $limit_uw}]
}

# CLOCK BUFFERS OFF CROWDED SEGMENTS
# Each large clock buffer at least far_um from VDD M9 whose segment draws
# more than limit_uw, or holds another large clock buffer, moves four, six
# or two rows to a segment where it breaks neither rule.
proc move_clock_buffers {far_um limit_uw} {
  global power segment_power segment_buffers
  set moved_buffers {}
  foreach segment [lsort [array names segment_buffers]] {
    set buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $segment_buffers($segment)]
    foreach inst $buffers {
      set name [$inst getName]
      if {[m9_distance $inst] < $far_um || ![crowded $segment $inst $limit_uw]} {
        continue
      }
      lassign [$inst getLocation] x y
      set placed 0
      foreach rows {-4 4 -6 6 -2 2} {
        $inst setLocation $x [expr {$y + $rows * 270}]
        set target [rail_segment $inst]
        if {$target eq "" || $target eq $segment} {
          continue
        }
        set load [expr {[info exists segment_power($target)] ? $segment_power($target) : 0.0}]
        if {![info exists segment_buffers($target)] && $load + $power($name) <= $limit_uw} {
          set segment_buffers($segment) [lsearch -all -inline -not -exact $segment_buffers($segment) $inst]
          set segment_power($segment) [expr {$segment_power($segment) - $power($name)}]
          lappend segment_buffers($target) $inst
          set segment_power($target) [expr {$load + $power($name)}]
          lappend moved_buffers $inst
          puts [format "ir: %s (%.1f uW) moves %d rows off rail segment %s" $name $power($name) $rows $segment]
          set placed 1
          break
        }
      }
      if {!$placed} {
        $inst setLocation $x $y
        puts "ir: no free rail segment near $name"
      }
    }
  }
  puts "ir: [llength $moved_buffers] large clock buffers moved"
  return $moved_buffers
}

# Large clock buffers far from VDD M9 that share a segment, after legalization.
proc count_shared_clock_buffers {far_um} {
  array set buffers_on {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[large_clock_buffer $inst]} {
      set segment [rail_segment $inst]
      if {$segment ne ""} {
        lappend buffers_on($segment) $inst
      }
    }
  }
  set shared 0
  foreach segment [array names buffers_on] {
    foreach inst $buffers_on($segment) {
      if {[m9_distance $inst] >= $far_um && [llength $buffers_on($segment)] > 1} {
        incr shared
      }
    }
  }
  puts "ir: $shared large clock buffers far from VDD M9 share a rail segment after legalization"
  return $shared
}
