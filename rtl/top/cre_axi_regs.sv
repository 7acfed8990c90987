// =============================================================================
// cre_axi_regs.sv
// AXI4-Lite registers and retained configuration state
// =============================================================================

module cre_axi_regs (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        rst_retained_n,
  input  logic        scan_en,

  // AXI4-Lite
  input  logic [15:0] s_axi_awaddr,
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
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  // Window
  output logic        walk_valid,
  output logic        walk_bitmap,
  output logic        window_stop,
  output logic [2:0]  window_paused,
  output logic        window_active,
  input  logic        bitmap_done_req,
  output logic        bitmap_done_ack,

  // Source and target configuration, bitmap b at [24b+23:24b], channel t at [24t+23:24t]
  output logic [47:0] src_base,
  output logic [7:0]  target_map,
  output logic [95:0] next_page,
  output logic [3:0]  next_epoch,
  output logic [3:0]  range_end,

  // Page outcomes, status mark and log entry in one event
  input  logic        outcome_req,
  output logic        outcome_ack,
  input  logic        outcome_done,
  input  logic        outcome_log,
  input  logic [63:0] outcome_entry,

  // Page allocation and program statuses, channel t in bit t
  input  logic [3:0]  alloc_req,
  output logic [3:0]  alloc_ack,
  input  logic [3:0]  alloc_return,
  input  logic [3:0]  alloc_epoch,
  input  logic        status_ignored,
  output logic        status_ignored_ack,

  // Host bitmap access
  output logic        bmp_req,
  input  logic        bmp_ack,
  output logic        bmp_write,
  output logic        bmp_sel,
  output logic [7:0]  bmp_row,
  output logic [31:0] bmp_wdata,
  input  logic [31:0] bmp_rdata,

  // BIST
  output logic        bist_start_req,
  input  logic        bist_start_ack,
  input  logic [31:0] bist_status,
  input  logic        bist_event_req,
  output logic        bist_event_ack,

  // Power and resets
  input  logic        powered,
  input  logic        power_loss_req,
  output logic        power_loss_ack,
  input  logic        core_in_reset,
  output logic        cfg_in_reset
);

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE    = 32'h4352_4531;
  localparam logic [31:0] IRQ_MASK    = 32'h0000_0F3F;

  // Register index, address bits [6:2]
  localparam logic [4:0] REG_ID          = 5'd0;
  localparam logic [4:0] REG_CTRL        = 5'd1;
  localparam logic [4:0] REG_STATUS      = 5'd2;
  localparam logic [4:0] REG_IRQ_STATUS  = 5'd3;
  localparam logic [4:0] REG_IRQ_ENABLE  = 5'd4;
  localparam logic [4:0] REG_SRC_BASE0   = 5'd5;
  localparam logic [4:0] REG_SRC_BASE1   = 5'd6;
  localparam logic [4:0] REG_TARGET_MAP  = 5'd7;
  localparam logic [4:0] REG_LOG_COUNT   = 5'd20;
  localparam logic [4:0] REG_LOG_DATA0   = 5'd21;
  localparam logic [4:0] REG_LOG_DATA1   = 5'd22;
  localparam logic [4:0] REG_LOG_POP     = 5'd23;
  localparam logic [4:0] REG_BIST_CTRL   = 5'd24;
  localparam logic [4:0] REG_BIST_STATUS = 5'd25;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  function automatic logic register_hit(input logic [15:0] address);
    logic [4:0] index;
    index        = address[6:2];
    register_hit = (address[15:7] == 9'd0) & (address[1:0] == 2'd0) &
                   ((index <= 5'd15) | ((index >= 5'd20) & (index <= 5'd25)));
  endfunction

  // Window bits [15:10] and byte offset [1:0]; the row is in [9:2]
  function automatic logic bitmap_hit(input logic [5:0] window, input logic [1:0] offset);
    bitmap_hit = ((window == 6'b0001_00) | (window == 6'b0010_00)) & (offset == 2'd0);
  endfunction

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------

  logic        awready_q;
  logic        wready_q;
  logic        aw_full_q;
  logic        w_full_q;
  logic [15:0] aw_addr_q;
  logic [31:0] w_data_q;
  logic        w_strb_full_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        wr_bitmap_wait_q;
  logic        wr_bist_wait_q;

  logic        aw_take;
  logic        w_take;
  logic        b_done;
  logic        aw_full_next;
  logic        w_full_next;
  logic        wr_go;
  logic [4:0]  wr_index;
  logic        wr_register;
  logic        wr_bitmap;

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  logic        arready_q;
  logic        ar_full_q;
  logic [15:0] ar_addr_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic        rd_bitmap_wait_q;

  logic        ar_take;
  logic        r_done;
  logic        ar_full_next;
  logic        rd_go;
  logic [4:0]  rd_index;
  logic [31:0] rd_value;

  // ---------------------------------------------------------------------------
  // Bitmap window
  // ---------------------------------------------------------------------------

  logic        bmp_req_q;
  logic        bmp_for_read_q;
  logic        bmp_write_q;
  logic        bmp_sel_q;
  logic [7:0]  bmp_row_q;
  logic [31:0] bmp_wdata_q;

  logic        bmp_start;
  logic        bmp_start_read;
  logic        bmp_start_sel;
  logic        bmp_refused;
  logic        bmp_failed;
  logic        bmp_finished;
  logic        bmp_read_response;
  logic        bmp_write_response;
  logic [1:0]  bmp_resp;

  // ---------------------------------------------------------------------------
  // Registers and events
  // ---------------------------------------------------------------------------

  logic [23:0] src_base_q [2];
  logic [7:0]  target_map_q;
  logic [11:0] irq_status_q;
  logic [11:0] irq_enable_q;
  logic        irq_q;
  logic [7:0]  ignored_q;
  logic        status_paused;
  logic        bist_start_q;
  logic        ignored_ack_q;
  logic        bist_event_ack_q;
  logic        power_loss_ack_q;

  logic        ignored_event;
  logic        bist_event;
  logic        power_loss_event;
  logic        bist_busy;
  logic [11:0] irq_set;
  logic [11:0] irq_clear;
  logic [11:0] irq_status_n;
  logic [11:0] irq_enable_n;

  logic        ctrl_write;
  logic        log_pop;
  logic        bist_start_write;
  logic [3:0]  host_write_next;
  logic [3:0]  host_write_last;
  logic [31:0] status_value;

  logic [1:0]  owner;
  logic        queued;
  logic        queued_bitmap;
  logic        window_done_set;
  logic        start_refused_set;
  logic [3:0]  range_end_set;
  logic [95:0] last_page;
  logic [99:0] next_pointer;
  logic        page_failed_set;
  logic        skipped_set;
  logic [4:0]  log_count;
  logic [63:0] log_data;
  logic        skip_valid;
  logic [1:0]  skip_channel;
  logic [23:0] skip_first_page;
  logic [7:0]  skip_count;
  logic        skip_taken;
  logic [3:0]  done_taken;

  assign cfg_in_reset = ~rst_cfg_n;

  // ---------------------------------------------------------------------------
  // Write address and data
  // ---------------------------------------------------------------------------

  assign aw_take      = s_axi_awvalid & awready_q;
  assign w_take       = s_axi_wvalid & wready_q;
  assign b_done       = bvalid_q & s_axi_bready;
  assign aw_full_next = aw_take | (aw_full_q & ~b_done);
  assign w_full_next  = w_take | (w_full_q & ~b_done);

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      awready_q     <= 1'b0;
      wready_q      <= 1'b0;
      aw_full_q     <= 1'b0;
      w_full_q      <= 1'b0;
      aw_addr_q     <= '0;
      w_data_q      <= '0;
      w_strb_full_q <= 1'b0;
    end else begin
      awready_q <= ~aw_full_next;
      wready_q  <= ~w_full_next;
      aw_full_q <= aw_full_next;
      w_full_q  <= w_full_next;
      if (aw_take) begin
        aw_addr_q <= s_axi_awaddr;
      end
      if (w_take) begin
        w_data_q      <= s_axi_wdata;
        w_strb_full_q <= (s_axi_wstrb == 4'hF);
      end
    end
  end

  // A write waits while a bitmap read is in progress, so that a START never
  // hands a bitmap to the engine under a host access.
  assign wr_go       = aw_full_q & w_full_q & ~bvalid_q & ~wr_bitmap_wait_q & ~wr_bist_wait_q &
                       ~rd_bitmap_wait_q;
  assign wr_index    = aw_addr_q[6:2];
  assign wr_register = wr_go & w_strb_full_q & register_hit(aw_addr_q);
  assign wr_bitmap   = wr_go & w_strb_full_q & bitmap_hit(aw_addr_q[15:10], aw_addr_q[1:0]);

  assign ctrl_write       = wr_register & (wr_index == REG_CTRL);
  assign log_pop          = wr_register & (wr_index == REG_LOG_POP);
  assign bist_start_write = wr_register & (wr_index == REG_BIST_CTRL) & w_data_q[0];

  for (genvar t = 0; t < 4; t++) begin : g_page_write
    assign host_write_next[t] = wr_register & (wr_index == 5'(8 + 2 * t));
    assign host_write_last[t] = wr_register & (wr_index == 5'(9 + 2 * t));
  end

  // The crossbar grants only up to LAST_PAGE, so it takes the low 24 bits
  for (genvar t = 0; t < 4; t++) begin : g_grant_page
    assign next_page[24*t +: 24] = next_pointer[25*t +: 24];
  end

  // Write response
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      bvalid_q         <= 1'b0;
      bresp_q          <= RESP_OKAY;
      wr_bitmap_wait_q <= 1'b0;
      wr_bist_wait_q   <= 1'b0;
    end else begin
      if (b_done) begin
        bvalid_q <= 1'b0;
      end

      if (wr_go) begin
        if (wr_bitmap) begin
          wr_bitmap_wait_q <= 1'b1;
        end else if (bist_start_write && !core_in_reset) begin
          wr_bist_wait_q <= 1'b1;
        end else begin
          bvalid_q <= 1'b1;
          bresp_q  <= (wr_register && !bist_start_write) ? RESP_OKAY : RESP_SLVERR;
        end
      end

      // BIST start: answered once the core has taken it
      if (wr_bist_wait_q) begin
        if (core_in_reset) begin
          wr_bist_wait_q <= 1'b0;
          bvalid_q       <= 1'b1;
          bresp_q        <= RESP_SLVERR;
        end else if (bist_start_ack == bist_start_q) begin
          wr_bist_wait_q <= 1'b0;
          bvalid_q       <= 1'b1;
          bresp_q        <= RESP_OKAY;
        end
      end

      if (bmp_write_response) begin
        wr_bitmap_wait_q <= 1'b0;
        bvalid_q         <= 1'b1;
        bresp_q          <= bmp_resp;
      end
    end
  end

  assign s_axi_awready = awready_q;
  assign s_axi_wready  = wready_q;
  assign s_axi_bvalid  = bvalid_q;
  assign s_axi_bresp   = bresp_q;

  // ---------------------------------------------------------------------------
  // Read address and data
  // ---------------------------------------------------------------------------

  assign ar_take      = s_axi_arvalid & arready_q;
  assign r_done       = rvalid_q & s_axi_rready;
  assign ar_full_next = ar_take | (ar_full_q & ~r_done);
  assign rd_go        = ar_full_q & ~rvalid_q & ~rd_bitmap_wait_q;
  assign rd_index     = ar_addr_q[6:2];

  always_comb begin
    rd_value = 32'd0;
    case (rd_index)
      REG_ID:          rd_value = ID_VALUE;
      REG_STATUS:      rd_value = status_value;
      REG_IRQ_STATUS:  rd_value = {20'd0, irq_status_q};
      REG_IRQ_ENABLE:  rd_value = {20'd0, irq_enable_q};
      REG_SRC_BASE0:   rd_value = {8'd0, src_base_q[0]};
      REG_SRC_BASE1:   rd_value = {8'd0, src_base_q[1]};
      REG_TARGET_MAP:  rd_value = {24'd0, target_map_q};
      5'd8:            rd_value = {7'd0, next_pointer[24:0]};
      5'd9:            rd_value = {8'd0, last_page[23:0]};
      5'd10:           rd_value = {7'd0, next_pointer[49:25]};
      5'd11:           rd_value = {8'd0, last_page[47:24]};
      5'd12:           rd_value = {7'd0, next_pointer[74:50]};
      5'd13:           rd_value = {8'd0, last_page[71:48]};
      5'd14:           rd_value = {7'd0, next_pointer[99:75]};
      5'd15:           rd_value = {8'd0, last_page[95:72]};
      REG_LOG_COUNT:   rd_value = {27'd0, log_count};
      REG_LOG_DATA0:   rd_value = log_data[31:0];
      REG_LOG_DATA1:   rd_value = log_data[63:32];
      REG_BIST_STATUS: rd_value = bist_status;
      default:         rd_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      arready_q        <= 1'b0;
      ar_full_q        <= 1'b0;
      ar_addr_q        <= '0;
      rvalid_q         <= 1'b0;
      rresp_q          <= RESP_OKAY;
      rdata_q          <= '0;
      rd_bitmap_wait_q <= 1'b0;
    end else begin
      arready_q <= ~ar_full_next;
      ar_full_q <= ar_full_next;
      if (ar_take) begin
        ar_addr_q <= s_axi_araddr;
      end

      if (r_done) begin
        rvalid_q <= 1'b0;
      end

      if (rd_go) begin
        if (bitmap_hit(ar_addr_q[15:10], ar_addr_q[1:0])) begin
          rd_bitmap_wait_q <= 1'b1;
        end else begin
          rvalid_q <= 1'b1;
          rresp_q  <= register_hit(ar_addr_q) ? RESP_OKAY : RESP_SLVERR;
          rdata_q  <= register_hit(ar_addr_q) ? rd_value : 32'd0;
        end
      end

      if (bmp_read_response) begin
        rd_bitmap_wait_q <= 1'b0;
        rvalid_q         <= 1'b1;
        rresp_q          <= bmp_resp;
        rdata_q          <= bmp_failed ? 32'd0 : bmp_rdata;
      end
    end
  end

  assign s_axi_arready = arready_q;
  assign s_axi_rvalid  = rvalid_q;
  assign s_axi_rresp   = rresp_q;
  assign s_axi_rdata   = rdata_q;

  // ---------------------------------------------------------------------------
  // Bitmap window, four-phase to the scheduler
  // ---------------------------------------------------------------------------

  // Reads go first. An access starts only once the previous acknowledge fell.
  assign bmp_start      = (rd_bitmap_wait_q | wr_bitmap_wait_q) & ~bmp_req_q & ~bmp_ack;
  assign bmp_start_read = rd_bitmap_wait_q;
  assign bmp_start_sel  = bmp_start_read ? ar_addr_q[13] : aw_addr_q[13];
  assign bmp_refused    = bmp_start & (core_in_reset | owner[bmp_start_sel] | bist_busy);
  assign bmp_failed     = bmp_refused | (bmp_req_q & core_in_reset & ~bmp_ack);
  assign bmp_finished   = bmp_req_q & (core_in_reset | bmp_ack);

  assign bmp_read_response  = (bmp_refused & bmp_start_read) | (bmp_finished & bmp_for_read_q);
  assign bmp_write_response = (bmp_refused & ~bmp_start_read) | (bmp_finished & ~bmp_for_read_q);
  assign bmp_resp           = bmp_failed ? RESP_SLVERR : RESP_OKAY;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      bmp_req_q      <= 1'b0;
      bmp_for_read_q <= 1'b0;
      bmp_write_q    <= 1'b0;
      bmp_sel_q      <= 1'b0;
      bmp_row_q      <= '0;
      bmp_wdata_q    <= '0;
    end else begin
      if (bmp_start && !bmp_refused) begin
        bmp_req_q      <= 1'b1;
        bmp_for_read_q <= bmp_start_read;
        bmp_write_q    <= ~bmp_start_read;
        bmp_sel_q      <= bmp_start_sel;
        bmp_row_q      <= bmp_start_read ? ar_addr_q[9:2] : aw_addr_q[9:2];
        bmp_wdata_q    <= w_data_q;
      end else if (bmp_finished) begin
        bmp_req_q <= 1'b0;
      end
    end
  end

  assign bmp_req   = bmp_req_q;
  assign bmp_write = bmp_write_q;
  assign bmp_sel   = bmp_sel_q;
  assign bmp_row   = bmp_row_q;
  assign bmp_wdata = bmp_wdata_q;

  // ---------------------------------------------------------------------------
  // Retained source and target configuration
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_cfg or negedge rst_retained_n) begin
    if (!rst_retained_n) begin
      src_base_q[0] <= '0;
      src_base_q[1] <= '0;
      target_map_q  <= 8'hE4;
    end else if (wr_register) begin
      case (wr_index)
        REG_SRC_BASE0:  src_base_q[0] <= w_data_q[23:0];
        REG_SRC_BASE1:  src_base_q[1] <= w_data_q[23:0];
        REG_TARGET_MAP: target_map_q  <= w_data_q[7:0];
        default: begin
        end
      endcase
    end
  end

  assign src_base   = {src_base_q[1], src_base_q[0]};
  assign target_map = target_map_q;

  // ---------------------------------------------------------------------------
  // Events from clk_core
  // ---------------------------------------------------------------------------

  // The copies live in the retained domain, so that a reset of clk_cfg alone
  // neither loses an event nor makes a false one. They are realigned while
  // the core, which sends them, is in reset.
  assign ignored_event    = (status_ignored != ignored_ack_q) & ~core_in_reset;
  assign bist_event       = (bist_event_req != bist_event_ack_q) & ~core_in_reset;
  assign power_loss_event = (power_loss_req != power_loss_ack_q) & ~core_in_reset;

  always_ff @(posedge clk_cfg or negedge rst_retained_n) begin
    if (!rst_retained_n) begin
      ignored_ack_q    <= 1'b0;
      bist_event_ack_q <= 1'b0;
      power_loss_ack_q <= 1'b0;
    end else if (core_in_reset) begin
      ignored_ack_q    <= 1'b0;
      bist_event_ack_q <= 1'b0;
      power_loss_ack_q <= 1'b0;
    end else begin
      ignored_ack_q    <= status_ignored;
      bist_event_ack_q <= bist_event_req;
      power_loss_ack_q <= power_loss_req;
    end
  end

  assign status_ignored_ack = ignored_ack_q;
  assign bist_event_ack     = bist_event_ack_q;
  assign power_loss_ack     = power_loss_ack_q;

  // STATUS.IGNORED, saturating
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      ignored_q <= '0;
    end else if (ignored_event && (ignored_q != 8'hFF)) begin
      ignored_q <= ignored_q + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // BIST start
  // ---------------------------------------------------------------------------

  // The toggle is realigned while the core is in reset, since the receiver's
  // copy is reset with it.
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      bist_start_q <= 1'b0;
    end else if (core_in_reset) begin
      bist_start_q <= 1'b0;
    end else if (bist_start_write) begin
      bist_start_q <= ~bist_start_q;
    end
  end

  assign bist_start_req = bist_start_q;
  assign bist_busy      = bist_status[28] | wr_bist_wait_q;

  // ---------------------------------------------------------------------------
  // Interrupts
  // ---------------------------------------------------------------------------

  assign irq_set = {range_end_set, 2'b00, bist_event, power_loss_event, skipped_set,
                    start_refused_set, page_failed_set, window_done_set};

  assign irq_clear    = (wr_register && (wr_index == REG_IRQ_STATUS)) ? w_data_q[11:0] : 12'd0;
  assign irq_status_n = ((irq_status_q & ~irq_clear) | irq_set) & IRQ_MASK[11:0];
  assign irq_enable_n = (wr_register && (wr_index == REG_IRQ_ENABLE)) ?
                        (w_data_q[11:0] & IRQ_MASK[11:0]) : irq_enable_q;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      irq_status_q <= '0;
      irq_enable_q <= '0;
      irq_q        <= 1'b0;
    end else begin
      irq_status_q <= irq_status_n;
      irq_enable_q <= irq_enable_n;
      irq_q        <= |(irq_status_n & irq_enable_n);
    end
  end

  assign irq = irq_q;

  // ---------------------------------------------------------------------------
  // STATUS
  // ---------------------------------------------------------------------------

  assign status_value = {8'd0, ignored_q, 7'd0, window_stop, powered, status_paused,
                         owner[1], owner[0], queued_bitmap & queued, queued,
                         walk_bitmap & window_active, window_active};

  // ---------------------------------------------------------------------------
  // Retained units
  // ---------------------------------------------------------------------------

  cre_window_ctrl u_window_ctrl (
    .clk_cfg           (clk_cfg),
    .rst_retained_n    (rst_retained_n),
    .cfg_in_reset      (cfg_in_reset),
    .core_in_reset     (core_in_reset),
    .ctrl_write        (ctrl_write),
    .ctrl_start        (w_data_q[0]),
    .ctrl_stop         (w_data_q[1]),
    .ctrl_resume       (w_data_q[2]),
    .ctrl_bitmap       (w_data_q[8]),
    .bist_busy         (bist_busy),
    .bitmap_done_req   (bitmap_done_req),
    .bitmap_done_ack   (bitmap_done_ack),
    .walk_valid        (walk_valid),
    .walk_bitmap       (walk_bitmap),
    .window_stop       (window_stop),
    .window_paused     (window_paused),
    .status_paused     (status_paused),
    .window_active     (window_active),
    .owner             (owner),
    .queued            (queued),
    .queued_bitmap     (queued_bitmap),
    .window_done_set   (window_done_set),
    .start_refused_set (start_refused_set)
  );

  cre_page_alloc u_page_alloc (
    .clk_cfg         (clk_cfg),
    .rst_cfg_n       (rst_cfg_n),
    .rst_retained_n  (rst_retained_n),
    .scan_en         (scan_en),
    .core_in_reset   (core_in_reset),
    .host_write_next (host_write_next),
    .host_write_last (host_write_last),
    .host_wdata      (w_data_q[23:0]),
    .next_page       (next_pointer),
    .last_page       (last_page),
    .next_epoch      (next_epoch),
    .range_end       (range_end),
    .alloc_req       (alloc_req),
    .alloc_ack       (alloc_ack),
    .alloc_return    (alloc_return),
    .alloc_epoch     (alloc_epoch),
    .done_taken      (done_taken),
    .range_end_set   (range_end_set),
    .skip_valid      (skip_valid),
    .skip_channel    (skip_channel),
    .skip_first_page (skip_first_page),
    .skip_count      (skip_count),
    .skip_taken      (skip_taken)
  );

  cre_completion_log u_completion_log (
    .clk_cfg         (clk_cfg),
    .rst_retained_n  (rst_retained_n),
    .scan_en         (scan_en),
    .core_in_reset   (core_in_reset),
    .outcome_req     (outcome_req),
    .outcome_ack     (outcome_ack),
    .outcome_done    (outcome_done),
    .outcome_log     (outcome_log),
    .outcome_entry   (outcome_entry),
    .done_taken      (done_taken),
    .skip_valid      (skip_valid),
    .skip_channel    (skip_channel),
    .skip_first_page (skip_first_page),
    .skip_count      (skip_count),
    .skip_taken      (skip_taken),
    .pop             (log_pop),
    .log_count       (log_count),
    .log_data        (log_data),
    .page_failed_set (page_failed_set),
    .skipped_set     (skipped_set)
  );

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  response_holds_request: assert property (@(posedge clk_cfg) disable iff (cfg_in_reset)
    (!bvalid_q || (aw_full_q && w_full_q)));

  one_bitmap_access: assert property (@(posedge clk_cfg) disable iff (cfg_in_reset)
    (!bmp_req_q || (rd_bitmap_wait_q || wr_bitmap_wait_q)));

  host_owns_accessed_bitmap: assert property (@(posedge clk_cfg) disable iff (cfg_in_reset)
    (!bmp_req_q || !owner[bmp_sel_q]));

endmodule
