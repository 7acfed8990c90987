// =============================================================================
// cre_top_sequencer.sv
// Flash channel sequencer model with a page store
// =============================================================================

`timescale 1ns / 1ps

module cre_top_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  channel,
  output logic [63:0] rd_data,
  output logic        rd_valid,
  input  logic        rd_ready,
  input  logic [63:0] pg_data,
  input  logic        pg_valid,
  output logic        pg_ready,
  input  logic        pg_last,
  input  logic        pg_abort,
  input  logic [39:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  output logic [39:0] sts_data,
  output logic        sts_valid,
  input  logic        sts_ready
);

  import cre_top_tb_pkg::*;

  typedef struct {
    int     page;
    longint ready_cycle;
  } read_t;

  typedef struct {
    int tag;
    int page;
    int record;
    bit old_range;
  } program_t;

  typedef struct {
    logic [39:0] status;
    int          record;
    int          page;
    bit          failed;
    codeword_t   data;
    longint      ready_cycle;
  } status_t;

  read_t     read_queue [$];
  program_t  program_queue [$];
  status_t   status_queue [$];
  codeword_t program_buffer;
  int        program_words;
  int        read_word;
  longint    cycle;
  longint    busy_cycles;
  logic [31:0] stall_state;
  bit        injecting;
  int        ch;

  assign ch = int'(channel);

  // ===========================================================================
  // Commands
  // ===========================================================================

  task automatic accept_command(input logic [39:0] command);
    int opcode;
    int tag;
    int page;
    int key;
    bit rewind;
    program_record_t record;
    opcode = int'(command[39:36]);
    tag    = int'(command[35:30]);
    page   = int'(command[23:0]);
    key    = source_key(ch, page);
    if (command[29:24] != 6'd0) begin
      bench_error($sformatf("ch%0d command %010h has nonzero bits [29:24]", ch, command));
    end
    case (opcode)
      1: begin
        if ((tag >> 4) != ch) begin
          bench_error($sformatf("ch%0d READ tag %02h names source channel %0d", ch, tag, tag >> 4));
        end
        if (!flash_state.exists(key) || flash_state[key] != PAGE_SOURCE) begin
          bench_error($sformatf("ch%0d READ of page %06h, which holds no source codeword", ch, page));
        end
        if (loss_watch[ch]) begin
          if (read_queue.size() != 0 || read_word != 0) begin
            bench_error($sformatf("ch%0d READ %06h issued after a power loss while %0d words were still owed",
                                  ch, page, rd_pending_words[ch]));
          end
          loss_watch[ch] = 0;
        end
        if (reads_issued.exists(key)) begin
          reads_issued[key]++;
        end else begin
          reads_issued[key] = 1;
        end
        read_order[ch].push_back(page);
        read_queue.push_back('{page: page, ready_cycle: cycle + longint'(read_latency[ch])});
        rd_pending_words[ch] += 72;
      end
      2: begin
        if (program_queue.size() >= 2) begin
          bench_error($sformatf("ch%0d PROGRAM %06h with %0d PROGRAMs still waiting for pg_last, at most 2",
                                ch, page, program_queue.size()));
        end
        // After aborts the next PROGRAM names the first aborted page again.
        // It may be sent before the abort words have arrived, so a page of a
        // PROGRAM still waiting for its words is taken here, and the streams
        // must then show that it was aborted. After a host write of
        // NEXT_PAGE, pages cut from the old range are not named again.
        rewind = abort_first[ch] >= 0 && page == abort_first[ch];
        foreach (program_queue[i]) begin
          rewind |= page == program_queue[i].page;
        end
        if (host_next_page[ch] >= 0 && page == host_next_page[ch]) begin
          host_next_page[ch]   = -1;
          range_first_page[ch] = page;
          abort_first[ch]      = -1;
          page_resync[ch]      = 0;
          foreach (program_queue[i]) begin
            program_queue[i].old_range = 1;
          end
        end else if (page_resync[ch]) begin
          if (page < expected_next_page[ch]) begin
            bench_error($sformatf("ch%0d PROGRAM page %06h after a core reset reuses a page below %06h",
                                  ch, page, expected_next_page[ch]));
          end
          for (int p = expected_next_page[ch]; p < page; p++) begin
            unseen_pages.push_back(source_key(ch, p));
          end
          page_resync[ch] = 0;
        end else if (host_next_page[ch] >= 0 && page < host_next_page[ch]
                     && (page != expected_next_page[ch] || abort_first[ch] >= 0)) begin
          bench_error($sformatf("ch%0d PROGRAM page %06h below the range that the host wrote from %06h",
                                ch, page, host_next_page[ch]));
        end else if (abort_first[ch] >= 0 && program_queue.size() == 0 && page != abort_first[ch]) begin
          bench_error($sformatf("ch%0d PROGRAM %06h follows the abort word of page %06h and does not name that page again",
                                ch, page, abort_first[ch]));
        end else if (page != expected_next_page[ch] && !rewind) begin
          bench_error($sformatf("ch%0d PROGRAM page %06h out of grant order, expected %06h",
                                ch, page, expected_next_page[ch]));
        end
        expected_next_page[ch] = page + 1;
        record.channel = ch;
        record.page    = page;
        record.tag     = tag;
        record.source  = -1;
        record.outcome = PROGRAM_PENDING;
        record.ended   = 0;
        record.cycle   = cycle;
        programs.push_back(record);
        program_queue.push_back('{tag: tag, page: page, record: programs.size() - 1, old_range: 0});
      end
      default: begin
        bench_error($sformatf("ch%0d command %010h has an unknown opcode", ch, command));
      end
    endcase
  endtask

  // ===========================================================================
  // Program stream
  // ===========================================================================

  task automatic accept_program_word();
    program_t head;
    int source;
    int key;
    bit fail;
    codeword_t key_word;
    if (program_queue.size() == 0) begin
      bench_error($sformatf("ch%0d program word with no PROGRAM command before it", ch));
      return;
    end
    head = program_queue[0];
    if (program_words < 72) begin
      program_buffer[program_words] = pg_data;
    end
    if (program_words == 0) begin
      key_word = key_stream(24'(head.page));
      sequencer_stream_source[ch] = identify(pg_data ^ key_word[0]);
    end
    program_words++;
    if (pg_abort && !pg_last) begin
      bench_error($sformatf("ch%0d pg_abort without pg_last", ch));
    end
    if (!pg_last) begin
      if (program_words == 72) begin
        bench_error($sformatf("ch%0d word 71 of page %06h without pg_last", ch, head.page));
      end
      return;
    end
    void'(program_queue.pop_front());
    programs[head.record].ended = 1;
    sequencer_stream_source[ch] = -1;
    if (!floor_resync[ch] && head.page < program_floor[ch] && head.page != range_first_page[ch]) begin
      bench_error($sformatf("ch%0d stream of page %06h, below %06h, which already holds a programmed page",
                            ch, head.page, program_floor[ch]));
    end
    if (pg_abort) begin
      programs[head.record].outcome = PROGRAM_ABORTED;
      // A page allocated before a host write of NEXT_PAGE is not given back
      if (abort_first[ch] < 0 && !head.old_range && host_next_page[ch] < 0) begin
        abort_first[ch] = head.page;
      end
      if (program_queue.size() == 0 && abort_first[ch] >= 0) begin
        expected_next_page[ch] = abort_first[ch];
      end
      program_words = 0;
      return;
    end
    if (program_words != 72) begin
      bench_error($sformatf("ch%0d pg_last on word %0d of page %06h", ch, program_words - 1, head.page));
      programs[head.record].outcome = PROGRAM_ABORTED;
      program_words = 0;
      return;
    end
    program_words = 0;

    // Pages are programmed in grant order, without a gap or a page used twice
    if (floor_resync[ch]) begin
      floor_resync[ch] = 0;
    end else if (head.page != program_floor[ch] && head.page != range_first_page[ch]) begin
      bench_error($sformatf("ch%0d page %06h programmed after page %06h, out of grant order",
                            ch, head.page, program_floor[ch] - 1));
    end
    if (head.page == range_first_page[ch]) begin
      range_first_page[ch] = -1;
    end
    program_floor[ch] = head.page + 1;
    abort_first[ch] = -1;
    pg_codeword_end[ch].push_back(cycle);

    // Every word belongs to the codeword that word 0 names
    key_word = key_stream(24'(head.page));
    source = identify(program_buffer[0] ^ key_word[0]);
    programs[head.record].source = source;
    if (source < 0) begin
      bench_error($sformatf("ch%0d page %06h programmed with data that names no source", ch, head.page));
    end else begin
      codeword_t expected;
      expected = source_codeword(source >> 24, source & 32'h00FF_FFFF);
      if ((source >> 24) != (head.tag >> 4)) begin
        bench_error($sformatf("ch%0d page %06h holds %s under tag %02h", ch, head.page, key_name(source), head.tag));
      end
      for (int w = 1; w < 72; w++) begin
        if ((program_buffer[w] ^ key_word[w]) != expected[w]) begin
          bench_error($sformatf("ch%0d page %06h word %0d is not word %0d of %s, which word 0 names",
                                ch, head.page, w, w, key_name(source)));
          break;
        end
      end
    end
    key = source_key(ch, head.page);
    if (flash_state.exists(key)) begin
      bench_error($sformatf("ch%0d page %06h programmed twice", ch, head.page));
    end
    fail = failing_target.exists(key);
    if (source >= 0 && program_fail_budget.exists(source) && program_fail_budget[source] > 0) begin
      program_fail_budget[source]--;
      fail = 1;
    end
    status_queue.push_back('{status: {4'h2, 6'(head.tag), fail, 5'd0, 24'(head.page)},
                             record: head.record, page: head.page, failed: fail, data: program_buffer,
                             ready_cycle: cycle + longint'(program_delay[ch])
                                          + longint'(slow_program_extra.exists(source) ? slow_program_extra[source] : 0)});
  endtask

  task automatic commit_status();
    status_t head;
    codeword_t data;
    int key;
    head = status_queue.pop_front();
    key = source_key(ch, head.page);
    data = head.data;
    flash_data[key] = data;
    flash_state[key] = head.failed ? PAGE_FAILED : PAGE_PROGRAMMED;
    programs[head.record].outcome = head.failed ? PROGRAM_FAILED : PROGRAM_PASSED;
    programs[head.record].cycle = cycle;
  endtask

  // ===========================================================================
  // Reset: programs whose status the top has not taken are cut
  // ===========================================================================

  task automatic reset_model();
    foreach (status_queue[i]) begin
      programs[status_queue[i].record].outcome = PROGRAM_CUT;
    end
    foreach (program_queue[i]) begin
      programs[program_queue[i].record].outcome = PROGRAM_CUT;
      programs[program_queue[i].record].ended   = 1;
    end
    read_queue.delete();
    program_queue.delete();
    status_queue.delete();
    program_words = 0;
    floor_resync[ch] = 1;
    abort_first[ch] = -1;
    sequencer_stream_source[ch] = -1;
    read_word = 0;
    busy_cycles = 0;
    injecting = 0;
    rd_pending_words[ch] = 0;
    page_resync[ch] = 1;
    sequencer_status_waiting[ch] = 0;
    sequencer_read_word[ch] = 0;
    sequencer_program_words[ch] = 0;
  endtask

  // ===========================================================================
  // Clocked behaviour
  // ===========================================================================

  initial begin
    rd_valid  = 0;
    rd_data   = '0;
    pg_ready  = 0;
    cmd_ready = 0;
    sts_valid = 0;
    sts_data  = '0;
    cycle     = 0;
    stall_state = 32'h1234_5678;
    program_words = 0;
    read_word = 0;
    busy_cycles = 0;
    injecting = 0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_model();
      rd_valid  <= 0;
      pg_ready  <= 0;
      cmd_ready <= 0;
      sts_valid <= 0;
    end else begin
      cycle++;
      stall_state = lfsr_next(stall_state ^ {30'd0, channel});

      // transfers of the edge
      if (cmd_valid && cmd_ready) begin
        accept_command(cmd_data);
      end
      if (rd_valid) begin
        busy_cycles++;
      end
      if (rd_valid && rd_ready) begin
        if (rd_first_cycle[ch] < 0) begin
          rd_first_cycle[ch] = cycle;
        end
        rd_last_cycle[ch] = cycle;
        read_word++;
        rd_pending_words[ch]--;
        if (read_word == 72) begin
          void'(read_queue.pop_front());
          read_word = 0;
          rd_codewords[ch]++;
          rd_codeword_end[ch].push_back(cycle);
          rd_busy_cycles[ch] += busy_cycles;
          busy_cycles = 0;
        end
      end
      if (pg_valid && pg_ready) begin
        accept_program_word();
      end
      if (sts_valid && sts_ready) begin
        if (injecting) begin
          void'(injected_status[ch].pop_front());
          injecting = 0;
        end else begin
          commit_status();
        end
      end

      sequencer_status_waiting[ch] = status_queue.size() > 0 && status_queue[0].ready_cycle <= cycle;
      sequencer_read_word[ch]      = read_word;
      sequencer_program_words[ch]  = program_words;
      sequencer_open_programs[ch]  = program_queue.size();

      // outputs of the next cycle
      if (rd_valid && !rd_ready) begin
        rd_valid <= 1;
      end else if (read_queue.size() > 0 && read_queue[0].ready_cycle <= cycle
                   && (stall_state[20:14] % 100) >= rd_stall_percent[ch]) begin
        rd_valid <= 1;
        rd_data  <= flash_data[source_key(ch, read_queue[0].page)][read_word];
      end else begin
        rd_valid <= 0;
        rd_data  <= '0;
      end

      cmd_ready <= !command_hold[ch] && (stall_state[6:0] % 100) >= cmd_stall_percent[ch];
      pg_ready  <= (stall_state[13:7] % 100) >= pg_stall_percent[ch];

      if (!(sts_valid && !sts_ready)) begin
        if (injected_status[ch].size() > 0) begin
          injecting = 1;
          sts_valid <= 1;
          sts_data  <= injected_status[ch][0];
        end else if (!status_hold[ch] && status_queue.size() > 0 && status_queue[0].ready_cycle <= cycle) begin
          sts_valid <= 1;
          sts_data  <= status_queue[0].status;
        end else begin
          sts_valid <= 0;
        end
      end
    end
  end

endmodule
