set out_dir $::env(ESTIMATE_OUT)

proc fail {message} {
  puts "ESTIMATE FAIL: $message"
  exit 1
}

read_db $::env(ESTIMATE_ODB)
set block [ord::get_db_block]

# CLOCK TREE
# Without a tree each clock port drives its registers and gates directly, so a port net with more than a few
# dozen sinks means the database is from before clock tree synthesis.
set tree present
foreach port {core_clk aclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port is missing or unconnected"
  }
  set sinks [llength [[$bterm getNet] getITerms]]
  puts "clock_port_sinks $port $sinks"
  if {$sinks > 32} {
    set tree absent
  }
}
puts "clock_tree $tree"

# ROUTING STATE
set routed_nets 0
set guided_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
  if {[llength [$net getGuides]]} {
    incr guided_nets
  }
}
puts "routed_nets $routed_nets"
puts "guided_nets $guided_nets"

# NETLIST
# A net that shares its name with an instance makes write_verilog declare the name twice.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
foreach net [$block getNets] {
  if {[dict exists $instances [$net getName]]} {
    fail "net [$net getName] has the name of an instance, so the netlist cannot be simulated"
  }
}

source tests/simulation_netlist.tcl
write_simulation_netlist $out_dir/netlist.v
puts "netlist $out_dir/netlist.v instances [llength [$block getInsts]]"
