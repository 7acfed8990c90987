// =============================================================================
// cre_top_decoder.sv
// LDPC decoder model of the decoder link
// =============================================================================

`timescale 1ns / 1ps

module cre_top_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] tx_data,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic        tx_last,
  input  logic        tx_abort,
  input  logic [5:0]  tx_tag,
  output logic [63:0] rx_data,
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic        rx_last,
  output logic [5:0]  rx_tag,
  output logic        rx_fail
);

  import cre_top_tb_pkg::*;

  typedef struct {
    int        tag;
    int        source;
    bit        failed;
    codeword_t data;
    longint    ready_cycle;
  } return_t;

  return_t   return_queue [$];
  codeword_t receive_buffer;
  int        receive_words;
  int        receive_tag;
  int        return_word;
  bit        releasing;
  longint    last_receive;
  longint    cycle;
  logic [31:0] stall_state;

  // ===========================================================================
  // Received codeword
  // ===========================================================================

  task automatic finish_codeword();
    int source;
    int channel;
    int page;
    bit failed;
    codeword_t expected;
    codeword_t returned;
    source = identify(receive_buffer[0]);
    if (source < 0) begin
      bench_error($sformatf("decoder codeword of tag %02h names no source (word 0 %016h)", receive_tag, receive_buffer[0]));
      return;
    end
    channel = source >> 24;
    page    = source & 32'h00FF_FFFF;
    decoder_received++;
    if (decode_count.exists(source)) begin
      decode_count[source]++;
    end else begin
      decode_count[source] = 1;
    end
    if ((receive_tag >> 4) != channel) begin
      bench_error($sformatf("decoder codeword %s carries tag %02h of another channel", key_name(source), receive_tag));
    end
    if (!bad_source.exists(source)) begin
      bench_error($sformatf("decoder got %s, whose codeword is clean", key_name(source)));
    end
    expected = source_codeword(channel, page);
    if (bad_source.exists(source)) begin
      expected = xor_words(expected, error_pattern(channel, page));
    end
    for (int w = 0; w < 72; w++) begin
      if (receive_buffer[w] != expected[w]) begin
        bench_error($sformatf("decoder codeword %s word %0d is %016h, expected %016h",
                              key_name(source), w, receive_buffer[w], expected[w]));
        break;
      end
    end
    failed = 0;
    if (decode_fail.exists(source) && decode_fail[source] > 0) begin
      decode_fail[source]--;
      failed = 1;
    end
    if (failed) begin
      returned = receive_buffer;
    end else begin
      returned = source_data(channel, page);
    end
    last_receive = cycle;
    return_queue.push_back('{tag: receive_tag, source: source, failed: failed, data: returned,
                             ready_cycle: cycle + longint'(decoder_delay)});
  endtask

  // ===========================================================================
  // Clocked behaviour
  // ===========================================================================

  initial begin
    tx_ready = 0;
    rx_valid = 0;
    rx_data  = '0;
    rx_last  = 0;
    rx_tag   = '0;
    rx_fail  = 0;
    cycle    = 0;
    receive_words = 0;
    return_word = 0;
    releasing = 0;
    last_receive = 0;
    stall_state = 32'h0BAD_F00D;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_queue.delete();
      decoder_open_words = 0;
      decoder_receive_words = 0;
      receive_words = 0;
      return_word = 0;
      tx_ready <= 0;
      rx_valid <= 0;
      rx_last  <= 0;
      rx_fail  <= 0;
    end else begin
      cycle++;
      stall_state = lfsr_next(stall_state);

      if (tx_valid && tx_ready) begin
        if (receive_words == 0) begin
          receive_tag = int'(tx_tag);
        end else if (int'(tx_tag) != receive_tag) begin
          bench_error($sformatf("dec_tx_tag changed from %02h to %02h within a codeword", receive_tag, tx_tag));
        end
        if (receive_words < 72) begin
          receive_buffer[receive_words] = tx_data;
        end
        receive_words++;
        if (tx_abort && !tx_last) begin
          bench_error("dec_tx_abort without dec_tx_last");
        end
        if (tx_last) begin
          if (tx_abort && receive_words == 1) begin
            bench_error($sformatf("dec_tx abort word of tag %02h with no word of its codeword before it", tx_tag));
          end
          if (tx_abort) begin
            decoder_aborted++;
          end else if (receive_words != 72) begin
            bench_error($sformatf("dec_tx_last on word %0d", receive_words - 1));
          end else begin
            finish_codeword();
          end
          receive_words = 0;
        end else if (receive_words == 72) begin
          bench_error("word 71 on dec_tx without dec_tx_last");
          receive_words = 0;
        end
      end

      if (rx_valid && rx_ready) begin
        return_word++;
        if (return_word == 64) begin
          return_t head;
          head = return_queue.pop_front();
          if (head.failed) begin
            decoder_failed++;
            failed_returns.push_back('{tag: head.tag, source: head.source});
          end
          return_word = 0;
        end
      end

      decoder_open_words = receive_words + return_word + 64 * return_queue.size();
      decoder_receive_words = receive_words;

      tx_ready <= (stall_state[6:0] % 100) >= decoder_stall_percent;

      // returns can be held back and then sent as one burst
      if (return_queue.size() == 0) begin
        releasing = 0;
      end else if (!decoder_hold
                   && (decoder_burst == 0 || return_queue.size() >= decoder_burst || cycle - last_receive > 400)) begin
        releasing = 1;
      end
      // the newest ready return may overtake the others
      if (decoder_reorder && return_word == 0 && !(rx_valid && !rx_ready) && return_queue.size() > 1
          && return_queue[return_queue.size() - 1].ready_cycle <= cycle) begin
        return_t newest;
        newest = return_queue.pop_back();
        return_queue.push_front(newest);
      end
      // or the highest tag goes first
      if (decoder_highest_first && return_word == 0 && !(rx_valid && !rx_ready) && return_queue.size() > 1) begin
        int      highest;
        return_t first;
        highest = 0;
        foreach (return_queue[i]) begin
          if (return_queue[i].tag > return_queue[highest].tag) begin
            highest = i;
          end
        end
        first = return_queue[highest];
        return_queue.delete(highest);
        return_queue.push_front(first);
      end
      if (rx_valid && !rx_ready) begin
        rx_valid <= 1;
      end else if ((stall_state[13:7] % 100) < decoder_gap_percent) begin
        rx_valid <= 0;
        rx_last  <= 0;
        rx_fail  <= 0;
      end else if (return_word != 0 || (releasing && return_queue[0].ready_cycle <= cycle)) begin
        rx_valid <= 1;
        rx_data  <= return_queue[0].data[return_word];
        rx_tag   <= 6'(return_queue[0].tag);
        rx_last  <= return_word == 63;
        rx_fail  <= return_word == 63 && return_queue[0].failed;
      end else begin
        rx_valid <= 0;
        rx_last  <= 0;
        rx_fail  <= 0;
      end
    end
  end

endmodule
