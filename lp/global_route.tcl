# ROUTING RESOURCES
# Release 4.0 runs the released global-route stage with a Metal3 adjustment of 0.2 in place of 0.3, and up to 100
# rip-up iterations in place of the tool's 50. With the released figures its placement left one gcell in the band
# below the left macro column one track over after 50 and after 100 iterations (run r23). Metal3 is 37% used, so
# its reserve can give way. The incremental calls of the repair that follows keep their own arguments.
rename set_global_routing_layer_adjustment released_layer_adjustment
proc set_global_routing_layer_adjustment {layer adjustment} {
  if {$layer eq "Metal3"} {
    set adjustment 0.2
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
