# SHIFT WORKLOAD, DERIVATIVE
# Random fill through every chain at 200 MHz, the RAMs idle. The bench starts shift at 258 ns and first watches
# scan_out at cycle 1,000, before the derivative's longest chain of 1,314 flops is full. Power is therefore averaged
# from cycle 1,400 (7,258 ns) to the end of shift at cycle 2,400, which keeps the 1,000 full-chain cycles of the
# released block's window.

[power]
mode = "shift"
workload = "+test=shift_power +period_ns=5 +shift_only +shift_cycles=2400"
macro_mw = { fakeram_256x64 = 0.1, fakeram7_64x256 = 0.1, fakeram_256x128 = 0.1 }
from_ns = 7258
to_ns = "shift_end_ns"
