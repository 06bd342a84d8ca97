# the eco stage on a copy of the routed database with a trial edit

# clock spacing: two buffers joined below a clock wire under a spacing rule,
# routed once with the held clock metal widened (on) and once at drawn width
# (off). The new wire must keep the rule's spacing in the first and break it
# in the second, which shows that the check can fail. The target runs no
# stage of the main build and reads its routed database as it stands.
ECO_TRIAL_DIR ?= build/eco-trial
ECO_TRIAL_STAGE ?= flow/eco.tcl
ECO_TRIAL_ROUTE := $(abspath $(FLOW_DIR)/6_route.odb $(FLOW_DIR)/6_route.spef)

.PHONY: eco-spacing-trial
eco-spacing-trial:
	for file in $(ECO_TRIAL_ROUTE); do \
	  test -f $$file || { echo "eco-spacing-trial: no $$file in the main build"; exit 1; }; \
	done
	rm -rf $(ECO_TRIAL_DIR)/on $(ECO_TRIAL_DIR)/off
	failed=0; \
	for mode in on off; do \
	  dir=$(ECO_TRIAL_DIR)/$$mode; \
	  mkdir -p $$dir/reports; \
	  for file in $(ECO_TRIAL_ROUTE); do ln -s $$file $$dir/; done; \
	  widen=$$([ $$mode = on ] && echo 1 || echo 0); \
	  expect=$$([ $$mode = on ] && echo keeps || echo breaks); \
	  FLOW_DIR=$$dir ECO_TRIAL_TCL=scripts/eco_spacing_trial.tcl ECO_WIDEN_HELD=$$widen \
	    $(RUN_OPENROAD) $(ECO_TRIAL_STAGE) 2>&1 | tee $$dir/eco.log || { failed=1; continue; }; \
	  CHECK_DB=$$dir/6_eco.odb CHECK_EXPECT=$$expect \
	    $(RUN_OPENROAD) scripts/check_eco_spacing.tcl 2>&1 | tee $$dir/check.log || failed=1; \
	done; \
	for mode in on off; do \
	  dir=$(ECO_TRIAL_DIR)/$$mode; \
	  if [ ! -f $$dir/check.log ]; then echo "$$mode: the eco stage failed, nothing measured (see $$dir/eco.log)"; continue; fi; \
	  grep -h "^eco: .*routing violations\|^eco: .*untouched" $$dir/eco.log | sed "s/^/$$mode: /" || true; \
	  grep -h "^check_eco_spacing: .*\(runs\|PASS\|FAIL\)" $$dir/check.log | sed "s/^/$$mode: /" || true; \
	done; \
	exit $$failed
