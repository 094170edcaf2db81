# PLACE AND ROUTE
# Each stage script runs in its own session and leaves its checkpoint in FLOW_DIR. A Tcl error, a failed check in the
# script or a constraint that matches nothing ends the session with a non-zero status, so make stops there.
PNR ?= laypnr
PNR_FLAGS = -exit -no_splash -threads $(THREADS)

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.inputs
	$(PNR) $(PNR_FLAGS) flow/$*.tcl >$(FLOW_DIR)/$*.log 2>&1 || { tail -n 30 $(FLOW_DIR)/$*.log; exit 1; }
	@grep -E '^(outline|macros|endpoints|scan |group|scan chains|VDD|VSS|wns|tns|Design area)' $(FLOW_DIR)/$*.log || true

.PRECIOUS: $(FLOW_DIR)/%.odb

# EQUIVALENCE OF THE PLACED NETLIST
.PHONY: flow-equivalence
flow-equivalence: $(FLOW_DIR)/place.odb
	$(MAKE) eqcheck EQ_NETLIST=$(FLOW_DIR)/place.v
