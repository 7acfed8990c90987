// =============================================================================
// cre_top_tb_pkg.sv
// Code model, flash store and scoreboard state
// =============================================================================

`timescale 1ns / 1ps

package cre_top_tb_pkg;

  typedef logic [63:0] codeword_t [72];

  // Flash page states
  localparam int PAGE_SOURCE     = 1;
  localparam int PAGE_PROGRAMMED = 2;
  localparam int PAGE_FAILED     = 3;

  // Program record outcomes
  localparam int PROGRAM_PENDING = 0;
  localparam int PROGRAM_PASSED  = 1;
  localparam int PROGRAM_FAILED  = 2;
  localparam int PROGRAM_ABORTED = 3;
  localparam int PROGRAM_CUT     = 4;

  // Log kinds
  localparam int KIND_RELOCATED      = 1;
  localparam int KIND_DECODE_FAILED  = 2;
  localparam int KIND_PROGRAM_FAILED = 3;
  localparam int KIND_SKIPPED        = 4;

  localparam logic [15:0] DATA_MAGIC = 16'hC0DE;

  // ===========================================================================
  // Error reporting
  // ===========================================================================

  int error_count = 0;

  function automatic void bench_error(input string message);
    error_count++;
    $display("BENCH ERROR %0t: %s", $time, message);
  endfunction

  // ===========================================================================
  // Reference model access
  // ===========================================================================

  function automatic codeword_t from_reference(input cre_ref_pkg::codeword_t word);
    codeword_t result;
    for (int w = 0; w < 72; w++) begin
      result[w] = word[w];
    end
    return result;
  endfunction

  function automatic cre_ref_pkg::codeword_t to_reference(input codeword_t word);
    cre_ref_pkg::codeword_t result;
    for (int w = 0; w < 72; w++) begin
      result[w] = word[w];
    end
    return result;
  endfunction

  function automatic codeword_t encode(input codeword_t word);
    return from_reference(cre_ref_pkg::encode(to_reference(word)));
  endfunction

  function automatic bit is_clean(input codeword_t word);
    return cre_ref_pkg::is_clean(to_reference(word));
  endfunction

  codeword_t key_cache [int];

  function automatic codeword_t key_stream(input logic [23:0] page);
    codeword_t key;
    int index;
    index = int'(page);
    if (key_cache.exists(index)) begin
      key = key_cache[index];
    end else begin
      key = from_reference(cre_ref_pkg::key_stream(page));
      key_cache[index] = key;
    end
    return key;
  endfunction

  function automatic codeword_t xor_words(input codeword_t left, input codeword_t right);
    codeword_t result;
    for (int w = 0; w < 72; w++) begin
      result[w] = left[w] ^ right[w];
    end
    return result;
  endfunction

  function automatic codeword_t scramble(input codeword_t word, input logic [23:0] page);
    return xor_words(word, key_stream(page));
  endfunction

  // ===========================================================================
  // Source data
  // ===========================================================================

  function automatic int source_key(input int channel, input int page);
    return (channel << 24) | (page & 32'h00FF_FFFF);
  endfunction

  function automatic logic [63:0] mix64(input logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Word 0 names the source, so that models downstream can identify a codeword
  function automatic codeword_t source_data(input int channel, input int page);
    codeword_t word;
    logic [63:0] hash;
    word = '{default: '0};
    hash = mix64({32'(channel), 32'(page)});
    word[0] = {DATA_MAGIC, 6'd0, 2'(channel), 24'(page), hash[15:0]};
    for (int w = 1; w < 64; w++) begin
      word[w] = mix64(hash ^ 64'(w));
    end
    return word;
  endfunction

  function automatic codeword_t source_codeword(input int channel, input int page);
    return encode(source_data(channel, page));
  endfunction

  // One data bit and one parity bit, never in word 0
  function automatic codeword_t error_pattern(input int channel, input int page);
    codeword_t pattern;
    int word_index;
    pattern = '{default: '0};
    word_index = 1 + (page * 7 + channel * 13) % 63;
    pattern[word_index][(page * 5 + channel) % 64] = 1'b1;
    pattern[64 + (page % 8)][(page * 3 + 17) % 64] = 1'b1;
    return pattern;
  endfunction

  // Returns -1 when word 0 names no source
  function automatic int identify(input logic [63:0] word0);
    if (word0[63:48] != DATA_MAGIC || word0[47:42] != 6'd0) begin
      return -1;
    end
    return source_key(int'(word0[41:40]), int'(word0[39:16]));
  endfunction

  function automatic string key_name(input int key);
    return $sformatf("ch%0d:%06h", key >> 24, key & 32'h00FF_FFFF);
  endfunction

  // ===========================================================================
  // Flash store, indexed by source_key(channel, page)
  // ===========================================================================

  codeword_t flash_data [int];
  int        flash_state [int];

  // Knobs per source page
  bit bad_source [int];
  int decode_fail [int];
  int program_fail_budget [int];
  int decode_count [int];
  int slow_program_extra [int];
  bit failing_target [int];

  function automatic void place_source(input int channel, input int page, input bit bad);
    codeword_t word;
    codeword_t stored;
    int key;
    key = source_key(channel, page);
    word = source_codeword(channel, page);
    if (bad) begin
      word = xor_words(word, error_pattern(channel, page));
      bad_source[key] = 1;
    end
    stored = scramble(word, 24'(page));
    flash_data[key] = stored;
    flash_state[key] = PAGE_SOURCE;
  endfunction

  // ===========================================================================
  // Program records of the sequencer models
  // ===========================================================================

  typedef struct {
    int channel;
    int page;
    int tag;
    int source;
    int outcome;
    bit ended;
    longint cycle;
  } program_record_t;

  program_record_t programs [$];

  function automatic int find_program(input int channel, input int page, input int outcome);
    for (int i = 0; i < programs.size(); i++) begin
      if (programs[i].channel == channel && programs[i].page == page && programs[i].outcome == outcome) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Grant order per target channel. program_floor is the page after the
  // last stream that ended without an abort, and abort_first the first page
  // of the aborted streams since then, which the next PROGRAM names again.
  int  expected_next_page [4];
  bit  page_resync [4];
  int  unseen_pages [$];
  int  program_floor [4];
  bit  floor_resync [4];
  int  abort_first [4];

  // A host write of NEXT_PAGE while grants of the old range are open. The
  // next PROGRAM after it names host_next_page, or a page of the old range
  // that is still owed its PROGRAM. A page of the old range that is cut
  // after the write is never named again but logged as SKIPPED, so a
  // SKIPPED entry may name an unprogrammed page below next_page_replaced,
  // the value that the write replaced. range_first_page is the first page
  // of the new range until it is programmed. Each is -1 when unused.
  int  host_next_page [4];
  int  range_first_page [4];
  int  next_page_replaced [4];

  // Sequencer and decoder knobs
  int          program_delay [4]     = '{40, 40, 40, 40};
  int          read_latency [4]      = '{4, 4, 4, 4};
  int          pg_stall_percent [4]  = '{0, 0, 0, 0};
  int          cmd_stall_percent [4] = '{0, 0, 0, 0};
  int          rd_stall_percent [4]  = '{0, 0, 0, 0};
  int          decoder_delay         = 60;
  int          decoder_stall_percent = 0;
  int          decoder_burst         = 0;
  bit          decoder_hold          = 0;
  int          decoder_gap_percent   = 0;
  bit          decoder_reorder       = 0;
  bit          decoder_highest_first = 0;
  bit          status_hold [4];
  bit          command_hold [4];
  logic [39:0] injected_status [4][$];

  // Read traffic, for the workload figure and owed-word checks
  longint rd_busy_cycles [4];
  int     rd_codewords [4];
  longint rd_first_cycle [4];
  longint rd_last_cycle [4];
  longint rd_codeword_end [4][$];
  longint pg_codeword_end [4][$];
  int     rd_pending_words [4];
  int     reads_issued [int];
  int     read_order [4][$];
  bit     loss_watch [4];

  // Model state seen by the bench
  bit     sequencer_status_waiting [4];
  int     sequencer_read_word [4];
  int     sequencer_program_words [4];
  int     sequencer_open_programs [4];
  int     sequencer_stream_source [4];
  int     decoder_open_words;
  int     decoder_receive_words;

  // Decoder traffic
  int decoder_received;
  int decoder_aborted;
  int decoder_failed;

  // Returns that ended with dec_rx_fail, in return order
  typedef struct {
    int tag;
    int source;
  } failed_return_t;

  failed_return_t failed_returns [$];

  // Simple deterministic generator for stalls
  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

endpackage
