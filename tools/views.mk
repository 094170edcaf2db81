# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own, and the SS session also writes the abstract. The
# layout, netlist, parasitics, mode constraints and scan chains are copied beside them under the block's name.
export VIEWS_DIR ?= build/views
VIEWS_INPUTS := $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef flow/views.tcl flow/timing.tcl constraints/func.sdc \
  /opt/signoff/sdc.tcl
VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef _SS.lib _FF.lib .gds .v .spef) \
  $(addprefix $(VIEWS_DIR)/,func.sdc shift.sdc capture.sdc chains.txt)

.PHONY: views
views: $(VIEWS)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_INPUTS)
	@mkdir -p $(@D)
	VIEWS_CORNER=$* $(PNR) $(PNR_FLAGS) flow/views.tcl >$(VIEWS_DIR)/views_$*.log 2>&1 \
	  || { tail -n 30 $(VIEWS_DIR)/views_$*.log; exit 1; }
	@grep -E '^(views|timing)' $(VIEWS_DIR)/views_$*.log || true

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_DIR)/$(DESIGN)_SS.lib ;

$(VIEWS_DIR)/$(DESIGN).%: $(FLOW_DIR)/final.%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/chains.txt: $(FLOW_DIR)/chains.txt
	@mkdir -p $(@D)
	cp $< $@

# The stitching stage writes the chain file beside its database.
$(FLOW_DIR)/chains.txt: $(FLOW_DIR)/stitch.odb ;
