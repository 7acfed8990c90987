// =============================================================================
// cre_rotator.sv
// Rotate-and-accumulate unit of the syndrome path
// =============================================================================

module cre_rotator
  import cre_pkg::*;
#(
  parameter int UNITS = 8,
  parameter int UNIT  = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [6:0]                 word_count,
  // verilator lint_off UNUSEDSIGNAL
  // Used only when the unit serves two block rows
  input  logic                       e1_valid,
  input  logic [6:0]                 e1_column,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                       step_valid,
  input  logic [63:0]                word,
  input  logic                       e2_valid,
  input  logic                       e2_phase,
  input  logic                       e2_first,
  output logic [BLOCK_ROWS/UNITS-1:0] zero
);

  localparam int PHASES = BLOCK_ROWS / UNITS;

  typedef logic [6*CODEWORD_WORDS-1:0] shift_table_t;
  typedef logic [CODEWORD_WORDS-1:0]   include_table_t;

  // Parity words pass unrotated
  function automatic shift_table_t shift_table(input int row);
    shift_table = '0;
    for (int column = 0; column < DATA_WORDS; column++) begin
      shift_table[6*column +: 6] = circulant_shift(row, column);
    end
  endfunction

  // Parity word j counts in block rows j and j + 1
  function automatic include_table_t include_table(input int row);
    for (int column = 0; column < CODEWORD_WORDS; column++) begin
      include_table[column] = column < DATA_WORDS
                           || column - DATA_WORDS == row
                           || column - DATA_WORDS + 1 == row;
    end
  endfunction

  localparam shift_table_t   FIRST_SHIFT   = shift_table(UNIT);
  localparam include_table_t FIRST_INCLUDE = include_table(UNIT);

  logic [5:0]  shift_q;
  logic        include_q;
  logic        rotate_clk;
  logic [63:0] rotated_q;
  logic        rotated_include_q;

  // Shift select
  // The select follows the index of the next word to be accepted, so it holds
  // the accepted word's shift in the cycle after the accept and needs no
  // enable from the read handshake. The keep attribute stops synthesis from
  // sharing equal select bits between units, which would multiply their
  // fan-out.
  if (PHASES == 1) begin : g_single
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shift_q   <= '0;
        include_q <= 1'b0;
      end else begin
        shift_q   <= FIRST_SHIFT[6*word_count +: 6];
        include_q <= FIRST_INCLUDE[word_count];
      end
    end
  end else begin : g_paired
    localparam shift_table_t   SECOND_SHIFT   = shift_table(UNIT + UNITS);
    localparam include_table_t SECOND_INCLUDE = include_table(UNIT + UNITS);

    // The second row's shift loads while the first row rotates
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shift_q   <= '0;
        include_q <= 1'b0;
      end else if (e1_valid) begin
        shift_q   <= SECOND_SHIFT[6*e1_column +: 6];
        include_q <= SECOND_INCLUDE[e1_column];
      end else begin
        shift_q   <= FIRST_SHIFT[6*word_count +: 6];
        include_q <= FIRST_INCLUDE[word_count];
      end
    end
  end

  // E2 rotation
  cre_clock_gate u_rotate_gate (
    .clk       (clk),
    .enable    (step_valid),
    .scan_en   (scan_en),
    .gated_clk (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    rotated_q <= rotate_right(word, shift_q);
  end

  always_ff @(posedge rotate_clk or negedge rst_n) begin
    if (!rst_n)
      rotated_include_q <= 1'b0;
    else
      rotated_include_q <= include_q;
  end

  // E3 accumulation and E4 zero flags
  for (genvar phase = 0; phase < PHASES; phase++) begin : g_row
    logic        accumulate;
    logic        accumulate_clk;
    logic [63:0] syndrome_q;
    logic        zero_q;

    assign accumulate = e2_valid && rotated_include_q && (PHASES == 1 || e2_phase == 1'(phase));

    cre_clock_gate u_accumulate_gate (
      .clk       (clk),
      .enable    (accumulate),
      .scan_en   (scan_en),
      .gated_clk (accumulate_clk)
    );

    always_ff @(posedge accumulate_clk) begin
      syndrome_q <= (syndrome_q & {64{!e2_first}}) ^ rotated_q;
    end

    always_ff @(posedge clk) begin
      zero_q <= syndrome_q == '0;
    end

    assign zero[phase] = zero_q;
  end

endmodule
