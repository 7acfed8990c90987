// =============================================================================
// cre_xbar.sv
// Channel crossbar with source registers and program ports
// =============================================================================

module cre_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         open_next,
  input  logic         powered,
  input  logic         power_loss,
  input  logic         window_paused,

  // Partition requests and outbound streams, after the clamps
  input  logic [3:0]   req_valid,
  input  logic [11:0]  req_dest,
  input  logic [23:0]  req_tag,
  output logic [3:0]   gnt_valid,
  output logic [95:0]  gnt_page,
  input  logic [3:0]   ob_valid,
  output logic [3:0]   ob_ready,
  input  logic [255:0] ob_data,
  input  logic [3:0]   ob_last,

  // Decoder link side of the source registers
  output logic [3:0]   dec_request,
  output logic [23:0]  dec_request_tag,
  input  logic [3:0]   dec_grant,
  output logic [3:0]   dec_word_valid,
  output logic [255:0] dec_word_data,
  output logic [3:0]   dec_word_last,
  input  logic [3:0]   dec_ready,
  output logic [3:0]   source_closed,
  output logic [3:0]   dec_source_head,

  // Re-encoder source
  input  logic [3:0]   reenc_req_valid,
  input  logic [23:0]  reenc_req_tag,
  output logic         reenc_gnt_valid,
  output logic [23:0]  reenc_gnt_page,
  output logic [5:0]   reenc_gnt_tag,
  input  logic         reenc_valid,
  output logic         reenc_ready,
  input  logic [63:0]  reenc_data,
  input  logic         reenc_last,

  // Page allocation
  input  logic [95:0]  next_page,
  input  logic [3:0]   next_epoch,
  input  logic [3:0]   range_end,
  output logic [3:0]   alloc_req,
  input  logic [3:0]   alloc_ack,
  output logic [3:0]   alloc_return,
  output logic [3:0]   alloc_epoch,

  // Read commands from the scheduler
  input  logic [3:0]   read_cmd_valid,
  output logic [3:0]   read_cmd_ready,
  input  logic [159:0] read_cmd_data,

  output logic [3:0]   program_issued,
  output logic [23:0]  program_tag,

  // Channel ports
  output logic [159:0] cmd_data,
  output logic [3:0]   cmd_valid,
  input  logic [3:0]   cmd_ready,
  output logic [255:0] pg_data,
  output logic [3:0]   pg_valid,
  input  logic [3:0]   pg_ready,
  output logic [3:0]   pg_last,
  output logic [3:0]   pg_abort
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic [3:0]        request_valid;
  logic [3:0]        request_live;
  logic [3:0][2:0]   request_dest;
  logic [3:0][5:0]   request_tag;
  logic [3:0]        request_open;
  logic [3:0]        granted_q;
  logic [3:0][1:0]   held;
  logic [3:0][2:0]   head_dest;
  logic [3:0][2:0]   second_dest;
  logic [3:0][3:0]   head_at;
  logic              reenc_busy;

  logic [3:0]        source_valid;
  logic [3:0][63:0]  source_data;
  logic [3:0]        source_last;
  logic [3:0][4:0]   source_taker;
  logic [4:0]        closed;

  logic [3:0][4:0]   channel_grant;
  logic [3:0][23:0]  channel_page;
  logic [3:0][5:0]   channel_grant_tag;
  logic [3:0][3:0]   channel_ready;
  logic [3:0]        channel_reenc_take;
  logic [3:0][5:0]   channel_tag;
  logic [1:0]        reenc_dest;
  logic [1:0]        reenc_turn;
  logic [1:0]        reenc_granter;

  // ---------------------------------------------------------------------------
  // Partition sources
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < 4; s++) begin : g_source
    logic [3:0] granted_by;

    // Request register after the clamp
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_valid[s] <= 1'b0;
        request_live[s]  <= 1'b0;
        request_dest[s]  <= '0;
        request_tag[s]   <= '0;
      end else begin
        request_valid[s] <= req_valid[s];
        request_live[s]  <= req_valid[s] & open_next;
        request_dest[s]  <= req_dest[3*s +: 3];
        request_tag[s]   <= req_tag[6*s +: 6];
      end
    end

    // Grants from the target channels and the decoder link
    for (genvar t = 0; t < 4; t++) begin : g_granted
      assign granted_by[t] = channel_grant[t][s];
    end

    assign gnt_valid[s]         = (|granted_by) | dec_grant[s];
    assign gnt_page[24*s +: 24] = channel_page[request_dest[s][1:0]];

    // The request register still shows a granted request for two cycles
    // after the grant, and a source holds at most two grants. request_live is
    // the request register gated with the next value of powered & ~power_loss
    // (assertion live_is_powered_request), so that the sequencer's wire ends
    // at a register here and not ahead of the arbiters.
    assign request_open[s] = request_live[s] & ~gnt_valid[s] & ~granted_q[s] & (held[s] != 2'd2);

    // Destinations of the held grants, oldest first. The source's words go
    // to the oldest. A grant that meets a VDD_CH loss never reaches the
    // partition, so the loss wins.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        granted_q[s]   <= 1'b0;
        held[s]        <= '0;
        head_dest[s]   <= '0;
        second_dest[s] <= '0;
      end else begin
        granted_q[s] <= gnt_valid[s];
        if (power_loss) begin
          held[s] <= '0;
        end else begin
          case ({gnt_valid[s], closed[s]})
            2'b10: begin
              if (held[s] == 2'd0) begin
                head_dest[s] <= dec_grant[s] ? 3'd4 : request_dest[s];
              end else begin
                second_dest[s] <= dec_grant[s] ? 3'd4 : request_dest[s];
              end
              held[s] <= held[s] + 2'd1;
            end
            2'b01: begin
              head_dest[s] <= second_dest[s];
              held[s]      <= held[s] - 2'd1;
            end
            2'b11: begin
              if (held[s] == 2'd1) begin
                head_dest[s] <= dec_grant[s] ? 3'd4 : request_dest[s];
              end else begin
                head_dest[s]   <= second_dest[s];
                second_dest[s] <= dec_grant[s] ? 3'd4 : request_dest[s];
              end
            end
            default: begin
            end
          endcase
        end
      end
    end

    for (genvar t = 0; t < 4; t++) begin : g_head
      assign head_at[t][s] = (held[s] != 2'd0) & (head_dest[s] == 3'(t));
    end

    assign dec_source_head[s] = (held[s] != 2'd0) & (head_dest[s] == 3'd4);

    assign closed[s] = ob_valid[s] & ob_ready[s] & ob_last[s];

    // Credit comes only from the destination that streams this source
    assign ob_ready[s] = channel_ready[0][s] | channel_ready[1][s] | channel_ready[2][s]
                       | channel_ready[3][s] | dec_ready[s];

    // Source register after the clamp. Its word always moves on in the next
    // cycle, to the destination that gave the credit, so it needs neither a
    // hold nor a second place.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        source_valid[s] <= 1'b0;
        source_last[s]  <= 1'b0;
        source_data[s]  <= '0;
        source_taker[s] <= '0;
      end else begin
        source_valid[s] <= ob_valid[s] & ob_ready[s];
        source_last[s]  <= ob_last[s];
        source_data[s]  <= ob_data[64*s +: 64];
        source_taker[s] <= {dec_ready[s], channel_ready[3][s], channel_ready[2][s],
                            channel_ready[1][s], channel_ready[0][s]};
      end
    end

    // Decoder link view
    assign dec_request[s]             = request_open[s] & (request_dest[s] == 3'd4);
    assign dec_request_tag[6*s +: 6]  = request_tag[s];
    assign dec_word_valid[s]          = source_valid[s] & source_taker[s][4];
    assign dec_word_data[64*s +: 64]  = source_data[s];
    assign dec_word_last[s]           = source_last[s];
    assign source_closed[s]           = ob_valid[s] & ob_last[s] & dec_ready[s];
  end

  for (genvar t = 0; t < 4; t++) begin : g_tag
    assign program_tag[6*t +: 6] = channel_tag[t];
  end

  // ---------------------------------------------------------------------------
  // Re-encoder source
  // ---------------------------------------------------------------------------

  // The re-encoder asks every target channel with a codeword for it, and the
  // channels take turns to consider it, so that two never grant it together.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reenc_turn <= '0;
    end else begin
      reenc_turn <= reenc_turn + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reenc_busy <= 1'b0;
      reenc_dest <= '0;
    end else if (reenc_gnt_valid) begin
      reenc_busy <= 1'b1;
      reenc_dest <= reenc_granter;
    end else if (closed[4]) begin
      reenc_busy <= 1'b0;
    end
  end

  always_comb begin
    reenc_granter = '0;
    for (int t = 0; t < 4; t++) begin
      if (channel_grant[t][4]) begin
        reenc_granter = 2'(t);
      end
    end
  end

  assign reenc_gnt_valid = channel_grant[0][4] | channel_grant[1][4] | channel_grant[2][4] | channel_grant[3][4];
  assign reenc_gnt_page  = channel_page[reenc_granter];
  assign reenc_gnt_tag   = channel_grant_tag[reenc_granter];
  assign reenc_ready     = |channel_reenc_take;
  assign closed[4]       = reenc_valid & reenc_ready & reenc_last;

  // ---------------------------------------------------------------------------
  // Target channels
  // ---------------------------------------------------------------------------

  for (genvar t = 0; t < 4; t++) begin : g_channel
    logic [4:0]   request;
    logic [29:0]  request_tags;
    logic [4:0]   word_valid;
    logic [319:0] word_data;
    logic [4:0]   word_last;
    logic [4:0]   word_closed;

    for (genvar s = 0; s < 4; s++) begin : g_view
      assign request[s]               = request_open[s] & (request_dest[s] == 3'(t)) & ~dec_source_head[s];
      assign request_tags[6*s +: 6]   = request_tag[s];
      assign word_valid[s]            = source_valid[s] & source_taker[s][t];
      assign word_data[64*s +: 64]    = source_data[s];
      assign word_last[s]             = source_last[s];
      assign word_closed[s]           = ob_valid[s] & ob_last[s] & channel_ready[t][s];
    end

    assign request[4]           = reenc_req_valid[t] & (reenc_turn == 2'(t)) & ~reenc_busy & ~reenc_gnt_valid;
    assign request_tags[29:24]  = reenc_req_tag[6*t +: 6];
    assign word_valid[4]        = reenc_valid & (reenc_dest == 2'(t)) & reenc_busy;
    assign word_data[319:256]   = reenc_data;
    assign word_last[4]         = reenc_last;
    assign word_closed[4]       = closed[4] & (reenc_dest == 2'(t)) & reenc_busy;

    cre_xbar_channel u_channel (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .window_paused  (window_paused),
      .power_loss     (power_loss),
      .request        (request),
      .request_tag    (request_tags),
      .reenc_asking   (reenc_req_valid[t] & ~reenc_busy),
      .grant          (channel_grant[t]),
      .grant_page     (channel_page[t]),
      .grant_tag      (channel_grant_tag[t]),
      .source_head    (head_at[t]),
      .source_valid   (word_valid),
      .source_data    (word_data),
      .source_last    (word_last),
      .source_closed  (word_closed),
      .source_ready   (channel_ready[t]),
      .reenc_take     (channel_reenc_take[t]),
      .next_page      (next_page[24*t +: 24]),
      .next_epoch     (next_epoch[t]),
      .range_end      (range_end[t]),
      .alloc_req      (alloc_req[t]),
      .alloc_ack      (alloc_ack[t]),
      .alloc_return   (alloc_return[t]),
      .alloc_epoch    (alloc_epoch[t]),
      .read_cmd_valid (read_cmd_valid[t]),
      .read_cmd_ready (read_cmd_ready[t]),
      .read_cmd_data  (read_cmd_data[40*t +: 40]),
      .program_issued (program_issued[t]),
      .program_tag    (channel_tag[t]),
      .cmd_data       (cmd_data[40*t +: 40]),
      .cmd_valid      (cmd_valid[t]),
      .cmd_ready      (cmd_ready[t]),
      .pg_data        (pg_data[64*t +: 64]),
      .pg_valid       (pg_valid[t]),
      .pg_ready       (pg_ready[t]),
      .pg_last        (pg_last[t]),
      .pg_abort       (pg_abort[t])
    );
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  logic in_reset;
  assign in_reset = ~rst_n;


  for (genvar s = 0; s < 5; s++) begin : g_check
    logic [4:0] grants;

    assign grants = {s < 4 ? dec_grant[s % 4] : 1'b0,
                     channel_grant[3][s], channel_grant[2][s], channel_grant[1][s], channel_grant[0][s]};

    one_grant_per_source: assert property (@(posedge clk) disable iff (in_reset)
      $onehot0(grants));

    at_most_two_grants: assert property (@(posedge clk) disable iff (in_reset)
      (s < 4 && |grants) |-> (held[s % 4] != 2'd2));

    no_grant_while_busy: assert property (@(posedge clk) disable iff (in_reset)
      (s == 4 && |grants) |-> !reenc_busy);

    tag_in_range: assert property (@(posedge clk) disable iff (in_reset)
      (s < 4 && gnt_valid[s % 4]) |-> (request_tag[s % 4][5:4] == 2'(s)));

    live_is_powered_request: assert property (@(posedge clk) disable iff (in_reset)
      (s < 4) |-> (request_live[s % 4] == (request_valid[s % 4] & powered & ~power_loss)));

    credit_from_one: assert property (@(posedge clk) disable iff (in_reset)
      (s < 4) |-> $onehot0({dec_ready[s % 4], channel_ready[3][s % 4], channel_ready[2][s % 4],
                            channel_ready[1][s % 4], channel_ready[0][s % 4]}));
  end

endmodule
