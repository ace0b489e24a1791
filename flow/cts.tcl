source flow/common.tcl
open_stage $::env(RESULTS_DIR)/6_1_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]

proc location {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The output net takes the instance's name with _out, because Verilog gives both one namespace.
proc new_buffer {name master net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Puts one buffer at the head of a clock net, ahead of all its loads but those of the instances in keep.
proc delay_stage {net name {keep {}}} {
  set driver [lindex [$net getBTerms] 0]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ni $keep} {
      lappend loads $iterm
    }
  }
  lassign [location $driver] x y
  set output [new_buffer $name sg13g2_buf_2 $net $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# Mean clock arrival at the registers or at a list of pins, in ns at one corner.
proc register_latency {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means $corner] * 1e9}]
}

proc pin_latency {pins clock corner} {
  set sum 0.0
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    set sum [expr {$sum + [dict get $arrival $clock $corner]}]
  }
  return [expr {$sum / [llength $pins] * 1e9}]
}

proc register_spread {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins {
    lappend times [dict get $corners $corner]
  }
  return [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e9}]
}

# MACRO CLOCK PINS
# The macros leave the register tree, because the tree builder would balance them with the flops. They get an early
# branch of their own once the tree stands.
set macro_pins {}
set banks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {^u_bank(\d)} [$inst getName] -> bank
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      fail "[$inst getName]/$pin is not on core_clk"
    }
    $iterm disconnect
    dict lappend banks $bank $iterm
    lappend macro_pins [$inst getName]/$pin
  }
}
puts "macro_clock_pins [llength $macro_pins]"

# CLOCK GATE GROUPS
# Each clock gate drives one group of at most 64 registers within 450 um of half-perimeter. A gate whose registers
# spread wider is cloned, one clone to each group, and registers on the bare clock get a head buffer in place of a
# gate. Groups are cut in halves along their longer side until they fit.
proc bisect {items max_count max_span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $max_count && $width + $height <= $max_span} {
    return [list $items]
  }
  set items [lsort -integer -index [expr {$width > $height ? 0 : 1}] $items]
  set half [expr {[llength $items] / 2}]
  return [concat [bisect [lrange $items 0 [expr {$half - 1}]] $max_count $max_span] \
            [bisect [lrange $items $half end] $max_count $max_span]]
}

proc centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc sink_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [list {*}[location [$iterm getInst]] $iterm]
    }
  }
  return $items
}

proc move_sinks {items net} {
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
}

set group_span [expr {round(450 * $dbu)}]
set gates {}
set direct {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend direct [list {*}[location [$iterm getInst]] $iterm]
  }
}

set clones 0
set gate_outputs {}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set groups [bisect [sink_items $output] 64 $group_span]
  $gate setLocation {*}[centroid [lindex $groups 0]]
  lappend gate_outputs $output
  foreach group [lrange $groups 1 end] {
    set name clock_gate_clone_[incr clones]
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {GATE SCE CLK} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_output [odb::dbNet_create $block ${name}_out]
    $clone_output setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_output
    $clone setLocation {*}[centroid $group]
    $clone setPlacementStatus PLACED
    move_sinks $group $clone_output
    lappend gate_outputs $clone_output
  }
}
set heads 0
foreach group [bisect $direct 64 $group_span] {
  set output [new_buffer clock_head_[incr heads] sg13g2_buf_2 $clock_net {*}[centroid $group]]
  move_sinks $group $output
  lappend gate_outputs $output
}
puts "clock_gates [llength $gates] clones $clones heads $heads"

# GATE DRIVERS AND LEAF BUFFERS
# The kit's clock gate is a weak cell, so each gate drives only a buffer beside it. That buffer drives up to eight
# leaf buffers, and each leaf buffer up to eight registers, the fanout limit of the kit's Liberty. Every register
# thus sits two buffers below its gate or head.
set drivers {}
set leaves 0
foreach output $gate_outputs {
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  set groups [bisect [sink_items $output] 8 [expr {1 << 30}]]
  set driver clock_drive_[expr {[llength $drivers] + 1}]
  set drive_net [new_buffer $driver sg13g2_buf_4 $output {*}[location $gate]]
  set pins {}
  foreach group $groups {
    set leaf [new_buffer clock_tap_[incr leaves] sg13g2_buf_4 $drive_net {*}[centroid $group]]
    move_sinks $group $leaf
    foreach item $group {
      set iterm [lindex $item 2]
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  lappend drivers [list $driver $pins]
}
puts "clock_drivers [llength $drivers] leaf_buffers $leaves"
detailed_placement

# BAND TRUNK
# CTS_BAND_TRUNK, where set, gives the gates and heads below the macro columns a core_clk trunk of their own, with
# its root beside the clock pin. In one tree, a branch buffer of the builder's can land in a channel and drive the
# band below it, and that net routes round the macro through the spine. In the compact outline such groups came out
# 0.2 ns late after routing.
set trunk_nets [list [$clock_net getName]]
if {[info exists ::env(CTS_BAND_TRUNK)] && $::env(CTS_BAND_TRUNK) ne ""} {
  set column_bottom [[$block getCoreArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set column_bottom [expr {min($column_bottom, [[$inst getBBox] yMin])}]
    }
  }
  set band {}
  set upper {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set item [list {*}[location [$iterm getInst]] $iterm]
    if {[lindex $item 1] < $column_bottom} {
      lappend band $item
    } else {
      lappend upper $item
    }
  }
  lassign [location [$block findBTerm core_clk]] root_x root_y
  set root_x [expr {[[$block getCoreArea] xMin] + round(12 * $dbu)}]
  set band_net [new_buffer clock_band_root sg13g2_buf_16 $clock_net $root_x $root_y]
  move_sinks $band $band_net
  set upper_net [new_buffer clock_upper_root sg13g2_buf_16 $clock_net $root_x $root_y]
  move_sinks $upper $upper_net
  set trunk_nets [list [$band_net getName] [$upper_net getName]]
  puts "clock_band_trunk_sinks [llength $band] upper [llength $upper]"
}

# CLOCK TRUNKS
# The tree builder buffers only the nets it is given, so each clock gets a trunk to its gates and heads and the leaf
# nets stay as built. The buffers must not land on a macro, since legalizing them hundreds of microns away broke the
# clock slew limit.
clock_tree_synthesis -clk_nets [list {*}$trunk_nets [[[$block findBTerm aclk] getNet] getName]] \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets -dont_use_dummy_load
detailed_placement

# CLOCK FANOUT
# A tree driver with more than eight loads is cloned, and each clone takes eight of the loads, ordered along the
# longer side of their spread, so the tree keeps its depth.
for {set pass 0} {$pass < 3} {incr pass} {
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver "NULL"
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= 8} continue
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      fail "clock net [$net getName] has [llength $loads] loads and no buffer to clone"
    }
    set keyed {}
    set x_values {}
    set y_values {}
    foreach iterm $loads {
      lassign [location [$iterm getInst]] x y
      lappend keyed [list $x $y $iterm]
      lappend x_values $x
      lappend y_values $y
    }
    set wide [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values] >
                    [tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
    set keyed [lsort -integer -index [expr {$wide ? 0 : 1}] $keyed]
    set groups [expr {([llength $keyed] + 7) / 8}]
    set size [expr {([llength $keyed] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x 0
      set y 0
      foreach member $members {
        incr x [lindex $member 0]
        incr y [lindex $member 1]
      }
      set name [$driver getName]_clone$group
      set output [new_buffer $name [[$driver getMaster] getName] [[$driver findITerm A] getNet] \
                    [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $output
      }
    }
    incr split
  }
  puts "clock_nets_split $split"
  if {!$split} break
}
detailed_placement
estimate_parasitics -placement

# LEAF SIZES
# A leaf buffer whose registers see a slow clock edge is sized up before the groups are balanced. The clock-pin slew
# limit is 150 ps at the typical corner, and the ECO stage judges it at the slow corner with 0.12 ns. Left for the
# ECO, such a leaf got more buffers of its own there, which unbalanced its group by up to 0.2 ns.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set taps_upsized 0
foreach inst [$block getInsts] {
  if {![string match clock_tap_* [$inst getName]]} continue
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [[lindex [$pin vertices] 0] slew rise max])}]
  }
  if {$worst > 0.09e-9} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    incr taps_upsized
  }
}
puts "clock_taps_upsized $taps_upsized"

# GROUP BALANCE
# The trunk reaches the gates within a few tenths of a nanosecond, and the groups differ in load and spread. Groups
# that arrive well after the median first get a larger gate driver, once, since a larger one would load the weak gate
# more. Every other group is then slowed to the latest arrival, by a smaller driver and then by stages ahead of it.
# Arrivals are taken at the slow corner.
estimate_parasitics -placement
proc group_means {drivers} {
  lassign [::clock_arrival::measure core_clk] name arrivals means
  set result {}
  foreach entry $drivers {
    lassign $entry driver pins
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [dict get $arrivals [get_pins $pin] slow]}]
    }
    lappend result [list $driver [expr {$sum / [llength $pins] * 1e9}]]
  }
  return [lsort -real -index 1 $result]
}

set sorted [group_means $drivers]
set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
set upsized 0
foreach entry $sorted {
  lassign $entry driver mean
  if {$mean > $median + 0.08} {
    [$block findInst $driver] swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    incr upsized
  }
}
puts "clock_drivers_upsized $upsized"
estimate_parasitics -placement

set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set extra 0
for {set pass 0} {$pass < 12} {incr pass} {
  set sorted [group_means $drivers]
  if {$pass == 0} {
    set target [lindex $sorted end 1]
  }
  puts [format "group_balance pass %d min %.3f target %.3f max %.3f" $pass [lindex $sorted 0 1] $target \
          [lindex $sorted end 1]]
  set changed 0
  foreach entry $sorted {
    lassign $entry driver mean
    if {$mean > $target - 0.03} continue
    set inst [$block findInst $driver]
    set size [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$size > 0} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size - 1}]]]
    } else {
      delay_stage [[$inst findITerm A] getNet] clock_group_delay_[incr extra]
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    }
    incr changed
  }
  if {!$changed} break
  estimate_parasitics -placement
}
puts "clock_group_delay_stages $extra"
detailed_placement
estimate_parasitics -placement

# EARLY MACRO BRANCH
# The branch runs from the core_clk pin along the bottom band to the middle of the spine, up to the height between
# the two macro pairs of a column, out to both columns and into each bank's channel. No repeater drives more than
# about 600 um of wire. Bank buffers stand at the middle of their four clock pins.
set core [$block getCoreArea]
set left_edge 0
set right_edge [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] == [$core xMin]} {
    set left_edge [expr {max($left_edge, [$box xMax])}]
  } else {
    set right_edge [expr {min($right_edge, [$box xMin])}]
  }
}
set margin [expr {round(12 * $dbu)}]
set spine_x [expr {($left_edge + $right_edge) / 2}]
lassign [location [$block findBTerm core_clk]] pin_x pin_y
set pin_x [expr {[$core xMin] + $margin}]

set bank_points [dict create]
set column_height 0
dict for {bank iterms} $banks {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [location $iterm] pin_x_bank pin_y_bank
    incr x $pin_x_bank
    incr y $pin_y_bank
  }
  dict set bank_points $bank [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
  incr column_height [expr {$y / [llength $iterms]}]
}
set column_height [expr {$column_height / [dict size $banks]}]

set net [new_buffer macro_clock_root sg13g2_buf_8 $clock_net $pin_x $pin_y]
set net [new_buffer macro_clock_trunk_1 sg13g2_buf_8 $net [expr {($pin_x + $spine_x) / 2}] $pin_y]
set net [new_buffer macro_clock_trunk_2 sg13g2_buf_8 $net $spine_x $pin_y]
set spine_net [new_buffer macro_clock_spine sg13g2_buf_8 $net $spine_x $column_height]
foreach side {left right} column_x [list [expr {$left_edge + $margin}] [expr {$right_edge - $margin}]] {
  set column_net [new_buffer macro_clock_$side sg13g2_buf_8 $spine_net $column_x $column_height]
  dict for {bank point} $bank_points {
    if {($bank % 2 == 0) != ($side eq "left")} continue
    set bank_net [new_buffer macro_clock_bank$bank sg13g2_buf_8 $column_net {*}$point]
    foreach iterm [dict get $banks $bank] {
      $iterm connect $bank_net
    }
  }
}
detailed_placement
estimate_parasitics -placement

# CLOCK BALANCE
# The tree builder balances each clock alone. The macro branch must lead the core_clk registers by 0.5 ns, and aclk
# must reach its registers with core_clk, since paths between the two are timed as synchronous. Whichever arrives
# early gets buffer stages at its root, one at a time, until it is within half a stage of its goal. The stages are
# legalized at the end, since a few microns of displacement change nothing here.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set stage 0
while {1} {
  set core_latency [register_latency core_clk slow]
  set lead [expr {$core_latency - [pin_latency $macro_pins core_clk slow]}]
  puts [format "core_clk %.3f macro_lead %.3f" $core_latency $lead]
  if {$stage > 30} {
    fail "the macro branch does not settle"
  }
  if {$lead > 0.55} {
    delay_stage [[[$block findInst macro_clock_root] findITerm X] getNet] macro_clock_delay_[incr stage]
  } elseif {$lead < 0.4} {
    delay_stage $clock_net core_clock_delay_[incr stage] {macro_clock_root}
  } else {
    break
  }
  estimate_parasitics -placement
}

# The aclk stages are mostly cell delay and the core_clk tree partly wire delay, so the two scale differently between
# the corners. The offset is taken as the mean of the slow and fast leads, which splits the mismatch between them.
set aclk_net [[$block findBTerm aclk] getNet]
set stage 0
while {1} {
  set leads {}
  foreach corner {slow fast} {
    lappend leads [expr {[register_latency core_clk $corner] - [register_latency aclk $corner]}]
  }
  set offset [expr {([lindex $leads 0] + [lindex $leads 1]) / 2}]
  puts [format "aclk_lead slow %.3f fast %.3f" {*}$leads]
  if {$offset < -0.05} {
    fail "aclk arrives [format %.3f [expr {-$offset}]] ns after core_clk"
  }
  if {$offset < 0.05} break
  if {$stage > 40} {
    fail "aclk does not settle against core_clk"
  }
  set aclk_net [delay_stage $aclk_net aclk_delay_[incr stage]]
  estimate_parasitics -placement
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK FIGURES
foreach corner {slow fast} {
  set core_latency [register_latency core_clk $corner]
  puts [format "clock_core_clk_insertion_%s_ns %.3f" $corner $core_latency]
  puts [format "clock_core_clk_spread_%s_ns %.3f" $corner [register_spread core_clk $corner]]
  puts [format "clock_aclk_insertion_%s_ns %.3f" $corner [register_latency aclk $corner]]
  puts [format "clock_aclk_spread_%s_ns %.3f" $corner [register_spread aclk $corner]]
  puts [format "clock_macro_lead_%s_ns %.3f" $corner \
          [expr {$core_latency - [pin_latency $macro_pins core_clk $corner]}]]
}
global_connect
check_supplies
save_stage 6_2_cts
