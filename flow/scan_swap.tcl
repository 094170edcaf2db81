source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FLOW_DIR)/pdn.odb
source [file join [file dirname [info script]] wires.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every plain DFFHQN becomes the SDFH of the same drive and threshold
# voltage, with the same pins, and SE on scan_en. SI stays open until the
# chains are stitched. Registers with an asynchronous reset (the reset
# synchronizers) have no scan twin and stay as they are, out of the chains.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[regexp {^DFF} $master_name]} {
      incr kept
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }
  # The scan twin has one pin more, so it replaces the flop under the same
  # name rather than by swapMaster.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped, $kept other flops kept"
if {$swapped == 0} {
  error "no flop was swapped"
}

# CHECKPOINT
write_def $::env(FLOW_DIR)/scan_swap.def
write_db $::env(FLOW_DIR)/scan_swap.odb
