# GROUP CLOCKS BY MODE
# The RTL runs in poppy, four-state, with both resets held. Delay cells get 40 ps in the cell models, so that the
# stagger's delay lines have length and a group clock that takes the shift path in capture stands apart from clk.
CAPTURE_CLOCKS_DIR ?= build/capture_clocks$(if $(VARIANT),/$(VARIANT))
CAPTURE_CLOCKS_TOP := $(filter %/gorzowa_cli.sv,$(RTL_FILES))
CAPTURE_CLOCKS_STAGGER := $(filter %/clock_stagger.sv,$(RTL_FILES))
CAPTURE_CLOCKS_SOURCES = $(SIM_FLAGS) $(CAPTURE_CLOCKS_DIR)/cells_ff.v $(MACRO_MODELS) tests/capture_clocks_tb.sv \
  --top capture_clocks_tb

.PHONY: check-capture-clocks check-capture-clocks-bad

$(CAPTURE_CLOCKS_DIR)/cells_ff.v: scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --kit $(KIT_MODELS)/stdcell --clock-to-q-ps 30 --delay-cell-ps 40 -o $@

check-capture-clocks: $(CAPTURE_CLOCKS_DIR)/cells_ff.v
	$(SIM) $(CAPTURE_CLOCKS_SOURCES) $(RTL_FILES) >$(CAPTURE_CLOCKS_DIR)/capture_clocks.log 2>&1 \
	  || { tail -n 30 $(CAPTURE_CLOCKS_DIR)/capture_clocks.log; echo "failed: $(CAPTURE_CLOCKS_DIR)/capture_clocks.log"; exit 1; }
	@grep -E '^(func|shift|capture): ' $(CAPTURE_CLOCKS_DIR)/capture_clocks.log
	@grep '^CAPTURE CLOCKS PASS' $(CAPTURE_CLOCKS_DIR)/capture_clocks.log \
	  || { echo "no PASS line in $(CAPTURE_CLOCKS_DIR)/capture_clocks.log"; exit 1; }

# BAD STAGGERS
# The block with the stagger's scan_en tied high keeps the shift stagger in capture, while func and shift look right.
# A G2 gate whose enable is held set gives G2 and G3 a rising edge when shift begins with clk stopped low.
$(CAPTURE_CLOCKS_DIR)/scan_en_stuck/gorzowa_cli.sv: $(CAPTURE_CLOCKS_TOP)
	@mkdir -p $(@D)
	sed -e "/^  clock_stagger u_clock_stagger (/,/);/s/\.scan_en(scan_en)/.scan_en(1'b1)/" $< >$@
	test $$(grep -c "\.scan_en(1'b1)" $@) -eq 1
	test $$(grep -c '\.scan_en(scan_en)' $@) -eq $$(($$(grep -c '\.scan_en(scan_en)' $<) - 1))

$(CAPTURE_CLOCKS_DIR)/gate_open/clock_stagger.sv: $(CAPTURE_CLOCKS_STAGGER)
	@mkdir -p $(@D)
	sed -e "s/\.D(shift),/.D(1'b1),/" -e "s/\.RESETN(shift),/.RESETN(1'b1),/" $< >$@
	test $$(grep -c -e "\.D(1'b1)," -e "\.RESETN(1'b1)," $@) -eq 2

# sim_capture_clocks_bad LOG, EXPECTED LINE, RTL FILE, ITS COPY
define sim_capture_clocks_bad
	! $(SIM) $(CAPTURE_CLOCKS_SOURCES) $(filter-out $(3),$(RTL_FILES)) $(4) >$(1) 2>&1
	@grep -E -m 1 '$(2)' $(1) || { tail -n 30 $(1); echo "failed without '$(2)': $(1)"; exit 1; }
endef

check-capture-clocks-bad: $(CAPTURE_CLOCKS_DIR)/cells_ff.v $(CAPTURE_CLOCKS_DIR)/scan_en_stuck/gorzowa_cli.sv \
  $(CAPTURE_CLOCKS_DIR)/gate_open/clock_stagger.sv
	$(call sim_capture_clocks_bad,$(CAPTURE_CLOCKS_DIR)/capture_clocks_scan_en_stuck.log,^FAIL capture: G2 rises on the falling edge of clk,$(CAPTURE_CLOCKS_TOP),$(CAPTURE_CLOCKS_DIR)/scan_en_stuck/gorzowa_cli.sv)
	! grep -E '^FAIL (func|shift|entering)' $(CAPTURE_CLOCKS_DIR)/capture_clocks_scan_en_stuck.log
	$(call sim_capture_clocks_bad,$(CAPTURE_CLOCKS_DIR)/capture_clocks_gate_open.log,^FAIL entering shift: G2 goes to 1 .* while clk is stopped,$(CAPTURE_CLOCKS_STAGGER),$(CAPTURE_CLOCKS_DIR)/gate_open/clock_stagger.sv)
