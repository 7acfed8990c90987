// =============================================================================
// cre_keystream.sv
// PRBS key word generator for one page
// =============================================================================

module cre_keystream (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        first,
  input  logic        scramble,
  input  logic [23:0] page,
  output logic [63:0] key
);

  import cre_pkg::*;

  logic        key_clk;
  logic [63:0] first_key;
  logic [63:0] next_key;

  cre_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  // Key words
  // The newest 31 sequence bits of a key word are the generator state for the
  // next word, so no separate state register is kept. An all-zero key stays
  // zero, which gives the unscrambled stream.
  assign first_key = scramble ? prbs_key(prbs_seed(page)) : '0;
  assign next_key  = prbs_key(key[63:33]);

  always_ff @(posedge key_clk) begin
    if (first)
      key <= first_key;
    else
      key <= next_key;
  end

endmodule
