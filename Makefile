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

.PHONY: all synth floorplan scan pdn place repair early check-floorplan ci-flow place-report clean-flow FORCE
all: repair

# CONTENT STAMPS
# A stage runs again when the content of one of its inputs changes, never for a newer date alone. Each stamp holds
# the hashes of its stage's inputs and is rewritten only when they differ.
synth_inputs := $(RTL) $(SDC) flow/config.mk
floorplan_inputs := $(RESULTS)/1_synth.odb flow/floorplan.tcl flow/common.tcl $(SDC)
scan_inputs := $(RESULTS)/2_floorplan.odb flow/scan.tcl flow/common.tcl $(SDC)
pdn_inputs := $(RESULTS)/3_scan.odb flow/pdn.tcl flow/common.tcl $(SDC)
place_inputs := $(RESULTS)/4_pdn.odb flow/place.tcl flow/common.tcl $(SDC)
repair_inputs := $(RESULTS)/5_1_global_place.odb flow/repair.tcl flow/common.tcl $(SDC)

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@sha256sum $($*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.sha256: | $(RESULTS)/1_synth.odb
$(STAMPS)/scan.sha256: | $(RESULTS)/2_floorplan.odb
$(STAMPS)/pdn.sha256: | $(RESULTS)/3_scan.odb
$(STAMPS)/place.sha256: | $(RESULTS)/4_pdn.odb
$(STAMPS)/repair.sha256: | $(RESULTS)/5_1_global_place.odb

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
