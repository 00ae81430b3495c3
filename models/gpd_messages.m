-- ===========================================================================
-- gpd_messages.m  Batch writers, table, credits and replay messages
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes and rule choices
-- ---------------------------------------------------------------------------

-- The design has 32 entries, 8 batch credits and 256 flit credits a peer,
-- 256 ring slots a source and 16-bit sequence numbers. The model keeps
-- entry = sequence mod ENTRIES and source = sequence mod 4, so two batches
-- of one source are in flight and a third waits for an entry. Local
-- batches carry no payload here, since the pipeline model covers the local
-- ring in full.
const
  DIE           : 0;
  ENTRIES       : 8;
  SEQUENCES     : 32;
  BATCH_CREDITS : 2;
  RING          : 2;
  MAX_FLITS     : 1;
  LOCAL_FLITS   : 0;
  LATE_LIMIT    : 8;
  FAULTY_PEER   : 1;

  -- rule choices
  SKIP_MARKED_CREDIT : true;
  ACCEPT_AFTER_LAST  : true;
  CORE_RESET         : false;

-- ---------------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------------

type
  seq_t     : 0..SEQUENCES-1;
  source_t  : 0..3;
  entry_t   : 0..ENTRIES-1;
  slot_t    : 0..RING-1;
  flits_t   : 0..MAX_FLITS;
  index_t   : 0..MAX_FLITS-1;
  fill_t    : 0..RING;
  batches_t : 0..BATCH_CREDITS;

  entry_state_t : enum { FREE, OPEN, DONE, BAD, LOST };

  entry_record_t : record
    state  : entry_state_t;
    flits  : flits_t;
    stored : flits_t;
  end;

  word_t : record
    seq   : seq_t;
    index : index_t;
  end;

  flit_kind_t : enum { HEADER, PAYLOAD, TRAILER, SYNC };

  flit_t : record
    kind   : flit_kind_t;
    source : source_t;
    seq    : seq_t;
    flits  : flits_t;
    index  : index_t;
    good   : boolean;
  end;

  writer_mode_t : enum { IDLE, STORE, DISCARD };

  writer_t : record
    mode   : writer_mode_t;
    source : source_t;
    seq    : seq_t;
    flits  : flits_t;
    got    : flits_t;
    good   : boolean;
  end;

  peer_t : record
    next    : seq_t;
    batches : batches_t;
    credits : fill_t;
    unknown : fill_t;
  end;

  transmit_t : record
    busy   : boolean;
    source : source_t;
    seq    : seq_t;
    flits  : flits_t;
    done   : flits_t;
  end;

  local_t : record
    next  : seq_t;
    busy  : boolean;
    seq   : seq_t;
    flits : flits_t;
    done  : flits_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  next_replay : seq_t;
  last        : array [source_t] of seq_t;
  table       : array [entry_t] of entry_record_t;

  -- Each ring is kept as a queue of the words it holds, head first, since
  -- the slot numbers add nothing once the words carry their batch.
  ring        : array [source_t] of array [slot_t] of word_t;
  used        : array [source_t] of fill_t;
  writer      : writer_t;
  link        : flit_t;
  link_full   : boolean;
  transmit    : transmit_t;
  peer        : array [source_t] of peer_t;
  local       : local_t;
  hit         : array [seq_t] of boolean;
  consumer    : seq_t;
  quiet       : boolean;

-- ---------------------------------------------------------------------------
-- Sequence arithmetic
-- ---------------------------------------------------------------------------

function distance(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQUENCES - b) % SEQUENCES;
end;

function plus(a : seq_t; n : seq_t) : seq_t;
begin
  return (a + n) % SEQUENCES;
end;

function in_window(s : seq_t) : boolean;
begin
  return distance(s, next_replay) < ENTRIES;
end;

-- A number within the window that is not after the last of its source
-- differs from it by 0 or -4, so the forward distance stays below
-- SEQUENCES - 4 only for numbers that are really after it.
function after_last(s : seq_t) : boolean;
var
  gap : seq_t;
begin
  gap := distance(s, last[s % 4]);
  if ACCEPT_AFTER_LAST then
    return gap >= 1 & gap < SEQUENCES - 4;
  else
    return gap = 4;
  end;
end;

function late(s : seq_t) : boolean;
begin
  return distance(next_replay, s) >= 1 & distance(next_replay, s) <= LATE_LIMIT;
end;

-- ---------------------------------------------------------------------------
-- Fault record
-- ---------------------------------------------------------------------------

-- hit marks a batch that a fault or a mark touched, so that only such a
-- batch may be replayed as lost or bad. Numbers outside the window are
-- left alone because a late flit must not mark the batch that reuses them.
procedure note_hit(s : seq_t);
begin
  if in_window(s) then
    hit[s] := true;
  end;
end;

-- ---------------------------------------------------------------------------
-- Credits
-- ---------------------------------------------------------------------------

procedure return_flits(k : source_t; n : fill_t);
begin
  assert peer[k].credits + n <= RING "flit credits above the initial amount";
  peer[k].credits := peer[k].credits + n;
end;

procedure return_batch(k : source_t; n : fill_t);
begin
  return_flits(k, n);
  if peer[k].batches = BATCH_CREDITS then
    if SKIP_MARKED_CREDIT then
      peer[k].next := plus(peer[k].next, 4);
    else
      error "batch credit above the initial amount";
    end;
  else
    peer[k].batches := peer[k].batches + 1;
  end;
end;

-- The link is in order, so a header or sync flit finds the block's count
-- of flits stored or returned up to date, and the gap to its flits sent
-- count is exactly the peer's flits that were neither stored nor returned.
procedure flits_sent(k : source_t);
begin
  return_flits(k, peer[k].unknown);
  peer[k].unknown := 0;
end;

-- ---------------------------------------------------------------------------
-- Table and rings
-- ---------------------------------------------------------------------------

procedure enter_lost(k : source_t; upto : seq_t);
var
  s : seq_t;
begin
  s := plus(last[k], 4);
  while s != plus(upto, 4) do
    assert table[s % ENTRIES].state = FREE "lost batch overwrites an owned entry";
    table[s % ENTRIES].state := LOST;
    table[s % ENTRIES].flits := 0;
    table[s % ENTRIES].stored := 0;
    s := plus(s, 4);
  end;
  last[k] := upto;
end;

procedure open_entry(k : source_t; s : seq_t; flits : flits_t);
begin
  enter_lost(k, plus(s, SEQUENCES - 4));
  assert table[s % ENTRIES].state = FREE "header overwrites an owned entry";
  table[s % ENTRIES].state := OPEN;
  table[s % ENTRIES].flits := flits;
  table[s % ENTRIES].stored := 0;
  last[k] := s;
end;

procedure store_flit(k : source_t; s : seq_t; index : index_t);
begin
  assert used[k] < RING "ring slot overwritten while owned";
  assert table[s % ENTRIES].state = OPEN "flit stored for an entry that is not open";
  ring[k][used[k]].seq := s;
  ring[k][used[k]].index := index;
  used[k] := used[k] + 1;
  table[s % ENTRIES].stored := table[s % ENTRIES].stored + 1;
end;

-- ---------------------------------------------------------------------------
-- Link writer
-- ---------------------------------------------------------------------------

procedure take_header(f : flit_t);
begin
  if !f.good then
    return;
  end;

  flits_sent(f.source);
  if f.kind = SYNC then
    return;
  end;

  if in_window(f.seq) & after_last(f.seq) then
    open_entry(f.source, f.seq, f.flits);
    writer.mode := STORE;
  else
    assert late(f.seq) | (in_window(f.seq) & hit[f.seq]) "header refused although nothing marked it";
    writer.mode := DISCARD;
  end;
  writer.source := f.source;
  writer.seq := f.seq;
  writer.flits := f.flits;
  writer.got := 0;
  writer.good := true;
end;

procedure end_batch(good : boolean);
begin
  if writer.mode = STORE then
    if good then
      table[writer.seq % ENTRIES].state := DONE;
    else
      table[writer.seq % ENTRIES].state := BAD;
    end;
  end;
  undefine writer;
  writer.mode := IDLE;
end;

procedure take_flit(f : flit_t);
begin
  switch writer.mode
  case IDLE:
    if f.kind = HEADER | f.kind = SYNC then
      take_header(f);
    end;
  case STORE, DISCARD:
    if writer.got < writer.flits then
      assert f.kind = PAYLOAD "payload expected";
      assert f.source = writer.source & f.seq = writer.seq "payload of another batch";
      if writer.mode = STORE then
        store_flit(writer.source, writer.seq, f.index);
        peer[writer.source].unknown := peer[writer.source].unknown - 1;
      end;
      writer.got := writer.got + 1;
      writer.good := writer.good & f.good;
    else
      assert f.kind = TRAILER "trailer expected";
      end_batch(writer.good & f.good);
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

procedure reset_block();
begin
  next_replay := 0;
  for k : source_t do
    last[k] := plus(k, SEQUENCES - 4);
    used[k] := 0;
  end;
  for e : entry_t do
    undefine table[e];
    table[e].state := FREE;
  end;
  undefine ring;
  undefine writer;
  writer.mode := IDLE;
  for s : seq_t do
    hit[s] := false;
  end;
end;

startstate "reset"
begin
  reset_block();
  undefine link;
  link_full := false;
  undefine transmit;
  transmit.busy := false;
  for k : source_t do
    undefine peer[k];
    if k != DIE then
      peer[k].next := k;
      peer[k].batches := BATCH_CREDITS;
      peer[k].credits := RING;
      peer[k].unknown := 0;
    end;
  end;
  undefine local;
  local.next := DIE;
  local.busy := false;
  quiet := false;
  consumer := 0;
end;

-- ---------------------------------------------------------------------------
-- Peers and link
-- ---------------------------------------------------------------------------

ruleset k : source_t; n : flits_t do
  rule "peer sends header"
    k != DIE & !(quiet & k = FAULTY_PEER) & !transmit.busy & !link_full
    & peer[k].batches > 0 & peer[k].credits >= n
    & (k = FAULTY_PEER | n = 0)
  ==>
  begin
    link.kind := HEADER;
    link.source := k;
    link.seq := peer[k].next;
    link.flits := n;
    undefine link.index;
    link.good := true;
    link_full := true;

    peer[k].batches := peer[k].batches - 1;
    peer[k].credits := peer[k].credits - n;
    transmit.busy := true;
    transmit.source := k;
    transmit.seq := peer[k].next;
    transmit.flits := n;
    transmit.done := 0;
    peer[k].next := plus(peer[k].next, 4);
  end;
end;

rule "peer sends payload or trailer"
  transmit.busy & !link_full
==>
begin
  link.source := transmit.source;
  link.seq := transmit.seq;
  undefine link.flits;
  link.good := true;
  link_full := true;
  if transmit.done < transmit.flits then
    link.kind := PAYLOAD;
    link.index := transmit.done;
    transmit.done := transmit.done + 1;
    peer[transmit.source].unknown := peer[transmit.source].unknown + 1;
  else
    link.kind := TRAILER;
    undefine link.index;
    undefine transmit;
    transmit.busy := false;
  end;
end;

ruleset k : source_t do
  rule "peer sends credit sync"
    k != DIE & !transmit.busy & !link_full & peer[k].credits < RING
  ==>
  begin
    link.kind := SYNC;
    link.source := k;
    link.seq := 0;
    undefine link.flits;
    undefine link.index;
    link.good := true;
    link_full := true;
  end;
end;

rule "link corrupts flit"
  link_full & link.good & link.source = FAULTY_PEER
==>
begin
  link.good := false;
  if link.kind != SYNC then
    note_hit(link.seq);
  end;
end;

-- A loss drops the flit and tells the writer before the next flit, as the
-- deskew control realigns before it delivers again.
rule "link loses flit"
  link_full & link.source = FAULTY_PEER
==>
begin
  if link.kind != SYNC then
    note_hit(link.seq);
  end;
  undefine link;
  link_full := false;
  if writer.mode != IDLE then
    end_batch(false);
  end;
end;

rule "link writer takes flit"
  link_full
==>
var
  f : flit_t;
begin
  f := link;
  undefine link;
  link_full := false;
  take_flit(f);
end;

-- ---------------------------------------------------------------------------
-- Local source and local writer
-- ---------------------------------------------------------------------------

ruleset n : 0..LOCAL_FLITS do
  rule "local writer takes header"
    !local.busy
    & table[local.next % ENTRIES].state = FREE
    & RING - used[DIE] >= n
  ==>
  begin
    assert in_window(local.next) & after_last(local.next) "free local entry outside the window";
    open_entry(DIE, local.next, n);
    local.next := plus(local.next, 4);
    if n = 0 then
      table[last[DIE] % ENTRIES].state := DONE;
    else
      local.busy := true;
      local.seq := last[DIE];
      local.flits := n;
      local.done := 0;
    end;
  end;
end;

rule "local writer takes payload"
  local.busy
==>
begin
  store_flit(DIE, local.seq, local.done);
  local.done := local.done + 1;
  if local.done = local.flits then
    table[local.seq % ENTRIES].state := DONE;
    undefine local.seq;
    undefine local.flits;
    undefine local.done;
    local.busy := false;
  end;
end;

-- ---------------------------------------------------------------------------
-- Software
-- ---------------------------------------------------------------------------

ruleset s : seq_t do
  rule "software marks lost"
    s % 4 = FAULTY_PEER & in_window(s) & after_last(s)
  ==>
  var
    t : seq_t;
  begin
    t := plus(last[s % 4], 4);
    while t != plus(s, 4) do
      note_hit(t);
      t := plus(t, 4);
    end;
    enter_lost(s % 4, s);
  end;
end;

-- ---------------------------------------------------------------------------
-- Replay
-- ---------------------------------------------------------------------------

rule "replay batch"
  table[next_replay % ENTRIES].state = DONE
  | table[next_replay % ENTRIES].state = BAD
  | table[next_replay % ENTRIES].state = LOST
==>
var
  k    : source_t;
  e    : entry_t;
begin
  k := next_replay % 4;
  e := next_replay % ENTRIES;
  assert next_replay = consumer "batch replayed out of order or twice";
  consumer := plus(consumer, 1);

  switch table[e].state
  case DONE:
    assert !hit[next_replay] "batch replayed whole after a fault";
    assert table[e].stored = table[e].flits "whole batch with missing flits";
  case BAD, LOST:
    assert hit[next_replay] "batch replayed as lost or bad without a fault";
  end;

  for i : index_t do
    if i < table[e].stored then
      assert !isundefined(ring[k][i].seq) "replay reads a free slot";
      assert ring[k][i].seq = next_replay & ring[k][i].index = i "replay reads a slot of another batch";
    end;
  end;
  for i : slot_t do
    if i + table[e].stored < RING then
      ring[k][i] := ring[k][i + table[e].stored];
    else
      undefine ring[k][i];
    end;
  end;
  used[k] := used[k] - table[e].stored;

  if k != DIE then
    return_batch(k, table[e].stored);
  end;

  undefine table[e];
  table[e].state := FREE;
  hit[next_replay] := false;
  next_replay := plus(next_replay, 1);
end;

-- ---------------------------------------------------------------------------
-- Core reset alone
-- ---------------------------------------------------------------------------

-- The peers keep their numbers and flit counts. The link layer gives them
-- back their initial credits, and the reset is taken with the link drained,
-- which is the kindest case.
rule "core reset"
  CORE_RESET & !transmit.busy & !link_full
==>
begin
  reset_block();
  for k : source_t do
    if k != DIE then
      peer[k].batches := BATCH_CREDITS;
      peer[k].credits := RING;
    end;
  end;
  undefine local;
  local.next := DIE;
  local.busy := false;
end;

-- ---------------------------------------------------------------------------
-- Quiet phase
-- ---------------------------------------------------------------------------

-- Once quiet, the faulty peer starts no batch. It may still send credit
-- sync flits, and software may still mark its batches lost, so its credits
-- must come home from any quiet state without a later header. The other
-- peers and the local source go on. Quiet ends only at home.
function home() : boolean;
begin
  return !(transmit.busy & transmit.source = FAULTY_PEER)
    & !(link_full & link.source = FAULTY_PEER)
    & peer[FAULTY_PEER].batches = BATCH_CREDITS
    & peer[FAULTY_PEER].credits = RING;
end;

rule "faulty peer goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "faulty peer resumes"
  quiet & home()
==>
begin
  quiet := false;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

function stored_flits(k : source_t) : fill_t;
var
  total : fill_t;
begin
  total := 0;
  for e : entry_t do
    if e % 4 = k & table[e].state != FREE & table[e].state != LOST then
      total := total + table[e].stored;
    end;
  end;
  return total;
end;

assume "late flits arrive within eight batches"
  (!link_full | link.kind = SYNC | in_window(link.seq) | late(link.seq))
  & (!transmit.busy | in_window(transmit.seq) | late(transmit.seq));

invariant "flit credits are conserved"
  forall k : source_t do
    k = DIE
    | peer[k].credits + used[k] + peer[k].unknown
      + (transmit.busy & transmit.source = k ? transmit.flits - transmit.done : 0)
      = RING
  end;

invariant "ring holds exactly the stored flits"
  forall k : source_t do
    used[k] = stored_flits(k)
  end;

liveness "every credit comes home"
  !quiet | home();
