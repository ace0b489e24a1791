source flow/common.tcl
set ::clock_tree_built 1
open_stage $::env(RESULTS_DIR)/6_4_grt.odb
set reports $::env(REPORTS_DIR)

# DETAILED ROUTE
# Each antenna repair round reroutes the changed nets; the rounds stop when the check is clean or after three.
set route_args [list -output_drc $reports/6_5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
lassign [route_with_antennas $route_args $reports/6_5_antennas.log] round antenna_nets
puts "antenna_repair_rounds $round"
puts "antenna_violations $antenna_nets"
global_connect
check_placement -verbose
report_design_area
save_stage 6_5_route

# CHECKS
# The database is saved first, so that the markers can be read in it.
set markers [violations $reports/6_5_route_drc.rpt]
puts "route_drc_markers $markers"
check_routed
if {$markers} {
  fail "$markers DRC markers after detailed route, in $reports/6_5_route_drc.rpt"
}
if {$antenna_nets} {
  fail "$antenna_nets nets break the antenna rule"
}
