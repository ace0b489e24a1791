# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name aclk -period 40.0 [get_ports aclk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks aclk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk aclk}]

# MODE
# Shift mode: every flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the resets bypass their synchronizing registers and drive the flops from the ports.
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc
