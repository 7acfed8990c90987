// =============================================================================
// cre_pkg.sv
// Code, scrambler and format constants
// =============================================================================

package cre_pkg;

  // Codeword geometry
  localparam int WORD_BITS      = 64;
  localparam int DATA_WORDS     = 64;
  localparam int PARITY_WORDS   = 8;
  localparam int CODEWORD_WORDS = DATA_WORDS + PARITY_WORDS;
  localparam int BLOCK_ROWS     = 8;

  // Tags, pages and slots
  localparam int TAG_BITS  = 6;
  localparam int PAGE_BITS = 24;
  localparam int SLOTS     = 7;

  // Destinations on req_dest
  localparam logic [2:0] DEST_DECODER = 3'd4;

  // Command and status opcodes
  localparam logic [3:0] OP_READ    = 4'h1;
  localparam logic [3:0] OP_PROGRAM = 4'h2;
  localparam logic [3:0] STS_PROGRAM = 4'h2;

  // Completion log kinds
  localparam logic [2:0] LOG_RELOCATED      = 3'd1;
  localparam logic [2:0] LOG_DECODE_FAILED  = 3'd2;
  localparam logic [2:0] LOG_PROGRAM_FAILED = 3'd3;
  localparam logic [2:0] LOG_SKIPPED        = 3'd4;

  // Circulant shift of block row r, data column c
  function automatic logic [5:0] circulant_shift(input int row, input int column);
    circulant_shift = 6'((37 * row + 11 * column + 5 * row * column) % 64);
  endfunction

  // Right rotation: bit i of the result is bit (i + s) mod 64 of x
  function automatic logic [63:0] rotate_right(input logic [63:0] x, input logic [5:0] s);
    logic [127:0] doubled;
    doubled = {x, x} >> s;
    rotate_right = doubled[63:0];
  endfunction

  // PRBS x^31 + x^28 + 1, seeded from the page address
  function automatic logic [30:0] prbs_seed(input logic [23:0] page);
    prbs_seed = {7'b1010101, page};
  endfunction

  // Key word from the 31 preceding sequence bits (bit 0 oldest)
  function automatic logic [63:0] prbs_key(input logic [30:0] state);
    logic [94:0] sequence_bits;
    sequence_bits[30:0] = state;
    for (int n = 31; n < 95; n++) begin
      sequence_bits[n] = sequence_bits[n - 31] ^ sequence_bits[n - 28];
    end
    prbs_key = sequence_bits[94:31];
  endfunction

  // State after one key word: the newest 31 bits
  function automatic logic [30:0] prbs_next(input logic [30:0] state);
    logic [94:0] sequence_bits;
    sequence_bits[30:0] = state;
    for (int n = 31; n < 95; n++) begin
      sequence_bits[n] = sequence_bits[n - 31] ^ sequence_bits[n - 28];
    end
    prbs_next = sequence_bits[94:64];
  endfunction

  // In-flight entry states
  localparam logic [2:0] ENTRY_FREE    = 3'd0;
  localparam logic [2:0] ENTRY_QUEUED  = 3'd1;
  localparam logic [2:0] ENTRY_READ    = 3'd2;
  localparam logic [2:0] ENTRY_DECODE  = 3'd3;
  localparam logic [2:0] ENTRY_ENCODE  = 3'd4;
  localparam logic [2:0] ENTRY_PROGRAM = 3'd5;
  localparam logic [2:0] ENTRY_FAILED  = 3'd6;

endpackage
