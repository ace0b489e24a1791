source flow/common.tcl
set views $::env(VIEWS_DIR)
set lef_file [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$views/tupelo_mip.lef"}]
set pins_file [expr {[info exists ::env(CHECK_PINS)] ? $::env(CHECK_PINS) : "$views/tupelo_mip_pins.csv"}]
set misses 0
proc miss {message} {
  global misses
  puts "MISS $message"
  incr misses
}

read_db $::env(RESULTS_DIR)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "lef $lef_file"
puts "pins $pins_file"

# LEF READER
# Only the statements that an abstract holds are known. Anything else fails, and so does a missing section.
foreach file [list $lef_file $pins_file] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
set file [open $lef_file]
set text [read $file]
close $file
set tokens [regexp -all -inline {\S+} [string map {";" " ; "} [regsub -all -line {#.*$} $text ""]]]
set at 0

proc next_token {} {
  global tokens at
  if {$at >= [llength $tokens]} {
    fail "LEF ends early"
  }
  set token [lindex $tokens $at]
  incr at
  return $token
}

proc statement {} {
  set words {}
  while {[set token [next_token]] ne ";"} {
    lappend words $token
  }
  return $words
}

proc expect {wanted} {
  set token [next_token]
  if {$token ne $wanted} {
    fail "LEF has '$token' where '$wanted' belongs (token $::at)"
  }
}

proc micron {value} {
  global dbu
  if {![string is double -strict $value]} {
    fail "LEF has '$value' where a number belongs (token $::at)"
  }
  return [expr {round($value * $dbu)}]
}

proc microns {values} {
  join [lmap value $values {format %.3f [expr {double($value) / $::dbu}]}] {, }
}

# LAYER and RECT statements up to END, as {layer x0 y0 x1 y1} in database units
proc shapes {} {
  set found {}
  set layer ""
  while {[set token [next_token]] ne "END"} {
    set words [statement]
    if {$token eq "LAYER" && [llength $words] == 1} {
      set layer [lindex $words 0]
    } elseif {$token eq "RECT" && [llength $words] == 4 && $layer ne ""} {
      lappend found [list $layer {*}[lmap value $words {micron $value}]]
    } else {
      fail "LEF has an unexpected shape statement: $token $words"
    }
  }
  return $found
}

set lef_units ""
set size {}
set lef_pins {}
set obstructions {}
set ended 0
while {$at < [llength $tokens] && !$ended} {
  set token [next_token]
  switch -- $token {
    VERSION - BUSBITCHARS - DIVIDERCHAR {
      statement
    }
    UNITS {
      while {[set token [next_token]] ne "END"} {
        set words [statement]
        if {$token eq "DATABASE" && [lindex $words 0] eq "MICRONS"} {
          set lef_units [lindex $words 1]
        }
      }
      expect UNITS
    }
    MACRO {
      set macro [next_token]
      while {[set token [next_token]] ne "END"} {
        switch -- $token {
          FOREIGN - CLASS - SYMMETRY - SITE {
            statement
          }
          ORIGIN {
            if {[lmap value [statement] {micron $value}] ne {0 0}} {
              fail "the abstract's origin is not at 0 0"
            }
          }
          SIZE {
            set words [statement]
            if {[llength $words] != 3 || [lindex $words 1] ne "BY"} {
              fail "LEF SIZE reads '$words'"
            }
            set size [list [micron [lindex $words 0]] [micron [lindex $words 2]]]
          }
          PIN {
            set name [next_token]
            set pin [dict create shapes {}]
            while {[set token [next_token]] ne "END"} {
              switch -- $token {
                DIRECTION - USE - SHAPE {
                  dict set pin $token [lindex [statement] 0]
                }
                PORT {
                  dict lappend pin shapes {*}[shapes]
                }
                default {
                  fail "LEF pin $name has an unexpected statement $token"
                }
              }
            }
            expect $name
            if {[dict exists $lef_pins $name]} {
              fail "LEF has pin $name twice"
            }
            dict set lef_pins $name $pin
          }
          OBS {
            lappend obstructions {*}[shapes]
          }
          default {
            fail "LEF macro has an unexpected statement $token"
          }
        }
      }
      expect $macro
    }
    END {
      expect LIBRARY
      set ended 1
    }
    default {
      fail "LEF has an unexpected statement $token"
    }
  }
}
if {!$ended} {
  fail "LEF has no END LIBRARY"
}
if {$lef_units != $dbu} {
  fail "LEF database units are '$lef_units', the database's $dbu"
}
if {![info exists macro] || $macro ne [$block getName]} {
  fail "LEF has no macro [$block getName]"
}
if {![llength $size]} {
  fail "LEF has no SIZE"
}
if {![llength $obstructions]} {
  fail "LEF has no obstructions"
}
dict for {name pin} $lef_pins {
  foreach key {DIRECTION USE} {
    if {![dict exists $pin $key]} {
      fail "LEF pin $name has no $key"
    }
  }
  if {![llength [dict get $pin shapes]]} {
    fail "LEF pin $name has no shape"
  }
}
puts "lef_read pins [dict size $lef_pins] obstruction_shapes [llength $obstructions]"

# OUTLINE
set die_size [list [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  miss "the die starts at ([microns [list [$die xMin] [$die yMin]]]), not at the origin of the abstract"
}
if {$size ne $die_size} {
  miss "LEF size ([microns $size]) differs from the die ([microns $die_size])"
}
puts "size ([microns $size]) um, die ([microns $die_size]) um"

# PIN-ORDER FILE
set file [open $pins_file]
set header [gets $file]
if {$header ne "edge,order,pin,layer,x_um,y_um"} {
  fail "pin-order file header reads '$header'"
}
set order {bottom {} left {}}
set listed {}
while {[gets $file line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 6} {
    fail "pin-order line '$line' has [llength $fields] fields"
  }
  lassign $fields edge index name layer x y
  if {![dict exists $order $edge]} {
    fail "pin-order line '$line' names edge '$edge'"
  }
  if {$index != [llength [dict get $order $edge]] + 1} {
    fail "pin-order line '$line' is out of sequence"
  }
  if {[dict exists $listed $name]} {
    miss "pin $name is listed twice in the pin-order file"
  }
  dict lappend order $edge $name
  dict set listed $name [list $edge $layer [micron $x] [micron $y]]
}
close $file

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend signal_pins [$bterm getName]
  if {![dict exists $listed [$bterm getName]]} {
    miss "pin [$bterm getName] is not in the pin-order file"
  }
}
dict for {name place} $listed {
  if {$name ni $signal_pins} {
    miss "pin-order file lists $name, which the database does not have"
  }
}
puts "pin_order bottom [llength [dict get $order bottom]] left [llength [dict get $order left]]"

# SPECIFIED ORDER
# Bottom edge left to right: load, request, result, each bus LSB first with valid and ready after its data
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set bottom [concat [bits load_data 128] load_valid load_ready [bits req_data 107] req_valid req_ready \
              [bits res_data 46] res_valid res_ready]
if {[dict get $order bottom] ne $bottom} {
  set first [lsearch -exact -not [lmap a [dict get $order bottom] b $bottom {expr {$a eq $b}}] 1]
  miss "bottom pin [expr {$first + 1}] is '[lindex [dict get $order bottom] $first]', the specification's is\
    '[lindex $bottom $first]'"
}

# Left edge: clocks, resets, scan and AXI4-Lite, each bus in one run with its bits in order
set left [concat core_clk aclk core_rst_n aresetn scan_en test_mode [bits scan_in 8] [bits scan_out 8] \
            [bits axi_awaddr 8] axi_awvalid axi_awready [bits axi_wdata 32] [bits axi_wstrb 4] axi_wvalid axi_wready \
            [bits axi_bresp 2] axi_bvalid axi_bready [bits axi_araddr 8] axi_arvalid axi_arready [bits axi_rdata 32] \
            [bits axi_rresp 2] axi_rvalid axi_rready]
if {[lsort [dict get $order left]] ne [lsort $left]} {
  miss "left pins differ from the specification's: extra\
    {[lmap name [dict get $order left] {if {$name in $left} continue; set name}]}, missing\
    {[lmap name $left {if {$name in [dict get $order left]} continue; set name}]}"
}
set runs {}
foreach name [dict get $order left] {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend runs $base [list [lsearch -exact [dict get $order left] $name] $bit]
  }
}
dict for {base places} $runs {
  set places [lsort -integer -index 0 $places]
  set steps [lsort -unique [lmap this [lrange $places 1 end] previous [lrange $places 0 end-1] {
    list [expr {[lindex $this 0] - [lindex $previous 0]}] [expr {[lindex $this 1] - [lindex $previous 1]}]
  }]]
  if {[llength $steps] > 1 || [lindex $steps 0 0] != 1 || abs([lindex $steps 0 1]) != 1} {
    miss "left bus $base is not one run in bit order"
  }
}

# Layers of the specification: Metal2 at the bottom, Metal3 on the left
foreach {edge wanted} {bottom Metal2 left Metal3} {
  foreach name [dict get $order $edge] {
    if {[lindex [dict get $listed $name] 1] ne $wanted} {
      miss "$edge pin $name is on [lindex [dict get $listed $name] 1] in the pin-order file, not $wanted"
    }
  }
}

# LEF PINS
foreach name [dict keys $lef_pins] {
  if {[$block findBTerm $name] eq "NULL"} {
    miss "LEF pin $name is not in the database"
  }
}
foreach edge {bottom left} {
  set along {}
  foreach name [dict get $order $edge] {
    if {![dict exists $lef_pins $name]} {
      miss "pin $name is not in the LEF"
      continue
    }
    set shapes [dict get $lef_pins $name shapes]
    if {[llength $shapes] != 1} {
      miss "LEF pin $name has [llength $shapes] shapes"
      continue
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    lassign [dict get $listed $name] listed_edge listed_layer x y
    if {$layer ne $listed_layer} {
      miss "LEF pin $name is on $layer, the pin-order file says $listed_layer"
    }
    if {($edge eq "bottom" && $y0 != [$die yMin]) || ($edge eq "left" && $x0 != [$die xMin])} {
      miss "LEF pin $name does not touch the $edge edge"
    }
    if {abs(($x0 + $x1) / 2.0 - $x) > 1 || abs(($y0 + $y1) / 2.0 - $y) > 1} {
      miss "LEF pin $name is centred at ([microns [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]),\
        the pin-order file says ([microns [list $x $y]])"
    }
    set box [[$block findBTerm $name] getBBox]
    if {[list $x0 $y0 $x1 $y1] ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      miss "LEF pin $name differs from its shape in the database"
    }
    if {[dict get $lef_pins $name DIRECTION] ne [string toupper [[$block findBTerm $name] getIoType]]} {
      miss "LEF pin $name is [dict get $lef_pins $name DIRECTION], the database's is [[$block findBTerm $name] getIoType]"
    }
    lappend along [list [expr {$edge eq "bottom" ? $x0 + $x1 : $y0 + $y1}] $name]
  }
  set sorted [lmap item [lsort -integer -index 0 $along] {lindex $item 1}]
  if {$sorted ne [dict get $order $edge]} {
    set first [lsearch -exact -not [lmap a $sorted b [dict get $order $edge] {expr {$a eq $b}}] 1]
    miss "along the $edge edge the LEF has [lindex $sorted $first] in place [expr {$first + 1}], the pin-order\
      file [lindex [dict get $order $edge] $first]"
  }
}
puts "signal pins checked [llength $signal_pins]"

# OBSTRUCTIONS
# Every macro and every cell row must lie under the union of the obstructions on each routing layer.
proc covered {target rects} {
  lassign $target x0 y0 x1 y1
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  set inside {}
  foreach rect $rects {
    lassign $rect a b c d
    if {$c <= $x0 || $a >= $x1 || $d <= $y0 || $b >= $y1} continue
    lappend inside $rect
    lappend xs [expr {max($a, $x0)}] [expr {min($c, $x1)}]
    lappend ys [expr {max($b, $y0)}] [expr {min($d, $y1)}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      set hit 0
      foreach rect $inside {
        lassign $rect a b c d
        if {$a <= $xa && $xb <= $c && $b <= $ya && $yb <= $d} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        return 0
      }
    }
  }
  return 1
}
set targets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend targets [list "macro [$inst getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend targets [list "row [$row getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set rects [lmap shape $obstructions {if {[lindex $shape 0] ne $layer} continue; lrange $shape 1 end}]
  set open 0
  foreach target $targets {
    if {![covered [lindex $target 1] $rects]} {
      if {[incr open] <= 3} {
        miss "[lindex $target 0] is not under the $layer obstructions"
      }
    }
  }
  if {$open > 3} {
    miss "[expr {$open - 3}] more macros and rows are not under the $layer obstructions"
  }
}
puts "obstructions checked: [llength $targets] macros and rows on Metal1 to Metal5"

# SUPPLY PINS
# VDD and VSS are the TopMetal1 straps of their nets, every one and nothing else.
foreach {net use} {VDD POWER VSS GROUND} {
  if {![dict exists $lef_pins $net]} {
    miss "LEF has no pin $net"
    continue
  }
  if {[dict get $lef_pins $net USE] ne $use} {
    miss "LEF pin $net has USE [dict get $lef_pins $net USE], not $use"
  }
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      lappend straps [list TopMetal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $straps]} {
    miss "the database has no TopMetal1 strap of $net"
  }
  set shapes [dict get $lef_pins $net shapes]
  foreach shape $shapes {
    if {[lindex $shape 0] ne "TopMetal1"} {
      miss "LEF pin $net has a shape on [lindex $shape 0]"
    } elseif {$shape ni $straps} {
      miss "LEF pin $net has a shape at ([microns [lrange $shape 1 end]]) that is no TopMetal1 strap of the net"
    }
  }
  foreach strap $straps {
    if {$strap ni $shapes} {
      miss "the $net strap at ([microns [lrange $strap 1 end]]) is not in the LEF pin"
    }
  }
  puts "supply $net [llength $shapes] shapes, [llength $straps] straps"
}

if {$misses} {
  puts "check_lef FAIL $misses"
  exit 1
}
puts "check_lef PASS"
