source flow/common.tcl
open_stage $::env(RESULTS_DIR)/3_scan.odb

# SUPPLY NETS
# The macro array supply VDDARRAY! joins VDD, since the block has one supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins, and TopMetal2 is left to the chip. At the planned 110 mW each of the
# 27 straps of a net carries about 3.4 mA, a tenth of its limit, and drops under 1% even if fed only at its ends.
# The Metal5 straps stay narrower than 1.4 um, because a wider one needs two cuts per via (MINIMUMCUT) and pdngen
# then leaves the Metal1 rails around it without their stacks to TopMetal1. Each is centred between two rails.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 75.6 -offset 12.63
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
# The macros' supply pins run upright on Metal4. Metal5 straps cross them at a 40 um pitch, which puts a VDD strap
# over both the periphery supply (VDD!, the 47 um at the pin edge) and the array supply in either orientation.
# A macro draws about 6 mA, and its five 2 um VDD straps can carry 20 mA.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -offset 20.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Cells are not placed yet, so only the macros are held to the grid here.
check_supplies -floorplanning
save_stage 4_pdn
