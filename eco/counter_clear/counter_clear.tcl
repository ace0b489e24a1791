source flow/common.tcl
set ::clock_tree_built 1
open_stage $::env(RELEASE_RESULTS)/6_6_eco.odb
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# ROUTING SETTINGS
# As in the released global route stage.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Every instance's master and place, and every net's pins, before the change
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set state net [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $state
}
set before [snapshot]

# The incremental global route starts ahead of the first edit, so that it follows every new cell and net.
global_route -start_incremental

# LOOKUP
# Instances are found by their names without the backslashes that the database keeps before brackets.
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ ""} [$inst getName]] $inst
}

proc released {name} {
  global by_name
  if {![dict exists $by_name $name]} {
    fail "release 1.0 has no instance $name"
  }
  return [dict get $by_name $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  return $count
}

# The net behind an input port's buffer and hold delay cells. Logic never hangs on the port net itself.
proc port_buffered {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set stages 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] != 1 || ![string match {sg13g2_buf_*} [$master getName]] && ![string match {sg13g2_dlygate*} [$master getName]]} {
      break
    }
    set net [pin_net [[lindex $loads 0] getInst] X]
    incr stages
  }
  if {$stages == 0} {
    fail "port $name has no input buffer"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_center {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc by_distance {insts place} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    lappend keyed [list [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}] $inst]
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# A new cell starts at the centre of the cells that it joins, and the placer moves it to the nearest free site.
set added {}
proc new_cell {master name place} {
  global block added
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    fail "could not create $name"
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

proc new_net {name} {
  set name [string map {[ \\[ ] \\]} $name]
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    fail "could not create net $name"
  }
  return $net
}

proc connect {inst pins} {
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
}

# RELEASED NETLIST
# The counter bits, their clock gates and the register bank's write handshake, as release 1.0 has them.
set counters {sample_count tile_count req_stall_count load_stall_count result_stall_count}
set write_ready [released {u_regs.axi_awready$_DFF_PN0_}]
set write_ready_net [pin_net $write_ready Q]
set awvalid_net [port_buffered axi_awvalid]
set wvalid_net [port_buffered axi_wvalid]
foreach bit {2 3 4 5 6 7} {
  set address_net($bit) [port_buffered "axi_awaddr\[$bit\]"]
}
set tapped [list $write_ready_net $awvalid_net $wvalid_net {*}[lmap bit {2 3 4 5 6 7} {set address_net($bit)}]]

for {set e 0} {$e < 5} {incr e} {
  set gate($e) [released "u_counters.g_counter\[$e\].u_counter_gate.u_cell"]
  set event_net($e) [pin_net $gate($e) GATE]
  set bits($e) {}
  for {set i 0} {$i < 32} {incr i} {
    lappend bits($e) [released "u_counters.[lindex $counters $e]\[$i\]\$_DFF_PN0_"]
  }
}
set counter_center [mean_center [lmap e {0 1 2 3 4} {set gate($e)}]]
set bank_center [center $write_ready]

# Clock leaf, reset and scan enable of a new flop are the nets of the nearest released flop of its domain that can
# take one more load within the kit's fanout limit of 8.
set domain_nets {}
proc free_net {candidates pin} {
  global domain_nets
  foreach inst $candidates {
    set net [pin_net $inst $pin]
    if {[loads $net] < 8} {
      lappend domain_nets $net
      return $net
    }
  }
  fail "no $pin net with a free load among [llength $candidates] flops"
}

# REQUEST FLOPS AND DECODE
# counter_clear[e] takes write_fire and the word address of counter e, which is 3 + e (byte 0x0C + 4e).
set upper_zero [new_net counter_clear_upper_zero]
set decode [new_cell sg13g2_nor3_1 counter_clear_upper $bank_center]
connect $decode [list A $address_net(7) B $address_net(6) C $address_net(5) Y $upper_zero]

set write_fire [new_net counter_clear_write_fire]
set decode [new_cell sg13g2_and4_1 counter_clear_fire $bank_center]
connect $decode [list A $write_ready_net B $awvalid_net C $wvalid_net D $upper_zero X $write_fire]

foreach bit {2 3 4} {
  set address_low($bit) [new_net counter_clear_address_low_$bit]
  set inverter [new_cell sg13g2_inv_1 counter_clear_invert_$bit $bank_center]
  connect $inverter [list A $address_net($bit) Y $address_low($bit)]
}

set axi_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_regs.*$_DFF*} [$inst getName]]} {
    lappend axi_flops $inst
  }
}
set axi_flops [by_distance $axi_flops $bank_center]

for {set e 0} {$e < 5} {incr e} {
  set word [expr {3 + $e}]
  set literals {}
  foreach bit {4 3 2} {
    lappend literals [expr {($word >> ($bit - 2)) & 1 ? $address_net($bit) : $address_low($bit)}]
  }
  set hit [new_net "counter_hit\[$e\]"]
  set decode [new_cell sg13g2_and4_1 "counter_clear_hit_$e" $bank_center]
  connect $decode [list A $write_fire B [lindex $literals 0] C [lindex $literals 1] D [lindex $literals 2] X $hit]

  set request($e) [new_net "counter_clear\[$e\]"]
  set flop($e) [new_cell sg13g2_sdfrbpq_1 "u_regs.counter_clear\[$e\]\$_DFF_PN0_" $bank_center]
  connect $flop($e) [list CLK [free_net $axi_flops CLK] RESET_B [free_net $axi_flops RESET_B] \
    SCE [free_net $axi_flops SCE] D $hit Q $request($e)]
}

# CLEAR EDGE
set any_request [new_net counter_clear_any]
set partial [new_net counter_clear_any_low]
set gate_or [new_cell sg13g2_or4_1 counter_clear_any_low_or $counter_center]
connect $gate_or [list A $request(0) B $request(1) C $request(2) D $request(3) X $partial]
set gate_or [new_cell sg13g2_or2_1 counter_clear_any_or $counter_center]
connect $gate_or [list A $partial B $request(4) X $any_request]

set core_flops [by_distance [concat {*}[lmap e {0 1 2 3 4} {set bits($e)}]] $counter_center]

# clear_seen hangs on the nearest register leaf of the core tree. The leaf of the counters' clock gates is balanced
# to reach the gates early, ahead of their own delay, and clocked a register 0.35 ns ahead of the others. A leaf is
# followed up through its buffers to the clock port, or to a clock gate, which rules it out.
proc clock_source {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
    }
    if {[string match {sg13g2_*lgcp*} [[$driver getMaster] getName]]} {
      return gate
    }
    set net [pin_net $driver A]
  }
  return unknown
}
set register_leaves {}
set leaf_source [dict create]
foreach inst [$block getInsts] {
  if {![string match {sg13g2_*df*} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  if {![dict exists $leaf_source [$net getName]]} {
    dict set leaf_source [$net getName] [clock_source $net]
  }
  if {[dict get $leaf_source [$net getName]] eq "core_clk"} {
    lappend register_leaves $inst
  }
}
set seen_clock [free_net [by_distance $register_leaves $counter_center] CLK]

set seen_net [new_net u_counters.clear_seen]
set seen_flop [new_cell sg13g2_sdfrbpq_1 {u_counters.clear_seen$_DFF_PN0_} $counter_center]

# clear_seen is clocked ahead of the gated counter bits, so its reset comes from one buffer further up the core
# reset tree than theirs, to keep its recovery margin.
set reset_source [lindex $core_flops 0]
set seen_reset [pin_net $reset_source RESET_B]
foreach iterm [$seen_reset getITerms] {
  if {[$iterm isOutputSignal] && [string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]} {
    set upstream [pin_net [$iterm getInst] A]
    if {[loads $upstream] < 8} {
      set seen_reset $upstream
    }
  }
}
connect $seen_flop [list CLK $seen_clock RESET_B $seen_reset SCE [free_net $core_flops SCE] \
  D $any_request Q $seen_net]

# The bank's reset blocks the clears as well as clear_seen, so that the core times it as data. It is taken from the
# bank flop nearest to the counters.
set bank_reset_net [free_net [by_distance $axi_flops $counter_center] RESET_B]
set blocked [new_net counter_clear_blocked]
set cell [new_cell sg13g2_nand2b_1 counter_clear_block_gate $counter_center]
connect $cell [list A_N $seen_net B $bank_reset_net Y $blocked]

# CLEARS, ENABLES AND NEXT VALUES
# Each clear net drives four buffers, one for each group of eight bits, and the OR at its clock gate.
for {set e 0} {$e < 5} {incr e} {
  set gate_center [center $gate($e)]
  set clear [new_net "u_counters.clear\[$e\]"]
  set cell [new_cell sg13g2_nor2b_1 "counter_clear_edge_$e" $gate_center]
  connect $cell [list A $blocked B_N $request($e) Y $clear]

  set enable [new_net "counter_clear_enable_$e"]
  set cell [new_cell sg13g2_or2_1 "counter_clear_enable_or_$e" $gate_center]
  connect $cell [list A $event_net($e) B $clear X $enable]
  [$gate($e) findITerm GATE] disconnect
  [$gate($e) findITerm GATE] connect $enable

  set ordered [lsort -command {apply {{a b} {
    lassign [center $a] xa ya
    lassign [center $b] xb yb
    expr {$ya != $yb ? ($ya < $yb ? -1 : 1) : ($xa < $xb ? -1 : $xa > $xb)}
  }}} $bits($e)]
  for {set group 0} {$group < 4} {incr group} {
    set members [lrange $ordered [expr {8 * $group}] [expr {8 * $group + 7}]]
    set branch [new_net "counter_clear_branch_${e}_$group"]
    set buffer [new_cell sg13g2_buf_2 "counter_clear_branch_buffer_${e}_$group" [mean_center $members]]
    connect $buffer [list A $clear X $branch]
    foreach bit $members {
      set increment [pin_net $bit D]
      set next [new_net "counter_clear_next_[$bit getId]"]
      set cell [new_cell sg13g2_nor2b_1 "counter_clear_next_gate_[$bit getId]" [center $bit]]
      connect $cell [list A $branch B_N $increment Y $next]
      [$bit findITerm D] disconnect
      [$bit findITerm D] connect $next
    }
  }
}
puts "counter_clear_cells_added [llength $added]"

# Every released net that the change loads, and every new one, stays within the kit's fanout limit of 8.
foreach net [concat $tapped [lmap e {0 1 2 3 4} {set event_net($e)}] [lmap e {0 1 2 3 4} {set request($e)}] \
  [list $seen_net $write_fire $blocked $bank_reset_net $seen_reset] $domain_nets] {
  puts "load_count [$net getName] [loads $net]"
  if {[loads $net] > 8} {
    fail "[$net getName] has [loads $net] loads"
  }
}

# SCAN CHAINS
# The request flops go into the aclk part of the chain that holds the register bank, behind the bank flop nearest
# to them, and clear_seen behind the counter bit nearest to it. A new flop takes over its successor's scan input
# net, hold buffers and all, and drives the successor's scan input itself.
proc scan_input {name} {
  set inst [released [string map {lockup: ""} $name]]
  return [$inst findITerm [expr {[string match lockup:* $name] ? "D" : "SCD"}]]
}

proc splice {chains after new_flops} {
  foreach chain [dict keys $chains] {
    set names [dict get $chains $chain]
    set position [lsearch -exact $names $after]
    if {$position < 0} continue
    if {$position == [llength $names] - 1} {
      fail "$after ends chain $chain"
    }
    set successor [scan_input [lindex $names [expr {$position + 1}]]]
    set net [$successor getNet]
    $successor disconnect
    foreach flop $new_flops {
      [$flop findITerm SCD] connect $net
      set net [[$flop findITerm Q] getNet]
    }
    $successor connect $net
    set plain [lmap flop $new_flops {string map {\\ ""} [$flop getName]}]
    dict set chains $chain [linsert $names [expr {$position + 1}] {*}$plain]
    puts "scan_splice chain $chain after $after flops [llength $new_flops]"
    return $chains
  }
  fail "$after is on no chain"
}

set chains [dict create]
set file [open $::env(RELEASE_RESULTS)/scan_chains.txt]
while {[gets $file line] >= 0} {
  dict set chains [lindex $line 0] [lmap name [lrange $line 1 end] {string map {\\ ""} $name}]
}
close $file

proc nearest {insts place} {
  return [string map {\\ ""} [[lindex [by_distance $insts $place] 0] getName]]
}

set chains [splice $chains [nearest $axi_flops $bank_center] [lmap e {0 1 2 3 4} {set flop($e)}]]
set chains [splice $chains [nearest $core_flops $counter_center] [list $seen_flop]]

# PLACEMENT
# Released cells are locked while the placer legalizes, so that only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set start_places [dict create]
foreach inst $added {
  dict set start_places [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
set farthest 0
foreach inst $added {
  lassign [dict get $start_places [$inst getName]] x0 y0
  lassign [$inst getLocation] x y
  set farthest [expr {max($farthest, abs($x - $x0) + abs($y - $y0))}]
}
puts [format "counter_clear_largest_move_um %.1f" [expr {$farthest / double([$block getDbUnitsPerMicron])}]]

# ROUTING
# Every net whose pins changed loses its wires, and the incremental global route and the detailed router route it
# again. No released cell moved, so no other net is touched.
set after [snapshot]
foreach name [dict keys [dict get $before inst]] {
  if {![dict exists $after inst $name] || [dict get $after inst $name] ne [dict get $before inst $name]} {
    fail "released cell $name moved, changed or went"
  }
}
set new_nets 0
set changed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before net $name]} {
    incr new_nets
  } elseif {[dict get $before net $name] ne [dict get $after net $name]} {
    incr changed_nets
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "counter_clear_new_nets $new_nets"
puts "counter_clear_changed_nets $changed_nets"
global_route -end_incremental -congestion_report_file $reports/7_1_congestion.rpt
set route_args [list -output_drc $reports/7_1_route_drc.rpt -verbose 1]
lassign [route_with_antennas $route_args $reports/7_1_antennas.log] antenna_rounds antenna_nets
puts "counter_clear_antenna_repair_rounds $antenna_rounds"
puts "counter_clear_antenna_violations $antenna_nets"
global_connect
save_stage 7_1_counter_clear

set file [open $results/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  puts $file "$chain [join [lmap name [dict get $chains $chain] {string map {\[ \\\[ \] \\\]} $name}] { }]"
}
close $file

# CHECKS
set markers [violations $reports/7_1_route_drc.rpt]
puts "counter_clear_route_drc_markers $markers"
check_placement -verbose
check_supplies
check_routed
if {$markers} {
  fail "$markers DRC markers after the ECO route, in $reports/7_1_route_drc.rpt"
}
if {$antenna_nets} {
  fail "$antenna_nets nets break the antenna rule"
}
