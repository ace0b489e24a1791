source flow/common.tcl
set ::clock_tree_built 1
open_stage $::env(RESULTS_DIR)/6_3_post_cts.odb
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {net iterm} {
  global block diode
  set box [$iterm getBBox]
  set inst [odb::dbInst_create $block $diode macro_diode_[$iterm getId]]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# MACRO PIN DIODES
# The macro's LEF has no antenna values, so a long net into a macro input, or from a macro output into a gate, can
# break the antenna rule in the GDS while check_antennas passes. Each such net gets a diode beside the macro pin and
# beside each gate that the macro drives. Nets from tie cells are short and left alone.
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set tied 0
      foreach other [$net getITerms] {
        if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} continue
      add_diode $net $iterm
      incr diodes
    } else {
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} {
          add_diode $net $other
          incr diodes
        }
      }
    }
  }
}
puts "macro_pin_diodes $diodes"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# The adjustments keep Metal2 clear for pin access, which roughly halves detailed routing here. Metal3 keeps 0.3,
# since at 0.5 the horizontal tracks at the mouth of bank 0's channel overflowed once the hold cells were in.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/6_4_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "grt_setup_wns_%s_ns %.3f" $corner [worst_slack -corner $corner -max]]
  puts [format "grt_hold_wns_%s_ns %.3f" $corner [worst_slack -corner $corner -min]]
}

# REPAIR ON ROUTED ESTIMATES
# Capacitance and slew keep a margin of 20%, because extraction read up to 18% more load on long nets than these
# estimates. Hold keeps 0.12 ns, because with 0.03 ns extraction read up to 0.09 ns less on scan paths.
global_route -start_incremental
repair_design -cap_margin 20 -slew_margin 20
repair_timing -setup -setup_margin 0.02 -repair_tns 100
repair_timing -hold -hold_margin 0.12
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_4_congestion_repair.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "setup_wns_%s_ns %.3f" $corner [worst_slack -corner $corner -max]]
  puts [format "setup_tns_%s_ns %.3f" $corner [total_negative_slack -corner $corner -max]]
  puts [format "hold_wns_%s_ns %.3f" $corner [worst_slack -corner $corner -min]]
}
report_design_area
save_stage 6_4_grt
