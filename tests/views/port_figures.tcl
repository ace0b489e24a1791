set view $::env(PROBE_VIEW)
set corner $::env(PROBE_CORNER)
set views $::env(VIEWS_DIR)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# DESIGN
# The block runs in openroad on the final database. Its model runs in sta, inside a wrapper that has the netlist's
# ports and one instance of the model.
if {$view eq "block"} {
  source flow/common.tcl
  source flow/view_corners.tcl
  set_thread_count 4
  read_corner_libraries $corner
  read_db $::env(RESULTS_DIR)/final.odb
} elseif {$view eq "model"} {
  set model $views/tupelo_mip_$corner.lib
  set override MODEL_[string toupper $corner]
  if {[info exists ::env($override)] && $::env($override) ne ""} {
    set model $::env($override)
  }
  puts "model $model"
  read_liberty $model

  source tests/views/wrapper.tcl
  set wrapper $views/checks/tupelo_mip_top.v
  write_wrapper $views/tupelo_mip.v tupelo_mip_top $wrapper
  read_verilog $wrapper
  link_design tupelo_mip_top
} else {
  fail "PROBE_VIEW is '$view', expected block or model"
}

# BOUNDARY
# The model's own constraints, and every port at zero delay from the ideal edge of its clock
read_sdc $views/tupelo_mip_model.sdc
proc clock_of {name} {
  expr {[string match axi_* $name] || $name eq "aresetn" ? "aclk" : "core_clk"}
}
foreach port [all_inputs -no_clocks] {
  set_input_delay 0 -clock [clock_of [get_full_name $port]] $port
}
foreach port [all_outputs] {
  set_output_delay 0 -clock [clock_of [get_full_name $port]] $port
}
if {$view eq "block"} {
  read_spef [corner_spef $views $corner]
}

# FIGURES
# From the worst path at each port: the setup and hold time of an input, the clock-to-output delay of an output.
set file [open $views/checks/figures_${view}_$corner.tsv w]
set count 0
foreach {ports kinds} [list [all_inputs -no_clocks] {setup hold} [all_outputs] {clock_to_output}] {
  foreach port $ports {
    set name [get_full_name $port]
    set clock [clock_of $name]
    set period [get_property [get_clocks $clock] period]
    foreach kind $kinds {
      set side [expr {$kind eq "hold" ? "min" : "max"}]
      set through [expr {$kind eq "clock_to_output" ? "-to" : "-from"}]
      set ends [find_timing_paths $through $port -path_delay $side]
      if {![llength $ends]} continue
      set slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
      set figure [expr {$kind eq "hold" ? -$slack : $period - $slack}]
      puts $file [format "%s\t%s\t%s\t%.6f" $name $kind $clock $figure]
      incr count
    }
  }
}
close $file
puts "figures_written $view $corner $count"
