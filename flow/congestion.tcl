source flow/common.tcl
open_stage $::env(RESULTS_DIR)/5_3_place.odb

# Global routing here only estimates the overflow of the placement. The adjustments keep Metal2 and Metal3 clear
# for pin access, as the detailed router will need.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/5_place_congestion.rpt
report_design_area
