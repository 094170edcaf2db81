# REGISTER PORT RESET RACES
# The RTL runs in poppy, four-state, with test models in place of sync_2ff, reset_sync and reset_copy. A reset that
# falls within 100 ps ahead of a clock edge leaves the reset synchronizer's output unknown at that edge, and an
# unknown that reaches a synchronizer or a reset copy settles to 0 or 1 drawn from +resolve_seed for each instance.
# Each seed runs every case of the testbench.
PORT_RESET_DIR ?= build/port_reset
PORT_RESET_SEEDS ?= 1 2 3 4 5 6
PORT_RESET_RTL = $(filter-out rtl/sync_2ff.sv rtl/reset_sync.sv rtl/reset_copy.sv rtl/cli_regs.sv,$(RTL_FILES))
PORT_RESET_SOURCES = $(SIM_FLAGS) $(PORT_RESET_DIR)/cells_zero.v $(MACRO_MODELS) $(PORT_RESET_RTL) \
  tests/port_reset_models.sv tests/port_reset_tb.sv --top port_reset_tb

.PHONY: check-port-reset check-port-reset-bad check-commit-reset check-commit-reset-bad

$(PORT_RESET_DIR)/cells_zero.v: scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --kit $(KIT_MODELS)/stdcell --clock-to-q-ps 0 --delay-cell-ps 0 -o $@

# Every seed runs, and the target fails after them if any one failed.
check-port-reset: $(PORT_RESET_DIR)/cells_zero.v
	@failed=""; \
	for seed in $(PORT_RESET_SEEDS); do \
	  log=$(PORT_RESET_DIR)/port_reset_$$seed.log; \
	  if $(SIM) $(PORT_RESET_SOURCES) rtl/cli_regs.sv +resolve_seed=$$seed >$$log 2>&1 && grep -q '^PORT RESET PASS' $$log; \
	  then grep '^port reset:' $$log; \
	  else grep -E '^FAIL|^port reset:|error' $$log | head -n 20; echo "failed: $$log"; failed="$$failed $$seed"; fi; \
	done; \
	test -z "$$failed" || { echo "port reset failed for seeds$$failed"; exit 1; }

# BAD REGISTER PORTS
# The port from before its reset fix hands the core the fields of the access before when reg_rst_n falls at the
# forwarding edge. The same port with the core reset seen through two more flops and the fields loaded on the
# forward alone lets the core serve a write after a short core reset that the port answers with reg_err. The current
# port without its fail of a forwarded access on the core reset keeps the request up for ever.
$(PORT_RESET_DIR)/cli_regs_delayed.sv: tests/cases/cli_regs_unmended.sv
	@mkdir -p $(@D)
	sed -e 's/if (forward & reg_reset_n) begin/if (forward) begin/' \
	  -e 's/\.rst_n_out(core_rst_reg_n)/.rst_n_out(core_rst_early_n)/' \
	  -e 's/^  logic core_rst_reg_n; .*$$/  logic core_rst_early_n;\n  logic core_rst_reg_n;/' \
	  -e 's/^  \/\/ SYNCHRONIZERS$$/&\n  sync_2ff u_core_delay (.clk(reg_clk), .d(core_rst_early_n), .q(core_rst_reg_n));\n/' $< >$@
	test $$(grep -c -e 'if (forward) begin' -e 'core_rst_early_n' $@) -eq 5

$(PORT_RESET_DIR)/cli_regs_no_fail.sv: rtl/cli_regs.sv
	@mkdir -p $(@D)
	sed -e "s/end else if (down_late) begin/end else if (1'b0) begin/" $< >$@
	! cmp -s $< $@

# sim_port_reset_bad LOG, EXPECTED LINE, REGISTER PORT
define sim_port_reset_bad
	! $(SIM) $(PORT_RESET_SOURCES) $(3) +resolve_seed=1 >$(1) 2>&1
	@grep -E -m 1 '$(2)' $(1) || { tail -n 30 $(1); echo "failed without '$(2)': $(1)"; exit 1; }
endef

check-port-reset-bad: $(PORT_RESET_DIR)/cells_zero.v $(PORT_RESET_DIR)/cli_regs_delayed.sv \
  $(PORT_RESET_DIR)/cli_regs_no_fail.sv
	$(call sim_port_reset_bad,$(PORT_RESET_DIR)/port_reset_unmended.log,^FAIL \(a: .*after a core reset\) .* with no access to it,tests/cases/cli_regs_unmended.sv)
	$(call sim_port_reset_bad,$(PORT_RESET_DIR)/port_reset_delayed.log,^FAIL \(b: write .*short.*\) .* took effect after the core reset,$(PORT_RESET_DIR)/cli_regs_delayed.sv)
	$(call sim_port_reset_bad,$(PORT_RESET_DIR)/port_reset_no_fail.log,^FAIL \(b: .*\) .*no request served after the core reset,$(PORT_RESET_DIR)/cli_regs_no_fail.sv)

# MASK COMMIT CUT BY A CORE RESET
# The core reset falls inside the race window of each clk edge of a commit, so that the reset copies of the register
# core and the mask unit take it at the same edge or one edge apart.
COMMIT_RESET_DIR ?= build/commit_reset
COMMIT_RESET_SEEDS ?= 1 2 3 4 5 6 7 8
COMMIT_RESET_SOURCES = $(SIM_FLAGS) $(PORT_RESET_DIR)/cells_zero.v $(MACRO_MODELS) \
  $(filter-out rtl/cli_mask.sv,$(PORT_RESET_RTL)) tests/port_reset_models.sv tests/commit_reset_tb.sv \
  --top commit_reset_tb

check-commit-reset: $(PORT_RESET_DIR)/cells_zero.v
	@mkdir -p $(COMMIT_RESET_DIR); \
	failed=""; \
	for seed in $(COMMIT_RESET_SEEDS); do \
	  log=$(COMMIT_RESET_DIR)/commit_reset_$$seed.log; \
	  if $(SIM) $(COMMIT_RESET_SOURCES) rtl/cli_regs.sv rtl/cli_mask.sv +resolve_seed=$$seed >$$log 2>&1 \
	    && grep -q '^COMMIT RESET PASS' $$log; \
	  then grep '^commit reset:' $$log; \
	  else grep -E '^FAIL|^commit reset:|error' $$log | head -n 20; echo "failed: $$log"; failed="$$failed $$seed"; fi; \
	done; \
	test -z "$$failed" || { echo "commit reset failed for seeds$$failed"; exit 1; }

# BAD COMMITS
# The block from before the commit's reset fix writes the word at the edge where the register core resets, and
# answers with reg_err. Gating that write with the mask unit's own reset copy holds while both copies take the reset
# at the same edge, and fails once the register core's copy takes it an edge earlier.
$(COMMIT_RESET_DIR)/cli_regs_commit_unmended.sv: rtl/cli_regs.sv
	@mkdir -p $(@D)
	sed -e '/^  logic commit_req_q;/d' -e 's/commit_req_q <= /mask_commit_req <= /' \
	  -e '/^  \/\/ MASK COMMIT REQUEST$$/,/^$$/d' $< >$@
	test $$(grep -c 'mask_commit_req <= ' $@) -eq 3
	! grep -q commit_req_q $@

$(COMMIT_RESET_DIR)/cli_mask_commit_unmended.sv: rtl/cli_mask.sv
	@mkdir -p $(@D)
	sed -e '/^  \/\/ The done flag records/,/^  \/\/ of any edge/d' \
	  -e "s/^    mask_commit_done <= commit_now;/    if (!rst_n) begin\n      mask_commit_done <= 1'b0;\n    end else begin\n      mask_commit_done <= commit_now;\n    end/" \
	  $< >$@
	test $$(grep -c -e "mask_commit_done <= 1'b0;" -e 'The done flag' -e 'of any edge' $@) -eq 1

$(COMMIT_RESET_DIR)/cli_mask_own_reset.sv: $(COMMIT_RESET_DIR)/cli_mask_commit_unmended.sv
	sed -e 's/assign commit_now = mask_commit_req && /&rst_n \&\& /' $< >$@
	test $$(grep -c 'assign commit_now = mask_commit_req && rst_n && ' $@) -eq 1

# sim_commit_reset_bad LOG, EXPECTED LINE, SEED, REGISTER CORE AND MASK UNIT
define sim_commit_reset_bad
	! $(SIM) $(COMMIT_RESET_SOURCES) $(4) +resolve_seed=$(3) >$(1) 2>&1
	@grep -E -m 1 '$(2)' $(1) || { tail -n 30 $(1); echo "failed without '$(2)': $(1)"; exit 1; }
endef

# The own-reset gate must fail only where the copies resolved apart.
check-commit-reset-bad: $(PORT_RESET_DIR)/cells_zero.v $(COMMIT_RESET_DIR)/cli_regs_commit_unmended.sv \
  $(COMMIT_RESET_DIR)/cli_mask_commit_unmended.sv $(COMMIT_RESET_DIR)/cli_mask_own_reset.sv
	$(call sim_commit_reset_bad,$(COMMIT_RESET_DIR)/commit_reset_unmended.log,^FAIL .* answered with reg_err. but the word was written,1,$(COMMIT_RESET_DIR)/cli_regs_commit_unmended.sv $(COMMIT_RESET_DIR)/cli_mask_commit_unmended.sv)
	$(call sim_commit_reset_bad,$(COMMIT_RESET_DIR)/commit_reset_own_reset.log,^FAIL .*copies apart \(register core first\).* answered with reg_err. but the word was written,1,$(COMMIT_RESET_DIR)/cli_regs_commit_unmended.sv $(COMMIT_RESET_DIR)/cli_mask_own_reset.sv)
	! grep -E '^FAIL .*(copies alike|no race)' $(COMMIT_RESET_DIR)/commit_reset_own_reset.log
