# CLOCKS
# The tester drives clk and reg_clk from one edge in shift, so scan paths between the two domains are timed as
# synchronous.
create_clock -name clk -period 5000.0 [get_ports clk]
create_clock -name reg_clk -period 5000.0 [get_ports reg_clk]

# STAGGER GROUPS
# G1 to G3 get clocks of their own at the stagger's outputs, so that the port registers of each group are judged
# against that group's arrivals. Each is generated from clk and keeps the propagated latency of its delay line or
# gate, so paths between groups are still timed with the real skew.
foreach group {1 2 3} {
  set root [get_pins -quiet -of_objects [get_cells -quiet *.u_g${group}_mux] -filter "direction == output"]
  if {[llength $root] != 1} {
    error "found [llength $root] output pins for the root of stagger group G$group"
  }
  set group_root($group) $root
}
# G1 is clk through the first delay line, traced through combinational cells like G2 and G3.
create_generated_clock -name clk_g1 -source [get_ports clk] -divide_by 1 -combinational $group_root(1)
# G2 is clk inverted by the shift gate. Its latency is traced through combinational cells only, because the gate's
# enable comes from a register on clk and must not count as a clock path.
create_generated_clock -name clk_g2 -source [get_ports clk] -divide_by 1 -invert -combinational $group_root(2)
# G3 is the inverted leg of G2 through the second delay line.
create_generated_clock -name clk_g3 -source [get_ports clk] -divide_by 1 -invert -combinational $group_root(3)

# UNCERTAINTY
set_clock_uncertainty -setup 100.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]
# The two clock pins may be up to 1.0 ns apart in shift, as the integration notes allow. Chain links between the
# domains pass a lockup latch on the launching clock, and are timed with that skew added in both directions.
set core_clocks [get_clocks {clk clk_g1 clk_g2 clk_g3}]
set_clock_uncertainty -from $core_clocks -to reg_clk -setup 1100.0
set_clock_uncertainty -from $core_clocks -to reg_clk -hold 1008.0
set_clock_uncertainty -from reg_clk -to $core_clocks -setup 1100.0
set_clock_uncertainty -from reg_clk -to $core_clocks -hold 1008.0

# MODE
# Shift holds both test pins high: the stagger selects its delayed and inverted legs, the clock gates are open and
# the wrappers hold every macro's ce_in low.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# SCAN FLOPS
# With scan_en at 1 an SDFH flop loads SI, but OpenSTA keeps Liberty's unconditional check on D under case
# analysis. The arc is disabled, because a functional path between staggered groups would otherwise show a false
# hold miss of up to the delay line.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]

# MACROS
set macros [get_cells -filter "ref_name =~ fakeram*" *]
foreach enable [get_pins -of_objects $macros -filter "name == ce_in"] {
  if {[sta::pin_sim_logic_value $enable] ne "0"} {
    error "[get_full_name $enable] is not held at 0 in shift"
  }
}
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name != clk && name != ce_in"]
# The loop above proves every ce_in a constant 0 in shift, so the macros sample nothing and the checks on their
# other inputs are void.
set_false_path -to $macro_inputs

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram views are typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram_256x128}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# SCAN PORTS
set_input_delay -clock clk -max 2000.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 2000.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester drives every input at the scan inputs' time. Functional outputs are not strobed in shift, so they are
# held only to nearly the whole cycle.
set core_inputs [get_ports {tone_tvalid tone_tdata[*] tone_tuser[*] tone_tlast est_valid est_data[*] est_prb[*]
  est_last rpt_ready}]
set core_outputs [get_ports {tone_tready est_ready rpt_valid rpt_data[*]}]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_err}]
set_input_delay -clock clk -max 2000.0 $core_inputs
set_input_delay -clock clk -min 0.0 $core_inputs
set_output_delay -clock clk -max 100.0 $core_outputs
set_output_delay -clock clk -min 0.0 $core_outputs
set_input_delay -clock reg_clk -max 2000.0 $register_inputs
set_input_delay -clock reg_clk -min 0.0 $register_inputs
set_output_delay -clock reg_clk -max 100.0 $register_outputs
set_output_delay -clock reg_clk -min 0.0 $register_outputs

# RESETS
# In test mode the resets pass the synchronizers to the registers and the handshake outputs. The tester changes them
# only between scan loads, so they are bounded to one shift cycle from the pin.
set_max_delay 5000.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# The tester changes them only while the clocks are stopped, so no hold check is made from the pins.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
