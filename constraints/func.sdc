# CLOCKS
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name reg_clk -period 4000.0 [get_ports reg_clk]
set_clock_uncertainty -setup 25.0 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk reg_clk}]

# MODE
# Functional operation holds both test pins low: the stagger passes clk to every group, the reset synchronizers
# drive the resets and the clock gates follow their enables.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# SCAN FLOPS
# With scan_en at 0 the scan input of an SDFH flop is unused, but OpenSTA keeps Liberty's unconditional check on SI
# under case analysis, so the arc is disabled to leave the stitched chain and scan_in untimed in this mode.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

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

# SCAN PORTS
# The chains are used only in test mode. Here test_mode holds scan_out at 0, and scan_in reaches only the SI arcs
# disabled above. Both are held only to nearly the whole cycle, so that every port stays constrained.
set_output_delay {*}$core_outside -max 100.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 100.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]

# RESETS
# Both resets assert asynchronously and are released through two-stage synchronizers, so each is bounded to one
# cycle of its own clock from the pin instead of being timed to a clock edge. The core reset reaches the core's
# handshake outputs within that cycle.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_n]
# The register port's reset gets one reg_clk cycle, which leaves reg_ack its own 1.8 ns budget.
set_max_delay 4000.0 -ignore_clock_latency -from [get_ports reg_rst_n]
# Their removal is covered by the synchronizers, so no hold check is made from the pins.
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
