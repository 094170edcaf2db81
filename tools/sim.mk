# GATE-LEVEL AND FOUR-STATE SIMULATION
# Every run compiles and simulates at once in poppy, four-state, from unknown register values. A run passes when
# poppy exits 0 and the testbench prints its PASS line. A run that must fail must also print the expected fault, so
# that a compile error never counts as the expected failure. Specify blocks are off because the kit's cell models
# hold only zero delays and zero-width checks. The delays that matter come with the generated cell models.
SIM ?= poppy sim
SIM_FLAGS = --threads $(THREADS) -nospecify
NETCHECK_DIR ?= build/netcheck
STITCHED_NETLIST := $(FLOW_DIR)/stitch.v
FINAL_DIR ?= $(FLOW_DIR)
FINAL_NETLIST := $(FINAL_DIR)/final.v
CHAIN_FILE := $(FLOW_DIR)/chains.txt
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog
MACRO_MODELS := model/fakeram_256x64.sv model/fakeram7_64x256.sv model/fakeram_256x128.sv

.PHONY: netlist-checks check-scan check-scan-bad check-reset-x check-reset-x-stitched check-reset-x-final \
  check-reset-x-bad check-bist-netlist check-bist-stitched check-bist-final check-bist-netlist-bad

netlist-checks: check-scan check-scan-bad check-reset-x check-reset-x-stitched check-reset-x-bad check-bist-netlist \
  check-bist-stitched check-bist-final check-bist-netlist-bad

# CELL MODELS
# The stagger delay lines get 40 ps a cell (0.80 ns for a line of 20 cells, near its delay at FF) or 85 ps (1.70 ns,
# near SS).
$(NETCHECK_DIR)/cells_ff.v: scripts/cell_models.py
	python3 scripts/cell_models.py --kit $(KIT_MODELS)/stdcell --clock-to-q-ps 30 --delay-cell-ps 40 -o $@

$(NETCHECK_DIR)/cells_ss.v: scripts/cell_models.py
	python3 scripts/cell_models.py --kit $(KIT_MODELS)/stdcell --clock-to-q-ps 30 --delay-cell-ps 85 -o $@

# sim_pass LOG, EXPECTED LINE, SOURCES AND OPTIONS
define sim_pass
	@mkdir -p $(NETCHECK_DIR)
	$(SIM) $(3) >$(1) 2>&1 || { tail -n 30 $(1); echo "failed: $(1)"; exit 1; }
	@grep -E '$(2)' $(1) || { tail -n 30 $(1); echo "no '$(2)' in $(1)"; exit 1; }
endef

# sim_fail LOG, EXPECTED LINE, SOURCES AND OPTIONS
define sim_fail
	@mkdir -p $(NETCHECK_DIR)
	! $(SIM) $(3) >$(1) 2>&1
	@grep -E '$(2)' $(1) || { tail -n 30 $(1); echo "failed without '$(2)': $(1)"; exit 1; }
endef

# SCAN SHIFT
SCAN_SOURCES = $(SIM_FLAGS) +incdir+$(NETCHECK_DIR) $(MACRO_MODELS) tests/scan_shift_tb.sv \
  --top scan_shift_tb

$(NETCHECK_DIR)/scan_chains.svh: $(FLOW_DIR)/stitch.odb scripts/chain_pattern.py
	python3 scripts/chain_pattern.py $(CHAIN_FILE) --count $(SCAN_CHAINS) -o $@

check-scan: $(NETCHECK_DIR)/scan_chains.svh $(NETCHECK_DIR)/cells_ff.v $(NETCHECK_DIR)/cells_ss.v
	$(call sim_pass,$(NETCHECK_DIR)/scan_ff.log,SCAN SHIFT PASS,$(NETCHECK_DIR)/cells_ff.v $(STITCHED_NETLIST) $(SCAN_SOURCES))
	$(call sim_pass,$(NETCHECK_DIR)/scan_ff_late.log,SCAN SHIFT PASS,$(NETCHECK_DIR)/cells_ff.v $(STITCHED_NETLIST) $(SCAN_SOURCES) +reg_skew_ps=1000)
	$(call sim_pass,$(NETCHECK_DIR)/scan_ff_early.log,SCAN SHIFT PASS,$(NETCHECK_DIR)/cells_ff.v $(STITCHED_NETLIST) $(SCAN_SOURCES) +reg_skew_ps=-1000)
	$(call sim_pass,$(NETCHECK_DIR)/scan_ss.log,SCAN SHIFT PASS,$(NETCHECK_DIR)/cells_ss.v $(STITCHED_NETLIST) $(SCAN_SOURCES))

# A flop left out of chain 12, the lockup latch of chain 4 bypassed (a G0 to G1 hold race that only the delay
# line shows), and a G2 gate that is always open, which gives G2 and G3 an extra edge when shift resumes. The chain
# definitions must be refused where a link needs a lockup latch and has none.
$(NETCHECK_DIR)/stitch_skip_flop.v: $(FLOW_DIR)/stitch.odb scripts/netlist_fault.py
	python3 scripts/netlist_fault.py skip-flop $(STITCHED_NETLIST) --chains $(CHAIN_FILE) --chain 12 -o $@

$(NETCHECK_DIR)/stitch_bypass_lockup.v: $(FLOW_DIR)/stitch.odb scripts/netlist_fault.py
	python3 scripts/netlist_fault.py bypass-lockup $(STITCHED_NETLIST) --chains $(CHAIN_FILE) --chain 4 -o $@

$(NETCHECK_DIR)/stitch_open_g2_gate.v: $(FLOW_DIR)/stitch.odb scripts/netlist_fault.py
	python3 scripts/netlist_fault.py open-g2-gate $(STITCHED_NETLIST) -o $@

check-scan-bad: $(NETCHECK_DIR)/scan_chains.svh $(NETCHECK_DIR)/cells_ff.v $(NETCHECK_DIR)/stitch_skip_flop.v \
  $(NETCHECK_DIR)/stitch_bypass_lockup.v $(NETCHECK_DIR)/stitch_open_g2_gate.v
	$(call sim_fail,$(NETCHECK_DIR)/scan_skip_flop.log,^chain 12 .* [1-9][0-9]* mismatches,$(NETCHECK_DIR)/cells_ff.v $(NETCHECK_DIR)/stitch_skip_flop.v $(SCAN_SOURCES))
	$(call sim_fail,$(NETCHECK_DIR)/scan_bypass_lockup.log,^chain  4 .* [1-9][0-9]* mismatches,$(NETCHECK_DIR)/cells_ff.v $(NETCHECK_DIR)/stitch_bypass_lockup.v $(SCAN_SOURCES))
	$(call sim_fail,$(NETCHECK_DIR)/scan_open_g2_gate.log,^unload after shift to capture and back without a clock: [1-9],$(NETCHECK_DIR)/cells_ff.v $(NETCHECK_DIR)/stitch_open_g2_gate.v $(SCAN_SOURCES))
	! python3 scripts/chain_pattern.py tests/cases/scan_chains_no_lockup.txt --count 2 \
	  -o $(NETCHECK_DIR)/scan_chains_no_lockup.svh 2>$(NETCHECK_DIR)/scan_chains_no_lockup.log
	grep 'without a lockup latch' $(NETCHECK_DIR)/scan_chains_no_lockup.log

# SCAN SHIFT ON THE ROUTED NETLIST
# The tree and the hold repair put buffers and inverter pairs on the scan nets, and the flops keep their names, so
# the stitched chain file still gives each chain's depth and inversion. The chains are first traced through the
# routed netlist to make sure of that. Only HB cells get a delay in the cell models, and the buffers on the scan nets
# are BUF and INV cells, so hold on those links is left to timing.
.PHONY: check-scan-final check-scan-final-bad

$(NETCHECK_DIR)/chains_final.txt: $(CHAIN_FILE) $(FINAL_NETLIST) scripts/chain_definitions.py scripts/chain_pattern.py \
  scripts/gate_netlist.py scripts/liberty.py
	python3 scripts/chain_definitions.py $(CHAIN_FILE) --netlist $(FINAL_NETLIST) --count $(SCAN_CHAINS) \
	  $(addprefix --liberty ,$(SS_LIBS)) -o $@

check-scan-final: $(NETCHECK_DIR)/chains_final.txt $(NETCHECK_DIR)/scan_chains.svh $(NETCHECK_DIR)/cells_ff.v \
  $(NETCHECK_DIR)/cells_ss.v
	$(call sim_pass,$(NETCHECK_DIR)/scan_final_ff.log,SCAN SHIFT PASS,$(NETCHECK_DIR)/cells_ff.v $(FINAL_NETLIST) $(SCAN_SOURCES))
	$(call sim_pass,$(NETCHECK_DIR)/scan_final_ff_late.log,SCAN SHIFT PASS,$(NETCHECK_DIR)/cells_ff.v $(FINAL_NETLIST) $(SCAN_SOURCES) +reg_skew_ps=1000)
	$(call sim_pass,$(NETCHECK_DIR)/scan_final_ff_early.log,SCAN SHIFT PASS,$(NETCHECK_DIR)/cells_ff.v $(FINAL_NETLIST) $(SCAN_SOURCES) +reg_skew_ps=-1000)
	$(call sim_pass,$(NETCHECK_DIR)/scan_final_ss.log,SCAN SHIFT PASS,$(NETCHECK_DIR)/cells_ss.v $(FINAL_NETLIST) $(SCAN_SOURCES))

# The lockup latch of chain 4 bypassed in the routed netlist, so that its G1 flop takes the G0 value in the same
# shift cycle.
$(NETCHECK_DIR)/final_bypass_lockup.v: $(FINAL_NETLIST) $(CHAIN_FILE) scripts/netlist_fault.py
	python3 scripts/netlist_fault.py bypass-lockup $(FINAL_NETLIST) --chains $(CHAIN_FILE) --chain 4 -o $@

check-scan-final-bad: $(NETCHECK_DIR)/scan_chains.svh $(NETCHECK_DIR)/cells_ff.v $(NETCHECK_DIR)/final_bypass_lockup.v
	$(call sim_fail,$(NETCHECK_DIR)/scan_final_bypass_lockup.log,^chain  4 .* [1-9][0-9]* mismatches,$(NETCHECK_DIR)/cells_ff.v $(NETCHECK_DIR)/final_bypass_lockup.v $(SCAN_SOURCES))

# FOUR-STATE RESET
RESET_SOURCES = $(MACRO_MODELS) tests/reset_xcheck_tb.sv --top reset_xcheck_tb

check-reset-x: $(NETCHECK_DIR)/cells_ff.v $(SYNTH_NETLIST)
	$(call sim_pass,$(NETCHECK_DIR)/reset_rtl.log,RESET XCHECK PASS,$(SIM_FLAGS) $(NETCHECK_DIR)/cells_ff.v $(RTL_FILES) $(RESET_SOURCES))
	$(call sim_pass,$(NETCHECK_DIR)/reset_synth.log,RESET XCHECK PASS,$(SIM_FLAGS) $(NETCHECK_DIR)/cells_ff.v $(SYNTH_NETLIST) $(RESET_SOURCES))

check-reset-x-stitched: $(NETCHECK_DIR)/cells_ff.v $(FLOW_DIR)/stitch.odb
	$(call sim_pass,$(NETCHECK_DIR)/reset_stitched.log,RESET XCHECK PASS,$(SIM_FLAGS) $(NETCHECK_DIR)/cells_ff.v $(STITCHED_NETLIST) $(RESET_SOURCES))

check-reset-x-final: $(NETCHECK_DIR)/cells_ff.v $(FINAL_NETLIST)
	$(call sim_pass,$(NETCHECK_DIR)/reset_final.log,RESET XCHECK PASS,$(SIM_FLAGS) $(NETCHECK_DIR)/cells_ff.v $(FINAL_NETLIST) $(RESET_SOURCES))

# Three bad designs: the core reset synchronizer without its asynchronous clear, so that the core outputs stay
# unknown while rst_n is low and clk is stopped, and RTL copies whose handshake outputs lose the AND with their
# domain's reset, so that they hold their value into a reset with the clock stopped.
$(NETCHECK_DIR)/synth_synchronous_core_reset.v: $(SYNTH_NETLIST) scripts/netlist_fault.py
	python3 scripts/netlist_fault.py synchronous-core-reset $(SYNTH_NETLIST) -o $@

# ungate FILE, SED EXPRESSION
define ungate
	@mkdir -p $(@D)
	sed -e '$(2)' $(1) >$@
	! cmp -s $(1) $@
endef

$(NETCHECK_DIR)/ungated_core/cli_ingest.sv: rtl/cli_ingest.sv
	$(call ungate,$<,s/assign tone_tready = port_rst_n && tready;/assign tone_tready = tready;/)

$(NETCHECK_DIR)/ungated_core/cli_estimate.sv: rtl/cli_estimate.sv
	$(call ungate,$<,s/assign est_ready = ready_q && !bist_busy && port_rst_n;/assign est_ready = ready_q \&\& !bist_busy;/)

$(NETCHECK_DIR)/ungated_core/cli_filter.sv: rtl/cli_filter.sv
	$(call ungate,$<,s/assign rpt_valid = not_empty && port_rst_n;/assign rpt_valid = not_empty;/)

$(NETCHECK_DIR)/ungated_reg/cli_regs.sv: rtl/cli_regs.sv
	$(call ungate,$<,s/assign reg_ack = ack_q & reg_reset_n;/assign reg_ack = ack_q;/)

UNGATED_CORE := $(addprefix $(NETCHECK_DIR)/ungated_core/,cli_ingest.sv cli_estimate.sv cli_filter.sv)
UNGATED_REG := $(NETCHECK_DIR)/ungated_reg/cli_regs.sv

check-reset-x-bad: $(NETCHECK_DIR)/cells_ff.v $(NETCHECK_DIR)/synth_synchronous_core_reset.v $(UNGATED_CORE) \
  $(UNGATED_REG)
	$(call sim_fail,$(NETCHECK_DIR)/reset_synchronous_core_reset.log,FAIL at .*core in reset: tone_tready [1x],$(SIM_FLAGS) $(NETCHECK_DIR)/cells_ff.v $(NETCHECK_DIR)/synth_synchronous_core_reset.v $(RESET_SOURCES))
	$(call sim_fail,$(NETCHECK_DIR)/reset_ungated_core.log,core reset with clk stopped.*tone_tready 1 est_ready 1 rpt_valid 1,$(SIM_FLAGS) $(NETCHECK_DIR)/cells_ff.v $(filter-out $(addprefix rtl/,$(notdir $(UNGATED_CORE))),$(RTL_FILES)) $(UNGATED_CORE) $(RESET_SOURCES))
	$(call sim_fail,$(NETCHECK_DIR)/reset_ungated_reg.log,register reset with reg_clk stopped.*reg_ack 1,$(SIM_FLAGS) $(NETCHECK_DIR)/cells_ff.v $(filter-out rtl/cli_regs.sv,$(RTL_FILES)) $(UNGATED_REG) $(RESET_SOURCES))

# MEMORY BIST
# The fail mask must be zero with the project's macro models, and exactly the macro type named by +stuck_macro
# otherwise.
BIST_SOURCES = $(SIM_FLAGS) $(NETCHECK_DIR)/cells_ff.v tests/bist_netlist_tb.sv --top bist_netlist_tb

check-bist-netlist: $(NETCHECK_DIR)/cells_ff.v $(SYNTH_NETLIST)
	$(call sim_pass,$(NETCHECK_DIR)/bist_synth.log,BIST NETLIST PASS,$(MACRO_MODELS) $(SYNTH_NETLIST) $(BIST_SOURCES))
	$(call sim_pass,$(NETCHECK_DIR)/bist_synth_stuck.log,BIST NETLIST PASS,$(MACRO_MODELS) $(SYNTH_NETLIST) $(BIST_SOURCES) +stuck_macro=fakeram_256x128)

check-bist-stitched: $(NETCHECK_DIR)/cells_ff.v $(FLOW_DIR)/stitch.odb
	$(call sim_pass,$(NETCHECK_DIR)/bist_stitched.log,BIST NETLIST PASS,$(MACRO_MODELS) $(STITCHED_NETLIST) $(BIST_SOURCES))
	$(call sim_pass,$(NETCHECK_DIR)/bist_stitched_stuck.log,BIST NETLIST PASS,$(MACRO_MODELS) $(STITCHED_NETLIST) $(BIST_SOURCES) +stuck_macro=fakeram_256x128)

check-bist-final: $(NETCHECK_DIR)/cells_ff.v $(FINAL_NETLIST)
	$(call sim_pass,$(NETCHECK_DIR)/bist_final.log,BIST NETLIST PASS,$(MACRO_MODELS) $(FINAL_NETLIST) $(BIST_SOURCES))
	$(call sim_pass,$(NETCHECK_DIR)/bist_final_stuck.log,BIST NETLIST PASS,$(MACRO_MODELS) $(FINAL_NETLIST) $(BIST_SOURCES) +stuck_macro=fakeram_256x128)

# The platform's own models of the 256x64 and 256x128 macros OR each write into the old word, so March C- must
# fail on those 13 macros.
check-bist-netlist-bad: $(NETCHECK_DIR)/cells_ff.v $(SYNTH_NETLIST)
	$(call sim_fail,$(NETCHECK_DIR)/bist_kit_models.log,fail mask 2fff$(tools_comma) expected 0000,$(KIT_MODELS)/fakeram_256x64.v model/fakeram7_64x256.sv $(KIT_MODELS)/fakeram_256x128.v $(SYNTH_NETLIST) $(BIST_SOURCES))

# SHIFT WORKLOAD ON THE ROUTED NETLIST
# The bench's shift power run on the final netlist, four-state with zero-delay cells, and on a copy whose scan_out
# gates are held open, which must fail. The bench may end that run with a finish after its error limit, so the bad
# case is judged by its BENCH FAIL line and the expected fault, not by the exit status.
GATESIM_SOURCES = $(SIM_FLAGS) $(NETCHECK_DIR)/cells_zero.v $(MACRO_MODELS) $(filter %/cli_pkg.sv,$(RTL_FILES)) model/cli_model_pkg.sv +incdir+tb \
  tb/gorzowa_cli_tb.sv --top gorzowa_cli_tb +test=shift_power +period_ns=5

$(NETCHECK_DIR)/cells_zero.v: scripts/cell_models.py
	python3 scripts/cell_models.py --kit $(KIT_MODELS)/stdcell --clock-to-q-ps 0 --delay-cell-ps 0 -o $@

$(NETCHECK_DIR)/final_ungated_scan_out.v: $(FINAL_NETLIST) scripts/netlist_fault.py
	python3 scripts/netlist_fault.py ungated-scan-out $(FINAL_NETLIST) -o $@

.PHONY: check-shift-final check-shift-final-bad
check-shift-final: $(NETCHECK_DIR)/cells_zero.v $(FINAL_NETLIST)
	$(call sim_pass,$(NETCHECK_DIR)/shift_final.log,BENCH PASS,$(FINAL_NETLIST) $(GATESIM_SOURCES))

check-shift-final-bad: $(NETCHECK_DIR)/cells_zero.v $(NETCHECK_DIR)/final_ungated_scan_out.v
	@mkdir -p $(NETCHECK_DIR)
	$(SIM) $(NETCHECK_DIR)/final_ungated_scan_out.v $(GATESIM_SOURCES) >$(NETCHECK_DIR)/shift_final_bad.log 2>&1 || true
	grep -q '^BENCH FAIL' $(NETCHECK_DIR)/shift_final_bad.log
	grep -E -m 1 'scan_out is [0-9a-fxzXZ]+ in functional mode' $(NETCHECK_DIR)/shift_final_bad.log

# The bench's shift run starts to watch scan_out 1,000 cycles into shift, and the derivative's chains hold 1,305 to
# 1,314 flops, so from X its scan_out is still unknown there and the run above fails. The same run from a random
# start of the netlist's state judges the rest, and the copy with open scan_out gates must fail it.
SHIFT_RANDOM_START = --two-state=random:1 --two-state-module $(DESIGN_TOP)

.PHONY: check-shift-final-random check-shift-final-random-bad
check-shift-final-random: $(NETCHECK_DIR)/cells_zero.v $(FINAL_NETLIST)
	$(call sim_pass,$(NETCHECK_DIR)/shift_final_random.log,BENCH PASS,$(FINAL_NETLIST) $(GATESIM_SOURCES) $(SHIFT_RANDOM_START))

check-shift-final-random-bad: $(NETCHECK_DIR)/cells_zero.v $(NETCHECK_DIR)/final_ungated_scan_out.v
	@mkdir -p $(NETCHECK_DIR)
	$(SIM) $(NETCHECK_DIR)/final_ungated_scan_out.v $(GATESIM_SOURCES) $(SHIFT_RANDOM_START) \
	  >$(NETCHECK_DIR)/shift_final_random_bad.log 2>&1 || true
	grep -q '^BENCH FAIL' $(NETCHECK_DIR)/shift_final_random_bad.log
	grep -E -m 1 'scan_out is [0-9a-fxzXZ]+ in functional mode' $(NETCHECK_DIR)/shift_final_random_bad.log

# SNAPSHOT LATENCY UNDER HELD REPORTS
# The RTL bench's snap_held test in the four-state simulator: full-rate symbols with rpt_ready held low until tone 0
# has waited 300 cycles, and every window's status due within 12 cycles of its last tone. The sign-off's backpressure
# run holds reports across window ends too.
SNAP_SOURCES = $(SIM_FLAGS) $(NETCHECK_DIR)/cells_zero.v $(MACRO_MODELS) $(RTL_FILES) model/cli_model_pkg.sv +incdir+tb tb/gorzowa_cli_tb.sv \
  --top gorzowa_cli_tb +test=snap_held

.PHONY: check-snap-held
check-snap-held: $(NETCHECK_DIR)/cells_zero.v
	$(call sim_pass,$(NETCHECK_DIR)/snap_held.log,BENCH PASS,$(SNAP_SOURCES))

# SHIFT CHARGE BY STAGGER GROUP
# The scan shift testbench on the routed netlist with the FF register and delay-line delays, which keep the four
# group edges apart, dumping the block's own nets over SHIFT_CHARGE_CYCLES cycles of its second load. Every
# transition is charged to the group whose edge it follows, from the extracted capacitance and the SS libraries, and
# the peak current is a group's worst charge drawn over SHIFT_CHARGE_WINDOW_PS.
SHIFT_CHARGE_CYCLES ?= 300
SHIFT_CHARGE_WINDOW_PS ?= 150
SHIFT_CHARGE_TRANSITION_PS ?= 40
SHIFT_CHARGE_FLAGS = $(addprefix --liberty ,$(call cell_libs,SS)) $(addprefix --macro-liberty ,$(MACRO_LIBS)) \
  --transition-ps $(SHIFT_CHARGE_TRANSITION_PS) --window-ps $(SHIFT_CHARGE_WINDOW_PS)

.PHONY: shift-charge check-shift-charge-bad

$(NETCHECK_DIR)/shift_final.vcd: $(NETCHECK_DIR)/scan_chains.svh $(NETCHECK_DIR)/cells_ff.v $(FINAL_NETLIST) \
  tests/shift_dump.sv
	$(call sim_pass,$(NETCHECK_DIR)/shift_dump.log,SCAN SHIFT PASS,$(NETCHECK_DIR)/cells_ff.v $(FINAL_NETLIST) $(SCAN_SOURCES) tests/shift_dump.sv --top shift_dump +dump_file=$@ +dump_cycles=$(SHIFT_CHARGE_CYCLES))

shift-charge: $(NETCHECK_DIR)/shift_final.vcd $(FINAL_DIR)/final.spef
	python3 scripts/shift_charge.py --vcd $< --netlist $(FINAL_NETLIST) --spef $(FINAL_DIR)/final.spef \
	  --chains $(CHAIN_FILE) $(SHIFT_CHARGE_FLAGS) -o $(NETCHECK_DIR)/shift_charge.txt

# The small case must pass, and its copy with a line that is not a value change must be refused.
check-shift-charge-bad:
	@mkdir -p $(NETCHECK_DIR)
	rm -f $(NETCHECK_DIR)/shift_charge_bad.txt
	python3 scripts/shift_charge.py --vcd tests/cases/shift_charge_small.vcd --netlist tests/cases/shift_charge_small.v \
	  --spef tests/cases/shift_charge_small.spef --chains tests/cases/shift_charge_small_chains.txt \
	  $(SHIFT_CHARGE_FLAGS) -o $(NETCHECK_DIR)/shift_charge_small.txt
	grep -q '^shift charge: 3 shift cycles of 5.000 ns' $(NETCHECK_DIR)/shift_charge_small.txt
	! python3 scripts/shift_charge.py --vcd tests/cases/shift_charge_bad.vcd --netlist tests/cases/shift_charge_small.v \
	  --spef tests/cases/shift_charge_small.spef --chains tests/cases/shift_charge_small_chains.txt \
	  $(SHIFT_CHARGE_FLAGS) -o $(NETCHECK_DIR)/shift_charge_bad.txt 2>$(NETCHECK_DIR)/shift_charge_bad.log
	cat $(NETCHECK_DIR)/shift_charge_bad.log
	grep -q 'shift_charge_bad.vcd:66: unexpected line' $(NETCHECK_DIR)/shift_charge_bad.log
	test ! -e $(NETCHECK_DIR)/shift_charge_bad.txt
