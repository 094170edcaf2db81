# HOLD BUFFER SHARE, BAD CASE
# The final layout with every buffer, delay cell and inverter marked as a hold
# buffer, which takes the share over the tenth that the route stage allows.
# The check must stop.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_DIR)/final.def
source flow/timing.tcl
set marked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    odb::dbIntProperty_create $inst hold_buffer 1
    incr marked
  }
}
puts "marked $marked buffers, delay cells and inverters as hold buffers"
report_hold_buffers
check_hold_buffers
puts "hold buffer check passed"
