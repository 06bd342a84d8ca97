# release 1.3: the statistics-clear ECO on release 1.2's final database
SC_DIR := build/eco/stats_clear
SC_COPY := $(SC_DIR)/copy
SC_FLOW := $(SC_DIR)/flow
SC_VIEWS := $(SC_DIR)/views
SC_ORFS := $(SC_DIR)/orfs
SC_PATCHES := eco/stats_clear/design.patch eco/stats_clear/bench.patch
SC_SIGNOFF_OUT := build/signoff/agg_combiner_stats_clear
SC_ENV = FLOW_DIR=$(SC_FLOW) VIEWS_DIR=$(SC_VIEWS)

# the copy's sources, and its synthesis with the release's settings
SC_SOURCES := $(RTL) $(wildcard tb/*.sv) model/agg_model.py $(wildcard tests/cases/*) design.json
sc_copy_hash := $(call hash,scripts/eco_copy.py $(SC_SOURCES) $(SC_PATCHES),)
sc_synth_hash := $(call hash,$(RTL) eco/stats_clear/design.patch flow/config.mk constraints/func.sdc,$(platform_hash) $(DONT_USE_CELLS))

# the ECO script starts from release 1.2's final database
sc_edit_hash := $(call hash,flow/common.tcl flow/eco_route.tcl eco/stats_clear/eco.tcl eco/stats_clear/check.tcl eco/stats_clear/repair.tcl constraints/func.sdc,$(finish_hash))
sc_finish_hash := $(call hash,flow/common.tcl flow/finish.tcl constraints/func.sdc,$(sc_edit_hash))
sc_gds_hash := $(call hash,scripts/stream_gds.py scripts/check_gds_layers.py,$(sc_finish_hash))
sc_views_hash := $(call hash,flow/common.tcl flow/views.tcl,$(sc_finish_hash))
sc_lef_hash := $(call hash,signoff/agg_combiner.power.toml,$(sc_views_hash))
sc_liberty_hash := $(call hash,constraints/func.sdc /opt/signoff/sdc.tcl,$(sc_views_hash))
sc_sdc_hash := $(call hash,constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl,$(sc_views_hash))

$(eval $(call stage,sc_copy,$(sc_copy_hash),$(SC_COPY)/design.json))
$(eval $(call stage,sc_synth,$(sc_synth_hash),$(SC_DIR)/1_synth.v))
$(eval $(call stage,sc_edit,$(sc_edit_hash),$(SC_FLOW)/6_eco.odb))
$(eval $(call stage,sc_finish,$(sc_finish_hash),$(SC_FLOW)/final.odb))
$(eval $(call stage,sc_gds,$(sc_gds_hash),$(SC_FLOW)/final.gds))
$(eval $(call stage,sc_gds_view,$(sc_gds_hash),$(SC_VIEWS)/agg_combiner.gds))
$(eval $(call stage,sc_lef,$(sc_lef_hash),$(SC_VIEWS)/agg_combiner.lef))
$(eval $(call stage,sc_spef,$(sc_views_hash),$(SC_VIEWS)/agg_combiner_TT.spef))
$(eval $(call stage,sc_netlist,$(sc_finish_hash),$(SC_VIEWS)/agg_combiner.v))
$(foreach mode,func shift,$(eval $(call stage,sc_sdc_$(mode),$(sc_sdc_hash),$(SC_VIEWS)/agg_combiner_$(mode).sdc)))
$(foreach corner,SS TT FF,$(eval $(call stage,sc_liberty_$(corner),$(sc_liberty_hash),$(SC_VIEWS)/agg_combiner_$(corner).lib)))

$(STAMPS)/sc_copy:
	mkdir -p $(STAMPS)
	rm -f $@
	$(PYTHON) scripts/eco_copy.py --out $(SC_COPY) $(SC_PATCHES)
	echo $(sc_copy_hash) > $@

$(STAMPS)/sc_synth: | $(STAMPS)/sc_copy $(STAMPS)/platform
	rm -f $@
	mkdir -p $(SC_DIR)/logs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(SC_ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  VERILOG_FILES="$(addprefix $(CURDIR)/$(SC_COPY)/,$(RTL))" clean_synth synth \
	  2>&1 | tee $(SC_DIR)/logs/1_synth.log
	cp $(SC_ORFS)/results/asap7/agg_combiner/base/1_2_yosys.v $(SC_DIR)/1_synth.v
	echo $(sc_synth_hash) > $@

$(STAMPS)/sc_edit: | $(STAMPS)/finish
	rm -f $@
	mkdir -p $(SC_FLOW)/logs $(SC_FLOW)/reports
	rm -f $(SC_FLOW)/stats_clear_open_nets.txt
	rm -f $(SC_FLOW)/logs/7_stats_clear_*.log
	for attempt in 1 2 3 4 5 6; do \
	  if ECO_START=$(FLOW_DIR)/final.odb ECO_START_SPEF=$(FLOW_DIR)/6_eco.spef $(SC_ENV) \
	    $(RUN_STAGE) eco/stats_clear/eco.tcl 2>&1 | tee $(SC_FLOW)/logs/7_stats_clear_$$attempt.log && \
	    $(SC_ENV) $(RUN_STAGE) eco/stats_clear/check.tcl 2>&1 | tee $(SC_FLOW)/logs/7_stats_clear_check_$$attempt.log; then \
	    break; \
	  fi; \
	  cat $(SC_FLOW)/logs/7_stats_clear_*$$attempt.log | grep -q "join the open nets of the next attempt"; \
	  test $$attempt -lt 6; \
	done
	$(SC_ENV) $(RUN_STAGE) eco/stats_clear/repair.tcl 2>&1 | tee $(SC_FLOW)/logs/7_stats_clear_repair.log
	echo $(sc_edit_hash) > $@

# filler and the unfilled-site check of the finish stage, on the ECO
$(STAMPS)/sc_finish: | $(STAMPS)/sc_edit
	rm -f $@
	$(SC_ENV) $(RUN_STAGE) flow/finish.tcl 2>&1 | tee $(SC_FLOW)/logs/8_finish.log
	echo $(sc_finish_hash) > $@

$(STAMPS)/sc_gds: | $(STAMPS)/sc_finish
	rm -f $@ $(SC_FLOW)/final.gds
	$(PYTHON_EXE) scripts/stream_gds.py --def $(SC_FLOW)/final.def --out $(SC_FLOW)/final.gds \
	  --platform $(PLATFORM_DIR) 2>&1 | tee $(SC_FLOW)/logs/8_gds.log
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-gds-layers CHECK_GDS=$(SC_FLOW)/final.gds 2>&1 | tee -a $(SC_FLOW)/logs/8_gds.log
	echo $(sc_gds_hash) > $@

$(STAMPS)/sc_gds_view: | $(STAMPS)/sc_gds
	rm -f $@
	mkdir -p $(SC_VIEWS)
	cp $(SC_FLOW)/final.gds $(SC_VIEWS)/agg_combiner.gds
	echo $(sc_gds_hash) > $@

$(STAMPS)/sc_lef: | $(STAMPS)/sc_finish
	rm -f $@
	VIEW=lef $(SC_ENV) $(RUN_STAGE) flow/views.tcl 2>&1 | tee $(SC_FLOW)/logs/9_lef.log
	echo $(sc_lef_hash) > $@

$(STAMPS)/sc_spef: | $(STAMPS)/sc_finish
	rm -f $@
	VIEW=spef $(SC_ENV) $(RUN_STAGE) flow/views.tcl 2>&1 | tee $(SC_FLOW)/logs/9_spef.log
	echo $(sc_views_hash) > $@

$(STAMPS)/sc_liberty_%: | $(STAMPS)/sc_spef
	rm -f $@
	VIEW=liberty CORNER=$* $(SC_ENV) $(RUN_STAGE) flow/views.tcl 2>&1 | tee $(SC_FLOW)/logs/9_liberty_$*.log
	echo $(sc_liberty_hash) > $@

$(STAMPS)/sc_netlist: | $(STAMPS)/sc_finish
	rm -f $@
	mkdir -p $(SC_VIEWS)
	cp $(SC_FLOW)/final.v $(SC_VIEWS)/agg_combiner.v
	cp $(SC_FLOW)/final_pg.v $(SC_VIEWS)/agg_combiner_pg.v
	echo $(sc_finish_hash) > $@

$(STAMPS)/sc_sdc_%: | $(STAMPS)/sc_spef
	rm -f $@
	VIEW=sdc MODE=$* $(SC_ENV) $(RUN_STAGE) flow/views.tcl 2>&1 | tee $(SC_FLOW)/logs/9_sdc_$*.log
	echo $(sc_sdc_hash) > $@

.PHONY: stats-clear stats-clear-views stats-clear-signoff stats-clear-run stats-clear-checks stats-clear-function
stats-clear: sc_copy sc_synth sc_finish sc_gds
stats-clear-views: sc_gds_view sc_lef sc_liberty_SS sc_liberty_TT sc_liberty_FF sc_spef sc_netlist sc_sdc_func sc_sdc_shift

# sign-off of the ECO and the team's own checks on its database and netlist
stats-clear-signoff: stats-clear stats-clear-views
	mkdir -p build/checks
	$(MAKE) --no-print-directory -k -j2 stats-clear-run stats-clear-checks

stats-clear-run:
	signoff run signoff/agg_combiner_stats_clear.toml -j $(SIGNOFF_JOBS) --out $(SC_SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	  2>&1 | tee build/checks/signoff_stats_clear.log

stats-clear-checks:
	$(MAKE) --no-print-directory -k own-checks FLOW_DIR=$(SC_FLOW) CHECK_DB=$(SC_FLOW)/final.odb \
	  CHECK_NETLIST=$(SC_FLOW)/final.v CHECK_SCAN_NETLIST=$(SC_FLOW)/final.v CHECK_GDS=$(SC_FLOW)/final.gds \
	  CHECK_SPEF="SS $(SC_VIEWS)/agg_combiner_SS.spef TT $(SC_VIEWS)/agg_combiner_TT.spef FF $(SC_VIEWS)/agg_combiner_FF.spef" \
	  2>&1 | tee build/checks/own_stats_clear.log

# what CI runs of the ECO: the copy's design, bench, mutants and faults
stats-clear-function: sc_copy platform
	signoff run signoff/agg_combiner_stats_clear.toml -j 6 --only design,bench,coverage,mutants,faults \
	  --out build/signoff/stats_clear_function

# pins and outline of the ECO's abstract against release 1.2's
.PHONY: stats-clear-lef-compare stats-clear-lef-compare-broken stats-clear-trial
stats-clear-lef-compare: lef sc_lef
	$(PYTHON) scripts/compare_lef.py $(VIEWS_DIR)/agg_combiner.lef $(SC_VIEWS)/agg_combiner.lef

# the compare on a copy with the first pin shape moved by one track, which
# must fail
stats-clear-lef-compare-broken: sc_lef
	mkdir -p build/lef-compare-broken
	awk '/^ *RECT/ && !done { $$2 = $$2 - 0.144; $$4 = $$4 - 0.144; done = 1 } { print }' \
	  $(SC_VIEWS)/agg_combiner.lef > build/lef-compare-broken/agg_combiner.lef
	if $(PYTHON) scripts/compare_lef.py $(VIEWS_DIR)/agg_combiner.lef build/lef-compare-broken/agg_combiner.lef; then \
	  echo "the compare passed a moved pin"; exit 1; fi

# the fault of the ECO's configuration, applied to the copy
.PHONY: stats-clear-fault
stats-clear-fault:
	patch -p1 -d $(SC_COPY) -i $(CURDIR)/eco/stats_clear/faults/clear_to_zero.patch

stats-clear-trial: stats-clear-views
	$(MAKE) --no-print-directory trial-run TRIAL_VIEWS=$(SC_VIEWS) TRIAL_DIR=build/trial-stats-clear
