# CLOCKS
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name reg_clk -period 4000.0 [get_ports reg_clk]
set_clock_uncertainty -setup 25.0 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk reg_clk}]

# SHIFT CLOCKS
# test_mode and scan_en stay free here, so that placement, the tree and repair see functional and shift paths in one
# run. The shift clocks are the tester's 5 ns clocks on the same pins.
create_clock -name clk_shift -period 5000.0 -add [get_ports clk]
create_clock -name reg_clk_shift -period 5000.0 -add [get_ports reg_clk]
set_clock_uncertainty -setup 100.0 [get_clocks {clk_shift reg_clk_shift}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk_shift reg_clk_shift}]
# A pin carries either the functional or the shift clock, never both, so the two sets are not timed together.
set_clock_groups -physically_exclusive -group {clk reg_clk} -group {clk_shift reg_clk_shift}

# STAGGER LEGS
# Each group's root is a mux between clk and its shift leg. The functional clock is stopped at the head of the
# delayed and inverted legs, which carry clk only in shift.
set_sense -type clock -stop_propagation -clocks [get_clocks clk] [get_pins {*.u_g1_source/A *.u_g2_gate/A}]
# The shift clock is stopped at the direct input of the G1 to G3 muxes, which carries clk only outside shift.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_shift] [get_pins {*.u_g1_mux/A1 *.u_g2_mux/A1
  *.u_g3_mux/A1}]

# SHIFT PATHS
# In shift the scan flops load SI, so the functional D pins of all flip-flops are left to the functional clocks.
set shift_clocks [get_clocks {clk_shift reg_clk_shift}]
set flop_data [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "name == D"]
set_false_path -from $shift_clocks -to $flop_data
set macros [get_cells -filter "ref_name =~ fakeram*" *]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
# The wrappers hold every macro's ce_in low in shift, so the macros sample nothing then.
set_false_path -from $shift_clocks -to $macro_inputs
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ DLL*" *.u_latch] -filter "name == D"]
# scan_en opens every clock gate in shift, so the gate latches then hold a constant 1 whatever their enables do.
set_false_path -from $shift_clocks -to $gate_enables

# TEST PINS
set test_pins [get_ports {test_mode scan_en}]
set_input_delay -clock clk 0.0 $test_pins
# test_mode and scan_en change only while clk is stopped low for at least one shift period, so they are bounded to
# that period from the pin.
set_max_delay 5000.0 -ignore_clock_latency -from $test_pins
# Nothing is clocked while they change, so no hold check is made from the pins.
set_false_path -hold -from $test_pins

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

# TONE INPUT
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set tone_inputs [get_ports {tone_tvalid tone_tdata[*] tone_tuser[*] tone_tlast}]
set_input_delay {*}$core_outside -max 360.0 $tone_inputs
set_input_delay {*}$core_outside -min 0.0 $tone_inputs
set_output_delay {*}$core_outside -max 360.0 [get_ports tone_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports tone_tready]

# ESTIMATE PORT
set estimate_inputs [get_ports {est_valid est_data[*] est_prb[*] est_last}]
set_input_delay {*}$core_outside -max 440.0 $estimate_inputs
set_input_delay {*}$core_outside -min 0.0 $estimate_inputs
set_output_delay {*}$core_outside -max 440.0 [get_ports est_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports est_ready]

# REPORTS
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_outside -max 480.0 $report_outputs
set_output_delay {*}$core_outside -min 0.0 $report_outputs
set_input_delay {*}$core_outside -max 480.0 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rpt_ready]

# REGISTER PORT
set register_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_err}]
set_input_delay {*}$register_outside -max 1800.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set_output_delay {*}$register_outside -max 1800.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# FUNCTIONAL OUTPUTS IN SHIFT
# Not strobed in shift, but held to nearly the whole cycle as in the shift mode, since G3 launches late in it.
set core_outputs [get_ports {tone_tready est_ready rpt_valid rpt_data[*]}]
set core_shift_outside [at_mean_arrival clk_shift]
set register_shift_outside [at_mean_arrival reg_clk_shift]
set_output_delay {*}$core_shift_outside -max 100.0 -add_delay $core_outputs
set_output_delay {*}$core_shift_outside -min 0.0 -add_delay $core_outputs
set_output_delay {*}$register_shift_outside -max 100.0 -add_delay $register_outputs
set_output_delay {*}$register_shift_outside -min 0.0 -add_delay $register_outputs

# SCAN PORTS
set_input_delay -clock clk_shift -max 2000.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk_shift -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk_shift -max 2000.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk_shift -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -max 100.0 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 -add_delay [get_ports {scan_out[*]}]

# RESETS
# Both resets assert asynchronously, and are released through two-stage synchronizers or, in test mode, set by the
# tester between scan loads, so each is bounded to one cycle of its own clock from the pin.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_n]
# The register port's reset gets one reg_clk cycle, which leaves reg_ack its own 1.8 ns budget.
set_max_delay 4000.0 -ignore_clock_latency -from [get_ports reg_rst_n]
# Removal is covered by the synchronizers and the tester, so no hold check is made from the pins.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLOCK CROSSING
# clk and reg_clk are asynchronous. Requests and acknowledges cross through two-stage synchronizers, and the
# address, data and read data they qualify are held while the request is up, so every crossing path is bounded to
# one core cycle, below the one destination cycle that the synchronizer leaves to the held data.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge, read data and error cross back the same way.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# A hold check between unrelated edges has no meaning, so it is removed on the paths bounded above.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
