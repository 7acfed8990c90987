// =============================================================================
// cre_inflight_table.sv
// In-flight table of 64 page entries
// =============================================================================

module cre_inflight_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Descriptor issue, one entry per source channel
  input  logic [3:0]  allocate,
  input  logic [3:0]  reissue,
  input  logic [15:0] issue_entry,
  input  logic [3:0]  allocate_bitmap,
  input  logic [43:0] allocate_index,
  input  logic [7:0]  allocate_target,
  input  logic [3:0]  withdraw,
  input  logic [15:0] withdraw_entry,

  // Progress events
  input  logic [3:0]  program_issued,
  input  logic [23:0] program_tag,
  input  logic        decode_issued,
  input  logic [5:0]  decode_tag,
  input  logic        encode_started,
  input  logic [5:0]  encode_tag,
  input  logic        decode_failed,
  input  logic [5:0]  decode_failed_tag,
  input  logic        outcome_free,
  input  logic        outcome_retry,
  input  logic [5:0]  outcome_tag,
  input  logic        power_loss,

  // Read port
  input  logic [5:0]  lookup_tag,
  output logic [2:0]  lookup_state,
  output logic        lookup_retry,
  output logic        lookup_bitmap,
  output logic [10:0] lookup_index,
  output logic [1:0]  lookup_target,

  // Summaries
  output logic [63:0] free_mask,
  output logic [63:0] queued_mask,
  output logic [63:0] failed_mask,
  output logic [1:0]  bitmap_busy,
  output logic        table_empty
);

  import cre_pkg::*;

  logic [63:0][2:0]  entry_state;
  logic [63:0]       entry_retry;
  logic [63:0]       entry_bitmap;
  logic [63:0][10:0] entry_index;
  logic [63:0][1:0]  entry_target;

  logic [63:0] lowest_free;
  logic [63:0] hit_issue;
  logic [63:0] hit_withdraw;
  logic [63:0] hit_program;
  logic [63:0] hit_decode;
  logic [63:0] hit_encode;
  logic [63:0] hit_failed;
  logic [63:0] hit_free;
  logic [63:0] hit_retry;

  // Tag decoders
  always_comb begin
    hit_issue    = '0;
    hit_withdraw = '0;
    hit_program  = '0;
    for (int channel = 0; channel < 4; channel++) begin
      if (allocate[channel] || reissue[channel]) begin
        hit_issue[{channel[1:0], issue_entry[4*channel +: 4]}] = 1'b1;
      end
      if (withdraw[channel]) begin
        hit_withdraw[{channel[1:0], withdraw_entry[4*channel +: 4]}] = 1'b1;
      end
      if (program_issued[channel]) begin
        hit_program[program_tag[6*channel +: 6]] = 1'b1;
      end
    end
  end

  // Lowest free entry of each channel, the one that its issue unit allocates
  always_comb begin
    lowest_free = '0;
    for (int channel = 0; channel < 4; channel++) begin
      for (int entry = 15; entry >= 0; entry--) begin
        if (entry_state[16*channel + entry] == ENTRY_FREE) begin
          lowest_free[16*channel +: 16] = 16'd1 << entry;
        end
      end
    end
  end

  assign hit_decode = decode_issued  ? (64'd1 << decode_tag)        : 64'd0;
  assign hit_encode = encode_started ? (64'd1 << encode_tag)        : 64'd0;
  assign hit_failed = decode_failed  ? (64'd1 << decode_failed_tag) : 64'd0;
  assign hit_free   = outcome_free   ? (64'd1 << outcome_tag)       : 64'd0;
  assign hit_retry  = outcome_retry  ? (64'd1 << outcome_tag)       : 64'd0;

  // Entry registers
  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    localparam int CHANNEL = entry / 16;

    logic in_read;
    logic in_decode;
    logic        page_load;
    logic        page_clk;
    logic        page_bitmap;
    logic [10:0] page_index;
    logic [1:0]  page_target;

    assign in_read   = entry_state[entry] == ENTRY_READ;
    assign in_decode = entry_state[entry] == ENTRY_DECODE;

    // Page fields
    // Each channel's lowest free entry loads the page offered to it in every
    // cycle, so the gate enable comes from the table's own state and not from
    // the issue decision, which crosses the south band. The fields of a free
    // entry are never read, and an allocation always takes that entry
    // (assertion page_load_on_allocate).
    assign page_load = lowest_free[entry];

    cre_clock_gate u_page_gate (
      .clk       (clk),
      .enable    (page_load),
      .scan_en   (scan_en),
      .gated_clk (page_clk)
    );

    always_ff @(posedge page_clk or negedge rst_n) begin
      if (!rst_n) begin
        page_bitmap <= 1'b0;
        page_index  <= '0;
        page_target <= '0;
      end else begin
        page_bitmap <= allocate_bitmap[CHANNEL];
        page_index  <= allocate_index[11*CHANNEL +: 11];
        page_target <= allocate_target[2*CHANNEL +: 2];
      end
    end

    assign entry_bitmap[entry] = page_bitmap;
    assign entry_index[entry]  = page_index;
    assign entry_target[entry] = page_target;

    // State
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_state[entry]  <= ENTRY_FREE;
        entry_retry[entry]  <= 1'b0;
      end else if (hit_issue[entry]) begin
        entry_state[entry] <= ENTRY_READ;
        if (allocate[CHANNEL]) begin
          entry_retry[entry] <= 1'b0;
        end
      end else if (hit_program[entry]) begin
        entry_state[entry] <= ENTRY_PROGRAM;
      end else if (hit_decode[entry] && in_read) begin
        entry_state[entry] <= ENTRY_DECODE;
      end else if (hit_encode[entry] && in_decode) begin
        entry_state[entry] <= ENTRY_ENCODE;
      end else if (hit_failed[entry] && in_decode) begin
        entry_state[entry] <= ENTRY_FAILED;
      end else if (hit_free[entry]) begin
        entry_state[entry] <= ENTRY_FREE;
      end else if (hit_retry[entry]) begin
        entry_state[entry] <= ENTRY_QUEUED;
        entry_retry[entry] <= 1'b1;
      end else if ((power_loss || hit_withdraw[entry]) && in_read) begin
        // A page that has already failed once keeps its retry
        entry_state[entry] <= entry_retry[entry] ? ENTRY_QUEUED : ENTRY_FREE;
      end
    end
  end

  // Read port
  assign lookup_state  = entry_state[lookup_tag];
  assign lookup_retry  = entry_retry[lookup_tag];
  assign lookup_bitmap = entry_bitmap[lookup_tag];
  assign lookup_index  = entry_index[lookup_tag];
  assign lookup_target = entry_target[lookup_tag];

  // Summaries
  always_comb begin
    bitmap_busy = '0;
    for (int entry = 0; entry < 64; entry++) begin
      free_mask[entry]   = entry_state[entry] == ENTRY_FREE;
      queued_mask[entry] = entry_state[entry] == ENTRY_QUEUED;
      failed_mask[entry] = entry_state[entry] == ENTRY_FAILED;
      if (entry_state[entry] != ENTRY_FREE) begin
        bitmap_busy[entry_bitmap[entry]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_empty <= 1'b1;
    end else begin
      table_empty <= &free_mask;
    end
  end

  // Invariants
  logic in_reset;
  assign in_reset = ~rst_n;

  for (genvar entry = 0; entry < 64; entry++) begin : g_check
    issue_only_unused: assert property (@(posedge clk) disable iff (in_reset)
      hit_issue[entry] |-> (entry_state[entry] == ENTRY_FREE || entry_state[entry] == ENTRY_QUEUED));

    no_double_free: assert property (@(posedge clk) disable iff (in_reset)
      hit_free[entry] |-> (entry_state[entry] != ENTRY_FREE));

    page_load_on_allocate: assert property (@(posedge clk) disable iff (in_reset)
      (hit_issue[entry] && allocate[entry / 16]) |-> lowest_free[entry]);

    program_after_read: assert property (@(posedge clk) disable iff (in_reset)
      hit_program[entry] |-> (entry_state[entry] == ENTRY_READ || entry_state[entry] == ENTRY_ENCODE));
  end

endmodule
