-- cursor engine pipeline, one rule per core_clk cycle

const
  LANES: 4;
  PARTS: 2;
  MAX_SIZE: 8;
  MAX_GROUPS: 2;
  MAX_VALUE: 30;
  POISON: MAX_VALUE + 1;
  MAX_ROWS: 8;
  POISON_ROWS: MAX_ROWS + 1;
  MAX_BASE: 511;
  MAX_WAIT: 8;
  GROUPS: PARTS;
  GENERATIONS: 4;

type
  lane_t: 0..LANES-1;
  slot_t: 0..LANES;
  code_t: 0..LANES;
  part_t: 0..PARTS-1;
  size_t: 0..MAX_SIZE;
  value_t: 0..POISON;
  rows_t: 0..POISON_ROWS;
  base_t: 0..MAX_BASE;
  count_t: 0..MAX_GROUPS;
  group_t: 0..GROUPS-1;
  since_t: 0..GENERATIONS;
  drops_t: 0..3;
  phase_t: enum { IDLE, ROWS, READOUT };

  row_t: record
    valid: boolean;
    part: part_t;
    size: size_t;
  end;

  stage_t: record
    valid: boolean;
    readout: boolean;
    last: boolean;
    row: array [lane_t] of row_t;
    same: array [lane_t] of array [lane_t] of boolean;
    local: array [lane_t] of value_t;
    incl: array [lane_t] of value_t;
    rows_incl: array [lane_t] of rows_t;
    writer: array [lane_t] of boolean;
    copy_value: array [lane_t] of array [lane_t] of value_t;
    copy_rows: array [lane_t] of array [lane_t] of rows_t;
    copy_code: array [lane_t] of array [lane_t] of code_t;
    copy_stale: array [lane_t] of array [lane_t] of boolean;
    copy_old: array [lane_t] of array [lane_t] of boolean;
    match1: array [lane_t] of slot_t;
    match2: array [lane_t] of slot_t;
    match3: array [lane_t] of slot_t;
    match4: array [lane_t] of slot_t;
    merged: array [lane_t] of value_t;
    merged_rows: array [lane_t] of rows_t;
    merged_codes: array [lane_t] of array [lane_t] of code_t;
    value: array [lane_t] of value_t;
    rows: array [lane_t] of rows_t;
    codes: array [lane_t] of array [lane_t] of code_t;
    offset: array [lane_t] of value_t;
  end;

  prefix_t: record
    valid: boolean;
    first: boolean;
    last: boolean;
    lane_valid: array [lane_t] of boolean;
    part: array [lane_t] of part_t;
    rounded: array [lane_t] of base_t;
    before: array [lane_t] of base_t;
    group_sum: base_t;
    base: array [lane_t] of base_t;
    expect_base: array [lane_t] of base_t;
    group: group_t;
    expect_run: base_t;
    occupied: array [part_t] of boolean;
  end;

var
  -- engine
  phase: phase_t;
  pending: boolean;
  restarting: boolean;
  scrub: boolean;
  dropped: drops_t;
  readout_group: group_t;
  top: group_t;
  since: since_t;
  s1: stage_t; s2: stage_t; s3: stage_t; s4: stage_t;
  s5: stage_t; s6: stage_t; s7: stage_t; s7_older: stage_t;
  p8: prefix_t; p9: prefix_t;
  run: base_t;
  bank_value: array [lane_t] of array [part_t] of value_t;
  bank_rows: array [lane_t] of array [part_t] of rows_t;
  bank_code: array [lane_t] of array [part_t] of code_t;
  bank_stale: array [lane_t] of array [part_t] of boolean;
  bank_old: array [lane_t] of array [part_t] of boolean;
  base_table: array [part_t] of base_t;
  bases_valid: boolean;

  -- environment and reference
  closed: boolean;
  taken: count_t;
  ref_total: array [part_t] of value_t;
  ref_rows: array [part_t] of rows_t;
  ref_base: array [part_t] of base_t;
  wait: 0..MAX_WAIT + 1;

function round8(v: value_t): base_t;
begin
  return ((v + 7) / 8) * 8;
end;

-- two-bit exclusive or, which fails on a poisoned code
function xor2(a: code_t; b: code_t): lane_t;
begin
  assert a != LANES & b != LANES "poisoned bank code used";
  return (a % 2 + b % 2) % 2 + 2 * ((a / 2 + b / 2) % 2);
end;

function newest(c: array [lane_t] of code_t): lane_t;
begin
  return xor2(xor2(c[0], c[1]), xor2(c[2], c[3]));
end;

function newest_code(p: part_t): lane_t;
begin
  return xor2(xor2(bank_code[0][p], bank_code[1][p]), xor2(bank_code[2][p], bank_code[3][p]));
end;

procedure empty_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure empty_prefix(var p: prefix_t);
begin
  undefine p;
  p.valid := false;
end;

function pipeline_empty(): boolean;
begin
  return !s1.valid & !s2.valid & !s3.valid & !s4.valid & !s5.valid & !s6.valid;
end;

-- stage 1 to 2: pairwise partition equality
function pair_stage(s: stage_t): stage_t;
var n: stage_t;
begin
  if !s.valid then empty_stage(n); return n; endif;
  undefine n;
  n.valid := true;
  n.readout := s.readout;
  n.last := s.last;
  n.row := s.row;
  for i: lane_t do
    for j: lane_t do
      n.same[i][j] := j < i & s.row[i].valid & s.row[j].valid & s.row[i].part = s.row[j].part;
    endfor;
  endfor;
  return n;
end;

-- a store read at the edge that also writes the entry returns poison
function written(p: part_t; j: lane_t): boolean;
begin
  return s6.valid & s6.writer[j] & s6.row[j].part = p;
end;

-- stage 2 to 3: in-group sums, writer lanes, store read of every bank
function sum_stage(s: stage_t): stage_t;
var n: stage_t; later: boolean; p: part_t;
begin
  if !s.valid then empty_stage(n); return n; endif;
  undefine n;
  n.valid := true;
  n.readout := s.readout;
  n.last := s.last;
  n.row := s.row;
  for i: lane_t do
    if s.row[i].valid then
      n.local[i] := 0;
      n.rows_incl[i] := 1;
      for j: lane_t do
        if s.same[i][j] then
          n.local[i] := n.local[i] + s.row[j].size;
          n.rows_incl[i] := n.rows_incl[i] + 1;
        endif;
      endfor;
      n.incl[i] := n.local[i] + s.row[i].size;
      if s.readout then
        n.rows_incl[i] := 0;
      endif;
      later := false;
      for j: lane_t do
        if s.same[j][i] then later := true; endif;
      endfor;
      n.writer[i] := !later;
      p := s.row[i].part;
      for j: lane_t do
        if written(p, j) then
          n.copy_value[i][j] := POISON;
          n.copy_rows[i][j] := POISON_ROWS;
          n.copy_code[i][j] := LANES;
          n.copy_stale[i][j] := false;
          n.copy_old[i][j] := false;
        else
          n.copy_value[i][j] := bank_value[j][p];
          n.copy_rows[i][j] := bank_rows[j][p];
          n.copy_code[i][j] := bank_code[j][p];
          n.copy_stale[i][j] := bank_stale[j][p];
          n.copy_old[i][j] := bank_old[j][p];
        endif;
      endfor;
    else
      n.writer[i] := false;
    endif;
  endfor;
  return n;
end;

function match_in(s: stage_t; p: part_t): slot_t;
begin
  if s.valid then
    for j: lane_t do
      if s.writer[j] & s.row[j].part = p then return j; endif;
    endfor;
  endif;
  return LANES;
end;

-- stage 3 to 4: matches against the stages ahead
function read_stage(s: stage_t): stage_t;
var n: stage_t; p: part_t;
begin
  if !s.valid then empty_stage(n); return n; endif;
  n := s;
  undefine n.same;
  for i: lane_t do
    if s.row[i].valid then
      p := s.row[i].part;
      n.match1[i] := match_in(s4, p);
      n.match2[i] := match_in(s5, p);
      n.match3[i] := match_in(s6, p);
      n.match4[i] := match_in(s7, p);
    endif;
  endfor;
  return n;
end;

-- stage 4 to 5: the copy that the codes name, or a value from stages 6 and 7
function merge_stage(s: stage_t): stage_t;
var n: stage_t; bank: lane_t;
begin
  if !s.valid then empty_stage(n); return n; endif;
  n := s;
  undefine n.copy_value;
  undefine n.copy_rows;
  undefine n.copy_code;
  undefine n.copy_stale;
  undefine n.copy_old;
  undefine n.match2;
  undefine n.match3;
  undefine n.match4;
  for i: lane_t do
    if s.row[i].valid then
      if s.match2[i] != LANES then
        n.merged[i] := s6.value[s.match2[i]];
        n.merged_rows[i] := s6.rows[s.match2[i]];
        n.merged_codes[i] := s6.codes[s.match2[i]];
      elsif s.match3[i] != LANES then
        n.merged[i] := s7.value[s.match3[i]];
        n.merged_rows[i] := s7.rows[s.match3[i]];
        n.merged_codes[i] := s7.codes[s.match3[i]];
      elsif s.match4[i] != LANES then
        n.merged[i] := s7_older.value[s.match4[i]];
        n.merged_rows[i] := s7_older.rows[s.match4[i]];
        n.merged_codes[i] := s7_older.codes[s.match4[i]];
      else
        n.merged_codes[i] := s.copy_code[i];
        bank := newest(s.copy_code[i]);
        if !s.copy_stale[i][bank] & !s.copy_old[i][bank] then
          assert s.copy_value[i][bank] != POISON "live word of an older batch read as current";
          n.merged[i] := s.copy_value[i][bank];
          n.merged_rows[i] := s.copy_rows[i][bank];
        else
          n.merged[i] := 0;
          n.merged_rows[i] := 0;
        endif;
      endif;
    endif;
  endfor;
  return n;
end;

-- stage 5 to 6: the loop, one select and one add, and each writer's own code
function add_stage(s: stage_t): stage_t;
var n: stage_t; base: value_t; base_rows: rows_t; codes: array [lane_t] of code_t;
begin
  if !s.valid then empty_stage(n); return n; endif;
  n := s;
  undefine n.match1;
  undefine n.merged;
  undefine n.merged_rows;
  undefine n.merged_codes;
  for i: lane_t do
    if s.row[i].valid then
      if s.match1[i] != LANES then
        base := s6.value[s.match1[i]];
        base_rows := s6.rows[s.match1[i]];
        codes := s6.codes[s.match1[i]];
      else
        base := s.merged[i];
        base_rows := s.merged_rows[i];
        codes := s.merged_codes[i];
      endif;
      n.value[i] := base + s.incl[i];
      n.rows[i] := base_rows + s.rows_incl[i];
      n.offset[i] := base + s.local[i];
      if s.writer[i] then
        codes[i] := xor2(i, xor2(newest(codes), codes[i]));
        n.codes[i] := codes;
      endif;
    endif;
  endfor;
  return n;
end;

-- stage 6 to 8: round, in-group prefix
function round_stage(s: stage_t): prefix_t;
var n: prefix_t; sum: base_t;
begin
  if !s.valid | !s.readout | scrub then empty_prefix(n); return n; endif;
  undefine n;
  n.valid := true;
  n.last := s.last;
  sum := 0;
  for i: lane_t do
    n.lane_valid[i] := s.row[i].valid;
    if s.row[i].valid then
      n.part[i] := s.row[i].part;
      n.rounded[i] := round8(s.value[i]);
      n.before[i] := sum;
      n.expect_base[i] := ref_base[s.row[i].part];
      n.group := s.row[i].part;
      sum := sum + n.rounded[i];
    endif;
  endfor;
  n.first := n.group = 0;
  n.group_sum := sum;
  -- the run over the groups read must equal the run over every partition
  if s.last then
    n.expect_run := 0;
    for q: part_t do
      n.expect_run := n.expect_run + round8(ref_total[q]);
      n.occupied[q] := ref_rows[q] > 0;
    endfor;
  endif;
  return n;
end;

-- stage 8 to 9: running base
function base_stage(p: prefix_t): prefix_t;
var n: prefix_t; start: base_t;
begin
  if !p.valid then empty_prefix(n); return n; endif;
  n := p;
  undefine n.rounded;
  undefine n.expect_run;
  if p.first then start := 0; else start := run; endif;
  for i: lane_t do
    if p.lane_valid[i] then n.base[i] := start + p.before[i]; endif;
  endfor;
  undefine n.before;
  return n;
end;

procedure cycle(count: 0..LANES; part: array [lane_t] of part_t; size: array [lane_t] of size_t;
                done: boolean; start: boolean);
var
  n1: stage_t; n2: stage_t; n3: stage_t; n4: stage_t; n5: stage_t; n6: stage_t;
  n8: prefix_t; n9: prefix_t;
  restart: boolean; ending: boolean; live: boolean; bank: lane_t;
begin
  -- outputs of stage 6, against the sequential definition in row order
  if s6.valid & s6.readout then
    for i: lane_t do
      if s6.row[i].valid then
        assert s6.value[i] = ref_total[s6.row[i].part] "partition total differs from the sum of its rows";
        assert s6.rows[i] = ref_rows[s6.row[i].part] "partition row count differs";
        ref_base[s6.row[i].part] := 0;
        for q: part_t do
          if q < s6.row[i].part then
            ref_base[s6.row[i].part] := ref_base[s6.row[i].part] + round8(ref_total[q]);
          endif;
        endfor;
      endif;
    endfor;
  elsif s6.valid then
    for i: lane_t do
      if s6.row[i].valid then
        assert s6.offset[i] = ref_total[s6.row[i].part] "relative offset differs from the sequential definition";
        ref_total[s6.row[i].part] := ref_total[s6.row[i].part] + s6.row[i].size;
        ref_rows[s6.row[i].part] := ref_rows[s6.row[i].part] + 1;
      endif;
    endfor;
  endif;

  -- outputs of stage 9
  if p9.valid then
    for i: lane_t do
      if p9.lane_valid[i] then
        assert p9.base[i] = p9.expect_base[i] "block base differs";
      endif;
    endfor;
  endif;

  -- next state of every stage from the present state
  n2 := pair_stage(s1);
  n3 := sum_stage(s2);
  n4 := read_stage(s3);
  n5 := merge_stage(s4);
  n6 := add_stage(s5);
  n8 := round_stage(s6);
  n9 := base_stage(p8);

  -- the readout ends at the highest group in any lane's top or in stage 1
  ending := readout_group >= top;
  for i: lane_t do
    if s1.valid & !s1.readout & s1.row[i].valid & readout_group < s1.row[i].part then ending := false; endif;
  endfor;

  -- stage 1 input
  undefine n1;
  n1.valid := false;
  if phase = ROWS & count > 0 then
    n1.valid := true;
    n1.readout := false;
    n1.last := false;
    for i: lane_t do
      n1.row[i].valid := i < count;
      if i < count then
        n1.row[i].part := part[i];
        n1.row[i].size := size[i];
      endif;
    endfor;
  elsif phase = READOUT then
    -- readout group k carries partition k on lane k
    n1.valid := true;
    n1.readout := true;
    n1.last := ending;
    for i: lane_t do
      n1.row[i].valid := i = readout_group;
      if i = readout_group then
        n1.row[i].part := readout_group;
        n1.row[i].size := 0;
      endif;
    endfor;
  endif;

  -- highest live group, from the rows in stage 1
  if phase = READOUT & ending then
    top := 0;
  elsif s1.valid & !s1.readout then
    for i: lane_t do
      if s1.row[i].valid & s1.row[i].part > top then top := s1.row[i].part; endif;
    endfor;
  endif;

  -- table writes from stage 6
  if s6.valid then
    for j: lane_t do
      if s6.writer[j] then
        -- the other banks' copies of the entry are stale from now on
        for k: lane_t do
          bank_value[k][s6.row[j].part] := POISON;
          bank_rows[k][s6.row[j].part] := POISON_ROWS;
        endfor;
        -- a readout write marks the entry stale, and its word is never read
        if s6.readout then
          bank_value[j][s6.row[j].part] := POISON;
          bank_rows[j][s6.row[j].part] := POISON_ROWS;
        else
          bank_value[j][s6.row[j].part] := s6.value[j];
          bank_rows[j][s6.row[j].part] := s6.rows[j];
        endif;
        bank_code[j][s6.row[j].part] := s6.codes[j][j];
        bank_stale[j][s6.row[j].part] := s6.readout;
        bank_old[j][s6.row[j].part] := false;
      endif;
    endfor;
    -- a readout leaves no live entry
    if s6.readout & s6.last then
      for p: part_t do
        assert bank_stale[newest_code(p)][p] "live entry left by a readout";
      endfor;
      since := 0;
    endif;
  endif;

  -- base table writes from stage 9
  if p9.valid then
    assert !bases_valid "base table written while bases_valid";
    for i: lane_t do
      if p9.lane_valid[i] then base_table[p9.part[i]] := p9.base[i]; endif;
    endfor;
    if p9.last then
      bases_valid := true;
      for p: part_t do
        if p <= p9.group then
          assert base_table[p] = ref_base[p] "base table differs from the batch's bases";
        else
          assert !p9.occupied[p] "partition with rows above the last group read";
        endif;
      endfor;
      undefine base_table;
    endif;
  endif;
  if n9.valid & n9.first then bases_valid := false; endif;
  if p8.valid then
    if p8.first then run := p8.group_sum; else run := run + p8.group_sum; endif;
    if p8.last then
      assert run = p8.expect_run "run of the groups read differs from the run of every partition";
      undefine run;
    endif;
  endif;

  -- control, the restart is registered one cycle after the drain
  restart := restarting;
  restarting := !restarting & phase = IDLE & pending & pipeline_empty();
  if restart then
    -- A live entry at a restart was written after the last readout, so its
    -- generation is at most since restarts older than the one that the
    -- restart starts, and four would bring it round. The engine keeps the codes and the older copies. The
    -- model sets the codes to zero and every copy stale but a live entry's
    -- newest, which it moves to bank 0, marks old and poisons. This changes
    -- no result, because only the newest copy is read, a copy becomes the
    -- newest only by a write, and an old word reads as zero until it is
    -- written.
    for p: part_t do
      bank := newest_code(p);
      live := !bank_stale[bank][p];
      if live then
        assert since < GENERATIONS "generation comes round on a live entry";
      endif;
      for j: lane_t do
        bank_value[j][p] := POISON;
        bank_rows[j][p] := POISON_ROWS;
        bank_code[j][p] := 0;
        bank_stale[j][p] := true;
        bank_old[j][p] := false;
      endfor;
      if live then
        bank_stale[0][p] := false;
        bank_old[0][p] := true;
      endif;
      ref_total[p] := 0;
      ref_rows[p] := 0;
    endfor;
    taken := 0;
    closed := false;
    pending := false;
    scrub := false;
    if since < GENERATIONS then since := since + 1; endif;
    wait := 0;
    phase := ROWS;
  elsif phase = ROWS & (done | start & dropped = 3) then
    phase := READOUT;
    scrub := !done;
    dropped := 0;
    readout_group := 0;
  elsif phase = ROWS & start then
    phase := IDLE;
    dropped := dropped + 1;
  elsif phase = READOUT then
    if ending then
      phase := IDLE;
      readout_group := 0;
    else
      readout_group := readout_group + 1;
    endif;
  endif;
  if phase = IDLE & pending then wait := wait + 1; endif;
  if start then pending := true; endif;
  if count > 0 then
    taken := taken + 1;
    if count < LANES then closed := true; endif;
  endif;

  -- retired words, forwarding sources only
  empty_stage(s7_older);
  if s7.valid then
    s7_older.valid := true;
    s7_older.value := s7.value;
    s7_older.rows := s7.rows;
    s7_older.codes := s7.codes;
  endif;
  empty_stage(s7);
  if s6.valid then
    s7.valid := true;
    s7.row := s6.row;
    s7.writer := s6.writer;
    s7.value := s6.value;
    s7.rows := s6.rows;
    s7.codes := s6.codes;
  endif;
  s6 := n6; s5 := n5; s4 := n4; s3 := n3; s2 := n2; s1 := n1;
  p9 := n9; p8 := n8;
end;

startstate
begin
  phase := IDLE;
  pending := false;
  restarting := false;
  scrub := false;
  dropped := 0;
  readout_group := 0;
  top := 0;
  since := 0;
  empty_stage(s1); empty_stage(s2); empty_stage(s3); empty_stage(s4);
  empty_stage(s5); empty_stage(s6); empty_stage(s7); empty_stage(s7_older);
  empty_prefix(p8); empty_prefix(p9);
  undefine run;
  for p: part_t do
    for j: lane_t do
      bank_value[j][p] := POISON;
      bank_rows[j][p] := POISON_ROWS;
      bank_code[j][p] := 0;
      bank_stale[j][p] := true;
      bank_old[j][p] := false;
    endfor;
    ref_total[p] := 0;
    ref_rows[p] := 0;
    undefine base_table[p];
    undefine ref_base[p];
  endfor;
  bases_valid := false;
  closed := false;
  taken := 0;
  wait := 0;
end;

-- Lane i always carries a row of 2^i bytes. Every subset of a group's rows
-- then has its own sum, so a row counted twice, left out or taken from the
-- wrong lane or group always shows in the offset.
ruleset count: 0..LANES; p0: part_t; p1: part_t; p2: part_t; p3: part_t;
        done: boolean; start: boolean do
  rule "cycle"
    -- rows only while row_ready, row_valid contiguous from lane 0, unused lanes fixed
    (count = 0 | (phase = ROWS & !closed & taken < (since > 1 ? 1 : MAX_GROUPS))) &
    (count > 0 | p0 = 0) & (count > 1 | p1 = 0) &
    (count > 2 | p2 = 0) & (count > 3 | p3 = 0) &
    (!done | (phase = ROWS & (taken > 0 | count > 0))) &
    (!start | !pending) &
    -- a drop only once the batch's rows have left the pipeline, and a single
    -- row group in a batch that follows a drop, to bound the state count
    (!start | done | phase != ROWS | count = 0 & pipeline_empty())
  ==>
  var part: array [lane_t] of part_t; size: array [lane_t] of size_t;
  begin
    part[0] := p0; part[1] := p1; part[2] := p2; part[3] := p3;
    size[0] := 1; size[1] := 2; size[2] := 4; size[3] := 8;
    cycle(count, part, size, done, start);
  end;
endruleset;

invariant "batch_start is applied within a bounded wait"
  wait <= MAX_WAIT;
