# ============================================================================
# config.mk  associator top sources, constraints and macro views
# ============================================================================

DESIGN_TOP      := associator
DESIGN_JSON     := designs/associator.json
SDC_FILE        := constraints/associator.sdc
CLOCK_PERIOD_NS := 12.5

# RTL list of the design description, package first
RTL_FILES ?= $(shell $(PYTHON) $(FLOW_DIR)/tools/design_files.py $(DESIGN_JSON))

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The engine is a hardened partition and stays a black box in synthesis. The
# top is built against the engine's views after its clock tree, so that
# both levels can be built side by side and the top need not follow each
# later engine stage, and its GDS takes the routed engine's own. Sign-off
# and flat timing read the routed engine's views.

BLACKBOX_MODULES := pair_engine

SRAM_NAME    := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF     := $(BUILD_DIR)/macros/$(SRAM_NAME).lef
SRAM_LIB     := $(BUILD_DIR)/macros/$(SRAM_NAME).lib
ENGINE_VIEWS ?= build/pair_engine/views_cts
ENGINE_GDS   ?= build/pair_engine/views/pair_engine.gds

MACRO_LEFS      := $(SRAM_LEF) $(ENGINE_VIEWS)/pair_engine.lef
MACRO_SLOW_LIBS := $(SRAM_LIB) $(ENGINE_VIEWS)/pair_engine_ss_100C_1v60.lib
MACRO_FAST_LIBS := $(SRAM_LIB) $(ENGINE_VIEWS)/pair_engine_ff_n40C_1v95.lib
MACRO_TT_LIBS   := $(SRAM_LIB) $(ENGINE_VIEWS)/pair_engine_tt_025C_1v80.lib

MACRO_GDS       := $(SRAM_KIT)/gds/$(SRAM_NAME).gds $(ENGINE_GDS)

export BLACKBOX_MODULES MACRO_LEFS MACRO_SLOW_LIBS MACRO_FAST_LIBS MACRO_TT_LIBS

# The grid hook sources the read register placement
EXTRA_HOOKS := $(DESIGN_DIR)/read_registers.tcl

# Run-time SRAM views
# The kit's Liberty limits the address and mask pins to a 0.04 ns slew, which
# stops repair_design at the slow corner. The copy allows 0.20 ns there, and
# the SDC holds sign-off to its own limit. The kit's LEF has no antenna
# values, so the copy gives each input a gate area and the router protects
# the nets into the macro.
$(SRAM_LIB): $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -e 's/max_transition *: *0\.04 *;/max_transition : 0.20 ;/' $< > $@

$(SRAM_LEF): $(SRAM_KIT)/lef/$(SRAM_NAME).lef
	mkdir -p $(@D)
	sed -e 's/^VERSION 5\.4 ;/VERSION 5.7 ;/' \
	  -e '/^NAMESCASESENSITIVE/d' \
	  -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(STAMP_DIR)/1_synth $(STAMP_DIR)/2_floorplan: $(SRAM_LIB) $(SRAM_LEF)

# ----------------------------------------------------------------------------
# Global-route estimate
# ----------------------------------------------------------------------------
# Routes the placed top globally for congestion and slack with routed
# parasitics, without writing the database back.

$(REPORT_DIR)/4_place_grt_setup.rpt: $(BUILD_DIR)/4_place.odb $(DESIGN_DIR)/route_estimate.tcl | $(LOG_DIR) $(REPORT_DIR)
	STAGE_IN=$< $(OPENROAD_RUN) $(DESIGN_DIR)/route_estimate.tcl > $(LOG_DIR)/4_place_grt.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/4_place_grt.log; exit 1; }
	$(CHECK_LOG) $(LOG_DIR)/4_place_grt.log

.PHONY: estimate
estimate: $(REPORT_DIR)/4_place_grt_setup.rpt
