source /opt/signoff/sdc.tcl

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports *]

# STREAMS
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 3.5 [get_ports {load_data* load_valid req_data* req_valid res_ready}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {load_data* load_valid req_data* req_valid res_ready}]
set_output_delay {*}$core_outside -max 3.5 [get_ports {load_ready req_ready res_data* res_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {load_ready req_ready res_data* res_valid}]

# AXI4-LITE
set axi_outside [at_mean_arrival aclk]
set_input_delay {*}$axi_outside -max 8.7 [get_ports axi_* -filter "direction == input"]
set_input_delay {*}$axi_outside -min 0.0 [get_ports axi_* -filter "direction == input"]
set_output_delay {*}$axi_outside -max 8.7 [get_ports axi_* -filter "direction == output"]
set_output_delay {*}$axi_outside -min 0.0 [get_ports axi_* -filter "direction == output"]

# RESETS
set_input_delay {*}$core_outside -max 4.4 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$axi_outside -max 4.4 [get_ports aresetn]
set_input_delay {*}$axi_outside -min 0.0 [get_ports aresetn]

# SCAN
# The specification gives the scan ports no budget. 4 ns in and out fits the functional period as well as shift.
set_input_delay {*}$core_outside -max 4.0 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
