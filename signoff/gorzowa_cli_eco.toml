include = ["signoff/gorzowa_cli.limits.toml", "signoff/power_sources.toml", "signoff/power_$power.toml",
  "signoff/gorzowa_cli.common.toml"]
design = "design.json"

# The shift workload for the second IR figure runs with -D power=shift.
[vars]
power = "func"

[files]
synth = "build/synth/gorzowa_cli.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The margin ECO's own target for static drop on each rail. The included
# limits already set ir_drop_pct, and a second value is refused there, so
# the tighter bar stands as a goal on the same figure.
[[goal]]
figure = "ir_drop_pct"
max = 2.2

# FROZEN
# The ECO starts from the release 1.0 layout and may only size cells, add or
# remove buffers and move cells. Left out of keep:
#   netlist     buffers are added and removed and cells resized
#   clock_tree  clock buffers move, and the G3 delay line's cells become LVT, with LVT cells added at its end
#   placement   large clock buffers move off shared rail segments, and legalization places the new cells
#   base_layers new cells and fill change the cell layers
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "margin ECO on the release 1.0 layout: sizes, buffers and placement only"
