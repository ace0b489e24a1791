source flow/common.tcl

# CHIP GRID
# Horizontal TopMetal2 straps with one of each net every pitch. The first VDD strap lies at the offset above the
# bottom edge of the die, and every VSS strap lies half a pitch above a VDD strap.
set pitch_um 100.0
set offset_um 50.0

set odb_file build/flow/results/final.odb
if {[info exists ::env(POWER_ODB)]} {
  set odb_file $::env(POWER_ODB)
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch [expr {round($pitch_um * $dbu)}]
set first_strap [dict create VDD [expr {[$die yMin] + round($offset_um * $dbu)}]]
dict set first_strap VSS [expr {[dict get $first_strap VDD] + $pitch / 2}]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# FEED POINTS
# One point on the centre line of a TopMetal1 strap wherever a chip strap of the same net crosses it
set lists {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name in $odb_file"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [$box yMin] [$box yMax]]
    }
  }
  if {![llength $straps]} {
    fail "no TopMetal1 strap of $net_name in $odb_file"
  }
  set straps [lsort -real -index 0 $straps]

  set rows {}
  set count 0
  for {set y [dict get $first_strap $net_name]} {$y <= [$die yMax]} {incr y $pitch} {
    set points {}
    foreach strap $straps {
      lassign $strap x bottom top
      if {$y < $bottom || $y > $top} continue
      if {$x < [$die xMin] || $x > [$die xMax] || $y < [$die yMin]} {
        fail "$net_name feed point ([microns $x], [microns $y]) lies outside the die"
      }
      lappend points "\[\"TopMetal1\", [microns $x], [microns $y]\]"
    }
    if {[llength $points]} {
      lappend rows "  [join $points {, }]"
      incr count [llength $points]
    }
  }
  if {!$count} {
    fail "no chip strap crosses a TopMetal1 strap of $net_name"
  }
  puts "$net_name: [llength $straps] straps, [llength $rows] chip straps, $count feed points"
  dict set lists $net_name "sources.$net_name = \[\n[join $rows ",\n"]\n\]"
}

# SIGN-OFF CONFIGURATION
# Binary translation keeps every byte outside the two lists as it was.
set toml_file signoff/tupelo_mip.toml
if {[info exists ::env(POWER_TOML)]} {
  set toml_file $::env(POWER_TOML)
}
set file [open $toml_file r]
fconfigure $file -translation binary
set lines [split [read $file] "\n"]
close $file

set output {}
set inside 0
foreach line $lines {
  if {[regexp {^sources\.(VDD|VSS) = \[$} $line -> net_name] && [dict exists $lists $net_name]} {
    lappend output [dict get $lists $net_name]
    dict unset lists $net_name
    set inside 1
  } elseif {$inside} {
    set inside [expr {$line ne "\]"}]
  } else {
    lappend output $line
  }
}
if {$inside} {
  fail "a sources list in $toml_file is not closed"
}
if {[dict size $lists]} {
  fail "$toml_file has no sources list for [join [dict keys $lists] { and }]"
}

set file [open $toml_file w]
fconfigure $file -translation binary
puts -nonewline $file [join $output "\n"]
close $file
puts "wrote $toml_file"
