source flow/common.tcl
set ::clock_tree_built 1
open_stage $::env(RESULTS_DIR)/6_5_route.odb
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set dbu [$block getDbUnitsPerMicron]

# EXTRACTION
# The kit's OpenRCX rules and via resistances, as the sign-off extraction uses them, in a separate session.
proc extract {odb name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_figures {prefix} {
  foreach corner {slow fast} {
    puts [format "%s_setup_wns_%s_ns %.3f" $prefix $corner [worst_slack -corner $corner -max]]
    puts [format "%s_hold_wns_%s_ns %.3f" $prefix $corner [worst_slack -corner $corner -min]]
    puts [format "%s_hold_tns_%s_ns %.3f" $prefix $corner [total_negative_slack -corner $corner -min]]
  }
  puts "${prefix}_max_slew_violations [sta::max_slew_violation_count]"
  puts "${prefix}_max_capacitance_violations [sta::max_capacitance_violation_count]"
}

# Register clock pins whose slew at the worst loaded corner exceeds the limit, by the net that drives them.
proc slow_clock_pins {limit} {
  set found {}
  sta::worst_slack_cmd max
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [[lindex [$pin vertices] 0] slew rise max]
    if {$slew > $limit * 1e-9} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend found [[$iterm getNet] getName] $iterm
    }
  }
  return $found
}

proc location {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SNAPSHOT
# Every instance's master and place, and every net's pins, so that the nets touched by the repairs can be found.
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set state net [$net getName] [lsort $pins]
  }
  return $state
}

extract $::env(RESULTS_DIR)/6_5_route.odb 6_6_eco_before
report_figures eco_before

# CLOCK LEAVES
# A few leaf buffers of the register tree stand hundreds of microns from their registers, and the long leaf wire
# breaks the clock-pin slew limit of 150 ps at the typical corner. The far registers get a buffer of their own at
# their centre, one for each group within 100 um. The limit is judged at the slow corner, where the slew is larger.
set before [snapshot]
set leaf_buffers 0
dict for {net_name iterms} [slow_clock_pins 0.12] {
  set net [$block findNet $net_name]
  set groups {}
  set left $iterms
  while {[llength $left]} {
    lassign [location [lindex $left 0]] x0 y0
    set group {}
    set rest {}
    foreach iterm $left {
      lassign [location $iterm] x y
      if {abs($x - $x0) + abs($y - $y0) <= 100 * $dbu} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend groups $group
    set left $rest
  }
  foreach group $groups {
    set x 0
    set y 0
    foreach iterm $group {
      lassign [location $iterm] xi yi
      incr x $xi
      incr y $yi
    }
    set name clock_leaf_[incr leaf_buffers]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
  }
}
puts "clock_leaf_buffers $leaf_buffers"

# DATA REPAIR
# Capacitance and slew keep a margin of 15% against the extracted loads. Hold keeps 0.1 ns, since the new cells'
# own wires are unknown until they are routed.
repair_design -cap_margin 15 -slew_margin 15
repair_timing -hold -hold_margin 0.1 -setup_margin 0.1
report_figures eco_repaired

# PLACEMENT
# Only new and resized cells move. The others are locked while the placer legalizes.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before inst $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before inst $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ROUTING
# Every net that changed its pins, or has a pin on a cell that moved or changed, loses its wires and is routed again.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before inst $name] || [dict get $before inst $name] ne $now} {
    dict set moved $name 1
  }
}
set rerouted 0
global_route -start_incremental
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  set touched 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    lappend pins $inst_name/[[$iterm getMTerm] getName]
    if {[dict exists $moved $inst_name]} {
      set touched 1
    }
  }
  set name [$net getName]
  if {!$touched && (![dict exists $before net $name] || [dict get $before net $name] ne [lsort $pins])} {
    set touched 1
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted $touched
}
puts "eco_moved_cells [dict size $moved]"
puts "eco_rerouted_nets $rerouted"
global_route -end_incremental -congestion_report_file $reports/6_6_eco_congestion.rpt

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

set route_args [list -output_drc $reports/6_6_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $reports/6_6_eco_antennas.log]
set markers [violations $reports/6_6_eco_drc.rpt]
puts "eco_antenna_repair_rounds $round"
puts "eco_antenna_violations $antenna_nets"
puts "eco_route_drc_markers $markers"
global_connect
check_placement -verbose
check_supplies

# RESULT
save_stage 6_6_eco
extract $::env(RESULTS_DIR)/6_6_eco.odb 6_6_eco_after
report_figures eco_after
report_checks -path_delay min -corner slow -group_path_count 5 -digits 3 > $reports/6_6_eco_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/6_6_eco_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_6_eco_electrical.rpt

# CHECKS
if {![design_is_routed]} {
  fail "the design has unrouted nets"
}
if {$markers} {
  fail "$markers DRC markers after the ECO route, in $reports/6_6_eco_drc.rpt"
}
if {$antenna_nets} {
  fail "$antenna_nets nets break the antenna rule"
}
