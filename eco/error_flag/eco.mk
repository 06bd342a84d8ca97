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
