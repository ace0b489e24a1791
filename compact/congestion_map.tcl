source flow/common.tcl
set ::clock_tree_built 1
open_stage $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set name $::env(CONGESTION_NAME)

# GLOBAL ROUTE WITHOUT RIP-UP
# The flow's adjustments, and no extra iterations, so that the overflow shows where the first routing pass found it.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -congestion_iterations 0 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/${name}_congestion.rpt

# MACRO OUTLINES
# The outlines of the core and of each macro, for the summary by region
set outline [open $::env(REPORTS_DIR)/${name}_outline.txt w]
set core [$block getCoreArea]
puts $outline "core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $outline "[$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $outline

