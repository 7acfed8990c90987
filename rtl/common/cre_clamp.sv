// =============================================================================
// cre_clamp.sv
// Clamp to 0 at the boundary of VDD_CH
// =============================================================================

// The hierarchy is kept so that synthesis never merges a clamp into the logic
// that it feeds, which would leave a switched net on the always-on side.
(* keep_hierarchy *)
module cre_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             enable,
  output logic [WIDTH-1:0] data_out
);

  assign data_out = data_in & {WIDTH{enable}};

endmodule
