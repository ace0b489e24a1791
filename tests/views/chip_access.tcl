source flow/common.tcl
set views $::env(VIEWS_DIR)
set lef_file $views/tupelo_mip.lef
if {[info exists ::env(ACCESS_LEF)] && $::env(ACCESS_LEF) ne ""} {
  set lef_file $::env(ACCESS_LEF)
}
set lib_file $views/tupelo_mip_slow.lib
set checks $views/checks
set misses 0
proc miss {message} {
  global misses
  puts "MISS $message"
  incr misses
}
puts "lef $lef_file"
puts "liberty $lib_file"
set_thread_count 4

# LIBRARIES
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $lef_file
read_liberty $lib_file
set master [[ord::get_db] findMaster tupelo_mip]
if {$master eq "NULL"} {
  fail "no macro tupelo_mip in $lef_file"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# TOP NETLIST
source tests/views/wrapper.tcl
write_wrapper $views/tupelo_mip.v access_top $checks/access_top.v
read_verilog $checks/access_top.v
link_design access_top

# FLOORPLAN
# The margin is a multiple of the Metal2 and Metal3 track pitches, so the block's pins stay on the top's tracks.
set margin 60.48
set width [expr {[$master getWidth] / double($dbu) + 2 * $margin}]
set height [expr {[$master getHeight] / double($dbu) + 2 * $margin}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
place_inst -name block -origin [list $margin $margin] -orientation R0 -status FIRM
puts [format "top %.2f x %.2f um, block at (%.2f, %.2f)" $width $height $margin $margin]

# TOP PINS
# Each top pin faces its block pin across the margin, on the same layer and with the same shape.
set block [ord::get_db_block]
set instance [$block findInst block]
set signal_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {$y0 == 0} {
    set location [list [expr {$margin + ($x0 + $x1) / 2}] [expr {($y1 - $y0) / 2}]]
  } elseif {$x0 == 0} {
    set location [list [expr {($x1 - $x0) / 2}] [expr {$margin + ($y0 + $y1) / 2}]]
  } else {
    fail "block pin $name is on neither the bottom nor the left edge"
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  incr signal_pins
}
puts "signal_pins $signal_pins"

# CHIP GRID
# The grid that the integration notes assume (Supply): horizontal TopMetal2 straps over the block, 10 um wide, one
# of each net every 100 um. pdngen measures the offset to a strap's centre line, so the first VDD strap is centred
# 50 um above the bottom edge of the block, and each VSS strap lies half a pitch above a VDD strap.
add_global_connection -net VDD -inst_pattern block -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern block -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -macro -instances block -name chip_grid -starts_with POWER
add_pdn_stripe -grid chip_grid -layer TopMetal2 -width 10 -pitch 100 -offset 50 -starts_with POWER
add_pdn_connect -grid chip_grid -layers {TopMetal2 TopMetal1}
if {[catch {pdngen} message]} {
  miss "pdngen stops: $message"
}

# SIGNAL ROUTING
set_routing_layers -signal Metal1-Metal5
global_route -verbose
detailed_route -output_drc $checks/access_drc.rpt -verbose 1
set markers [violations $checks/access_drc.rpt]

# SIGNAL CHECKS
# Shapes on one layer connect where they overlap or share an edge, and a via joins its layers. A net is open when
# its block pin cannot be reached from its top pin through the routed shapes.
proc touch {first second} {
  lassign $first layer x0 y0 x1 y1
  lassign $second other a0 b0 a1 b1
  if {$layer ne $other || $x0 > $a1 || $a0 > $x1 || $y0 > $b1 || $b0 > $y1} {
    return 0
  }
  expr {min($x1, $a1) - max($x0, $a0) + min($y1, $b1) - max($y0, $b0) > 0}
}

proc layered {box} {
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc net_items {net} {
  set items {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $items
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lappend items [lmap box [$shape getViaBoxes] {layered $box}]
      } else {
        lappend items [list [layered $shape]]
      }
    }
  }
  return $items
}

proc reaches {items start goal} {
  set reached [list $start]
  set waiting $items
  set grown 1
  while {$grown} {
    set grown 0
    set left {}
    foreach item $waiting {
      set joined 0
      foreach box $item {
        foreach known $reached {
          if {[touch $box $known]} {
            set joined 1
            break
          }
        }
        if {$joined} break
      }
      if {$joined} {
        lappend reached {*}$item
        set grown 1
      } else {
        lappend left $item
      }
    }
    set waiting $left
  }
  foreach known $reached {
    if {[touch $goal $known]} {
      return 1
    }
  }
  return 0
}

set routed 0
set open 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set iterm [$instance findITerm [$bterm getName]]
  if {[$net getWire] eq "NULL"} {
    miss "net [$net getName] has no wire"
    continue
  }
  incr routed
  set top_box [layered [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]]
  set pin_box [list [lindex $top_box 0] {*}[lmap value {xMin yMin xMax yMax} {[$iterm getBBox] $value}]]
  if {![reaches [net_items $net] $top_box $pin_box]} {
    if {[incr open] <= 5} {
      miss "block pin [$bterm getName] is not reached by the wire from its top pin"
    }
  }
}
if {$open > 5} {
  miss "[expr {$open - 5}] more block pins are not reached"
}
if {$markers} {
  miss "$markers detailed routing violations in $checks/access_drc.rpt"
}

# SUPPLY CHECKS
# Every shape of a block supply pin needs a via from the chip grid. check_power_grid alone would pass a net that has
# no shapes at all.
proc via_bottom {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  [$via getBottomLayer] getName
}

set supply_rows {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps 0
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [via_bottom $box] eq "TopMetal1"} {
        lappend vias [list TopMetal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr straps
      }
    }
  }
  set iterm [$instance findITerm $net_name]
  if {$iterm eq "NULL"} {
    miss "the block has no supply pin $net_name"
    continue
  }
  lassign [$instance getOrigin] x y
  set shapes 0
  set fed 0
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set shape [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                   [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      incr shapes
      set count 0
      foreach via $vias {
        if {[touch $shape $via]} {
          incr count
        }
      }
      if {$count} {
        incr fed
      } elseif {$shapes - $fed <= 3} {
        set corners [lmap value [lrange $shape 1 end] {format %.2f [expr {$value / double($dbu)}]}]
        miss "the $net_name pin shape at ([join $corners {, }]) on [lindex $shape 0] has no via"
      }
    }
  }
  if {$shapes - $fed > 3} {
    miss "[expr {$shapes - $fed - 3}] more $net_name pin shapes have no via"
  }
  set grid_state connected
  if {[catch {check_power_grid -net $net_name -dont_require_terminals} message]} {
    miss "check_power_grid on $net_name: $message"
    set grid_state "not connected"
  }
  lappend supply_rows [format "%-4s %5d %9d %10d %6d  %s" $net_name $straps $shapes $fed [llength $vias] $grid_state]
}

# SUMMARY
puts "access summary"
puts "  signal nets routed      $routed of $signal_pins"
puts "  block pins not reached  $open"
puts "  routing violations      $markers"
puts "net  straps pin_shapes with_vias   vias  check_power_grid"
foreach row $supply_rows {
  puts $row
}
if {$misses} {
  puts "check_access FAIL $misses"
  exit 1
}
puts "check_access PASS"
