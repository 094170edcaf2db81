# PLACE AND ROUTE
# Each stage script runs in its own session and leaves its checkpoint in FLOW_DIR. A Tcl error, a failed check in the
# script or a constraint that matches nothing ends the session with a non-zero status, so make stops there.
PNR ?= laypnr
PNR_FLAGS = -exit -no_splash -threads $(THREADS)

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.inputs
	$(PNR) $(PNR_FLAGS) flow/$*.tcl >$(FLOW_DIR)/$*.log 2>&1 || { tail -n 30 $(FLOW_DIR)/$*.log; exit 1; }
	@grep -E '^(outline|macros|endpoints|scan |group|scan chains|VDD|VSS|wns|tns|Design area|timing|hold buffers|clock|RAM)' \
	  $(FLOW_DIR)/$*.log || true

# The routing stage leaves the routed database and its parasitics, and the ECO stage repairs what the routed
# wires break and leaves the final database, its DEF, netlist and parasitics. Detailed routing runs on
# ROUTE_THREADS threads.
ROUTE_THREADS ?= 8

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.inputs
	$(PNR) -exit -no_splash -threads $(ROUTE_THREADS) flow/route.tcl >$(FLOW_DIR)/route.log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/route.log; exit 1; }
	@grep -E '^(timing|hold buffers|clock|global route|drc|antenna|Design area|wire)' $(FLOW_DIR)/route.log || true

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/eco.inputs
	$(PNR) -exit -no_splash -threads $(ROUTE_THREADS) flow/eco.tcl >$(FLOW_DIR)/eco.log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/eco.log; exit 1; }
	@grep -E '^(timing|hold buffers|limits|eco|drc|Design area)' $(FLOW_DIR)/eco.log || true

$(FLOW_DIR)/route.spef: $(FLOW_DIR)/route.odb ;
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb ;

.PRECIOUS: $(FLOW_DIR)/%.odb $(FLOW_DIR)/route.odb $(FLOW_DIR)/final.odb

# EQUIVALENCE OF THE PLACED AND STITCHED NETLIST
# The scan inputs of the flops are open until the chains are stitched, and an open input that is compared is
# refused, so the check runs on the stitched netlist.
.PHONY: flow-equivalence
flow-equivalence: $(FLOW_DIR)/stitch.odb
	$(MAKE) equivalence EQ_NETLIST=$(FLOW_DIR)/stitch.v
