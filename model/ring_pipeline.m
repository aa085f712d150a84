-- Two row slots stand for the ring's eight, so rows r and r + 2 share a slot
-- as rows r and r + 8 do in the ring, and both parities share one memory.

const
  ROWS: 4;
  SLOTS: 2;
  WORDS: 2;
  BLOCKS: 2;
  ENTRIES: 11;
  POOLS: 2;
  LEFT: 0;
  OWN: 1;
  LEFT_DEPTH: 2;
  OWN_DEPTH: 2;
  STREAM_DEPTH: 2;
  FIRST_PASS: 2;
  LAST_PASS: 2 * ROWS + 3;

type
  Period: -1..ROWS;
  Row: 0..ROWS - 1;
  Position: 0..ROWS;
  Slot: 0..SLOTS - 1;
  Word: 0..WORDS - 1;
  Block: 0..BLOCKS - 1;
  Id: 0..ENTRIES - 1;
  Content: 0..ENTRIES;
  Data: array [Block] of Content;
  PoolIndex: 0..POOLS - 1;
  PoolPosition: 0..OWN_DEPTH;
  ReadReturn: enum { NO_RETURN, WARP_RETURN, KAL_RETURN };

  Source: record
    pool: PoolIndex;
    row: Row;
    word: Word;
    block: Block;
    motion: 0..3;
    code: 0..3;
    column: -4..7;
    source_row: -3..6;
  end;

  Stage: record
    clearing: boolean;
    follow: boolean;
    id: Id;
    slot: Slot;
    word: Word;
    data: Data;
  end;

  Pool: record
    entry: array [0..OWN_DEPTH - 1] of Id;
    open: array [0..OWN_DEPTH - 1] of boolean;
    count: PoolPosition;
    offer: Id;
    full: boolean;
  end;

var
  source: array [Id] of Source;
  arrived: array [Id] of boolean;
  merged: array [Id] of boolean;

  period: Period;
  holdoff: 0..2;
  row_pending: boolean;
  row_in: boolean;

  warp_row: Position;
  warp_pass: 0..1;
  warp_word: Word;
  warp_done: boolean;
  warp_count: 0..STREAM_DEPTH;
  kal_row: Position;
  kal_pass: 0..1;
  kal_word: Word;
  kal_done: boolean;
  kal_count: 0..STREAM_DEPTH;
  read1: ReadReturn;
  read2: ReadReturn;
  read3: ReadReturn;

  consumer_pass: FIRST_PASS..LAST_PASS;
  consumer_word: Word;

  pool: array [PoolIndex] of Pool;

  s1: Stage;
  s2: Stage;
  s3: Stage;
  s4: Stage;
  written: Stage;
  held: Data;
  last_valid: boolean;
  last_slot: Slot;
  last_word: Word;

  memory: array [Slot] of array [Word] of Data;

const
  NONE: ENTRIES;

procedure set_source(i: Id; p: PoolIndex; r: Row; w: Word; b: Block;
                     m: 0..3; c: 0..3; x: -4..7; y: -3..6);
begin
  source[i].pool := p;
  source[i].row := r;
  source[i].word := w;
  source[i].block := b;
  source[i].motion := m;
  source[i].code := c;
  source[i].column := x;
  source[i].source_row := y;
end;

-- order key of the bank, from motion, inverted code, column step and row step

function bank_key(i: Id): 0..2047;
var
  column_step: -4..4;
  row_step: -3..3;
begin
  column_step := source[i].word * BLOCKS + source[i].block - source[i].column;
  row_step := source[i].row - source[i].source_row;
  return ((source[i].motion * 4 + 3 - source[i].code) * 16 + column_step + 4) * 8
       + row_step + 3;
end;

-- order-free reference, the source that no other source on its slot precedes

function precedes(i: Id; j: Id): boolean;
begin
  if source[i].motion != source[j].motion then
    return source[i].motion > source[j].motion;
  endif;
  if source[i].code != source[j].code then
    return source[i].code < source[j].code;
  endif;
  if source[i].column != source[j].column then
    return source[i].column < source[j].column;
  endif;
  return source[i].source_row < source[j].source_row;
end;

function lands(i: Id; r: Row; w: Word; b: Block): boolean;
begin
  return source[i].row = r & source[i].word = w & source[i].block = b;
end;

function reference(r: Row; w: Word; b: Block): Content;
var
  first: boolean;
begin
  for i: Id do
    if lands(i, r, w, b) then
      first := true;
      for j: Id do
        if j != i & lands(j, r, w, b) & precedes(j, i) then
          first := false;
        endif;
      endfor;
      if first then
        return i;
      endif;
    endif;
  endfor;
  return NONE;
end;

-- A write loses an entry when its block is empty or holds one that the entry
-- beats by the bank's own key. A fault of the key itself shows at the reads.

function loses_merged(c: Content; r: Row; w: Word; b: Block): boolean;
begin
  if c != NONE then
    if !merged[c] | !lands(c, r, w, b) then
      return true;
    endif;
  endif;
  for j: Id do
    if merged[j] & lands(j, r, w, b) then
      if c = NONE then
        return true;
      elsif bank_key(j) > bank_key(c) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure check_read(r: Row; w: Word);
begin
  for b: Block do
    if memory[r % SLOTS][w][b] != reference(r, w, b) then
      error "read differs from the order-free reference";
    endif;
  endfor;
end;

-- reader positions

function cleared(r: Row; w: Word): boolean;
begin
  return kal_done | kal_row > r | (kal_row = r & kal_pass = 1 & kal_word > w);
end;

function warp_flight(): 0..3;
var
  n: 0..3;
begin
  n := 0;
  if read1 = WARP_RETURN then n := n + 1; endif;
  if read2 = WARP_RETURN then n := n + 1; endif;
  if read3 = WARP_RETURN then n := n + 1; endif;
  return n;
end;

function kal_flight(): 0..3;
var
  n: 0..3;
begin
  n := 0;
  if read1 = KAL_RETURN then n := n + 1; endif;
  if read2 = KAL_RETURN then n := n + 1; endif;
  if read3 = KAL_RETURN then n := n + 1; endif;
  return n;
end;

function warp_request(): boolean;
begin
  return !warp_done & warp_count + warp_flight() < STREAM_DEPTH
       & warp_row <= period;
end;

-- a clear must not pass the second warp reading of its word
function kal_request(): boolean;
begin
  return !kal_done & kal_count + kal_flight() < STREAM_DEPTH
       & kal_row < period & (kal_row < warp_row | warp_done);
end;

-- admission and the pools

function open_now(i: Id): boolean;
begin
  return source[i].row < kal_row + SLOTS
       | (source[i].row = kal_row + SLOTS & kal_pass = 1 & source[i].word < kal_word);
end;

function depth(p: PoolIndex): PoolPosition;
begin
  if p = LEFT then
    return LEFT_DEPTH;
  endif;
  return OWN_DEPTH;
end;

function window(p: PoolIndex): 0..SLOTS;
begin
  if p = LEFT then
    return SLOTS;
  endif;
  return SLOTS - 1;
end;

function may_arrive(p: PoolIndex; pick: Content): boolean;
begin
  if pick = NONE then
    return true;
  endif;
  if source[pick].pool != p | arrived[pick] | period + window(p) < source[pick].row then
    return false;
  endif;
  if p = LEFT & pool[p].count >= depth(p) then
    return false;
  endif;
  if p = OWN & pool[p].full then
    return false;
  endif;
  for j: Id do
    if source[j].pool = p & source[j].row < source[pick].row & !arrived[j] then
      return false;
    endif;
  endfor;
  return true;
end;

function oldest_open(p: PoolIndex): Content;
begin
  for k := 0 to OWN_DEPTH - 1 do
    if k < pool[p].count then
      if pool[p].open[k] then
        if isundefined(pool[p].offer) then
          return pool[p].entry[k];
        elsif pool[p].entry[k] != pool[p].offer then
          return pool[p].entry[k];
        endif;
      endif;
    endif;
  endfor;
  return NONE;
end;

-- the bank's follow test and read hazard

function follows(i: Id): boolean;
begin
  return last_valid & last_slot = source[i].row % SLOTS & last_word = source[i].word;
end;

function at(s: Stage; i: Id): boolean;
begin
  return !isundefined(s.clearing) & s.slot = source[i].row % SLOTS & s.word = source[i].word;
end;

function hazard(i: Id): boolean;
begin
  return at(s1, i) | at(s2, i) | at(s3, i);
end;

-- the period gate

function row_arrived(r: Position): boolean;
begin
  for i: Id do
    if source[i].row = r & !arrived[i] then
      return false;
    endif;
  endfor;
  return true;
end;

function all_arrived(): boolean;
begin
  for i: Id do
    if !arrived[i] then
      return false;
    endif;
  endfor;
  return true;
end;

function carries(s: Stage; r: Position): boolean;
begin
  if isundefined(s.clearing) then
    return false;
  endif;
  if s.clearing then
    return false;
  endif;
  return source[s.id].row = r;
end;

function pending(r: Position): boolean;
begin
  for p: PoolIndex do
    for k := 0 to OWN_DEPTH - 1 do
      if k < pool[p].count then
        if source[pool[p].entry[k]].row = r then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return carries(s1, r) | carries(s2, r) | carries(s3, r) | carries(s4, r)
       | carries(written, r);
end;

function consumer_needs_warp(): boolean;
begin
  return consumer_pass - FIRST_PASS < 2 * ROWS;
end;

function consumer_needs_kal(): boolean;
begin
  return consumer_pass >= FIRST_PASS + 2;
end;

function consumer_can_take(): boolean;
begin
  return (!consumer_needs_warp() | warp_count > 0)
       & (!consumer_needs_kal() | kal_count > 0);
end;

procedure clear_data(var d: Data);
begin
  for b: Block do
    d[b] := NONE;
  endfor;
end;

procedure start_frame();
begin
  period := -1;
  holdoff := 0;
  warp_row := 0;
  warp_pass := 0;
  warp_word := 0;
  warp_done := false;
  kal_row := 0;
  kal_pass := 0;
  kal_word := 0;
  kal_done := false;
  row_in := false;
  for i: Id do
    arrived[i] := false;
    merged[i] := false;
  endfor;
end;

startstate "ring written empty after reset"
begin
  -- one block contested by both pools, decided by the source column
  set_source(0, OWN, 0, 0, 0, 2, 1, 1, 1);
  set_source(1, LEFT, 0, 0, 0, 2, 1, 0, 0);
  set_source(2, LEFT, 0, 0, 1, 1, 0, 2, 0);
  set_source(3, OWN, 1, 1, 1, 0, 2, 3, 2);
  set_source(9, LEFT, 1, 0, 0, 1, 1, 1, 1);
  -- row 2 waits on the clears of row 0, word 1 longer than word 0
  set_source(4, OWN, 2, 1, 0, 3, 0, 1, 3);
  set_source(5, OWN, 2, 0, 0, 1, 3, 0, 3);
  set_source(6, LEFT, 2, 0, 0, 1, 3, 0, 1);
  -- the code decides, against a lower source column
  set_source(7, OWN, 3, 1, 1, 2, 0, 4, 2);
  set_source(8, LEFT, 3, 1, 1, 2, 1, 2, 4);
  set_source(10, OWN, 3, 0, 1, 0, 0, 1, 2);

  for s: Slot do
    for w: Word do
      clear_data(memory[s][w]);
    endfor;
  endfor;
  clear_data(held);
  last_valid := false;
  undefine last_slot;
  undefine last_word;
  undefine s1;
  undefine s2;
  undefine s3;
  undefine s4;
  undefine written;
  for p: PoolIndex do
    undefine pool[p].entry;
    undefine pool[p].open;
    pool[p].count := 0;
    undefine pool[p].offer;
    undefine pool[p].full;
  endfor;
  pool[OWN].full := false;
  warp_count := 0;
  kal_count := 0;
  read1 := NO_RETURN;
  read2 := NO_RETURN;
  read3 := NO_RETURN;
  consumer_pass := FIRST_PASS;
  consumer_word := 0;
  row_pending := false;
  start_frame();
end;

ruleset own_pick: 0..ENTRIES; left_pick: 0..ENTRIES; take: boolean do
  rule "clock"
    may_arrive(OWN, own_pick) & may_arrive(LEFT, left_pick)
    & (!take | consumer_can_take())
  ==>
  var
    read_free: boolean;
    kal_grant: boolean;
    warp_grant: boolean;
    read_slot: boolean;
    reader_blocked: boolean;
    clear_issue: boolean;
    scatter_slot: boolean;
    follow: array [PoolIndex] of boolean;
    ready: array [PoolIndex] of boolean;
    accept: array [PoolIndex] of boolean;
    next_offer: array [PoolIndex] of Content;
    pick: Content;
    taken: boolean;
    i: Id;
    k: PoolPosition;
    r: Row;
    base: Data;
    next_s1: Stage;
    next_held: Data;
    next_written: Stage;
    warp_return: boolean;
    kal_return: boolean;
    advance: boolean;
    restart: boolean;
    next_pending: boolean;
    next_in: boolean;
  begin
    -- gate flags, registered from this cycle's state
    restart := kal_done & all_arrived();
    advance := holdoff = 0 & period < ROWS & row_in & !row_pending;
    next_pending := false;
    next_in := true;
    if period < ROWS then
      next_pending := pending(period + 1);
      next_in := row_arrived(period + 1);
    endif;

    -- port arbitration, write-back first, then Kalman, warp and scatter reads
    read_free := isundefined(s4.clearing);
    kal_grant := kal_request() & read_free;
    warp_grant := warp_request() & read_free & !kal_request();
    read_slot := read_free & !kal_request() & !warp_request();
    reader_blocked := (kal_request() | warp_request()) & !read_free;
    clear_issue := kal_grant & kal_pass = 1;

    -- scatter offers, the left buffer before the own queue
    for p: PoolIndex do
      follow[p] := false;
      ready[p] := false;
      if !isundefined(pool[p].offer) then
        follow[p] := follows(pool[p].offer);
        ready[p] := follow[p] | (read_slot & !hazard(pool[p].offer));
      endif;
    endfor;
    scatter_slot := !clear_issue & !reader_blocked;
    accept[LEFT] := scatter_slot & ready[LEFT];
    accept[OWN] := scatter_slot & ready[OWN] & !ready[LEFT];

    -- memory write of the operation that merged in the last cycle
    if !isundefined(written.clearing) then
      if !written.clearing then
        i := written.id;
        r := source[i].row;
        if cleared(r, written.word) then
          error "write for a row after its clear";
        endif;
        for b: Block do
          if loses_merged(held[b], r, written.word, b) then
            error "write loses an entry merged before it";
          endif;
        endfor;
      endif;
      memory[written.slot][written.word] := held;
    endif;

    -- reads, sampled at the issue, since no write lands before the port cycle
    if kal_grant then
      check_read(kal_row, kal_word);
    endif;
    if warp_grant then
      check_read(warp_row, warp_word);
    endif;

    -- issue
    undefine next_s1;
    if clear_issue then
      next_s1.clearing := true;
      next_s1.slot := kal_row % SLOTS;
      next_s1.word := kal_word;
    else
      for p: PoolIndex do
        if accept[p] then
          i := pool[p].offer;
          if source[i].row >= SLOTS then
            if !cleared(source[i].row - SLOTS, source[i].word) then
              error "write issued onto a word still holding an earlier row";
            endif;
          endif;
          next_s1.clearing := false;
          next_s1.follow := follow[p];
          next_s1.id := i;
          next_s1.slot := source[i].row % SLOTS;
          next_s1.word := source[i].word;
          if !follow[p] then
            next_s1.data := memory[next_s1.slot][next_s1.word];
          endif;
        endif;
      endfor;
    endif;

    -- compare and merge
    next_held := held;
    undefine next_written;
    if !isundefined(s4.clearing) then
      if s4.clearing then
        clear_data(next_held);
      else
        i := s4.id;
        if merged[i] then
          error "entry merged twice";
        endif;
        merged[i] := true;
        if s4.follow then
          base := held;
        else
          base := s4.data;
        endif;
        if base[source[i].block] = NONE then
          base[source[i].block] := i;
        elsif bank_key(i) > bank_key(base[source[i].block]) then
          base[source[i].block] := i;
        endif;
        next_held := base;
      endif;
      next_written := s4;
      undefine next_written.data;
      undefine next_written.follow;
    endif;

    -- stages
    written := next_written;
    held := next_held;
    s4 := s3;
    s3 := s2;
    s2 := s1;
    s1 := next_s1;
    if !isundefined(next_s1.clearing) then
      last_valid := true;
      last_slot := next_s1.slot;
      last_word := next_s1.word;
    endif;

    -- offers, open flags and arrivals of the pools
    for p: PoolIndex do
      if isundefined(pool[p].offer) | accept[p] then
        next_offer[p] := oldest_open(p);
      else
        next_offer[p] := pool[p].offer;
      endif;
      if p = OWN then
        pick := own_pick;
      else
        pick := left_pick;
      endif;
      if p = OWN then
        pool[p].full := pool[p].count + (pick = NONE ? 0 : 1) >= depth(p);
      endif;
      if accept[p] then
        taken := false;
        for k2 := 0 to OWN_DEPTH - 2 do
          if k2 + 1 < pool[p].count then
            if pool[p].entry[k2] = pool[p].offer then
              taken := true;
            endif;
            if taken then
              pool[p].entry[k2] := pool[p].entry[k2 + 1];
              pool[p].open[k2] := pool[p].open[k2 + 1];
            endif;
          endif;
        endfor;
        if pool[p].count > 0 then
          if taken | pool[p].entry[pool[p].count - 1] = pool[p].offer then
            pool[p].count := pool[p].count - 1;
            undefine pool[p].entry[pool[p].count];
            undefine pool[p].open[pool[p].count];
          endif;
        endif;
      endif;
      for k2 := 0 to OWN_DEPTH - 1 do
        if k2 < pool[p].count then
          pool[p].open[k2] := open_now(pool[p].entry[k2]);
        endif;
      endfor;
      if pick != NONE then
        k := pool[p].count;
        pool[p].entry[k] := pick;
        pool[p].open[k] := open_now(pick);
        pool[p].count := k + 1;
        arrived[pick] := true;
      endif;
      if next_offer[p] = NONE then
        undefine pool[p].offer;
      else
        pool[p].offer := next_offer[p];
      endif;
    endfor;

    -- readers
    if warp_grant then
      if warp_word = WORDS - 1 then
        if warp_pass = 1 then
          if warp_row = ROWS - 1 then
            warp_done := true;
          endif;
          warp_row := warp_row + 1;
        endif;
        warp_pass := 1 - warp_pass;
      endif;
      warp_word := (warp_word + 1) % WORDS;
    endif;
    if kal_grant then
      if kal_word = WORDS - 1 then
        if kal_pass = 1 then
          if kal_row = ROWS - 1 then
            kal_done := true;
          endif;
          kal_row := kal_row + 1;
        endif;
        kal_pass := 1 - kal_pass;
      endif;
      kal_word := (kal_word + 1) % WORDS;
    endif;

    -- stream buffers and the consumer
    warp_return := read3 = WARP_RETURN;
    kal_return := read3 = KAL_RETURN;
    read3 := read2;
    read2 := read1;
    if kal_grant then
      read1 := KAL_RETURN;
    elsif warp_grant then
      read1 := WARP_RETURN;
    else
      read1 := NO_RETURN;
    endif;
    if warp_return then
      warp_count := warp_count + 1;
    endif;
    if kal_return then
      kal_count := kal_count + 1;
    endif;
    if take then
      if consumer_needs_warp() then
        warp_count := warp_count - 1;
      endif;
      if consumer_needs_kal() then
        kal_count := kal_count - 1;
      endif;
      if consumer_word = WORDS - 1 then
        if consumer_pass = LAST_PASS then
          consumer_pass := FIRST_PASS;
        else
          consumer_pass := consumer_pass + 1;
        endif;
      endif;
      consumer_word := (consumer_word + 1) % WORDS;
    endif;

    -- period gate
    row_pending := next_pending;
    row_in := next_in;
    if advance then
      period := period + 1;
      holdoff := 2;
    elsif holdoff > 0 then
      holdoff := holdoff - 1;
    endif;

    -- frame end
    if restart then
      for j: Id do
        if !merged[j] then
          error "entry never merged";
        endif;
      endfor;
      start_frame();
    endif;
  end;
end;

liveness "a frame end is reachable from every state"
  kal_done & all_arrived();
