.. ===========================================================================
.. protocol_models.rst  Murphi models of batch ordering and replay
.. ===========================================================================

==========================
Iller-GPD protocol models
==========================

The link writer, the local writer, the batch table, the credits and the
replay sequencer of Iller-GPD decide which batch owns an entry and a ring
slot, when a batch is lost, and in which order words leave on ``rep_*``.
These rules are checked with two Murphi models before the sequencer's RTL
is written. ``models/gpd_messages.m`` follows the messages between the
sources, the writers, the table and the credit port, one event at a time.
``models/gpd_pipeline.m`` follows the writers, the table and the sequencer
one core cycle at a time, with the bank order and pipeline stages of the
Iller-GPD interface, sections 3.1 to 3.5. Both run under rumur, and every
counterexample below is meant to become a testbench run.

1 Models
========

1.1 Message model
-----------------

Three peers and the local source send batches. The peers share one link,
one flit at a time, which the link writer parses into header, payload and
trailer, with credit sync flits between batches. The writer applies the
header acceptance rules, enters skipped numbers as lost, and keeps each
peer's count of flits stored or returned. Software may write ``MARK_LOST``
between any two flits. The replay takes one batch at a time, checks what it
reads, frees the entry and the ring space and returns the credits. The link
may corrupt or drop any flit of peer 1: a corrupted header fails its check
code, a corrupted payload flit or trailer fails the batch CRC, and a dropped
flit is a link loss that cuts the batch in progress short. A flit that a
writer state does not expect stops the check.

The model keeps the structure of the design at a smaller size, as the
following table shows.

=====================  ==============  ==============================
Quantity               Design          Message model
=====================  ==============  ==============================
table entries          32              8, two per source
batch credits a peer   8               2
ring slots a source    256             2, equal to the flit credits
payload flits a batch  0 to 256        0 or 1 for peer 1,
                                       0 for peers 2 and 3 and local
sequence numbers       modulo 65,536   modulo 32
die number             any             0
=====================  ==============  ==============================

Entry ``b mod 8`` belongs to source ``b mod 4``, as entry ``b mod 32`` does
in the design. Local batches carry no payload here, since the pipeline model
covers the local ring. A peer's credits come back in the step that replays its
batch, since a longer credit loop only delays the peer. The flits-sent count
is kept as the difference between what the peer has sent and what the block
has stored or returned, which is what the count in a header conveys on an
ordered link.

1.2 Pipeline model
------------------

One rule firing is one core cycle, in which the environment chooses the
next link flit, ``loc_valid`` with its flit, ``rep_ready`` and a
``MARK_LOST`` write. Every decision is taken from the registers at the start
of the cycle and the table is written at its end. The stages are these:

* flit register, then header acceptance and the table update, or a payload
  write register whose SRAM cycle is the next cycle, or the CRC result
  register, after which the entry is complete
* sequencer issue from the entries of ``N`` and ``N+1`` into the read
  address register, whose cycle is the SRAM cycle, then SRAM data, bank
  data register and the output buffer
* local writer with one write register, and ``loc_ready`` high when the
  register is empty or its write takes place in this cycle
* bank order link writer, then replay, then local writer, one operation
  per bank per cycle

The output buffer holds four words, counting every word in flight, and the
sequencer issues only while one more fits. The sizes are 4 entries (one per
source), one batch credit per peer, rings of 2 slots in 2 banks (slot ``s``
in bank ``s mod 2``), and 0 to 2 payload flits per batch for peer 1 and the
local source. Peer batches are sent in sequence order, since the order
between sources is the message model's concern. CRC errors and
``MARK_LOST`` are included, and lost headers are left to the message model.

2 Properties
============

The following table lists what is checked and in which model.

===================================================  =======  ========
Property                                             Message  Pipeline
===================================================  =======  ========
no entry is entered while another batch owns it      yes      yes
no ring slot is allocated or written while owned     yes      yes
a replay read returns its own batch's written flit   yes      yes
a batch is lost or bad only after a fault or mark    yes      no
one delivery per batch, in order, ``rep_last`` last  yes      yes
credits never above the initial amounts              yes      yes
flit credits conserved                               yes      yes
faulty peer's credits come home without a new batch  yes      no
no deadlock                                          yes      yes
link writer never waits for a bank                   no       yes
output buffer never overflows                        no       yes
===================================================  =======  ========

Deadlock in the message model is a state with no enabled rule. In the
pipeline model the environment may at any time stop starting batches and
hold ``rep_ready`` high. From then on the only rule left leads back to the
same state when nothing can move, which rumur reports, so the pipeline must
drain from every state.

3 Results
=========

The following table gives the runs with rumur 2025.02.02, the verifiers
compiled with ``cc -O2 -mcx16`` and run on 4 threads. Times are wall
clock on a machine running other jobs.

==================  ====================================  ==========  =========  ========
Model               Configuration                         States      Time       Result
==================  ====================================  ==========  =========  ========
``gpd_messages``    rules of section 5                    2,175,696   67-71 s    no error
``gpd_messages``    one payload flit in local batches     7,252,320   203-232 s  no error
``gpd_pipeline``    rules of section 5                    7,415,472   172-188 s  no error
``gpd_pipeline``    entry freed when its last address     37,392,236  897 s      no error
                    is issued (``FREE_AT_ISSUE``)
==================  ====================================  ==========  =========  ========

``make model`` runs the first and third rows. The second row is the message
model before local payload was cut to keep it well inside five minutes,
since most of its time goes to the liveness proof, which rumur runs on one
thread after the search. The last row was run by hand with a longer limit,
and it shows that freeing at issue is also safe, because the replay
outranks the local writer on a bank and a peer needs its credit back
before it can send into a freed slot.

4 Counterexamples
=================

Each counterexample is a variant of a model with one constant changed, run
by ``make -C models counterexamples``, which passes only when each variant
stops with the error named in the following table.

=============================  ======================================  ==============================
Variant                        Change                                  Error
=============================  ======================================  ==============================
``messages_mark_ahead``        credit for a batch marked before it     batch credit above the
                               was sent is kept by the source          initial amount
``messages_four_above``        a header is accepted only four above    header refused although
                               its source's last number                nothing marked it
``messages_core_reset``        core reset alone, link drained          batch replayed out of order
                                                                       or twice
``pipeline_replay_first``      replay before link writer on a bank     link writer waits for a bank
``pipeline_replay_gap``        a replay stall on a bank is an error    replay loses a cycle to a
                                                                       write
``pipeline_window_from_next``  window counted from the sequencer's N   lost batch overwrites an
                                                                       owned entry
=============================  ======================================  ==============================

The steps below are given with the design's numbers for die 0, and a
testbench can replay them.

Mark ahead of the source
   The local port sends batch 0 with 0 primitives, and software writes
   ``MARK_LOST`` = 1 before peer 1 has sent batch 1. Batch 1 is replayed as
   one word with ``rep_lost`` high, and ``crd_*`` returns a batch credit to
   source 1, which still holds all 8. It then holds 9 until it sends batch
   1, whose header is refused. With more marks it can reach 16. Rule 5.1
   removes this.

Four above the last
   Peer 1's header of batch 1 and its trailer are lost in a block-lock
   loss, and the header of batch 5 arrives. Under the rule of the
   Iller-GPD architecture, section 4, which accepts only the number four
   above the last, batch 5 is refused, entry 1 never fills and the replay
   stops at batch 1. The interface rule of section 3.2 enters batch 1 as
   lost and accepts batch 5, and it holds in the model.

Core reset alone
   Local batch 0 is taken and replayed, then ``core_rst_n`` is pulsed with
   the link drained, and the local source sends batch 0 again. Batch 0 is
   replayed twice, and if the local source keeps its numbering instead, the
   replay waits for batch 0 for ever. The block restarts ``N`` at 0 and
   each source's last number at ``k - 4``, while the peers go on with
   their own numbers and flit counts, so headers far from 0 are refused as
   outside the window. Flits lost before the reset are also returned twice,
   once by the credit reset of section 1.3 of the interface and again by
   the flits-sent count of the next header. The block cannot rejoin a
   running link after a core reset alone, and this stays an open item.

Replay first
   Local batch 0 has one flit in bank 0 and peer 1's batch 1 has its first
   flit in bank 0. The replay read of batch 0 and the link write of batch 1
   fall in the same cycle. With the replay first the link writer has to
   wait, so it would need a skid, and the deskew control would have to stop
   popping. With the link writer first, as section 3.1 of the interface
   states, it never waits in the model, so no deskew overflow can come from
   the writer.

Replay gap
   In the same case with the link writer first, the replay read waits one
   cycle. Once the replay and a streaming link writer walk the banks in
   step, each gap in the link brings them back onto one bank and costs the
   replay a cycle, so the replay falls to the link's rate. Section 3.5 of
   the interface allows this, but the goal of 0 replay gap cycles under a
   streaming link in the design review, finding R3, cannot be met with the
   link writer first.

Window from N
   Local batch 0 has 0 primitives and software marks batch 1 lost. The
   sequencer issues the marker of batch 1 and moves ``N`` to 2. In the next
   cycle, before entry 1 is freed at the end of the marker's read cycle,
   ``MARK_LOST`` = 33 lies inside ``N..N+31`` and is accepted, so entry 1 is
   entered lost while batch 1 still owns it. A header whose skipped numbers
   reach that entry does the same. Rule 5.6 removes this.

5 Rules decided
===============

The models needed the following rules, each stated against the section of
the Iller-GPD interface that it completes. Sections 3.1 to 3.5 of the
interface hold in the models with these rules.

5.1 Credit for a batch marked ahead (3.3, 3.4)
   The block returns a batch credit for every lost batch. When a source's
   link layer receives a batch credit while none of its batches is
   outstanding, the credit belongs to its next sequence number, which was
   marked lost before it was sent. The source then skips that number, never
   sends it, and keeps 8 credits.

5.2 Flit count of a refused header (3.2, 3.4)
   A header or credit sync flit whose type and check code are right updates
   its source's flit count even when the header itself is refused. The
   count covers only flits sent before it, so nothing is returned twice.

5.3 Trailer position (2.1, 3.2)
   The flit after the ``ceil(P/256)`` payload flits of a header with a right
   check code, accepted or refused, is taken as its trailer whatever its
   type. The batch is good only if that flit has type 0xE7 and the CRC
   matches. After a header with a wrong check code the flits up to the next
   header with a right check code are discarded, uncounted, and that header
   is judged as usual. A link loss ends the batch in progress as bad, and
   the flits after it are parsed afresh.

5.4 Local header (3.2)
   A local header's type, primitive count, source fields and check code are
   checked at once, and a header that fails them is discarded. A header that
   passes waits for its entry and ring space, and is refused if its number
   is not after the last local number. A local header whose entry is free is
   always inside the window, so a local header is never discarded for being
   early.

5.5 Core reset (1.3, 3.2)
   A core reset needs a restart of the whole link, in which every source
   restarts its numbers at its die number, its flits-sent count at 0 and its
   credits at the initial amounts, with the link drained and the local
   source restarted too.

5.6 Window base (3.2, 3.3)
   The window for header acceptance, skipped numbers and ``MARK_LOST`` runs
   from the oldest batch whose entry is not yet freed, not from the
   sequencer's read position ``N``. The RTL frees the entry in the cycle in
   which the sequencer moves ``N`` past the batch, so the two bases are the
   same there, and a header in the flit register in the following cycle is
   judged against the new ``N``.

5.7 Release of a batch (3.4, 3.5)
   An entry, its ring slots and its credit pulse are released at the end of
   the SRAM cycle of the batch's last word. For a lost or bad batch that is
   the cycle its last word takes the SRAM stage, and a batch of 0
   primitives is released in the cycle the sequencer passes it. Releasing
   in the cycle the last address is issued also holds (section 3). The RTL
   releases the entry at the end of the cycle in which the sequencer
   advances and the ring slots and credit one cycle later, which is never
   earlier than the released variant allows.

5.8 Local batch complete (3.2)
   The local writer marks its batch complete when the SRAM write of its
   last flit takes place, not when the flit is accepted.

5.9 Batch of 0 primitives (3.5)
   A batch of 0 primitives may take one sequencer cycle with no word.

6 What the models leave out
===========================

The message model takes every fault and every mark on peer 1 only, sends no
payload from peers 2 and 3 or from the local source, and returns credits at
once. It assumes that a late flit arrives within eight batches of the
replay, which only its short sequence numbers need. The pipeline model
leaves out lost headers and credit sync flits, sends peer batches in
sequence order, assumes that its checker lags the sequencer by at most four
batches, and checks no throughput. Four words in the output buffer are
enough to avoid overflow, but one word per cycle with an issue decision
taken from registered state alone needs five, the three stages in flight
and two more. This follows from the stages and is not checked.

Neither model covers the deskew control, the lanes, the CRC arithmetic, the
header check code, APB timing or the crossing of ``MARK_LOST`` and
``CONTROL`` into the core domain. Batches of more than two flits, more than
two entries per source and the 16-bit wrap of the numbers are not run.

7 Running the models
====================

``make model`` runs ``make -C models``, which generates each verifier with
rumur, compiles it and runs it with a limit of 300 seconds. A model that
reports an error, runs out of time or cannot be built fails the target.
``make -C models counterexamples`` runs the variants of section 4. The
generated C, the verifiers and their logs go to ``/var/cache/iller-gpd/models``
(``BUILD``), never into the repository. rumur is the Debian package of that
name.
