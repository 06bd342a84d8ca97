# the pin contract. Release 2.0's abstract is committed as
# views/agg_combiner.lef, and sign-off compares every build with it. Pins
# and outline are set at floorplan, so release 2.0's abstract is compared
# with one written from a floorplan of release 1.2 (CONTRACT_COMMIT),
# whose pins and outline release 1.3 kept. The abstract's supply pins stand
# on the M7 straps, so the floorplan is taken with its power grid.
CONTRACT_COMMIT ?= 051cdd8
CONTRACT_DIR := build/contract

.PHONY: contract-compare contract-compare-broken contract-floorplan
contract-floorplan:
	rm -rf $(CONTRACT_DIR)
	mkdir -p $(CONTRACT_DIR)/source $(CONTRACT_DIR)/flow $(CONTRACT_DIR)/views
	git archive $(CONTRACT_COMMIT) | tar -x -C $(CONTRACT_DIR)/source
	$(MAKE) --no-print-directory -C $(CONTRACT_DIR)/source pdn 2>&1 | tee $(CONTRACT_DIR)/floorplan.log
	ln -s $(abspath $(CONTRACT_DIR)/source/build/flow/3_pdn.odb) $(CONTRACT_DIR)/flow/final.odb
	FLOW_DIR=$(CONTRACT_DIR)/flow VIEWS_DIR=$(CONTRACT_DIR)/views VIEW=lef $(RUN_OPENROAD) flow/views.tcl \
	  2>&1 | tee $(CONTRACT_DIR)/lef.log

contract-compare: lef
	test -f $(CONTRACT_DIR)/views/agg_combiner.lef || $(MAKE) --no-print-directory contract-floorplan
	$(PYTHON) scripts/compare_lef.py $(CONTRACT_DIR)/views/agg_combiner.lef $(VIEWS_DIR)/agg_combiner.lef

# the compare on a copy with the first pin shape moved by one track, which
# must fail
contract-compare-broken: lef
	mkdir -p build/contract-broken
	awk '/^ *RECT/ && !done { $$2 = $$2 - 0.144; $$4 = $$4 - 0.144; done = 1 } { print }' \
	  $(VIEWS_DIR)/agg_combiner.lef > build/contract-broken/agg_combiner.lef
	if $(PYTHON) scripts/compare_lef.py $(CONTRACT_DIR)/views/agg_combiner.lef build/contract-broken/agg_combiner.lef; then \
	  echo "the compare passed a moved pin"; exit 1; fi
