// =============================================================================
// cre_channel_tb.sv
// Self-checking testbench of the channel partition
// =============================================================================

`timescale 1ns/1ps

module cre_channel_tb;

  import cre_ref_pkg::*;

  // ===========================================================================
  // Limits and run options
  // ===========================================================================
  localparam int SLOTS              = 7;
  localparam int VERDICT_LIMIT      = 6;
  localparam int VERDICT_PLANNED    = 5;
  localparam int MARCH_ACCESSES     = 2560;
  localparam int MARCH_LIMIT        = 3 * MARCH_ACCESSES;
  localparam int REQUEST_LIMIT      = 8;
  localparam int STREAM_START_LIMIT = 16;
  localparam int FIRST_WORD_PLANNED = 5;
  localparam int READY_AFTER_RESET  = 4;
  localparam int READY_AFTER_MARCH  = 8;
  localparam int CLOSED_AFTER_MARCH = 3;
  localparam int STALL_LIMIT        = 5000;
  localparam int ERROR_LIMIT        = 20;
  localparam int RUN_EDGE_LIMIT     = 400000;

  string  test_name;
  int     seed;
  real    period_ns;
  bit     clock_running;
  int     rotators;
  int     bist_fail_mask;
  longint trace_from;
  longint trace_to;

  // ===========================================================================
  // Partition
  // ===========================================================================
  logic        clk_core;
  logic        rst_core_n;
  logic [63:0] rd_data;
  logic        rd_valid;
  logic        rd_ready;
  logic        desc_valid;
  logic        desc_ready;
  logic [5:0]  desc_tag;
  logic [23:0] desc_src_page;
  logic [1:0]  desc_target;
  logic        vd_valid;
  logic        vd_clean;
  logic [5:0]  vd_tag;
  logic        req_valid;
  logic [2:0]  req_dest;
  logic [5:0]  req_tag;
  logic        gnt_valid;
  logic [23:0] gnt_page;
  logic [63:0] ob_data;
  logic        ob_valid;
  logic        ob_ready;
  logic        ob_last;
  logic        idle;
  logic        bist_run;
  logic [1:0]  bist_done;
  logic [1:0]  bist_pass;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  cre_channel dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_tag      (desc_tag),
    .desc_src_page (desc_src_page),
    .desc_target   (desc_target),
    .vd_valid      (vd_valid),
    .vd_clean      (vd_clean),
    .vd_tag        (vd_tag),
    .req_valid     (req_valid),
    .req_dest      (req_dest),
    .req_tag       (req_tag),
    .gnt_valid     (gnt_valid),
    .gnt_page      (gnt_page),
    .ob_data       (ob_data),
    .ob_valid      (ob_valid),
    .ob_ready      (ob_ready),
    .ob_last       (ob_last),
    .idle          (idle),
    .bist_run      (bist_run),
    .bist_done     (bist_done),
    .bist_pass     (bist_pass),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Clock and watchdog
  // ===========================================================================
  // The clock stops low when clock_running falls, as behind the power
  // sequencer's clock gate.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.518;
    clk_core      = 1'b0;
    clock_running = 1'b1;
    forever begin
      #(period_ns / 2.0);
      if (clock_running || clk_core)
        clk_core = ~clk_core;
    end
  end

  initial begin
    #1;
    #(period_ns * RUN_EDGE_LIMIT);
    $display("ERROR watchdog: run still going after %0d cycles", RUN_EDGE_LIMIT);
    $display("BENCH FAIL");
    $finish;
  end

  // ===========================================================================
  // Traffic knobs
  // ===========================================================================
  int create_limit;
  int dirty_percent;
  int desc_gap_min;
  int desc_gap_max;
  int rd_gap_fixed;
  int rd_gap_percent;
  int rd_gap_max;
  int rd_pause_permille;
  bit rd_early;
  int ob_ready_percent;
  int ob_stall_percent;
  int ob_stall_max;
  int grant_delay_max;
  bit grant_early;
  bit grant_near_end;
  bit hold_grants;
  bit grant_with_verdict;
  bit desc_with_stream_end;

  // Codewords queued by a run, taken before random ones
  codeword_t special_codeword [int];
  bit        special_zero_wire [int];
  int        special_count;

  // ===========================================================================
  // Scoreboard
  // ===========================================================================
  typedef struct {
    logic [5:0] tag;
    page_t      source_page;
    logic [1:0] target;
    bit         clean;
    int         dest;
    longint     accept_edge;
    longint     last_word_edge;
    longint     verdict_edge;
    longint     grant_edge;
    longint     start_edge;
    bit         queued_grant;
  } entry_t;

  entry_t    entry    [int];
  codeword_t plain    [int];
  codeword_t sent     [int];
  codeword_t outbound [int];

  longint edge_number;
  int     error_count;

  int created;
  int offer_id;
  int accepted_next;
  int first_live;
  int rd_id;
  int rd_word;
  int verdict_queue [$];
  int request_id;
  int stream_id;
  int stream_word;
  int waiting_id;
  longint last_stream_end_edge;
  longint wait_clear_edge;
  int completed;

  // ===========================================================================
  // Driven values for the next cycle
  // ===========================================================================
  logic        next_rst_n;
  logic        next_bist_run;
  logic        next_desc_valid;
  logic [5:0]  next_desc_tag;
  logic [23:0] next_desc_src_page;
  logic [1:0]  next_desc_target;
  logic        next_rd_valid;
  logic [63:0] next_rd_data;
  logic        next_ob_ready;
  logic        next_gnt_valid;
  logic [23:0] next_gnt_page;

  int desc_gap_left;
  int rd_gap_left;
  int ob_stall_left;
  int grant_wait;
  int grant_word;

  // ===========================================================================
  // Previous-cycle state and statistics
  // ===========================================================================
  bit     was_in_reset;
  int     reset_samples;
  longint reset_release_edge;
  bit     waiting_first_descriptor;
  int     previous_occupancy;
  bit     previous_req_valid;
  bit     previous_gnt_valid;
  bit     previous_ob_valid;
  bit     previous_ob_ready;

  bit     previous_bist_run;
  longint bist_rise_edge;
  longint bist_fall_edge;
  logic [1:0] bist_done_seen;
  logic [1:0] bist_pass_seen;

  int     max_verdict_cycles;
  int     verdict_count;
  int     max_stream_start;
  int     max_request_wait;
  int     max_occupancy;
  int     full_refusals;
  int     ob_stall_cycles;
  int     rd_early_refusals;
  int     idle_rises;
  int     resets_with_streams_open;
  int     dirty_seen;
  int     grants_with_verdict;
  int     grants_in_stream;
  int     grants_late_in_stream;
  int     grants_without_stream;
  int     idle_between_streams;
  int     resets_with_grant_waiting;
  int     accepts_with_free;
  int     clean_seen;
  longint last_progress_edge;

  longint figure_first_edge;
  longint figure_last_edge;
  int     figure_codewords;

  // ===========================================================================
  // Reporting
  // ===========================================================================
  task automatic fail(string message);
    error_count++;
    $display("ERROR edge %0d (%0.3f ns): %s", edge_number + 1, $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ===========================================================================
  // Codeword source
  // ===========================================================================
  function automatic page_t random_page();
    case ($urandom_range(7))
      0:       return 24'h000000;
      1:       return 24'hFFFFFF;
      default: return page_t'($urandom());
    endcase
  endfunction

  // The dirty draw is taken into a variable first. Verilator splits a
  // codeword assignment under if into one conditional for each word, and
  // would draw again for every word.
  task automatic create_descriptor();
    int        id;
    bit        dirty;
    codeword_t cw;
    id = created;
    created++;
    entry[id].source_page = random_page();
    dirty = $urandom_range(99) < dirty_percent;
    if (special_zero_wire.exists(id))
      cw = key_stream(entry[id].source_page);
    else if (special_codeword.exists(id))
      cw = special_codeword[id];
    else if (dirty)
      cw = dirty_codeword();
    else
      cw = clean_codeword();
    entry[id].tag            = 6'(id);
    entry[id].target         = 2'($urandom_range(3));
    entry[id].clean          = is_clean(cw);
    entry[id].dest           = entry[id].clean ? int'(entry[id].target) : DECODER_DEST;
    entry[id].accept_edge    = 0;
    entry[id].last_word_edge = 0;
    entry[id].verdict_edge   = 0;
    entry[id].grant_edge     = 0;
    entry[id].start_edge     = 0;
    entry[id].queued_grant   = 1'b0;
    plain[id] = cw;
    sent[id]  = scramble(cw, entry[id].source_page);
    if (entry[id].clean)
      clean_seen++;
    else
      dirty_seen++;
    offer_id           = id;
    next_desc_valid    = 1'b1;
    next_desc_tag      = entry[id].tag;
    next_desc_src_page = entry[id].source_page;
    next_desc_target   = entry[id].target;
  endtask

  // A granted slot waits until its word 0 has been taken on ob
  function automatic bit grant_waits();
    return (stream_id >= 0 && stream_word == 0) || waiting_id >= 0;
  endfunction

  task automatic release_entry(int id);
    entry.delete(id);
    plain.delete(id);
    sent.delete(id);
    outbound.delete(id);
  endtask

  // ===========================================================================
  // Model flush on a partition reset
  // ===========================================================================
  // Every reserved slot is lost. The offered descriptor stays offered, and
  // the sequencer keeps word 0 of it on rd, so that both are attempted in
  // the first cycle after the reset.
  task automatic flush_model();
    for (int id = first_live; id < accepted_next; id++)
      release_entry(id);
    verdict_queue.delete();
    first_live    = accepted_next;
    rd_id         = accepted_next;
    rd_word       = 0;
    request_id    = accepted_next;
    stream_id     = -1;
    stream_word   = 0;
    waiting_id    = -1;
    rd_gap_left   = 0;
    grant_wait    = 0;
    next_gnt_valid = 1'b0;
    if (offer_id < 0 && created < create_limit)
      create_descriptor();
    if (offer_id >= 0) begin
      next_rd_valid = 1'b1;
      next_rd_data  = sent[offer_id][0];
    end
    else
      next_rd_valid = 1'b0;
  endtask

  // ===========================================================================
  // Drive
  // ===========================================================================
  // Fields without their valid carry noise, as the top's buses do.
  task automatic drive();
    rst_core_n    = next_rst_n;
    bist_run      = next_bist_run;
    desc_valid    = next_desc_valid;
    desc_tag      = next_desc_valid ? next_desc_tag : 6'($urandom());
    desc_src_page = next_desc_valid ? next_desc_src_page : 24'($urandom());
    desc_target   = next_desc_valid ? next_desc_target : 2'($urandom());
    rd_valid      = next_rd_valid;
    rd_data       = next_rd_valid ? next_rd_data : random_word();
    ob_ready      = next_ob_ready;
    gnt_valid     = next_gnt_valid;
    gnt_page      = next_gnt_valid ? next_gnt_page : 24'($urandom());
  endtask

  // ===========================================================================
  // Sample, check and plan the next cycle
  // ===========================================================================
  // Runs in the middle of a cycle, so every value seen here is the one
  // sampled at the coming edge (edge_number + 1). The previous_* copies hold
  // the state before the previous edge, which gives the registered outputs
  // desc_ready, rd_ready and idle one cycle to follow a change.
  task automatic sample();
    longint at;
    int     occupancy;
    int     owed;
    bit     settling;
    bit     bist_busy;
    bit     desc_fire;
    bit     rd_fire;
    bit     ob_fire;
    int     id;
    int     latency;
    word_t  expected;
    longint verdict_due;

    at        = edge_number + 1;
    occupancy = accepted_next - first_live;
    owed      = (rd_id < accepted_next) ? 1 : 0;

    // -------------------------------------------------------------------------
    // Reset
    // -------------------------------------------------------------------------
    if (rst_core_n !== 1'b1) begin
      // from a random start, outputs are judged once the reset has acted
      if (reset_samples > 0 || at > 2) begin
        if (desc_ready !== 1'b0) fail("desc_ready high in reset");
        if (rd_ready   !== 1'b0) fail("rd_ready high in reset");
        if (vd_valid   !== 1'b0) fail("vd_valid high in reset");
        if (req_valid  !== 1'b0) fail("req_valid high in reset");
        if (ob_valid   !== 1'b0) fail("ob_valid high in reset");
        if (bist_done  !== 2'b00) fail("bist_done set in reset");
      end
      if (!was_in_reset) begin
        if (rd_word > 0 && stream_word > 0)
          resets_with_streams_open++;
        if (grant_waits())
          resets_with_grant_waiting++;
        flush_model();
      end
      reset_samples++;
      was_in_reset       = 1'b1;
      previous_req_valid = 1'b0;
      previous_gnt_valid = 1'b0;
      previous_ob_valid  = 1'b0;
      previous_bist_run  = 1'b0;
      previous_occupancy = 0;
      next_ob_ready      = 1'b1;
      last_progress_edge = at;
      return;
    end
    if (was_in_reset) begin
      was_in_reset             = 1'b0;
      reset_samples            = 0;
      reset_release_edge       = at;
      waiting_first_descriptor = (offer_id >= 0);
    end
    settling = (at - reset_release_edge) < 2;

    // The partition may refuse descriptors while its SRAMs belong to the
    // march, and for a few cycles after it.
    if (bist_run && !previous_bist_run)
      bist_rise_edge = at;
    if (!bist_run && previous_bist_run)
      bist_fall_edge = at;
    previous_bist_run = bist_run;
    bist_busy = bist_run || (at - bist_fall_edge) < READY_AFTER_MARCH;

    if (at >= trace_from && at <= trace_to)
      $display("edge %0d desc %b%b rd %b%b %0d/%0d vd %b%b req %b%0d gnt %b ob %b%b%b %0d/%0d wait %0d idle %b occ %0d bist %b %b%b",
               at, desc_valid, desc_ready, rd_valid, rd_ready, rd_id, rd_word, vd_valid, vd_clean,
               req_valid, req_dest, gnt_valid, ob_valid, ob_ready, ob_last, stream_id, stream_word,
               waiting_id, idle, occupancy, bist_run, bist_done, bist_pass);

    desc_fire = desc_valid && desc_ready;
    rd_fire   = rd_valid && rd_ready;
    ob_fire   = ob_valid && ob_ready;

    if (waiting_first_descriptor) begin
      if (desc_fire)
        waiting_first_descriptor = 1'b0;
      else if (at - reset_release_edge >= READY_AFTER_RESET)
        fail($sformatf("no descriptor accepted %0d cycles after reset", READY_AFTER_RESET));
    end

    // -------------------------------------------------------------------------
    // Descriptor port
    // -------------------------------------------------------------------------
    if (occupancy >= SLOTS && desc_ready)
      fail("desc_ready high with all seven slots reserved");
    if (occupancy < SLOTS && previous_occupancy < SLOTS && !desc_ready && !settling && !bist_busy)
      fail($sformatf("desc_ready low with %0d slots reserved", occupancy));
    if (occupancy >= SLOTS && desc_valid)
      full_refusals++;

    // Closed for three cycles after the march, seen one cycle late
    if (!bist_run && at - bist_fall_edge >= 1 && at - bist_fall_edge <= CLOSED_AFTER_MARCH) begin
      if (desc_ready)
        fail($sformatf("desc_ready high %0d cycles after bist_run fell", at - bist_fall_edge));
      if (rd_ready)
        fail($sformatf("rd_ready high %0d cycles after bist_run fell", at - bist_fall_edge));
    end

    // -------------------------------------------------------------------------
    // Read port
    // -------------------------------------------------------------------------
    if (owed == 0 && rd_ready)
      fail("rd_ready high while no descriptor waits for its words");
    if (owed == 0 && rd_valid)
      rd_early_refusals++;
    if (rotators == 8 && owed != 0 && entry[rd_id].accept_edge < at - 1 && !rd_ready)
      fail("rd_ready low while a descriptor waits for its words");

    // -------------------------------------------------------------------------
    // Idle
    // -------------------------------------------------------------------------
    if (!settling && occupancy == 0 && previous_occupancy == 0 && !idle)
      fail("idle low with no slot reserved");
    if (!settling && occupancy != 0 && previous_occupancy != 0 && idle)
      fail($sformatf("idle high with %0d slots reserved", occupancy));

    // -------------------------------------------------------------------------
    // Verdict
    // -------------------------------------------------------------------------
    if (vd_valid) begin
      if (verdict_queue.size() == 0)
        fail("vd_valid with no codeword complete");
      else begin
        id      = verdict_queue.pop_front();
        latency = int'(at - entry[id].last_word_edge);
        entry[id].verdict_edge = at;
        verdict_count++;
        if (latency > max_verdict_cycles)
          max_verdict_cycles = latency;
        if (rotators == 8 && latency != VERDICT_PLANNED)
          fail($sformatf("verdict of tag %0d after %0d cycles, expected %0d", entry[id].tag, latency, VERDICT_PLANNED));
        if (latency > VERDICT_LIMIT)
          fail($sformatf("verdict of tag %0d after %0d cycles", entry[id].tag, latency));
        if (vd_tag !== entry[id].tag)
          fail($sformatf("vd_tag %0d, expected %0d", vd_tag, entry[id].tag));
        if (vd_clean !== entry[id].clean)
          fail($sformatf("vd_clean %0b for tag %0d, expected %0b", vd_clean, entry[id].tag, entry[id].clean));
      end
    end
    else if (verdict_queue.size() != 0) begin
      id = verdict_queue[0];
      if (at - entry[id].last_word_edge >= ((rotators == 8) ? VERDICT_PLANNED : VERDICT_LIMIT + 1))
        fail($sformatf("no verdict for tag %0d after %0d cycles", entry[id].tag, at - entry[id].last_word_edge));
    end

    // -------------------------------------------------------------------------
    // Request
    // -------------------------------------------------------------------------
    if (req_valid) begin
      if (request_id >= accepted_next)
        fail("req_valid with no reserved slot waiting");
      else if (entry[request_id].verdict_edge == 0)
        fail($sformatf("req_valid for tag %0d before its verdict", entry[request_id].tag));
      else begin
        if (req_tag !== entry[request_id].tag)
          fail($sformatf("req_tag %0d, expected %0d", req_tag, entry[request_id].tag));
        if (req_dest !== 3'(entry[request_id].dest))
          fail($sformatf("req_dest %0d for tag %0d, expected %0d", req_dest, entry[request_id].tag, entry[request_id].dest));
        if (!previous_req_valid) begin
          if (grant_waits())
            fail($sformatf("req_valid raised for tag %0d while granted tag %0d waits to stream", entry[request_id].tag,
                           entry[(waiting_id >= 0) ? waiting_id : stream_id].tag));
          latency = int'(at - ((entry[request_id].verdict_edge > wait_clear_edge) ? entry[request_id].verdict_edge : wait_clear_edge));
          if (latency > max_request_wait)
            max_request_wait = latency;
        end
      end
    end
    else begin
      if (previous_req_valid && !previous_gnt_valid)
        fail("req_valid fell before its grant");
      // The next request is due once no granted slot waits, also while a
      // stream runs, so that the top can grant it before that stream ends.
      if (request_id < accepted_next && entry[request_id].verdict_edge != 0 && !grant_waits() &&
          at - entry[request_id].verdict_edge > REQUEST_LIMIT && at - wait_clear_edge > REQUEST_LIMIT)
        fail($sformatf("no request for tag %0d %0d cycles after its verdict", entry[request_id].tag, at - entry[request_id].verdict_edge));
    end

    // -------------------------------------------------------------------------
    // Outbound stream
    // -------------------------------------------------------------------------
    if (ob_valid) begin
      if (stream_id < 0)
        fail("ob_valid with no granted codeword");
      else begin
        expected = outbound[stream_id][stream_word];
        if (ob_data !== expected)
          fail($sformatf("ob_data word %0d of tag %0d is %h, expected %h", stream_word, entry[stream_id].tag, ob_data, expected));
        if (ob_last !== (stream_word == CODEWORD_WORDS - 1))
          fail($sformatf("ob_last %0b on word %0d of tag %0d", ob_last, stream_word, entry[stream_id].tag));
        if (stream_word == 0 && !(previous_ob_valid && !previous_ob_ready)) begin
          latency = int'(at - entry[stream_id].start_edge);
          if (latency > max_stream_start)
            max_stream_start = latency;
        end
      end
      if (!ob_ready)
        ob_stall_cycles++;
    end
    else begin
      if (previous_ob_valid && !previous_ob_ready)
        fail("ob_valid fell before its transfer");
      if (stream_id >= 0 && stream_word > 0 && ob_ready)
        fail($sformatf("gap before word %0d of tag %0d while ob_ready is high", stream_word, entry[stream_id].tag));
      if (stream_id >= 0 && stream_word == 0 && at - entry[stream_id].start_edge > STREAM_START_LIMIT)
        fail($sformatf("stream of tag %0d not started %0d cycles after its grant", entry[stream_id].tag, STREAM_START_LIMIT));

      // A slot granted while the previous stream ran must follow it without
      // an idle cycle, unless its grant came too late to cover the five
      // cycles from grant to first word.
      if (stream_id >= 0 && stream_word == 0 && ob_ready && entry[stream_id].queued_grant &&
          at > last_stream_end_edge && at >= entry[stream_id].grant_edge + FIRST_WORD_PLANNED) begin
        idle_between_streams++;
        if (idle_between_streams <= 3)
          fail($sformatf("ob idle before tag %0d, granted at edge %0d behind the stream that ended at edge %0d",
                         entry[stream_id].tag, entry[stream_id].grant_edge, last_stream_end_edge));
      end
    end

    // -------------------------------------------------------------------------
    // Grant
    // -------------------------------------------------------------------------
    if (gnt_valid) begin
      if (!req_valid || request_id >= accepted_next)
        fail("bench granted without a request");
      else if (grant_waits())
        fail("bench granted while a granted slot waits");
      else begin
        id                   = request_id;
        entry[id].grant_edge = at;
        if (entry[id].dest == DECODER_DEST)
          outbound[id] = plain[id];
        else
          outbound[id] = scramble(plain[id], gnt_page);
        if (stream_id < 0) begin
          stream_id              = id;
          stream_word            = 0;
          entry[id].start_edge   = at;
          entry[id].queued_grant = 1'b0;
          grants_without_stream++;
        end
        else begin
          waiting_id             = id;
          entry[id].queued_grant = 1'b1;
          grants_in_stream++;
          if (stream_word > CODEWORD_WORDS - FIRST_WORD_PLANNED)
            grants_late_in_stream++;
        end
        request_id++;
        if (vd_valid)
          grants_with_verdict++;
      end
    end

    // -------------------------------------------------------------------------
    // BIST
    // -------------------------------------------------------------------------
    check_bist(at);

    // -------------------------------------------------------------------------
    // Model update
    // -------------------------------------------------------------------------
    if (desc_fire) begin
      if (offer_id != accepted_next)
        fail("descriptor accepted out of order");
      entry[accepted_next].accept_edge = at;
      accepted_next++;
      offer_id           = -1;
      next_desc_valid    = 1'b0;
      desc_gap_left      = (desc_gap_max > desc_gap_min) ? $urandom_range(desc_gap_min, desc_gap_max) : desc_gap_min;
      last_progress_edge = at;
    end

    if (rd_fire) begin
      if (rd_id >= accepted_next)
        fail("rd word accepted with no descriptor waiting");
      if (rd_word == 0 && figure_first_edge == 0)
        figure_first_edge = at;
      if (rd_word == CODEWORD_WORDS - 1) begin
        entry[rd_id].last_word_edge = at;
        verdict_queue.push_back(rd_id);
        figure_last_edge = at;
        figure_codewords++;
        rd_id++;
        rd_word = 0;
      end
      else
        rd_word++;
      next_rd_valid = 1'b0;
      rd_gap_left   = rd_gap_fixed;
      if (rd_gap_percent > 0 && $urandom_range(99) < rd_gap_percent)
        rd_gap_left += $urandom_range(1, rd_gap_max);
      if (rd_pause_permille > 0 && $urandom_range(999) < rd_pause_permille)
        rd_gap_left += $urandom_range(20, 60);
      last_progress_edge = at;
    end

    if (ob_fire && ob_last && desc_fire)
      accepts_with_free++;

    if (ob_fire && stream_id >= 0) begin
      if (stream_word == 0)
        wait_clear_edge = at;
      stream_word++;
      if (stream_word == CODEWORD_WORDS) begin
        if (stream_id != first_live)
          fail("slot freed out of order");
        release_entry(stream_id);
        first_live++;
        completed++;
        stream_id            = waiting_id;
        stream_word          = 0;
        waiting_id           = -1;
        last_stream_end_edge = at;
        if (stream_id >= 0)
          entry[stream_id].start_edge = at;
      end
      last_progress_edge = at;
    end

    if (accepted_next - first_live > max_occupancy)
      max_occupancy = accepted_next - first_live;
    if (accepted_next == first_live && occupancy != 0)
      idle_rises++;

    // -------------------------------------------------------------------------
    // Next cycle: outbound backpressure
    // -------------------------------------------------------------------------
    if (ob_stall_left > 0) begin
      ob_stall_left--;
      next_ob_ready = 1'b0;
    end
    else if (ob_stall_percent > 0 && $urandom_range(99) < ob_stall_percent) begin
      ob_stall_left = $urandom_range(1, ob_stall_max);
      next_ob_ready = 1'b0;
    end
    else
      next_ob_ready = ($urandom_range(99) < ob_ready_percent);

    // -------------------------------------------------------------------------
    // Next cycle: descriptor
    // -------------------------------------------------------------------------
    // With desc_with_stream_end, a descriptor is offered for the edge that
    // takes the last word of a stream, so that a slot is taken and freed at once.
    if (offer_id < 0 && created < create_limit) begin
      if (desc_gap_left > 0)
        desc_gap_left--;
      else if (!desc_with_stream_end || accepted_next == first_live ||
               (stream_id >= 0 && stream_word == CODEWORD_WORDS - 1 && next_ob_ready))
        create_descriptor();
    end

    // -------------------------------------------------------------------------
    // Next cycle: read stream
    // -------------------------------------------------------------------------
    if (!next_rd_valid) begin
      if (rd_gap_left > 0)
        rd_gap_left--;
      else if (rd_id < accepted_next || (rd_early && rd_id == offer_id)) begin
        next_rd_valid = 1'b1;
        next_rd_data  = sent[rd_id][rd_word];
      end
    end

    // -------------------------------------------------------------------------
    // Next cycle: grant
    // -------------------------------------------------------------------------
    // With grant_early, a request is granted while the previous stream runs,
    // as long as no granted slot waits, and otherwise once that stream has
    // ended. grant_wait puts the grant at a random cycle of the stream or
    // after it, and grant_near_end at a random one of its last words, where
    // the grant can no longer cover the partition's start latency. With
    // grant_with_verdict, a grant is kept back while a codeword is coming
    // in, to the edge at which its verdict is due, so that the two meet.
    next_gnt_valid = 1'b0;
    verdict_due    = 0;
    if (grant_with_verdict && verdict_queue.size() != 0)
      verdict_due = entry[verdict_queue[0]].last_word_edge + VERDICT_PLANNED;
    else if (grant_with_verdict && rd_id < accepted_next && rd_word > 0)
      verdict_due = at + CODEWORD_WORDS;
    if (req_valid && !gnt_valid && request_id < accepted_next && !hold_grants &&
        (grant_early ? !grant_waits() : stream_id < 0)) begin
      if (grant_wait > 0)
        grant_wait--;
      else if (grant_near_end && stream_id >= 0 && stream_word < grant_word)
        ;
      else if (verdict_due <= at + 1) begin
        next_gnt_valid = 1'b1;
        next_gnt_page  = random_page();
        grant_wait     = $urandom_range(grant_delay_max);
        grant_word     = $urandom_range(CODEWORD_WORDS - FIRST_WORD_PLANNED, CODEWORD_WORDS - 2);
      end
    end

    // -------------------------------------------------------------------------
    // Progress
    // -------------------------------------------------------------------------
    if (bist_run)
      last_progress_edge = at;
    if (at - last_progress_edge > STALL_LIMIT) begin
      fail($sformatf("no transfer for %0d cycles", STALL_LIMIT));
      last_progress_edge = at;
    end

    previous_occupancy = occupancy;
    previous_req_valid = req_valid;
    previous_gnt_valid = gnt_valid;
    previous_ob_valid  = ob_valid;
    previous_ob_ready  = ob_ready;
  endtask

  // ===========================================================================
  // BIST checks
  // ===========================================================================
  // Done and pass are given two edges to clear after bist_run falls, one of
  // them for the input register.
  task automatic check_bist(longint at);
    if (!bist_run) begin
      if (at - bist_fall_edge >= 2 && bist_done !== 2'b00)
        fail($sformatf("bist_done %b with bist_run low", bist_done));
      bist_done_seen = 2'b00;
      return;
    end
    for (int i = 0; i < 2; i++) begin
      if (bist_done_seen[i]) begin
        if (!bist_done[i])
          fail($sformatf("bist_done[%0d] fell while bist_run is high", i));
        if (bist_pass[i] !== bist_pass_seen[i])
          fail($sformatf("bist_pass[%0d] changed while done", i));
      end
      else if (bist_done[i]) begin
        bist_done_seen[i] = 1'b1;
        bist_pass_seen[i] = bist_pass[i];
        if (at - bist_rise_edge < MARCH_ACCESSES)
          fail($sformatf("bist_done[%0d] after %0d cycles, a march needs %0d", i, at - bist_rise_edge, MARCH_ACCESSES));
        if (bist_fail_mask[i] && bist_pass[i] !== 1'b0)
          fail($sformatf("bist_pass[%0d] is %b on an SRAM with a cell fault", i, bist_pass[i]));
        if (!bist_fail_mask[i] && bist_pass[i] !== 1'b1)
          fail($sformatf("bist_pass[%0d] is %b on an SRAM without faults", i, bist_pass[i]));
        $display("march on SRAM %0d done after %0d cycles, pass %0b", i, at - bist_rise_edge, bist_pass[i]);
      end
      else if (at - bist_rise_edge > MARCH_LIMIT)
        fail($sformatf("bist_done[%0d] not set %0d cycles after bist_run", i, MARCH_LIMIT));
    end
  endtask

  // ===========================================================================
  // Cycle loop
  // ===========================================================================
  initial begin
    edge_number = 0;
    forever begin
      @(posedge clk_core);
      edge_number++;
      #(period_ns * 0.2);
      drive();
      #(period_ns * 0.3);
      sample();
    end
  end

  // ===========================================================================
  // Scenario helpers
  // ===========================================================================
  task automatic wait_edges(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Asserted and released a fifth of a cycle after an edge, as the power
  // sequencer does with its clocks running
  task automatic pulse_reset(int edges);
    next_rst_n = 1'b0;
    wait_edges(edges);
    next_rst_n = 1'b1;
    wait_edges(1);
  endtask

  // As the power sequencer does it: reset asserted, the clock stopped after
  // the given number of edges, reset released, and the clock started 8 cycles
  // later. Flops without a reset keep their old contents across it.
  task automatic gated_reset(int edges);
    next_rst_n = 1'b0;
    wait_edges(edges);
    clock_running = 1'b0;
    #(period_ns * 10);
    next_rst_n    = 1'b1;
    next_bist_run = 1'b0;
    rst_core_n    = 1'b1;
    bist_run      = 1'b0;
    #(period_ns * 8);
    clock_running = 1'b1;
    wait_edges(1);
  endtask

  task automatic set_quiet_traffic();
    dirty_percent        = 25;
    desc_gap_min         = 0;
    desc_gap_max         = 0;
    rd_gap_fixed         = 0;
    rd_gap_percent       = 0;
    rd_gap_max           = 1;
    rd_pause_permille    = 0;
    rd_early             = 1'b0;
    ob_ready_percent     = 100;
    ob_stall_percent     = 0;
    ob_stall_max         = 1;
    grant_delay_max      = 0;
    grant_early          = 1'b1;
    grant_near_end       = 1'b0;
    hold_grants          = 1'b0;
    grant_with_verdict   = 1'b0;
    desc_with_stream_end = 1'b0;
  endtask

  // Issue count more codewords and wait until every slot is free
  task automatic traffic(int count);
    longint start;
    create_limit += count;
    start = edge_number;
    while (!(created == create_limit && offer_id < 0 && first_live == accepted_next)) begin
      @(posedge clk_core);
      if (edge_number - start > RUN_EDGE_LIMIT / 2) begin
        fail("traffic did not drain");
        break;
      end
    end
  endtask

  task automatic wait_drained();
    while (!(offer_id < 0 && first_live == accepted_next))
      @(posedge clk_core);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // Back-to-back input, outbound never held. Grants are held until every
  // slot is full, so that the figure is taken in the steady state, where
  // the outbound side paces the input. From then on every request is granted
  // in the cycle after it is seen, while the previous stream still runs.
  task automatic run_workload();
    set_quiet_traffic();
    hold_grants  = 1'b1;
    create_limit = 70;
    while (!(accepted_next - first_live == SLOTS && rd_id == accepted_next && full_refusals > 0))
      @(posedge clk_core);
    figure_first_edge = 0;
    figure_codewords  = 0;
    hold_grants       = 1'b0;
    traffic(0);
    if (figure_codewords > 0)
      $display("FIGURE codeword_cycles %0.2f",
               real'(figure_last_edge - figure_first_edge + 1) / real'(figure_codewords));
    if (grants_in_stream == 0)
      fail("no request was granted while a stream ran");
  endtask

  // One word every second or fourth cycle
  task automatic run_rate(int gap);
    set_quiet_traffic();
    rd_gap_fixed = gap;
    traffic((gap == 1) ? 24 : 14);
    if (figure_codewords > 0)
      $display("one word in %0d cycles: %0.2f cycles per codeword", gap + 1,
               real'(figure_last_edge - figure_first_edge + 1) / real'(figure_codewords));
  endtask

  // Backpressure, input gaps and slow grants, so that every slot fills.
  // Grants fall at random cycles of the running stream or after it.
  task automatic run_stalls();
    set_quiet_traffic();
    dirty_percent    = 30;
    rd_gap_percent   = 20;
    rd_gap_max       = 6;
    rd_early         = seed[0];
    ob_ready_percent = 70;
    ob_stall_percent = 3;
    ob_stall_max     = 25;
    grant_delay_max  = 60;
    traffic(24);

    // bursty descriptors, fast sink, grants meeting verdicts
    desc_gap_max       = 200;
    rd_pause_permille  = 10;
    ob_ready_percent   = 90;
    grant_delay_max    = 6;
    grant_with_verdict = (rotators == 8);
    traffic(12);

    // descriptors meeting the ends of streams
    desc_gap_max         = 0;
    grant_with_verdict   = 1'b0;
    desc_with_stream_end = 1'b1;
    traffic(10);

    // grants in the last words of the running stream, with verdicts waiting
    desc_with_stream_end = 1'b0;
    rd_gap_percent       = 0;
    rd_pause_permille    = 0;
    ob_ready_percent     = 60;
    grant_delay_max      = 0;
    grant_near_end       = 1'b1;
    traffic(12);

    if (accepts_with_free == 0)
      fail("no descriptor was taken as a slot was freed");

    if (rotators == 8 && grants_with_verdict == 0)
      fail("no grant met a verdict");
    if (max_occupancy < SLOTS)
      fail($sformatf("only %0d slots ever reserved", max_occupancy));
    if (full_refusals == 0)
      fail("no descriptor was held back by full slots");
    if (ob_stall_cycles == 0)
      fail("outbound stream never held");
    check_grant_timing(1'b1);
  endtask

  // Grants met every part of a stream: early, in its last words, and after it
  task automatic check_grant_timing(bit late_needed);
    if (grants_in_stream == 0)
      fail("no grant came while a stream ran");
    if (late_needed && grants_late_in_stream == 0)
      fail($sformatf("no grant came in the last %0d words of a stream", FIRST_WORD_PLANNED - 1));
    if (grants_without_stream == 0)
      fail("no grant came with no stream running");
  endtask

  // Core reset in mid-traffic, then a transfer in the first cycle after it
  task automatic run_reset();
    int resets;
    int waited;
    set_quiet_traffic();
    ob_ready_percent = 80;
    grant_delay_max  = 4;
    rd_gap_percent   = 10;
    rd_gap_max       = 3;
    create_limit     = 1000000;
    resets           = 0;

    // read and outbound streams open
    wait_edges(400);
    waited = 0;
    while (!(rd_word > 10 && rd_word < 60 && stream_word > 5 && stream_word < 65) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    gated_reset(0);
    resets++;

    // verdict in flight
    wait_edges(300);
    waited = 0;
    while (!(verdict_queue.size() != 0 && stream_word > 0) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    pulse_reset(1);
    resets++;

    // every slot reserved and a grant on its way
    ob_ready_percent = 30;
    grant_delay_max  = 40;
    wait_edges(200);
    waited = 0;
    while (!(accepted_next - first_live == SLOTS && next_gnt_valid) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 20000)
      fail("reset scenario with full slots not reached");
    gated_reset(1);
    resets++;

    // running clock, reset held for several cycles
    ob_ready_percent = 80;
    grant_delay_max  = 4;
    wait_edges(500);
    pulse_reset(7);
    resets++;

    // a slot granted behind a running stream, then granted with none running.
    // A slow outbound side lets verdicts queue behind the stream at either rate.
    for (int phase = 0; phase < 2; phase++) begin
      grant_early      = (phase == 0);
      ob_ready_percent = (phase == 0) ? 40 : 80;
      wait_edges(300);
      waited = 0;
      while (!((phase == 0) ? (waiting_id >= 0 && stream_word > 8 && stream_word < 60)
                            : (stream_id >= 0 && stream_word == 0 && waiting_id < 0 && !ob_valid)) &&
             waited < 20000) begin
        @(posedge clk_core);
        waited++;
      end
      if (waited >= 20000)
        fail($sformatf("reset with a waiting grant, case %0d, not reached", phase));
      if (phase == 0)
        gated_reset(1);
      else
        pulse_reset(2);
      resets++;
    end
    grant_early      = 1'b1;
    ob_ready_percent = 80;

    // quiet partition, then a descriptor and its word 0 in the first cycle after
    create_limit     = created;
    ob_ready_percent = 100;
    grant_delay_max  = 2;
    wait_drained();
    wait_edges(5);
    next_rst_n = 1'b0;
    wait_edges(3);
    create_limit  = created + 1;
    create_descriptor();
    next_rd_valid = 1'b1;
    next_rd_data  = sent[offer_id][0];
    next_rst_n    = 1'b1;
    wait_edges(1);
    resets++;

    traffic(12);
    if (resets_with_streams_open == 0)
      fail("no reset found both streams open");
    if (resets_with_grant_waiting < 2)
      fail($sformatf("only %0d resets found a granted slot waiting", resets_with_grant_waiting));
    $display("%0d resets, %0d with read and outbound streams open, %0d with a granted slot waiting",
             resets, resets_with_streams_open, resets_with_grant_waiting);
  endtask

  // March pass, hold, abort and repeat, with traffic between. A descriptor
  // and its first word wait on the ports during each march, so that they are
  // taken in the first cycle the partition allows after it.
  task automatic run_bist();
    set_quiet_traffic();
    rd_early = 1'b1;
    wait_edges(5);

    // full march, results held for 50 cycles
    next_bist_run = 1'b1;
    wait_edges(2);
    wait (bist_done_seen == 2'b11 || error_count != 0);
    create_limit += 1;
    wait_edges(50);
    next_bist_run = 1'b0;
    traffic(8);

    // march cut short
    next_bist_run = 1'b1;
    wait_edges(100);
    create_limit += 1;
    wait_edges($urandom_range(200, 2000));
    next_bist_run = 1'b0;
    traffic(8);

    // a new march after the cut one runs in full
    next_bist_run = 1'b1;
    wait_edges(2);
    wait (bist_done_seen == 2'b11 || error_count != 0);
    wait_edges(10);
    next_bist_run = 1'b0;
    wait_edges(5);

    // pulses of one, two and three cycles
    for (int width = 1; width <= 3; width++) begin
      next_bist_run = 1'b1;
      wait_edges(width);
      next_bist_run = 1'b0;
      wait_edges(20);
    end
    traffic(4);

    // core reset in mid-march, bist_run held through it and dropped at the release
    next_bist_run = 1'b1;
    wait_edges($urandom_range(300, 1500));
    create_limit += 1;
    gated_reset(0);
    traffic(4);

    // the march after the reset runs in full
    next_bist_run = 1'b1;
    wait_edges(2);
    wait (bist_done_seen == 2'b11 || error_count != 0);
    next_bist_run = 1'b0;
    traffic(2);
  endtask

  // Error patterns: data and parity bits, single blocks, stuck words
  task automatic run_errors();
    codeword_t cw;
    int        n;
    if (self_check(1'b1) != 0)
      fail("reference model self-check, every bit");

    n = 0;
    special_codeword[n++] = zero_codeword();
    cw = zero_codeword();
    for (int w = 0; w < DATA_WORDS; w++)
      cw[w] = '1;
    special_codeword[n++] = encode(cw);
    special_codeword[n++] = flip_bit(encode(cw), 0, 0);
    special_codeword[n++] = flip_bit(zero_codeword(), 0, 0);
    special_codeword[n++] = flip_bit(zero_codeword(), 63, 63);
    special_codeword[n++] = clean_codeword();
    special_codeword[n++] = flip_bit(clean_codeword(), 31, 32);
    special_codeword[n++] = clean_codeword();
    for (int j = 0; j < PARITY_WORDS; j++) begin
      special_codeword[n++] = flip_bit(clean_codeword(), DATA_WORDS + j, $urandom_range(63));
      special_codeword[n++] = clean_codeword();
    end
    for (int r = 0; r < BLOCK_ROWS; r++) begin
      special_codeword[n++] = single_block_error(clean_codeword(), r, $urandom_range(63));
      special_codeword[n++] = single_block_error(clean_codeword(), r, (r * 9 + 63) % 64);
      special_codeword[n++] = clean_codeword();
    end
    for (int k = 0; k < 6; k++) begin
      special_codeword[n++] = flip_bit(clean_codeword(), $urandom_range(DATA_WORDS - 1), $urandom_range(63));
      special_codeword[n++] = clean_codeword();
    end

    // all-zero words on rd: the descrambled codeword is the key itself
    special_zero_wire[n++] = 1'b1;
    special_codeword[n++]  = clean_codeword();
    special_count = n;

    set_quiet_traffic();
    dirty_percent = 0;
    traffic(special_count);
  endtask

  // Every syndrome bit alone, by an error in parity words r to 7
  task automatic run_syndrome();
    int n;
    n = 0;
    for (int position = 0; position < WORD_BITS; position++)
      for (int r = 0; r < BLOCK_ROWS; r++)
        special_codeword[n++] = single_block_error(clean_codeword(), r, position);
    special_codeword[n++] = clean_codeword();
    special_count = n;
    set_quiet_traffic();
    traffic(special_count);
    if (dirty_seen != special_count - 1)
      fail("syndrome patterns not all dirty in the model");
  endtask

  // Sparse traffic: the partition goes idle, words arrive early or late
  task automatic run_sparse();
    set_quiet_traffic();
    desc_gap_min      = 200;
    desc_gap_max      = 320;
    rd_early          = 1'b1;
    rd_pause_permille = 15;
    rd_gap_percent    = 5;
    rd_gap_max        = 2;
    grant_delay_max   = 5;
    traffic(8);

    // words close behind each other, grants meeting verdicts
    desc_gap_min       = 0;
    desc_gap_max       = 80;
    grant_with_verdict = (rotators == 8);
    traffic(12);

    // descriptors taken at the edge that frees a slot
    grant_with_verdict   = 1'b0;
    desc_with_stream_end = 1'b1;
    traffic(12);

    if (accepts_with_free == 0)
      fail("no descriptor was taken as a slot was freed");
    if (rotators == 8 && grants_with_verdict == 0)
      fail("no grant met a verdict");
    if (idle_rises < 4)
      fail($sformatf("partition went idle only %0d times", idle_rises));
    if (rd_early_refusals == 0)
      fail("no word was offered before its descriptor");
    if (rotators == 8)
      check_grant_timing(1'b0);
  endtask

  // ===========================================================================
  // Bench state at time 0
  // ===========================================================================
  // Every variable is set here, because gate-level runs start the bench with
  // its variables filled at random.
  task automatic clear_state();
    set_quiet_traffic();
    create_limit             = 0;
    special_count            = 0;
    error_count              = 0;
    created                  = 0;
    offer_id                 = -1;
    accepted_next            = 0;
    first_live               = 0;
    rd_id                    = 0;
    rd_word                  = 0;
    request_id               = 0;
    stream_id                = -1;
    stream_word              = 0;
    waiting_id               = -1;
    last_stream_end_edge     = 0;
    wait_clear_edge          = 0;
    completed                = 0;
    desc_gap_left            = 0;
    rd_gap_left              = 0;
    ob_stall_left            = 0;
    grant_wait               = 0;
    grant_word               = 0;
    was_in_reset             = 1'b1;
    reset_samples            = 0;
    reset_release_edge       = 0;
    waiting_first_descriptor = 1'b0;
    previous_occupancy       = 0;
    previous_req_valid       = 1'b0;
    previous_gnt_valid       = 1'b0;
    previous_ob_valid        = 1'b0;
    previous_ob_ready        = 1'b0;
    previous_bist_run        = 1'b0;
    bist_rise_edge           = 0;
    bist_fall_edge           = 0;
    bist_done_seen           = 2'b00;
    bist_pass_seen           = 2'b00;
    max_verdict_cycles       = 0;
    verdict_count            = 0;
    max_stream_start         = 0;
    max_request_wait         = 0;
    max_occupancy            = 0;
    full_refusals            = 0;
    ob_stall_cycles          = 0;
    rd_early_refusals        = 0;
    idle_rises               = 0;
    resets_with_streams_open = 0;
    dirty_seen               = 0;
    clean_seen               = 0;
    grants_with_verdict      = 0;
    grants_in_stream         = 0;
    grants_late_in_stream    = 0;
    grants_without_stream    = 0;
    idle_between_streams     = 0;
    resets_with_grant_waiting = 0;
    accepts_with_free        = 0;
    last_progress_edge       = 0;
    figure_first_edge        = 0;
    figure_last_edge         = 0;
    figure_codewords         = 0;
    verdict_queue.delete();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("rotators=%d", rotators))
      rotators = 8;
    if (!$value$plusargs("bist_fail=%h", bist_fail_mask))
      bist_fail_mask = 0;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = (trace_from < 0) ? -1 : trace_from + 40;
    void'($urandom(seed));

    // inputs at rest, reset falls after the first edge
    next_rst_n         = 1'b0;
    rst_core_n         = 1'b1;
    next_bist_run      = 1'b0;
    next_desc_valid    = 1'b0;
    next_desc_tag      = '0;
    next_desc_src_page = '0;
    next_desc_target   = '0;
    next_rd_valid      = 1'b0;
    next_rd_data       = '0;
    next_ob_ready      = 1'b1;
    next_gnt_valid     = 1'b0;
    next_gnt_page      = '0;
    scan_en            = 1'b0;
    test_mode          = 1'b0;
    scan_in            = '0;
    bist_run           = 1'b0;
    desc_valid         = 1'b0;
    rd_valid           = 1'b0;
    gnt_valid          = 1'b0;
    ob_ready           = 1'b1;
    rd_data            = '0;
    desc_tag           = '0;
    desc_src_page      = '0;
    desc_target        = '0;
    gnt_page           = '0;

    clear_state();

    if (self_check(1'b0) != 0)
      fail("reference model self-check");

    $display("run %s, seed %0d, clk_core %0.3f ns, %0d rotators expected", test_name, seed, period_ns, rotators);
    wait_edges(4);
    next_rst_n = 1'b1;
    wait_edges(3);

    case (test_name)
      "workload": run_workload();
      "rate2":    run_rate(1);
      "rate4":    run_rate(3);
      "stalls":   run_stalls();
      "reset":    run_reset();
      "bist":     run_bist();
      "errors":   run_errors();
      "sparse":   run_sparse();
      "syndrome": run_syndrome();
      default:    fail({"unknown run ", test_name});
    endcase
    wait_edges(10);

    if (verdict_count > 0)
      $display("FIGURE verdict_cycles %0d", max_verdict_cycles);
    $display("%0d codewords through, %0d issued (%0d clean, %0d dirty), %0d verdicts, %0d cycles",
             completed, created, clean_seen, dirty_seen, verdict_count, edge_number);
    $display("slots reserved at most %0d, grant to first word at most %0d, verdict to request at most %0d",
             max_occupancy, max_stream_start, max_request_wait);
    $display("%0d grants with a verdict, %0d descriptors taken as a slot was freed",
             grants_with_verdict, accepts_with_free);
    $display("%0d grants while a stream ran (%0d in its last words), %0d with no stream running",
             grants_in_stream, grants_late_in_stream, grants_without_stream);
    $display("%0d idle ob cycles between streams with a grant waiting", idle_between_streams);
    if (idle_between_streams > 3)
      fail($sformatf("ob idle for %0d cycles between streams with a grant waiting", idle_between_streams));
    if (error_count != 0) begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
