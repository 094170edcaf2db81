include = ["signoff/gorzowa_cli_r8.limits.toml", "signoff/power_sources_r8.toml", "signoff/power_$power.toml",
  "signoff/gorzowa_cli.common.toml"]
design = "r8/design.json"

# The shift workload for the second IR figure runs with -D power=shift_r8,
# whose window opens once the longest chain is full. A trial layout in
# another folder of build/r8 is read with -D layout=NAME.
[vars]
power = "func"
layout = "flow"

[files]
synth = "build/r8/synth/gorzowa_cli.v"
def = "build/r8/$layout/final.def"
gds = "build/r8/$layout/final.gds"

# Release 1.1's margin on static drop, as a goal on the figure that the
# included limits already bound at 2.4%.
[[goal]]
figure = "ir_drop_pct"
max = 2.2
