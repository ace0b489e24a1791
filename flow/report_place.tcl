source flow/common.tcl
open_stage $::env(RESULTS_DIR)/5_3_place.odb
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

# SLACK
# The mode takes the name of the constraints file: flow, or func as sign-off times it.
set mode [file rootname [file tail $::env(SDC_FILE)]]
foreach corner {slow fast} {
  puts [format "%s_setup_wns_%s_ns %.3f" $mode $corner [worst_slack -corner $corner -max]]
  puts [format "%s_setup_tns_%s_ns %.3f" $mode $corner [total_negative_slack -corner $corner -max]]
  puts [format "%s_hold_wns_%s_ns %.3f" $mode $corner [worst_slack -corner $corner -min]]
}
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 3 \
  > $reports/5_place_${mode}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/5_place_${mode}_hold.rpt

# WORST PATHS
# Logic depth counts the cells between the launching and capturing registers or ports.
set summary [open $reports/5_place_${mode}_paths.txt w]
puts $summary "slack_ns depth startpoint endpoint"
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
                -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set cells {}
  foreach point [get_property $path points] {
    set instance [[get_property $point pin] instance]
    if {$instance ne "NULL"} {
      lappend cells [get_full_name $instance]
    }
  }
  set cells [lsort -unique $cells]
  set depth [llength $cells]
  foreach pin [list $start $end] {
    if {[get_full_name [$pin instance]] in $cells} {
      incr depth -1
    }
  }
  puts $summary [format "%.3f %d %s %s" [get_property $path slack] $depth [get_full_name $start] \
                   [get_full_name $end]]
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_${mode}_electrical.rpt
