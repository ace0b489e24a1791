source flow/common.tcl

# DATABASE
# A database from the tree onwards is timed with propagated clocks, so that the clock gates' early arrival shows.
if {![info exists ::env(PATHS_ODB)] || ![file exists $::env(PATHS_ODB)]} {
  fail "PATHS_ODB names no database"
}
set clocked [expr {[info exists ::env(PATHS_CLOCKED)] && $::env(PATHS_CLOCKED)}]
if {$clocked} {
  set ::clock_tree_built 1
}
open_stage $::env(PATHS_ODB)
if {$clocked} {
  set_propagated_clock [all_clocks]
}
# Global-route parasitics where the database has its routes
if {[info exists ::env(PATHS_ROUTED)] && $::env(PATHS_ROUTED)} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts "database $::env(PATHS_ODB)"
puts "constraints $::env(SDC_FILE)"

# CLASSES
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1"]
set macros [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
set stream_inputs [get_ports {load_data* load_valid req_data* req_valid res_ready}]
set stream_outputs [get_ports {load_ready req_ready res_data* res_valid}]
set classes [list \
  stream_in [list -from $stream_inputs] \
  stream_out [list -to $stream_outputs] \
  gate_enable [list -to [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]] \
  gather [list -from [get_cells u_bank*rd_data*] -to [get_cells {u_gather.fine* u_gather.coarse*}]] \
  filter [list -to [get_cells u_filter.*]] \
  blend [list -from [get_cells u_filter.*] -to [get_cells u_queue.*]] \
  macro_setup [list -to $macros] \
  macro_output [list -from $macros] \
  aclk_launch [list -from [get_clocks aclk]] \
  aclk_capture [list -to [get_clocks aclk]] \
  any [list]]

# WORST PATHS
# Three paths to distinct endpoints for each class, at the slow corner. Levels count the driving pins on the path.
foreach {class filter} $classes {
  set paths [find_timing_paths -path_delay max -corner slow {*}$filter -group_path_count 3 -endpoint_path_count 1 \
               -sort_by_slack]
  if {![llength $paths]} {
    puts [format "%-13s no path" $class]
    continue
  }
  foreach path $paths {
    set levels 0
    foreach point [lrange [get_property $path points] 1 end] {
      if {[[$point pin] is_driver]} {
        incr levels
      }
    }
    puts [format "%-13s %7.3f %3d  %s -> %s" $class [get_property $path slack] $levels \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
