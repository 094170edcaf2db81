include flow/config.mk
include tools/tools.mk
include tools/pnr.mk
include tools/sim.mk

.DEFAULT_GOAL := flow-place
.DELETE_ON_ERROR:
.PHONY: power-sources ci floorplan pdn place stitch cts route gds final flow-place check-floorplan check-floorplan-chains \
  check-floorplan-bad check-stagger check-stagger-bad picture early FORCE

PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
STA ?= sta
OPENROAD ?= openroad
SIGNOFF ?= signoff

# STAGE INPUTS
# A stage reruns when the content of its scripts, its upstream checkpoint, the netlist, the constraints or a flow
# setting changes. The hash of all of them is kept in a stamp that is rewritten only when it differs.
SETTINGS := $(shell sed -n 's/^export \([A-Z0-9_]*\).*/\1/p' flow/config.mk)
COMMON_SCRIPTS := flow/setup.tcl flow/wires.tcl flow/checks.tcl flow/constraints.tcl flow/config.mk tools/pnr.mk

INPUTS_floorplan := $(COMMON_SCRIPTS) flow/floorplan.tcl $(NETLIST) $(FLOW_SDC)
INPUTS_pdn := $(COMMON_SCRIPTS) flow/pdn.tcl $(FLOW_DIR)/floorplan.odb
INPUTS_scan_swap := $(COMMON_SCRIPTS) flow/scan_swap.tcl $(FLOW_DIR)/pdn.odb
INPUTS_stagger := $(COMMON_SCRIPTS) flow/stagger.tcl $(FLOW_DIR)/scan_swap.odb $(FLOW_SDC)
INPUTS_place := $(COMMON_SCRIPTS) flow/place.tcl $(FLOW_DIR)/stagger.odb $(FLOW_SDC)
INPUTS_stitch := $(COMMON_SCRIPTS) flow/stitch.tcl $(FLOW_DIR)/place.odb $(FLOW_SDC)
# From the tree on, the layout is timed in the sign-off modes.
MODE_SDCS := constraints/func.sdc constraints/capture.sdc constraints/shift.sdc /opt/signoff/sdc.tcl
INPUTS_cts := $(COMMON_SCRIPTS) flow/timing.tcl flow/cts.tcl $(FLOW_DIR)/stitch.odb $(MODE_SDCS)
INPUTS_route := $(COMMON_SCRIPTS) flow/timing.tcl flow/route.tcl $(FLOW_DIR)/cts.odb $(MODE_SDCS)
INPUTS_gds := scripts/gds_merge.py $(FLOW_DIR)/final.def
INPUTS_picture_final := flow/picture.tcl $(FLOW_DIR)/final.def

$(FLOW_DIR)/floorplan.inputs: $(NETLIST)
$(FLOW_DIR)/pdn.inputs: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/scan_swap.inputs: $(FLOW_DIR)/pdn.odb
$(FLOW_DIR)/stagger.inputs: $(FLOW_DIR)/scan_swap.odb
$(FLOW_DIR)/place.inputs: $(FLOW_DIR)/stagger.odb
$(FLOW_DIR)/stitch.inputs: $(FLOW_DIR)/place.odb
$(FLOW_DIR)/cts.inputs: $(FLOW_DIR)/stitch.odb
$(FLOW_DIR)/route.inputs: $(FLOW_DIR)/cts.odb
$(FLOW_DIR)/gds.inputs: $(FLOW_DIR)/final.def
$(FLOW_DIR)/picture_final.inputs: $(FLOW_DIR)/final.def

$(FLOW_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*); $(foreach setting,$(SETTINGS),echo '$(setting)=$($(setting))';) } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# STAGES
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb
stitch: $(FLOW_DIR)/stitch.odb check-floorplan-chains
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
final: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png

# GDS
# The routed DEF is streamed with the platform's layer map, and the cells take their layouts from the kit's GDS. The
# kit has no layout of the fakeram macros, so they stay empty cells, as black boxes.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.inputs
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(FLOW_DIR)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) \
	  $(addprefix --gds ,$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[RLS]*_220121a.gds)) \
	  --allow-empty 'fakeram.*' --output $@ >$(FLOW_DIR)/gds.log 2>&1 || { tail -n 20 $(FLOW_DIR)/gds.log; exit 1; }
	@tail -n 3 $(FLOW_DIR)/gds.log

# CI FLOW
# Floorplan to detailed placement. The stage scripts stop on an untimed endpoint, a constraint that matches nothing,
# an illegal macro, an open supply pin or a broken grid; the floorplan check then holds the placed design to its
# targets.
flow-place: $(FLOW_DIR)/place.odb check-floorplan

check-floorplan: $(FLOW_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/place.def --config flow/config.mk --tech $(TECH_LEF) \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS))

check-floorplan-chains: $(FLOW_DIR)/stitch.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/stitch.def --config flow/config.mk --tech $(TECH_LEF) \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --chains $(FLOW_DIR)/chains.txt

# The check must fail on the small bad floorplan in tests/cases.
check-floorplan-bad:
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --config flow/config.mk \
	  --tech $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --chains tests/cases/chains_bad.txt

# STAGGER BEFORE THE TREE
# Every stagger group must have clock arrivals in shift at the slow and the fast corner.
check-stagger: $(FLOW_DIR)/place.odb
	for corner in SS FF; do \
	  CORNER=$$corner STAGGER_NETLIST=$(FLOW_DIR)/place.v STAGGER_SDC=constraints/shift.sdc \
	    $(STA) -no_splash -exit -threads $(THREADS) scripts/check_stagger.tcl \
	    >$(FLOW_DIR)/stagger_$$corner.log 2>&1 || { tail -n 20 $(FLOW_DIR)/stagger_$$corner.log; exit 1; }; \
	  grep -E '^(group|stagger)' $(FLOW_DIR)/stagger_$$corner.log; \
	done

# The check must fail when clk carries no clock in shift.
check-stagger-bad: $(FLOW_DIR)/place.odb
	! CORNER=SS STAGGER_NETLIST=$(FLOW_DIR)/place.v STAGGER_SDC=tests/cases/stagger_unclocked.sdc \
	  $(STA) -no_splash -exit -threads $(THREADS) scripts/check_stagger.tcl >$(FLOW_DIR)/stagger_bad.log 2>&1
	grep -E '^(group|Error)' $(FLOW_DIR)/stagger_bad.log

# PICTURE
picture: $(FLOW_DIR)/place.png

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit -threads $(THREADS) flow/picture.tcl >$(FLOW_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/picture.log; exit 1; }
	test -s $@

$(FLOW_DIR)/final.png: $(FLOW_DIR)/picture_final.inputs
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit -threads $(THREADS) flow/picture.tcl >$(FLOW_DIR)/picture_final.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/picture_final.log; exit 1; }
	test -s $@

# EARLY SIGN-OFF
early: $(FLOW_DIR)/place.odb
	$(SIGNOFF) run signoff/gorzowa_cli.toml --early $(FLOW_DIR)/place.def

# CI
ci: flow-place check-floorplan-bad check-stagger check-stagger-bad early flow-equivalence
	$(SIGNOFF) run signoff/gorzowa_cli.toml --only lock,design,bench,mutants,coverage

# SIGN-OFF FEED POINTS
# The bump feed points in signoff/power_sources.toml follow the die; regenerate and commit after an outline change.
power-sources: $(FLOW_DIR)/final.odb
	$(PYTHON) scripts/power_sources.py --def $(FLOW_DIR)/final.def --config flow/config.mk \
	  --output signoff/power_sources.toml
