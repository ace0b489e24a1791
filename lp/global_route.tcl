# ROUTING RESOURCES
# Release 4.0 runs the released global-route stage with a Metal3 adjustment of 0.1 in place of 0.3, and up to 100
# rip-up iterations in place of the tool's 50. With the released figures its placement left one gcell in the band
# below the left macro column one track over after 50 and after 100 iterations (run r23). With the read reuse of
# the texel banks, a reserve of 0.2 left two gcells one track over on Metal3 in the channel between bank 0's macros
# at x = 662 to 670 um, where the port buses run to the macro pins (capacity 26 and 22, run r27). Metal3 is 34%
# used, so its reserve can give way. The incremental calls of the repair that follows keep their own arguments.
rename set_global_routing_layer_adjustment released_layer_adjustment
proc set_global_routing_layer_adjustment {layer adjustment} {
  if {$layer eq "Metal3"} {
    set adjustment 0.1
  }
  released_layer_adjustment $layer $adjustment
}

rename global_route released_global_route
proc global_route {args} {
  if {"-start_incremental" in $args || "-end_incremental" in $args} {
    return [released_global_route {*}$args]
  }
  return [released_global_route -congestion_iterations 100 {*}$args]
}

source flow/global_route.tcl
