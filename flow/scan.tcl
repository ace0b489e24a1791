source flow/common.tcl
open_stage $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]

# SCAN FLOPS
# scan_replace must run before the power grid, since it crashes on this kit once the grid exists.
scan_replace

# SCAN ENABLE
# scan_replace leaves the scan enables open. They join scan_en now and the scan inputs wait for the chains, which are
# stitched by location after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
set plain {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  incr flops
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} {
    lappend plain [$inst getName]
    continue
  }
  $enable connect $scan_enable
}
puts "flops $flops"
puts "scan_flops [expr {$flops - [llength $plain]}]"
if {[llength $plain]} {
  fail "[llength $plain] flops have no scan twin, first [lindex $plain 0]"
}

check_constraints
save_stage 3_scan
