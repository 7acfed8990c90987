# =============================================================================
# cre_channel.toml
# Sign-off configuration of the channel partition
# =============================================================================

include = "signoff/cre_channel.limits.toml"
design  = "designs/cre_channel.json"

[files]
synth = "build/cre_channel/1_2_yosys.v"
odb   = "build/cre_channel/6_final.odb"
gds   = "build/cre_channel/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cre_channel.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cre_channel.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The top registers every partition output after its clamp and drives every
# partition input from a register, so each side of a port has 3.0 ns of the
# 7.518 ns cycle. The read stream is the exception: it runs from the top's
# pins through the clamps unregistered, so its outside is the top's 2.7 ns
# port budget plus the top's share, as measured on the top's global route.
# Scan and test ports get 25% of the clock, as at the top.
[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name      = ["rst_core_n", "desc_*", "vd_*", "req_*", "gnt_*", "ob_*", "idle", "bist_*"]
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["rd_data*", "rd_valid"]
modes     = ["func"]
input_ns  = [0.0, 4.4]

[[timing.port]]
name      = ["rd_ready"]
modes     = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The SRAMs are simulated with the bench's own model, which behaves as the
# kit's and can hold a cell fault named by +sram_fault, for the march runs.
[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/cre_sram_model.sv", "tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops at the floorplan and stitched by location at placement"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------
[[coverage.exclude]]
module = "cre_march"
text   = ["default: begin"]
reason = "the state register never holds code 7, which no input leads to; the arm only returns an upset engine to IDLE"
