// =============================================================================
// cre_march.sv
// March C- engine on an SRAM BIST port
// =============================================================================

module cre_march #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  output logic             done,
  output logic             pass,
  output logic             A_BIST_EN,
  output logic             A_BIST_MEN,
  output logic             A_BIST_WEN,
  output logic             A_BIST_REN,
  output logic [7:0]       A_BIST_ADDR,
  output logic [WIDTH-1:0] A_BIST_DIN,
  output logic [WIDTH-1:0] A_BIST_BM,
  input  logic [WIDTH-1:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    PRE,
    ENTER,
    MARCH,
    EXIT,
    OFF,
    DONE
  } state_t;

  state_t     state_q;
  logic [2:0] element_q;
  logic [7:0] address_q;
  logic       second_op_q;
  logic       finished_q;
  logic       fail_q;
  logic [1:0] check_q;
  logic [1:0] expect_q;
  logic       done_q;
  logic       pass_q;

  logic       paired;
  logic       descending;
  logic       is_write;
  logic       data_bit;
  logic       last_address;
  logic       last_op;
  logic       next_descending;
  logic       mismatch;

  // Element decode
  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign paired          = element_q >= 3'd1 && element_q <= 3'd4;
  assign descending      = element_q == 3'd3 || element_q == 3'd4;
  assign next_descending = element_q == 3'd2 || element_q == 3'd3;
  assign is_write        = element_q == 3'd0 || second_op_q;
  assign last_address    = descending ? address_q == 8'd0 : address_q == 8'd255;
  assign last_op         = element_q == 3'd5 && last_address;

  always_comb begin
    if (is_write)
      data_bit = element_q == 3'd1 || element_q == 3'd3;
    else
      data_bit = element_q == 3'd2 || element_q == 3'd4;
  end

  // BIST port
  assign A_BIST_EN   = state_q == ENTER || state_q == MARCH || state_q == EXIT;
  assign A_BIST_MEN  = state_q == MARCH;
  assign A_BIST_WEN  = state_q == MARCH && is_write;
  assign A_BIST_REN  = state_q == MARCH && !is_write;
  assign A_BIST_ADDR = address_q;
  assign A_BIST_DIN  = {WIDTH{data_bit}};
  assign A_BIST_BM   = {WIDTH{1'b1}};

  // Read check, two cycles after the read
  assign mismatch = check_q[1] && read_data != {WIDTH{expect_q[1]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q  <= '0;
      expect_q <= '0;
      fail_q   <= 1'b0;
    end else begin
      check_q  <= {check_q[0], A_BIST_REN};
      expect_q <= {expect_q[0], data_bit};
      if (state_q == ENTER)
        fail_q <= 1'b0;
      else if (mismatch)
        fail_q <= 1'b1;
    end
  end

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      element_q   <= '0;
      address_q   <= '0;
      second_op_q <= 1'b0;
      finished_q  <= 1'b0;
      done_q      <= 1'b0;
      pass_q      <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (run)
            state_q <= PRE;
        end
        PRE: begin
          element_q   <= '0;
          address_q   <= '0;
          second_op_q <= 1'b0;
          finished_q  <= 1'b0;
          if (run)
            state_q <= ENTER;
          else
            state_q <= IDLE;
        end
        ENTER: begin
          if (run)
            state_q <= MARCH;
          else
            state_q <= EXIT;
        end
        MARCH: begin
          if (paired && !second_op_q) begin
            second_op_q <= 1'b1;
          end else begin
            second_op_q <= 1'b0;
            if (last_address) begin
              element_q <= element_q + 3'd1;
              address_q <= next_descending ? 8'd255 : 8'd0;
            end else if (descending) begin
              address_q <= address_q - 8'd1;
            end else begin
              address_q <= address_q + 8'd1;
            end
          end
          if (last_op)
            finished_q <= 1'b1;
          if (last_op || !run)
            state_q <= EXIT;
        end
        EXIT: begin
          state_q <= OFF;
        end
        OFF: begin
          if (run && finished_q) begin
            state_q <= DONE;
            done_q  <= 1'b1;
            pass_q  <= !(fail_q || mismatch);
          end else begin
            state_q <= IDLE;
          end
        end
        DONE: begin
          if (!run) begin
            state_q <= IDLE;
            done_q  <= 1'b0;
            pass_q  <= 1'b0;
          end
        end
        // An upset into the unused state code returns to IDLE
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign done = done_q;
  assign pass = pass_q;

endmodule
