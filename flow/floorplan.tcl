source flow/common.tcl

# SETTINGS
# A derivative gives its outline, channel and pin sizes in the environment (FLOORPLAN_*). Unset, each takes release
# 1.0's value, so the released floorplans do not change.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

open_stage $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIS FIGURES
# ABC leaves about one buffer for every three or four logic cells on this kit. They are removed before the area is counted,
# and repair puts back the ones that timing needs. Logic cells leave out buffers, ties and macros.
set synth_cells [llength [$block getInsts]]
set synth_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
remove_buffers

set cell_area 0.0
set macro_area 0.0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {![string match sg13g2_tie* [$master getName]]} {
      incr logic_cells
    }
  }
}
puts "synth_cells $synth_cells"
puts "synth_logic_cells $logic_cells"
puts [format "synth_cell_area_um2 %.0f" $synth_area]
puts [format "logic_cell_area_um2 %.0f" $cell_area]
puts [format "macro_area_um2 %.0f" $macro_area]

# OUTLINE
# The outline was fixed at RTL freeze and is not derived again from each synthesis; a derivative states its own.
# The margins put the core origin on the signal tracks and the rows on the row grid (10.08 um is 21 sites, 11.34 um
# is 3 rows).
set margin_x 10.08
set margin_y 11.34
set core_width [setting FLOORPLAN_CORE_WIDTH 2086.08]
set core_height [setting FLOORPLAN_CORE_HEIGHT 1666.98]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "core_width_um %.2f" $core_width]
puts [format "core_height_um %.2f" $core_height]

# TRACKS
# Signal layers take the cells' own pitches, 0.48 um across the rows and 0.42 um along them. The platform's tracks
# miss the cell grid and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# MACRO ORIENTATION
# The orientations follow from the side of the macro that carries its signal pins.
set master [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set pin_top 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
  set pin_top [expr {max($pin_top, [[$mterm getBBox] yMax])}]
}
if {$pin_top < [$master getHeight] / 2} {
  set pins_down R0
  set pins_up MX
} else {
  set pins_down MX
  set pins_up R0
}
puts "macro signal pins on the [expr {$pins_down eq {R0} ? {bottom} : {top}}] edge: upper $pins_down, lower $pins_up"

# MACRO PLACEMENT
# Two columns of two banks, flush with the left or right core edge and the top edge. A bank's macros face each other
# across the channel that holds its address, port-B and capture registers, and the two banks of a column stand back
# to back. A 120 um channel leaves 100 um of rows between the pin keep-outs, 82,000 um2. The bank's registers and
# muxes, the ties of both macros and the hold buffers at their inputs take about a third of it, and the rest of the
# height carries the read data and port-B buses out through the mouth.
set channel [setting FLOORPLAN_CHANNEL 120.0]
set back_gap [setting FLOORPLAN_BACK_GAP 30.0]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set pair_height [expr {2 * $sram_height + $channel}]
foreach inst [$block getInsts] {
  if {![regexp {^u_bank(\d)\.u_sram(\d)\.u_macro$} [$inst getName] -> bank index]} continue
  set column [expr {$bank % 2}]
  set level [expr {$bank / 2}]
  set x [expr {$column == 0 ? $core_llx : $core_urx - $sram_width}]
  set pair_top [expr {$core_ury - (1 - $level) * ($pair_height + $back_gap)}]
  if {$index == 1} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$pair_top - $sram_height}]] \
      -orientation $pins_down -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$pair_top - $pair_height}]] \
      -orientation $pins_up -exact
  }
  $inst setPlacementStatus LOCKED
}
check_macros

# ROWS AND KEEP-OUTS
# Hard blockages cover a 10 um keep-out on the pin side of each macro, for pin access, and 15 um on its other sides,
# so the 30 um between two banks holds no cells.
cut_rows
set pin_keepout 10.0
set keepout 15.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set llx [expr {double([$box xMin]) / $dbu}]
  set lly [expr {double([$box yMin]) / $dbu}]
  set urx [expr {double([$box xMax]) / $dbu}]
  set ury [expr {double([$box yMax]) / $dbu}]
  set pins_below [expr {[$inst getOrient] eq $pins_down}]
  set below [expr {$pins_below ? $pin_keepout : $keepout}]
  set above [expr {$pins_below ? $keepout : $pin_keepout}]
  set x0 [expr {max($core_llx, $llx - $keepout)}]
  set x1 [expr {min($core_urx, $urx + $keepout)}]
  set y0 [expr {max($core_lly, $lly - $below)}]
  set y1 [expr {min($core_ury, $ury + $above)}]
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# CHANNEL MOUTHS
# Soft blockages over the last 40 um of each channel, a third of its height, keep the placer from packing the mouth,
# where the read data and addresses of both macros leave for the spine. Repair may still put buffers there.
set mouth [setting FLOORPLAN_MOUTH 40.0]
foreach level {0 1} {
  set pair_top [expr {$core_ury - (1 - $level) * ($pair_height + $back_gap)}]
  set y0 [expr {$pair_top - $sram_height - $channel + $pin_keepout}]
  set y1 [expr {$pair_top - $sram_height - $pin_keepout}]
  foreach {x0 x1} [list [expr {$core_llx + $sram_width - $mouth}] [expr {$core_llx + $sram_width}] \
                        [expr {$core_urx - $sram_width}] [expr {$core_urx - $sram_width + $mouth}]] {
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
  }
}

# BOTTOM PINS
# The streams run left to right in the transform block's order, each bus LSB first. At ten Metal2 tracks a pin, with
# 96 um between streams, the 287 pins span 1,555 um, three quarters of the edge. The row is centred, which puts the
# load pins under the loader and builder, the request pins under the LOD and address units and the result pins
# under the queue.
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

set pin_pitch [setting FLOORPLAN_BOTTOM_PITCH 4.8]
set stream_gap [setting FLOORPLAN_STREAM_GAP 96.0]
set streams [list [ports_matching {load_data* load_valid load_ready}] \
                  [ports_matching {req_data* req_valid req_ready}] \
                  [ports_matching {res_data* res_valid res_ready}]]
set bottom_count [llength [concat {*}$streams]]
set span [expr {($bottom_count - [llength $streams]) * $pin_pitch + ([llength $streams] - 1) * $stream_gap}]
set x [expr {round(($die_width - $span) / 2 / 0.48) * 0.48}]
foreach stream $streams {
  foreach name $stream {
    place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
  set x [expr {$x - $pin_pitch + $stream_gap}]
}

# LEFT PINS
# Clocks, resets, test and AXI4-Lite sit below the left macro column, from 20 um under the top of the bottom band
# downward, next to the AXI registers. At six Metal3 tracks a pin the 120 pins take 300 um of the band's 520 um.
set left [ports_matching {core_clk aclk core_rst_n aresetn scan_en test_mode scan_in* scan_out* \
                          axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
set band_top [expr {$core_ury - 2 * $pair_height - $back_gap - $pin_keepout}]
set y [expr {round(($band_top - 20.0) / 0.42) * 0.42}]
foreach name $left {
  place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -pin_size {1.0 0.2} -force_to_die_boundary
  set y [expr {$y - [setting FLOORPLAN_LEFT_PITCH 2.52]}]
}
if {$y < $margin_y} {
  fail "left pins run below the core"
}
set placed [llength [concat $left {*}$streams]]
if {$placed != [llength [ports_matching *]]} {
  fail "[expr {[llength [ports_matching *]] - $placed}] ports have no place on an edge"
}

# TIE CELLS
# Every constant input gets a tie cell of its own, next to its pin.
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# UTILIZATION
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "floorplan_utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
report_design_area

check_constraints
save_stage 2_floorplan
