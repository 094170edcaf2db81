# MARGIN ECO
# The ECO script runs on the release 1.0 database in FLOW_DIR and leaves its own database, DEF, netlist and
# parasitics in ECO_DIR. Detailed routing runs on ROUTE_THREADS threads.
$(ECO_DIR)/final.odb: $(ECO_DIR)/margin.inputs
	$(PNR) -exit -no_splash -threads $(ROUTE_THREADS) eco/margin.tcl >$(ECO_DIR)/margin.log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/margin.log; exit 1; }
	@grep -E '^(timing|port skew|stagger|ir|eco|drc|hold buffers|limits)' $(ECO_DIR)/margin.log || true

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb ;

.PRECIOUS: $(ECO_DIR)/final.odb
