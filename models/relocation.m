-- =============================================================================
-- relocation.m
-- Message-level model of the relocation protocol
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and fault budgets
-- -----------------------------------------------------------------------------

const
  CHANNELS        : 2;
  SLOTS           : 2;
  SOURCES         : 2;     -- channels whose partitions hold pages
  PAGES           : 4;     -- page index k of one bitmap, source channel k mod SOURCES
  TARGET_PAGES    : 7;
  FIRST_LAST_PAGE : 1;     -- LAST_PAGE before the host raises it
  QUEUE           : 4;     -- commands held by one sequencer
  CROSS_MAP       : true;  -- TARGET_MAP sends channel c to channel 1 - c
  FREE_TARGET     : false; -- TARGET_MAP rewritten between issues

  LOADS           : 2;
  CORE_RESETS     : 1;
  CFG_RESETS      : 1;
  POWER_LOSSES    : 1;
  PROGRAM_FAILS   : 1;
  DECODE_FAILS    : 1;

-- -----------------------------------------------------------------------------
-- Protocol rules under check
-- -----------------------------------------------------------------------------

  RESERVE_SLOT     : true;  -- descriptor accepted before its READ is sent
  READ_IN_ORDER    : true;  -- READs of a channel follow descriptor order
  LAST_AFTER_ACK   : true;  -- PROGRAM, so its last word, after the allocation ack
  REALIGN_TOGGLES  : true;  -- sender realigns its toggle to the receiver reset
  RESEND_TOGGLES   : true;  -- an unacknowledged event is sent again after it
  STRICT_ONCE      : false; -- no second ending of a page after a core reset
  ROUTE_IN_ORDER   : true;  -- a source's words follow the order of its grants
  GRANT_AFTER_LINK : true;  -- no channel grant behind a decoder-link stream
  ENCODER_ALONE    : true;  -- re-encoder only on an arbiter with no grant
  ENCODER_FIRST    : true;  -- no partition grant while the re-encoder asks
  GRANT_AFTER_CUT  : true;  -- no grant while a cut grant holds its page
  ABORT_AFTER_OFFER: true;  -- no abort word while a PROGRAM waits on cmd

type
  channel_t    : 0..CHANNELS-1;
  source_t     : 0..CHANNELS;          -- CHANNELS is the re-encoder
  route_t      : 0..CHANNELS;          -- CHANNELS is the decoder link
  page_t       : 0..PAGES-1;
  position_t   : 0..PAGES;
  bitmap_t     : 0..1;
  tpage_t      : 0..TARGET_PAGES-1;
  pointer_t    : 0..TARGET_PAGES;
  command_t    : 0..2*PAGES-1;         -- READ of page k, or PAGES + k for PROGRAM
  slot_t       : 0..SLOTS-1;
  slot_count_t : 0..SLOTS;
  grant_index_t: 0..1;
  grant_count_t: 0..2;
  queue_t      : 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  load_t       : 0..LOADS;

  entry_state_t: enum {FREE, WAIT_DESC, WAIT_READ, READING, IN_SLOT, GRANTED,
                       PROGRAM_SENT, TO_DECODER, DECODE, ENCODE, DECODE_FAIL,
                       PROGRAMMED, RETRY, LOGGING};

  entry_t: record
    state       : entry_state_t;
    bitmap      : bitmap_t;
    retry       : boolean;
    read_sent   : boolean;
    clean       : boolean;
    target      : channel_t;
    target_page : tpage_t;
  end;

  -- A cut grant sends its abort word, then gives its page back
  grant_phase_t: enum {G_STREAM, G_ABORT, G_RETURN};

  grant_t: record
    phase        : grant_phase_t;
    source       : source_t;
    page         : page_t;
    target_page  : tpage_t;
    command_sent : boolean;
  end;

  status_t: enum {NO_STATUS, PASSED, FAILED};

  log_kind_t: enum {RELOCATED, DECODE_FAILED, PROGRAM_FAILED, RETRIED};

  walk_state_t: enum {W_IDLE, W_WALK, W_HANDBACK};

var
  -- clk_cfg side, retained over a core reset
  engine_owns   : array[bitmap_t] of boolean;
  active_valid  : boolean;
  active        : bitmap_t;
  queued_valid  : boolean;
  queued        : bitmap_t;
  paused        : boolean;
  next_page     : array[channel_t] of pointer_t;
  last_page     : array[channel_t] of tpage_t;
  reported      : array[channel_t] of pointer_t;
  range_raised  : array[channel_t] of boolean;
  loads         : load_t;
  bits          : array[bitmap_t] of array[page_t] of boolean;

  -- toggles from the core to clk_cfg
  alloc_req     : array[channel_t] of boolean;
  alloc_ack     : array[channel_t] of boolean;
  alloc_resend  : array[channel_t] of boolean;
  alloc_inc     : array[channel_t] of boolean;
  log_req       : boolean;
  log_ack       : boolean;
  log_resend    : boolean;
  log_kind      : log_kind_t;
  log_page      : page_t;
  log_bitmap    : bitmap_t;
  log_channel   : channel_t;
  log_tpage     : tpage_t;
  done_req      : boolean;
  done_ack      : boolean;
  done_resend   : boolean;
  done_bitmap   : bitmap_t;

  -- resets and power
  core_reset    : boolean;
  cfg_reset     : boolean;
  powered       : boolean;
  core_resets   : 0..CORE_RESETS;
  cfg_resets    : 0..CFG_RESETS;
  power_losses  : 0..POWER_LOSSES;
  program_fails : 0..PROGRAM_FAILS;
  decode_fails  : 0..DECODE_FAILS;

  -- scheduler
  walk_state    : walk_state_t;
  walk_bitmap   : bitmap_t;
  walk_position : position_t;
  walk_issued   : boolean;
  entry         : array[page_t] of entry_t;

  -- partitions, crossbar, decoder, re-encoder
  fifo          : array[channel_t] of array[slot_t] of page_t;
  fifo_count    : array[channel_t] of slot_count_t;
  started       : array[channel_t] of boolean;   -- word 0 of the head slot sent
  route         : array[channel_t] of route_t;   -- ROUTE_IN_ORDER false only
  arbiter       : array[channel_t] of array[grant_index_t] of grant_t;
  arbiter_count : array[channel_t] of grant_count_t;
  link          : array[grant_index_t] of grant_t;
  link_count    : grant_count_t;
  decoder_open  : boolean;                       -- codeword arriving on dec_tx
  decoder_open_page : page_t;
  decoder_valid : boolean;
  decoder_page  : page_t;
  encoder_valid : boolean;
  encoder_page  : page_t;
  encoder_started : boolean;

  -- command ports: one command offered on cmd until the sequencer takes it
  offered_valid : array[channel_t] of boolean;
  offered       : array[channel_t] of command_t;
  offered_tpage : array[channel_t] of tpage_t;

  -- sequencers and the top's owed-word counters
  command       : array[channel_t] of array[queue_t] of command_t;
  command_count : array[channel_t] of queue_count_t;
  discard       : array[channel_t] of queue_count_t;
  status        : array[channel_t] of status_t;
  status_page   : array[channel_t] of page_t;
  status_tpage  : array[channel_t] of tpage_t;
  program_open  : array[channel_t] of boolean;   -- word 0 of the head PROGRAM taken
  resume_valid  : array[channel_t] of boolean;   -- abort words seen since the last PROGRAM
  resume_page   : array[channel_t] of tpage_t;   -- first page aborted, named next

  -- observers
  in_load       : array[bitmap_t] of array[page_t] of boolean;
  endings       : array[bitmap_t] of array[page_t] of 0..2;
  second_ok     : array[bitmap_t] of array[page_t] of boolean;
  programs      : array[bitmap_t] of array[page_t] of 0..2;
  programmed_to : array[channel_t] of pointer_t;   -- no program below this page
  skipped_to    : array[channel_t] of pointer_t;   -- no RELOCATED below this page

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function channel_of(k: page_t): channel_t;
begin
  return k % SOURCES;
end;

function target_of(k: page_t): channel_t;
begin
  if CROSS_MAP then
    return CHANNELS - 1 - channel_of(k);
  else
    return channel_of(k);
  endif;
end;

function load_bitmap(n: load_t): bitmap_t;
begin
  return n % 2;
end;

-- Second load holds one page
function load_has(n: load_t; k: page_t): boolean;
begin
  return n = 0 | k = 0;
end;

function alloc_busy(t: channel_t): boolean;
begin
  return alloc_req[t] != alloc_ack[t] | alloc_resend[t];
end;

function log_busy(): boolean;
begin
  return log_req != log_ack | log_resend;
end;

function done_busy(): boolean;
begin
  return done_req != done_ack | done_resend;
end;

function table_empty(): boolean;
begin
  return forall k: page_t do entry[k].state = FREE end;
end;

-- Oldest slot of a channel still waiting for its words
function waiting_slot(c: channel_t): position_t;
begin
  for i: slot_t do
    if i < fifo_count[c] then
      if entry[fifo[c][i]].state = WAIT_READ | entry[fifo[c][i]].state = READING then
        return fifo[c][i];
      endif;
    endif;
  end;
  return PAGES;
end;

-- First slot of a channel whose READ has not been sent
function unsent_slot(c: channel_t): position_t;
begin
  for i: slot_t do
    if i < fifo_count[c] then
      if entry[fifo[c][i]].state = WAIT_READ then
        return fifo[c][i];
      endif;
    endif;
  end;
  return PAGES;
end;

function in_fifo(c: channel_t; k: page_t): boolean;
begin
  return exists i: slot_t do i < fifo_count[c] & fifo[c][i] = k end;
end;

procedure free_entry(k: page_t);
begin
  if entry[k].state != FREE & entry[k].state != LOGGING then
    programs[entry[k].bitmap][k] := 0;
  endif;
  entry[k].state := FREE;
  undefine entry[k].bitmap;
  undefine entry[k].retry;
  undefine entry[k].read_sent;
  undefine entry[k].clean;
  undefine entry[k].target;
  undefine entry[k].target_page;
end;

procedure push_command(c: channel_t; x: command_t);
begin
  assert command_count[c] < QUEUE "command queue too small for the model";
  command[c][command_count[c]] := x;
  command_count[c] := command_count[c] + 1;
end;

procedure pop_command(c: channel_t);
begin
  for i: queue_t do
    if i + 1 < command_count[c] then
      command[c][i] := command[c][i + 1];
    endif;
  end;
  command_count[c] := command_count[c] - 1;
  undefine command[c][command_count[c]];
end;

procedure offer_command(c: channel_t; x: command_t);
begin
  offered_valid[c] := true;
  offered[c] := x;
end;

procedure clear_offer(c: channel_t);
begin
  offered_valid[c] := false;
  undefine offered[c];
  undefine offered_tpage[c];
end;

procedure clear_resume(c: channel_t);
begin
  resume_valid[c] := false;
  undefine resume_page[c];
end;

procedure push_slot(c: channel_t; k: page_t);
begin
  fifo[c][fifo_count[c]] := k;
  fifo_count[c] := fifo_count[c] + 1;
end;

procedure pop_slot(c: channel_t);
begin
  for i: slot_t do
    if i + 1 < fifo_count[c] then
      fifo[c][i] := fifo[c][i + 1];
    endif;
  end;
  fifo_count[c] := fifo_count[c] - 1;
  undefine fifo[c][fifo_count[c]];
end;

procedure pop_grant(t: channel_t);
begin
  if arbiter_count[t] > 1 then
    arbiter[t][0] := arbiter[t][1];
  endif;
  arbiter_count[t] := arbiter_count[t] - 1;
  undefine arbiter[t][arbiter_count[t]];
end;

procedure pop_link();
begin
  if link_count > 1 then
    link[0] := link[1];
  endif;
  link_count := link_count - 1;
  undefine link[link_count];
end;

procedure clear_arbiter(t: channel_t);
begin
  undefine arbiter[t];
  arbiter_count[t] := 0;
  program_open[t] := false;
end;

procedure clear_link();
begin
  undefine link;
  link_count := 0;
  decoder_open := false;
  undefine decoder_open_page;
end;

procedure clear_status(t: channel_t);
begin
  status[t] := NO_STATUS;
  undefine status_page[t];
  undefine status_tpage[t];
end;

procedure send_log(kind: log_kind_t; k: page_t; t: channel_t; tp: tpage_t);
begin
  log_kind := kind;
  log_page := k;
  log_bitmap := entry[k].bitmap;
  log_channel := t;
  log_tpage := tp;
  log_req := !log_req;
end;

-- Descriptor accepted: the slot is reserved from here to its last word
procedure accept_descriptor(k: page_t);
begin
  push_slot(channel_of(k), k);
  if entry[k].read_sent then
    entry[k].state := READING;
  else
    entry[k].state := WAIT_READ;
  endif;
end;

procedure new_entry(k: page_t; b: bitmap_t; retried: boolean; t: channel_t);
begin
  entry[k].bitmap := b;
  entry[k].retry := retried;
  entry[k].read_sent := false;
  entry[k].target := t;
  undefine entry[k].clean;
  undefine entry[k].target_page;
  if RESERVE_SLOT then
    accept_descriptor(k);
  else
    push_command(channel_of(k), k);
    entry[k].read_sent := true;
    entry[k].state := WAIT_DESC;
  endif;
end;

-- A channel takes a new page when powered, unpaused and owing no word
function may_issue(c: channel_t): boolean;
begin
  return powered & !paused & discard[c] = 0
       & (RESERVE_SLOT -> fifo_count[c] < SLOTS)
       & (!RESERVE_SLOT -> command_count[c] < QUEUE);
end;

-- Program executed by the sequencer of channel t
procedure execute_program(t: channel_t; k: page_t; tp: tpage_t; fail: boolean);
var b: bitmap_t;
begin
  b := entry[k].bitmap;
  assert tp >= programmed_to[t] "target page programmed twice or out of order";
  assert tp >= skipped_to[t] "SKIPPED target page programmed";
  assert tp <= last_page[t] "target page beyond LAST_PAGE";
  assert programs[b][k] < 2 "page costs more than two target pages";
  programmed_to[t] := tp + 1;
  programs[b][k] := programs[b][k] + 1;
  if fail then
    status[t] := FAILED;
  else
    status[t] := PASSED;
  endif;
  status_page[t] := k;
  status_tpage[t] := tp;
end;

function is_granted(k: page_t): boolean;
begin
  return entry[k].state = GRANTED | entry[k].state = PROGRAM_SENT
       | entry[k].state = TO_DECODER;
end;

function encoder_asks(t: channel_t): boolean;
begin
  return encoder_valid & entry[encoder_page].state = ENCODE
       & entry[encoder_page].target = t;
end;

function cut_grant(t: channel_t): boolean;
begin
  return exists i: grant_index_t do
    i < arbiter_count[t] & arbiter[t][i].phase != G_STREAM
  end;
end;

-- Slot that a partition requests for, or PAGES
function request_of(s: channel_t): position_t;
var head: page_t;
begin
  if !powered | fifo_count[s] = 0 then
    return PAGES;
  endif;
  head := fifo[s][0];
  if !is_granted(head) then
    if entry[head].state = IN_SLOT then
      return head;
    endif;
    return PAGES;
  endif;

  -- next slot only once word 0 of the granted one has left
  if started[s] & fifo_count[s] > 1 then
    if entry[fifo[s][1]].state = IN_SLOT then
      return fifo[s][1];
    endif;
  endif;
  return PAGES;
end;

-- Where the crossbar sends the words of a partition
function route_of(s: channel_t): route_t;
begin
  if !ROUTE_IN_ORDER then
    return route[s];
  elsif entry[fifo[s][0]].state = TO_DECODER then
    return CHANNELS;
  else
    return entry[fifo[s][0]].target;
  endif;
end;

-- A sequencer takes program words while a PROGRAM heads its queue
function program_ready(t: channel_t): boolean;
begin
  return command_count[t] = 0 | command[t][0] >= PAGES;
end;

function channel_takes_first(t: channel_t; s: source_t): boolean;
begin
  return arbiter_count[t] > 0 & arbiter[t][0].phase = G_STREAM
       & arbiter[t][0].source = s & arbiter[t][0].command_sent
       & !(offered_valid[t] & offered[t] = PAGES + arbiter[t][0].page)
       & program_ready(t) & !program_open[t];
end;

function channel_takes_last(t: channel_t; s: source_t): boolean;
begin
  return arbiter_count[t] > 0 & arbiter[t][0].phase = G_STREAM
       & arbiter[t][0].source = s & program_ready(t) & status[t] = NO_STATUS;
end;

-- The decoder takes a last word only while it holds no codeword
function link_takes_first(s: channel_t): boolean;
begin
  return link_count > 0 & link[0].phase = G_STREAM & link[0].source = s
       & !decoder_open;
end;

function link_takes_last(s: channel_t): boolean;
begin
  return link_count > 0 & link[0].phase = G_STREAM & link[0].source = s
       & !decoder_valid;
end;

procedure program_first_word(t: channel_t; k: page_t);
begin
  assert command_count[t] > 0 "program word before its PROGRAM";
  assert !program_open[t] "two codewords mixed on one program stream";
  assert command[t][0] = PAGES + k "program words of another codeword";
  program_open[t] := true;
end;

procedure program_last_word(t: channel_t; k: page_t; fail: boolean);
begin
  assert command_count[t] > 0 "program word before its PROGRAM";
  assert program_open[t] & command[t][0] = PAGES + k
    "two codewords mixed on one program stream";
  assert entry[k].state = PROGRAM_SENT "stream for an entry not in PROGRAM";
  pop_command(t);
  program_open[t] := false;
  if fail then
    program_fails := program_fails + 1;
  endif;
  execute_program(t, k, arbiter[t][0].target_page, fail);
  entry[k].state := PROGRAMMED;
  pop_grant(t);
end;

procedure decoder_first_word(k: page_t);
begin
  assert link[0].page = k "decoder words under another tag";
  decoder_open := true;
  decoder_open_page := k;
end;

procedure decoder_last_word(k: page_t);
begin
  assert decoder_open & decoder_open_page = k & link[0].page = k
    "two codewords mixed on the decoder link";
  assert !decoder_valid "decoder overrun";
  decoder_open := false;
  undefine decoder_open_page;
  decoder_valid := true;
  decoder_page := k;
  entry[k].state := DECODE;
  pop_link();
end;

-- VDD_CH lost: partitions reset, READ entries and cut streams dropped
procedure lose_power();
begin
  powered := false;
  for c: channel_t do
    discard[c] := 0;
    for i: queue_t do
      if i < command_count[c] then
        if command[c][i] < PAGES then
          discard[c] := discard[c] + 1;
        endif;
      endif;
    end;
    if offered_valid[c] & offered[c] < PAGES then
      discard[c] := discard[c] + 1;
    endif;
    while fifo_count[c] > 0 do
      pop_slot(c);
    end;
    started[c] := false;
    undefine route[c];
  end;

  -- grants of the partitions end with an abort word once PROGRAM is out
  for t: channel_t do
    for i: grant_index_t do
      if i < arbiter_count[t] then
        if arbiter[t][i].phase = G_STREAM & arbiter[t][i].source < CHANNELS then
          if arbiter[t][i].command_sent then
            arbiter[t][i].phase := G_ABORT;
          else
            arbiter[t][i].phase := G_RETURN;
          endif;
        endif;
      endif;
    end;
  end;

  -- a decoder-link stream under way ends with dec_tx_abort, others go
  if link_count > 0 & (link[0].phase = G_ABORT | decoder_open) then
    link[0].phase := G_ABORT;
    if link_count > 1 then
      link_count := 1;
      undefine link[1];
    endif;
  else
    undefine link;
    link_count := 0;
  endif;
  for k: page_t do
    switch entry[k].state
    case WAIT_DESC, WAIT_READ, READING, IN_SLOT, RETRY, TO_DECODER:
      free_entry(k);
    case GRANTED, PROGRAM_SENT:
      if entry[k].clean then
        free_entry(k);
      endif;
    else
    endswitch;
  end;
end;

-- Toggle realignment when the clk_cfg side enters reset
procedure realign_for_cfg_reset();
begin
  for t: channel_t do
    if REALIGN_TOGGLES then
      if RESEND_TOGGLES & alloc_req[t] != alloc_ack[t] then
        alloc_resend[t] := true;
      endif;
      alloc_req[t] := false;
    endif;
    alloc_ack[t] := false;
  end;
  if REALIGN_TOGGLES then
    if RESEND_TOGGLES & log_req != log_ack then
      log_resend := true;
    endif;
    log_req := false;
    if RESEND_TOGGLES & done_req != done_ack then
      done_resend := true;
    endif;
    done_req := false;
  endif;
  log_ack := false;
  done_ack := false;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate
begin
  for b: bitmap_t do
    engine_owns[b] := false;
    for k: page_t do
      bits[b][k] := false;
      in_load[b][k] := false;
      endings[b][k] := 0;
      second_ok[b][k] := false;
      programs[b][k] := 0;
    end;
  end;
  active_valid := false;
  undefine active;
  queued_valid := false;
  undefine queued;
  paused := false;
  loads := 0;
  for t: channel_t do
    next_page[t] := 0;
    last_page[t] := FIRST_LAST_PAGE;
    reported[t] := 0;
    range_raised[t] := false;
    alloc_req[t] := false;
    alloc_ack[t] := false;
    alloc_resend[t] := false;
    undefine alloc_inc[t];
    clear_arbiter(t);
    programmed_to[t] := 0;
    skipped_to[t] := 0;
  end;
  log_req := false;
  log_ack := false;
  log_resend := false;
  undefine log_kind;
  undefine log_page;
  undefine log_bitmap;
  undefine log_channel;
  undefine log_tpage;
  done_req := false;
  done_ack := false;
  done_resend := false;
  undefine done_bitmap;
  core_reset := false;
  cfg_reset := false;
  powered := false;
  core_resets := 0;
  cfg_resets := 0;
  power_losses := 0;
  program_fails := 0;
  decode_fails := 0;
  walk_state := W_IDLE;
  undefine walk_bitmap;
  walk_position := 0;
  walk_issued := false;
  for k: page_t do
    undefine entry[k];
    entry[k].state := FREE;
  end;
  for c: channel_t do
    undefine fifo[c];
    fifo_count[c] := 0;
    started[c] := false;
    undefine route[c];
    undefine command[c];
    command_count[c] := 0;
    discard[c] := 0;
    clear_status(c);
    clear_offer(c);
    clear_resume(c);
  end;
  clear_link();
  decoder_valid := false;
  undefine decoder_page;
  encoder_valid := false;
  undefine encoder_page;
  encoder_started := false;
end;

-- -----------------------------------------------------------------------------
-- Host
-- -----------------------------------------------------------------------------

rule "host loads a bitmap and writes START"
  loads < LOADS & !cfg_reset & !engine_owns[load_bitmap(loads)]
  & (!active_valid | !queued_valid)
==>
var b: bitmap_t;
begin
  b := load_bitmap(loads);
  for k: page_t do
    assert !bits[b][k] "host reloads a bitmap with a page still set";
    bits[b][k] := load_has(loads, k);
    in_load[b][k] := load_has(loads, k);
    endings[b][k] := 0;
    second_ok[b][k] := false;
    programs[b][k] := 0;
  end;
  engine_owns[b] := true;
  if !active_valid then
    active_valid := true;
    active := b;
  else
    queued_valid := true;
    queued := b;
  endif;
  loads := loads + 1;
end;

ruleset t: channel_t do
  rule "host writes a new range after RANGE_END"
    !cfg_reset & !range_raised[t] & next_page[t] > last_page[t]
  ==>
  begin
    last_page[t] := TARGET_PAGES - 1;
    range_raised[t] := true;
  end;
end;

rule "host writes CTRL.RESUME"
  !cfg_reset & paused
==>
begin
  paused := false;
end;

-- -----------------------------------------------------------------------------
-- clk_cfg side takes core events
-- -----------------------------------------------------------------------------

ruleset t: channel_t do
  rule "cfg takes an allocation event"
    !cfg_reset & !core_reset & alloc_req[t] != alloc_ack[t]
  ==>
  begin
    assert !isundefined(alloc_inc[t]) "allocation event that was never sent";
    if alloc_inc[t] then
      assert next_page[t] < TARGET_PAGES "model range too small";
      next_page[t] := next_page[t] + 1;
    else
      assert next_page[t] > 0 "page given back below zero";
      next_page[t] := next_page[t] - 1;
    endif;
    undefine alloc_inc[t];
    alloc_ack[t] := !alloc_ack[t];
  end;
end;

rule "cfg takes a log event"
  !cfg_reset & !core_reset & log_req != log_ack
==>
var b: bitmap_t; k: page_t; t: channel_t;
begin
  assert !isundefined(log_kind) "log event that was never sent";
  b := log_bitmap;
  k := log_page;
  t := log_channel;
  if log_kind != DECODE_FAILED then
    assert log_tpage >= reported[t] "statuses out of program order";
    assert log_tpage = reported[t] "target page left without a status or SKIPPED entry";
    reported[t] := log_tpage + 1;
  endif;
  if log_kind = RELOCATED then
    assert log_tpage < programmed_to[t] & log_tpage >= skipped_to[t]
      "RELOCATED names a page without its copy";
  endif;
  if log_kind != RETRIED then
    assert in_load[b][k] "outcome for a page that was not loaded";
    if STRICT_ONCE | !second_ok[b][k] then
      assert endings[b][k] = 0 "page ended twice";
    else
      assert endings[b][k] < 2 "page ended three times";
    endif;
    endings[b][k] := endings[b][k] + 1;
  endif;
  undefine log_kind;
  undefine log_page;
  undefine log_bitmap;
  undefine log_channel;
  undefine log_tpage;
  log_ack := !log_ack;
end;

rule "cfg takes a bitmap hand-back"
  !cfg_reset & !core_reset & done_req != done_ack
==>
var b: bitmap_t;
begin
  assert !isundefined(done_bitmap) "hand-back that was never sent";
  b := done_bitmap;
  assert active_valid & active = b "hand-back of a bitmap not walked";
  for k: page_t do
    assert !bits[b][k] "bitmap handed back with a page set";
    assert !in_load[b][k] | endings[b][k] > 0 "page cleared without an outcome";
    assert entry[k].state = FREE | entry[k].bitmap != b "bitmap handed back while referenced";
  end;
  engine_owns[b] := false;
  if queued_valid then
    active := queued;
    queued_valid := false;
    undefine queued;
  else
    active_valid := false;
    undefine active;
  endif;
  undefine done_bitmap;
  done_ack := !done_ack;
end;

-- -----------------------------------------------------------------------------
-- Resets and power
-- -----------------------------------------------------------------------------

rule "core reset asserted"
  core_resets < CORE_RESETS & !core_reset & !cfg_reset
==>
begin
  core_resets := core_resets + 1;
  core_reset := true;

  -- clk_cfg side logs allocated pages without a status as SKIPPED
  for t: channel_t do
    reported[t] := next_page[t];
    if skipped_to[t] < next_page[t] then
      skipped_to[t] := next_page[t];
    endif;
    if programmed_to[t] < next_page[t] then
      programmed_to[t] := next_page[t];
    endif;
  end;

  -- an outcome logged but not yet cleared is found again by the walk
  for k: page_t do
    if entry[k].state = LOGGING then
      second_ok[entry[k].bitmap][k] := true;
    endif;
  end;

  -- core state, sequencers and decoder cleared
  for k: page_t do
    if entry[k].state != FREE then
      programs[entry[k].bitmap][k] := 0;
    endif;
    free_entry(k);
  end;
  for c: channel_t do
    undefine fifo[c];
    fifo_count[c] := 0;
    started[c] := false;
    undefine route[c];
    undefine command[c];
    command_count[c] := 0;
    discard[c] := 0;
    clear_status(c);
    clear_offer(c);
    clear_resume(c);
    clear_arbiter(c);
    alloc_req[c] := false;
    alloc_ack[c] := false;
    alloc_resend[c] := false;
    undefine alloc_inc[c];
  end;
  log_req := false;
  log_ack := false;
  log_resend := false;
  undefine log_kind;
  undefine log_page;
  undefine log_bitmap;
  undefine log_channel;
  undefine log_tpage;
  done_req := false;
  done_ack := false;
  done_resend := false;
  undefine done_bitmap;
  clear_link();
  decoder_valid := false;
  undefine decoder_page;
  encoder_valid := false;
  undefine encoder_page;
  encoder_started := false;
  powered := false;
  walk_state := W_IDLE;
  undefine walk_bitmap;
  walk_position := 0;
  walk_issued := false;
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

rule "cfg reset asserted"
  cfg_resets < CFG_RESETS & !cfg_reset & !core_reset
==>
begin
  cfg_resets := cfg_resets + 1;
  cfg_reset := true;
  paused := true;
  realign_for_cfg_reset();
end;

rule "cfg reset released"
  cfg_reset
==>
begin
  cfg_reset := false;
end;

rule "core sends again an event cut by the cfg reset"
  !core_reset & !cfg_reset & (log_resend | done_resend | exists t: channel_t do alloc_resend[t] end)
==>
begin
  for t: channel_t do
    if alloc_resend[t] then
      alloc_req[t] := !alloc_ack[t];
      alloc_resend[t] := false;
    endif;
  end;
  if log_resend then
    log_req := !log_ack;
    log_resend := false;
  endif;
  if done_resend then
    done_req := !done_ack;
    done_resend := false;
  endif;
end;

rule "VDD_CH powered up for the window"
  !core_reset & !powered & active_valid
==>
begin
  powered := true;
end;

rule "VDD_CH switched off at window end"
  !core_reset & powered & !active_valid
==>
begin
  assert table_empty() "window ended with pages in flight";
  for c: channel_t do
    assert fifo_count[c] = 0 "window ended with a slot in use";
  end;
  powered := false;
end;

rule "vdd_ch_pgood falls"
  !core_reset & powered & power_losses < POWER_LOSSES
==>
begin
  power_losses := power_losses + 1;
  lose_power();
end;

-- -----------------------------------------------------------------------------
-- Scheduler walk
-- -----------------------------------------------------------------------------

rule "walk starts on the active bitmap"
  !core_reset & walk_state = W_IDLE & active_valid & !done_busy()
==>
begin
  walk_state := W_WALK;
  walk_bitmap := active;
  walk_position := 0;
  walk_issued := false;
end;

rule "walk passes a clear bit"
  !core_reset & walk_state = W_WALK & walk_position < PAGES
  & !bits[walk_bitmap][walk_position]
==>
begin
  walk_position := walk_position + 1;
end;

-- The descriptor takes the target channel from TARGET_MAP at issue
ruleset t: channel_t do
  rule "walk issues a set bit"
    !core_reset & walk_state = W_WALK & walk_position < PAGES
    & bits[walk_bitmap][walk_position] & may_issue(channel_of(walk_position))
    & (FREE_TARGET | t = target_of(walk_position))
  ==>
  var k: page_t;
  begin
    k := walk_position;
    assert entry[k].state = FREE "page issued twice while in flight";
    new_entry(k, walk_bitmap, false, t);
    walk_position := walk_position + 1;
    walk_issued := true;
  end;
end;

rule "walk ends a pass"
  !core_reset & walk_state = W_WALK & walk_position = PAGES & table_empty()
==>
begin
  if walk_issued then
    walk_position := 0;
    walk_issued := false;
  else
    done_bitmap := walk_bitmap;
    done_req := !done_req;
    walk_state := W_HANDBACK;
  endif;
end;

rule "walk sees the hand-back acknowledged"
  !core_reset & walk_state = W_HANDBACK & !done_busy()
==>
begin
  walk_state := W_IDLE;
  undefine walk_bitmap;
  walk_position := 0;
end;

ruleset k: page_t do
  rule "retry descriptor accepted"
    !core_reset & entry[k].state = RETRY & may_issue(channel_of(k))
  ==>
  begin
    new_entry(k, entry[k].bitmap, true, entry[k].target);
  end;
end;

-- -----------------------------------------------------------------------------
-- Descriptors and READ commands
-- -----------------------------------------------------------------------------

-- Oldest READ in the queue whose descriptor has not been accepted
function first_unaccepted(c: channel_t): position_t;
begin
  for i: queue_t do
    if i < command_count[c] then
      if command[c][i] < PAGES then
        if entry[command[c][i]].state = WAIT_DESC then
          return command[c][i];
        endif;
      endif;
    endif;
  end;
  return PAGES;
end;

ruleset k: page_t do
  rule "descriptor accepted after its READ"
    !core_reset & !RESERVE_SLOT & entry[k].state = WAIT_DESC & powered
    & fifo_count[channel_of(k)] < SLOTS & first_unaccepted(channel_of(k)) = k
  ==>
  begin
    accept_descriptor(k);
  end;

  rule "READ command offered"
    !core_reset & entry[k].state = WAIT_READ & !paused
    & !offered_valid[channel_of(k)]
    & (!READ_IN_ORDER | unsent_slot(channel_of(k)) = k)
  ==>
  begin
    offer_command(channel_of(k), k);
    entry[k].read_sent := true;
    entry[k].state := READING;
  end;
end;

ruleset c: channel_t; clean: boolean do
  rule "sequencer delivers a read"
    !core_reset & command_count[c] > 0 & command[c][0] < PAGES
    & (discard[c] > 0 | waiting_slot(c) < PAGES)
  ==>
  var k: page_t; w: position_t;
  begin
    if discard[c] > 0 then
      discard[c] := discard[c] - 1;
    else
      assert powered "read words reach an unpowered partition";
      w := waiting_slot(c);
      assert w < PAGES "read words with no descriptor waiting";
      k := command[c][0];
      assert w = k "read words of another descriptor";
      assert entry[k].state = READING "read words before the READ was sent";
      entry[k].clean := clean;
      entry[k].state := IN_SLOT;
    endif;
    pop_command(c);
  end;
end;

-- -----------------------------------------------------------------------------
-- Crossbar
-- -----------------------------------------------------------------------------

-- An arbiter holds the stream under way and at most one grant behind it
ruleset t: channel_t; s: source_t do
  rule "crossbar grants a program stream"
    !core_reset & !paused & !alloc_busy(t) & next_page[t] <= last_page[t]
    & arbiter_count[t] < 2 & (GRANT_AFTER_CUT -> !cut_grant(t))
    & (s < CHANNELS -> (request_of(s) < PAGES
                        & entry[request_of(s)].clean
                        & entry[request_of(s)].target = t
                        & (GRANT_AFTER_LINK
                           -> entry[fifo[s][0]].state != TO_DECODER)
                        & (encoder_asks(t)
                           -> !ENCODER_FIRST & arbiter_count[t] = 0)))
    & (s = CHANNELS -> (encoder_valid & entry[encoder_page].state = ENCODE
                        & entry[encoder_page].target = t
                        & (ENCODER_ALONE -> arbiter_count[t] = 0)))
  ==>
  var k: page_t; i: grant_index_t;
  begin
    if s < CHANNELS then
      k := request_of(s);
      if !ROUTE_IN_ORDER then
        route[s] := t;
      endif;
    else
      k := encoder_page;
    endif;
    assert next_page[t] >= programmed_to[t] "target page allocated again after its program";
    assert forall j: grant_index_t do
        j < arbiter_count[t] -> arbiter[t][j].target_page != next_page[t]
      end "target page allocated twice";
    i := arbiter_count[t];
    arbiter[t][i].phase := G_STREAM;
    arbiter[t][i].source := s;
    arbiter[t][i].page := k;
    arbiter[t][i].target_page := next_page[t];
    arbiter[t][i].command_sent := false;
    arbiter_count[t] := arbiter_count[t] + 1;
    entry[k].state := GRANTED;
    entry[k].target_page := next_page[t];
    alloc_inc[t] := true;
    alloc_req[t] := !alloc_req[t];
  end;
end;

ruleset t: channel_t; i: grant_index_t do
  rule "PROGRAM command offered"
    !core_reset & i < arbiter_count[t] & arbiter[t][i].phase = G_STREAM
    & !arbiter[t][i].command_sent
    & (i = 0 | arbiter[t][0].phase != G_STREAM | arbiter[t][0].command_sent)
    & !offered_valid[t] & (!LAST_AFTER_ACK | !alloc_busy(t))
  ==>
  begin
    offer_command(t, PAGES + arbiter[t][i].page);
    offered_tpage[t] := arbiter[t][i].target_page;
    arbiter[t][i].command_sent := true;
    entry[arbiter[t][i].page].state := PROGRAM_SENT;
  end;
end;

-- The sequencer takes the offered command when its queue has room. After
-- abort words it expects the first aborted page again.
ruleset c: channel_t do
  rule "sequencer takes the command on cmd"
    !core_reset & offered_valid[c] & command_count[c] < QUEUE
  ==>
  begin
    if offered[c] >= PAGES & resume_valid[c] then
      assert offered_tpage[c] = resume_page[c]
        "PROGRAM after an abort word names another page than the first one aborted";
      clear_resume(c);
    endif;
    push_command(c, offered[c]);
    clear_offer(c);
  end;
end;

ruleset t: channel_t do
  rule "crossbar sends an abort word"
    !core_reset & arbiter_count[t] > 0 & arbiter[t][0].phase = G_ABORT
    & command_count[t] > 0 & command[t][0] >= PAGES
    & (ABORT_AFTER_OFFER -> !(offered_valid[t] & offered[t] >= PAGES))
  ==>
  begin
    assert command[t][0] = PAGES + arbiter[t][0].page "abort word for another PROGRAM";
    if !resume_valid[t] then
      resume_valid[t] := true;
      resume_page[t] := arbiter[t][0].target_page;
    endif;
    pop_command(t);
    program_open[t] := false;
    arbiter[t][0].phase := G_RETURN;
  end;
end;

-- Cut grants end in grant order, after the stream ahead of them
ruleset t: channel_t do
  rule "crossbar gives the page back"
    !core_reset & arbiter_count[t] > 0 & arbiter[t][0].phase = G_RETURN
    & !alloc_busy(t)
  ==>
  begin
    alloc_inc[t] := false;
    alloc_req[t] := !alloc_req[t];
    pop_grant(t);
  end;
end;

-- -----------------------------------------------------------------------------
-- Outbound streams
-- -----------------------------------------------------------------------------

-- A codeword is word 0 and word 71, so a loss can fall between them
ruleset s: channel_t do
  rule "partition sends word 0 of its head slot"
    !core_reset & powered & fifo_count[s] > 0 & !started[s]
    & is_granted(fifo[s][0])
    & (route_of(s) < CHANNELS -> channel_takes_first(route_of(s), s))
    & (route_of(s) = CHANNELS -> link_takes_first(s))
  ==>
  var k: page_t; d: route_t;
  begin
    k := fifo[s][0];
    d := route_of(s);
    if d < CHANNELS then
      program_first_word(d, k);
    else
      decoder_first_word(k);
    endif;
    started[s] := true;
  end;
end;

ruleset s: channel_t; fail: boolean do
  rule "partition sends word 71 of its head slot"
    !core_reset & powered & fifo_count[s] > 0 & started[s]
    & (route_of(s) < CHANNELS -> channel_takes_last(route_of(s), s))
    & (route_of(s) = CHANNELS -> (link_takes_last(s) & !fail))
    & (fail -> program_fails < PROGRAM_FAILS)
  ==>
  var k: page_t; d: route_t;
  begin
    k := fifo[s][0];
    d := route_of(s);
    if d < CHANNELS then
      program_last_word(d, k, fail);
    else
      decoder_last_word(k);
    endif;
    pop_slot(s);
    started[s] := false;
  end;
end;

rule "re-encoder sends word 0"
  !core_reset & encoder_valid & !encoder_started & is_granted(encoder_page)
  & channel_takes_first(entry[encoder_page].target, CHANNELS)
==>
begin
  program_first_word(entry[encoder_page].target, encoder_page);
  encoder_started := true;
end;

ruleset fail: boolean do
  rule "re-encoder sends word 71"
    !core_reset & encoder_valid & encoder_started
    & channel_takes_last(entry[encoder_page].target, CHANNELS)
    & (fail -> program_fails < PROGRAM_FAILS)
  ==>
  begin
    program_last_word(entry[encoder_page].target, encoder_page, fail);
    encoder_valid := false;
    undefine encoder_page;
    encoder_started := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Decoder link, decoder and re-encoder
-- -----------------------------------------------------------------------------

ruleset s: channel_t do
  rule "decoder link grants a request"
    !core_reset & !paused & link_count < 2
    & request_of(s) < PAGES & !entry[request_of(s)].clean
  ==>
  var k: page_t;
  begin
    k := request_of(s);
    link[link_count].phase := G_STREAM;
    link[link_count].source := s;
    link[link_count].page := k;
    link_count := link_count + 1;
    entry[k].state := TO_DECODER;
    if !ROUTE_IN_ORDER then
      route[s] := CHANNELS;
    endif;
  end;
end;

rule "decoder link sends an abort word"
  !core_reset & link_count > 0 & link[0].phase = G_ABORT & !decoder_valid
==>
begin
  assert decoder_open & decoder_open_page = link[0].page "abort word for another codeword";
  decoder_open := false;
  undefine decoder_open_page;
  pop_link();
end;

ruleset fail: boolean do
  rule "decoder returns a codeword"
    !core_reset & decoder_valid & !encoder_valid
    & (fail -> decode_fails < DECODE_FAILS)
  ==>
  var k: page_t;
  begin
    k := decoder_page;
    assert entry[k].state = DECODE "decoder return for an entry not in DECODE";
    if fail then
      decode_fails := decode_fails + 1;
      entry[k].state := DECODE_FAIL;
    else
      entry[k].state := ENCODE;
    endif;
    encoder_valid := true;
    encoder_page := k;
    decoder_valid := false;
    undefine decoder_page;
  end;
end;

rule "re-encoder reports an uncorrectable return"
  !core_reset & encoder_valid & entry[encoder_page].state = DECODE_FAIL & !log_busy()
==>
var k: page_t;
begin
  k := encoder_page;
  send_log(DECODE_FAILED, k, entry[k].target, 0);
  entry[k].state := LOGGING;
  encoder_valid := false;
  undefine encoder_page;
end;

-- -----------------------------------------------------------------------------
-- Statuses, log and bitmap clears
-- -----------------------------------------------------------------------------

ruleset t: channel_t do
  rule "top takes a program status"
    !core_reset & status[t] != NO_STATUS & !log_busy()
  ==>
  var k: page_t;
  begin
    k := status_page[t];
    assert entry[k].state = PROGRAMMED & entry[k].target_page = status_tpage[t]
      "status for an entry not in PROGRAM";
    if status[t] = PASSED then
      send_log(RELOCATED, k, t, status_tpage[t]);
      entry[k].state := LOGGING;
    elsif entry[k].retry then
      send_log(PROGRAM_FAILED, k, t, status_tpage[t]);
      entry[k].state := LOGGING;
    else
      send_log(RETRIED, k, t, status_tpage[t]);
      entry[k].state := RETRY;
      undefine entry[k].clean;
      undefine entry[k].target_page;
      undefine entry[k].read_sent;
    endif;
    clear_status(t);
  end;
end;

ruleset k: page_t do
  rule "bitmap bit cleared after the log entry"
    !core_reset & entry[k].state = LOGGING & !log_busy()
  ==>
  begin
    assert engine_owns[entry[k].bitmap] "clear to a bitmap the host owns";
    assert bits[entry[k].bitmap][k] "clear of a bit already clear";
    bits[entry[k].bitmap][k] := false;
    free_entry(k);
  end;
end;

-- -----------------------------------------------------------------------------
-- Progress
-- -----------------------------------------------------------------------------

-- Spending every budget at once lets the deadlock check see a state whose
-- only enabled rules are further faults or loads.
rule "no further faults or loads"
  loads < LOADS | core_resets < CORE_RESETS | cfg_resets < CFG_RESETS
  | power_losses < POWER_LOSSES | program_fails < PROGRAM_FAILS
  | decode_fails < DECODE_FAILS
==>
begin
  loads := LOADS;
  core_resets := CORE_RESETS;
  cfg_resets := CFG_RESETS;
  power_losses := POWER_LOSSES;
  program_fails := PROGRAM_FAILS;
  decode_fails := DECODE_FAILS;
end;

rule "engine idle after its last window"
  loads = LOADS & !active_valid & !queued_valid & !powered & !cfg_reset
  & !core_reset & !paused & table_empty() & walk_state = W_IDLE
  & !decoder_valid & !encoder_valid & !log_busy() & !done_busy()
  & link_count = 0 & !decoder_open
  & forall t: channel_t do
      command_count[t] = 0 & status[t] = NO_STATUS & !offered_valid[t]
      & arbiter_count[t] = 0 & !alloc_busy(t)
    end
==>
begin
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "one slot per page in flight"
  forall c: channel_t do
    forall i: slot_t do
      i < fifo_count[c] -> (entry[fifo[c][i]].state != FREE
                            & channel_of(fifo[c][i]) = c)
    end
  end;

invariant "pointers within the range"
  forall t: channel_t do
    next_page[t] <= last_page[t] + 1
  end;

invariant "at most one granted slot waits"
  forall c: channel_t do
    forall i: slot_t do
      forall j: slot_t do
        (i < j & j < fifo_count[c]
         & is_granted(fifo[c][i]) & is_granted(fifo[c][j]))
        -> (i = 0 & started[c])
      end
    end
  end;

-- Checked when nothing is in flight and every event has been taken
invariant "every allocated page has a status or a SKIPPED entry"
  (!core_reset & table_empty() & !log_busy()
   & forall t: channel_t do arbiter_count[t] = 0 & !alloc_busy(t) end)
  -> forall t: channel_t do reported[t] = next_page[t] end;
