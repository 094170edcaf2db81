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

# SYNCHRONIZERS
# The first stage of a synchronizer is followed in its chain by its own
# second stage, so that no chain ends on it and its output reaches no other
# register. A first stage is a scan flop whose D comes, through buffers and
# inverters only, from a register or input port of the other clock, or the
# first flop of a sync_2ff, which also takes a reset synchronizer's output.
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
proc group_of {inst} {
  return [[odb::dbStringProperty_find $inst scan_group] getValue]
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
    if {!$crossing && ![regexp {_sync\.meta} [$inst getName]]} {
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
# Second stages of synchronizers follow their first stages, so none of them
# heads or tails a chain.
set seconds {}
dict for {first second} $follower {
  dict set seconds [$second getName] 1
}
set pool {}
foreach inst $members(G0) {
  if {![dict exists $seconds [$inst getName]]} {
    lappend pool $inst
  }
}
set pool [serpentine $pool $band]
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

# CHAIN ORDER
# Each plan is flattened, and a second stage moves behind its first stage.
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
# SI of each flop takes QN of the one before, so every flop inverts. A link
# into a group whose edge comes d later (G0 to G1, G2 to G3), and every
# crossing between clk and reg_clk, gets a lockup latch (DLLx1, open while
# its clock is low) on the clock of the flop that launches into it. Such a
# link costs one shift cycle, like a link inside a group.
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set latch_count 0
set needs_lockup {G0-G1 R-G1 G2-G3 G0-R R-G0}
# G2 and G3 take their edge from the falling edge of clk, so a G2 or G3 flop
# takes the value that a G0, G1 or reg_clk flop launched on the same clk
# pulse. That link costs no shift cycle, and the G0 flop ahead of it always
# loads the complement of the G2 or G3 flop and is overwritten before it is
# unloaded. A lockup latch cannot restore the cycle: a latch on G0 opens at
# the G2 edge, which is a new hold race, and is already open at the G3 edge.
set same_period {G0-G2 G0-G3 G1-G2 G1-G3 R-G2 R-G3}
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
  odb::dbStringProperty_create $latch scan_group [group_of $after]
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

# SCAN OUTPUT GATES
# The tail flops hold unreset data, and scan_out must be low while test_mode
# is 0, so each port is driven by an AND of its tail and test_mode, placed at
# the port. The scan path still starts at a G0 tail flop.
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set test_mode_net [[$block findBTerm test_mode] getNet]
if {$gate_master eq "NULL" || $test_mode_net eq "NULL"} {
  error "no AND2 cell or no test_mode net for the scan output gates"
}
set core [$block getCoreArea]
proc output_gate {port tail_net chain} {
  global gate_master test_mode_net core
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $tail_net
  [$gate findITerm B] connect $test_mode_net
  set old_net [$port getNet]
  $port disconnect
  remove_dangling $old_net
  set net [odb::dbNet_create $block "scan_out_gated_$chain"]
  $port connect $net
  [$gate findITerm Y] connect $net
  set pin [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$gate_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$gate_master getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return $gate
}

set handoff [open $::env(FLOW_DIR)/chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set group [expr {$chain / $per_group}]
  set flop_list [concat {*}$order($chain)]
  if {[group_of [lindex $flop_list 0]] ne "G0" || [group_of [lindex $flop_list end]] ne "G0"} {
    set first [lindex $flop_list 0]
    set last [lindex $flop_list end]
    error "chain $chain runs from [$first getName] ([group_of $first]) to [$last getName] ([group_of $last]),\
      not from G0 to G0"
  }
  if {[dict exists $follower [[lindex $flop_list end] getName]]} {
    error "chain $chain ends on the synchronizer stage [[lindex $flop_list end] getName]"
  }

  # Lockups and shift depth
  set elements [list [lindex $flop_list 0]]
  set depth 1
  foreach current [lrange $flop_list 0 end-1] next [lrange $flop_list 1 end] {
    set link "[group_of $current]-[group_of $next]"
    if {$link in $needs_lockup} {
      lappend elements [lockup $current $next $chain]
    }
    if {$link ni $same_period} {
      incr depth
    }
    lappend elements $next
  }
  set names {}
  foreach element $elements {
    lappend names [$element getName]
  }
  dict for {first second} $follower {
    set position [lsearch -exact $names $first]
    if {$position >= 0 && [lindex $names [expr {$position + 1}]] ne [$second getName]} {
      error "synchronizer stage $first is not followed by its second stage in chain $chain"
    }
  }

  # Connection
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
  set gate [output_gate $scan_out $previous_net $chain]

  # Chain definition
  set flops [llength $flop_list]
  set parity [expr {$flops % 2 ? "odd" : "even"}]
  puts $handoff "chain $chain group G$group scan_in scan_in\[$chain\] scan_out scan_out\[$chain\]\
    flops $flops depth $depth parity $parity"
  foreach element $elements {
    set kind [expr {[string match SDFH* [[$element getMaster] getName]] ? "flop" : "lockup"}]
    puts $handoff "  $kind [group_of $element] [string map {\\ {}} [$element getName]]"
  }
  puts $handoff "  gate - [$gate getName]"
  puts [format "chain %2d G%d: %5d flops, shift depth %5d" $chain $group $flops $depth]
}
close $handoff

# PORT BUFFERS
# Every port meets a buffer first, scan ports and the gated scan outputs too.
# buffer_ports leaves out the clock inputs. reg_clk gets the root buffer of
# its tree, and clk, whose net to the stagger the tree leaves alone, gets one
# at its pin.
buffer_ports
insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -net [get_nets clk] -buffer_name clk_port_buffer \
  -net_name clk_stagger

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
check_supply_pins
detailed_placement
check_placement -verbose
check_macros
check_endpoints $::env(FLOW_DIR)/stitch_setup.rpt

# SCAN PORT TIMING
estimate_parasitics -placement
foreach delay {max min} {
  set path_end [lindex [find_timing_paths -from [get_clocks clk_shift] -to [get_ports {scan_out[*]}] \
    -path_delay $delay] 0]
  set worst($delay) [get_property $path_end slack]
}
puts [format "scan out: shift slack %.0f ps setup, %.0f ps hold" $worst(max) $worst(min)]

# CHECKPOINT
write_def $::env(FLOW_DIR)/stitch.def
write_verilog -remove_cells {TAPCELL*} $::env(FLOW_DIR)/stitch.v
write_db $::env(FLOW_DIR)/stitch.odb
