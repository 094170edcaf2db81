kind = "block"
kit = "asap7"
cells = 160000                       # ceiling: twice the estimate of 80,000 at eight accumulator sets

[limits]
ir_drop_pct = 2.4                    # 3% at 1.25 times the workload power; static drop scales with current

[power]
corner = "SS"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.8888                   # 1.125 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "capture"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.100]

# TONE INPUT

[[timing.port]]
name = "tone_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.36]

# ESTIMATE PORT

[[timing.port]]
name = "est_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.44]

# REPORTS

[[timing.port]]
name = "rpt_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.48]

# REGISTER PORT

[[timing.port]]
name = "reg_req"
modes = ["func", "capture"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "reg_we"
modes = ["func", "capture"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "reg_addr*"
modes = ["func", "capture"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "reg_wdata*"
modes = ["func", "capture"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "reg_ack"
modes = ["func", "capture"]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "reg_rdata*"
modes = ["func", "capture"]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "reg_err"
modes = ["func", "capture"]
output_ns = [0.0, 1.8]

# SCAN

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
against = "pin"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
against = "pin"

# FUNCTIONAL PORTS IN SHIFT
# The stagger spreads the clock arrivals over the groups by design, so no mean arrival stands for the chip's edge.
# These ports are timed at the pin, as the scan ports are. Functional outputs are not strobed in shift.

[[timing.port]]
name = "tone_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 0.1]
against = "pin"

[[timing.port]]
name = "est_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 0.1]
against = "pin"

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 0.1]
against = "pin"

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 0.1]
against = "pin"

# OUTLINE

[[goal]]
figure = "die_area_um2"              # 1.4:1 from 52% starting utilization at eight sets, about 46,400 um2
max = 47000

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_symbol_cycles"       # 273-PRB symbol, first tone to last tone accepted
max = 3300

[[goal]]
figure = "bench_totals_latency_cycles"   # last tone accepted to totals valid
max = 12
