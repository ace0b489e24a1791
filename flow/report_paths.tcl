source flow/common.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# INPUTS
set mode [setting REPORT_MODE func]
set corner [setting REPORT_CORNER slow]
set odb [setting REPORT_ODB $::env(RESULTS_DIR)/final.odb]
set spef [setting REPORT_SPEF $::env(RESULTS_DIR)/final.spef]
set grt_odb [setting REPORT_GRT_ODB $::env(RESULTS_DIR)/6_4_grt.odb]
if {$mode ni {func shift}} {
  fail "REPORT_MODE is $mode, not func or shift"
}
foreach file [list $odb $spef $grt_odb] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
puts "database $odb"
puts "parasitics $spef"
puts "mode $mode"
puts "corner $corner"

# LIBRARIES
# One corner a session. The port delays refer to the register nearest the mean clock arrival, and with two corners
# loaded that register is chosen for both at once.
set libraries [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib_dir/${sram_master}_slow_1p08V_125C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib_dir/${sram_master}_fast_1p32V_m55C.lib]]
if {![dict exists $libraries $corner]} {
  fail "REPORT_CORNER is $corner, not slow or fast"
}
set_thread_count 2
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $odb

# PARASITICS AND CONSTRAINTS
# The SPEF goes in ahead of the SDC, which refers the port delays to the register nearest the mean extracted clock
# arrival.
read_spef $spef
set ::clock_tree_built 1
read_sdc [setting MODE_SDC_DIR constraints]/$mode.sdc
set_propagated_clock [all_clocks]
puts "worst_setup_slack_ns [format %.3f [worst_slack -max]]"
puts "worst_hold_slack_ns [format %.3f [worst_slack -min]]"

# PATH BREAKDOWN
# Clock latency and arrival at the launching pin, from the clock lines of the path's own report. For a port this is
# the input delay's reference pin, or the bare clock edge without one.
proc launch_clock {end start_name} {
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_digits 6
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set edge 0.0
  set previous 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
      set edge $time
      set previous $time
    } elseif {[regexp {input external delay} $line]} {
      return [list [expr {($previous - $edge) * 1e-9}] [expr {$previous * 1e-9}]]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]?\s*(\S+)} $line -> delay time pin]} {
      if {$pin eq $start_name} {
        return [list [expr {($previous - $edge) * 1e-9}] [expr {$previous * 1e-9}]]
      }
      set previous $time
    }
  }
  fail "no launch clock in the report of the path from $start_name"
}

# Slack, levels, clock latencies at both ends, start delay, cell and wire delay, dominant term and the end names.
# A setup check loses when the capture clock is early and a hold check when it is late, and only that loss counts
# as skew in the dominant term.
proc breakdown {end} {
  set start [get_property $end startpoint]
  set start_name [get_full_name $start]
  set points [get_property $end points]

  if {[$start is_top_level_port]} {
    set kind input
  } elseif {[[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock]} {
    set kind macro
  } else {
    set kind register
  }
  lassign [launch_clock $end $start_name] launch launch_arrival
  set capture [$end target_clk_delay]
  set start_delay [expr {[[lindex $points 0] arrival] - $launch_arrival}]

  set cells 0.0
  set wires 0.0
  set levels 0
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set delay [expr {[$point arrival] - [$previous arrival]}]
    if {[[$point pin] is_driver]} {
      set cells [expr {$cells + $delay}]
      incr levels
    } else {
      set wires [expr {$wires + $delay}]
    }
    set previous $point
  }

  set lost_to_skew [expr {[$end min_max] eq "max" ? $launch - $capture : $capture - $launch}]
  if {$kind eq "register"} {
    set terms [list logic [expr {$start_delay + $cells}] wire $wires skew $lost_to_skew]
  } else {
    set terms [list $kind $start_delay logic $cells wire $wires skew $lost_to_skew]
  }
  set dominant [lindex [lsort -real -decreasing -stride 2 -index 1 $terms] 0]

  return [list [$end slack] $levels $launch $capture $kind $start_delay $cells $wires $dominant \
    $start_name [get_full_name [get_property $end endpoint]]]
}

# WORST PATHS
# Five paths a side, to distinct endpoints, over all path groups.
foreach {side check} {max setup min hold} {
  puts ""
  puts [format "%-6s %7s %6s %7s %8s %7s %-15s %7s %7s  %s" \
    $check slack levels launch capture skew "start delay" cells wires dominant]
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  set rank 0
  foreach end [lrange $ends 0 4] {
    incr rank
    lassign [breakdown $end] slack levels launch capture kind start_delay cells wires dominant start_name end_name
    puts [format "%-6d %7s %6d %7s %8s %7s %-8s %6s %7s %7s  %s" $rank [ns $slack] $levels [ns $launch] \
      [ns $capture] [ns [expr {$capture - $launch}]] $kind [ns $start_delay] [ns $cells] [ns $wires] $dominant]
    puts "       from $start_name"
    puts "       to   $end_name"
  }
}

# CONGESTION
# The global router stores the track count and usage of every gcell and layer in its database. The usage includes
# the tracks that the layer adjustment holds back and those under obstructions, so crowding is taken over the tracks
# that the adjustment leaves, and gcells under a macro, whose lower layers are blocked, are left out of it. Overflow
# counts every gcell.
set grt_db [odb::dbDatabase_create]
odb::read_db $grt_db $grt_odb
set grt_block [[$grt_db getChip] getBlock]
set grid [$grt_block getGCellGrid]
if {$grid eq "NULL"} {
  fail "$grt_odb holds no global route grid"
}
set die [$grt_block getDieArea]
set grid_x [concat [$grid getGridX] [$die xMax]]
set grid_y [concat [$grid getGridY] [$die yMax]]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
set microns [$grt_block getDbUnitsPerMicron]

# Gcells under a macro
foreach inst [$grt_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set first_column [expr {max(0, [lsearch -sorted -integer -bisect $grid_x [$box xMin]])}]
  set last_column [expr {[lsearch -sorted -integer -bisect $grid_x [expr {[$box xMax] - 1}]]}]
  set first_row [expr {max(0, [lsearch -sorted -integer -bisect $grid_y [$box yMin]])}]
  set last_row [expr {[lsearch -sorted -integer -bisect $grid_y [expr {[$box yMax] - 1}]]}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set under_macro($column,$row) 1
    }
  }
}

# The most crowded window of 5 x 5 gcells on each layer
set window 5
puts ""
puts "global_route_database $grt_odb"
set pitch [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / double($microns)}]
puts [format "gcells %d x %d, %.1f um" $columns $rows $pitch]
puts [format "%-9s %10s %8s %11s %9s  %s" layer adjustment overflow full_gcells crowding "window (um)"]
set total_overflow 0
set most_crowded {}
foreach layer [[$grt_db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set adjustment [$layer getLayerAdjustment]
  set overflow 0
  set full 0
  set tracks 0
  array unset crowding
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set capacity [$grid getCapacity $layer $column $row]
      set usage [$grid getUsage $layer $column $row]
      set tracks [expr {$tracks + $capacity}]
      if {$usage > $capacity} {
        set overflow [expr {$overflow + $usage - $capacity}]
      }
      set left [expr {floor($capacity * (1 - $adjustment))}]
      if {$left <= 0 || [info exists under_macro($column,$row)]} continue
      set crowding($column,$row) [expr {($usage - $capacity + $left) / $left}]
      if {$crowding($column,$row) >= 1} {
        incr full
      }
    }
  }
  if {$tracks == 0} continue
  set total_overflow [expr {$total_overflow + $overflow}]

  set best {-1 0 0}
  for {set column 0} {$column <= $columns - $window} {incr column} {
    for {set row 0} {$row <= $rows - $window} {incr row} {
      set sum 0.0
      for {set x $column} {$x < $column + $window && $sum >= 0} {incr x} {
        for {set y $row} {$y < $row + $window} {incr y} {
          if {![info exists crowding($x,$y)]} {
            set sum -1
            break
          }
          set sum [expr {$sum + $crowding($x,$y)}]
        }
      }
      if {$sum / ($window * $window) > [lindex $best 0]} {
        set best [list [expr {$sum / ($window * $window)}] $column $row]
      }
    }
  }
  lassign $best mean column row
  set region [format "(%.1f, %.1f) to (%.1f, %.1f)" \
    [expr {[lindex $grid_x $column] / double($microns)}] [expr {[lindex $grid_y $row] / double($microns)}] \
    [expr {[lindex $grid_x [expr {$column + $window}]] / double($microns)}] \
    [expr {[lindex $grid_y [expr {$row + $window}]] / double($microns)}]]
  puts [format "%-9s %10.2f %8d %11d %9.2f  %s" [$layer getName] $adjustment $overflow $full $mean $region]
  if {![llength $most_crowded] || $mean > [lindex $most_crowded 0]} {
    set most_crowded [list $mean [$layer getName] $region]
  }
}
puts "total_overflow $total_overflow"
lassign $most_crowded mean layer_name region
puts [format "most_crowded %s %s um, %.0f%% of the tracks left after adjustment" \
  $layer_name $region [expr {100 * $mean}]]
