# WRAPPER
proc write_wrapper {netlist top path} {
  set names {}
  set declarations {}
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend names $name
      lappend declarations "  $direction $range$name;"
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $file
  if {![llength $names]} {
    fail "no port declarations in $netlist"
  }
  set file [open $path w]
  puts $file "module $top ([join $names {, }]);\n[join $declarations \n]"
  puts $file "  tupelo_mip block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);\nendmodule"
  close $file
}
