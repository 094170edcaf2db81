# HAND-OFF VIEWS
# The views come from the margin ECO's database, or from release 1.0's with VIEWS_SOURCE=$(FLOW_DIR). Each corner's
# timing model is written in a session of its own, and the SS session also writes the abstract. The
# layout, netlist, parasitics and mode constraints are copied beside them under the block's name, and the scan
# chains are traced in the netlist.
export VIEWS_DIR ?= build/views
VIEWS_SOURCE ?= $(ECO_DIR)
VIEWS_INPUTS := $(VIEWS_SOURCE)/final.odb $(VIEWS_SOURCE)/final.spef flow/views.tcl flow/timing.tcl constraints/func.sdc \
  /opt/signoff/sdc.tcl
VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef _SS.lib _FF.lib .gds .v .spef) \
  $(addprefix $(VIEWS_DIR)/,func.sdc shift.sdc capture.sdc $(DESIGN)_chains.txt)

.PHONY: views
views: $(VIEWS)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_INPUTS)
	@mkdir -p $(@D)
	FLOW_DIR=$(VIEWS_SOURCE) VIEWS_CORNER=$* $(PNR) $(PNR_FLAGS) flow/views.tcl >$(VIEWS_DIR)/views_$*.log 2>&1 \
	  || { tail -n 30 $(VIEWS_DIR)/views_$*.log; exit 1; }
	@grep -E '^(views|timing)' $(VIEWS_DIR)/views_$*.log || true

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_DIR)/$(DESIGN)_SS.lib ;

$(VIEWS_DIR)/$(DESIGN).%: $(VIEWS_SOURCE)/final.%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Every chain is followed through the final netlist from scan_in to scan_out, and each flop gets its shift index
# and its inversions, in the format of the integration notes.
$(VIEWS_DIR)/$(DESIGN)_chains.txt: $(FLOW_DIR)/chains.txt $(VIEWS_SOURCE)/final.v scripts/chain_definitions.py \
  scripts/chain_pattern.py scripts/gate_netlist.py scripts/liberty.py
	python3 scripts/chain_definitions.py $(FLOW_DIR)/chains.txt --netlist $(VIEWS_SOURCE)/final.v --count $(SCAN_CHAINS) \
	  $(addprefix --liberty ,$(SS_LIBS)) -o $@

# The tracing must refuse the final netlist with a flop left out of chain 12.
.PHONY: check-chain-definitions-bad
$(NETCHECK_DIR)/final_skip_flop.v: $(FLOW_DIR)/final.v scripts/netlist_fault.py
	python3 scripts/netlist_fault.py skip-flop $(FLOW_DIR)/final.v --chains $(CHAIN_FILE) --chain 12 -o $@

check-chain-definitions-bad: $(NETCHECK_DIR)/final_skip_flop.v
	! python3 scripts/chain_definitions.py $(FLOW_DIR)/chains.txt --netlist $< --count $(SCAN_CHAINS) \
	  $(addprefix --liberty ,$(SS_LIBS)) -o $(NETCHECK_DIR)/chains_skip_flop.txt 2>$(NETCHECK_DIR)/chains_skip_flop.log
	cat $(NETCHECK_DIR)/chains_skip_flop.log
	grep -q '^chain definitions: chain 12: SI of .* comes from ' $(NETCHECK_DIR)/chains_skip_flop.log

# The stitching stage writes the chain file beside its database.
$(FLOW_DIR)/chains.txt: $(FLOW_DIR)/stitch.odb ;
