source flow/common.tcl
set ::clock_tree_built 1
open_stage $::env(RESULTS_DIR)/7_1_counter_clear.odb
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# EXTRACTION
# The kit's rules in a session of their own, read with sign-off's corner capacitance: 12% more at the slow corner
# and 12% less at the fast one.
proc read_extracted {odb name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
  set file [open $spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      fail "$spef has no capacitance unit of 1 PF to scale"
    }
    set corner_spef $::env(RESULTS_DIR)/${name}_$corner.spef
    set file [open $corner_spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $corner_spef
    file delete $corner_spef
  }
}

# THE CHANGE
# Its cells carry the names that the ECO gave them. Its endpoints are the register and clock-gate inputs that one of
# them drives.
proc change_endpoints {} {
  set pins {}
  foreach cell [get_cells {counter_clear_* u_regs.counter_clear* u_counters.clear_seen*}] {
    foreach driver [get_pins -of_objects $cell -filter "direction==output"] {
      foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
        set master [get_property [get_cells -of_objects $load] ref_name]
        if {[regexp {^sg13g2_(sdf|df|dll|slgcp|lgcp)} $master]} {
          lappend pins $load
        }
      }
    }
  }
  return $pins
}

proc report_figures {prefix} {
  foreach corner {slow fast} {
    puts [format "%s_setup_wns_%s_ns %.3f" $prefix $corner [worst_slack -corner $corner -max]]
    puts [format "%s_hold_wns_%s_ns %.3f" $prefix $corner [worst_slack -corner $corner -min]]
  }
  set hold 1e9
  foreach pin [change_endpoints] {
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }

  # The flow's constraints leave test_mode free, which times the AXI reset port through the reset mux into the
  # clear logic. Setup of the change is read in functional mode, where that mux selects the reset register.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set setup 1e9
  foreach pin [change_endpoints] {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  unset_case_analysis [get_ports {test_mode scan_en}]
  puts [format "%s_change_endpoints %d" $prefix [llength [change_endpoints]]]
  puts [format "%s_change_setup_func_ns %.3f" $prefix $setup]
  puts [format "%s_change_hold_ns %.3f" $prefix $hold]
  puts "${prefix}_max_slew_violations [sta::max_slew_violation_count]"
  puts "${prefix}_max_capacitance_violations [sta::max_capacitance_violation_count]"
}

# HOLD
# Every endpoint of the change keeps the 0.11 ns of hold that the released post-route stage aimed at. A short one
# gets a delay cell in front of its pin, so that only the new net to that pin is rerouted and the released paths
# that share the driver keep their timing.
set hold_aim 0.11
proc repair_hold {prefix} {
  global hold_aim
  set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set inserted 0
  foreach pin [change_endpoints] {
    set slack [get_property $pin slack_min]
    if {$slack >= $hold_aim} continue
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set name counter_clear_hold_[$iterm getId]
    set cell [odb::dbInst_create [ord::get_db_block] $delay_master $name]
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    set delayed [odb::dbNet_create [ord::get_db_block] ${name}_delayed]
    $iterm disconnect
    $iterm connect $delayed
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $delayed
    puts "hold_cell $name [get_full_name $pin] [format %.3f $slack]"
    incr inserted
  }
  puts "${prefix}_hold_cells $inserted"
  return $inserted
}

# Every instance's place and every net's pins, so that the touched nets can be found
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set state net [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $state
}

# ROUNDS
# Each round repairs against the extracted wires, legalizes the new cells with every other cell locked, reroutes
# the nets whose pins changed and extracts again. A round that finds nothing to repair ends the loop.
read_extracted $results/7_1_counter_clear.odb 7_1_counter_clear
report_figures counter_clear_routed
set round 0
set markers 0
set antenna_nets 0
while {$round < 2} {
  incr round
  set prefix counter_clear_repair_$round
  set before [snapshot]
  global_route -start_incremental
  set inserted [repair_hold $prefix]

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before inst [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  set rerouted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before inst $name] && [dict get $before inst $name] ne [list [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]} {
      fail "cell $name moved in the repair"
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    if {[dict exists $before net $name] && [dict get $before net $name] ne $pins} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  puts "${prefix}_changed_nets $rerouted"
  global_route -end_incremental -congestion_report_file $reports/7_2_${prefix}_congestion.rpt
  if {$inserted == 0} break

  set route_args [list -output_drc $reports/7_2_${prefix}_drc.rpt -verbose 1]
  lassign [route_with_antennas $route_args $reports/7_2_${prefix}_antennas.log] antenna_rounds antenna_nets
  set markers [violations $reports/7_2_${prefix}_drc.rpt]
  puts "${prefix}_antenna_violations $antenna_nets"
  puts "${prefix}_route_drc_markers $markers"
  global_connect
  save_stage 7_2_counter_clear_repair
  read_extracted $results/7_2_counter_clear_repair.odb 7_2_${prefix}
  report_figures $prefix
}
puts "counter_clear_repair_rounds $round"
save_stage 7_2_counter_clear_repair

# RESULT
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/7_2_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 3 > $reports/7_2_hold_slow.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $reports/7_2_setup_slow.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/7_2_electrical.rpt

# CHECKS
check_placement -verbose
check_supplies
check_routed
if {$markers} {
  fail "$markers DRC markers after the repair route"
}
if {$antenna_nets} {
  fail "$antenna_nets nets break the antenna rule"
}
set hold 1e9
foreach pin [change_endpoints] {
  set hold [expr {min($hold, [get_property $pin slack_min])}]
}
if {$hold < 0} {
  fail [format "an endpoint of the change misses hold by %.3f ns" $hold]
}
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
  fail "slew or capacitance limits are broken"
}
