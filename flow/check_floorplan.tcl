source flow/common.tcl
set misses 0
proc figure {key value} {
  puts "$key $value"
}
proc miss {message} {
  global misses
  puts "MISS $message"
  incr misses
}
# A derivative's outline targets come from the environment, as its floorplan's settings do. Unset, each takes
# release 1.0's value.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set target_utilization [setting FLOORPLAN_UTILIZATION_PCT 48]
set target_channel [setting FLOORPLAN_CHANNEL 120]
set target_back_gap [setting FLOORPLAN_BACK_GAP 30]
set die_area_max [setting FLOORPLAN_DIE_AREA_MAX_UM2 ""]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

open_stage $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION AT FLOORPLAN
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(RESULTS_DIR)/2_floorplan.odb
set used 0.0
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
odb::dbDatabase_destroy $floorplan_db
set utilization [expr {100 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
figure floorplan_utilization_pct [format %.1f $utilization]
if {abs($utilization - $target_utilization) > 1.5} {
  miss "floorplan utilization is not near $target_utilization%"
}

# OUTLINE
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
figure die_area_um2 [format %.0f $die_area]
if {$die_area_max ne "" && $die_area > $die_area_max} {
  miss "die area [format %.0f $die_area] um2 is over $die_area_max um2"
}
set aspect [expr {double([$core dx]) / [$core dy]}]
figure core_width_um [format %.2f [microns [$core dx]]]
figure core_height_um [format %.2f [microns [$core dy]]]
figure core_aspect [format %.3f $aspect]
if {abs($aspect - 1.25) > 0.01} {
  miss "core aspect is not 1.25 with the long edge at the bottom"
}

# MACROS
# The expected orientations follow from the side of the macro that carries its signal pins.
set master [[ord::get_db] findMaster $sram_master]
set pin_top 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {SIGNAL CLOCK}} {
    set pin_top [expr {max($pin_top, [[$mterm getBBox] yMax])}]
  }
}
set pins_down [expr {$pin_top < [$master getHeight] / 2 ? "R0" : "MX"}]
set pins_up [expr {$pins_down eq "R0" ? "MX" : "R0"}]

set macros 0
set placement_errors 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  if {![regexp {^u_bank(\d)\.u_sram(\d)\.u_macro$} $name -> bank index]} {
    miss "macro $name is not a bank macro"
    continue
  }
  set box [$inst getBBox]
  set partner [$block findInst u_bank$bank.u_sram[expr {1 - $index}].u_macro]
  set partner_box [$partner getBBox]
  set upper [expr {[$box yMin] > [$partner_box yMin]}]
  set expected [expr {$upper ? $pins_down : $pins_up}]
  if {[$inst getOrient] ne $expected} {
    miss "$name is [$inst getOrient], expected $expected"
    incr placement_errors
  }
  if {$bank % 2 == 0 && [$box xMin] != [$core xMin] || $bank % 2 == 1 && [$box xMax] != [$core xMax]} {
    miss "$name is not flush with its core edge"
    incr placement_errors
  }
  if {$upper} {
    set channel [microns [expr {[$box yMin] - [$partner_box yMax]}]]
    figure channel_bank${bank}_um [format %.2f $channel]
    if {abs($channel - $target_channel) > 10} {
      miss "bank $bank channel is not about $target_channel um"
    }
  }
  if {$bank >= 2 && $upper && [$box yMax] != [$core yMax]} {
    miss "$name is not flush with the top core edge"
    incr placement_errors
  }
  if {$bank < 2 && $upper} {
    set above [$block findInst u_bank[expr {$bank + 2}].u_sram$index.u_macro]
    set over [$block findInst u_bank[expr {$bank + 2}].u_sram[expr {1 - $index}].u_macro]
    set gap [microns [expr {min([[$above getBBox] yMin], [[$over getBBox] yMin]) - [$box yMax]}]]
    figure back_gap_bank${bank}_um [format %.2f $gap]
    if {abs($gap - $target_back_gap) > 1} {
      miss "banks $bank and [expr {$bank + 2}] are not $target_back_gap um apart"
    }
  }
}
figure macros $macros
figure macro_placement_errors $placement_errors
if {$macros != 8} {
  miss "$macros macros, expected 8"
}

# KEEP-OUTS
# Each macro needs a hard blockage at least 10 um beyond it on every side inside the core.
set keepouts 0
set mouths 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr mouths
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {10 * [$block getDbUnitsPerMicron]}]
  set x0 [expr {max([$core xMin], [$box xMin] - $margin)}]
  set y0 [expr {max([$core yMin], [$box yMin] - $margin)}]
  set x1 [expr {min([$core xMax], [$box xMax] + $margin)}]
  set y1 [expr {min([$core yMax], [$box yMax] + $margin)}]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
      incr keepouts
      break
    }
  }
}
figure macro_keepouts $keepouts
figure channel_mouth_blockages $mouths
if {$keepouts != $macros} {
  miss "[expr {$macros - $keepouts}] macros lack a keep-out"
}
if {$mouths != 4} {
  miss "$mouths soft blockages at the channel mouths, expected 4"
}

# PIN SIDES AND ORDER
set lowest_macro [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set lowest_macro [expr {min($lowest_macro, [[$inst getBBox] yMin])}]
  }
}
set bottom {}
set left 0
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
  set box [$bterm getBBox]
  set name [$bterm getName]
  if {[regexp {^(load|req|res)_} $name]} {
    if {[$box yMin] == [$die yMin]} {
      lappend bottom [list [$box xMin] $name]
    } else {
      miss "stream pin $name is not on the bottom edge"
      incr misplaced
    }
  } elseif {[$box xMin] == [$die xMin] && [$box yMax] < $lowest_macro} {
    incr left
  } else {
    miss "pin $name is not on the left edge below the macro column"
    incr misplaced
  }
}
figure bottom_pins [llength $bottom]
figure left_pins $left
figure misplaced_pins $misplaced

set expected {}
foreach stream {load req res} width {128 107 46} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend expected "${stream}_data\[$bit\]"
  }
  lappend expected ${stream}_valid ${stream}_ready
}
set actual {}
foreach pin [lsort -integer -index 0 $bottom] {
  lappend actual [lindex $pin 1]
}
set order_errors 0
foreach want $expected have $actual {
  if {$want ne $have} {
    incr order_errors
  }
}
figure bottom_order_errors $order_errors
if {$order_errors} {
  miss "bottom pins are out of the transform block's order"
}

# SCAN
set flops 0
set scan_flops 0
set open_enables 0
set stitched 0
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  incr flops
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} continue
  incr scan_flops
  if {[$enable getNet] eq "NULL"} {
    incr open_enables
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    incr stitched
  }
}
figure flops $flops
figure scan_flops $scan_flops
figure open_scan_enables $open_enables
if {$scan_flops != $flops || $flops == 0} {
  miss "[expr {$flops - $scan_flops}] flops are not scan flops"
}
if {$open_enables} {
  miss "$open_enables scan enables are open"
}
if {$stitched == 0} {
  figure scan_chains not_stitched
} elseif {$stitched == $scan_flops} {
  figure scan_chains stitched_unverified
} else {
  figure scan_chains partly_stitched
  miss "[expr {$scan_flops - $stitched}] of $scan_flops scan inputs are open"
}

# LAYERS
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
figure signal_layers $lowest-$highest
if {$highest ne "Metal5" || $lowest ni {Metal1 Metal2}} {
  miss "signals may route on $lowest to $highest, not within Metal1 to Metal5"
}
set topmetal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr topmetal2
      }
    }
  }
}
figure topmetal2_shapes $topmetal2
if {$topmetal2} {
  miss "the grid uses TopMetal2"
}

if {$misses} {
  puts "check_floorplan FAIL $misses"
  exit 1
}
puts "check_floorplan PASS"
