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
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.0, 0.1]

# STRUCTURE

[[allow]]
what = "latch"
names = ["*.u_latch", "scan_lockup_*"]
reason = "each clock_gate holds its enable in a latch ahead of an AND cell, and the chains cross from G0 to G1, from G2 to G3 and between clk and reg_clk through lockup latches"

[[allow]]
what = "constant_output"
names = ["rpt_data[48]", "rpt_data[49]", "rpt_data[50]", "rpt_data[51]", "rpt_data[52]", "rpt_data[53]"]
reason = "bits 53 to 48 of a report are zero by the report format"

[[allow]]
what = "unread_input"
names = ["tone_tuser[21]", "tone_tuser[22]", "tone_tuser[23]"]
reason = "bits 23 to 21 of tone_tuser are zero by the stream format and are not read"

# CROSSINGS

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["capture"]
reason = "in test mode both reset synchronizers pass their pin straight through, so the tester holds every register in reset directly; it changes rst_n and reg_rst_n only while the clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.port_req", "u_regs.core_ack", "u_regs.core_idle", "u_regs.core_down", "u_regs.down_seen"]
reason = "four-phase handshakes of the register port, each signal through two flops: the request into clk and the acknowledge and core-idle flag into reg_clk, and the core's reset flag into reg_clk with the port's answer that it has seen it back into clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.port_we", "u_regs.port_addr", "u_regs.port_wdata"]
to = ["u_regs.access_we", "u_regs.access_addr", "u_regs.access_wdata"]
reason = "the access is held from before the request rises until the acknowledge falls, and the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata", "u_regs.core_err"]
to = ["u_regs.rdata_q", "u_regs.err_q"]
reason = "read data and error are held from before the acknowledge rises until the request falls, and the register side takes them on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_regs.u_core_reset.stage1", "u_regs.u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset is synchronized into clk, and into reg_clk for the register port's view of the core"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_regs.u_reg_reset.stage1", "u_regs.u_reg_reset.stage2"]
modes = ["func"]
reason = "the register-port reset is synchronized into reg_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset synchronizer clears its output as soon as its pin falls, so the registers and handshake gates behind it see an asynchronous edge only while their domain enters reset; the release comes from the synchronizer's clocked second stage"

# MUTANTS

[[mutants.keep]]
module = "clock_stagger"
reason = "its delay lines, inverted group clocks and shift-only gate act only with test_mode and scan_en at 1, where a zero-delay functional bench sees no difference; the scan shift simulation through every chain covers them"
