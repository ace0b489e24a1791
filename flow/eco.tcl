source flow/common.tcl
set ::clock_tree_built 1
open_stage $::env(RESULTS_DIR)/6_5_route.odb

# EXTRACTION
# The kit's OpenRCX rules and via resistances, as the sign-off extraction uses them, in a separate session.
# The rules are nominal only. Sign-off times the slow corner with 12% more capacitance and the fast corner with 12%
# less, for the spread of the kit's max and min rule sets, so each corner here reads the SPEF with its capacitance
# unit scaled alike. A nominal SPEF at both corners reads hold at the macro inputs about 0.05 ns better than sign-off
# does, because the long macro clock branch gains more delay from the extra capacitance than the data paths do.
proc extract {odb name} {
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


# CLOCK LEAVES
# A leaf buffer whose registers see a clock-pin slew near the limit of 150 ps at the typical corner, judged here at
# the slow corner with 0.12 ns, is sized up one step, which moves its group's arrival by a few picoseconds. Where
# the driver is no buffer or is already the largest, the far registers get a buffer of their own at their centre,
# one for each group within 100 um. It takes its input from the net ahead of the leaf buffer, so the far registers
# gain no stage of delay, since several of them sit on port paths.
proc add_clock_leaves {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaf_buffers 0
  set upsized 0
  dict for {net_name iterms} [slow_clock_pins 0.12] {
    set net [$block findNet $net_name]
    set source $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
        set source [[$driver findITerm A] getNet]
      }
    }
    if {$driver ne "" && [regexp {^sg13g2_buf_(\d+)$} [[$driver getMaster] getName] -> size] && $size < 16} {
      $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_[expr {$size * 2}]]
      incr upsized
      continue
    }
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
      set loads [llength [lsearch -all -exact [lmap iterm [$source getITerms] {$iterm isInputSignal}] 1]]
      [$inst findITerm A] connect [expr {$loads < 8 ? $source : $net}]
      [$inst findITerm X] connect $output
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
    }
  }
  puts "clock_leaf_buffers $leaf_buffers"
  puts "clock_leaf_drivers_upsized $upsized"
}

# CLOCK GROUPS
# The tree stage balanced the register groups below the clock gates on the placement estimate, and routing moves
# some of them by up to 0.2 ns, mostly at the far ends of the trunk. In the first round, a gate driver whose group
# arrives more than 0.05 ns from the median at the slow corner is sized one step, down when the group is early and
# up when it is late. Finer schemes were tried and dropped: changes here reroute the driver's nets, and groups whose
# driver went to sg13g2_buf_1, or that gained a buffer stage, came out up to 0.2 ns later than predicted.
proc clock_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match clock_drive_* [$inst getName]]} continue
    set pins {}
    set nets [list [[$inst findITerm X] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
          lappend nets [[$load findITerm X] getNet]
        } else {
          lappend pins [$load getName]/[[$iterm getMTerm] getName]
        }
      }
    }
    dict set groups [$inst getName] $pins
  }
  return $groups
}

proc clock_group_means {groups} {
  lassign [::clock_arrival::measure core_clk] name arrivals means
  set result {}
  dict for {driver pins} $groups {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [dict get $arrivals [get_pins $pin] slow]}]
    }
    lappend result [list $driver [expr {$sum / [llength $pins] * 1e9}]]
  }
  return [lsort -real -index 1 $result]
}

proc balance_clock_groups {prefix} {
  set block [ord::get_db_block]
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set means [clock_group_means [clock_groups]]
  set median [lindex $means [expr {[llength $means] / 2}] 1]
  puts [format "${prefix}_clock_groups %d earliest %.3f median %.3f latest %.3f" [llength $means] \
          [lindex $means 0 1] $median [lindex $means end 1]]
  set resized 0
  foreach entry $means {
    lassign $entry driver mean
    set inst [$block findInst $driver]
    set size [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$mean < $median - 0.05 && $size > 0} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size - 1}]]]
      incr resized
    } elseif {$mean > $median + 0.05 && $size >= 0 && $size < [llength $sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
      incr resized
    }
  }
  puts "${prefix}_clock_drivers_resized $resized"
}

# LEAF TRIM
# Sign-off's slow corner, with 12% more wire capacitance, spreads core_clk wider than the group balance above
# judges, because the far trunk ends gain the most. Once the first round is routed and extracted, each leaf buffer
# whose registers arrive more than 0.08 ns from the median register at the slow corner is sized one step toward it,
# or else the gate driver ahead of it. A step is kept only where the timer, on the extracted wires, moves the
# registers toward the median: a larger leaf slows a small driver by its input load, and a smaller leaf with one or
# two registers speeds up its driver more than it slows itself.
proc slow_mean {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set sum [expr {$sum + [dict get $arrival core_clk slow]}]
  }
  return [expr {$sum / [llength $pins] * 1e9}]
}

proc register_pins_below {inst arrivals} {
  set pins {}
  set nets [list [[$inst findITerm X] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm X] getNet]
        continue
      }
      set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      if {[dict exists $arrivals $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc trim_clock_leaves {prefix} {
  set block [ord::get_db_block]
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  lassign [::clock_arrival::measure core_clk] name arrivals means
  set times {}
  dict for {pin corners} $arrivals {
    lappend times [expr {[dict get $corners slow] * 1e9}]
  }
  set times [lsort -real $times]
  set median [lindex $times [expr {[llength $times] / 2}]]
  puts [format "${prefix}_clock_registers %d earliest %.3f median %.3f latest %.3f" [llength $times] \
          [lindex $times 0] $median [lindex $times end]]

  set candidates {}
  foreach inst [$block getInsts] {
    if {![regexp {^clock_(tap|leaf)_\d+$} [$inst getName]]} continue
    set pins [register_pins_below $inst $arrivals]
    if {![llength $pins]} continue
    set mean [slow_mean $pins]
    if {abs($mean - $median) > 0.08} {
      lappend candidates [list $inst [expr {abs($mean - $median)}] [expr {$mean > $median ? 1 : -1}]]
    }
  }

  set kept 0
  set tried 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate leaf offset step
    set driver [[[$leaf findITerm A] getNet] getFirstOutput]
    set choices [list $leaf]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      lappend choices [$driver getInst]
    }
    foreach inst $choices {
      set master [[$inst getMaster] getName]
      set size [lsearch -exact $sizes $master]
      set next [expr {$size + $step}]
      if {$size < 0 || $next < 0 || $next >= [llength $sizes]} continue
      set pins [register_pins_below $inst $arrivals]
      set before [expr {abs([slow_mean $pins] - $median)}]
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $next]]
      set after [expr {abs([slow_mean $pins] - $median)}]
      incr tried
      if {$after < $before - 0.005} {
        puts [format "${prefix}_clock_trim %s %s to %s, %.3f to %.3f ns from the median" [$inst getName] $master \
                [lindex $sizes $next] $before $after]
        incr kept
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
  puts "${prefix}_clock_trim_candidates [llength $candidates]"
  puts "${prefix}_clock_trim_tried $tried"
  puts "${prefix}_clock_trim_kept $kept"
}

# CAPACITANCE
# The slow corner carries sign-off's capacitance, so every driver above 95% of its Liberty limit is repaired, which
# leaves room for the wires of the new cells. repair_design leaves the macro read-data nets alone, and several run
# about 260 um from the macro pin to the register. An overloaded buffer is sized up until its limit clears the load,
# and any other driver gets a buffer beside it, large enough for the load, that takes all its loads.
proc capacitance_limits {files} {
  set limits [dict create]
  foreach path $files {
    set file [open $path]
    set default 0
    while {[gets $file line] >= 0} {
      if {[regexp {default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        set default $value
      } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        dict set limits $cell "" $default
      } elseif {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        dict set limits $cell $pin $default
      } elseif {[regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        dict set limits $cell $pin $value
      }
    }
    close $file
  }
  return $limits
}

proc repair_heavy_nets {limits prefix} {
  set block [ord::get_db_block]
  set scene [sta::find_scene slow]
  set buffered 0
  set sized 0
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set terminal [[$iterm getMTerm] getName]
    if {[regexp {^(.*)\[\d+\]$} $terminal -> bus] && [dict exists $limits $master $bus]} {
      set limit [expr {[dict get $limits $master $bus] * 1e-12}]
    } elseif {[dict exists $limits $master $terminal]} {
      set limit [expr {[dict get $limits $master $terminal] * 1e-12}]
    } else {
      fail "no capacitance limit for $master/$terminal"
    }
    if {$limit <= 0 || [$net capacitance $scene max] <= 0.95 * $limit} continue
    set load [$net capacitance $scene max]
    if {[regexp {^sg13g2_buf_(\d+)$} $master -> size] && $size < 16} {
      while {$size < 16} {
        set size [expr {$size * 2}]
        if {[dict get $limits sg13g2_buf_$size X] * 1e-12 * 0.95 > $load} break
      }
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
      incr sized
    } else {
      set size 4
      while {$size < 16 && [dict get $limits sg13g2_buf_$size X] * 1e-12 * 0.95 <= $load} {
        set size [expr {$size * 2}]
      }
      set name ${prefix}_capacitance_buffer_[incr buffered]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_$size] $name]
      lassign [$iterm getAvgXY] found x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set db_net [$iterm getNet]
      set output [odb::dbNet_create $block ${name}_out]
      foreach sink [$db_net getITerms] {
        if {$sink eq $iterm} continue
        $sink disconnect
        $sink connect $output
      }
      [$buffer findITerm A] connect $db_net
      [$buffer findITerm X] connect $output
    }
  }
  puts "${prefix}_capacitance_buffers $buffered"
  puts "${prefix}_capacitance_upsized $sized"
}

# PLACEMENT
# Only new and resized cells move. The others are locked while the placer legalizes.
proc legalize_new_cells {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# Every net that changed its pins, or has a pin on a cell that moved or changed, loses its wires, so that the
# incremental global route and the detailed router route it again.
proc clear_touched_wires {before prefix} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before inst $name] || [dict get $before inst $name] ne $now} {
      dict set moved $name 1
    }
  }
  set rerouted 0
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
  puts "${prefix}_moved_cells [dict size $moved]"
  puts "${prefix}_rerouted_nets $rerouted"
}

# ROUNDS
# Each round starts the incremental global route before its first edit, so that the router follows every new cell
# and net; repairs against the extracted parasitics; legalizes; routes the touched nets; and extracts again. The
# first round also buffers the far clock leaves and balances the clock groups, and the second sizes the leaf
# buffers that are still far from the median. Hold is repaired to 0.11 ns, since a new cell's own wires are unknown
# until it is routed, and routing the second round's cells alone took about 1 ps from a 0.1 ns margin. repair_design
# is not used here: it counts the antenna diodes as fanout and splits such nets with the weakest buffer, whose wire
# it cannot see yet. The second round repairs what the first round's new wires brought, now that they are extracted.
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
extract $results/6_5_route.odb 6_6_eco_0
report_figures eco_0
set limits [capacitance_limits [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_lib_dir/${sram_master}_slow_1p08V_125C.lib]]
# ECO_ROUNDS adds rounds of capacitance and hold repair alone after the second, for a net that the second round's
# routing lengthens past its limit.
set rounds 2
if {[info exists ::env(ECO_ROUNDS)] && $::env(ECO_ROUNDS) ne ""} {
  set rounds $::env(ECO_ROUNDS)
}
# ECO_SETUP_MARGIN, where set, repairs setup against the extracted wires in each round ahead of hold, for a long net
# that detailed routing made slower than global routing had estimated.
set setup_margin ""
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
set round 0
set markers 0
set antenna_nets 0
while {$round < $rounds} {
  incr round
  set prefix eco_$round
  set before [snapshot]
  global_route -start_incremental
  if {$round == 1} {
    add_clock_leaves
    balance_clock_groups $prefix
  } elseif {$round == 2} {
    trim_clock_leaves $prefix
  }
  repair_heavy_nets $limits $prefix
  if {$setup_margin ne ""} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  }
  repair_timing -hold -hold_margin 0.11 -setup_margin 0.1
  report_figures ${prefix}_repaired
  legalize_new_cells $before
  clear_touched_wires $before $prefix
  global_route -end_incremental -congestion_report_file $reports/6_6_${prefix}_congestion.rpt
  set route_args [list -output_drc $reports/6_6_${prefix}_drc.rpt -verbose 1]
  lassign [route_with_antennas $route_args $reports/6_6_${prefix}_antennas.log] antenna_rounds antenna_nets
  set markers [violations $reports/6_6_${prefix}_drc.rpt]
  puts "${prefix}_antenna_repair_rounds $antenna_rounds"
  puts "${prefix}_antenna_violations $antenna_nets"
  puts "${prefix}_route_drc_markers $markers"
  global_connect
  save_stage 6_6_eco
  extract $results/6_6_eco.odb 6_6_eco_$round
  report_figures $prefix
  set means [clock_group_means [clock_groups]]
  puts [format "${prefix}_clock_group_means %.3f to %.3f" [lindex $means 0 1] [lindex $means end 1]]
}
puts "eco_rounds $round"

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
  fail "$markers DRC markers after the ECO route, in $reports/6_6_${prefix}_drc.rpt"
}
if {$antenna_nets} {
  fail "$antenna_nets nets break the antenna rule"
}
