set out_dir $::env(ESTIMATE_OUT)
set saif_path $::env(ESTIMATE_SAIF)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

proc fail {message} {
  puts "ESTIMATE FAIL: $message"
  exit 1
}

# Names as the activity file writes them: no escapes, and a dot between instance and pin.
proc plain_name {name} {
  return [string map {\\ {} / .} $name]
}

proc tcl_quoted {name} {
  return [string map {\\ \\\\ \[ \\\[ \] \\\] \$ \\\$ \" \\\"} $name]
}

# LIBRARIES AND DATABASE
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_lib_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(ESTIMATE_ODB)
read_sdc $::env(ESTIMATE_SDC)
set block [ord::get_db_block]

# The constraints leave the clocks ideal. With a tree in the database the clock pins take the tree's own slews.
if {$::env(ESTIMATE_CLOCK_TREE) eq "present"} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
source $platform_dir/setRC.tcl
# The flow's own clock wire resistance, which only the placement estimate uses.
set_wire_rc -clock -resistance 0.5e-3 -capacitance 1.44812e-4
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set guided_nets 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided_nets
  }
}
if {[info exists ::env(ESTIMATE_SPEF)] && $::env(ESTIMATE_SPEF) ne ""} {
  read_spef $::env(ESTIMATE_SPEF)
  set parasitics "spef $::env(ESTIMATE_SPEF)"
} elseif {$guided_nets > 0} {
  estimate_parasitics -global_routing
  set parasitics "global routing ($guided_nets nets with guides)"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}
puts "ESTIMATE parasitics $parasitics"

# ACTIVITY
read_saif -scope $::env(ESTIMATE_SCOPE) $saif_path

set saif [open $saif_path]
set header [read $saif 2000]
close $saif
if {![regexp {\(TIMESCALE\s+(\d+)\s*(\w+)\)} $header -> scale unit]
    || ![regexp {\(DURATION\s+(\d+)\)} $header -> duration]} {
  fail "the SAIF header has no TIMESCALE or DURATION"
}
set unit_ns [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]
set workload_ns [expr {$duration * $scale * $unit_ns}]
puts "ESTIMATE workload_ns $workload_ns"

# Pins that the SAIF did not reach, supply pins aside
file mkdir $out_dir/activity $out_dir/power
report_activity_annotation -report_unannotated > $out_dir/activity/annotation.txt
set annotation [open $out_dir/activity/annotation.txt]
set listing 0
set unannotated {}
set annotated 0
while {[gets $annotation line] >= 0} {
  if {[regexp {^saif\s+(\d+)} $line -> count]} {
    set annotated $count
  } elseif {$line eq "Unannotated pins:"} {
    set listing 1
  } elseif {$listing && [string trim $line] ne ""} {
    lappend unannotated [string trim $line]
  }
}
close $annotation
puts "ESTIMATE annotated_pins $annotated"
puts "ESTIMATE unannotated_pins [llength $unannotated]"
foreach name [lrange $unannotated 0 19] {
  puts "unannotated $name"
}
if {$annotated == 0} {
  fail "read_saif annotated no pin under scope $::env(ESTIMATE_SCOPE)"
}
if {[llength $unannotated] > 5} {
  fail "[llength $unannotated] pins have no activity from the SAIF"
}

# POWER
set scene [sta::cmd_scene]
report_power
set values [sta::design_power $scene]
if {[llength $values] != 24} {
  fail "design_power returned [llength $values] values instead of 24"
}
lassign [lrange $values 0 3] internal switching leakage total
set groups {}
foreach group {sequential combinational clock macro pad} index {4 8 12 16 20} {
  dict set groups $group [lindex $values [expr {$index + 3}]]
}
set figures [dict create \
  power_mw [expr {$total * 1e3}] \
  internal_power_mw [expr {$internal * 1e3}] \
  switching_power_mw [expr {$switching * 1e3}] \
  leakage_power_mw [expr {$leakage * 1e3}]]
foreach group {macro clock sequential combinational pad} {
  dict set figures ${group}_power_mw [expr {[dict get $groups $group] * 1e3}]
}
foreach {name key} {total power_mw internal internal_power_mw switching switching_power_mw leakage leakage_power_mw
                    macro macro_power_mw clock clock_power_mw sequential sequential_power_mw
                    combinational combinational_power_mw} {
  puts [format "ESTIMATE %s_mw %.3f" $name [dict get $figures $key]]
}

# PER INSTANCE
set table [open $out_dir/power/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set instance_sum 0.0
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst $scene] inst_internal inst_switching inst_leakage inst_total
  set instance_sum [expr {$instance_sum + $inst_total}]
  puts $table [join [list [plain_name [get_full_name $inst]] [get_property $inst ref_name] \
                       $inst_internal $inst_switching $inst_leakage $inst_total] \t]
}
close $table
if {abs($instance_sum - $total) > 1e-3 * $total} {
  fail "the instances add up to $instance_sum W against a total of $total W"
}

# ACTIVITY USED
# A pin that the power engine never reached has no activity of its own, whatever the SAIF says. Each such pin is
# counted, and written with the zero that the figures rest on.
set activity [open $out_dir/activity/activity.tcl w]
set origins [dict create]
set unreached {}
foreach pin [get_pins *] {
  lassign [get_property $pin activity] density duty origin
  dict incr origins $origin
  if {$origin eq "unknown"} {
    lappend unreached [get_full_name $pin]
  }
  puts $activity [format {set "::so::activity(%s)" {%g %g}} [tcl_quoted [plain_name [get_full_name $pin]]] $density $duty]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set port [get_ports [$bterm getName]]
  lassign [get_property $port activity] density duty origin
  dict incr origins $origin
  puts $activity [format {set "::so::activity(%s)" {%g %g}} [tcl_quoted [plain_name [get_full_name $port]]] $density $duty]
}
close $activity
dict for {origin count} $origins {
  puts "ESTIMATE activity_origin_$origin $count"
}
puts "ESTIMATE unreached_pins [llength $unreached]"

# MACRO READ DATA
# The power engine reaches a pin only by propagation from the inputs and the registers. A macro is no register to
# it and its clock-to-output arcs are not followed, so the macro outputs and the logic between them and the next
# registers keep no activity although the SAIF annotates them. Those pins are expected to be unreached, and any
# other unreached pin fails.
set cone [dict create]
set nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
set seen [dict create]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if {[dict exists $seen [$net getId]]} continue
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    dict set cone [plain_name [$inst getName]/[[$iterm getMTerm] getName]] 1
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"
        || [$master findMTerm GATE_N] ne "NULL"} continue
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        dict set cone [plain_name [$inst getName]/[[$other getMTerm] getName]] 1
        lappend nets [$other getNet]
      }
    }
  }
}
set unexpected {}
foreach name $unreached {
  if {![dict exists $cone [plain_name $name]]} {
    lappend unexpected $name
  }
}
puts "ESTIMATE unreached_macro_output_pins [expr {[llength $unreached] - [llength $unexpected]}]"
puts "ESTIMATE unreached_other_pins [llength $unexpected]"
foreach name [lrange $unexpected 0 19] {
  puts "unreached $name"
}
if {[llength $unexpected]} {
  fail "[llength $unexpected] pins outside the macro read data have no activity in the power engine"
}

# REPORT
set report [open $out_dir/report.json w]
puts $report "\{"
puts $report "  \"name\": \"estimate of $::env(ESTIMATE_ODB)\","
puts $report "  \"parasitics\": \"$parasitics\","
puts $report "  \"figures\": \{"
dict set figures workload_ns $workload_ns
dict set figures annotated_pins $annotated
dict set figures unannotated_pins [llength $unannotated]
dict set figures unreached_pins [llength $unreached]
set lines {}
dict for {key value} $figures {
  lappend lines "    \"$key\": $value"
}
puts $report [join $lines ",\n"]
puts $report "  \}"
puts $report "\}"
close $report
puts "ESTIMATE done"
