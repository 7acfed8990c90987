// =============================================================================
// cre_top_tb.sv
// Self-checking testbench of the relocation engine top
// =============================================================================

`timescale 1ns / 1ps

module cre_top_tb;

  import cre_top_tb_pkg::*;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CTRL        = 16'h0004;
  localparam logic [15:0] REG_STATUS      = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS  = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE  = 16'h0010;
  localparam logic [15:0] REG_SRC_BASE0   = 16'h0014;
  localparam logic [15:0] REG_SRC_BASE1   = 16'h0018;
  localparam logic [15:0] REG_TARGET_MAP  = 16'h001C;
  localparam logic [15:0] REG_NEXT_PAGE0  = 16'h0020;
  localparam logic [15:0] REG_LAST_PAGE0  = 16'h0024;
  localparam logic [15:0] REG_LOG_COUNT   = 16'h0050;
  localparam logic [15:0] REG_LOG_DATA0   = 16'h0054;
  localparam logic [15:0] REG_LOG_DATA1   = 16'h0058;
  localparam logic [15:0] REG_LOG_POP     = 16'h005C;
  localparam logic [15:0] REG_BIST_CTRL   = 16'h0060;
  localparam logic [15:0] REG_BIST_STATUS = 16'h0064;
  localparam logic [15:0] REG_BITMAP0     = 16'h1000;
  localparam logic [15:0] REG_BITMAP1     = 16'h2000;

  localparam logic [31:0] ID_VALUE   = 32'h4352_4531;
  localparam logic [1:0]  OKAY       = 2'b00;
  localparam logic [1:0]  SLVERR     = 2'b10;

  // CTRL bits
  localparam logic [31:0] CTRL_START  = 32'h0000_0001;
  localparam logic [31:0] CTRL_STOP   = 32'h0000_0002;
  localparam logic [31:0] CTRL_RESUME = 32'h0000_0004;

  // STATUS bits
  localparam int STATUS_ACTIVE        = 0;
  localparam int STATUS_ACTIVE_BITMAP = 1;
  localparam int STATUS_QUEUED        = 2;
  localparam int STATUS_QUEUED_BITMAP = 3;
  localparam int STATUS_OWNER0        = 4;
  localparam int STATUS_OWNER1        = 5;
  localparam int STATUS_PAUSED        = 6;
  localparam int STATUS_POWERED       = 7;
  localparam int STATUS_STOPPING      = 8;

  // IRQ causes
  localparam int IRQ_WINDOW_DONE   = 0;
  localparam int IRQ_PAGE_FAILED   = 1;
  localparam int IRQ_START_REFUSED = 2;
  localparam int IRQ_SKIPPED       = 3;
  localparam int IRQ_POWER_LOSS    = 4;
  localparam int IRQ_BIST          = 5;
  localparam int IRQ_RANGE_END     = 8;
  localparam logic [31:0] IRQ_ALL  = 32'h0000_0F3F;

  // BIST_STATUS fields
  localparam logic [31:0] BIST_ALL     = 32'h0000_07FF;
  localparam int          BIST_BUSY    = 28;
  localparam int          BIST_REFUSED = 29;
  localparam int          BIST_ABORTED = 30;

  localparam int POWER_SETTLE_CYCLES = 1024;
  localparam int MARCH_ACCESSES      = 2560;
  localparam int READ_WAIT_LIMIT     = 16;
  localparam int ABORT_PHASES        = 10;
  localparam logic [31:0] MARCH_END_VALUE = 32'h5A3C_0009;

  // ===========================================================================
  // Clocks, resets and ports
  // ===========================================================================

  real  period_ns;
  logic clk_core;
  logic clk_cfg;
  logic rst_core_n;
  logic rst_cfg_n;
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  logic [63:0] rd_data   [4];
  logic        rd_valid  [4];
  logic        rd_ready  [4];
  logic [63:0] pg_data   [4];
  logic        pg_valid  [4];
  logic        pg_ready  [4];
  logic        pg_last   [4];
  logic        pg_abort  [4];
  logic [39:0] cmd_data  [4];
  logic        cmd_valid [4];
  logic        cmd_ready [4];
  logic [39:0] sts_data  [4];
  logic        sts_valid [4];
  logic        sts_ready [4];

  logic [63:0] dec_tx_data;
  logic        dec_tx_valid;
  logic        dec_tx_ready;
  logic        dec_tx_last;
  logic        dec_tx_abort;
  logic [5:0]  dec_tx_tag;
  logic [63:0] dec_rx_data;
  logic        dec_rx_valid;
  logic        dec_rx_ready;
  logic        dec_rx_last;
  logic [5:0]  dec_rx_tag;
  logic        dec_rx_fail;

  logic [15:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;
  logic        vdd_ch_req;
  logic        vdd_ch_pgood;

  // clk_cfg rises with every second clk_core rising edge
  initial begin
    period_ns = 7.518;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 0;
    clk_cfg  = 0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1;
      clk_cfg  = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 0;
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  cre_top dut (
    .clk_core         (clk_core),
    .clk_cfg          (clk_cfg),
    .rst_core_n       (rst_core_n),
    .rst_cfg_n        (rst_cfg_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .ch0_rd_data      (rd_data[0]),
    .ch0_rd_valid     (rd_valid[0]),
    .ch0_rd_ready     (rd_ready[0]),
    .ch0_pg_data      (pg_data[0]),
    .ch0_pg_valid     (pg_valid[0]),
    .ch0_pg_ready     (pg_ready[0]),
    .ch0_pg_last      (pg_last[0]),
    .ch0_pg_abort     (pg_abort[0]),
    .ch0_cmd_data     (cmd_data[0]),
    .ch0_cmd_valid    (cmd_valid[0]),
    .ch0_cmd_ready    (cmd_ready[0]),
    .ch0_sts_data     (sts_data[0]),
    .ch0_sts_valid    (sts_valid[0]),
    .ch0_sts_ready    (sts_ready[0]),
    .ch1_rd_data      (rd_data[1]),
    .ch1_rd_valid     (rd_valid[1]),
    .ch1_rd_ready     (rd_ready[1]),
    .ch1_pg_data      (pg_data[1]),
    .ch1_pg_valid     (pg_valid[1]),
    .ch1_pg_ready     (pg_ready[1]),
    .ch1_pg_last      (pg_last[1]),
    .ch1_pg_abort     (pg_abort[1]),
    .ch1_cmd_data     (cmd_data[1]),
    .ch1_cmd_valid    (cmd_valid[1]),
    .ch1_cmd_ready    (cmd_ready[1]),
    .ch1_sts_data     (sts_data[1]),
    .ch1_sts_valid    (sts_valid[1]),
    .ch1_sts_ready    (sts_ready[1]),
    .ch2_rd_data      (rd_data[2]),
    .ch2_rd_valid     (rd_valid[2]),
    .ch2_rd_ready     (rd_ready[2]),
    .ch2_pg_data      (pg_data[2]),
    .ch2_pg_valid     (pg_valid[2]),
    .ch2_pg_ready     (pg_ready[2]),
    .ch2_pg_last      (pg_last[2]),
    .ch2_pg_abort     (pg_abort[2]),
    .ch2_cmd_data     (cmd_data[2]),
    .ch2_cmd_valid    (cmd_valid[2]),
    .ch2_cmd_ready    (cmd_ready[2]),
    .ch2_sts_data     (sts_data[2]),
    .ch2_sts_valid    (sts_valid[2]),
    .ch2_sts_ready    (sts_ready[2]),
    .ch3_rd_data      (rd_data[3]),
    .ch3_rd_valid     (rd_valid[3]),
    .ch3_rd_ready     (rd_ready[3]),
    .ch3_pg_data      (pg_data[3]),
    .ch3_pg_valid     (pg_valid[3]),
    .ch3_pg_ready     (pg_ready[3]),
    .ch3_pg_last      (pg_last[3]),
    .ch3_pg_abort     (pg_abort[3]),
    .ch3_cmd_data     (cmd_data[3]),
    .ch3_cmd_valid    (cmd_valid[3]),
    .ch3_cmd_ready    (cmd_ready[3]),
    .ch3_sts_data     (sts_data[3]),
    .ch3_sts_valid    (sts_valid[3]),
    .ch3_sts_ready    (sts_ready[3]),
    .dec_tx_data      (dec_tx_data),
    .dec_tx_valid     (dec_tx_valid),
    .dec_tx_ready     (dec_tx_ready),
    .dec_tx_last      (dec_tx_last),
    .dec_tx_abort     (dec_tx_abort),
    .dec_tx_tag       (dec_tx_tag),
    .dec_rx_data      (dec_rx_data),
    .dec_rx_valid     (dec_rx_valid),
    .dec_rx_ready     (dec_rx_ready),
    .dec_rx_last      (dec_rx_last),
    .dec_rx_tag       (dec_rx_tag),
    .dec_rx_fail      (dec_rx_fail),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .irq              (irq),
    .vdd_ch_req       (vdd_ch_req),
    .vdd_ch_pgood     (vdd_ch_pgood)
  );

  // ===========================================================================
  // Models
  // ===========================================================================

  for (genvar c = 0; c < 4; c++) begin : g_channel
    cre_top_sequencer u_sequencer (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .channel   (2'(c)),
      .rd_data   (rd_data[c]),
      .rd_valid  (rd_valid[c]),
      .rd_ready  (rd_ready[c]),
      .pg_data   (pg_data[c]),
      .pg_valid  (pg_valid[c]),
      .pg_ready  (pg_ready[c]),
      .pg_last   (pg_last[c]),
      .pg_abort  (pg_abort[c]),
      .cmd_data  (cmd_data[c]),
      .cmd_valid (cmd_valid[c]),
      .cmd_ready (cmd_ready[c]),
      .sts_data  (sts_data[c]),
      .sts_valid (sts_valid[c]),
      .sts_ready (sts_ready[c])
    );
  end

  cre_top_decoder u_decoder (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .tx_data  (dec_tx_data),
    .tx_valid (dec_tx_valid),
    .tx_ready (dec_tx_ready),
    .tx_last  (dec_tx_last),
    .tx_abort (dec_tx_abort),
    .tx_tag   (dec_tx_tag),
    .rx_data  (dec_rx_data),
    .rx_valid (dec_rx_valid),
    .rx_ready (dec_rx_ready),
    .rx_last  (dec_rx_last),
    .rx_tag   (dec_rx_tag),
    .rx_fail  (dec_rx_fail)
  );

  cre_top_power u_power (
    .clk          (clk_core),
    .vdd_ch_req   (vdd_ch_req),
    .vdd_ch_pgood (vdd_ch_pgood)
  );

  cre_top_axi_master u_host (
    .clk       (clk_cfg),
    .drive_clk (clk_core),
    .rst_n     (rst_cfg_n),
    .awaddr    (s_axi_awaddr),
    .awprot    (s_axi_awprot),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .wdata     (s_axi_wdata),
    .wstrb     (s_axi_wstrb),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .bresp     (s_axi_bresp),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .araddr    (s_axi_araddr),
    .arprot    (s_axi_arprot),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready)
  );

  // ===========================================================================
  // Run state
  // ===========================================================================

  typedef struct {
    int bitmap;
    int index;
    int channel;
    int page;
    int key;
    int target;
    int expect_kind;
    int program_failures;
    bit bad;
    bit placed;
  } page_info_t;

  typedef struct {
    logic [31:0] data0;
    logic [31:0] data1;
  } log_entry_t;

  string       test_name;
  int          seed;
  longint      core_cycle;
  int          src_base [2];
  logic [7:0]  target_map;
  int          next_page_base [4];
  page_info_t  pages [$];
  int          page_lookup [int];
  logic [31:0] bitmap_image [2][256];
  log_entry_t  log_entries [$];
  bit          drain_enable;
  bit          drain_busy;
  bit          release_statuses;
  int          simultaneous_releases;
  int          commands_read [4];
  int          commands_program [4];
  int          pg_aborts [4];
  int          core_reset_edges;
  int          cfg_reset_edges;
  int          four_status_cycles;
  bit          pgood_seen;
  longint      pgood_rise_cycle;
  longint      first_command_cycle;
  int          status_blocked_cycles;
  bit          verbose;
  logic [10:0] bist_fail_mask;
  bit          repeat_allowed;
  bit          pages_contiguous;
  bit          rows_loaded [2];
  int          rd_wait [4];
  int          sts_taken [4];

  // ===========================================================================
  // Port monitors
  // ===========================================================================

  logic [127:0] held_payload [9];
  bit           held_pending [9];

  function automatic string stream_name(input int stream);
    if (stream < 4) begin
      return $sformatf("ch%0d_pg", stream);
    end else if (stream < 8) begin
      return $sformatf("ch%0d_cmd", stream - 4);
    end
    return "dec_tx";
  endfunction

  // A stream output holds valid and payload until its transfer
  function automatic void check_hold(input int stream, input logic valid, input logic ready,
                                     input logic [127:0] payload);
    if (held_pending[stream]) begin
      if (!valid) begin
        bench_error($sformatf("%s valid fell before its transfer", stream_name(stream)));
      end else if (payload != held_payload[stream]) begin
        bench_error($sformatf("%s payload changed before its transfer", stream_name(stream)));
      end
    end
    held_pending[stream] = valid && !ready;
    held_payload[stream] = payload;
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    if (vdd_ch_pgood && !pgood_seen) begin
      pgood_rise_cycle = core_cycle;
    end
    pgood_seen = vdd_ch_pgood;
    if (first_command_cycle == 0 && rst_core_n && (cmd_valid[0] || cmd_valid[1] || cmd_valid[2] || cmd_valid[3])) begin
      first_command_cycle = core_cycle;
    end
    if (rst_core_n && ((sts_valid[0] && !sts_ready[0]) || (sts_valid[1] && !sts_ready[1])
                       || (sts_valid[2] && !sts_ready[2]) || (sts_valid[3] && !sts_ready[3]))) begin
      status_blocked_cycles++;
    end
    if (!rst_core_n) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end

    // outputs and readies of the core domain stay low in reset
    if (core_reset_edges >= 1 && vdd_ch_req) begin
      bench_error("vdd_ch_req high during rst_core_n");
    end
    if (core_reset_edges >= 3) begin
      for (int c = 0; c < 4; c++) begin
        if (rd_ready[c] || pg_valid[c] || cmd_valid[c] || sts_ready[c]) begin
          bench_error($sformatf("ch%0d rd_ready %0d pg_valid %0d cmd_valid %0d sts_ready %0d during rst_core_n",
                                c, rd_ready[c], pg_valid[c], cmd_valid[c], sts_ready[c]));
        end
      end
      if (dec_tx_valid || dec_rx_ready) begin
        bench_error("dec_tx_valid or dec_rx_ready high during rst_core_n");
      end
    end

    if (verbose && rst_core_n) begin
      for (int c = 0; c < 4; c++) begin
        if (cmd_valid[c] && cmd_ready[c]) begin
          $display("TRACE %0d ch%0d cmd %010h", core_cycle, c, cmd_data[c]);
        end
        if (sts_valid[c] && sts_ready[c]) begin
          $display("TRACE %0d ch%0d sts %010h", core_cycle, c, sts_data[c]);
        end
        if (pg_valid[c] && pg_ready[c] && pg_last[c]) begin
          $display("TRACE %0d ch%0d pg last abort %0d", core_cycle, c, pg_abort[c]);
        end
      end
      if (dec_tx_valid && dec_tx_ready && dec_tx_last) begin
        $display("TRACE %0d dec_tx tag %02h abort %0d", core_cycle, dec_tx_tag, dec_tx_abort);
      end
      if (dec_rx_valid && dec_rx_ready && dec_rx_last) begin
        $display("TRACE %0d dec_rx tag %02h fail %0d", core_cycle, dec_rx_tag, dec_rx_fail);
      end
    end

    // A READ leaves only once its descriptor holds a slot, so its words
    // never wait long for rd_ready.
    for (int c = 0; c < 4; c++) begin
      rd_wait[c] = (rst_core_n && rd_valid[c] && !rd_ready[c]) ? rd_wait[c] + 1 : 0;
      if (rd_wait[c] == READ_WAIT_LIMIT) begin
        bench_error($sformatf("ch%0d read word offered %0d cycles without rd_ready", c, READ_WAIT_LIMIT));
      end
      if (rst_core_n && sts_valid[c] && sts_ready[c]) begin
        sts_taken[c]++;
      end
    end

    if (rst_core_n) begin
      for (int c = 0; c < 4; c++) begin
        check_hold(c, pg_valid[c], pg_ready[c], {62'd0, pg_last[c], pg_abort[c], pg_data[c]});
        check_hold(4 + c, cmd_valid[c], cmd_ready[c], {88'd0, cmd_data[c]});
        if (cmd_valid[c] && cmd_ready[c]) begin
          if (cmd_data[c][39:36] == 4'h1) begin
            commands_read[c]++;
          end else if (cmd_data[c][39:36] == 4'h2) begin
            commands_program[c]++;
          end
        end
        if (pg_valid[c] && pg_ready[c] && pg_abort[c]) begin
          pg_aborts[c]++;
        end
      end
      check_hold(8, dec_tx_valid, dec_tx_ready, {56'd0, dec_tx_last, dec_tx_abort, dec_tx_tag, dec_tx_data});
    end else begin
      held_pending = '{default: 0};
    end
  end

  // ===========================================================================
  // Partition streams at the ports
  // ===========================================================================

  // Grants are given inside the top, so they are followed through what they
  // cause at the ports. A channel grant shows as its PROGRAM and then as its
  // words on the target's pg port, a decoder-link grant as its words on
  // dec_tx. The tag's source channel names the partition. A PROGRAM whose tag
  // was last read for a failing codeword belongs to the re-encoder.
  //
  // Between a partition's ob port and a top port stand a source register and
  // a three-word port buffer, so a partition has given at most five words more
  // than a port has passed on. A stream with fewer than HELD_WORDS words at
  // its port has therefore not given its word 71, and still holds its grant.
  localparam int HELD_WORDS = 65;

  typedef struct {
    int partition;
    int page;
    int words;
  } program_stream_t;

  typedef struct {
    int     key;
    bit     bad;
    bit     dropped;
    longint cycle;
  } read_codeword_t;

  program_stream_t program_streams [4][$];
  int              tag_source [64];
  int              waiting_programs [4];
  int              decoder_words;
  int              decoder_partition;
  longint          channel_end_cycle [4];
  read_codeword_t  read_codewords [4][$];
  int              read_codeword_words [4];
  read_codeword_t  unstreamed [4][$];
  bit              pgood_before;
  bit              status_with_cfg_edge [4];

  int grant_count [4];
  int queued_grants [4];
  int decoder_behind_channel;
  int channel_behind_decoder;

  // A decoder stream that starts this soon after the end of a channel stream
  // of its partition was granted before that stream gave its last word. A
  // later grant finds the link holding two grants, so it waits behind a whole
  // stream of another partition, at least 72 cycles.
  localparam int FOLLOW_CYCLES = 48;

  function automatic int program_partition(input logic [5:0] tag);
    if (tag_source[tag] < 0 || bad_source.exists(tag_source[tag])) begin
      return -1;
    end
    return int'(tag[5:4]);
  endfunction

  // Words at the port of the partition's running channel stream, or 0
  function automatic int channel_stream_words(input int partition);
    for (int t = 0; t < 4; t++) begin
      if (program_streams[t].size() != 0 && program_streams[t][0].partition == partition
          && program_streams[t][0].words > 0) begin
        return program_streams[t][0].words;
      end
    end
    return 0;
  endfunction

  function automatic bit channel_stream_held(input int partition);
    return channel_stream_words(partition) > 0 && channel_stream_words(partition) < HELD_WORDS;
  endfunction

  function automatic bit decoder_stream_held(input int partition);
    return decoder_words > 0 && decoder_words < HELD_WORDS && decoder_partition == partition;
  endfunction

  function automatic void drop_unstreamed(input int key);
    if (key < 0) begin
      return;
    end
    foreach (unstreamed[key >> 24][i]) begin
      if (unstreamed[key >> 24][i].key == key) begin
        unstreamed[key >> 24].delete(i);
        return;
      end
    end
  endfunction

  function automatic void program_accepted(input int target, input logic [5:0] tag, input int page);
    int partition;
    int open;
    partition = program_partition(tag);
    program_streams[target].push_back('{partition: partition, page: page, words: 0});
    if (partition < 0) begin
      return;
    end
    grant_count[partition]++;
    if (waiting_programs[partition] != 0 || channel_stream_words(partition) > 0
        || (decoder_words > 0 && decoder_partition == partition)) begin
      queued_grants[partition]++;
    end
    open = waiting_programs[partition] + (channel_stream_held(partition) || decoder_stream_held(partition));
    if (open >= 2) begin
      bench_error($sformatf("partition %0d granted ch%0d with %0d grants still open", partition, target, open));
    end
    if (decoder_stream_held(partition)) begin
      channel_behind_decoder++;
      bench_error($sformatf("partition %0d granted channel %0d while its oldest grant, on the decoder link, has words left (word %0d at dec_tx)",
                            partition, target, decoder_words));
    end
    waiting_programs[partition]++;
  endfunction

  function automatic void program_word(input int target);
    codeword_t key_word;
    if (program_streams[target].size() == 0) begin
      return;
    end
    if (program_streams[target][0].words == 0) begin
      if (program_streams[target][0].partition >= 0) begin
        waiting_programs[program_streams[target][0].partition]--;
      end
      if (!pg_abort[target]) begin
        key_word = key_stream(24'(program_streams[target][0].page));
        drop_unstreamed(identify(pg_data[target] ^ key_word[0]));
      end
    end
    program_streams[target][0].words++;
    if (pg_last[target]) begin
      if (program_streams[target][0].partition >= 0 && !pg_abort[target]) begin
        channel_end_cycle[program_streams[target][0].partition] = core_cycle;
      end
      void'(program_streams[target].pop_front());
    end
  endfunction

  function automatic void decoder_word();
    if (decoder_words == 0) begin
      decoder_partition = int'(dec_tx_tag[5:4]);
      if (waiting_programs[decoder_partition] != 0) begin
        channel_behind_decoder++;
        bench_error($sformatf("partition %0d has %0d PROGRAMs waiting at the first word of its decoder stream, so a channel was granted while its oldest grant, on the decoder link, had words left",
                              decoder_partition, waiting_programs[decoder_partition]));
      end
      if (core_cycle - channel_end_cycle[decoder_partition] <= FOLLOW_CYCLES) begin
        decoder_behind_channel++;
      end
      if (!dec_tx_abort) begin
        drop_unstreamed(identify(dec_tx_data));
      end
    end
    decoder_words++;
    if (dec_tx_last) begin
      decoder_words = 0;
    end
  endfunction

  // Codewords read in full and not yet seen on a program or decoder stream,
  // in the order in which they leave their partition. A VDD_CH loss empties
  // the partitions and drops the words still owed.
  function automatic void read_word(input int channel);
    read_codeword_words[channel]++;
    if (read_codeword_words[channel] == 72) begin
      read_codeword_words[channel] = 0;
      if (read_codewords[channel].size() != 0) begin
        read_codeword_t codeword;
        codeword = read_codewords[channel].pop_front();
        codeword.cycle = core_cycle;
        if (!codeword.dropped) begin
          unstreamed[channel].push_back(codeword);
        end
      end
    end
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int c = 0; c < 4; c++) begin
        program_streams[c].delete();
        read_codewords[c].delete();
        unstreamed[c].delete();
      end
      tag_source = '{default: -1};
      waiting_programs = '{0, 0, 0, 0};
      read_codeword_words = '{0, 0, 0, 0};
      decoder_words = 0;
    end else begin
      if (pgood_before && !vdd_ch_pgood) begin
        for (int c = 0; c < 4; c++) begin
          unstreamed[c].delete();
          foreach (read_codewords[c][i]) begin
            read_codewords[c][i].dropped = 1;
          end
        end
      end
      for (int c = 0; c < 4; c++) begin
        if (cmd_valid[c] && cmd_ready[c] && cmd_data[c][39:36] == 4'h1) begin
          tag_source[cmd_data[c][35:30]] = source_key(c, int'(cmd_data[c][23:0]));
          read_codewords[c].push_back('{key: source_key(c, int'(cmd_data[c][23:0])),
                                        bad: bad_source.exists(source_key(c, int'(cmd_data[c][23:0]))),
                                        dropped: 0, cycle: 0});
        end
        if (rd_valid[c] && rd_ready[c]) begin
          read_word(c);
        end
        if (sts_valid[c] && sts_ready[c]) begin
          status_with_cfg_edge[c] = clk_cfg;
        end
      end
      for (int t = 0; t < 4; t++) begin
        if (cmd_valid[t] && cmd_ready[t] && cmd_data[t][39:36] == 4'h2) begin
          program_accepted(t, cmd_data[t][35:30], int'(cmd_data[t][23:0]));
        end
      end
      for (int t = 0; t < 4; t++) begin
        if (pg_valid[t] && pg_ready[t]) begin
          program_word(t);
        end
      end
      if (dec_tx_valid && dec_tx_ready) begin
        decoder_word();
      end
    end
    pgood_before = vdd_ch_pgood;
  end

  // A partition whose PROGRAM waits, with no word sent, behind its own
  // running channel stream, or -1
  function automatic int partition_with_waiting_program();
    for (int c = 0; c < 4; c++) begin
      if (waiting_programs[c] != 0 && channel_stream_held(c)) begin
        return c;
      end
    end
    return -1;
  endfunction

  // The decoder link streams words 4 to 60 of one codeword while a failing
  // codeword, read in full long enough for its verdict and request, is next
  // to leave its partition. The link then holds it as its waiting grant.
  function automatic bit decoder_grant_waiting();
    if (decoder_receive_words < 4 || decoder_receive_words > 60) begin
      return 0;
    end
    for (int c = 0; c < 4; c++) begin
      if (unstreamed[c].size() != 0 && unstreamed[c][0].bad && core_cycle - unstreamed[c][0].cycle >= 16) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // vdd_ch_req takes rst_core_n asynchronously
  always @(negedge rst_core_n) begin
    #0.2;
    if (vdd_ch_req) begin
      bench_error("vdd_ch_req still high 0.2 ns after rst_core_n fell");
    end
  end

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_reset_edges++;
    end else begin
      cfg_reset_edges = 0;
    end
    if (cfg_reset_edges >= 3) begin
      if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid || irq) begin
        bench_error($sformatf("AXI awready %0d wready %0d bvalid %0d arready %0d rvalid %0d irq %0d during rst_cfg_n",
                              s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq));
      end
    end
  end

  // ===========================================================================
  // Host access
  // ===========================================================================

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    u_host.write(address, data, 4'hF, response);
    if (response != OKAY) begin
      bench_error($sformatf("write of %08h to %04h answered %0d", data, address, response));
    end
  endtask

  task automatic host_write_expect(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                   input logic [1:0] expected, input string what);
    logic [1:0] response;
    u_host.write(address, data, strobe, response);
    if (response != expected) begin
      bench_error($sformatf("%s: write of %08h to %04h with strobe %h answered %0d, expected %0d",
                            what, data, address, strobe, response, expected));
    end
  endtask

  task automatic host_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_host.read(address, data, response);
    if (response != OKAY) begin
      bench_error($sformatf("read of %04h answered %0d", address, response));
    end
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    logic [31:0] data;
    host_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      bench_error($sformatf("%s: %04h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
    end
  endtask

  task automatic expect_read_response(input logic [15:0] address, input logic [1:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] response;
    u_host.read(address, data, response);
    if (response != expected) begin
      bench_error($sformatf("%s: read of %04h answered %0d, expected %0d", what, address, response, expected));
    end
    if (expected == SLVERR && data != 0) begin
      bench_error($sformatf("%s: SLVERR read of %04h returned %08h", what, address, data));
    end
  endtask

  function automatic logic [15:0] next_page_register(input int channel);
    return REG_NEXT_PAGE0 + 16'(8 * channel);
  endfunction

  function automatic logic [15:0] last_page_register(input int channel);
    return REG_LAST_PAGE0 + 16'(8 * channel);
  endfunction

  function automatic logic [15:0] bitmap_register(input int bitmap, input int row);
    return (bitmap == 0 ? REG_BITMAP0 : REG_BITMAP1) + 16'(4 * row);
  endfunction

  task automatic wait_status_bit(input int bit_index, input logic value, input int max_cycles, input string what);
    logic [31:0] data;
    longint start;
    start = core_cycle;
    forever begin
      host_read(REG_STATUS, data);
      if (data[bit_index] == value) begin
        break;
      end
      if (core_cycle - start > max_cycles) begin
        bench_error($sformatf("%s: STATUS bit %0d not %0d after %0d cycles (STATUS %08h)",
                              what, bit_index, value, max_cycles, data));
        break;
      end
      wait_core(16);
    end
  endtask

  task automatic wait_irq_cause(input int bit_index, input int max_cycles, input string what);
    logic [31:0] data;
    longint start;
    start = core_cycle;
    forever begin
      host_read(REG_IRQ_STATUS, data);
      if (data[bit_index]) begin
        break;
      end
      if (core_cycle - start > max_cycles) begin
        bench_error($sformatf("%s: IRQ_STATUS bit %0d not set after %0d cycles (IRQ_STATUS %08h)",
                              what, bit_index, max_cycles, data));
        break;
      end
      wait_core(32);
    end
  endtask

  // irq is the OR of the enabled causes
  task automatic check_irq_pin(input string what);
    logic [31:0] status;
    logic [31:0] enable;
    host_read(REG_IRQ_STATUS, status);
    host_read(REG_IRQ_ENABLE, enable);
    @(posedge clk_cfg);
    if (irq != |(status & enable)) begin
      bench_error($sformatf("%s: irq %0d with IRQ_STATUS %08h and IRQ_ENABLE %08h", what, irq, status, enable));
    end
  endtask

  // ===========================================================================
  // Completion log drain
  // ===========================================================================

  initial begin : log_drain
    logic [31:0] data0;
    logic [31:0] data1;
    logic [1:0]  response;
    drain_enable = 0;
    drain_busy = 0;
    forever begin
      if (!drain_enable || !rst_cfg_n) begin
        @(posedge clk_cfg);
      end
      if (drain_enable && rst_cfg_n) begin
        drain_busy = 1;
        u_host.read(REG_LOG_DATA1, data1, response);
        if (response == OKAY && data1[30:28] != 3'd0) begin
          u_host.read(REG_LOG_DATA0, data0, response);
          if (response == OKAY) begin
            u_host.write(REG_LOG_POP, 32'h1, 4'hF, response);
            if (response == OKAY) begin
              if (verbose) begin
                $display("TRACE %0d log %08h_%08h", core_cycle, data1, data0);
              end
              log_entries.push_back('{data0: data0, data1: data1});
            end else if (response != 2'b11) begin
              bench_error($sformatf("LOG_POP answered %0d", response));
            end
          end else if (response != 2'b11) begin
            bench_error($sformatf("LOG_DATA0 read answered %0d", response));
          end
        end else begin
          if (response != OKAY && response != 2'b11) begin
            bench_error($sformatf("LOG_DATA1 read answered %0d", response));
          end
          repeat (4) @(posedge clk_cfg);
        end
        drain_busy = 0;
      end
    end
  end

  task automatic stop_drain();
    drain_enable = 0;
    while (drain_busy) begin
      @(posedge clk_cfg);
    end
  endtask

  // Pop every entry one at a time, each pop checked to remove exactly one
  task automatic pop_log_checked(input string what);
    logic [31:0] count;
    logic [31:0] next_count;
    logic [31:0] data0;
    logic [31:0] data1;
    host_read(REG_LOG_COUNT, count);
    while (count != 0) begin
      host_read(REG_LOG_DATA0, data0);
      host_read(REG_LOG_DATA1, data1);
      if (data1[30:28] == 3'd0) begin
        bench_error($sformatf("%s: LOG_COUNT %0d but LOG_DATA1 %08h holds no entry", what, count, data1));
        break;
      end
      log_entries.push_back('{data0: data0, data1: data1});
      host_write(REG_LOG_POP, 32'h0);
      host_read(REG_LOG_COUNT, next_count);
      if (next_count != count - 1) begin
        bench_error($sformatf("%s: LOG_POP took LOG_COUNT from %0d to %0d", what, count, next_count));
        break;
      end
      count = next_count;
    end
    host_read(REG_LOG_DATA1, data1);
    host_read(REG_LOG_DATA0, data0);
    if (data0 != 0 || data1 != 0) begin
      bench_error($sformatf("%s: empty log reads LOG_DATA0 %08h LOG_DATA1 %08h", what, data0, data1));
    end
  endtask

  // ===========================================================================
  // Pages, bitmaps and windows
  // ===========================================================================

  task automatic add_page(input int bitmap, input int index, input bit bad);
    page_info_t info;
    info.bitmap           = bitmap;
    info.index            = index;
    info.channel          = index % 4;
    info.page             = src_base[bitmap] + index / 4;
    info.key              = source_key(info.channel, info.page);
    info.target           = int'(target_map[2 * info.channel +: 2]);
    info.expect_kind      = KIND_RELOCATED;
    info.program_failures = 0;
    info.bad              = bad;
    info.placed           = 0;
    bitmap_image[bitmap][index / 32][index % 32] = 1'b1;
    page_lookup[(bitmap << 13) | index] = pages.size();
    pages.push_back(info);
  endtask

  function automatic int page_position(input int bitmap, input int index);
    return page_lookup[(bitmap << 13) | index];
  endfunction

  task automatic fail_decode(input int bitmap, input int index);
    int position;
    position = page_position(bitmap, index);
    decode_fail[pages[position].key] = 1;
    pages[position].expect_kind = KIND_DECODE_FAILED;
  endtask

  task automatic fail_programs(input int bitmap, input int index, input int failures);
    int position;
    position = page_position(bitmap, index);
    program_fail_budget[pages[position].key] = failures;
    pages[position].program_failures = failures;
    if (failures >= 2) begin
      pages[position].expect_kind = KIND_PROGRAM_FAILED;
    end
  endtask

  // Every row is written, since the SRAM holds no reset value
  task automatic load_bitmap(input int bitmap);
    run_job(JOB_PLACE);
    for (int r = 0; r < 256; r++) begin
      host_write(bitmap_register(bitmap, r), bitmap_image[bitmap][r]);
    end
    rows_loaded[bitmap] = 1;
  endtask

  // After a full load, only the rows that are set are written, as long as
  // every window since then has ended with the bitmap clear
  task automatic load_rows(input int bitmap);
    if (!rows_loaded[bitmap]) begin
      load_bitmap(bitmap);
    end else begin
      run_job(JOB_PLACE);
      for (int r = 0; r < 256; r++) begin
        if (bitmap_image[bitmap][r] != 0) begin
          host_write(bitmap_register(bitmap, r), bitmap_image[bitmap][r]);
        end
      end
    end
  endtask

  task automatic setup_run(input logic [7:0] map);
    src_base[0] = 32'h00_0100;
    src_base[1] = 32'h00_4000;
    target_map  = map;
    host_write(REG_SRC_BASE0, src_base[0]);
    host_write(REG_SRC_BASE1, src_base[1]);
    host_write(REG_TARGET_MAP, {24'd0, map});
    for (int t = 0; t < 4; t++) begin
      next_page_base[t] = 32'h08_0000 + 32'h1000 * t;
      expected_next_page[t] = next_page_base[t];
      page_resync[t] = 0;
      program_floor[t] = next_page_base[t];
      floor_resync[t] = 0;
      abort_first[t] = -1;
      host_next_page[t] = -1;
      range_first_page[t] = -1;
      next_page_replaced[t] = -1;
      host_write(next_page_register(t), next_page_base[t]);
      host_write(last_page_register(t), 32'h00FF_FFFF);
    end
    host_write(REG_IRQ_ENABLE, IRQ_ALL);
  endtask

  task automatic start_window(input int bitmap);
    host_write(REG_CTRL, CTRL_START | (32'(bitmap) << 8));
  endtask

  // Entries still in the log once the window has ended are popped here
  task automatic wait_window_done(input int max_cycles, input string what);
    logic [31:0] count;
    logic [31:0] data0;
    logic [31:0] data1;
    wait_irq_cause(IRQ_WINDOW_DONE, max_cycles, what);
    wait_core(200);
    stop_drain();
    for (int attempt = 0; attempt < 64; attempt++) begin
      host_read(REG_LOG_DATA1, data1);
      if (data1[30:28] == 3'd0) begin
        break;
      end
      host_read(REG_LOG_DATA0, data0);
      host_write(REG_LOG_POP, 32'h1);
      log_entries.push_back('{data0: data0, data1: data1});
    end
    host_read(REG_LOG_COUNT, count);
    if (count != 0) begin
      bench_error($sformatf("%s: log still holds %0d entries after the window", what, count));
    end
  endtask

  // Engine idle and powered down, and exactly the expected causes raised
  task automatic expect_idle(input logic [31:0] causes, input string what);
    expect_register(REG_STATUS, 32'h0, 32'h0000_01FF, {what, " STATUS idle"});
    expect_register(REG_IRQ_STATUS, causes, 32'hFFFF_FFFF, {what, " IRQ_STATUS"});
  endtask

  function automatic bit any_skipped();
    foreach (log_entries[i]) begin
      if (log_entries[i].data1[30:28] == 3'(KIND_SKIPPED)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic wait_power_off(input int max_cycles, input string what);
    longint start;
    start = core_cycle;
    while (vdd_ch_req) begin
      if (core_cycle - start > max_cycles) begin
        bench_error($sformatf("%s: vdd_ch_req still high %0d cycles after the window", what, max_cycles));
        break;
      end
      wait_core(8);
    end
  endtask

  // ===========================================================================
  // Page ledger
  // ===========================================================================

  // Target pages followed at the ports alone. Every host write of NEXT_PAGE
  // opens a range, and every PROGRAM is placed in one: in the range that a
  // write opened when it names the written value, else in the range of the
  // channel's previous PROGRAM. A page of a range that a later write
  // replaced cannot be given back, so it must be logged as SKIPPED once it
  // is cut, and a SKIPPED page must be one that a grant held when it was cut.
  localparam int LEDGER_UPDATE_CYCLES = 8;

  typedef struct {
    int     first;
    int     last;
    int     highest;
    longint cycle;
  } page_range_t;

  typedef struct {
    int     channel;
    int     page;
    int     range;
    bit     aborted;
    bit     cut;
    bit     reported;
    longint abort_cycle;
    longint loss_cycle;
    longint status_cycle;
  } ledger_program_t;

  page_range_t     page_ranges [4][$];
  ledger_program_t ledger_programs [$];
  int              ledger_open [4][$];
  int              ledger_unreported [4][$];
  int              ledger_range [4];
  int              ledger_next [4];
  int              ledger_rewind [4];
  int              ledger_old_programs [4];
  int              ledger_last_page [4];
  bit              ledger_resync [4];
  bit              ledger_reset_since_write [4];
  bit              ledger_unseen [int];
  longint          ledger_core_resets [$];
  longint          ledger_loss_cycle;
  bit              ledger_pgood;
  bit              ledger_in_reset;
  bit              ledger_address_taken;
  bit              ledger_data_taken;
  logic [15:0]     ledger_address;
  logic [31:0]     ledger_data;
  logic [3:0]      ledger_strobe;

  // Both resets give the registers their reset values
  function automatic void ledger_clear();
    for (int t = 0; t < 4; t++) begin
      page_ranges[t].delete();
      page_ranges[t].push_back('{first: 0, last: 32'h00FF_FFFF, highest: -1, cycle: core_cycle});
      ledger_open[t].delete();
      ledger_unreported[t].delete();
      ledger_range[t]        = 0;
      ledger_next[t]         = 0;
      ledger_rewind[t]       = -1;
      ledger_old_programs[t] = 0;
      ledger_last_page[t]    = 32'h00FF_FFFF;
      ledger_resync[t]       = 0;
      ledger_reset_since_write[t] = 0;
    end
    ledger_unseen.delete();
    ledger_programs.delete();
    ledger_core_resets.delete();
    ledger_loss_cycle = -1;
  endfunction

  function automatic void ledger_host_write(input logic [15:0] address, input logic [31:0] data);
    for (int t = 0; t < 4; t++) begin
      if (address == next_page_register(t)) begin
        page_ranges[t].push_back('{first: int'(data[23:0]), last: ledger_last_page[t], highest: -1,
                                   cycle: core_cycle});
        ledger_old_programs[t] = 0;
        ledger_reset_since_write[t] = 0;
      end
      if (address == last_page_register(t)) begin
        ledger_last_page[t] = int'(data[23:0]);
        for (int k = ledger_range[t]; k < page_ranges[t].size(); k++) begin
          if (page_ranges[t][k].last < ledger_last_page[t]) begin
            page_ranges[t][k].last = ledger_last_page[t];
          end
        end
      end
    end
  endfunction

  function automatic void ledger_program(input int t, input int page);
    int range;
    int newest;
    bit continues;
    range  = -1;
    newest = page_ranges[t].size() - 1;
    for (int k = newest; k > ledger_range[t] && range < 0; k--) begin
      if (page_ranges[t][k].first == page) begin
        range = k;
      end
    end

    // Pages that grants held when a core reset cut them before their
    // PROGRAM are skipped over by the next PROGRAM. A reset also drops the
    // grants of the old range, so a written range then starts at once.
    if (range < 0 && newest > ledger_range[t] && ledger_reset_since_write[t]
        && page > page_ranges[t][newest].first && page <= page_ranges[t][newest].last) begin
      range = newest;
      ledger_mark_unseen(t, page_ranges[t][newest].first, page);
    end else if (range < 0 && ledger_resync[t] && ledger_next[t] >= 0 && page > ledger_next[t]) begin
      ledger_mark_unseen(t, ledger_next[t], page);
    end

    // Before the first page of a written range, only grants allocated before
    // the write continue the old one, and a channel holds two grants at most.
    if (range < 0) begin
      range = ledger_range[t];
      if (newest > range) begin
        continues = page == ledger_next[t] || page == ledger_rewind[t];
        foreach (ledger_open[t][i]) begin
          continues |= ledger_programs[ledger_open[t][i]].page == page;
        end
        ledger_old_programs[t]++;
        if (!continues || ledger_old_programs[t] > 2) begin
          bench_error($sformatf("ch%0d PROGRAM page %06h follows the host write of %06h to NEXT_PAGE%0d, and the first page allocated after that write must be the host's value (the old range could continue only at %06h, by two grants at most)",
                                t, page, page_ranges[t][newest].first, t, ledger_next[t]));
          range = newest;
        end
      end
    end

    if (page < page_ranges[t][range].first || page > page_ranges[t][range].last) begin
      bench_error($sformatf("ch%0d PROGRAM page %06h lies outside the range %06h to %06h that the host wrote to NEXT_PAGE%0d and LAST_PAGE%0d",
                            t, page, page_ranges[t][range].first, page_ranges[t][range].last, t, t));
    end
    ledger_range[t]  = range;
    ledger_resync[t] = 0;
    if (page > page_ranges[t][range].highest) begin
      page_ranges[t][range].highest = page;
    end
    ledger_next[t] = page + 1;
    ledger_programs.push_back('{channel: t, page: page, range: range, aborted: 0, cut: 0, reported: 0,
                                abort_cycle: 0, loss_cycle: -1, status_cycle: 0});
    ledger_open[t].push_back(ledger_programs.size() - 1);
  endfunction

  function automatic void ledger_mark_unseen(input int t, input int first, input int page);
    for (int p = first; p < page && p < first + 64; p++) begin
      ledger_unseen[source_key(t, p)] = 1;
    end
  endfunction

  // A cut page of the newest range is given back, and the next PROGRAM
  // names the first of them again
  function automatic void ledger_stream_end(input int t, input bit abort);
    int index;
    if (ledger_open[t].size() == 0) begin
      return;
    end
    index = ledger_open[t].pop_front();
    if (!abort) begin
      ledger_unreported[t].push_back(index);
      ledger_rewind[t] = -1;
      return;
    end
    ledger_programs[index].aborted     = 1;
    ledger_programs[index].abort_cycle = core_cycle;
    ledger_programs[index].loss_cycle  = ledger_loss_cycle;
    if (ledger_programs[index].range == page_ranges[t].size() - 1 && ledger_rewind[t] < 0) begin
      ledger_rewind[t] = ledger_programs[index].page;
    end
    if (ledger_open[t].size() == 0 && ledger_rewind[t] >= 0) begin
      ledger_next[t] = ledger_rewind[t];
    end else if (ledger_open[t].size() == 0 && page_ranges[t].size() - 1 > ledger_range[t]) begin
      ledger_next[t] = -1;
    end
  endfunction

  function automatic void ledger_status(input int t, input int page);
    foreach (ledger_unreported[t][i]) begin
      if (ledger_programs[ledger_unreported[t][i]].page == page) begin
        ledger_programs[ledger_unreported[t][i]].reported     = 1;
        ledger_programs[ledger_unreported[t][i]].status_cycle = core_cycle;
        ledger_unreported[t].delete(i);
        return;
      end
    end
  endfunction

  // A core reset cuts every PROGRAM whose status was not taken, and drops
  // every grant, so a range written before it starts at the host's value
  function automatic void ledger_core_reset();
    for (int t = 0; t < 4; t++) begin
      foreach (ledger_unreported[t][i]) begin
        ledger_programs[ledger_unreported[t][i]].cut = 1;
      end
      foreach (ledger_open[t][i]) begin
        ledger_programs[ledger_open[t][i]].cut = 1;
      end
      ledger_unreported[t].delete();
      ledger_open[t].delete();
      ledger_rewind[t]            = -1;
      ledger_resync[t]            = 1;
      ledger_reset_since_write[t] = 1;
    end
    ledger_core_resets.push_back(core_cycle);
  endfunction

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      ledger_address_taken = 0;
      ledger_data_taken    = 0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        ledger_address       = s_axi_awaddr;
        ledger_address_taken = 1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        ledger_data       = s_axi_wdata;
        ledger_strobe     = s_axi_wstrb;
        ledger_data_taken = 1;
      end
      if (ledger_address_taken && ledger_data_taken) begin
        if (ledger_strobe == 4'hF) begin
          ledger_host_write(ledger_address, ledger_data);
        end
        ledger_address_taken = 0;
        ledger_data_taken    = 0;
      end
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (!rst_cfg_n) begin
        ledger_clear();
      end else if (!ledger_in_reset) begin
        ledger_core_reset();
      end
      ledger_in_reset = 1;
    end else begin
      ledger_in_reset = 0;
      if (ledger_pgood && !vdd_ch_pgood) begin
        ledger_loss_cycle = core_cycle;
      end
      for (int t = 0; t < 4; t++) begin
        if (sts_valid[t] && sts_ready[t] && sts_data[t][39:36] == 4'h2) begin
          ledger_status(t, int'(sts_data[t][23:0]));
        end
        if (cmd_valid[t] && cmd_ready[t] && cmd_data[t][39:36] == 4'h2) begin
          ledger_program(t, int'(cmd_data[t][23:0]));
        end
        if (pg_valid[t] && pg_ready[t] && pg_last[t]) begin
          ledger_stream_end(t, pg_abort[t]);
        end
      end
    end
    ledger_pgood = vdd_ch_pgood;
  end

  function automatic bit ledger_renamed(input int index);
    for (int j = index + 1; j < ledger_programs.size(); j++) begin
      if (ledger_programs[j].channel == ledger_programs[index].channel
          && ledger_programs[j].page == ledger_programs[index].page
          && ledger_programs[j].range == ledger_programs[index].range) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit reset_after(input longint cycle);
    foreach (ledger_core_resets[i]) begin
      if (ledger_core_resets[i] >= cycle) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // A page that a grant held when a reset or a loss cut it: a PROGRAM cut by
  // a core reset, one whose outcome a core reset dropped after its status, a
  // cut page that a host write kept from being given back, a page cancelled
  // by an abort word that a core reset met before its give-back, which waits
  // for the give-back of a newer cut page, a given-back page that a grant
  // took again before a core reset, or one of the two pages above the
  // highest PROGRAM of a range, which a grant can hold before its PROGRAM is
  // sent
  function automatic bit ledger_may_skip(input int t, input int page);
    bit named;
    int top;
    named = 0;
    foreach (ledger_programs[i]) begin
      if (ledger_programs[i].channel != t || ledger_programs[i].page != page) begin
        continue;
      end
      named = 1;
      if (ledger_programs[i].cut) begin
        return 1;
      end
      if (ledger_programs[i].reported && reset_after(ledger_programs[i].status_cycle)) begin
        return 1;
      end
      if (ledger_programs[i].aborted && !ledger_renamed(i)) begin
        if (ledger_programs[i].range + 1 < page_ranges[t].size()
            && page_ranges[t][ledger_programs[i].range + 1].cycle <= ledger_programs[i].abort_cycle + LEDGER_UPDATE_CYCLES) begin
          return 1;
        end
        if (reset_after(ledger_programs[i].abort_cycle)) begin
          return 1;
        end
      end
    end
    if (named) begin
      return 0;
    end
    if (ledger_unseen.exists(source_key(t, page))) begin
      return 1;
    end
    foreach (page_ranges[t][k]) begin
      top = page_ranges[t][k].highest < page_ranges[t][k].first ? page_ranges[t][k].first - 1 : page_ranges[t][k].highest;
      if ((page == top + 1 || page == top + 2) && page <= page_ranges[t][k].last) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // SKIPPED entries name exactly the pages that were held and cut: each
  // once, and every page that a host write kept from being given back
  function automatic void ledger_check(input string what);
    bit named [int];
    int channel;
    int key;
    foreach (log_entries[i]) begin
      if (log_entries[i].data1[30:28] != 3'(KIND_SKIPPED)) begin
        continue;
      end
      channel = int'(log_entries[i].data1[17:16]);
      for (int p = int'(log_entries[i].data0[23:0]); p < int'(log_entries[i].data0[23:0]) + int'(log_entries[i].data0[31:24]); p++) begin
        key = source_key(channel, p);
        if (named.exists(key)) begin
          bench_error($sformatf("%s: SKIPPED entries name ch%0d page %06h twice", what, channel, p));
        end
        named[key] = 1;
        if (!ledger_may_skip(channel, p)) begin
          bench_error($sformatf("%s: SKIPPED names ch%0d page %06h, which no grant held when a reset or loss cut it",
                                what, channel, p));
        end
      end
    end
    foreach (ledger_programs[i]) begin
      int t;
      int range;
      t     = ledger_programs[i].channel;
      range = ledger_programs[i].range;
      if (ledger_programs[i].aborted && !ledger_renamed(i) && range + 1 < page_ranges[t].size()
          && ledger_programs[i].loss_cycle >= 0 && page_ranges[t][range + 1].cycle <= ledger_programs[i].loss_cycle
          && !named.exists(source_key(t, ledger_programs[i].page))) begin
        bench_error($sformatf("%s: ch%0d page %06h, allocated before the host wrote %06h to NEXT_PAGE%0d and cut after that write, is neither given back nor logged as SKIPPED",
                              what, t, ledger_programs[i].page, page_ranges[t][range + 1].first, t));
      end
    end
  endfunction

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  typedef struct {
    int channel;
    int first;
    int count;
  } skipped_t;

  skipped_t skipped_ranges [$];

  function automatic bit in_skipped(input int channel, input int page);
    foreach (skipped_ranges[i]) begin
      if (skipped_ranges[i].channel == channel && page >= skipped_ranges[i].first
          && page < skipped_ranges[i].first + skipped_ranges[i].count) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Target page holds the source's codeword, scrambled for the target page
  function automatic void check_copy(input int channel, input int page, input page_info_t info, input string what);
    int key;
    codeword_t raw;
    codeword_t stored;
    codeword_t expected;
    key = source_key(channel, page);
    if (!flash_data.exists(key)) begin
      bench_error($sformatf("%s: ch%0d page %06h was never programmed", what, channel, page));
      return;
    end
    raw = flash_data[key];
    stored = scramble(raw, 24'(page));
    expected = source_codeword(info.channel, info.page);
    if (!is_clean(stored)) begin
      bench_error($sformatf("%s: ch%0d page %06h fails the syndrome after descrambling", what, channel, page));
    end
    for (int w = 0; w < 72; w++) begin
      if (stored[w] != expected[w]) begin
        bench_error($sformatf("%s: ch%0d page %06h word %0d is %016h, expected %016h of %s",
                              what, channel, page, w, stored[w], expected[w], key_name(info.key)));
        break;
      end
    end
  endfunction

  // Every page ends once and every programmed page is accounted for. With
  // complete set, every page must have ended. With strict set, reads and
  // decodes are counted exactly, as no power loss or reset took place.
  task automatic check_scoreboard(input bit complete, input bit strict, input string what);
    int          final_count [int];
    int          logged [int];
    int          failures_seen [int];
    int          position;
    int          kind;
    int          channel;
    int          page;
    int          id;
    int          index;
    page_info_t  info;
    logic [31:0] data;
    logic [31:0] remaining [2][256];
    bit          source_in_run [int];
    bit          source_still_set [int];

    skipped_ranges.delete();
    foreach (pages[i]) begin
      source_in_run[pages[i].key] = 1;
    end

    // log entries
    foreach (log_entries[i]) begin
      kind    = int'(log_entries[i].data1[30:28]);
      channel = int'(log_entries[i].data1[17:16]);
      page    = int'(log_entries[i].data0[23:0]);
      index   = int'(log_entries[i].data1[12:0]);
      id      = (int'(log_entries[i].data1[13]) << 13) | index;
      if ((log_entries[i].data1 & ~32'h7003_3FFF) != 0) begin
        bench_error($sformatf("%s: log entry %08h_%08h has reserved bits set", what,
                              log_entries[i].data1, log_entries[i].data0));
      end
      if (kind == KIND_SKIPPED) begin
        if (log_entries[i].data0[31:24] == 0 || log_entries[i].data1[13:0] != 0) begin
          bench_error($sformatf("%s: SKIPPED entry %08h_%08h malformed", what, log_entries[i].data1, log_entries[i].data0));
        end
        skipped_ranges.push_back('{channel: channel, first: page, count: int'(log_entries[i].data0[31:24])});
        $display("NOTE %s: SKIPPED ch%0d pages %06h + %0d", what, channel, page, log_entries[i].data0[31:24]);
        continue;
      end
      if (kind < KIND_RELOCATED || kind > KIND_PROGRAM_FAILED) begin
        bench_error($sformatf("%s: log entry %08h_%08h has kind %0d", what, log_entries[i].data1, log_entries[i].data0, kind));
        continue;
      end
      if (log_entries[i].data0[31:24] != 0) begin
        bench_error($sformatf("%s: log entry %08h_%08h has a page count", what, log_entries[i].data1, log_entries[i].data0));
      end
      if (!page_lookup.exists(id)) begin
        bench_error($sformatf("%s: log entry %08h_%08h names bitmap %0d page %0d, which was never set",
                              what, log_entries[i].data1, log_entries[i].data0, id >> 13, index));
        continue;
      end
      info = pages[page_lookup[id]];
      final_count[id] = final_count.exists(id) ? final_count[id] + 1 : 1;
      if (channel != info.target) begin
        bench_error($sformatf("%s: %s logged on target ch%0d, mapped to ch%0d", what, key_name(info.key), channel, info.target));
      end
      if (kind != info.expect_kind) begin
        bench_error($sformatf("%s: %s logged with kind %0d, expected %0d", what, key_name(info.key), kind, info.expect_kind));
      end
      case (kind)
        KIND_RELOCATED: begin
          position = find_program(channel, page, PROGRAM_PASSED);
          if (position < 0) begin
            bench_error($sformatf("%s: %s logged as relocated to ch%0d page %06h, which passed no program",
                                  what, key_name(info.key), channel, page));
          end else begin
            if (programs[position].source != info.key) begin
              bench_error($sformatf("%s: ch%0d page %06h holds %s, logged for %s", what, channel, page,
                                    key_name(programs[position].source), key_name(info.key)));
            end
            logged[position] = logged.exists(position) ? logged[position] + 1 : 1;
            check_copy(channel, page, info, what);
          end
        end
        KIND_DECODE_FAILED: begin
          if (log_entries[i].data0 != 0) begin
            bench_error($sformatf("%s: DECODE_FAILED entry of %s has DATA0 %08h", what, key_name(info.key), log_entries[i].data0));
          end
        end
        KIND_PROGRAM_FAILED: begin
          position = find_program(channel, page, PROGRAM_FAILED);
          if (position < 0 || programs[position].source != info.key) begin
            bench_error($sformatf("%s: %s logged as program failed on ch%0d page %06h, which failed no program of it",
                                  what, key_name(info.key), channel, page));
          end else begin
            logged[position] = logged.exists(position) ? logged[position] + 1 : 1;
          end
        end
        default: ;
      endcase
    end

    // bitmaps handed back
    begin
      for (int b = 0; b < 2; b++) begin
        for (int r = 0; r < 256; r++) begin
          remaining[b][r] = 0;
          if (bitmap_image[b][r] != 0) begin
            host_read(bitmap_register(b, r), data);
            remaining[b][r] = data;
            if ((data & ~bitmap_image[b][r]) != 0) begin
              bench_error($sformatf("%s: BITMAP%0d row %0d reads %08h, loaded %08h", what, b, r, data, bitmap_image[b][r]));
            end
          end
        end
      end
    end

    // pages
    foreach (pages[i]) begin
      id = (pages[i].bitmap << 13) | pages[i].index;
      if (!final_count.exists(id)) begin
        final_count[id] = 0;
      end
      if (final_count[id] > 1 && !repeat_allowed) begin
        bench_error($sformatf("%s: %s ended %0d times", what, key_name(pages[i].key), final_count[id]));
      end
      if (complete && final_count[id] == 0) begin
        bench_error($sformatf("%s: %s (bitmap %0d page %0d) never ended", what, key_name(pages[i].key),
                              pages[i].bitmap, pages[i].index));
      end
      begin
        if (remaining[pages[i].bitmap][pages[i].index / 32][pages[i].index % 32] != (final_count[id] == 0)) begin
          bench_error($sformatf("%s: %s bitmap bit is %0d with %0d log entries", what, key_name(pages[i].key),
                                remaining[pages[i].bitmap][pages[i].index / 32][pages[i].index % 32], final_count[id]));
        end
      end
      failures_seen[pages[i].key] = 0;
      if (remaining[pages[i].bitmap][pages[i].index / 32][pages[i].index % 32]) begin
        source_still_set[pages[i].key] = 1;
      end
    end

    // programs
    foreach (programs[i]) begin
      if (programs[i].source >= 0 && !source_in_run.exists(programs[i].source)) begin
        bench_error($sformatf("%s: ch%0d page %06h programmed with %s, which is not in the run", what,
                              programs[i].channel, programs[i].page, key_name(programs[i].source)));
      end
      case (programs[i].outcome)
        PROGRAM_PENDING: begin
          bench_error($sformatf("%s: program of ch%0d page %06h never ended", what, programs[i].channel, programs[i].page));
        end
        // A page whose passing status the top took is named once, by
        // RELOCATED, or by SKIPPED when a core reset fell before its status
        // was counted. It is never left unnamed, even after a reset.
        PROGRAM_PASSED: begin
          if (logged.exists(i) && in_skipped(programs[i].channel, programs[i].page)) begin
            bench_error($sformatf("%s: ch%0d page %06h logged both as RELOCATED and as SKIPPED", what,
                                  programs[i].channel, programs[i].page));
          end else if (logged.exists(i) && logged[i] > 1) begin
            bench_error($sformatf("%s: ch%0d page %06h logged as RELOCATED %0d times", what,
                                  programs[i].channel, programs[i].page, logged[i]));
          end else if (in_skipped(programs[i].channel, programs[i].page)) begin
            $display("NOTE %s: ch%0d page %06h passed and falls in a SKIPPED range", what,
                     programs[i].channel, programs[i].page);
          end else if (!logged.exists(i)) begin
            bench_error($sformatf("%s: ch%0d page %06h passed with %s and no log entry names it", what,
                                  programs[i].channel, programs[i].page,
                                  programs[i].source >= 0 ? key_name(programs[i].source) : "no source"));
          end
          if (programs[i].source >= 0 && source_still_set.exists(programs[i].source)) begin
            bench_error($sformatf("%s: ch%0d page %06h holds %s, whose bitmap bit is still set", what,
                                  programs[i].channel, programs[i].page, key_name(programs[i].source)));
          end
        end
        PROGRAM_FAILED: begin
          if (programs[i].source >= 0) begin
            failures_seen[programs[i].source]++;
          end
          if (!logged.exists(i)) begin
            bit retried;
            retried = 0;
            for (int j = i + 1; j < programs.size(); j++) begin
              if (programs[j].source == programs[i].source
                  && (programs[j].outcome == PROGRAM_PASSED || programs[j].outcome == PROGRAM_FAILED)) begin
                retried = 1;
              end
            end
            if (!retried && !in_skipped(programs[i].channel, programs[i].page)) begin
              bench_error($sformatf("%s: failed program of ch%0d page %06h was neither retried nor logged", what,
                                    programs[i].channel, programs[i].page));
            end
          end
        end
        PROGRAM_CUT: begin
          if (!in_skipped(programs[i].channel, programs[i].page)) begin
            bench_error($sformatf("%s: program of ch%0d page %06h cut by reset and not logged as SKIPPED", what,
                                  programs[i].channel, programs[i].page));
          end
        end
        default: ;
      endcase
    end
    foreach (unseen_pages[i]) begin
      if (!in_skipped(unseen_pages[i] >> 24, unseen_pages[i] & 32'h00FF_FFFF)) begin
        bench_error($sformatf("%s: ch%0d page %06h was allocated, never programmed and not logged as SKIPPED", what,
                              unseen_pages[i] >> 24, unseen_pages[i] & 32'h00FF_FFFF));
      end
    end

    // A SKIPPED page was cut by a reset or never programmed, or it was
    // allocated before a host write of NEXT_PAGE and cut after it
    foreach (skipped_ranges[i]) begin
      for (int p = skipped_ranges[i].first; p < skipped_ranges[i].first + skipped_ranges[i].count; p++) begin
        bit known;
        bit written;
        known = 0;
        written = 0;
        foreach (programs[j]) begin
          if (programs[j].channel == skipped_ranges[i].channel && programs[j].page == p
              && (programs[j].outcome == PROGRAM_CUT || programs[j].outcome == PROGRAM_PASSED)) begin
            known = 1;
          end
          if (programs[j].channel == skipped_ranges[i].channel && programs[j].page == p
              && (programs[j].outcome == PROGRAM_PASSED || programs[j].outcome == PROGRAM_FAILED)) begin
            written = 1;
          end
        end
        if (!written && p < next_page_replaced[skipped_ranges[i].channel]) begin
          known = 1;
        end
        if (ledger_may_skip(skipped_ranges[i].channel, p)) begin
          known = 1;
        end
        foreach (unseen_pages[j]) begin
          if (unseen_pages[j] == source_key(skipped_ranges[i].channel, p)) begin
            known = 1;
          end
        end
        if (!known) begin
          bench_error($sformatf("%s: SKIPPED names ch%0d page %06h, which no reset cut", what, skipped_ranges[i].channel, p));
        end
      end
    end

    // strict counts
    foreach (pages[i]) begin
      int expected_failures;
      int expected_reads;
      expected_failures = pages[i].program_failures > 2 ? 2 : pages[i].program_failures;
      if (pages[i].expect_kind == KIND_DECODE_FAILED) begin
        expected_failures = 0;
      end
      expected_reads = 1 + (expected_failures > 0 ? 1 : 0);
      if (strict && failures_seen[pages[i].key] != expected_failures) begin
        bench_error($sformatf("%s: %s had %0d failed programs, expected %0d", what, key_name(pages[i].key),
                              failures_seen[pages[i].key], expected_failures));
      end
      if (strict && (!reads_issued.exists(pages[i].key) || reads_issued[pages[i].key] != expected_reads)) begin
        bench_error($sformatf("%s: %s read %0d times, expected %0d", what, key_name(pages[i].key),
                              reads_issued.exists(pages[i].key) ? reads_issued[pages[i].key] : 0, expected_reads));
      end
      if (strict && pages[i].bad
          && (!decode_count.exists(pages[i].key) || decode_count[pages[i].key] != expected_reads)) begin
        bench_error($sformatf("%s: %s sent to the decoder %0d times, expected %0d", what, key_name(pages[i].key),
                              decode_count.exists(pages[i].key) ? decode_count[pages[i].key] : 0, expected_reads));
      end
      if (pages[i].expect_kind == KIND_DECODE_FAILED) begin
        foreach (programs[j]) begin
          if (programs[j].source == pages[i].key && programs[j].outcome != PROGRAM_ABORTED) begin
            bench_error($sformatf("%s: %s failed decoding and was still programmed to ch%0d page %06h", what,
                                  key_name(pages[i].key), programs[j].channel, programs[j].page));
          end
        end
      end
    end

    // Page accounting. Every page from the channel's first allocation up to
    // NEXT_PAGE was programmed by exactly one stream or falls in a SKIPPED
    // entry. An aborted page was given back, so it lies at or above NEXT_PAGE
    // or was programmed later.
    if (pages_contiguous) begin
      for (int t = 0; t < 4; t++) begin
        logic [31:0] next_page;
        int          programmed [int];
        host_read(next_page_register(t), next_page);
        foreach (programs[i]) begin
          if (programs[i].channel == t
              && (programs[i].outcome == PROGRAM_PASSED || programs[i].outcome == PROGRAM_FAILED)) begin
            if (programmed.exists(programs[i].page)) begin
              bench_error($sformatf("%s: ch%0d page %06h allocated twice, programmed by two streams", what, t,
                                    programs[i].page));
            end
            programmed[programs[i].page] = 1;
            if (programs[i].page >= int'(next_page) || programs[i].page < next_page_base[t]) begin
              bench_error($sformatf("%s: ch%0d page %06h programmed outside the allocated pages %06h to %06h", what,
                                    t, programs[i].page, next_page_base[t], next_page - 1));
            end
          end
        end
        if (int'(next_page) - next_page_base[t] > 65536 || int'(next_page) < next_page_base[t]) begin
          bench_error($sformatf("%s: NEXT_PAGE%0d reads %06h, from %06h", what, t, next_page, next_page_base[t]));
          continue;
        end
        for (int page = next_page_base[t]; page < int'(next_page); page++) begin
          if (!programmed.exists(page) && !in_skipped(t, page)) begin
            string history;
            history = "no PROGRAM";
            foreach (programs[i]) begin
              if (programs[i].channel == t && programs[i].page == page) begin
                history = $sformatf("PROGRAM outcome %0d", programs[i].outcome);
              end
            end
            bench_error($sformatf("%s: ch%0d page %06h below NEXT_PAGE %06h was neither programmed nor logged as SKIPPED (%s)",
                                  what, t, page, next_page, history));
          end
        end
      end
    end

    // page pointers
    for (int t = 0; t < 4; t++) begin
      if (!page_resync[t]) begin
        expect_register(next_page_register(t), expected_next_page[t], 32'hFFFF_FFFF,
                        $sformatf("%s NEXT_PAGE%0d", what, t));
      end
    end
    ledger_check(what);
  endtask


  // ===========================================================================
  // Bench jobs
  // ===========================================================================

  // Heavy reference work runs in one process, so that its code is built once
  localparam int JOB_PLACE      = 1;
  localparam int JOB_SCOREBOARD = 2;

  int    job_kind;
  int    jobs_requested;
  int    jobs_done;
  bit    job_complete;
  bit    job_strict;
  string job_what;

  task automatic run_job(input int kind);
    job_kind = kind;
    jobs_requested++;
    wait (jobs_done == jobs_requested);
  endtask

  task automatic scoreboard(input bit complete, input bit strict, input string what);
    job_complete = complete;
    job_strict   = strict;
    job_what     = what;
    run_job(JOB_SCOREBOARD);
  endtask

  task automatic place_pages();
    foreach (pages[i]) begin
      if (!pages[i].placed) begin
        place_source(pages[i].channel, pages[i].page, pages[i].bad);
        pages[i].placed = 1;
      end
    end
  endtask

  initial begin : job_server
    jobs_requested = 0;
    jobs_done = 0;
    forever begin
      wait (jobs_requested > jobs_done);
      case (job_kind)
        JOB_PLACE:      place_pages();
        JOB_SCOREBOARD: check_scoreboard(job_complete, job_strict, job_what);
        default:        bench_error($sformatf("unknown bench job %0d", job_kind));
      endcase
      jobs_done++;
    end
  end

  // ===========================================================================
  // Common steps
  // ===========================================================================

  task automatic reset_both();
    rst_core_n = 0;
    rst_cfg_n  = 0;
    wait_core(8);
    #(period_ns * 0.3);
    rst_core_n = 1;
    rst_cfg_n  = 1;
    wait_core(8);
  endtask

  task automatic expect_power_requests(input int expected, input string what);
    if (u_power.requests != expected) begin
      bench_error($sformatf("%s: VDD_CH requested %0d times, expected %0d", what, u_power.requests, expected));
    end
  endtask

  function automatic int total_commands(input bit programs_only);
    int total;
    total = 0;
    for (int c = 0; c < 4; c++) begin
      total += commands_program[c];
      if (!programs_only) begin
        total += commands_read[c];
      end
    end
    return total;
  endfunction

  function automatic bit any_read_open();
    for (int c = 0; c < 4; c++) begin
      if (sequencer_read_word[c] >= 8 && sequencer_read_word[c] <= 63) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit any_program_open();
    for (int c = 0; c < 4; c++) begin
      if (sequencer_program_words[c] >= 4 && sequencer_program_words[c] <= 67) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Statuses of all four channels released in one cycle
  initial begin : status_release
    release_statuses = 0;
    simultaneous_releases = 0;
    forever begin
      @(posedge clk_core);
      if (release_statuses) begin
        int waited;
        status_hold = '{1, 1, 1, 1};
        waited = 0;
        while (release_statuses && waited < 400
               && !(sequencer_status_waiting[0] && sequencer_status_waiting[1]
                    && sequencer_status_waiting[2] && sequencer_status_waiting[3])) begin
          @(posedge clk_core);
          waited++;
        end
        if (waited < 400) begin
          simultaneous_releases++;
        end
        status_hold = '{0, 0, 0, 0};
        @(posedge clk_core);
      end
    end
  end

  // ===========================================================================
  // Runs
  // ===========================================================================

  // All channels at full rate, cross-channel, one codeword in eight failing
  task automatic run_workload();
    real mean;
    longint busy;
    longint span;
    int codewords;
    longint window_start;
    reset_both();
    setup_run(8'h93);
    for (int index = 0; index < 128; index++) begin
      add_page(0, index, ((index / 4) + (index % 4)) % 8 == 3);
    end
    window_start = core_cycle;
    load_bitmap(0);
    $display("NOTE workload: bitmap load took %0d cycles", core_cycle - window_start);
    drain_enable = 1;
    window_start = core_cycle;
    start_window(0);
    while (log_entries.size() < 8 && core_cycle - window_start < 20000) begin
      wait_core(16);
    end
    expect_register(REG_STATUS, 32'h0000_0091, 32'h0000_01FF, "workload STATUS in mid-window");
    if (first_command_cycle - pgood_rise_cycle < 1040 || first_command_cycle - pgood_rise_cycle > 1300) begin
      bench_error($sformatf("workload: first command %0d cycles after power-good, expected 1040 to 1300",
                            first_command_cycle - pgood_rise_cycle));
    end
    wait_window_done(60000, "workload");
    $display("NOTE workload: window of 128 pages took %0d cycles", core_cycle - window_start);
    wait_power_off(3000, "workload");
    expect_idle(32'h1, "workload");
    scoreboard(1, 1, "workload");
    expect_power_requests(1, "workload");
    // Span from the first to the last word taken on each read port, so that
    // every stall behind the port counts, not only the ingress rate
    busy = 0;
    span = 0;
    codewords = 0;
    for (int c = 0; c < 4; c++) begin
      busy += rd_busy_cycles[c];
      span += rd_last_cycle[c] - rd_first_cycle[c] + 1;
      codewords += rd_codewords[c];
    end
    if (codewords != 128) begin
      bench_error($sformatf("workload: %0d codewords read, expected 128", codewords));
    end
    mean = codewords == 0 ? 0.0 : real'(span) / real'(codewords);
    $display("NOTE workload: %0d decoder codewords, %0d programs, %0.1f cycles per codeword with input offered",
             decoder_received, programs.size(), codewords == 0 ? 0.0 : real'(busy) / real'(codewords));
    $display("FIGURE codeword_cycles %0.1f", mean);
    $display("NOTE workload: %0d %0d %0d %0d grants queued behind a stream, %0d to the decoder behind a channel stream, %0d the reverse",
             queued_grants[0], queued_grants[1], queued_grants[2], queued_grants[3], decoder_behind_channel,
             channel_behind_decoder);

    // The stream window starts from both resets with the bitmap clear, as a
    // run of its own would, so that nothing of the mixed window reaches it.
    stream_window();
  endtask

  // rst_core_n falls at random phases of both clocks while the partitions
  // finish pages. The clamps close on the synchronized reset, on the edge
  // that resets the outcome, clear and log registers behind them, and no
  // phase of the pin may let one of them take clamped zeros. Bitmap 1 is
  // walked and bitmap 0 stays with the host, full of ones, so that a clear
  // whose bitmap, row or bit was taken from clamped zeros shows there or as a
  // page that never ends.
  localparam int CROSSING_RESETS = 8;
  localparam int CROSSING_PAGES  = 96;

  task automatic reset_crossing();
    int          statuses;
    int          twice;
    int          count [int];
    int          requests_before;
    longint      start;
    watchdog_cycles = 200000;
    scenario_begin(8'h93);
    requests_before = u_power.requests;
    for (int index = 0; index < CROSSING_PAGES; index++) begin
      add_page(1, index, ((index / 4) + (index % 4)) % 8 == 6);
    end
    program_delay = '{30, 30, 30, 30};
    decoder_delay = 40;
    for (int r = 0; r < 16; r++) begin
      host_write(bitmap_register(0, r), 32'hFFFF_FFFF);
    end
    rows_loaded[0] = 0;
    load_bitmap(1);
    drain_enable = 1;
    start_window(1);

    for (int i = 0; i < CROSSING_RESETS; i++) begin
      real phase;
      int  draw;
      statuses = sts_taken[0] + sts_taken[1] + sts_taken[2] + sts_taken[3];
      start = core_cycle;
      while (sts_taken[0] + sts_taken[1] + sts_taken[2] + sts_taken[3] == statuses && core_cycle - start < 6000) begin
        @(posedge clk_core);
      end
      if (core_cycle - start >= 6000) begin
        bench_error($sformatf("reset_crossing: no status taken before reset %0d", i));
      end
      wait_core($urandom_range(0, 24));

      // in turn just after an edge, just before one, or anywhere in two cycles
      draw = i % 3;
      if (draw == 0) begin
        phase = 0.001 * real'($urandom_range(1, 30));
      end else if (draw == 1) begin
        phase = period_ns - 0.001 * real'($urandom_range(1, 30));
      end else begin
        phase = period_ns * real'($urandom_range(1, 1999)) / 1000.0;
      end
      #(phase);
      rst_core_n = 0;
      $display("NOTE reset_crossing: reset %0d at cycle %0d plus %0.3f ns, %0d %0d %0d %0d statuses taken",
               i, core_cycle, phase, sts_taken[0], sts_taken[1], sts_taken[2], sts_taken[3]);
      wait_core($urandom_range(4, 8));
      #(period_ns * real'($urandom_range(1, 999)) / 1000.0);
      rst_core_n = 1;
      wait_status_bit(STATUS_POWERED, 1, 4000, "reset_crossing");
      wait_core($urandom_range(100, 600));
    end

    repeat_allowed = 1;
    wait_window_done(120000, "reset_crossing");
    wait_power_off(3000, "reset_crossing");
    for (int r = 0; r < 16; r++) begin
      expect_register(bitmap_register(0, r), 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                      $sformatf("reset_crossing host-owned BITMAP0 row %0d", r));
    end
    scoreboard(1, 0, "reset_crossing");

    // A page is logged again only when a reset fell between its log entry
    // and its clear, which the one outcome event at a time allows once per reset.
    foreach (log_entries[i]) begin
      int id;
      if (log_entries[i].data1[30:28] == 3'(KIND_SKIPPED)) begin
        continue;
      end
      id = int'(log_entries[i].data1[13:0]);
      count[id] = count.exists(id) ? count[id] + 1 : 1;
    end
    twice = 0;
    foreach (count[id]) begin
      twice += count[id] > 1 ? count[id] - 1 : 0;
    end
    $display("NOTE reset_crossing: %0d log entries, %0d repeated, %0d SKIPPED ranges after %0d resets",
             log_entries.size(), twice, skipped_ranges.size(), CROSSING_RESETS);
    if (twice > CROSSING_RESETS) begin
      bench_error($sformatf("reset_crossing: %0d repeated log entries after %0d resets", twice, CROSSING_RESETS));
    end
    expect_power_requests(requests_before + 1 + CROSSING_RESETS, "reset_crossing");
  endtask

  // All four channels at full rate into four different target channels, no
  // failing codeword. The steady state of a read port leaves out its first
  // STREAM_EDGE codewords, which fill the slots while the first grants and
  // program commands get going, and its last STREAM_EDGE, which drain as the
  // walk runs out of pages. A read port can still run ahead of its partition
  // while the seven slots fill, which hides a slow outbound side for tens of
  // codewords, so the spacing of the same codewords' ends on the program port
  // is taken as well, and the larger of the two counts for the channel.
  // stream_cycles is the worst channel's figure.
  localparam int STREAM_PAGES = 256;
  localparam int STREAM_EDGE  = 8;

  task automatic stream_window();
    real worst;
    real cycles [4];
    real program_cycles [4];
    int  count;
    int  target;
    int  requests_before;
    scenario_begin(8'h93);
    requests_before = u_power.requests;
    decoder_received = 0;
    grant_count = '{0, 0, 0, 0};
    queued_grants = '{0, 0, 0, 0};
    for (int index = 0; index < STREAM_PAGES; index++) begin
      add_page(0, index, 0);
    end
    load_rows(0);
    drain_enable = 1;
    start_window(0);
    wait_window_done(60000, "stream");
    wait_power_off(3000, "stream");
    expect_idle(32'h1, "stream");
    scoreboard(1, 1, "stream");
    expect_power_requests(requests_before + 1, "stream");
    if (decoder_received != 0) begin
      bench_error($sformatf("stream: %0d codewords went to the decoder", decoder_received));
    end
    worst = 0.0;
    for (int c = 0; c < 4; c++) begin
      count = rd_codeword_end[c].size();
      if (count != STREAM_PAGES / 4) begin
        bench_error($sformatf("stream: ch%0d read %0d codewords, expected %0d", c, count, STREAM_PAGES / 4));
      end
      if (count < 2 * STREAM_EDGE + 8) begin
        cycles[c] = 0.0;
        continue;
      end
      cycles[c] = real'(rd_codeword_end[c][count - 1 - STREAM_EDGE] - rd_codeword_end[c][STREAM_EDGE])
                  / real'(count - 1 - 2 * STREAM_EDGE);
      target = int'(target_map[2 * c +: 2]);
      program_cycles[c] = 0.0;
      if (pg_codeword_end[target].size() == count) begin
        program_cycles[c] = real'(pg_codeword_end[target][count - 1 - STREAM_EDGE]
                                  - pg_codeword_end[target][STREAM_EDGE]) / real'(count - 1 - 2 * STREAM_EDGE);
      end else begin
        bench_error($sformatf("stream: ch%0d programmed %0d codewords of ch%0d, expected %0d", target,
                              pg_codeword_end[target].size(), c, count));
      end
      worst = cycles[c] > worst ? cycles[c] : worst;
      worst = program_cycles[c] > worst ? program_cycles[c] : worst;
    end
    $display("NOTE stream: steady-state cycles per codeword at the read ports %0.2f %0.2f %0.2f %0.2f, at their program ports %0.2f %0.2f %0.2f %0.2f",
             cycles[0], cycles[1], cycles[2], cycles[3], program_cycles[0], program_cycles[1], program_cycles[2],
             program_cycles[3]);
    $display("NOTE stream: %0d of %0d %0d %0d %0d grants queued behind a stream of their partition",
             queued_grants[0] + queued_grants[1] + queued_grants[2] + queued_grants[3], grant_count[0],
             grant_count[1], grant_count[2], grant_count[3]);
    $display("FIGURE stream_cycles %0.2f", worst);
  endtask

  // rst_core_n alone with read, program and decoder streams open
  task automatic run_core_reset();
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] status;
    int address_cycles;
    int waiting;
    longint start;
    bit found;
    reset_both();
    setup_run(8'h93);
    for (int index = 0; index < 64; index++) begin
      add_page(0, index, (index % 4) == ((index / 4) % 4));
    end
    program_delay = '{150, 150, 150, 150};
    decoder_delay = 100;
    host_write(bitmap_register(1, 0), 32'hA5A5_5A5A);
    load_bitmap(0);
    drain_enable = 1;
    start_window(0);
    start = core_cycle;
    while (log_entries.size() < 16 && core_cycle - start < 20000) begin
      wait_core(8);
    end

    start = core_cycle;
    found = 0;
    while (core_cycle - start < 20000) begin
      @(posedge clk_core);
      if (any_read_open() && any_program_open() && decoder_open_words > 0) begin
        found = 1;
        break;
      end
    end
    if (!found) begin
      bench_error("core_reset: read, program and decoder streams were never open together");
    end
    $display("NOTE core_reset: reset at cycle %0d, read words %0d %0d %0d %0d, program words %0d %0d %0d %0d, decoder %0d",
             core_cycle, sequencer_read_word[0], sequencer_read_word[1], sequencer_read_word[2],
             sequencer_read_word[3], sequencer_program_words[0], sequencer_program_words[1],
             sequencer_program_words[2], sequencer_program_words[3], decoder_open_words);
    #(period_ns * 0.4);
    rst_core_n = 0;

    // bitmap access while the core is in reset
    stop_drain();
    u_host.read(bitmap_register(1, 0), data, response);
    if (response != SLVERR) begin
      bench_error($sformatf("core_reset: bitmap read during rst_core_n answered %0d", response));
    end
    wait_core(40);

    // a stray status and a bitmap read in the first cycle after the reset
    injected_status[0].push_back({4'h0, 6'h3F, 1'b0, 5'd0, 24'h00_0000});
    @(posedge clk_cfg);
    #(period_ns * 0.3);
    rst_core_n = 1;
    u_host.read_now(bitmap_register(1, 0), data, response, address_cycles);
    $display("NOTE core_reset: first bitmap read after reset answered %0d with %08h, address taken after %0d cycles",
             response, data, address_cycles);
    if (response == OKAY && data != 32'hA5A5_5A5A) begin
      bench_error($sformatf("core_reset: BITMAP1 row 0 reads %08h after the reset, expected A5A55A5A", data));
    end else if (response != OKAY && response != SLVERR) begin
      bench_error($sformatf("core_reset: first bitmap read after the reset answered %0d", response));
    end
    wait_core(20);
    expect_register(bitmap_register(1, 0), 32'hA5A5_5A5A, 32'hFFFF_FFFF, "core_reset BITMAP1 after reset");
    drain_enable = 1;

    // a second reset between a PROGRAM and its first word, preferably with
    // the PROGRAM waiting behind a running stream of its partition
    start = core_cycle;
    waiting = -1;
    while (waiting < 0 && core_cycle - start < 20000) begin
      @(posedge clk_core);
      waiting = partition_with_waiting_program();
      for (int c = 0; c < 4 && waiting < 0 && core_cycle - start > 3000; c++) begin
        if (waiting_programs[c] != 0) begin
          waiting = c;
        end
      end
    end
    if (waiting < 0) begin
      bench_error("core_reset: no PROGRAM was seen before its first word");
    end else begin
      $display("NOTE core_reset: second reset at cycle %0d, partition %0d with %0d PROGRAMs waiting behind its stream at word %0d, %0d %0d %0d %0d PROGRAMs open",
               core_cycle, waiting, waiting_programs[waiting], channel_stream_words(waiting),
               sequencer_open_programs[0], sequencer_open_programs[1], sequencer_open_programs[2],
               sequencer_open_programs[3]);
      pulse_core_reset();
    end

    wait_window_done(80000, "core_reset");
    wait_power_off(3000, "core_reset");
    expect_idle(any_skipped() ? 32'h9 : 32'h1, "core_reset");
    if (injected_status[0].size() != 0) begin
      bench_error("core_reset: the status offered after the reset was never taken");
    end
    host_read(REG_STATUS, status);
    if (status[23:16] != 8'd1) begin
      bench_error($sformatf("core_reset: STATUS.IGNORED is %0d, expected 1", status[23:16]));
    end
    scoreboard(1, 0, "core_reset");
    host_read(REG_IRQ_STATUS, status);
    if (status[IRQ_SKIPPED] != (skipped_ranges.size() > 0)) begin
      bench_error($sformatf("core_reset: IRQ_STATUS.SKIPPED %0d with %0d SKIPPED entries", status[IRQ_SKIPPED],
                            skipped_ranges.size()));
    end
    expect_power_requests(waiting < 0 ? 2 : 3, "core_reset");

    reset_crossing();

    // SKIPPED pages across host writes of NEXT_PAGE
    skipped_two_ranges();
    skipped_two_writes();
    skipped_write_after_reset();
  endtask

  // rst_cfg_n alone in mid-window: state kept, window paused until RESUME
  task automatic run_cfg_reset();
    logic [31:0] kept [8];
    logic [31:0] next_before [4];
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] log_count;
    logic [31:0] log_data0;
    logic [31:0] log_data1;
    int address_cycles;
    int commands_paused;
    longint start;
    reset_both();
    setup_run(8'h93);
    host_write(last_page_register(2), 32'h00F0_0000);
    for (int index = 0; index < 64; index++) begin
      add_page(0, index, ((index / 4) + (index % 4)) % 8 == 5);
    end
    load_bitmap(0);
    drain_enable = 1;
    start_window(0);

    start = core_cycle;
    while (log_entries.size() < 12 && core_cycle - start < 20000) begin
      wait_core(16);
    end
    stop_drain();
    start = core_cycle;
    do begin
      host_read(REG_LOG_COUNT, log_count);
    end while (log_count < 3 && core_cycle - start < 5000);
    host_read(REG_SRC_BASE0, kept[0]);
    host_read(REG_SRC_BASE1, kept[1]);
    host_read(REG_TARGET_MAP, kept[2]);
    for (int t = 0; t < 4; t++) begin
      host_read(last_page_register(t), kept[3 + t]);
    end
    host_read(REG_LOG_COUNT, log_count);
    host_read(REG_LOG_DATA0, log_data0);
    host_read(REG_LOG_DATA1, log_data1);

    @(posedge clk_cfg);
    #(period_ns * 0.3);
    rst_cfg_n = 0;
    wait_core(16);
    commands_paused = total_commands(0);
    repeat (6) @(posedge clk_cfg);
    #(period_ns * 0.3);
    rst_cfg_n = 1;
    u_host.read_now(REG_ID, data, response, address_cycles);
    $display("NOTE cfg_reset: first read after reset took its address after %0d cycles", address_cycles);
    if (response != OKAY || data != ID_VALUE) begin
      bench_error($sformatf("cfg_reset: first read of ID after the reset answered %0d with %08h", response, data));
    end

    // retained state
    expect_register(REG_STATUS, 32'h0000_0041, 32'h0000_0141, "cfg_reset STATUS paused");
    expect_register(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "cfg_reset IRQ_ENABLE");
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "cfg_reset IRQ_STATUS");
    expect_register(REG_SRC_BASE0, kept[0], 32'hFFFF_FFFF, "cfg_reset SRC_BASE0");
    expect_register(REG_SRC_BASE1, kept[1], 32'hFFFF_FFFF, "cfg_reset SRC_BASE1");
    expect_register(REG_TARGET_MAP, kept[2], 32'hFFFF_FFFF, "cfg_reset TARGET_MAP");
    for (int t = 0; t < 4; t++) begin
      expect_register(last_page_register(t), kept[3 + t], 32'hFFFF_FFFF, $sformatf("cfg_reset LAST_PAGE%0d", t));
    end
    host_read(REG_LOG_COUNT, data);
    if (data < log_count) begin
      bench_error($sformatf("cfg_reset: LOG_COUNT fell from %0d to %0d", log_count, data));
    end
    expect_register(REG_LOG_DATA0, log_data0, 32'hFFFF_FFFF, "cfg_reset LOG_DATA0");
    expect_register(REG_LOG_DATA1, log_data1, 32'hFFFF_FFFF, "cfg_reset LOG_DATA1");

    // paused: no read and no grant until RESUME
    for (int t = 0; t < 4; t++) begin
      host_read(next_page_register(t), next_before[t]);
    end
    wait_core(800);
    for (int t = 0; t < 4; t++) begin
      expect_register(next_page_register(t), next_before[t], 32'hFFFF_FFFF, $sformatf("cfg_reset paused NEXT_PAGE%0d", t));
    end
    if (total_commands(0) != commands_paused) begin
      bench_error($sformatf("cfg_reset: %0d commands issued while paused", total_commands(0) - commands_paused));
    end
    check_irq_pin("cfg_reset paused");

    host_write(REG_IRQ_ENABLE, IRQ_ALL);
    drain_enable = 1;
    host_write(REG_CTRL, CTRL_RESUME);
    wait_status_bit(STATUS_PAUSED, 0, 200, "cfg_reset RESUME");
    wait_window_done(60000, "cfg_reset");
    wait_power_off(3000, "cfg_reset");
    expect_idle(32'h1, "cfg_reset");
    if (total_commands(0) == commands_paused) begin
      bench_error("cfg_reset: no command after RESUME");
    end
    scoreboard(1, 1, "cfg_reset");
    expect_power_requests(1, "cfg_reset");

    // A core reset that ends as a clk_cfg reset begins
    reset_handover();
  endtask

  // VDD_CH lost in mid-read and restored at once
  task automatic run_power_loss();
    longint start;
    bit found;
    bit drained;
    int losses;
    reset_both();
    setup_run(8'h93);
    for (int index = 0; index < 64; index++) begin
      add_page(0, index, (index % 4) == ((index / 4 + 1) % 4));
    end
    program_delay = '{60, 60, 60, 60};
    decoder_delay = 80;
    load_bitmap(0);
    drain_enable = 1;
    start_window(0);
    start = core_cycle;
    while (log_entries.size() < 16 && core_cycle - start < 20000) begin
      wait_core(8);
    end

    start = core_cycle;
    found = 0;
    while (core_cycle - start < 20000) begin
      @(posedge clk_core);
      if (any_read_open() && rd_pending_words[0] + rd_pending_words[1] + rd_pending_words[2] + rd_pending_words[3] > 300
          && (any_program_open() || decoder_open_words > 0)) begin
        found = 1;
        break;
      end
    end
    if (!found) begin
      bench_error("power_loss: no read open with words owed");
    end
    $display("NOTE power_loss: loss at cycle %0d with %0d %0d %0d %0d words owed", core_cycle,
             rd_pending_words[0], rd_pending_words[1], rd_pending_words[2], rd_pending_words[3]);

    // owed words trickle in while the partitions come back
    rd_stall_percent = '{80, 80, 80, 80};
    u_power.cut(3);
    wait_core(2);
    loss_watch = '{1, 1, 1, 1};
    start = core_cycle;
    drained = 0;
    while (core_cycle - start < 6000) begin
      @(posedge clk_core);
      if (rd_pending_words[0] + rd_pending_words[1] + rd_pending_words[2] + rd_pending_words[3] == 0) begin
        drained = 1;
        break;
      end
    end
    if (!drained) begin
      bench_error("power_loss: owed read words were not taken after the loss");
    end
    $display("NOTE power_loss: owed words drained after %0d cycles", core_cycle - start);
    rd_stall_percent = '{0, 0, 0, 0};
    wait_irq_cause(IRQ_POWER_LOSS, 200, "power_loss");
    wait_window_done(80000, "power_loss");
    wait_power_off(3000, "power_loss");
    expect_idle(32'h11, "power_loss");
    scoreboard(1, 0, "power_loss");
    expect_power_requests(2, "power_loss");
    $display("NOTE power_loss: program aborts %0d %0d %0d %0d, decoder aborts %0d",
             pg_aborts[0], pg_aborts[1], pg_aborts[2], pg_aborts[3], decoder_aborted);

    // A second window, cut while grants wait behind running streams. One
    // codeword in four fails, so that the decoder link often holds two grants.
    // Its pages follow the first window's in the bitmap, which that window
    // left clear.
    host_write(REG_IRQ_STATUS, IRQ_ALL);
    bitmap_image[0] = '{default: 32'h0};
    for (int index = 0; index < 192; index++) begin
      add_page(0, 64 + index, (index % 4) == ((index / 4) % 4));
    end
    load_rows(0);
    drain_enable = 1;
    start_window(0);
    losses = 0;
    cut_behind(1, losses);
    cut_behind(0, losses);
    cut_behind(2, losses);
    cut_offered(losses);
    wait_window_done(80000, "power_loss second window");
    wait_power_off(3000, "power_loss second window");
    expect_idle(losses > 0 ? 32'h11 : 32'h1, "power_loss second window");
    scoreboard(1, 0, "power_loss second window");
    expect_power_requests(3 + losses, "power_loss second window");
    $display("NOTE power_loss: program aborts %0d %0d %0d %0d, decoder aborts %0d after the second window",
             pg_aborts[0], pg_aborts[1], pg_aborts[2], pg_aborts[3], decoder_aborted);
    $display("NOTE power_loss: %0d %0d %0d %0d grants queued behind a stream of their partition, of %0d %0d %0d %0d",
             queued_grants[0], queued_grants[1], queued_grants[2], queued_grants[3], grant_count[0], grant_count[1],
             grant_count[2], grant_count[3]);
    $display("NOTE power_loss: %0d to the decoder behind a channel stream, %0d the reverse", decoder_behind_channel,
             channel_behind_decoder);

    // Supply kept on, and a READ accepted just after a loss
    power_kept_on();
    loss_read_drain();
    giveback_order();
  endtask

  // VDD_CH lost with a second grant waiting behind a running stream:
  //   0  a partition's PROGRAM waits behind its running channel stream
  //   1  a channel holds the PROGRAMs of a running partition stream and of
  //      the grant waiting behind it, so both must end with an abort word
  //   2  the decoder link holds a grant behind its running stream
  task automatic cut_behind(input int kind, inout int losses);
    string  name;
    int     found;
    int     open_records [$];
    int     aborts_before;
    longint start;
    name = kind == 0 ? "partition PROGRAM waiting" : kind == 1 ? "PROGRAM waiting" : "decoder grant waiting";
    start = core_cycle;
    found = -1;
    while (found < 0 && core_cycle - start < 8000) begin
      @(posedge clk_core);
      case (kind)
        0: found = partition_with_waiting_program();
        1: begin
          for (int t = 0; t < 4; t++) begin
            if (sequencer_open_programs[t] == 2 && sequencer_program_words[t] >= 4 && sequencer_program_words[t] <= 60
                && sequencer_stream_source[t] >= 0 && !bad_source.exists(sequencer_stream_source[t])) begin
              found = t;
            end
          end
        end
        default: begin
          if (decoder_grant_waiting()) begin
            found = 0;
          end
        end
      endcase
    end
    if (found < 0) begin
      bench_error($sformatf("power_loss: no loss with a %s behind a running stream", name));
      return;
    end

    foreach (programs[i]) begin
      if (!programs[i].ended) begin
        open_records.push_back(i);
      end
    end
    aborts_before = kind == 1 ? pg_aborts[found] : decoder_aborted;
    $display("NOTE power_loss: loss at cycle %0d with a %s (%0d), %0d PROGRAMs open, decoder words %0d",
             core_cycle, name, found, open_records.size(), decoder_receive_words);
    u_power.cut(3);
    losses++;
    wait_core(8);
    wait_status_bit(STATUS_POWERED, 1, 4000, "power_loss second window");
    wait_core(200);

    foreach (open_records[i]) begin
      if (!programs[open_records[i]].ended) begin
        bench_error($sformatf("power_loss: PROGRAM of ch%0d page %06h, open at the loss, never ended",
                              programs[open_records[i]].channel, programs[open_records[i]].page));
      end
      if (kind == 1 && programs[open_records[i]].channel == found
          && programs[open_records[i]].outcome != PROGRAM_ABORTED) begin
        bench_error($sformatf("power_loss: ch%0d page %06h was open behind or in a cut partition stream, outcome %0d, expected an abort word",
                              found, programs[open_records[i]].page, programs[open_records[i]].outcome));
      end
    end
    if (kind == 1 && pg_aborts[found] - aborts_before != 2) begin
      bench_error($sformatf("power_loss: ch%0d sent %0d abort words for a cut stream and the PROGRAM behind it, expected 2",
                            found, pg_aborts[found] - aborts_before));
    end
    if (kind == 2 && decoder_aborted - aborts_before != 1) begin
      bench_error($sformatf("power_loss: %0d dec_tx abort words for the cut decoder stream, expected 1",
                            decoder_aborted - aborts_before));
    end
  endtask

  // VDD_CH lost while the PROGRAM of a channel's waiting grant is offered on
  // cmd and held there, behind a partition stream under way. cmd_ready of the
  // channel is held low from the start of such a stream, so that the next
  // command waits, and a READ that comes first is let go and the search
  // starts again. The hold is changed between edges, since the sequencer
  // registers cmd_ready. The held PROGRAM is taken OFFER_HOLD_CYCLES after
  // the loss, and the sequencer must see it before either abort word.
  localparam int OFFER_HOLD_CYCLES = 40;

  task automatic cut_offered(inout int losses);
    int     held;
    int     found;
    int     offered_page;
    int     open_record;
    int     offered_record;
    int     aborts_before;
    longint start;
    held = -1;
    found = -1;
    start = core_cycle;
    while (found < 0 && core_cycle - start < 12000) begin
      @(negedge clk_core);
      if (held < 0) begin
        for (int t = 0; t < 4 && held < 0; t++) begin
          if (!cmd_valid[t] && sequencer_open_programs[t] == 1 && sequencer_program_words[t] >= 1
              && sequencer_program_words[t] <= 16 && sequencer_stream_source[t] >= 0
              && !bad_source.exists(sequencer_stream_source[t])) begin
            held = t;
            command_hold[t] = 1;
          end
        end
      end else if (cmd_valid[held] && cmd_data[held][39:36] == 4'h2 && sequencer_open_programs[held] == 1
                   && sequencer_program_words[held] >= 1 && sequencer_program_words[held] <= 56) begin
        found = held;
      end else if (cmd_valid[held] || sequencer_open_programs[held] != 1 || sequencer_program_words[held] > 56) begin
        command_hold[held] = 0;
        held = -1;
      end
    end
    if (found < 0) begin
      if (held >= 0) begin
        command_hold[held] = 0;
      end
      bench_error("power_loss: no loss with the PROGRAM of a waiting grant held on cmd");
      return;
    end

    offered_page = int'(cmd_data[found][23:0]);
    open_record = -1;
    foreach (programs[i]) begin
      if (programs[i].channel == found && !programs[i].ended) begin
        open_record = i;
      end
    end
    aborts_before = pg_aborts[found];
    $display("NOTE power_loss: loss at cycle %0d with ch%0d PROGRAM %06h held on cmd behind the stream of page %06h at word %0d",
             core_cycle, found, offered_page, open_record >= 0 ? programs[open_record].page : -1,
             sequencer_program_words[found]);
    u_power.cut(3);
    losses++;
    wait_core(OFFER_HOLD_CYCLES);
    @(negedge clk_core);
    command_hold[found] = 0;
    wait_status_bit(STATUS_POWERED, 1, 4000, "power_loss second window");
    wait_core(200);

    offered_record = -1;
    for (int i = open_record + 1; i < programs.size(); i++) begin
      if (programs[i].channel == found && programs[i].page == offered_page && offered_record < 0) begin
        offered_record = i;
      end
    end
    if (offered_record < 0) begin
      bench_error($sformatf("power_loss: ch%0d PROGRAM %06h, offered at the loss, was never taken", found, offered_page));
    end else if (programs[offered_record].outcome != PROGRAM_ABORTED) begin
      bench_error($sformatf("power_loss: ch%0d PROGRAM %06h, offered at the loss, has outcome %0d, expected an abort word",
                            found, offered_page, programs[offered_record].outcome));
    end
    if (open_record < 0 || programs[open_record].outcome != PROGRAM_ABORTED) begin
      bench_error($sformatf("power_loss: ch%0d stream cut with a PROGRAM held behind it did not end with an abort word", found));
    end
    if (pg_aborts[found] - aborts_before != 2) begin
      bench_error($sformatf("power_loss: ch%0d sent %0d abort words for a cut stream and the PROGRAM held behind it, expected 2",
                            found, pg_aborts[found] - aborts_before));
    end
  endtask

  // A decoder failure, a page failing twice, single failures that retry.
  // Channel 3 alternates failing and clean codewords, so that a grant to the
  // decoder link queues behind a channel stream, and a channel request meets
  // a stream on the decoder link, which it must not be granted behind.
  task automatic run_failures();
    logic [31:0] status;
    reset_both();
    setup_run(8'hE4);
    for (int index = 0; index < 32; index++) begin
      add_page(0, index, index == 1 || index == 12 || index == 17 || (index >= 20 && index % 2 == 0)
                         || index % 8 == 3);
    end
    fail_decode(0, 1);
    fail_programs(0, 6, 2);
    fail_programs(0, 11, 1);
    fail_programs(0, 12, 1);
    pg_stall_percent  = '{25, 25, 25, 25};
    cmd_stall_percent = '{20, 20, 20, 20};
    decoder_stall_percent = 50;
    decoder_burst = 6;
    decoder_gap_percent = 15;
    decoder_reorder = 1;
    rd_stall_percent = '{10, 10, 10, 10};
    load_bitmap(0);
    drain_enable = 1;
    start_window(0);
    wait_window_done(60000, "failures");
    wait_power_off(3000, "failures");
    scoreboard(1, 1, "failures");
    expect_power_requests(1, "failures");
    if (decoder_failed != 1) begin
      bench_error($sformatf("failures: %0d decoder failures returned, expected 1", decoder_failed));
    end
    host_read(REG_IRQ_STATUS, status);
    if (status != 32'h0000_0003) begin
      bench_error($sformatf("failures: IRQ_STATUS %08h, expected WINDOW_DONE and PAGE_FAILED", status));
    end
    check_irq_pin("failures");
    host_write(REG_IRQ_STATUS, 32'h0000_0002);
    expect_register(REG_IRQ_STATUS, 32'h0000_0001, 32'hFFFF_FFFF, "failures W1C PAGE_FAILED");
    check_irq_pin("failures after W1C");
    $display("NOTE failures: %0d %0d %0d %0d grants queued behind a stream, %0d to the decoder behind a channel stream, %0d the reverse",
             queued_grants[0], queued_grants[1], queued_grants[2], queued_grants[3], decoder_behind_channel,
             channel_behind_decoder);
    if (decoder_behind_channel == 0) begin
      bench_error("failures: no decoder-link grant was queued behind a channel stream of its partition");
    end

    // A loss as the re-encoder asks for a channel with a cut grant
    cut_grant_release();
  endtask

  // Long clear runs in both bitmaps, the second queued: one power cycle.
  // The queued bitmap opens with a decoder failure on one in-flight entry of
  // every pair.
  task automatic run_long_clear();
    logic [31:0] status;
    longint start;
    bit found;
    int first_pair_page;
    reset_both();
    setup_run(8'hE4);
    for (int index = 0; index < 4; index++) begin
      add_page(0, index, 0);
      add_page(0, 97 * 32 + 4 + index, index == 2);
      add_page(0, 255 * 32 + 28 + index, 0);
      add_page(1, 40 * 32 + 8 + index, 0);
    end
    add_page(0, 190 * 32 + 16, 0);
    add_page(1, 200 * 32, 0);
    add_page(1, 200 * 32 + 5, 1);
    first_pair_page = pages.size();
    add_pair_failures(1);
    load_bitmap(0);
    load_bitmap(1);
    drain_enable = 1;
    start_window(0);
    start_window(1);
    expect_register(REG_STATUS, 32'h0000_003D, 32'h0000_003D, "long_clear STATUS with bitmap 1 queued");
    expect_register(REG_IRQ_STATUS, 32'h0, 32'h0000_0004, "long_clear START acted once");
    start_window(0);
    wait_irq_cause(IRQ_START_REFUSED, 200, "long_clear third START");
    hold_pair_failures(first_pair_page, "long_clear");
    start = core_cycle;
    found = 0;
    while (!found && core_cycle - start < 30000) begin
      wait_core(16);
      foreach (log_entries[i]) begin
        if (log_entries[i].data1[13]) begin
          found = 1;
        end
      end
    end
    expect_register(REG_STATUS, 32'h0000_00A3, 32'h0000_01EF, "long_clear STATUS while walking bitmap 1");
    wait_window_done(60000, "long_clear");
    wait_power_off(3000, "long_clear");
    expect_idle(32'h7, "long_clear");
    scoreboard(1, 1, "long_clear");
    check_pair_failures("long_clear");
    expect_power_requests(1, "long_clear");
    if (u_power.pgood_falls != 1) begin
      bench_error($sformatf("long_clear: power-good fell %0d times, expected once", u_power.pgood_falls));
    end
    host_read(REG_STATUS, status);
    if (status[8:0] != 0) begin
      bench_error($sformatf("long_clear: STATUS %08h after the window", status));
    end
  endtask

  // Rows 0 and 1 of a bitmap hold 15 pages of each channel, and the even ones
  // fail in the decoder. With statuses and decoder returns held, page k of a
  // channel takes entry k, so the lowest-failed pick must reach each branch
  // of its tree.
  task automatic add_pair_failures(input int bitmap);
    for (int index = 0; index < 60; index++) begin
      add_page(bitmap, index, (index / 4) % 2 == 0);
      if ((index / 4) % 2 == 0) begin
        fail_decode(bitmap, index);
      end
    end
  endtask

  function automatic int pages_read(input int first_page, input int count);
    int reads;
    reads = 0;
    for (int i = first_page; i < first_page + count; i++) begin
      if (reads_issued.exists(pages[i].key)) begin
        reads++;
      end
    end
    return reads;
  endfunction

  function automatic int pages_decoded(input int first_page, input int count);
    int decoded;
    decoded = 0;
    for (int i = first_page; i < first_page + count; i++) begin
      if (pages[i].bad && decode_count.exists(pages[i].key)) begin
        decoded++;
      end
    end
    return decoded;
  endfunction

  function automatic int logged_pages(input int bitmap);
    int count;
    count = 0;
    foreach (log_entries[i]) begin
      if (int'(log_entries[i].data1[13]) == bitmap) begin
        count++;
      end
    end
    return count;
  endfunction

  // The hold starts once the other bitmap has logged every page, which is
  // at least one empty pass of the walk before the queued bitmap is read.
  // The returns then leave highest tag first, so that no failure of a higher
  // entry is still to come when a lower one waits. A flag of the pick's tree
  // that is lost on its way up then leaves its entry unlogged, not just late.
  task automatic hold_pair_failures(input int first_page, input string what);
    int     others;
    longint start;
    others = 0;
    foreach (pages[i]) begin
      if (pages[i].bitmap != pages[first_page].bitmap) begin
        others++;
      end
    end
    start = core_cycle;
    while (logged_pages(1 - pages[first_page].bitmap) < others) begin
      if (core_cycle - start > 30000) begin
        bench_error($sformatf("%s: %0d of %0d pages of bitmap %0d logged after %0d cycles",
                              what, logged_pages(1 - pages[first_page].bitmap), others,
                              1 - pages[first_page].bitmap, core_cycle - start));
        break;
      end
      wait_core(16);
    end
    status_hold  = '{1, 1, 1, 1};
    decoder_hold = 1;

    // statuses once every entry is taken
    start = core_cycle;
    while (pages_read(first_page, 60) < 60) begin
      if (core_cycle - start > 8000) begin
        bench_error($sformatf("%s: %0d of 60 pages read after %0d cycles with statuses and decoder returns held",
                              what, pages_read(first_page, 60), core_cycle - start));
        break;
      end
      wait_core(8);
    end
    status_hold = '{0, 0, 0, 0};

    // returns once every failing codeword is in
    while (pages_decoded(first_page, 60) < 32) begin
      if (core_cycle - start > 8000) begin
        bench_error($sformatf("%s: %0d of 32 failing codewords at the decoder after %0d cycles",
                              what, pages_decoded(first_page, 60), core_cycle - start));
        break;
      end
      wait_core(8);
    end
    decoder_highest_first = 1;
    decoder_hold          = 0;
  endtask

  // Each page returned with dec_rx_fail is logged once as DECODE_FAILED
  task automatic check_pair_failures(input string what);
    int    position;
    int    id;
    int    logged;
    bit    tag_failed [64];
    string tags;
    tag_failed = '{default: 0};
    tags = "";
    foreach (failed_returns[i]) begin
      tag_failed[failed_returns[i].tag] = 1;
      tags = {tags, $sformatf(" %02h", failed_returns[i].tag)};
      position = -1;
      foreach (pages[j]) begin
        if (pages[j].key == failed_returns[i].source) begin
          position = j;
        end
      end
      if (position < 0) begin
        bench_error($sformatf("%s: dec_rx_fail on tag %02h for %s, which is not in the run",
                              what, failed_returns[i].tag, key_name(failed_returns[i].source)));
        continue;
      end
      id = (pages[position].bitmap << 13) | pages[position].index;
      logged = 0;
      foreach (log_entries[j]) begin
        if (int'(log_entries[j].data1[30:28]) == KIND_DECODE_FAILED
            && ((int'(log_entries[j].data1[13]) << 13) | int'(log_entries[j].data1[12:0])) == id) begin
          logged++;
        end
      end
      if (logged != 1) begin
        bench_error($sformatf("%s: %s returned with dec_rx_fail on tag %02h and logged %0d times as DECODE_FAILED, expected once",
                              what, key_name(failed_returns[i].source), failed_returns[i].tag, logged));
      end
    end
    for (int tag = 0; tag < 64; tag += 2) begin
      if (!tag_failed[tag] && !tag_failed[tag + 1]) begin
        bench_error($sformatf("%s: no dec_rx_fail return on tag %02h or %02h", what, tag, tag + 1));
      end
    end
    if (decoder_failed != 32) begin
      bench_error($sformatf("%s: %0d decoder failures returned, expected 32", what, decoder_failed));
    end
    $display("NOTE %s: dec_rx_fail returned on tags%s", what, tags);
  endtask

  // A bitmap write answered with SLVERR while BUSY is set, taken once it has
  // fallen, and read back. The row must hold the written value whatever the
  // aborted march left in it, since a write that meets the closed functional
  // port would be answered OKAY and lost.
  task automatic write_through_abort(input int bitmap, input int row, input logic [31:0] value);
    logic [31:0] data;
    logic [1:0] response;
    longint start;
    start = core_cycle;
    do begin
      u_host.write(bitmap_register(bitmap, row), value, 4'hF, response);
      if (response != OKAY && response != SLVERR) begin
        bench_error($sformatf("bist: BITMAP%0d write answered %0d during the abort", bitmap, response));
      end
      if (core_cycle - start > 2000) begin
        bench_error($sformatf("bist: BITMAP%0d write still refused 2000 cycles after VDD_CH loss", bitmap));
        break;
      end
    end while (response != OKAY);
    u_host.read(bitmap_register(bitmap, row), data, response);
    if (response != OKAY || data != value) begin
      bench_error($sformatf("bist: BITMAP%0d row %0d reads %08h (response %0d) after the write of %08h that followed the abort",
                            bitmap, row, data, response, value));
    end
  endtask

  // BIST refused in a window, a passing run, a run aborted by VDD_CH
  task automatic run_bist();
    logic [31:0] status;
    longint start;
    longint first_done;
    int requests_before;
    logic [1:0] end_response;
    reset_both();
    setup_run(8'hE4);

    // A run with injected faults makes the complete march alone, since the
    // rest would repeat the run without them.
    if (bist_fail_mask == 0) begin
      for (int index = 0; index < 16; index++) begin
        add_page(0, index, index == 9);
      end
      load_bitmap(0);
      drain_enable = 1;
      start_window(0);
      wait_status_bit(STATUS_ACTIVE, 1, 200, "bist window");
      host_write(REG_BIST_CTRL, 32'h1);
      wait_irq_cause(IRQ_BIST, 400, "bist refused");
      expect_register(REG_BIST_STATUS, 32'h2000_0000, 32'h7000_0000, "bist refused in a window");
      wait_window_done(60000, "bist");
      wait_power_off(3000, "bist");
    end

    // complete run; an SRAM with an injected cell fault must fail
    host_write(REG_IRQ_STATUS, IRQ_ALL);
    host_write(bitmap_register(1, 3), 32'hFFFF_0000);
    host_write(bitmap_register(0, 7), 32'h0000_FFFF);
    requests_before = u_power.requests;
    host_write(REG_BIST_CTRL, 32'h1);
    start = core_cycle;
    first_done = 0;

    // A bitmap write is repeated through the march, so that the first one
    // taken follows the fall of BUSY closely
    end_response = SLVERR;
    do begin
      if (end_response == OKAY) begin
        wait_core(16);
      end else begin
        u_host.write(bitmap_register(0, 9), MARCH_END_VALUE, 4'hF, end_response);
      end
      host_read(REG_BIST_STATUS, status);
      if (first_done == 0 && status[10:0] != 0) begin
        first_done = core_cycle;
      end
    end while ((status[BIST_BUSY] || status[10:0] != BIST_ALL) && core_cycle - start < 30000);
    $display("NOTE bist: march ended after %0d cycles, first DONE %0d cycles after power-good",
             core_cycle - start, first_done - pgood_rise_cycle);
    if (status != {5'd0, ~bist_fail_mask, 5'd0, BIST_ALL[10:0]}) begin
      bench_error($sformatf("bist: BIST_STATUS %08h after a run, expected %08h", status,
                            {5'd0, ~bist_fail_mask, 5'd0, BIST_ALL[10:0]}));
    end

    // The engines start once the partitions are powered, and a march makes
    // 2,560 accesses, so no DONE can show earlier.
    if (first_done - pgood_rise_cycle < POWER_SETTLE_CYCLES + MARCH_ACCESSES) begin
      bench_error($sformatf("bist: DONE %0d cycles after power-good, a march alone takes %0d",
                            first_done - pgood_rise_cycle, MARCH_ACCESSES));
    end
    expect_register(REG_IRQ_STATUS, 32'h0000_0020, 32'hFFFF_FFFF, "bist IRQ after a run");
    if (u_power.requests != requests_before + 1) begin
      bench_error($sformatf("bist: %0d VDD_CH requests for one BIST start", u_power.requests - requests_before));
    end
    expect_register(bitmap_register(1, 3), 32'h0, 32'hFFFF_FFFF, "bist BITMAP1 row 3 after march");
    expect_register(bitmap_register(0, 7), 32'h0, 32'hFFFF_FFFF, "bist BITMAP0 row 7 after march");
    if (end_response != OKAY) begin
      host_write(bitmap_register(0, 9), MARCH_END_VALUE);
    end
    expect_register(bitmap_register(0, 9), MARCH_END_VALUE, 32'hFFFF_FFFF, "bist BITMAP0 row 9 written as the march ended");
    wait_power_off(3000, "bist");
    if (bist_fail_mask != 0) begin
      return;
    end

    // VDD_CH lost during the march. A bitmap write is repeated through the
    // end of the march, and each pass moves the loss by one cycle against
    // it, so that the first write after BUSY falls meets every cycle of the
    // engines' exit from the BIST port. A refused write takes five clk_cfg
    // cycles, so ten passes, alternating between the bitmaps, cover every
    // phase.
    for (int pass = 0; pass < ABORT_PHASES; pass++) begin
      host_write(REG_IRQ_STATUS, IRQ_ALL);
      host_write(REG_BIST_CTRL, 32'h1);
      start = core_cycle;
      while (!vdd_ch_pgood && core_cycle - start < 2000) begin
        wait_core(8);
      end
      wait_core(POWER_SETTLE_CYCLES + 64);
      host_read(REG_BIST_STATUS, status);
      if (!status[BIST_BUSY]) begin
        bench_error($sformatf("bist: BIST_STATUS %08h not busy in mid-march", status));
      end
      fork
        write_through_abort(pass % 2, 8 + pass, 32'hA5C3_0000 | 32'(pass));
        begin
          wait_core(pass);
          u_power.cut(4);
        end
      join
      wait_irq_cause(IRQ_BIST, 400, "bist aborted");
      host_read(REG_BIST_STATUS, status);
      if (pass == 0) begin
        $display("NOTE bist: BIST_STATUS %08h after the loss", status);
      end
      if (!status[BIST_ABORTED] || status[BIST_BUSY] || status[BIST_REFUSED]) begin
        bench_error($sformatf("bist: BIST_STATUS %08h after VDD_CH loss, expected ABORTED alone", status));
      end
      if (status[10:0] == BIST_ALL) begin
        bench_error($sformatf("bist: BIST_STATUS %08h reports every march done after the loss", status));
      end
      expect_register(REG_IRQ_STATUS, 32'h0000_0030, 32'h0000_0030, "bist IRQ after abort");
      wait_power_off(3000, "bist aborted");
    end

    // a window after the marches, through slots and re-encoder
    host_write(REG_IRQ_STATUS, IRQ_ALL);
    for (int index = 64; index < 76; index++) begin
      add_page(0, index, index == 66 || index == 71);
    end
    bitmap_image[0][0] = 0;
    load_bitmap(0);
    drain_enable = 1;
    start_window(0);
    wait_window_done(60000, "bist after march");
    wait_power_off(3000, "bist after march");
    expect_idle(32'h1, "bist after march");
    scoreboard(1, 1, "bist");
  endtask

  // Host load racing the swap, SLVERR on engine-owned bitmaps, row-wide clears
  task automatic run_bitmap_race();
    logic [1:0]  response;
    logic [31:0] data;
    logic [31:0] status;
    longint      loaded_cycle;
    int          slow_position;
    int          slow_program;
    reset_both();
    setup_run(8'hE4);
    for (int index = 0; index < 33; index++) begin
      add_page(0, index, index == 13);
    end
    for (int index = 0; index < 16; index++) begin
      add_page(1, index, 0);
    end
    slow_position = page_position(0, 32);
    slow_program_extra[pages[slow_position].key] = 1500;
    load_bitmap(0);
    load_bitmap(1);
    drain_enable = 1;
    release_statuses = 1;
    start_window(0);
    start_window(1);
    expect_read_response(bitmap_register(0, 0), SLVERR, "bitmap_race read of active bitmap");
    host_write_expect(bitmap_register(1, 0), 32'h0, 4'hF, SLVERR, "bitmap_race write of queued bitmap");
    expect_read_response(bitmap_register(1, 5), SLVERR, "bitmap_race read of queued bitmap");

    // reload bitmap 0 as soon as the engine gives it back
    loaded_cycle = 0;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      u_host.write(bitmap_register(0, 0), 32'hFFFF_FFFF, 4'hF, response);
      if (response == OKAY) begin
        loaded_cycle = core_cycle;
        break;
      end
      if (response != SLVERR) begin
        bench_error($sformatf("bitmap_race: bitmap write answered %0d", response));
      end
    end
    if (loaded_cycle == 0) begin
      bench_error("bitmap_race: bitmap 0 never came back to the host");
    end
    host_read(REG_STATUS, status);
    if (status[STATUS_OWNER0]) begin
      bench_error($sformatf("bitmap_race: write to bitmap 0 accepted while STATUS %08h shows it engine-owned", status));
    end
    host_write(bitmap_register(0, 1), 32'h1234_5678);
    slow_program = -1;
    foreach (programs[i]) begin
      if (programs[i].source == pages[slow_position].key && programs[i].outcome == PROGRAM_PASSED) begin
        slow_program = i;
      end
    end
    if (slow_program < 0) begin
      bench_error($sformatf("bitmap_race: bitmap 0 came back at cycle %0d before its slow page was relocated",
                            loaded_cycle));
    end
    $display("NOTE bitmap_race: bitmap 0 reloaded at cycle %0d", loaded_cycle);

    wait_window_done(60000, "bitmap_race");
    release_statuses = 0;
    wait_power_off(3000, "bitmap_race");
    expect_idle(32'h1, "bitmap_race");
    expect_register(bitmap_register(0, 0), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "bitmap_race reloaded row 0");
    expect_register(bitmap_register(0, 1), 32'h1234_5678, 32'hFFFF_FFFF, "bitmap_race reloaded row 1");
    bitmap_image[0] = '{default: 0};
    scoreboard(1, 1, "bitmap_race");
    $display("NOTE bitmap_race: %0d releases of four statuses together, %0d cycles with four statuses taken",
             simultaneous_releases, four_status_cycles);
    if (simultaneous_releases == 0) begin
      bench_error("bitmap_race: four channels never offered statuses together");
    end

    // A bitmap write met by a core reset
    bitmap_write_reset();
  endtask

  // Reset values, read-back, strobes, unlisted addresses, W1C, actions once
  task automatic run_registers();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] count;
    logic [15:0] rw_address [12];
    logic [31:0] rw_mask [12];
    logic [15:0] unlisted [8];
    longint start;
    int commands_stopped;
    int ended;
    reset_both();

    // reset values
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS reset");
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset");
    expect_register(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset");
    expect_register(REG_SRC_BASE0, 32'h0, 32'hFFFF_FFFF, "SRC_BASE0 reset");
    expect_register(REG_SRC_BASE1, 32'h0, 32'hFFFF_FFFF, "SRC_BASE1 reset");
    expect_register(REG_TARGET_MAP, 32'h0000_00E4, 32'hFFFF_FFFF, "TARGET_MAP reset");
    for (int t = 0; t < 4; t++) begin
      expect_register(next_page_register(t), 32'h0, 32'hFFFF_FFFF, $sformatf("NEXT_PAGE%0d reset", t));
      expect_register(last_page_register(t), 32'h00FF_FFFF, 32'hFFFF_FFFF, $sformatf("LAST_PAGE%0d reset", t));
    end
    expect_register(REG_LOG_COUNT, 32'h0, 32'hFFFF_FFFF, "LOG_COUNT reset");
    expect_register(REG_LOG_DATA0, 32'h0, 32'hFFFF_FFFF, "LOG_DATA0 reset");
    expect_register(REG_LOG_DATA1, 32'h0, 32'hFFFF_FFFF, "LOG_DATA1 reset");
    expect_register(REG_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS reset");
    if (irq) begin
      bench_error("irq high after reset");
    end

    // read-back of every RW register
    rw_address = '{REG_IRQ_ENABLE, REG_SRC_BASE0, REG_SRC_BASE1, REG_TARGET_MAP,
                   16'h0020, 16'h0024, 16'h0028, 16'h002C, 16'h0030, 16'h0034, 16'h0038, 16'h003C};
    rw_mask    = '{IRQ_ALL, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h0000_00FF,
                   32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF,
                   32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF};
    for (int i = 0; i < 12; i++) begin
      host_write(rw_address[i], 32'hFFFF_FFFF);
      expect_register(rw_address[i], rw_mask[i], 32'hFFFF_FFFF, "read-back of ones");
      host_write(rw_address[i], 32'h5A5A_5A5A ^ 32'(i));
      expect_register(rw_address[i], (32'h5A5A_5A5A ^ 32'(i)) & rw_mask[i], 32'hFFFF_FFFF, "read-back of pattern");
    end
    for (int i = 0; i < 12; i++) begin
      expect_register(rw_address[i], (32'h5A5A_5A5A ^ 32'(i)) & rw_mask[i], 32'hFFFF_FFFF, "registers kept apart");
    end
    for (int r = 0; r < 4; r++) begin
      host_write(bitmap_register(r % 2, 64 * r + 3), 32'hC3C3_0000 | 32'(r));
    end
    for (int r = 0; r < 4; r++) begin
      expect_register(bitmap_register(r % 2, 64 * r + 3), 32'hC3C3_0000 | 32'(r), 32'hFFFF_FFFF, "bitmap read-back");
    end

    // a read and a write of one register offered together
    for (int i = 0; i < 3; i++) begin
      logic [1:0] response;
      int order;
      host_write(REG_SRC_BASE1, 32'h0000_0A00 + 32'(i));
      u_host.write_and_read(REG_SRC_BASE1, 32'h0000_0B00 + 32'(i), REG_SRC_BASE1, data, response, order);
      $display("NOTE registers: write and read of SRC_BASE1 together taken in order %0d", order);
      if (response != OKAY || (order == 0 && data != 32'h0000_0A00 + 32'(i))
          || (order == 2 && data != 32'h0000_0B00 + 32'(i))
          || (data != 32'h0000_0A00 + 32'(i) && data != 32'h0000_0B00 + 32'(i))) begin
        bench_error($sformatf("registers: read beside a write of SRC_BASE1 returned %08h (%0d) in order %0d",
                              data, response, order));
      end
      expect_register(REG_SRC_BASE1, 32'h0000_0B00 + 32'(i), 32'hFFFF_FFFF, "SRC_BASE1 after a paired write");
    end

    // partial strobes and unlisted addresses
    host_write(REG_SRC_BASE0, 32'h0012_3456);
    host_write_expect(REG_SRC_BASE0, 32'h00AB_CDEF, 4'b0111, SLVERR, "partial strobe");
    host_write_expect(REG_SRC_BASE0, 32'h00AB_CDEF, 4'b0001, SLVERR, "byte strobe");
    host_write_expect(REG_SRC_BASE0, 32'h00AB_CDEF, 4'b0000, SLVERR, "empty strobe");
    host_write_expect(bitmap_register(0, 3), 32'hFFFF_FFFF, 4'b1110, SLVERR, "bitmap partial strobe");
    expect_register(REG_SRC_BASE0, 32'h0012_3456, 32'hFFFF_FFFF, "SRC_BASE0 after refused writes");
    expect_register(bitmap_register(0, 3), 32'hC3C3_0000, 32'hFFFF_FFFF, "bitmap after refused write");
    unlisted = '{16'h0040, 16'h004C, 16'h0068, 16'h0100, 16'h0FFC, 16'h1400, 16'h3000, 16'h0016};
    foreach (unlisted[i]) begin
      host_write_expect(unlisted[i], 32'hFFFF_FFFF, 4'hF, SLVERR, "unlisted write");
      expect_read_response(unlisted[i], SLVERR, "unlisted read");
    end
    expect_register(REG_SRC_BASE0, 32'h0012_3456, 32'hFFFF_FFFF, "SRC_BASE0 after unlisted writes");

    // address and data on different cycles, responses taken late
    for (int skew = -3; skew <= 3; skew++) begin
      logic [1:0] response;
      u_host.write_skewed(REG_SRC_BASE1, 32'h0000_0100 + 32'(skew + 3), skew, skew + 3, response);
      if (response != OKAY) begin
        bench_error($sformatf("registers: write with skew %0d answered %0d", skew, response));
      end
      u_host.read_delayed(REG_SRC_BASE1, 4, data, response);
      if (response != OKAY || data != 32'h0000_0100 + 32'(skew + 3)) begin
        bench_error($sformatf("registers: write with skew %0d reads back %08h (%0d)", skew, data, response));
      end
    end
    begin
      logic [1:0] response;
      u_host.write_skewed(bitmap_register(1, 200), 32'h0F0F_1234, 2, 3, response);
      u_host.read_delayed(bitmap_register(1, 200), 2, data, response);
      if (response != OKAY || data != 32'h0F0F_1234) begin
        bench_error($sformatf("registers: skewed bitmap write reads back %08h (%0d)", data, response));
      end
      u_host.write_skewed(16'h0044, 32'h1, -2, 2, response);
      if (response != SLVERR) begin
        bench_error($sformatf("registers: skewed write to an unlisted address answered %0d", response));
      end
      u_host.write_skewed(bitmap_register(1, 200), 32'h0, 3, 0, response);
    end
    expect_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after unlisted writes");

    // a window of 12 pages, START once, a refused START, W1C and irq
    setup_run(8'hE4);
    for (int index = 0; index < 12; index++) begin
      add_page(0, index, index == 6);
    end
    load_bitmap(0);
    host_write(REG_IRQ_ENABLE, 32'h1 << IRQ_START_REFUSED);
    start_window(0);
    wait_status_bit(STATUS_ACTIVE, 1, 200, "registers START");
    wait_core(100);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "registers START acted once");
    expect_register(REG_STATUS, 32'h0000_0011, 32'h0000_01FD, "registers STATUS in window");
    check_irq_pin("registers irq quiet");
    start_window(0);
    wait_irq_cause(IRQ_START_REFUSED, 200, "registers second START");
    check_irq_pin("registers irq START_REFUSED");
    host_write(REG_IRQ_STATUS, 32'h1 << IRQ_WINDOW_DONE);
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_START_REFUSED, 32'h1 << IRQ_START_REFUSED, "W1C of another bit");
    if (!irq) begin
      bench_error("registers: irq low with START_REFUSED set and enabled");
    end
    host_write(REG_IRQ_STATUS, 32'h1 << IRQ_START_REFUSED);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_START_REFUSED, "W1C of START_REFUSED");
    check_irq_pin("registers irq after W1C");
    host_write(REG_CTRL, CTRL_RESUME);
    injected_status[2].push_back({4'h3, 6'h21, 1'b0, 5'd0, 24'h00_1234});
    wait_irq_cause(IRQ_WINDOW_DONE, 40000, "registers window");
    wait_core(200);
    if (irq) begin
      bench_error("registers: irq high with WINDOW_DONE set and not enabled");
    end
    begin
      logic [31:0] data0;
      logic [31:0] data1;
      logic [1:0] response;
      int order;
      host_read(REG_LOG_DATA0, data0);
      host_read(REG_LOG_DATA1, data1);
      host_read(REG_LOG_COUNT, count);
      u_host.write_and_read(REG_LOG_POP, 32'h0, REG_LOG_DATA1, data, response, order);
      $display("NOTE registers: LOG_POP and LOG_DATA1 read together taken in order %0d", order);
      log_entries.push_back('{data0: data0, data1: data1});
      if (response != OKAY || (order == 0 && data != data1) || (order == 2 && data == data1)) begin
        bench_error($sformatf("registers: LOG_DATA1 read beside LOG_POP returned %08h in order %0d, oldest %08h",
                              data, order, data1));
      end
      expect_register(REG_LOG_COUNT, count - 1, 32'hFFFF_FFFF, "registers LOG_COUNT after a paired pop");
    end
    pop_log_checked("registers");
    host_read(REG_STATUS, status);
    if (status[23:16] != 8'd1 || status[8:0] != 0) begin
      bench_error($sformatf("registers: STATUS %08h after the window, expected IGNORED 1 and idle", status));
    end
    wait_power_off(3000, "registers first window");
    bitmap_image[0][0] = 0;

    // a full log holds the remaining outcomes back and loses none
    for (int index = 0; index < 32; index++) begin
      add_page(1, index, index == 6);
    end
    load_bitmap(1);
    host_write(REG_IRQ_STATUS, IRQ_ALL);
    start_window(1);
    start = core_cycle;
    do begin
      wait_core(64);
      host_read(REG_LOG_COUNT, data);
    end while (data < 16 && core_cycle - start < 20000);
    status_blocked_cycles = 0;
    wait_core(600);
    expect_register(REG_LOG_COUNT, 32'd16, 32'hFFFF_FFFF, "registers full log");
    expect_register(REG_STATUS, 32'h0000_0001, 32'h0000_0001, "registers window held by a full log");
    $display("NOTE registers: statuses held back %0d of 600 cycles with the log full", status_blocked_cycles);
    if (status_blocked_cycles == 0) begin
      bench_error("registers: sts_ready never fell with the log full and outcomes waiting");
    end

    // each pop removes one entry, and waiting outcomes may refill the log
    count = 16;
    start = core_cycle;
    forever begin
      logic [31:0] data0;
      logic [31:0] data1;
      host_read(REG_IRQ_STATUS, status);
      host_read(REG_LOG_COUNT, count);
      if ((status[IRQ_WINDOW_DONE] && count == 0) || core_cycle - start > 40000) begin
        break;
      end
      if (count != 0) begin
        host_read(REG_LOG_DATA0, data0);
        host_read(REG_LOG_DATA1, data1);
        log_entries.push_back('{data0: data0, data1: data1});
        host_write(REG_LOG_POP, 32'h0);
        host_read(REG_LOG_COUNT, data);
        if (data + 1 < count || data > 16) begin
          bench_error($sformatf("registers: LOG_COUNT went from %0d to %0d over one pop", count, data));
        end
      end
      wait_core(16);
    end
    if (!status[IRQ_WINDOW_DONE] || count != 0) begin
      bench_error($sformatf("registers: full-log window never ended (IRQ_STATUS %08h, LOG_COUNT %0d)", status, count));
    end
    wait_power_off(3000, "registers full-log window");

    // IGNORED saturates
    for (int i = 0; i < 260; i++) begin
      injected_status[1].push_back({4'h0, 6'(i), 1'b0, 5'd0, 24'(i)});
    end
    start = core_cycle;
    while (injected_status[1].size() != 0 && core_cycle - start < 4000) begin
      wait_core(16);
    end
    if (injected_status[1].size() != 0) begin
      bench_error($sformatf("registers: %0d stray statuses never taken", injected_status[1].size()));
    end
    expect_register(REG_STATUS, 32'h00FF_0000, 32'h00FF_0000, "registers IGNORED saturated");

    // STOP a window of 64 pages
    for (int index = 64; index < 128; index++) begin
      add_page(0, index, index % 8 == 3);
    end
    load_rows(0);
    host_write(REG_IRQ_STATUS, IRQ_ALL);
    drain_enable = 1;
    start = core_cycle;
    ended = log_entries.size();
    start_window(0);
    while (log_entries.size() < ended + 8 && core_cycle - start < 20000) begin
      wait_core(8);
    end
    host_write(REG_CTRL, CTRL_STOP);
    wait_core(16);
    commands_stopped = total_commands(0) - total_commands(1);
    host_read(REG_STATUS, status);
    if (!status[STATUS_STOPPING] && status[STATUS_ACTIVE]) begin
      bench_error($sformatf("registers: STATUS %08h after STOP without STOPPING", status));
    end
    wait_window_done(40000, "registers STOP");
    wait_power_off(3000, "registers STOP");
    if (total_commands(0) - total_commands(1) != commands_stopped) begin
      bench_error($sformatf("registers: %0d reads issued after STOP", total_commands(0) - total_commands(1) - commands_stopped));
    end
    expect_register(REG_STATUS, 32'h0000_0000, 32'h0000_01FF, "registers STATUS after STOP");
    scoreboard(0, 0, "registers");
    ended = 0;
    foreach (log_entries[i]) begin
      if (!log_entries[i].data1[13] && log_entries[i].data1[12:0] >= 64) begin
        ended++;
      end
    end
    if (ended == 64) begin
      bench_error("registers: STOP left no page of the window");
    end
    $display("NOTE registers: %0d of 64 pages ended before STOP took effect", ended);
    expect_power_requests(3, "registers");
  endtask

  // LAST_PAGE reached: grants withheld, IRQ.RANGE_END, resume on a new range
  task automatic run_range_end();
    logic [31:0] status;
    longint start;
    reset_both();
    setup_run(8'hE4);
    host_write(last_page_register(1), next_page_base[1] + 3);
    for (int index = 0; index < 32; index++) begin
      add_page(0, index, index == 9 || index == 22);
    end
    load_bitmap(0);
    drain_enable = 1;
    start_window(0);
    wait_irq_cause(IRQ_RANGE_END + 1, 30000, "range_end");
    start = core_cycle;
    while (log_entries.size() < 28 && core_cycle - start < 30000) begin
      wait_core(16);
    end
    wait_core(1000);
    if (commands_program[1] != 4 || expected_next_page[1] != next_page_base[1] + 4) begin
      bench_error($sformatf("range_end: %0d programs on ch1 with LAST_PAGE1 four pages on", commands_program[1]));
    end
    if (log_entries.size() != 28) begin
      bench_error($sformatf("range_end: %0d pages ended with ch1 at its range end, expected 28", log_entries.size()));
    end
    host_read(REG_IRQ_STATUS, status);
    if (status[11:8] != 4'b0010 || status[IRQ_WINDOW_DONE]) begin
      bench_error($sformatf("range_end: IRQ_STATUS %08h, expected RANGE_END of ch1 alone", status));
    end
    expect_register(REG_STATUS, 32'h0000_0001, 32'h0000_0001, "range_end window still active");
    check_irq_pin("range_end");

    // new range
    host_write(REG_IRQ_STATUS, 32'h1 << (IRQ_RANGE_END + 1));
    expected_next_page[1] = 32'h0A_0000;
    program_floor[1] = 32'h0A_0000;
    pages_contiguous = 0;
    host_write(next_page_register(1), 32'h0A_0000);
    wait_core(200);
    if (commands_program[1] != 4) begin
      bench_error("range_end: grant given with NEXT_PAGE1 above LAST_PAGE1");
    end
    host_write(last_page_register(1), 32'h0A_00FF);
    host_write(REG_IRQ_STATUS, 32'h1 << (IRQ_RANGE_END + 1));
    wait_window_done(40000, "range_end");
    wait_power_off(3000, "range_end");
    expect_idle(32'h1, "range_end");
    scoreboard(1, 1, "range_end");
    expect_register(REG_IRQ_STATUS, 32'h0000_0001, 32'h0000_0F01, "range_end IRQ_STATUS at the end");
    expect_register(next_page_register(1), 32'h0A_0004, 32'hFFFF_FFFF, "range_end NEXT_PAGE1");

    range_end_cut();

    // Top of the page space, and host writes of NEXT_PAGE
    page_range_top();
    next_page_stream();
    next_page_loss();
    next_page_log_full();
    next_page_open_run();
    next_page_stopped_run();
  endtask

  // LAST_PAGE1 leaves two pages, and partition 1 holds both grants of
  // channel 1 when RANGE_END is raised. The host writes the next range while
  // the first stream runs, and a VDD_CH loss then cuts both grants. Their
  // pages were allocated before the write, so they are logged as SKIPPED and
  // never given back, and no page below the host's range is programmed. The
  // program port of channel 1 is slowed so that the stream outlasts the
  // host's writes.
  localparam int RANGE_CUT_PAGE = 32'h0B_0000;

  task automatic range_end_cut();
    logic [31:0] next_page;
    int          first;
    int          open_first;
    int          aborts_before;
    host_write(REG_IRQ_STATUS, IRQ_ALL);
    host_read(next_page_register(1), next_page);
    first = int'(next_page);
    host_write(last_page_register(1), first + 1);
    bitmap_image[0] = '{default: 32'h0};
    for (int index = 32; index < 64; index++) begin
      add_page(0, index, 0);
    end
    pg_stall_percent[1] = 80;
    load_rows(0);
    drain_enable = 1;
    start_window(0);
    wait_irq_cause(IRQ_RANGE_END + 1, 30000, "range_end cut");

    // both grants open, the first stream under way
    open_first = -1;
    foreach (programs[i]) begin
      if (programs[i].channel == 1 && programs[i].page == first && !programs[i].ended) begin
        open_first = i;
      end
    end
    if (open_first < 0) begin
      bench_error($sformatf("range_end cut: the stream of ch1 page %06h was not open at RANGE_END", first));
    end
    next_page_replaced[1] = first + 2;
    expect_register(next_page_register(1), first + 2, 32'hFFFF_FFFF, "range_end cut NEXT_PAGE1 at RANGE_END");
    host_next_page[1] = RANGE_CUT_PAGE;
    host_write(next_page_register(1), RANGE_CUT_PAGE);
    host_write(last_page_register(1), RANGE_CUT_PAGE + 255);
    host_write(REG_IRQ_STATUS, 32'h1 << (IRQ_RANGE_END + 1));
    if (open_first >= 0 && programs[open_first].ended) begin
      bench_error($sformatf("range_end cut: the stream of ch1 page %06h ended before the loss", first));
    end
    aborts_before = pg_aborts[1];
    $display("NOTE range_end cut: loss at cycle %0d, ch1 pages %06h and %06h granted, %0d PROGRAMs open, word %0d",
             core_cycle, first, first + 1, sequencer_open_programs[1], sequencer_program_words[1]);
    u_power.cut(3);
    wait_core(8);
    pg_stall_percent[1] = 0;

    wait_window_done(60000, "range_end cut");
    wait_power_off(3000, "range_end cut");
    expect_idle(32'h19, "range_end cut");
    scoreboard(1, 0, "range_end cut");

    // cut pages logged as SKIPPED, one page each, and never programmed
    for (int page = first; page < first + 2; page++) begin
      int entries;
      entries = 0;
      foreach (log_entries[i]) begin
        if (log_entries[i].data1[30:28] == 3'(KIND_SKIPPED) && log_entries[i].data1[17:16] == 2'd1
            && log_entries[i].data0 == {8'd1, 24'(page)}) begin
          entries++;
        end
      end
      if (entries != 1) begin
        bench_error($sformatf("range_end cut: ch1 page %06h, cut after the host wrote NEXT_PAGE1, is named by %0d SKIPPED entries of one page, expected 1",
                              page, entries));
      end
    end
    foreach (programs[i]) begin
      if (programs[i].channel == 1 && programs[i].page >= first && programs[i].page < RANGE_CUT_PAGE
          && (programs[i].page >= first + 2 || programs[i].outcome != PROGRAM_ABORTED)) begin
        bench_error($sformatf("range_end cut: ch1 page %06h below the range that the host wrote from %06h was programmed (outcome %0d)",
                              programs[i].page, RANGE_CUT_PAGE, programs[i].outcome));
      end
    end
    if (open_first >= 0 && programs[open_first].outcome != PROGRAM_ABORTED) begin
      bench_error($sformatf("range_end cut: the cut stream of ch1 page %06h has outcome %0d, expected an abort word",
                            first, programs[open_first].outcome));
    end
    $display("NOTE range_end cut: %0d abort words on ch1, NEXT_PAGE1 %06h expected", pg_aborts[1] - aborts_before,
             expected_next_page[1]);

    range_end_giveback();
  endtask

  // LAST_PAGE3 leaves two pages, and partition 3 holds both grants of
  // channel 3 when RANGE_END is raised. A VDD_CH loss cuts both with no host
  // write in between, so both pages are given back and NEXT_PAGE3 steps back
  // below LAST_PAGE3. The range end must then clear, the same two pages must
  // be granted again, and RANGE_END must rise a second time.
  task automatic range_end_giveback();
    logic [31:0] next_page;
    int          first;
    int          open_first;
    int          aborted;
    int          passed;
    host_write(REG_IRQ_STATUS, IRQ_ALL);
    host_read(next_page_register(3), next_page);
    first = int'(next_page);
    host_write(last_page_register(3), first + 1);
    bitmap_image[0] = '{default: 32'h0};
    for (int index = 67; index < 96; index += 4) begin
      add_page(0, index, 0);
    end
    pg_stall_percent[3] = 80;
    load_rows(0);
    drain_enable = 1;
    start_window(0);
    wait_irq_cause(IRQ_RANGE_END + 3, 30000, "range_end give-back");

    // both grants open at the range end
    open_first = -1;
    foreach (programs[i]) begin
      if (programs[i].channel == 3 && programs[i].page == first && !programs[i].ended) begin
        open_first = i;
      end
    end
    if (open_first < 0) begin
      bench_error($sformatf("range_end give-back: the stream of ch3 page %06h was not open at RANGE_END", first));
    end
    expect_register(next_page_register(3), first + 2, 32'hFFFF_FFFF, "range_end give-back NEXT_PAGE3 at RANGE_END");
    u_power.cut(3);
    wait_core(8);
    pg_stall_percent[3] = 0;
    host_write(REG_IRQ_STATUS, 32'h1 << (IRQ_RANGE_END + 3));

    // Both give-backs take NEXT_PAGE3 back to the first cut page, so the
    // range end must fall and rise again once both pages are granted anew.
    wait_irq_cause(IRQ_RANGE_END + 3, 30000, "range_end give-back, range end after the give-backs");
    expect_register(next_page_register(3), first + 2, 32'hFFFF_FFFF,
                    "range_end give-back NEXT_PAGE3 at the second RANGE_END");
    host_write(last_page_register(3), first + 255);
    host_write(REG_IRQ_STATUS, 32'h1 << (IRQ_RANGE_END + 3));
    wait_window_done(60000, "range_end give-back");
    wait_power_off(3000, "range_end give-back");
    expect_idle(32'h11, "range_end give-back");
    scoreboard(1, 0, "range_end give-back");

    // each cut page aborted once, then programmed
    for (int page = first; page < first + 2; page++) begin
      aborted = 0;
      passed  = 0;
      foreach (programs[i]) begin
        if (programs[i].channel == 3 && programs[i].page == page) begin
          aborted += programs[i].outcome == PROGRAM_ABORTED;
          passed  += programs[i].outcome == PROGRAM_PASSED;
        end
      end
      if (aborted != 1 || passed != 1) begin
        bench_error($sformatf("range_end give-back: ch3 page %06h, given back below LAST_PAGE3, has %0d aborted and %0d programmed streams, expected 1 and 1",
                              page, aborted, passed));
      end
    end
    $display("NOTE range_end give-back: ch3 pages %06h and %06h given back and programmed again, NEXT_PAGE3 %06h expected",
             first, first + 1, expected_next_page[3]);
  endtask

  // ===========================================================================
  // Supply kept on by the board
  // ===========================================================================

  // The board may hold VDD_CH on while vdd_ch_req is low, so a START must
  // power up with power-good already high. The first window starts with
  // power-good high since both resets, as after power-on, and the second
  // after a power-down that left the supply on.
  localparam int KEPT_ON_PAGES = 8;
  localparam int REQUEST_LIMIT = 400;

  // vdd_ch_req after a START, and the settle step before the first READ
  task automatic expect_power_up(input string what, output bit raised);
    logic [31:0] status;
    longint      start;
    longint      raised_cycle;
    int          reads_before;
    start = core_cycle;
    while (!vdd_ch_req && core_cycle - start < REQUEST_LIMIT) begin
      @(posedge clk_core);
    end
    raised = vdd_ch_req;
    if (!raised) begin
      host_read(REG_STATUS, status);
      bench_error($sformatf("%s: vdd_ch_req still low %0d cycles after START with vdd_ch_pgood high (STATUS %08h), but the board may keep VDD_CH on, so a power-up must not wait for power-good to fall",
                            what, REQUEST_LIMIT, status));
      return;
    end

    raised_cycle = core_cycle;
    reads_before = commands_read[0] + commands_read[1] + commands_read[2] + commands_read[3];
    while (commands_read[0] + commands_read[1] + commands_read[2] + commands_read[3] == reads_before
           && core_cycle - raised_cycle < 4000) begin
      @(posedge clk_core);
    end
    if (core_cycle - raised_cycle < POWER_SETTLE_CYCLES + 16) begin
      bench_error($sformatf("%s: first READ %0d cycles after vdd_ch_req rose with power-good already high, before the %0d settle cycles and the reset, clock and isolation steps",
                            what, core_cycle - raised_cycle, POWER_SETTLE_CYCLES));
    end
  endtask

  // A window that did not power up is let go by switching the supply off
  // until vdd_ch_req rises, so that the rest of the run still checks its case
  task automatic release_kept_supply(input string what);
    longint start;
    u_power.keep_on = 0;
    start = core_cycle;
    while (!vdd_ch_req && core_cycle - start < 4000) begin
      @(posedge clk_core);
    end
    if (!vdd_ch_req) begin
      bench_error($sformatf("%s: no power-up after the board switched VDD_CH off", what));
    end
    u_power.keep_on = 1;
  endtask

  task automatic power_kept_on();
    bit     raised;
    int     requests_before;
    longint start;
    part_begin(8'h93);
    requests_before = u_power.requests;
    u_power.keep_on = 1;
    for (int index = 0; index < KEPT_ON_PAGES; index++) begin
      add_page(0, index, index % 8 == 5);
    end
    for (int index = 0; index < KEPT_ON_PAGES; index++) begin
      add_page(1, index, index % 8 == 2);
    end
    load_rows(0);
    load_rows(1);
    drain_enable = 1;

    // power-good high since the reset
    start = core_cycle;
    while (!vdd_ch_pgood && core_cycle - start < 200) begin
      @(posedge clk_core);
    end
    if (!vdd_ch_pgood) begin
      bench_error("power_kept_on: vdd_ch_pgood low before the first START");
    end
    start_window(0);
    expect_power_up("power_kept_on from reset", raised);
    if (!raised) begin
      release_kept_supply("power_kept_on from reset");
    end
    wait_window_done(60000, "power_kept_on from reset");
    wait_power_off(3000, "power_kept_on from reset");
    expect_idle(32'h1, "power_kept_on from reset");

    // power-good still high after the power-down
    if (!vdd_ch_pgood) begin
      bench_error("power_kept_on: vdd_ch_pgood low after the first window");
    end
    host_write(REG_IRQ_STATUS, IRQ_ALL);
    drain_enable = 1;
    start_window(1);
    expect_power_up("power_kept_on after a window", raised);
    if (!raised) begin
      release_kept_supply("power_kept_on after a window");
    end
    wait_window_done(60000, "power_kept_on after a window");
    wait_power_off(3000, "power_kept_on after a window");
    expect_idle(32'h1, "power_kept_on after a window");
    scoreboard(1, 1, "power_kept_on");
    expect_power_requests(requests_before + 2, "power_kept_on");
    u_power.keep_on = 0;
  endtask

  // ===========================================================================
  // Read words owed after a loss
  // ===========================================================================

  // Channel 0 owes no word and its command port holds a PROGRAM, with the
  // READ of a descriptor that partition 0 has taken waiting behind it in the
  // command merge. The PROGRAM is let go a few cycles around the loss, so
  // that the READ is accepted just after it, while no word is owed. Every
  // word owed after a loss must be taken and discarded, and no READ of a new
  // descriptor may leave before then. The loss comes two cycles before the
  // release, the position at which the top, seeing power-good through its
  // synchronizer, accepts that READ after the loss. Partition 1 programs
  // channel 0 and has one page in each bitmap row, so that its held stream
  // never stops the walk.
  localparam int DRAIN_ROWS    = 4;
  localparam int DRAIN_OFFSET  = -2;
  localparam int DRAIN_HOLD    = 150;
  localparam int DRAIN_LATE    = 16;
  localparam int DRAIN_LIMIT   = 400;

  function automatic int owed_words();
    return rd_pending_words[0] + rd_pending_words[1] + rd_pending_words[2] + rd_pending_words[3];
  endfunction

  function automatic int reads_accepted();
    return commands_read[0] + commands_read[1] + commands_read[2] + commands_read[3];
  endfunction

  task automatic drain_after_loss(input int offset, inout int hits);
    bit     held;
    bit     found;
    bit     drained;
    int     reads_before;
    int     late_reads;
    int     owed_at_loss;
    longint offered_cycle;
    longint loss_cycle;
    longint start;
    string  what;
    what = $sformatf("loss_read_drain loss %0d", offset);
    wait_status_bit(STATUS_POWERED, 1, 4000, what);

    // ch0 held with a PROGRAM on its port and no word owed
    held = 0;
    found = 0;
    offered_cycle = 0;
    start = core_cycle;
    while (!found && core_cycle - start < 8000) begin
      @(negedge clk_core);
      if (!held) begin
        if (!cmd_valid[0]) begin
          command_hold[0] = 1;
          held = 1;
          offered_cycle = 0;
        end
      end else if (cmd_valid[0] && cmd_data[0][39:36] == 4'h1) begin
        command_hold[0] = 0;
        held = 0;
      end else if (cmd_valid[0] && cmd_data[0][39:36] == 4'h2) begin
        if (offered_cycle == 0) begin
          offered_cycle = core_cycle;
        end
        found = core_cycle - offered_cycle >= DRAIN_HOLD && rd_pending_words[0] == 0;
      end
    end
    if (!found) begin
      command_hold[0] = 0;
      bench_error($sformatf("%s: ch0 never held a PROGRAM on its command port with no read word owed", what));
      return;
    end

    // loss and release, offset cycles apart
    owed_at_loss = rd_pending_words[0];
    reads_before = commands_read[0];
    loss_cycle = 0;
    for (int step = 0; step <= 4; step++) begin
      if (step == 4 + offset) begin
        u_power.cut(3);
        loss_cycle = core_cycle;
        $display("NOTE %s: loss at cycle %0d with ch0 PROGRAM %06h held for %0d cycles, %0d words owed on ch0",
                 what, core_cycle, cmd_data[0][23:0], core_cycle - offered_cycle, owed_at_loss);
      end
      if (step == 4) begin
        command_hold[0] = 0;
      end
      if (step < 4) begin
        @(negedge clk_core);
      end
    end

    // READs accepted just after the loss. Counts are sampled between edges,
    // once the models have taken the transfers of the edge.
    while (core_cycle - loss_cycle < DRAIN_LATE) begin
      @(negedge clk_core);
    end
    late_reads = commands_read[0] - reads_before;
    if (late_reads > 0 && owed_at_loss == 0) begin
      hits++;
    end
    $display("NOTE %s: %0d READs accepted on ch0 after the loss, %0d %0d %0d %0d words owed", what, late_reads,
             rd_pending_words[0], rd_pending_words[1], rd_pending_words[2], rd_pending_words[3]);

    // owed words taken, and no READ of a new descriptor before
    reads_before = reads_accepted();
    drained = owed_words() == 0;
    while (!drained && core_cycle - loss_cycle < DRAIN_LIMIT) begin
      @(negedge clk_core);
      drained = owed_words() == 0;
      if (reads_accepted() != reads_before) begin
        break;
      end
    end
    if (!drained) begin
      for (int c = 0; c < 4; c++) begin
        if (rd_pending_words[c] != 0) begin
          bench_error($sformatf("%s: ch%0d still owes %0d read words %0d cycles after the VDD_CH loss, %0d READs accepted after it, but words owed after a loss must be taken and discarded",
                                what, c, rd_pending_words[c], core_cycle - loss_cycle, late_reads));
        end
      end
    end
    start = core_cycle;
    while (reads_accepted() == reads_before && core_cycle - start < 4000) begin
      @(negedge clk_core);
    end
    if (reads_accepted() != reads_before && owed_words() > 72 * (reads_accepted() - reads_before)) begin
      bench_error($sformatf("%s: READ of a new descriptor %0d cycles after the loss with %0d %0d %0d %0d words still owed from before it, but no descriptor may be given until every channel owes nothing",
                            what, core_cycle - loss_cycle, rd_pending_words[0], rd_pending_words[1],
                            rd_pending_words[2], rd_pending_words[3]));
    end
  endtask

  task automatic loss_read_drain();
    int hits;
    int requests_before;
    part_begin(8'h93);
    requests_before = u_power.requests;
    for (int index = 0; index < 32 * DRAIN_ROWS; index++) begin
      if (index % 4 != 1 || index % 32 == 1) begin
        add_page(0, index, 0);
      end
    end
    load_rows(0);
    drain_enable = 1;
    start_window(0);
    hits = 0;
    drain_after_loss(DRAIN_OFFSET, hits);
    if (hits == 0) begin
      bench_error("loss_read_drain: no READ was accepted on ch0 just after a loss that found it owing no word");
    end
    wait_window_done(80000, "loss_read_drain");
    wait_power_off(3000, "loss_read_drain");
    expect_idle(32'h11, "loss_read_drain");
    scoreboard(1, 0, "loss_read_drain");
    expect_power_requests(requests_before + 2, "loss_read_drain");
  endtask

  // ===========================================================================
  // Give-back order of two cut grants
  // ===========================================================================

  // A loss cuts both grants of a channel: the older one streaming a clean
  // codeword to page P, the newer one with the PROGRAM of page P + 1 waiting
  // for its words. The abort word of P is taken, and pg then stops, so that
  // the abort word of P + 1 waits while the release of P has long crossed to
  // clk_cfg. A give-back removes the newest open page, so P must stay open
  // until P + 1 is given back. The core reset that follows must log both
  // pages as SKIPPED, and P + 1 must not be programmed again.
  localparam int GIVEBACK_HOLD = 80;

  task automatic giveback_order();
    string  what;
    int     target;
    int     cut [$];
    int     records;
    bit     found;
    longint start;
    what = "giveback_order";
    part_begin(8'h93);
    for (int index = 0; index < 64; index++) begin
      add_page(0, index, (index % 4) == ((index / 4 + 1) % 4));
    end
    program_delay = '{60, 60, 60, 60};
    decoder_delay = 80;
    load_rows(0);
    drain_enable = 1;
    start_window(0);

    // clean stream in mid-codeword with a PROGRAM behind it
    target = -1;
    start = core_cycle;
    while (target < 0 && core_cycle - start < 20000) begin
      @(negedge clk_core);
      for (int t = 0; t < 4 && target < 0; t++) begin
        if (sequencer_open_programs[t] == 2 && sequencer_program_words[t] >= 4 && sequencer_program_words[t] <= 60
            && sequencer_stream_source[t] >= 0 && !bad_source.exists(sequencer_stream_source[t])) begin
          target = t;
        end
      end
    end
    if (target < 0) begin
      bench_error($sformatf("%s: no channel held a clean stream with a second PROGRAM behind it", what));
      return;
    end
    foreach (programs[i]) begin
      if (programs[i].channel == target && !programs[i].ended) begin
        cut.push_back(programs[i].page);
      end
    end
    $display("NOTE %s: loss at cycle %0d, ch%0d streaming page %06h at word %0d with %0d PROGRAMs open", what,
             core_cycle, target, cut[0], sequencer_program_words[target], cut.size());

    // first abort word taken, the second held
    u_power.cut(3);
    found = 0;
    start = core_cycle;
    while (!found && core_cycle - start < 2000) begin
      @(negedge clk_core);
      found = pg_valid[target] && pg_ready[target] && pg_abort[target];
    end
    @(posedge clk_core);
    #1;
    pg_stall_percent[target] = 100;
    wait_core(GIVEBACK_HOLD);
    if (!found || sequencer_open_programs[target] != 1 || cut.size() != 2) begin
      bench_error($sformatf("%s: case not reached, %0d PROGRAMs open on ch%0d before the first abort word and %0d after it",
                            what, cut.size(), target, sequencer_open_programs[target]));
    end

    records = programs.size();
    pulse_core_reset();
    pg_stall_percent[target] = 0;
    repeat_allowed = 1;
    finish_scenario(0, what);
    expect_skipped_pages(target, cut, what);
    for (int i = records; i < programs.size(); i++) begin
      if (programs[i].channel == target && programs[i].page == cut[cut.size() - 1]) begin
        bench_error($sformatf("%s: ch%0d page %06h, whose PROGRAM the core reset cut, was programmed again after the reset",
                              what, target, programs[i].page));
      end
    end
  endtask

  // ===========================================================================
  // Bitmap write met by a core reset
  // ===========================================================================

  // rst_core_n falls one to three cycles after a host bitmap write is
  // accepted, so that it meets the write before and as the scheduler's host
  // port writes the row, and is held for 4 to 8 cycles. SLVERR must leave
  // the row as it was, and OKAY must have written it.
  localparam int          RESET_WRITE_ROW   = 158;
  localparam logic [31:0] RESET_WRITE_VALUE = 32'h2CD5_87E9;

  task automatic reset_after_write(input int position, input int length);
    bit address_taken;
    bit data_taken;
    address_taken = 0;
    data_taken = 0;
    while (!(address_taken && data_taken)) begin
      @(posedge clk_cfg);
      address_taken |= s_axi_awvalid && s_axi_awready;
      data_taken    |= s_axi_wvalid && s_axi_wready;
    end
    wait_core(position);
    #(period_ns * 0.4);
    rst_core_n = 0;
    wait_core(length);
    #(period_ns * 0.4);
    rst_core_n = 1;
  endtask

  task automatic bitmap_write_reset();
    logic [31:0] previous;
    logic [31:0] data;
    logic [1:0]  response;
    int          refused;
    int          written;
    part_begin(8'hE4);
    refused = 0;
    written = 0;
    for (int position = 1; position <= 3; position++) begin
      for (int length = 4; length <= 8; length += 2) begin
        previous = 32'h5A00_0000 | 32'(position << 8) | 32'(length);
        host_write(bitmap_register(0, RESET_WRITE_ROW), previous);
        fork
          u_host.write(bitmap_register(0, RESET_WRITE_ROW), RESET_WRITE_VALUE, 4'hF, response);
          reset_after_write(position, length);
        join
        wait_core(24);
        host_read(bitmap_register(0, RESET_WRITE_ROW), data);
        if (response == SLVERR) begin
          refused++;
          if (data != previous) begin
            bench_error($sformatf("bitmap_write_reset: write of %08h to BITMAP0 row %0d answered SLVERR, with rst_core_n falling %0d cycles after its acceptance for %0d cycles, yet the row reads %08h and not %08h, but a write answered SLVERR must have no effect",
                                  RESET_WRITE_VALUE, RESET_WRITE_ROW, position, length, data, previous));
          end
        end else if (response == OKAY) begin
          written++;
          if (data != RESET_WRITE_VALUE) begin
            bench_error($sformatf("bitmap_write_reset: write of %08h to BITMAP0 row %0d answered OKAY, with rst_core_n falling %0d cycles after its acceptance for %0d cycles, yet the row reads %08h",
                                  RESET_WRITE_VALUE, RESET_WRITE_ROW, position, length, data));
          end
        end else begin
          bench_error($sformatf("bitmap_write_reset: write to BITMAP0 row %0d answered %0d", RESET_WRITE_ROW, response));
        end
      end
    end
    $display("NOTE bitmap_write_reset: %0d writes answered SLVERR, %0d OKAY", refused, written);
    if (refused == 0) begin
      bench_error("bitmap_write_reset: no write met the core reset while it waited");
    end
  endtask

  // ===========================================================================
  // Replays of the protocol models' counterexamples
  // ===========================================================================

  // Fresh bench state for one scenario, with both resets applied first, so
  // that the sequencer models give up their queues before they are cleared
  task automatic scenario_begin(input logic [7:0] map);
    stop_drain();
    reset_both();
    pages.delete();
    page_lookup.delete();
    log_entries.delete();
    programs.delete();
    unseen_pages.delete();
    flash_data.delete();
    flash_state.delete();
    bad_source.delete();
    decode_fail.delete();
    program_fail_budget.delete();
    slow_program_extra.delete();
    failing_target.delete();
    decode_count.delete();
    reads_issued.delete();
    bitmap_image = '{default: '{default: 32'h0}};
    commands_read = '{0, 0, 0, 0};
    commands_program = '{0, 0, 0, 0};
    pg_aborts = '{0, 0, 0, 0};
    sts_taken = '{0, 0, 0, 0};
    rd_codewords = '{0, 0, 0, 0};
    program_delay = '{40, 40, 40, 40};
    cmd_stall_percent = '{0, 0, 0, 0};
    status_hold = '{0, 0, 0, 0};
    command_hold = '{0, 0, 0, 0};
    for (int c = 0; c < 4; c++) begin
      read_order[c].delete();
      rd_codeword_end[c].delete();
      pg_codeword_end[c].delete();
    end
    repeat_allowed = 0;
    setup_run(map);
  endtask

  // Model settings as bench_init leaves them
  task automatic model_defaults();
    pages_contiguous = 1;
    read_latency = '{4, 4, 4, 4};
    pg_stall_percent = '{0, 0, 0, 0};
    rd_stall_percent = '{0, 0, 0, 0};
    decoder_delay = 60;
    decoder_stall_percent = 0;
    decoder_burst = 0;
    decoder_gap_percent = 0;
    decoder_reorder = 0;
    release_statuses = 0;
    loss_watch = '{0, 0, 0, 0};
    u_power.keep_on = 0;
    u_power.cut(0);
  endtask

  // One part of a run that goes through several. It starts from both
  // resets and default models, and gets a watchdog budget of its own.
  localparam int PART_WATCHDOG_CYCLES = 120000;

  task automatic part_begin(input logic [7:0] map);
    model_defaults();
    scenario_begin(map);
    if (core_cycle + PART_WATCHDOG_CYCLES > longint'(watchdog_cycles)) begin
      watchdog_cycles = int'(core_cycle) + PART_WATCHDOG_CYCLES;
    end
  endtask

  // Counts that scenarios wait for
  localparam int COUNT_CODEWORDS = 0;
  localparam int COUNT_STATUSES  = 1;
  localparam int COUNT_PROGRAMS  = 2;

  function automatic int count_of(input int kind, input int channel);
    case (kind)
      COUNT_CODEWORDS: return rd_codewords[channel];
      COUNT_STATUSES:  return sts_taken[channel];
      default:         return commands_program[channel];
    endcase
  endfunction

  task automatic wait_count(input int kind, input int channel, input int target, input string what);
    longint start;
    start = core_cycle;
    while (count_of(kind, channel) < target && core_cycle - start < 20000) begin
      @(posedge clk_core);
    end
    if (count_of(kind, channel) < target) begin
      bench_error($sformatf("%s: ch%0d count %0d stuck below %0d", what, channel, count_of(kind, channel), target));
    end
  endtask

  // rst_core_n held for four cycles, from a fraction of a cycle after an edge
  task automatic pulse_core_reset();
    #(period_ns * 0.4);
    rst_core_n = 0;
    wait_core(4);
    #(period_ns * 0.4);
    rst_core_n = 1;
  endtask

  // rst_cfg_n held for four clk_cfg edges
  task automatic pulse_cfg_reset();
    #(period_ns * 0.3);
    rst_cfg_n = 0;
    repeat (4) @(posedge clk_cfg);
    #(period_ns * 0.3);
    rst_cfg_n = 1;
  endtask

  task automatic finish_scenario(input bit strict, input string what);
    wait_window_done(40000, what);
    wait_power_off(3000, what);
    scoreboard(1, strict, what);
  endtask

  function automatic int entries_of(input int kind, input int channel, input int page);
    int count;
    count = 0;
    foreach (log_entries[i]) begin
      if (int'(log_entries[i].data1[30:28]) == kind && int'(log_entries[i].data1[17:16]) == channel
          && (page < 0 || int'(log_entries[i].data0[23:0]) == page)) begin
        count++;
      end
    end
    return count;
  endfunction

  // model_no_reservation: channels 0 and 1 program each other while their
  // READs share the command buses. Slow statuses fill all 16 entries of every
  // source channel, so the walk waits on the table as well as on the slots.
  task automatic replay_no_reservation();
    int pending;
    int peak [4];
    longint start;
    scenario_begin(8'hE1);
    for (int index = 0; index < 96; index++) begin
      add_page(0, index, index % 16 == 7);
    end
    program_delay = '{1800, 1800, 1800, 1800};
    cmd_stall_percent = '{30, 30, 30, 30};
    load_rows(0);
    drain_enable = 1;
    start_window(0);
    peak = '{0, 0, 0, 0};
    start = core_cycle;
    while (log_entries.size() < 96 && core_cycle - start < 30000) begin
      wait_core(16);
      for (int t = 0; t < 4; t++) begin
        pending = 0;
        foreach (programs[i]) begin
          if (programs[i].channel == t && programs[i].outcome == PROGRAM_PENDING) begin
            pending++;
          end
        end
        peak[t] = pending > peak[t] ? pending : peak[t];
      end
    end
    $display("NOTE replay no_reservation: programs awaiting status at most %0d %0d %0d %0d",
             peak[0], peak[1], peak[2], peak[3]);
    if (peak[1] < 16 || peak[3] < 16) begin
      bench_error("replay no_reservation: the in-flight entries of channels 0 and 3 never all awaited a status");
    end
    finish_scenario(1, "replay no_reservation");
  endtask

  // model_read_order: the first READ of channel 0 is held at the command port
  task automatic replay_read_order();
    longint start;
    scenario_begin(8'hE4);
    add_page(0, 0, 0);
    add_page(0, 4, 0);
    add_page(0, 8, 1);
    command_hold[0] = 1;
    load_rows(0);
    start_window(0);
    start = core_cycle;
    while (!cmd_valid[0] && core_cycle - start < 5000) begin
      @(posedge clk_core);
    end
    wait_core(40);
    command_hold[0] = 0;
    finish_scenario(1, "replay read_order");
    if (read_order[0].size() != 3 || read_order[0][0] != src_base[0] || read_order[0][1] != src_base[0] + 1
        || read_order[0][2] != src_base[0] + 2) begin
      bench_error($sformatf("replay read_order: ch0 READs %p, expected pages %06h to %06h in order",
                            read_order[0], src_base[0], src_base[0] + 2));
    end
  endtask

  // model_toggle_drop: rst_cfg_n alone just after the grant of the first
  // codeword, whose allocation must be counted once. The two offsets put the
  // reset at both phases of clk_cfg while the allocation is open.
  task automatic replay_toggle_drop();
    logic [31:0] next_page;
    int programs_before;
    int open_allocations;
    int offsets [$] = '{2, 3};
    open_allocations = 0;
    foreach (offsets[i]) begin
      int offset;
      offset = offsets[i];
      scenario_begin(8'hE1);
      add_page(0, 0, 0);
      add_page(0, 4, 0);
      load_rows(0);
      start_window(0);
      wait_count(COUNT_CODEWORDS, 0, 1, "replay toggle_drop");
      wait_core(offset);
      programs_before = commands_program[1];
      pulse_cfg_reset();
      wait_core(8);
      host_read(next_page_register(1), next_page);
      if (programs_before == 0 && next_page == next_page_base[1] + 1) begin
        open_allocations++;
        $display("NOTE replay toggle_drop: allocation open at offset %0d", offset);
      end
      host_write(REG_CTRL, CTRL_RESUME);
      finish_scenario(1, $sformatf("replay toggle_drop offset %0d", offset));
      if (commands_program[1] != 2) begin
        bench_error($sformatf("replay toggle_drop offset %0d: %0d PROGRAMs on ch1, expected 2", offset,
                              commands_program[1]));
      end
    end
    $display("NOTE replay toggle_drop: allocation open at %0d of %0d resets", open_allocations, offsets.size());
    if (open_allocations == 0) begin
      bench_error("replay toggle_drop: no rst_cfg_n met an allocation before its PROGRAM");
    end
  endtask

  // model_toggle_phantom: rst_cfg_n alone with the allocation toggle at rest
  task automatic replay_toggle_phantom();
    logic [31:0] status;
    scenario_begin(8'hE1);
    add_page(0, 0, 0);
    load_rows(0);
    start_window(0);
    wait_window_done(40000, "replay toggle_phantom");
    wait_power_off(3000, "replay toggle_phantom");
    expect_register(next_page_register(1), next_page_base[1] + 1, 32'hFFFF_FFFF, "replay toggle_phantom NEXT_PAGE1");
    host_read(REG_STATUS, status);
    wait_core(4);
    pulse_cfg_reset();
    wait_core(8);
    host_write(REG_CTRL, CTRL_RESUME);
    wait_core(200);
    expect_register(next_page_register(1), next_page_base[1] + 1, 32'hFFFF_FFFF,
                    "replay toggle_phantom NEXT_PAGE1 after rst_cfg_n");
    expect_register(REG_LOG_COUNT, 32'h0, 32'hFFFF_FFFF, "replay toggle_phantom LOG_COUNT after rst_cfg_n");
    expect_register(REG_STATUS, status, 32'h0000_003D, "replay toggle_phantom STATUS after rst_cfg_n");

    // the next grant takes the page after
    host_write(REG_IRQ_STATUS, IRQ_ALL);
    bitmap_image[0][0] = 32'h0;
    add_page(0, 4, 0);
    load_rows(0);
    start_window(0);
    finish_scenario(1, "replay toggle_phantom");
  endtask

  // model_last_before_ack: rst_core_n at several cycles after the last read
  // word of a codeword, around its grant. After each reset the engine powers
  // up again and the next reset follows the next codeword of channel 0.
  task automatic replay_last_before_ack();
    int offsets [$] = '{5, 6, 7, 9, 12};
    scenario_begin(8'hE1);
    for (int index = 0; index < 24; index += 4) begin
      add_page(0, index, 0);
    end
    load_rows(0);
    drain_enable = 1;
    start_window(0);
    foreach (offsets[i]) begin
      wait_count(COUNT_CODEWORDS, 0, rd_codewords[0] + 1, "replay last_before_ack");
      wait_core(offsets[i]);
      pulse_core_reset();
    end
    repeat_allowed = 1;
    finish_scenario(0, "replay last_before_ack");
    $display("NOTE replay last_before_ack: %0d SKIPPED entries after %0d resets", entries_of(KIND_SKIPPED, 1, -1),
             offsets.size());
    if (entries_of(KIND_SKIPPED, 1, -1) == 0) begin
      bench_error("replay last_before_ack: no core reset cut a counted allocation");
    end
  endtask

  // model_log_then_clear and model_async_reset: rst_core_n falls in the
  // cycle that follows the edge at which a status of channel 1 is taken, or
  // up to six cycles later, while other pages of the row are in flight.
  // The core is reset two edges after the pin falls. The outcome event leaves
  // three edges after the status and clk_cfg takes it at its next edge, and
  // the clear is written three edges after that, so the first placements
  // drop the event, the middle ones fall between the log entry and the
  // clear, and the last ones follow the clear, at either clk_cfg phase.
  // The offsets count from the status edge itself, found on the falling
  // edge, so that no ordering of processes at the edge can move them.
  task automatic replay_log_then_clear();
    int offsets [$] = '{0, 1, 2, 3, 4, 5, 6};
    int reset_program [$];
    bit on_cfg_edge [$];
    string phase_name [2] = '{"between clk_cfg edges", "on a clk_cfg edge"};
    int twice;
    int skipped;
    int relogged;
    int unnamed;
    scenario_begin(8'hE1);
    for (int index = 0; index < 64; index += 4) begin
      add_page(0, index, 0);
    end
    load_rows(0);
    drain_enable = 1;
    start_window(0);
    foreach (offsets[i]) begin
      int     newest;
      int     taken;
      longint start;
      taken = sts_taken[1];
      start = core_cycle;
      while (sts_taken[1] == taken && core_cycle - start < 20000) begin
        @(negedge clk_core);
      end
      if (sts_taken[1] == taken) begin
        bench_error("replay log_then_clear: no status on ch1");
      end
      on_cfg_edge.push_back(status_with_cfg_edge[1]);
      repeat (offsets[i]) @(negedge clk_core);
      newest = -1;
      foreach (programs[j]) begin
        if (programs[j].channel == 1 && programs[j].outcome == PROGRAM_PASSED) begin
          newest = j;
        end
      end
      reset_program.push_back(newest);
      pulse_core_reset();
    end
    repeat_allowed = 1;
    finish_scenario(0, "replay log_then_clear");

    // where each reset fell, from the page whose status it followed
    skipped = 0;
    relogged = 0;
    unnamed = 0;
    foreach (reset_program[i]) begin
      int    position;
      int    named_at;
      string outcome;
      position = reset_program[i];
      if (position < 0) begin
        bench_error($sformatf("replay log_then_clear offset %0d: no passed program on ch1 before the reset",
                              offsets[i]));
        continue;
      end
      named_at = -1;
      foreach (log_entries[j]) begin
        if (log_entries[j].data1[30:28] == 3'(KIND_RELOCATED) && log_entries[j].data1[17:16] == 2'd1
            && int'(log_entries[j].data0[23:0]) == programs[position].page) begin
          named_at = j;
        end
      end
      if (in_skipped(1, programs[position].page)) begin
        outcome = "SKIPPED, status not counted";
        skipped++;
      end else if (named_at < 0) begin
        outcome = "no log entry";
        unnamed++;
      end else begin
        outcome = "RELOCATED and cleared";
        for (int j = named_at + 1; j < log_entries.size(); j++) begin
          if (log_entries[j].data1[30:28] == 3'(KIND_RELOCATED)
              && log_entries[j].data1[13:0] == log_entries[named_at].data1[13:0]) begin
            outcome = "RELOCATED with its bit still set, relocated again";
          end
        end
        relogged += (outcome != "RELOCATED and cleared") ? 1 : 0;
      end
      $display("NOTE replay log_then_clear offset %0d, status %0s: ch1 page %06h of %s, %s", offsets[i],
               phase_name[on_cfg_edge[i]], programs[position].page, key_name(programs[position].source), outcome);
    end

    twice = 0;
    foreach (pages[i]) begin
      int count;
      count = 0;
      foreach (log_entries[j]) begin
        if (log_entries[j].data1[30:28] == 3'(KIND_RELOCATED) && !log_entries[j].data1[13]
            && int'(log_entries[j].data1[12:0]) == pages[i].index) begin
          count++;
        end
      end
      twice += (count > 1) ? 1 : 0;
    end
    $display("NOTE replay log_then_clear: %0d pages logged twice after %0d resets", twice, offsets.size());
    if (twice == 0) begin
      bench_error("replay log_then_clear: no core reset fell between a log entry and its clear");
    end
    if (skipped == 0 || relogged == 0) begin
      bench_error($sformatf("replay log_then_clear: %0d resets before a status was counted, %0d %s",
                            skipped, relogged, "between a log entry and its clear, expected both"));
    end
    if (unnamed != 0) begin
      bench_error($sformatf("replay log_then_clear: %0d resets left a programmed page that no log entry names", unnamed));
    end
  endtask

  // A VDD_CH loss at several cycles after the last read word of a codeword,
  // around its grant. A grant cut before its PROGRAM gives the page back,
  // so the sequencer's check of grant order sees no gap.
  task automatic replay_grant_cut();
    int offsets [$] = '{2, 3, 4, 5, 6, 8};
    scenario_begin(8'hE1);
    for (int index = 0; index < 32; index += 4) begin
      add_page(0, index, 0);
    end
    load_rows(0);
    drain_enable = 1;
    start_window(0);
    foreach (offsets[i]) begin
      wait_count(COUNT_CODEWORDS, 0, rd_codewords[0] + 1, "replay grant_cut");
      wait_core(offsets[i]);
      u_power.cut(3);

      // owed words are discarded while the partitions power up again
      wait_core(8);
      wait_status_bit(STATUS_POWERED, 1, 3000, "replay grant_cut");
    end
    finish_scenario(0, "replay grant_cut");
    $display("NOTE replay grant_cut: %0d PROGRAMs and %0d aborted streams on ch1 after %0d losses",
             commands_program[1], pg_aborts[1], offsets.size());
  endtask

  // model_retry_cost: a reset cuts the first program, the second fails and
  // the third passes
  task automatic replay_retry_cost();
    int first;
    bit skipped_one;
    scenario_begin(8'hE1);
    add_page(0, 0, 0);
    first = next_page_base[1];
    program_delay[1] = 400;
    failing_target[source_key(1, first + 1)] = 1;
    load_rows(0);
    start_window(0);
    wait_count(COUNT_PROGRAMS, 1, 1, "replay retry_cost");
    wait_core(150);
    pulse_core_reset();
    program_delay[1] = 40;
    finish_scenario(0, "replay retry_cost");
    skipped_one = 0;
    foreach (log_entries[i]) begin
      if (log_entries[i].data1[30:28] == 3'(KIND_SKIPPED) && log_entries[i].data0 == {8'd1, 24'(first)}) begin
        skipped_one = 1;
      end
    end
    if (log_entries.size() != 2 || !skipped_one || entries_of(KIND_RELOCATED, 1, first + 2) != 1) begin
      bench_error($sformatf("replay retry_cost: %0d log entries, expected SKIPPED %06h count 1 and RELOCATED to %06h",
                            log_entries.size(), first, first + 2));
    end
  endtask

  // model_early_restart: two full rows, statuses released on four channels at once
  task automatic replay_early_restart();
    scenario_begin(8'hE4);
    for (int index = 0; index < 64; index++) begin
      add_page(0, index, 0);
    end
    load_rows(0);
    drain_enable = 1;
    release_statuses = 1;
    start_window(0);
    finish_scenario(1, "replay early_restart");
    release_statuses = 0;
  endtask

  string scenario_names [9] = '{"no_reservation", "read_order", "toggle_phantom", "early_restart",
                                "retry_cost", "toggle_drop", "last_before_ack", "log_then_clear", "grant_cut"};

  task automatic run_replay();
    string only;
    if (!$value$plusargs("scenario=%s", only)) begin
      only = "";
    end
    watchdog_cycles = 200000;
    for (int scenario = 0; scenario < 9; scenario++) begin
      longint start;
      string  name;
      name  = scenario_names[scenario];
      start = core_cycle;
      if (only != "" && only != name) begin
        continue;
      end
      case (scenario)
        0: replay_no_reservation();
        1: replay_read_order();
        2: replay_toggle_phantom();
        3: replay_early_restart();
        4: replay_retry_cost();
        5: replay_toggle_drop();
        6: replay_last_before_ack();
        7: replay_log_then_clear();
        default: replay_grant_cut();
      endcase
      $display("NOTE replay %s: %0d cycles", name, core_cycle - start);
    end
  endtask

  // ===========================================================================
  // Page ranges and host writes of NEXT_PAGE
  // ===========================================================================

  // NEXT_PAGE0 stands two pages below the top of the page space, with
  // LAST_PAGE0 at its reset value. After page FFFFFF the channel must give
  // no grant until the host writes a new range. What NEXT_PAGE0 reads in
  // between is left unchecked.
  localparam int TOP_FIRST_PAGE = 32'hFF_FFFE;
  localparam int TOP_NEW_RANGE  = 32'h10_0000;
  localparam int TOP_WAIT       = 1500;

  task automatic page_range_top();
    logic [31:0] status;
    part_begin(8'hE4);
    pages_contiguous = 0;
    for (int index = 0; index < 24; index += 4) begin
      add_page(0, index, 0);
    end
    host_next_page[0] = TOP_FIRST_PAGE;
    host_write(next_page_register(0), TOP_FIRST_PAGE);
    host_write(last_page_register(0), 32'h00FF_FFFF);
    load_rows(0);
    drain_enable = 1;
    start_window(0);

    // the last two pages of the space, then nothing
    wait_count(COUNT_PROGRAMS, 0, 2, "page_range_top");
    wait_core(TOP_WAIT);
    if (commands_program[0] != 2) begin
      bench_error($sformatf("page_range_top: ch0 sent %0d PROGRAMs from NEXT_PAGE0 %06h with LAST_PAGE0 FFFFFF, expected 2 and no grant until a new range",
                            commands_program[0], TOP_FIRST_PAGE));
    end
    host_read(REG_IRQ_STATUS, status);
    if (!status[IRQ_RANGE_END]) begin
      bench_error($sformatf("page_range_top: IRQ_STATUS %08h after page FFFFFF was allocated, RANGE_END0 not set", status));
    end
    expect_register(REG_STATUS, 32'h0000_0001, 32'h0000_0001, "page_range_top window waits for a range");

    // grants resume from the new range
    host_next_page[0] = TOP_NEW_RANGE;
    host_write(next_page_register(0), TOP_NEW_RANGE);
    host_write(last_page_register(0), TOP_NEW_RANGE + 255);
    host_write(REG_IRQ_STATUS, 32'h1 << IRQ_RANGE_END);
    wait_window_done(30000, "page_range_top");
    wait_power_off(3000, "page_range_top");
    expect_idle(32'h1, "page_range_top");
    scoreboard(1, 1, "page_range_top");
    if (commands_program[0] != 6) begin
      bench_error($sformatf("page_range_top: %0d PROGRAMs on ch0, expected 2 below FFFFFF and 4 from %06h",
                            commands_program[0], TOP_NEW_RANGE));
    end
  endtask

  // Pages that SKIPPED entries of a channel name, against the pages cut
  task automatic expect_skipped_pages(input int channel, input int expected [$], input string what);
    int    named [int];
    string names;
    string wanted;
    bit    differ;
    foreach (log_entries[i]) begin
      if (log_entries[i].data1[30:28] == 3'(KIND_SKIPPED) && int'(log_entries[i].data1[17:16]) == channel) begin
        for (int p = 0; p < int'(log_entries[i].data0[31:24]); p++) begin
          named[int'(log_entries[i].data0[23:0]) + p] = 1;
        end
      end
    end
    differ = named.size() != expected.size();
    wanted = "";
    foreach (expected[i]) begin
      differ |= !named.exists(expected[i]);
      wanted = {wanted, $sformatf(" %06h", expected[i])};
    end
    names = "";
    foreach (named[page]) begin
      names = {names, $sformatf(" %06h", page)};
    end
    if (differ) begin
      bench_error($sformatf("%s: SKIPPED entries of ch%0d name pages%s, the pages allocated and cut were%s",
                            what, channel, names == "" ? " none" : names, wanted));
    end
  endtask

  // A host write of NEXT_PAGE of the target channel, noted for the
  // sequencer model, whose next new page must be the written value
  task automatic write_next_page(input int channel, input int page);
    host_next_page[channel] = page;
    host_write(next_page_register(channel), page);
  endtask

  task automatic wait_page_named(input int channel, input int page, input string what);
    longint start;
    start = core_cycle;
    while (host_next_page[channel] >= 0 && core_cycle - start < 4000) begin
      @(posedge clk_core);
    end
    if (host_next_page[channel] >= 0) begin
      bench_error($sformatf("%s: no PROGRAM on ch%0d named %06h, written to NEXT_PAGE%0d", what, channel, page, channel));
      host_next_page[channel] = -1;
    end
  endtask

  // The stream of the first page of a written range has ended, so that the
  // sequencer model can take the next range
  task automatic wait_range_started(input int channel, input string what);
    longint start;
    start = core_cycle;
    while (range_first_page[channel] >= 0 && core_cycle - start < 4000) begin
      @(posedge clk_core);
    end
    if (range_first_page[channel] >= 0) begin
      bench_error($sformatf("%s: the stream of ch%0d page %06h never ended", what, channel, range_first_page[channel]));
      range_first_page[channel] = -1;
    end
  endtask

  task automatic wait_stream_end(input int channel, input string what);
    longint start;
    start = core_cycle;
    do begin
      @(negedge clk_core);
    end while (!(pg_valid[channel] && pg_ready[channel] && pg_last[channel] && !pg_abort[channel])
               && core_cycle - start < 4000);
    if (core_cycle - start >= 4000) begin
      bench_error($sformatf("%s: no stream ended on ch%0d", what, channel));
    end
  endtask

  // One cycle without a read word on the source channels and without
  // pg_ready on the target. Whichever port paces the grants of the target
  // then moves them by one cycle against clk_cfg.
  task automatic slip_stream(input int target, input logic [3:0] sources);
    @(negedge clk_core);
    for (int c = 0; c < 4; c++) begin
      rd_stall_percent[c] = sources[c] ? 100 : 0;
    end
    pg_stall_percent[target] = 100;
    @(negedge clk_core);
    rd_stall_percent = '{0, 0, 0, 0};
    pg_stall_percent[target] = 0;
  endtask

  // A host write of NEXT_PAGE that starts in a given cycle, with the log
  // drain held so that the bus is free for it
  task automatic write_next_page_at(input int channel, input int page, input longint cycle);
    stop_drain();
    while (core_cycle < cycle) begin
      @(posedge clk_core);
    end
    if (verbose) begin
      $display("TRACE %0d write of %06h to NEXT_PAGE%0d", core_cycle, page, channel);
    end
    write_next_page(channel, page);
    drain_enable = 1;
  endtask

  // (a) One source streams to channel 1 while the host writes NEXT_PAGE1 at
  // offsets from the end of a stream, with the stream slipped by one cycle
  // between writes, so that some write lands in the clk_cfg cycle in which
  // an allocation arrives whose page was read before it. That cycle lies
  // about 60 cycles after the end of a stream, so the offsets cover the last
  // part of a codeword's length, from an even one to keep the phase of the
  // slips against clk_cfg. The sweep stops at the first error, which later
  // steps would only repeat.
  localparam int WRITE_FIRST = 60;
  localparam int WRITE_STEPS = 12;

  task automatic next_page_stream();
    int     page;
    int     errors_before;
    longint reference;
    part_begin(8'hE4);
    errors_before = error_count;
    pages_contiguous = 0;
    for (int index = 0; index < 4 * (4 * WRITE_STEPS + 8); index += 4) begin
      add_page(0, index + 1, 0);
    end
    write_next_page(1, 32'h23_B000);
    load_rows(0);
    drain_enable = 1;
    start_window(0);
    wait_page_named(1, 32'h23_B000, "next_page_write stream");
    wait_range_started(1, "next_page_write stream");
    for (int step = WRITE_FIRST; step < WRITE_FIRST + WRITE_STEPS && error_count == errors_before; step++) begin
      page = 32'h23_C000 + 32'h100 * step;
      reference = core_cycle;
      slip_stream(1, 4'b0010);
      write_next_page_at(1, page, reference + step);
      wait_page_named(1, page, "next_page_write stream");
      wait_range_started(1, "next_page_write stream");
    end
    finish_scenario(1, "next_page_write stream");
  endtask

  // (b) Sources 0 and 2 stream to channel 0, so that its program port paces
  // the grants and each waiting grant is given as the stream before it
  // starts. The host writes NEXT_PAGE0 around the next grant, 69 and 70
  // cycles after the end of a stream slipped by one cycle, and VDD_CH falls
  // one and three cycles after the write's response, while the stream of the
  // page before runs and the waiting grant holds its PROGRAM. Pages cut
  // after the write are logged as SKIPPED, and the next PROGRAM names the
  // host's value.
  task automatic next_page_loss();
    int     pages_written [2] = '{32'h23_ED00, 32'h23_EF00};
    int     offsets [2]       = '{69, 70};
    int     delays [2]        = '{1, 3};
    int     page;
    longint reference;
    part_begin(8'hC4);
    pages_contiguous = 0;
    for (int index = 0; index < 48; index += 2) begin
      add_page(0, index, 0);
    end
    write_next_page(0, 32'h23_D000);
    load_rows(0);
    drain_enable = 1;
    start_window(0);
    wait_page_named(0, 32'h23_D000, "next_page_write loss");
    foreach (offsets[i]) begin
      page = pages_written[i];
      wait_stream_end(0, "next_page_write loss");
      reference = core_cycle;
      slip_stream(0, 4'b0101);
      write_next_page_at(0, page, reference + offsets[i]);
      wait_core(delays[i]);
      u_power.cut(3);
      wait_core(8);
      wait_status_bit(STATUS_POWERED, 1, 4000, "next_page_write loss");
      wait_page_named(0, page, "next_page_write loss");
      wait_range_started(0, "next_page_write loss");
    end
    finish_scenario(0, "next_page_write loss");
    $display("NOTE next_page_write loss: %0d abort words on ch0 after %0d losses", pg_aborts[0], $size(offsets));
  endtask

  // (c) A core reset with the log full leaves the SKIPPED entry of channel 2
  // waiting for a log place while the channel's next grant is given. The
  // host writes NEXT_PAGE2 and then drains the log. That grant keeps the
  // page that it read before the write, and the next one takes the host's
  // value.
  task automatic next_page_log_full();
    longint      start;
    logic [31:0] count;
    int          codewords;
    part_begin(8'hE4);
    pages_contiguous = 0;
    for (int index = 0; index < 64; index += 4) begin
      add_page(0, index, 0);
    end
    for (int index = 2; index < 12; index += 4) begin
      add_page(0, index, 0);
    end
    program_delay[2] = 6000;
    write_next_page(2, 32'h3D_C119);
    load_rows(0);
    start_window(0);
    wait_count(COUNT_PROGRAMS, 2, 3, "next_page_write log_full");
    start = core_cycle;
    do begin
      wait_core(64);
      host_read(REG_LOG_COUNT, count);
    end while (count < 16 && core_cycle - start < 20000);
    wait_core(200);
    codewords = rd_codewords[2];
    pulse_core_reset();
    program_delay[2] = 40;

    // the channel's grant after the reset waits behind the SKIPPED entry
    wait_status_bit(STATUS_POWERED, 1, 4000, "next_page_write log_full");
    wait_count(COUNT_CODEWORDS, 2, codewords + 1, "next_page_write log_full");
    wait_core(200);
    write_next_page(2, 32'hA0_0000);
    drain_enable = 1;
    finish_scenario(0, "next_page_write log_full");
    expect_skipped_pages(2, '{32'h3D_C119, 32'h3D_C11A, 32'h3D_C11B}, "next_page_write log_full");
  endtask

  function automatic int open_programs(input int channel);
    int open;
    open = 0;
    foreach (programs[i]) begin
      if (programs[i].channel == channel && programs[i].outcome == PROGRAM_PENDING) begin
        open++;
      end
    end
    return open;
  endfunction

  // No PROGRAM of the host's range while a page of the replaced one is open
  task automatic expect_run_closed(input int channel, input int page, input string what, input string trial);
    int     open;
    longint start;
    start = core_cycle;
    while (!(cmd_valid[channel] && cmd_data[channel][39:36] == 4'h2 && int'(cmd_data[channel][23:0]) == page)
           && core_cycle - start < 4000) begin
      @(negedge clk_core);
    end
    open = open_programs(channel);
    if (open != 0) begin
      bench_error($sformatf("%s: ch%0d offers the PROGRAM of page %06h, written to NEXT_PAGE%0d over an open run, while %0d PROGRAMs of the replaced range have no status, so a grant was given before that run closed (%s)",
                            what, channel, page, channel, open, trial));
    end
  endtask

  // (d) Sources 0 and 2 stream to channel 0, so that a request always waits
  // there. The last word of a stream is held on pg with the next grant
  // waiting behind it, and the host writes NEXT_PAGE0, below LAST_PAGE0,
  // over the open run while pg is let go a few cycles after the write
  // starts. The grant that the freed place allows must wait until every
  // page of the replaced range has its status, and the first PROGRAM after
  // the write must name the host's value. The offsets step by one clk_core
  // cycle over both phases of clk_cfg around the write's accept.
  localparam int OPEN_RUN_TRIALS = 8;
  localparam int OPEN_RUN_PAGE   = 32'h31_0000;

  task automatic next_page_open_run();
    string  what;
    int     page;
    bit     held;
    longint start;
    what = "next_page_write open_run";
    part_begin(8'hC4);
    pages_contiguous = 0;
    for (int index = 0; index < 128; index += 2) begin
      add_page(0, index, 0);
    end
    write_next_page(0, OPEN_RUN_PAGE);
    load_rows(0);
    drain_enable = 1;
    start_window(0);
    wait_page_named(0, OPEN_RUN_PAGE, what);
    wait_range_started(0, what);

    for (int offset = 0; offset < OPEN_RUN_TRIALS; offset++) begin
      page = OPEN_RUN_PAGE + 32'h100 * (offset + 1);

      // last word held with a grant waiting
      held = 0;
      start = core_cycle;
      while (!held && core_cycle - start < 4000) begin
        @(negedge clk_core);
        held = sequencer_open_programs[0] == 2 && sequencer_program_words[0] == 70;
      end
      pg_stall_percent[0] = 100;
      wait_core(4);
      if (!held || sequencer_open_programs[0] != 2) begin
        bench_error($sformatf("%s: ch0 never held a stream at its last word with a grant behind it (offset %0d)",
                              what, offset));
        pg_stall_percent[0] = 0;
        continue;
      end

      // write over the open run, and pg let go
      stop_drain();
      @(negedge clk_core);
      fork
        write_next_page(0, page);
        begin
          repeat (offset) @(negedge clk_core);
          pg_stall_percent[0] = 0;
        end
      join
      drain_enable = 1;

      expect_run_closed(0, page, what, $sformatf("offset %0d", offset));
      wait_page_named(0, page, what);
      wait_range_started(0, what);
    end
    finish_scenario(1, what);
  endtask

  // (e) Sources 0 and 2 stream to channel 0 until NEXT_PAGE0 passes
  // LAST_PAGE0, with the statuses of channel 0 held, so that a request waits
  // at the range end over an open run. The host then writes NEXT_PAGE0 below
  // LAST_PAGE0. That write ends the range end but not the stop, so no
  // PROGRAM of the host's range may be offered until the four pages of the
  // replaced range have their statuses, which are let go some cycles later.
  localparam int STOPPED_RUN_PAGE  = 32'h34_0000;
  localparam int STOPPED_RUN_HOST  = 32'h33_0000;
  localparam int STOPPED_RUN_PAGES = 8;
  localparam int STOPPED_RUN_HOLD  = 300;

  task automatic next_page_stopped_run();
    string  what;
    int     open;
    longint start;
    longint offered;
    what = "next_page_write stopped_run";
    part_begin(8'hC4);
    pages_contiguous = 0;
    for (int index = 0; index < 2 * STOPPED_RUN_PAGES; index += 2) begin
      add_page(0, index, 0);
    end
    write_next_page(0, STOPPED_RUN_PAGE);
    host_write(last_page_register(0), STOPPED_RUN_PAGE + 3);
    status_hold[0] = 1;
    load_rows(0);
    drain_enable = 1;
    start_window(0);
    wait_page_named(0, STOPPED_RUN_PAGE, what);
    wait_irq_cause(IRQ_RANGE_END, 30000, what);
    wait_count(COUNT_CODEWORDS, 0, STOPPED_RUN_PAGES / 2, what);
    wait_count(COUNT_CODEWORDS, 2, STOPPED_RUN_PAGES / 2, what);
    wait_core(400);

    // four pages open and every codeword read
    open = open_programs(0);
    if (commands_program[0] != 4 || open != 4) begin
      bench_error($sformatf("%s: ch0 sent %0d PROGRAMs, %0d without status, at LAST_PAGE0 %06h, expected 4 and 4",
                            what, commands_program[0], open, STOPPED_RUN_PAGE + 3));
    end

    // write below LAST_PAGE0, statuses let go later
    stop_drain();
    start = core_cycle;
    fork
      write_next_page(0, STOPPED_RUN_HOST);
      begin
        expect_run_closed(0, STOPPED_RUN_HOST, what, "at the range end");
        offered = core_cycle - start;
      end
      begin
        wait_core(STOPPED_RUN_HOLD);
        status_hold[0] = 0;
      end
    join
    drain_enable = 1;
    $display("NOTE %s: PROGRAM of %06h offered %0d cycles after the write started, statuses let go after %0d",
             what, STOPPED_RUN_HOST, offered, STOPPED_RUN_HOLD);
    host_write(REG_IRQ_STATUS, 32'h1 << IRQ_RANGE_END);
    wait_page_named(0, STOPPED_RUN_HOST, what);
    wait_range_started(0, what);
    finish_scenario(1, what);
  endtask

  // ===========================================================================
  // SKIPPED pages across host writes of NEXT_PAGE
  // ===========================================================================

  // (a) Channel 2 programs six pages with their statuses held, and the host
  // writes NEXT_PAGE2. The six pages now belong to a replaced range, so the
  // channel must give no grant while they are open. The statuses of the
  // first three pages are then taken and the core is reset at once, so the
  // last three pages are cut, and their entry must name them and not pages
  // below the host's value.
  task automatic skipped_two_ranges();
    int     cut [$];
    longint start;
    part_begin(8'hE4);
    pages_contiguous = 0;
    for (int index = 2; index < 36; index += 4) begin
      add_page(0, index, 0);
    end
    write_next_page(2, 32'h54_2781);
    status_hold[2] = 1;
    load_rows(0);
    drain_enable = 1;
    start_window(0);
    wait_count(COUNT_PROGRAMS, 2, 6, "skipped_pages two_ranges");
    write_next_page(2, 32'h41_0000);
    wait_core(400);
    if (commands_program[2] != 6) begin
      bench_error($sformatf("skipped_pages two_ranges: %0d PROGRAMs on ch2 after the host wrote NEXT_PAGE2 with six pages open, expected no grant until they close",
                            commands_program[2] - 6));
    end
    for (int status = 1; status <= 3; status++) begin
      release_status(2, status);
    end
    start = core_cycle;
    while (entries_of(KIND_RELOCATED, 2, -1) < 3 && core_cycle - start < 4000) begin
      @(negedge clk_core);
    end
    pulse_core_reset();
    status_hold[2] = 0;
    repeat_allowed = 1;
    finish_scenario(0, "skipped_pages two_ranges");
    cut = '{32'h54_2784, 32'h54_2785, 32'h54_2786};
    expect_skipped_pages(2, cut, "skipped_pages two_ranges");
  endtask

  // One held status of the channel is offered, and taken as the given count
  task automatic release_status(input int channel, input int count);
    longint start;
    @(negedge clk_core);
    status_hold[channel] = 0;
    @(negedge clk_core);
    status_hold[channel] = 1;
    start = core_cycle;
    while (sts_taken[channel] < count && core_cycle - start < 2000) begin
      @(negedge clk_core);
    end
    if (sts_taken[channel] < count) begin
      bench_error($sformatf("skipped_pages: status %0d of ch%0d never taken", count, channel));
    end
  endtask

  // (b) Channel 1 streams its first page through a slow program port. The
  // host writes NEXT_PAGE1, so the next grant waits for that page to close
  // and takes the written value. Its PROGRAM is held on cmd while the host
  // writes NEXT_PAGE1 again, and VDD_CH then falls, so the page is cut in a
  // range that a write replaced and must be logged as itself.
  task automatic skipped_two_writes();
    longint start;
    part_begin(8'hE4);
    pages_contiguous = 0;
    for (int index = 1; index < 12; index += 4) begin
      add_page(0, index, 0);
    end
    write_next_page(1, 32'h6F_17A5);
    pg_stall_percent[1] = 80;
    load_rows(0);
    drain_enable = 1;
    start_window(0);
    wait_page_named(1, 32'h6F_17A5, "skipped_pages two_writes");
    write_next_page(1, 32'h61_0000);
    start = core_cycle;
    do begin
      @(negedge clk_core);
      command_hold[1] = !(cmd_valid[1] && cmd_data[1][39:36] == 4'h1);
    end while (!(cmd_valid[1] && cmd_data[1][39:36] == 4'h2) && core_cycle - start < 2000);
    if (!cmd_valid[1] || cmd_data[1][23:0] != 24'h61_0000) begin
      bench_error($sformatf("skipped_pages two_writes: ch1 offers %010h, expected the PROGRAM of 610000", cmd_data[1]));
    end
    host_write(next_page_register(1), 32'h62_0000);
    @(negedge clk_core);
    command_hold[1] = 0;
    wait_page_named(1, 32'h61_0000, "skipped_pages two_writes");
    host_next_page[1] = 32'h62_0000;
    if (sequencer_open_programs[1] != 1) begin
      bench_error($sformatf("skipped_pages two_writes: %0d PROGRAMs open on ch1 at the loss, expected page 610000 alone",
                            sequencer_open_programs[1]));
    end
    u_power.cut(3);
    wait_core(8);
    pg_stall_percent[1] = 0;
    finish_scenario(0, "skipped_pages two_writes");
    expect_skipped_pages(1, '{32'h61_0000}, "skipped_pages two_writes");
  endtask

  // (c) The log is full, a status of channel 1 waits for a log place and the
  // core is reset. The host writes NEXT_PAGE1 after the reset and then
  // drains the log.
  task automatic skipped_write_after_reset();
    longint      start;
    logic [31:0] count;
    int          held;
    part_begin(8'hE4);
    pages_contiguous = 0;
    for (int index = 0; index < 64; index += 4) begin
      add_page(0, index, 0);
    end
    add_page(0, 1, 0);
    program_delay[1] = 2500;
    write_next_page(1, 32'h77_9D46);
    load_rows(0);
    start_window(0);
    start = core_cycle;
    do begin
      wait_core(64);
      host_read(REG_LOG_COUNT, count);
    end while (count < 16 && core_cycle - start < 20000);

    // the status is taken and its outcome waits, or it waits at the port
    held = 0;
    start = core_cycle;
    while (sts_taken[1] == 0 && held < 50 && core_cycle - start < 8000) begin
      @(negedge clk_core);
      held = (sts_valid[1] && !sts_ready[1]) ? held + 1 : 0;
    end
    if (sts_taken[1] == 0 && held < 50) begin
      bench_error("skipped_pages write_after_reset: the status of ch1 page 779D46 never came");
    end
    wait_core(100);
    expect_register(REG_LOG_COUNT, 32'd16, 32'hFFFF_FFFF, "skipped_pages write_after_reset log still full");
    pulse_core_reset();
    program_delay[1] = 40;
    wait_core(16);
    write_next_page(1, 32'hA0_0000);
    drain_enable = 1;
    repeat_allowed = 1;
    finish_scenario(0, "skipped_pages write_after_reset");
    expect_skipped_pages(1, '{32'h77_9D46}, "skipped_pages write_after_reset");
  endtask

  // ===========================================================================
  // Cut grants at the program ports
  // ===========================================================================

  // A cut grant holds its channel until its abort word has been taken on pg.
  // Every PROGRAM that is not itself cancelled is therefore offered after
  // the abort words of a loss, never between them, and never names a page
  // that the sequencer still holds open.
  typedef struct {
    int     page;
    longint offered;
    longint accepted;
  } port_program_t;

  typedef struct {
    int     page;
    longint accepted;
    longint ended;
    bit     aborted;
  } port_ending_t;

  localparam int ENDINGS_KEPT = 8;

  port_program_t port_programs [4][$];
  port_ending_t  port_endings [4][$];
  longint        offer_start [4];
  int            losses_seen;
  int            abort_loss [4];
  int            programs_after_abort [4];
  int            page_after_abort [4];
  bit            pgood_watched;
  int            return_words;
  int            returns_done;

  function automatic void port_program_taken(input int channel);
    int page;
    page = int'(cmd_data[channel][23:0]);
    foreach (port_programs[channel][i]) begin
      if (port_programs[channel][i].page == page) begin
        bench_error($sformatf("ch%0d PROGRAM of page %06h accepted while the sequencer still holds the earlier PROGRAM of that page open, two open PROGRAMs of one page",
                              channel, page));
      end
    end
    if (abort_loss[channel] == losses_seen) begin
      programs_after_abort[channel]++;
      page_after_abort[channel] = page;
    end
    port_programs[channel].push_back('{page: page, offered: offer_start[channel], accepted: core_cycle});
  endfunction

  function automatic void port_program_ended(input int channel);
    port_program_t head;
    if (port_programs[channel].size() == 0) begin
      return;
    end
    head = port_programs[channel].pop_front();
    if (pg_abort[channel]) begin
      if (abort_loss[channel] == losses_seen && programs_after_abort[channel] != 0) begin
        bench_error($sformatf("ch%0d PROGRAM %06h came between two abort words of one loss, the second for page %06h",
                              channel, page_after_abort[channel], head.page));
      end
      abort_loss[channel] = losses_seen;
      programs_after_abort[channel] = 0;
    end else begin
      foreach (port_endings[channel][i]) begin
        if (port_endings[channel][i].aborted && port_endings[channel][i].accepted < head.offered
            && port_endings[channel][i].ended >= head.offered) begin
          bench_error($sformatf("ch%0d PROGRAM %06h was offered on cmd while the abort word of page %06h, a cut grant, still waited on pg",
                                channel, head.page, port_endings[channel][i].page));
        end
      end
    end
    port_endings[channel].push_back('{page: head.page, accepted: head.accepted, ended: core_cycle,
                                      aborted: pg_abort[channel]});
    if (port_endings[channel].size() > ENDINGS_KEPT) begin
      void'(port_endings[channel].pop_front());
    end
  endfunction

  initial begin
    losses_seen = 0;
    pgood_watched = 0;
    return_words = 0;
    returns_done = 0;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int c = 0; c < 4; c++) begin
        port_programs[c].delete();
        port_endings[c].delete();
      end
      offer_start = '{-1, -1, -1, -1};
      abort_loss = '{-1, -1, -1, -1};
      programs_after_abort = '{0, 0, 0, 0};
      return_words = 0;
    end else begin
      if (pgood_watched && !vdd_ch_pgood) begin
        losses_seen++;
      end
      for (int c = 0; c < 4; c++) begin
        if (cmd_valid[c] && cmd_data[c][39:36] == 4'h2 && offer_start[c] < 0) begin
          offer_start[c] = core_cycle;
        end
        if (cmd_valid[c] && cmd_ready[c] && cmd_data[c][39:36] == 4'h2) begin
          port_program_taken(c);
        end
        if (!cmd_valid[c] || cmd_ready[c]) begin
          offer_start[c] = -1;
        end
        if (pg_valid[c] && pg_ready[c] && pg_last[c]) begin
          port_program_ended(c);
        end
      end
      if (dec_rx_valid && dec_rx_ready) begin
        return_words++;
        if (dec_rx_last) begin
          return_words = 0;
          returns_done++;
        end
      end
    end
    pgood_watched = vdd_ch_pgood;
  end

  // Partition 0 streams onto channel 2 (TARGET_MAP C6), which takes a word
  // in about 30% of cycles around each loss. A decoder return is stopped
  // before its last word until stream A has the given number of words at pg
  // with the PROGRAM of grant B accepted behind it. The return then ends, so
  // the re-encoder asks for channel 2, and power-good falls some cycles
  // later. At 70 words the top holds A's last word and B's word 0 is in the
  // program port, so B alone is cut, and the loss comes one to four cycles
  // after the return ends, as the re-encoder's request reaches the channel.
  // At 40 words A is cut as well, and the loss comes 7 to 12 cycles after
  // the return, as the re-encoded PROGRAM could reach cmd between the two
  // abort words.
  localparam int RELEASE_WORDS  = 70;
  localparam int BOTH_CUT_WORDS = 40;
  localparam int RELEASE_PAGES  = 36;

  task automatic cut_at_return(input int delay, input int words, inout int reached);
    string  what;
    int     open_programs;
    int     head_words;
    int     records;
    int     aborts_before;
    int     returns_before;
    bit     found;
    longint start;
    what = $sformatf("cut_grant_release delay %0d at word %0d", delay, words);
    pg_stall_percent[2] = 70;

    // a return held before its last word
    decoder_gap_percent = 0;
    start = core_cycle;
    found = 0;
    while (!found && core_cycle - start < 8000) begin
      @(negedge clk_core);
      found = return_words == 62 && dec_rx_valid;
    end
    decoder_gap_percent = 100;
    if (!found) begin
      bench_error($sformatf("%s: no decoder return reached its last word", what));
      return;
    end

    // stream A far enough, with the PROGRAM of B accepted behind it
    start = core_cycle;
    found = 0;
    while (!found && core_cycle - start < 8000) begin
      @(negedge clk_core);
      found = sequencer_open_programs[2] == 2 && sequencer_program_words[2] >= words
              && sequencer_stream_source[2] >= 0 && !bad_source.exists(sequencer_stream_source[2]);
    end
    if (!found) begin
      bench_error($sformatf("%s: channel 2 never held a partition stream with a PROGRAM behind it", what));
      decoder_gap_percent = 0;
      return;
    end

    // last word of the return, then the loss
    returns_before = returns_done;
    decoder_gap_percent = 0;
    while (returns_done == returns_before) begin
      @(negedge clk_core);
    end
    decoder_gap_percent = 100;
    repeat (delay - 1) @(posedge clk_core);
    @(negedge clk_core);
    open_programs = sequencer_open_programs[2];
    head_words = sequencer_program_words[2];
    records = programs.size();
    aborts_before = pg_aborts[2];
    u_power.cut(3);
    @(posedge clk_core);
    $display("NOTE %s: loss at cycle %0d, ch2 %0d PROGRAMs open, %0d words of the oldest at pg", what, core_cycle,
             open_programs, head_words);
    wait_core(8);
    wait_status_bit(STATUS_POWERED, 1, 4000, what);
    pg_stall_percent[2] = 0;
    decoder_gap_percent = 0;

    // the cut grant ended with an abort word and the re-encoder programmed channel 2 after it
    found = 0;
    for (int i = records; i < programs.size(); i++) begin
      if (programs[i].channel == 2 && programs[i].source >= 0 && bad_source.exists(programs[i].source)) begin
        found = 1;
      end
    end
    if (open_programs != 0 && pg_aborts[2] != aborts_before && found) begin
      reached++;
    end else begin
      $display("NOTE %s: case not reached, %0d PROGRAMs open at the loss, %0d abort words, re-encoded PROGRAM %0d",
               what, open_programs, pg_aborts[2] - aborts_before, found);
    end
  endtask

  task automatic cut_grant_release();
    int reached;
    int trials;
    part_begin(8'hC6);
    for (int index = 0; index < 4 * RELEASE_PAGES; index += 4) begin
      add_page(0, index, (index / 4) % 3 == 1);
    end
    load_rows(0);
    drain_enable = 1;
    start_window(0);
    reached = 0;
    trials = 0;
    for (int delay = 1; delay <= 4; delay++) begin
      cut_at_return(delay, RELEASE_WORDS, reached);
      trials++;
    end
    for (int delay = 7; delay <= 12; delay++) begin
      cut_at_return(delay, BOTH_CUT_WORDS, reached);
      trials++;
    end
    decoder_gap_percent = 0;
    pg_stall_percent[2] = 0;
    finish_scenario(0, "cut_grant_release");
    $display("NOTE cut_grant_release: %0d of %0d losses cut a channel 2 grant as the re-encoder asked", reached, trials);
    if (reached != trials) begin
      bench_error($sformatf("cut_grant_release: %0d of %0d losses reached the case", reached, trials));
    end
  endtask

  // ===========================================================================
  // Reset handover
  // ===========================================================================

  // A core reset ends as a reset of clk_cfg alone begins. rst_cfg_n falls
  // lead ns before a clk_cfg edge and rst_core_n rises HANDOVER_GAP_NS after
  // it, so the pins are low together for far less than a clk_cfg cycle, and
  // the edge lies inside that gap for leads between 0 and HANDOVER_GAP_NS.
  // Each domain is reset alone, so the retained registers must keep their
  // values. Power-good is held low across the resets, so that no page is in
  // flight and the log gains no SKIPPED entry.
  localparam real HANDOVER_GAP_NS = 1.0;
  localparam int  HANDOVER_PAGES  = 4;

  typedef struct {
    logic [15:0] address;
    logic [31:0] mask;
    string       name;
  } retained_register_t;

  retained_register_t retained_registers [$];

  function automatic void list_retained_registers();
    retained_registers.delete();
    retained_registers.push_back('{REG_SRC_BASE0, 32'hFFFF_FFFF, "SRC_BASE0"});
    retained_registers.push_back('{REG_SRC_BASE1, 32'hFFFF_FFFF, "SRC_BASE1"});
    retained_registers.push_back('{REG_TARGET_MAP, 32'hFFFF_FFFF, "TARGET_MAP"});
    for (int t = 0; t < 4; t++) begin
      retained_registers.push_back('{next_page_register(t), 32'hFFFF_FFFF, $sformatf("NEXT_PAGE%0d", t)});
      retained_registers.push_back('{last_page_register(t), 32'hFFFF_FFFF, $sformatf("LAST_PAGE%0d", t)});
    end
    retained_registers.push_back('{REG_LOG_COUNT, 32'hFFFF_FFFF, "LOG_COUNT"});
    retained_registers.push_back('{REG_LOG_DATA0, 32'hFFFF_FFFF, "LOG_DATA0"});
    retained_registers.push_back('{REG_LOG_DATA1, 32'hFFFF_FFFF, "LOG_DATA1"});
    retained_registers.push_back('{REG_STATUS, 32'h0000_003F, "STATUS window bits"});
  endfunction

  // One handover, with the retained registers read before and after it.
  // It fails when a register lost its value.
  task automatic handover_step(input real lead, output bit lost_state);
    string       what;
    string       lost;
    logic [31:0] kept [$];
    logic [31:0] data;
    what = $sformatf("reset_handover, rst_cfg_n falling %0.2f ns before a clk_cfg edge", lead);
    foreach (retained_registers[i]) begin
      host_read(retained_registers[i].address, data);
      kept.push_back(data);
    end

    // the handover
    @(posedge clk_cfg);
    #(period_ns * 0.4);
    rst_core_n = 0;
    repeat (4) @(posedge clk_cfg);
    #(2.0 * period_ns - lead);
    rst_cfg_n = 0;
    #(HANDOVER_GAP_NS);
    rst_core_n = 1;
    repeat (5) @(posedge clk_cfg);
    #(period_ns * 0.3);
    rst_cfg_n = 1;
    wait_core(16);

    lost = "";
    foreach (retained_registers[i]) begin
      host_read(retained_registers[i].address, data);
      if ((data & retained_registers[i].mask) != (kept[i] & retained_registers[i].mask)) begin
        lost = {lost, $sformatf(" %s %08h (was %08h)", retained_registers[i].name,
                                data & retained_registers[i].mask, kept[i] & retained_registers[i].mask)};
      end
    end
    lost_state = lost != "";
    if (lost_state) begin
      bench_error($sformatf("%s: a core reset and a clk_cfg reset, low together for %0.2f ns, cleared retained state:%s",
                            what, HANDOVER_GAP_NS, lost));
    end
    expect_register(REG_STATUS, 32'h0000_0040, 32'h0000_0040, {what, " STATUS.PAUSED"});
  endtask

  // A first window leaves its entries in the log, one window is then active
  // and one queued, waiting for power-good, while the handovers come. The
  // windows must go on from the kept state after the last.
  task automatic reset_handover();
    real leads [3];
    bit  lost_state;
    part_begin(8'h93);
    list_retained_registers();
    for (int t = 0; t < 4; t++) begin
      host_write(last_page_register(t), next_page_base[t] + 32'h0F00 + 32'(t));
    end

    // entries left in the log
    for (int index = 0; index < HANDOVER_PAGES; index++) begin
      add_page(0, index, 0);
    end
    load_rows(0);
    start_window(0);
    wait_irq_cause(IRQ_WINDOW_DONE, 20000, "reset_handover");
    wait_power_off(3000, "reset_handover");

    // windows waiting for power-good
    bitmap_image[0] = '{default: 32'h0};
    for (int index = 0; index < HANDOVER_PAGES; index++) begin
      add_page(0, HANDOVER_PAGES + index, 0);
      add_page(1, index, 0);
    end
    load_rows(0);
    load_rows(1);
    u_power.cut(1000000);
    start_window(0);
    start_window(1);
    wait_core(40);

    // A lost state leaves nothing for the next handover to check
    leads = '{0.9, 0.5, 0.1};
    foreach (leads[i]) begin
      handover_step(leads[i], lost_state);
      if (lost_state) begin
        u_power.cut(0);
        return;
      end
    end

    u_power.cut(0);
    host_write(REG_IRQ_STATUS, IRQ_ALL);
    host_write(REG_IRQ_ENABLE, IRQ_ALL);
    drain_enable = 1;
    host_write(REG_CTRL, CTRL_RESUME);
    finish_scenario(1, "reset_handover");
  endtask

  // ===========================================================================
  // Bench state and sequence
  // ===========================================================================

  task automatic bench_init();
    error_count = 0;
    core_cycle = 0;
    pages.delete();
    page_lookup.delete();
    log_entries.delete();
    bitmap_image = '{default: '{default: 32'h0}};
    commands_read = '{0, 0, 0, 0};
    commands_program = '{0, 0, 0, 0};
    pg_aborts = '{0, 0, 0, 0};
    four_status_cycles = 0;
    pgood_seen = 0;
    pgood_rise_cycle = 0;
    first_command_cycle = 0;
    status_blocked_cycles = 0;
    core_reset_edges = 0;
    cfg_reset_edges = 0;
    held_pending = '{default: 0};
    held_payload = '{default: '0};
    flash_data.delete();
    flash_state.delete();
    bad_source.delete();
    decode_fail.delete();
    program_fail_budget.delete();
    slow_program_extra.delete();
    failing_target.delete();
    decode_count.delete();
    reads_issued.delete();
    programs.delete();
    unseen_pages.delete();
    expected_next_page = '{0, 0, 0, 0};
    page_resync = '{1, 1, 1, 1};
    program_floor = '{0, 0, 0, 0};
    floor_resync = '{1, 1, 1, 1};
    abort_first = '{-1, -1, -1, -1};
    host_next_page = '{-1, -1, -1, -1};
    range_first_page = '{-1, -1, -1, -1};
    next_page_replaced = '{-1, -1, -1, -1};
    pages_contiguous = 1;
    program_delay = '{40, 40, 40, 40};
    read_latency = '{4, 4, 4, 4};
    pg_stall_percent = '{0, 0, 0, 0};
    cmd_stall_percent = '{0, 0, 0, 0};
    rd_stall_percent = '{0, 0, 0, 0};
    decoder_delay = 60;
    decoder_stall_percent = 0;
    decoder_burst = 0;
    decoder_gap_percent = 0;
    decoder_reorder = 0;
    status_hold = '{0, 0, 0, 0};
    command_hold = '{0, 0, 0, 0};
    for (int c = 0; c < 4; c++) begin
      injected_status[c].delete();
      read_order[c].delete();
    end
    repeat_allowed = 0;
    rd_wait = '{0, 0, 0, 0};
    sts_taken = '{0, 0, 0, 0};
    rows_loaded = '{0, 0};
    rd_busy_cycles = '{0, 0, 0, 0};
    rd_codewords = '{0, 0, 0, 0};
    rd_first_cycle = '{-1, -1, -1, -1};
    rd_last_cycle = '{0, 0, 0, 0};
    rd_pending_words = '{0, 0, 0, 0};
    loss_watch = '{0, 0, 0, 0};
    sequencer_status_waiting = '{0, 0, 0, 0};
    sequencer_read_word = '{0, 0, 0, 0};
    sequencer_program_words = '{0, 0, 0, 0};
    sequencer_open_programs = '{0, 0, 0, 0};
    sequencer_stream_source = '{-1, -1, -1, -1};
    decoder_open_words = 0;
    decoder_receive_words = 0;
    for (int c = 0; c < 4; c++) begin
      rd_codeword_end[c].delete();
      pg_codeword_end[c].delete();
    end
    grant_count = '{0, 0, 0, 0};
    queued_grants = '{0, 0, 0, 0};
    decoder_behind_channel = 0;
    channel_behind_decoder = 0;
    channel_end_cycle = '{-1000, -1000, -1000, -1000};
    pgood_before = 0;
    decoder_received = 0;
    decoder_aborted = 0;
    decoder_failed = 0;
    failed_returns.delete();
  endtask

  // Statuses taken in one cycle on all four channels
  always @(posedge clk_core) begin
    if (rst_core_n && sts_valid[0] && sts_ready[0] && sts_valid[1] && sts_ready[1]
        && sts_valid[2] && sts_ready[2] && sts_valid[3] && sts_ready[3]) begin
      four_status_cycles++;
    end
  end

  int watchdog_cycles;

  initial begin : watchdog
    watchdog_cycles = 100000;
    forever begin
      @(posedge clk_core);
      if (core_cycle > longint'(watchdog_cycles)) begin
        bench_error($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
        finish_bench();
      end
      if (error_count > 40) begin
        $display("BENCH ERROR: too many errors, stopping");
        finish_bench();
      end
    end
  end

  task automatic finish_bench();
    $display("NOTE run %s ended at %0t", test_name, $time);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin : main
    test_mode  = 0;
    scan_en    = 0;
    scan_in    = '0;
    rst_core_n = 0;
    rst_cfg_n  = 0;
    bench_init();
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("bist_fail=%h", bist_fail_mask)) begin
      bist_fail_mask = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    case (test_name)
      "workload":    run_workload();
      "core_reset":  run_core_reset();
      "cfg_reset":   run_cfg_reset();
      "power_loss":  run_power_loss();
      "failures":    run_failures();
      "long_clear":  run_long_clear();
      "bist":        run_bist();
      "bitmap_race": run_bitmap_race();
      "registers":   run_registers();
      "range_end":   run_range_end();
      "replay":      run_replay();
      default:       bench_error($sformatf("unknown run %s", test_name));
    endcase
    finish_bench();
  end

endmodule
