export DESIGN_NAME = tupelo_mip
export PLATFORM = ihp-sg13g2

# SOURCES
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export CORNERS = slow fast

# SYNTHESIS
# ABC's area script also maps for delay, and on this kit it gives faster logic than the speed script.
# The buffers that ABC inserts are removed at the floorplan, before the cells are counted.
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
