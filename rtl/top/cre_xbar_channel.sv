// =============================================================================
// cre_xbar_channel.sv
// Arbiter, page allocation and program port of one target channel
// =============================================================================

module cre_xbar_channel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         window_paused,
  input  logic         power_loss,

  // Sources: partitions 0 to 3, then the re-encoder
  input  logic [4:0]   request,
  input  logic [29:0]  request_tag,
  input  logic         reenc_asking,
  output logic [4:0]   grant,
  output logic [23:0]  grant_page,
  output logic [5:0]   grant_tag,
  input  logic [3:0]   source_head,
  input  logic [4:0]   source_valid,
  input  logic [319:0] source_data,
  input  logic [4:0]   source_last,
  input  logic [4:0]   source_closed,
  output logic [3:0]   source_ready,
  output logic         reenc_take,

  // Page allocation
  input  logic [23:0]  next_page,
  input  logic         next_epoch,
  input  logic         range_end,
  output logic         alloc_req,
  input  logic         alloc_ack,
  output logic         alloc_return,
  output logic         alloc_epoch,

  // Read commands of this channel
  input  logic         read_cmd_valid,
  output logic         read_cmd_ready,
  input  logic [39:0]  read_cmd_data,

  output logic         program_issued,
  output logic [5:0]   program_tag,

  // Channel ports
  output logic [39:0]  cmd_data,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [63:0]  pg_data,
  output logic         pg_valid,
  input  logic         pg_ready,
  output logic         pg_last,
  output logic         pg_abort
);

  import cre_pkg::*;

  localparam logic [2:0] REENCODER = 3'd4;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // Grant queue: the current grant at head, the waiting one behind it
  logic [1:0]  count;
  logic        head;
  logic        tail;
  logic        waiting;
  logic [2:0]  entry_source [2];
  logic [5:0]  entry_tag    [2];
  logic [23:0] entry_page   [2];
  logic [1:0]  entry_allocated;
  logic [1:0]  entry_queued;
  logic [1:0]  entry_sent;
  logic [1:0]  entry_closed;
  logic [1:0]  entry_lost;
  logic [1:0]  entry_aborted;
  logic        abort_taken;

  logic        current_valid;
  logic [2:0]  current_source;
  logic        current_partition;
  logic        current_done;
  logic        current_open;
  logic [2:0]  waiting_source;
  logic        waiting_open;
  logic        any_lost;
  logic        ob_index;
  logic        closing;
  logic        pop;

  logic [4:0]  winner;
  logic        grant_open;
  logic        granting;
  logic        alloc_send;
  logic        alloc_busy;
  logic        alloc_settled;
  logic        returning;
  logic [4:0]  considered;

  logic        program_index;
  logic        program_wanted;
  logic        program_cmd_valid;
  logic        load_program;
  logic        load_read;
  logic        program_first;
  logic        cmd_is_program;
  logic        cmd_index;
  logic        program_sent;
  logic        program_offered;
  logic [1:0]  programs_open;

  logic        word_valid;
  logic        abort_valid;
  logic        push;
  logic        credit;
  logic        room;
  logic        ready_q;
  logic [1:0]  ready_source_q;
  logic [6:0]  words;
  logic [63:0] selected_data;
  logic        selected_last;

  assign tail              = head ^ count[0];
  assign waiting           = count == 2'd2;
  assign current_valid     = count != 2'd0;
  assign current_source    = entry_source[head];
  assign waiting_source    = entry_source[~head];
  assign current_partition = current_valid & (current_source != REENCODER);
  assign any_lost          = (current_valid & entry_lost[head]) | (waiting & entry_lost[~head]);

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------

  // A grant waits until the last allocation is acknowledged and its new
  // NEXT_PAGE has been compared with LAST_PAGE. The re-encoder is granted
  // only into an empty queue, and while it asks, no grant waits behind a
  // running stream and partitions wait for its turn at an empty queue. A cut
  // partition grant then always holds the channel's newest page, which can
  // be given back.
  assign grant_open = ~waiting & alloc_settled & ~alloc_busy & ~range_end & ~window_paused
                    & ~any_lost & ~power_loss & (~current_valid | ~reenc_asking);
  assign considered = current_valid ? {1'b0, request[3:0]}
                    : reenc_asking  ? {request[4], 4'd0}
                    : request;
  assign granting   = grant_open & (|considered);

  cre_round_robin #(
    .SOURCES (5)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (considered),
    .take    (granting),
    .grant   (winner)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_settled <= 1'b0;
    end else begin
      alloc_settled <= ~alloc_busy & ~alloc_send;
    end
  end

  // ---------------------------------------------------------------------------
  // Grant queue
  // ---------------------------------------------------------------------------

  // Source, tag and page of each grant
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic        entry_clk;
    logic [23:0] page_q;
    logic [2:0]  source_q;
    logic [5:0]  tag_q;

    cre_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (granting & (tail == 1'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        page_q   <= '0;
        source_q <= '0;
        tag_q    <= '0;
      end else begin
        page_q <= next_page;
        for (int source = 0; source < 5; source++) begin
          if (winner[source]) begin
            source_q <= 3'(source);
            tag_q    <= request_tag[6*source +: 6];
          end
        end
      end
    end

    assign entry_page[index]   = page_q;
    assign entry_source[index] = source_q;
    assign entry_tag[index]    = tag_q;
  end

  // The newest grant's page and tag go out with its grant pulse
  assign grant_page = entry_page[head ^ waiting];
  assign grant_tag  = entry_tag[head ^ waiting];

  // Stream on ob: the current grant until its last word is taken, then the
  // waiting one. Credit moves to the waiting grant in the cycle of the last
  // word when both come from one partition.
  assign current_done  = current_partition & ~entry_lost[head]
                       & (entry_closed[head] | source_closed[current_source]);
  assign current_open  = current_partition & entry_sent[head] & ~entry_closed[head] & ~entry_lost[head]
                       & ~source_closed[current_source] & source_head[current_source[1:0]];
  assign waiting_open  = waiting & (waiting_source != REENCODER) & entry_sent[~head]
                       & ~entry_closed[~head] & ~entry_lost[~head] & current_done
                       & ((waiting_source == current_source) | source_head[waiting_source[1:0]]);
  assign ob_index      = (current_partition & entry_closed[head]) ? ~head : head;
  assign closing       = current_valid & ((ob_index == head) | waiting)
                       & ~entry_closed[ob_index] & ~entry_lost[ob_index]
                       & source_closed[entry_source[ob_index]];

  // Cut grants end in grant order: an abort word if the PROGRAM went out,
  // then the page is given back.
  assign returning = current_valid & entry_lost[head] & (~entry_queued[head] | abort_taken)
                   & ~alloc_busy;
  assign pop       = (word_valid & selected_last) | returning;

  // A cut grant is held until its abort word has left on pg, so that no
  // grant or PROGRAM passes it. Abort words leave in grant order and only
  // the head pushes one, so the word taken is always the head's. The
  // handshake is registered here to keep pg_ready off the grant logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_taken <= 1'b0;
    end else if (pop) begin
      abort_taken <= 1'b0;
    end else if (pg_valid && pg_ready && pg_abort) begin
      abort_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count           <= '0;
      head            <= 1'b0;
      entry_allocated <= '0;
      entry_queued    <= '0;
      entry_sent      <= '0;
      entry_closed    <= '0;
      entry_lost      <= '0;
      entry_aborted   <= '0;
      grant           <= '0;
      words           <= '0;
      alloc_return    <= 1'b0;
      program_issued  <= 1'b0;
      program_tag     <= '0;
    end else begin
      grant          <= granting ? winner : 5'd0;
      program_issued <= closing;
      if (closing) begin
        program_tag            <= entry_tag[ob_index];
        entry_closed[ob_index] <= 1'b1;
      end

      // Allocation acknowledged, PROGRAM loaded and accepted
      if (!alloc_busy) begin
        entry_allocated <= 2'b11;
      end
      if (load_program) begin
        entry_queued[program_index] <= 1'b1;
      end
      if (program_sent) begin
        entry_sent[cmd_index] <= 1'b1;
      end

      // A loss cuts every partition grant whose last word is still to come
      if (power_loss) begin
        for (int index = 0; index < 2; index++) begin
          if (entry_source[index] != REENCODER && !entry_closed[index]) begin
            entry_lost[index] <= 1'b1;
          end
        end
      end
      if (abort_valid) begin
        entry_aborted[head] <= 1'b1;
      end

      // Words of the current grant
      if (word_valid) begin
        words <= words + 7'd1;
      end

      // Allocation and return events share one toggle
      if (returning) begin
        alloc_return <= 1'b1;
      end else if (granting) begin
        alloc_return <= 1'b0;
      end

      // Queue
      if (pop) begin
        head                  <= ~head;
        words                 <= '0;
        entry_allocated[head] <= 1'b0;
        entry_queued[head]    <= 1'b0;
        entry_sent[head]      <= 1'b0;
        entry_closed[head]    <= 1'b0;
        entry_lost[head]      <= 1'b0;
        entry_aborted[head]   <= 1'b0;
      end
      if (granting) begin
        entry_allocated[tail] <= 1'b0;
        entry_queued[tail]    <= 1'b0;
        entry_sent[tail]      <= 1'b0;
        entry_closed[tail]    <= 1'b0;
        entry_lost[tail]      <= 1'b0;
        entry_aborted[tail]   <= 1'b0;
      end
      count <= count + {1'b0, granting} - {1'b0, pop};
    end
  end

  // A page whose stream was cut is given back, so NEXT_PAGE moves once
  assign alloc_send = granting | returning;

  cre_toggle_sender u_alloc_sender (
    .clk   (clk),
    .rst_n (rst_n),
    .send  (alloc_send),
    .ack   (alloc_ack),
    .req   (alloc_req),
    .busy  (alloc_busy)
  );

  // An allocation carries the epoch that its page was read in, so that the
  // clk_cfg side applies it to that value across a host write of NEXT_PAGE.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_epoch <= 1'b0;
    end else if (granting) begin
      alloc_epoch <= next_epoch;
    end
  end

  // ---------------------------------------------------------------------------
  // Command merge
  // ---------------------------------------------------------------------------

  // PROGRAMs leave in grant order, each once NEXT_PAGE has counted its page,
  // so that a core reset never leaves a programmed page behind the pointer. A
  // grant cut before its PROGRAM was loaded gives its page back without a
  // command, so the sequencer never sees a stream for it.
  assign program_index     = (current_valid & entry_queued[head]) ? ~head : head;
  assign program_wanted    = current_valid & (~entry_queued[head] | (waiting & ~entry_queued[~head]));
  assign program_cmd_valid = program_wanted & entry_allocated[program_index] & ~entry_lost[program_index]
                           & ~(power_loss & (entry_source[program_index] != REENCODER))
                           & (programs_open != 2'd2);

  // The sequencer holds at most two PROGRAMs waiting for pg_last. The last
  // word of a popped grant can still wait in the port FIFO, so the count
  // runs from the PROGRAM to the word with pg_last at the port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      programs_open <= '0;
    end else begin
      programs_open <= programs_open + {1'b0, load_program} - {1'b0, pg_valid & pg_ready & pg_last};
    end
  end

  // Program and read commands take turns when both wait
  assign load_program      = ~cmd_valid & program_cmd_valid & (program_first | ~read_cmd_valid);
  assign load_read         = ~cmd_valid & read_cmd_valid & ~load_program;
  assign read_cmd_ready    = load_read;
  assign program_sent      = cmd_valid & cmd_ready & cmd_is_program;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid      <= 1'b0;
      cmd_data       <= '0;
      cmd_is_program <= 1'b0;
      cmd_index      <= 1'b0;
      program_first  <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        cmd_valid <= 1'b0;
      end
      if (load_program) begin
        cmd_valid      <= 1'b1;
        cmd_data       <= {OP_PROGRAM, entry_tag[program_index], 6'd0, entry_page[program_index]};
        cmd_is_program <= 1'b1;
        cmd_index      <= program_index;
        program_first  <= 1'b0;
      end else if (load_read) begin
        cmd_valid      <= 1'b1;
        cmd_data       <= read_cmd_data;
        cmd_is_program <= 1'b0;
        program_first  <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Program stream
  // ---------------------------------------------------------------------------

  always_comb begin
    selected_data = '0;
    selected_last = 1'b0;
    for (int index = 0; index < 5; index++) begin
      if (current_source == 3'(index)) begin
        selected_data = source_data[64*index +: 64];
        selected_last = source_last[index];
      end
    end
  end

  // A partition is given credit only for its oldest grant and only while
  // this channel streams it, so no word waits in its source register for the
  // PROGRAM or for another destination, and every word that reaches the
  // source register for this channel is written here at once. The last word
  // taken before a loss reaches the source register in the loss cycle
  // itself, so nothing is taken from a lost source afterwards.
  assign word_valid = current_valid & entry_sent[head] & ~entry_lost[head] & source_valid[current_source]
                    & (current_partition | room);

  // A PROGRAM offered on cmd cannot be withdrawn, so it counts as sent, and
  // the abort words wait until it has been accepted. The sequencer then sees
  // both PROGRAMs of two cut grants before either abort word, and the next
  // PROGRAM can name the first cut page.
  assign program_offered = cmd_valid & cmd_is_program;
  assign abort_valid     = current_valid & entry_sent[head] & entry_lost[head] & ~entry_aborted[head] & room
                         & ~program_offered;

  assign push       = word_valid | abort_valid;
  assign reenc_take = word_valid & ~current_partition;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q        <= 1'b0;
      ready_source_q <= '0;
    end else begin
      ready_q        <= (current_open | waiting_open) & credit & ~power_loss;
      ready_source_q <= current_open ? current_source[1:0] : waiting_source[1:0];
    end
  end

  assign source_ready = ready_q ? (4'd1 << ready_source_q) : 4'd0;

  cre_stream_fifo #(
    .WIDTH (66)
  ) u_program_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (word_valid ? {1'b0, selected_last, selected_data} : {1'b1, 1'b1, 64'd0}),
    .in_flight (ready_q),
    .credit    (credit),
    .room      (room),
    .out_valid (pg_valid),
    .out_ready (pg_ready),
    .out_data  ({pg_abort, pg_last, pg_data})
  );

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  logic in_reset;
  assign in_reset = ~rst_n;

  one_grant: assert property (@(posedge clk) disable iff (in_reset)
    $onehot0(grant));

  grant_with_place: assert property (@(posedge clk) disable iff (in_reset)
    granting |-> !waiting);

  last_on_word_71: assert property (@(posedge clk) disable iff (in_reset)
    word_valid |-> (selected_last == (words == 7'd71)));

  program_after_allocation: assert property (@(posedge clk) disable iff (in_reset)
    load_program |-> entry_allocated[program_index]);

  cut_grant_sends_nothing: assert property (@(posedge clk) disable iff (in_reset)
    load_program |-> !entry_lost[program_index]);

  abort_only_after_program: assert property (@(posedge clk) disable iff (in_reset)
    abort_valid |-> entry_queued[head]);

  abort_before_last: assert property (@(posedge clk) disable iff (in_reset)
    abort_valid |-> (words < 7'd72));

  // Abort words still in the port
  logic [1:0] aborts_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborts_waiting <= '0;
    end else begin
      aborts_waiting <= aborts_waiting + {1'b0, abort_valid} - {1'b0, pg_valid & pg_ready & pg_abort};
    end
  end

  abort_taken_first: assert property (@(posedge clk) disable iff (in_reset)
    (granting || returning || load_program) |-> (aborts_waiting == 2'd0));

  abort_of_head: assert property (@(posedge clk) disable iff (in_reset)
    (pg_valid && pg_ready && pg_abort) |-> (current_valid && entry_aborted[head] && !abort_taken));

  // Cut grants end with their abort words after every PROGRAM
  logic aborted_since_loss;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborted_since_loss <= 1'b0;
    end else begin
      aborted_since_loss <= any_lost & (aborted_since_loss | abort_valid);
    end
  end

  no_program_after_abort: assert property (@(posedge clk) disable iff (in_reset)
    program_sent |-> !aborted_since_loss);

  two_programs_open: assert property (@(posedge clk) disable iff (in_reset)
    programs_open != 2'd3);

  reencoder_never_waits: assert property (@(posedge clk) disable iff (in_reset)
    waiting |-> (entry_source[~head] != REENCODER));

  partition_word_has_place: assert property (@(posedge clk) disable iff (in_reset)
    (current_partition && entry_sent[head] && source_valid[current_source]) |-> room);

endmodule
