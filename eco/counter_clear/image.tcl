read_db $::env(RESULTS_DIR)/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopVia1" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# CELLS OF THE CHANGE
foreach pattern {counter_clear_* u_regs.counter_clear* u_counters.clear_seen*} {
  select -type Inst -name $pattern -highlight 0
}
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 1600 \
  $::env(REPORTS_DIR)/counter_clear.png

# The corner of the die that holds the register bank and the counters, cells only
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
save_image -area {0 150 300 380} -width 1600 $::env(REPORTS_DIR)/counter_clear_detail.png
exit
