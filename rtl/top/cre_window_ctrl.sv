// =============================================================================
// cre_window_ctrl.sv
// Window state and bitmap ownership
// =============================================================================

module cre_window_ctrl (
  input  logic       clk_cfg,
  input  logic       rst_retained_n,
  input  logic       cfg_in_reset,
  input  logic       core_in_reset,

  // CTRL write
  input  logic       ctrl_write,
  input  logic       ctrl_start,
  input  logic       ctrl_stop,
  input  logic       ctrl_resume,
  input  logic       ctrl_bitmap,
  input  logic       bist_busy,

  // Bitmap handed back by the scheduler
  input  logic       bitmap_done_req,
  output logic       bitmap_done_ack,

  // Levels to clk_core and STATUS
  output logic       walk_valid,
  output logic       walk_bitmap,
  output logic       window_stop,
  output logic [2:0] window_paused,
  output logic       status_paused,
  output logic       window_active,
  output logic [1:0] owner,
  output logic       queued,
  output logic       queued_bitmap,

  // Interrupt causes
  output logic       window_done_set,
  output logic       start_refused_set
);

  logic [1:0] owner_q;
  logic       active_bitmap_q;
  logic       queued_q;
  logic       queued_bitmap_q;
  logic       stopping_q;
  logic       paused_q;
  logic       done_ack_q;

  logic [1:0] owner_n;
  logic       active_bitmap_n;
  logic       queued_n;
  logic       queued_bitmap_n;
  logic       stopping_n;
  logic       paused_n;

  logic       done_event;
  logic       window_over;
  logic       continued;

  assign done_event = (bitmap_done_req != done_ack_q) & ~core_in_reset;

  // Handshake, realigned while the core is in reset
  always_ff @(posedge clk_cfg or negedge rst_retained_n) begin
    if (!rst_retained_n) begin
      done_ack_q <= 1'b0;
    end else if (core_in_reset) begin
      done_ack_q <= 1'b0;
    end else begin
      done_ack_q <= bitmap_done_req;
    end
  end

  // The engine's hand-back is applied before the host's CTRL write of the
  // same cycle. A START that meets the end of the last walk takes its place,
  // so the window goes on without a power cycle or WINDOW_DONE.
  always_comb begin
    owner_n           = owner_q;
    active_bitmap_n   = active_bitmap_q;
    queued_n          = queued_q;
    queued_bitmap_n   = queued_bitmap_q;
    stopping_n        = stopping_q;
    paused_n          = paused_q;
    window_over       = 1'b0;
    continued         = 1'b0;
    start_refused_set = 1'b0;

    // Hand-back
    if (done_event && owner_q[active_bitmap_q]) begin
      owner_n[active_bitmap_q] = 1'b0;
      if (queued_q) begin
        active_bitmap_n = queued_bitmap_q;
        queued_n        = 1'b0;
      end else begin
        window_over = 1'b1;
        stopping_n  = 1'b0;
        paused_n    = 1'b0;
      end
    end

    // RESUME
    if (ctrl_write && ctrl_resume) begin
      paused_n = 1'b0;
    end

    // STOP returns a queued bitmap at once, as nothing refers to it yet
    if (ctrl_write && ctrl_stop && (owner_n != 2'b00)) begin
      stopping_n = 1'b1;
      if (queued_n) begin
        owner_n[queued_bitmap_n] = 1'b0;
        queued_n                 = 1'b0;
      end
    end

    // START
    if (ctrl_write && ctrl_start) begin
      if (owner_n[ctrl_bitmap] || stopping_n || bist_busy) begin
        start_refused_set = 1'b1;
      end else if (owner_n == 2'b00) begin
        owner_n[ctrl_bitmap] = 1'b1;
        active_bitmap_n      = ctrl_bitmap;
        continued            = window_over;
      end else begin
        owner_n[ctrl_bitmap] = 1'b1;
        queued_n             = 1'b1;
        queued_bitmap_n      = ctrl_bitmap;
      end
    end

    // Pause after a reset of clk_cfg alone
    if (cfg_in_reset && (owner_n != 2'b00)) begin
      paused_n = 1'b1;
    end
  end

  assign window_done_set = window_over & ~continued;

  always_ff @(posedge clk_cfg or negedge rst_retained_n) begin
    if (!rst_retained_n) begin
      owner_q         <= '0;
      active_bitmap_q <= 1'b0;
      queued_q        <= 1'b0;
      queued_bitmap_q <= 1'b0;
      stopping_q      <= 1'b0;
      paused_q        <= 1'b0;
    end else begin
      owner_q         <= owner_n;
      active_bitmap_q <= active_bitmap_n;
      queued_q        <= queued_n;
      queued_bitmap_q <= queued_bitmap_n;
      stopping_q      <= stopping_n;
      paused_q        <= paused_n;
    end
  end

  assign bitmap_done_ack = done_ack_q;
  assign window_active   = |owner_q;
  assign walk_valid      = (|owner_q) & ~stopping_q;
  assign walk_bitmap     = active_bitmap_q;
  assign window_stop     = stopping_q;
  assign status_paused   = paused_q;

  // The clk_core units read the pause from copies with the same next value
  // and reset, one placed among each unit's loads (scheduler, crossbar,
  // decoder link), while STATUS reads the register here.
  cre_register_copy u_paused_sched_copy (
    .clk   (clk_cfg),
    .rst_n (rst_retained_n),
    .d     (paused_n),
    .q     (window_paused[0])
  );

  cre_register_copy u_paused_xbar_copy (
    .clk   (clk_cfg),
    .rst_n (rst_retained_n),
    .d     (paused_n),
    .q     (window_paused[1])
  );

  cre_register_copy u_paused_link_copy (
    .clk   (clk_cfg),
    .rst_n (rst_retained_n),
    .d     (paused_n),
    .q     (window_paused[2])
  );

  assign owner           = owner_q;
  assign queued          = queued_q;
  assign queued_bitmap   = queued_bitmap_q;

  // Invariants
  logic in_reset;
  assign in_reset = ~rst_retained_n;

  active_is_owned: assert property (@(posedge clk_cfg) disable iff (in_reset)
    ((owner_q == 2'b00) || owner_q[active_bitmap_q]));

  queued_is_other: assert property (@(posedge clk_cfg) disable iff (in_reset)
    (!queued_q || ((owner_q == 2'b11) && (queued_bitmap_q != active_bitmap_q))));

  paused_copy_follows: assert property (@(posedge clk_cfg) disable iff (in_reset)
    (window_paused == {3{paused_q}}));

  stop_only_in_window: assert property (@(posedge clk_cfg) disable iff (in_reset)
    (!stopping_q || (owner_q != 2'b00)));

endmodule
