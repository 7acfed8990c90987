// =============================================================================
// cre_owed_words.sv
// Read words still owed by one channel's sequencer
// =============================================================================

module cre_owed_words (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        power_loss,
  input  logic        powered,

  // Channel ports
  input  logic        cmd_valid,
  input  logic        cmd_ready,
  input  logic [3:0]  cmd_opcode,
  input  logic        rd_valid,
  input  logic        rd_ready,

  output logic        discard_ready,
  output logic        owed_clear
);

  import cre_pkg::*;

  logic [8:0] owed;
  logic [8:0] owed_next;
  logic       read_sent;
  logic       word_taken;
  logic       read_waiting;
  logic       pending;
  logic       stale_read;
  logic       discard;

  // Seven slots hold at most 504 owed words
  assign read_waiting = cmd_valid & (cmd_opcode == OP_READ);
  assign read_sent    = read_waiting & cmd_ready;
  assign word_taken   = rd_valid & rd_ready;
  assign owed_next    = owed + (read_sent ? 9'd72 : 9'd0) - {8'd0, word_taken};

  // A read still held at the command port will be owed too
  assign pending = (owed_next != 9'd0) | (read_waiting & ~cmd_ready);

  // The command merge can take a READ in the loss cycle and offer it after
  // the loss, so a READ seen at the port while the partitions are not powered
  // starts a discard of its own. No READ of a new descriptor is sent before
  // power-up.
  assign stale_read = read_waiting & ~powered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed    <= '0;
      discard <= 1'b0;
    end else begin
      owed    <= owed_next;
      discard <= (discard | power_loss | stale_read) & pending;
    end
  end

  // The discarded words are taken only while some are owed
  assign discard_ready = discard & (owed != 9'd0);
  assign owed_clear    = ~discard;

  // Invariants
  logic in_reset;
  assign in_reset = ~rst_n;

  words_bounded: assert property (@(posedge clk) disable iff (in_reset)
    owed <= 9'd504);

  no_word_unowed: assert property (@(posedge clk) disable iff (in_reset)
    word_taken |-> (owed != 9'd0));

  stale_read_discarded: assert property (@(posedge clk) disable iff (in_reset)
    read_sent && !powered |=> discard);

endmodule
