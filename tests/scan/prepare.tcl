set out_dir $::env(SCAN_OUT)
set chain_path $::env(SCAN_CHAINS)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc stitched_inputs {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set count 0
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set input [$inst findITerm SCD]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      incr count
    }
  }
  odb::dbDatabase_destroy $db
  return $count
}

# DATABASE
# Without SCAN_ODB the latest stage whose scan inputs are connected is taken, in stage order, so a rerun of an
# early stage does not hide the later ones.
if {[info exists ::env(SCAN_ODB)] && $::env(SCAN_ODB) ne ""} {
  set odb $::env(SCAN_ODB)
  if {![file exists $odb]} {
    fail "database $odb does not exist"
  }
} else {
  set odb ""
  foreach candidate [lsort -dictionary -decreasing [glob -nocomplain build/flow/results/*.odb]] {
    if {[stitched_inputs $candidate] > 0} {
      set odb $candidate
      break
    }
  }
  if {$odb eq ""} {
    fail "no database in build/flow/results has stitched scan chains"
  }
}
puts "scan_database $odb"
if {![file exists $chain_path]} {
  fail "chain file $chain_path does not exist"
}
puts "scan_chain_file $chain_path"

read_db $odb
set block [ord::get_db_block]

# SCAN ELEMENTS
# Instance names are compared without the backslashes that the database keeps before brackets.
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc element_kind {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  if {"SCD" in $pins && "Q" in $pins} {
    return scan_flop
  }
  if {"CLK" in $pins && "Q" in $pins} {
    return flop
  }
  if {("GATE" in $pins || "GATE_N" in $pins) && "Q" in $pins && "GCLK" ni $pins} {
    return latch
  }
  return other
}

set instances [dict create]
set registers {}
foreach inst [$block getInsts] {
  dict set instances [plain_name [$inst getName]] $inst
  if {[element_kind [$inst getMaster]] in {scan_flop flop}} {
    lappend registers [plain_name [$inst getName]]
  }
}

# A lockup latch is marked as lockup:NAME. The mark is taken off, and the instance's cell then decides whether it is
# a latch.
proc find_element {token} {
  global instances
  set name [plain_name [regsub {^lockup:} $token ""]]
  if {[dict exists $instances $name]} {
    return $name
  }
  return ""
}

# CHAIN FILE
set scan_ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [plain_name [$bterm getName]]]} {
    incr scan_ports
  }
}

set chains [dict create]
set on_chain [dict create]
set file [open $chain_path]
set line_number 0
foreach line [split [read $file] \n] {
  incr line_number
  set tokens [regexp -all -inline {\S+} $line]
  if {![llength $tokens] || [string index [lindex $tokens 0] 0] eq "#"} continue
  set index [lindex $tokens 0]
  if {![string is digit -strict $index] || $index >= $scan_ports} {
    fail "line $line_number: chain index $index is not a scan port of the design"
  }
  if {[dict exists $chains $index]} {
    fail "line $line_number: chain $index is listed twice"
  }
  set flops {}
  set latches 0
  foreach token [lrange $tokens 1 end] {
    set name [find_element $token]
    if {$name eq ""} {
      fail "line $line_number: $token is no instance of the database"
    }
    set kind [element_kind [[dict get $instances $name] getMaster]]
    if {($kind eq "latch") != [string match lockup:* $token]} {
      fail "line $line_number: the lockup mark of $token does not fit its cell [[[dict get $instances $name] getMaster] getName]"
    }
    if {$kind eq "latch"} {
      incr latches
      continue
    }
    if {$kind ne "scan_flop"} {
      fail "line $line_number: $name is a [[[dict get $instances $name] getMaster] getName], not a scan flop"
    }
    if {[dict exists $on_chain $name]} {
      fail "$name is on chains [dict get $on_chain $name] and $index"
    }
    dict set on_chain $name $index
    lappend flops $name
  }
  if {![llength $flops]} {
    fail "chain $index has no flop"
  }
  dict set chains $index $flops
  puts "chain $index flops [llength $flops] lockup_latches $latches"
}
close $file

if {[dict size $chains] != $scan_ports} {
  fail "[dict size $chains] chains listed for $scan_ports scan ports"
}
set missing 0
foreach name $registers {
  if {![dict exists $on_chain $name]} {
    if {$missing < 10} {
      puts "not on a chain: $name"
    }
    incr missing
  }
}
if {$missing} {
  fail "$missing of [llength $registers] flops are on no chain"
}

# NETLIST
# A net that shares its name with an instance makes write_verilog declare the name twice, which no simulator reads.
set clashes {}
foreach net [$block getNets] {
  if {[dict exists $instances [plain_name [$net getName]]]} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  fail "[llength $clashes] nets have the name of an instance, first [lindex $clashes 0]"
}

source tests/simulation_netlist.tcl
write_simulation_netlist $out_dir/netlist.v

# PROBES
proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin {A_MEN B_MEN} {
      if {[$inst findITerm $pin] ne "NULL"} {
        lappend macro_pins [list [plain_name [$inst getName]] $pin]
      }
    }
  }
}
if {![llength $macro_pins]} {
  fail "no macro enable pin found"
}

set indices [lsort -integer [dict keys $chains]]
set lengths {}
set firsts {}
set position 0
foreach index $indices {
  lappend firsts $position
  lappend lengths [llength [dict get $chains $index]]
  incr position [llength [dict get $chains $index]]
}

set probe [open $out_dir/scan_chains.svh w]
puts $probe "// Generated by tests/scan/prepare.tcl from $chain_path and $odb."
puts $probe "localparam int CHAINS = [llength $indices];"
puts $probe "localparam int FLOPS = $position;"
puts $probe "localparam int MACRO_PINS = [llength $macro_pins];"
foreach function {chain_port chain_length chain_first} values [list $indices $lengths $firsts] {
  puts $probe "function automatic int ${function}(int chain);"
  puts $probe "  case (chain)"
  set chain 0
  foreach value $values {
    puts $probe "    $chain: return $value;"
    incr chain
  }
  puts $probe "    default: return -1;"
  puts $probe "  endcase"
  puts $probe "endfunction"
}
puts $probe "wire \[FLOPS-1:0\] flop_q;"
puts $probe "string flop_name \[FLOPS\];"
set position 0
foreach index $indices {
  foreach name [dict get $chains $index] {
    puts $probe "assign flop_q\[$position\] = dut.[verilog_name $name].Q;"
    incr position
  }
}
puts $probe "wire \[MACRO_PINS-1:0\] macro_enable;"
puts $probe "string macro_pin_name \[MACRO_PINS\];"
set position 0
foreach pin $macro_pins {
  lassign $pin name terminal
  puts $probe "assign macro_enable\[$position\] = dut.[verilog_name $name].$terminal;"
  incr position
}
puts $probe "initial begin"
set position 0
foreach index $indices {
  foreach name [dict get $chains $index] {
    puts $probe "  flop_name\[$position\] = \"$name\";"
    incr position
  }
}
set position 0
foreach pin $macro_pins {
  puts $probe "  macro_pin_name\[$position\] = \"[join $pin /]\";"
  incr position
}
puts $probe "end"
close $probe
puts "prepared [llength $indices] chains, [llength $registers] flops"
