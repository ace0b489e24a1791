source flow/common.tcl
set ::clock_tree_built 1
open_stage $::env(RESULTS_DIR)/6_4_grt.odb
set reports $::env(REPORTS_DIR)

proc violations {report} {
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}

# DETAILED ROUTE
set route_args [list -output_drc $reports/6_5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
detailed_route {*}$route_args
puts "route_drc_markers [violations $reports/6_5_route_drc.rpt]"

# ANTENNAS
# Each repair round reroutes the changed nets, and the rounds stop when the check is clean or after three.
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $reports/6_5_antennas.log]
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
if {![design_is_routed]} {
  fail "the design has unrouted nets"
}
if {$markers} {
  fail "$markers DRC markers after detailed route, in $reports/6_5_route_drc.rpt"
}
if {$antenna_nets} {
  fail "$antenna_nets nets break the antenna rule"
}
