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

# The routed top's folder; -D top_results=DIR judges another layout.
[vars]
top_results = "build/cre_top"

[files]
synth = "build/cre_top/1_2_yosys.v"
odb   = "$top_results/6_final.odb"
gds   = "$top_results/6_final.gds"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Each partition counts at its peak, all four channels at one word per cycle.
# Its own workload run gave 54.73 mW at 77 cycles a codeword (channel_route_5),
# 61.5 mW when scaled by its data activity to 72 cycles, and 57.63 mW once it
# streamed at 72 cycles (channel_route_6, typical corner); the larger is kept.
# The top's own workload run drives each partition at about 40% of that rate,
# so its simulated activity would understate the partitions.
[power]
macro_mw = { cre_channel = 61.5 }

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
# Structure
# -----------------------------------------------------------------------------
# The interface answers every read with OKAY or SLVERR, so the low bit of the
# read response is always 0; it defines status bits [28:24] as 0 and reads
# none of them; and it ignores the AXI protection inputs.
[[allow]]
what   = "constant_output"
names  = ["s_axi_rresp[0]"]
reason = "read responses are OKAY (0) or SLVERR (2) only (interface, Configuration and power ports)"

[[allow]]
what   = "unread_input"
names  = ["ch0_sts_data[24]", "ch0_sts_data[25]", "ch0_sts_data[26]", "ch0_sts_data[27]", "ch0_sts_data[28]", "ch1_sts_data[24]", "ch1_sts_data[25]", "ch1_sts_data[26]", "ch1_sts_data[27]", "ch1_sts_data[28]", "ch2_sts_data[24]", "ch2_sts_data[25]", "ch2_sts_data[26]", "ch2_sts_data[27]", "ch2_sts_data[28]", "ch3_sts_data[24]", "ch3_sts_data[25]", "ch3_sts_data[26]", "ch3_sts_data[27]", "ch3_sts_data[28]"]
reason = "status bits [28:24] are defined as 0 and not read (interface, Command and status)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot", "s_axi_arprot"]
reason = "the AXI protection inputs are ignored (interface, Configuration and power ports)"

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

# The clamps and partition resets follow the synchronized core reset, and the
# retained reset is a clk_cfg register of both synchronized resets, so in
# operation each raw reset reaches only the first stage of its own
# synchronizer (u_core_reset_sync, u_cfg_reset_sync) and no gate.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "asynchronous pins, each asserted and released through the two-stage synchronizer of its own domain (u_core_reset_sync, u_cfg_reset_sync); the clamps and partition resets follow the synchronized core reset, and the retained reset is a clk_cfg register that samples both synchronized resets, a timed path between the related clocks (specification, Resets)"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "in test mode the tester drives both resets as static inputs, every internal reset bypasses its synchronizer, and the retained reset is the OR of the two pins"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------
[[coverage.exclude]]
module = "cre_march"
text   = ["default: begin"]
reason = "the state register never holds code 7, which no input leads to; the arm only returns an upset engine to IDLE"
