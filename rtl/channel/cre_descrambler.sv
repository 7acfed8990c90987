// =============================================================================
// cre_descrambler.sv
// Read word descrambler and replicated E1 registers
// =============================================================================

module cre_descrambler
  import cre_pkg::*;
#(
  parameter int GROUPS = 4
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 accept,
  input  logic [63:0]          rd_data,
  input  logic                 key_enable,
  input  logic                 key_first,
  input  logic [PAGE_BITS-1:0] key_page,
  output logic [63:0]          group_word [GROUPS],
  output logic [63:0]          slot_word
);

  logic [63:0] key;
  logic [63:0] plain_word;
  logic        word_clk;

  // Source page key
  cre_keystream u_keystream (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (key_enable),
    .first    (key_first),
    .scramble (1'b1),
    .page     (key_page),
    .key      (key)
  );

  assign plain_word = rd_data ^ key;

  // E1 word copies
  // Each rotator group and the slot write path get their own copy to keep
  // the fan-out of every bit low. The keep attribute stops synthesis from
  // merging the copies.
  cre_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [63:0] word_q;

    (* keep *)
    always_ff @(posedge word_clk) begin
      word_q <= plain_word;
    end

    assign group_word[group] = word_q;
  end

  (* keep *)
  always_ff @(posedge word_clk) begin
    slot_word <= plain_word;
  end

endmodule
