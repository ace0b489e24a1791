source flow/common.tcl
set ::clock_tree_built 1
open_stage $::env(RESULTS_DIR)/6_2_cts.odb

# PORT BUDGETS
# The SDC is read in a fresh session once the tree stands, so that the port delays count from the registers' mean
# clock arrival. Reading it again in the tree's own session crashed OpenSTA after the clock edits.
estimate_parasitics -placement
report_clock_skew
foreach corner {slow fast} {
  puts [format "cts_setup_wns_%s_ns %.3f" $corner [worst_slack -corner $corner -max]]
  puts [format "cts_hold_wns_%s_ns %.3f" $corner [worst_slack -corner $corner -min]]
  puts [format "cts_hold_tns_%s_ns %.3f" $corner [total_negative_slack -corner $corner -min]]
}

# TIMING REPAIR
# Both corners are repaired. The hold margin of 50 ps covers the gap between placement parasitics and extraction.
# Most hold cells land at the macro inputs, whose hold time is near 1 ns.
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_constraints

estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "setup_wns_%s_ns %.3f" $corner [worst_slack -corner $corner -max]]
  puts [format "setup_tns_%s_ns %.3f" $corner [total_negative_slack -corner $corner -max]]
  puts [format "hold_wns_%s_ns %.3f" $corner [worst_slack -corner $corner -min]]
  puts [format "hold_tns_%s_ns %.3f" $corner [total_negative_slack -corner $corner -min]]
}
report_design_area
save_stage 6_3_post_cts
