source flow/common.tcl
set ::clock_tree_built 1
open_stage $::env(RESULTS_DIR)/7_2_counter_clear_repair.odb
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# FILL
# The released fill was never in the ECO's start database, so the rows are filled again around the new cells with
# the same plain fill cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies
check_routed

# FINAL VIEWS
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# EXTRACTED TIMING
# As the released finish stage extracts for the views, after the database is written.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/final.spef
}
foreach corner {slow fast} {
  puts [format "setup_wns_%s_ns %.3f" $corner [worst_slack -corner $corner -max]]
  puts [format "hold_wns_%s_ns %.3f" $corner [worst_slack -corner $corner -min]]
}
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/final_electrical.rpt
report_design_area
