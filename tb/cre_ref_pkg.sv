// =============================================================================
// cre_ref_pkg.sv
// Reference model of the codeword, syndrome and scrambler
// =============================================================================

// Every function carries no_inline_task. Verilator otherwise inlines each
// call and unrolls its loops in place, and the bench then takes minutes to
// build.

package cre_ref_pkg;

  // ---------------------------------------------------------------------------
  // Sizes and types
  // ---------------------------------------------------------------------------
  localparam int WORD_BITS      = 64;
  localparam int DATA_WORDS     = 64;
  localparam int PARITY_WORDS   = 8;
  localparam int CODEWORD_WORDS = 72;
  localparam int BLOCK_ROWS     = 8;
  localparam int PRBS_ORDER     = 31;
  localparam int PRBS_TAP       = 28;
  localparam int KEY_BITS       = CODEWORD_WORDS * WORD_BITS;
  localparam int DECODER_DEST   = 4;

  typedef logic [WORD_BITS-1:0] word_t;
  typedef logic [23:0]          page_t;
  typedef word_t                codeword_t [CODEWORD_WORDS];
  typedef word_t                syndrome_t [BLOCK_ROWS];

  // ---------------------------------------------------------------------------
  // Circulants
  // ---------------------------------------------------------------------------

  // Data-part shift s(r, c)
  function automatic int circulant(int row, int column);
    /*verilator no_inline_task*/
    return (37 * row + 11 * column + 5 * row * column) % 64;
  endfunction

  // Bit i of the result is bit (i + s) mod 64 of x
  function automatic word_t rotate(word_t x, int s);
    /*verilator no_inline_task*/
    int amount;
    amount = s % WORD_BITS;
    if (amount == 0)
      return x;
    return (x >> amount) | (x << (WORD_BITS - amount));
  endfunction

  // ---------------------------------------------------------------------------
  // Codeword helpers
  // ---------------------------------------------------------------------------

  function automatic codeword_t zero_codeword();
    /*verilator no_inline_task*/
    codeword_t cw;
    for (int w = 0; w < CODEWORD_WORDS; w++) begin
      cw[w] = '0;
    end
    return cw;
  endfunction

  function automatic bit same_codeword(codeword_t a, codeword_t b);
    /*verilator no_inline_task*/
    for (int w = 0; w < CODEWORD_WORDS; w++) begin
      if (a[w] !== b[w])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic codeword_t xor_codeword(codeword_t a, codeword_t b);
    /*verilator no_inline_task*/
    codeword_t cw;
    for (int w = 0; w < CODEWORD_WORDS; w++) begin
      cw[w] = a[w] ^ b[w];
    end
    return cw;
  endfunction

  // ---------------------------------------------------------------------------
  // Syndrome and encoder
  // ---------------------------------------------------------------------------

  // Data part of every syndrome block
  function automatic syndrome_t data_syndrome(codeword_t cw);
    /*verilator no_inline_task*/
    syndrome_t s;
    for (int r = 0; r < BLOCK_ROWS; r++) begin
      s[r] = '0;
      for (int c = 0; c < DATA_WORDS; c++) begin
        s[r] ^= rotate(cw[c], circulant(r, c));
      end
    end
    return s;
  endfunction

  // Full syndrome, dual-diagonal parity part added
  function automatic syndrome_t syndrome(codeword_t cw);
    /*verilator no_inline_task*/
    syndrome_t s;
    s = data_syndrome(cw);
    for (int r = 0; r < BLOCK_ROWS; r++) begin
      s[r] ^= cw[DATA_WORDS + r];
      if (r > 0)
        s[r] ^= cw[DATA_WORDS + r - 1];
    end
    return s;
  endfunction

  // Mask of the syndrome blocks that are not zero
  function automatic logic [BLOCK_ROWS-1:0] failing_blocks(codeword_t cw);
    /*verilator no_inline_task*/
    syndrome_t                 s;
    logic [BLOCK_ROWS-1:0]     mask;
    s = syndrome(cw);
    for (int r = 0; r < BLOCK_ROWS; r++) begin
      mask[r] = s[r] != '0;
    end
    return mask;
  endfunction

  function automatic bit is_clean(codeword_t cw);
    /*verilator no_inline_task*/
    return failing_blocks(cw) == '0;
  endfunction

  // Parity words from the data words, which are kept
  function automatic codeword_t encode(codeword_t cw);
    /*verilator no_inline_task*/
    syndrome_t s;
    word_t     running;
    s       = data_syndrome(cw);
    running = '0;
    for (int j = 0; j < PARITY_WORDS; j++) begin
      running ^= s[j];
      cw[DATA_WORDS + j] = running;
    end
    return cw;
  endfunction

  // ---------------------------------------------------------------------------
  // Scrambler
  // ---------------------------------------------------------------------------

  // Seed bits b[0] to b[30]
  function automatic logic [PRBS_ORDER-1:0] seed_bits(page_t page);
    /*verilator no_inline_task*/
    return {7'b1010101, page};
  endfunction

  // Key words 0 to 71 by the bit recurrence b[n] = b[n-31] ^ b[n-28]
  function automatic codeword_t key_stream(page_t page);
    /*verilator no_inline_task*/
    bit                    b [PRBS_ORDER + KEY_BITS];
    logic [PRBS_ORDER-1:0] seed;
    codeword_t             key;
    seed = seed_bits(page);
    for (int n = 0; n < PRBS_ORDER; n++) begin
      b[n] = seed[n];
    end
    for (int n = PRBS_ORDER; n < PRBS_ORDER + KEY_BITS; n++) begin
      b[n] = b[n - PRBS_ORDER] ^ b[n - PRBS_TAP];
    end
    for (int w = 0; w < CODEWORD_WORDS; w++) begin
      for (int i = 0; i < WORD_BITS; i++) begin
        key[w][i] = b[PRBS_ORDER + WORD_BITS * w + i];
      end
    end
    return key;
  endfunction

  // Key words by a 31-bit shift register, a second form for the self-check
  function automatic codeword_t key_stream_register(page_t page);
    /*verilator no_inline_task*/
    logic [PRBS_ORDER-1:0] state;
    codeword_t             key;
    logic                  next_bit;
    state = seed_bits(page);
    for (int w = 0; w < CODEWORD_WORDS; w++) begin
      for (int i = 0; i < WORD_BITS; i++) begin
        next_bit  = state[0] ^ state[PRBS_ORDER - PRBS_TAP];
        key[w][i] = next_bit;
        state     = {next_bit, state[PRBS_ORDER-1:1]};
      end
    end
    return key;
  endfunction

  // Scrambling and descrambling are the same XOR
  function automatic codeword_t scramble(codeword_t cw, page_t page);
    /*verilator no_inline_task*/
    return xor_codeword(cw, key_stream(page));
  endfunction

  // ---------------------------------------------------------------------------
  // Codeword builders
  // ---------------------------------------------------------------------------

  function automatic word_t random_word();
    /*verilator no_inline_task*/
    return {$urandom(), $urandom()};
  endfunction

  // Random data, parity cleared
  function automatic codeword_t random_data();
    /*verilator no_inline_task*/
    codeword_t cw;
    cw = zero_codeword();
    for (int w = 0; w < DATA_WORDS; w++) begin
      cw[w] = random_word();
    end
    return cw;
  endfunction

  function automatic codeword_t clean_codeword();
    /*verilator no_inline_task*/
    return encode(random_data());
  endfunction

  function automatic codeword_t flip_bit(codeword_t cw, int word, int position);
    /*verilator no_inline_task*/
    cw[word][position] = ~cw[word][position];
    return cw;
  endfunction

  // Encoded codeword with 1 to 4 random bits flipped
  function automatic codeword_t dirty_codeword();
    /*verilator no_inline_task*/
    codeword_t cw;
    int        flips;
    cw    = clean_codeword();
    flips = 1 + $urandom_range(3);
    for (int k = 0; k < flips; k++) begin
      cw = flip_bit(cw, $urandom_range(CODEWORD_WORDS - 1), $urandom_range(WORD_BITS - 1));
    end
    return cw;
  endfunction

  // Error that shows only in syndrome block r: bit b of parity words r to 7
  function automatic codeword_t single_block_error(codeword_t cw, int row, int position);
    /*verilator no_inline_task*/
    for (int j = row; j < PARITY_WORDS; j++) begin
      cw = flip_bit(cw, DATA_WORDS + j, position);
    end
    return cw;
  endfunction

  // ---------------------------------------------------------------------------
  // Self-check
  // ---------------------------------------------------------------------------

  // Returns the number of failures. Exhaustive flips every bit of one codeword.
  function automatic int self_check(bit exhaustive);
    /*verilator no_inline_task*/
    int                    failures;
    codeword_t             cw;
    codeword_t             key;
    syndrome_t             s;
    logic [BLOCK_ROWS-1:0] mask;
    bit                    b [PRBS_ORDER + KEY_BITS];
    logic [PRBS_ORDER-1:0] seed;
    page_t                 page;
    failures = 0;

    // shifts typed from the table
    if (circulant(0, 0) != 0)   failures++;
    if (circulant(1, 0) != 37)  failures++;
    if (circulant(0, 1) != 11)  failures++;
    if (circulant(7, 0) != 3)   failures++;
    if (circulant(2, 2) != 52)  failures++;
    if (circulant(7, 18) != 63) failures++;
    if (circulant(6, 47) != 37) failures++;
    if (circulant(7, 52) != 27) failures++;
    if (circulant(3, 31) != 21) failures++;

    // rotation direction
    for (int sh = 0; sh < WORD_BITS; sh++) begin
      if (rotate(word_t'(1) << sh, sh) != word_t'(1))
        failures++;
    end
    if (rotate(64'h0000_0000_0000_0002, 1) != 64'h0000_0000_0000_0001) failures++;
    if (rotate(64'h0000_0000_0000_0001, 1) != 64'h8000_0000_0000_0000) failures++;
    if (rotate(64'h0123_4567_89AB_CDEF, 8) != 64'hEF01_2345_6789_ABCD) failures++;

    // encoded codewords are clean, a zero codeword too
    for (int k = 0; k < 4; k++) begin
      if (!is_clean(clean_codeword()))
        failures++;
    end
    if (!is_clean(zero_codeword()))
      failures++;

    // every single-bit error shows
    cw = clean_codeword();
    if (exhaustive) begin
      for (int w = 0; w < CODEWORD_WORDS; w++) begin
        for (int i = 0; i < WORD_BITS; i++) begin
          if (is_clean(flip_bit(cw, w, i)))
            failures++;
        end
      end
    end
    else begin
      for (int k = 0; k < 64; k++) begin
        if (is_clean(flip_bit(cw, $urandom_range(CODEWORD_WORDS - 1), $urandom_range(WORD_BITS - 1))))
          failures++;
      end
    end

    // a data error reaches every block, a parity error one or two
    s = syndrome(flip_bit(cw, 5, 9));
    for (int r = 0; r < BLOCK_ROWS; r++) begin
      if (s[r] != rotate(word_t'(1) << 9, circulant(r, 5)))
        failures++;
    end
    for (int j = 0; j < PARITY_WORDS; j++) begin
      s    = syndrome(flip_bit(cw, DATA_WORDS + j, 17));
      mask = failing_blocks(flip_bit(cw, DATA_WORDS + j, 17));
      if (s[j] != word_t'(1) << 17)
        failures++;
      if (mask != ((j == PARITY_WORDS - 1) ? 8'h80 : (8'h03 << j)))
        failures++;
    end
    for (int r = 0; r < BLOCK_ROWS; r++) begin
      if (failing_blocks(single_block_error(cw, r, 40)) != (8'h01 << r))
        failures++;
    end

    // key stream: two generator forms, recurrence, seed placement
    for (int k = 0; k < 6; k++) begin
      case (k)
        0:       page = 24'h000000;
        1:       page = 24'hFFFFFF;
        2:       page = 24'h000001;
        3:       page = 24'h800000;
        default: page = page_t'($urandom());
      endcase
      key = key_stream(page);
      if (!same_codeword(key, key_stream_register(page)))
        failures++;
      seed = seed_bits(page);
      if (seed[30:24] != 7'b1010101 || seed[23:0] != page)
        failures++;
      for (int n = 0; n < PRBS_ORDER; n++) begin
        b[n] = seed[n];
      end
      for (int w = 0; w < CODEWORD_WORDS; w++) begin
        for (int i = 0; i < WORD_BITS; i++) begin
          b[PRBS_ORDER + WORD_BITS * w + i] = key[w][i];
        end
      end
      for (int n = PRBS_ORDER; n < PRBS_ORDER + KEY_BITS; n++) begin
        if (b[n] != (b[n - 31] ^ b[n - 28]))
          failures++;
      end
      if (key[0] == '0 || key[71] == '0)
        failures++;
      cw = clean_codeword();
      if (!same_codeword(scramble(scramble(cw, page), page), cw))
        failures++;
    end

    // key words of two pages, computed outside this model
    key = key_stream(24'h000000);
    if (key[0] != 64'h2A2A_0000_5FA0_0000)
      failures++;
    key = key_stream(24'hABCDEF);
    if (key[0] != 64'hF87E_B16C_7F1E_B452 || key[71] != 64'hC985_EB37_7C98_CF9D)
      failures++;
    if (same_codeword(key_stream(24'h000001), key_stream(24'h000002)))
      failures++;

    return failures;
  endfunction

endpackage
