# CORNERS
# The kit's macro has no -40 C view, so the fast corner takes its -55 C one. Each corner reads the flow's own
# extraction with the capacitance scaled as sign-off scales it (make views writes the scaled copies).
set view_corners {
  slow {cells sg13g2_stdcell_slow_1p08V_125C macro slow_1p08V_125C spef tupelo_mip_slow.spef}
  typ {cells sg13g2_stdcell_typ_1p20V_25C macro typ_1p20V_25C spef tupelo_mip.spef}
  fast {cells sg13g2_stdcell_fast_1p32V_m40C macro fast_1p32V_m55C spef tupelo_mip_fast.spef}
}

proc read_corner_libraries {corner} {
  global platform_dir sram_lib_dir sram_master view_corners
  if {![dict exists $view_corners $corner]} {
    fail "unknown corner '$corner', expected one of [dict keys $view_corners]"
  }
  read_liberty $platform_dir/lib/[dict get $view_corners $corner cells].lib
  read_liberty $sram_lib_dir/${sram_master}_[dict get $view_corners $corner macro].lib
}

proc corner_spef {views corner} {
  global view_corners
  set spef $views/[dict get $view_corners $corner spef]
  if {![file exists $spef]} {
    fail "no parasitics $spef"
  }
  return $spef
}

# MODE CONSTRAINTS
# A speed grade keeps its own mode SDC in a folder named by MODE_SDC_DIR.
proc mode_sdc {mode} {
  set folder constraints
  if {[info exists ::env(MODE_SDC_DIR)] && $::env(MODE_SDC_DIR) ne ""} {
    set folder $::env(MODE_SDC_DIR)
  }
  return $folder/$mode.sdc
}
