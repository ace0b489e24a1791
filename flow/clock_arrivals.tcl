source flow/common.tcl
source flow/view_corners.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
set_thread_count 4
read_corner_libraries $corner
read_db $::env(RESULTS_DIR)/final.odb

# SIGN-OFF CONSTRAINTS
# The mode's SDC is read as sign-off reads it. Parasitics come first, because its port budgets ask for clock
# arrivals, and are read again after it, because a load set after an arrival is otherwise timed wrongly.
set spef [corner_spef $views $corner]
read_spef $spef
set ::clock_tree_built 1
read_sdc [mode_sdc $mode]
read_spef $spef
set_propagated_clock [all_clocks]

# REGISTER ARRIVALS
# The rising clock at each register's clock pin, midway between the early and the late arrival so that the derates
# cancel. Macros are left out, as sign-off leaves them out of the mean. A register that its clock reaches inverted
# or not at all is left out too.
sta::worst_slack_cmd max
set file [open $views/checks/arrivals_${mode}_$corner.tsv w]
set count 0
foreach pin [sta::all_registers -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        dict lappend times $clock [$path arrival]
      }
    }
    $paths finish
  }
  dict for {clock values} $times {
    set arrival [expr {1e9 * ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    puts $file [format "%s\t%s\t%.6f" $clock [get_full_name $pin] $arrival]
    incr count
  }
}
close $file
puts "arrivals_written $mode $corner $count"
