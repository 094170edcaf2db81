# Shift with no clock on clk: no stagger group sees an edge.
create_clock -name reg_clk -period 5000.0 [get_ports reg_clk]
set_case_analysis 1 [get_ports {test_mode scan_en}]
