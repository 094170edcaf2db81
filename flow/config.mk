# PLATFORM
export PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS = $(foreach m,fakeram_256x64 fakeram7_64x256 fakeram_256x128,$(PLATFORM_DIR)/lef/$(m).lef)
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl

LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LIB_KINDS = AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib
cell_libs = $(foreach vt,RVT LVT SLVT,$(foreach kind,$(LIB_KINDS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(kind))))
export MACRO_LIBS = $(foreach m,fakeram_256x64 fakeram7_64x256 fakeram_256x128,$(LIB_DIR)/$(m).lib)
export SS_LIBS = $(call cell_libs,SS) $(MACRO_LIBS)
export FF_LIBS = $(call cell_libs,FF) $(MACRO_LIBS)
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
export THREADS ?= 4

# DESIGN
export DESIGN = gorzowa_cli
export NETLIST ?= build/synth/gorzowa_cli.v
export FLOW_SDC ?= constraints/flow.sdc
export FLOW_DIR ?= build/flow

# FLOORPLAN
export DIE_WIDTH = 235.116
export DIE_HEIGHT = 167.94
export CORE_MARGIN_X = 1.08
export CORE_MARGIN_Y = 1.08
export CORE_UTILIZATION = 0.52
export MACRO_HALO = 1.08
export PIN_CHANNEL = 17.28
export MIN_CHANNEL = 14.0
export RAM_ROW_GAP = 0.96
export SIGNAL_LAYERS = M2-M7
export M7_RESERVED_EVERY = 3
export M7_RESERVED_PHASE = 0
export ROUTING_ADJUSTMENT = 0.25
export STAGGER_Y = north

# POWER
export BUMP_PITCH = 50.0
export BUMP_ORIGIN_X = 17.558
export BUMP_ORIGIN_Y = 8.97
export BUMP_PAD = 16.0
export M5_STRAP_PITCH = 5.4
export M6_STRAP_PITCH = 5.4
export M8_STRAP_WIDTH = 2.0
export M9_STRAP_WIDTH = 2.4
export M9_STRAPS_PER_PAD = 4
export M8_STRAP_EVERY = 2
export M9_MESH_PITCH = 6.0
export M9_MESH_MAX = 4
export STACK_SPACING = 5.0
export STACK_BARS = 4
export RAIL_CURRENT_MA = 110
export TAP_DISTANCE = 25

# PLACEMENT
export PLACE_DENSITY = 0.60
export STAGGER_REGION = 12.0

# CLOCK TREE
# Large clock buffers far from VDD M9 leave crowded rail segments when CTS_RAIL_RULE is 1.
export CTS_RAIL_RULE = 0
export CTS_IR_FAR_UM = 8
export CTS_IR_SEGMENT_UW = 16

# POST-ROUTE ECO
# The clock driver of port registers later than their mean by more than LATE_PORT_PS moves up a buffer (0: off).
export LATE_PORT_PS = 0

# SCAN
export SCAN_CHAINS = 16
export SCAN_GROUPS = 4
