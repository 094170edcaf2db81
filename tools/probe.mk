# GRID PROBE
# Static IR drop of a placed or later database (or its DEF) by the place-and-route tool's own power grid analysis, fed at the sign-off
# feed points. PROBE_POWER_MW scales the standard cells' power so that cells and macros draw that total; left empty,
# the computed power stands. PROBE_SPEF takes extracted parasitics in place of the placement estimate.
PROBE_DB ?= $(FLOW_DIR)/place.odb
PROBE_DIR ?= $(FLOW_DIR)/probe
PROBE_POWER_MW ?=
PROBE_SPEF ?=

.PHONY: probe
probe: $(PROBE_DB)
	@mkdir -p $(PROBE_DIR)
	PROBE_DB=$(PROBE_DB) PROBE_DIR=$(PROBE_DIR) PROBE_POWER_MW=$(PROBE_POWER_MW) PROBE_SPEF=$(PROBE_SPEF) \
	  IR_SUPPLY_V=$(IR_SUPPLY_V) $(PNR) $(PNR_FLAGS) flow/ir_probe.tcl >$(PROBE_DIR)/probe.log 2>&1 \
	  || { tail -n 30 $(PROBE_DIR)/probe.log; exit 1; }
	@grep '^probe ' $(PROBE_DIR)/probe.log
