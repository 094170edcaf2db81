lassign $argv out_dir sdc_file top
set rtl_files [lrange $argv 3 end]
set_thread_count 4

# LIBRARIES
# The first file sets the units (ps, fF), so the macros' Liberty, in ns and pF, comes last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt_flavours [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "RVT LVT SLVT"}]
foreach vt $vt_flavours {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops come in after the floorplan, and clock gates are built from a
# latch and an AND cell. The fractional sizes are barred as in the platform's own flow.
set_dont_use {DFFHQx4* DFFLQx4* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# REGISTERS
# Registers keep the names and values of the RTL, so that the netlist's flops pair with the RTL's in equivalence,
# in the sign-off comparison and in scan stitching.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
# Modules are kept only to name the cells by unit. Logic is still optimised across their borders, and the netlist
# is written flat.
read_rtl -top $top {*}$rtl_files
set_keep_hierarchy -all -across

# CLOCK CELLS
# The stagger's delay lines, muxes and G2 gate and the clock gates' latches and AND cells are placed in the RTL.
# They stay as written.
set stagger_cells [get_cells -hierarchical {u_g?_mux u_g1_source u_g2_enable u_g2_gate g?_delay*.u_cell}]
set gate_cells [get_cells -hierarchical -filter "ref_name =~ DLL* || ref_name =~ AND2*" {u_latch u_and}]
set_dont_touch [concat $stagger_cells $gate_cells]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
file mkdir $out_dir
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -group_path_count 2000 -format end > $out_dir/endpoints.txt
report_checks -group_path_count 30 > $out_dir/paths.txt

# CELL COUNTS
# Standard cells are counted by flavour suffix and by top-level instance. Macros are left out.
array set flavour_count {R 0 L 0 SL 0}
array set unit_count {}
foreach cell [get_cells *] {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} continue
  incr flavour_count($flavour)
  set path [split [get_full_name $cell] /]
  set unit [expr {[llength $path] > 1 ? [regsub -all {\[\d+\]} [lindex $path 0] {[*]}] : "top"}]
  incr unit_count($unit)
}
set units [open $out_dir/unit_cells.txt w]
foreach unit [lsort [array names unit_count]] {
  puts $units "$unit $unit_count($unit)"
}
close $units

# THRESHOLD SHARE
set cell_total [expr {$flavour_count(R) + $flavour_count(L) + $flavour_count(SL)}]
set share [open $out_dir/vt_share.txt w]
puts $share "cells $cell_total"
foreach {flavour name} {R RVT L LVT SL SLVT} {
  puts $share [format "%s %d %.2f" $name $flavour_count($flavour) [expr {100.0 * $flavour_count($flavour) / $cell_total}]]
}
close $share

write_netlist -flat -paths $out_dir/$top.v
