-- =============================================================================
-- bitmap_pipeline.m
-- Cycle model of the scheduler's bitmap pipeline
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and budgets
-- -----------------------------------------------------------------------------

const
  BITMAPS     : 2;
  ROWS        : 2;
  BITS        : 2;      -- bit b of a row is a page of channel b
  PAGES       : 4;      -- ROWS x BITS pages in each bitmap
  ENTRIES     : 8;      -- BITMAPS x PAGES, entry e = PAGES b + k
  CLEAR_QUEUE : 2;
  STARTS      : 3;
  RESETS      : 1;

-- -----------------------------------------------------------------------------
-- Pipeline rules under check
-- -----------------------------------------------------------------------------

  RESTART_AFTER_CLEARS : true;  -- a pass restarts once its clears are written
  SYNC_RESET           : true;  -- core reset asserted on a clock edge

type
  bitmap_t  : 0..BITMAPS-1;
  row_t     : 0..ROWS-1;
  row_ptr_t : 0..ROWS;
  bit_t     : 0..BITS-1;
  page_t    : 0..PAGES-1;
  entry_t   : 0..ENTRIES-1;
  choice_t  : 0..BITMAPS*ROWS;         -- 0 none, else 1 + ROWS b + r
  host_t    : 0..BITMAPS*ROWS+BITMAPS; -- 0 none, row writes, then STARTs
  mask_t    : array[bit_t] of boolean;
  queue_t   : 0..CLEAR_QUEUE-1;
  count_t   : 0..CLEAR_QUEUE;

  request_t: record
    valid  : boolean;
    bitmap : bitmap_t;
    row    : row_t;
    mask   : mask_t;
  end;

  read_t: record
    valid : boolean;
    row   : row_t;
    data  : mask_t;
  end;

  ghost_t: enum {IDLE, LOADED, FLIGHT, ENDED};

  walk_state_t: enum {W_IDLE, W_WALK};

var
  sram          : array[bitmap_t] of array[row_t] of mask_t;
  engine_owns   : array[bitmap_t] of boolean;
  active_valid  : boolean;
  active        : bitmap_t;
  queued_valid  : boolean;
  queued        : bitmap_t;
  starts        : 0..STARTS;
  resets        : 0..RESETS;

  walk_state    : walk_state_t;
  walk_bitmap   : bitmap_t;
  walk_row      : row_ptr_t;
  walk_issued   : boolean;
  read_stage    : read_t;      -- SRAM output, cycle after the read
  dout          : read_t;      -- registered SRAM output
  row_buffer    : read_t;

  in_flight     : array[entry_t] of boolean;
  lookup        : array[bit_t] of request_t;   -- status decoded, entry read
  request       : array[bit_t] of request_t;   -- clear request formed
  clears        : array[queue_t] of request_t;
  clear_count   : count_t;

  ghost         : array[entry_t] of ghost_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function entry_of(b: bitmap_t; r: row_t; x: bit_t): entry_t;
begin
  return PAGES * b + BITS * r + x;
end;

function bitmap_of(e: entry_t): bitmap_t;
begin
  return e / PAGES;
end;

function row_of(e: entry_t): row_t;
begin
  return (e % PAGES) / BITS;
end;

function bit_of(e: entry_t): bit_t;
begin
  return e % BITS;
end;

-- Entry chosen for channel x by a ruleset choice
function chosen(x: bit_t; s: choice_t): entry_t;
begin
  return PAGES * ((s - 1) / ROWS) + BITS * ((s - 1) % ROWS) + x;
end;

procedure clear_request(var q: request_t);
begin
  q.valid := false;
  undefine q.bitmap;
  undefine q.row;
  undefine q.mask;
end;

procedure clear_read(var q: read_t);
begin
  q.valid := false;
  undefine q.row;
  undefine q.data;
end;

function pending_for(b: bitmap_t): boolean;
begin
  return (exists x: bit_t do
            (lookup[x].valid & lookup[x].bitmap = b)
          | (request[x].valid & request[x].bitmap = b) end)
       | (exists i: queue_t do i < clear_count & clears[i].bitmap = b end);
end;

function referenced(b: bitmap_t): boolean;
begin
  return exists k: page_t do in_flight[PAGES * b + k] end;
end;

function bitmap_clear(b: bitmap_t): boolean;
begin
  return forall r: row_t do forall x: bit_t do !sram[b][r][x] end end;
end;

-- Formed requests all fit in the queue after this cycle's write
function path_moves(): boolean;
var room: 0..CLEAR_QUEUE+1; need: 0..BITS;
begin
  room := CLEAR_QUEUE - clear_count;
  if clear_count > 0 then
    room := room + 1;
  endif;
  need := 0;
  for x: bit_t do
    if request[x].valid then
      need := need + 1;
    endif;
  end;
  return need <= room;
end;

function row_empty(q: read_t): boolean;
begin
  return !q.valid | forall x: bit_t do !q.data[x] end;
end;

function first_bit(q: read_t): bit_t;
begin
  for x: bit_t do
    if q.data[x] then
      return x;
    endif;
  end;
  error "first_bit of an empty row";
  return 0;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate
begin
  for b: bitmap_t do
    engine_owns[b] := false;
    for r: row_t do
      for x: bit_t do
        sram[b][r][x] := false;
      end;
    end;
  end;
  active_valid := false;
  undefine active;
  queued_valid := false;
  undefine queued;
  starts := 0;
  resets := 0;
  walk_state := W_IDLE;
  undefine walk_bitmap;
  walk_row := 0;
  walk_issued := false;
  clear_read(read_stage);
  clear_read(dout);
  clear_read(row_buffer);
  for e: entry_t do
    in_flight[e] := false;
    ghost[e] := IDLE;
  end;
  for x: bit_t do
    clear_request(lookup[x]);
    clear_request(request[x]);
  end;
  for i: queue_t do
    clear_request(clears[i]);
  end;
  clear_count := 0;
end;

-- -----------------------------------------------------------------------------
-- One clk_core cycle
-- -----------------------------------------------------------------------------

-- end0, end1: the entry whose status arrives on channel 0 or 1 this cycle
-- drop0, drop1: the entry is dropped by a VDD_CH loss instead, bit kept
-- stall: the channel of the next page has no free slot
-- host: a host row write to a host-owned bitmap, or a START
ruleset end0: choice_t; end1: choice_t; drop0: boolean; drop1: boolean;
        stall: boolean; host: host_t; reset: boolean do
rule "cycle"
  -- an ending names an entry in flight
  (end0 > 0 -> in_flight[chosen(0, end0)])
  & (end1 > 0 -> in_flight[chosen(1, end1)])
  & (end0 = 0 -> !drop0) & (end1 = 0 -> !drop1)
  -- statuses wait while the clear path is full
  & ((end0 > 0 | end1 > 0) -> path_moves())
  & (stall -> !row_empty(row_buffer) | !row_empty(dout))
  -- the host reaches only a bitmap it owns
  & (host > 0 & host <= BITMAPS * ROWS -> !engine_owns[(host - 1) / ROWS])
  & (host > BITMAPS * ROWS ->
       (starts < STARTS & !engine_owns[host - BITMAPS * ROWS - 1]
        & (!active_valid | !queued_valid)))
  & (reset -> resets < RESETS)
==>
var
  port_write : boolean;
  port_read  : boolean;
  written    : request_t;
  fresh      : read_t;
  new_lookup : array[bit_t] of request_t;
  e          : entry_t;
  b          : bitmap_t;
  x          : bit_t;
  moved      : boolean;
begin
  -- port: queued clear first, walk row read only in a cycle without one
  port_write := clear_count > 0;
  port_read := !port_write & walk_state = W_WALK & walk_row < ROWS
             & !read_stage.valid & !dout.valid & row_empty(row_buffer);
  clear_read(fresh);
  if port_write then
    written := clears[0];
    assert engine_owns[written.bitmap] "clear to a bitmap the host owns";
    for y: bit_t do
      if written.mask[y] then
        e := entry_of(written.bitmap, written.row, y);
        assert ghost[e] = ENDED "bit cleared before its outcome";
        sram[written.bitmap][written.row][y] := false;
        ghost[e] := IDLE;
      endif;
    end;
  endif;
  if port_read then
    fresh.valid := true;
    fresh.row := walk_row;
    fresh.data := sram[walk_bitmap][walk_row];
  endif;

  -- host row write, loading every page of the row
  if host > 0 & host <= BITMAPS * ROWS then
    b := (host - 1) / ROWS;
    for y: bit_t do
      e := entry_of(b, (host - 1) % ROWS, y);
      assert ghost[e] != FLIGHT & ghost[e] != ENDED & !in_flight[e]
        "host write over a page in use";
      sram[b][(host - 1) % ROWS][y] := true;
      ghost[e] := LOADED;
    end;
  endif;

  -- issue one page from the registered row
  if row_empty(row_buffer) & dout.valid then
    row_buffer := dout;
  endif;
  if !stall & !row_empty(row_buffer) then
    x := first_bit(row_buffer);
    e := entry_of(walk_bitmap, row_buffer.row, x);
    assert !in_flight[e] "page issued twice while in flight";
    assert ghost[e] = LOADED "page issued again after its outcome";
    in_flight[e] := true;
    ghost[e] := FLIGHT;
    walk_issued := true;
    row_buffer.data[x] := false;
  endif;
  if row_empty(row_buffer) then
    clear_read(row_buffer);
  endif;

  -- statuses: the entry is freed now and its clear formed two cycles later
  for y: bit_t do
    clear_request(new_lookup[y]);
  end;
  if end0 > 0 then
    e := chosen(0, end0);
    in_flight[e] := false;
    if drop0 then
      ghost[e] := LOADED;
    else
      ghost[e] := ENDED;
      new_lookup[0].valid := true;
      new_lookup[0].bitmap := bitmap_of(e);
      new_lookup[0].row := row_of(e);
      for y: bit_t do
        new_lookup[0].mask[y] := (y = 0);
      end;
    endif;
  endif;
  if end1 > 0 then
    e := chosen(1, end1);
    in_flight[e] := false;
    if drop1 then
      ghost[e] := LOADED;
    else
      ghost[e] := ENDED;
      new_lookup[1].valid := true;
      new_lookup[1].bitmap := bitmap_of(e);
      new_lookup[1].row := row_of(e);
      for y: bit_t do
        new_lookup[1].mask[y] := (y = 1);
      end;
    endif;
  endif;

  -- clear queue: head written, formed requests appended, lookups advance
  if port_write then
    for i: queue_t do
      if i + 1 < clear_count then
        clears[i] := clears[i + 1];
      endif;
    end;
    clear_count := clear_count - 1;
    clear_request(clears[clear_count]);
  endif;
  moved := true;
  for y: bit_t do
    if request[y].valid then
      if clear_count < CLEAR_QUEUE then
        clears[clear_count] := request[y];
        clear_count := clear_count + 1;
        clear_request(request[y]);
      else
        moved := false;
      endif;
    endif;
  end;
  if moved then
    for y: bit_t do
      request[y] := lookup[y];
      lookup[y] := new_lookup[y];
    end;
  else
    for y: bit_t do
      assert !new_lookup[y].valid "status taken while the clear path is full";
    end;
  endif;

  -- read pipeline: SRAM output, then its register
  dout := read_stage;
  read_stage := fresh;
  if port_read then
    walk_row := walk_row + 1;
  endif;

  -- walk: pass end, restart or hand-back
  if walk_state = W_WALK & walk_row = ROWS & !read_stage.valid & !dout.valid
     & row_empty(row_buffer) & !referenced(walk_bitmap)
     & (!RESTART_AFTER_CLEARS | !pending_for(walk_bitmap)) then
    if walk_issued then
      walk_row := 0;
      walk_issued := false;
    else
      assert bitmap_clear(walk_bitmap) "hand-back of a bitmap with a page set";
      assert !referenced(walk_bitmap) & !pending_for(walk_bitmap)
        "hand-back while referenced";
      engine_owns[walk_bitmap] := false;
      if queued_valid then
        active := queued;
        queued_valid := false;
        undefine queued;
      else
        active_valid := false;
        undefine active;
      endif;
      walk_state := W_IDLE;
      undefine walk_bitmap;
      walk_row := 0;
    endif;
  elsif walk_state = W_IDLE & active_valid then
    walk_state := W_WALK;
    walk_bitmap := active;
    walk_row := 0;
    walk_issued := false;
  endif;

  -- START from the host
  if host > BITMAPS * ROWS then
    b := host - BITMAPS * ROWS - 1;
    engine_owns[b] := true;
    starts := starts + 1;
    if !active_valid then
      active_valid := true;
      active := b;
    else
      queued_valid := true;
      queued := b;
    endif;
  endif;

  -- core reset at the end of the cycle: pipeline and table cleared
  if reset then
    resets := resets + 1;
    if !SYNC_RESET & port_write then
      -- flops reset inside the cycle of a write corrupt that row
      for y: bit_t do
        sram[written.bitmap][written.row][y] := false;
      end;
    endif;
    for f: entry_t do
      in_flight[f] := false;
      if ghost[f] = FLIGHT | ghost[f] = ENDED then
        ghost[f] := LOADED;
      endif;
    end;
    for y: bit_t do
      clear_request(lookup[y]);
      clear_request(request[y]);
    end;
    for i: queue_t do
      clear_request(clears[i]);
    end;
    clear_count := 0;
    clear_read(read_stage);
    clear_read(dout);
    clear_read(row_buffer);
    walk_state := W_IDLE;
    undefine walk_bitmap;
    walk_row := 0;
    walk_issued := false;
  endif;
end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "no set bit lost"
  forall e: entry_t do
    (ghost[e] = LOADED | ghost[e] = FLIGHT | ghost[e] = ENDED)
      -> sram[bitmap_of(e)][row_of(e)][bit_of(e)]
  end;

invariant "host owns only idle bitmaps"
  forall b: bitmap_t do
    !engine_owns[b] -> (!referenced(b) & !pending_for(b))
  end;
