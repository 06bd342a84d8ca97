SHELL := /bin/bash
.SHELLFLAGS := -e -o pipefail -c
.DEFAULT_GOAL := route

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad

# the release is built with ten threads. Every stage of the flow runs with
# that count whatever NUM_THREADS says, so that a plain make signoff builds
# the released database. NUM_THREADS sets the threads of the checks and of
# sign-off.
RELEASE_THREADS := 10

# trials of the scan enable's own tree and of a fanout limit on repair,
# both off in the release (doc/plan.rst, Scan)
export SCAN_ENABLE_TREE ?= 0
export REPAIR_MAX_FANOUT ?= 0
# a build without the spare clusters, to compare the clock tree with
export SPARE_CELLS ?= 1
export NUM_THREADS := 8
export FLOW_DIR := build/flow
export PLATFORM_DIR := build/platform/asap7_7lm
ORFS_DIR := $(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_DIR)/results/asap7/agg_combiner/base
STAMPS := $(FLOW_DIR)/stamps
RUN_OPENROAD = $(OPENROAD) -exit -no_init -threads $(NUM_THREADS)
RUN_STAGE = NUM_THREADS=$(RELEASE_THREADS) $(OPENROAD) -exit -no_init -threads $(RELEASE_THREADS)

RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
KIT_FILES := $(addprefix $(FLOW_HOME)/platforms/asap7/,config.mk setRC.tcl rcx_patterns.rules \
  lef/asap7_tech_1x_201209.lef openRoad/make_tracks.tcl KLayout/asap7.lyt KLayout/asap7.lyp)

# the platform's config.mk sets DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# each stage runs when the hash of its inputs differs from its stamp. A
# stage's hash includes the hash of the stage before it, so a change
# anywhere upstream reruns everything after it.
hash = $(shell { echo '$(2)'; sha256sum $(1); } | sha256sum | cut -c1-16)
platform_hash := $(call hash,scripts/make_platform.py $(KIT_FILES),$(FLOW_HOME))
synth_hash := $(call hash,$(RTL) design.json flow/config.mk constraints/func.sdc,$(platform_hash) $(DONT_USE_CELLS))
floorplan_hash := $(call hash,flow/common.tcl flow/floorplan.tcl constraints/func.sdc,$(synth_hash) $(RELEASE_THREADS))
pdn_hash := $(call hash,flow/common.tcl flow/pdn.tcl,$(floorplan_hash))
gpl_hash := $(call hash,flow/common.tcl flow/gpl.tcl flow/spares.tcl flow/scan.tcl constraints/func.sdc,$(pdn_hash) $(SPARE_CELLS))
place_hash := $(call hash,flow/common.tcl flow/fanout.tcl flow/place.tcl flow/scan_enable.tcl scripts/draw_layout.py constraints/func.sdc,$(gpl_hash) $(SCAN_ENABLE_TREE) $(REPAIR_MAX_FANOUT))
cts_hash := $(call hash,flow/common.tcl flow/fanout.tcl flow/hold.tcl flow/cts.tcl constraints/func.sdc,$(place_hash))
grt_hash := $(call hash,flow/common.tcl flow/fanout.tcl flow/hold.tcl flow/grt.tcl constraints/func.sdc,$(cts_hash))
route_hash := $(call hash,flow/common.tcl flow/net_names.tcl flow/route.tcl constraints/func.sdc,$(grt_hash))
eco_hash := $(call hash,flow/common.tcl flow/eco.tcl flow/eco_route.tcl constraints/func.sdc,$(route_hash))

.PHONY: FORCE
FORCE:

# stage name, its hash, its output
define stage
.PHONY: $(1)
$(1): $(STAMPS)/$(1)
ifneq ($(2),$(strip $(file <$(STAMPS)/$(1))))
$(STAMPS)/$(1): FORCE
else ifeq ($(wildcard $(3)),)
$(STAMPS)/$(1): FORCE
endif
endef

$(eval $(call stage,platform,$(platform_hash),$(PLATFORM_DIR)/config.mk))
$(eval $(call stage,synth,$(synth_hash),$(FLOW_DIR)/1_synth.v))
$(eval $(call stage,floorplan,$(floorplan_hash),$(FLOW_DIR)/2_floorplan.odb))
$(eval $(call stage,pdn,$(pdn_hash),$(FLOW_DIR)/3_pdn.odb))
$(eval $(call stage,gpl,$(gpl_hash),$(FLOW_DIR)/4_1_gpl.odb))
$(eval $(call stage,place,$(place_hash),$(FLOW_DIR)/4_place.odb))
$(eval $(call stage,cts,$(cts_hash),$(FLOW_DIR)/5_cts.odb))
$(eval $(call stage,grt,$(grt_hash),$(FLOW_DIR)/6_grt.odb))
$(eval $(call stage,route,$(route_hash),$(FLOW_DIR)/6_route.odb))
$(eval $(call stage,eco,$(eco_hash),$(FLOW_DIR)/6_eco.odb))

$(STAMPS)/platform:
	mkdir -p $(STAMPS)
	rm -f $@
	$(PYTHON) scripts/make_platform.py --out $(PLATFORM_DIR)
	echo $(platform_hash) > $@

$(STAMPS)/synth: | $(STAMPS)/platform
	rm -f $@
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ORFS_DIR) DONT_USE_CELLS="$(DONT_USE_CELLS)" clean_synth synth \
	  2>&1 | tee $(FLOW_DIR)/logs/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(ORFS_DIR)/reports/asap7/agg_combiner/base/synth_stat.txt $(FLOW_DIR)/reports/synth_stat.txt
	echo $(synth_hash) > $@

$(STAMPS)/floorplan: | $(STAMPS)/synth
	rm -f $@
	$(RUN_STAGE) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_floorplan.log
	echo $(floorplan_hash) > $@

$(STAMPS)/pdn: | $(STAMPS)/floorplan
	rm -f $@
	$(RUN_STAGE) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_pdn.log
	echo $(pdn_hash) > $@

$(STAMPS)/gpl: | $(STAMPS)/pdn
	rm -f $@
	$(RUN_STAGE) flow/gpl.tcl 2>&1 | tee $(FLOW_DIR)/logs/4_1_gpl.log
	echo $(gpl_hash) > $@

$(STAMPS)/place: | $(STAMPS)/gpl
	rm -f $@
	$(RUN_STAGE) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/logs/4_place.log
	echo $(place_hash) > $@

$(STAMPS)/cts: | $(STAMPS)/place
	rm -f $@
	$(RUN_STAGE) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_cts.log
	echo $(cts_hash) > $@

$(STAMPS)/grt: | $(STAMPS)/cts
	rm -f $@
	$(RUN_STAGE) flow/grt.tcl 2>&1 | tee $(FLOW_DIR)/logs/6_grt.log
	echo $(grt_hash) > $@

$(STAMPS)/route: | $(STAMPS)/grt
	rm -f $@
	$(RUN_STAGE) flow/route.tcl 2>&1 | tee $(FLOW_DIR)/logs/7_route.log
	echo $(route_hash) > $@

$(STAMPS)/eco: | $(STAMPS)/route
	rm -f $@
	$(RUN_STAGE) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/7_eco.log
	echo $(eco_hash) > $@

# fill, gds and the hand-off views
include flow/finish.mk

# floorplan and scan rules on the global placement, once the chains are
# stitched. CHECK_PLACEMENT=legal also holds the cells out of the keep-outs.
.PHONY: check
CHECK_DB ?= $(FLOW_DIR)/4_1_gpl.odb
CHECK_PLACEMENT ?= global
check: $(if $(filter command line,$(origin CHECK_DB)),,gpl)
	CHECK_DB=$(CHECK_DB) CHECK_PLACEMENT=$(CHECK_PLACEMENT) $(RUN_OPENROAD) scripts/check_floorplan.tcl

# constraints and taps by sign-off, before routing
.PHONY: early
early: gpl
	signoff run signoff/agg_combiner.toml -j $(NUM_THREADS) --early $(FLOW_DIR)/4_1_gpl.odb

# one stage run again with another thread count, from the main build's
# input, and its database compared with the main build's
THREAD_TRIAL_STAGE ?= place
THREAD_TRIAL_THREADS ?= 4
.PHONY: thread-trial
thread-trial:
	RELEASE_THREADS=$(RELEASE_THREADS) scripts/thread_trial.sh $(THREAD_TRIAL_STAGE) $(THREAD_TRIAL_THREADS)

# the team's own checks beside sign-off
include flow/checks.mk

# trials on copies of the main build, and the tables of the integration notes
include flow/eco_trial.mk
include flow/docs.mk
include flow/contract.mk

# reference model
.PHONY: model-check cases
model-check:
	$(PYTHON) model/agg_model.py --check

cases:
	$(PYTHON) model/agg_model.py --write tests/cases

# testbench, coverage, mutants and the review faults, by sign-off
.PHONY: function
function: platform
	signoff run signoff/agg_combiner.toml -j 6 --only lock,design,bench,coverage,mutants,faults \
	  --out build/signoff/function

# the whole sign-off on the final database and gds, with the team's own
# checks beside it, for release 2.0 and for the ECOs of releases 2.1 and
# 2.2. Every part runs, and the target fails if any failed.
# SIGNOFF_ARGS=--record writes each run's figures to runs/signoff.csv,
# under the configuration's name, and the file is then committed.
# SIGNOFF_JOBS sets each sign-off run's parallel jobs.
SIGNOFF_OUT := build/signoff/agg_combiner
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(NUM_THREADS)
OWN_CHECKS := check-scan check-reset-x check-clock-tree check-vt check-gds-layers check-final-floorplan check-spares
.PHONY: signoff signoff-run own-checks own-checks-logged check-final-floorplan
signoff: finish gds views error-flag error-flag-views fifo-reset fifo-reset-views
	mkdir -p build/checks
	$(MAKE) --no-print-directory -k -j2 signoff-run own-checks-logged error-flag-run error-flag-checks \
	  fifo-reset-run fifo-reset-checks

signoff-run:
	signoff run signoff/agg_combiner.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee build/checks/signoff.log

own-checks-logged:
	$(MAKE) --no-print-directory -k own-checks CHECK_NETLIST=$(FLOW_DIR)/final.v \
	  CHECK_SPEF="SS $(VIEWS_DIR)/agg_combiner_SS.spef TT $(VIEWS_DIR)/agg_combiner_TT.spef FF $(VIEWS_DIR)/agg_combiner_FF.spef" \
	  2>&1 | tee build/checks/own.log

own-checks: $(OWN_CHECKS)

# the layout picture in the readme, drawn from the final database (a generated file)
.PHONY: picture
picture: finish
	$(RUN_OPENROAD) scripts/draw_route.tcl
	$(PYTHON) scripts/draw_route.py $(FLOW_DIR)/route.shapes.txt runs/route.png

check-final-floorplan:
	CHECK_DB=$(FLOW_DIR)/final.odb $(RUN_OPENROAD) scripts/check_floorplan.tcl

# the views as a chip team takes them: two blocks placed and reached from
# the chip's edge, and the Liberty model against the netlist at each corner.
# Every step runs, and the target fails if any of them failed.
TRIAL_DIR ?= build/trial
TRIAL_VIEWS ?= $(VIEWS_DIR)
.PHONY: trial trial-run trial-broken
trial: views
	$(MAKE) --no-print-directory trial-run

trial-run:
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)
	failed=0; \
	export TRIAL_DIR=$(TRIAL_DIR) TRIAL_VIEWS=$(TRIAL_VIEWS); \
	$(RUN_OPENROAD) scripts/trial_placement.tcl 2>&1 | tee $(TRIAL_DIR)/placement.log || failed=1; \
	for corner in SS TT FF; do \
	  TRIAL_STEP=model CORNER=$$corner sta -no_init -exit scripts/trial_timing.tcl 2>&1 | tee $(TRIAL_DIR)/model_$$corner.log || failed=1; \
	  TRIAL_STEP=netlist CORNER=$$corner $(RUN_OPENROAD) scripts/trial_timing.tcl 2>&1 | tee $(TRIAL_DIR)/netlist_$$corner.log || failed=1; \
	done; \
	TRIAL_STEP=compare $(RUN_OPENROAD) scripts/trial_timing.tcl 2>&1 | tee $(TRIAL_DIR)/compare.log || failed=1; \
	exit $$failed

# the same on a copy with a pin moved to M8 and an arc left out of the
# Liberty, which must fail
trial-broken: views
	rm -rf build/trial-broken
	$(PYTHON) scripts/break_views.py $(VIEWS_DIR) build/trial-broken/views
	$(MAKE) --no-print-directory trial-run TRIAL_VIEWS=build/trial-broken/views TRIAL_DIR=build/trial-broken/run

# what every landing runs: the function checks beside the flow through
# global placement and scan stitching, then the floorplan and scan rules and
# sign-off's constraint and tap checks. Legalization and repair are left to
# make signoff.
.PHONY: ci
ci: model-check
	$(MAKE) --no-print-directory -j2 function gpl
	$(MAKE) --no-print-directory -j2 check early check-spares fifo-reset-function CHECK_DB=$(FLOW_DIR)/4_1_gpl.odb

# release 2.1, the error flag on release 2.0's spares
include eco/error_flag/eco.mk

# release 2.2, the crossing FIFO's pointer clear on release 2.1's spares
include eco/fifo_reset/eco.mk
