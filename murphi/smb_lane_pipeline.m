-- LANE SIZES
const
  ROWS: 2;
  CHUNKS: 4;
  CHUNK_ENTRIES: 2;  -- entries a chunk, so also chunk macros
  WORD_CHUNKS: 2;    -- chunk numbers a free-list word
  FL_WORDS: CHUNKS / WORD_CHUNKS;
  POP_CACHE: 2 * WORD_CHUNKS;
  BUFFER: 2;         -- input buffer records
  STAGE_DEPTH: 2;
  RECORDS: 5;        -- records a window at most
  WINDOWS: 2;

  -- 0 design, 1 no same-row forwarding, 2 walk starts in the cycle that
  -- takes the window end, 3 next window pops once the walker ends,
  -- 4 next window pops in the cycle of the last free-list push
  VARIANT: 0;

type
  row_t: 0..ROWS-1;
  chunk_t: 0..CHUNKS-1;
  nchunk_t: 0..CHUNKS;
  entry_t: 0..CHUNK_ENTRIES-1;
  tag_t: 0..RECORDS-1;
  nrec_t: 0..RECORDS;
  win_t: 0..WINDOWS-1;
  nwin_t: 0..WINDOWS;
  word_t: 0..FL_WORDS-1;
  slot_t: 0..WORD_CHUNKS-1;
  owner_t: enum { OWNER_FREE, OWNER_ROW0, OWNER_ROW1 };

  row_state_t: record
    head: chunk_t;
    tail: chunk_t;
    next: chunk_t;
    fill: entry_t;
    count: nrec_t;
  end;

  chunk_word_t: record
    tag: tag_t;
    next: chunk_t;     -- entry 0 only
  end;

  buffer_elem_t: record
    is_end: boolean;
    row: row_t;
    tag: tag_t;
    win: win_t;        -- checker only
  end;

  stage_elem_t: record
    is_empty: boolean;
    tag: tag_t;
    eor: boolean;
  end;

  walk_state_t: enum { WALK_IDLE, WALK_ROW, WALK_STATE, WALK_CHUNK, WALK_DATA,
                       WALK_SPARE, WALK_FINISHED };
  count_state_t: enum { COUNT_IDLE, COUNT_ROW, COUNT_WAIT, COUNT_FINISHED };

var
  -- INPUT BUFFER
  buffer: array [0..BUFFER] of buffer_elem_t;
  buffer_len: 0..BUFFER+1;
  in_win: nwin_t;
  in_sent: nrec_t;

  -- INSERT PIPELINE
  s1_valid: boolean;
  s1: buffer_elem_t;
  s1_read: row_state_t;        -- row table read data, undefined on a clash
  fwd_valid: boolean;
  fwd_row: row_t;
  fwd_state: row_state_t;
  compacting: boolean;
  lane_win: nwin_t;

  -- TABLES
  row_table: array [row_t] of row_state_t;
  row_valid: array [row_t] of boolean;
  chunk_mem: array [entry_t] of array [chunk_t] of chunk_word_t;

  -- FREE LIST
  fl_macro: array [word_t] of array [slot_t] of chunk_t;
  fl_head: word_t;
  fl_tail: word_t;
  fl_words: 0..FL_WORDS;
  fl_read_valid: boolean;
  fl_read: array [slot_t] of chunk_t;
  pop_cache: array [0..POP_CACHE-1] of chunk_t;
  pop_len: 0..POP_CACHE;
  push_cache: array [0..WORD_CHUNKS-2] of chunk_t;
  push_len: 0..WORD_CHUNKS-1;
  fl_count: nchunk_t;          -- the lane's free counter

  -- WALKER AND COUNT PASS
  walk: walk_state_t;
  walk_row: 0..ROWS;
  walk_read: row_state_t;
  walk_reg: row_state_t;
  walk_left: nrec_t;
  walk_chunk: chunk_t;
  walk_data: array [entry_t] of chunk_word_t;
  count_pass: count_state_t;
  count_row: 0..ROWS;
  count_read: row_state_t;
  count_valid: boolean;
  count_value: nrec_t;

  -- OUTPUT STAGING
  stage: array [0..STAGE_DEPTH-1] of stage_elem_t;
  stage_len: 0..STAGE_DEPTH;

  -- SCOREBOARD
  owner: array [chunk_t] of owner_t;
  expect_len: array [win_t] of array [row_t] of nrec_t;
  expect_tag: array [win_t] of array [row_t] of array [tag_t] of tag_t;
  out_win: nwin_t;
  out_row: 0..ROWS;
  out_index: nrec_t;
  cnt_win: nwin_t;
  cnt_row: 0..ROWS;
  finished: boolean;

-- CHUNK ARITHMETIC
function chunks_for(n: nrec_t): nchunk_t;
begin
  if n = 0 then
    return 0;
  end;
  if n % CHUNK_ENTRIES = 0 then
    return n / CHUNK_ENTRIES + 1;
  end;
  return n / CHUNK_ENTRIES + 2;
end;

function row_owner(r: row_t): owner_t;
begin
  return (r = 0 ? OWNER_ROW0 : OWNER_ROW1);
end;

function ref_free(w: win_t): 0..ROWS*CHUNKS+CHUNKS;
var n: 0..ROWS*CHUNKS;
begin
  n := 0;
  for r: row_t do
    n := n + chunks_for(expect_len[w][r]);
  end;
  return CHUNKS - n;
end;

function places_of(c: chunk_t): 0..CHUNKS*4;
var n: 0..CHUNKS*4;
begin
  n := 0;
  for i: 0..POP_CACHE-1 do
    if i < pop_len then
      if pop_cache[i] = c then n := n + 1; end;
    end;
  end;
  for i: 0..WORD_CHUNKS-2 do
    if i < push_len then
      if push_cache[i] = c then n := n + 1; end;
    end;
  end;
  if fl_read_valid then
    for s: slot_t do
      if !isundefined(fl_read[s]) then
        if fl_read[s] = c then n := n + 1; end;
      end;
    end;
  end;
  for k: word_t do
    if k < fl_words then
      for s: slot_t do
        if fl_macro[(fl_head + k) % FL_WORDS][s] = c then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

function free_total(): 0..CHUNKS*4;
var n: 0..CHUNKS*4;
begin
  n := pop_len + push_len + fl_words * WORD_CHUNKS;
  if fl_read_valid then
    for s: slot_t do
      if !isundefined(fl_read[s]) then n := n + 1; end;
    end;
  end;
  return n;
end;

function buffer_records(): 0..BUFFER+1;
var n: 0..BUFFER+1;
begin
  n := 0;
  for i: 0..BUFFER do
    if i < buffer_len then
      if !buffer[i].is_end then n := n + 1; end;
    end;
  end;
  return n;
end;

-- at most one window end pending in the lane
function end_pending(): boolean;
begin
  return compacting | exists i: 0..BUFFER do i < buffer_len & buffer[i].is_end end;
end;

-- FREE-LIST POP, cache first and then the word read last cycle
procedure fl_pop(var c: chunk_t; r: row_t);
var taken: boolean;
begin
  if pop_len > 0 then
    c := pop_cache[0];
    for i: 0..POP_CACHE-2 do
      if i + 1 < pop_len then
        pop_cache[i] := pop_cache[i + 1];
      else
        undefine pop_cache[i];
      end;
    end;
    undefine pop_cache[POP_CACHE-1];
    pop_len := pop_len - 1;
  else
    taken := false;
    for s: slot_t do
      if !taken & fl_read_valid then
        if !isundefined(fl_read[s]) then
          c := fl_read[s];
          undefine fl_read[s];
          taken := true;
        end;
      end;
    end;
    assert taken "free list cannot supply an admitted record";
  end;
  assert owner[c] = OWNER_FREE "chunk popped while owned";
  owner[c] := row_owner(r);
  fl_count := fl_count - 1;
end;

procedure stage_push(is_empty: boolean; tag: tag_t; eor: boolean);
begin
  stage[stage_len].is_empty := is_empty;
  if !is_empty then
    stage[stage_len].tag := tag;
  end;
  stage[stage_len].eor := eor;
  stage_len := stage_len + 1;
end;

-- RESET, after the free list has been loaded
startstate "reset"
begin
  undefine buffer;
  buffer_len := 0;
  in_win := 0;
  in_sent := 0;

  s1_valid := false;
  undefine s1;
  undefine s1_read;
  fwd_valid := false;
  undefine fwd_row;
  undefine fwd_state;
  compacting := false;
  lane_win := 0;

  undefine row_table;
  for r: row_t do
    row_valid[r] := false;
  end;
  undefine chunk_mem;

  for k: word_t do
    for s: slot_t do
      fl_macro[k][s] := k * WORD_CHUNKS + s;
    end;
  end;
  fl_head := 0;
  fl_tail := 0;
  fl_words := FL_WORDS;
  fl_read_valid := false;
  undefine fl_read;
  undefine pop_cache;
  pop_len := 0;
  undefine push_cache;
  push_len := 0;
  fl_count := CHUNKS;

  walk := WALK_IDLE;
  walk_row := 0;
  undefine walk_read;
  undefine walk_reg;
  walk_left := 0;
  undefine walk_chunk;
  undefine walk_data;
  count_pass := COUNT_IDLE;
  count_row := 0;
  undefine count_read;
  count_valid := false;
  undefine count_value;

  undefine stage;
  stage_len := 0;

  for c: chunk_t do
    owner[c] := OWNER_FREE;
  end;
  for w: win_t do
    for r: row_t do
      expect_len[w][r] := 0;
    end;
  end;
  undefine expect_tag;
  out_win := 0;
  out_row := 0;
  out_index := 0;
  cnt_win := 0;
  cnt_row := 0;
  finished := false;
end;

-- ONE CLOCK CYCLE
-- push: 0 nothing, 1 record for row 0, 2 record for row 1, 3 window end
ruleset push: 0..3; take: 0..STAGE_DEPTH; take_count: boolean do
rule "clock"
  (push = 0
   | (push = 1 | push = 2) & in_win < WINDOWS & in_sent < RECORDS
     & buffer_records() < BUFFER
   | push = 3 & in_win < WINDOWS & !end_pending())
  & take <= stage_len
  & (!take_count | count_valid)
==>
var
  cur: row_state_t;
  exists_row: boolean;
  need: 0..2;
  ref_need: 0..2;
  w: win_t;
  r: row_t;
  n: nrec_t;
  c0: chunk_t;
  c1: chunk_t;
  rt_write: boolean;
  rt_addr: row_t;
  rt_data: row_state_t;
  walk_reads_rt: boolean;
  walk_read_addr: row_t;
  count_reads_rt: boolean;
  count_read_addr: row_t;
  chunk_read: boolean;
  chunk_read_addr: chunk_t;
  chunk_write: boolean;
  fl_push: boolean;
  fl_push_chunk: chunk_t;
  push_row: row_t;
  walk_was_finished: boolean;
  count_was_finished: boolean;
  pop_now: boolean;
  walk_start: boolean;
  clear_valid: boolean;
  more: nrec_t;
  next_fwd_valid: boolean;
  next_fwd_row: row_t;
  next_fwd_state: row_state_t;
  words_left: 0..FL_WORDS;
begin
  rt_write := false;
  undefine rt_addr;
  undefine rt_data;
  walk_reads_rt := false;
  undefine walk_read_addr;
  count_reads_rt := false;
  undefine count_read_addr;
  chunk_read := false;
  undefine chunk_read_addr;
  chunk_write := false;
  fl_push := false;
  undefine fl_push_chunk;
  undefine push_row;
  walk_start := false;
  clear_valid := false;
  next_fwd_valid := false;
  undefine next_fwd_row;
  undefine next_fwd_state;
  walk_was_finished := (walk = WALK_FINISHED);
  count_was_finished := (count_pass = COUNT_FINISHED);

  -- COUNT SINK
  if take_count then
    assert cnt_win < WINDOWS "count after the last window";
    assert count_value = expect_len[cnt_win][cnt_row] "count wrong";
    count_valid := false;
    undefine count_value;
    if cnt_row = ROWS - 1 then
      cnt_row := 0;
      cnt_win := cnt_win + 1;
    else
      cnt_row := cnt_row + 1;
    end;
  end;

  -- STAGE 2: row state, admission, chunk and row-table writes
  if s1_valid then
    w := s1.win;
    r := s1.row;
    undefine cur;
    exists_row := row_valid[r];
    if fwd_valid & fwd_row = r & VARIANT != 1 then
      cur := fwd_state;
      exists_row := true;
    elsif exists_row then
      cur := s1_read;
    end;

    if !exists_row then
      need := 2;
    elsif cur.fill = 0 then
      need := 1;
    else
      need := 0;
    end;

    -- reference admission, from the records taken so far
    n := expect_len[w][r];
    ref_need := chunks_for(n + 1) - chunks_for(n);
    assert need = ref_need "row state seen by the record is stale";
    if exists_row then
      assert cur.count = n "row count seen by the record is stale";
    end;
    assert fl_count = ref_free(w) "free counter wrong";

    if need <= fl_count then
      expect_tag[w][r][n] := s1.tag;
      expect_len[w][r] := n + 1;
      chunk_write := true;
      if !exists_row then
        fl_pop(c0, r);
        fl_pop(c1, r);
        chunk_mem[0][c0].tag := s1.tag;
        chunk_mem[0][c0].next := c1;
        cur.head := c0;
        cur.tail := c0;
        cur.next := c1;
        cur.fill := 1;
        cur.count := 1;
      elsif cur.fill = 0 then
        assert owner[cur.tail] = row_owner(r) "record written into a chunk not of its row";
        fl_pop(c1, r);
        chunk_mem[0][cur.tail].tag := s1.tag;
        chunk_mem[0][cur.tail].next := c1;
        cur.next := c1;
        cur.fill := 1;
        cur.count := cur.count + 1;
      else
        assert owner[cur.tail] = row_owner(r) "record written into a chunk not of its row";
        chunk_mem[cur.fill][cur.tail].tag := s1.tag;
        cur.count := cur.count + 1;
        if cur.fill = CHUNK_ENTRIES - 1 then
          cur.fill := 0;
          cur.tail := cur.next;
          undefine cur.next;
        else
          cur.fill := cur.fill + 1;
        end;
      end;
      rt_write := true;
      rt_addr := r;
      rt_data := cur;
      next_fwd_valid := true;
      next_fwd_row := r;
      next_fwd_state := cur;
    end;
  end;

  -- the early walk starts in the cycle that takes the window end
  if VARIANT = 2 & !compacting & buffer_len > 0 then
    if buffer[0].is_end then
      walk := WALK_ROW;
      count_pass := COUNT_ROW;
    end;
  end;

  -- WALKER
  switch walk
  case WALK_ROW:
    if !row_valid[walk_row] then
      if stage_len < STAGE_DEPTH then
        stage_push(true, 0, true);
        walk_row := walk_row + 1;
      end;
    else
      walk_reads_rt := true;
      walk_read_addr := walk_row;
      walk := WALK_STATE;
    end;

  case WALK_STATE:
    walk_reg := walk_read;
    undefine walk_read;
    assert owner[walk_reg.head] = row_owner(walk_row) "walk reaches a chunk not of its row";
    walk_chunk := walk_reg.head;
    walk_left := walk_reg.count;
    walk := WALK_CHUNK;

  case WALK_CHUNK:
    more := (walk_left < CHUNK_ENTRIES ? walk_left : CHUNK_ENTRIES);
    if stage_len + more <= STAGE_DEPTH then
      chunk_read := true;
      chunk_read_addr := walk_chunk;
      walk := WALK_DATA;
    end;

  case WALK_DATA:
    more := (walk_left < CHUNK_ENTRIES ? walk_left : CHUNK_ENTRIES);
    for e: entry_t do
      if e < more then
        stage_push(false, walk_data[e].tag, walk_left = e + 1);
      end;
    end;
    fl_push := true;
    fl_push_chunk := walk_chunk;
    push_row := walk_row;
    walk_left := walk_left - more;
    if walk_left > 0 then
      walk_chunk := walk_data[0].next;
      walk := WALK_CHUNK;
    else
      undefine walk_chunk;
      walk := WALK_SPARE;
    end;
    undefine walk_data;

  case WALK_SPARE:
    -- the successor is the tail itself when the last chunk is full
    fl_push := true;
    if walk_reg.fill = 0 then
      fl_push_chunk := walk_reg.tail;
    else
      fl_push_chunk := walk_reg.next;
    end;
    push_row := walk_row;
    undefine walk_reg;
    walk_left := 0;
    walk_row := walk_row + 1;
    walk := WALK_ROW;
  else
  end;
  if walk = WALK_ROW & walk_row = ROWS then
    walk := WALK_FINISHED;
  end;

  -- COUNT PASS, in read-port cycles the walker leaves free
  switch count_pass
  case COUNT_ROW:
    if !count_valid then
      if !row_valid[count_row] then
        count_valid := true;
        count_value := 0;
        count_row := count_row + 1;
      elsif !walk_reads_rt then
        count_reads_rt := true;
        count_read_addr := count_row;
        count_pass := COUNT_WAIT;
      end;
    end;

  case COUNT_WAIT:
    count_valid := true;
    count_value := count_read.count;
    undefine count_read;
    count_row := count_row + 1;
    count_pass := COUNT_ROW;
  else
  end;
  if count_pass = COUNT_ROW & count_row = ROWS then
    count_pass := COUNT_FINISHED;
  end;

  -- PHASE CHANGE, clear one cycle after the last push at the earliest
  if walk_was_finished & count_was_finished then
    clear_valid := true;
  end;
  if VARIANT = 4 & walk = WALK_FINISHED & count_pass = COUNT_FINISHED then
    clear_valid := true;
  end;

  -- STAGE 1: pop the input buffer and read the row table
  pop_now := buffer_len > 0 & (!compacting | clear_valid);
  if VARIANT = 3 & compacting & walk_was_finished then
    pop_now := buffer_len > 0;
  end;

  -- CHUNK MACROS, single port
  if chunk_read then
    assert !chunk_write "chunk macro read and written in one cycle";
    for e: entry_t do
      walk_data[e] := chunk_mem[e][chunk_read_addr];
    end;
  end;

  -- ROW TABLE READS, undefined when the same word is written
  if walk_reads_rt then
    if rt_write & rt_addr = walk_read_addr then
      undefine walk_read;
    else
      walk_read := row_table[walk_read_addr];
    end;
  end;
  if count_reads_rt then
    if rt_write & rt_addr = count_read_addr then
      undefine count_read;
    else
      count_read := row_table[count_read_addr];
    end;
  end;

  s1_valid := false;
  undefine s1;
  undefine s1_read;
  if pop_now then
    if buffer[0].is_end then
      walk_start := true;
    else
      assert !walk_reads_rt & !count_reads_rt "row-table read port clash";
      s1_valid := true;
      s1 := buffer[0];
      if rt_write & rt_addr = s1.row then
        undefine s1_read;
      else
        s1_read := row_table[s1.row];
      end;
    end;
    for i: 0..BUFFER-1 do
      buffer[i] := buffer[i + 1];
    end;
    undefine buffer[BUFFER];
    buffer_len := buffer_len - 1;
  end;

  -- FREE LIST: push, refill read, bypass
  words_left := fl_words;
  if fl_push then
    assert owner[fl_push_chunk] = row_owner(push_row) "chunk freed by a row that does not own it";
    owner[fl_push_chunk] := OWNER_FREE;
    for e: entry_t do
      undefine chunk_mem[e][fl_push_chunk];
    end;
    fl_count := fl_count + 1;
    if push_len = WORD_CHUNKS - 1 then
      assert fl_words < FL_WORDS "free-list macro overrun";
      for s: slot_t do
        if s < WORD_CHUNKS - 1 then
          fl_macro[fl_tail][s] := push_cache[s];
        end;
      end;
      fl_macro[fl_tail][WORD_CHUNKS-1] := fl_push_chunk;
      fl_tail := (fl_tail + 1) % FL_WORDS;
      undefine push_cache;
      push_len := 0;
      words_left := words_left + 1;
    else
      push_cache[push_len] := fl_push_chunk;
      push_len := push_len + 1;
    end;
  end;

  -- what is left of last cycle's word joins the cache
  if fl_read_valid then
    for s: slot_t do
      if !isundefined(fl_read[s]) then
        assert pop_len < POP_CACHE "pop cache overrun";
        pop_cache[pop_len] := fl_read[s];
        pop_len := pop_len + 1;
      end;
    end;
    fl_read_valid := false;
    undefine fl_read;
  end;

  if fl_words > 0 & pop_len + WORD_CHUNKS <= POP_CACHE then
    fl_read_valid := true;
    fl_read := fl_macro[fl_head];
    undefine fl_macro[fl_head];
    fl_head := (fl_head + 1) % FL_WORDS;
    words_left := words_left - 1;
  elsif words_left = 0 & push_len > 0 & pop_len + push_len <= POP_CACHE then
    -- with the macro empty, a part word crosses straight to the pop cache
    for i: 0..WORD_CHUNKS-2 do
      if i < push_len then
        pop_cache[pop_len] := push_cache[i];
        pop_len := pop_len + 1;
      end;
    end;
    undefine push_cache;
    push_len := 0;
  end;
  fl_words := words_left;

  -- TABLE WRITES LAND
  if rt_write then
    row_table[rt_addr] := rt_data;
    row_valid[rt_addr] := true;
  end;
  fwd_valid := next_fwd_valid;
  fwd_state := next_fwd_state;
  if next_fwd_valid then
    fwd_row := next_fwd_row;
  else
    undefine fwd_row;
  end;

  if clear_valid then
    for c: chunk_t do
      assert owner[c] = OWNER_FREE "chunk lost in compaction";
    end;
    for i: row_t do
      row_valid[i] := false;
    end;
    undefine row_table;
    walk := WALK_IDLE;
    walk_row := 0;
    count_pass := COUNT_IDLE;
    count_row := 0;
    compacting := false;
    lane_win := lane_win + 1;
  end;
  if walk_start then
    compacting := true;
    if VARIANT != 2 then
      walk := WALK_ROW;
      count_pass := COUNT_ROW;
    end;
  end;

  -- STAGING SINK
  for i: 0..STAGE_DEPTH-1 do
    if i < take then
      assert out_win < WINDOWS "output after the last window";
      if stage[0].is_empty then
        assert expect_len[out_win][out_row] = 0 "empty marker for a row with entries";
        assert out_index = 0 "empty marker inside a row";
      else
        assert out_index < expect_len[out_win][out_row] "entry beyond the row";
        assert stage[0].tag = expect_tag[out_win][out_row][out_index] "entry out of order";
        out_index := out_index + 1;
        assert stage[0].eor = (out_index = expect_len[out_win][out_row]) "row end misplaced";
      end;
      if stage[0].eor then
        out_index := 0;
        if out_row = ROWS - 1 then
          out_row := 0;
          out_win := out_win + 1;
        else
          out_row := out_row + 1;
        end;
      end;
      for j: 0..STAGE_DEPTH-2 do
        stage[j] := stage[j + 1];
      end;
      undefine stage[STAGE_DEPTH-1];
      stage_len := stage_len - 1;
    end;
  end;

  -- INPUT
  if push = 1 | push = 2 then
    buffer[buffer_len].is_end := false;
    buffer[buffer_len].row := push - 1;
    buffer[buffer_len].tag := in_sent;
    buffer[buffer_len].win := in_win;
    buffer_len := buffer_len + 1;
    in_sent := in_sent + 1;
  elsif push = 3 then
    undefine buffer[buffer_len];
    buffer[buffer_len].is_end := true;
    buffer_len := buffer_len + 1;
    in_win := in_win + 1;
    in_sent := 0;
  end;
end;
end;

-- Apart from this toggle the state graph has no cycles, so a state in
-- which every rule leaves the state unchanged is a deadlock.
rule "lane finished"
  out_win = WINDOWS & cnt_win = WINDOWS
==>
begin
  finished := !finished;
end;

-- CHECKS
invariant "chunk in exactly one place"
  forall c: chunk_t do
    places_of(c) = (owner[c] = OWNER_FREE ? 1 : 0)
  end;

invariant "free counter matches the free list"
  fl_count = free_total();
