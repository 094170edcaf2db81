# SYNTHESIS
tools_empty :=
tools_space := $(tools_empty) $(tools_empty)
tools_comma := ,
DESIGN_TOP := gorzowa_cli
# Exported, since the synthesis script reads the kit from it.
export FLOW_HOME ?= /opt/orfs/flow
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_SDC := constraints/func.sdc
SYNTH_VT ?= RVT LVT SLVT
SLVT_MAX_PCT ?= 28

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SDC) $(DESIGN_JSON) $(RTL_FILES)
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_VT="$(SYNTH_VT)" gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) \
	  $(DESIGN_TOP) $(RTL_FILES) >$(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(SYNTH_SDC) $(SYNTH_DIR)/$(DESIGN_TOP).sdc
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true

.PHONY: synth synth-vt equivalence
synth: $(SYNTH_NETLIST) synth-vt

# THRESHOLD SHARE
# Fails when SLVT cells exceed SLVT_MAX_PCT of the standard cells.
synth-vt: $(SYNTH_NETLIST)
	@cat $(SYNTH_DIR)/vt_share.txt
	@awk -v limit=$(SLVT_MAX_PCT) '$$1 == "SLVT" { found = 1; if ($$3 > limit) { print "SLVT share " $$3 "% over " limit "%"; exit 1 } } \
	  END { if (!found) { print "no SLVT line"; exit 1 } }' $(SYNTH_DIR)/vt_share.txt

# EQUIVALENCE
# eqcheck refuses inputs in its working folder and paths through links, so it runs in the real folder with its
# inputs one folder below. The scan outputs leave both designs, and scan_en is held at 0.
EQ_DIR := $(SYNTH_DIR)/eqcheck
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
  $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) >$(EQ_DIR)/ref.log 2>&1 \
	  || { tail -n 30 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck_ports.py scan_out <$(EQ_NETLIST) >$(EQ_DIR)/in/net.v
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@LIBS@|$(subst $(tools_space),$(tools_comma)$(tools_space),$(strip $(EQ_LIBS)))|' \
	  tools/eqcheck.yaml >$(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml >eqcheck.log 2>&1; status=$$?; tail -n 20 eqcheck.log; \
	  echo "eqcheck exit $$status"; test $$status -eq 0
