// =============================================================================
// cre_reset_sync.sv
// Reset synchronizer, assertion and release on the clock
// =============================================================================

module cre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // The stages have no reset of their own, so that assertion also waits for a
  // clock edge and never cuts a write that an SRAM or register is sampling.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Test mode bypass
  assign sync_rst_n = test_mode ? rst_n : stage2;

endmodule
