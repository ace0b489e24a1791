set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# OpenSTA only warns when an SDC name matches nothing. Those warnings stop the flow here.
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id msg} {
  if {$id in {349 351 353 354 355 356 357 359 361 363 366}} {
    ::sta::sta_error $id $msg
  }
  ::sta::sta_warn_only $id $msg
}

proc open_stage {odb} {
  global platform_dir sram_master sram_lib_dir
  set_thread_count 8
  read_db $odb

  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner slow $sram_lib_dir/${sram_master}_slow_1p08V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner fast $sram_lib_dir/${sram_master}_fast_1p32V_m55C.lib

  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl

  # The platform's clock wire resistance is about five times what the kit's extraction gives for the routed clock
  # nets, whose capacitance it matches. With it, the trees came out balanced against a latency 0.3 ns above the
  # extracted one, and the aclk offset and the macro lead were off by as much.
  set_wire_rc -clock -resistance 0.5e-3 -capacitance 1.44812e-4

  # The platform's dont-use cells
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# CHECKS

proc check_constraints {} {
  set errors [sta::check_timing_cmd 1 1 1 1 0 1 1]
  foreach error $errors {
    puts [lindex $error 0]
    foreach object [lrange $error 1 end] { puts "  $object" }
  }
  if {[llength $errors]} {
    fail "check_setup reports missing or conflicting constraints"
  }

  # Scan inputs stay open until the chains are stitched. They are counted apart, and every other unconstrained
  # endpoint fails.
  set open_scan 0
  set unconstrained {}
  foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach name [lrange $error 1 end] {
      set iterm [[ord::get_db_block] findITerm [string map {[ \\[ ] \\]} $name]]
      if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "SCD" && [$iterm getNet] eq "NULL"} {
        incr open_scan
      } else {
        lappend unconstrained $name
      }
    }
  }
  puts "open_scan_inputs $open_scan"
  if {[llength $unconstrained]} {
    puts "unconstrained endpoints:"
    foreach name $unconstrained { puts "  $name" }
    fail "[llength $unconstrained] unconstrained endpoints"
  }
  puts "constraints clean"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      fail "macro $name is not placed"
    }
    set box [$inst getBBox]
    set llx [$box xMin]
    set lly [$box yMin]
    set urx [$box xMax]
    set ury [$box yMax]
    if {$llx % $grid || $lly % $grid} {
      fail "macro $name at ($llx, $lly) is off the manufacturing grid"
    }
    if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      fail "macro $name has orientation [$inst getOrient]"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {$llx < $x1 && $x0 < $urx && $lly < $y1 && $y0 < $ury} {
        fail "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $llx $lly $urx $ury]
  }
  if {![llength $boxes]} {
    fail "no macro found"
  }
  puts "macros legal [llength $boxes]"
}

proc check_supplies {args} {
  set block [ord::get_db_block]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      fail "supply net $net fails check_power_grid: $message"
    }
  }
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    fail "$unconnected supply pins unconnected"
  }
  puts "supply pins connected"
}

# ROUTING HELPERS
# Detailed routing markers in a router report, one for each "violation type:" line.
proc violations {report} {
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}

# Detailed routing, then antenna repair rounds that each reroute the changed nets, until the check is clean or
# after three rounds. Returns the number of rounds and of nets still over the antenna rule.
proc route_with_antennas {route_args antenna_report} {
  detailed_route {*}$route_args
  set round 0
  while {[check_antennas] && $round < 3} {
    incr round
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route {*}$route_args
  }
  return [list $round [check_antennas -report_file $antenna_report]]
}

# Signal nets with two or more pins and no wire, by name. Fails when design_is_routed disagrees and names none.
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc check_routed {} {
  if {[design_is_routed]} return
  set names [unrouted_nets]
  foreach name $names {
    puts "unrouted net $name"
  }
  fail "the design has [llength $names] unrouted nets"
}
