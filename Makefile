# ============================================================================
# Makefile  build, test and sign-off of the strip hit associator
# ============================================================================

THREADS ?= 4
FLOW    := $(MAKE) --no-print-directory -f flow/Makefile THREADS=$(THREADS)

.PHONY: all test ci model-check sizes bench engine top views handoff signoff engine-final engine-early-views clean

all: top

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

test ci:
	bash tests/ci.sh

model-check:
	python3 -m pytest model -q

sizes:
	bash tests/check_sizes.sh

bench:
	signoff run signoff/associator.toml --only lock,design,bench --out build/bench/associator -j $(THREADS)

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------
# The engine is built first; the top reads its abstract and timing views.

engine-%:
	$(FLOW) DESIGN=pair_engine $*

top-%:
	$(FLOW) DESIGN=associator $*

# Views after the engine's global route, which the top is built against
engine-early-views:
	$(FLOW) DESIGN=pair_engine VIEW_SOURCE=5_2_grt VIEW_DIR=build/pair_engine/views_grt views

# The engine's repair on the routed layout moved cells in the full pair
# matrix and left 59,232 violations to route again, so it is filled as
# routed until its core is taller.
engine-final:
	$(FLOW) DESIGN=pair_engine ROUTE_REPAIR=0 final

engine: engine-final engine-views engine-early-views

# Antenna diodes placed after the top's detailed route moved enough cells to
# give the router 36,000 violations to clear again, so the top keeps the
# diodes of its global route and reports what is left. Its repair on the
# routed layout touched 5,987 nets, whose incremental global route had not
# ended after 30 minutes, so the top is filled as routed.
top: engine
	$(FLOW) DESIGN=associator ROUTE_ANTENNA_ROUNDS=0 ROUTE_REPAIR=0 final

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, abstract, Liberty a corner, netlist, SPEF a corner and the SDC of the
# routed top, gathered in one folder.

HANDOFF := build/handoff

handoff: top
	$(FLOW) DESIGN=associator VIEW_SOURCE=6_final views
	mkdir -p $(HANDOFF)
	cp build/associator/6_final.gds $(HANDOFF)/associator.gds
	cp build/associator/6_final.v $(HANDOFF)/associator.v
	for corner in ss tt ff; do cp build/associator/6_final.$$corner.spef $(HANDOFF)/associator.$$corner.spef; done
	cp build/associator/views/associator.lef build/associator/views/associator_*.lib $(HANDOFF)/
	cp constraints/associator.sdc $(HANDOFF)/associator.sdc
	ls -l $(HANDOFF)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels from RTL to GDS, the sign-off command at each level, then the
# project's own checks on the final databases and netlists. Every step runs,
# and the target fails if any of them did.

SIGNOFF_OUT := build/signoff

signoff: top
	bash signoff/run_all.sh $(SIGNOFF_OUT) $(THREADS)

clean:
	rm -rf build/pair_engine build/associator build/bench build/ci build/signoff build/handoff
