// =============================================================================
// cre_completion_log.sv
// Outcome receiver and sixteen-entry completion log
// =============================================================================

module cre_completion_log
  import cre_pkg::LOG_DECODE_FAILED, cre_pkg::LOG_PROGRAM_FAILED, cre_pkg::LOG_SKIPPED;
(
  input  logic        clk_cfg,
  input  logic        rst_retained_n,
  input  logic        scan_en,
  input  logic        core_in_reset,

  // Outcomes from the scheduler, LOG_DATA1 in [63:32] and LOG_DATA0 in [31:0]
  input  logic        outcome_req,
  output logic        outcome_ack,
  input  logic        outcome_done,
  input  logic        outcome_log,
  // The entry's reserved bits and its count field, which only a SKIPPED entry
  // uses, are not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] outcome_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  // Program status marks, channel t in bit t
  output logic [3:0]  done_taken,

  // SKIPPED entries after a core reset
  input  logic        skip_valid,
  input  logic [1:0]  skip_channel,
  input  logic [23:0] skip_first_page,
  input  logic [7:0]  skip_count,
  output logic        skip_taken,

  // Host side
  input  logic        pop,
  output logic [4:0]  log_count,
  output logic [63:0] log_data,

  // Interrupt causes
  output logic        page_failed_set,
  output logic        skipped_set
);

  localparam int DEPTH = 16;

  // Stored fields. A SKIPPED entry keeps its page count where the others keep
  // bitmap and page index, since it has none.
  typedef struct packed {
    logic [2:0]  kind;
    logic [1:0]  channel;
    logic [13:0] detail;
    logic [23:0] page;
  } entry_t;

  entry_t     entries_q [DEPTH];
  logic [3:0] write_ptr_q;
  logic [3:0] read_ptr_q;
  logic [4:0] count_q;
  logic       outcome_req_q;
  logic       outcome_ack_q;

  entry_t     head;
  entry_t     incoming;
  logic       head_skipped;
  logic       full;
  logic       empty;
  logic       outcome_event;
  logic       outcome_take;
  logic       push_skip;
  logic       push_outcome;
  logic       push;
  logic       remove;

  assign full  = (count_q == 5'(DEPTH));
  assign empty = (count_q == 5'd0);

  // SKIPPED entries go first, as their pages were cut before any outcome that
  // is still waiting. An outcome's status mark and log entry are taken in one
  // cycle, and a mark without an entry needs no free place.
  assign outcome_event = (outcome_req_q != outcome_ack_q) & ~core_in_reset;
  assign outcome_take  = outcome_event & ~skip_valid & ~(outcome_log & full);
  assign push_skip     = skip_valid & ~full;
  assign push_outcome  = outcome_take & outcome_log;
  assign push          = push_skip | push_outcome;
  assign remove        = pop & ~empty;

  always_comb begin
    if (skip_valid) begin
      incoming.kind    = LOG_SKIPPED;
      incoming.channel = skip_channel;
      incoming.detail  = {6'd0, skip_count};
      incoming.page    = skip_first_page;
    end else begin
      incoming.kind    = outcome_entry[62:60];
      incoming.channel = outcome_entry[49:48];
      incoming.detail  = outcome_entry[45:32];
      incoming.page    = outcome_entry[23:0];
    end
  end

  // Handshake, realigned while the core is in reset. The request toggle is
  // registered on clk_cfg before it is compared, so that done_taken into the
  // page allocator's counts starts at this unit and not at the scheduler.
  always_ff @(posedge clk_cfg or negedge rst_retained_n) begin
    if (!rst_retained_n) begin
      outcome_req_q <= 1'b0;
      outcome_ack_q <= 1'b0;
    end else if (core_in_reset) begin
      outcome_req_q <= 1'b0;
      outcome_ack_q <= 1'b0;
    end else begin
      outcome_req_q <= outcome_req;
      if (outcome_take) begin
        outcome_ack_q <= ~outcome_ack_q;
      end
    end
  end

  assign done_taken = {4{outcome_take & outcome_done}} & (4'b0001 << outcome_entry[49:48]);

  // Pointers
  always_ff @(posedge clk_cfg or negedge rst_retained_n) begin
    if (!rst_retained_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 4'd1;
      end
      if (remove) begin
        read_ptr_q <= read_ptr_q + 4'd1;
      end
      if (push && !remove) begin
        count_q <= count_q + 5'd1;
      end else if (remove && !push) begin
        count_q <= count_q - 5'd1;
      end
    end
  end

  // Storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic   entry_clk;
    entry_t entry_q;

    cre_clock_gate u_entry_gate (
      .clk       (clk_cfg),
      .enable    (push & (write_ptr_q == 4'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_retained_n) begin
      if (!rst_retained_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= incoming;
      end
    end

    assign entries_q[i] = entry_q;
  end

  // Oldest entry, 0 when the log is empty
  assign head         = empty ? '0 : entries_q[read_ptr_q];
  assign head_skipped = (head.kind == LOG_SKIPPED);

  assign log_data = {1'b0, head.kind, 10'd0, head.channel, 2'd0,
                     head_skipped ? 14'd0 : head.detail,
                     head_skipped ? head.detail[7:0] : 8'd0,
                     head.page};

  assign outcome_ack     = outcome_ack_q;
  assign log_count       = count_q;
  assign skip_taken      = push_skip;
  assign page_failed_set = push_outcome &
                           ((incoming.kind == LOG_DECODE_FAILED) || (incoming.kind == LOG_PROGRAM_FAILED));
  assign skipped_set     = push_skip;

  // Invariants
  logic in_reset;
  assign in_reset = ~rst_retained_n;

  count_in_range: assert property (@(posedge clk_cfg) disable iff (in_reset)
    (count_q <= 5'(DEPTH)));

  outcome_has_content: assert property (@(posedge clk_cfg) disable iff (in_reset)
    (!outcome_take || outcome_done || outcome_log));

  request_sampled: assert property (@(posedge clk_cfg) disable iff (in_reset || core_in_reset)
    (outcome_req_q == $past(outcome_req)));

  pointers_follow_count: assert property (@(posedge clk_cfg) disable iff (in_reset)
    ((write_ptr_q - read_ptr_q) == count_q[3:0]));

endmodule
