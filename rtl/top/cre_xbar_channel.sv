// =============================================================================
// cre_xbar_channel.sv
// Arbiter, page allocation and program port of one target channel
// =============================================================================

module cre_xbar_channel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         window_paused,
  input  logic         power_loss,

  // Sources: partitions 0 to 3, then the re-encoder
  input  logic [4:0]   request,
  input  logic [29:0]  request_tag,
  output logic [4:0]   grant,
  output logic [23:0]  grant_page,
  input  logic [4:0]   source_valid,
  input  logic [319:0] source_data,
  input  logic [4:0]   source_last,
  input  logic [4:0]   source_empty,
  input  logic [4:0]   source_closed,
  output logic [4:0]   take,

  // Page allocation
  input  logic [23:0]  next_page,
  input  logic [23:0]  last_page,
  output logic         alloc_req,
  input  logic         alloc_ack,
  output logic         alloc_return,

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

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_COMMAND,
    LINK_STREAM,
    LINK_RETURN
  } link_state_t;

  link_state_t state;
  logic [2:0]  source;
  logic [4:0]  source_onehot;
  logic        closed;
  logic        lost;
  logic        command_queued;
  logic [6:0]  count;

  logic [4:0]  winner;
  logic        grant_open;
  logic        granting;
  logic        alloc_send;
  logic        alloc_busy;
  logic        alloc_settled;
  logic        range_ok;

  logic        program_cmd_valid;
  logic        load_program;
  logic        load_read;
  logic        program_first;
  logic        cmd_is_program;
  logic        program_sent;

  logic        word_valid;
  logic        abort_valid;
  logic        stage_valid;
  logic        stage_ready;
  logic [65:0] stage_data;
  logic [63:0] selected_data;
  logic        selected_last;

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------

  // A grant waits until the last allocation is acknowledged and its new
  // NEXT_PAGE has been compared with LAST_PAGE.
  assign grant_open = (state == LINK_IDLE) & alloc_settled & ~alloc_busy & range_ok & ~window_paused;
  assign granting   = grant_open & (|request);

  cre_round_robin #(
    .SOURCES (5)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .take    (granting),
    .grant   (winner)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_settled <= 1'b0;
      range_ok      <= 1'b0;
    end else begin
      alloc_settled <= ~alloc_busy & ~alloc_send;
      range_ok      <= next_page <= last_page;
    end
  end

  // ---------------------------------------------------------------------------
  // Grant sequence
  // ---------------------------------------------------------------------------

  assign source_onehot = 5'd1 << source;
  assign alloc_send    = granting | ((state == LINK_RETURN) & ~alloc_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= LINK_IDLE;
      grant          <= '0;
      grant_page     <= '0;
      source         <= '0;
      program_tag    <= '0;
      closed         <= 1'b0;
      lost           <= 1'b0;
      command_queued <= 1'b0;
      count          <= '0;
      alloc_return   <= 1'b0;
      program_issued <= 1'b0;
    end else begin
      grant          <= granting ? winner : 5'd0;
      program_issued <= (state != LINK_IDLE) & ~closed & ~lost & (|(source_closed & source_onehot));
      if (state != LINK_IDLE && |(source_closed & source_onehot)) begin
        closed <= 1'b1;
      end
      if (state != LINK_IDLE && power_loss && source != 3'd4 && !closed) begin
        lost <= 1'b1;
      end
      case (state)
        LINK_IDLE: begin
          if (granting) begin
            state          <= LINK_COMMAND;
            grant_page     <= next_page;
            closed         <= 1'b0;
            lost           <= 1'b0;
            command_queued <= 1'b0;
            count          <= '0;
            alloc_return   <= 1'b0;
            for (int index = 0; index < 5; index++) begin
              if (winner[index]) begin
                source      <= 3'(index);
                program_tag <= request_tag[6*index +: 6];
              end
            end
          end
        end
        LINK_COMMAND: begin
          if (load_program) begin
            command_queued <= 1'b1;
          end
          if (program_sent) begin
            state <= LINK_STREAM;
          end
        end
        LINK_STREAM: begin
          if (word_valid && stage_ready) begin
            count <= count + 7'd1;
            if (selected_last) begin
              state <= LINK_IDLE;
            end
          end else if (abort_valid && stage_ready) begin
            state        <= LINK_RETURN;
            alloc_return <= 1'b1;
          end
        end
        LINK_RETURN: begin
          if (!alloc_busy) begin
            state <= LINK_IDLE;
          end
        end
        default: begin
          state <= LINK_IDLE;
        end
      endcase
    end
  end

  // A page whose stream was cut is given back, so NEXT_PAGE moves once
  cre_toggle_sender u_alloc_sender (
    .clk   (clk),
    .rst_n (rst_n),
    .send  (alloc_send),
    .ack   (alloc_ack),
    .req   (alloc_req),
    .busy  (alloc_busy)
  );

  // ---------------------------------------------------------------------------
  // Command merge
  // ---------------------------------------------------------------------------

  // Program and read commands take turns when both wait
  assign program_cmd_valid = (state == LINK_COMMAND) & ~command_queued;
  assign load_program      = ~cmd_valid & program_cmd_valid & (program_first | ~read_cmd_valid);
  assign load_read         = ~cmd_valid & read_cmd_valid & ~load_program;
  assign read_cmd_ready    = load_read;
  assign program_sent      = cmd_valid & cmd_ready & cmd_is_program;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid      <= 1'b0;
      cmd_data       <= '0;
      cmd_is_program <= 1'b0;
      program_first  <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        cmd_valid <= 1'b0;
      end
      if (load_program) begin
        cmd_valid      <= 1'b1;
        cmd_data       <= {OP_PROGRAM, program_tag, 6'd0, grant_page};
        cmd_is_program <= 1'b1;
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
      if (source_onehot[index]) begin
        selected_data = source_data[64*index +: 64];
        selected_last = source_last[index];
      end
    end
  end

  // Words of a cut stream already in the source register go out first
  assign word_valid  = (state == LINK_STREAM) & (|(source_valid & source_onehot));
  assign abort_valid = (state == LINK_STREAM) & lost & (|(source_empty & source_onehot));
  assign take        = (word_valid & stage_ready) ? source_onehot : 5'd0;

  assign stage_valid = word_valid | abort_valid;
  assign stage_data  = word_valid ? {1'b0, selected_last, selected_data} : {1'b1, 1'b1, 64'd0};

  cre_skid_buffer #(
    .WIDTH (66)
  ) u_program_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage_valid),
    .in_ready  (stage_ready),
    .in_data   (stage_data),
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

  grant_when_idle: assert property (@(posedge clk) disable iff (in_reset)
    |grant |-> (state == LINK_COMMAND));

  last_on_word_71: assert property (@(posedge clk) disable iff (in_reset)
    (word_valid && stage_ready) |-> (selected_last == (count == 7'd71)));

  abort_before_last: assert property (@(posedge clk) disable iff (in_reset)
    (abort_valid && stage_ready) |-> (count < 7'd72));

endmodule
