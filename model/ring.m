-- One prediction memory, cycle by cycle. Each rule firing is one clock edge,
-- with the arrival of a scatter entry and the grant of the memory port as its
-- free choices. The memory holds two row slots of two words of two blocks;
-- in period p the warp reads row p and the Kalman stage reads and clears row
-- p - 1, whose slot row p + 1 then takes, as rows n - 1 and n + 7 share a
-- slot in the full ring. A scatter is read, registered, merged and written
-- in four cycles.

const
  ROWS: 5;
  SLOTS: 2;
  WORDS: 2;
  BLOCKS: 2;
  ENTRIES: 12;
  QUEUE_DEPTH: 3;

  -- earlier rules, kept to replay the counterexamples in cases/
  BYPASS_WRITE_STAGE: true;
  EMPTY_UNTIL_ISSUE: true;

type
  Row: -SLOTS..ROWS;
  Slot: 0..SLOTS - 1;
  Word: 0..WORDS - 1;
  Block: 0..BLOCKS - 1;
  Id: 0..ENTRIES - 1;
  Content: 0..ENTRIES;
  Grant: enum { IDLE, CLEAR_WORD, WARP_READ, KALMAN_READ, SCATTER };
  Data: array [Block] of Content;

  Source: record
    row: Row;
    word: Word;
    block: Block;
    motion: 0..3;
    code: 0..3;
    column: 0..7;
    source_row: 0..3;
  end;

  Stage: record
    id: Id;
    word: Word;
    data: Data;
  end;

var
  source: array [Id] of Source;

  period: Row;
  warp_word: 0..WORDS;
  kalman_step: 0..2 * WORDS;

  arrived: array [Id] of boolean;
  merged: array [Id] of boolean;
  queue: array [0..QUEUE_DEPTH - 1] of Id;
  queue_count: 0..QUEUE_DEPTH;

  read_stage: Stage;
  merge_stage: Stage;
  write_stage: Stage;
  written_stage: Stage;

  memory: array [Slot] of array [Word] of Data;
  holds: array [Slot] of array [Word] of Row;
  empty_valid: boolean;
  empty_slot: Slot;
  empty_word: Word;

const
  NONE: ENTRIES;

procedure set_source(i: Id; r: Row; w: Word; b: Block;
                     m: 0..3; c: 0..3; x: 0..7; y: 0..3);
begin
  source[i].row := r;
  source[i].word := w;
  source[i].block := b;
  source[i].motion := m;
  source[i].code := c;
  source[i].column := x;
  source[i].source_row := y;
end;

-- pairwise replacement rule of the merge

function replaces(i: Id; old: Content): boolean;
begin
  if old = NONE then
    return true;
  endif;
  if source[i].motion != source[old].motion then
    return source[i].motion > source[old].motion;
  endif;
  if source[i].code != source[old].code then
    return source[i].code < source[old].code;
  endif;
  if source[i].column != source[old].column then
    return source[i].column < source[old].column;
  endif;
  return source[i].source_row < source[old].source_row;
end;

-- order-free reference: the source that no other source on its slot precedes

function key(i: Id): 0..4095;
begin
  return ((3 - source[i].motion) * 4 + source[i].code) * 256
       + source[i].column * 4 + source[i].source_row;
end;

function reference(r: Row; w: Word; b: Block): Content;
var
  best: Content;
begin
  best := NONE;
  for i: Id do
    if source[i].row = r & source[i].word = w & source[i].block = b then
      if best = NONE then
        best := i;
      elsif key(i) < key(best) then
        best := i;
      endif;
    endif;
  endfor;
  return best;
end;

procedure check_read(r: Row; w: Word);
begin
  for b: Block do
    if memory[r % SLOTS][w][b] != reference(r, w, b) then
      error "read differs from the order-free reference";
    endif;
  endfor;
end;

-- admission

function cleared(r: Row; w: Word): boolean;
begin
  return period > r + 1 | (period = r + 1 & kalman_step > 2 * w + 1);
end;

function open(i: Id): boolean;
begin
  return source[i].row < SLOTS | cleared(source[i].row - SLOTS, source[i].word);
end;

function oldest_open(): 0..QUEUE_DEPTH;
begin
  for k := 0 to QUEUE_DEPTH - 1 do
    if k < queue_count then
      if open(queue[k]) then
        return k;
      endif;
    endif;
  endfor;
  return QUEUE_DEPTH;
end;

function known_empty(i: Id): boolean;
begin
  return empty_valid
       & empty_slot = source[i].row % SLOTS & empty_word = source[i].word;
end;

function in_flight(r: Row): boolean;
begin
  for k := 0 to QUEUE_DEPTH - 1 do
    if k < queue_count then
      if source[queue[k]].row = r then
        return true;
      endif;
    endif;
  endfor;
  return (!isundefined(read_stage.id) & source[read_stage.id].row = r)
       | (!isundefined(merge_stage.id) & source[merge_stage.id].row = r)
       | (!isundefined(write_stage.id) & source[write_stage.id].row = r);
end;

function rows_arrived(r: Row): boolean;
begin
  for i: Id do
    if source[i].row <= r & !arrived[i] then
      return false;
    endif;
  endfor;
  return true;
end;

function row_written(r: Row): boolean;
begin
  if r >= ROWS then
    return true;
  endif;
  for i: Id do
    if source[i].row = r & !arrived[i] then
      return false;
    endif;
  endfor;
  return !in_flight(r);
end;

function empty_ring(): boolean;
begin
  for s: Slot do
    for w: Word do
      for b: Block do
        if memory[s][w][b] != NONE then
          return false;
        endif;
      endfor;
    endfor;
  endfor;
  return true;
end;

procedure start_frame();
begin
  period := -1;
  warp_word := WORDS;
  kalman_step := 2 * WORDS;
  for i: Id do
    arrived[i] := false;
    merged[i] := false;
  endfor;
  undefine queue;
  queue_count := 0;
  undefine read_stage;
  undefine merge_stage;
  undefine write_stage;
  undefine written_stage;
  undefine holds;
  empty_valid := false;
  undefine empty_slot;
  undefine empty_word;
end;

startstate "ring written empty after reset"
begin
  -- two sources tie on motion and code, two more also on column
  set_source(0, 0, 0, 0, 2, 3, 5, 0);
  set_source(1, 0, 0, 0, 2, 3, 4, 1);
  set_source(2, 0, 0, 1, 1, 2, 3, 0);
  set_source(3, 1, 1, 0, 1, 1, 1, 1);
  set_source(4, 2, 0, 0, 3, 0, 0, 2);
  set_source(5, 2, 0, 1, 1, 0, 2, 2);
  set_source(6, 2, 0, 0, 3, 0, 0, 1);
  set_source(7, 3, 1, 1, 2, 1, 6, 3);
  set_source(8, 3, 1, 1, 2, 1, 7, 2);
  set_source(9, 1, 1, 1, 0, 2, 2, 0);
  set_source(10, 4, 0, 1, 1, 3, 1, 3);
  set_source(11, 4, 0, 1, 1, 3, 1, 2);
  for s: Slot do
    for w: Word do
      for b: Block do
        memory[s][w][b] := NONE;
      endfor;
    endfor;
  endfor;
  start_frame();
end;

ruleset arrival: 0..ENTRIES; grant: Grant do
  rule "clock"
    (arrival = NONE
     | (!arrived[arrival] & queue_count < QUEUE_DEPTH
        & period + 2 >= source[arrival].row
        & rows_arrived(source[arrival].row - 1)))
    & (grant = IDLE
       | (grant = CLEAR_WORD & isundefined(write_stage.id)
          & period > 0 & kalman_step < 2 * WORDS & kalman_step % 2 = 1)
       | (grant = WARP_READ & isundefined(write_stage.id)
          & period < ROWS & warp_word < WORDS)
       | (grant = KALMAN_READ & isundefined(write_stage.id)
          & period > 0 & kalman_step < 2 * WORDS & kalman_step % 2 = 0)
       | (grant = SCATTER & oldest_open() < QUEUE_DEPTH
          & (isundefined(write_stage.id) | known_empty(queue[oldest_open()]))))
  ==>
  var
    k: 0..QUEUE_DEPTH;
    i: Id;
    s: Slot;
    w: Word;
    base: Data;
    next_read: Stage;
    next_write: Stage;
  begin
    undefine next_read;
    undefine next_write;

    -- merge, with the bypasses
    if !isundefined(merge_stage.id) then
      i := merge_stage.id;
      base := merge_stage.data;
      if !isundefined(written_stage.id) & BYPASS_WRITE_STAGE then
        if written_stage.word = merge_stage.word
         & source[written_stage.id].row % SLOTS = source[i].row % SLOTS then
          base := written_stage.data;
        endif;
      endif;
      if !isundefined(write_stage.id) then
        if write_stage.word = merge_stage.word
         & source[write_stage.id].row % SLOTS = source[i].row % SLOTS then
          base := write_stage.data;
        endif;
      endif;
      if merged[i] then
        error "entry merged twice";
      endif;
      merged[i] := true;
      if replaces(i, base[source[i].block]) then
        base[source[i].block] := i;
      endif;
      next_write.id := i;
      next_write.word := merge_stage.word;
      next_write.data := base;
    endif;

    -- write
    if !isundefined(write_stage.id) then
      i := write_stage.id;
      s := source[i].row % SLOTS;
      w := write_stage.word;
      if !isundefined(holds[s][w]) then
        if holds[s][w] != source[i].row then
          error "write for one row lands on a word holding another";
        endif;
      endif;
      if source[i].row <= period then
        error "write for a row already read";
      endif;
      holds[s][w] := source[i].row;
      memory[s][w] := write_stage.data;
    endif;

    -- port
    switch grant
    case CLEAR_WORD:
      s := (period - 1) % SLOTS;
      w := kalman_step / 2;
      for b: Block do
        memory[s][w][b] := NONE;
      endfor;
      undefine holds[s][w];
      empty_valid := true;
      empty_slot := s;
      empty_word := w;
      kalman_step := kalman_step + 1;
    case WARP_READ:
      check_read(period, warp_word);
      warp_word := warp_word + 1;
    case KALMAN_READ:
      check_read(period - 1, kalman_step / 2);
      kalman_step := kalman_step + 1;
    case SCATTER:
      k := oldest_open();
      i := queue[k];
      s := source[i].row % SLOTS;
      w := source[i].word;
      next_read.id := i;
      next_read.word := w;
      if known_empty(i) then
        for b: Block do
          next_read.data[b] := NONE;
        endfor;
        if EMPTY_UNTIL_ISSUE then
          empty_valid := false;
        endif;
      else
        next_read.data := memory[s][w];
      endif;
      for j := 0 to QUEUE_DEPTH - 2 do
        if j >= k & j + 1 < queue_count then
          queue[j] := queue[j + 1];
        endif;
      endfor;
      undefine queue[QUEUE_DEPTH - 1];
      queue_count := queue_count - 1;
    else
    endswitch;

    -- pipeline registers
    written_stage := write_stage;
    write_stage := next_write;
    merge_stage := read_stage;
    read_stage := next_read;

    -- arrival
    if arrival != NONE then
      arrived[arrival] := true;
      queue[queue_count] := arrival;
      queue_count := queue_count + 1;
    endif;

    -- period gate
    if period < ROWS & warp_word = WORDS & kalman_step = 2 * WORDS
     & row_written(period + 1) then
      period := period + 1;
      warp_word := 0;
      kalman_step := 0;
      if period = ROWS then
        warp_word := WORDS;
      endif;
      if period = 0 then
        kalman_step := 2 * WORDS;
      endif;
    endif;
  end;
end;

rule "next frame"
  period = ROWS & kalman_step = 2 * WORDS
  & isundefined(read_stage.id) & isundefined(merge_stage.id)
  & isundefined(write_stage.id)
==>
begin
  if !empty_ring() then
    error "ring not empty at frame end";
  endif;
  for i: Id do
    if !merged[i] then
      error "entry never merged";
    endif;
  endfor;
  start_frame();
end;
