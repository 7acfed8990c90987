// =============================================================================
// sequencer_stream_cases_tb.sv
// Bad program streams that the sequencer model must reject
// =============================================================================

`timescale 1ns / 1ps

module sequencer_stream_cases_tb;

  import cre_top_tb_pkg::*;

  localparam int FIRST_PAGE = 24'h08_0000;
  localparam int SOURCE     = 24'h00_0100;

  logic        clk;
  logic        rst_n;
  logic [63:0] rd_data;
  logic        rd_valid;
  logic [63:0] pg_data;
  logic        pg_valid;
  logic        pg_ready;
  logic        pg_last;
  logic        pg_abort;
  logic [39:0] cmd_data;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [39:0] sts_data;
  logic        sts_valid;

  int failed_cases;

  cre_top_sequencer u_sequencer (
    .clk       (clk),
    .rst_n     (rst_n),
    .channel   (2'd0),
    .rd_data   (rd_data),
    .rd_valid  (rd_valid),
    .rd_ready  (1'b0),
    .pg_data   (pg_data),
    .pg_valid  (pg_valid),
    .pg_ready  (pg_ready),
    .pg_last   (pg_last),
    .pg_abort  (pg_abort),
    .cmd_data  (cmd_data),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .sts_data  (sts_data),
    .sts_valid (sts_valid),
    .sts_ready (1'b1)
  );

  initial begin
    clk = 0;
    forever #5 clk = ~clk;
  end

  // ===========================================================================
  // Drivers
  // ===========================================================================

  task automatic send_program(input int page);
    cmd_data  <= {4'h2, 6'h00, 6'd0, 24'(page)};
    cmd_valid <= 1;
    do @(posedge clk); while (!cmd_ready);
    cmd_valid <= 0;
  endtask

  task automatic send_word(input logic [63:0] data, input bit last, input bit abort);
    pg_data  <= data;
    pg_last  <= last;
    pg_abort <= abort;
    pg_valid <= 1;
    do @(posedge clk); while (!pg_ready);
    pg_valid <= 0;
    pg_last  <= 0;
    pg_abort <= 0;
  endtask

  // Codeword of source page SOURCE + offset on channel 0, scrambled for the
  // target page, with words from mixed_from onwards taken from the next page
  task automatic send_stream(input int page, input int offset, input int mixed_from);
    codeword_t first;
    codeword_t second;
    first  = scramble(source_codeword(0, SOURCE + offset), 24'(page));
    second = scramble(source_codeword(0, SOURCE + offset + 1), 24'(page));
    for (int w = 0; w < 72; w++) begin
      send_word(w >= mixed_from ? second[w] : first[w], w == 71, 0);
    end
  endtask

  task automatic begin_case();
    rst_n = 0;
    repeat (3) @(posedge clk);
    rst_n = 1;
    expected_next_page[0] = FIRST_PAGE;
    page_resync[0]        = 0;
    program_floor[0]      = FIRST_PAGE;
    floor_resync[0]       = 0;
    abort_first[0]        = -1;
    host_next_page[0]     = -1;
    range_first_page[0]   = -1;
    next_page_replaced[0] = -1;
    flash_data.delete();
    flash_state.delete();
    repeat (3) @(posedge clk);
    error_count = 0;
  endtask

  task automatic end_case(input string name, input bit must_reject);
    repeat (5) @(posedge clk);
    if (must_reject && error_count == 0) begin
      $display("CASE %s not rejected", name);
      failed_cases++;
    end else if (!must_reject && error_count != 0) begin
      $display("CASE %s rejected, but it is legal", name);
      failed_cases++;
    end else begin
      $display("CASE %s %s", name, must_reject ? "rejected" : "accepted");
    end
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  initial begin
    failed_cases = 0;
    rst_n     = 0;
    cmd_valid = 0;
    cmd_data  = '0;
    pg_valid  = 0;
    pg_data   = '0;
    pg_last   = 0;
    pg_abort  = 0;

    // two PROGRAMs, both aborted, then the first page again
    begin_case();
    send_program(FIRST_PAGE);
    send_program(FIRST_PAGE + 1);
    send_word('0, 1, 1);
    send_word('0, 1, 1);
    send_program(FIRST_PAGE);
    send_stream(FIRST_PAGE, 0, 72);
    end_case("two aborts then the first page", 0);

    // words of two codewords in one stream
    begin_case();
    send_program(FIRST_PAGE);
    send_stream(FIRST_PAGE, 0, 30);
    end_case("two codewords mixed", 1);

    // the second stream starts before its PROGRAM
    begin_case();
    send_program(FIRST_PAGE);
    send_stream(FIRST_PAGE, 0, 72);
    send_word('0, 0, 0);
    end_case("word before its PROGRAM", 1);

    // a page skipped
    begin_case();
    send_program(FIRST_PAGE);
    send_stream(FIRST_PAGE, 0, 72);
    send_program(FIRST_PAGE + 2);
    send_stream(FIRST_PAGE + 2, 2, 72);
    end_case("page skipped", 1);

    // a third PROGRAM before the first stream ends
    begin_case();
    send_program(FIRST_PAGE);
    send_program(FIRST_PAGE + 1);
    send_program(FIRST_PAGE + 2);
    end_case("three PROGRAMs open", 1);

    // two aborts, then the second page instead of the first
    begin_case();
    send_program(FIRST_PAGE);
    send_program(FIRST_PAGE + 1);
    send_word('0, 1, 1);
    send_word('0, 1, 1);
    send_program(FIRST_PAGE + 1);
    send_stream(FIRST_PAGE + 1, 0, 72);
    end_case("second page after two aborts", 1);

    // a PROGRAM between the abort words of one loss
    begin_case();
    send_program(FIRST_PAGE);
    send_word('0, 1, 1);
    send_program(FIRST_PAGE + 1);
    send_word('0, 1, 1);
    end_case("PROGRAM between two abort words", 1);

    // two aborts after the host wrote a new range, then the host's page
    begin_case();
    send_program(FIRST_PAGE);
    send_program(FIRST_PAGE + 1);
    host_next_page[0] = FIRST_PAGE + 256;
    send_word('0, 1, 1);
    send_word('0, 1, 1);
    send_program(FIRST_PAGE + 256);
    send_stream(FIRST_PAGE + 256, 0, 72);
    end_case("host range after two aborts", 0);

    // two aborts after the host wrote a new range, then a page below it
    begin_case();
    send_program(FIRST_PAGE);
    send_program(FIRST_PAGE + 1);
    host_next_page[0] = FIRST_PAGE + 256;
    send_word('0, 1, 1);
    send_word('0, 1, 1);
    send_program(FIRST_PAGE + 254);
    end_case("page below the host range after two aborts", 1);

    if (failed_cases == 0) begin
      $display("SEQUENCER CASES PASS");
    end else begin
      $display("SEQUENCER CASES FAIL");
    end
    $finish;
  end

endmodule
