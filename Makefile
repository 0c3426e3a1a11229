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

.PHONY: flow synth floorplan place scan cts route final gds views reports scan_shift four_state signoff check_floorplan clean_flow ci signoff_function signoff_early model_check picture FORCE

flow: place check_floorplan
synth: $(SYNTH_ODB)
floorplan: $(FLOW_DIR)/2_4_pdn.odb
place: $(FLOW_DIR)/3_3_repair_timing.odb
scan: $(FLOW_DIR)/3_4_scan_stitch.odb
cts: $(FLOW_DIR)/4_3_shift_hold.odb
route: $(FLOW_DIR)/5_3_fill.odb

# Hash a stage's inputs and move its stamp only when the hash changes, so that a stage reruns
# when the content of an input changes and not when a file is merely rewritten. The settings
# that this file passes to the tools are hashed with them. Paths are kept relative to the
# checkout, so that a build folder serves a checkout laid anew in another place.
STAGE_SETTINGS := threads $(THREADS)
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | sed 's#  $(CURDIR)/#  #'; echo '$(STAGE_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Run one OpenROAD stage script with its log.
define run_stage
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/scripts/$(1).tcl 2>&1 | tee $(LOGS)/$(@F:.odb=.log)
endef

COMMON := flow/scripts/settings.tcl flow/scripts/common.tcl constraints/scan_ports.sdc

# synthesis
$(STAMPS)/synth.sha: STAGE_SETTINGS += dont_use $(DONT_USE_CELLS)
$(STAMPS)/synth.sha: $(VERILOG_FILES) $(SDC_FILE) design.json flow/config.mk flow/synth.tcl FORCE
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
    flow/scripts/global_place.tcl flow/scripts/tracker_columns.tcl FORCE
	$(hash_inputs)

$(FLOW_DIR)/3_1_global_place.odb: $(STAMPS)/3_1_global_place.sha
	$(call run_stage,global_place)

$(STAMPS)/3_2_detail_place.sha: $(FLOW_DIR)/3_1_global_place.odb $(SDC_FILE) $(COMMON) \
    flow/scripts/detail_place.tcl flow/scripts/clock_gates.tcl FORCE
	$(hash_inputs)

$(FLOW_DIR)/3_2_detail_place.odb: $(STAMPS)/3_2_detail_place.sha
	$(call run_stage,detail_place)

$(STAMPS)/3_3_repair_timing.sha: $(FLOW_DIR)/3_2_detail_place.odb $(SDC_FILE) $(COMMON) \
    flow/scripts/repair_timing.tcl FORCE
	$(hash_inputs)

$(FLOW_DIR)/3_3_repair_timing.odb: $(STAMPS)/3_3_repair_timing.sha
	$(call run_stage,repair_timing)

# scan chains
$(STAMPS)/3_4_scan_stitch.sha: $(FLOW_DIR)/3_3_repair_timing.odb $(COMMON) \
    flow/scripts/scan_stitch.tcl flow/scripts/scan_enable_tree.tcl FORCE
	$(hash_inputs)

$(FLOW_DIR)/3_4_scan_stitch.odb: $(STAMPS)/3_4_scan_stitch.sha
	$(call run_stage,scan_stitch)

# The stage also writes the chain list and a netlist for the shift simulation.
$(FLOW_DIR)/reports/scan_chains.txt $(FLOW_DIR)/3_4_scan_stitch.v: $(FLOW_DIR)/3_4_scan_stitch.odb ;

# clock trees and the repair that follows them
$(STAMPS)/4_1_cts.sha: $(FLOW_DIR)/3_4_scan_stitch.odb $(SDC_FILE) $(COMMON) flow/scripts/cts.tcl \
    flow/scripts/clock_gates.tcl flow/scripts/clock_balance.tcl FORCE
	$(hash_inputs)

$(FLOW_DIR)/4_1_cts.odb: $(STAMPS)/4_1_cts.sha
	$(call run_stage,cts)

$(STAMPS)/4_2_cts_repair.sha: $(FLOW_DIR)/4_1_cts.odb $(SDC_FILE) $(COMMON) \
    flow/scripts/cts_repair.tcl FORCE
	$(hash_inputs)

$(FLOW_DIR)/4_2_cts_repair.odb: $(STAMPS)/4_2_cts_repair.sha
	$(call run_stage,cts_repair)

# hold repair in scan shift
$(STAMPS)/4_3_shift_hold.sha: $(FLOW_DIR)/4_2_cts_repair.odb constraints/shift.sdc $(COMMON) \
    flow/scripts/shift_hold.tcl FORCE
	$(hash_inputs)

$(FLOW_DIR)/4_3_shift_hold.odb: $(STAMPS)/4_3_shift_hold.sha
	$(call run_stage,shift_hold)

# routing and fill
$(STAMPS)/5_1_global_route.sha: $(FLOW_DIR)/4_3_shift_hold.odb $(SDC_FILE) $(COMMON) \
    flow/scripts/global_route.tcl flow/scripts/cut_keepout.tcl FORCE
	$(hash_inputs)

$(FLOW_DIR)/5_1_global_route.odb: $(STAMPS)/5_1_global_route.sha
	$(call run_stage,global_route)

$(STAMPS)/5_2_detail_route.sha: $(FLOW_DIR)/5_1_global_route.odb $(COMMON) \
    flow/scripts/detail_route.tcl flow/scripts/cut_keepout.tcl FORCE
	$(hash_inputs)

$(FLOW_DIR)/5_2_detail_route.odb: $(STAMPS)/5_2_detail_route.sha
	$(call run_stage,detail_route)

# timing ECO on the extracted wires: the clock trim takes delay pads off late clock leaves, pads
# the hold misses at FF that remain, and routes the changed nets again; then threshold voltage
# swaps alone follow, faster ones for setup, then slower ones for hold
$(STAMPS)/5_2_eco.sha: $(FLOW_DIR)/5_2_detail_route.odb $(SDC_FILE) $(COMMON) constraints/shift.sdc \
    flow/scripts/eco_extract.tcl flow/scripts/eco_clock_select.tcl flow/scripts/eco_clock_hold.tcl \
    flow/scripts/eco_clock.tcl flow/scripts/clock_balance.tcl flow/scripts/cut_keepout.tcl \
    flow/scripts/eco_common.tcl flow/scripts/eco.tcl flow/scripts/hold_vt.tcl \
    flow/scripts/eco_hold_vt.tcl flow/scripts/eco_apply.tcl FORCE
	$(hash_inputs)

$(FLOW_DIR)/5_2_eco.odb: $(STAMPS)/5_2_eco.sha
	@mkdir -p $(LOGS)
	ECO_ODB=5_2_detail_route.odb ECO_SPEF=5_2_eco_clock_input.spef \
	  $(OPENROAD) flow/scripts/eco_extract.tcl 2>&1 | tee $(LOGS)/5_2_eco_clock_extract.log
	$(OPENROAD) flow/scripts/eco_clock_select.tcl 2>&1 | tee $(LOGS)/5_2_eco_clock_select.log
	ECO_MODE=func $(OPENROAD) flow/scripts/eco_clock_hold.tcl 2>&1 | \
	  tee $(LOGS)/5_2_eco_clock_hold_func.log
	ECO_MODE=shift $(OPENROAD) flow/scripts/eco_clock_hold.tcl 2>&1 | \
	  tee $(LOGS)/5_2_eco_clock_hold_shift.log
	$(OPENROAD) flow/scripts/eco_clock.tcl 2>&1 | tee $(LOGS)/5_2_eco_clock.log
	ECO_ODB=5_2_eco_clock.odb ECO_SPEF=5_2_eco_input.spef \
	  $(OPENROAD) flow/scripts/eco_extract.tcl 2>&1 | tee $(LOGS)/5_2_eco_extract.log
	$(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(LOGS)/5_2_eco.log
	$(OPENROAD) flow/scripts/eco_hold_vt.tcl 2>&1 | tee $(LOGS)/5_2_eco_hold_vt.log
	$(OPENROAD) flow/scripts/eco_apply.tcl 2>&1 | tee $(LOGS)/5_2_eco_apply.log

$(STAMPS)/5_3_fill.sha: $(FLOW_DIR)/5_2_eco.odb $(COMMON) flow/scripts/fill.tcl FORCE
	$(hash_inputs)

$(FLOW_DIR)/5_3_fill.odb: $(STAMPS)/5_3_fill.sha
	$(call run_stage,fill)

# final database, netlists, parasitics and timing
# Each timing report and timing model is one OpenROAD session with one corner and one mode.
PYTHON_EXE ?= python3
KIT := $(FLOW_HOME)/platforms/asap7
VIEWS := $(FLOW_DIR)/views
FINAL_SPEFS := $(FLOW_DIR)/final_slow.spef $(FLOW_DIR)/final_fast.spef
TIMING_RUNS := func_slow func_fast shift_slow shift_fast
MODE_SDCS := constraints/func.sdc constraints/scan_ports.sdc constraints/shift.sdc
FINAL_REPORTS := $(TIMING_RUNS:%=$(FLOW_DIR)/reports/final_%.rpt)

# Split a run name such as func_slow into the mode and the corner of its session.
timing_run = TIMING_MODE=$(word 1,$(subst _, ,$(1))) TIMING_CORNER=$(word 2,$(subst _, ,$(1)))

final: $(FLOW_DIR)/final.odb $(FINAL_REPORTS)

# final database, netlists and parasitics
$(STAMPS)/6_1_final.sha: $(FLOW_DIR)/5_3_fill.odb $(COMMON) flow/scripts/final.tcl FORCE
	$(hash_inputs)

$(FLOW_DIR)/final.odb: $(STAMPS)/6_1_final.sha
	$(call run_stage,final)

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final_pg.v $(FINAL_SPEFS): $(FLOW_DIR)/final.odb ;

# final timing, one mode and one corner a session
$(STAMPS)/6_2_final_report.sha: $(FLOW_DIR)/final.odb $(FINAL_SPEFS) $(MODE_SDCS) $(COMMON) \
    flow/scripts/corner.tcl flow/scripts/final_report.tcl FORCE
	$(hash_inputs)

$(FLOW_DIR)/reports/final_%.rpt: $(STAMPS)/6_2_final_report.sha
	@mkdir -p $(LOGS)
	$(call timing_run,$*) $(OPENROAD) flow/scripts/final_report.tcl 2>&1 | \
	  tee $(LOGS)/final_report_$*.log

# GDS
# The kit's cell layouts are merged by name. The macros have no layout and stay empty cells.
GDS_VTS := L R SL
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(GDS_VTS:%=$(KIT)/lef/asap7sc7p5t_28_%_1x_220121a.lef) \
  $(KIT)/lef/fakeregfile_32x46.lef $(KIT)/lef/fakeram_256x128.lef
GDS_CELLS := $(GDS_VTS:%=$(KIT)/gds/asap7sc7p5t_28_%_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

gds: $(FLOW_DIR)/final.gds

$(STAMPS)/6_3_gds.sha: $(FLOW_DIR)/final.def $(GDS_LEFS) $(GDS_CELLS) flow/scripts/stream_gds.py FORCE
	$(hash_inputs)

$(FLOW_DIR)/final.gds: $(STAMPS)/6_3_gds.sha
	@mkdir -p $(LOGS)
	/usr/bin/time -f 'elapsed %e s, peak %M kB' $(PYTHON_EXE) flow/scripts/stream_gds.py \
	  --def $(FLOW_DIR)/final.def --top toulonet_pud --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ 2>&1 | \
	  tee $(LOGS)/gds.log

# hand-off views
VIEW_FILES := $(VIEWS)/toulonet_pud.gds $(VIEWS)/toulonet_pud.lef \
  $(TIMING_RUNS:%=$(VIEWS)/toulonet_pud_%.lib) \
  $(VIEWS)/toulonet_pud.v $(VIEWS)/toulonet_pud_pg.v \
  $(VIEWS)/toulonet_pud_slow.spef $(VIEWS)/toulonet_pud_fast.spef \
  $(VIEWS)/func.sdc $(VIEWS)/scan_ports.sdc $(VIEWS)/shift.sdc

views: $(VIEW_FILES)

$(STAMPS)/6_4_abstract.sha: $(FLOW_DIR)/final.odb $(COMMON) flow/scripts/abstract.tcl FORCE
	$(hash_inputs)

$(VIEWS)/toulonet_pud.lef: $(STAMPS)/6_4_abstract.sha
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(LOGS)/abstract.log

$(STAMPS)/6_5_timing_model.sha: $(FLOW_DIR)/final.odb $(FINAL_SPEFS) $(MODE_SDCS) $(COMMON) \
    flow/scripts/corner.tcl flow/scripts/timing_model.tcl FORCE
	$(hash_inputs)

$(VIEWS)/toulonet_pud_%.lib: $(STAMPS)/6_5_timing_model.sha
	@mkdir -p $(LOGS)
	$(call timing_run,$*) $(OPENROAD) flow/scripts/timing_model.tcl 2>&1 | \
	  tee $(LOGS)/timing_model_$*.log

$(VIEWS)/toulonet_pud.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/toulonet_pud.v: $(FLOW_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/toulonet_pud_pg.v: $(FLOW_DIR)/final_pg.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/toulonet_pud_%.spef: $(FLOW_DIR)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# project reports on the final database
# Each report leaves a .pass file only when it exits 0, so that make -k reports runs them all
# and keeps the log of a failed one.
REPORTS := $(FLOW_DIR)/reports
FINAL_ODB := $(FLOW_DIR)/final.odb
REPORT_COMMON := scripts/report_common.tcl flow/scripts/settings.tcl
REPORT_CORNERS := slow fast
REPORT_RUN := openroad -no_init -exit -threads $(THREADS)

reports: $(foreach corner,$(REPORT_CORNERS),$(REPORTS)/gray_bus_report_$(corner).pass \
    $(REPORTS)/clock_tree_report_$(corner).pass) \
  $(REPORTS)/slvt_share.pass $(REPORTS)/utilization.pass

# timing reports, one corner a session, on the final SPEF of that corner
$(REPORTS)/gray_bus_report_%.pass: $(FINAL_ODB) $(FLOW_DIR)/final_%.spef $(SDC_FILE) \
    $(REPORT_COMMON) scripts/gray_bus_report.tcl
	@mkdir -p $(@D)
	REPORT_ODB=$(FINAL_ODB) REPORT_CORNER=$* REPORT_SPEF=$(FLOW_DIR)/final_$*.spef \
	  REPORT_SDC=$(SDC_FILE) $(REPORT_RUN) scripts/gray_bus_report.tcl 2>&1 | tee $(@:.pass=.log)
	@touch $@

$(REPORTS)/clock_tree_report_%.pass: $(FINAL_ODB) $(FLOW_DIR)/final_%.spef $(SDC_FILE) \
    $(REPORT_COMMON) scripts/clock_tree_report.tcl
	@mkdir -p $(@D)
	REPORT_ODB=$(FINAL_ODB) REPORT_CORNER=$* REPORT_SPEF=$(FLOW_DIR)/final_$*.spef \
	  REPORT_SDC=$(SDC_FILE) REPORT_SINKS=$(REPORTS)/clock_sinks_$*.tsv \
	  $(REPORT_RUN) scripts/clock_tree_report.tcl 2>&1 | tee $(@:.pass=.log)
	@touch $@

# database reports
$(REPORTS)/slvt_share.pass: $(FINAL_ODB) $(REPORT_COMMON) scripts/slvt_share.tcl
	@mkdir -p $(@D)
	REPORT_ODB=$(FINAL_ODB) $(REPORT_RUN) scripts/slvt_share.tcl 2>&1 | tee $(@:.pass=.log)
	@touch $@

$(REPORTS)/utilization.pass: $(FINAL_ODB) $(REPORT_COMMON) scripts/utilization.tcl
	@mkdir -p $(@D)
	REPORT_ODB=$(FINAL_ODB) $(REPORT_RUN) scripts/utilization.tcl 2>&1 | tee $(@:.pass=.log)
	@touch $@

# clk_cfg ports of the functional Liberty views against flat timing of the final netlist
# The check builds nothing and reads what FLOW_DIR holds, so it also runs on a copy of a
# release's final files. Each corner takes one OpenROAD session for the flat timing and one STA
# session for the view.
VIEW_CHECK_DIR := $(FLOW_DIR)/view_check
VIEW_CORNERS := slow fast

.PHONY: view_check
view_check:
	@mkdir -p $(VIEW_CHECK_DIR)
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  table=$(VIEW_CHECK_DIR)/flat_$$corner.tsv; \
	  FLOW_DIR=$(FLOW_DIR) REPORT_CORNER=$$corner VIEW_CHECK_TABLE=$$table \
	    $(REPORT_RUN) scripts/view_check_flat.tcl 2>&1 | tee $(VIEW_CHECK_DIR)/flat_$$corner.log && \
	  FLOW_DIR=$(FLOW_DIR) REPORT_CORNER=$$corner VIEW_CHECK_TABLE=$$table \
	    VIEW_LIB=$(VIEWS)/toulonet_pud_func_$$corner.lib sta -no_init -exit scripts/view_check.tcl 2>&1 | \
	    tee $(VIEW_CHECK_DIR)/view_check_$$corner.log || status=1; \
	done; \
	exit $$status

# floorplan targets on the placed design, scan chains on the stitched one
check_floorplan: $(FLOW_DIR)/3_2_detail_place.odb $(FLOW_DIR)/3_4_scan_stitch.odb \
    $(FLOW_DIR)/reports/scan_chains.txt
	openroad -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl

# scan shift simulation through every chain
# Sign-off runs it on the routed netlist. Hold buffers in the links do not invert, so the chain
# list of the stitch stays valid.
SCAN_NETLIST ?= $(FLOW_DIR)/3_4_scan_stitch.v
SCAN_CHAINS ?= $(FLOW_DIR)/reports/scan_chains.txt
SCAN_SIMULATOR ?= verilator

scan_shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --simulator $(SCAN_SIMULATOR) --work $(FLOW_DIR)/scan_shift

# four-state simulation of the RTL from reset
four_state:
	bash scripts/four_state_sim.sh --out build/four_state

clean_flow:
	rm -rf $(FLOW_DIR)

# continuous integration
# The function checks of both levels, the model's own checks, release 1.2's deskew runs, the flow
# through placement, the early sign-off of the placed database and of the ECO's synthesized netlist,
# and the floorplan check.
SIGNOFF_CONFIG := signoff/toulonet_pud.toml
ECO_SIGNOFF_CONFIG := signoff/toulonet_pud_lane_enable.toml

.PHONY: signoff_function_lane_enable signoff_early_lane_enable
signoff_function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out build/signoff/ci_function

# The release's model checks the release's cases, and the ECO's patched model checks them all,
# with the lane enable case that only it reads.
RELEASE_CASES := $(filter-out tests/cases/lane_enable,$(wildcard tests/cases/*))
model_check:
	python3 model/check_matcher.py
	python3 model/toulonet_model.py check $(RELEASE_CASES)
	$(MAKE) --no-print-directory eco_sources
	python3 $(ECO_SOURCES)/model/toulonet_model.py check tests/cases/*

signoff_early: $(FLOW_DIR)/3_4_scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_4_scan_stitch.odb -j $(THREADS) \
	  --out build/signoff/ci_early

# The function checks and the ECO's synthesis run beside the flow, with their output kept until
# all three end.
CI_FUNCTION_LOG := build/ci_function.log
CI_ECO_LOG := build/ci_eco.log

ci:
	@mkdir -p $(dir $(CI_FUNCTION_LOG))
	$(MAKE) --no-print-directory eco_sources
	$(MAKE) --no-print-directory signoff_function signoff_function_lane_enable model_check \
	  deskew_runs > $(CI_FUNCTION_LOG) 2>&1 & \
	function_pid=$$!; \
	$(MAKE) --no-print-directory signoff_early_lane_enable > $(CI_ECO_LOG) 2>&1 & \
	eco_pid=$$!; \
	status=0; \
	$(MAKE) --no-print-directory signoff_early check_floorplan || status=1; \
	wait $$function_pid || status=1; \
	wait $$eco_pid || status=1; \
	echo "function checks ($(CI_FUNCTION_LOG)):"; \
	cat $(CI_FUNCTION_LOG); \
	echo "ECO synthesis and early sign-off ($(CI_ECO_LOG)):"; \
	cat $(CI_ECO_LOG); \
	exit $$status

# sign-off of both levels, release 1.0 first, then the lane enable ECO on its database
# Every project check runs, whatever the others give, and then the sign-off command. Each miss
# stands in signoff/pending with its figure.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff_toulonet_pud signoff_toulonet_pud_lane_enable
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff_toulonet_pud || status=1; \
	$(MAKE) --no-print-directory signoff_toulonet_pud_lane_enable || status=1; \
	exit $$status

signoff_toulonet_pud: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds
	status=0; \
	$(MAKE) -k reports four_state scan_shift SCAN_NETLIST=$(FLOW_DIR)/final.v || status=1; \
	$(MAKE) views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/toulonet_pud || status=1; \
	exit $$status

# layout picture of the routed design before fill, cells coloured by unit
picture: $(FLOW_DIR)/5_2_detail_route.odb
	PICTURE_ODB=$(FLOW_DIR)/5_2_detail_route.odb PICTURE_CSV=$(FLOW_DIR)/placement.csv \
	  openroad -no_init -exit scripts/dump_placement.tcl
	python3 scripts/layout_picture.py $(FLOW_DIR)/placement.csv runs/layout.png

# congestion map at global route, for the run named by RUN (make congestion RUN=r09)
.PHONY: congestion
congestion: $(FLOW_DIR)/5_1_global_route.odb
	$(if $(RUN),,$(error RUN must name the run that built $(FLOW_DIR), for example RUN=r09))
	CONGESTION_ODB=$(FLOW_DIR)/5_1_global_route.odb CONGESTION_CSV=$(FLOW_DIR)/congestion.csv \
	  CONGESTION_LABEL='$(notdir $(FLOW_DIR))/5_1_global_route.odb in the build folder' \
	  openroad -no_init -exit -threads 2 scripts/congestion_map.tcl
	python3 scripts/congestion_map.py $(FLOW_DIR)/congestion.csv runs/congestion.png --run $(RUN)

# pin order of the final database, for the run named by RUN (make pin_order RUN=r10)
# The table stays with the reports. The document is written only when every check of the table
# passes.
PIN_TABLE := $(REPORTS)/pin_order.tsv

.PHONY: pin_order excerpts
pin_order: $(FINAL_ODB) $(REPORT_COMMON) scripts/pin_order.tcl scripts/pin_order.py
	$(if $(RUN),,$(error RUN must name the run that built $(FLOW_DIR), for example RUN=r10))
	@mkdir -p $(REPORTS) $(LOGS)
	REPORT_ODB=$(FINAL_ODB) PIN_TABLE=$(PIN_TABLE) RUN=$(RUN) \
	  openroad -no_init -exit -threads 2 scripts/pin_order.tcl 2>&1 | tee $(LOGS)/pin_order.log
	python3 scripts/pin_order.py $(PIN_TABLE) doc/pin_order.rst 2>&1 | tee -a $(LOGS)/pin_order.log

# timing excerpts of a sign-off run, and the sign-off tables of the integration guide
# (make excerpts RUN=r10 after make signoff)
SIGNOFF_OUT ?= build/signoff/toulonet_pud
excerpts: $(SIGNOFF_OUT)/report.json scripts/timing_excerpts.py
	$(if $(RUN),,$(error RUN must name the sign-off run in $(SIGNOFF_OUT), for example RUN=r10))
	@mkdir -p $(LOGS)
	python3 scripts/timing_excerpts.py --signoff $(SIGNOFF_OUT) --reports $(REPORTS) --run $(RUN) \
	  --out runs/$(RUN)_timing_excerpts.txt --doc doc/integration.rst 2>&1 | tee $(LOGS)/excerpts.log

# lane enable ECO of release 1.2
# The frozen RTL, bench and model stay as they are: the patches in eco/lane_enable/ are applied to
# a copy in the build folder, which the ECO level's synthesis, bench and sign-off read.
ECO_DIR := build/eco/lane_enable
ECO_SOURCES := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCHES := $(sort $(wildcard eco/lane_enable/*.patch))
ECO_DESIGN := eco/lane_enable/design.json
ECO_VERILOG := $(shell jq -r '.files[]' $(ECO_DESIGN))
FROZEN_SOURCES := $(sort $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv model/*.py))

.PHONY: eco_sources eco_synth

eco_sources: $(ECO_SOURCES)/applied

$(ECO_STAMPS)/sources.sha: $(FROZEN_SOURCES) $(ECO_PATCHES) design.json doc/specification.rst FORCE
	$(hash_inputs)

$(ECO_SOURCES)/applied: $(ECO_STAMPS)/sources.sha
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model design.json $(ECO_SOURCES)/
	mkdir -p $(ECO_SOURCES)/doc
	cp doc/specification.rst $(ECO_SOURCES)/doc/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch --quiet --no-backup-if-mismatch -d $(ECO_SOURCES) -p1 < $$patch; \
	done
	touch $@

$(ECO_VERILOG): $(ECO_SOURCES)/applied ;

# synthesis of the patched RTL, with the settings of the frozen one
ECO_FLOW := $(ECO_DIR)/flow
ECO_SYNTH := $(ECO_FLOW)/results/asap7/toulonet_pud/base/1_2_yosys.v
ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ECO_FLOW)) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  VERILOG_FILES='$(abspath $(ECO_VERILOG))' SDC_FILE=$(SDC_FILE)

eco_synth: $(ECO_SYNTH)

$(ECO_STAMPS)/synth.sha: STAGE_SETTINGS += dont_use $(DONT_USE_CELLS)
$(ECO_STAMPS)/synth.sha: $(ECO_VERILOG) $(SDC_FILE) $(ECO_DESIGN) flow/config.mk flow/synth.tcl FORCE
	$(hash_inputs)

$(ECO_SYNTH): $(ECO_STAMPS)/synth.sha
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth

# the ECO on the release database before fill
# It reads the release's routed database and chain list, and writes its own database, chain list
# and lists of the cells and nets that it changed into the ECO's flow folder.
ECO_START := $(FLOW_DIR)/5_2_eco.odb
ECO_CHAINS_IN := $(FLOW_DIR)/reports/scan_chains.txt
ECO_ROUTED := $(ECO_FLOW)/5_2_eco_clock.odb
ECO_ODB := $(ECO_FLOW)/5_2_eco.odb

# A make in the ECO's flow folder takes this database as given and does not define its rule.
ifneq ($(FLOW_DIR),$(ECO_FLOW))
$(ECO_STAMPS)/eco.sha: $(ECO_START) $(ECO_CHAINS_IN) $(COMMON) flow/scripts/eco_lane_enable.tcl \
    flow/scripts/eco_deskew.tcl flow/scripts/eco_route.tcl flow/eco_route_zone.txt \
    flow/scripts/cut_keepout.tcl FORCE
	$(hash_inputs)

$(ECO_ROUTED): $(ECO_STAMPS)/eco.sha
	@mkdir -p $(ECO_FLOW)/logs
	ECO_START=$(ECO_START) ECO_FLOW=$(ECO_FLOW) ECO_CHAINS_IN=$(ECO_CHAINS_IN) \
	  $(OPENROAD) flow/scripts/eco_lane_enable.tcl 2>&1 | tee $(ECO_FLOW)/logs/5_2_eco_route.log

# threshold voltage swaps on the ECO's extracted wires, by the release's own timing ECO scripts
# The rerouted nets over the new cells move some release paths by a few ps (r16: -1.0 ps at SS).
$(ECO_STAMPS)/eco_swaps.sha: $(ECO_ROUTED) $(SDC_FILE) $(COMMON) constraints/shift.sdc \
    flow/scripts/eco_extract.tcl flow/scripts/eco_common.tcl flow/scripts/eco.tcl \
    flow/scripts/hold_vt.tcl flow/scripts/eco_hold_vt.tcl flow/scripts/eco_apply.tcl FORCE
	$(hash_inputs)

$(ECO_ODB): $(ECO_STAMPS)/eco_swaps.sha
	FLOW_DIR=$(ECO_FLOW) ECO_ODB=5_2_eco_clock.odb ECO_SPEF=5_2_eco_input.spef \
	  $(OPENROAD) flow/scripts/eco_extract.tcl 2>&1 | tee $(ECO_FLOW)/logs/5_2_eco_extract.log
	FLOW_DIR=$(ECO_FLOW) $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(ECO_FLOW)/logs/5_2_eco.log
	FLOW_DIR=$(ECO_FLOW) $(OPENROAD) flow/scripts/eco_hold_vt.tcl 2>&1 | \
	  tee $(ECO_FLOW)/logs/5_2_eco_hold_vt.log
	FLOW_DIR=$(ECO_FLOW) $(OPENROAD) flow/scripts/eco_apply.tcl 2>&1 | \
	  tee $(ECO_FLOW)/logs/5_2_eco_apply.log
endif

# Fill, the final database, GDS, reports and views of the ECO run the release's rules in the
# ECO's flow folder, which take its database as given.
ECO_MAKE := $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) -o $(ECO_ODB)

.PHONY: eco eco_final
eco: $(ECO_ODB)

eco_final: $(ECO_ODB)
	$(ECO_MAKE) final gds

# cell count by class
# Any database can be given as REPORT_ODB, such as the ECO level's. It is read against the stage
# databases of FLOW_DIR.
REPORT_ODB ?= $(FINAL_ODB)

.PHONY: cell_classes
cell_classes: $(REPORT_COMMON) scripts/cell_classes.tcl
	@mkdir -p $(REPORTS)
	REPORT_ODB=$(REPORT_ODB) STAGE_DIR=$(FLOW_DIR) openroad -no_init -exit -threads 1 \
	  scripts/cell_classes.tcl 2>&1 | tee $(REPORTS)/cell_classes.log

# sign-off of the ECO level: its final database, GDS, project reports, the comparison of every
# kept net's routing with the release's DEF, the ECO stage's list of special nets beside routes
# off its zone (it must be empty), the scan shift simulation through every chain of its
# netlist, the four-state simulation of the patched RTL, its views, and the sign-off command
# The project's checks run beside the sign-off command, with their log printed when both end.
# The scan shift simulation is called directly: in the ECO's flow folder the chain list's own
# rule would place and stitch the ECO's netlist from its floorplan again.
ECO_CHECKS_LOG := $(ECO_DIR)/project_checks.log
signoff_toulonet_pud_lane_enable: $(ECO_ODB) $(ECO_SYNTH) $(FLOW_DIR)/final.def
	$(ECO_MAKE) $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds
	status=0; \
	{ checks=0; \
	  python3 scripts/def_net_diff.py $(FLOW_DIR)/final.def $(ECO_FLOW)/final.def \
	    --routed $(ECO_FLOW)/reports/eco_nets.txt || checks=1; \
	  exposed=$(ECO_FLOW)/reports/eco_exposed.txt; \
	  if [ ! -f $$exposed ]; then echo "eco_exposed: $$exposed missing"; checks=1; \
	  elif grep -qv '^#' $$exposed; then \
	    echo "eco_exposed: special nets beside routes off the zone:"; grep -v '^#' $$exposed; \
	    checks=1; \
	  else echo "eco_exposed: no special net beside a route off the zone"; fi; \
	  $(ECO_MAKE) -k final reports || checks=1; \
	  python3 scripts/scan_shift_sim.py --netlist $(ECO_FLOW)/final.v \
	    --chains $(ECO_FLOW)/reports/scan_chains.txt --simulator $(SCAN_SIMULATOR) \
	    --work $(ECO_FLOW)/scan_shift || checks=1; \
	  bash scripts/four_state_sim.sh --root $(ECO_SOURCES) --out $(ECO_DIR)/four_state || checks=1; \
	  $(ECO_MAKE) views || checks=1; \
	  exit $$checks; } > $(ECO_CHECKS_LOG) 2>&1 & \
	checks_pid=$$!; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/toulonet_pud_lane_enable || status=1; \
	wait $$checks_pid || status=1; \
	echo "project checks of the ECO level ($(ECO_CHECKS_LOG)):"; \
	cat $(ECO_CHECKS_LOG); \
	exit $$status

# function checks and early sign-off of the ECO level, for continuous integration
signoff_function_lane_enable: $(ECO_SOURCES)/applied
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out build/signoff/ci_function_lane_enable

# The early check takes the ECO's netlist through the release's floorplan and scan swap, so that
# the shift constraints find their scan flops. The chains stay unstitched there.
ECO_SYNTH_ODB := $(ECO_FLOW)/results/asap7/toulonet_pud/base/1_synth.odb
ECO_EARLY_ODB := $(ECO_FLOW)/2_5_scan_swap.odb

signoff_early_lane_enable: $(ECO_SYNTH)
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) VERILOG_FILES='$(ECO_VERILOG)' \
	  -o $(abspath $(ECO_SYNTH_ODB)) $(ECO_EARLY_ODB)
	signoff run $(ECO_SIGNOFF_CONFIG) --early $(ECO_EARLY_ODB) -j $(THREADS) \
	  --out build/signoff/ci_early_lane_enable

# layout picture of the ECO's database before fill, with the ECO's cells marked in black
.PHONY: picture_lane_enable
picture_lane_enable: $(ECO_ODB)
	PICTURE_ODB=$(ECO_ODB) PICTURE_CSV=$(ECO_FLOW)/placement.csv \
	  openroad -no_init -exit scripts/dump_placement.tcl
	python3 scripts/layout_picture.py $(ECO_FLOW)/placement.csv runs/layout_lane_enable.png \
	  --mark $(ECO_FLOW)/reports/eco_cells.txt

# deskew and lane reader runs of release 1.2, on the patched bench in a build folder of their own
# The kit cells that no model of the copy defines are taken from the platform's Verilog models.
# Each run's last lines are printed without the simulator's report, and every run must print
# BENCH PASS within its time limit.
DESKEW_DIR := $(ECO_DIR)/deskew_runs
DESKEW_RUNS := deskew_reload deskew_pause deskew_wait deskew_blocked deskew_restart deskew_lane_reset \
  deskew_relock deskew_parity_lane deskew_enable_late deskew_lock_late deskew_unread_lane \
  deskew_pause_wander deskew_enable_forget
DESKEW_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
DESKEW_SECONDS := 60

.PHONY: deskew_runs
deskew_runs: $(ECO_SOURCES)/applied
	@mkdir -p $(DESKEW_DIR)
	for tool in verilator timeout; do \
	  command -v $$tool > /dev/null || { echo "deskew_runs: $$tool not found"; exit 1; }; \
	done
	models="$(ECO_SOURCES)/rtl/models/*.v $(ECO_SOURCES)/tb/models/*.v"; \
	kit=""; \
	for cell in $$(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)\b' $(ECO_VERILOG) | sort -u); do \
	  if grep -qE "^module $$cell\b" $$models; then continue; fi; \
	  model=$$(grep -lE "^module $$cell\b" $(DESKEW_KIT)/*.v | head -n 1 || true); \
	  if [ -z "$$model" ]; then echo "deskew_runs: no model of $$cell in $(DESKEW_KIT)"; exit 1; fi; \
	  kit="$$kit -v $$model"; \
	done; \
	echo "deskew_runs: building the bench in $(DESKEW_DIR)"; \
	verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module toulonet_tb \
	  --Mdir $(DESKEW_DIR)/obj_dir $$kit $$models $(ECO_VERILOG) $(ECO_SOURCES)/tb/toulonet_tb.sv \
	  > $(DESKEW_DIR)/build.log 2>&1 || { tail -n 20 $(DESKEW_DIR)/build.log; exit 1; }
	status=0; \
	for run in $(DESKEW_RUNS); do \
	  echo "deskew_runs: +test=$$run"; \
	  code=0; \
	  timeout $(DESKEW_SECONDS) $(DESKEW_DIR)/obj_dir/Vtoulonet_tb +test=$$run > $(DESKEW_DIR)/$$run.log 2>&1 || code=$$?; \
	  { grep -v '^- ' $(DESKEW_DIR)/$$run.log || true; } | tail -n 6; \
	  if [ $$code -eq 124 ]; then echo "deskew_runs: $$run stopped after $(DESKEW_SECONDS) s"; status=1; \
	  elif [ $$code -ne 0 ]; then echo "deskew_runs: $$run exited with $$code"; status=1; \
	  elif ! grep -qx 'BENCH PASS' $(DESKEW_DIR)/$$run.log; then echo "deskew_runs: $$run did not pass"; status=1; fi; \
	done; \
	exit $$status

# The ECO route's own checks on the platform's gcd, routed by the stock flow in a folder of its
# own: the patches decoded from the database against its DEF, then one route a case
# (flow/tests/eco_route_gcd.tcl). Not part of ci.
ECO_ROUTE_TEST := build/eco_route_test
ECO_ROUTE_GCD := $(ECO_ROUTE_TEST)/results/asap7/gcd/base
ECO_ROUTE_CASES := plain beside_routed beside_special

.PHONY: eco_route_test
eco_route_test:
	@mkdir -p $(ECO_ROUTE_TEST)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk \
	  WORK_HOME=$(abspath $(ECO_ROUTE_TEST)) NUM_CORES=4 > $(ECO_ROUTE_TEST)/gcd_flow.log 2>&1
	TEST_ODB=$(ECO_ROUTE_GCD)/6_final.odb TEST_RECTS=$(ECO_ROUTE_TEST)/rects.txt \
	  openroad -no_init -exit flow/tests/eco_route_rects.tcl 2>&1 | tee $(ECO_ROUTE_TEST)/rects.log
	python3 flow/tests/def_rects.py $(ECO_ROUTE_GCD)/6_final.def $(ECO_ROUTE_TEST)/rects.txt
	for test_case in $(ECO_ROUTE_CASES); do \
	  TEST_ODB=$(ECO_ROUTE_GCD)/5_2_route.odb TEST_OUT=$(abspath $(ECO_ROUTE_TEST)) \
	    TEST_CASE=$$test_case openroad -no_init -exit -threads 4 flow/tests/eco_route_gcd.tcl \
	    > $(ECO_ROUTE_TEST)/$$test_case.log 2>&1 || { tail -5 $(ECO_ROUTE_TEST)/$$test_case.log; exit 1; }; \
	  grep '^eco_route_gcd: case' $(ECO_ROUTE_TEST)/$$test_case.log; \
	done
