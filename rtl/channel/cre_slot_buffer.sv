// =============================================================================
// cre_slot_buffer.sv
// Two-SRAM slot buffer with one-word write buffer
// =============================================================================

module cre_slot_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        write_valid,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_word,
  input  logic        read_request,
  input  logic [8:0]  read_address,
  output logic        read_go,
  output logic [63:0] dout_west,
  output logic [63:0] dout_east,
  input  logic        bist_run,
  output logic [1:0]  bist_done,
  output logic [1:0]  bist_pass
);

  logic        held_q;
  logic [8:0]  held_address_q;
  logic [63:0] held_word_q;
  logic        held_clk;
  logic        hold;
  logic        force_write;
  logic        write_held;
  logic        write_new;
  logic [1:0]  read_sram;
  logic [1:0]  held_sram;
  logic [1:0]  new_sram;
  logic [1:0]  men;
  logic [1:0]  wen;
  logic [7:0]  addr [2];
  logic [63:0] din [2];
  logic [63:0] dout [2];

  // Bank arbitration
  // Reads win, so the outbound stream keeps one word per cycle. A word that
  // loses waits in the write buffer. Only when the buffered word and the new
  // word both lose to the read does the buffered word take the bank instead.
  assign force_write = held_q && write_valid && read_request
                    && held_address_q[0] == read_address[0]
                    && write_address[0] == read_address[0];
  assign read_go     = read_request && !force_write;
  assign read_sram   = read_go ? (read_address[0] ? 2'b10 : 2'b01) : 2'b00;
  assign write_held  = held_q && (read_sram & held_sram) == 2'b00;
  assign held_sram   = held_address_q[0] ? 2'b10 : 2'b01;
  assign write_new   = write_valid
                    && (read_sram & new_sram) == 2'b00
                    && !(write_held && held_address_q[0] == write_address[0]);
  assign new_sram    = write_address[0] ? 2'b10 : 2'b01;
  assign hold        = write_valid && !write_new;

  // Write buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      held_q <= 1'b0;
    else
      held_q <= (held_q && !write_held) || hold;
  end

  cre_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (hold),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_address_q <= write_address;
    held_word_q    <= write_word;
  end

  // SRAM ports, west on even addresses
  for (genvar sram = 0; sram < 2; sram++) begin : g_port
    assign men[sram] = read_sram[sram] || (write_held && held_sram[sram]) || (write_new && new_sram[sram]);
    assign wen[sram] = !read_sram[sram];

    always_comb begin
      if (read_sram[sram])
        addr[sram] = read_address[8:1];
      else if (write_held && held_sram[sram])
        addr[sram] = held_address_q[8:1];
      else
        addr[sram] = write_address[8:1];
    end

    assign din[sram] = write_held && held_sram[sram] ? held_word_q : write_word;
  end

  cre_sram_256x64 u_sram_west (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (men[0]),
    .wen       (wen[0]),
    .addr      (addr[0]),
    .din       (din[0]),
    .mask      ({64{1'b1}}),
    .dout      (dout[0]),
    .bist_run  (bist_run),
    .bist_done (bist_done[0]),
    .bist_pass (bist_pass[0]),
    .test_mode (test_mode)
  );

  cre_sram_256x64 u_sram_east (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (men[1]),
    .wen       (wen[1]),
    .addr      (addr[1]),
    .din       (din[1]),
    .mask      ({64{1'b1}}),
    .dout      (dout[1]),
    .bist_run  (bist_run),
    .bist_done (bist_done[1]),
    .bist_pass (bist_pass[1]),
    .test_mode (test_mode)
  );

  assign dout_west = dout[0];
  assign dout_east = dout[1];

  // Checks
  write_buffer_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(held_q && !write_held && hold));

  read_before_write: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_go && held_q && held_address_q == read_address));

endmodule
