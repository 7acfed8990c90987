// =============================================================================
// cre_bist_ctrl.sv
// Start, abort and status of the SRAM march engines
// =============================================================================

module cre_bist_ctrl (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        cfg_in_reset,

  // Start from clk_cfg
  input  logic        bist_start_req,
  output logic        bist_start_ack,
  input  logic        window_active,
  input  logic        table_empty,

  // Power
  output logic        bist_power_request,
  input  logic        powered,
  input  logic        power_loss,

  // Engines: 2i and 2i+1 in partition i, 8 and 9 bitmaps, 10 re-encoder
  output logic        bist_run,
  input  logic [10:0] bist_done,
  input  logic [10:0] bist_pass,

  // Status to clk_cfg
  output logic [31:0] bist_status,
  output logic        bist_event_req,
  input  logic        bist_event_ack
);

  typedef enum logic [1:0] {
    IDLE,
    POWER_UP,
    RUN
  } state_t;

  state_t      state;
  logic [2:0]  run_history_q;
  logic        start_ack_q;
  logic        event_q;
  logic [10:0] done_q;
  logic [10:0] pass_q;
  logic        refused_q;
  logic        aborted_q;
  logic        start;
  logic        accept;
  logic        running;
  logic        busy;
  logic        finished;
  logic        abort;

  // A start is taken only while clk_cfg is out of reset. Its copy is realigned
  // to the reset value meanwhile, as the sender's toggle was reset too.
  assign start    = (bist_start_req != start_ack_q) & ~cfg_in_reset;
  assign running  = (state != IDLE);
  assign busy     = running | (|run_history_q);
  assign accept   = start & ~busy & ~window_active & table_empty;
  assign finished = (state == RUN) & (&done_q);
  assign abort    = running & power_loss;

  // BUSY stays set for three cycles after bist_run falls. An aborted engine
  // needs them to leave its BIST port, and its SRAM's functional port stays
  // closed until then, so a bitmap access let through earlier would be lost.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run_history_q <= '0;
    end else begin
      run_history_q <= {run_history_q[1:0], bist_run};
    end
  end

  // Start handshake
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      start_ack_q <= 1'b0;
    end else if (cfg_in_reset) begin
      start_ack_q <= 1'b0;
    end else if (start) begin
      start_ack_q <= ~start_ack_q;
    end
  end

  // Run
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state     <= IDLE;
      done_q    <= '0;
      pass_q    <= '0;
      refused_q <= 1'b0;
      aborted_q <= 1'b0;
    end else begin
      if (accept) begin
        state     <= POWER_UP;
        done_q    <= '0;
        pass_q    <= '0;
        refused_q <= 1'b0;
        aborted_q <= 1'b0;
      end else if (start) begin
        refused_q <= 1'b1;
      end

      if (abort) begin
        state     <= IDLE;
        aborted_q <= 1'b1;
      end else begin
        case (state)
          POWER_UP: begin
            if (powered) begin
              state <= RUN;
            end
          end
          RUN: begin
            // Partition results are clamped to 0 while isolated, so they are
            // gathered only with isolation released.
            if (powered) begin
              done_q <= done_q | bist_done;
              pass_q <= pass_q | (bist_done & bist_pass);
            end
            if (finished) begin
              state <= IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // End, refusal and abort events
  // An event that finds the previous one still pending merges into it, since
  // both set the same interrupt cause.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      event_q <= 1'b0;
    end else if (((start && !accept) || finished || abort) && (event_q == bist_event_ack)) begin
      event_q <= ~event_q;
    end
  end

  assign bist_start_ack     = start_ack_q;
  assign bist_event_req     = event_q;
  assign bist_power_request = running;
  assign bist_run           = (state == RUN);

  assign bist_status = {1'b0, aborted_q, refused_q, busy, 1'b0, pass_q, 5'd0, done_q};

  // Invariants
  logic in_reset;
  assign in_reset = ~rst_core_n;

  run_needs_power: assert property (@(posedge clk_core) disable iff (in_reset)
    (!bist_run || bist_power_request));

  pass_within_done: assert property (@(posedge clk_core) disable iff (in_reset)
    ((pass_q & ~done_q) == 11'd0));

  no_window_during_run: assert property (@(posedge clk_core) disable iff (in_reset)
    (!bist_run || !window_active));

endmodule
