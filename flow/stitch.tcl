source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_db $::env(FLOW_DIR)/place.odb
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] wires.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set groups $::env(SCAN_GROUPS)
set per_group [expr {$chain_count / $groups}]

# SCAN FLOPS BY GROUP
# The group of each flop was taken from its clock in the stagger stage.
# Group R (reg_clk) joins the G0 chains.
foreach group {G0 G1 G2 G3 R} {
  set members($group) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set property [odb::dbStringProperty_find $inst scan_group]
  if {$property eq "NULL"} {
    error "scan flop [$inst getName] has no group"
  }
  lappend members([$property getValue]) $inst
}
set total 0
foreach group {G0 G1 G2 G3 R} {
  incr total [llength $members($group)]
  puts [format "scan flops %-2s %6d" $group [llength $members($group)]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders instances along rows of the given height, west to east and back.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Splits instances into strips of equal count from west to east.
proc strips {insts count} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [center $inst] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set result {}
  set size [llength $sorted]
  for {set k 0} {$k < $count} {incr k} {
    lappend result [lrange $sorted [expr {$k * $size / $count}] [expr {($k + 1) * $size / $count - 1}]]
  }
  return $result
}

# Takes the count instances of the pool nearest to a point out of the pool.
proc take_nearest {pool_name point count} {
  upvar $pool_name pool
  lassign $point px py
  set keyed {}
  foreach inst $pool {
    lassign [center $inst] x y
    lappend keyed [list [expr {abs($x - $px) + abs($y - $py)}] $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set taken {}
  foreach item [lrange $keyed 0 [expr {$count - 1}]] {
    lappend taken [lindex $item 1]
  }
  set pool {}
  foreach item [lrange $keyed $count end] {
    lappend pool [lindex $item 1]
  }
  return $taken
}

# CHAIN PLAN
# Each group g takes chains 4g to 4g+3, one strip of its flops each. Every
# chain starts and ends on G0 flops, so the scan ports meet G0 alone: the
# G1 to G3 chains get a head and a tail of G0 flops near their ends, enough
# to reach the common length. The G0 flops left over, with the reg_clk flops
# as one segment each, fill chains 0 to 3. A group beyond a quarter of the
# flops makes its chains longer than the rest, and the others share what is
# left evenly.
set band [expr {round(10.0 * $dbu)}]
for {set g 1} {$g < $groups} {incr g} {
  set strip_index 0
  foreach strip [strips $members(G$g) $per_group] {
    set chain [expr {$g * $per_group + $strip_index}]
    set own($chain) [serpentine $strip $band]
    set least($chain) [expr {[llength $own($chain)] + 2}]
    incr strip_index
  }
}
set length [expr {double($total) / $chain_count}]
for {set round 0} {$round < $chain_count} {incr round} {
  set fixed 0
  set free $chain_count
  foreach chain [array names least] {
    if {$least($chain) > $length} {
      incr fixed $least($chain)
      incr free -1
    }
  }
  set length [expr {double($total - $fixed) / $free}]
}
set length [expr {int(round($length))}]
puts "scan chains: common length $length"
set pool [serpentine $members(G0) $band]
for {set chain $per_group} {$chain < $chain_count} {incr chain} {
  set filler [expr {max(2, $length - [llength $own($chain)])}]
  set head_count [expr {$filler / 2}]
  set tail_count [expr {$filler - $head_count}]
  if {[llength $pool] < $filler} {
    error "too few G0 flops to head and tail chain $chain"
  }
  set head [serpentine [take_nearest pool [center [lindex $own($chain) 0]] $head_count] $band]
  set tail [serpentine [take_nearest pool [center [lindex $own($chain) end]] $tail_count] $band]
  set plan($chain) [list $head $own($chain) $tail]
}
set register_segments [strips [serpentine $members(R) $band] $per_group]
set chain 0
foreach strip [strips $pool $per_group] {
  set ordered [serpentine $strip $band]
  set segment [serpentine [lindex $register_segments $chain] $band]
  set split [expr {[llength $ordered] / 2}]
  set plan($chain) [list [lrange $ordered 0 [expr {$split - 1}]] $segment [lrange $ordered $split end]]
  incr chain
}

# SYNCHRONIZERS
# The first stage of a synchronizer is followed in its chain by its own
# second stage, so that no chain ends on it and its output reaches no other
# register. A first stage is a scan flop whose D comes, through buffers and
# inverters only, from a register or input port of the other clock.
proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}
proc family {inst} {
  set property [odb::dbStringProperty_find $inst scan_group]
  if {$property eq "NULL"} {
    return ""
  }
  return [expr {[$property getValue] eq "R" ? "reg_clk" : "clk"}]
}
write_sdc $::env(FLOW_DIR)/stitch_ports.sdc
set channel [open $::env(FLOW_DIR)/stitch_ports.sdc]
while {[gets $channel line] >= 0} {
  if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]} $line -> clock port]} {
    set port_clock($port) $clock
  }
}
close $channel
set follower {}
foreach group {G0 G1 G2 G3 R} {
  foreach inst $members($group) {
    set origin [source_of [$inst findITerm D]]
    if {[llength $origin] == 0} {
      continue
    }
    lassign $origin kind object
    if {$kind eq "inst"} {
      set crossing [expr {[family $object] ne "" && [family $object] ne [family $inst]}]
    } else {
      set crossing [expr {[info exists port_clock($object)] && $port_clock($object) ne [family $inst]}]
    }
    if {!$crossing} {
      continue
    }
    set second {}
    foreach load [[[$inst findITerm QN] getNet] getITerms] {
      set next [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [string match SDFH* [[$next getMaster] getName]]} {
        lappend second $next
      }
    }
    foreach load [[[$inst findITerm QN] getNet] getITerms] {
      set buffer [$load getInst]
      if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[$buffer getMaster] getName]]} {
        foreach next_load [[[$buffer findITerm Y] getNet] getITerms] {
          set next [$next_load getInst]
          if {[[$next_load getMTerm] getName] eq "D" && [string match SDFH* [[$next getMaster] getName]]} {
            lappend second $next
          }
        }
      }
    }
    if {[llength $second] != 1} {
      error "synchronizer [$inst getName] has [llength $second] second stages"
    }
    dict set follower [$inst getName] [lindex $second 0]
    puts "synchronizer: [$inst getName] -> [[lindex $second 0] getName]"
  }
}

# CHAIN ORDER
# Each plan is flattened; a second stage moves behind its first stage.
set moved {}
dict for {first second} $follower {
  dict set moved [$second getName] 1
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order($chain) {}
  foreach part $plan($chain) {
    set kept {}
    foreach inst $part {
      if {[dict exists $moved [$inst getName]]} {
        continue
      }
      lappend kept $inst
      if {[dict exists $follower [$inst getName]]} {
        lappend kept [dict get $follower [$inst getName]]
      }
    }
    lappend order($chain) $kept
  }
}

# STITCHING
# SI of each flop takes QN of the one before, so every flop inverts. A
# lockup latch (DLLx1, open while its clock is low) stands between a G0 head
# and a G1 chain, and at both ends of each reg_clk segment, on the clock of
# the register that launches into it.
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set latch_count 0
proc output_net {inst} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}
proc lockup {after before chain} {
  global latch_master latch_count
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latch_count"]
  incr latch_count
  [$latch findITerm CLK] connect [[$after findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net $after]
  lassign [center $after] x0 y0
  lassign [center $before] x1 y1
  $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  $latch setPlacementStatus PLACED
  odb::dbStringProperty_create $latch scan_group [[odb::dbStringProperty_find $after scan_group] getValue]
  return $latch
}
# Removes the tie and buffers that held a scan output low, once they drive
# nothing.
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set next "NULL"
    if {[$driver findITerm A] ne "NULL"} {
      set next [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}
set handoff [open $::env(FLOW_DIR)/chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set group [expr {$chain / $per_group}]
  lassign $order($chain) first_part middle_part last_part
  set elements {}
  foreach inst $first_part {
    lappend elements $inst
  }
  if {$group == 1 || ($group == 0 && [llength $middle_part] > 0)} {
    lappend elements [lockup [lindex $first_part end] [lindex $middle_part 0] $chain]
  }
  foreach inst $middle_part {
    lappend elements $inst
  }
  if {$group == 0 && [llength $middle_part] > 0} {
    lappend elements [lockup [lindex $middle_part end] [lindex $last_part 0] $chain]
  }
  foreach inst $last_part {
    lappend elements $inst
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous_net
  }
  foreach element $elements {
    set input [$element findITerm [expr {[$element findITerm SI] ne "NULL" ? "SI" : "D"}]]
    $input connect $previous_net
    set previous_net [output_net $element]
  }
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous_net
  remove_dangling $old_net

  set flops 0
  foreach element $elements {
    if {[string match SDFH* [[$element getMaster] getName]]} {
      incr flops
    }
  }
  puts $handoff "chain $chain group G$group scan_in scan_in\[$chain\] scan_out scan_out\[$chain\] flops $flops inversions $flops"
  foreach element $elements {
    if {[string match SDFH* [[$element getMaster] getName]]} {
      set member_group [[odb::dbStringProperty_find $element scan_group] getValue]
      puts $handoff "  flop $member_group [string map {\\ {}} [$element getName]]"
    } else {
      puts $handoff "  lockup [[odb::dbStringProperty_find $element scan_group] getValue] [$element getName]"
    }
  }
  puts [format "chain %2d G%d: %5d flops" $chain $group $flops]
}
close $handoff

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
check_supply_pins
detailed_placement
check_placement -verbose
check_macros
check_endpoints $::env(FLOW_DIR)/stitch_setup.rpt

# CHECKPOINT
write_def $::env(FLOW_DIR)/stitch.def
write_verilog -remove_cells {TAPCELL*} $::env(FLOW_DIR)/stitch.v
write_db $::env(FLOW_DIR)/stitch.odb
