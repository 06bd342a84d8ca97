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

# the layer-by-layer comparison of two GDS streams in the integration notes
# (GDS_BEFORE=build/flow/final.gds GDS_AFTER=...)
GDS_BEFORE ?=
GDS_AFTER ?=
MASK_DOCUMENT ?= doc/integration.rst

.PHONY: mask-table
mask-table:
	$(PYTHON_EXE) scripts/gds_mask_table.py --before "$(GDS_BEFORE)" --after "$(GDS_AFTER)" --platform $(PLATFORM_DIR) \
	  --threads $(NUM_THREADS) --document $(MASK_DOCUMENT)
