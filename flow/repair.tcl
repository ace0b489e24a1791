source flow/common.tcl
open_stage $::env(RESULTS_DIR)/5_1_global_place.odb
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Long-wire buffers can land on a macro. Legalizing before timing repair moves them first, so that repair_timing
# sees where they end up.
repair_design
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired at both corners. Hold waits for the clock tree, since with ideal clocks its buffers would
# mostly be wasted.
repair_timing -setup -repair_tns 100

# REBUFFER CHAINS
# repair_timing can string dozens of rebuffer cells on one net, stacked on a single spot, and the path then fails
# once they are legalized. Every rebuffer cell that touches another one is removed, and a second pass repairs by
# sizing alone. remove_buffers with no instance strips every buffer in the block, hence the guard.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set neighbour [[$other getInst] getName]
      if {$neighbour ne [$inst getName] && [string match rebuffer* $neighbour]} {
        lappend chained [$inst getName]
      }
    }
  }
}
set chained [lsort -unique $chained]
puts "rebuffer_chain_cells [llength $chained]"
if {[llength $chained]} {
  remove_buffers {*}[get_cells $chained]
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -skip_buffering
}
save_stage 5_2_repair

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
save_stage 5_3_place

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
