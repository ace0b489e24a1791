# ECO
# Release 4.0 runs the released ECO rounds, then a round of its own for slew. The released rounds buffer a driver only
# where its load nears the capacitance limit. In the build with the held word, a size-1 gate of a bank writer drove
# a 530 um wire at 2.71 ns of slew at the slow corner, against the Liberty limit of 2.51 ns, with its load under the
# capacitance limit (run r27).
source flow/eco.tcl

# SLEW
# Every signal net with a pin above 95% of the slow Liberty's slew limit gets a buffer beside its driver that takes
# all its loads, so the long wire hangs on the buffer.
proc slew_limit {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> limit]} {
    fail "$path has no default_max_transition"
  }
  return $limit
}

proc slow_slew_drivers {limit} {
  sta::worst_slack_cmd max
  set drivers [dict create]
  foreach pin [get_pins -hierarchical *] {
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} continue
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
    if {$slew <= 0.95 * $limit * 1e-9} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        dict set drivers [$net getName] $driver
      }
    }
  }
  return [dict values $drivers]
}

proc buffer_driver {iterm name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [$iterm getNet]
  set output [odb::dbNet_create $block ${name}_out]
  foreach sink [$net getITerms] {
    if {$sink eq $iterm} continue
    $sink disconnect
    $sink connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
}

set limit [slew_limit $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set drivers [slow_slew_drivers $limit]
puts "eco_slew_drivers [llength $drivers]"
foreach driver $drivers {
  puts "eco_slew_driver [[$driver getInst] getName]/[[$driver getMTerm] getName] [[$driver getNet] getName]"
}
if {[llength $drivers]} {
  set before [snapshot]
  global_route -start_incremental
  set count 0
  foreach driver $drivers {
    buffer_driver $driver eco_slew_buffer_[incr count]
  }

  # The buffers go to legal sites before the hold repair, whose parasitics come from the incremental global route,
  # which cannot reach the pins of a cell left at its driver's pin (DRT-0073, run r27).
  legalize_new_cells $before
  repair_timing -hold -hold_margin 0.11 -setup_margin 0.1
  report_figures eco_slew_repaired
  legalize_new_cells $before
  clear_touched_wires $before eco_slew
  global_route -end_incremental -congestion_report_file $reports/6_6_eco_slew_congestion.rpt
  set route_args [list -output_drc $reports/6_6_eco_slew_drc.rpt -verbose 1]
  lassign [route_with_antennas $route_args $reports/6_6_eco_slew_antennas.log] antenna_rounds antenna_nets
  set markers [violations $reports/6_6_eco_slew_drc.rpt]
  puts "eco_slew_antenna_repair_rounds $antenna_rounds"
  puts "eco_slew_antenna_violations $antenna_nets"
  puts "eco_slew_route_drc_markers $markers"
  global_connect
  save_stage 6_6_eco
  extract $results/6_6_eco.odb 6_6_eco_slew
  report_figures eco_slew
  puts "eco_slew_drivers_left [llength [slow_slew_drivers $limit]]"

  # RESULT
  report_checks -path_delay min -corner slow -group_path_count 5 -digits 3 > $reports/6_6_eco_hold_slow.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/6_6_eco_hold_fast.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $reports/6_6_eco_setup_slow.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_6_eco_electrical.rpt
  check_placement -verbose
  check_supplies

  # CHECKS
  check_routed
  if {$markers} {
    fail "$markers DRC markers after the slew round's route, in $reports/6_6_eco_slew_drc.rpt"
  }
  if {$antenna_nets} {
    fail "$antenna_nets nets break the antenna rule"
  }
}
