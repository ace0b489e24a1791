source flow/common.tcl
source flow/view_corners.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set_thread_count 4
read_corner_libraries $corner
read_db $::env(RESULTS_DIR)/final.odb

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tupelo_mip.lef

  # Pin order, along each edge from its lower end
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[$box yMin] == [$die yMin]} {
      lappend rows [list bottom $x $x $y $layer [$bterm getName]]
    } elseif {[$box xMin] == [$die xMin]} {
      lappend rows [list left $y $x $y $layer [$bterm getName]]
    } else {
      fail "pin [$bterm getName] is on neither the bottom nor the left edge"
    }
  }
  set file [open $views/tupelo_mip_pins.csv w]
  puts $file "edge,order,pin,layer,x_um,y_um"
  set dbu [$block getDbUnitsPerMicron]
  foreach edge {bottom left} {
    set order 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row side key x y layer name
      puts $file [format "%s,%d,%s,%s,%.3f,%.3f" $edge [incr order] $name $layer [expr {double($x) / $dbu}] \
                    [expr {double($y) / $dbu}]]
    }
  }
  close $file
  puts "pins_written [llength $rows]"
}

# TIMING MODEL
# The model is written under clocks and mode alone. A driving cell would add its delay to every input arc and to the
# clock insertion, and the chip counts its own drivers again. The timer sets port delays, loads and derates aside
# while it writes the model, and no clock uncertainty enters its arcs. Each session loads one corner, because with
# several the fast model takes the slow clock-to-output delays. make views then gives the timer's model its supply
# pins and the die area (flow/liberty_supply.py).
read_sdc $views/tupelo_mip_model.sdc
read_spef [corner_spef $views $corner]
write_timing_model -library_name tupelo_mip_$corner $views/checks/tupelo_mip_${corner}_timer.lib
puts "model_written tupelo_mip_${corner}_timer.lib"
