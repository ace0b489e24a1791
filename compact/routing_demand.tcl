proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc figure {key value} {
  puts "$key $value"
}

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  fail "no database: set CHECK_ODB to a routed or globally routed database"
}
figure demand_database $::env(CHECK_ODB)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SIGNAL LAYERS AND TRACKS
set bottom_level [$block getMinRoutingLayer]
set top_level [$block getMaxRoutingLayer]
if {$bottom_level < 1 || $top_level < $bottom_level} {
  fail "the database has no signal routing layers"
}
set layers {}
for {set level $bottom_level} {$level <= $top_level} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set name [$layer getName]
  lappend layers $name
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "$name has no track grid"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set run($name) x
    set patterns [$grid getNumGridPatternsY]
    set pattern [$grid getGridPatternY 0]
  } else {
    set run($name) y
    set patterns [$grid getNumGridPatternsX]
    set pattern [$grid getGridPatternX 0]
  }
  if {$patterns != 1} {
    fail "$name has $patterns track patterns in its preferred direction"
  }
  set tracks($name) $pattern
  set wire_width($name) [$layer getWidth]
  set layer_object($name) $layer
  figure ${name}_direction [string tolower [$layer getDirection]]
  figure ${name}_pitch_um [microns [lindex $pattern 2]]
}
figure signal_layers [join $layers ,]

# Tracks strictly inside the span
proc track_range {name low high} {
  lassign $::tracks($name) origin count step
  set first [expr {($low - $origin) / $step + 1}]
  set last [expr {($high - $origin + $step - 1) / $step - 1}]
  return [list [expr {max($first, 0)}] [expr {min($last, $count - 1)}]]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "the database has no macros"
}
figure macros [llength $macros]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set column_bottom [$core yMax]
set column_top [$core yMin]
set left_inner [$core xMin]
set right_inner [$core xMax]
foreach inst $macros {
  set box [$inst getBBox]
  set column_bottom [expr {min($column_bottom, [$box yMin])}]
  set column_top [expr {max($column_top, [$box yMax])}]
  if {[$box xMin] + [$box xMax] < 2 * $core_middle} {
    set left_inner [expr {max($left_inner, [$box xMax])}]
  } else {
    set right_inner [expr {min($right_inner, [$box xMin])}]
  }
  if {[regexp {^u_bank(\d+)\.u_sram\d+\.u_macro$} [$inst getName] -> bank]} {
    lappend bank_macros($bank) $inst
  }
}

# CHANNELS
set banks [lsort -integer [array names bank_macros]]
if {$banks ne {0 1 2 3}} {
  fail "the macros form banks {$banks}, not banks 0 to 3"
}
foreach bank $banks {
  if {[llength $bank_macros($bank)] != 2} {
    fail "bank $bank has [llength $bank_macros($bank)] macros"
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $bank_macros($bank)] \
    lower upper
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  set x0 [expr {max([$lower_box xMin], [$upper_box xMin])}]
  set x1 [expr {min([$lower_box xMax], [$upper_box xMax])}]
  set y0 [$lower_box yMax]
  set y1 [$upper_box yMin]
  if {$x1 <= $x0 || $y1 <= $y0} {
    fail "the channel of bank $bank is empty or negative"
  }
  set side [expr {$x0 + $x1 < 2 * $core_middle ? "left" : "right"}]
  set channel($bank) [list $x0 $y0 $x1 $y1 $side [$lower_box yMin] [$upper_box yMax]]
  figure channel${bank}_side $side
  figure channel${bank}_height_um [microns [expr {$y1 - $y0}]]
  figure channel${bank}_length_um [microns [expr {$x1 - $x0}]]
}

# SPINE AND BAND
set spine_width [expr {$right_inner - $left_inner}]
if {$spine_width <= 0} {
  fail "the spine is empty or negative ([microns $spine_width] um)"
}
set band_height [expr {$column_bottom - [$core yMin]}]
if {$band_height <= 0} {
  fail "the bottom band is empty or negative ([microns $band_height] um)"
}
figure spine_width_um [microns $spine_width]
figure band_height_um [microns $band_height]
figure column_height_um [microns [expr {$column_top - $column_bottom}]]

# Back gaps
foreach side {left right} {
  set pairs {}
  foreach bank $banks {
    if {[lindex $channel($bank) 4] eq $side} {
      lappend pairs $bank
    }
  }
  if {[llength $pairs] != 2} {
    fail "the $side column holds banks {$pairs}, not two"
  }
  lassign [lsort -command {apply {{a b} {expr {[lindex $::channel($a) 1] - [lindex $::channel($b) 1]}}}} $pairs] \
    lower_bank upper_bank
  lappend lower_banks $lower_bank
  lappend upper_banks $upper_bank
  set gap_low [lindex $channel($lower_bank) 6]
  set gap_high [lindex $channel($upper_bank) 5]
  if {$gap_high <= $gap_low} {
    fail "the back gap of the $side column is empty or negative"
  }
  figure ${side}_back_gap_um [microns [expr {$gap_high - $gap_low}]]
  lappend gap_middles [expr {($gap_low + $gap_high) / 2}]
}

proc mean {values} {
  return [expr {round(double([tcl::mathop::+ {*}$values]) / [llength $values])}]
}

proc channel_middles {banks} {
  set middles {}
  foreach bank $banks {
    lassign $::channel($bank) x0 y0 x1 y1
    lappend middles [expr {($y0 + $y1) / 2}]
  }
  return $middles
}

# CUT LINES
# A cut is {name axis position low high}, where axis x is the vertical line x = position from low to high.
# The outer cut sits 20 um inside the channel end, because no wire can cross the core edge itself and the figure
# would read zero there.
set outer_inset [expr {round(20.0 * $dbu)}]
set mouth_depth [expr {round(60.0 * $dbu)}]
set cuts {}
set boxes {}
foreach bank $banks {
  lassign $channel($bank) x0 y0 x1 y1 side
  if {$x1 - $x0 <= 2 * $outer_inset} {
    fail "the channel of bank $bank is shorter than its outer cut inset"
  }
  if {$side eq "left"} {
    set mouth $x1
    set outer [expr {$x0 + $outer_inset}]
    set box [list $x1 $y0 [expr {$x1 + $mouth_depth}] $y1]
  } else {
    set mouth $x0
    set outer [expr {$x1 - $outer_inset}]
    set box [list [expr {$x0 - $mouth_depth}] $y0 $x0 $y1]
  }
  if {[lindex $box 0] < $left_inner || [lindex $box 2] > $right_inner} {
    fail "the mouth box of bank $bank runs past the spine"
  }
  lappend cuts [list channel${bank}_mouth x $mouth $y0 $y1]
  lappend cuts [list channel${bank}_middle x [expr {($x0 + $x1) / 2}] $y0 $y1]
  lappend cuts [list channel${bank}_outer x $outer $y0 $y1]
  lappend boxes [list mouth${bank} {*}$box]
}

# Spine and band cuts
set spine_middle [expr {($left_inner + $right_inner) / 2}]
set gap_middle [mean $gap_middles]
lappend cuts [list spine_lower_channels y [mean [channel_middles $lower_banks]] $left_inner $right_inner]
lappend cuts [list spine_back_gap y $gap_middle $left_inner $right_inner]
lappend cuts [list spine_upper_channels y [mean [channel_middles $upper_banks]] $left_inner $right_inner]
lappend cuts [list spine_column_bottom y $column_bottom $left_inner $right_inner]
lappend cuts [list spine_centre x $spine_middle $column_bottom $column_top]
lappend cuts [list spine_centre_lower x $spine_middle $column_bottom $gap_middle]
lappend cuts [list spine_centre_upper x $spine_middle $gap_middle $column_top]
lappend cuts [list band_column_bottom y $column_bottom [$core xMin] [$core xMax]]
lappend cuts [list band_middle y [expr {([$core yMin] + $column_bottom) / 2}] [$core xMin] [$core xMax]]

foreach cut $cuts {
  lassign $cut name axis position low high
  if {$high <= $low} {
    fail "cut $name is empty or negative"
  }
  figure ${name}_${axis}_um [microns $position]
  figure ${name}_span_um [microns [expr {$high - $low}]]
}

# BLOCKING SHAPES
proc add_blockage {kind name x0 y0 x1 y1} {
  if {![info exists ::layer_object($name)]} return
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  set length [expr {max($x1 - $x0, $y1 - $y0)}]
  set layer $::layer_object($name)
  if {[$layer hasV55SpacingRules]} {
    set spacing [$layer findV55Spacing [expr {max($width, $::wire_width($name))}] $length]
  } else {
    set spacing [$layer getSpacing]
  }
  lappend ::blockages($kind,$name) [list $x0 $y0 $x1 $y1 $spacing]
}

foreach name $layers {
  set blockages(special,$name) {}
  set blockages(macro,$name) {}
}

# Power grid straps and via pads
set special_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} continue
  incr special_nets
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        add_blockage special [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] x y
      foreach pad [$via getBoxes] {
        set layer [$pad getTechLayer]
        if {$layer eq "NULL"} continue
        add_blockage special [$layer getName] [expr {$x + [$pad xMin]}] [expr {$y + [$pad yMin]}] \
          [expr {$x + [$pad xMax]}] [expr {$y + [$pad yMax]}]
      }
    }
  }
}
if {!$special_nets} {
  fail "the database has no power grid"
}

# Macro obstructions and pins
foreach inst $macros {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    fail "macro [$inst getName] has orientation $orient"
  }
  set shapes {}
  foreach obstruction [$master getObstructions] {
    lappend shapes $obstruction
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach shape $shapes {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL"} continue
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    if {$orient in {MY R180}} {
      lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
    }
    add_blockage macro [$layer getName] [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
      [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]
  }
}

# A track counts as blocked at a cut when a minimum-width wire crossing the line on it would come closer than the
# layer's spacing to a strap, a via pad or a macro shape.
proc blocked_tracks {kind name axis position low high} {
  lassign [track_range $name $low $high] first last
  lassign $::tracks($name) origin count step
  set half [expr {$::wire_width($name) / 2}]
  set found {}
  foreach shape $::blockages($kind,$name) {
    lassign $shape x0 y0 x1 y1 spacing
    if {$axis eq "x"} {
      lassign [list $x0 $x1 $y0 $y1] along0 along1 across0 across1
    } else {
      lassign [list $y0 $y1 $x0 $x1] along0 along1 across0 across1
    }
    if {$position <= $along0 - $spacing || $position >= $along1 + $spacing} continue
    set margin [expr {$half + $spacing}]
    set from [expr {max($first, ($across0 - $margin - $origin) / $step + 1)}]
    set to [expr {min($last, ($across1 + $margin - $origin + $step - 1) / $step - 1)}]
    for {set k $from} {$k <= $to} {incr k} {
      dict set found $k 1
    }
  }
  return [dict keys $found]
}

# Blocked track length in a box
proc blocked_length {kind name box} {
  lassign $box x0 y0 x1 y1
  lassign $::tracks($name) origin count step
  set half [expr {$::wire_width($name) / 2}]
  set pieces [dict create]
  foreach shape $::blockages($kind,$name) {
    lassign $shape sx0 sy0 sx1 sy1 spacing
    set margin [expr {$half + $spacing}]
    if {$::run($name) eq "x"} {
      lassign [list [expr {max($x0, $sx0)}] [expr {min($x1, $sx1)}]] start end
      lassign [list [expr {max($y0, $sy0 - $margin)}] [expr {min($y1, $sy1 + $margin)}]] low high
    } else {
      lassign [list [expr {max($y0, $sy0)}] [expr {min($y1, $sy1)}]] start end
      lassign [list [expr {max($x0, $sx0 - $margin)}] [expr {min($x1, $sx1 + $margin)}]] low high
    }
    if {$end <= $start || $high <= $low} continue
    lassign [track_range $name $low $high] first last
    for {set k $first} {$k <= $last} {incr k} {
      dict lappend pieces $k [list $start $end]
    }
  }
  set covered 0
  dict for {k intervals} $pieces {
    set reach -1
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval start end
      set start [expr {max($start, $reach)}]
      if {$end > $start} {
        set covered [expr {$covered + $end - $start}]
        set reach $end
      }
    }
  }
  return $covered
}

# ROUTE SOURCE
set signal_nets {}
set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend signal_nets $net
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {$wired} {
  set source wires
} elseif {$guided} {
  set source guides
} else {
  fail "the database has no routed wires and no global-route guides"
}
figure routing_source $source
figure signal_nets [llength $signal_nets]

# GCell grid
if {$source eq "guides"} {
  set gcells [$block getGCellGrid]
  if {$gcells eq "NULL"} {
    fail "the database has guides but no gcell grid"
  }
  set gcell_x [lsort -integer -unique [$gcells getGridX]]
  set gcell_y [lsort -integer -unique [$gcells getGridY]]
  if {[llength $gcell_x] < 2 || [llength $gcell_y] < 2} {
    fail "the gcell grid is empty"
  }
}

# End gcell centres and gcell count
proc gcell_centres {lines low high} {
  set first [lsearch -sorted -integer -bisect $lines $low]
  set last [lsearch -sorted -integer -bisect $lines [expr {$high - 1}]]
  set first_end [expr {$first + 1 < [llength $lines] ? min([lindex $lines [expr {$first + 1}]], $high) : $high}]
  set last_start [expr {$last >= 0 ? max([lindex $lines $last], $low) : $low}]
  return [list [expr {($low + $first_end) / 2}] [expr {($last_start + $high) / 2}] [expr {$last - $first + 1}]]
}

# RUNS
# A run is {layer axis start end across}, one straight piece of a net. A guide runs between the centres of its end
# gcells, which is the length the global router charges, so a guide of one gcell has no run.
proc net_runs {net} {
  set runs {}
  if {$::source eq "wires"} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return {}
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        set name [[$shape getTechLayer] getName]
        if {$x1 - $x0 > $y1 - $y0} {
          lappend runs [list $name x $x0 $x1 [expr {($y0 + $y1) / 2}]]
        } elseif {$y1 - $y0 > $x1 - $x0} {
          lappend runs [list $name y $y0 $y1 [expr {($x0 + $x1) / 2}]]
        }
      }
    }
    $paths -delete
    $path -delete
    $piece -delete
  } else {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set name [[$guide getLayer] getName]
      lassign [gcell_centres $::gcell_x [$box xMin] [$box xMax]] x0 x1 columns
      lassign [gcell_centres $::gcell_y [$box yMin] [$box yMax]] y0 y1 rows
      if {$columns > 1 && $columns >= $rows} {
        lappend runs [list $name x $x0 $x1 [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {$rows > 1} {
        lappend runs [list $name y $y0 $y1 [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  return $runs
}

# CROSSINGS AND MOUTH LENGTH
# A net counts once for each track (wires) or gcell (guides) at which it crosses a cut on one layer. Overlapping
# shapes of one net therefore count once, and two separate crossings count twice.
foreach cut $cuts {
  set crossing_nets([lindex $cut 0]) 0
  foreach name $layers {
    set crossings([lindex $cut 0],$name) 0
  }
}
foreach box $boxes {
  foreach name $layers {
    set wire_length([lindex $box 0],$name) 0
  }
}
set measured 0
set local 0
foreach net $signal_nets {
  set runs [net_runs $net]
  if {![llength $runs]} {
    incr local
    continue
  }
  incr measured
  set seen [dict create]
  foreach item $runs {
    lassign $item name axis start end across
    if {![info exists run($name)]} continue
    foreach cut $cuts {
      lassign $cut cut_name cut_axis position low high
      if {$cut_axis ne $axis || $position <= $start || $position >= $end || $across <= $low || $across >= $high} continue
      if {[dict exists $seen $cut_name,$name,$across]} continue
      dict set seen $cut_name,$name,$across 1
      incr crossings($cut_name,$name)
      if {![dict exists $seen $cut_name]} {
        dict set seen $cut_name 1
        incr crossing_nets($cut_name)
      }
    }
    foreach box $boxes {
      lassign $box box_name x0 y0 x1 y1
      if {$axis eq "x"} {
        if {$across <= $y0 || $across >= $y1} continue
        set length [expr {min($end, $x1) - max($start, $x0)}]
      } else {
        if {$across <= $x0 || $across >= $x1} continue
        set length [expr {min($end, $y1) - max($start, $y0)}]
      }
      if {$length > 0} {
        incr wire_length($box_name,$name) $length
      }
    }
  }
}
set unrouted [expr {[llength $signal_nets] - ($source eq "wires" ? $wired : $guided)}]
figure nets_measured $measured
figure nets_without_run [expr {$local - $unrouted}]
figure nets_without_route $unrouted
if {!$measured} {
  fail "no signal net has a $source shape on a signal layer"
}

# CUT FIGURES
set rows {}
foreach cut $cuts {
  lassign $cut cut_name axis position low high
  figure ${cut_name}_nets $crossing_nets($cut_name)
  set total 0
  foreach name $layers {
    set count $crossings($cut_name,$name)
    set total [expr {$total + $count}]
    if {$run($name) ne $axis} {
      # Wrong way
      figure ${cut_name}_${name}_wrong_way_crossings $count
      lappend rows [list $cut_name $name $count - - - - -]
      continue
    }
    lassign [track_range $name $low $high] first last
    set grid [expr {$last - $first + 1}]
    set special [blocked_tracks special $name $axis $position $low $high]
    set macro [blocked_tracks macro $name $axis $position $low $high]
    set blocked [llength [lsort -unique [concat $special $macro]]]
    set free [expr {$grid - $blocked}]
    if {$free <= 0} {
      fail "cut $cut_name has no free track on $name"
    }
    set usage [format %.1f [expr {100.0 * $count / $free}]]
    figure ${cut_name}_${name}_crossings $count
    figure ${cut_name}_${name}_grid_tracks $grid
    figure ${cut_name}_${name}_blocked_tracks $blocked
    figure ${cut_name}_${name}_tracks $free
    figure ${cut_name}_${name}_usage_pct $usage
    lappend rows [list $cut_name $name $count $grid [llength $special] [llength $macro] $free $usage]
    set group [lindex [split $cut_name _] 0]
    regsub {\d+$} $group {} group
    if {![info exists highest($group)] || $usage > [lindex $highest($group) 0]} {
      set highest($group) [list $usage ${cut_name}_$name]
    }
  }
  if {[string match channel*_mouth $cut_name] && !$total} {
    fail "nothing crosses $cut_name on any layer, where the buses leave the channel"
  }
}

# MOUTH FIGURES
set box_rows {}
foreach box $boxes {
  set box_name [lindex $box 0]
  lassign [lrange $box 1 end] x0 y0 x1 y1
  figure ${box_name}_box_um "[microns $x0] [microns $y0] [microns $x1] [microns $y1]"
  foreach name $layers {
    set pitch [lindex $tracks($name) 2]
    set capacity [expr {double($x1 - $x0) * ($y1 - $y0) / $pitch}]
    set length $wire_length($box_name,$name)
    set occupancy [format %.1f [expr {100.0 * $length / $capacity}]]
    set special [format %.1f [expr {100.0 * [blocked_length special $name [list $x0 $y0 $x1 $y1]] / $capacity}]]
    figure ${box_name}_${name}_wire_um [microns $length]
    figure ${box_name}_${name}_track_um [microns $capacity]
    figure ${box_name}_${name}_occupancy_pct $occupancy
    figure ${box_name}_${name}_special_pct $special
    lappend box_rows [list $box_name $name [microns $length] [microns $capacity] $occupancy $special]
    if {![info exists highest(mouth)] || $occupancy > [lindex $highest(mouth) 0]} {
      set highest(mouth) [list $occupancy ${box_name}_$name]
    }
  }
}

# Highest usage
foreach group {channel spine band mouth} {
  if {![info exists highest($group)]} {
    fail "no $group figure was measured"
  }
  figure highest_${group}_pct [lindex $highest($group) 0]
  figure highest_${group}_at [lindex $highest($group) 1]
}

# TABLES
puts ""
puts "Routing demand at cut lines ($source)"
puts [format "%-22s %-7s %9s %6s %8s %6s %6s %7s" cut layer crossings grid special macro free usage%]
foreach row $rows {
  puts [format "%-22s %-7s %9s %6s %8s %6s %6s %7s" {*}$row]
}
puts ""
puts "Track occupancy in the channel mouths ($source)"
puts [format "%-8s %-7s %10s %10s %10s %9s" box layer wire_um track_um occupancy% special%]
foreach row $box_rows {
  puts [format "%-8s %-7s %10s %10s %10s %9s" {*}$row]
}
