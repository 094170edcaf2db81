# CLOCKS
# The tester drives clk and reg_clk from one edge in shift, so scan paths between the two domains are timed as
# synchronous. Groups G1 to G3 are clk through the stagger's delay lines, inverter and gate, and the timer follows
# them as propagated latency and inverted sense of clk, so they need no clocks of their own.
create_clock -name clk -period 5000.0 [get_ports clk]
create_clock -name reg_clk -period 5000.0 [get_ports reg_clk]
set_clock_uncertainty -setup 100.0 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk reg_clk}]

# The two clock pins may be up to 1.0 ns apart in shift, as the integration notes allow. Chain links between the
# domains pass a lockup latch on the launching clock, and are timed with that skew added in both directions.
set_clock_uncertainty -from clk -to reg_clk -setup 1100.0
set_clock_uncertainty -from clk -to reg_clk -hold 1008.0
set_clock_uncertainty -from reg_clk -to clk -setup 1100.0
set_clock_uncertainty -from reg_clk -to clk -hold 1008.0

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
# The tester drives every input at the scan inputs' time. Functional outputs are not strobed in shift and are only
# held to nearly the whole cycle, because registers of G3 launch 2.5 ns plus the delay line after the edge.
set core_inputs [get_ports {tone_tvalid tone_tdata[*] tone_tuser[*] tone_tlast est_valid est_data[*] est_prb[*]
  est_last rpt_ready}]
set core_outputs [get_ports {tone_tready est_ready rpt_valid rpt_data[*]}]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_err}]
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]
set_input_delay {*}$core_outside -max 2000.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 100.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$register_outside -max 2000.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set_output_delay {*}$register_outside -max 100.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# RESETS
# In test mode the resets pass the synchronizers to the registers and the handshake outputs. The tester changes them
# only between scan loads, so they are bounded to one shift cycle from the pin.
set_max_delay 5000.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# The tester changes them only while the clocks are stopped, so no hold check is made from the pins.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
