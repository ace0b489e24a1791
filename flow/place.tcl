source flow/common.tcl
open_stage $::env(RESULTS_DIR)/4_pdn.odb
check_macros
check_supplies -floorplanning

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
# A target density of 0.6 keeps each unit compact while the spine and the bottom band keep room for repair.
global_placement -density 0.6 -timing_driven -routability_driven
estimate_parasitics -placement
check_constraints
save_stage 5_1_global_place
