# fill, final database and GDS, then the views for the top
VIEWS_DIR ?= build/views
export VIEWS_DIR

finish_hash := $(call hash,flow/common.tcl flow/net_names.tcl flow/finish.tcl constraints/func.sdc,$(eco_hash))
gds_hash := $(call hash,scripts/stream_gds.py scripts/check_gds_layers.py,$(finish_hash))
views_hash := $(call hash,flow/common.tcl flow/views.tcl,$(finish_hash))
lef_hash := $(call hash,signoff/agg_combiner.power.toml,$(views_hash))
liberty_hash := $(call hash,constraints/func.sdc /opt/signoff/sdc.tcl,$(views_hash))
sdc_hash := $(call hash,constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl,$(views_hash))

$(eval $(call stage,finish,$(finish_hash),$(FLOW_DIR)/final.odb))
$(eval $(call stage,gds,$(gds_hash),$(FLOW_DIR)/final.gds))
$(eval $(call stage,gds_view,$(gds_hash),$(VIEWS_DIR)/agg_combiner.gds))
$(eval $(call stage,lef,$(lef_hash),$(VIEWS_DIR)/agg_combiner.lef))
$(eval $(call stage,spef,$(views_hash),$(VIEWS_DIR)/agg_combiner_TT.spef))
$(eval $(call stage,netlist,$(finish_hash),$(VIEWS_DIR)/agg_combiner.v))
$(foreach mode,func shift,$(eval $(call stage,sdc_$(mode),$(sdc_hash),$(VIEWS_DIR)/agg_combiner_$(mode).sdc)))
$(foreach corner,SS TT FF,$(eval $(call stage,liberty_$(corner),$(liberty_hash),$(VIEWS_DIR)/agg_combiner_$(corner).lib)))

$(STAMPS)/finish: | $(STAMPS)/eco
	rm -f $@
	$(RUN_STAGE) flow/finish.tcl 2>&1 | tee $(FLOW_DIR)/logs/8_finish.log
	echo $(finish_hash) > $@

$(STAMPS)/gds: | $(STAMPS)/finish
	rm -f $@ $(FLOW_DIR)/final.gds
	$(PYTHON_EXE) scripts/stream_gds.py --def $(FLOW_DIR)/final.def --out $(FLOW_DIR)/final.gds \
	  --platform $(PLATFORM_DIR) 2>&1 | tee $(FLOW_DIR)/logs/8_gds.log
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-gds-layers CHECK_GDS=$(FLOW_DIR)/final.gds 2>&1 | tee -a $(FLOW_DIR)/logs/8_gds.log
	echo $(gds_hash) > $@

# views, each from its own session
$(STAMPS)/gds_view: | $(STAMPS)/gds
	rm -f $@
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/agg_combiner.gds
	echo $(gds_hash) > $@

$(STAMPS)/lef: | $(STAMPS)/finish
	rm -f $@
	VIEW=lef $(RUN_STAGE) flow/views.tcl 2>&1 | tee $(FLOW_DIR)/logs/9_lef.log
	echo $(lef_hash) > $@

$(STAMPS)/spef: | $(STAMPS)/finish
	rm -f $@
	VIEW=spef $(RUN_STAGE) flow/views.tcl 2>&1 | tee $(FLOW_DIR)/logs/9_spef.log
	echo $(views_hash) > $@

# one session a corner
$(STAMPS)/liberty_%: | $(STAMPS)/spef
	rm -f $@
	VIEW=liberty CORNER=$* $(RUN_STAGE) flow/views.tcl 2>&1 | tee $(FLOW_DIR)/logs/9_liberty_$*.log
	echo $(liberty_hash) > $@

$(STAMPS)/netlist: | $(STAMPS)/finish
	rm -f $@
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/final.v $(VIEWS_DIR)/agg_combiner.v
	cp $(FLOW_DIR)/final_pg.v $(VIEWS_DIR)/agg_combiner_pg.v
	echo $(finish_hash) > $@

# each mode from its own session, written out so that it stands alone
$(STAMPS)/sdc_%: | $(STAMPS)/spef
	rm -f $@
	VIEW=sdc MODE=$* $(RUN_STAGE) flow/views.tcl 2>&1 | tee $(FLOW_DIR)/logs/9_sdc_$*.log
	echo $(sdc_hash) > $@

.PHONY: liberty sdc views
liberty: liberty_SS liberty_TT liberty_FF
sdc: sdc_func sdc_shift
views: gds_view lef liberty spef netlist sdc
