# integration notes tables, generated from the final database
# RUN names the run whose database is read (RUN=eco-9). The target runs no
# stage, so the database and the log must come from the same make signoff.
TABLES_DB ?= $(FLOW_DIR)/final.odb
TABLES_LOG ?= build/checks/own.log
TABLES_FEEDS ?= signoff/agg_combiner.power.toml
RUN ?=

.PHONY: integration-tables
integration-tables:
	$(PYTHON) scripts/integration_tables.py --run "$(RUN)" --database $(TABLES_DB) --clock-log $(TABLES_LOG) \
	  --feeds $(TABLES_FEEDS) --openroad "$(OPENROAD)" --document doc/integration.rst
