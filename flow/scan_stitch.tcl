source flow/common.tcl
open_stage $::env(RESULTS_DIR)/5_3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders cells up and down in columns of 50 um, column after column from left to right or back. The column width
# keeps the vertical runs and the zigzag inside a column about equal for a band of some 100 um.
proc snake {insts direction} {
  set column_width [expr {50 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set column [expr {$x / $column_width}]
    if {$direction eq "left"} {
      set column [expr {-$column}]
    }
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# FLOPS BY DOMAIN
# A flop behind a clock gate belongs to the gate's master clock.
set domain_flops [dict create]
set flop_count 0
foreach clock {core_clk aclk} {
  dict set domain_flops $clock {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst findITerm SCD] eq "NULL"} {
      fail "flop [$inst getName] has no scan input"
    }
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      fail "flop [$inst getName] is stitched already"
    }
    dict lappend domain_flops $clock $inst
    incr flop_count
  }
}
set all_flops [llength [all_registers -edge_triggered -cells]]
set core_flops [dict get $domain_flops core_clk]
set axi_flops [dict get $domain_flops aclk]
puts "core_clk_flops [llength $core_flops]"
puts "aclk_flops [llength $axi_flops]"
if {$flop_count != $all_flops - 8} {
  fail "$flop_count flops in the two domains, [expr {$all_flops - 8}] in the block"
}

# CHAIN LENGTHS
# Eight chains of equal length, to one flop. The aclk flops open the chain of the band that holds them, ahead of a
# lockup latch, and that band takes correspondingly fewer core_clk flops.
set chains 8
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$flop_count / $chains + ($chain < $flop_count % $chains ? 1 : 0)}]
}

set by_height {}
foreach inst $core_flops {
  lappend by_height [list [lindex [center $inst] 1] $inst]
}
set by_height [lsort -integer -index 0 $by_height]

set axi_height 0
foreach inst $axi_flops {
  set axi_height [expr {$axi_height + [lindex [center $inst] 1]}]
}
set axi_height [expr {$axi_height / [llength $axi_flops]}]
set axi_chain 0
set count 0
foreach length $lengths {
  incr count $length
  if {[lindex $by_height [expr {min($count, [llength $by_height]) - 1}] 0] >= $axi_height} break
  incr axi_chain
}
puts "aclk_chain $axi_chain"

# CHAIN ORDER
# Each chain covers a horizontal band. It runs from the left edge to the right through the lower half of the band
# and back through the upper half, so that both of its ends lie near the scan pins on the left edge.
set orders {}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [lindex $lengths $chain]
  if {$chain == $axi_chain} {
    set length [expr {$length - [llength $axi_flops]}]
  }
  set band {}
  foreach item [lrange $by_height $first [expr {$first + $length - 1}]] {
    lappend band [lindex $item 1]
  }
  incr first $length
  set half [expr {[llength $band] / 2}]
  set order [concat [snake [lrange $band 0 [expr {$half - 1}]] right] [snake [lrange $band $half end] left]]
  if {$chain == $axi_chain} {
    set order [concat [snake $axi_flops right] [list lockup] $order]
  }
  lappend orders $order
}
if {$first != [llength $core_flops]} {
  fail "[expr {[llength $core_flops] - $first}] core_clk flops left out of the chains"
}

# The block has no synchronizer. The reset sampling registers are the nearest thing to one, and no chain may end on
# them, because the crossing check would take the last stage of a chain for the first stage of a synchronizer.
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  if {[string match *reset.sampled_n* [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    lset orders $chain $order
  }
}

# STITCHING
set scan_in_ports {}
set scan_out_ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend scan_in_ports [$block findBTerm "scan_in\[$chain\]"]
  lappend scan_out_ports [$block findBTerm "scan_out\[$chain\]"]
}
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]

for {set chain 0} {$chain < $chains} {incr chain} {
  # Port buffer on scan_in, which has no load until now
  set port [lindex $scan_in_ports $chain]
  set pin_box [$port getBBox]
  set buffer [new_cell sg13g2_buf_2 scan_in_buffer_$chain [[$block getCoreArea] xMin] [$pin_box yMin]]
  [$buffer findITerm A] connect [$port getNet]
  set previous [new_net scan_in_buffered_$chain]
  [$buffer findITerm X] connect $previous

  set previous_inst $buffer
  foreach item [lindex $orders $chain] {
    if {$item eq "lockup"} {
      # Lockup latch, open while aclk is low, so that the first core_clk flop takes the last aclk bit half a
      # cycle late. Its reset is tied inactive.
      lassign [center $previous_inst] x y
      set latch [new_cell sg13g2_dllrq_1 scan_lockup_$chain $x $y]
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set tie [new_cell sg13g2_tiehi scan_lockup_tie_$chain $x $y]
      set reset_net [new_net scan_lockup_reset_n_$chain]
      [$tie findITerm L_HI] connect $reset_net
      [$latch findITerm RESET_B] connect $reset_net
      set previous [new_net scan_lockup_out_$chain]
      [$latch findITerm Q] connect $previous
      set previous_inst $latch
      continue
    }
    [$item findITerm SCD] connect $previous
    set previous [[$item findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [new_net scan_q_[$item getId]]
      [$item findITerm Q] connect $previous
    }
    set previous_inst $item
  }

  # The RTL ties scan_out low. The tie goes, and a port buffer drives the pin from the last flop.
  set port [lindex $scan_out_ports $chain]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] ne "sg13g2_tielo"} {
      fail "scan_out\[$chain\] is driven by [[$iterm getInst] getName], not a tie cell"
    }
    odb::dbInst_destroy [$iterm getInst]
  }
  set pin_box [$port getBBox]
  set buffer [new_cell sg13g2_buf_2 scan_out_buffer_$chain [[$block getCoreArea] xMin] [$pin_box yMin]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
}

# CHAIN TRACE
# Each chain is followed back from its scan_out pin through the scan inputs, and must meet every flop once.
set seen [dict create]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set names {}
  set driver [lindex [[[lindex $scan_out_ports $chain] getNet] getITerms] 0]
  set net [[[$driver getInst] findITerm A] getNet]
  set lockups 0
  while {1} {
    set source "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "NULL"} {
      fail "chain $chain breaks at net [$net getName]"
    }
    set name [$source getName]
    if {$name eq "scan_in_buffer_$chain"} break
    if {[[$source getMaster] getName] eq "sg13g2_dllrq_1"} {
      set names [linsert $names 0 lockup:$name]
      incr lockups
      set net [[$source findITerm D] getNet]
      continue
    }
    if {[dict exists $seen $name]} {
      fail "flop $name is in two chains"
    }
    dict set seen $name $chain
    set names [linsert $names 0 $name]
    set net [[$source findITerm SCD] getNet]
  }
  set length [expr {[llength $names] - $lockups}]
  puts "chain $chain flops $length lockup_latches $lockups"
  puts $chain_file "$chain [join $names { }]"
}
close $chain_file
if {[dict size $seen] != $flop_count} {
  fail "the chains hold [dict size $seen] of $flop_count flops"
}

# LEGALIZATION AND REPAIR
# The hops of a chain are short, but the runs to the first and from the last flop cross the band.
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constraints
save_stage 6_1_scan
