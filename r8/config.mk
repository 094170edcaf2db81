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
# Straps every 3.6 um, so that M8 crosses the core every 3.6 um and reaches within 3 um of its top and bottom rows
# (sign-off S10 on D1: 2.58% on VDD at the top of the middle RAM channel with straps every 5.4 um).
export M5_STRAP_PITCH = 3.6
export M6_STRAP_PITCH = 3.6

# CLOCK TREE
export CTS_RAIL_RULE = 1

# POST-ROUTE ECO
# The est port's input registers behind their word gates came 54 ps after the port registers' mean in S10.
export LATE_PORT_PS = 30
