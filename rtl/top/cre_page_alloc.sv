// =============================================================================
// cre_page_alloc.sv
// Target page pointers and skipped-page accounting
// =============================================================================

module cre_page_alloc (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        rst_retained_n,
  input  logic        scan_en,
  input  logic        core_in_reset,

  // Host writes
  input  logic [3:0]  host_write_next,
  input  logic [3:0]  host_write_last,
  input  logic [23:0] host_wdata,

  // Pointers, channel t at [25t+24:25t] and [24t+23:24t]
  output logic [99:0] next_page,
  output logic [95:0] last_page,
  output logic [3:0]  next_epoch,

  // Allocation events from clk_core
  input  logic [3:0]  alloc_req,
  output logic [3:0]  alloc_ack,
  input  logic [3:0]  alloc_return,
  input  logic [3:0]  alloc_epoch,

  // Program status marks, taken with their log entries
  input  logic [3:0]  done_taken,

  // Grant stop for the crossbar, range end cause
  output logic [3:0]  range_end,
  output logic [3:0]  range_end_set,

  // SKIPPED entry to the completion log
  output logic        skip_valid,
  output logic [1:0]  skip_channel,
  output logic [23:0] skip_first_page,
  output logic [7:0]  skip_count,
  input  logic        skip_taken
);

  logic [24:0] next_q        [4];
  logic [23:0] last_q        [4];
  logic [7:0]  outstanding_q [4];
  logic [23:0] run_base_q    [4];
  logic [2:0]  run_offset_q  [4];
  logic [3:0]  epoch_q;
  logic [3:0]  replaced_q;
  logic [3:0]  skip_pending_q;
  logic [3:0]  skip_whole_q;
  logic [3:0]  alloc_ack_q;
  logic        core_in_reset_q;
  logic [3:0]  over_q;

  logic        reset_entry;
  logic [3:0]  alloc_event;
  logic [3:0]  over;
  logic [3:0]  stop_q;
  logic [3:0]  skip_take;
  logic [23:0] skip_base;
  logic [9:0]  skip_offset;
  logic [9:0]  skip_step;

  // Events are ignored while the core is in reset, and the copies realigned.
  // A reset of clk_cfg alone leaves them, so events go on being taken. A
  // give-back waits while its channel's SKIPPED entry waits for a log place.
  // An allocation is never held, because its one-bit epoch is exact only
  // within two clk_cfg cycles of its grant (assertion stale_after_write).
  assign alloc_event = (alloc_req ^ alloc_ack_q) & ~(alloc_return & skip_pending_q) & {4{~core_in_reset}};
  assign reset_entry = core_in_reset & ~core_in_reset_q;

  // Handshakes
  always_ff @(posedge clk_cfg or negedge rst_retained_n) begin
    if (!rst_retained_n) begin
      alloc_ack_q     <= '0;
      core_in_reset_q <= 1'b0;
    end else begin
      core_in_reset_q <= core_in_reset;
      if (core_in_reset) begin
        alloc_ack_q <= '0;
      end else begin
        alloc_ack_q <= alloc_ack_q ^ alloc_event;
      end
    end
  end

  assign alloc_ack = alloc_ack_q;

  for (genvar t = 0; t < 4; t++) begin : g_channel
    logic        next_clk;
    logic [24:0] next_page_q;
    logic [24:0] next_page_up;
    logic [24:0] next_page_down;
    logic [24:0] next_page_inverse_up;
    logic        allocation;
    logic        live;
    logic        stale;
    logic        giveback;
    logic        dropped;
    logic        returned;
    logic        drop_take;
    logic        whole_take;
    logic        rebase;
    logic        run_clk;
    logic [23:0] run_base;

    // Event kinds
    // A stale allocation read its page before the last host write, so it
    // extends the replaced run. A give-back returns the newest open page.
    assign allocation = alloc_event[t] & ~alloc_return[t];
    assign live       = allocation & (alloc_epoch[t] == epoch_q[t]);
    assign stale      = allocation & (alloc_epoch[t] != epoch_q[t]);
    assign giveback   = alloc_event[t] & alloc_return[t];
    assign dropped    = giveback & (replaced_q[t] | host_write_next[t]);
    assign returned   = giveback & ~dropped;
    assign drop_take  = skip_take[t] & ~skip_whole_q[t];
    assign whole_take = skip_take[t] & skip_whole_q[t];

    // ---------------------------------------------------------------------
    // NEXT_PAGE
    // ---------------------------------------------------------------------

    // One bit wider than a page, so that it stops at 0x100_0000 above any
    // LAST_PAGE after page 0xFF_FFFF.
    cre_clock_gate u_next_gate (
      .clk       (clk_cfg),
      .enable    (host_write_next[t] | live | returned),
      .scan_en   (scan_en),
      .gated_clk (next_clk)
    );

    // Host write wins over an allocation in the same cycle, which has
    // already used the value before it.
    always_ff @(posedge next_clk or negedge rst_retained_n) begin
      if (!rst_retained_n) begin
        next_page_q <= '0;
      end else if (host_write_next[t]) begin
        next_page_q <= {1'b0, host_wdata};
      end else begin
        next_page_q <= returned ? next_page_down : next_page_up;
      end
    end

    always_ff @(posedge clk_cfg or negedge rst_retained_n) begin
      if (!rst_retained_n) begin
        epoch_q[t] <= 1'b0;
      end else if (host_write_next[t]) begin
        epoch_q[t] <= ~epoch_q[t];
      end
    end

    // LAST_PAGE stays on the free-running clock: its reset value is not 0,
    // and a gated flop takes a reset value only on a reset edge.
    always_ff @(posedge clk_cfg or negedge rst_retained_n) begin
      if (!rst_retained_n) begin
        last_q[t] <= 24'hFF_FFFF;
      end else if (host_write_last[t]) begin
        last_q[t] <= host_wdata;
      end
    end

    assign next_q[t] = next_page_q;

    // ---------------------------------------------------------------------
    // Steps of the pointer and the count
    // ---------------------------------------------------------------------

    // The allocation and status events arrive late from clk_core, so every
    // step is formed from the registers alone and the events only select one.
    // Each decrement is written as an inverted increment, so that synthesis
    // does not share it with the increment behind the select.
    logic [8:0] count_after;
    logic [8:0] count_up;
    logic [8:0] count_down;
    logic [8:0] count_down_two;
    logic [8:0] count_inverse_up;
    logic [7:0] count_half_inverse_up;
    logic       open_after;
    logic       count_above_one;
    logic       count_above_two;

    cre_increment #(.WIDTH(25)) u_next_up (
      .a (next_page_q),
      .y (next_page_up)
    );

    cre_increment #(.WIDTH(25)) u_next_down (
      .a (~next_page_q),
      .y (next_page_inverse_up)
    );

    cre_increment #(.WIDTH(9)) u_count_up (
      .a ({1'b0, outstanding_q[t]}),
      .y (count_up)
    );

    cre_increment #(.WIDTH(9)) u_count_down (
      .a (~{1'b0, outstanding_q[t]}),
      .y (count_inverse_up)
    );

    cre_increment #(.WIDTH(8)) u_count_down_two (
      .a (~{1'b0, outstanding_q[t][7:1]}),
      .y (count_half_inverse_up)
    );

    assign next_page_down  = ~next_page_inverse_up;
    assign count_down      = ~count_inverse_up;
    assign count_down_two  = {~count_half_inverse_up, outstanding_q[t][0]};
    assign count_above_one = outstanding_q[t][7:1] != 7'd0;
    assign count_above_two = count_above_one & (outstanding_q[t] != 8'd2);

    // Open pages. A dropped give-back stays counted until its entry is
    // logged, and a status that no allocation accounts for leaves 0.
    always_comb begin
      case ({allocation, returned, done_taken[t], drop_take})
        4'b1000: begin
          count_after = count_up;
          open_after  = 1'b1;
        end
        4'b0100,
        4'b0010,
        4'b0001: begin
          count_after = count_down;
          open_after  = count_above_one;
        end
        4'b0110: begin
          count_after = count_down_two;
          open_after  = count_above_two;
        end
        default: begin
          count_after = {1'b0, outstanding_q[t]};
          open_after  = outstanding_q[t] != 8'd0;
        end
      endcase
    end

    always_ff @(posedge clk_cfg or negedge rst_retained_n) begin
      if (!rst_retained_n) begin
        outstanding_q[t] <= '0;
      end else if (whole_take) begin
        outstanding_q[t] <= '0;
      end else begin
        outstanding_q[t] <= count_after[8] ? 8'd0 : count_after[7:0];
      end
    end

    // ---------------------------------------------------------------------
    // Open run of a replaced range
    // ---------------------------------------------------------------------

    // The open pages always form one run. Once a host write has replaced
    // its range, it ends at run_base_q plus run_offset_q, and the crossbar
    // gives no grant until it has closed, so a second range never opens.
    assign rebase = host_write_next[t] & ~replaced_q[t];

    cre_clock_gate u_run_gate (
      .clk       (clk_cfg),
      .enable    (rebase),
      .scan_en   (scan_en),
      .gated_clk (run_clk)
    );

    always_ff @(posedge run_clk or negedge rst_retained_n) begin
      if (!rst_retained_n) begin
        run_base <= '0;
      end else begin
        run_base <= next_page_q[23:0];
      end
    end

    always_ff @(posedge clk_cfg or negedge rst_retained_n) begin
      if (!rst_retained_n) begin
        run_offset_q[t] <= '0;
      end else if (rebase) begin
        run_offset_q[t] <= {2'd0, live};
      end else if (stale) begin
        run_offset_q[t] <= run_offset_q[t] + 3'd1;
      end else if (drop_take) begin
        run_offset_q[t] <= run_offset_q[t] - 3'd1;
      end
    end

    assign run_base_q[t] = run_base;

    // ---------------------------------------------------------------------
    // SKIPPED entries
    // ---------------------------------------------------------------------

    // A core reset makes the whole run one entry, which takes in a waiting
    // dropped give-back. A dropped give-back is the run's newest page.
    logic replaced_next;
    logic pending_next;

    assign replaced_next = ~whole_take & (replaced_q[t] | host_write_next[t] | stale) & open_after;
    assign pending_next  = reset_entry ? (open_after & ~whole_take)
                                       : (~skip_take[t] & (skip_pending_q[t] | dropped));

    always_ff @(posedge clk_cfg or negedge rst_retained_n) begin
      if (!rst_retained_n) begin
        replaced_q[t]     <= 1'b0;
        skip_pending_q[t] <= 1'b0;
        skip_whole_q[t]   <= 1'b0;
      end else begin
        replaced_q[t]     <= replaced_next;
        skip_pending_q[t] <= pending_next;
        if (reset_entry) begin
          skip_whole_q[t] <= 1'b1;
        end else if (skip_take[t] || dropped) begin
          skip_whole_q[t] <= 1'b0;
        end
      end
    end

    // ---------------------------------------------------------------------
    // Grant stop
    // ---------------------------------------------------------------------

    // The crossbar reads it within one clk_core period of a clk_cfg edge, so it
    // is registered from the pointers' next values. The comparison is made for
    // each step that an allocation can take, and the late allocation event
    // only selects the result.
    logic [24:0] base_page;
    logic [24:0] limit_page;
    logic        base_above;
    logic        base_equal;
    logic        base_just_above;
    logic        over_step_up;
    logic        over_step_down;
    logic        range_end_next;

    assign base_page       = host_write_next[t] ? {1'b0, host_wdata} : next_page_q;
    assign limit_page      = {1'b0, host_write_last[t] ? host_wdata : last_q[t]};
    assign base_above      = base_page > limit_page;
    assign base_equal      = base_page == limit_page;
    assign base_just_above = base_page == limit_page + 25'd1;
    assign over_step_up    = base_above | base_equal;
    assign over_step_down  = base_above & ~base_just_above;

    assign range_end_next = (host_write_next[t] || !(live || returned)) ? base_above
                          : returned                                  ? over_step_down
                          :                                             over_step_up;

    always_ff @(posedge clk_cfg or negedge rst_retained_n) begin
      if (!rst_retained_n) begin
        stop_q[t] <= 1'b0;
      end else begin
        stop_q[t] <= range_end_next | replaced_next | pending_next;
      end
    end

    assign over[t]                = next_q[t] > {1'b0, last_q[t]};
    assign next_page[25*t +: 25]  = next_q[t];
    assign last_page[24*t +: 24]  = last_q[t];

    // Invariants
    stale_after_write: assert property (@(posedge clk_cfg) disable iff (!rst_retained_n)
      stale |-> $past(host_write_next[t]));

    no_grant_in_replaced_range: assert property (@(posedge clk_cfg) disable iff (!rst_retained_n)
      (live && !host_write_next[t]) |-> !replaced_q[t]);

    no_grant_while_skip_pending: assert property (@(posedge clk_cfg) disable iff (!rst_retained_n)
      allocation |-> !skip_pending_q[t]);

    giveback_of_open_page: assert property (@(posedge clk_cfg) disable iff (!rst_retained_n)
      giveback |-> (outstanding_q[t] != 8'd0));

    replaced_run_open: assert property (@(posedge clk_cfg) disable iff (!rst_retained_n)
      replaced_q[t] |-> (outstanding_q[t] != 8'd0));

    two_drops_per_base: assert property (@(posedge clk_cfg) disable iff (!rst_retained_n)
      replaced_q[t] |-> (run_offset_q[t] inside {3'b001, 3'b000, 3'b111, 3'b110}));
  end

  assign next_epoch = epoch_q;

  // Range end, on the cycle NEXT_PAGE passes LAST_PAGE
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      over_q <= '0;
    end else begin
      over_q <= over;
    end
  end

  assign range_end     = stop_q;
  assign range_end_set = over & ~over_q;

  // Entry of the lowest pending channel, its first page formed in one adder
  always_comb begin
    skip_channel = 2'd0;
    if (!skip_pending_q[0]) begin
      if (skip_pending_q[1]) begin
        skip_channel = 2'd1;
      end else if (skip_pending_q[2]) begin
        skip_channel = 2'd2;
      end else begin
        skip_channel = 2'd3;
      end
    end
  end

  assign skip_valid      = |skip_pending_q;
  assign skip_count      = skip_whole_q[skip_channel] ? outstanding_q[skip_channel] : 8'd1;
  assign skip_base       = replaced_q[skip_channel] ? run_base_q[skip_channel] : next_q[skip_channel][23:0];
  assign skip_offset     = replaced_q[skip_channel] ? {{7{run_offset_q[skip_channel][2]}}, run_offset_q[skip_channel]}
                                                    : 10'd0;
  assign skip_step       = skip_offset - {2'd0, skip_count};
  assign skip_first_page = skip_base + {{14{skip_step[9]}}, skip_step};
  assign skip_take       = {4{skip_taken}} & (4'b0001 << skip_channel);

  // Invariants
  logic in_reset;
  assign in_reset = ~rst_retained_n;

  skip_pending_has_count: assert property (@(posedge clk_cfg) disable iff (in_reset)
    (!skip_valid || (skip_count != 8'd0)));

  take_only_pending: assert property (@(posedge clk_cfg) disable iff (in_reset)
    (!skip_taken || skip_valid));

  no_mark_while_skip_pending: assert property (@(posedge clk_cfg) disable iff (in_reset)
    ((done_taken & skip_pending_q) == 4'd0));

  range_end_follows_pointers: assert property (@(posedge clk_cfg) disable iff (in_reset)
    (stop_q == (over | replaced_q | skip_pending_q)));

endmodule
