include = ["signoff/gorzowa_cli.limits.toml", "signoff/power_sources.toml", "signoff/power_$power.toml",
  "signoff/gorzowa_cli.common.toml"]
design = "design.json"

# The shift workload for the second IR figure runs with -D power=shift.
[vars]
power = "func"

[files]
synth = "build/synth/gorzowa_cli.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
