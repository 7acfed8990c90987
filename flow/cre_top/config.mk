# =============================================================================
# config.mk
# Flow settings of the top level
# =============================================================================

export DESIGN_NAME     = cre_top
export DESIGN_NICKNAME = cre_top
export PLATFORM        = ihp-sg13g2

CRE_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS      = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export LIB_FILES       = $(SLOW_LIB_FILES)
export CORNERS         = slow fast

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The partitions stay black boxes until their abstracts exist; their RTL is
# read only for the ports.
TOP_FILES     = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(CRE_ROOT)/rtl/cre_top.f)
CHANNEL_FILES = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(CRE_ROOT)/rtl/cre_channel.f)

export VERILOG_FILES          = $(addprefix $(CRE_ROOT)/,$(TOP_FILES) $(filter-out $(TOP_FILES),$(CHANNEL_FILES)))
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = cre_channel
export SYNTH_CANONICALIZE_TCL = $(CRE_ROOT)/flow/cre_top/blackbox_params.tcl
export SDC_FILE               = $(CRE_ROOT)/constraints/cre_top.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7518
export ABC_AREA               = 1
export SYNTH_HIERARCHICAL     = 1
