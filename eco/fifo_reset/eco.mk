# release 2.2: the crossing FIFO's write pointer cleared at the acknowledge,
# a metal-only ECO on release 2.1's spares
FR_DIR := build/eco/fifo_reset
FR_COPY := $(FR_DIR)/copy
FR_FLOW := $(FR_DIR)/flow
FR_VIEWS := $(FR_DIR)/views
FR_ORFS := $(FR_DIR)/orfs
FR_PATCHES := $(EF_PATCHES) eco/fifo_reset/design.patch eco/fifo_reset/bench.patch
FR_SIGNOFF_OUT := build/signoff/agg_combiner_fifo_reset
FR_ENV = FLOW_DIR=$(FR_FLOW) VIEWS_DIR=$(FR_VIEWS)

# the copy holds release 2.1's patches and then this one's
fr_copy_hash := $(call hash,scripts/eco_copy.py $(EF_SOURCES) $(FR_PATCHES),)
fr_synth_hash := $(call hash,$(RTL) eco/error_flag/design.patch eco/fifo_reset/design.patch flow/config.mk constraints/func.sdc,$(platform_hash) $(DONT_USE_CELLS))

$(eval $(call stage,fr_copy,$(fr_copy_hash),$(FR_COPY)/design.json))
$(eval $(call stage,fr_synth,$(fr_synth_hash),$(FR_DIR)/1_synth.v))

$(STAMPS)/fr_copy:
	mkdir -p $(STAMPS)
	rm -f $@
	$(PYTHON) scripts/eco_copy.py --out $(FR_COPY) $(FR_PATCHES)
	echo $(fr_copy_hash) > $@

$(STAMPS)/fr_synth: | $(STAMPS)/fr_copy $(STAMPS)/platform
	rm -f $@
	mkdir -p $(FR_DIR)/logs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(FR_ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  VERILOG_FILES="$(addprefix $(CURDIR)/$(FR_COPY)/,$(RTL))" clean_synth synth \
	  2>&1 | tee $(FR_DIR)/logs/1_synth.log
	cp $(FR_ORFS)/results/asap7/agg_combiner/base/1_2_yosys.v $(FR_DIR)/1_synth.v
	echo $(fr_synth_hash) > $@

# the crossing FIFO with the request's path into the read side delayed
# against the pointer's: it passes on the copy and fails on release 2.1's
# RTL, which clears the pointer at the reset edge
.PHONY: fifo-reset-skew fifo-reset-skew-broken
fifo-reset-skew: fr_copy
	BUILD_DIR=$(FR_DIR)/skew scripts/check_fifo_skew.sh $(FR_COPY)/tb/agg_cdc_fifo_skew_tb.sv $(FR_COPY)/rtl

fifo-reset-skew-broken: fr_copy ef_copy
	if BUILD_DIR=$(FR_DIR)/skew_broken scripts/check_fifo_skew.sh $(FR_COPY)/tb/agg_cdc_fifo_skew_tb.sv $(EF_COPY)/rtl \
	  > $(FR_DIR)/skew_broken.log 2>&1; then \
	  cat $(FR_DIR)/skew_broken.log; echo "the skew test passed on release 2.1's RTL"; exit 1; fi
	grep "phases failed" $(FR_DIR)/skew_broken.log
	echo "the skew test fails on release 2.1's RTL, as it must"

# what CI runs of the ECO: the copy's design, bench, coverage, mutants and
# faults, and the skew test both ways
.PHONY: fifo-reset-function
fifo-reset-function: fr_copy ef_copy platform
	signoff run signoff/agg_combiner_fifo_reset.toml -j 6 --only design,bench,coverage,mutants,faults \
	  --out build/signoff/fifo_reset_function
	$(MAKE) --no-print-directory fifo-reset-skew fifo-reset-skew-broken

# one of release 2.1's faults, applied to this copy
.PHONY: fifo-reset-fault
fifo-reset-fault:
	patch -p1 -d $(FR_COPY) -i $(CURDIR)/eco/error_flag/faults/$(FAULT).patch

# the ECO script starts from release 2.1's final database
fr_edit_hash := $(call hash,flow/common.tcl flow/eco_route.tcl flow/eco_check.tcl flow/spare_eco.tcl flow/spare_eco_timing.tcl eco/fifo_reset/eco.tcl constraints/func.sdc,$(ef_finish_hash))
fr_finish_hash := $(call hash,flow/common.tcl flow/net_names.tcl flow/finish.tcl constraints/func.sdc,$(fr_edit_hash))
fr_gds_hash := $(call hash,scripts/stream_gds.py scripts/check_gds_layers.py,$(fr_finish_hash))
fr_views_hash := $(call hash,flow/common.tcl flow/views.tcl,$(fr_finish_hash))
fr_lef_hash := $(call hash,signoff/agg_combiner.power.toml,$(fr_views_hash))
fr_liberty_hash := $(call hash,constraints/func.sdc /opt/signoff/sdc.tcl,$(fr_views_hash))
fr_sdc_hash := $(call hash,constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl,$(fr_views_hash))

$(eval $(call stage,fr_edit,$(fr_edit_hash),$(FR_FLOW)/6_eco.odb))
$(eval $(call stage,fr_finish,$(fr_finish_hash),$(FR_FLOW)/final.odb))
$(eval $(call stage,fr_gds,$(fr_gds_hash),$(FR_FLOW)/final.gds))
$(eval $(call stage,fr_gds_view,$(fr_gds_hash),$(FR_VIEWS)/agg_combiner.gds))
$(eval $(call stage,fr_lef,$(fr_lef_hash),$(FR_VIEWS)/agg_combiner.lef))
$(eval $(call stage,fr_spef,$(fr_views_hash),$(FR_VIEWS)/agg_combiner_TT.spef))
$(eval $(call stage,fr_netlist,$(fr_finish_hash),$(FR_VIEWS)/agg_combiner.v))
$(foreach mode,func shift,$(eval $(call stage,fr_sdc_$(mode),$(fr_sdc_hash),$(FR_VIEWS)/agg_combiner_$(mode).sdc)))
$(foreach corner,SS TT FF,$(eval $(call stage,fr_liberty_$(corner),$(fr_liberty_hash),$(FR_VIEWS)/agg_combiner_$(corner).lib)))

# the edit and its routing, with the router's check on the written
# database in a session of its own after each attempt, as for release 2.1.
# Then the timing of the change on its own extraction.
FR_CHECK_ENV = ECO_CHECK_DB=$(FR_FLOW)/6_eco_routed.odb ECO_TOUCHED_NETS=$(FR_FLOW)/fifo_reset_open_nets.txt \
  ECO_OPEN_NETS=$(FR_FLOW)/fifo_reset_more_nets.txt
$(STAMPS)/fr_edit: | $(STAMPS)/ef_finish
	rm -f $@ $(FR_FLOW)/6_eco.odb
	mkdir -p $(FR_FLOW)/logs $(FR_FLOW)/reports
	rm -f $(FR_FLOW)/fifo_reset_more_nets.txt $(FR_FLOW)/logs/7_fifo_reset_*.log
	for attempt in 1 2 3 4; do \
	  if ECO_START=$(EF_FLOW)/final.odb ECO_START_SPEF=$(EF_FLOW)/6_eco.spef $(FR_ENV) \
	    $(RUN_STAGE) eco/fifo_reset/eco.tcl 2>&1 | tee $(FR_FLOW)/logs/7_fifo_reset_$$attempt.log && \
	    $(FR_CHECK_ENV) $(FR_ENV) $(RUN_STAGE) flow/eco_check.tcl 2>&1 | tee $(FR_FLOW)/logs/7_fifo_reset_check_$$attempt.log; then \
	    break; \
	  fi; \
	  cat $(FR_FLOW)/logs/7_fifo_reset_*$$attempt.log | grep -q "join the open nets of the next attempt"; \
	  test $$attempt -lt 4; \
	done
	ECO_STEM=fifo_reset $(FR_ENV) $(RUN_STAGE) flow/spare_eco_timing.tcl 2>&1 | tee $(FR_FLOW)/logs/7_fifo_reset_timing.log
	echo $(fr_edit_hash) > $@

# filler and the unfilled-site check of the finish stage, on the ECO
$(STAMPS)/fr_finish: | $(STAMPS)/fr_edit
	rm -f $@
	$(FR_ENV) $(RUN_STAGE) flow/finish.tcl 2>&1 | tee $(FR_FLOW)/logs/8_finish.log
	echo $(fr_finish_hash) > $@

$(STAMPS)/fr_gds: | $(STAMPS)/fr_finish
	rm -f $@ $(FR_FLOW)/final.gds
	$(PYTHON_EXE) scripts/stream_gds.py --def $(FR_FLOW)/final.def --out $(FR_FLOW)/final.gds \
	  --platform $(PLATFORM_DIR) 2>&1 | tee $(FR_FLOW)/logs/8_gds.log
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-gds-layers CHECK_GDS=$(FR_FLOW)/final.gds 2>&1 | tee -a $(FR_FLOW)/logs/8_gds.log
	echo $(fr_gds_hash) > $@

$(STAMPS)/fr_gds_view: | $(STAMPS)/fr_gds
	rm -f $@
	mkdir -p $(FR_VIEWS)
	cp $(FR_FLOW)/final.gds $(FR_VIEWS)/agg_combiner.gds
	echo $(fr_gds_hash) > $@

$(STAMPS)/fr_lef: | $(STAMPS)/fr_finish
	rm -f $@
	VIEW=lef $(FR_ENV) $(RUN_STAGE) flow/views.tcl 2>&1 | tee $(FR_FLOW)/logs/9_lef.log
	echo $(fr_lef_hash) > $@

$(STAMPS)/fr_spef: | $(STAMPS)/fr_finish
	rm -f $@
	VIEW=spef $(FR_ENV) $(RUN_STAGE) flow/views.tcl 2>&1 | tee $(FR_FLOW)/logs/9_spef.log
	echo $(fr_views_hash) > $@

# one session a corner
$(STAMPS)/fr_liberty_%: | $(STAMPS)/fr_spef
	rm -f $@
	VIEW=liberty CORNER=$* $(FR_ENV) $(RUN_STAGE) flow/views.tcl 2>&1 | tee $(FR_FLOW)/logs/9_liberty_$*.log
	echo $(fr_liberty_hash) > $@

$(STAMPS)/fr_netlist: | $(STAMPS)/fr_finish
	rm -f $@
	mkdir -p $(FR_VIEWS)
	cp $(FR_FLOW)/final.v $(FR_VIEWS)/agg_combiner.v
	cp $(FR_FLOW)/final_pg.v $(FR_VIEWS)/agg_combiner_pg.v
	echo $(fr_finish_hash) > $@

$(STAMPS)/fr_sdc_%: | $(STAMPS)/fr_spef
	rm -f $@
	VIEW=sdc MODE=$* $(FR_ENV) $(RUN_STAGE) flow/views.tcl 2>&1 | tee $(FR_FLOW)/logs/9_sdc_$*.log
	echo $(fr_sdc_hash) > $@

.PHONY: fifo-reset fifo-reset-views fifo-reset-signoff fifo-reset-run fifo-reset-checks
fifo-reset: fr_copy fr_synth fr_finish fr_gds
fifo-reset-views: fr_gds_view fr_lef fr_liberty_SS fr_liberty_TT fr_liberty_FF fr_spef fr_netlist fr_sdc_func fr_sdc_shift

# sign-off of the ECO and the team's own checks on its database and netlist
fifo-reset-signoff: fifo-reset fifo-reset-views
	mkdir -p build/checks
	$(MAKE) --no-print-directory -k -j2 fifo-reset-run fifo-reset-checks

fifo-reset-run:
	signoff run signoff/agg_combiner_fifo_reset.toml -j $(SIGNOFF_JOBS) --out $(FR_SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	  2>&1 | tee build/checks/signoff_fifo_reset.log

# the spare check takes the spares in use of both changes
fifo-reset-checks:
	cat $(EF_FLOW)/error_flag_spares.txt $(FR_FLOW)/fifo_reset_spares.txt > $(FR_FLOW)/spares_in_use.txt
	$(MAKE) --no-print-directory -k FLOW_DIR=$(FR_FLOW) CHECK_DB=$(FR_FLOW)/final.odb \
	  CHECK_NETLIST=$(FR_FLOW)/final.v CHECK_SCAN_NETLIST=$(FR_FLOW)/final.v CHECK_GDS=$(FR_FLOW)/final.gds \
	  CHECK_SPARES_USED=$(FR_FLOW)/spares_in_use.txt \
	  CHECK_SPEF="SS $(FR_VIEWS)/agg_combiner_SS.spef TT $(FR_VIEWS)/agg_combiner_TT.spef FF $(FR_VIEWS)/agg_combiner_FF.spef" \
	  own-checks check-spares-used-broken fifo-reset-skew fifo-reset-skew-broken 2>&1 | tee build/checks/own_fifo_reset.log

# the views of release 2.2 as the chip takes them
.PHONY: fifo-reset-trial
fifo-reset-trial: fifo-reset-views
	$(MAKE) --no-print-directory trial-run TRIAL_VIEWS=$(FR_VIEWS) TRIAL_DIR=build/trial-fifo-reset

# the layout picture of release 2.2 (a generated file), with the clusters
# in use framed apart
.PHONY: fifo-reset-picture
fifo-reset-picture: fr_finish
	FLOW_DIR=$(FR_FLOW) $(RUN_OPENROAD) scripts/draw_route.tcl
	$(PYTHON) scripts/draw_route.py $(FR_FLOW)/route.shapes.txt runs/route.png
