source flow/common.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set_thread_count 8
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
    if {$y == [$die yMin] || [$box yMin] == [$die yMin]} {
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
# One corner a session, because with several loaded the fast model takes the slow clock-to-output delays.
set libraries {slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $libraries $corner] cells macro
define_corners $corner
read_liberty -corner $corner $platform_dir/lib/$cells.lib
read_liberty -corner $corner $sram_lib_dir/${sram_master}_$macro.lib
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef -corner $corner $::env(RESULTS_DIR)/final.spef
write_timing_model -library_name tupelo_mip_$corner $views/tupelo_mip_$corner.lib
puts "view_written tupelo_mip_$corner.lib"
