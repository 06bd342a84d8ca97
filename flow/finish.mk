# fill, final database and GDS, then the views for the top
VIEWS_DIR ?= build/views
export VIEWS_DIR

finish_hash := $(call hash,flow/common.tcl flow/finish.tcl constraints/func.sdc,$(eco_hash))
gds_hash := $(call hash,scripts/stream_gds.py scripts/check_gds_layers.py,$(finish_hash))
views_hash := $(call hash,flow/common.tcl flow/views.tcl,$(finish_hash))
liberty_hash := $(call hash,constraints/func.sdc,$(views_hash))

$(eval $(call stage,finish,$(finish_hash),$(FLOW_DIR)/final.odb))
$(eval $(call stage,gds,$(gds_hash),$(FLOW_DIR)/final.gds))
$(eval $(call stage,lef,$(views_hash),$(VIEWS_DIR)/agg_combiner.lef))
$(eval $(call stage,spef,$(views_hash),$(VIEWS_DIR)/agg_combiner_TT.spef))
$(eval $(call stage,netlist,$(finish_hash),$(VIEWS_DIR)/agg_combiner.v))
$(eval $(call stage,sdc,$(finish_hash),$(VIEWS_DIR)/agg_combiner.sdc))
$(foreach corner,SS TT FF,$(eval $(call stage,liberty_$(corner),$(liberty_hash),$(VIEWS_DIR)/agg_combiner_$(corner).lib)))

$(STAMPS)/finish: | $(STAMPS)/eco
	rm -f $@
	$(RUN_OPENROAD) flow/finish.tcl 2>&1 | tee $(FLOW_DIR)/logs/8_finish.log
	echo $(finish_hash) > $@

$(STAMPS)/gds: | $(STAMPS)/finish
	rm -f $@ $(FLOW_DIR)/final.gds
	$(PYTHON_EXE) scripts/stream_gds.py --def $(FLOW_DIR)/final.def --out $(FLOW_DIR)/final.gds \
	  --platform $(PLATFORM_DIR) 2>&1 | tee $(FLOW_DIR)/logs/8_gds.log
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-gds-layers CHECK_GDS=$(FLOW_DIR)/final.gds 2>&1 | tee -a $(FLOW_DIR)/logs/8_gds.log
	echo $(gds_hash) > $@

# views, each from its own session
$(STAMPS)/lef: | $(STAMPS)/finish
	rm -f $@
	VIEW=lef $(RUN_OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW_DIR)/logs/9_lef.log
	echo $(views_hash) > $@

$(STAMPS)/spef: | $(STAMPS)/finish
	rm -f $@
	VIEW=spef $(RUN_OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW_DIR)/logs/9_spef.log
	echo $(views_hash) > $@

# one session a corner
$(STAMPS)/liberty_%: | $(STAMPS)/spef
	rm -f $@
	VIEW=liberty CORNER=$* $(RUN_OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW_DIR)/logs/9_liberty_$*.log
	echo $(liberty_hash) > $@

$(STAMPS)/netlist: | $(STAMPS)/finish
	rm -f $@
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/final.v $(VIEWS_DIR)/agg_combiner.v
	cp $(FLOW_DIR)/final_pg.v $(VIEWS_DIR)/agg_combiner_pg.v
	echo $(finish_hash) > $@

$(STAMPS)/sdc: | $(STAMPS)/finish
	rm -f $@
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/final.sdc $(VIEWS_DIR)/agg_combiner.sdc
	echo $(finish_hash) > $@

.PHONY: liberty views
liberty: liberty_SS liberty_TT liberty_FF
views: lef liberty spef netlist sdc
