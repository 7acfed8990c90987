// =============================================================================
// cre_register_copy.sv
// Register copy kept apart for placement
// =============================================================================

// The hierarchy is kept so that synthesis never merges the copy with the
// register that it follows, which would put the original's wire back.
(* keep_hierarchy *)
module cre_register_copy (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= 1'b0;
    end else begin
      q <= d;
    end
  end

endmodule
