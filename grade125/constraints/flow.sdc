source grade125/constraints/func.sdc

# TEST CONTROLS
# The flow times the shift paths with the functional ones, so that hold repair covers the scan inputs too.
# Sign-off holds scan_en in each mode by case analysis.
unset_case_analysis [get_ports scan_en]
# The reset bypass is timed as well, at the functional period, which is stricter than shift needs.
unset_case_analysis [get_ports test_mode]
set_input_delay {*}$core_outside -max 4.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
