# CLOCKS
create_clock -name core_clk -period 8.0 [get_ports core_clk]
create_clock -name aclk -period 16.0 [get_ports aclk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks aclk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk aclk}]

# MODE
# Scan shift is off in functional mode, so the scan inputs of the flops and the clock gates' test enables are quiet.
set_case_analysis 0 [get_ports scan_en]
# Resets come from their synchronizing registers in functional mode, not straight from the ports.
set_case_analysis 0 [get_ports test_mode]

source constraints/ports.sdc
