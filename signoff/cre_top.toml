# =============================================================================
# cre_top.toml
# Sign-off configuration of the top level
# =============================================================================

include = "signoff/cre_top.limits.toml"
design  = "designs/cre_top.json"

related_clocks = [["clk_core", "clk_cfg"]]

# The top's layout is five times the partition's, and its layout checks and
# decks take longer in proportion: every tool gets four times its time-out.
patience = 4

[files]
synth = "build/cre_top/1_2_yosys.v"
odb   = "build/cre_top/6_final.odb"
gds   = "build/cre_top/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cre_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cre_top.shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The SRAMs are simulated with the bench's own model, which behaves as the
# kit's and can hold a cell fault named by +sram_fault, for the march runs.
[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/cre_sram_model.sv", "tb/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/cre_sram_model.sv", "tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

# The channel partition, hardened on its own; its views come with its layout.
[[macro]]
name = "cre_channel"
lef  = "build/cre_channel/cre_channel.lef"
gds  = "build/cre_channel/6_final.gds"
lib  = { slow = "build/cre_channel/cre_channel_slow.lib", typical = "build/cre_channel/cre_channel_typ.lib", fast = "build/cre_channel/cre_channel_fast.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops at the floorplan and stitched by location at placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
# Test mode takes every internal reset straight from its port, so the reset
# schemes hold in operation only.
[[crossing]]
scheme = "synchroniser"
from   = ["vdd_ch_pgood"]
reason = "board power-good of VDD_CH, asynchronous to both clocks"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "in test mode the tester drives both resets as static inputs and every internal reset bypasses its synchronizer"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------
[[coverage.exclude]]
module = "cre_march"
text   = ["default: begin"]
reason = "the state register never holds code 7, which no input leads to; the arm only returns an upset engine to IDLE"
