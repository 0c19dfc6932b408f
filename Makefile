# ============================================================================
# Makefile  build, test and sign-off of the strip hit associator
# ============================================================================

THREADS ?= 4
FLOW    := $(MAKE) --no-print-directory -f flow/Makefile THREADS=$(THREADS)

.PHONY: all test ci model-check sizes bench engine top views clean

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

engine: engine-place engine-views

top: engine
	$(FLOW) DESIGN=associator place

clean:
	rm -rf build/pair_engine build/associator build/bench build/ci
