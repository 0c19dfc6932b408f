# ============================================================================
# Makefile  build, test and sign-off of the strip hit associator
# ============================================================================

THREADS ?= 4
# The flow's stages run one after another, also under make -j, which only
# runs the levels side by side.
FLOW    := $(MAKE) --no-print-directory -j1 -f flow/Makefile THREADS=$(THREADS)

.PHONY: all test ci model-check sizes bench engine top views handoff handoff-frozen handoff-eco signoff signoff-engine signoff-top signoff-engine-eco signoff-top-eco engine-early-views eco eco-engine eco-top eco-source clean

# These build in one folder, one target at a time
.NOTPARALLEL: engine handoff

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

# Both levels take the ECO stage on their routed wires. The engine's
# sign-off of its route 9 found 8 pins 0.05 ns over the slew limit, one
# over its capacitance limit and one hold miss of 3 ps at ff (Pair Engine
# Sign-off, Run 4). The top takes two antenna rounds after its detailed
# route, which left 147 nets over the rule and one after the rounds, and
# then the ECO for the slew, capacitance and hold misses that sign-off
# found there (Associator Route, Run 5), in two rounds: the nets that the
# first round makes are sized on an estimate, and on the top's left SRAM
# column such a net into an address pin routed to 0.369 pF, with 4.5 ns
# of slew at ss (Associator Route, Run 6). The ECO keeps unchanged cells
# where they are and routes only the nets it touched. A last round then
# repairs, on the second round's extraction and the engine's routed views,
# what sign-off and the project's checks found left (Release 1.0, Run 4).
ENGINE_FLOW := $(FLOW) DESIGN=pair_engine ROUTE_REPAIR=1
TOP_FLOW    := $(FLOW) DESIGN=associator ROUTE_REPAIR=3 ROUTE_ANTENNA_ROUNDS=2 \
  REPAIR_LAST_VIEWS=build/pair_engine/views

engine-%:
	$(ENGINE_FLOW) $*

top-%:
	$(TOP_FLOW) $*

# Views after the engine's clock tree, which the top is built against
engine-early-views:
	$(ENGINE_FLOW) VIEW_SOURCE=5_1_cts VIEW_DIR=build/pair_engine/views_cts views

engine: engine-final engine-views engine-early-views

top: engine
	$(TOP_FLOW) final

# ----------------------------------------------------------------------------
# Attempts at the engine's 50% start
# ----------------------------------------------------------------------------
# Each attempt builds the engine in a folder of its own up to the global
# route, where it is judged (Pair Engine Attempts records). Its settings are
# the engine's config.tcl with flow/pair_engine/attempts/start_50.tcl and
# the attempt's own file appended; an attempt with a patch of the same name
# builds from a copy of rtl/ with the patch applied.

ATTEMPT_DIR = build/pair_engine_$(1)

attempt-%:
	rm -rf $(call ATTEMPT_DIR,$*)/design $(call ATTEMPT_DIR,$*)/source
	mkdir -p $(call ATTEMPT_DIR,$*)/design
	cp flow/pair_engine/*.* $(call ATTEMPT_DIR,$*)/design/
	cat flow/pair_engine/attempts/start_50.tcl flow/pair_engine/attempts/$*.tcl >> $(call ATTEMPT_DIR,$*)/design/config.tcl
	if [ -f flow/pair_engine/attempts/$*.patch ]; then \
	  mkdir -p $(call ATTEMPT_DIR,$*)/source && cp -r rtl $(call ATTEMPT_DIR,$*)/source/ && \
	  patch -s -d $(call ATTEMPT_DIR,$*)/source -p1 --no-backup-if-mismatch -i $(CURDIR)/flow/pair_engine/attempts/$*.patch && \
	  sed 's#"rtl/#"$(call ATTEMPT_DIR,$*)/source/rtl/#' designs/pair_engine.json > $(call ATTEMPT_DIR,$*)/design.json; \
	else \
	  cp designs/pair_engine.json $(call ATTEMPT_DIR,$*)/design.json; \
	fi
	$(ENGINE_FLOW) DESIGN_DIR=$(call ATTEMPT_DIR,$*)/design BUILD_DIR=$(call ATTEMPT_DIR,$*)/build \
	  DESIGN_JSON=$(call ATTEMPT_DIR,$*)/design.json grt grt_pictures

# ----------------------------------------------------------------------------
# Late change
# ----------------------------------------------------------------------------
# The frozen sources stay as they are. The patches in eco/ apply, in the
# order of their names, to a copy under build/eco/source, which the ECO's
# synthesis, bench and sign-off read.

ECO_SOURCE := build/eco/source

# The ECO's levels build in folders of their own beside the frozen ones.
# The engine takes the changed cones into its frozen database; the top
# keeps its own and takes the new engine views, repaired where they break
# its timing.
ECO_ENGINE_FLOW := $(FLOW) DESIGN=pair_engine BUILD_DIR=build/pair_engine_eco \
  DESIGN_JSON=designs/pair_engine_eco.json ECO_BASE=build/pair_engine ECO_STAGE=netlist ROUTE_REPAIR=1
ECO_TOP_FLOW    := $(FLOW) DESIGN=associator BUILD_DIR=build/associator_eco \
  DESIGN_JSON=designs/associator_eco.json ECO_BASE=build/associator ECO_STAGE=repair \
  ENGINE_VIEWS=build/pair_engine_eco/views ENGINE_GDS=build/pair_engine_eco/views/pair_engine.gds \
  ROUTE_ANTENNA_ROUNDS=2

eco: eco-top

eco-engine: engine eco-source
	$(ECO_ENGINE_FLOW) final views

eco-top: top eco-engine
	$(ECO_TOP_FLOW) final

eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests $(ECO_SOURCE)/
	for patch in eco/*.patch; do \
	  patch -s -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each level, frozen and after the ECO, in a folder of its own: GDS, LEF,
# netlist, Liberty and SPEF a corner, and the SDC of each mode.

HANDOFF := build/handoff

define handoff_level
	$(1) VIEW_SOURCE=6_final views handoff_sdc
	rm -rf $(HANDOFF)/$(2) && mkdir -p $(HANDOFF)/$(2)
	cp $(3)/6_final.gds $(HANDOFF)/$(2)/$(4).gds
	cp $(3)/6_final.v $(HANDOFF)/$(2)/$(4).v
	cp $(3)/views/$(4).lef $(3)/views/$(4)_*.lib $(3)/views/$(4)_func.sdc $(3)/views/$(4)_shift.sdc $(HANDOFF)/$(2)/
	for corner in ss tt ff; do cp $(3)/6_final.$$corner.spef $(HANDOFF)/$(2)/$(4).$$corner.spef; done
endef

handoff: handoff-frozen handoff-eco
	ls -lR $(HANDOFF)

handoff-frozen: top
	$(call handoff_level,$(ENGINE_FLOW),pair_engine,build/pair_engine,pair_engine)
	$(call handoff_level,$(TOP_FLOW),associator,build/associator,associator)

handoff-eco: eco
	$(call handoff_level,$(ECO_ENGINE_FLOW),pair_engine_eco,build/pair_engine_eco,pair_engine)
	$(call handoff_level,$(ECO_TOP_FLOW),associator_eco,build/associator_eco,associator)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels from RTL to GDS, the sign-off command at each level with the
# release bars, then the project's own checks on the final databases and
# netlists, each level as soon as it is built. Within a part every step
# runs, and the part fails if any of them did. With make -j3 the top and
# the engine's ECO build side by side while the engine is signed off, and
# each top's part starts once the engine's part of its release has ended;
# -k lets the other parts run where one failed. SIGNOFF_THREADS sets the
# sign-off's cores, which share the machine with the builds.

SIGNOFF_OUT     := build/signoff
SIGNOFF_THREADS ?= $(THREADS)

# A part's summary is written whatever its result, so that the top's part
# can follow the engine's: the top's sign-off reads the engine's run of
# the same release (its levels check) and must not start before that run
# has ended. The part's own target then fails unless every step passed; a
# part that ends without a summary fails too.
SIGNOFF_PART     = rm -f $(SIGNOFF_OUT)/$(1).summary && { bash signoff/run_all.sh $(SIGNOFF_OUT) $(SIGNOFF_THREADS) $(1) || true; }
SIGNOFF_VERDICT  = grep -q ', 0 failed$$' $(SIGNOFF_OUT)/$(1).summary

signoff: signoff-engine signoff-top signoff-engine-eco signoff-top-eco
	cat $(foreach part,engine top engine_eco top_eco,$(SIGNOFF_OUT)/$(part).summary)

.PHONY: signoff-part-engine signoff-part-top signoff-part-engine-eco signoff-part-top-eco

signoff-part-engine: engine
	$(call SIGNOFF_PART,engine)

signoff-part-top: top signoff-part-engine
	$(call SIGNOFF_PART,top)

signoff-part-engine-eco: eco-engine
	$(call SIGNOFF_PART,engine_eco)

signoff-part-top-eco: eco-top signoff-part-engine-eco
	$(call SIGNOFF_PART,top_eco)

signoff-engine: signoff-part-engine
	$(call SIGNOFF_VERDICT,engine)

signoff-top: signoff-part-top
	$(call SIGNOFF_VERDICT,top)

signoff-engine-eco: signoff-part-engine-eco
	$(call SIGNOFF_VERDICT,engine_eco)

signoff-top-eco: signoff-part-top-eco
	$(call SIGNOFF_VERDICT,top_eco)

clean:
	rm -rf build/pair_engine build/associator build/bench build/ci build/signoff build/handoff
