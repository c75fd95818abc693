# ============================================================================
# config.mk  Flow settings of the Platte-SAE block
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = platte_sae
export DESIGN_NICKNAME = platte_sae
export PLATFORM        = ihp-sg13g2

VERILOG_FILES_LISTED := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(VERILOG_FILES_LISTED))
export SDC_FILE       = $(PROJECT_ROOT)/flow/constraints/func.sdc
export FARROW_ORDER  ?= 2
export VERILOG_TOP_PARAMS = FARROW_ORDER $(FARROW_ORDER)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_LIBS      = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
# The SRAM has no -40 C view, so the fast corner takes its -55 C one.
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695

# ----------------------------------------------------------------------------
# Threads
# ----------------------------------------------------------------------------
export NUM_CORES ?= 8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export CORE_UTILIZATION   ?= 52
export CORE_ASPECT_RATIO  ?= 1.5
export CORE_MARGIN        ?= 20.0
export MACRO_COLUMN_X     ?= 150.0
export MACRO_CHANNEL      ?= 90.0
export MACRO_HALO         ?= 10.0
export REGISTER_ROW_DEPTH ?= 25.0
export LANE_CAPTURE_DEPTH ?= 40.0
export LANE_REGION_MARGIN ?= 20.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY       ?= 0.62
export HOLD_SLACK_MARGIN   ?= 0.05
export SETUP_SLACK_MARGIN  ?= 0.0
export MAX_UTILIZATION_PCT ?= 60

# One tie cell serves at most the library's default_max_fanout of loads, all
# within the reach of the first load.
export TIE_FANOUT          ?= 8
export TIE_REACH           ?= 30.0
