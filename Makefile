SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR := build/flow
RESULTS := $(FLOW_DIR)/results
REPORTS := $(FLOW_DIR)/reports
LOGS := $(FLOW_DIR)/logs
STAMPS := $(FLOW_DIR)/stamps

export RESULTS_DIR := $(CURDIR)/$(RESULTS)
export REPORTS_DIR := $(CURDIR)/$(REPORTS)
export SDC_FILE := constraints/flow.sdc

RTL := design.json $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(wildcard constraints/*.sdc)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=8 \
  WORK_HOME=$(CURDIR)/$(FLOW_DIR) RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) \
  LOG_DIR=$(CURDIR)/$(LOGS) OBJECTS_DIR=$(CURDIR)/$(FLOW_DIR)/objects
OPENROAD := openroad -no_init -no_splash -exit

.PHONY: all synth floorplan scan pdn place repair stitch cts post-cts grt route eco final gds views final-image signoff early check-floorplan \
  ci-flow place-report clean-flow FORCE
all: gds eco-gds

# CONTENT STAMPS
# A stage runs again when the content of one of its inputs changes, never for a newer date alone. Each stamp holds
# the hashes of its stage's inputs, and its settings where it has any, and is rewritten only when they differ.
synth_inputs := $(RTL) $(SDC) flow/config.mk
floorplan_inputs := $(RESULTS)/1_synth.odb flow/floorplan.tcl flow/common.tcl $(SDC)
scan_inputs := $(RESULTS)/2_floorplan.odb flow/scan.tcl flow/common.tcl $(SDC)
pdn_inputs := $(RESULTS)/3_scan.odb flow/pdn.tcl flow/common.tcl $(SDC)
place_inputs := $(RESULTS)/4_pdn.odb flow/place.tcl flow/common.tcl $(SDC)
repair_inputs := $(RESULTS)/5_1_global_place.odb flow/repair.tcl flow/common.tcl $(SDC)
stitch_inputs := $(RESULTS)/5_3_place.odb flow/scan_stitch.tcl flow/common.tcl $(SDC)
cts_inputs := $(RESULTS)/6_1_scan.odb flow/cts.tcl flow/common.tcl $(SDC)
post-cts_inputs := $(RESULTS)/6_2_cts.odb flow/post_cts.tcl flow/common.tcl $(SDC)
grt_inputs := $(RESULTS)/6_3_post_cts.odb flow/global_route.tcl flow/common.tcl $(SDC)
route_inputs := $(RESULTS)/6_4_grt.odb flow/detail_route.tcl flow/common.tcl $(SDC)
eco_inputs := $(RESULTS)/6_5_route.odb flow/eco.tcl flow/extract.tcl flow/common.tcl $(SDC)
final_inputs := $(RESULTS)/6_6_eco.odb flow/finish.tcl flow/common.tcl $(SDC)

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@sha256sum $($*_inputs) > $@.new
	@$(if $($*_settings),echo '$($*_settings)' >> $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.sha256: | $(RESULTS)/1_synth.odb
$(STAMPS)/scan.sha256: | $(RESULTS)/2_floorplan.odb
$(STAMPS)/pdn.sha256: | $(RESULTS)/3_scan.odb
$(STAMPS)/place.sha256: | $(RESULTS)/4_pdn.odb
$(STAMPS)/repair.sha256: | $(RESULTS)/5_1_global_place.odb
$(STAMPS)/stitch.sha256: | $(RESULTS)/5_3_place.odb
$(STAMPS)/cts.sha256: | $(RESULTS)/6_1_scan.odb
$(STAMPS)/post-cts.sha256: | $(RESULTS)/6_2_cts.odb
$(STAMPS)/grt.sha256: | $(RESULTS)/6_3_post_cts.odb
$(STAMPS)/route.sha256: | $(RESULTS)/6_4_grt.odb
$(STAMPS)/eco.sha256: | $(RESULTS)/6_5_route.odb
$(STAMPS)/final.sha256: | $(RESULTS)/6_6_eco.odb

# STAGES
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha256
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

scan: $(RESULTS)/3_scan.odb
$(RESULTS)/3_scan.odb: $(STAMPS)/scan.sha256
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/3_scan.log

pdn: $(RESULTS)/4_pdn.odb
$(RESULTS)/4_pdn.odb: $(STAMPS)/pdn.sha256
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/4_pdn.log

place: $(RESULTS)/5_1_global_place.odb
$(RESULTS)/5_1_global_place.odb: $(STAMPS)/place.sha256
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/5_1_global_place.log

repair: $(RESULTS)/5_3_place.odb
$(RESULTS)/5_3_place.odb: $(STAMPS)/repair.sha256
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOGS)/5_3_place.log

stitch: $(RESULTS)/6_1_scan.odb
$(RESULTS)/6_1_scan.odb: $(STAMPS)/stitch.sha256
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/6_1_scan.log

cts: $(RESULTS)/6_2_cts.odb
$(RESULTS)/6_2_cts.odb: $(STAMPS)/cts.sha256
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/6_2_cts.log

post-cts: $(RESULTS)/6_3_post_cts.odb
$(RESULTS)/6_3_post_cts.odb: $(STAMPS)/post-cts.sha256
	$(OPENROAD) flow/post_cts.tcl 2>&1 | tee $(LOGS)/6_3_post_cts.log

grt: $(RESULTS)/6_4_grt.odb
$(RESULTS)/6_4_grt.odb: $(STAMPS)/grt.sha256
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/6_4_grt.log

route: $(RESULTS)/6_5_route.odb
$(RESULTS)/6_5_route.odb: $(STAMPS)/route.sha256
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/6_5_route.log

# The post-route ECO: far clock leaves, capacitance and hold, repaired against extracted parasitics.
eco: $(RESULTS)/6_6_eco.odb
$(RESULTS)/6_6_eco.odb: $(STAMPS)/eco.sha256
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/6_6_eco.log

final: $(RESULTS)/final.odb
$(RESULTS)/final.odb: $(STAMPS)/final.sha256
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_7_final.log

# GDS
# KLayout reads the LEF files relative to the DEF's folder, so the technology file is generated for the results
# folder. The macro's GDS holds empty placeholder cells, which the merge must allow.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
gds: $(RESULTS)/final.gds
build/%/results/final.gds: build/%/results/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output build/$*/objects/klayout.lyt --reference-dir build/$*/results --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(SRAM_VIEWS)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=tupelo_mip -rd in_def=build/$*/results/final.def -rd seal_file= \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds" \
	  -rd out_file=$@ -rd tech_file=build/$*/objects/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee build/$*/logs/6_8_gds.log

# RELEASE 1.1: COUNTERS CLEAR ON WRITE
# An ECO on release 1.0's routed database. The patches in eco/counter_clear change a copy of the sources in
# build/counter_clear/src, which is synthesised again. The reference for equivalence (1_synth.v) is release 1.0's
# synthesized netlist with the cones of the changed registers taken from that synthesis, because the new synthesis
# restructures the filter's multipliers past what the equivalence check decides. The ECO stages start from the
# released 6_6_eco.odb, before fill, and leave the released build untouched.
ECO := counter_clear
ECO_DIR := build/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_RESULTS := $(ECO_DIR)/results
ECO_REPORTS := $(ECO_DIR)/reports
ECO_LOGS := $(ECO_DIR)/logs
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_ENV := RESULTS_DIR=$(CURDIR)/$(ECO_RESULTS) REPORTS_DIR=$(CURDIR)/$(ECO_REPORTS) RELEASE_RESULTS=$(CURDIR)/$(RESULTS)
ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=8 \
  WORK_HOME=$(CURDIR)/$(ECO_DIR)/synth RESULTS_DIR=$(CURDIR)/$(ECO_DIR)/synth/results \
  REPORTS_DIR=$(CURDIR)/$(ECO_DIR)/synth/reports LOG_DIR=$(CURDIR)/$(ECO_DIR)/synth/logs \
  OBJECTS_DIR=$(CURDIR)/$(ECO_DIR)/synth/objects

eco-sources_inputs := $(RTL) $(wildcard tb/*.s* tb/*.v tb/cells/*.v model/*.py) $(ECO_PATCHES) eco/$(ECO)/design_json.py
eco-synth_inputs := $(eco-sources_inputs) $(SDC) flow/config.mk $(RESULTS)/1_synth.v eco/$(ECO)/reference.py
eco-patch_inputs := $(RESULTS)/6_6_eco.odb $(ECO_RESULTS)/1_synth.v $(RESULTS)/scan_chains.txt \
  eco/$(ECO)/counter_clear.tcl flow/common.tcl $(SDC)
eco-repair_inputs := $(ECO_RESULTS)/7_1_counter_clear.odb eco/$(ECO)/repair.tcl flow/extract.tcl flow/common.tcl $(SDC)
eco-final_inputs := $(ECO_RESULTS)/7_2_counter_clear_repair.odb eco/$(ECO)/finish.tcl flow/common.tcl $(SDC)
$(STAMPS)/eco-synth.sha256: | $(ECO_DIR)/design.json $(RESULTS)/1_synth.odb
$(STAMPS)/eco-patch.sha256: | $(RESULTS)/6_6_eco.odb $(ECO_RESULTS)/1_synth.v
$(STAMPS)/eco-repair.sha256: | $(ECO_RESULTS)/7_1_counter_clear.odb
$(STAMPS)/eco-final.sha256: | $(ECO_RESULTS)/7_2_counter_clear_repair.odb

.PHONY: eco-sources eco-synth eco-patch eco-repair eco-final eco-gds
eco-sources: $(ECO_DIR)/design.json
$(ECO_DIR)/design.json: $(STAMPS)/eco-sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC) $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_DIR)/objects
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch; done
	python3 eco/$(ECO)/design_json.py $(ECO_SRC) $@

eco-synth: $(ECO_RESULTS)/1_synth.v
$(ECO_RESULTS)/1_synth.v: $(STAMPS)/eco-synth.sha256
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	$(ECO_ORFS) clean_synth
	VERILOG_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(ECO_DIR)/design.json | sed 's|\([^ ]*\)|$(CURDIR)/\1|g')" $(ECO_ORFS) synth
	cp $(ECO_DIR)/synth/results/1_2_yosys.v $(ECO_RESULTS)/resynthesized.v
	python3 eco/$(ECO)/reference.py $(RESULTS)/1_synth.v $(ECO_RESULTS)/resynthesized.v $@ \
	  $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
	  | tee $(ECO_LOGS)/1_reference.log

eco-patch: $(ECO_RESULTS)/7_1_counter_clear.odb
$(ECO_RESULTS)/7_1_counter_clear.odb: $(STAMPS)/eco-patch.sha256
	$(ECO_ENV) $(OPENROAD) eco/$(ECO)/counter_clear.tcl 2>&1 | tee $(ECO_LOGS)/7_1_counter_clear.log

eco-repair: $(ECO_RESULTS)/7_2_counter_clear_repair.odb
$(ECO_RESULTS)/7_2_counter_clear_repair.odb: $(STAMPS)/eco-repair.sha256
	$(ECO_ENV) $(OPENROAD) eco/$(ECO)/repair.tcl 2>&1 | tee $(ECO_LOGS)/7_2_counter_clear_repair.log

eco-final: $(ECO_RESULTS)/final.odb
$(ECO_RESULTS)/final.odb: $(STAMPS)/eco-final.sha256
	$(ECO_ENV) $(OPENROAD) eco/$(ECO)/finish.tcl 2>&1 | tee $(ECO_LOGS)/7_3_final.log

eco-gds: $(ECO_RESULTS)/final.gds

# RELEASE 1.1 MUTANTS
# One mutant of each new line of the counter clear, each on its own build of the patched bench, since sign-off's
# draw over the whole design may miss them. Fails when the unmutated bench fails or a mutant survives, unless it is
# listed as equivalent and its SymbiYosys proof passes. eco-proof runs that proof alone (MUTANT names another patch).
MUTANT ?= request_reset_lost
.PHONY: eco-mutants eco-proof
eco-mutants: $(ECO_DIR)/design.json
	eco/$(ECO)/mutants/run.sh 2>&1 | tee $(ECO_LOGS)/mutants.log

eco-proof: $(ECO_DIR)/design.json
	eco/$(ECO)/proof/run.sh $(MUTANT) 2>&1 | tee $(ECO_LOGS)/proof_$(MUTANT).log

# RELEASE 2.0: THE 125 MHZ GRADE
# A new implementation of release 1.1's function at 125 MHz, in the released outline and pins. Its sources are the
# 1.1 copy from eco-sources with the grade's own patches on top, in build/grade125/src. The released stage scripts
# run with the grade's results folder and constraints, and a stage takes a script of the grade's own only where the
# settings must differ.
GRADE := grade125
GRADE_DIR := build/$(GRADE)
GRADE_SRC := $(GRADE_DIR)/src
GRADE_RESULTS := $(GRADE_DIR)/results
GRADE_REPORTS := $(GRADE_DIR)/reports
GRADE_LOGS := $(GRADE_DIR)/logs
GRADE_PATCHES := $(sort $(wildcard $(GRADE)/*.patch))
GRADE_SDC := $(wildcard $(GRADE)/constraints/*.sdc) constraints/ports.sdc
GRADE_ENV := RESULTS_DIR=$(CURDIR)/$(GRADE_RESULTS) REPORTS_DIR=$(CURDIR)/$(GRADE_REPORTS) \
  SDC_FILE=$(GRADE)/constraints/flow.sdc
GRADE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(GRADE)/config.mk \
  NUM_CORES=8 WORK_HOME=$(CURDIR)/$(GRADE_DIR) RESULTS_DIR=$(CURDIR)/$(GRADE_RESULTS) \
  REPORTS_DIR=$(CURDIR)/$(GRADE_REPORTS) LOG_DIR=$(CURDIR)/$(GRADE_LOGS) OBJECTS_DIR=$(CURDIR)/$(GRADE_DIR)/objects \
  SDC_FILE=$(CURDIR)/$(GRADE)/constraints/flow.sdc

grade-sources_inputs := $(eco-sources_inputs) $(GRADE_PATCHES) $(GRADE)/design_json.py
grade-synth_inputs := $(grade-sources_inputs) $(GRADE_SDC) flow/config.mk $(GRADE)/config.mk
$(STAMPS)/grade-synth.sha256: | $(GRADE_DIR)/design.json

.PHONY: grade-sources grade-synth grade
grade-sources: $(GRADE_DIR)/design.json
$(GRADE_DIR)/design.json: $(STAMPS)/grade-sources.sha256 | $(ECO_DIR)/design.json
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_DIR) $(GRADE_RESULTS) $(GRADE_REPORTS) $(GRADE_LOGS)
	cp -r $(ECO_SRC) $(GRADE_SRC)
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch; done
	python3 $(GRADE)/design_json.py $(GRADE_SRC) $@

grade-synth: $(GRADE_RESULTS)/1_synth.odb
$(GRADE_RESULTS)/1_synth.odb: $(STAMPS)/grade-synth.sha256
	$(GRADE_ORFS) clean_synth
	VERILOG_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(GRADE_DIR)/design.json | sed 's|\([^ ]*\)|$(CURDIR)/\1|g')" $(GRADE_ORFS) synth
	cp $(GRADE_RESULTS)/1_2_yosys.v $(GRADE_RESULTS)/1_synth.v

# Each stage: its name, the database it writes, the one it reads, and its script. GRADE_SCRIPT_<name> names a
# script of the grade's own in place of the released one.
GRADE_STAGES := floorplan:2_floorplan:1_synth scan:3_scan:2_floorplan pdn:4_pdn:3_scan \
  place:5_1_global_place:4_pdn repair:5_3_place:5_1_global_place stitch:6_1_scan:5_3_place cts:6_2_cts:6_1_scan \
  post-cts:6_3_post_cts:6_2_cts grt:6_4_grt:6_3_post_cts route:6_5_route:6_4_grt eco:6_6_eco:6_5_route \
  final:final:6_6_eco
GRADE_SCRIPT_floorplan := flow/floorplan.tcl
GRADE_SCRIPT_scan := flow/scan.tcl
GRADE_SCRIPT_pdn := flow/pdn.tcl
GRADE_SCRIPT_place := flow/place.tcl
GRADE_SCRIPT_repair := flow/repair.tcl
GRADE_SCRIPT_stitch := flow/scan_stitch.tcl
GRADE_SCRIPT_cts := flow/cts.tcl
GRADE_SCRIPT_post-cts := flow/post_cts.tcl
GRADE_SCRIPT_grt := flow/global_route.tcl
GRADE_SCRIPT_route := flow/detail_route.tcl
GRADE_SCRIPT_eco := flow/eco.tcl flow/extract.tcl
GRADE_SCRIPT_final := flow/finish.tcl

# The grade's own settings, by stage. The ECO's second round rerouted a macro read-data net 12 fF longer in the
# first grade build (r15), past the macro's limit at sign-off's capacitance, so a third round repairs what the
# second round's wires brought.
GRADE_SETTINGS_eco := ECO_ROUNDS=3

# A derived release's stage: its name, the database it writes and the one it reads, then the release's variable
# prefix, target prefix and stamp folder.
define derived_stage
.PHONY: $(5)-$(1)
$(5)-$(1): $($(4)_RESULTS)/$(2).odb
$(5)-$(1)_inputs := $($(4)_RESULTS)/$(3).odb $($(4)_SCRIPT_$(1)) flow/common.tcl $($(4)_SDC)
$(5)-$(1)_settings := $($(4)_SETTINGS_$(1))
$(6)/$(5)-$(1).sha256: | $($(4)_RESULTS)/$(3).odb
$($(4)_RESULTS)/$(2).odb: $(6)/$(5)-$(1).sha256
	$($(4)_ENV) $($(4)_SETTINGS_$(1)) $(OPENROAD) $(firstword $($(4)_SCRIPT_$(1))) 2>&1 | tee $($(4)_LOGS)/$(2).log
endef
derived_stages = $(foreach stage,$(GRADE_STAGES),$(eval $(call derived_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))),$(1),$(2),$(3))))
$(call derived_stages,GRADE,grade,$(STAMPS))

grade: $(GRADE_RESULTS)/final.gds

# The grade's floorplan and scan targets on its global placement, and early sign-off there
.PHONY: grade-ci-flow grade-early
grade-ci-flow: $(GRADE_RESULTS)/5_1_global_place.odb
	CHECK_ODB=$< $(GRADE_ENV) $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(GRADE_REPORTS)/check_floorplan.txt

grade-early: $(GRADE_RESULTS)/5_1_global_place.odb
	signoff run signoff/tupelo_mip_125.toml --early $< --out $(GRADE_DIR)/signoff_early

# The placed grade's worst paths by class, at both corners on placement parasitics
.PHONY: grade-paths
grade-paths: $(GRADE_RESULTS)/5_3_place.odb
	PATHS_ODB=$< $(GRADE_ENV) $(OPENROAD) $(GRADE)/path_classes.tcl 2>&1 | tee $(GRADE_REPORTS)/path_classes_place.txt

# RELEASE 3.0: THE COMPACT OUTLINE
# Release 1.1's function at 115 MHz in an outline of at most 3.0 mm2. Its sources are the 1.1 copy from eco-sources
# with the derivative's own patches, if any, in build/compact/src, synthesized again with release 1.0's settings. The
# released stage scripts run with the derivative's results folder, constraints and settings (compact/settings.mk),
# and a stage takes a script of its own only where the settings must differ. A floorplan trial runs the stages after
# synthesis in a folder of its own: COMPACT_TRIAL=<name> with other FLOORPLAN_* settings, from the same synthesis.
COMPACT := compact
COMPACT_DIR := build/$(COMPACT)
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_SYNTH := $(COMPACT_DIR)/results
COMPACT_TRIAL ?=
COMPACT_RUN := $(if $(COMPACT_TRIAL),$(COMPACT_DIR)/trial_$(COMPACT_TRIAL),$(COMPACT_DIR))
COMPACT_RESULTS := $(COMPACT_RUN)/results
COMPACT_REPORTS := $(COMPACT_RUN)/reports
COMPACT_LOGS := $(COMPACT_RUN)/logs
COMPACT_STAMPS := $(COMPACT_RUN)/stamps
COMPACT_PATCHES := $(sort $(wildcard $(COMPACT)/*.patch))
COMPACT_SDC := $(wildcard $(COMPACT)/constraints/*.sdc) $(SDC)
COMPACT_ENV := RESULTS_DIR=$(CURDIR)/$(COMPACT_RESULTS) REPORTS_DIR=$(CURDIR)/$(COMPACT_REPORTS) \
  SDC_FILE=$(COMPACT)/constraints/flow.sdc
COMPACT_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(COMPACT)/config.mk \
  NUM_CORES=8 WORK_HOME=$(CURDIR)/$(COMPACT_DIR) RESULTS_DIR=$(CURDIR)/$(COMPACT_SYNTH) \
  REPORTS_DIR=$(CURDIR)/$(COMPACT_DIR)/reports LOG_DIR=$(CURDIR)/$(COMPACT_DIR)/logs \
  OBJECTS_DIR=$(CURDIR)/$(COMPACT_DIR)/objects SDC_FILE=$(CURDIR)/$(COMPACT)/constraints/flow.sdc
include $(COMPACT)/settings.mk

$(COMPACT_STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D) $(COMPACT_LOGS) $(COMPACT_REPORTS)
	@sha256sum $($*_inputs) > $@.new
	@$(if $($*_settings),echo '$($*_settings)' >> $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

compact-sources_inputs := $(eco-sources_inputs) $(COMPACT_PATCHES) $(COMPACT)/design_json.py
compact-synth_inputs := $(compact-sources_inputs) $(COMPACT_SDC) flow/config.mk $(COMPACT)/config.mk
$(STAMPS)/compact-synth.sha256: | $(COMPACT_DIR)/design.json

.PHONY: compact-sources compact-synth compact
compact-sources: $(COMPACT_DIR)/design.json
$(COMPACT_DIR)/design.json: $(STAMPS)/compact-sources.sha256 | $(ECO_DIR)/design.json
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_DIR) $(COMPACT_SYNTH) $(COMPACT_DIR)/reports $(COMPACT_DIR)/logs
	cp -r $(ECO_SRC) $(COMPACT_SRC)
	for patch in $(COMPACT_PATCHES); do patch -d $(COMPACT_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch; done
	python3 $(COMPACT)/design_json.py $(COMPACT_SRC) $@

compact-synth: $(COMPACT_SYNTH)/1_synth.odb
$(COMPACT_SYNTH)/1_synth.odb: $(STAMPS)/compact-synth.sha256
	$(COMPACT_ORFS) clean_synth
	VERILOG_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(COMPACT_DIR)/design.json | sed 's|\([^ ]*\)|$(CURDIR)/\1|g')" $(COMPACT_ORFS) synth
	cp $(COMPACT_SYNTH)/1_2_yosys.v $(COMPACT_SYNTH)/1_synth.v

# A trial starts from a copy of the derivative's synthesis.
ifneq ($(COMPACT_TRIAL),)
$(COMPACT_RESULTS)/1_synth.odb: $(COMPACT_SYNTH)/1_synth.odb
	mkdir -p $(@D)
	cp $< $@
endif

# Each stage runs the grade's script. The settings of each stage are COMPACT_SETTINGS_<name>
# (compact/settings.mk) and are part of its stamp.
$(foreach stage,$(GRADE_STAGES),$(eval COMPACT_SCRIPT_$(word 1,$(subst :, ,$(stage))) = \
  $$(GRADE_SCRIPT_$(word 1,$(subst :, ,$(stage))))))

$(call derived_stages,COMPACT,compact,$(COMPACT_STAMPS))

compact: $(COMPACT_RESULTS)/final.gds

# The chip's feed points on the derivative's TopMetal1 straps, written into its sign-off configuration. The straps
# are laid at the grid stage, so its database serves before the flow has finished.
.PHONY: compact-power-sources
compact-power-sources: $(COMPACT_RESULTS)/4_pdn.odb
	POWER_ODB=$< POWER_TOML=signoff/tupelo_mip_compact.toml $(OPENROAD) flow/power_sources.tcl 2>&1 \
	  | tee $(COMPACT_LOGS)/power_sources.log

# The derivative's floorplan check holds its own outline: the die area at most 3.0 mm2, the aspect ratio and the
# utilization of its settings, the channel and gap sizes it was given.
COMPACT_CHECK_ENV := $(COMPACT_ENV) $(COMPACT_SETTINGS_floorplan) $(COMPACT_SETTINGS_check)
.PHONY: compact-ci-flow compact-early compact-check-floorplan compact-paths
compact-ci-flow: $(COMPACT_RESULTS)/5_1_global_place.odb
	CHECK_ODB=$< $(COMPACT_CHECK_ENV) $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(COMPACT_REPORTS)/check_floorplan.txt

compact-check-floorplan: $(COMPACT_RESULTS)/final.odb
	CHECK_ODB=$< $(COMPACT_CHECK_ENV) $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(COMPACT_REPORTS)/check_floorplan_final.txt

compact-early: $(COMPACT_RESULTS)/5_1_global_place.odb
	signoff run signoff/tupelo_mip_compact.toml --early $< --out $(COMPACT_RUN)/signoff_early

# The worst paths by class on the placed derivative and after global routing, as in the grade's trial
compact-paths: $(COMPACT_RESULTS)/5_3_place.odb $(COMPACT_RESULTS)/6_4_grt.odb
	PATHS_ODB=$< $(COMPACT_ENV) $(OPENROAD) $(GRADE)/path_classes.tcl 2>&1 | tee $(COMPACT_REPORTS)/path_classes_place.txt
	PATHS_ODB=$(COMPACT_RESULTS)/6_4_grt.odb PATHS_ROUTED=1 PATHS_CLOCKED=1 $(COMPACT_ENV) $(OPENROAD) \
	  $(GRADE)/path_classes.tcl 2>&1 | tee $(COMPACT_REPORTS)/path_classes_grt.txt

# Routing demand by cut line and the first global-route pass's overflow by region. DEMAND_ODB names another routed
# or globally routed database (release 1.0's build/flow/results/6_5_route.odb, say), and DEMAND_NAME its reports.
DEMAND_ODB ?= $(COMPACT_RESULTS)/6_4_grt.odb
DEMAND_NAME ?= grt
.PHONY: compact-demand
compact-demand: $(DEMAND_ODB)
	CHECK_ODB=$< $(OPENROAD) $(COMPACT)/routing_demand.tcl 2>&1 | tee $(COMPACT_REPORTS)/$(DEMAND_NAME)_demand.txt
	CHECK_ODB=$< CONGESTION_NAME=$(DEMAND_NAME) $(COMPACT_ENV) $(OPENROAD) $(COMPACT)/congestion_map.tcl 2>&1 \
	  | tail -n 20 > $(COMPACT_LOGS)/$(DEMAND_NAME)_congestion.log
	python3 $(COMPACT)/congestion_regions.py $(COMPACT_REPORTS)/$(DEMAND_NAME)_congestion.rpt \
	  $(COMPACT_REPORTS)/$(DEMAND_NAME)_outline.txt | tee $(COMPACT_REPORTS)/$(DEMAND_NAME)_congestion_regions.txt

# RELEASE 4.0: LOW POWER
# Release 3.0 at lower power. Its sources, in build/lp/src, are 3.0's copy with the patches of lp/ on top, and they
# are synthesized again with release 1.0's settings. Everything after synthesis is 3.0's: the constraints in
# compact/constraints, the grade's stage scripts and 3.0's settings (lp/settings.mk). LP_TRIAL=<name> runs the stages
# after synthesis in a folder of its own, as COMPACT_TRIAL does.
LP := lp
LP_DIR := build/$(LP)
LP_SRC := $(LP_DIR)/src
LP_SYNTH := $(LP_DIR)/results
LP_TRIAL ?=
LP_RUN := $(if $(LP_TRIAL),$(LP_DIR)/trial_$(LP_TRIAL),$(LP_DIR))
LP_RESULTS := $(LP_RUN)/results
LP_REPORTS := $(LP_RUN)/reports
LP_LOGS := $(LP_RUN)/logs
LP_STAMPS := $(LP_RUN)/stamps
LP_PATCHES := $(sort $(wildcard $(LP)/*.patch))
LP_SDC := $(COMPACT_SDC)
LP_ENV := RESULTS_DIR=$(CURDIR)/$(LP_RESULTS) REPORTS_DIR=$(CURDIR)/$(LP_REPORTS) \
  SDC_FILE=$(COMPACT)/constraints/flow.sdc
LP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(LP)/config.mk \
  NUM_CORES=8 WORK_HOME=$(CURDIR)/$(LP_DIR) RESULTS_DIR=$(CURDIR)/$(LP_SYNTH) \
  REPORTS_DIR=$(CURDIR)/$(LP_DIR)/reports LOG_DIR=$(CURDIR)/$(LP_DIR)/logs \
  OBJECTS_DIR=$(CURDIR)/$(LP_DIR)/objects SDC_FILE=$(CURDIR)/$(COMPACT)/constraints/flow.sdc
include $(LP)/settings.mk

$(LP_STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D) $(LP_LOGS) $(LP_REPORTS)
	@sha256sum $($*_inputs) > $@.new
	@$(if $($*_settings),echo '$($*_settings)' >> $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

lp-sources_inputs := $(compact-sources_inputs) $(LP_PATCHES)
lp-synth_inputs := $(lp-sources_inputs) $(LP_SDC) flow/config.mk $(LP)/config.mk
$(STAMPS)/lp-synth.sha256: | $(LP_DIR)/design.json

.PHONY: lp-sources lp-synth lp
lp-sources: $(LP_DIR)/design.json
$(LP_DIR)/design.json: $(STAMPS)/lp-sources.sha256 | $(COMPACT_DIR)/design.json
	rm -rf $(LP_SRC)
	mkdir -p $(LP_DIR) $(LP_SYNTH) $(LP_DIR)/reports $(LP_DIR)/logs
	cp -r $(COMPACT_SRC) $(LP_SRC)
	for patch in $(LP_PATCHES); do patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch; done
	python3 $(COMPACT)/design_json.py $(LP_SRC) $@ $(LP)/config.mk

lp-synth: $(LP_SYNTH)/1_synth.odb
$(LP_SYNTH)/1_synth.odb: $(STAMPS)/lp-synth.sha256
	$(LP_ORFS) clean_synth
	VERILOG_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(LP_DIR)/design.json | sed 's|\([^ ]*\)|$(CURDIR)/\1|g')" $(LP_ORFS) synth
	cp $(LP_SYNTH)/1_2_yosys.v $(LP_SYNTH)/1_synth.v

ifneq ($(LP_TRIAL),)
$(LP_RESULTS)/1_synth.odb: $(LP_SYNTH)/1_synth.odb
	mkdir -p $(@D)
	cp $< $@
endif

# Each stage runs the grade's script. Global routing runs it with more rip-up iterations (lp/global_route.tcl), and
# the ECO adds a round for slew (lp/eco.tcl).
$(foreach stage,$(GRADE_STAGES),$(eval LP_SCRIPT_$(word 1,$(subst :, ,$(stage))) = \
  $$(GRADE_SCRIPT_$(word 1,$(subst :, ,$(stage))))))
LP_SCRIPT_grt := $(LP)/global_route.tcl $(GRADE_SCRIPT_grt)
LP_SCRIPT_eco := $(LP)/eco.tcl $(GRADE_SCRIPT_eco)

$(call derived_stages,LP,lp,$(LP_STAMPS))

lp: $(LP_RESULTS)/final.gds

# The grid is 3.0's, so the feed points equal 3.0's. They are written from the grid stage's database.
.PHONY: lp-power-sources
lp-power-sources: $(LP_RESULTS)/4_pdn.odb
	POWER_ODB=$< POWER_TOML=signoff/tupelo_mip_lp.toml $(OPENROAD) flow/power_sources.tcl 2>&1 \
	  | tee $(LP_LOGS)/power_sources.log

# POWER CHECKS OF 4.0
# The workload's power on a globally routed database (ESTIMATE_ODB, ESTIMATE_NAME), the breakdown of a sign-off
# run's power (BREAKDOWN_RUN, its netlist BREAKDOWN_NETLIST), the proofs that no result depends on a skipped word,
# the bank-level and top-level benches of the held word, the comparison of 3.0's and 4.0's ports and macro accesses
# on every test, and that comparison on broken copies.
ESTIMATE_ODB ?= $(LP_RESULTS)/6_4_grt.odb
ESTIMATE_NAME ?= grt
BREAKDOWN_RUN ?= build/signoff/tupelo_mip_lp
BREAKDOWN_NETLIST ?= $(LP_RESULTS)/final.v
.PHONY: lp-estimate lp-breakdown lp-proof lp-held-word lp-reread lp-compare lp-faults
lp-estimate: $(ESTIMATE_ODB)
	ESTIMATE_ODB=$< ESTIMATE_OUT=$(LP_RUN)/estimate_$(ESTIMATE_NAME) ESTIMATE_SDC=$(COMPACT)/constraints/func.sdc \
	  lp/power_estimate.sh 2>&1 | tee $(LP_REPORTS)/estimate_$(ESTIMATE_NAME).txt
	python3 lp/power_breakdown.py $(LP_RUN)/estimate_$(ESTIMATE_NAME) $(LP_RUN)/estimate_$(ESTIMATE_NAME)/netlist.v \
	  | tee $(LP_REPORTS)/estimate_$(ESTIMATE_NAME)_breakdown.txt

lp-breakdown:
	python3 lp/power_breakdown.py $(BREAKDOWN_RUN) $(BREAKDOWN_NETLIST)

# The macros' clock-pin energy with each enable state counted on the workload, in place of the power run's product
# of duties, against 4.0's power goal. ENERGY_SOURCE and ENERGY_RUN name another release's sources and sign-off run.
ENERGY_SOURCE ?= $(LP_SRC)
ENERGY_RUN ?= build/signoff/tupelo_mip_lp
ENERGY_NAME ?= lp
ENERGY_LIMITS ?= signoff/tupelo_mip_lp.limits.toml
.PHONY: lp-access-energy
lp-access-energy: $(LP_DIR)/design.json
	SOURCE=$(ENERGY_SOURCE) SIGNOFF_FOLDER=$(ENERGY_RUN) ENERGY_OUT=build/access_energy/$(ENERGY_NAME) \
	  ENERGY_LIMITS=$(ENERGY_LIMITS) lp/access_energy/run.sh

lp-proof: $(LP_DIR)/design.json
	SOURCE=$(LP_SRC) PROOF_OUT=$(LP_DIR)/proof lp/proof/run.sh

lp-held-word: $(LP_DIR)/design.json
	SOURCE=$(LP_SRC) HELD_WORD_OUT=$(LP_DIR)/held_word lp/held_word/run.sh

lp-reread: $(LP_DIR)/design.json
	DESIGN=$< REREAD_OUT=$(LP_DIR)/reread lp/reread/run.sh

lp-compare: $(LP_DIR)/design.json $(COMPACT_DIR)/design.json
	lp/compare/run.sh

lp-faults: $(LP_DIR)/design.json $(COMPACT_DIR)/design.json
	lp/compare/faults.sh

# Floorplan and scan targets of 3.0's outline, early sign-off and path classes
LP_CHECK_ENV := $(LP_ENV) $(LP_SETTINGS_floorplan) $(LP_SETTINGS_check)
.PHONY: lp-ci-flow lp-early lp-check-floorplan lp-paths
lp-ci-flow: $(LP_RESULTS)/5_1_global_place.odb
	CHECK_ODB=$< $(LP_CHECK_ENV) $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LP_REPORTS)/check_floorplan.txt

lp-check-floorplan: $(LP_RESULTS)/final.odb
	CHECK_ODB=$< $(LP_CHECK_ENV) $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LP_REPORTS)/check_floorplan_final.txt

lp-early: $(LP_RESULTS)/5_1_global_place.odb
	signoff run signoff/tupelo_mip_lp.toml --early $< --out $(LP_RUN)/signoff_early

lp-paths: $(LP_RESULTS)/5_3_place.odb $(LP_RESULTS)/6_4_grt.odb
	PATHS_ODB=$< $(LP_ENV) $(OPENROAD) $(GRADE)/path_classes.tcl 2>&1 | tee $(LP_REPORTS)/path_classes_place.txt
	PATHS_ODB=$(LP_RESULTS)/6_4_grt.odb PATHS_ROUTED=1 PATHS_CLOCKED=1 $(LP_ENV) $(OPENROAD) \
	  $(GRADE)/path_classes.tcl 2>&1 | tee $(LP_REPORTS)/path_classes_grt.txt

# HAND-OFF VIEWS
# The abstract, pin order, netlist, GDS, parasitics, the timing models at the slow and fast corners and the
# stand-alone SDC of each mode, then the checks of the models, the SDC, the abstract, the Liberty readers and the
# access from a chip top. Sign-off times the slow corner with 12% more capacitance than the kit's nominal extraction
# and the fast corner with 12% less, so the views scale the flow's SPEF alike. Each openroad session loads one corner.
# RELEASE=1.0 builds the released views from the flow's results. The flow stages keep the exported RESULTS_DIR, so
# each view step and check is handed the results folder of the release it builds or checks.
RELEASE := 1.1
ifeq ($(RELEASE),1.1)
VIEW_RESULTS := $(ECO_RESULTS)
VIEWS := $(ECO_DIR)/views
VIEW_LOGS := $(ECO_LOGS)
else ifeq ($(RELEASE),1.0)
VIEW_RESULTS := $(RESULTS)
VIEWS := build/views
VIEW_LOGS := $(LOGS)
else ifeq ($(RELEASE),2.0)
VIEW_RESULTS := $(GRADE_RESULTS)
VIEWS := $(GRADE_DIR)/views
VIEW_LOGS := $(GRADE_LOGS)
VIEW_SDC_DIR := $(GRADE)/constraints
else ifeq ($(RELEASE),3.0)
VIEW_RESULTS := $(COMPACT_DIR)/results
VIEWS := $(COMPACT_DIR)/views
VIEW_LOGS := $(COMPACT_DIR)/logs
VIEW_SDC_DIR := $(COMPACT)/constraints
else ifeq ($(RELEASE),4.0)
VIEW_RESULTS := $(LP_DIR)/results
VIEWS := $(LP_DIR)/views
VIEW_LOGS := $(LP_DIR)/logs
VIEW_SDC_DIR := $(COMPACT)/constraints
else
$(error RELEASE is '$(RELEASE)', expected 1.1, 1.0, 2.0, 3.0 or 4.0)
endif
VIEW_SDC_DIR ?= constraints
VIEW_ENV := RESULTS_DIR=$(CURDIR)/$(VIEW_RESULTS) VIEWS_DIR=$(VIEWS) MODE_SDC_DIR=$(VIEW_SDC_DIR)
STA := sta -no_init -no_splash -exit
VIEW_CHECKS := check-models check-sdc check-lef check-liberty check-access
.PHONY: $(VIEW_CHECKS)
views: $(VIEW_RESULTS)/final.gds
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/checks $(VIEW_LOGS)
	cp $(VIEW_RESULTS)/final.gds $(VIEWS)/tupelo_mip.gds
	cp $(VIEW_RESULTS)/final.v $(VIEWS)/tupelo_mip.v
	cp $(VIEW_RESULTS)/final.spef $(VIEWS)/tupelo_mip.spef
	grep -qx '\*C_UNIT 1 PF' $(VIEWS)/tupelo_mip.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(VIEWS)/tupelo_mip.spef > $(VIEWS)/tupelo_mip_slow.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(VIEWS)/tupelo_mip.spef > $(VIEWS)/tupelo_mip_fast.spef
	for mode in func shift; do \
	  for corner in slow typ fast; do \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner $(VIEW_ENV) $(OPENROAD) flow/clock_arrivals.tcl 2>&1 \
	      | tee $(VIEW_LOGS)/views_arrivals_$${mode}_$$corner.log; \
	  done; \
	done
	MODE_SDC_DIR=$(VIEW_SDC_DIR) python3 flow/standalone_sdc.py $(VIEWS) 2>&1 | tee $(VIEW_LOGS)/views_sdc.log
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner $(VIEW_ENV) $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEW_LOGS)/views_$$corner.log; \
	  python3 flow/liberty_supply.py $(VIEWS)/checks/tupelo_mip_$${corner}_timer.lib $(VIEWS)/tupelo_mip.lef \
	    $(VIEWS)/tupelo_mip_$$corner.lib; \
	done
	status=0; \
	for check in $(VIEW_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Each port's figures from the final database and from the model inside a wrapper, at each corner.
# MODEL_SLOW or MODEL_FAST names another Liberty file to check in place of a corner's model.
check-models:
	for corner in slow fast; do \
	  PROBE_VIEW=block PROBE_CORNER=$$corner $(VIEW_ENV) $(OPENROAD) tests/views/port_figures.tcl 2>&1 \
	    | tee $(VIEW_LOGS)/views_figures_block_$$corner.log; \
	  PROBE_VIEW=model PROBE_CORNER=$$corner $(VIEW_ENV) $(STA) tests/views/port_figures.tcl 2>&1 \
	    | tee $(VIEW_LOGS)/views_figures_model_$$corner.log; \
	done
	python3 tests/views/check_models.py $(VIEWS) 2>&1 | tee $(VIEWS)/checks/check_models.txt

# Worst setup and hold slack of each mode at the slow and fast corners, with the sign-off and the stand-alone SDC.
check-sdc:
	for mode in func shift; do \
	  for corner in slow fast; do \
	    for constraints in signoff standalone; do \
	      SLACK_MODE=$$mode SLACK_CORNER=$$corner SLACK_SDC=$$constraints $(VIEW_ENV) \
	        $(OPENROAD) tests/views/worst_slack.tcl 2>&1 | tee $(VIEW_LOGS)/views_slack_$${constraints}_$${mode}_$$corner.log; \
	    done; \
	  done; \
	done
	python3 tests/views/check_sdc.py $(VIEWS) 2>&1 | tee $(VIEWS)/checks/check_sdc.txt

check-lef:
	$(VIEW_ENV) $(OPENROAD) tests/views/check_lef.tcl 2>&1 | tee $(VIEWS)/checks/check_lef.txt

# Both models as OpenSTA and Yosys read them: no warning, the supplies as pg_pin groups and the die as the area.
check-liberty:
	python3 tests/views/check_liberty.py $(VIEWS) 2>&1 | tee $(VIEWS)/checks/check_liberty.txt

# The abstract and the slow model in a top of their own, with every signal pin routed to the top's edge and the
# chip's TopMetal2 grid on the supply pins. ACCESS_LEF names another abstract to test in place of the view.
check-access:
	$(VIEW_ENV) $(OPENROAD) tests/views/chip_access.tcl 2>&1 | tee $(VIEWS)/checks/check_access.txt

final-image: $(RESULTS)/final.odb
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/final_image.tcl 2>&1 | tail -n 3

# SIGN-OFF
# Release 1.0, the 1.1 ECO, the 2.0 grade, the 3.0 derivative and its 4.0 low-power form each have a configuration.
# The five run side by side at three threads each, within the machine's fifteen cores. A recording run
# (SIGNOFF_ARGS=--record) goes one after the other at fourteen, because each writes runs/signoff.csv. The project's
# own checks run after the sign-off command on the five final databases, and each of them runs even when an earlier
# one fails. make -j2 signoff builds release 1.0 beside the grade and then the derivatives, each flow at eight threads.
SIGNOFF_CONFIGS := tupelo_mip counter_clear tupelo_mip_125 tupelo_mip_compact tupelo_mip_lp
PROJECT_CHECKS := scan-sim check-clocks check-targets eco-scan-sim eco-check-clocks eco-check-targets \
  grade-scan-sim grade-check-clocks grade-check-targets \
  compact-scan-sim compact-check-clocks compact-check-targets compact-check-floorplan \
  lp-scan-sim lp-check-clocks lp-check-targets lp-check-floorplan lp-access-energy
SIGNOFF_ARGS ?=
SIGNOFF_RUN = signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_ARGS) --out build/signoff/$(1) > build/signoff/$(1).log 2>&1
signoff: $(RESULTS)/final.gds $(ECO_RESULTS)/final.gds $(GRADE_RESULTS)/final.gds $(COMPACT_DIR)/results/final.gds \
  $(LP_DIR)/results/final.gds final-image eco-image grade-image compact-image lp-image
	mkdir -p build/signoff; status=0; \
	if [[ " $(SIGNOFF_ARGS) " == *" --record "* ]]; then \
	  for config in $(SIGNOFF_CONFIGS); do $(call SIGNOFF_RUN,$$config,14) || status=1; done; \
	else \
	  pids=(); \
	  for config in $(SIGNOFF_CONFIGS); do $(call SIGNOFF_RUN,$$config,3) & pids+=($$!); done; \
	  for pid in "$${pids[@]}"; do wait $$pid || status=1; done; \
	fi; \
	for config in $(SIGNOFF_CONFIGS); do tail -n 1 build/signoff/$$config.log; done; \
	for check in $(PROJECT_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# The grade alone, from synthesis to its sign-off and project checks
.PHONY: grade-signoff
grade-signoff: $(GRADE_RESULTS)/final.gds grade-image
	mkdir -p build/signoff; status=0; \
	$(call SIGNOFF_RUN,tupelo_mip_125,14) || status=1; \
	tail -n 1 build/signoff/tupelo_mip_125.log; \
	for check in grade-scan-sim grade-check-clocks grade-check-targets; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# The derivative alone, from synthesis to its sign-off and project checks
.PHONY: compact-signoff
compact-signoff: $(COMPACT_DIR)/results/final.gds compact-image
	mkdir -p build/signoff; status=0; \
	$(call SIGNOFF_RUN,tupelo_mip_compact,14) || status=1; \
	tail -n 1 build/signoff/tupelo_mip_compact.log; \
	for check in compact-scan-sim compact-check-clocks compact-check-targets compact-check-floorplan; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Release 4.0 alone, from its sources to its sign-off and project checks
.PHONY: lp-signoff
lp-signoff: $(LP_DIR)/results/final.gds $(COMPACT_DIR)/results/final.odb lp-image
	mkdir -p build/signoff; status=0; \
	$(call SIGNOFF_RUN,tupelo_mip_lp,14) || status=1; \
	tail -n 1 build/signoff/tupelo_mip_lp.log; \
	for check in lp-scan-sim lp-check-clocks lp-check-targets lp-check-floorplan lp-access-energy; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# PROJECT CHECKS
.PHONY: scan-sim check-clocks check-targets eco-scan-sim eco-check-clocks eco-check-targets eco-image \
  grade-scan-sim grade-check-clocks grade-check-targets grade-image \
  compact-scan-sim compact-check-clocks compact-check-targets compact-image \
  lp-scan-sim lp-check-clocks lp-check-targets lp-image
scan-sim: $(RESULTS)/final.odb
	SCAN_ODB=$< tests/scan/run.sh 2>&1 | tee $(REPORTS)/check_scan.txt

check-clocks: $(RESULTS)/final.odb
	CHECK_ODB=$< CHECK_SPEF=$(RESULTS)/final.spef $(OPENROAD) flow/check_clocks.tcl 2>&1 | tee $(REPORTS)/check_clocks.txt

check-targets: $(RESULTS)/final.odb
	CHECK_ODB=$< $(OPENROAD) tests/targets/check_targets.tcl 2>&1 | tee $(REPORTS)/check_targets.txt

eco-scan-sim: $(ECO_RESULTS)/final.odb
	SCAN_ODB=$< SCAN_CHAINS=$(ECO_RESULTS)/scan_chains.txt SCAN_OUT=$(ECO_DIR)/checks/scan tests/scan/run.sh 2>&1 \
	  | tee $(ECO_REPORTS)/check_scan.txt

eco-check-clocks: $(ECO_RESULTS)/final.odb
	CHECK_ODB=$< CHECK_SPEF=$(ECO_RESULTS)/final.spef $(OPENROAD) flow/check_clocks.tcl 2>&1 \
	  | tee $(ECO_REPORTS)/check_clocks.txt

eco-check-targets: $(ECO_RESULTS)/final.odb
	CHECK_ODB=$< $(OPENROAD) tests/targets/check_targets.tcl 2>&1 | tee $(ECO_REPORTS)/check_targets.txt

grade-scan-sim: $(GRADE_RESULTS)/final.odb
	SCAN_ODB=$< SCAN_CHAINS=$(GRADE_RESULTS)/scan_chains.txt SCAN_OUT=$(GRADE_DIR)/checks/scan tests/scan/run.sh 2>&1 \
	  | tee $(GRADE_REPORTS)/check_scan.txt

grade-check-clocks: $(GRADE_RESULTS)/final.odb
	CHECK_ODB=$< CHECK_SPEF=$(GRADE_RESULTS)/final.spef MODE_SDC_DIR=$(GRADE)/constraints MACRO_LEAD_MIN_NS=0.45 \
	  $(OPENROAD) flow/check_clocks.tcl 2>&1 | tee $(GRADE_REPORTS)/check_clocks.txt

grade-check-targets: $(GRADE_RESULTS)/final.odb
	CHECK_ODB=$< $(OPENROAD) tests/targets/check_targets.tcl 2>&1 | tee $(GRADE_REPORTS)/check_targets.txt

grade-image: $(GRADE_RESULTS)/final.odb
	RESULTS_DIR=$(CURDIR)/$(GRADE_RESULTS) REPORTS_DIR=$(CURDIR)/$(GRADE_REPORTS) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash flow/final_image.tcl 2>&1 | tail -n 3

compact-scan-sim: $(COMPACT_RESULTS)/final.odb
	SCAN_ODB=$< SCAN_CHAINS=$(COMPACT_RESULTS)/scan_chains.txt SCAN_OUT=$(COMPACT_RUN)/checks/scan tests/scan/run.sh 2>&1 \
	  | tee $(COMPACT_REPORTS)/check_scan.txt

compact-check-clocks: $(COMPACT_RESULTS)/final.odb
	CHECK_ODB=$< CHECK_SPEF=$(COMPACT_RESULTS)/final.spef MODE_SDC_DIR=$(COMPACT)/constraints $(COMPACT_SETTINGS_clocks) \
	  $(OPENROAD) flow/check_clocks.tcl 2>&1 | tee $(COMPACT_REPORTS)/check_clocks.txt

compact-check-targets: $(COMPACT_RESULTS)/final.odb
	CHECK_ODB=$< $(OPENROAD) tests/targets/check_targets.tcl 2>&1 | tee $(COMPACT_REPORTS)/check_targets.txt

compact-image: $(COMPACT_RESULTS)/final.odb
	$(COMPACT_ENV) QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/final_image.tcl 2>&1 | tail -n 3

lp-scan-sim: $(LP_RESULTS)/final.odb
	SCAN_ODB=$< SCAN_CHAINS=$(LP_RESULTS)/scan_chains.txt SCAN_OUT=$(LP_RUN)/checks/scan tests/scan/run.sh 2>&1 \
	  | tee $(LP_REPORTS)/check_scan.txt

lp-check-clocks: $(LP_RESULTS)/final.odb
	CHECK_ODB=$< CHECK_SPEF=$(LP_RESULTS)/final.spef MODE_SDC_DIR=$(COMPACT)/constraints $(LP_SETTINGS_clocks) \
	  $(OPENROAD) flow/check_clocks.tcl 2>&1 | tee $(LP_REPORTS)/check_clocks.txt

lp-check-targets: $(LP_RESULTS)/final.odb
	CHECK_ODB=$< $(OPENROAD) tests/targets/check_targets.tcl 2>&1 | tee $(LP_REPORTS)/check_targets.txt

lp-image: $(LP_RESULTS)/final.odb
	$(LP_ENV) QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/final_image.tcl 2>&1 | tail -n 3

# The 1.1 layout with the cells of the change picked out
eco-image: $(ECO_RESULTS)/final.odb
	$(ECO_ENV) QT_QPA_PLATFORM=offscreen openroad -gui -no_splash eco/$(ECO)/image.tcl 2>&1 | tail -n 3

# POWER SOURCES
# The feed points of the chip's TopMetal2 grid on the block's TopMetal1 straps, written into the sign-off configuration.
.PHONY: power-sources
power-sources: $(RESULTS)/final.odb
	POWER_ODB=$< $(OPENROAD) flow/power_sources.tcl 2>&1 | tee $(LOGS)/power_sources.log

# PATH REPORT
# The worst paths of each mode and corner, and the global-route crowding. The flow extracts at nominal capacitance,
# and sign-off at 12% more for its slow corner and 12% less for its fast one, so PATHS_SPEF_DIR can name sign-off's
# corner parasitics (build/signoff/tupelo_mip/parasitics) to match its slacks.
PATHS_SPEF_DIR ?=
.PHONY: report-paths
report-paths: $(RESULTS)/final.odb $(RESULTS)/final.spef $(RESULTS)/6_4_grt.odb
	for mode in func shift; do \
	  for corner in slow fast; do \
	    spef=$(RESULTS)/final.spef; \
	    if [ -n "$(PATHS_SPEF_DIR)" ]; then spef=$$(ls $(PATHS_SPEF_DIR)/$${corner}_*.spef); fi; \
	    REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_SPEF=$$spef $(OPENROAD) flow/report_paths.tcl 2>&1 \
	      | tee $(REPORTS)/paths_$${mode}_$${corner}.txt; \
	  done; \
	done

# CHECKS AND REPORTS
early: $(RESULTS)/5_3_place.odb
	signoff run signoff/tupelo_mip.toml --early $< --out build/signoff_early

check-floorplan: $(RESULTS)/5_3_place.odb
	CHECK_ODB=$< $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.txt

ci-flow: $(RESULTS)/5_1_global_place.odb
	CHECK_ODB=$< $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.txt

place-report: $(RESULTS)/5_3_place.odb
	$(OPENROAD) flow/report_place.tcl 2>&1 | tee $(REPORTS)/5_place_flow.txt
	SDC_FILE=constraints/func.sdc $(OPENROAD) flow/report_place.tcl 2>&1 | tee $(REPORTS)/5_place_func.txt
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $(REPORTS)/5_place_congestion.txt
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/place_image.tcl 2>&1 | tail -n 3

clean-flow:
	rm -rf $(FLOW_DIR)

# VERIFICATION AND CI
.PHONY: bench vectors xcheck ci
bench:
	tb/run_bench.sh

vectors:
	python3 model/gen_cases.py

xcheck:
	tests/xcheck/run.sh

ci:
	tests/run_ci.sh
