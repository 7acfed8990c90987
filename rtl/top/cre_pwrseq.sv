// =============================================================================
// cre_pwrseq.sv
// VDD_CH power sequencer with isolation and partition resets
// =============================================================================

module cre_pwrseq (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       rst_core_pin_n,
  input  logic       test_mode,

  // Board
  output logic       vdd_ch_req,
  input  logic       vdd_ch_pgood,

  // Requests
  input  logic       power_request,
  input  logic       window_done,
  input  logic       bist_power_request,
  input  logic [3:0] partition_idle,

  // Partition control
  output logic       powered,
  output logic       powered_copy,
  output logic       power_loss,
  output logic       power_loss_copy,
  output logic       power_loss_sched,
  output logic       open_next,
  output logic       isolate_n,
  output logic [3:0] idle_isolate_n,
  output logic [3:0] partition_rst_n,
  output logic [3:0] partition_clk_en,

  // Loss event to clk_cfg
  output logic       power_loss_req,
  input  logic       power_loss_ack
);

  localparam int SETTLE_CYCLES = 1024;
  localparam int STEP_CYCLES   = 8;

  typedef enum logic [2:0] {
    OFF,
    REQUEST,
    SETTLE,
    RESET_RELEASED,
    CLOCKS_RUNNING,
    ON,
    DOWN_ISOLATED,
    DOWN_CLOCKS_STOPPED
  } state_t;

  state_t      state;
  logic [10:0] count;
  logic        pgood;
  logic        need;
  logic        may_power_down;
  logic        count_end;
  logic        step_end;
  logic        supply_expected;
  logic        loss;
  logic        timing;

  logic        request_q;
  logic        isolate_n_q;
  logic        reset_n_q;
  logic        clock_en_q;
  logic        powered_q;
  logic        loss_q;
  logic        loss_toggle_q;
  logic        powered_next;
  logic        isolate_copy;
  logic [3:0]  idle_copy;

  // Power good
  cre_sync #(
    .RESET_VALUE (1'b0)
  ) u_pgood_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (vdd_ch_pgood),
    .q     (pgood)
  );

  // window_done is a level that holds while the ended window still asserts
  // power_request, so the two together never ask for power.
  assign need           = (power_request & ~window_done) | bist_power_request;
  assign may_power_down = ~need & (&partition_idle);
  assign count_end      = (count == 11'(SETTLE_CYCLES - 1));
  assign step_end       = (count == 11'(STEP_CYCLES - 1));

  // A fall of power good counts as a loss from the first cycle in which the
  // supply was seen up until the request is withdrawn.
  assign supply_expected = (state != OFF) & (state != REQUEST);
  assign loss            = supply_expected & ~pgood;
  assign timing          = supply_expected & (state != ON);

  // Sequence
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state       <= OFF;
      count       <= '0;
      request_q   <= 1'b0;
      isolate_n_q <= 1'b0;
      reset_n_q   <= 1'b0;
      clock_en_q  <= 1'b0;
      powered_q   <= 1'b0;
      loss_q      <= 1'b0;
    end else begin
      loss_q <= 1'b0;
      count  <= timing ? count + 11'd1 : '0;
      if (loss) begin
        state       <= OFF;
        request_q   <= 1'b0;
        isolate_n_q <= 1'b0;
        reset_n_q   <= 1'b0;
        clock_en_q  <= 1'b0;
        powered_q   <= 1'b0;
        loss_q      <= 1'b1;
      end else begin
        case (state)
          OFF: begin
            // Power good may still be high from the last window, since the
            // board need not switch VDD_CH off. The settling count then runs at
            // once, and a fall of power good in it counts as a loss.
            if (need) begin
              state     <= REQUEST;
              request_q <= 1'b1;
            end
          end
          REQUEST: begin
            if (!need) begin
              state     <= OFF;
              request_q <= 1'b0;
            end else if (pgood) begin
              state <= SETTLE;
            end
          end
          SETTLE: begin
            if (count_end) begin
              state     <= RESET_RELEASED;
              reset_n_q <= 1'b1;
              count     <= '0;
            end
          end
          RESET_RELEASED: begin
            if (step_end) begin
              state      <= CLOCKS_RUNNING;
              clock_en_q <= 1'b1;
              count      <= '0;
            end
          end
          CLOCKS_RUNNING: begin
            if (step_end) begin
              state       <= ON;
              isolate_n_q <= 1'b1;
              powered_q   <= 1'b1;
            end
          end
          ON: begin
            if (may_power_down) begin
              state       <= DOWN_ISOLATED;
              isolate_n_q <= 1'b0;
              powered_q   <= 1'b0;
            end
          end
          DOWN_ISOLATED: begin
            if (step_end) begin
              state      <= DOWN_CLOCKS_STOPPED;
              clock_en_q <= 1'b0;
              count      <= '0;
            end
          end
          DOWN_CLOCKS_STOPPED: begin
            if (step_end) begin
              state     <= OFF;
              reset_n_q <= 1'b0;
              request_q <= 1'b0;
            end
          end
          default: begin
            state <= OFF;
          end
        endcase
      end
    end
  end

  // Loss event
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      loss_toggle_q <= 1'b0;
    end else if (loss && (loss_toggle_q == power_loss_ack)) begin
      loss_toggle_q <= ~loss_toggle_q;
    end
  end

  assign power_loss_req = loss_toggle_q;
  assign power_loss     = loss_q;
  assign powered        = powered_q;

  // Outputs to the board and the clamps
  // The synchronized core reset clears the isolation and reset registers and
  // the copies, so the clamps and partition resets close in step with every
  // register that they feed. The reset is not gated in again, because the
  // synchronizer's release would then reach every path through the clamps as
  // data. Only the request still follows the pin. Test mode holds them open so
  // that scan data never reaches them.
  assign vdd_ch_req       = test_mode | (request_q & rst_core_pin_n);
  assign isolate_n        = test_mode | isolate_copy;
  assign partition_rst_n  = test_mode ? {4{rst_core_pin_n}} : {4{reset_n_q}};
  assign partition_clk_en = {4{test_mode | clock_en_q}};

  // Copies of the isolation register
  // The crossbar and the scheduler gate every request with powered and the
  // loss (the scheduler from a loss copy of its own), across the partitions
  // from the sequencer, and the clamp enable
  // reaches 868 clamps along the die. Each gets a copy with the same next value
  // and reset, placed among its loads.
  always_comb begin
    powered_next = powered_q;
    if (loss) begin
      powered_next = 1'b0;
    end else if (state == CLOCKS_RUNNING && step_end) begin
      powered_next = 1'b1;
    end else if (state == ON && may_power_down) begin
      powered_next = 1'b0;
    end
  end

  // Next value of powered & ~power_loss, for a register at the crossbar's
  // request inputs. A loss always clears powered_next, so this is powered_next.
  assign open_next = powered_next & ~loss;

  cre_register_copy u_powered_copy (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (powered_next),
    .q     (powered_copy)
  );

  cre_register_copy u_loss_copy (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (loss),
    .q     (power_loss_copy)
  );

  cre_register_copy u_loss_sched_copy (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (loss),
    .q     (power_loss_sched)
  );

  cre_register_copy u_isolate_copy (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (powered_next),
    .q     (isolate_copy)
  );

  // Idle clamp enables
  // Each idle clamp takes its own copy of the isolation register, placed at the
  // clamp, so that the idle bits cross the die once in a cycle on their way
  // into the state register and not twice. The reset is not gated in, since it
  // clears the copies on the edge that resets every register reading the idle
  // bits. The isolate_n tree stays off the path.
  for (genvar i = 0; i < 4; i++) begin : g_idle
    cre_register_copy u_idle_copy (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (powered_next),
      .q     (idle_copy[i])
    );

    assign idle_isolate_n[i] = test_mode | idle_copy[i];
  end

  // Invariants
  logic in_reset;
  assign in_reset = ~rst_core_n;

  isolation_needs_clock: assert property (@(posedge clk_core) disable iff (in_reset)
    (!isolate_n_q || (clock_en_q && reset_n_q && request_q)));

  clock_needs_supply: assert property (@(posedge clk_core) disable iff (in_reset)
    (!clock_en_q || request_q));

  powered_is_released: assert property (@(posedge clk_core) disable iff (in_reset)
    (powered_q == isolate_n_q));

  copies_follow_powered: assert property (@(posedge clk_core) disable iff (in_reset)
    ((powered_copy == powered_q) && (isolate_copy == powered_q) && (idle_copy == {4{powered_q}})
     && (power_loss_copy == loss_q) && (power_loss_sched == loss_q)));

endmodule
