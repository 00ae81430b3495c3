.. ===========================================================================
.. specification.rst  Iller-GPD units, clocks, floorplan and budgets
.. ===========================================================================

=======================
Iller-GPD specification
=======================

Iller-GPD is the receiver of one die of a four-die GPU. Each die runs the
position-only transform for every fourth batch and sends the other three dies
one visibility bit per primitive for their screen regions. Iller-GPD takes
these bitstreams from the peer dies over one 8-lane die-to-die link at 32 Gb/s
per lane, deskews the lanes into 256-bit flits, checks each batch, stores it
in sixteen SRAMs and replays the batches of all four dies in API order, 256
primitives per core cycle. The block is built in ASAP7 at a core clock of
1.125 GHz and holds about 176,000 cells.

The ports, flit formats, bank order, header acceptance, credits and registers
are given in the Iller-GPD interface and are not repeated here. Section
numbers of that document are cited as "interface 3.2" and so on.

1 Design
========

1.1 Function
------------

Batch ``b`` is computed by die ``b mod 4``. Three quarters of the batches
therefore arrive over the link from the peers, and one quarter arrives from
the local prepass on the ``loc_*`` port. A batch is a header flit, its payload
flits and, on the link only, a trailer flit with a CRC-32. The block writes
each batch into the ring of its source die and replays the batches strictly in
sequence number order on ``rep_*``. API order is sequence order, so the
consumer sees the bits of every die in one stream.

1.2 Levels
----------

The design has two levels, given in the following table. The lane partition
is hardened once and placed eight times. The top holds the partitions as hard
blocks, the sixteen SRAMs and its own logic.

==============  ===========  =======================  =================
Level           Module       Instances                Planned cells
==============  ===========  =======================  =================
Lane partition  iller_lane   u_lane0 to u_lane7       20,000 each
Top             iller_gpd    one                      16,000 of its own
==============  ===========  =======================  =================

Clock gates, clock muxes, synchronizers, Gray-coded counters and SRAMs are
used only through the wrappers ``iller_clock_gate``, ``iller_clock_mux``,
``iller_sync``, ``iller_reset_sync``, ``iller_gray_counter`` and
``gpd_sram``.

2 Lane partition
================

2.1 Units
---------

A lane turns the PHY's raw 32-bit words into 33-bit entries on the core clock
(a 32-bit word and a marker flag). Its units are listed below in data-flow
order.

=================  ===========  ================================================
Unit               Clock        Function
=================  ===========  ================================================
lane_clock         all          scan mux, clock gate, reset synchronizers
lane_gearbox       gated lane   32-to-66 gearbox and block lock
lane_descrambler   gated lane   self-synchronizing descrambler
lane_decoder       gated lane   blocks to entries, idle and bad blocks dropped
lane_prbs          gated lane   PRBS31 checker and error counters
lane_elastic       lane, core   dual-clock FIFO of 16 entries of 33 bits
lane_deskew        core         ``DESKEW_DEPTH`` entries of 33 bits
lane_registers     APB          lane registers and the ``reg_*`` bus
=================  ===========  ================================================

2.2 Lane pipeline
-----------------

The gearbox collects 66-bit blocks from the 32-bit words and moves the block
boundary by one bit on request from the block lock. Block lock follows IEEE
802.3 clause 49. A lane hunting for lock slips one bit on every bad sync
header and declares lock after 64 good headers in a row. A locked lane drops
lock and hunts again after 16 bad headers within 64 blocks.

The descrambler applies x^58 + x^39 + 1 to the 64-bit payload in the order
in which the bits were sent. It is self-synchronizing, so its output is
correct from the 59th bit after lock.

The decoder turns a data block into two data entries, payload bits 31:0
first, and a marker block into one marker entry that holds payload bits 31:0
(type, lane number and marker count). Idle blocks are dropped. Other control
blocks and bad sync headers of a locked lane are dropped and counted in
``BAD_BLOCKS``. Entries are pushed only while the lane is in block lock. A
block arrives at most every second lane cycle, so a staging register of two
entries pushes at most one entry per lane cycle into the elastic buffer.

The PRBS checker works on the raw 32-bit word while PRBS mode is set in
``LANE_CONTROL``. It predicts each bit of x^31 + x^28 + 1 from the bits
received before it, so it locks to any phase of the sequence. It reports PRBS
lock after 32 error-free words, and any error clears it. Errors are counted
from the third word after PRBS mode is applied, before lock as well. Bit
errors go through a saturating accumulator of 255 counts that drains one
count per lane cycle, because a Gray-coded counter may move only one step
per source cycle. ``PRBS_ERROR_BITS`` therefore falls short when bit errors
arrive faster than one per lane cycle.

2.3 Elastic buffer
------------------

The elastic buffer carries entries from the lane clock into the core clock.
It follows the dual-clock FIFO of the reference document on the dual-clock
FIFO with Gray-coded pointers and clock gating, section "A working FIFO": 16
entries, 5-bit Gray-coded pointers, a two-flop synchronizer for each pointer
and full and empty flags taken from the synchronized pointers. The flip-flops
use synchronous reset, unlike the reference design.

The write side runs on the gated lane clock. The read-pointer synchronizer on
the lane side and the enable synchronizer of the clock gate stay on the
ungated lane clock, as the section "A clock gate that never wakes up" of the
same document shows, so the copy of the read pointer stays current while the
gate is closed. The core side pops whenever the buffer is not empty and
pushes the entry into the deskew buffer.

A lane fills the buffer at 0.97 entries per ns on average and 1 entry per ns
at most, and the core side drains it at 1.125 entries per ns. The write side
therefore sees at most about 7 entries, about 4 that wait for the write
pointer to reach the core side and 3 more whose pops have not yet reached
the lane side. Sixteen entries leave more than twice that.

2.4 Deskew buffer
-----------------

The deskew buffer is a FIFO of ``DESKEW_DEPTH`` entries of flip-flops on the
core clock. The top pops it through ``dsk_pop`` and searches for markers
through ``dsk_align``, as interface 4.1 gives. Every ``dsk_*`` output comes
from a flip-flop and every input is captured in a flip-flop, so the top's
wires get most of the period. An entry that reaches a full buffer is dropped
and sets the sticky overflow bit of ``LANE_STATUS``. While the lane's
``dsk_locked`` is low the buffer is emptied (entries and ``dsk_count``) and
takes no entry, so after a lane reset, a disable or a loss of block lock it
delivers only words that arrived after the lane locked again. The buffer is
also emptied by the top's search restart (section 3.2).

``DESKEW_DEPTH`` is the sizing parameter of the lane. The accepted range is 24
to 48 (section 8.3), and the value is chosen at the first synthesis to bring
the lane nearest 20,000 cells. At the first synthesis the lane had 10,099,
11,282 and 13,738 cells at depths 24, 32 and 48, so the depth is 48 and the
lane stays below its planned size. Throughput does not depend on it.

2.5 Registers and clock unit
----------------------------

``lane_registers`` answers the register bus of interface 4.2 on the APB
clock. ``LANE_CONTROL`` is held in the APB domain, and its enable and PRBS
mode bits are copied into the lane domain by request and acknowledgement.
Only the lane domain's own reset clears that copy. The lane reset request
travels on the same handshake. The lane half of the handshake is held in
reset while the APB domain is in reset, so a request left over from before an
APB reset is never applied, whatever order the resets end in. The counters of ``LANE_STATUS`` and the PRBS
counters cross into the APB domain through ``iller_gray_counter``, and the
status bits cross as levels through ``iller_sync``. ``dsk_locked`` is the lane
status "enabled, out of reset and in block lock", synchronized to the core
clock.

``lane_clock`` holds the scan mux at the ``lane_rclk`` pin, the clock gate of
a disabled lane and the lane's reset synchronizers. The gate is closed when
the applied lane enable is 0. It is forced open in shift mode and held open
while the lane half of a crossing is in reset. A disabled lane's datapath is
held in reset, so it hunts for block lock afresh when it is enabled.

3 Top
=====

3.1 Units
---------

The top forms flits, checks them, stores them and replays them. Its units are
listed below.

==================  ================================================================
Unit                Function
==================  ================================================================
gpd_deskew          alignment, pops of all lanes together, flit register
gpd_crc             CRC-32 of every link batch, checked against its trailer
gpd_link_writer     parses link flits, writes the source's ring, updates the table
gpd_local_writer    takes local header and payload flits into the local ring
gpd_batch_table     32 entries, indexed by sequence number modulo 32
gpd_sequencer       replay in sequence order, fixed read latency, output buffer
gpd_memory          four banks of four SRAMs, one operation per bank per cycle
gpd_apb             APB3 slave, global registers, ``reg_*`` to the lanes
gpd_clock           core and APB scan muxes, reset synchronizers
==================  ================================================================

3.2 Deskew control and alignment
--------------------------------

In normal operation the deskew control pops all eight lanes together in every
cycle in which every lane holds a word. It cannot wait for a head word to be
seen before it pops the next, because the pop and the popped word each cross
a register at the partition boundary and one more in the top. It therefore
pops against each lane's ``dsk_count`` as registered in the top, less the pops
still in flight. A pop reaches the registered count three cycles after it
leaves the top, so up to three pops are in flight. The popped words of all
lanes arrive in the same cycle and pass through the lane-bus register into
the flit register (latency cycles 1 and 2 of section 8.4).

Alignment starts after a core reset and after every link loss. The control
raises ``dsk_align`` on all lanes, and each lane drops entries until a marker
is at its head and then reports ``dsk_aligned``. When all eight report, the
control lowers ``dsk_align`` and resumes pops, and the first set popped is the
set of markers. If some lane has reported and not all eight have done so
within ``ALIGN_TIMEOUT`` core cycles, the control pulses ``dsk_pop`` for one
cycle while ``dsk_align`` is high. This restart empties the deskew buffer of
every lane, entries and ``dsk_count``, and the search starts again. The
words dropped all precede the next marker set, so every lane starts the new
search with none of the words that it took behind a marker while the search
waited, and the next marker set reaches the heads with the lanes' own skew.

``ALIGN_TIMEOUT`` is ``DESKEW_DEPTH`` + 8 core cycles, 56 at the chosen
depth of 48. It must outlast the tolerated skew plus the pop round trip. A
late lane's marker arrives at most 42 cycles after the first at the
tolerated skew of 36 words and 0.862 words per cycle, and the round trip
adds about four. A lane that holds a marker fills its buffer in about 55
cycles, so it may overflow before the timeout ends. That sets its sticky
overflow bit and drops only words that the restart empties anyway.

Every popped set is checked. The marker flags of all eight entries must be
equal. A marker set must have type 0x4B in bits 7:0 of every word, lane number
``n`` in bits 15:8 of lane ``n`` and the same marker count in bits 31:16 of all
lanes. Marker sets are dropped after the check and form no flit. A data set
becomes a flit in the flit register. A failed check, or ``dsk_locked`` falling
on any lane while the link is up, is a link loss. The link goes down, the
loss is counted in ``LINK_LOSSES`` and alignment starts again. A failed check
of the marker set that ends an alignment restarts the search and is not
counted. The words of a partial set never reach the flit register.

Markers are sent at least every 64 and at most every 16,384 blocks
(interface 2.3). Alignment normally completes at the first marker after the
search starts, and each restart costs one marker spacing more.

3.3 CRC
-------

``gpd_crc`` computes the CRC-32 of interface 2.1 over the header and payload
flits of each link batch, 256 bits per cycle, and compares it with the
trailer. The data term of each flit is computed a cycle ahead from the
lane-bus register, so only the 32-bit state feeds back within one cycle. The
compare result is registered in latency cycle 3.

3.4 Writers
-----------

The link writer takes every flit that the deskew control forms, in the cycle
in which it arrives. The link has no backpressure, so the link writer never
waits. Outside a batch it expects a header (type 0xB5) or a credit sync flit
(type 0xC5). A header that passes the acceptance rules of interface 3.2 opens
the entry of its sequence number, and the payload flits that follow are
written into consecutive slots of the source's ring. The flit after the
``ceil(P/256)`` payload flits is taken as the trailer whatever its type, and
the batch is good only if that flit has type 0xE7 and its CRC matches. A
header with a right check code that is refused is followed in the same way,
and its payload and trailer are discarded. A header with a wrong check code
is discarded and counted, and its primitive count is not used. The writer
discards the flits after it, uncounted, up to the next header whose check
code is right, and judges that header as usual. The writer starts in this
state after a core reset. After a link loss the flits that follow are parsed
afresh, and strays among them count as header errors. The writer also takes
``MARK_LOST`` requests between two flits (interface 3.3) and keeps each
peer's running count of flits stored or returned for the credits
(interface 3.4).

The local writer takes header and payload flits from ``loc_*``. It checks a
header's type, primitive count, source fields and check code at once and
discards a header that fails them. A header that passes waits, with
``loc_ready`` low, until its entry is free and the local ring has room for
its payload, and is refused if its number is not after the last local
number. A local header whose entry is free always lies in the window, so a
local header is never refused for being early. The writer also holds
``loc_ready`` low at a payload flit while its bank is taken by a
higher-priority request. A local batch is complete with its last payload
flit, or with its header when it has no primitives.

3.5 Batch table
---------------

The batch table has 32 entries. Batch ``b`` uses entry ``b mod 32``, which
belongs to source ``b mod 4``, so each source owns eight entries. An entry
holds the state of its batch (free, open, complete, bad or lost), its
primitive count and its first ring slot. A header sets the entry open, the
trailer with a matching CRC sets it complete, and a CRC mismatch or a cut
sets it bad. A skipped or marked number sets it lost. The replay frees it.

3.6 Sequencer
-------------

The sequencer replays batch ``N``, the next in sequence order, as interface
3.5 gives. It looks up the entries of ``N`` and ``N+1`` together, so it moves
from the last flit of one batch to the first flit of the next with no gap. It
sends one read address per cycle into a fixed read pipeline (address
register, SRAM, bank read register, output register). Its output buffer has
room for every read in flight, and a read is started only while that room
exists, so ``rep_ready`` may fall in any cycle without loss. Words of all ones
for a bad or lost batch pass through the same pipeline without an SRAM
access, so they never wait for a bank.

A latency monitor records the replay latency of section 8.4 for ``LATENCY``
(interface 5.2). It counts from the cycle in which the trailer is in the flit
register, which is cycle 2.

3.7 Memory
----------

The memory holds 1,024 flits in sixteen ``fakeram_256x64`` macros of 256 rows
of 64 bits. Four macros side by side form one bank of 256 rows of 256 bits,
and there are four banks. Each source die has a ring of 256 flit slots. Slot
``s`` of the ring of source ``k`` is at bank ``s mod 4``, row
``64k + s/4``, so a writer or the replay walking a ring visits the banks in
turn. The map is given in the following table.

======  ============  ====================
Ring    Source die    Rows in every bank
======  ============  ====================
0       die 0         0 to 63
1       die 1         64 to 127
2       die 2         128 to 191
3       die 3         192 to 255
======  ============  ====================

The ring of the local die is the one of its die number. A batch holds at most
256 payload flits (65,536 primitives), which is one whole ring. Each bank does
one read or one write per cycle. Requests that meet on one bank are served in
the order of interface 3.1: the link writer, then the replay, then the local
writer. The SRAMs are enabled only for a real access.

3.8 APB block and clock unit
----------------------------

``gpd_apb`` is an APB3 slave on ``apb_clk``. It answers global registers with
no wait state and forwards lane register accesses over ``reg_*`` (interface
4.2 and 5). ``CONTROL`` and ``MARK_LOST`` reach the core domain by request and
acknowledgement. The status counters cross from the core domain through
``iller_gray_counter``. ``NEXT_SEQUENCE`` is a Gray-coded copy of ``N``, and
``LATENCY`` crosses by a snapshot handshake.

``gpd_clock`` holds the scan muxes of ``core_clk`` and ``apb_clk`` and the
synchronizers of ``core_rst_n`` and ``apb_rst_n``. The partitions receive the
muxed clocks and the synchronized resets.

4 Ordering and credits
======================

4.1 Ordering
------------

The replay follows sequence numbers only. ``N`` starts at 0 after a core
reset and moves on by one when batch ``N`` has been replayed, whether it was
complete, bad or lost. A batch is replayed only when its entry is complete,
bad or lost, so the replay never reads a slot that a writer may still write.
The replay window runs from ``N`` to ``N+31``, and every number inside it has
its own entry. Headers outside the window, or not after their source's last
accepted number, are discarded (interface 3.2). A number that a source skips
becomes a lost batch, so a lost header never stops the replay.

On each bank the link writer goes first because the link cannot wait. The
replay goes second and may lose a cycle to a link write on its bank, as the
requirements allow. The local writer goes last and waits through
``loc_ready``. While the link streams, the replay can trail the link writer
bank by bank and then advances at the link's flit rate, about 297 cycles for
a batch of 256 flits. These cycles are not replay gaps, because a write holds
the bank.

4.2 Credits
-----------

Each peer may have eight batches and 256 payload flits outstanding, which is
its eight entries and its whole ring. After a core reset the block assumes
that every peer holds all of these credits (interface 1.3). Replayed peer
batches return one batch credit and their flits on ``crd_*``, and a lost batch
returns its batch credit alone. Flits that a link loss swallowed with their
header are returned from the running flits sent count of the next header or
credit sync flit of that peer (interface 3.4). A peer that is short of credit
sends a credit sync flit, which uses no credit, so lost flit credits come back
even when the peer cannot send another batch. A header or credit sync flit
whose type and check code are right updates its source's flit count even
when the header itself is refused, because its count covers only flits sent
before it. The local die takes no credit. Its writer waits for a free entry
and ring room instead.

A batch that software marks lost before its source has sent it returns a
batch credit while the source has no batch outstanding. The source's link
layer takes such a credit as notice that its next sequence number was marked
lost, skips that number and keeps its eight credits. The block returns the
credit as for any lost batch. Without this rule a source could hold up to 16
batch credits.

The block relies on the peers to keep to their credits. A link header whose
payload would not fit in the free part of its source's ring is discarded as
a header error, so an overrun never overwrites a stored batch.

4.3 Protocol model results
--------------------------

The ordering and credit rules of this section and of interface 3 were
model-checked in Murphi (``make model``) with a model of the messages
between the peers, the writers, the batch table, the credits and the
sequencer. It runs at a reduced size: 8 entries (2 per source), 2 batch and
2 flit credits per peer, a ring of 2 flits per source, 0 or 1 payload flit
per batch and sequence numbers modulo 32. Peer 1 takes every link fault and
every ``MARK_LOST``, peers 2 and 3 send clean batches without payload, and
credits reach a peer at once. With the rules of sections 3.4 and 4.2 the
model holds ownership, data, order, credit conservation and freedom from
deadlock, and every credit of the faulty peer comes home even when it sends
no further batch. It showed the following cases, each of which the
testbench repeats.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``MARK_LOST`` for a batch its source has not yet sent
     - The source would hold nine batch credits. The rule of section 4.2
       settles it.
   * - A header lost, the next one eight above the last
     - The architecture's rule of exactly four above the last stops the
       replay for good. The rule of interface 3.2 enters the number lost.
   * - Core reset alone after a header was lost
     - The next header returns one flit credit above the initial 256.
   * - Core reset alone with a drained link
     - The local batch 0 is replayed twice, or the replay waits for ever,
       and peer headers far from 0 lie outside the window (section 6.5).

The model of the sequencer pipeline, cycle by cycle, was not finished when
this section was written, and its results are not included.

5 Error policy
==============

Every error leaves the replay running in sequence order. The events and the
actions taken are given in the following table, with the counter and the
``IRQ_STATUS`` bit of interface 5.2.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Event
     - Action
     - Counter, IRQ bit
   * - CRC mismatch at the trailer
     - The batch is bad and is replayed as ``ceil(P/256)`` words of all ones,
       so every primitive is drawn and only the culling is lost.
     - ``CRC_ERRORS``, bit 0
   * - Flit at the trailer position that is not a trailer
     - The flit is taken as the trailer, and the batch is bad as above.
     - ``CRC_ERRORS``, bit 0
   * - Link loss (lock loss or failed set check)
     - The open batch is cut short and is bad. Alignment starts again, and
       stray payload or trailer flits after it are discarded.
     - ``LINK_LOSSES``, bit 2, and ``HEADER_ERRORS``, bit 3, for the strays
   * - Header with a wrong check code, source or number
     - The header and its payload are discarded. After a wrong check code
       the flits up to the next header with a right check code are
       discarded and not counted.
     - ``HEADER_ERRORS``, bit 3
   * - Flit of another type outside a batch
     - The flit is discarded.
     - ``HEADER_ERRORS``, bit 3
   * - Skipped sequence number or accepted ``MARK_LOST``
     - The batch is lost and is replayed as one word of all ones with
       ``rep_lost`` high.
     - ``LOST_BATCHES``, bit 1
   * - Local header that fails interface 3.2
     - The header is discarded. Local flits are then discarded, uncounted,
       up to the next header with the die's source fields and a right check
       code, which is judged as usual.
     - ``HEADER_ERRORS``, bit 3
   * - Bad sync header or unknown control block
     - The block is dropped. Sixteen bad headers within 64 blocks drop lock.
     - ``BAD_BLOCKS`` of the lane
   * - Entry reaching a full deskew buffer
     - The entry is dropped. That lane runs one word ahead, so the flits
       are misaligned until the next marker set fails its check and the link
       realigns.
     - ``LANE_STATUS`` bit 5

A batch that a link loss cuts short is counted once as a link loss and not as
a CRC error. After a link loss whose source sends nothing more, software can
mark the next sequence number lost through ``MARK_LOST`` so that the replay
goes on (interface 3.3).

6 Clocks, modes and resets
==========================

6.1 Clocks
----------

The block has four clocks, all asynchronous to each other. They are given in
the following table with the names used in the constraints.

=====================  =======================  ============  ===========================
Clock                  Constraint name          Period        Source
=====================  =======================  ============  ===========================
lane recovered clock   lane_rclk_0 to _7        999.7 ps      PHY, 1.000 GHz ±300 ppm
core clock             core_clk                 888.9 ps      die clock generator
APB clock              apb_clk                  10 ns         chip control fabric
scan clock             scan_clk                 10 ns         tester, shift mode only
=====================  =======================  ============  ===========================

The lane period in the constraints is the fast end of the ±300 ppm range.
Inside the partition the lane clock is named ``lane_rclk``.

6.2 Modes
---------

The block has two modes. In the functional mode ``func``, ``scan_mode`` and
``scan_en`` are 0. In the shift mode ``shift``, both are 1. A mux at each clock
root then selects ``scan_clk``, every flip-flop is clocked by it, the clock
gates are forced open and the synchronized resets are held inactive. The core
and APB muxes are in the top, where those clocks enter. The lane mux is inside
the partition at its ``lane_rclk`` pin, so the partition has its own
``scan_clk`` pin, and its ``core_clk`` and ``apb_clk`` pins also carry
``scan_clk`` in shift mode.

There are 18 scan chains. Chains 0 to 15 are the two chains of each partition,
chain 0 of a lane holding its lane-clock flip-flops and chain 1 its core and
APB ones. Chains 16 and 17 are the top's own. The core and APB flip-flops of
one level get ``scan_clk`` through muxes at opposite ends of the outline, and
the core flip-flops see it about 200 ps later at the fast corner, after the
whole core tree. A shift step from an APB flip-flop into a core flip-flop
would miss hold, so a chain that holds both takes all core flip-flops first,
then one lockup latch, then all APB flip-flops. Shift mode is timed flat at
the fast corner from the first top placement.

Chain 1 of each partition starts at a core flip-flop, which takes
``scan_clk`` through the top's core tree and the partition's own, while the
shift constraints refer the tester's window at ``scan_in`` (held 0 ps after
the clock) to the mean ``scan_clk`` arrival. At FF partition 0's core
flip-flops take the clock 66 ps after that mean, and run top-route-7 missed
hold flat by 11.2 ps from ``scan_in[1]`` to partition 0 (and by less to
partitions 1 and 3). The partition's timing view carries no arc at its
``scan_in`` pins, so only flat timing sees these paths. The top's final ECO
stage therefore delays each partition's chain-1 input by three BUFx2, about
30 ps at FF, placed just outside the partition pin, which the tester's 4 ns
window easily allows. Chain 0 starts at a lane flip-flop clocked from the
partition's ``lane_rclk`` pin and gets no delay.

In shift mode only the scan inputs of the flip-flops are used. The library's
scan flip-flop keeps one setup and one hold arc on its data input that has no
condition on the scan enable, so case analysis cannot disable it, although the
flip-flop's next state does not depend on the data input while the scan enable
is high. The shift constraints of both levels therefore take every scan
flip-flop's data input out of timing. Without that, the functional crossings
between the lane and core halves of a partition, which see ``scan_clk``
about 300 ps apart, would need hold buffers that slow the same paths in the
functional mode. ``make scan-d-proof`` shows from the library and the final
netlists that the next state ignores the data input and that the scan enable
is 1 at every scan flip-flop in this mode.

In the functional mode the scan inputs carry no data. The partition's
functional constraints hold its ``scan_in`` ports at 0, so its timing view
has no arc at those pins, and the top's functional constraints take every
path from its own ``scan_in`` ports out of timing with a false path. A false
path, unlike case analysis, leaves those nets to the resizer, which repairs
them for shift mode. Up to run top-route-10 the top timed them against the
chain's clock, which flat timing alone saw across the partition pin, and
which missed setup at SS by 17.9 ps. ``make scan-d-proof`` also shows that
each ``scan_in`` port reaches only scan inputs of scan flip-flops, that their
scan enable is 0 in this mode, and that the next state then ignores the scan
input.

6.3 Crossings
-------------

The crossings between clock domains are given in the following table. Every
Gray-coded crossing must reach the first synchronizer flip-flop within
450 ps of the launching flip-flop, with at most 100 ps of skew between its
bits at the slow and fast corners. The constraints bound each at 200 ps, and
the flow places each Gray register beside its first synchronizer stage after
global placement, so that the bit-to-bit skew stays small by construction.

============================  ===========  ==========  ==============================
Crossing                      From         To          Scheme
============================  ===========  ==========  ==============================
elastic write pointer         lane         core        Gray, two flops
elastic read pointer          core         lane        Gray, two flops
PRBS and bad block counters   lane         APB         Gray, two flops
top status counters           core         APB         Gray, two flops
``NEXT_SEQUENCE``             core         APB         Gray, two flops
``LATENCY``                   core         APB         snapshot, request and
                                                       acknowledgement
lane enable, PRBS mode,       APB          lane        request and acknowledgement,
lane reset request                                     ungated lane clock
die number, ``MARK_LOST``     APB          core        request and acknowledgement
lane status bits              lane         APB, core   level, two flops
each reset                    port         its domain  reset synchronizer
============================  ===========  ==========  ==============================

6.4 Resets
----------

Each domain has its own reset input, asserted asynchronously and released
through a two-flop synchronizer on the ungated clock of that domain. The
flip-flops behind the synchronizers use synchronous reset, because ASAP7 has
no scan flip-flop with an asynchronous reset. No port accepts a transfer
while the logic behind it is in reset. ``loc_ready`` and ``rep_valid`` stay low
during a core reset and in the first cycle after it (interface 1.2).

A reset of either side of an elastic buffer or of a Gray-coded counter
crossing also resets the other side's half of it. ``NEXT_SEQUENCE`` is the one
exception, because its core half is ``N`` itself. An APB reset clears only
its APB half, which reads ``N`` again within four APB cycles. The core half of
an elastic buffer stays in reset until a synchronized acknowledgement shows
that the lane half has been reset, so a gated or stopped lane reads as empty.
The lane clock gate is held open while the lane half is in reset, so the
synchronous resets see clock edges. The lane half is held in reset for 16
lane cycles after the last of its sources (``lane_rst_n``, the core reset
and a reset requested through ``LANE_CONTROL``), so an ``apb_clk`` edge falls
at least 3 ns inside it and the APB halves of the lane counters are reset
with their lane halves.

In shift mode the partition's lane reset synchronizer is clocked by
``scan_clk`` at the partition pin, and the top's shift constraints give each
``lane_rst_n`` port the tester's window (held 0 ps after the clock), so the
release of the reset is timed flat as a removal check at the synchronizer's
two stages. The partition's own constraints take that check out (its two
stages settle the release) and its timing view has no arc for it, so only
flat timing sees it. The top's final ECO stage therefore gives each of the
eight ``lane_rst_n`` nets the same delay, at least five BUFx2 and at least
55 ps at FF, which the functional bound of 999.7 ps on the port easily
allows. The partition pin lies on the partition's north edge, where no row
stands between it and the die's edge, so the cell that drives it sits
south of the partition and its wire runs around it. The delay buffers
stand beside that cell and feed its input, so that the cell that the flow
sized for the wire keeps driving it and the pin stays under the partition
view's 250 ps.

The minimum length of each reset is given in the following table. Each
covers, with margin, the synchronizers, the opened clock gate and the
handshakes that the reset must clear.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum length
     - What it must clear
   * - ``core_rst_n``
     - 32 cycles of ``core_clk`` (28.4 ns)
     - Its synchronizer (2 cycles), the way into each lane domain through two
       lane flops and the opened gate (about 4 core cycles), the lane half of
       the elastic buffer (1 lane cycle) and the acknowledgement back through
       two core flops (2 cycles), about 10 cycles in all.
   * - ``apb_rst_n``
     - 8 cycles of ``apb_clk`` (80 ns)
     - Its synchronizer (2 cycles), the lane register blocks, and the core
       and lane halves of the counter crossings through their own
       synchronizers (a few ns), about 4 cycles in all.
   * - ``lane_rst_n[n]``
     - 16 cycles of ``lane_rclk[n]`` (16 ns)
     - Its synchronizer (2 cycles), the opened gate (2 cycles), the lane
       pipeline and the core half of the elastic buffer with its
       acknowledgement (about 3 lane cycles), about 7 cycles in all.

A reset of one domain alone has the following effect.

Core reset alone
   Every core flip-flop of the top and of the partitions is cleared, with the
   deskew buffers, the batch table (all entries free), the ring pointers and
   the credits. ``N`` is 0, the last number of source ``k`` is ``k - 4``, and
   each peer is assumed to hold its full credit (interface 1.3, 3.2). The lane
   half of every elastic buffer and the lane pipeline before it are reset
   too, so every lane hunts for block lock again, and the core half reads
   empty until its acknowledgement returns. A stopped lane clock therefore holds
   the core half in reset, whatever the reset's length, until the clock runs
   again. The link then aligns again. The core copy of ``CONTROL`` returns
   to 0, and ``CONTROL`` reads back that value, so software writes ``CONTROL``
   again before traffic resumes. A ``CONTROL`` or ``MARK_LOST`` request that
   the core has not acknowledged when the reset arrives is lost, and its
   pending bit in ``STATUS`` clears. A ``CONTROL`` or ``MARK_LOST`` write made
   while the core is in reset stays pending and is carried out when the core
   leaves reset. The counters of the top read 0, because the APB halves of
   their crossings are reset with the core halves. The lane counters read 0
   as well, because the lane halves are reset. ``LANE_CONTROL`` keeps its
   value in every lane.

APB reset alone
   The APB registers return to their reset values and ``apb_irq`` falls. An
   APB access in progress is lost, and a ``CONTROL`` or ``MARK_LOST`` request
   in progress is either completed by the core or lost. No core or lane
   configuration changes. The core copy of ``CONTROL`` and the lane copies of
   ``LANE_CONTROL`` keep their values. ``CONTROL`` reads back the die number
   that the core applies, so it keeps its value, while ``LANE_CONTROL`` reads
   its reset value over APB until it is written again. ``LANE_STATUS`` bit 1
   shows the enable that a lane applies. The event counters read 0, and
   traffic and replay are unchanged. An APB reset clears only the APB copy of
   ``LATENCY``, which reads the core's figures again within four APB cycles.
   ``LANE_STATUS`` may read 0 in a transfer begun within two APB cycles after
   ``apb_rst_n`` rises, until its synchronizers refill.

Lane reset alone
   That lane loses block lock and ``dsk_locked`` falls, so the link goes down
   and the loss is counted. The batch being received is cut short and is
   replayed as all ones. Both halves of the lane's elastic buffer are reset,
   the lane's deskew buffer is emptied, and the lane's counters read 0.
   The lane copy of ``LANE_CONTROL`` returns to its reset value (lane
   enabled, PRBS mode off), so software writes ``LANE_CONTROL`` again if the
   lane was disabled. Alignment starts again once the lane locks. A lane reset
   requested through ``LANE_CONTROL`` has the same effect, except that the
   lane copy of ``LANE_CONTROL`` takes bits 1:0 of the write that requested
   it.

The resets may be asserted together, in any order and in any cycle of a
transfer between clocks. Each must be held for its minimum length, and the
handshakes of this section make every release order safe.

6.5 Core reset while the peers run
----------------------------------

This case is open. After a core reset alone the block restarts at sequence 0
with full credits assumed, while running peers continue from their own
sequence numbers and credit counts. Their headers then lie outside the
window and are discarded, and their outstanding credits are never returned.
Rejoining running peers needs a restart of the link layer and of the peers,
which lies outside this block. The protocol model shows that such a restart
must drain the link, and that every source must restart its sequence
numbers at its die number, its flits sent count at 0 and its credits at the
initial amounts. The local source restarts with it.

7 Floorplan and clocking
========================

7.1 Floorplan
-------------

The outline is a rectangle about three times as wide as it is tall, about 510
by 170 um at the first estimate. The outlines reached at the RTL freeze are
fixed in the floorplans: 520.99 x 177.12 um for the top (core 516.67 x 172.80
um) and 56.05 x 68.58 um for the partition (core 53.89 x 66.42 um). A later
change of cell area leaves them in place and changes the utilization. The eight partitions sit abreast along the
north edge, lane 0 at the west, with channels of at most 10 um between them.
Their PHY pins face north in the pin order of the lane partition's hand-off,
and the lane ports of the top lie straight above them. The ``dsk_*`` pins are
at the middle of each partition's south edge, and the ``core_clk`` pin is at
the same place on every partition.

The SRAMs form a row along the south edge, bank 0 at the west. The pins of
``fakeram_256x64`` all lie on its left edge on M4, so each bank is two facing
pairs, one macro of a pair mirrored across a common pin channel. The top
logic fills the band between the partitions and the SRAM row. The deskew
control, flit register and CRC sit at the middle of the band's north side,
under the centre of the partition row. The writers, table and sequencer sit
below them, and the APB block at the west. The bank read registers and the
output buffer sit near the middle of the south edge, next to the ``rep_*`` and
``loc_*`` pins. The sketch below shows the arrangement.

::

    north: PHY
   +------+------+------+------+------+------+------+------+
   |lane 0|lane 1|lane 2|lane 3|lane 4|lane 5|lane 6|lane 7|   57 x 70 um each
   +------+------+------+------+------+------+------+------+
   |          deskew, flit register, CRC (centre)          |
   |       writers, batch table, sequencer, APB (west)     |   top logic
   | bank 0 pairs | bank 1 pairs | clk | bank 2 | bank 3   |   SRAM row
   +-------------------------------------------------------+
    south: replay, local, credit ports, core_clk at centre
    west: APB, resets, test

The ports are placed as follows.

======================================================  ======================
Ports                                                   Edge
======================================================  ======================
``lane_rclk``, ``lane_rst_n``, ``lane_rxd``             north, above each lane
``core_clk``                                            middle of the south
``rep_*``, ``loc_*``, ``crd_*``                         south
``apb_*``, ``core_rst_n``, ``scan_*``                   west
======================================================  ======================

7.2 Clock trees
---------------

``core_clk`` enters at the middle of the south edge. Its tree is a trunk from
the pin to the middle of the band, a balanced tree to the eight partitions'
``core_clk`` pins, shortened by the partition's own insertion delay, and local
trees for the top's flip-flops and SRAMs. The SRAM clock pins are taken off
the register tree and get a tree of their own from the mux, with one buffer
beside each SRAM, brought about 20 ps ahead of the registers' middle, so the
SRAM row does not unbalance the register tree. The insertion delay is at most
600 ps and the skew at most 100 ps across all partitions and the top. The
registers on port paths stay within 5 % of the period (44.4 ps) of their mean
arrival. After routing, the ECO stage rebuilds each branch that has a leaf
more than 30 ps after the mean on the extracted wires: the leaves under the
branch's parent are split into groups along the edge and each branch buffer
moves to its group. In run top-route-5 this left the south edge's replay
registers 85.7 ps after the mean at SS, since the long wire from the branch
to its leaves only moved up a level, to the 66 um between the easternmost
branch and its parent. The final ECO stage gives a branch that stands more
than 45 um from its parent a parent of its own, a buffer on the
grandparent's net halfway to the branch, so that the branch keeps its
number of stages with two half-length wires; it also gives a register more
than 60 um from its leaf buffer a buffer halfway along that wire. The tree
builder placing such a branch among its leaves at the tree stage remains
the better fix for a later full run.

``scan_clk`` reaches the top's clock muxes and the partitions' ``scan_clk``
pins through a chain of large buffers along the partition row, one beside
each partition pin, built at placement and kept from later repair. In
functional mode it is a quiet input, and buffered as data its wire made the
top's registers about 0.24 ns later in shift mode than the partitions' scan
outputs, which are timed against the top's mean arrival.

Each lane clock enters the partition at its north pin and is built inside the
partition, with an insertion delay of at most 350 ps from the pin and a skew
of at most 80 ps. The lane input capture registers sit near the pins, with
hold buffers on the 32 data inputs, because the inputs are held only 40 ps
against that insertion. ``apb_clk`` and ``scan_clk`` enter at the west edge.

7.3 Routing and power
---------------------

Partitions route on M1 to M6 and the top on M1 to M7. A third of the M7 tracks,
spread evenly over the whole outline, is kept free for the chip's cross-die
fabric. Power is on M8 and M9 at the top, and each partition has its power
pins on M6, joined from the top's grid. The drops of the two levels add, so
the static IR drop limit of 2.5 % is divided into 0.5 % inside a partition
and 2.0 % at the top, with 3 mW for each SRAM. The partition's share follows
its measured drop of 0.34 % (run lane-route-3), and the top's grid must meet
its 2.0 % on its own.

The top's routed database passes through three ECO stages. The ECO stage
repairs the extracted layout and routes only the nets that it changed; the
final ECO stage repairs the ECO's routed database against its own
extraction and again routes only the nets that it changed; and a last stage (``5_4_eco``) swaps
cells to another flavour of the same cell on the final ECO's extraction.
The final ECO also takes each buffer that drives a partition input alone
one size up at a time until the pin's transition is under 90 % of the
partition view's 250 ps, and it routes again, with the nets that it
changed, every net whose kept wire overlaps a pin of its own net at a
gcell line, since the detailed router stops on such a pin when a worker's
box edge falls on that line (DRT-1231). The three flavours of an ASAP7
cell have the same outline and pins, so the last stage moves no cell and
no wire. In a session with the functional constraints it first takes the
leaf and then the branch buffer of each core flip-flop more than 30 ps
after the mean clock arrival at SS to a faster flavour, for port skew;
takes each buffer of the APB tree that drives the partitions' ``apb_clk``
pins alone to the faster flavour, for hold from the top's APB registers
into the partitions, which the partition's timing view hides from the
top's flow; and swaps each driver whose extracted slew lies within 16 ps of the 320 ps
limit to the SLVT flavour, since the final ECO's route can move wires that
it did not change. It then takes each endpoint under 5 ps of setup slack
at SS, tries each combinational cell of its worst path in the next faster
flavour, keeps the swap that gains the endpoint the most, and repeats
until the endpoint reaches 5 ps or no swap gains; a swap that leaves the
worst functional hold at FF through the cell under 10 ps, and lower than
before, is undone. These setup swaps exist because the final ECO's repair
reads the nets that it changes from the placement, and their route can
read worse. In a second session with the shift constraints, each output
port whose hold slack at FF lies under 14 ps has the buffers that carry
its path alone swapped to a slower flavour until it reaches 14 ps, each
step taking the swap that gains the most hold at FF for each picosecond of
delay at SS, and no further than leaves 5 ps of the port's functional
setup slack at SS, since the same buffers carry the port's functional
path. The target of 14 ps leaves room for the flow's extraction reading
more hold slack at an output than sign-off's.

The SRAM row draws over half of the top's power. Over it the top's grid has
M7 straps in every free stretch between the fabric stripes, 9.6 um apart,
and M8 and M9 straps in pairs every 10.8 um, and each rail has a bump every
21.6 um.

8 Sizes and margins
===================

8.1 Cells and areas
-------------------

The figures in the following table are those of synthesis, which replace
the plan's estimates. The top's utilization is the area of the partitions,
the SRAMs and the top's own cells over the core area, and the outlines are
those of the RTL freeze (section 7.1).

==========================  ==========  ============  ===========  =========================
Item                        Cells       Cell area     Utilization  Outline
==========================  ==========  ============  ===========  =========================
lane partition, each        13,743      1,946 um²     57.7 %       3,844 um², 56.05 x 68.58 um
top logic                   30,784      4,057 um²
SRAM, each of 16                        702 um²                    16.72 x 42.0 um
top level, whole            140,728                   51.8 %       92,278 um², 520.99 x 177.12 um
==========================  ==========  ============  ===========  =========================

The lane holds 13,743 cells at ``DESKEW_DEPTH`` = 48, the largest depth that
section 8.3 accepts, so no accepted depth brings it nearer the plan's 20,000.
The top's own logic holds 30,784 cells against the plan's 16,000. The whole
design therefore holds about 140,700 cells rather than the requirements'
estimate of 176,000. The estimates are corrected, and nothing was padded to
reach 176,000 or cut from the function. SLVT cells are kept under 20 % of
cells against the limit of 28 %.

8.2 Line rate
-------------

The line-rate arithmetic is given in the following table, at the fast end of
the lane clock.

==========================================  ======================================
Quantity                                    Value
==========================================  ======================================
lane line rate                              32 Gb/s (32 bits at 1.000 GHz)
payload after 64b/66b                       31.03 Gb/s, 0.970 words per ns
core cycles per ns                          1.125
words per lane per core cycle               0.862
link flits per core cycle                   0.862
replay demand, link share of 3/4            0.862 x 4/3 = 1.15 flits per cycle
replay output                               1.0 flit per cycle
==========================================  ======================================

The core drains each lane faster than the lane fills, so the elastic and
deskew buffers do not fill in normal operation. The replay demand at full
link rate exceeds what the output can give. The credits therefore throttle
the peers, and the output is the bottleneck. Its throughput goal counts as a
gap every cycle without a word while the next batch is complete, ``rep_ready``
is high and no write holds a bank, and allows none.

8.3 Deskew skew budget
----------------------

The lane-to-lane skew tolerated is three quarters of ``DESKEW_DEPTH``. The
remaining quarter holds the 3.6 words that arrive during the pop round trip
(one word and 0.862 words in each of its three cycles) and the wander of one
idle block, 2 words, on a late lane. The following table checks the depths.

============  ===============  =====================  ========  =======
Depth         Skew tolerated   Entries needed         Margin    Result
============  ===============  =====================  ========  =======
16            12               12 + 3.6 + 2 = 17.6    -1.6      fails
24            18               18 + 3.6 + 2 = 23.6    0.4       holds
32 (planned)  24               24 + 3.6 + 2 = 29.6    2.4       holds
48            36               36 + 3.6 + 2 = 41.6    6.4       holds
============  ===============  =====================  ========  =======

The design therefore needs a depth of at least 24, and the cell count chooses
the depth between 24 and 48. ``dsk_count`` has 6 bits, enough for 48. At a
depth of 48 the tolerated skew of 36 words is about 37 ns. Lanes up to ±300
ppm apart stay within it, because the transmitter's idle blocks keep the same
number of data words between markers on every lane.

8.4 Replay latency
------------------

The replay latency is counted from the cycle in which the trailer of the next
batch in order leaves the partitions (cycle 0) to the cycle in which that
batch's first word is on ``rep_data``, without contention. The stages are
given in the following table.

=====  ================================================
Cycle  Stage
=====  ================================================
0      trailer words on the partitions' ``dsk_data``
1      trailer words in the top's lane-bus register
2      flit register
3      CRC compare registered
4      table entry complete
5      sequencer read address registered
6      SRAM read
7      bank read data registered
8      output register, first word on ``rep_data``
=====  ================================================

The first word appears in cycle 8 against the limit of 11. The three cycles
left are kept for wire stages that layout may need across the band.

8.5 Wire budgets at the partition ports
---------------------------------------

The ``dsk_*`` ports have a flip-flop on both sides of the boundary. Of the
888.9 ps core period, 26.7 ps of setup uncertainty and 100 ps of clock skew
between partitions and top are set aside, leaving 762 ps. The share of each
side is given in the following table, and the 5 % derate comes out of each
share. The APB clock has no skew allowance, and its 300 ps of uncertainty
leaves 9.7 ns. The longest route, from lane 0 or lane 7 to the centre of the
band, is about 240 um. From the platform's layer resistance and capacitance
it needs about 150 ps with repeaters on M4 or M6, an estimate until
placement.

==========================  =======  ====================  ====================
Ports                       Clock    Partition share       Top share
==========================  =======  ====================  ====================
``dsk_*`` outputs           core     150 ps, flop to pin   612 ps, pin to flop
``dsk_pop``, ``dsk_align``  core     150 ps, pin to flop   612 ps, flop to pin
``reg_*``                   APB      2.0 ns                7.7 ns
==========================  =======  ====================  ====================

Each partition has 44 ``dsk_*`` wires and 71 ``reg_*`` wires. Up to 176
``dsk_*`` wires reach the centre of the band from each side, which take about
5 um of band height on M4 and M6 together (pitches of 48 and 64 nm). No bus
runs over a partition, so the buses need none of the reduced M7.

The partition's Liberty views also carry the electrical budget of its pins,
so that the top repairs and checks the wires that reach them. Each input
with a load inside the partition takes at most 250 ps of transition at its
pin, which leaves 70 ps of the specification's 320 ps for the partition's
own port wire and first stage. Each output may carry the capacitance limit
of the partition's port driver less the partition's own wire and pins, read
on its final database with no external load (about 92 fF for the BUFx2
drivers at SS). An input that the partition leaves unread (``reg_wdata[31:3]``)
has no limit. The partition closes its own timing with a ``BUFx4`` driving
each input and 5 fF on each output, and the views' tables reach 92 fF, so the
top's larger loads are timed within the tables.

9 Differences from the architecture
===================================

The specification differs from the Iller-GPD architecture in the points
given below, each of which follows a finding of the design review.

- The bank order is link writer, then replay, then local writer. The
  architecture gave the replay priority with a skid in the link writer.
- A header is accepted when its number lies after its source's last and
  within the window (interface 3.2), instead of exactly four above the last.
- Credits swallowed with a header come back through the credit sync flit as
  well as the next header.
- The alignment checks lane number and marker count in every marker set and
  restarts the search after ``ALIGN_TIMEOUT``.
- ``MARK_LOST`` is carried out by the link writer between two flits.
- ``NEXT_SEQUENCE`` keeps its core half through an APB reset.

10 RTL freeze
=============

The RTL of both levels is frozen at commit e6f247a. At that commit every
testbench run passes, the testbench reaches 99.7 % of the top's lines and
98.6 % of its branches and 100 % and 99.1 % of the lane's, and the
four-state reset simulation passes at both levels, as does the lane's gate
simulation.
A later change to ``rtl/`` needs a reason from a report, a review or a
failing test, and is entered in the table below with that reason.

The following table lists the RTL changes made after the freeze.

=======  ============================================  ======================================
Commit   Change                                        Reason
=======  ============================================  ======================================
8b72dc7  The link writer registers its bank write      Setup miss of -9.2 ps at SS in run
         select once for each SRAM (16 flip-flops,     top-route-2, from ``batch_open_reg``
         kept apart in synthesis), and each SRAM       to the write data of banks 2 and 3
         takes its enable, write, row and write
         data select from its own copy.
f4cb1d3  ``lane_deskew`` empties its entries and       A lane reset with a marker in the
         ``dsk_count`` and takes no word while         lane's deskew buffer cost a second
         ``dsk_locked`` is low.                        link loss
f4cb1d3  ``lane_registers`` captures ``reg_sel``       A register request in the first APB
60ae0dc  under the pin's own ``apb_rst_n``, and        cycle after ``apb_rst_n`` rose was
         ``lane_deskew`` captures ``dsk_pop`` and      never answered
         ``dsk_align`` without reset.
f4cb1d3  ``lane_clock`` holds the lane half in reset   A reset requested while the lane
         for 16 lane cycles after its last source      clock was stopped could fall between
         (was 8).                                      two ``apb_clk`` edges and miss the APB
                                                       halves of the lane counters
f4cb1d3  ``gpd_link_writer`` and ``gpd_local_writer``  ``HEADER_ERRORS`` missed such a header
         count a refused header with a right check     after a wrong check code
         code in any mode.
f138ead  ``gpd_link_writer`` frames the flit of a      That flit was taken as the failed
         wrong-check-code header's stage cycle as a    header's payload or trailer, so a
         new flit, and a header framed there takes     header or credit sync right behind
         the writer back to ``BATCH``.                 it was never judged
0b7166a  ``lane_deskew`` empties its entries and       After a search timed out, a lane
         ``dsk_count`` on the search restart, a pop    leading by 10 words or more came up
         while aligning (it dropped only a marker      one word out of step, so batches
         at the head).                                 were lost and a second link loss
                                                       followed
=======  ============================================  ======================================
