set misses 0
proc miss {message} {
  global misses
  puts "MISS $message"
  incr misses
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL no database: set CHECK_ODB to the routed database"
  puts "check_targets FAIL"
  exit 1
}
puts "targets_database $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# GRID LAYERS
# Straps of the block grid must be on Metal5 and TopMetal1. Metal1 carries only the followpins along the rows,
# and vias are left out.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    miss "supply net $name is missing"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer eq "Metal1" && [$wire getWireShapeType] eq "FOLLOWPIN"} continue
      dict incr layers $layer
    }
  }
  puts "grid_layers_$name [join [lsort [dict keys $layers]] ,]"
  foreach layer {Metal5 TopMetal1} {
    if {![dict exists $layers $layer]} {
      miss "$name has no strap on $layer"
    }
  }
  foreach layer [dict keys $layers] {
    if {$layer ni {Metal5 TopMetal1}} {
      miss "$name has [dict get $layers $layer] grid shapes on $layer"
    }
  }
}

if {$misses} {
  puts "check_targets FAIL $misses"
  exit 1
}
puts "check_targets PASS"
