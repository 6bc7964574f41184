-- MESSAGE-LEVEL SIZES
const
  LANES: 2;          -- one lane per chain stage
  CREDITS: 2;        -- input buffer depth and credit limit
  ROWS: 2;           -- local rows a lane, so also groups a window
  RECORDS: 2;        -- records in the first window at most
  LATER_RECORDS: 0;  -- records in each later window at most
  WINDOWS: 1;
  DIST_SLOTS: 3;     -- distributor window, window end included
  STAGE_DEPTH: 2;
  BEAT: 2;           -- entries a chain beat and pairs an output beat
  CHUNK_ENTRIES: 2;
  CHUNKS: 3;         -- chunks a lane
  OFFSETS: LANES * ROWS + 1;

  -- 0 design, 1 input not held after tlast, 2 chain stage takes group
  -- ends from the count chain, 3 walker clears the row count
  VARIANT: 0;

type
  lane_t: 0..LANES-1;
  row_t: 0..ROWS-1;
  grow_t: 0..LANES*ROWS-1;
  tag_t: 0..RECORDS-1;
  nrec_t: 0..RECORDS;
  win_t: 0..WINDOWS-1;
  nwin_t: 0..WINDOWS;
  chunk_count_t: 0..CHUNKS;
  credit_t: 0..CREDITS;
  beat_n_t: 0..BEAT;
  beat_i_t: 0..BEAT-1;
  group_count_t: 0..ROWS;
  offset_t: 0..OFFSETS;
  policy_t: enum { FREE_ORDER, NZ_FIRST, OFFSET_FIRST };
  phase_t: enum { INSERT, COMPACT };

  -- distributor slot, a record or the window end
  dist_slot_t: record
    is_end: boolean;
    row: grow_t;
    tag: tag_t;
  end;

  -- insert bus and input buffer element
  lane_msg_t: record
    is_end: boolean;
    row: row_t;
    tag: tag_t;
  end;

  -- staging element, an entry or an empty-row marker
  stage_elem_t: record
    is_empty: boolean;
    tag: tag_t;
    eor: boolean;
  end;

  chain_beat_t: record
    valid: boolean;
    n: beat_n_t;
    tag: array [beat_i_t] of tag_t;
    eog: array [beat_i_t] of boolean;
    empty: group_count_t;
  end;

  count_link_t: record
    valid: boolean;
    value: nrec_t;
  end;

var
  -- SINKS
  policy: array [win_t] of policy_t;
  nz_win: nwin_t;
  offset_win: nwin_t;

  -- SCOREBOARD
  expect_row: array [win_t] of array [tag_t] of grow_t;
  expect_taken: array [win_t] of array [tag_t] of boolean;
  expect_count: array [win_t] of array [grow_t] of nrec_t;
  ref_free: array [lane_t] of chunk_count_t;
  delivered: array [tag_t] of boolean;
  nz_row: grow_t;
  nz_last_tag: tag_t;
  nz_pairs: nrec_t;

  -- INPUT STAGE AND DISTRIBUTOR
  in_win: nwin_t;
  in_sent: nrec_t;
  in_hold: boolean;
  lane_done: array [lane_t] of boolean;
  dist: array [0..DIST_SLOTS-1] of dist_slot_t;
  dist_len: 0..DIST_SLOTS;
  credit: array [lane_t] of credit_t;
  credit_flight: array [lane_t] of credit_t;

  -- LANES
  lane_q: array [lane_t] of array [0..CREDITS] of lane_msg_t;
  lane_q_len: array [lane_t] of 0..CREDITS+1;
  ends_pending: array [lane_t] of 0..2;
  lane_win: array [lane_t] of nwin_t;
  phase: array [lane_t] of phase_t;
  free_chunks: array [lane_t] of chunk_count_t;
  row_len: array [lane_t] of array [row_t] of nrec_t;
  row_tag: array [lane_t] of array [row_t] of array [tag_t] of tag_t;
  walk_row: array [lane_t] of group_count_t;
  walk_index: array [lane_t] of tag_t;
  count_row: array [lane_t] of group_count_t;
  stage: array [lane_t] of array [0..STAGE_DEPTH-1] of stage_elem_t;
  stage_len: array [lane_t] of 0..STAGE_DEPTH;
  lane_count: array [lane_t] of count_link_t;

  -- COLLECT CHAIN, stage p holds lane p
  cs_group: array [lane_t] of row_t;
  cs_own: array [lane_t] of boolean;
  cs_had: array [lane_t] of boolean;
  cs_final: array [lane_t] of boolean;
  cs_out: array [lane_t] of chain_beat_t;
  chain_link: array [lane_t] of chain_beat_t;

  -- COUNT CHAIN
  cc_group: array [lane_t] of row_t;
  cc_up: array [lane_t] of 0..LANES-1;
  cc_win: array [lane_t] of nwin_t;          -- for the count-chain variant
  cc_passed: array [lane_t] of group_count_t;
  cs_win: array [lane_t] of nwin_t;
  count_link: array [lane_t] of count_link_t;

  -- MERGER
  mg_groups: group_count_t;
  nz_out_n: beat_n_t;
  nz_out_tag: array [beat_i_t] of tag_t;
  nz_out_valid: boolean;
  nz_out_last: boolean;

  -- ROW-OFFSET SUM
  os_next: offset_t;
  os_sum: nrec_t;
  os_n: 0..2;
  os_value: array [0..1] of nrec_t;
  os_valid: boolean;
  os_last: boolean;

-- CHUNK ARITHMETIC
function chunks_for(n: nrec_t): chunk_count_t;
begin
  if n = 0 then
    return 0;
  end;
  if n % CHUNK_ENTRIES = 0 then
    return n / CHUNK_ENTRIES + 1;
  end;
  return n / CHUNK_ENTRIES + 2;
end;

function chunks_needed(n: nrec_t): chunk_count_t;
begin
  return chunks_for(n + 1) - chunks_for(n);
end;

function lane_of(r: grow_t): lane_t;
begin
  return r % LANES;
end;

function local_of(r: grow_t): row_t;
begin
  return r / LANES;
end;

function records_in_queue(l: lane_t): credit_t;
var n: 0..CREDITS+1;
begin
  n := 0;
  for i: 0..CREDITS do
    if i < lane_q_len[l] then
      if !lane_q[l][i].is_end then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function offset_expected(w: win_t; k: offset_t): nrec_t;
var s: nrec_t;
begin
  s := 0;
  for r: grow_t do
    if r < k then
      s := s + expect_count[w][r];
    end;
  end;
  return s;
end;

function window_limit(): nrec_t;
begin
  return (in_win = 0 ? RECORDS : LATER_RECORDS);
end;

function sink_allows_nz(): boolean;
begin
  if nz_win = WINDOWS then
    return false;
  end;
  return policy[nz_win] != OFFSET_FIRST | offset_win > nz_win;
end;

function sink_allows_offset(): boolean;
begin
  if offset_win = WINDOWS then
    return false;
  end;
  return policy[offset_win] != NZ_FIRST | nz_win > offset_win;
end;

function chunks_held(l: lane_t): 0..LANES*ROWS*CHUNKS;
var n: 0..LANES*ROWS*CHUNKS;
begin
  n := 0;
  for r: row_t do
    if phase[l] = INSERT | r >= walk_row[l] then
      n := n + chunks_for(row_len[l][r]);
    end;
  end;
  return n;
end;

-- The stage may end an upstream group only after the count chain has
-- passed that group's upstream counts.
function count_chain_ahead(p: lane_t): boolean;
begin
  return VARIANT != 2 | p = 0 | cc_win[p] > cs_win[p]
         | (cc_win[p] = cs_win[p] & cc_passed[p] > cs_group[p]);
end;

-- LANE QUEUE
procedure lane_q_pop(l: lane_t);
begin
  for i: 0..CREDITS-1 do
    lane_q[l][i] := lane_q[l][i + 1];
  end;
  undefine lane_q[l][CREDITS];
  lane_q_len[l] := lane_q_len[l] - 1;
end;

procedure lane_q_push(l: lane_t; m: lane_msg_t);
begin
  assert lane_q_len[l] <= CREDITS "input buffer overrun";
  lane_q[l][lane_q_len[l]] := m;
  lane_q_len[l] := lane_q_len[l] + 1;
end;

procedure dist_remove(i: 0..DIST_SLOTS-1);
begin
  for j: 0..DIST_SLOTS-2 do
    if j >= i then
      dist[j] := dist[j + 1];
    end;
  end;
  undefine dist[DIST_SLOTS-1];
  dist_len := dist_len - 1;
end;

procedure stage_pop(l: lane_t);
begin
  for i: 0..STAGE_DEPTH-2 do
    stage[l][i] := stage[l][i + 1];
  end;
  undefine stage[l][STAGE_DEPTH-1];
  stage_len[l] := stage_len[l] - 1;
end;

procedure stage_push(l: lane_t; is_empty: boolean; tag: tag_t; eor: boolean);
begin
  stage[l][stage_len[l]].is_empty := is_empty;
  if !is_empty then
    stage[l][stage_len[l]].tag := tag;
  end;
  stage[l][stage_len[l]].eor := eor;
  stage_len[l] := stage_len[l] + 1;
end;

procedure clear_beat(var b: chain_beat_t);
begin
  undefine b;
  b.valid := false;
  b.n := 0;
  b.empty := 0;
end;

-- CHAIN STAGE OUTPUT
procedure cs_append(p: lane_t; tag: tag_t; eog: boolean);
begin
  assert cs_out[p].n < BEAT & cs_out[p].empty = 0 "chain stage beat overrun";
  cs_out[p].tag[cs_out[p].n] := tag;
  cs_out[p].eog[cs_out[p].n] := eog;
  cs_out[p].n := cs_out[p].n + 1;
  cs_had[p] := true;
end;

procedure cs_end_group(p: lane_t);
begin
  if cs_group[p] = ROWS - 1 then
    cs_final[p] := true;
    cs_group[p] := 0;
    cs_win[p] := cs_win[p] + 1;
  else
    cs_group[p] := cs_group[p] + 1;
  end;
  cs_own[p] := (p = 0);
  cs_had[p] := false;
end;

procedure chain_link_take_entry(p: lane_t);
begin
  for i: 0..BEAT-2 do
    if i + 1 < chain_link[p].n then
      chain_link[p].tag[i] := chain_link[p].tag[i + 1];
      chain_link[p].eog[i] := chain_link[p].eog[i + 1];
    else
      undefine chain_link[p].tag[i];
      undefine chain_link[p].eog[i];
    end;
  end;
  undefine chain_link[p].tag[BEAT-1];
  undefine chain_link[p].eog[BEAT-1];
  chain_link[p].n := chain_link[p].n - 1;
  if chain_link[p].n = 0 & chain_link[p].empty = 0 then
    clear_beat(chain_link[p]);
  end;
end;

procedure chain_link_take_empty(p: lane_t);
begin
  chain_link[p].empty := chain_link[p].empty - 1;
  if chain_link[p].empty = 0 then
    clear_beat(chain_link[p]);
  end;
end;

-- MERGER GROUP COUNT
procedure merger_group_ended();
begin
  assert mg_groups < ROWS "group ended twice";
  mg_groups := mg_groups + 1;
  if mg_groups = ROWS then
    nz_out_valid := true;
    nz_out_last := true;
  end;
end;

-- RESET, with the sink order of both windows
ruleset order: policy_t do
startstate "reset"
begin
  for w: win_t do
    policy[w] := order;
  end;
  nz_win := 0;
  offset_win := 0;

  undefine expect_row;
  for w: win_t do
    for t: tag_t do
      expect_taken[w][t] := false;
    end;
    for r: grow_t do
      expect_count[w][r] := 0;
    end;
  end;
  for l: lane_t do
    ref_free[l] := CHUNKS;
  end;
  for t: tag_t do
    delivered[t] := false;
  end;
  nz_row := 0;
  undefine nz_last_tag;
  nz_pairs := 0;

  in_win := 0;
  in_sent := 0;
  in_hold := false;
  undefine dist;
  dist_len := 0;

  undefine lane_q;
  undefine row_tag;
  undefine walk_index;
  undefine stage;
  for l: lane_t do
    lane_done[l] := false;
    credit[l] := 0;
    credit_flight[l] := CREDITS;
    lane_q_len[l] := 0;
    ends_pending[l] := 0;
    lane_win[l] := 0;
    phase[l] := INSERT;
    free_chunks[l] := CHUNKS;
    for r: row_t do
      row_len[l][r] := 0;
    end;
    walk_row[l] := 0;
    count_row[l] := 0;
    stage_len[l] := 0;
    lane_count[l].valid := false;
    undefine lane_count[l].value;

    cs_group[l] := 0;
    cs_own[l] := (l = 0);
    cs_had[l] := false;
    cs_final[l] := false;
    clear_beat(cs_out[l]);
    clear_beat(chain_link[l]);

    cc_group[l] := 0;
    cc_up[l] := 0;
    cc_win[l] := 0;
    cc_passed[l] := 0;
    cs_win[l] := 0;
    count_link[l].valid := false;
    undefine count_link[l].value;
  end;

  mg_groups := 0;
  nz_out_n := 0;
  undefine nz_out_tag;
  nz_out_valid := false;
  nz_out_last := false;

  os_next := 0;
  os_sum := 0;
  os_n := 0;
  undefine os_value;
  os_valid := false;
  os_last := false;
end;
end;

-- INPUT STREAM
ruleset r: grow_t; last: boolean do
  rule "input record"
    in_win < WINDOWS & !in_hold & dist_len + (last ? 2 : 1) <= DIST_SLOTS
    & in_sent < window_limit() & (last | in_sent < window_limit() - 1)
  ==>
  var l: lane_t;
      n: nrec_t;
  begin
    l := lane_of(r);

    -- reference admission in arrival order
    n := expect_count[in_win][r];
    expect_row[in_win][in_sent] := r;
    if ref_free[l] >= chunks_needed(n) then
      ref_free[l] := ref_free[l] - chunks_needed(n);
      expect_taken[in_win][in_sent] := true;
      expect_count[in_win][r] := n + 1;
    end;

    dist[dist_len].is_end := false;
    dist[dist_len].row := r;
    dist[dist_len].tag := in_sent;
    dist_len := dist_len + 1;
    in_sent := in_sent + 1;

    if last then
      dist[dist_len].is_end := true;
      dist_len := dist_len + 1;
      in_hold := (VARIANT != 1);
      in_win := in_win + 1;
      in_sent := 0;
      for i: lane_t do
        ref_free[i] := CHUNKS;
      end;
    end;
  end;
end;

rule "input empty window end"
  in_win < WINDOWS & !in_hold & dist_len < DIST_SLOTS & in_sent = 0
==>
begin
  dist[dist_len].is_end := true;
  dist_len := dist_len + 1;
  in_hold := (VARIANT != 1);
  in_win := in_win + 1;
end;

rule "input reopen"
  in_hold & forall l: lane_t do lane_done[l] end
==>
begin
  in_hold := false;
  for l: lane_t do
    lane_done[l] := false;
  end;
end;

-- DISTRIBUTOR ISSUE, oldest first within a lane
ruleset i: 0..DIST_SLOTS-1 do
  rule "issue record"
    i < dist_len & !dist[i].is_end
    & credit[lane_of(dist[i].row)] > 0
    & forall j: 0..DIST_SLOTS-1 do
        j >= i | dist[j].is_end | lane_of(dist[j].row) != lane_of(dist[i].row)
      end
    & forall j: 0..DIST_SLOTS-1 do j >= i | !dist[j].is_end end
  ==>
  var l: lane_t;
      m: lane_msg_t;
  begin
    l := lane_of(dist[i].row);
    m.is_end := false;
    m.row := local_of(dist[i].row);
    m.tag := dist[i].tag;
    credit[l] := credit[l] - 1;
    lane_q_push(l, m);
    dist_remove(i);
  end;
end;

rule "issue window end"
  dist_len > 0 & dist[0].is_end
==>
var m: lane_msg_t;
begin
  undefine m;
  m.is_end := true;
  for l: lane_t do
    assert ends_pending[l] = 0 "second window end pending in a lane";
    ends_pending[l] := ends_pending[l] + 1;
    lane_q_push(l, m);
  end;
  dist_remove(0);
end;

-- LINKS IN FLIGHT
ruleset l: lane_t do
  rule "credit lands"
    credit_flight[l] > 0
  ==>
  begin
    credit_flight[l] := credit_flight[l] - 1;
    credit[l] := credit[l] + 1;
  end;
end;

-- LANE INSERT AND COMPACTION
ruleset l: lane_t do
  rule "lane insert"
    phase[l] = INSERT & lane_q_len[l] > 0 & !lane_q[l][0].is_end
  ==>
  var r: row_t;
      n: nrec_t;
      t: tag_t;
      w: win_t;
  begin
    r := lane_q[l][0].row;
    t := lane_q[l][0].tag;
    w := lane_win[l];
    n := row_len[l][r];
    assert expect_row[w][t] = r * LANES + l "record in the wrong lane or row";
    if free_chunks[l] >= chunks_needed(n) then
      assert expect_taken[w][t] "record taken that should drop";
      free_chunks[l] := free_chunks[l] - chunks_needed(n);
      row_tag[l][r][n] := t;
      row_len[l][r] := n + 1;
    else
      assert !expect_taken[w][t] "record dropped with chunks free";
    end;
    lane_q_pop(l);
    credit_flight[l] := credit_flight[l] + 1;
  end;

  rule "lane window end"
    phase[l] = INSERT & lane_q_len[l] > 0 & lane_q[l][0].is_end
  ==>
  begin
    lane_q_pop(l);
    phase[l] := COMPACT;
    walk_row[l] := 0;
    walk_index[l] := 0;
    count_row[l] := 0;
  end;

  rule "walker"
    phase[l] = COMPACT & walk_row[l] < ROWS & stage_len[l] < STAGE_DEPTH
  ==>
  var r: row_t;
      n: nrec_t;
  begin
    r := walk_row[l];
    n := row_len[l][r];
    if n = 0 then
      stage_push(l, true, 0, true);
      walk_row[l] := walk_row[l] + 1;
    else
      stage_push(l, false, row_tag[l][r][walk_index[l]], walk_index[l] = n - 1);
      if walk_index[l] = n - 1 then
        free_chunks[l] := free_chunks[l] + chunks_for(n);
        if VARIANT = 3 then
          row_len[l][r] := 0;
        end;
        walk_row[l] := walk_row[l] + 1;
        walk_index[l] := 0;
      else
        walk_index[l] := walk_index[l] + 1;
      end;
    end;
  end;

  rule "count pass"
    phase[l] = COMPACT & count_row[l] < ROWS & !lane_count[l].valid
  ==>
  begin
    lane_count[l].valid := true;
    lane_count[l].value := row_len[l][count_row[l]];
    count_row[l] := count_row[l] + 1;
  end;

  rule "lane done"
    phase[l] = COMPACT & walk_row[l] = ROWS & count_row[l] = ROWS
  ==>
  begin
    assert free_chunks[l] = CHUNKS "chunk lost in compaction";
    for r: row_t do
      row_len[l][r] := 0;
    end;
    undefine row_tag[l];
    undefine walk_index[l];
    phase[l] := INSERT;
    lane_done[l] := true;
    ends_pending[l] := ends_pending[l] - 1;
    lane_win[l] := lane_win[l] + 1;
  end;
end;

-- COLLECT CHAIN STAGES
ruleset p: lane_t do
  -- An upstream group end is passed only once the own row is known
  -- to be empty or not, so that eog lands on the group's last entry.
  rule "stage upstream entry"
    p > 0 & !cs_own[p] & !cs_final[p] & chain_link[p-1].valid
    & chain_link[p-1].n > 0 & cs_out[p].n < BEAT & cs_out[p].empty = 0
    & (!chain_link[p-1].eog[0] | (stage_len[p] > 0 & count_chain_ahead(p)))
  ==>
  var t: tag_t;
      last: boolean;
      own_empty: boolean;
  begin
    t := chain_link[p-1].tag[0];
    last := chain_link[p-1].eog[0];
    own_empty := false;
    if last then
      own_empty := stage[p][0].is_empty;
    end;
    chain_link_take_entry(p-1);
    if own_empty then
      cs_append(p, t, true);
      stage_pop(p);
      cs_end_group(p);
    else
      cs_append(p, t, false);
      cs_own[p] := last;
    end;
  end;

  rule "stage upstream empty group"
    p > 0 & !cs_own[p] & !cs_final[p] & chain_link[p-1].valid
    & chain_link[p-1].n = 0 & chain_link[p-1].empty > 0 & count_chain_ahead(p)
  ==>
  begin
    chain_link_take_empty(p-1);
    cs_own[p] := true;
  end;

  rule "stage own element"
    cs_own[p] & !cs_final[p] & stage_len[p] > 0
    & (stage[p][0].is_empty | (cs_out[p].n < BEAT & cs_out[p].empty = 0))
  ==>
  begin
    if stage[p][0].is_empty then
      assert !cs_had[p] "empty row after upstream group end";
      assert cs_out[p].empty < ROWS "empty count overrun";
      cs_out[p].empty := cs_out[p].empty + 1;
      stage_pop(p);
      cs_end_group(p);
    else
      cs_append(p, stage[p][0].tag, stage[p][0].eor);
      if stage[p][0].eor then
        stage_pop(p);
        cs_end_group(p);
      else
        stage_pop(p);
      end;
    end;
  end;

  rule "stage send beat"
    !chain_link[p].valid & (cs_out[p].n > 0 | cs_out[p].empty > 0)
    & (cs_out[p].n = BEAT | cs_out[p].empty > 0 | cs_final[p])
  ==>
  begin
    chain_link[p] := cs_out[p];
    chain_link[p].valid := true;
    clear_beat(cs_out[p]);
    cs_final[p] := false;
  end;
end;

-- COUNT CHAIN STAGES
ruleset p: lane_t do
  rule "count stage upstream"
    p > 0 & cc_up[p] < p & count_link[p-1].valid & !count_link[p].valid
  ==>
  begin
    count_link[p] := count_link[p-1];
    count_link[p-1].valid := false;
    undefine count_link[p-1].value;
    cc_up[p] := cc_up[p] + 1;
    if cc_up[p] = p then
      cc_passed[p] := cc_group[p] + 1;
    end;
  end;

  rule "count stage own"
    cc_up[p] = p & lane_count[p].valid & !count_link[p].valid
  ==>
  begin
    count_link[p] := lane_count[p];
    lane_count[p].valid := false;
    undefine lane_count[p].value;
    cc_up[p] := 0;
    if cc_group[p] = ROWS - 1 then
      cc_group[p] := 0;
      cc_win[p] := cc_win[p] + 1;
      cc_passed[p] := 0;
    else
      cc_group[p] := cc_group[p] + 1;
    end;
  end;
end;

-- MERGER
rule "merger entry"
  chain_link[LANES-1].valid & chain_link[LANES-1].n > 0 & !nz_out_valid
  & nz_out_n < BEAT
==>
var e: boolean;
begin
  nz_out_tag[nz_out_n] := chain_link[LANES-1].tag[0];
  nz_out_n := nz_out_n + 1;
  e := chain_link[LANES-1].eog[0];
  chain_link_take_entry(LANES-1);
  if e then
    merger_group_ended();
  end;
end;

rule "merger empty group"
  chain_link[LANES-1].valid & chain_link[LANES-1].n = 0
  & chain_link[LANES-1].empty > 0 & !nz_out_valid
==>
begin
  chain_link_take_empty(LANES-1);
  merger_group_ended();
end;

-- A full beat is offered only when another pair is seen, so that tlast
-- never rides alone on an empty beat after the last pair.
rule "merger offer full beat"
  !nz_out_valid & nz_out_n = BEAT & chain_link[LANES-1].valid
  & chain_link[LANES-1].n > 0
==>
begin
  nz_out_valid := true;
end;

-- ROW-OFFSET SUM
rule "offset sum"
  !os_valid & (os_next = 0 | count_link[LANES-1].valid)
==>
begin
  if os_next > 0 then
    os_sum := os_sum + count_link[LANES-1].value;
    count_link[LANES-1].valid := false;
    undefine count_link[LANES-1].value;
  end;
  os_value[os_n] := os_sum;
  os_n := os_n + 1;
  os_next := os_next + 1;
  if os_next = OFFSETS then
    os_valid := true;
    os_last := true;
  elsif os_n = 2 then
    os_valid := true;
  end;
end;

-- OUTPUT SINKS
procedure retire_window(w: win_t);
begin
  if nz_win > w & offset_win > w then
    undefine expect_row[w];
    for t: tag_t do
      expect_taken[w][t] := false;
    end;
    for r: grow_t do
      expect_count[w][r] := 0;
    end;
  end;
end;

rule "nz sink takes"
  nz_out_valid & nz_win < WINDOWS & sink_allows_nz()
==>
var r: grow_t;
    t: tag_t;
begin
  assert nz_out_last | nz_out_n = BEAT "short beat before tlast";
  for i: beat_i_t do
    if i < nz_out_n then
      t := nz_out_tag[i];
      assert expect_taken[nz_win][t] "pair for a dropped or unsent record";
      assert !delivered[t] "pair delivered twice";
      r := expect_row[nz_win][t];
      assert r >= nz_row "row order broken";
      if nz_pairs > 0 & r = nz_row then
        assert t > nz_last_tag "arrival order broken within a row";
      end;
      for k: tag_t do
        if expect_taken[nz_win][k] then
          if expect_row[nz_win][k] < r then
            assert delivered[k] "pair of an earlier row missing";
          end;
        end;
      end;
      delivered[t] := true;
      nz_row := r;
      nz_last_tag := t;
      nz_pairs := nz_pairs + 1;
    end;
  end;

  if nz_out_last then
    for k: tag_t do
      assert delivered[k] = expect_taken[nz_win][k] "pair missing at tlast";
      delivered[k] := false;
    end;
    assert nz_out_n > 0 | nz_pairs = 0 "empty tlast beat after pairs";
    nz_win := nz_win + 1;
    retire_window(nz_win - 1);
    nz_row := 0;
    undefine nz_last_tag;
    nz_pairs := 0;
    mg_groups := 0;
  end;

  nz_out_valid := false;
  nz_out_last := false;
  nz_out_n := 0;
  undefine nz_out_tag;
end;

rule "offset sink takes"
  os_valid & offset_win < WINDOWS & sink_allows_offset()
==>
var k: offset_t;
begin
  for i: 0..1 do
    if i < os_n then
      k := os_next - os_n + i;
      assert os_value[i] = offset_expected(offset_win, k) "offset wrong";
    end;
  end;
  if os_last then
    offset_win := offset_win + 1;
    retire_window(offset_win - 1);
    os_next := 0;
    os_sum := 0;
  end;
  os_valid := false;
  os_last := false;
  os_n := 0;
  undefine os_value;
end;

-- CHECKS
invariant "credits conserved"
  forall l: lane_t do
    credit[l] + credit_flight[l] + records_in_queue(l) = CREDITS
  end;

invariant "one window end pending"
  forall l: lane_t do ends_pending[l] <= 1 end;

invariant "lane chunks conserved"
  forall l: lane_t do free_chunks[l] + chunks_held(l) = CHUNKS end;

-- The state graph has no cycles, so a state with no rule enabled before
-- both streams have ended is a deadlock, which the checker reports.
rule "both streams complete"
  nz_win = WINDOWS & offset_win = WINDOWS
==>
begin
end;
