include flow/config.mk
# A derivative's settings (VARIANT=r8) take the place of the released block's.
VARIANT ?=
ifneq ($(VARIANT),)
include $(VARIANT)/config.mk
endif
include eco/config.mk
FLOW_CONFIGS = --config flow/config.mk $(if $(VARIANT),--config $(VARIANT)/config.mk)
include tools/tools.mk
include tools/pnr.mk
include tools/sim.mk
include tools/views.mk
include tools/eco.mk
include tools/probe.mk
include tools/r8_bench.mk
include tools/port_reset.mk
include tools/capture_clocks.mk

.DEFAULT_GOAL := flow-place
.DELETE_ON_ERROR:
.PHONY: signoff power-sources ci floorplan pdn place stitch cts route eco gds final views flow-place check-floorplan check-floorplan-chains \
  check-floorplan-final check-floorplan-bad check-stagger check-stagger-bad check-stagger-final check-stagger-final-bad check-vt-final \
  check-vt-final-bad check-hold-buffers-bad ir-maps check-ir-map-bad picture early FORCE eco-final eco-checks signoff-1.0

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
INPUTS_cts := $(COMMON_SCRIPTS) flow/timing.tcl flow/rails.tcl flow/cts.tcl $(FLOW_DIR)/stitch.odb $(MODE_SDCS)
INPUTS_route := $(COMMON_SCRIPTS) flow/timing.tcl flow/route.tcl $(FLOW_DIR)/cts.odb $(MODE_SDCS)
INPUTS_eco := $(COMMON_SCRIPTS) flow/timing.tcl flow/eco.tcl $(FLOW_DIR)/route.odb $(MODE_SDCS)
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
$(FLOW_DIR)/eco.inputs: $(FLOW_DIR)/route.odb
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
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/final.odb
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
# an illegal macro, an open supply pin or a broken grid. The floorplan check then holds the placed design to its
# targets.
flow-place: $(FLOW_DIR)/place.odb check-floorplan

check-floorplan: $(FLOW_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/place.def $(FLOW_CONFIGS) --tech $(TECH_LEF) \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS))

check-floorplan-chains: $(FLOW_DIR)/stitch.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/stitch.def $(FLOW_CONFIGS) --tech $(TECH_LEF) \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --chains $(FLOW_DIR)/chains.txt

# On the routed layout the same check reads the wires too, so that no shape stands on a reserved M7 track. Fill and
# decap cells are left out of its utilization.
check-floorplan-final: $(FINAL_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_DIR)/final.def $(FLOW_CONFIGS) --tech $(TECH_LEF) \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS))

# The check must fail on the small bad floorplan in tests/cases.
check-floorplan-bad:
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def $(FLOW_CONFIGS) \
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

# STAGGER AFTER THE TREE
# In shift the groups must rise in the order G0 to G3, each at least 0.6 ns after the one before and G3 at least
# 0.6 ns ahead of the next G0, at the slow and the fast corner, on the routed netlist with its parasitics.
check-stagger-final: $(FINAL_DIR)/final.v $(FINAL_DIR)/final.spef
	status=0; \
	for corner in SS FF; do \
	  CORNER=$$corner STAGGER_ORDER=1 STAGGER_NETLIST=$(FINAL_DIR)/final.v STAGGER_SPEF=$(FINAL_DIR)/final.spef \
	    STAGGER_SDC=constraints/shift.sdc $(STA) -no_splash -exit -threads $(THREADS) scripts/check_stagger.tcl \
	    >$(FINAL_DIR)/stagger_final_$$corner.log 2>&1 || status=1; \
	  grep -E '^(parasitics|no parasitics|group|stagger|Error)' $(FINAL_DIR)/stagger_final_$$corner.log \
	    || tail -n 20 $(FINAL_DIR)/stagger_final_$$corner.log; \
	done; \
	exit $$status

# The check must fail on a copy of the routed netlist whose G3 delay line is built from plain buffers.
$(FINAL_DIR)/final_fast_g3.v: $(FINAL_DIR)/final.v scripts/netlist_fault.py
	$(PYTHON) scripts/netlist_fault.py fast-delay-line $(FINAL_DIR)/final.v --group 3 -o $@

check-stagger-final-bad: $(FINAL_DIR)/final_fast_g3.v $(FINAL_DIR)/final.spef
	! CORNER=SS STAGGER_ORDER=1 STAGGER_NETLIST=$(FINAL_DIR)/final_fast_g3.v STAGGER_SPEF=$(FINAL_DIR)/final.spef \
	  STAGGER_SDC=constraints/shift.sdc $(STA) -no_splash -exit -threads $(THREADS) scripts/check_stagger.tcl \
	  >$(FINAL_DIR)/stagger_final_bad.log 2>&1
	grep -E '^(group G3|stagger order|Error)' $(FINAL_DIR)/stagger_final_bad.log
	grep -q '^group G3 at SS: .* short$$' $(FINAL_DIR)/stagger_final_bad.log

# THRESHOLD SHARE OF THE ROUTED NETLIST
check-vt-final: $(FINAL_DIR)/final.v
	$(PYTHON) scripts/check_vt.py --max-slvt $(SLVT_MAX_PCT) $(FINAL_DIR)/final.v

# The small netlist is over the limit once its fillers, taps and decaps are left out, and under it otherwise.
check-vt-final-bad:
	@mkdir -p $(FLOW_DIR)
	! $(PYTHON) scripts/check_vt.py --max-slvt $(SLVT_MAX_PCT) tests/cases/vt_slvt_heavy.v >$(FLOW_DIR)/vt_bad.log 2>&1
	cat $(FLOW_DIR)/vt_bad.log
	grep -q '^vt share: SLVT 60.00% of the cells, over' $(FLOW_DIR)/vt_bad.log

# The hold buffer share check of the route stage, on the final layout with every buffer, delay cell and inverter
# marked as a hold buffer.
check-hold-buffers-bad: $(FINAL_DIR)/final.def
	! FLOW_DIR=$(FINAL_DIR) $(OPENROAD) -no_splash -exit -threads $(THREADS) tests/cases/hold_buffers_bad.tcl \
	  >$(FINAL_DIR)/hold_buffers_bad.log 2>&1
	grep -E '^(marked|hold buffers)' $(FINAL_DIR)/hold_buffers_bad.log
	grep -q 'hold buffers take .* of the cell area' $(FINAL_DIR)/hold_buffers_bad.log
	! grep -q '^hold buffer check passed' $(FINAL_DIR)/hold_buffers_bad.log

# IR MAPS
# Each rail's static drop from the voltage files of one sign-off run, drawn as runs/ir_NET_VARIANT.png. The shift
# workload's run is the configuration's power=shift variant in its own output folder.
SIGNOFF_OUT ?= build/signoff/gorzowa_cli
IR_VARIANT ?= func
IR_SUPPLY_V ?= 0.63
IR_TEST_DIR ?= build/ir
IR_PREFIX ?= ir
ir_workload_func := back-to-back full-rate symbols, eight resources
ir_workload_shift := random-fill shift at 200 MHz

ir-maps:
	$(PYTHON) scripts/ir_map.py $(SIGNOFF_OUT)/ir/VDD.voltage.csv --net VDD --supply $(IR_SUPPLY_V) \
	  --workload '$(ir_workload_$(IR_VARIANT))' -o runs/$(IR_PREFIX)_VDD_$(IR_VARIANT).png
	$(PYTHON) scripts/ir_map.py $(SIGNOFF_OUT)/ir/VSS.voltage.csv --net VSS --ground --supply $(IR_SUPPLY_V) \
	  --workload '$(ir_workload_$(IR_VARIANT))' -o runs/$(IR_PREFIX)_VSS_$(IR_VARIANT).png

# The map is drawn from the small voltage file and refused for the one with a short row.
check-ir-map-bad:
	@mkdir -p $(IR_TEST_DIR)
	rm -f $(IR_TEST_DIR)/ir_small.png $(IR_TEST_DIR)/ir_malformed.png
	$(PYTHON) scripts/ir_map.py tests/cases/ir_small.voltage.csv --net VDD --supply $(IR_SUPPLY_V) \
	  --workload 'small test case' -o $(IR_TEST_DIR)/ir_small.png
	! $(PYTHON) scripts/ir_map.py tests/cases/ir_malformed.voltage.csv --net VDD --supply $(IR_SUPPLY_V) \
	  --workload 'malformed test case' -o $(IR_TEST_DIR)/ir_malformed.png 2>$(IR_TEST_DIR)/ir_malformed.log
	cat $(IR_TEST_DIR)/ir_malformed.log
	grep -q 'line 4: 5 fields, the header has 6' $(IR_TEST_DIR)/ir_malformed.log
	test ! -e $(IR_TEST_DIR)/ir_malformed.png

# GRID PROBE MAPS
# The current drawn in each tile as text, and each rail's drop as a picture, from the probe's output.
probe_workload = grid probe, $(if $(PROBE_POWER_MW),$(PROBE_POWER_MW) mW,computed power)

.PHONY: probe-maps
probe-maps: probe
	$(PYTHON) scripts/ir_probe_map.py $(PROBE_DIR)/tiles.csv >$(PROBE_DIR)/current.txt
	$(PYTHON) scripts/ir_map.py $(PROBE_DIR)/VDD.voltage.csv --net VDD --supply $(IR_SUPPLY_V) \
	  --workload '$(probe_workload)' -o $(PROBE_DIR)/VDD.png
	$(PYTHON) scripts/ir_map.py $(PROBE_DIR)/VSS.voltage.csv --net VSS --ground --supply $(IR_SUPPLY_V) \
	  --workload '$(probe_workload)' -o $(PROBE_DIR)/VSS.png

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
# The early run reads the placed design once the chains are stitched. Before that, the stagger groups' clocks in
# shift reach only open scan inputs, and the exception check counts such a clock as wholly excepted.
early: $(FLOW_DIR)/stitch.odb
	$(SIGNOFF) run signoff/gorzowa_cli.toml --early $(FLOW_DIR)/stitch.def

# CI
# The chain check on both stitched designs, and the derivative's lock, design and bench at eight sets.
ci: flow-place check-floorplan-bad check-floorplan-chains check-stagger check-stagger-bad early flow-equivalence \
  check-power-breakdown-bad check-shift-window-bad check-port-reset check-port-reset-bad check-commit-reset \
  check-commit-reset-bad check-capture-clocks check-capture-clocks-bad
	$(SIGNOFF) run signoff/gorzowa_cli.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci
	$(SIGNOFF) run signoff/gorzowa_cli_eco.toml --only lock,design --out build/signoff/ci-eco
	$(MAKE) r8-rtl
	$(SIGNOFF) run signoff/gorzowa_cli_r8.toml --only lock,design,bench --out build/signoff/ci-r8
	$(MAKE) check-eight-sets check-eight-sets-bad
	$(MAKE) VARIANT=r8 flow-place check-floorplan-chains

# SIGN-OFF
# Release 1.0 is rebuilt to its GDS and the margin ECO runs on it. The project's own checks run on both routed
# netlists, then the whole sign-off run and the shift workload's power and IR as the configuration's power=shift
# variant, on the ECO's database, which is the one handed off. A recorded run takes SIGNOFF_RUN_FLAGS=--record.
OWN_CHECKS := check-floorplan-chains check-floorplan-final check-stagger-final check-stagger-final-bad \
  check-vt-final check-vt-final-bad check-hold-buffers-bad check-ir-map-bad check-shift-final \
  check-shift-final-bad check-snap-held netlist-checks check-scan-final check-scan-final-bad check-reset-x-final \
  check-power-breakdown-bad check-shift-window-bad
ECO_CHECKS := check-floorplan-final check-stagger-final check-stagger-final-bad check-vt-final \
  check-hold-buffers-bad check-shift-final check-scan-final check-scan-final-bad check-reset-x-final \
  check-bist-final
SIGNOFF_RUN_FLAGS ?=

signoff: final eco-final $(OWN_CHECKS) eco-checks check-drc-map-bad
	$(SIGNOFF) run signoff/gorzowa_cli_eco.toml $(SIGNOFF_RUN_FLAGS)
	$(SIGNOFF) run signoff/gorzowa_cli_eco.toml -D power=shift --only power,ir --out build/signoff/eco-shift
	$(MAKE) ir-maps IR_PREFIX=ir_eco IR_VARIANT=func SIGNOFF_OUT=build/signoff/gorzowa_cli_eco
	$(MAKE) ir-maps IR_PREFIX=ir_eco IR_VARIANT=shift SIGNOFF_OUT=build/signoff/eco-shift
	$(MAKE) check-shift-window SHIFT_RUN=build/signoff/eco-shift

# Release 1.0 alone, as it was signed off.
signoff-1.0: final $(OWN_CHECKS)
	$(SIGNOFF) run signoff/gorzowa_cli.toml $(SIGNOFF_RUN_FLAGS)
	$(SIGNOFF) run signoff/gorzowa_cli.toml -D power=shift --only power,ir --out build/signoff/shift
	$(MAKE) ir-maps IR_VARIANT=func SIGNOFF_OUT=build/signoff/gorzowa_cli
	$(MAKE) ir-maps IR_VARIANT=shift SIGNOFF_OUT=build/signoff/shift

# DERIVATIVE SIGN-OFF
# gorzowa_cli_r8 is built to its GDS from its own netlist and settings (VARIANT=r8). Its own checks run on its
# stitched and routed netlists, then the whole sign-off run and the shift workload's power and IR on its database.
R8_CHECKS := check-floorplan check-floorplan-chains check-floorplan-final check-stagger-final \
  check-stagger-final-bad check-vt-final check-shift-final check-shift-final-bad check-scan-final \
  check-scan-final-bad check-reset-x-final check-bist-final check-drc-map-bad

.PHONY: r8-final r8-checks r8-equivalence signoff-r8
r8-final:
	$(MAKE) VARIANT=r8 final

# Every check runs even where one fails (-k). The bench's shift run from X fails on the derivative's longer chains
# and stays in as a listed miss beside its run from a random start.
r8-checks: r8-final
	$(MAKE) -k VARIANT=r8 $(R8_CHECKS) check-shift-final-random check-shift-final-random-bad check-eight-sets \
	  check-eight-sets-bad r8-equivalence

# The synthesized, stitched and routed netlists against the patched RTL, with VARIANT=r8.
r8-equivalence:
	$(MAKE) equivalence
	$(MAKE) flow-equivalence
	$(MAKE) equivalence EQ_NETLIST=$(FLOW_DIR)/final.v

# A failed check does not hold back the sign-off runs, but the target fails at the end.
signoff-r8: r8-final
	$(MAKE) r8-checks; echo $$? >build/r8/checks.status
	$(SIGNOFF) run signoff/gorzowa_cli_r8.toml $(SIGNOFF_RUN_FLAGS)
	$(SIGNOFF) run signoff/gorzowa_cli_r8.toml -D power=shift_r8 --only power,ir --out build/signoff/r8-shift
	$(MAKE) ir-maps IR_PREFIX=ir_r8 IR_VARIANT=func SIGNOFF_OUT=build/signoff/gorzowa_cli_r8
	$(MAKE) ir-maps IR_PREFIX=ir_r8 IR_VARIANT=shift SIGNOFF_OUT=build/signoff/r8-shift
	$(MAKE) VARIANT=r8 check-shift-window SHIFT_RUN=build/signoff/r8-shift
	test "$$(cat build/r8/checks.status)" = 0 || { echo "own checks of the derivative failed (make r8-checks)"; exit 1; }

# POWER BREAKDOWN
# Each sign-off power run of the handed-off layouts by unit and by kind, written to runs/power_NAME.csv, and the
# block's power with each macro at the specification's figure alone (1.5 mW at full rate, 0.1 mW in shift).
E4_RUN ?= sign-off
D6_RUN ?= sign-off
POWER_RUNS := e4_func:build/signoff/gorzowa_cli_eco:1.5:$(E4_RUN) e4_shift:build/signoff/eco-shift:0.1:$(E4_RUN) \
  d6_func:build/signoff/gorzowa_cli_r8:1.5:$(D6_RUN) d6_shift:build/signoff/r8-shift:0.1:$(D6_RUN)

.PHONY: power-breakdown check-power-breakdown-bad
power-breakdown:
	$(foreach run,$(POWER_RUNS),$(PYTHON) scripts/power_breakdown.py $(word 2,$(subst :, ,$(run)))/report.json \
	  $(word 2,$(subst :, ,$(run)))/power/instances.tsv --macro-mw $(word 3,$(subst :, ,$(run))) \
	  --label '$(word 4,$(subst :, ,$(run))) $(word 1,$(subst :, ,$(run)))' -o runs/power_$(word 1,$(subst :, ,$(run))).csv &&) true

# An instance whose parts do not add up to its total must be refused.
check-power-breakdown-bad:
	@mkdir -p build/power
	$(PYTHON) scripts/power_breakdown.py tests/cases/power_small.json tests/cases/power_small.tsv --macro-mw 1.5 \
	  --label 'small test case' -o build/power/small.csv
	! $(PYTHON) scripts/power_breakdown.py tests/cases/power_small.json tests/cases/power_unbalanced.tsv --macro-mw 1.5 \
	  --label 'unbalanced test case' -o build/power/unbalanced.csv 2>build/power/unbalanced.log
	cat build/power/unbalanced.log
	grep -q 'parts do not add up' build/power/unbalanced.log

# DRC WINDOWS
# The windows that sign-off DRC runs checked (DRC_RUNS, NAME=FOLDER each) are added to runs/drc_windows_LAYOUT.csv,
# and the map of the handed-off layout says what each window never checked holds.
DRC_LAYOUT := $(if $(VARIANT),d6,e4)
DRC_GRID := $(shell $(PYTHON) -c 'import math; print(math.ceil($(DIE_WIDTH) / 10), math.ceil($(DIE_HEIGHT) / 10))')
DRC_WINDOW_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

.PHONY: drc-windows drc-map check-drc-map-bad
drc-windows:
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --grid $(DRC_GRID) --die $(DIE_WIDTH) $(DIE_HEIGHT) \
	  $(if $(wildcard runs/drc_windows_$(DRC_LAYOUT).csv),--previous runs/drc_windows_$(DRC_LAYOUT).csv) \
	  $(addprefix --run ,$(DRC_RUNS)) -o runs/drc_windows_$(DRC_LAYOUT).csv

drc-map:
	$(KLAYOUT_PYTHON) scripts/drc_window_map.py --def $(VIEWS_SOURCE)/final.def $(addprefix --lef ,$(DRC_WINDOW_LEFS)) \
	  --grid $(DRC_GRID) --windows runs/drc_windows_$(DRC_LAYOUT).csv --name $(if $(VARIANT),D6,E4) \
	  -o runs/drc_map_$(DRC_LAYOUT).csv --png runs/drc_map_$(DRC_LAYOUT).png

# A window outside the grid must be refused.
check-drc-map-bad:
	@mkdir -p build/drc
	! $(KLAYOUT_PYTHON) scripts/drc_window_map.py --def $(VIEWS_SOURCE)/final.def $(addprefix --lef ,$(DRC_WINDOW_LEFS)) \
	  --grid $(DRC_GRID) --windows tests/cases/drc_windows_outside.csv -o build/drc/outside.csv \
	  --png build/drc/outside.png 2>build/drc/outside.log
	cat build/drc/outside.log
	grep -q 'lies outside the' build/drc/outside.log

# SHIFT POWER WINDOW
# The shift workload's power must be counted once the longest chain is full, for 1,000 cycles at least.
SHIFT_RUN ?= build/signoff/eco-shift

.PHONY: check-shift-window check-shift-window-bad
check-shift-window:
	$(PYTHON) scripts/shift_window.py $(SHIFT_RUN) --chains $(FLOW_DIR)/chains.txt

# The released block's window on chains of 1,314 flops must be refused.
check-shift-window-bad:
	@mkdir -p build/power
	! $(PYTHON) scripts/shift_window.py tests/cases/shift_window_early --chains tests/cases/shift_window_chains.txt \
	  >build/power/shift_window_early.log 2>&1
	cat build/power/shift_window_early.log
	grep -q 'opens 314 cycles before the longest chain is full' build/power/shift_window_early.log

# VIEW MANIFEST
# The digest of each hand-off view and of the DEF that it was written from, compared with the release's manifest in
# runs/ by make check-manifest. GDS dates are zeroed before hashing.
MANIFEST_NAME := gorzowa_cli$(if $(VARIANT),_$(VARIANT))
RELEASE_MANIFEST ?= runs/manifest-2.3.csv
MANIFEST_VIEWS := def=$(VIEWS_SOURCE)/final.def netlist=$(VIEWS_DIR)/$(DESIGN).v spef=$(VIEWS_DIR)/$(DESIGN).spef \
  gds=$(VIEWS_DIR)/$(DESIGN).gds lef=$(VIEWS_DIR)/$(DESIGN).lef liberty_ss=$(VIEWS_DIR)/$(DESIGN)_SS.lib \
  liberty_ff=$(VIEWS_DIR)/$(DESIGN)_FF.lib chains=$(VIEWS_DIR)/$(DESIGN)_chains.txt sdc_func=$(VIEWS_DIR)/func.sdc \
  sdc_shift=$(VIEWS_DIR)/shift.sdc sdc_capture=$(VIEWS_DIR)/capture.sdc

.PHONY: manifest release-manifest check-manifest check-manifest-bad
manifest: $(VIEWS)
	$(PYTHON) scripts/view_manifest.py write --design $(MANIFEST_NAME) $(addprefix --view ,$(MANIFEST_VIEWS)) \
	  -o $(VIEWS_DIR)/manifest.csv

release-manifest:
	$(MAKE) manifest
	$(MAKE) VARIANT=r8 manifest
	$(PYTHON) scripts/view_manifest.py merge build/views/manifest.csv build/r8/views/manifest.csv -o $(RELEASE_MANIFEST)

check-manifest: manifest
	$(PYTHON) scripts/view_manifest.py compare $(RELEASE_MANIFEST) $(VIEWS_DIR)/manifest.csv

# One digest of the release's manifest changed must be caught.
check-manifest-bad: manifest
	sed -E '/^$(MANIFEST_NAME),gds,/s/,([0-9a-f])([0-9a-f]{63}),/,\2\1,/' $(RELEASE_MANIFEST) >$(VIEWS_DIR)/manifest_bad.csv
	! cmp -s $(RELEASE_MANIFEST) $(VIEWS_DIR)/manifest_bad.csv
	! $(PYTHON) scripts/view_manifest.py compare $(VIEWS_DIR)/manifest_bad.csv $(VIEWS_DIR)/manifest.csv \
	  >$(VIEWS_DIR)/manifest_bad.log 2>&1
	cat $(VIEWS_DIR)/manifest_bad.log
	grep -q '^manifest: 1 views differ' $(VIEWS_DIR)/manifest_bad.log

# MARGIN ECO
# A scripted stage on the release 1.0 database (eco/margin.tcl). It reruns when the content of its script, the
# release database or a setting changes.
ECO_INPUTS := eco/margin.tcl flow/rails.tcl flow/checks.tcl flow/timing.tcl flow/wires.tcl tools/eco.mk $(FLOW_DIR)/final.odb \
  $(FLOW_DIR)/final.spef $(MODE_SDCS)
ECO_SETTINGS := ECO_PORT_SKEW ECO_IR_FAR_UM ECO_IR_SEGMENT_UW ECO_STAGGER_GAP_FF ECO_STAGGER_GAP_SS THREADS \
  ROUTE_THREADS

$(ECO_DIR)/margin.inputs: $(FLOW_DIR)/final.odb FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_INPUTS); $(foreach setting,$(ECO_SETTINGS),echo '$(setting)=$($(setting))';) } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/gds.inputs: $(ECO_DIR)/final.odb FORCE
	@{ sha256sum scripts/gds_merge.py $(ECO_DIR)/final.def; } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/picture.inputs: $(ECO_DIR)/final.odb FORCE
	@{ sha256sum flow/picture.tcl $(ECO_DIR)/final.def; } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.inputs
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(ECO_DIR)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) \
	  $(addprefix --gds ,$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[RLS]*_220121a.gds)) \
	  --allow-empty 'fakeram.*' --output $@ >$(ECO_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/gds.log; exit 1; }
	@tail -n 3 $(ECO_DIR)/gds.log

$(ECO_DIR)/final.png: $(ECO_DIR)/picture.inputs
	PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit -threads $(THREADS) flow/picture.tcl >$(ECO_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/picture.log; exit 1; }
	test -s $@

.PHONY: eco-final eco-checks signoff-1.0
eco-final: $(ECO_DIR)/final.gds $(ECO_DIR)/final.png

# The own checks on the ECO's netlist, with the release database's chain file and their logs beside the ECO.
eco-checks: eco-final
	$(MAKE) $(ECO_CHECKS) FINAL_DIR=$(ECO_DIR) NETCHECK_DIR=$(ECO_DIR)/netcheck
	$(MAKE) equivalence EQ_NETLIST=$(ECO_DIR)/final.v

# SIGN-OFF FEED POINTS
# The bump feed points in signoff/power_sources.toml (the derivative's in its own file) follow the die, and are
# regenerated and committed after an outline change.
POWER_SOURCES ?= signoff/power_sources.toml

power-sources: $(FLOW_DIR)/final.odb
	$(PYTHON) scripts/power_sources.py --def $(FLOW_DIR)/final.def $(FLOW_CONFIGS) --output $(POWER_SOURCES)

# DERIVATIVE RTL
# The derivative's RTL is the released RTL with the patches in r8/patches applied in order to copies of the files
# they touch. A copy is rewritten only when its content changes.
R8_PATCHES := $(sort $(wildcard r8/patches/*.patch))
R8_PATCHED := cli_pkg.sv gorzowa_cli.sv clock_stagger.sv
R8_RTL := $(addprefix build/r8/rtl/,$(R8_PATCHED))

.PHONY: r8-rtl
r8-rtl: build/r8/rtl/.patched

build/r8/rtl/.patched: $(R8_PATCHES) $(addprefix rtl/,$(R8_PATCHED))
	rm -rf build/r8/rtl/next
	mkdir -p build/r8/rtl/next/rtl
	cp $(addprefix rtl/,$(R8_PATCHED)) build/r8/rtl/next/rtl/
	for patch in $(R8_PATCHES); do patch -s -p1 -d build/r8/rtl/next --no-backup-if-mismatch <$$patch || exit 1; done
	for file in $(R8_PATCHED); do \
	  cmp -s build/r8/rtl/next/rtl/$$file build/r8/rtl/$$file || cp build/r8/rtl/next/rtl/$$file build/r8/rtl/$$file; \
	done
	rm -rf build/r8/rtl/next
	touch $@

$(R8_RTL): build/r8/rtl/.patched ;
