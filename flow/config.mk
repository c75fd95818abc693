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
# Release 1.0's die and core (um, lower-left and upper-right corners) are
# fixed, because the chip's floorplan holds the block's abstract. The planned
# utilization is only reported against the netlist before scan.
export DIE_AREA           ?= 0.0 0.0 1650.4 2455.605
export CORE_AREA          ?= 20.16 22.68 1630.08 2434.32
export CORE_UTILIZATION   ?= 52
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

# SRAM read flops farther than this (um) from their B_DOUT pin after global
# placement are moved to the pin
export READ_FLOP_REACH     ?= 80.0

# One tie cell serves at most the library's default_max_fanout of loads, all
# within the reach of the first load.
export TIE_FANOUT          ?= 8
export TIE_REACH           ?= 30.0

# Spare clusters stand on a staggered grid of this pitch (um), whose nodes lie
# at most one pitch (Manhattan) from any point. A core_clk or axi_clk
# register farther than SPARE_REACH from every cluster after the grid gets a
# cluster of its own, which leaves 20 um of the 120 um reach target for
# legalization. The register file and the AXI slave get up to four more each.
export SPARE_PITCH         ?= 100.0
export SPARE_REACH         ?= 100.0
export SPARE_UNITS         ?= u_regs u_axi_slave

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The floorplan sets the same layer range and its adjustments in the database.
export MIN_ROUTING_LAYER         ?= Metal2
export MAX_ROUTING_LAYER         ?= TopMetal1
export GRT_CONGESTION_ITERATIONS ?= 50
# Loads per net, the library's default_max_fanout
export ROUTE_MAX_FANOUT          ?= 8

# Margins (percent) on the slew and load limits for repair on the global
# route, which reads less than the extracted parasitics. At 20 and 25 (runs
# r08 and r09) sign-off still read 0.678 ns of slew against 0.5952 on two
# SRAM address pins and 302.6 fF against 300 on one flop, both nets that the
# global-route estimate had within the margins: sign-off's slow corner reads
# 1.12 times the nominal extracted capacitance, and coupling on long nets
# comes on top. Hence 40 on both (run r11).
export ROUTE_SLEW_MARGIN         ?= 40
export ROUTE_CAP_MARGIN          ?= 40

# Antenna margin: at 10 percent, 53 diodes after global routing left nets
# for three rounds of detailed routing, about 14 minutes each (run r07)
export ANTENNA_DIODE             ?= sg13g2_antennanp
export ANTENNA_ITERATIONS        ?= 5
export ANTENNA_RATIO_MARGIN      ?= 30
export ANTENNA_ROUTE_ROUNDS      ?= 3

# Decap cells break Metal1 spacing (M1.b) beside some cells, so only plain
# fill cells are placed, before detailed routing.
export FILL_CELLS                ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export DETAIL_ROUTE_ITERATIONS   ?= 64

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
KIT_DIR         = $(FLOW_HOME)/platforms/$(PLATFORM)
STREAM_TECH     = $(KIT_DIR)/sg13g2.lyt
STREAM_MAP      = $(KIT_DIR)/sg13g2.map
STREAM_LEFS     = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
STREAM_GDS      = $(KIT_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)

# The SRAM's GDS holds a few empty bit-cell placeholders.
STREAM_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export CTS_BUF_LIST         ?= sg13g2_buf_2 sg13g2_buf_4
export CTS_ROOT_BUF         ?= sg13g2_buf_16
export CTS_CLUSTER_SIZE     ?= 8
export CTS_CLUSTER_DIAMETER ?= 60
export CTS_BUF_DISTANCE     ?= 100
export CTS_SETUP_MARGIN     ?= 0.02
export CTS_HOLD_MARGIN      ?= 0.05
export RESET_TREE_BUF       ?= sg13g2_buf_4

# Trunk, spine and tap buffers
export TRUNK_BUF            ?= sg13g2_buf_16
export TAP_BUF              ?= sg13g2_buf_16
export READ_BUF             ?= sg13g2_buf_8
export GATE_FEED_BUF        ?= sg13g2_buf_8
export LANE_BUF             ?= sg13g2_buf_8
export LANE_INVERTER        ?= sg13g2_inv_4
export SPINE_PITCH          ?= 8.0

# Layers that the route guides hold the trunks and spines to
export TRUNK_LAYER          ?= Metal5
export SPINE_LAYER          ?= TopMetal1

# Sign-off holds clock pins to 150 ps at the typical corner, about 0.25 ns at
# the slow one after routing, which adds about 14% to the tree's estimate
# (run r24). A tree buffer whose loads exceed CLOCK_LEAF_SLEW (ns, slow
# corner, estimate) takes the next drive strength; a register or macro clock
# pin still over CLOCK_SLEW_LIMIT after the balance gets a buffer of its own.
# The flops of a spare leaf are grouped within SPARE_LEAF_REACH (um,
# Manhattan), each group on its own copy of the leaf buffer.
export SPARE_LEAF_REACH     ?= 120
export SLEW_BUF             ?= sg13g2_buf_4
export CLOCK_LEAF_SLEW      ?= 0.19
export CLOCK_SLEW_LIMIT     ?= 0.21

# Group balancing below the taps
export PAD_BUF              ?= sg13g2_buf_4
export PAD_DELAY            ?= 0.13
export BALANCE_ROUNDS       ?= 6

# Wire resistance (kohm/um) and capacitance (pF/um) of the trunks on Metal5
# and the spines on TopMetal1, both at double width, from the technology LEF
export TRUNK_H_RESISTANCE   ?= 2.6e-4
export TRUNK_H_CAPACITANCE  ?= 9.0e-5
export TRUNK_V_RESISTANCE   ?= 6.4e-6
export TRUNK_V_CAPACITANCE  ?= 1.2e-4
