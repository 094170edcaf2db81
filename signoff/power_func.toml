# FUNCTIONAL WORKLOAD
# Back-to-back full-rate symbols with eight resources, the power peak.

[power]
mode = "func"
workload = "+test=workload"
macro_mw = { fakeram_256x64 = 1.5, fakeram7_64x256 = 1.5, fakeram_256x128 = 1.5 }
