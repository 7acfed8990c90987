// =============================================================================
// cre_scheduler.sv
// Bitmap walk, descriptor issue and page outcomes
// =============================================================================

module cre_scheduler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_cfg_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // Window state from clk_cfg
  input  logic         walk_valid,
  input  logic         walk_bitmap,
  input  logic         window_stop,
  input  logic         window_paused,
  input  logic         window_active,
  input  logic [47:0]  src_base,
  input  logic [7:0]   target_map,
  output logic         bitmap_done_req,
  input  logic         bitmap_done_ack,

  // Events to clk_cfg
  output logic         outcome_req,
  input  logic         outcome_ack,
  output logic         outcome_done,
  output logic         outcome_log,
  output logic [63:0]  outcome_entry,
  output logic         status_ignored,
  input  logic         status_ignored_ack,
  output logic         table_empty,

  // Host bitmap access
  input  logic         bmp_req,
  output logic         bmp_ack,
  input  logic         bmp_write,
  input  logic         bmp_sel,
  input  logic [7:0]   bmp_row,
  input  logic [31:0]  bmp_wdata,
  output logic [31:0]  bmp_rdata,

  // Power
  output logic         power_request,
  output logic         window_done,
  input  logic         powered,
  input  logic         power_loss,
  input  logic [3:0]   owed_clear,

  // Descriptors, channel t at [Wt+W-1:Wt]
  output logic [3:0]   desc_valid,
  input  logic [3:0]   desc_ready,
  output logic [23:0]  desc_tag,
  output logic [95:0]  desc_src_page,
  output logic [7:0]   desc_target,

  // Read commands
  output logic [3:0]   read_cmd_valid,
  input  logic [3:0]   read_cmd_ready,
  output logic [159:0] read_cmd_data,

  // Program statuses
  input  logic [159:0] sts_data,
  input  logic [3:0]   sts_valid,
  output logic [3:0]   sts_ready,

  // Progress events
  input  logic [3:0]   program_issued,
  input  logic [23:0]  program_tag,
  input  logic         decode_issued,
  input  logic [5:0]   decode_tag,
  input  logic         encode_started,
  input  logic [5:0]   encode_tag,
  input  logic         decode_failed,
  input  logic [5:0]   decode_failed_tag,
  input  logic         target_lookup_valid,
  input  logic [5:0]   target_lookup_tag,
  output logic         target_lookup_taken,
  output logic [1:0]   target_lookup_channel,

  // BIST of the bitmap SRAMs
  input  logic         bist_run,
  output logic [1:0]   bist_done,
  output logic [1:0]   bist_pass
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic [3:0]   allocate;
  logic [3:0]   reissue;
  logic [15:0]  issue_entry;
  logic [43:0]  allocate_index;
  logic [3:0]   allocate_bitmap;
  logic [7:0]   allocate_target;
  logic [3:0]   withdraw;
  logic [15:0]  withdraw_entry;

  logic [5:0]   lookup_tag;
  logic         retry_port;
  logic [2:0]   lookup_state;
  logic         lookup_retry;
  logic         lookup_bitmap;
  logic [10:0]  lookup_index;
  logic [1:0]   lookup_target;

  logic [63:0]  free_mask;
  logic [63:0]  queued_mask;
  logic [63:0]  failed_mask;
  logic [1:0]   bitmap_busy;

  logic         outcome_lookup;
  logic [5:0]   outcome_lookup_tag;
  logic         outcome_free;
  logic         outcome_retry;
  logic [5:0]   outcome_tag;
  logic         clear_valid;
  logic         clear_bitmap;
  logic [7:0]   clear_row;
  logic [4:0]   clear_bit;

  logic         walk_read_valid;
  logic [7:0]   walk_read_row;
  logic         walk_read_bitmap;
  logic [1:0]   walk_grant;
  logic         row_valid;
  logic [31:0]  row_bits;
  logic [7:0]   row_number;
  logic         pass_bitmap;
  logic [31:0]  taken;
  logic [3:0][7:0] channel_taken;

  logic [1:0][31:0] bitmap_dout;
  logic [1:0]   host_grant;

  logic [3:0]   retry_waiting;
  logic [3:0]   retry_ready;
  logic [3:0]   retry_load;
  logic         retry_fetch_valid;
  logic [5:0]   retry_fetch_tag;
  logic [1:0]   retry_channel;
  logic         retry_channel_found;
  logic [3:0]   retry_entry;

  // ---------------------------------------------------------------------------
  // Power requests
  // ---------------------------------------------------------------------------

  assign power_request = window_active;
  assign window_done   = ~window_active & table_empty;

  // ---------------------------------------------------------------------------
  // In-flight table
  // ---------------------------------------------------------------------------

  // One read port serves the outcomes first, then the re-encoder's target
  // lookup, then the retry fetch
  assign target_lookup_taken = target_lookup_valid & ~outcome_lookup;
  assign retry_port          = ~outcome_lookup & ~target_lookup_valid;

  always_comb begin
    lookup_tag = retry_fetch_tag;
    if (outcome_lookup) begin
      lookup_tag = outcome_lookup_tag;
    end else if (target_lookup_valid) begin
      lookup_tag = target_lookup_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_lookup_channel <= '0;
    end else if (target_lookup_taken) begin
      target_lookup_channel <= lookup_target;
    end
  end

  cre_inflight_table u_table (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .allocate              (allocate),
    .reissue               (reissue),
    .issue_entry           (issue_entry),
    .allocate_bitmap       (allocate_bitmap),
    .allocate_index        (allocate_index),
    .allocate_target       (allocate_target),
    .withdraw              (withdraw),
    .withdraw_entry        (withdraw_entry),
    .program_issued        (program_issued),
    .program_tag           (program_tag),
    .decode_issued         (decode_issued),
    .decode_tag            (decode_tag),
    .encode_started        (encode_started),
    .encode_tag            (encode_tag),
    .decode_failed         (decode_failed),
    .decode_failed_tag     (decode_failed_tag),
    .outcome_free          (outcome_free),
    .outcome_retry         (outcome_retry),
    .outcome_tag           (outcome_tag),
    .power_loss            (power_loss),
    .lookup_tag            (lookup_tag),
    .lookup_state          (lookup_state),
    .lookup_retry          (lookup_retry),
    .lookup_bitmap         (lookup_bitmap),
    .lookup_index          (lookup_index),
    .lookup_target         (lookup_target),
    .free_mask             (free_mask),
    .queued_mask           (queued_mask),
    .failed_mask           (failed_mask),
    .bitmap_busy           (bitmap_busy),
    .table_empty           (table_empty)
  );

  // ---------------------------------------------------------------------------
  // Bitmap walk
  // ---------------------------------------------------------------------------

  cre_bitmap_walk u_walk (
    .clk             (clk),
    .rst_n           (rst_n),
    .walk_valid      (walk_valid),
    .walk_bitmap     (walk_bitmap),
    .window_active   (window_active),
    .window_stop     (window_stop),
    .powered         (powered),
    .power_loss      (power_loss),
    .bitmap_busy     (bitmap_busy),
    .read_valid      (walk_read_valid),
    .read_row        (walk_read_row),
    .read_bitmap     (walk_read_bitmap),
    .read_grant      (walk_grant[walk_read_bitmap]),
    .read_data       (bitmap_dout[walk_read_bitmap]),
    .row_valid       (row_valid),
    .row_bits        (row_bits),
    .row_number      (row_number),
    .pass_bitmap     (pass_bitmap),
    .taken           (taken),
    .bitmap_done_req (bitmap_done_req),
    .bitmap_done_ack (bitmap_done_ack)
  );

  // Page k = 32 r + b belongs to channel b mod 4
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      for (int channel = 0; channel < 4; channel++) begin
        taken[4*slot+channel] = channel_taken[channel][slot];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Retry fetch
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      retry_waiting[channel] = |queued_mask[16*channel +: 16];
    end
  end

  always_comb begin
    retry_channel       = '0;
    retry_channel_found = 1'b0;
    for (int channel = 3; channel >= 0; channel--) begin
      if (retry_waiting[channel] && retry_ready[channel]) begin
        retry_channel       = 2'(channel);
        retry_channel_found = 1'b1;
      end
    end
  end

  always_comb begin
    retry_entry = '0;
    for (int entry = 15; entry >= 0; entry--) begin
      if (queued_mask[{retry_channel, 4'(entry)}]) begin
        retry_entry = 4'(entry);
      end
    end
  end

  always_comb begin
    retry_load = '0;
    if (retry_fetch_valid && retry_port) begin
      retry_load[retry_fetch_tag[5:4]] = retry_ready[retry_fetch_tag[5:4]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_fetch_valid <= 1'b0;
      retry_fetch_tag   <= '0;
    end else if (!retry_fetch_valid || |retry_load || power_loss) begin
      retry_fetch_valid <= retry_channel_found & ~(|retry_load) & ~power_loss;
      retry_fetch_tag   <= {retry_channel, retry_entry};
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor issue
  // ---------------------------------------------------------------------------

  for (genvar t = 0; t < 4; t++) begin : g_issue
    logic walk_enable;
    logic retry_enable;

    // After a VDD_CH loss no channel issues again until every channel has
    // taken the read words owed to it, so the new pass starts on all four.
    assign retry_enable = powered & ~window_paused & (&owed_clear);
    assign walk_enable  = retry_enable & walk_valid;

    assign allocate_bitmap[t]       = pass_bitmap;
    assign allocate_target[2*t +: 2] = target_map[2*t +: 2];

    cre_desc_channel #(
      .CHANNEL (2'(t))
    ) u_issue (
      .clk            (clk),
      .rst_n          (rst_n),
      .walk_enable    (walk_enable),
      .retry_enable   (retry_enable),
      .walk_valid     (walk_valid),
      .window_paused  (window_paused),
      .power_loss     (power_loss),
      .row_valid      (row_valid),
      .row_pages      ({row_bits[28+t], row_bits[24+t], row_bits[20+t], row_bits[16+t],
                        row_bits[12+t], row_bits[8+t], row_bits[4+t], row_bits[t]}),
      .row_number     (row_number),
      .pass_bitmap    (pass_bitmap),
      .target         (target_map[2*t +: 2]),
      .taken          (channel_taken[t]),
      .free_entries   (free_mask[16*t +: 16]),
      .retry_waiting  (retry_waiting[t]),
      .allocate       (allocate[t]),
      .reissue        (reissue[t]),
      .issue_entry    (issue_entry[4*t +: 4]),
      .allocate_index (allocate_index[11*t +: 11]),
      .withdraw       (withdraw[t]),
      .withdraw_entry (withdraw_entry[4*t +: 4]),
      .retry_ready    (retry_ready[t]),
      .retry_load     (retry_load[t]),
      .retry_entry    (retry_fetch_tag[3:0]),
      .retry_index    (lookup_index),
      .retry_bitmap   (lookup_bitmap),
      .retry_target   (lookup_target),
      .src_base       (src_base),
      .desc_valid     (desc_valid[t]),
      .desc_ready     (desc_ready[t]),
      .desc_tag       (desc_tag[6*t +: 6]),
      .desc_src_page  (desc_src_page[24*t +: 24]),
      .desc_target    (desc_target[2*t +: 2]),
      .read_cmd_valid (read_cmd_valid[t]),
      .read_cmd_ready (read_cmd_ready[t]),
      .read_cmd_data  (read_cmd_data[40*t +: 40])
    );
  end

  // ---------------------------------------------------------------------------
  // Outcomes
  // ---------------------------------------------------------------------------

  cre_outcome u_outcome (
    .clk                (clk),
    .rst_n              (rst_n),
    .sts_data           (sts_data),
    .sts_valid          (sts_valid),
    .sts_ready          (sts_ready),
    .failed_mask        (failed_mask),
    .lookup_active      (outcome_lookup),
    .lookup_tag         (outcome_lookup_tag),
    .lookup_state       (lookup_state),
    .lookup_retry       (lookup_retry),
    .lookup_bitmap      (lookup_bitmap),
    .lookup_index       (lookup_index),
    .lookup_target      (lookup_target),
    .outcome_free       (outcome_free),
    .outcome_retry      (outcome_retry),
    .outcome_tag        (outcome_tag),
    .clear_valid        (clear_valid),
    .clear_bitmap       (clear_bitmap),
    .clear_row          (clear_row),
    .clear_bit          (clear_bit),
    .outcome_req        (outcome_req),
    .outcome_ack        (outcome_ack),
    .outcome_done       (outcome_done),
    .outcome_log        (outcome_log),
    .outcome_entry      (outcome_entry),
    .status_ignored     (status_ignored),
    .status_ignored_ack (status_ignored_ack)
  );

  // A clear is written while its entry still counts against the bitmap, so
  // a bitmap with no entry has no clear left to write.
  clear_within_entry: assert property (@(posedge clk) disable iff (!rst_n)
    clear_valid |-> bitmap_busy[clear_bitmap]);

  // ---------------------------------------------------------------------------
  // Host bitmap access
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WAIT,
    HOST_CAPTURE,
    HOST_ACK
  } host_state_t;

  host_state_t host_state;
  logic        host_valid;
  logic        host_done;

  assign host_valid = (host_state == HOST_IDLE) & bmp_req & ~bmp_ack;
  assign host_done  = (host_grant[bmp_sel] & host_valid & bmp_write) | (host_state == HOST_CAPTURE);

  // The core reset parks the port in HOST_ACK, which waits for the request to
  // fall, so no host access reaches a bitmap while the core is in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_state <= HOST_ACK;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (host_grant[bmp_sel] && host_valid) begin
            host_state <= bmp_write ? HOST_ACK : HOST_WAIT;
          end
        end
        HOST_WAIT: begin
          host_state <= HOST_CAPTURE;
        end
        HOST_CAPTURE: begin
          host_state <= HOST_ACK;
        end
        HOST_ACK: begin
          if (!bmp_req) begin
            host_state <= HOST_IDLE;
          end
        end
        default: begin
          host_state <= HOST_ACK;
        end
      endcase
    end
  end

  // Acknowledge and read data
  // These follow the clk_cfg reset and not the core reset, so an access done
  // at the edge on which a core reset asserts is still acknowledged, and the
  // host is answered OKAY for a row that was written.
  always_ff @(posedge clk or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      bmp_ack   <= 1'b0;
      bmp_rdata <= '0;
    end else begin
      if (host_done) begin
        bmp_ack <= 1'b1;
      end else if (!bmp_req) begin
        bmp_ack <= 1'b0;
      end
      if (host_state == HOST_CAPTURE) begin
        bmp_rdata <= bitmap_dout[bmp_sel];
      end
    end
  end

  // Every access made is acknowledged, also across a core reset
  access_acknowledged: assert property (@(posedge clk) disable iff (!rst_cfg_n)
    host_done |=> bmp_ack);

  // ---------------------------------------------------------------------------
  // Bitmap SRAMs
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : g_bitmap
    cre_bitmap_port u_port (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .clear_valid (clear_valid & (clear_bitmap == 1'(b))),
      .clear_row   (clear_row),
      .clear_bit   (clear_bit),
      .host_valid  (host_valid & (bmp_sel == 1'(b))),
      .host_write  (bmp_write),
      .host_row    (bmp_row),
      .host_wdata  (bmp_wdata),
      .host_grant  (host_grant[b]),
      .walk_valid  (walk_read_valid & (walk_read_bitmap == 1'(b))),
      .walk_row    (walk_read_row),
      .walk_grant  (walk_grant[b]),
      .dout        (bitmap_dout[b]),
      .bist_run    (bist_run),
      .bist_done   (bist_done[b]),
      .bist_pass   (bist_pass[b])
    );
  end

endmodule
