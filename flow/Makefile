# ============================================================================
# Makefile  implementation flow stages of one design
# ============================================================================

DESIGN           ?= pair_engine
THREADS          ?= 4
ROUTE_THREADS    ?= 8
ROUTE_ITERATIONS ?= 64
ROUTE_ANTENNA_ROUNDS ?= 3

FLOW_DIR    := flow
DESIGN_DIR  := $(FLOW_DIR)/$(DESIGN)
BUILD_DIR   ?= build/$(DESIGN)
STAMP_DIR   := $(BUILD_DIR)/stamps
LOG_DIR     := $(BUILD_DIR)/logs
REPORT_DIR  := $(BUILD_DIR)/reports
VIEW_DIR    ?= $(BUILD_DIR)/views

PYTHON   ?= python3
YOSYS    ?= yosys
OPENROAD ?= openroad

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PDK_ROOT     ?= /opt/pdk
PLATFORM_DIR ?= /opt/orfs/flow/platforms/sky130hd
LIB_DIR      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RCX_DIR      := $(PDK_ROOT)/sky130A/libs.tech/openlane

TECH_LEF  := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF  := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
TT_LIB    := $(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
SLOW_LIB  := $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB  := $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
RCX_MAX   := $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
RCX_NOM   := $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
RCX_MIN   := $(RCX_DIR)/rules.openrcx.sky130A.min.calibre
CELL_GDS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map

TAP_CELL         := sky130_fd_sc_hd__tapvpwrvgnd_1
TIE_CELL         := sky130_fd_sc_hd__conb_1
ABC_DRIVER_CELL  := sky130_fd_sc_hd__buf_1
ABC_LOAD_FF      := 5
DONT_USE_CELLS   := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* \
                    sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

include $(DESIGN_DIR)/config.mk

DESIGN_CONFIG := $(wildcard $(DESIGN_DIR)/config.mk $(DESIGN_DIR)/config.tcl)
DESIGN_HOOKS  := $(wildcard $(DESIGN_DIR)/floorplan.py $(DESIGN_DIR)/floorplan.tcl \
                   $(DESIGN_DIR)/pins.py $(DESIGN_DIR)/point_pins.txt $(DESIGN_DIR)/pdn.tcl) $(EXTRA_HOOKS)
MACRO_VIEWS   := $(sort $(MACRO_LEFS) $(MACRO_SLOW_LIBS) $(MACRO_FAST_LIBS) $(MACRO_TT_LIBS))
LAYER_RC      := $(BUILD_DIR)/layer_rc.tcl
COMMON_TCL    := $(FLOW_DIR)/scripts/open.tcl $(FLOW_DIR)/scripts/checks.tcl
# Run-time copies of macro views in the build folder: every stage needs
# them, and an ECO's build folder starts without them
BUILD_MACROS  := $(filter $(BUILD_DIR)/%,$(MACRO_VIEWS))
TIMING_INPUTS := $(LAYER_RC) $(SDC_FILE) /opt/signoff/sdc.tcl

export DESIGN DESIGN_TOP DESIGN_DIR BUILD_DIR REPORT_DIR VIEW_DIR FLOW_DIR THREADS
export TECH_LEF CELL_LEF TT_LIB SLOW_LIB FAST_LIB LAYER_RC SDC_FILE
export TAP_CELL TIE_CELL ABC_DRIVER_CELL ABC_LOAD_FF DONT_USE_CELLS
export RTL_FILES CLOCK_PERIOD_NS PYTHON RCX_MAX RCX_NOM RCX_MIN ROUTE_ITERATIONS ROUTE_ANTENNA_ROUNDS

OPENROAD_RUN := $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
PYTHON_RUN   := $(OPENROAD) -python -no_splash -exit -threads $(THREADS)
ROUTE_RUN    := THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS)
STAMP        := $(PYTHON) $(FLOW_DIR)/tools/stamp.py
CHECK_LOG    := $(PYTHON) $(FLOW_DIR)/tools/check_log.py

ifeq ($(.DEFAULT_GOAL),)
.DEFAULT_GOAL := place
endif

.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan pdn place cts grt route repair repair_2 repair_3 eco fill final gds views ci image route_image pictures grt_pictures handoff_sdc clean-design

$(BUILD_DIR) $(STAMP_DIR) $(LOG_DIR) $(REPORT_DIR) $(VIEW_DIR):
	mkdir -p $@

# Layer RC from the kit's extraction rules
$(LAYER_RC): FORCE | $(BUILD_DIR)
	$(PYTHON) $(FLOW_DIR)/tools/layer_rc.py --slow $(RCX_MAX) --typical $(RCX_NOM) --fast $(RCX_MIN) --out $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes. Its stamp is
# rewritten only then, so fresh checkouts with new file dates rebuild nothing.

# 1 synthesis
$(STAMP_DIR)/1_synth: FORCE | $(STAMP_DIR)
	$(STAMP) $@ $(RTL_FILES) $(DESIGN_CONFIG) $(FLOW_DIR)/scripts/synth.tcl \
	  $(FLOW_DIR)/scripts/abc_delay.script $(MACRO_VIEWS) \
	  --value "RTL_FILES=$(RTL_FILES)" --value "DONT_USE_CELLS=$(DONT_USE_CELLS)"

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/1_synth | $(LOG_DIR) $(REPORT_DIR)
	STAGE_OUT=$@ $(YOSYS) -q -l $(LOG_DIR)/1_synth.log -c $(FLOW_DIR)/scripts/synth.tcl

# stage_rule NAME, INPUT, SCRIPT, RUNNER, EXTRA INPUTS, THREADS, SETTINGS
# One session reads INPUT and writes build/DESIGN/NAME.odb.
define stage_rule
$(STAMP_DIR)/$(1): $(2) $(LAYER_RC) $(BUILD_MACROS) FORCE | $(STAMP_DIR)
	$(STAMP) $$@ $(2) $(DESIGN_CONFIG) $(COMMON_TCL) $(3) $(5) $(MACRO_VIEWS) \
	  --value "THREADS=$(or $(6),$(THREADS))" $(foreach setting,$(7),--value "$(setting)")

# A stage that stops with PIN ACCESS RERUN has noted the cells to route
# again (repair.tcl) and runs once more. The note belongs to that run
# alone: one left from an earlier run made the top's route 11 route six
# more nets than the same stage from an empty build folder.
$(BUILD_DIR)/$(1).odb: $(STAMP_DIR)/$(1) | $(LOG_DIR) $(REPORT_DIR)
	rm -f $(BUILD_DIR)/$(1)_pin_access.txt
	STAGE_IN=$(2) STAGE_OUT=$$@ STAGE=$(1) $(4) $(3) > $(LOG_DIR)/$(1).log 2>&1 \
	  || { grep -q "PIN ACCESS RERUN" $(LOG_DIR)/$(1).log && mv $(LOG_DIR)/$(1).log $(LOG_DIR)/$(1).first.log \
	       && STAGE_IN=$(2) STAGE_OUT=$$@ STAGE=$(1) $(4) $(3) > $(LOG_DIR)/$(1).log 2>&1; } \
	  || { tail -n 30 $(LOG_DIR)/$(1).log; exit 1; }
	$(CHECK_LOG) $(LOG_DIR)/$(1).log
endef

# Extraction of a stage's database at one corner. keep_spef.py keeps the old
# SPEF where the new one differs only in its date, so that a fresh checkout
# beside a kept build folder rebuilds no stage stamped with it.
define extract_rule
$$(BUILD_DIR)/$(1).%.spef: $$(BUILD_DIR)/$(1).odb $$(FLOW_DIR)/scripts/extract.tcl | $$(LOG_DIR)
	STAGE_IN=$$< EXTRACT_RULES=$$(EXTRACT_RULES_$$*) EXTRACT_OUT=$$@.new \
	  $$(OPENROAD_RUN) $$(FLOW_DIR)/scripts/extract.tcl > $$(LOG_DIR)/$(1)_extract_$$*.log 2>&1 \
	  || { tail -n 30 $$(LOG_DIR)/$(1)_extract_$$*.log; exit 1; }
	$$(CHECK_LOG) $$(LOG_DIR)/$(1)_extract_$$*.log
	$$(PYTHON) $$(FLOW_DIR)/tools/keep_spef.py $$@.new $$@
endef

# The repair stage reads the extraction of the routed layout
ROUTE_SPEFS := $(BUILD_DIR)/5_3_route.ss.spef $(BUILD_DIR)/5_3_route.tt.spef $(BUILD_DIR)/5_3_route.ff.spef

$(eval $(call stage_rule,2_floorplan,$(BUILD_DIR)/1_synth.v,$(FLOW_DIR)/scripts/floorplan.py,$(PYTHON_RUN),$(DESIGN_HOOKS) $(FLOW_DIR)/scripts/scan.py))
$(eval $(call stage_rule,3_pdn,$(BUILD_DIR)/2_floorplan.odb,$(FLOW_DIR)/scripts/pdn.tcl,$(OPENROAD_RUN),$(DESIGN_HOOKS)))
$(eval $(call stage_rule,4_1_global_place,$(BUILD_DIR)/3_pdn.odb,$(FLOW_DIR)/scripts/global_place.tcl,$(OPENROAD_RUN),$(TIMING_INPUTS)))
$(eval $(call stage_rule,4_2_scan,$(BUILD_DIR)/4_1_global_place.odb,$(FLOW_DIR)/scripts/scan.py,$(PYTHON_RUN),))
$(eval $(call stage_rule,4_place,$(BUILD_DIR)/4_2_scan.odb,$(FLOW_DIR)/scripts/place.tcl,$(OPENROAD_RUN),$(TIMING_INPUTS) $(FLOW_DIR)/scripts/geometry.tcl))
$(eval $(call stage_rule,5_1_cts,$(BUILD_DIR)/4_place.odb,$(FLOW_DIR)/scripts/cts.tcl,$(OPENROAD_RUN),$(TIMING_INPUTS) $(FLOW_DIR)/scripts/geometry.tcl $(wildcard $(DESIGN_DIR)/clock_tree.tcl)))
$(eval $(call stage_rule,5_2_grt,$(BUILD_DIR)/5_1_cts.odb,$(FLOW_DIR)/scripts/grt.tcl,$(OPENROAD_RUN),$(TIMING_INPUTS)))
$(eval $(call stage_rule,5_3_route,$(BUILD_DIR)/5_2_grt.odb,$(FLOW_DIR)/scripts/route.tcl,$(ROUTE_RUN),$(TIMING_INPUTS),$(ROUTE_THREADS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_ANTENNA_ROUNDS=$(ROUTE_ANTENNA_ROUNDS)))
$(eval $(call stage_rule,5_4_repair,$(BUILD_DIR)/5_3_route.odb,$(FLOW_DIR)/scripts/repair.tcl,$(ROUTE_RUN),$(TIMING_INPUTS) $(FLOW_DIR)/scripts/clock_groups.tcl $(FLOW_DIR)/scripts/antenna_procs.tcl $(ROUTE_SPEFS),$(ROUTE_THREADS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_ANTENNA_ROUNDS=$(ROUTE_ANTENNA_ROUNDS)))
# A second ECO round reads the extraction of the first, since the nets
# that the first round made were sized on an estimate.
REPAIR_SPEFS := $(BUILD_DIR)/5_4_repair.ss.spef $(BUILD_DIR)/5_4_repair.tt.spef $(BUILD_DIR)/5_4_repair.ff.spef
$(eval $(call stage_rule,5_4_repair_2,$(BUILD_DIR)/5_4_repair.odb,$(FLOW_DIR)/scripts/repair.tcl,$(ROUTE_RUN),$(TIMING_INPUTS) $(FLOW_DIR)/scripts/clock_groups.tcl $(FLOW_DIR)/scripts/antenna_procs.tcl $(REPAIR_SPEFS),$(ROUTE_THREADS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_ANTENNA_ROUNDS=$(ROUTE_ANTENNA_ROUNDS)))
# A last round (repair_last.tcl) reads the second round's extraction, with
# the SDC read after it and, where REPAIR_LAST_VIEWS names a folder, the
# routed views of the blocks in place of those in ENGINE_VIEWS, as sign-off
# reads them. Its changed nets take the antenna rounds in a stage of their
# own (antenna.tcl), and the nets that either stage's route left in
# violation are routed anew in a third (route_clean.tcl).
REPAIR_2_SPEFS := $(BUILD_DIR)/5_4_repair_2.ss.spef $(BUILD_DIR)/5_4_repair_2.tt.spef $(BUILD_DIR)/5_4_repair_2.ff.spef
$(eval $(call extract_rule,5_4_repair_2))
REPAIR_LAST_VIEWS ?=
last_views = $(if $(REPAIR_LAST_VIEWS),$(subst $(ENGINE_VIEWS)/,$(REPAIR_LAST_VIEWS)/,$(1)),$(1))
LAST_LIBS := $(sort $(call last_views,$(MACRO_SLOW_LIBS) $(MACRO_FAST_LIBS) $(MACRO_TT_LIBS)))
LAST_ENV  := MACRO_SLOW_LIBS="$(call last_views,$(MACRO_SLOW_LIBS))" MACRO_FAST_LIBS="$(call last_views,$(MACRO_FAST_LIBS))" \
  MACRO_TT_LIBS="$(call last_views,$(MACRO_TT_LIBS))"
$(eval $(call stage_rule,5_4_repair_3,$(BUILD_DIR)/5_4_repair_2.odb,$(FLOW_DIR)/scripts/repair_last.tcl,$(LAST_ENV) $(ROUTE_RUN),$(TIMING_INPUTS) $(FLOW_DIR)/scripts/clock_groups.tcl $(DESIGN_DIR)/repair_last.tcl $(REPAIR_2_SPEFS) $(LAST_LIBS),$(ROUTE_THREADS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) LAST_LIBS=$(LAST_LIBS)))
$(STAMP_DIR)/5_4_repair_3: $(REPAIR_2_SPEFS)
$(eval $(call stage_rule,5_4_antenna,$(BUILD_DIR)/5_4_repair_3.odb,$(FLOW_DIR)/scripts/antenna.tcl,$(ROUTE_RUN),$(TIMING_INPUTS) $(FLOW_DIR)/scripts/antenna_procs.tcl,$(ROUTE_THREADS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_ANTENNA_ROUNDS=$(ROUTE_ANTENNA_ROUNDS)))
# Nets that either route left in violation are routed anew (route_clean.tcl)
CLEAN_REPORTS := $(REPORT_DIR)/5_4_repair_3_drc.rpt $(REPORT_DIR)/5_4_antenna_drc.rpt
$(eval $(call stage_rule,5_4_clean,$(BUILD_DIR)/5_4_antenna.odb,$(FLOW_DIR)/scripts/route_clean.tcl,CLEAN_REPORTS="$(CLEAN_REPORTS)" $(ROUTE_RUN),$(TIMING_INPUTS),$(ROUTE_THREADS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)))

# ROUTE_REPAIR=0 fills the routed database as it stands, 1 after one ECO
# round, 2 after two and 3 after the last round, its antenna stage and the
# nets routed anew
ROUTE_REPAIR ?= 1
FILL_INPUT   := $(BUILD_DIR)/$(if $(filter 3,$(ROUTE_REPAIR)),5_4_clean,$(if $(filter 2,$(ROUTE_REPAIR)),5_4_repair_2,$(if $(filter 1,$(ROUTE_REPAIR)),5_4_repair,5_3_route))).odb

# ECO on a frozen routed database
# With ECO_BASE naming the frozen design's build folder, the build folder
# holds the change: the patched sources' synthesis, then the ECO stage on
# the frozen final database and its extraction, whose result is filled and
# finished as a routed design is. ECO_STAGE=netlist copies the changed
# logic cones into the database (eco.py), and ECO_STAGE=repair repairs
# what the new views of the blocks inside it break (repair_last.tcl).
ECO_BASE  ?=
ECO_STAGE ?= netlist
ifneq ($(ECO_BASE),)
FILL_INPUT := $(BUILD_DIR)/$(if $(filter netlist,$(ECO_STAGE)),7_eco_antenna_4,7_eco_antenna).odb
ECO_FROZEN := $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.ss.spef $(ECO_BASE)/6_final.tt.spef $(ECO_BASE)/6_final.ff.spef

$(BUILD_DIR)/%_synth.json: $(BUILD_DIR)/%_synth.v
	$(YOSYS) -q -p "read_verilog $<; write_json $@"

$(BUILD_DIR)/frozen_synth.json: $(ECO_BASE)/1_synth.v | $(BUILD_DIR)
	$(YOSYS) -q -p "read_verilog $<; write_json $@"

ifeq ($(ECO_STAGE),netlist)
$(STAMP_DIR)/7_eco: $(ECO_FROZEN) $(BUILD_DIR)/1_synth.v $(LAYER_RC) $(BUILD_MACROS) FORCE | $(STAMP_DIR)
	$(STAMP) $@ $(ECO_FROZEN) $(ECO_BASE)/1_synth.v $(BUILD_DIR)/1_synth.v $(DESIGN_CONFIG) $(COMMON_TCL) \
	  $(FLOW_DIR)/scripts/eco.py $(FLOW_DIR)/scripts/eco_route.tcl $(TIMING_INPUTS) $(MACRO_VIEWS) \
	  --value "THREADS=$(ROUTE_THREADS)" --value "ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)" \
	  --value "ROUTE_ANTENNA_ROUNDS=$(ROUTE_ANTENNA_ROUNDS)"

$(BUILD_DIR)/7_eco.odb: $(STAMP_DIR)/7_eco $(BUILD_DIR)/1_synth.json $(BUILD_DIR)/frozen_synth.json | $(LOG_DIR) $(REPORT_DIR)
	STAGE_IN=$(ECO_BASE)/6_final.odb STAGE_OUT=$@ STAGE=7_eco ECO_SPEF_BASE=$(ECO_BASE)/6_final \
	  ECO_JSON=$(BUILD_DIR)/1_synth.json ECO_FROZEN_JSON=$(BUILD_DIR)/frozen_synth.json \
	  $(OPENROAD) -python -no_splash -exit -threads $(ROUTE_THREADS) $(FLOW_DIR)/scripts/eco.py \
	  > $(LOG_DIR)/7_eco.log 2>&1 || { tail -n 30 $(LOG_DIR)/7_eco.log; exit 1; }
	$(CHECK_LOG) $(LOG_DIR)/7_eco.log

# The routed patch takes a repair round on its own extraction, as the
# route stage's result does
ECO_SPEFS := $(BUILD_DIR)/7_eco.ss.spef $(BUILD_DIR)/7_eco.tt.spef $(BUILD_DIR)/7_eco.ff.spef

$(eval $(call extract_rule,7_eco))

# Its global route's overflow is left to the routed wires (repair.tcl), and
# its antenna rounds run in a stage of their own (antenna.tcl).
$(eval $(call stage_rule,7_eco_repair,$(BUILD_DIR)/7_eco.odb,$(FLOW_DIR)/scripts/repair.tcl,ROUTE_ANTENNA_ROUNDS=0 REPAIR_ALLOW_CONGESTION=1 $(ROUTE_RUN),$(TIMING_INPUTS) $(FLOW_DIR)/scripts/clock_groups.tcl $(FLOW_DIR)/scripts/antenna_procs.tcl $(ECO_SPEFS),$(ROUTE_THREADS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_ANTENNA_ROUNDS=0 REPAIR_ALLOW_CONGESTION=1))
$(STAMP_DIR)/7_eco_repair: $(ECO_SPEFS)

# A second round reads the extraction of the first round's routed
# database, since the first round judged the nets that it changed on the
# placement estimate. On the engine's ECO the first round ended at
# +1.349 ns on that estimate and at -0.803 ns on the extraction of its own
# routed wires: frozen gates of the matrix's quality rows now drove
# detoured wires of 0.18 to 0.19 pF with 2.3 to 2.7 ns of slew at ss. The
# antenna rounds follow both repair rounds.
ECO_REPAIR_SPEFS := $(BUILD_DIR)/7_eco_repair.ss.spef $(BUILD_DIR)/7_eco_repair.tt.spef $(BUILD_DIR)/7_eco_repair.ff.spef
$(eval $(call extract_rule,7_eco_repair))
$(eval $(call stage_rule,7_eco_repair_2,$(BUILD_DIR)/7_eco_repair.odb,$(FLOW_DIR)/scripts/repair.tcl,ROUTE_ANTENNA_ROUNDS=0 REPAIR_ALLOW_CONGESTION=1 $(ROUTE_RUN),$(TIMING_INPUTS) $(FLOW_DIR)/scripts/clock_groups.tcl $(FLOW_DIR)/scripts/antenna_procs.tcl $(ECO_REPAIR_SPEFS),$(ROUTE_THREADS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_ANTENNA_ROUNDS=0 REPAIR_ALLOW_CONGESTION=1))
$(STAMP_DIR)/7_eco_repair_2: $(ECO_REPAIR_SPEFS)
$(eval $(call stage_rule,7_eco_antenna,$(BUILD_DIR)/7_eco_repair_2.odb,$(FLOW_DIR)/scripts/antenna.tcl,$(ROUTE_RUN),$(TIMING_INPUTS) $(FLOW_DIR)/scripts/antenna_procs.tcl,$(ROUTE_THREADS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_ANTENNA_ROUNDS=$(ROUTE_ANTENNA_ROUNDS)))

# The antenna stage routes its nets again, and on the engine's ECO some
# took detours: sign-off then found 64 pins over the slew limit at ss, the
# worst the output of _22463_ on net _16396_, one of the 70 nets with a new
# diode, at 3.04 ns and 180 fF (Pair Engine ECO, Run 1, section 11). A
# third repair round reads the antenna stage's extraction, and a second
# antenna stage takes the nets that it changed.
ECO_ANTENNA_SPEFS := $(BUILD_DIR)/7_eco_antenna.ss.spef $(BUILD_DIR)/7_eco_antenna.tt.spef $(BUILD_DIR)/7_eco_antenna.ff.spef
$(eval $(call extract_rule,7_eco_antenna))
$(eval $(call stage_rule,7_eco_repair_3,$(BUILD_DIR)/7_eco_antenna.odb,$(FLOW_DIR)/scripts/repair.tcl,ROUTE_ANTENNA_ROUNDS=0 REPAIR_ALLOW_CONGESTION=1 $(ROUTE_RUN),$(TIMING_INPUTS) $(FLOW_DIR)/scripts/clock_groups.tcl $(FLOW_DIR)/scripts/antenna_procs.tcl $(ECO_ANTENNA_SPEFS),$(ROUTE_THREADS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_ANTENNA_ROUNDS=0 REPAIR_ALLOW_CONGESTION=1))
$(STAMP_DIR)/7_eco_repair_3: $(ECO_ANTENNA_SPEFS)
$(eval $(call stage_rule,7_eco_antenna_2,$(BUILD_DIR)/7_eco_repair_3.odb,$(FLOW_DIR)/scripts/antenna.tcl,$(ROUTE_RUN),$(TIMING_INPUTS) $(FLOW_DIR)/scripts/antenna_procs.tcl,$(ROUTE_THREADS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_ANTENNA_ROUNDS=$(ROUTE_ANTENNA_ROUNDS)))

# Sign-off of the second antenna stage's result found 24 pins over the
# slew limit at ss on three nets that the third repair round had resized
# without a buffer, and the scan check found the patch's 12 registers
# outside the chains (Pair Engine ECO, Run 1, section 12). A last edit
# stage (eco_finish.py) buffers the nets over the slew target on that
# stage's extraction and stitches the new registers into the frozen
# chains, and a third antenna stage takes the nets that it changed.
ECO_ANTENNA_2_SPEFS := $(BUILD_DIR)/7_eco_antenna_2.ss.spef $(BUILD_DIR)/7_eco_antenna_2.tt.spef $(BUILD_DIR)/7_eco_antenna_2.ff.spef
ECO_CHAINS := $(ECO_BASE)/reports/scan_chains.rpt
ROUTE_PYTHON_RUN := THREADS=$(ROUTE_THREADS) $(OPENROAD) -python -no_splash -exit -threads $(ROUTE_THREADS)
$(eval $(call extract_rule,7_eco_antenna_2))
$(eval $(call stage_rule,7_eco_finish,$(BUILD_DIR)/7_eco_antenna_2.odb,$(FLOW_DIR)/scripts/eco_finish.py,ECO_CHAINS=$(ECO_CHAINS) $(ROUTE_PYTHON_RUN),$(TIMING_INPUTS) $(FLOW_DIR)/scripts/scan.py $(ECO_CHAINS) $(ECO_ANTENNA_2_SPEFS),$(ROUTE_THREADS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)))
$(STAMP_DIR)/7_eco_finish: $(ECO_ANTENNA_2_SPEFS)
$(eval $(call stage_rule,7_eco_antenna_3,$(BUILD_DIR)/7_eco_finish.odb,$(FLOW_DIR)/scripts/antenna.tcl,$(ROUTE_RUN),$(TIMING_INPUTS) $(FLOW_DIR)/scripts/antenna_procs.tcl,$(ROUTE_THREADS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_ANTENNA_ROUNDS=$(ROUTE_ANTENNA_ROUNDS)))

# The last edit stage's changed nets took detours too: sign-off of its
# result found a new register's net at 1,896 um of wire where it had 562
# um, 434 fF and 3.41 ns at ss, and group buffers behind a weak driver's
# detoured trunk (Pair Engine ECO, Run 1, section 13). A slew stage
# (eco_slew.py) on the third antenna stage's extraction buffers the nets
# over the target again, each with a strong buffer beside its driver, and
# a fourth antenna stage follows.
ECO_ANTENNA_3_SPEFS := $(BUILD_DIR)/7_eco_antenna_3.ss.spef $(BUILD_DIR)/7_eco_antenna_3.tt.spef $(BUILD_DIR)/7_eco_antenna_3.ff.spef
$(eval $(call extract_rule,7_eco_antenna_3))
$(eval $(call stage_rule,7_eco_slew,$(BUILD_DIR)/7_eco_antenna_3.odb,$(FLOW_DIR)/scripts/eco_slew.py,$(ROUTE_PYTHON_RUN),$(TIMING_INPUTS) $(FLOW_DIR)/scripts/eco_finish.py $(FLOW_DIR)/scripts/scan.py $(ECO_ANTENNA_3_SPEFS),$(ROUTE_THREADS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)))
$(STAMP_DIR)/7_eco_slew: $(ECO_ANTENNA_3_SPEFS)
$(eval $(call stage_rule,7_eco_antenna_4,$(BUILD_DIR)/7_eco_slew.odb,$(FLOW_DIR)/scripts/antenna.tcl,$(ROUTE_RUN),$(TIMING_INPUTS) $(FLOW_DIR)/scripts/antenna_procs.tcl,$(ROUTE_THREADS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_ANTENNA_ROUNDS=$(ROUTE_ANTENNA_ROUNDS)))
else
# The round starts from the frozen final database without its fillers, in
# a stage of its own (unfill.tcl); the frozen extraction stands for it.
UNFILL_SPEFS := $(BUILD_DIR)/7_eco_unfill.ss.spef $(BUILD_DIR)/7_eco_unfill.tt.spef $(BUILD_DIR)/7_eco_unfill.ff.spef
$(eval $(call stage_rule,7_eco_unfill,$(ECO_BASE)/6_final.odb,$(FLOW_DIR)/scripts/unfill.tcl,$(OPENROAD_RUN),))
$(BUILD_DIR)/7_eco_unfill.%.spef: $(ECO_BASE)/6_final.%.spef | $(BUILD_DIR)
	ln -sfn $(CURDIR)/$< $@
$(STAMP_DIR)/7_eco: $(UNFILL_SPEFS)
# The round is the frozen top's last round (repair_last.tcl), with the new
# views of the blocks, which ENGINE_VIEWS names, and its antenna rounds
# follow in a stage of their own. LAST_KEEP_ROUTED=1 keeps the wire length
# bound off the nets that keep their routes (see the script).
$(eval $(call stage_rule,7_eco,$(BUILD_DIR)/7_eco_unfill.odb,$(FLOW_DIR)/scripts/repair_last.tcl,LAST_KEEP_ROUTED=1 $(ROUTE_RUN),$(TIMING_INPUTS) $(FLOW_DIR)/scripts/clock_groups.tcl $(DESIGN_DIR)/repair_last.tcl $(UNFILL_SPEFS),$(ROUTE_THREADS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) LAST_KEEP_ROUTED=1))
$(eval $(call stage_rule,7_eco_antenna,$(BUILD_DIR)/7_eco.odb,$(FLOW_DIR)/scripts/antenna.tcl,$(ROUTE_RUN),$(TIMING_INPUTS) $(FLOW_DIR)/scripts/antenna_procs.tcl,$(ROUTE_THREADS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_ANTENNA_ROUNDS=$(ROUTE_ANTENNA_ROUNDS)))
endif
endif
$(eval $(call stage_rule,5_5_fill,$(FILL_INPUT),$(FLOW_DIR)/scripts/fill.tcl,$(OPENROAD_RUN),))
$(eval $(call stage_rule,6_final,$(BUILD_DIR)/5_5_fill.odb,$(FLOW_DIR)/scripts/final.tcl,$(OPENROAD_RUN),$(TIMING_INPUTS)))

# Extraction of the routed layout, which the repair stage reads
$(STAMP_DIR)/5_4_repair: $(ROUTE_SPEFS)
$(STAMP_DIR)/5_4_repair_2: $(REPAIR_SPEFS)

$(eval $(call extract_rule,5_4_repair))

$(eval $(call extract_rule,5_3_route))

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn:       $(BUILD_DIR)/3_pdn.odb
place:     $(BUILD_DIR)/4_place.odb
cts:       $(BUILD_DIR)/5_1_cts.odb
grt:       $(BUILD_DIR)/5_2_grt.odb
route:     $(BUILD_DIR)/5_3_route.odb
repair:    $(BUILD_DIR)/5_4_repair.odb
repair_2:  $(BUILD_DIR)/5_4_repair_2.odb
repair_3:  $(BUILD_DIR)/5_4_repair_3.odb
fill:      $(BUILD_DIR)/5_5_fill.odb
eco:       $(BUILD_DIR)/7_eco.odb
final:     $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds $(REPORT_DIR)/6_final_setup.rpt

# Extraction
# One SPEF a corner with the kit's OpenRCX rules, as sign-off extracts.
FINAL_SPEFS := $(BUILD_DIR)/6_final.ss.spef $(BUILD_DIR)/6_final.tt.spef $(BUILD_DIR)/6_final.ff.spef
EXTRACT_RULES_ss := $(RCX_MAX)
EXTRACT_RULES_tt := $(RCX_NOM)
EXTRACT_RULES_ff := $(RCX_MIN)

$(eval $(call extract_rule,6_final))

$(REPORT_DIR)/6_final_setup.rpt: $(FINAL_SPEFS) $(FLOW_DIR)/scripts/final_report.tcl | $(LOG_DIR)
	STAGE_IN=$(BUILD_DIR)/6_final.odb $(OPENROAD_RUN) $(FLOW_DIR)/scripts/final_report.tcl \
	  > $(LOG_DIR)/6_final_report.log 2>&1 || { tail -n 30 $(LOG_DIR)/6_final_report.log; exit 1; }
	$(CHECK_LOG) $(LOG_DIR)/6_final_report.log

# Stream
# The final stage writes the DEF beside its database.
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(FLOW_DIR)/scripts/stream.py $(MACRO_GDS) | $(LOG_DIR)
	STREAM_DEF=$(BUILD_DIR)/6_final.def STREAM_OUT=$@ CELL_GDS=$(CELL_GDS) LAYER_MAP=$(LAYER_MAP) \
	  MACRO_LEFS="$(MACRO_LEFS)" MACRO_GDS="$(MACRO_GDS)" \
	  DESIGN_TOP=$(DESIGN_TOP) klayout -zz -r $(FLOW_DIR)/scripts/stream.py > $(LOG_DIR)/6_final_gds.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/6_final_gds.log; exit 1; }

gds: $(BUILD_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Views for the level above
# ----------------------------------------------------------------------------

VIEW_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_SOURCE  ?= 4_place

VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)

VIEW_INPUTS := $(BUILD_DIR)/$(VIEW_SOURCE).odb $(if $(filter 6_final,$(VIEW_SOURCE)),$(FINAL_SPEFS))

VIEW_STAMP := $(STAMP_DIR)/$(notdir $(VIEW_DIR))

$(VIEW_STAMP): $(VIEW_INPUTS) $(LAYER_RC) FORCE | $(STAMP_DIR)
	$(STAMP) $@ $(VIEW_INPUTS) $(TIMING_INPUTS) $(DESIGN_CONFIG) $(COMMON_TCL) \
	  $(FLOW_DIR)/scripts/views.tcl $(FLOW_DIR)/tools/lef_antenna.py --value "VIEW_CORNERS=$(VIEW_CORNERS)" \
	  --value "VIEW_SOURCE=$(VIEW_SOURCE)"

$(VIEW_DIR)/$(DESIGN).lef $(VIEW_LIBS) &: $(VIEW_STAMP) | $(VIEW_DIR) $(LOG_DIR)
	for corner in abstract $(VIEW_CORNERS); do \
	  STAGE_IN=$(BUILD_DIR)/$(VIEW_SOURCE).odb VIEW_SOURCE=$(VIEW_SOURCE) VIEW_CORNER=$$corner \
	    $(OPENROAD_RUN) $(FLOW_DIR)/scripts/views.tcl > $(LOG_DIR)/views_$$corner.log 2>&1 \
	    || { tail -n 30 $(LOG_DIR)/views_$$corner.log; exit 1; }; \
	done

# The routed level's GDS and netlist go beside its views
VIEW_LAYOUT := $(if $(filter 6_final,$(VIEW_SOURCE)),$(VIEW_DIR)/$(DESIGN).gds $(VIEW_DIR)/$(DESIGN).v)

$(VIEW_DIR)/$(DESIGN).gds: $(BUILD_DIR)/6_final.gds | $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(DESIGN).v: $(BUILD_DIR)/6_final.odb | $(VIEW_DIR)
	cp $(BUILD_DIR)/6_final.v $@

views: $(VIEW_DIR)/$(DESIGN).lef $(VIEW_LIBS) $(VIEW_LAYOUT)

# The SDC of each sign-off mode with its port budgets resolved on the
# routed tree, for the level above
HANDOFF_SDCS := $(VIEW_DIR)/$(DESIGN)_func.sdc $(VIEW_DIR)/$(DESIGN)_shift.sdc

$(VIEW_DIR)/$(DESIGN)_%.sdc: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.ss.spef $(SDC_FILE) \
    $(FLOW_DIR)/scripts/handoff_sdc.tcl | $(VIEW_DIR) $(LOG_DIR)
	STAGE_IN=$< SIGNOFF_MODE=$* SDC_OUT=$@ $(OPENROAD_RUN) $(FLOW_DIR)/scripts/handoff_sdc.tcl \
	  > $(LOG_DIR)/handoff_sdc_$*.log 2>&1 || { tail -n 30 $(LOG_DIR)/handoff_sdc_$*.log; exit 1; }
	$(CHECK_LOG) $(LOG_DIR)/handoff_sdc_$*.log

handoff_sdc: $(HANDOFF_SDCS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Synthesis through global placement and scan stitching, then the design
# checks on that database. Any finding stops the target.

ci: $(BUILD_DIR)/4_2_scan.odb $(LAYER_RC) | $(LOG_DIR)
	STAGE_IN=$(BUILD_DIR)/4_2_scan.odb $(OPENROAD_RUN) $(FLOW_DIR)/scripts/ci.tcl \
	  > $(LOG_DIR)/ci.log 2>&1 || { tail -n 30 $(LOG_DIR)/ci.log; exit 1; }
	$(CHECK_LOG) $(LOG_DIR)/ci.log
	@echo "ci: $(DESIGN) passed"

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

IMAGE_STAGE ?= 4_place
IMAGE_WIDTH ?= 300

$(BUILD_DIR)/$(IMAGE_STAGE).png: $(BUILD_DIR)/$(IMAGE_STAGE).odb | $(LOG_DIR)
	echo 'read_db $<; write_def $(BUILD_DIR)/$(IMAGE_STAGE).def' > $(BUILD_DIR)/image.tcl
	$(OPENROAD_RUN) $(BUILD_DIR)/image.tcl > $(LOG_DIR)/image.log 2>&1
	IMAGE_DEF=$(BUILD_DIR)/$(IMAGE_STAGE).def IMAGE_OUT=$@ IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  klayout -zz -r $(FLOW_DIR)/scripts/image.py >> $(LOG_DIR)/image.log 2>&1

image: $(BUILD_DIR)/$(IMAGE_STAGE).png

# Cells coloured by unit on the final database, and congestion at global
# route, for the run records
$(BUILD_DIR)/6_final_units.png: $(BUILD_DIR)/6_final.odb $(FLOW_DIR)/scripts/unit_image.py | $(LOG_DIR)
	$(PYTHON_RUN) $(FLOW_DIR)/scripts/unit_image.py $< $@ > $(LOG_DIR)/unit_image.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/unit_image.log; exit 1; }

$(BUILD_DIR)/5_2_grt_congestion.png: $(BUILD_DIR)/5_2_grt.odb $(FLOW_DIR)/scripts/congestion_image.py \
    $(FLOW_DIR)/scripts/unit_image.py | $(LOG_DIR)
	$(PYTHON_RUN) $(FLOW_DIR)/scripts/congestion_image.py $< $@ > $(LOG_DIR)/congestion_image.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/congestion_image.log; exit 1; }

pictures: $(BUILD_DIR)/6_final_units.png $(BUILD_DIR)/5_2_grt_congestion.png

# The same two at global route, where an attempt is judged
$(BUILD_DIR)/5_2_grt_units.png: $(BUILD_DIR)/5_2_grt.odb $(FLOW_DIR)/scripts/unit_image.py | $(LOG_DIR)
	$(PYTHON_RUN) $(FLOW_DIR)/scripts/unit_image.py $< $@ > $(LOG_DIR)/unit_image_grt.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/unit_image_grt.log; exit 1; }

grt_pictures: $(BUILD_DIR)/5_2_grt_units.png $(BUILD_DIR)/5_2_grt_congestion.png

$(BUILD_DIR)/6_final_route.png: $(BUILD_DIR)/6_final.gds $(FLOW_DIR)/scripts/route_image.py | $(LOG_DIR)
	IMAGE_GDS=$< IMAGE_OUT=$@ IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  klayout -zz -r $(FLOW_DIR)/scripts/route_image.py > $(LOG_DIR)/route_image.log 2>&1

route_image: $(BUILD_DIR)/6_final_route.png

clean-design:
	rm -rf $(BUILD_DIR)
