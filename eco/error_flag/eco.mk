# release 2.1: the error flag, a metal-only ECO on release 2.0's spares
EF_DIR := build/eco/error_flag
EF_COPY := $(EF_DIR)/copy
EF_FLOW := $(EF_DIR)/flow
EF_VIEWS := $(EF_DIR)/views
EF_ORFS := $(EF_DIR)/orfs
EF_PATCHES := eco/error_flag/design.patch eco/error_flag/bench.patch
EF_SIGNOFF_OUT := build/signoff/agg_combiner_error_flag
EF_ENV = FLOW_DIR=$(EF_FLOW) VIEWS_DIR=$(EF_VIEWS)

# the copy's sources, and its synthesis with release 2.0's settings
EF_SOURCES := $(RTL) $(wildcard tb/*.sv) model/agg_model.py $(wildcard tests/cases/*) doc/interface.rst design.json
ef_copy_hash := $(call hash,scripts/eco_copy.py $(EF_SOURCES) $(EF_PATCHES),)
ef_synth_hash := $(call hash,$(RTL) eco/error_flag/design.patch flow/config.mk constraints/func.sdc,$(platform_hash) $(DONT_USE_CELLS))

$(eval $(call stage,ef_copy,$(ef_copy_hash),$(EF_COPY)/design.json))
$(eval $(call stage,ef_synth,$(ef_synth_hash),$(EF_DIR)/1_synth.v))

$(STAMPS)/ef_copy:
	mkdir -p $(STAMPS)
	rm -f $@
	$(PYTHON) scripts/eco_copy.py --out $(EF_COPY) $(EF_PATCHES)
	echo $(ef_copy_hash) > $@

$(STAMPS)/ef_synth: | $(STAMPS)/ef_copy $(STAMPS)/platform
	rm -f $@
	mkdir -p $(EF_DIR)/logs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(EF_ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  VERILOG_FILES="$(addprefix $(CURDIR)/$(EF_COPY)/,$(RTL))" clean_synth synth \
	  2>&1 | tee $(EF_DIR)/logs/1_synth.log
	cp $(EF_ORFS)/results/asap7/agg_combiner/base/1_2_yosys.v $(EF_DIR)/1_synth.v
	echo $(ef_synth_hash) > $@

# what CI runs of the ECO: the copy's design, bench, coverage, mutants and
# faults
.PHONY: error-flag-function
error-flag-function: ef_copy platform
	signoff run signoff/agg_combiner_error_flag.toml -j 6 --only design,bench,coverage,mutants,faults \
	  --out build/signoff/error_flag_function

# one fault of the ECO's configuration, applied to the copy
.PHONY: error-flag-fault
error-flag-fault:
	patch -p1 -d $(EF_COPY) -i $(CURDIR)/eco/error_flag/faults/$(FAULT).patch

# the ECO script starts from release 2.0's final database
ef_edit_hash := $(call hash,flow/common.tcl flow/eco_route.tcl flow/eco_check.tcl eco/error_flag/eco.tcl eco/error_flag/timing.tcl constraints/func.sdc,$(finish_hash))
ef_finish_hash := $(call hash,flow/common.tcl flow/net_names.tcl flow/finish.tcl constraints/func.sdc,$(ef_edit_hash))
ef_gds_hash := $(call hash,scripts/stream_gds.py scripts/check_gds_layers.py,$(ef_finish_hash))
ef_views_hash := $(call hash,flow/common.tcl flow/views.tcl,$(ef_finish_hash))
ef_lef_hash := $(call hash,signoff/agg_combiner.power.toml,$(ef_views_hash))
ef_liberty_hash := $(call hash,constraints/func.sdc /opt/signoff/sdc.tcl,$(ef_views_hash))
ef_sdc_hash := $(call hash,constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl,$(ef_views_hash))

$(eval $(call stage,ef_edit,$(ef_edit_hash),$(EF_FLOW)/6_eco.odb))
$(eval $(call stage,ef_finish,$(ef_finish_hash),$(EF_FLOW)/final.odb))
$(eval $(call stage,ef_gds,$(ef_gds_hash),$(EF_FLOW)/final.gds))
$(eval $(call stage,ef_gds_view,$(ef_gds_hash),$(EF_VIEWS)/agg_combiner.gds))
$(eval $(call stage,ef_lef,$(ef_lef_hash),$(EF_VIEWS)/agg_combiner.lef))
$(eval $(call stage,ef_spef,$(ef_views_hash),$(EF_VIEWS)/agg_combiner_TT.spef))
$(eval $(call stage,ef_netlist,$(ef_finish_hash),$(EF_VIEWS)/agg_combiner.v))
$(foreach mode,func shift,$(eval $(call stage,ef_sdc_$(mode),$(ef_sdc_hash),$(EF_VIEWS)/agg_combiner_$(mode).sdc)))
$(foreach corner,SS TT FF,$(eval $(call stage,ef_liberty_$(corner),$(ef_liberty_hash),$(EF_VIEWS)/agg_combiner_$(corner).lib)))

# the edit and its routing, with the router's check on the written
# database in a session of its own after each attempt. A violation between
# a new and a held wire names the held net, which the next attempt opens.
# Then the timing of the change on its own extraction.
EF_CHECK_ENV = ECO_CHECK_DB=$(EF_FLOW)/6_eco_routed.odb ECO_TOUCHED_NETS=$(EF_FLOW)/error_flag_open_nets.txt \
  ECO_OPEN_NETS=$(EF_FLOW)/error_flag_more_nets.txt
$(STAMPS)/ef_edit: | $(STAMPS)/finish
	rm -f $@ $(EF_FLOW)/6_eco.odb
	mkdir -p $(EF_FLOW)/logs $(EF_FLOW)/reports
	rm -f $(EF_FLOW)/error_flag_more_nets.txt $(EF_FLOW)/logs/7_error_flag_*.log
	for attempt in 1 2 3 4; do \
	  if ECO_START=$(FLOW_DIR)/final.odb ECO_START_SPEF=$(FLOW_DIR)/6_eco.spef $(EF_ENV) \
	    $(RUN_STAGE) eco/error_flag/eco.tcl 2>&1 | tee $(EF_FLOW)/logs/7_error_flag_$$attempt.log && \
	    $(EF_CHECK_ENV) $(EF_ENV) $(RUN_STAGE) flow/eco_check.tcl 2>&1 | tee $(EF_FLOW)/logs/7_error_flag_check_$$attempt.log; then \
	    break; \
	  fi; \
	  cat $(EF_FLOW)/logs/7_error_flag_*$$attempt.log | grep -q "join the open nets of the next attempt"; \
	  test $$attempt -lt 4; \
	done
	$(EF_ENV) $(RUN_STAGE) eco/error_flag/timing.tcl 2>&1 | tee $(EF_FLOW)/logs/7_error_flag_timing.log
	echo $(ef_edit_hash) > $@

# the stop before routing, seen to fire on a tap of the bit-16 net, whose
# wire carries M5 and M6
.PHONY: error-flag-tap-trial
error-flag-tap-trial: finish
	mkdir -p build/eco/error_flag_tap_trial/logs
	if ERROR_FLAG_TAP_TRIAL=1 ECO_START=$(FLOW_DIR)/final.odb ECO_START_SPEF=$(FLOW_DIR)/6_eco.spef \
	  FLOW_DIR=build/eco/error_flag_tap_trial $(RUN_STAGE) eco/error_flag/eco.tcl \
	  > build/eco/error_flag_tap_trial/logs/eco.log 2>&1; then \
	  echo "the ECO script routed a tap with upper metal"; exit 1; fi
	grep "FLOW-ERROR: the open net .* has metal on .*M5" build/eco/error_flag_tap_trial/logs/eco.log
	echo "the stop fired on the tap with upper metal, as it must"

# filler and the unfilled-site check of the finish stage, on the ECO
$(STAMPS)/ef_finish: | $(STAMPS)/ef_edit
	rm -f $@
	$(EF_ENV) $(RUN_STAGE) flow/finish.tcl 2>&1 | tee $(EF_FLOW)/logs/8_finish.log
	echo $(ef_finish_hash) > $@

$(STAMPS)/ef_gds: | $(STAMPS)/ef_finish
	rm -f $@ $(EF_FLOW)/final.gds
	$(PYTHON_EXE) scripts/stream_gds.py --def $(EF_FLOW)/final.def --out $(EF_FLOW)/final.gds \
	  --platform $(PLATFORM_DIR) 2>&1 | tee $(EF_FLOW)/logs/8_gds.log
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-gds-layers CHECK_GDS=$(EF_FLOW)/final.gds 2>&1 | tee -a $(EF_FLOW)/logs/8_gds.log
	echo $(ef_gds_hash) > $@

$(STAMPS)/ef_gds_view: | $(STAMPS)/ef_gds
	rm -f $@
	mkdir -p $(EF_VIEWS)
	cp $(EF_FLOW)/final.gds $(EF_VIEWS)/agg_combiner.gds
	echo $(ef_gds_hash) > $@

$(STAMPS)/ef_lef: | $(STAMPS)/ef_finish
	rm -f $@
	VIEW=lef $(EF_ENV) $(RUN_STAGE) flow/views.tcl 2>&1 | tee $(EF_FLOW)/logs/9_lef.log
	echo $(ef_lef_hash) > $@

$(STAMPS)/ef_spef: | $(STAMPS)/ef_finish
	rm -f $@
	VIEW=spef $(EF_ENV) $(RUN_STAGE) flow/views.tcl 2>&1 | tee $(EF_FLOW)/logs/9_spef.log
	echo $(ef_views_hash) > $@

# one session a corner
$(STAMPS)/ef_liberty_%: | $(STAMPS)/ef_spef
	rm -f $@
	VIEW=liberty CORNER=$* $(EF_ENV) $(RUN_STAGE) flow/views.tcl 2>&1 | tee $(EF_FLOW)/logs/9_liberty_$*.log
	echo $(ef_liberty_hash) > $@

$(STAMPS)/ef_netlist: | $(STAMPS)/ef_finish
	rm -f $@
	mkdir -p $(EF_VIEWS)
	cp $(EF_FLOW)/final.v $(EF_VIEWS)/agg_combiner.v
	cp $(EF_FLOW)/final_pg.v $(EF_VIEWS)/agg_combiner_pg.v
	echo $(ef_finish_hash) > $@

$(STAMPS)/ef_sdc_%: | $(STAMPS)/ef_spef
	rm -f $@
	VIEW=sdc MODE=$* $(EF_ENV) $(RUN_STAGE) flow/views.tcl 2>&1 | tee $(EF_FLOW)/logs/9_sdc_$*.log
	echo $(ef_sdc_hash) > $@

.PHONY: error-flag error-flag-views error-flag-signoff error-flag-run error-flag-checks
error-flag: ef_copy ef_synth ef_finish ef_gds
error-flag-views: ef_gds_view ef_lef ef_liberty_SS ef_liberty_TT ef_liberty_FF ef_spef ef_netlist ef_sdc_func ef_sdc_shift

# sign-off of the ECO and the team's own checks on its database and netlist
error-flag-signoff: error-flag error-flag-views
	mkdir -p build/checks
	$(MAKE) --no-print-directory -k -j2 error-flag-run error-flag-checks

error-flag-run:
	signoff run signoff/agg_combiner_error_flag.toml -j $(SIGNOFF_JOBS) --out $(EF_SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	  2>&1 | tee build/checks/signoff_error_flag.log

error-flag-checks:
	$(MAKE) --no-print-directory -k FLOW_DIR=$(EF_FLOW) CHECK_DB=$(EF_FLOW)/final.odb \
	  CHECK_NETLIST=$(EF_FLOW)/final.v CHECK_SCAN_NETLIST=$(EF_FLOW)/final.v CHECK_GDS=$(EF_FLOW)/final.gds \
	  CHECK_SPARES_USED=$(EF_FLOW)/error_flag_spares.txt \
	  CHECK_SPEF="SS $(EF_VIEWS)/agg_combiner_SS.spef TT $(EF_VIEWS)/agg_combiner_TT.spef FF $(EF_VIEWS)/agg_combiner_FF.spef" \
	  own-checks check-spares-used-broken 2>&1 | tee build/checks/own_error_flag.log

# the views of release 2.1 as the chip takes them
.PHONY: error-flag-trial
error-flag-trial: error-flag-views
	$(MAKE) --no-print-directory trial-run TRIAL_VIEWS=$(EF_VIEWS) TRIAL_DIR=build/trial-error-flag

# the layout picture of release 2.1 (a generated file), with the cluster in
# use framed apart
.PHONY: error-flag-picture
error-flag-picture: ef_finish
	FLOW_DIR=$(EF_FLOW) $(RUN_OPENROAD) scripts/draw_route.tcl
	$(PYTHON) scripts/draw_route.py $(EF_FLOW)/route.shapes.txt runs/route.png
