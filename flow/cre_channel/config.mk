# =============================================================================
# config.mk
# Flow settings of the channel partition
# =============================================================================

export DESIGN_NAME     = cre_channel
export DESIGN_NICKNAME = cre_channel
export PLATFORM        = ihp-sg13g2

CRE_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
CRE_FLOW   = $(CRE_ROOT)/flow
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM       = RM_IHPSG13_1P_256x64_c2_bm_bist

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM).gds
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES       = $(SLOW_LIB_FILES)
export CORNERS         = slow fast

# Signals stay on Metal2 to Metal5; the grid owns Metal5 straps and TopMetal1.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS       = $(CRE_FLOW)/common/make_tracks.tcl
export FASTROUTE_TCL     = $(CRE_FLOW)/common/fastroute.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
export VERILOG_FILES          = $(addprefix $(CRE_ROOT)/,$(shell sed -e 's|//.*||' -e 's|#.*||' $(CRE_ROOT)/rtl/cre_channel.f))
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(CRE_ROOT)/constraints/cre_channel.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7518
export ABC_AREA               = 1
export SYNTH_HIERARCHICAL     = 1

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# DIE_AREA and CORE_AREA follow from the synthesized area (outline.tcl).
-include $(CRE_ROOT)/build/cre_channel/outline.mk

export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(CRE_FLOW)/common/scan_replace.tcl

# macros.tcl places both SRAMs fixed, so the macro placer that runs after it
# finds nothing to move; its halo is zero because the columns touch the edges.
export MACRO_PLACEMENT_TCL = $(CRE_FLOW)/cre_channel/macros.tcl
export MACRO_PLACE_HALO    = 0 0
export SRAM_MASTER         = $(SRAM)
export SRAM_WEST_ORIENT    = R90
export SRAM_EAST_ORIENT    = MXR90
export SRAM_HALO           = 10.0

export TAPCELL_TCL = $(CRE_FLOW)/common/tapcell.tcl
export PDN_TCL     = $(CRE_FLOW)/cre_channel/pdn.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL = $(CRE_FLOW)/cre_channel/pins.tcl
export IO_PLACER_H          = Metal3
export IO_PLACER_V          = Metal4

export PRE_GLOBAL_PLACE_TCL = $(CRE_FLOW)/common/scan_stitch.tcl
export SCAN_CHAINS          = 4

# The scan enable tree is rebuilt by position before the placement repair.
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(CRE_FLOW)/cre_channel/scan_tree.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(CRE_FLOW)/common/supply_connect.tcl

# Repair keeps below Liberty's slew and capacitance limits by a margin, since
# routed wires come out longer than the estimates it works from. Sign-off's
# slow corner takes 1.12 times the extracted capacitance, and an SRAM output
# net estimated under a 20% margin came out 5% over its 64 fF limit.
export CAP_MARGIN         = 30
export SLEW_MARGIN        = 20

export PLACE_DENSITY      = 0.55
export GPL_TIMING_DRIVEN  = 0
export SKIP_REPORT_METRICS = 0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Every branch is padded to the deepest gated branch. At 100 um between
# buffers the tree put repeaters into segments that a buf_16 drives unaided,
# which made the gated branches a level deeper. The hook takes the SRAM clock
# pins off their delay chains and trims pads that overshoot on placed wires.
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(CRE_FLOW)/cre_channel/clock_tree.tcl
export CRE_SDC                = $(CRE_ROOT)/constraints/cre_channel.func.sdc
export HOLD_SLACK_MARGIN      = 0.12

# Routed slack came out 0.16 to 0.35 ns below the slack after the tree
# (channel_route_6: +0.04 ns after the tree, -0.12 ns routed), so repair after
# the tree and at global route works to 0.15 ns above zero.
export SETUP_SLACK_MARGIN     = 0.15

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# Metal2 carries most pin access, so it gets the largest reserve. The placer
# keeps the flat adjustment of fastroute.tcl, since it reads these too.
export PRE_GLOBAL_ROUTE_TCL         = $(CRE_FLOW)/common/grt_layers.tcl
export GRT_LAYER_ADJUST             = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# Filler, without decap cells, goes in after routing, so that antenna repair
# after detailed routing still finds room for its diodes.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# The last slew, capacitance and setup misses are repaired on extracted wires.
export POST_DETAIL_ROUTE_TCL        = $(CRE_FLOW)/common/eco_route.tcl
export ECO_MARGIN                   = 10
export ECO_SETUP_MARGIN             = 0.05

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
