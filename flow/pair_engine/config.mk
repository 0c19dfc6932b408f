# ============================================================================
# config.mk  pair engine sources and constraints
# ============================================================================

DESIGN_TOP      := pair_engine
DESIGN_JSON     := designs/pair_engine.json
SDC_FILE        := constraints/pair_engine.sdc
CLOCK_PERIOD_NS := 12.5

# RTL list of the design description, package first
RTL_FILES ?= $(shell $(PYTHON) $(FLOW_DIR)/tools/design_files.py $(DESIGN_JSON))

# Views for the top come from the routed engine
VIEW_SOURCE     ?= 6_final
