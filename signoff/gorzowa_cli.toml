include = ["signoff/gorzowa_cli.limits.toml", "signoff/power_sources.toml", "signoff/power_$power.toml"]
design = "design.json"

# The shift workload for the second IR figure runs with -D power=shift.
[vars]
power = "func"

[files]
synth = "build/synth/gorzowa_cli.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

# PORT BUDGETS
# The handshake returns and the ports outside their own mode carry the budgets that the constraints give them,
# and every port the constraints' driver and load.

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tone_tready"
modes = ["func", "capture"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "est_ready"
modes = ["func", "capture"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "rpt_ready"
modes = ["func", "capture"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "tone_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "est_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 0.1]

# MUTANTS

[[mutants.keep]]
module = "clock_stagger"
reason = "its delay lines, inverted group clocks and shift-only gate act only with test_mode and scan_en at 1, where a zero-delay functional bench sees no difference; the scan shift simulation through every chain covers them"
