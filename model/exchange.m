-- Two neighbouring copies, each with its own walks, own queue, ring slots and
-- Kalman clear, joined by one credit link each way. The ring is cut from eight
-- block rows to four: motion reaches one row up or down instead of three, a
-- period walks source row n + 2 instead of n + 4, and the second walk writes
-- row n + 3, which shares its slot with row n - 1 as row n + 7 does in the
-- full ring. Word 1 is the band at the strip boundary that both windows hold.

const
  ROWS: 5;
  REACH: 1;
  LEAD: 2;
  RING: 4;
  SOURCES: 2;
  QUEUE_DEPTH: 2;
  BUFFER_DEPTH: 2;

  -- earlier rules, kept to replay the counterexamples in cases/
  ADMIT_BY_WALK: false;
  OPEN_ABOVE_IMAGE: true;
  IN_ORDER: false;
  MARKERS_PAST_END: false;

type
  Copy: 0..1;
  Row: -RING - 1..ROWS + RING;
  Word: 0..2;
  Source: 0..SOURCES - 1;
  Offset: -REACH..REACH;
  Position: 0..SOURCES;
  Walk: enum { FIRST, SECOND };
  Kind: enum { ENTRY, END_FIRST, END_SECOND };
  QueueCount: 0..QUEUE_DEPTH;
  BufferCount: 0..BUFFER_DEPTH;
  Slot: 0..RING - 1;

  Entry: record
    row: Row;
    word: Word;
    origin: Copy;
    source: Source;
  end;

  Message: record
    kind: Kind;
    row: Row;
    word: Word;
    origin: Copy;
    source: Source;
  end;

  RingWord: record
    tag: Row;
    written: array [Copy] of array [Source] of boolean;
  end;

var
  motion: array [Copy] of array [Source] of Offset;

  period: array [Copy] of Row;
  walk_row: array [Copy] of Row;
  walk_kind: array [Copy] of Walk;
  walk_position: array [Copy] of Position;

  queue: array [Copy] of array [0..QUEUE_DEPTH - 1] of Entry;
  queue_count: array [Copy] of QueueCount;

  relay: array [Copy] of Message;
  credit: array [Copy] of BufferCount;
  buffer: array [Copy] of array [0..BUFFER_DEPTH - 1] of Entry;
  buffer_count: array [Copy] of BufferCount;
  expect_row: array [Copy] of Row;
  expect_walk: array [Copy] of Walk;
  first_marker: array [Copy] of Row;

  ring: array [Copy] of array [Slot] of array [Word] of RingWord;
  clear_row: array [Copy] of Row;
  clear_word: array [Copy] of 0..2;

-- geometry

function other(c: Copy): Copy;
begin
  return 1 - c;
end;

function source_word(c: Copy; s: Source): Word;
begin
  if s = 1 then
    return 1;
  elsif c = 0 then
    return 0;
  else
    return 2;
  endif;
end;

function in_window(c: Copy; w: Word): boolean;
begin
  return (c = 0 & w <= 1) | (c = 1 & w >= 1);
end;

function shared(w: Word): boolean;
begin
  return w = 1;
end;

function slot_of(r: Row): Slot;
begin
  return r % RING;
end;

function walk_of(d: Offset): Walk;
begin
  if d = REACH then
    return SECOND;
  else
    return FIRST;
  endif;
end;

function source_row(e: Entry): Row;
begin
  return e.row - motion[e.origin][e.source];
end;

-- admission

function cleared(c: Copy; r: Row; w: Word): boolean;
begin
  if r < 0 then
    return OPEN_ABOVE_IMAGE;
  endif;
  return r < clear_row[c] | (r = clear_row[c] & w < clear_word[c] + c);
end;

function open(c: Copy; e: Entry): boolean;
begin
  if ADMIT_BY_WALK & walk_of(motion[e.origin][e.source]) = FIRST then
    return true;
  endif;
  return cleared(c, e.row - RING, e.word);
end;

function oldest_open_queue(c: Copy): 0..QUEUE_DEPTH;
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count[c] then
      if open(c, queue[c][i]) then
        return i;
      endif;
      if IN_ORDER then
        return QUEUE_DEPTH;
      endif;
    endif;
  endfor;
  return QUEUE_DEPTH;
end;

function oldest_open_buffer(c: Copy): 0..BUFFER_DEPTH;
begin
  for i := 0 to BUFFER_DEPTH - 1 do
    if i < buffer_count[c] then
      if open(c, buffer[c][i]) then
        return i;
      endif;
      if IN_ORDER then
        return BUFFER_DEPTH;
      endif;
    endif;
  endfor;
  return BUFFER_DEPTH;
end;

-- ring write with its checks

procedure write_ring(c: Copy; e: Entry);
var
  s: Slot;
begin
  assert in_window(c, e.word) "entry outside the window";
  if e.row <= period[c] then
    error "write to a row that was already read";
  endif;
  s := slot_of(e.row);
  if !isundefined(ring[c][s][e.word].tag) then
    if ring[c][s][e.word].tag != e.row then
      error "write lands in a slot still holding an older row";
    endif;
  else
    ring[c][s][e.word].tag := e.row;
    for o: Copy do
      for i: Source do
        ring[c][s][e.word].written[o][i] := false;
      endfor;
    endfor;
  endif;
  if ring[c][s][e.word].written[e.origin][e.source] then
    error "entry written twice";
  endif;
  ring[c][s][e.word].written[e.origin][e.source] := true;
end;

procedure return_credit(c: Copy);
begin
  if credit[c] = BUFFER_DEPTH then
    error "credit over depth";
  endif;
  credit[c] := credit[c] + 1;
end;

-- warp read of a row at the start of its period

procedure read_row(c: Copy; r: Row);
var
  s: Slot;
  expected: boolean;
begin
  s := slot_of(r);
  for w: Word do
    if in_window(c, w) then
      for o: Copy do
        for i: Source do
          expected := source_word(o, i) = w
                    & (o = c | shared(w))
                    & r - motion[o][i] >= 0
                    & r - motion[o][i] < ROWS;
          if expected then
            if isundefined(ring[c][s][w].tag) then
              error "row read before an entry was written";
            endif;
            if ring[c][s][w].tag != r then
              error "row read from a slot holding another row";
            endif;
            if !ring[c][s][w].written[o][i] then
              error "row read before an entry was written";
            endif;
          endif;
        endfor;
      endfor;
      undefine ring[c][s][w].written;
    endif;
  endfor;
end;

-- period gate

function first_walk_written(c: Copy; n: Row): boolean;
begin
  if n >= ROWS then
    return true;
  endif;
  if walk_row[c] < n | (walk_row[c] = n & walk_kind[c] = FIRST) then
    return false;
  endif;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count[c] then
      if source_row(queue[c][i]) = n
       & walk_of(motion[queue[c][i].origin][queue[c][i].source]) = FIRST then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function markers_in(c: Copy; n: Row): boolean;
begin
  return first_marker[c] >= n | (!MARKERS_PAST_END & n >= ROWS);
end;

function row_written(c: Copy; r: Row): boolean;
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count[c] then
      if queue[c][i].row = r then
        return false;
      endif;
    endif;
  endfor;
  for i := 0 to BUFFER_DEPTH - 1 do
    if i < buffer_count[c] then
      if buffer[c][i].row = r then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- prior row buffers at the top

function source_loaded(r: Row): boolean;
begin
  return walk_row[0] >= r - 1 & walk_row[1] >= r - 1;
end;

function quiet(c: Copy): boolean;
begin
  return isundefined(relay[c].kind)
       & queue_count[c] = 0 & buffer_count[c] = 0;
end;

function in_flight(c: Copy): 0..1;
begin
  return isundefined(relay[c].kind) ? 0 : 1;
end;

procedure start_frame();
begin
  for c: Copy do
    period[c] := -LEAD;
    walk_row[c] := 0;
    walk_kind[c] := FIRST;
    walk_position[c] := 0;
    queue_count[c] := 0;
    undefine queue[c];
    undefine relay[c];
    undefine buffer[c];
    buffer_count[c] := 0;
    credit[c] := BUFFER_DEPTH;
    expect_row[c] := 0;
    expect_walk[c] := FIRST;
    first_marker[c] := -1;
    clear_row[c] := 0;
    clear_word[c] := 0;
  endfor;
end;

ruleset own0: 0..1; shared0: Offset; own1: 0..1; shared1: Offset do
  startstate "frame start"
  begin
    motion[0][0] := 2 * own0 - 1;
    motion[0][1] := shared0;
    motion[1][0] := 2 * own1 - 1;
    motion[1][1] := shared1;
    undefine ring;
    start_frame();
  end;
end;

ruleset c: Copy do

  -- walks

  rule "walk a source"
    walk_row[c] < ROWS
    & walk_position[c] < SOURCES
    & period[c] >= walk_row[c] - LEAD
    & source_loaded(walk_row[c])
  ==>
  var
    s: Source;
    e: Entry;
    own: boolean;
    send: boolean;
  begin
    s := walk_position[c];
    e.row := walk_row[c] + motion[c][s];
    e.word := source_word(c, s);
    e.origin := c;
    e.source := s;
    own := walk_of(motion[c][s]) = walk_kind[c] & e.row >= 0 & e.row < ROWS;
    send := own & shared(e.word);
    if (!own | queue_count[c] < QUEUE_DEPTH)
     & (!send | (credit[c] > 0 & isundefined(relay[c].kind))) then
      if own then
        queue[c][queue_count[c]] := e;
        queue_count[c] := queue_count[c] + 1;
      endif;
      if send then
        credit[c] := credit[c] - 1;
        relay[c].kind := ENTRY;
        relay[c].row := e.row;
        relay[c].word := e.word;
        relay[c].origin := c;
        relay[c].source := s;
      endif;
      walk_position[c] := walk_position[c] + 1;
    endif;
  end;

  rule "end of walk marker"
    walk_row[c] < ROWS
    & walk_position[c] = SOURCES
    & credit[c] > 0
    & isundefined(relay[c].kind)
  ==>
  begin
    credit[c] := credit[c] - 1;
    if walk_kind[c] = FIRST then
      relay[c].kind := END_FIRST;
      relay[c].row := walk_row[c];
      walk_kind[c] := SECOND;
    else
      relay[c].kind := END_SECOND;
      relay[c].row := walk_row[c];
      walk_kind[c] := FIRST;
      walk_row[c] := walk_row[c] + 1;
    endif;
    walk_position[c] := 0;
  end;

  -- issue to the ring

  rule "own queue writes the oldest open entry"
    oldest_open_queue(c) < QUEUE_DEPTH
  ==>
  var
    k: 0..QUEUE_DEPTH;
  begin
    k := oldest_open_queue(c);
    write_ring(c, queue[c][k]);
    for i := 0 to QUEUE_DEPTH - 2 do
      if i >= k then
        queue[c][i] := queue[c][i + 1];
      endif;
    endfor;
    undefine queue[c][QUEUE_DEPTH - 1];
    queue_count[c] := queue_count[c] - 1;
  end;

  rule "receive buffer writes the oldest open entry"
    oldest_open_buffer(c) < BUFFER_DEPTH
  ==>
  var
    k: 0..BUFFER_DEPTH;
  begin
    k := oldest_open_buffer(c);
    write_ring(c, buffer[c][k]);
    for i := 0 to BUFFER_DEPTH - 2 do
      if i >= k then
        buffer[c][i] := buffer[c][i + 1];
      endif;
    endfor;
    undefine buffer[c][BUFFER_DEPTH - 1];
    buffer_count[c] := buffer_count[c] - 1;
    return_credit(other(c));
  end;

  -- relay register from c to its neighbour

  rule "neighbour takes the message"
    !isundefined(relay[c].kind)
  ==>
  var
    d: Copy;
    m: Message;
    e: Entry;
  begin
    d := other(c);
    m := relay[c];
    undefine relay[c];
    if m.kind = ENTRY then
      e.row := m.row;
      e.word := m.word;
      e.origin := m.origin;
      e.source := m.source;
      if source_row(e) != expect_row[d]
       | walk_of(motion[e.origin][e.source]) != expect_walk[d] then
        error "entry arrived out of walk order";
      endif;
      if buffer_count[d] = BUFFER_DEPTH then
        error "receive buffer overrun";
      endif;
      buffer[d][buffer_count[d]] := e;
      buffer_count[d] := buffer_count[d] + 1;
    else
      if m.row != expect_row[d]
       | (m.kind = END_FIRST) != (expect_walk[d] = FIRST) then
        error "marker arrived out of order";
      endif;
      if m.kind = END_FIRST then
        first_marker[d] := m.row;
        expect_walk[d] := SECOND;
      else
        expect_walk[d] := FIRST;
        expect_row[d] := expect_row[d] + 1;
      endif;
      return_credit(c);
    endif;
  end;

  -- Kalman clear of row n - 1 in period n, word by word

  rule "clear a word"
    clear_row[c] < ROWS & period[c] >= clear_row[c] + 1
  ==>
  var
    w: Word;
    s: Slot;
  begin
    w := clear_word[c] + c;
    s := slot_of(clear_row[c]);
    if !isundefined(ring[c][s][w].tag) then
      if ring[c][s][w].tag != clear_row[c] then
        error "clear meets another row";
      endif;
    endif;
    undefine ring[c][s][w];
    if clear_word[c] = 1 then
      clear_word[c] := 0;
      clear_row[c] := clear_row[c] + 1;
    else
      clear_word[c] := 1;
    endif;
  end;

  -- period gate

  rule "start the next period"
    period[c] < ROWS
    & clear_row[c] >= period[c] - 1
    & first_walk_written(c, period[c] + LEAD)
    & markers_in(c, period[c] + LEAD)
    & row_written(c, period[c] + 1)
  ==>
  begin
    period[c] := period[c] + 1;
    if period[c] >= 0 & period[c] < ROWS then
      read_row(c, period[c]);
    endif;
  end;

end;

rule "next frame"
  period[0] = ROWS & period[1] = ROWS
  & clear_row[0] = ROWS & clear_row[1] = ROWS
  & walk_row[0] = ROWS & walk_row[1] = ROWS
  & quiet(0) & quiet(1)
==>
begin
  for c: Copy do
    for s: Slot do
      for w: Word do
        if !isundefined(ring[c][s][w].tag) then
          error "ring not empty at frame end";
        endif;
      endfor;
    endfor;
  endfor;
  start_frame();
end;

invariant "credits, messages and buffer entries add up to the depth"
  forall c: Copy do
    credit[c] + in_flight(c) + buffer_count[other(c)] = BUFFER_DEPTH
  endforall;

invariant "copies stay within one period while source rows remain"
  (period[0] - period[1] <= 1 & period[1] - period[0] <= 1)
  | period[0] >= ROWS - LEAD | period[1] >= ROWS - LEAD;

