# DESIGN
DESIGN_JSON = r8/design.json
SYNTH_DIR = build/r8/synth
NETCHECK_DIR = build/r8/netcheck
POWER_SOURCES = signoff/power_sources_r8.toml
export NETLIST = build/r8/synth/gorzowa_cli.v
export FLOW_DIR = build/r8/flow
VIEWS_DIR = build/r8/views
VIEWS_SOURCE = build/r8/flow

# FLOORPLAN
# k = 333: the smallest 1.4:1 die on the row and site grid whose core holds the first eight-set netlist's
# 12,155 um2 of cells and 11,387 um2 of macros at 52%.
export DIE_WIDTH = 254.772
export DIE_HEIGHT = 181.98
# Between the VDD pad of row 2 and the VSS pad of row 3 of the middle column, where both rails' M9 straps end.
export STAGGER_Y = 140.99

# POWER
# The 50 um array registered to the centre of the die.
export BUMP_ORIGIN_X = 27.386
export BUMP_ORIGIN_Y = 15.99

# CLOCK TREE
export CTS_RAIL_RULE = 1
