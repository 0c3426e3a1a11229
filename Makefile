# Toulonet-PUD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow
SDC_FILE ?= constraints/func.sdc
VERILOG_FILES ?= $(shell jq -r '.files[]' design.json)
THREADS := 8

SYNTH_ODB := $(FLOW_DIR)/results/asap7/toulonet_pud/base/1_synth.odb
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs
export FLOW_HOME FLOW_DIR
export SDC_FILE := $(abspath $(SDC_FILE))
export SYNTH_ODB := $(abspath $(SYNTH_ODB))

OPENROAD := /usr/bin/time -f 'elapsed %e s, peak %M kB' openroad -no_init -exit -threads $(THREADS)

# ORFS synthesis
# DONT_USE_CELLS goes on the command line because the platform sets it after the design's
# configuration. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_DIR)) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  VERILOG_FILES='$(abspath $(VERILOG_FILES))' SDC_FILE=$(SDC_FILE)

.PHONY: flow synth floorplan place check_floorplan clean_flow ci signoff_function signoff_early model_check picture FORCE

flow: place check_floorplan
synth: $(SYNTH_ODB)
floorplan: $(FLOW_DIR)/2_4_pdn.odb
place: $(FLOW_DIR)/3_3_repair_timing.odb

# Hash a stage's inputs and move its stamp only when the hash changes, so that a stage reruns
# when the content of an input changes and not when a file is merely rewritten.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Run one OpenROAD stage script with its log.
define run_stage
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/scripts/$(1).tcl 2>&1 | tee $(LOGS)/$(@F:.odb=.log)
endef

COMMON := Makefile flow/scripts/settings.tcl flow/scripts/common.tcl

# synthesis
$(STAMPS)/synth.sha: $(VERILOG_FILES) $(SDC_FILE) design.json flow/config.mk flow/synth.tcl \
    Makefile FORCE
	$(hash_inputs)

$(SYNTH_ODB): $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth

# floorplan, pins and macros
$(STAMPS)/2_1_floorplan.sha: $(SYNTH_ODB) $(COMMON) flow/scripts/floorplan.tcl \
    flow/scripts/pins.tcl FORCE
	$(hash_inputs)

$(FLOW_DIR)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan.sha
	$(call run_stage,floorplan)

$(STAMPS)/2_2_macros.sha: $(FLOW_DIR)/2_1_floorplan.odb $(COMMON) flow/scripts/macros.tcl FORCE
	$(hash_inputs)

$(FLOW_DIR)/2_2_macros.odb: $(STAMPS)/2_2_macros.sha
	$(call run_stage,macros)

# rows, taps and power grid
$(STAMPS)/2_3_tapcell.sha: $(FLOW_DIR)/2_2_macros.odb $(COMMON) flow/scripts/tapcell.tcl FORCE
	$(hash_inputs)

$(FLOW_DIR)/2_3_tapcell.odb: $(STAMPS)/2_3_tapcell.sha
	$(call run_stage,tapcell)

$(STAMPS)/2_4_pdn.sha: $(FLOW_DIR)/2_3_tapcell.odb $(COMMON) flow/scripts/pdn.tcl FORCE
	$(hash_inputs)

$(FLOW_DIR)/2_4_pdn.odb: $(STAMPS)/2_4_pdn.sha
	$(call run_stage,pdn)

# scan flops
$(STAMPS)/2_5_scan_swap.sha: $(FLOW_DIR)/2_4_pdn.odb $(COMMON) flow/scripts/scan_swap.tcl FORCE
	$(hash_inputs)

$(FLOW_DIR)/2_5_scan_swap.odb: $(STAMPS)/2_5_scan_swap.sha
	$(call run_stage,scan_swap)

# placement
$(STAMPS)/3_1_global_place.sha: $(FLOW_DIR)/2_5_scan_swap.odb $(SDC_FILE) $(COMMON) \
    flow/scripts/global_place.tcl FORCE
	$(hash_inputs)

$(FLOW_DIR)/3_1_global_place.odb: $(STAMPS)/3_1_global_place.sha
	$(call run_stage,global_place)

$(STAMPS)/3_2_detail_place.sha: $(FLOW_DIR)/3_1_global_place.odb $(SDC_FILE) $(COMMON) \
    flow/scripts/detail_place.tcl FORCE
	$(hash_inputs)

$(FLOW_DIR)/3_2_detail_place.odb: $(STAMPS)/3_2_detail_place.sha
	$(call run_stage,detail_place)

$(STAMPS)/3_3_repair_timing.sha: $(FLOW_DIR)/3_2_detail_place.odb $(SDC_FILE) $(COMMON) \
    flow/scripts/repair_timing.tcl FORCE
	$(hash_inputs)

$(FLOW_DIR)/3_3_repair_timing.odb: $(STAMPS)/3_3_repair_timing.sha
	$(call run_stage,repair_timing)

# floorplan targets on the placed design
check_floorplan: $(FLOW_DIR)/3_2_detail_place.odb
	openroad -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl

clean_flow:
	rm -rf $(FLOW_DIR)

# continuous integration
# The function checks, the model's own checks, the flow through placement, the early sign-off
# of the placed database and the floorplan check.
SIGNOFF_CONFIG := signoff/toulonet_pud.toml

signoff_function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/ci_function

model_check:
	python3 model/check_matcher.py
	python3 model/toulonet_model.py check tests/cases/*

signoff_early: $(FLOW_DIR)/3_3_repair_timing.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_3_repair_timing.odb -j $(THREADS) --out build/signoff/ci_early

ci: signoff_function model_check signoff_early check_floorplan

# layout picture of the placed design, cells coloured by unit
picture: $(FLOW_DIR)/3_3_repair_timing.odb
	PICTURE_ODB=$(FLOW_DIR)/3_3_repair_timing.odb PICTURE_CSV=$(FLOW_DIR)/placement.csv \
	  openroad -no_init -exit scripts/dump_placement.tcl
	python3 scripts/layout_picture.py $(FLOW_DIR)/placement.csv runs/layout.png
