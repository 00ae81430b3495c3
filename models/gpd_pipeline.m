-- ===========================================================================
-- gpd_pipeline.m  Writer, table and sequencer pipeline by cycle
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes and rule choices
-- ---------------------------------------------------------------------------

-- One rule firing is one core clock cycle. The design's 32 entries, 8 batch
-- credits a peer and 256-slot rings in 4 banks are cut to 4 entries (one
-- per source), one batch credit and rings of 2 slots in 2 banks, so slot s
-- is still in bank s mod BANKS. The bank operation of a request takes place
-- in the cycle in which its address register is valid.
const
  DIE          : 0;
  ENTRIES      : 4;
  SEQUENCES    : 8;
  RING         : 2;
  BANKS        : 2;
  MAX_FLITS    : 2;
  OUTPUT_DEPTH : 4;
  FAULTY_PEER  : 1;

  -- rule choices
  LINK_FIRST          : true;
  CHECK_REPLAY_GAP    : false;
  FREE_AT_ISSUE       : false;
  SKIP_MARKED_CREDIT  : true;
  WINDOW_FROM_FREED   : true;

-- ---------------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------------

type
  seq_t    : 0..SEQUENCES-1;
  source_t : 0..3;
  entry_t  : 0..ENTRIES-1;
  slot_t   : 0..RING-1;
  flits_t  : 0..MAX_FLITS;
  index_t  : 0..MAX_FLITS-1;
  fill_t   : 0..RING;
  depth_t  : 0..OUTPUT_DEPTH;

  entry_state_t : enum { FREE, OPEN, DONE, BAD, LOST };

  entry_record_t : record
    state  : entry_state_t;
    first  : slot_t;
    flits  : flits_t;
    stored : flits_t;
  end;

  -- owner is the batch a slot is allocated to and data the batch whose
  -- flit the row holds. When slots are freed at issue, the data outlives
  -- the free, so a read after it is judged by what the row still holds,
  -- and it is taken as lost once the slot is allocated again.
  slot_state_t : enum { EMPTY, HELD, WRITTEN };

  slot_record_t : record
    state : slot_state_t;
    owner : seq_t;
    data  : seq_t;
  end;

  word_kind_t : enum { DATA, ONES, MARKER };

  word_t : record
    valid  : boolean;
    kind   : word_kind_t;
    seq    : seq_t;
    index  : index_t;
    last   : boolean;
    source : source_t;
    slot   : slot_t;
  end;

  write_t : record
    valid  : boolean;
    source : source_t;
    slot   : slot_t;
    seq    : seq_t;
    last   : boolean;
  end;

  flit_kind_t : enum { HEADER, PAYLOAD, TRAILER };

  flit_t : record
    valid  : boolean;
    kind   : flit_kind_t;
    source : source_t;
    seq    : seq_t;
    flits  : flits_t;
    good   : boolean;
  end;

  writer_mode_t : enum { IDLE, STORE, DISCARD };

  writer_t : record
    mode   : writer_mode_t;
    source : source_t;
    seq    : seq_t;
    flits  : flits_t;
    got    : flits_t;
  end;

  check_t : record
    valid : boolean;
    seq   : seq_t;
    good  : boolean;
  end;

  peer_t : record
    next    : seq_t;
    batches : 0..1;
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
    offer : boolean;
    size  : flits_t;
  end;

  word_list_t : array [0..OUTPUT_DEPTH-1] of word_t;
  link_t      : 0..MAX_FLITS+3;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  table       : array [entry_t] of entry_record_t;
  last        : array [source_t] of seq_t;
  ring        : array [source_t] of array [slot_t] of slot_record_t;
  write_slot  : array [source_t] of slot_t;
  used        : array [source_t] of fill_t;

  flit        : flit_t;
  writer      : writer_t;
  check       : check_t;
  link_write  : write_t;
  local_write : write_t;

  next_replay : seq_t;
  oldest      : seq_t;
  word        : flits_t;
  read        : word_t;
  sram        : word_t;
  bank_data   : word_t;
  output      : word_list_t;
  output_fill : depth_t;

  transmit    : transmit_t;
  peer        : array [source_t] of peer_t;
  local       : local_t;

  size        : array [seq_t] of flits_t;
  marked      : array [seq_t] of boolean;
  consumer    : seq_t;
  consumed    : flits_t;
  draining    : boolean;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function plus(a : seq_t; n : seq_t) : seq_t;
begin
  return (a + n) % SEQUENCES;
end;

function distance(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQUENCES - b) % SEQUENCES;
end;

function after_last(s : seq_t) : boolean;
var
  gap : seq_t;
begin
  gap := distance(s, last[s % 4]);
  return gap >= 1 & gap < ENTRIES + 4;
end;

function in_flight() : depth_t;
var
  total : depth_t;
begin
  total := output_fill;
  if read.valid then total := total + 1; end;
  if sram.valid then total := total + 1; end;
  if bank_data.valid then total := total + 1; end;
  return total;
end;

procedure clear_word(var w : word_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_write(var w : write_t);
begin
  undefine w;
  w.valid := false;
end;

-- ---------------------------------------------------------------------------
-- Table, rings and credits
-- ---------------------------------------------------------------------------

procedure enter_lost(k : source_t; upto : seq_t);
var
  s : seq_t;
begin
  s := plus(last[k], 4);
  while s != plus(upto, 4) do
    assert table[s % ENTRIES].state = FREE "lost batch overwrites an owned entry";
    table[s % ENTRIES].state := LOST;
    marked[s] := true;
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
  table[s % ENTRIES].first := write_slot[k];
  table[s % ENTRIES].flits := flits;
  table[s % ENTRIES].stored := 0;
  last[k] := s;
end;

procedure allocate_slot(var w : write_t; k : source_t; s : seq_t; is_last : boolean);
begin
  assert used[k] < RING "ring slot allocated while owned";
  assert ring[k][write_slot[k]].state = EMPTY "ring slot allocated while owned";
  ring[k][write_slot[k]].state := HELD;
  ring[k][write_slot[k]].owner := s;
  undefine ring[k][write_slot[k]].data;
  w.valid := true;
  w.source := k;
  w.slot := write_slot[k];
  w.seq := s;
  w.last := is_last;
  write_slot[k] := (write_slot[k] + 1) % RING;
  used[k] := used[k] + 1;
  table[s % ENTRIES].stored := table[s % ENTRIES].stored + 1;
end;

procedure perform_write(w : write_t);
begin
  assert ring[w.source][w.slot].state = HELD & ring[w.source][w.slot].owner = w.seq "write to a slot it does not own";
  ring[w.source][w.slot].state := WRITTEN;
  ring[w.source][w.slot].data := w.seq;
end;

procedure free_batch(s : seq_t);
var
  e : entry_t;
  k : source_t;
begin
  e := s % ENTRIES;
  k := s % 4;
  for i : index_t do
    if i < table[e].stored then
      undefine ring[k][(table[e].first + i) % RING].owner;
      if !FREE_AT_ISSUE then
        undefine ring[k][(table[e].first + i) % RING].data;
      end;
      ring[k][(table[e].first + i) % RING].state := EMPTY;
    end;
  end;
  used[k] := used[k] - table[e].stored;
  if k != DIE then
    assert peer[k].credits + table[e].stored <= RING "flit credits above the initial amount";
    peer[k].credits := peer[k].credits + table[e].stored;
    if peer[k].batches = 1 then
      assert SKIP_MARKED_CREDIT "batch credit above the initial amount";
      peer[k].next := plus(peer[k].next, 4);
    else
      peer[k].batches := 1;
    end;
  end;
  undefine table[e];
  table[e].state := FREE;
  assert s = oldest "batches freed out of order";
  oldest := plus(oldest, 1);
end;

procedure return_flits(k : source_t);
begin
  assert peer[k].credits + peer[k].unknown <= RING "flit credits above the initial amount";
  peer[k].credits := peer[k].credits + peer[k].unknown;
  peer[k].unknown := 0;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  for e : entry_t do
    undefine table[e];
    table[e].state := FREE;
  end;
  for k : source_t do
    last[k] := plus(k, SEQUENCES - 4);
    write_slot[k] := 0;
    used[k] := 0;
    for i : slot_t do
      undefine ring[k][i];
      ring[k][i].state := EMPTY;
    end;
    undefine peer[k];
    if k != DIE then
      peer[k].next := k;
      peer[k].batches := 1;
      peer[k].credits := RING;
      peer[k].unknown := 0;
    end;
  end;

  undefine flit;
  flit.valid := false;
  undefine writer;
  writer.mode := IDLE;
  undefine check;
  check.valid := false;
  clear_write(link_write);
  clear_write(local_write);

  next_replay := 0;
  oldest := 0;
  word := 0;
  clear_word(read);
  clear_word(sram);
  clear_word(bank_data);
  for i : 0..OUTPUT_DEPTH-1 do
    clear_word(output[i]);
  end;
  output_fill := 0;

  undefine transmit;
  transmit.busy := false;
  undefine local;
  local.next := DIE;
  local.busy := false;
  local.offer := false;

  for s : seq_t do
    undefine size[s];
    marked[s] := false;
  end;
  consumer := 0;
  consumed := 0;
  draining := false;
end;

-- ---------------------------------------------------------------------------
-- Clock cycle
-- ---------------------------------------------------------------------------

function window_base() : seq_t;
begin
  if WINDOW_FROM_FREED then
    return oldest;
  else
    return next_replay;
  end;
end;

-- Peer batches go on the link in sequence order, since the order between
-- sources is the message model's concern and this one is about timing.
function next_peer() : source_t;
var
  best : source_t;
begin
  best := 1;
  for j : 2..3 do
    if distance(peer[j].next, oldest) < distance(peer[best].next, oldest) then
      best := j;
    end;
  end;
  return best;
end;

function link_choice(link : link_t) : boolean;
var
  k : source_t;
begin
  switch link
  case 0:
    return true;
  case 1:
    return transmit.busy;
  case 2:
    return transmit.busy & transmit.source = FAULTY_PEER
      & transmit.done = transmit.flits;
  else
    k := next_peer();
    return !transmit.busy & peer[k].batches = 1 & peer[k].credits >= link - 3
      & (k = FAULTY_PEER | link = 3);
  end;
end;

-- While draining, no batch starts, the batches in progress go on at full
-- rate and rep_ready stays high. The only rule left then leads back to the
-- same state when nothing can move, which rumur reports as a deadlock, so
-- the pipeline must reach a drained state from anywhere.
function drained() : boolean;
begin
  return !transmit.busy & !flit.valid & writer.mode = IDLE & !check.valid
    & !local.busy & !local_write.valid & !link_write.valid
    & !read.valid & !sram.valid & !bank_data.valid & output_fill = 0
    & table[next_replay % ENTRIES].state = FREE;
end;

function drain_choice(link : link_t; offer_size : 0..MAX_FLITS+1; ready : boolean; mark : boolean) : boolean;
begin
  return (link = 1) = transmit.busy & link <= 1
    & (offer_size = 1) = (local.busy & !local.offer) & offer_size <= 1
    & ready = (output_fill > 0) & !mark;
end;

function mark_choice() : boolean;
begin
  return writer.mode = IDLE & !flit.valid
    & distance(plus(last[FAULTY_PEER], 4), window_base()) < ENTRIES;
end;

-- Choices of the environment in one cycle:
--   link   0 nothing, 1 next flit of the batch in progress, 2 trailer with a
--          CRC error, 3 + n new header of the next peer batch with n flits
--   offer  0 nothing, 1 + n the local source raises loc_valid and holds it,
--          with n payload flits if the flit is a header
--   ready  rep_ready
--   mark   software marks the faulty peer's next number lost
-- Every decision is taken from the registers at the start of the cycle,
-- and the table is written at its end.
ruleset link : link_t; offer_size : 0..MAX_FLITS+1; ready : boolean; mark : boolean do
  rule "cycle"
    link_choice(link)
    & (offer_size != 0 -> !local.offer & (offer_size = 1 | !local.busy))
    & (ready -> output_fill > 0)
    & (mark -> mark_choice())
    & (draining -> drain_choice(link, offer_size, ready, mark))
  ==>
  var
    start_replay : seq_t;
    link_bank    : 0..BANKS;
    read_bank    : 0..BANKS;
    read_go      : boolean;
    link_go      : boolean;
    local_go     : boolean;
    local_ready  : boolean;
    new_read     : word_t;
    e            : entry_t;
    free_read    : boolean;
    free_issue   : boolean;
    read_seq     : seq_t;
    issue_seq    : seq_t;
    send         : 0..4;
    k            : source_t;
    flits        : flits_t;
    offer        : boolean;
    size_choice  : flits_t;
  begin
    -- Decoded choices
    k := next_peer();
    flits := 0;
    switch link
    case 0:
      send := 0;
    case 1:
      send := 1;
    case 2:
      send := 4;
    else
      send := 2;
      flits := link - 3;
    end;
    offer := offer_size != 0;
    size_choice := 0;
    if offer_size != 0 then
      size_choice := offer_size - 1;
    end;

    start_replay := window_base();

    -- Bank arbitration
    link_bank := BANKS;
    if link_write.valid then
      link_bank := link_write.slot % BANKS;
    end;
    read_bank := BANKS;
    if read.valid & read.kind = DATA then
      read_bank := read.slot % BANKS;
    end;
    if LINK_FIRST then
      link_go := link_write.valid;
      read_go := read.valid & (read_bank = BANKS | read_bank != link_bank);
    else
      read_go := read.valid;
      link_go := link_write.valid & (read_bank = BANKS | read_bank != link_bank);
    end;
    assert link_go = link_write.valid "link writer waits for a bank";
    assert !CHECK_REPLAY_GAP | read_go = read.valid "replay loses a cycle to a write";
    local_go := local_write.valid
      & (link_bank = BANKS | local_write.slot % BANKS != link_bank)
      & (!read_go | read_bank = BANKS | local_write.slot % BANKS != read_bank);
    local_ready := !local_write.valid | local_go;

    -- Sequencer issue
    clear_word(new_read);
    free_issue := false;
    e := next_replay % ENTRIES;
    if (!read.valid | read_go) & in_flight() < OUTPUT_DEPTH then
      switch table[e].state
      case DONE, BAD:
        if table[e].flits = 0 then
          free_issue := true;
          issue_seq := next_replay;
          next_replay := plus(next_replay, 1);
        else
          new_read.valid := true;
          if table[e].state = DONE then
            new_read.kind := DATA;
            new_read.source := next_replay % 4;
            new_read.slot := (table[e].first + word) % RING;
          else
            new_read.kind := ONES;
          end;
          new_read.seq := next_replay;
          new_read.index := word;
          new_read.last := word + 1 = table[e].flits;
          if new_read.last then
            if FREE_AT_ISSUE then
              free_issue := true;
              issue_seq := next_replay;
            end;
            word := 0;
            next_replay := plus(next_replay, 1);
          else
            word := word + 1;
          end;
        end;
      case LOST:
        new_read.valid := true;
        new_read.kind := MARKER;
        new_read.seq := next_replay;
        new_read.index := 0;
        new_read.last := true;
        if FREE_AT_ISSUE then
          free_issue := true;
          issue_seq := next_replay;
        end;
        next_replay := plus(next_replay, 1);
      else
      end;
    end;

    -- Output register and buffer
    if ready & output_fill > 0 then
      assert output[0].seq = consumer & output[0].index = consumed "replay word out of order";
      if output[0].kind = MARKER then
        assert marked[consumer] "lost marker for a batch that was not lost";
        assert output[0].last & consumed = 0 "lost marker is not a single word";
      else
        assert !marked[consumer] "lost batch delivered as data";
        assert consumed < size[consumer] "more words than primitives";
        assert output[0].last = (consumed + 1 = size[consumer]) "last word misplaced";
      end;
      if output[0].last then
        undefine size[consumer];
        marked[consumer] := false;
        consumer := plus(consumer, 1);
        consumed := 0;
      else
        consumed := consumed + 1;
      end;
      for i : 0..OUTPUT_DEPTH-2 do
        output[i] := output[i + 1];
      end;
      clear_word(output[OUTPUT_DEPTH - 1]);
      output_fill := output_fill - 1;
    end;
    if bank_data.valid then
      assert output_fill < OUTPUT_DEPTH "output buffer overflow";
      output[output_fill] := bank_data;
      output_fill := output_fill + 1;
    end;
    bank_data := sram;

    -- SRAM cycle of the replay
    free_read := false;
    if read_go then
      if read.kind = DATA then
        assert !isundefined(ring[read.source][read.slot].data)
          & ring[read.source][read.slot].data = read.seq "replay reads a slot that does not hold its batch";
      end;
      sram := read;
      undefine sram.source;
      undefine sram.slot;
      if read.last & !FREE_AT_ISSUE then
        free_read := true;
        read_seq := read.seq;
      end;
      clear_word(read);
    else
      clear_word(sram);
    end;
    if new_read.valid then
      read := new_read;
    end;

    -- Writes in their SRAM cycle
    if link_go then
      perform_write(link_write);
      clear_write(link_write);
    end;
    if local_go then
      perform_write(local_write);
      if local_write.last then
        table[local_write.seq % ENTRIES].state := DONE;
      end;
      clear_write(local_write);
    end;

    -- CRC result
    if check.valid then
      if check.good then
        table[check.seq % ENTRIES].state := DONE;
      else
        table[check.seq % ENTRIES].state := BAD;
      end;
      undefine check;
      check.valid := false;
    end;

    -- Link writer
    if flit.valid then
      switch writer.mode
      case IDLE:
        if flit.kind = HEADER then
          return_flits(flit.source);
          if distance(flit.seq, start_replay) < ENTRIES & after_last(flit.seq) then
            open_entry(flit.source, flit.seq, flit.flits);
            writer.mode := STORE;
          else
            assert distance(flit.seq, start_replay) >= ENTRIES | !after_last(flit.seq)
              "header refused inside its credit";
            writer.mode := DISCARD;
          end;
          writer.source := flit.source;
          writer.seq := flit.seq;
          writer.flits := flit.flits;
          writer.got := 0;
        end;
      case STORE, DISCARD:
        if writer.got < writer.flits then
          assert flit.kind = PAYLOAD "payload expected";
          if writer.mode = STORE then
            allocate_slot(link_write, writer.source, writer.seq, false);
            peer[writer.source].unknown := peer[writer.source].unknown - 1;
          end;
          writer.got := writer.got + 1;
        else
          assert flit.kind = TRAILER "trailer expected";
          if writer.mode = STORE then
            check.valid := true;
            check.seq := writer.seq;
            check.good := flit.good;
          end;
          undefine writer;
          writer.mode := IDLE;
        end;
      end;
    end;

    -- Local writer
    if local.offer & local_ready then
      if !local.busy then
        e := local.next % ENTRIES;
        if table[e].state = FREE & RING - used[DIE] >= local.size then
          assert distance(local.next, start_replay) < ENTRIES & after_last(local.next)
            "free local entry outside the window";
          size[local.next] := local.size;
          open_entry(DIE, local.next, local.size);
          if local.size = 0 then
            table[e].state := DONE;
          else
            local.busy := true;
            local.seq := local.next;
            local.flits := local.size;
            local.done := 0;
          end;
          local.next := plus(local.next, 4);
          local.offer := false;
          undefine local.size;
        end;
      else
        allocate_slot(local_write, DIE, local.seq, local.done + 1 = local.flits);
        local.done := local.done + 1;
        if local.done = local.flits then
          local.busy := false;
          undefine local.seq;
          undefine local.flits;
          undefine local.done;
        end;
        local.offer := false;
      end;
    end;
    if offer & !local.offer then
      local.offer := true;
      if !local.busy then
        local.size := size_choice;
      end;
    end;

    -- Software mark, taken between two flits
    if mark then
      enter_lost(FAULTY_PEER, plus(last[FAULTY_PEER], 4));
    end;

    -- Link input for the next cycle
    undefine flit;
    flit.valid := false;
    if send = 1 | send = 4 then
      flit.valid := true;
      flit.source := transmit.source;
      flit.seq := transmit.seq;
      flit.good := send = 1;
      if transmit.done < transmit.flits then
        flit.kind := PAYLOAD;
        transmit.done := transmit.done + 1;
        peer[transmit.source].unknown := peer[transmit.source].unknown + 1;
      else
        flit.kind := TRAILER;
        undefine transmit;
        transmit.busy := false;
      end;
    elsif send = 2 then
      size[peer[k].next] := flits;
      flit.valid := true;
      flit.kind := HEADER;
      flit.source := k;
      flit.seq := peer[k].next;
      flit.flits := flits;
      flit.good := true;
      peer[k].batches := 0;
      peer[k].credits := peer[k].credits - flits;
      transmit.busy := true;
      transmit.source := k;
      transmit.seq := peer[k].next;
      transmit.flits := flits;
      transmit.done := 0;
      peer[k].next := plus(peer[k].next, 4);
    end;

    -- Freeing at the end of the cycle
    if free_read then
      free_batch(read_seq);
    end;
    if free_issue then
      free_batch(issue_seq);
    end;

    -- Batches of no primitives deliver no word
    while consumer != next_replay & !marked[consumer] & size[consumer] = 0 do
      undefine size[consumer];
      consumer := plus(consumer, 1);
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

-- Sequence numbers wrap at 8 in the model, so the checker's own record of
-- batch sizes is only kept while the consumer is at most four batches
-- behind the sequencer.
assume "the consumer lags by at most four batches"
  distance(next_replay, consumer) <= 4;

invariant "flit credits are conserved"
  forall k : source_t do
    k = DIE
    | peer[k].credits + used[k] + peer[k].unknown
      + (transmit.busy & transmit.source = k ? transmit.flits - transmit.done : 0)
      = RING
  end;

rule "drain"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & drained()
==>
begin
  draining := false;
end;
