// =============================================================================
// cre_syndrome.sv
// Syndrome pipeline, zero detect and verdict
// =============================================================================

module cre_syndrome
  import cre_pkg::*;
#(
  parameter int ROTATORS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [6:0]          word_count,
  input  logic                e1_valid,
  input  logic                e1_first,
  input  logic                e1_last,
  input  logic [6:0]          e1_column,
  input  logic [63:0]         group_word [ROTATORS/2],
  input  logic [TAG_BITS-1:0] slot_tag [SLOTS],
  output logic                vd_valid,
  output logic                vd_clean,
  output logic [TAG_BITS-1:0] vd_tag,
  output logic [2:0]          vd_slot
);

  localparam int PHASES = BLOCK_ROWS / ROTATORS;

  logic                  step_valid;
  logic                  step_phase;
  logic                  step_last;
  logic                  e2_valid;
  logic                  e2_phase;
  logic                  e2_first;
  logic                  e2_last;
  logic                  e3_last;
  logic                  e4_last;
  logic [BLOCK_ROWS-1:0] zero;
  logic [2:0]            verdict_slot_q;
  logic                  vd_valid_q;
  logic                  vd_clean_q;
  logic [TAG_BITS-1:0]   vd_tag_q;
  logic [2:0]            vd_slot_q;

  // Rotation steps
  // With four units each word takes two steps, the second for rows 4 to 7.
  if (PHASES == 1) begin : g_single
    assign step_valid = e1_valid;
    assign step_phase = 1'b0;
    assign step_last  = e1_last;
  end else begin : g_paired
    logic second_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        second_q <= 1'b0;
      else
        second_q <= e1_valid;
    end

    assign step_valid = e1_valid || second_q;
    assign step_phase = second_q;
    assign step_last  = second_q && e1_last;
  end

  // Stage control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e2_phase <= 1'b0;
      e2_first <= 1'b0;
      e2_last  <= 1'b0;
      e3_last  <= 1'b0;
      e4_last  <= 1'b0;
    end else begin
      e2_valid <= step_valid;
      e2_phase <= step_phase;
      e2_first <= e1_first;
      e2_last  <= step_valid && step_last;
      e3_last  <= e2_last;
      e4_last  <= e3_last;
    end
  end

  // Rotate-and-accumulate units
  for (genvar unit = 0; unit < ROTATORS; unit++) begin : g_unit
    logic [PHASES-1:0] unit_zero;

    cre_rotator #(
      .UNITS (ROTATORS),
      .UNIT  (unit)
    ) u_rotator (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .word_count (word_count),
      .e1_valid   (e1_valid),
      .e1_column  (e1_column),
      .step_valid (step_valid),
      .word       (group_word[unit / 2]),
      .e2_valid   (e2_valid),
      .e2_phase   (e2_phase),
      .e2_first   (e2_first),
      .zero       (unit_zero)
    );

    for (genvar phase = 0; phase < PHASES; phase++) begin : g_phase
      assign zero[unit + phase * ROTATORS] = unit_zero[phase];
    end
  end

  // E5 verdict
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_slot_q <= '0;
      vd_valid_q     <= 1'b0;
      vd_clean_q     <= 1'b0;
      vd_tag_q       <= '0;
      vd_slot_q      <= '0;
    end else begin
      vd_valid_q <= e4_last;
      if (e4_last) begin
        vd_clean_q     <= &zero;
        vd_tag_q       <= slot_tag[verdict_slot_q];
        vd_slot_q      <= verdict_slot_q;
        verdict_slot_q <= verdict_slot_q == 3'(SLOTS - 1) ? 3'd0 : verdict_slot_q + 3'd1;
      end
    end
  end

  assign vd_valid = vd_valid_q;
  assign vd_clean = vd_clean_q;
  assign vd_tag   = vd_tag_q;
  assign vd_slot  = vd_slot_q;

endmodule
