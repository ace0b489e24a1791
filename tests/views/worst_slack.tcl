source flow/common.tcl
source flow/view_corners.tcl
set mode $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)
set constraints $::env(SLACK_SDC)
set views $::env(VIEWS_DIR)
set_thread_count 4
read_corner_libraries $corner
read_db $::env(RESULTS_DIR)/final.odb
set spef [corner_spef $views $corner]

# CONSTRAINTS
# The sign-off SDC asks for clock arrivals while it is read, so the parasitics come first and are read again after
# it, as sign-off reads them. The stand-alone SDC holds no such call.
if {$constraints eq "signoff"} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc [mode_sdc $mode]
} elseif {$constraints eq "standalone"} {
  read_sdc $views/tupelo_mip_$mode.sdc
} else {
  fail "SLACK_SDC is '$constraints', expected signoff or standalone"
}
read_spef $spef
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# WORST PATHS
set file [open $views/checks/slack_${constraints}_${mode}_$corner.tsv w]
foreach {check side} {setup max hold min} {
  set end [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  if {$end eq ""} {
    fail "no $check path in $mode at the $corner corner"
  }
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  puts $file [format "%s\t%.6f\t%s\t%s" $check [get_property $end slack] $start $finish]
  puts [format "%s %s %s %s slack %.4f ns from %s to %s" $constraints $mode $corner $check [get_property $end slack] \
          $start $finish]
}
close $file
