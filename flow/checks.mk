# own checks, beside sign-off
PYTHON_EXE ?= python3
CHECK_NETLIST ?= $(FLOW_DIR)/1_synth.v
CHECK_GDS ?= $(FLOW_DIR)/final.gds
CHECK_SPEF ?=
CHECK_SCAN_NETLIST ?= $(FLOW_DIR)/final.v

# the final database once there is one, else the placed one
newest_db = $(if $(filter command line,$(origin CHECK_DB)),$(CHECK_DB),$(firstword $(wildcard $(FLOW_DIR)/final.odb) $(FLOW_DIR)/4_place.odb))

.PHONY: check-reset-x check-vt check-gds-layers check-clock-tree check-scan

check-reset-x:
	FLOW_HOME=$(FLOW_HOME) scripts/check_reset_x.sh $(CHECK_NETLIST)

check-vt:
	CHECK_DB=$(newest_db) $(RUN_OPENROAD) scripts/check_vt_share.tcl

check-gds-layers:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/check_gds_layers.py --platform $(PLATFORM_DIR) $(CHECK_GDS)

# CHECK_SPEF holds one file for every corner, or a corner and a file each (SS a.spef TT b.spef FF c.spef)
check-clock-tree:
	CHECK_DB=$(newest_db) CHECK_SPEF="$(CHECK_SPEF)" $(RUN_OPENROAD) scripts/check_clock_tree.tcl

check-scan:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/check_scan_shift.py $(CHECK_SCAN_NETLIST)

# the latest, earliest and latest undelayed sink of a clock (CHECK_CLOCK,
# core_clk by default) at SS, stage by stage. CHECK_SPEF names one file.
.PHONY: clock-paths
clock-paths:
	CHECK_DB=$(newest_db) CHECK_SPEF="$(CHECK_SPEF)" $(RUN_OPENROAD) scripts/report_clock_paths.tcl

# the buffers from a port to one pin (REPORT_PIN) with their slews, loads
# and wires, on a routed database and its parasitics (the eco stage's by
# default) at REPORT_CORNER
REPORT_CORNER ?= SS
REPORT_DB ?= $(FLOW_DIR)/6_eco.odb
REPORT_SPEF ?= $(FLOW_DIR)/6_eco.spef
.PHONY: drive-path
drive-path:
	REPORT_DB=$(REPORT_DB) REPORT_SPEF=$(REPORT_SPEF) REPORT_PIN='$(REPORT_PIN)' REPORT_CORNER=$(REPORT_CORNER) \
	  $(RUN_OPENROAD) scripts/report_drive_path.tcl

# spare clusters on the newest database. On an ECO's database,
# CHECK_SPARES_USED names the list of the spare pins that the ECO rewired.
CHECK_SPARES_USED ?=
.PHONY: check-spares check-spares-broken check-spares-used-broken
check-spares:
	CHECK_DB=$(newest_db) CHECK_SPARES_USED="$(CHECK_SPARES_USED)" $(RUN_OPENROAD) scripts/check_spares.tcl

# the spare check on two faulty copies of the same database, one without a
# cluster and one with a spare output on a design net. It must fail each on
# the item that the fault breaks, so a crash does not count.
SPARES_BROKEN_DIR := build/check-spares-broken
check-spares-broken:
	rm -rf $(SPARES_BROKEN_DIR)
	mkdir -p $(SPARES_BROKEN_DIR)
	for kind in cluster output; do \
	  CHECK_DB=$(newest_db) BREAK_KIND=$$kind BREAK_DB=$(SPARES_BROKEN_DIR)/$$kind.odb \
	    $(RUN_OPENROAD) scripts/break_spares.tcl > $(SPARES_BROKEN_DIR)/break_$$kind.log 2>&1; \
	  grep '^break:' $(SPARES_BROKEN_DIR)/break_$$kind.log; \
	done
	missed=""; \
	for entry in cluster:1 output:4; do \
	  kind=$${entry%:*}; \
	  log=$(SPARES_BROKEN_DIR)/check_$$kind.log; \
	  CHECK_DB=$(SPARES_BROKEN_DIR)/$$kind.odb $(RUN_OPENROAD) scripts/check_spares.tcl > $$log 2>&1 && status=0 || status=$$?; \
	  grep '^CHECK-FAIL' $$log || true; \
	  if [ $$status -ne 0 ] && grep -q "^CHECK-FAIL: item $${entry#*:}:" $$log && grep -q '^check_spares: [0-9]* failures' $$log; then \
	    echo "check-spares fails on the $$kind copy, as it must"; \
	  else \
	    echo "check-spares did not fail item $${entry#*:} on the $$kind copy (exit $$status, see $$log)"; \
	    missed="$$missed $$kind"; \
	  fi; \
	done; \
	test -z "$$missed"

# the spare check with the list of used spares, on two faulty copies of an
# ECO's database. Each connects a gate of the used cluster that the list
# does not name, by its output or by an input taken off the tie net. The
# check must fail on the item that the fault breaks and name that gate.
SPARES_USED_BROKEN_DIR := build/check-spares-used-broken
check-spares-used-broken:
	test -n "$(CHECK_SPARES_USED)" || { echo "check-spares-used-broken needs CHECK_SPARES_USED and an ECO's CHECK_DB"; exit 1; }
	rm -rf $(SPARES_USED_BROKEN_DIR)
	mkdir -p $(SPARES_USED_BROKEN_DIR)
	for kind in unlisted-output unlisted-input; do \
	  CHECK_DB=$(newest_db) CHECK_SPARES_USED="$(CHECK_SPARES_USED)" BREAK_KIND=$$kind BREAK_DB=$(SPARES_USED_BROKEN_DIR)/$$kind.odb \
	    $(RUN_OPENROAD) scripts/break_spares.tcl > $(SPARES_USED_BROKEN_DIR)/break_$$kind.log 2>&1; \
	  grep '^break:' $(SPARES_USED_BROKEN_DIR)/break_$$kind.log; \
	done
	missed=""; \
	for entry in unlisted-output:4 unlisted-input:3; do \
	  kind=$${entry%:*}; \
	  log=$(SPARES_USED_BROKEN_DIR)/check_$$kind.log; \
	  spare=$$(sed -n 's|^break: \(spare_[^/]*\)/.*|\1|p' $(SPARES_USED_BROKEN_DIR)/break_$$kind.log); \
	  CHECK_DB=$(SPARES_USED_BROKEN_DIR)/$$kind.odb CHECK_SPARES_USED="$(CHECK_SPARES_USED)" \
	    $(RUN_OPENROAD) scripts/check_spares.tcl > $$log 2>&1 && status=0 || status=$$?; \
	  grep '^CHECK-FAIL' $$log || true; \
	  if [ $$status -ne 0 ] && [ -n "$$spare" ] && grep -q "^CHECK-FAIL: $$spare/" $$log \
	      && grep -q "^CHECK-FAIL: item $${entry#*:}:" $$log && grep -q '^check_spares: [0-9]* failures' $$log; then \
	    echo "check-spares fails on the $$kind copy at $$spare, as it must"; \
	  else \
	    echo "check-spares did not fail item $${entry#*:} at '$$spare' on the $$kind copy (exit $$status, see $$log)"; \
	    missed="$$missed $$kind"; \
	  fi; \
	done; \
	test -z "$$missed"
