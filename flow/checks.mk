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
