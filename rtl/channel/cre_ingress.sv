// =============================================================================
// cre_ingress.sv
// Read stream handshake, word count and key sequencing
// =============================================================================

module cre_ingress
  import cre_pkg::*;
#(
  parameter int ROTATORS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_active,
  input  logic                 rd_valid,
  output logic                 rd_ready,
  input  logic                 desc_accept,
  input  logic [PAGE_BITS-1:0] slot_page [SLOTS],
  output logic                 accept,
  output logic [6:0]           word_count,
  output logic                 key_enable,
  output logic                 key_first,
  output logic [PAGE_BITS-1:0] key_page,
  output logic                 e1_valid,
  output logic                 e1_first,
  output logic                 e1_last,
  output logic [6:0]           e1_column,
  output logic [8:0]           e1_address
);

  localparam bit       HALF_RATE    = ROTATORS < BLOCK_ROWS;
  localparam int       BUFFER_WORDS = SLOTS * CODEWORD_WORDS;
  localparam bit [6:0] LAST_WORD    = 7'(CODEWORD_WORDS - 1);

  logic       rd_ready_q;
  logic       armed_q;
  logic       armed_next;
  logic [2:0] slot_q;
  logic [2:0] next_slot;
  logic [2:0] waiting_q;
  logic [6:0] word_count_q;
  logic       at_last_q;
  logic [8:0] address_q;
  logic       last_accept;
  logic       another_waiting;
  logic       arm;

  assign accept          = rd_valid && rd_ready_q;
  assign last_accept     = accept && at_last_q;
  assign another_waiting = waiting_q >= 3'd2;
  assign arm             = !armed_q && waiting_q != 3'd0;
  assign next_slot       = slot_q == 3'(SLOTS - 1) ? 3'd0 : slot_q + 3'd1;

  // Key sequencing
  // A slot is armed once its first key word is loaded. The next slot's key is
  // loaded with the last word of the current one, so codewords can follow
  // each other without a gap. The key select does not depend on rd_valid,
  // which reaches only the clock gate enable.
  assign key_enable = arm || (accept && (!at_last_q || another_waiting));
  assign key_first  = arm || (at_last_q && another_waiting);
  assign key_page   = slot_page[armed_q ? next_slot : slot_q];

  always_comb begin
    armed_next = armed_q;
    if (last_accept)
      armed_next = another_waiting;
    else if (arm)
      armed_next = 1'b1;
  end

  // Word and slot counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ready_q   <= 1'b0;
      armed_q      <= 1'b0;
      slot_q       <= '0;
      waiting_q    <= '0;
      word_count_q <= '0;
      at_last_q    <= 1'b0;
      address_q    <= '0;
    end else begin
      rd_ready_q <= armed_next && !bist_active && !(HALF_RATE && accept);
      armed_q    <= armed_next;
      if (desc_accept && !last_accept)
        waiting_q <= waiting_q + 3'd1;
      else if (!desc_accept && last_accept)
        waiting_q <= waiting_q - 3'd1;
      if (last_accept)
        slot_q <= next_slot;
      if (accept) begin
        word_count_q <= at_last_q ? 7'd0 : word_count_q + 7'd1;
        at_last_q    <= word_count_q == LAST_WORD - 7'd1;
        address_q    <= address_q == 9'(BUFFER_WORDS - 1) ? 9'd0 : address_q + 9'd1;
      end
    end
  end

  assign rd_ready   = rd_ready_q;
  assign word_count = word_count_q;

  // E1 control
  // Column and address are read only in the first cycle after the accept, so
  // they load every cycle. First and last are held for the second step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid   <= 1'b0;
      e1_first   <= 1'b0;
      e1_last    <= 1'b0;
      e1_column  <= '0;
      e1_address <= '0;
    end else begin
      e1_valid   <= accept;
      e1_column  <= word_count_q;
      e1_address <= address_q;
      if (accept) begin
        e1_first <= word_count_q == 7'd0;
        e1_last  <= at_last_q;
      end
    end
  end

  // Checks
  word_without_descriptor: assert property (@(posedge clk) disable iff (!rst_n)
    !accept || waiting_q != 3'd0);

  word_count_step: assert property (@(posedge clk) disable iff (!rst_n)
    at_last_q == (word_count_q == LAST_WORD));

endmodule
