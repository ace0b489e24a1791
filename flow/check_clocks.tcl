source flow/common.tcl
set misses 0
proc figure {key value} {
  puts "$key $value"
}
proc miss {message} {
  global misses
  puts "MISS $message"
  incr misses
}

# LIMITS
# The macro lead is the specification's plan of about 0.5 ns. Skew and offset are the project's own targets.
# A limit given in the environment can only tighten its default.
proc limit {name default side} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return $default
  }
  return [expr {$side eq "max" ? min($default, $::env($name)) : max($default, $::env($name))}]
}
set skew_limit [limit CLOCK_SKEW_LIMIT_NS 0.3 max]
set offset_limit [limit CLOCK_OFFSET_LIMIT_NS 0.2 max]
set lead_min [limit MACRO_LEAD_MIN_NS 0.3 min]
set lead_max [limit MACRO_LEAD_MAX_NS 0.7 max]

# DATABASE AND CONSTRAINTS
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  fail "no database: set CHECK_ODB to a database with its clock trees built"
}
figure clock_database $::env(CHECK_ODB)
set_thread_count 4
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_lib_dir/${sram_master}_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_lib_dir/${sram_master}_fast_1p32V_m55C.lib

set ::clock_tree_built 1
if {[info exists ::env(MODE_SDC_DIR)] && $::env(MODE_SDC_DIR) ne ""} {
  read_sdc $::env(MODE_SDC_DIR)/func.sdc
} else {
  read_sdc constraints/func.sdc
}
source $platform_dir/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  # Sign-off times the slow corner with 12% more capacitance than the nominal extraction and the fast corner with
  # 12% less, so each corner reads the SPEF with its capacitance unit scaled alike. At nominal capacitance the
  # core_clk spread reads about 0.02 ns smaller at the slow corner.
  figure clock_parasitics $::env(CHECK_SPEF)
  set file [open $::env(CHECK_SPEF)]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      fail "$::env(CHECK_SPEF) has no capacitance unit of 1 PF to scale"
    }
    set corner_spef /tmp/check_clocks_[pid]_$corner.spef
    set file [open $corner_spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $corner_spef
    file delete $corner_spef
    figure clock_parasitics_${corner}_capacitance_scale $scale
  }
} else {
  # The flow stages' clock wire resistance, calibrated against the extraction
  figure clock_parasitics placement_estimate
  set_wire_rc -clock -resistance 0.5e-3 -capacitance 1.44812e-4
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# TREE
# Buffers and inverters are counted from each clock port through the clock gates to the sinks.
set tree_cells 0
foreach clock {core_clk aclk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {_(buf|inv|slgcp|lgcp)_} $master] || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[regexp {_(buf|inv)_} $master]} {
        incr tree_cells
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
figure clock_tree_cells $tree_cells
if {$tree_cells == 0} {
  fail "no buffer or inverter on the clock nets, so the clock tree is not built"
}

# ARRIVALS
# Each arrival is taken midway between the early and the late one, so the SDC's derate cancels. The result is
# {corner {clock seconds}} for a rising edge at the pin.
proc rising_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        dict lappend times $corner $clock [$path arrival]
      }
    }
    $paths finish
  }
  set found {}
  dict for {corner pairs} $times {
    set clocks {}
    foreach {clock time} $pairs {
      dict lappend clocks $clock $time
    }
    dict for {clock values} $clocks {
      dict set found $corner $clock [expr {1e9 * ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# CLOCK PINS
sta::worst_slack_cmd max
set registers {}
set macro_pins {}
set unclocked 0
foreach pin [sta::all_registers -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  set arrivals [rising_arrivals $pin]
  if {![dict size $arrivals]} {
    incr unclocked
  }
  dict for {corner clocks} $arrivals {
    dict for {clock time} $clocks {
      dict lappend registers $corner $clock $time
    }
  }
}

# A register behind a clock gate whose enable is constant in functional mode gets no clock. Such registers are
# counted here and left out of the figures below.
figure registers_without_clock $unclocked
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach terminal {A_CLK B_CLK} {
    dict for {corner clocks} [rising_arrivals [get_pins [$inst getName]/$terminal]] {
      dict for {clock time} $clocks {
        dict lappend macro_pins $corner $time
      }
    }
  }
}

# INSERTION AND SKEW
# Skew is the spread of arrivals over all registers of a clock, not the difference along timed paths, so it also
# covers registers that share no path today.
foreach corner {slow fast} {
  if {![dict exists $registers $corner]} {
    fail "no register clock arrival at the $corner corner"
  }
  set by_clock {}
  foreach {clock time} [dict get $registers $corner] {
    dict lappend by_clock $clock $time
  }
  foreach clock {core_clk aclk} {
    if {![dict exists $by_clock $clock]} {
      fail "no register of $clock at the $corner corner"
    }
    set times [dict get $by_clock $clock]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set average($corner,$clock) [mean $times]
    figure ${clock}_${corner}_registers [llength $times]
    figure ${clock}_${corner}_insertion_min_ns [format %.3f $low]
    figure ${clock}_${corner}_insertion_mean_ns [format %.3f $average($corner,$clock)]
    figure ${clock}_${corner}_insertion_max_ns [format %.3f $high]
    figure ${clock}_${corner}_skew_ns [format %.3f [expr {$high - $low}]]
    if {$high - $low > $skew_limit} {
      miss "$clock skew at the $corner corner is [format %.3f [expr {$high - $low}]] ns, above $skew_limit ns"
    }
  }

  # Offset between the domains
  set offset [expr {$average($corner,aclk) - $average($corner,core_clk)}]
  figure clock_offset_${corner}_ns [format %.3f $offset]
  if {abs($offset) > $offset_limit} {
    miss "aclk registers are clocked [format %.3f $offset] ns from core_clk registers at the $corner corner,\
      beyond $offset_limit ns"
  }

  # Macro clock pins
  if {![dict exists $macro_pins $corner]} {
    fail "no macro clock pin reached at the $corner corner"
  }
  set times [dict get $macro_pins $corner]
  set leads [lmap time $times {expr {$average($corner,core_clk) - $time}}]
  figure macro_clock_${corner}_pins [llength $times]
  figure macro_clock_${corner}_arrival_min_ns [format %.3f [tcl::mathfunc::min {*}$times]]
  figure macro_clock_${corner}_arrival_mean_ns [format %.3f [mean $times]]
  figure macro_clock_${corner}_arrival_max_ns [format %.3f [tcl::mathfunc::max {*}$times]]
  figure macro_lead_${corner}_min_ns [format %.3f [tcl::mathfunc::min {*}$leads]]
  figure macro_lead_${corner}_mean_ns [format %.3f [mean $leads]]
  figure macro_lead_${corner}_max_ns [format %.3f [tcl::mathfunc::max {*}$leads]]
}

# The planned lead is a slow-corner figure. At the fast corner every delay shrinks, and so does the lead.
set leads [lmap time [dict get $macro_pins slow] {expr {$average(slow,core_clk) - $time}}]
if {[llength [dict get $macro_pins slow]] != 16} {
  miss "[llength [dict get $macro_pins slow]] macro clock pins reached, expected 16"
}
if {[tcl::mathfunc::min {*}$leads] < $lead_min || [tcl::mathfunc::max {*}$leads] > $lead_max} {
  miss "macro clock lead at the slow corner spans [format %.3f [tcl::mathfunc::min {*}$leads]] to\
    [format %.3f [tcl::mathfunc::max {*}$leads]] ns, outside $lead_min to $lead_max ns"
}

if {$misses} {
  puts "check_clocks FAIL $misses"
  exit 1
}
puts "check_clocks PASS"
