// =============================================================================
// cre_top.sv
// Copyback relocation engine top level
// =============================================================================

module cre_top (
  // Clocks, resets and test
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // The top's own chains on scan_in[19:16] are stitched by scan insertion
  input  logic [19:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0] scan_out,

  // Channel 0
  input  logic [63:0] ch0_rd_data,
  input  logic        ch0_rd_valid,
  output logic        ch0_rd_ready,
  output logic [63:0] ch0_pg_data,
  output logic        ch0_pg_valid,
  input  logic        ch0_pg_ready,
  output logic        ch0_pg_last,
  output logic        ch0_pg_abort,
  output logic [39:0] ch0_cmd_data,
  output logic        ch0_cmd_valid,
  input  logic        ch0_cmd_ready,
  input  logic [39:0] ch0_sts_data,
  input  logic        ch0_sts_valid,
  output logic        ch0_sts_ready,
  // Channel 1
  input  logic [63:0] ch1_rd_data,
  input  logic        ch1_rd_valid,
  output logic        ch1_rd_ready,
  output logic [63:0] ch1_pg_data,
  output logic        ch1_pg_valid,
  input  logic        ch1_pg_ready,
  output logic        ch1_pg_last,
  output logic        ch1_pg_abort,
  output logic [39:0] ch1_cmd_data,
  output logic        ch1_cmd_valid,
  input  logic        ch1_cmd_ready,
  input  logic [39:0] ch1_sts_data,
  input  logic        ch1_sts_valid,
  output logic        ch1_sts_ready,
  // Channel 2
  input  logic [63:0] ch2_rd_data,
  input  logic        ch2_rd_valid,
  output logic        ch2_rd_ready,
  output logic [63:0] ch2_pg_data,
  output logic        ch2_pg_valid,
  input  logic        ch2_pg_ready,
  output logic        ch2_pg_last,
  output logic        ch2_pg_abort,
  output logic [39:0] ch2_cmd_data,
  output logic        ch2_cmd_valid,
  input  logic        ch2_cmd_ready,
  input  logic [39:0] ch2_sts_data,
  input  logic        ch2_sts_valid,
  output logic        ch2_sts_ready,
  // Channel 3
  input  logic [63:0] ch3_rd_data,
  input  logic        ch3_rd_valid,
  output logic        ch3_rd_ready,
  output logic [63:0] ch3_pg_data,
  output logic        ch3_pg_valid,
  input  logic        ch3_pg_ready,
  output logic        ch3_pg_last,
  output logic        ch3_pg_abort,
  output logic [39:0] ch3_cmd_data,
  output logic        ch3_cmd_valid,
  input  logic        ch3_cmd_ready,
  input  logic [39:0] ch3_sts_data,
  input  logic        ch3_sts_valid,
  output logic        ch3_sts_ready,

  // Decoder link
  output logic [63:0] dec_tx_data,
  output logic        dec_tx_valid,
  input  logic        dec_tx_ready,
  output logic        dec_tx_last,
  output logic        dec_tx_abort,
  output logic [5:0]  dec_tx_tag,
  input  logic [63:0] dec_rx_data,
  input  logic        dec_rx_valid,
  output logic        dec_rx_ready,
  input  logic        dec_rx_last,
  input  logic [5:0]  dec_rx_tag,
  input  logic        dec_rx_fail,

  // AXI4-Lite
  input  logic [15:0] s_axi_awaddr,
  // verilator lint_off UNUSEDSIGNAL
  // Protection types are ignored
  input  logic [2:0]  s_axi_awprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  s_axi_arprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  // Power
  output logic        vdd_ch_req,
  input  logic        vdd_ch_pgood
);

  // ===========================================================================
  // Declarations
  // ===========================================================================

  // Channel ports, channel t at [Wt+W-1:Wt]
  logic [255:0] rd_data;
  logic [3:0]   rd_valid;
  logic [3:0]   rd_ready;
  logic [255:0] pg_data;
  logic [3:0]   pg_valid;
  logic [3:0]   pg_ready;
  logic [3:0]   pg_last;
  logic [3:0]   pg_abort;
  logic [159:0] cmd_data;
  logic [3:0]   cmd_valid;
  logic [3:0]   cmd_ready;
  logic [159:0] sts_data;
  logic [3:0]   sts_valid;
  logic [3:0]   sts_ready;

  // Resets
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         retained_rst_n;
  logic         retained_released_q;
  logic         core_released_q;
  logic         core_in_reset;
  logic         cfg_in_reset;

  // Configuration side
  logic         walk_valid;
  logic         walk_bitmap;
  logic         window_stop;
  logic [2:0]   window_paused;
  logic         window_active;
  logic         bitmap_done_req;
  logic         bitmap_done_ack;
  logic [47:0]  src_base;
  logic [7:0]   target_map;
  logic [95:0]  next_page;
  logic [3:0]   next_epoch;
  logic [3:0]   range_end;
  logic         outcome_req;
  logic         outcome_ack;
  logic         outcome_done;
  logic         outcome_log;
  logic [63:0]  outcome_entry;
  logic [3:0]   alloc_req;
  logic [3:0]   alloc_ack;
  logic [3:0]   alloc_return;
  logic [3:0]   alloc_epoch;
  logic         status_ignored;
  logic         status_ignored_ack;
  logic         table_empty;
  logic         bmp_req;
  logic         bmp_ack;
  logic         bmp_write;
  logic         bmp_sel;
  logic [7:0]   bmp_row;
  logic [31:0]  bmp_wdata;
  logic [31:0]  bmp_rdata;
  logic         bist_start_req;
  logic         bist_start_ack;
  logic [31:0]  bist_status;
  logic         bist_event_req;
  logic         bist_event_ack;
  logic         power_loss_req;
  logic         power_loss_ack;

  // Power
  logic         power_request;
  logic         window_done;
  logic         bist_power_request;
  logic         powered;
  logic         powered_copy;
  logic         power_loss;
  logic         power_loss_copy;
  logic         power_loss_sched;
  logic         open_next;
  logic         isolate_n;
  logic [3:0]   idle_isolate_n;
  logic [3:0]   partition_rst_n;
  logic [3:0]   partition_clk_en;
  logic [3:0]   partition_clk;

  // BIST
  logic         bist_run;
  logic [10:0]  bist_done;
  logic [10:0]  bist_pass;

  // Partition side, after the clamps
  logic [3:0]   part_rd_ready;
  logic [3:0]   part_desc_ready;
  logic [3:0]   part_req_valid;
  logic [11:0]  part_req_dest;
  logic [23:0]  part_req_tag;
  logic [255:0] part_ob_data;
  logic [3:0]   part_ob_valid;
  logic [3:0]   part_ob_last;
  logic [3:0]   part_idle;

  // Top side, before the clamps
  logic [3:0]   desc_valid;
  logic [23:0]  desc_tag;
  logic [95:0]  desc_src_page;
  logic [7:0]   desc_target;
  logic [3:0]   gnt_valid;
  logic [95:0]  gnt_page;
  logic [3:0]   ob_ready;

  // Core units
  logic [3:0]   read_cmd_valid;
  logic [3:0]   read_cmd_ready;
  logic [159:0] read_cmd_data;
  logic [3:0]   program_issued;
  logic [23:0]  program_tag;
  logic         decode_issued;
  logic [5:0]   decode_tag;
  logic         encode_started;
  logic [5:0]   encode_tag;
  logic         decode_failed;
  logic [5:0]   decode_failed_tag;
  logic         target_lookup_valid;
  logic [5:0]   target_lookup_tag;
  logic         target_lookup_taken;
  logic [1:0]   target_lookup_channel;
  logic [3:0]   owed_clear;
  logic [3:0]   discard_ready;

  logic [3:0]   dec_request;
  logic [23:0]  dec_request_tag;
  logic [3:0]   dec_grant;
  logic [3:0]   dec_word_valid;
  logic [255:0] dec_word_data;
  logic [3:0]   dec_word_last;
  logic [3:0]   dec_ready;
  logic [3:0]   source_closed;
  logic [3:0]   dec_source_head;

  logic [3:0]   reenc_req_valid;
  logic [23:0]  reenc_req_tag;
  logic         reenc_gnt_valid;
  logic [23:0]  reenc_gnt_page;
  logic [5:0]   reenc_gnt_tag;
  logic         reenc_valid;
  logic         reenc_ready;
  logic [63:0]  reenc_data;
  logic         reenc_last;

  // Channel 0 ports
  assign rd_data[64*0 +: 64]  = ch0_rd_data;
  assign rd_valid[0]          = ch0_rd_valid;
  assign ch0_rd_ready         = rd_ready[0];
  assign ch0_pg_data          = pg_data[64*0 +: 64];
  assign ch0_pg_valid         = pg_valid[0];
  assign pg_ready[0]          = ch0_pg_ready;
  assign ch0_pg_last          = pg_last[0];
  assign ch0_pg_abort         = pg_abort[0];
  assign ch0_cmd_data         = cmd_data[40*0 +: 40];
  assign ch0_cmd_valid        = cmd_valid[0];
  assign cmd_ready[0]         = ch0_cmd_ready;
  assign sts_data[40*0 +: 40] = ch0_sts_data;
  assign sts_valid[0]         = ch0_sts_valid;
  assign ch0_sts_ready        = sts_ready[0];
  // Channel 1 ports
  assign rd_data[64*1 +: 64]  = ch1_rd_data;
  assign rd_valid[1]          = ch1_rd_valid;
  assign ch1_rd_ready         = rd_ready[1];
  assign ch1_pg_data          = pg_data[64*1 +: 64];
  assign ch1_pg_valid         = pg_valid[1];
  assign pg_ready[1]          = ch1_pg_ready;
  assign ch1_pg_last          = pg_last[1];
  assign ch1_pg_abort         = pg_abort[1];
  assign ch1_cmd_data         = cmd_data[40*1 +: 40];
  assign ch1_cmd_valid        = cmd_valid[1];
  assign cmd_ready[1]         = ch1_cmd_ready;
  assign sts_data[40*1 +: 40] = ch1_sts_data;
  assign sts_valid[1]         = ch1_sts_valid;
  assign ch1_sts_ready        = sts_ready[1];
  // Channel 2 ports
  assign rd_data[64*2 +: 64]  = ch2_rd_data;
  assign rd_valid[2]          = ch2_rd_valid;
  assign ch2_rd_ready         = rd_ready[2];
  assign ch2_pg_data          = pg_data[64*2 +: 64];
  assign ch2_pg_valid         = pg_valid[2];
  assign pg_ready[2]          = ch2_pg_ready;
  assign ch2_pg_last          = pg_last[2];
  assign ch2_pg_abort         = pg_abort[2];
  assign ch2_cmd_data         = cmd_data[40*2 +: 40];
  assign ch2_cmd_valid        = cmd_valid[2];
  assign cmd_ready[2]         = ch2_cmd_ready;
  assign sts_data[40*2 +: 40] = ch2_sts_data;
  assign sts_valid[2]         = ch2_sts_valid;
  assign ch2_sts_ready        = sts_ready[2];
  // Channel 3 ports
  assign rd_data[64*3 +: 64]  = ch3_rd_data;
  assign rd_valid[3]          = ch3_rd_valid;
  assign ch3_rd_ready         = rd_ready[3];
  assign ch3_pg_data          = pg_data[64*3 +: 64];
  assign ch3_pg_valid         = pg_valid[3];
  assign pg_ready[3]          = ch3_pg_ready;
  assign ch3_pg_last          = pg_last[3];
  assign ch3_pg_abort         = pg_abort[3];
  assign ch3_cmd_data         = cmd_data[40*3 +: 40];
  assign ch3_cmd_valid        = cmd_valid[3];
  assign cmd_ready[3]         = ch3_cmd_ready;
  assign sts_data[40*3 +: 40] = ch3_sts_data;
  assign sts_valid[3]         = ch3_sts_valid;
  assign ch3_sts_ready        = sts_ready[3];
  // ===========================================================================
  // Resets
  // ===========================================================================

  cre_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  cre_reset_sync u_cfg_reset_sync (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .test_mode  (test_mode),
    .sync_rst_n (cfg_rst_n)
  );

  // Retained reset
  // A clk_cfg register takes both synchronized resets, so no gate sees the raw
  // pins, and a core reset that ends as a clk_cfg reset begins cannot pulse
  // it. It asserts at the first clk_cfg edge that finds both asserted, and
  // releases at the first that finds either released, no later than the
  // first clk_cfg register that the host can write.
  always_ff @(posedge clk_cfg) begin
    retained_released_q <= core_rst_n | cfg_rst_n;
  end

  assign retained_rst_n = test_mode ? (core_rst_n | cfg_rst_n) : retained_released_q;

  // Core reset as data for clk_cfg
  // Only the clk_cfg units read this register, so it is placed beside them and
  // their paths from it take a clk_cfg period, with the core reset tree off
  // them. It asserts with the synchronized reset and releases at the next
  // clk_cfg edge.
  always_ff @(posedge clk_cfg or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_released_q <= 1'b0;
    end else begin
      core_released_q <= 1'b1;
    end
  end

  assign core_in_reset = ~core_released_q;

  // ===========================================================================
  // Registers
  // ===========================================================================

  cre_axi_regs u_axi_regs (
    .clk_cfg            (clk_cfg),
    .rst_cfg_n          (cfg_rst_n),
    .rst_retained_n     (retained_rst_n),
    .scan_en            (scan_en),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .irq                (irq),
    .walk_valid         (walk_valid),
    .walk_bitmap        (walk_bitmap),
    .window_stop        (window_stop),
    .window_paused      (window_paused),
    .window_active      (window_active),
    .bitmap_done_req    (bitmap_done_req),
    .bitmap_done_ack    (bitmap_done_ack),
    .src_base           (src_base),
    .target_map         (target_map),
    .next_page          (next_page),
    .next_epoch         (next_epoch),
    .range_end          (range_end),
    .outcome_req        (outcome_req),
    .outcome_ack        (outcome_ack),
    .outcome_done       (outcome_done),
    .outcome_log        (outcome_log),
    .outcome_entry      (outcome_entry),
    .alloc_req          (alloc_req),
    .alloc_ack          (alloc_ack),
    .alloc_return       (alloc_return),
    .alloc_epoch        (alloc_epoch),
    .status_ignored     (status_ignored),
    .status_ignored_ack (status_ignored_ack),
    .bmp_req            (bmp_req),
    .bmp_ack            (bmp_ack),
    .bmp_write          (bmp_write),
    .bmp_sel            (bmp_sel),
    .bmp_row            (bmp_row),
    .bmp_wdata          (bmp_wdata),
    .bmp_rdata          (bmp_rdata),
    .bist_start_req     (bist_start_req),
    .bist_start_ack     (bist_start_ack),
    .bist_status        (bist_status),
    .bist_event_req     (bist_event_req),
    .bist_event_ack     (bist_event_ack),
    .powered            (powered),
    .power_loss_req     (power_loss_req),
    .power_loss_ack     (power_loss_ack),
    .core_in_reset      (core_in_reset),
    .cfg_in_reset       (cfg_in_reset)
  );

  // ===========================================================================
  // Power and BIST
  // ===========================================================================

  cre_pwrseq u_pwrseq (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .rst_core_pin_n     (rst_core_n),
    .test_mode          (test_mode),
    .vdd_ch_req         (vdd_ch_req),
    .vdd_ch_pgood       (vdd_ch_pgood),
    .power_request      (power_request),
    .window_done        (window_done),
    .bist_power_request (bist_power_request),
    .partition_idle     (part_idle),
    .powered            (powered),
    .powered_copy       (powered_copy),
    .power_loss         (power_loss),
    .power_loss_copy    (power_loss_copy),
    .power_loss_sched   (power_loss_sched),
    .open_next          (open_next),
    .isolate_n          (isolate_n),
    .idle_isolate_n     (idle_isolate_n),
    .partition_rst_n    (partition_rst_n),
    .partition_clk_en   (partition_clk_en),
    .power_loss_req     (power_loss_req),
    .power_loss_ack     (power_loss_ack)
  );

  cre_bist_ctrl u_bist_ctrl (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .cfg_in_reset       (cfg_in_reset),
    .bist_start_req     (bist_start_req),
    .bist_start_ack     (bist_start_ack),
    .window_active      (window_active),
    .table_empty        (table_empty),
    .bist_power_request (bist_power_request),
    .powered            (powered),
    .power_loss         (power_loss),
    .bist_run           (bist_run),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_status        (bist_status),
    .bist_event_req     (bist_event_req),
    .bist_event_ack     (bist_event_ack)
  );

  // ===========================================================================
  // Channel partitions
  // ===========================================================================

  for (genvar i = 0; i < 4; i++) begin : g_partition
    logic [63:0] rd_data_in;
    logic        rd_valid_in;
    logic        desc_valid_in;
    logic [5:0]  desc_tag_in;
    logic [23:0] desc_src_page_in;
    logic [1:0]  desc_target_in;
    logic        gnt_valid_in;
    logic [23:0] gnt_page_in;
    logic        ob_ready_in;
    logic        bist_run_in;
    logic        scan_en_in;
    logic        test_mode_in;
    logic [3:0]  scan_in_in;

    logic        rd_ready_out;
    logic        desc_ready_out;
    logic        req_valid_out;
    logic [2:0]  req_dest_out;
    logic [5:0]  req_tag_out;
    logic [63:0] ob_data_out;
    logic        ob_valid_out;
    logic        ob_last_out;
    logic        idle_out;
    logic [1:0]  bist_done_out;
    logic [1:0]  bist_pass_out;
    logic [3:0]  scan_out_out;
    logic [3:0]  scan_out_clamped;

    // Inputs clamped to 0 while the partition is off, so that no input
    // drives an unpowered partition; test mode holds the clamps open.
    cre_clamp #(
      .WIDTH (131)
    ) u_input_clamp (
      .data_in  ({rd_data[64*i +: 64], rd_valid[i], desc_valid[i], desc_tag[6*i +: 6],
                  desc_src_page[24*i +: 24], desc_target[2*i +: 2], gnt_valid[i],
                  gnt_page[24*i +: 24], ob_ready[i], bist_run, scan_en, test_mode,
                  scan_in[4*i +: 4]}),
      .enable   (isolate_n),
      .data_out ({rd_data_in, rd_valid_in, desc_valid_in, desc_tag_in, desc_src_page_in,
                  desc_target_in, gnt_valid_in, gnt_page_in, ob_ready_in, bist_run_in,
                  scan_en_in, test_mode_in, scan_in_in})
    );

    cre_clock_gate u_clock_gate (
      .clk       (clk_core),
      .enable    (partition_clk_en[i]),
      .scan_en   (scan_en),
      .gated_clk (partition_clk[i])
    );

    // The verdict port is left open: the request carries the destination.
    /* verilator lint_off PINCONNECTEMPTY */
    cre_channel u_channel (
      .clk_core      (partition_clk[i]),
      .rst_core_n    (partition_rst_n[i]),
      .rd_data       (rd_data_in),
      .rd_valid      (rd_valid_in),
      .rd_ready      (rd_ready_out),
      .desc_valid    (desc_valid_in),
      .desc_ready    (desc_ready_out),
      .desc_tag      (desc_tag_in),
      .desc_src_page (desc_src_page_in),
      .desc_target   (desc_target_in),
      .vd_valid      (),
      .vd_clean      (),
      .vd_tag        (),
      .req_valid     (req_valid_out),
      .req_dest      (req_dest_out),
      .req_tag       (req_tag_out),
      .gnt_valid     (gnt_valid_in),
      .gnt_page      (gnt_page_in),
      .ob_data       (ob_data_out),
      .ob_valid      (ob_valid_out),
      .ob_ready      (ob_ready_in),
      .ob_last       (ob_last_out),
      .idle          (idle_out),
      .bist_run      (bist_run_in),
      .bist_done     (bist_done_out),
      .bist_pass     (bist_pass_out),
      .scan_en       (scan_en_in),
      .test_mode     (test_mode_in),
      .scan_in       (scan_in_in),
      .scan_out      (scan_out_out)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Outputs clamped before they reach always-on logic
    cre_clamp #(
      .WIDTH (86)
    ) u_output_clamp (
      .data_in  ({rd_ready_out, desc_ready_out, req_valid_out, req_dest_out, req_tag_out,
                  ob_data_out, ob_valid_out, ob_last_out, bist_done_out, bist_pass_out,
                  scan_out_out}),
      .enable   (isolate_n),
      .data_out ({part_rd_ready[i], part_desc_ready[i], part_req_valid[i],
                  part_req_dest[3*i +: 3], part_req_tag[6*i +: 6], part_ob_data[64*i +: 64],
                  part_ob_valid[i], part_ob_last[i], bist_done[2*i +: 2],
                  bist_pass[2*i +: 2], scan_out_clamped})
    );

    // The idle bit feeds only the power sequencer, and a copy of its
    // isolation register placed beside this clamp closes it, so the isolate_n
    // tree stays off its path.
    cre_clamp #(
      .WIDTH (1)
    ) u_idle_clamp (
      .data_in  (idle_out),
      .enable   (idle_isolate_n[i]),
      .data_out (part_idle[i])
    );

    // A chain may end on a flop without reset, so its port is held low in
    // operation to keep an unknown off the top's outputs.
    assign scan_out[4*i +: 4] = scan_out_clamped & {4{test_mode}};

    // Read words owed after a VDD_CH loss are taken and dropped here
    cre_owed_words u_owed_words (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .power_loss    (power_loss),
      .powered       (powered),
      .cmd_valid     (cmd_valid[i]),
      .cmd_ready     (cmd_ready[i]),
      .cmd_opcode    (cmd_data[40*i+36 +: 4]),
      .rd_valid      (rd_valid[i]),
      .rd_ready      (rd_ready[i]),
      .discard_ready (discard_ready[i]),
      .owed_clear    (owed_clear[i])
    );

    assign rd_ready[i] = part_rd_ready[i] | discard_ready[i];
  end

  // The top's own chains are stitched by scan insertion
  assign scan_out[19:16] = 4'd0;

  // ===========================================================================
  // Scheduler
  // ===========================================================================

  cre_scheduler u_scheduler (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .rst_cfg_n             (cfg_rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .walk_valid            (walk_valid),
    .walk_bitmap           (walk_bitmap),
    .window_stop           (window_stop),
    .window_paused         (window_paused[0]),
    .window_active         (window_active),
    .src_base              (src_base),
    .target_map            (target_map),
    .bitmap_done_req       (bitmap_done_req),
    .bitmap_done_ack       (bitmap_done_ack),
    .outcome_req           (outcome_req),
    .outcome_ack           (outcome_ack),
    .outcome_done          (outcome_done),
    .outcome_log           (outcome_log),
    .outcome_entry         (outcome_entry),
    .status_ignored        (status_ignored),
    .status_ignored_ack    (status_ignored_ack),
    .table_empty           (table_empty),
    .bmp_req               (bmp_req),
    .bmp_ack               (bmp_ack),
    .bmp_write             (bmp_write),
    .bmp_sel               (bmp_sel),
    .bmp_row               (bmp_row),
    .bmp_wdata             (bmp_wdata),
    .bmp_rdata             (bmp_rdata),
    .power_request         (power_request),
    .window_done           (window_done),
    .powered               (powered_copy),
    .power_loss            (power_loss_sched),
    .owed_clear            (owed_clear),
    .desc_valid            (desc_valid),
    .desc_ready            (part_desc_ready),
    .desc_tag              (desc_tag),
    .desc_src_page         (desc_src_page),
    .desc_target           (desc_target),
    .read_cmd_valid        (read_cmd_valid),
    .read_cmd_ready        (read_cmd_ready),
    .read_cmd_data         (read_cmd_data),
    .sts_data              (sts_data),
    .sts_valid             (sts_valid),
    .sts_ready             (sts_ready),
    .program_issued        (program_issued),
    .program_tag           (program_tag),
    .decode_issued         (decode_issued),
    .decode_tag            (decode_tag),
    .encode_started        (encode_started),
    .encode_tag            (encode_tag),
    .decode_failed         (decode_failed),
    .decode_failed_tag     (decode_failed_tag),
    .target_lookup_valid   (target_lookup_valid),
    .target_lookup_tag     (target_lookup_tag),
    .target_lookup_taken   (target_lookup_taken),
    .target_lookup_channel (target_lookup_channel),
    .bist_run              (bist_run),
    .bist_done             (bist_done[9:8]),
    .bist_pass             (bist_pass[9:8])
  );

  // ===========================================================================
  // Crossbar
  // ===========================================================================

  cre_xbar u_xbar (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .open_next       (open_next),
    .powered         (powered_copy),
    .power_loss      (power_loss_copy),
    .window_paused   (window_paused[1]),
    .req_valid       (part_req_valid),
    .req_dest        (part_req_dest),
    .req_tag         (part_req_tag),
    .gnt_valid       (gnt_valid),
    .gnt_page        (gnt_page),
    .ob_valid        (part_ob_valid),
    .ob_ready        (ob_ready),
    .ob_data         (part_ob_data),
    .ob_last         (part_ob_last),
    .dec_request     (dec_request),
    .dec_request_tag (dec_request_tag),
    .dec_grant       (dec_grant),
    .dec_word_valid  (dec_word_valid),
    .dec_word_data   (dec_word_data),
    .dec_word_last   (dec_word_last),
    .dec_ready       (dec_ready),
    .source_closed   (source_closed),
    .dec_source_head (dec_source_head),
    .reenc_req_valid (reenc_req_valid),
    .reenc_req_tag   (reenc_req_tag),
    .reenc_gnt_valid (reenc_gnt_valid),
    .reenc_gnt_page  (reenc_gnt_page),
    .reenc_gnt_tag   (reenc_gnt_tag),
    .reenc_valid     (reenc_valid),
    .reenc_ready     (reenc_ready),
    .reenc_data      (reenc_data),
    .reenc_last      (reenc_last),
    .next_page       (next_page),
    .next_epoch      (next_epoch),
    .range_end       (range_end),
    .alloc_req       (alloc_req),
    .alloc_ack       (alloc_ack),
    .alloc_return    (alloc_return),
    .alloc_epoch     (alloc_epoch),
    .read_cmd_valid  (read_cmd_valid),
    .read_cmd_ready  (read_cmd_ready),
    .read_cmd_data   (read_cmd_data),
    .program_issued  (program_issued),
    .program_tag     (program_tag),
    .cmd_data        (cmd_data),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .pg_data         (pg_data),
    .pg_valid        (pg_valid),
    .pg_ready        (pg_ready),
    .pg_last         (pg_last),
    .pg_abort        (pg_abort)
  );

  // ===========================================================================
  // Decoder link and re-encoder
  // ===========================================================================

  cre_declink u_declink (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .window_paused (window_paused[2]),
    .power_loss    (power_loss),
    .request       (dec_request),
    .request_tag   (dec_request_tag),
    .grant         (dec_grant),
    .source_head   (dec_source_head),
    .word_valid    (dec_word_valid),
    .word_data     (dec_word_data),
    .word_last     (dec_word_last),
    .source_closed (source_closed),
    .ready         (dec_ready),
    .decode_issued (decode_issued),
    .decode_tag    (decode_tag),
    .dec_tx_data   (dec_tx_data),
    .dec_tx_valid  (dec_tx_valid),
    .dec_tx_ready  (dec_tx_ready),
    .dec_tx_last   (dec_tx_last),
    .dec_tx_abort  (dec_tx_abort),
    .dec_tx_tag    (dec_tx_tag)
  );

  cre_reencoder u_reencoder (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .dec_rx_data           (dec_rx_data),
    .dec_rx_valid          (dec_rx_valid),
    .dec_rx_ready          (dec_rx_ready),
    .dec_rx_last           (dec_rx_last),
    .dec_rx_tag            (dec_rx_tag),
    .dec_rx_fail           (dec_rx_fail),
    .encode_started        (encode_started),
    .encode_tag            (encode_tag),
    .decode_failed         (decode_failed),
    .decode_failed_tag     (decode_failed_tag),
    .target_lookup_valid   (target_lookup_valid),
    .target_lookup_tag     (target_lookup_tag),
    .target_lookup_taken   (target_lookup_taken),
    .target_lookup_channel (target_lookup_channel),
    .req_valid             (reenc_req_valid),
    .req_tag               (reenc_req_tag),
    .gnt_valid             (reenc_gnt_valid),
    .gnt_page              (reenc_gnt_page),
    .gnt_tag               (reenc_gnt_tag),
    .out_valid             (reenc_valid),
    .out_ready             (reenc_ready),
    .out_data              (reenc_data),
    .out_last              (reenc_last),
    .bist_run              (bist_run),
    .bist_done             (bist_done[10]),
    .bist_pass             (bist_pass[10])
  );

endmodule
