# SHIFT WORKLOAD
# Random fill through every chain at 200 MHz, the RAMs idle. Power is averaged from the moment every chain is full
# to the end of shift, and the run stops there, ahead of the return to functional mode.

[power]
mode = "shift"
workload = "+test=shift_power +period_ns=5 +shift_only"
macro_mw = { fakeram_256x64 = 0.1, fakeram7_64x256 = 0.1, fakeram_256x128 = 0.1 }
from_ns = "shift_filled_ns"
to_ns = "shift_end_ns"
