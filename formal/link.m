const
  WINDOW: 2;          -- ingress credit units, one unit a data frame
  EGRESS_WINDOW: 2;   -- host receive buffer, one unit a batch
  COUNT_MOD: 8;
  SEQ_MOD: 8;
  EPOCH_MOD: 2;
  LINK_DEPTH: 1;
  INGRESS_DEPTH: 5;    -- window plus three markers
  EGRESS_DEPTH: 3;
  RECORDS: 2;          -- unconfirmed notices the core keeps
  FAULTS: 2;           -- faults in one run

type
  count_t: 0..COUNT_MOD-1;
  seq_t: 0..SEQ_MOD-1;
  epoch_t: 0..EPOCH_MOD-1;
  half_id: 0..1;

  frame_kind: enum { IDLE, DATA, NOTICE };
  notice_kind: enum { N_END, N_DROP, N_ABORT };

  -- host to card
  host_frame: record
    kind: frame_kind;
    epoch: epoch_t;
    grant: count_t;
    sent: count_t;
    sequence: seq_t;
    first: boolean;
    last: boolean;
  end;

  -- card to host
  card_frame: record
    kind: frame_kind;
    epoch: epoch_t;
    grant: count_t;
    sent: count_t;
    sequence: seq_t;
    owner: seq_t;       -- batch whose rows the payload holds
    notice: notice_kind;
  end;

  -- ingress FIFO entry: a committed data frame or an abort marker
  ingress_entry: record
    marker: boolean;
    sequence: seq_t;    -- marker: this batch and every one below it are finished
    first: boolean;
    last: boolean;
  end;

  egress_entry: record
    kind: frame_kind;
    sequence: seq_t;
    owner: seq_t;
    notice: notice_kind;
  end;

  half_state: enum { FREE, FILLING, SEALED, DRAINING, SWEEPING };
  half_t: record
    state: half_state;
    sequence: seq_t;
    dirty: boolean;     -- holds rows not yet read or swept
  end;

  record_state: enum { NONE, OPEN, DROPPED, ABORTED, ENDED };

var
  -- links
  down_link: array [0..LINK_DEPTH-1] of host_frame;
  down_count: 0..LINK_DEPTH;
  up_link: array [0..LINK_DEPTH-1] of card_frame;
  up_count: 0..LINK_DEPTH;

  -- host
  host_epoch: epoch_t;
  host_sent: count_t;
  host_grant_seen: count_t;
  host_oldest: seq_t;
  host_in_flight: 0..2;
  host_partial: boolean;         -- first frame of the newest batch sent, last not yet
  host_blocks: array [seq_t] of boolean;
  host_damaged: array [seq_t] of boolean;
  host_grant: count_t;           -- egress credit granted to the card
  host_expect_valid: boolean;
  host_expect: count_t;

  -- card rx
  rx_reset: boolean;
  rx_epoch_valid: boolean;
  rx_epoch: epoch_t;
  rx_expect_valid: boolean;
  rx_expect: count_t;
  rx_in_batch: boolean;
  rx_sequence: seq_t;
  rx_next_valid: boolean;
  rx_next: seq_t;

  ingress: array [0..INGRESS_DEPTH-1] of ingress_entry;
  ingress_count: 0..INGRESS_DEPTH;

  -- card core
  card_epoch: epoch_t;
  granted: count_t;
  egress_grant: count_t;
  issued: count_t;
  expected: seq_t;
  next_notice: seq_t;
  confirmed: seq_t;
  records: array [seq_t] of record_state;
  halves: array [half_id] of half_t;
  rx_flushed: boolean;
  tx_flushed: boolean;

  egress: array [0..EGRESS_DEPTH-1] of egress_entry;
  egress_count: 0..EGRESS_DEPTH;

  -- card tx
  tx_reset: boolean;
  tx_sent: count_t;
  tx_next_notice: seq_t;

  -- faults and liveness
  faults: 0..FAULTS;
  quiet: boolean;
  progress: boolean;

-- modular arithmetic

function plus(a: count_t; b: 0..COUNT_MOD): count_t;
begin
  return (a + b) % COUNT_MOD;
end;

function diff(a: count_t; b: count_t): 0..COUNT_MOD-1;
begin
  return (a + COUNT_MOD - b) % COUNT_MOD;
end;

function seq_plus(a: seq_t; b: 0..SEQ_MOD): seq_t;
begin
  return (a + b) % SEQ_MOD;
end;

function seq_diff(a: seq_t; b: seq_t): 0..SEQ_MOD-1;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

-- ghost counts for the credit checks

function down_units(): 0..LINK_DEPTH;
var n: 0..LINK_DEPTH;
begin
  n := 0;
  for i := 0 to LINK_DEPTH-1 do
    if i < down_count & down_link[i].kind = DATA & down_link[i].epoch = card_epoch then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function ingress_units(): 0..INGRESS_DEPTH;
var n: 0..INGRESS_DEPTH;
begin
  n := 0;
  for i := 0 to INGRESS_DEPTH-1 do
    if i < ingress_count & !ingress[i].marker then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function up_units(): 0..LINK_DEPTH;
var n: 0..LINK_DEPTH;
begin
  n := 0;
  for i := 0 to LINK_DEPTH-1 do
    if i < up_count & up_link[i].kind = DATA & up_link[i].epoch = host_epoch then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function egress_units(): 0..EGRESS_DEPTH;
var n: 0..EGRESS_DEPTH;
begin
  n := 0;
  for i := 0 to EGRESS_DEPTH-1 do
    if i < egress_count & egress[i].kind = DATA then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function host_held_units(): 0..SEQ_MOD;
var n: 0..SEQ_MOD;
begin
  n := 0;
  for i := 0 to SEQ_MOD-1 do
    if host_blocks[i] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function host_open(s: seq_t): boolean;
begin
  return seq_diff(s, host_oldest) < host_in_flight;
end;

-- queues

procedure down_pop();
var i: 0..LINK_DEPTH;
begin
  i := 1;
  while i < LINK_DEPTH do
    down_link[i-1] := down_link[i];
    i := i + 1;
  endwhile;
  undefine down_link[LINK_DEPTH-1];
  down_count := down_count - 1;
end;

procedure up_pop();
var i: 0..LINK_DEPTH;
begin
  i := 1;
  while i < LINK_DEPTH do
    up_link[i-1] := up_link[i];
    i := i + 1;
  endwhile;
  undefine up_link[LINK_DEPTH-1];
  up_count := up_count - 1;
end;

procedure ingress_pop();
begin
  for i := 0 to INGRESS_DEPTH-2 do
    ingress[i] := ingress[i+1];
  endfor;
  undefine ingress[INGRESS_DEPTH-1];
  ingress_count := ingress_count - 1;
end;

procedure egress_pop();
begin
  for i := 0 to EGRESS_DEPTH-2 do
    egress[i] := egress[i+1];
  endfor;
  undefine egress[EGRESS_DEPTH-1];
  egress_count := egress_count - 1;
end;

procedure ingress_marker(s: seq_t);
begin
  assert ingress_count < INGRESS_DEPTH "ingress FIFO overflow on a marker";
  undefine ingress[ingress_count];
  ingress[ingress_count].marker := true;
  ingress[ingress_count].sequence := s;
  ingress_count := ingress_count + 1;
end;

procedure egress_notice(s: seq_t; k: notice_kind);
begin
  undefine egress[egress_count];
  egress[egress_count].kind := NOTICE;
  egress[egress_count].sequence := s;
  egress[egress_count].notice := k;
  egress_count := egress_count + 1;
end;

-- host

procedure host_close(s: seq_t; accept: boolean);
begin
  assert s = host_oldest "host closes batches out of order";
  if accept then
    if quiet then
      progress := true;
    endif;
  endif;
  if host_blocks[s] then
    host_grant := plus(host_grant, 1);
  endif;
  host_blocks[s] := false;
  host_damaged[s] := false;
  -- a batch dropped while still being sent is abandoned
  if host_partial & host_in_flight = 1 then
    host_partial := false;
  endif;
  host_oldest := seq_plus(host_oldest, 1);
  host_in_flight := host_in_flight - 1;
end;

procedure host_restart(e: epoch_t);
begin
  host_epoch := e;
  host_sent := 0;
  host_grant_seen := 0;
  host_oldest := 0;
  host_in_flight := 0;
  host_partial := false;
  for s: seq_t do
    host_blocks[s] := false;
    host_damaged[s] := false;
  endfor;
  host_grant := EGRESS_WINDOW;
  host_expect_valid := false;
  undefine host_expect;
end;

-- shift each family of counts so that host_sent and issued are zero, since
-- the protocol only ever uses differences
procedure normalize();
var shift: count_t;
begin
  shift := host_sent;
  host_sent := diff(host_sent, shift);
  host_grant_seen := diff(host_grant_seen, shift);
  granted := diff(granted, shift);
  if rx_expect_valid then
    rx_expect := diff(rx_expect, shift);
  endif;
  for i := 0 to LINK_DEPTH-1 do
    if i < down_count then
      down_link[i].sent := diff(down_link[i].sent, shift);
    endif;
    if i < up_count then
      up_link[i].grant := diff(up_link[i].grant, shift);
    endif;
  endfor;

  shift := issued;
  issued := diff(issued, shift);
  host_grant := diff(host_grant, shift);
  egress_grant := diff(egress_grant, shift);
  if host_expect_valid then
    host_expect := diff(host_expect, shift);
  endif;
  if !isundefined(tx_sent) then
    tx_sent := diff(tx_sent, shift);
  endif;
  for i := 0 to LINK_DEPTH-1 do
    if i < down_count then
      down_link[i].grant := diff(down_link[i].grant, shift);
    endif;
    if i < up_count then
      up_link[i].sent := diff(up_link[i].sent, shift);
    endif;
  endfor;
end;

-- rotate batch numbers so that host_oldest is zero
procedure rotate();
var shift: seq_t;
var moved_records: array [seq_t] of record_state;
var moved_blocks: array [seq_t] of boolean;
var moved_damaged: array [seq_t] of boolean;
begin
  shift := host_oldest;
  if shift != 0 then
    for s: seq_t do
      moved_records[s] := records[seq_plus(s, shift)];
      moved_blocks[s] := host_blocks[seq_plus(s, shift)];
      moved_damaged[s] := host_damaged[seq_plus(s, shift)];
    endfor;
    records := moved_records;
    host_blocks := moved_blocks;
    host_damaged := moved_damaged;
    host_oldest := 0;
    expected := seq_diff(expected, shift);
    next_notice := seq_diff(next_notice, shift);
    confirmed := seq_diff(confirmed, shift);
    if !isundefined(tx_next_notice) then
      tx_next_notice := seq_diff(tx_next_notice, shift);
    endif;
    if rx_in_batch then
      rx_sequence := seq_diff(rx_sequence, shift);
    endif;
    if rx_next_valid then
      rx_next := seq_diff(rx_next, shift);
    endif;
    for h: half_id do
      if !isundefined(halves[h].sequence) then
        halves[h].sequence := seq_diff(halves[h].sequence, shift);
      endif;
    endfor;
    for i := 0 to LINK_DEPTH-1 do
      if i < down_count then
        down_link[i].sequence := seq_diff(down_link[i].sequence, shift);
      endif;
      if i < up_count then
        up_link[i].sequence := seq_diff(up_link[i].sequence, shift);
        if up_link[i].kind = DATA then
          up_link[i].owner := seq_diff(up_link[i].owner, shift);
        endif;
      endif;
    endfor;
    for i := 0 to INGRESS_DEPTH-1 do
      if i < ingress_count then
        ingress[i].sequence := seq_diff(ingress[i].sequence, shift);
      endif;
    endfor;
    for i := 0 to EGRESS_DEPTH-1 do
      if i < egress_count then
        egress[i].sequence := seq_diff(egress[i].sequence, shift);
        if egress[i].kind = DATA then
          egress[i].owner := seq_diff(egress[i].owner, shift);
        endif;
      endif;
    endfor;
  endif;
end;

procedure host_send(f: host_frame);
begin
  down_link[down_count] := f;
  down_count := down_count + 1;
end;

-- card core

procedure drop_below(w: seq_t);
var s: seq_t;
begin
  -- a marker behind the expected number is old news
  if seq_diff(w, expected) > SEQ_MOD / 2 then
    return;
  endif;
  assert seq_diff(w, expected) <= 2 "watermark ahead of the host's window";
  for h: half_id do
    if halves[h].state = FILLING & seq_diff(w, halves[h].sequence) >= 1
       & seq_diff(w, halves[h].sequence) <= 2 then
      halves[h].state := SWEEPING;
      records[halves[h].sequence] := DROPPED;
    endif;
  endfor;
  s := expected;
  while s != w do
    assert records[s] = NONE "dropping a batch twice";
    records[s] := DROPPED;
    s := seq_plus(s, 1);
  endwhile;
  expected := w;
end;

function free_half(): boolean;
begin
  return halves[0].state = FREE | halves[1].state = FREE;
end;

procedure rx_clear();
begin
  rx_epoch_valid := false;
  undefine rx_epoch;
  rx_expect_valid := false;
  undefine rx_expect;
  rx_in_batch := false;
  undefine rx_sequence;
  rx_next_valid := false;
  undefine rx_next;
end;

procedure ingress_flush();
begin
  for i := 0 to INGRESS_DEPTH-1 do
    undefine ingress[i];
  endfor;
  ingress_count := 0;
end;

procedure egress_flush();
begin
  for i := 0 to EGRESS_DEPTH-1 do
    undefine egress[i];
  endfor;
  egress_count := 0;
end;

-- counts carry on from their old values, which is the same as restarting
-- from zero because only differences are ever used
procedure core_restart();
begin
  egress_grant := issued;
  next_notice := expected;
  confirmed := expected;
  for s: seq_t do
    records[s] := NONE;
  endfor;
  for h: half_id do
    halves[h].state := FREE;
    undefine halves[h].sequence;
    halves[h].dirty := false;
  endfor;
end;

startstate
begin
  for i := 0 to LINK_DEPTH-1 do
    undefine down_link[i];
    undefine up_link[i];
  endfor;
  down_count := 0;
  up_count := 0;

  host_restart(0);

  rx_reset := false;
  rx_clear();
  for i := 0 to INGRESS_DEPTH-1 do
    undefine ingress[i];
  endfor;
  ingress_count := 0;

  card_epoch := 0;
  granted := 0;
  issued := 0;
  expected := 0;
  core_restart();
  rx_flushed := true;
  tx_flushed := true;
  egress_flush();

  tx_reset := false;
  tx_sent := 0;
  tx_next_notice := 0;

  faults := 0;
  quiet := false;
  progress := false;
end;

-- host sends

rule "host starts a batch"
  down_count < LINK_DEPTH & !host_partial & host_in_flight < 2
  & diff(host_grant_seen, host_sent) >= 1 & diff(host_grant_seen, host_sent) <= WINDOW
==>
var f: host_frame;
begin
  undefine f;
  f.kind := DATA;
  f.epoch := host_epoch;
  f.grant := host_grant;
  f.sent := host_sent;
  f.sequence := seq_plus(host_oldest, host_in_flight);
  f.first := true;
  f.last := false;
  host_send(f);
  host_sent := plus(host_sent, 1);
  host_in_flight := host_in_flight + 1;
  host_partial := true;
  normalize();
end;

rule "host ends a batch"
  down_count < LINK_DEPTH & host_partial
  & diff(host_grant_seen, host_sent) >= 1 & diff(host_grant_seen, host_sent) <= WINDOW
==>
var f: host_frame;
begin
  undefine f;
  f.kind := DATA;
  f.epoch := host_epoch;
  f.grant := host_grant;
  f.sent := host_sent;
  f.sequence := seq_plus(host_oldest, host_in_flight - 1);
  f.first := false;
  f.last := true;
  host_send(f);
  host_sent := plus(host_sent, 1);
  host_partial := false;
  normalize();
end;

-- idle frames go out only on an empty link to keep the state space small
rule "host sends an idle frame"
  down_count = 0
==>
var f: host_frame;
begin
  undefine f;
  f.kind := IDLE;
  f.epoch := host_epoch;
  f.grant := host_grant;
  f.sent := host_sent;
  if host_partial then
    f.sequence := seq_plus(host_oldest, host_in_flight - 1);
  else
    f.sequence := seq_plus(host_oldest, host_in_flight);
  endif;
  host_send(f);
end;

-- host receives

rule "host receives a frame"
  up_count > 0
==>
var f: card_frame;
var s: seq_t;
begin
  f := up_link[0];
  up_pop();

  -- new card epoch: every batch in flight is lost, counts restart
  if f.epoch != host_epoch then
    host_restart(f.epoch);
    host_sent := f.grant;
    host_grant_seen := f.grant;
    host_grant := plus(f.sent, EGRESS_WINDOW);
    host_oldest := f.sequence;
  endif;

  -- credit and loss
  if host_expect_valid & f.sent != host_expect then
    if host_open(f.sequence) then
      host_damaged[f.sequence] := true;
    endif;
  endif;
  -- units sent and never received come back as credit
  host_grant_seen := f.grant;
  if diff(plus(diff(f.sent, host_held_units()), EGRESS_WINDOW), host_grant) <= EGRESS_WINDOW then
    host_grant := plus(diff(f.sent, host_held_units()), EGRESS_WINDOW);
  endif;
  host_expect_valid := true;
  if f.kind = DATA then
    host_expect := plus(f.sent, 1);
  else
    host_expect := f.sent;
  endif;

  -- the card's header names the oldest batch without a notice sent, so
  -- every open batch below it has lost its notice
  while host_in_flight > 0 & seq_diff(f.sequence, host_oldest) >= 1
        & seq_diff(f.sequence, host_oldest) <= host_in_flight do
    host_close(host_oldest, false);
  endwhile;

  switch f.kind
  case DATA:
    if !host_open(f.sequence) then
      error "block of a batch that is not in flight";
    endif;
    if host_blocks[f.sequence] then
      error "block received twice";
    endif;
    if f.owner != f.sequence then
      error "block holds rows of another batch";
    endif;
    host_blocks[f.sequence] := true;

  case NOTICE:
    s := f.sequence;
    if host_open(s) then
      assert s = host_oldest "notice out of order";
      host_close(s, f.notice = N_END & host_blocks[s] & !host_damaged[s]);
    elsif seq_diff(host_oldest, s) >= 1 & seq_diff(host_oldest, s) <= 2 then
      -- repeat of a notice already handled
    else
      error "notice for a batch never sent";
    endif;

  case IDLE:
  endswitch;
  normalize();
  rotate();
end;

-- card rx

rule "rx receives a frame"
  down_count > 0 & !rx_reset
==>
var f: host_frame;
begin
  f := down_link[0];
  down_pop();

  if f.epoch = card_epoch then
    -- counts restart with the host's epoch
    if !rx_epoch_valid | rx_epoch != f.epoch then
      rx_epoch_valid := true;
      rx_epoch := f.epoch;
      rx_expect_valid := false;
      undefine rx_expect;
    endif;

    -- a gap in the sent count ends the batch in progress
    if rx_expect_valid & f.sent != rx_expect & rx_in_batch then
      ingress_marker(rx_sequence);
      rx_next_valid := true;
      rx_next := seq_plus(rx_sequence, 1);
      rx_in_batch := false;
      undefine rx_sequence;
    endif;

    -- received minus freed is what the FIFO holds, since both counts restart
    -- together at an rx reset and at a new epoch
    egress_grant := f.grant;
    if diff(plus(diff(f.sent, ingress_units()), WINDOW), granted) <= WINDOW then
      granted := plus(diff(f.sent, ingress_units()), WINDOW);
    endif;

    switch f.kind
    case DATA:
      rx_expect_valid := true;
      rx_expect := plus(f.sent, 1);
      if f.first & rx_in_batch then
        ingress_marker(rx_sequence);
        rx_next_valid := true;
        rx_next := seq_plus(rx_sequence, 1);
        rx_in_batch := false;
        undefine rx_sequence;
      endif;
      if f.first | (rx_in_batch & f.sequence = rx_sequence) then
        assert ingress_count < INGRESS_DEPTH "ingress FIFO overflow";
        undefine ingress[ingress_count];
        ingress[ingress_count].marker := false;
        ingress[ingress_count].sequence := f.sequence;
        ingress[ingress_count].first := f.first;
        ingress[ingress_count].last := f.last;
        ingress_count := ingress_count + 1;
        if f.last then
          rx_in_batch := false;
          undefine rx_sequence;
          rx_next_valid := true;
          rx_next := seq_plus(f.sequence, 1);
        else
          rx_in_batch := true;
          rx_sequence := f.sequence;
        endif;
      else
        -- rest of a batch whose first frame was lost
        if rx_in_batch then
          ingress_marker(rx_sequence);
          rx_next_valid := true;
          rx_next := seq_plus(rx_sequence, 1);
          rx_in_batch := false;
          undefine rx_sequence;
        endif;
        if !rx_next_valid | seq_diff(seq_plus(f.sequence, 1), rx_next) = 1 then
          ingress_marker(f.sequence);
          rx_next_valid := true;
          rx_next := seq_plus(f.sequence, 1);
        endif;
      endif;

    case IDLE:
      rx_expect_valid := true;
      rx_expect := f.sent;
      if !rx_in_batch & (!rx_next_valid
          | (seq_diff(f.sequence, rx_next) >= 1 & seq_diff(f.sequence, rx_next) <= 2)) then
        ingress_marker(seq_plus(f.sequence, SEQ_MOD - 1));
        rx_next_valid := true;
        rx_next := f.sequence;
      endif;

    case NOTICE:
      error "notice frame from the host";
    endswitch;
  endif;
end;

-- a frame whose CRC fails is discarded whole, and its header is not used
rule "rx receives a corrupted frame"
  down_count > 0 & !rx_reset & !quiet & faults < FAULTS
==>
begin
  faults := faults + 1;
  down_pop();
  if rx_in_batch then
    ingress_marker(rx_sequence);
    rx_next_valid := true;
    rx_next := seq_plus(rx_sequence, 1);
    rx_in_batch := false;
    undefine rx_sequence;
  endif;
end;

rule "ingress frame lost"
  down_count > 0 & !quiet & faults < FAULTS
==>
begin
  faults := faults + 1;
  down_pop();
end;

-- lost forwarded clock, failed lane or rx reset: frames on the wire are lost
rule "rx reset"
  !rx_reset & !quiet & faults < FAULTS
==>
begin
  faults := faults + 1;
  rx_reset := true;
  rx_clear();
  rx_flushed := false;
  while down_count > 0 do
    down_pop();
  endwhile;
end;

-- the core loads the rx with the batch number it expects next, so the rx
-- writes no marker for batches the core has already closed
rule "rx leaves reset after the flush"
  rx_reset & rx_flushed
==>
begin
  rx_reset := false;
  rx_next_valid := true;
  rx_next := expected;
end;

rule "frame lost while rx is in reset"
  rx_reset & down_count > 0
==>
begin
  down_pop();
end;

-- card core: rx reset

rule "core flushes the ingress FIFO after an rx reset"
  !rx_flushed
==>
begin
  ingress_flush();
  for h: half_id do
    if halves[h].state = FILLING then
      halves[h].state := SWEEPING;
      records[halves[h].sequence] := DROPPED;
    endif;
  endfor;
  rx_flushed := true;
end;

-- card core: batch control

rule "core reads an ingress entry"
  ingress_count > 0 & rx_flushed
  & (ingress[0].marker | !ingress[0].first | free_half())
==>
var e: ingress_entry;
var placed: boolean;
begin
  e := ingress[0];
  ingress_pop();

  if e.marker then
    drop_below(seq_plus(e.sequence, 1));
  else
    -- the grant is raised as soon as it may be, the worst case for the
    -- window, since the work gate only delays it
    granted := plus(granted, 1);
    if e.first then
      drop_below(e.sequence);
      assert records[e.sequence] = NONE "batch number reused while its record is kept";
      records[e.sequence] := OPEN;
      expected := seq_plus(e.sequence, 1);
      placed := false;
      for h: half_id do
        if !placed & halves[h].state = FREE then
          placed := true;
          assert !halves[h].dirty "filling a half that holds rows";
          halves[h].dirty := true;
          halves[h].sequence := e.sequence;
          if e.last then
            halves[h].state := SEALED;
          else
            halves[h].state := FILLING;
          endif;
        endif;
      endfor;
    else
      placed := false;
      for h: half_id do
        if halves[h].state = FILLING & halves[h].sequence = e.sequence then
          placed := true;
          if e.last then
            halves[h].state := SEALED;
          endif;
        endif;
      endfor;
      if !placed & (seq_diff(expected, e.sequence) < 1 | seq_diff(expected, e.sequence) > 2) then
        error "data of a batch the core does not know";
      endif;
    endif;
  endif;
end;

ruleset h: half_id do
  rule "parser drops the batch"
    halves[h].state = FILLING & !quiet & faults < FAULTS
  ==>
  begin
  faults := faults + 1;
    halves[h].state := SWEEPING;
    records[halves[h].sequence] := DROPPED;
  end;

  rule "sweep ends"
    halves[h].state = SWEEPING
  ==>
  begin
    halves[h].state := FREE;
    halves[h].dirty := false;
    undefine halves[h].sequence;
  end;
end;

-- card core: egress builder, in notice order

rule "builder sends a drop or abort notice"
  tx_flushed & !tx_reset & egress_count < EGRESS_DEPTH & seq_diff(next_notice, confirmed) < RECORDS
  & (records[next_notice] = DROPPED | records[next_notice] = ABORTED)
==>
begin
  if records[next_notice] = DROPPED then
    egress_notice(next_notice, N_DROP);
  else
    egress_notice(next_notice, N_ABORT);
  endif;
  next_notice := seq_plus(next_notice, 1);
end;

ruleset h: half_id do
  rule "builder drains a sealed half"
    tx_flushed & !tx_reset & egress_count < EGRESS_DEPTH & seq_diff(next_notice, confirmed) < RECORDS
    & halves[h].state = SEALED & halves[h].sequence = next_notice
    & diff(egress_grant, issued) >= 1 & diff(egress_grant, issued) <= EGRESS_WINDOW
  ==>
  begin
    undefine egress[egress_count];
    egress[egress_count].kind := DATA;
    egress[egress_count].sequence := next_notice;
    egress[egress_count].owner := halves[h].sequence;
    egress_count := egress_count + 1;
    issued := plus(issued, 1);
    halves[h].state := DRAINING;
    normalize();
  end;

  -- the last read clears the half, so it is free once the end notice is queued
  rule "builder ends the batch"
    tx_flushed & !tx_reset & egress_count < EGRESS_DEPTH & seq_diff(next_notice, confirmed) < RECORDS
    & halves[h].state = DRAINING
  ==>
  begin
    egress_notice(halves[h].sequence, N_END);
    records[halves[h].sequence] := ENDED;
    next_notice := seq_plus(next_notice, 1);
    halves[h].state := FREE;
    halves[h].dirty := false;
    undefine halves[h].sequence;
  end;
end;

rule "core takes a notice confirmation"
  !tx_reset & tx_flushed & tx_next_notice != confirmed
==>
begin
  assert seq_diff(tx_next_notice, confirmed) <= seq_diff(next_notice, confirmed)
    "tx confirms a notice never queued";
  assert records[confirmed] != NONE & records[confirmed] != OPEN "confirmed notice has no record";
  records[confirmed] := NONE;
  confirmed := seq_plus(confirmed, 1);
end;

-- card core: tx reset

rule "core flushes the egress FIFO after a tx reset"
  !tx_flushed
==>
var s: seq_t;
begin
  egress_flush();
  s := confirmed;
  while s != next_notice do
    if records[s] = ENDED then
      records[s] := ABORTED;
    endif;
    s := seq_plus(s, 1);
  endwhile;
  for h: half_id do
    if halves[h].state = DRAINING then
      halves[h].state := SWEEPING;
      records[halves[h].sequence] := ABORTED;
    endif;
  endfor;
  next_notice := confirmed;
  tx_flushed := true;
end;

-- card core reset

-- a core reset lasts far longer than a frame's flight, so the model lets no
-- frame of an older epoch outlive the next reset
rule "core reset"
  !quiet & faults < FAULTS & host_epoch = card_epoch
  & forall i: 0..LINK_DEPTH-1 do
      (i < down_count -> down_link[i].epoch = card_epoch)
      & (i < up_count -> up_link[i].epoch = card_epoch)
    end
==>
begin
  faults := faults + 1;
  card_epoch := (card_epoch + 1) % EPOCH_MOD;
  core_restart();
  ingress_flush();
  rx_flushed := true;
  egress_flush();
  tx_flushed := true;
  rx_in_batch := false;
  undefine rx_sequence;
  rx_next_valid := true;
  rx_next := expected;
  rx_expect_valid := false;
  undefine rx_expect;
  rx_epoch_valid := false;
  undefine rx_epoch;
  tx_sent := issued;
  tx_next_notice := expected;
end;

-- card tx

rule "tx sends an idle frame"
  !tx_reset & up_count = 0
==>
var f: card_frame;
begin
  undefine f;
  f.kind := IDLE;
  f.epoch := card_epoch;
  f.grant := granted;
  f.sent := tx_sent;
  f.sequence := tx_next_notice;
  up_link[up_count] := f;
  up_count := up_count + 1;
end;

rule "tx sends from the egress FIFO"
  !tx_reset & up_count < LINK_DEPTH & egress_count > 0
==>
var f: card_frame;
var e: egress_entry;
begin
  e := egress[0];
  egress_pop();
  assert e.sequence = tx_next_notice "notice or block out of number order";
  undefine f;
  f.kind := e.kind;
  f.epoch := card_epoch;
  f.grant := granted;
  f.sent := tx_sent;
  f.sequence := e.sequence;
  if e.kind = DATA then
    f.owner := e.owner;
    tx_sent := plus(tx_sent, 1);
  else
    f.notice := e.notice;
    tx_next_notice := seq_plus(e.sequence, 1);
  endif;
  up_link[up_count] := f;
  up_count := up_count + 1;
end;

rule "egress frame lost"
  up_count > 0 & !quiet & faults < FAULTS
==>
begin
  faults := faults + 1;
  up_pop();
end;

-- a corrupted egress frame is discarded whole by the host
rule "egress frame corrupted"
  up_count > 0 & !quiet & faults < FAULTS
==>
var s: seq_t;
begin
  faults := faults + 1;
  s := up_link[0].sequence;
  up_pop();
  if host_open(s) then
    host_damaged[s] := true;
  endif;
end;

rule "tx reset"
  !tx_reset & !quiet & faults < FAULTS
==>
begin
  faults := faults + 1;
  tx_reset := true;
  tx_flushed := false;
  undefine tx_sent;
  undefine tx_next_notice;
  while up_count > 0 do
    up_pop();
  endwhile;
end;

-- the tx restarts its counts from the core's, so the host sees flushed data
-- as units sent and never received
rule "tx leaves reset after the flush"
  tx_reset & tx_flushed
==>
begin
  tx_reset := false;
  tx_sent := issued;
  tx_next_notice := confirmed;
end;

-- faults stop, and a batch must still be accepted

rule "faults stop"
  !quiet
==>
begin
  quiet := true;
  progress := false;
end;

rule "progress seen"
  quiet & progress
==>
begin
  progress := false;
end;

liveness "a batch is accepted once faults stop"
  quiet & progress;

-- ownership

invariant "a half holds a batch with an open record"
  forall h: half_id do
    (halves[h].state = FILLING | halves[h].state = SEALED | halves[h].state = DRAINING)
    -> records[halves[h].sequence] = OPEN
  end;

invariant "a free half is clean"
  forall h: half_id do
    halves[h].state != FREE | !halves[h].dirty
  end;

invariant "two halves never hold one batch"
  !(halves[0].state != FREE & halves[0].state != SWEEPING
    & halves[1].state != FREE & halves[1].state != SWEEPING
    & halves[0].sequence = halves[1].sequence);

invariant "records cover every unconfirmed notice"
  forall s: seq_t do
    seq_diff(s, confirmed) < seq_diff(next_notice, confirmed)
    -> (records[s] = DROPPED | records[s] = ABORTED | records[s] = ENDED)
  end;

-- credit

invariant "ingress never holds more than the window"
  ingress_units() + down_units() <= WINDOW;

invariant "host buffer never holds more than the egress window"
  host_held_units() + up_units() + (tx_reset | card_epoch != host_epoch ? 0 : egress_units())
    <= EGRESS_WINDOW;
