.. ===========================================================================
.. interface.rst  Iller-GPD ports, formats and registers
.. ===========================================================================

========================
Iller-GPD interface
========================

Iller-GPD is the receiver of one die of a four-die GPU. It takes eight
die-to-die lanes from the PHY, deskews them into 256-bit flits, checks and
stores the peers' visibility batches, takes the local die's batches on a
second port, and replays all batches in sequence order on one 256-bit output.
This document gives what is seen at the ports and registers of the top level
``iller_gpd`` and of the lane partition ``iller_lane``. Bit 0 is the least
significant bit of every field.

1 Top level ports
=================

1.1 Port list
-------------

The ports of ``iller_gpd`` are listed in the following table. Lane ``n`` uses
``lane_rclk[n]``, ``lane_rst_n[n]`` and ``lane_rxd[32n+31:32n]``.

=================  ===  =====  ===========  ==============================================
Port               Dir  Width  Clock        Function
=================  ===  =====  ===========  ==============================================
lane_rclk          in   8      (clock)      recovered clock of each lane
lane_rst_n         in   8      async        lane reset from the PHY, active low
lane_rxd           in   256    lane_rclk    raw received words, bit 0 first in time
core_clk           in   1      (clock)      core clock, 1.125 GHz
core_rst_n         in   1      async        core reset, active low
loc_valid          in   1      core_clk     local flit valid
loc_ready          out  1      core_clk     local flit accepted when high with valid
loc_data           in   256    core_clk     local flit
rep_valid          out  1      core_clk     replay word valid
rep_ready          in   1      core_clk     replay word taken when high with valid
rep_data           out  256    core_clk     replay word, bit i is primitive 256w+i
rep_last           out  1      core_clk     last word of a batch
rep_lost           out  1      core_clk     the word stands for a lost batch
crd_valid          out  1      core_clk     credit return pulse
crd_src            out  2      core_clk     source die of the credit
crd_batch          out  1      core_clk     the pulse returns one batch credit
crd_flits          out  9      core_clk     flit credits returned, 0 to 256
apb_clk            in   1      (clock)      APB clock, 100 MHz
apb_rst_n          in   1      async        APB reset (PRESETn), active low
apb_psel           in   1      apb_clk      APB3 select
apb_penable        in   1      apb_clk      APB3 enable
apb_pwrite         in   1      apb_clk      APB3 write
apb_paddr          in   12     apb_clk      byte address, bits 1:0 ignored
apb_pwdata         in   32     apb_clk      write data
apb_prdata         out  32     apb_clk      read data
apb_pready         out  1      apb_clk      transfer done
apb_pslverr        out  1      apb_clk      unmapped address
apb_irq            out  1      apb_clk      interrupt, level, active high
scan_clk           in   1      (clock)      scan shift clock
scan_mode          in   1      static       1 in shift mode
scan_en            in   1      scan_clk     scan shift enable
scan_in            in   18     scan_clk     chain inputs; 0 to 15 from the partitions
scan_out           out  18     scan_clk     chain outputs
=================  ===  =====  ===========  ==============================================

1.2 Valid and ready ports
-------------------------

``loc_*`` and ``rep_*`` follow the usual valid and ready rules. A transfer
happens in a cycle in which valid and ready are both high. Once valid is high
it stays high, with the data unchanged, until the transfer. Ready may change
in any cycle. ``loc_ready`` and ``rep_valid`` are low while the core domain is
in reset and in the first cycle after it. The other fields of a port, its
data, ``rep_last``, ``rep_lost`` and the fields of ``crd_*``, are defined only
in cycles in which the port's valid is high.

1.3 Credit port
---------------

``crd_*`` has no ready. ``crd_valid`` is high for one cycle per pulse and at
most one pulse is sent per cycle. A pulse with ``crd_batch`` high returns one
batch credit and ``crd_flits`` flit credits of source ``crd_src``. A pulse with
``crd_batch`` low returns only flit credits. Credits are returned for the
three peer sources only, never for the local die. After a core reset each peer
holds 8 batch credits and 256 flit credits, as the link layer must know.

2 Flit and batch formats
========================

2.1 Flits on the link
---------------------

A flit is 256 bits. Lane ``n`` carries bits ``32n+31:32n``, so a flit is
formed from one data word of every lane popped in the same cycle. A batch is a
header flit, ``ceil(P/256)`` payload flits for a primitive count ``P`` and a
trailer flit. A credit sync flit stands alone. Flits of other types outside a
batch are discarded and counted as header errors.

The header flit is laid out as follows. Reserved bits are sent as 0 and are
not checked, but they are covered by the batch CRC.

=========  ===================  =============================================
Bits       Field                Value
=========  ===================  =============================================
7:0        type                 0xB5
9:8        source               die that computed the batch
15:10      reserved             0
31:16      sequence             batch sequence number, modulo 65,536
48:32      primitives           primitive count ``P``, 0 to 65,536
63:49      reserved             0
79:64      flits sent           payload flits the source sent to this die
                                before this batch, modulo 65,536
95:80      check                CRC-16 of bits 79:0
255:96     reserved             0
=========  ===================  =============================================

The check code is the CRC-16 with polynomial x^16 + x^12 + x^5 + 1, an
initial value of 0xFFFF and no final inversion, over bits 0 to 79 taken bit 0
first (the bit-reflected form, as used by the CRC-16/KERMIT family but with
0xFFFF as the start).

The credit sync flit has type 0xC5 and the source, flits sent and check fields
of the header, with the sequence and primitive fields 0. A source sends it
when it has been short of credit for a while, so that flits lost with a header
are returned. It uses no batch or flit credit and carries no trailer.

A payload flit holds the visibility bits of 256 primitives. Primitive ``j`` of
the batch is bit ``j mod 256`` of payload flit ``j/256``. Bits past ``P`` in the
last flit are sent as 0.

The trailer flit has type 0xE7 in bits 7:0 and the batch CRC in bits 63:32.
Its other bits are 0. The batch CRC is the CRC-32 of IEEE 802.3 (reflected,
initial value 0xFFFFFFFF, final inversion) over the bytes of the header and
payload flits, byte ``k`` of a flit being bits ``8k+7:8k``. It equals the
common ``crc32`` of those flits written as little-endian byte strings.

2.2 Flits on the local port
---------------------------

The local port carries header flits and payload flits only, with no trailer
and no CRC. The header has the format of 2.1 and its source must be the die
number of this block. A local header that fails the acceptance rules of 3.2 is
discarded and counted. Local flits are then discarded, uncounted, up to the
next header with the die's source fields and a right check code, which is
judged as usual.

2.3 Lane coding
---------------

Each lane carries 64b/66b blocks. Bit 0 of ``lane_rxd`` is the earliest bit,
and block bit 0 is the first bit of a block in time. Block bits 1:0 are the
sync header: 2'b01 (bit 0 is 1) marks a data block and 2'b10 a control block.
Block bits 65:2 are the 64-bit payload, scrambled by the self-synchronizing
scrambler x^58 + x^39 + 1 in bit order, as in IEEE 802.3 clause 49.

=================  ================  ============================================
Block              Payload bits      Meaning
=================  ================  ============================================
data               31:0, 63:32       first and second data word of the lane
idle (control)     7:0 = 0x1E        clock compensation, dropped
marker (control)   7:0 = 0x4B        alignment marker, bits 15:8 lane number,
                                     bits 31:16 marker count, bits 63:32 zero
other control      any other type    counted as a bad block and dropped
=================  ================  ============================================

The transmitter sends a marker on all eight lanes at the same point of the
flit stream, with the same marker count, at least every 64 blocks and at most
every 16,384 blocks. It sends idle blocks on a lane as needed for clock
compensation, never inside the two words of one data block, so every lane
carries the same number of data words between two markers.

3 Behaviour at shared resources
===============================

3.1 Memory banks
----------------

The flits are kept in four banks of 256 rows of 256 bits. Slot ``s`` of the
ring of source ``k`` is bank ``s mod 4``, row ``64k + s/4``. Each bank does
one operation per cycle. When requests meet on one bank in one cycle, the
link writer is served first, then the replay, then the local writer. The link
writer never waits. The replay and the local writer try again in the next
cycle. A replay read is never made from a slot that a writer may still write,
because the replay reads only batches that are complete.

3.2 Batch table and header acceptance
-------------------------------------

The batch table has 32 entries, and batch ``b`` uses entry ``b mod 32``, which
belongs to source ``b mod 4``. The replay window runs from the next batch to
replay, ``N``, to ``N+31``. A header (link or local) is accepted when its type
and check code are right, its source is its sequence number modulo 4, its
number lies after the last number accepted from that source and within the
window. The numbers of that source skipped between the last one and the new
one are entered as lost batches, and the new one becomes the last. Any other
header is discarded, counted as a header error, and its payload is discarded.
A link header whose source is this die is refused. After a link header with a
wrong check code, the flits up to the next header with a right check code
are discarded and not counted. After a core reset the last number of source
``k`` is ``k - 4`` and ``N`` is 0.
``N`` moves on in the cycle in which the replay of batch ``N`` ends, and a
header judged in the following cycle sees the new window.

A local header also waits, with ``loc_ready`` low, until its entry is free and
its ring has room for its payload.

3.3 Marking a batch lost
------------------------

Software writes a sequence number to ``MARK_LOST``. The link writer takes the
request between two flits. It is accepted when the number belongs to a peer
source, lies after that source's last accepted number and within the window.
The numbers up to and including it are then entered as lost and it becomes
the last number of its source, so a later header for it is discarded. A
refused request changes nothing. The result is shown in ``STATUS``.

3.4 Credits
-----------

When a peer batch has been replayed, its entry and ring space are freed and a
pulse with ``crd_batch`` high returns one batch credit and the number of its
flits that were stored. A lost batch returns a batch credit with no flits.
Each header and credit sync flit of a peer carries the flits sent count. The
block keeps, per peer, the count of flits stored or returned, and when the
flits sent count is ahead of it the difference is returned by pulses with
``crd_batch`` low, at most 256 flits a pulse. Replay credits go first when both
are due in one cycle.

3.5 Replay
----------

The sequencer replays batch ``N`` once its entry is complete, lost or bad, one
word per cycle while ``rep_ready`` allows. A complete batch delivers its
``ceil(P/256)`` flits from memory. A bad batch (CRC error or cut short by a
link loss) delivers ``ceil(P/256)`` words of all ones. A lost batch delivers one
word of all ones with ``rep_lost`` high. ``rep_last`` marks the last word of
each batch. A batch of 0 primitives delivers no word. The words of one batch
follow each other with no gap unless ``rep_ready`` is low or a write holds the
bank of the next slot, and the first word of batch ``N+1`` follows the last
word of batch ``N`` in the same way if ``N+1`` is ready.

4 Lane partition ports
======================

The ports of ``iller_lane`` are listed below. Every output is driven by a
flip-flop and every input other than clocks, resets and test inputs is
captured by a flip-flop.

=================  ===  =====  ===========  ==============================================
Port               Dir  Width  Clock        Function
=================  ===  =====  ===========  ==============================================
lane_rclk          in   1      (clock)      recovered clock
lane_rst_n         in   1      async        lane reset from the PHY
lane_rxd           in   32     lane_rclk    raw received word
core_clk           in   1      (clock)      core clock
core_rst_n         in   1      async        core reset (already synchronized in the top)
dsk_pop            in   1      core_clk     pop the head word (drop it while aligning)
dsk_align          in   1      core_clk     search for a marker
dsk_data           out  32     core_clk     popped word
dsk_marker         out  1      core_clk     popped word is a marker entry
dsk_valid          out  1      core_clk     ``dsk_data`` holds a popped word this cycle
dsk_count          out  6      core_clk     words in the deskew buffer
dsk_aligned        out  1      core_clk     aligning, with a marker at the head
dsk_locked         out  1      core_clk     lane enabled, out of reset and in block lock
apb_clk            in   1      (clock)      APB clock
apb_rst_n          in   1      async        APB reset (already synchronized in the top)
reg_sel            in   1      apb_clk      register request, one-cycle pulse
reg_write          in   1      apb_clk      request is a write
reg_addr           in   4      apb_clk      register word address
reg_wdata          in   32     apb_clk      write data
reg_rdata          out  32     apb_clk      read data, valid with ``reg_ack``
reg_ack            out  1      apb_clk      request done, one-cycle pulse
scan_clk           in   1      (clock)      scan shift clock
scan_mode          in   1      static       1 in shift mode
scan_en            in   1      scan_clk     scan shift enable
scan_in            in   2      scan_clk     chain 0 lane clock, chain 1 core and APB
scan_out           out  2      scan_clk     chain outputs
=================  ===  =====  ===========  ==============================================

4.1 Deskew handshake
--------------------

The cycles below are counted at the partition pins on ``core_clk``. A pop
presented on ``dsk_pop`` in cycle ``c`` delivers the head word on ``dsk_data``
with ``dsk_valid`` high in cycle ``c+2``, and is counted in ``dsk_count`` from
cycle ``c+2``. A pop of an empty buffer delivers nothing. ``dsk_count`` may grow
by words pushed from the elastic buffer at any time.

While ``dsk_align`` is high, the lane drops its head word in every cycle in
which the head is not a marker entry. ``dsk_pop`` presented with ``dsk_align``
high in cycle ``c`` empties the buffer instead, and ``dsk_count`` reads 0 from
cycle ``c+2``. A word arriving in cycle ``c+1`` is dropped with the rest, and
later words are taken as usual. Dropped words do not appear on ``dsk_data``.
``dsk_aligned`` is high in cycle ``c+2`` when in cycle ``c+1`` the lane was
aligning with a marker at its head and had no pop. When ``dsk_align`` falls,
ordinary pops resume, and the first word popped is that marker.

A word that reaches a full deskew buffer is dropped and sets the sticky
overflow bit of ``LANE_STATUS``.

4.2 Register bus
----------------

The top sends a request as a one-cycle pulse on ``reg_sel`` in cycle ``c``
together with ``reg_write``, ``reg_addr`` and ``reg_wdata``. The lane answers with
a one-cycle pulse on ``reg_ack`` in cycle ``c+2``, with the read data on
``reg_rdata`` for a read and 0 for a write. A new request is sent only after the
acknowledgement of the last.

5 Registers
===========

5.1 Address map
---------------

The APB address map is given below. A write to a read-only register is
ignored. An access to an unmapped address ends with ``apb_pslverr`` high,
reads 0 and changes nothing. Global registers answer with no wait state. A
lane register access waits until the lane answers, three to five cycles.

=================  =============================================
Address            Block
=================  =============================================
0x000 to 0x03F     global registers
0x400 + 0x40n      lane ``n`` registers, ``n`` = 0 to 7
=================  =============================================

Addresses that 5.2 and 5.3 do not list, words 5 to 15 of each lane block
among them, are unmapped. Over ``reg_*`` a lane answers an unlisted word
with 0.

5.2 Global registers
--------------------

The global registers are listed below. Counters are 16 bits, count in the core
domain, wrap and are read through Gray-coded crossings, so a read can lag the
event by up to four APB cycles. A reset of the APB domain alone does not
change ``CONTROL`` in the core domain.

======  ===============  ====  ===========  ================================================
Offset  Name             Type  Reset        Fields
======  ===============  ====  ===========  ================================================
0x000   ID               ro    0x16D0_0001  design identifier
0x004   CONTROL          rw    0            [1:0] die number; applied to the core by
                                            request and acknowledgement
0x008   STATUS           ro    0            [0] link aligned, [1] control update pending,
                                            [2] mark pending, [3] last mark refused,
                                            cleared by an APB reset, kept by a core reset
0x00C   IRQ_STATUS       w1c   0            [0] CRC error, [1] lost batch, [2] link loss,
                                            [3] header error
0x010   IRQ_ENABLE       rw    0            enables of ``IRQ_STATUS`` bits onto ``apb_irq``
0x014   CRC_ERRORS       ro    0            batches with a CRC error
0x018   LOST_BATCHES     ro    0            lost batches, counted as they are replayed
0x01C   LINK_LOSSES      ro    0            losses of lane lock or alignment
0x020   HEADER_ERRORS    ro    0            discarded headers and stray flits
0x024   NEXT_SEQUENCE    ro    0            [15:0] ``N``, the next batch to replay
0x028   MARK_LOST        wo    -            [15:0] sequence number to mark lost
0x02C   LATENCY          ro    0            [7:0] last, [15:8] largest replay latency
======  ===============  ====  ===========  ================================================

``IRQ_STATUS`` bits are set when the matching counter changes. A counter that
a reset returns to 0 sets no bit. ``apb_irq`` is high while some bit is set in
both ``IRQ_STATUS`` and ``IRQ_ENABLE``. A write of 1 that meets a new event on
the same bit in the same cycle leaves the bit set.

``CONTROL`` and ``MARK_LOST`` writes are taken over by the core domain through a
request and acknowledgement. A write to either while its pending bit is set
is ignored, and software polls ``STATUS`` first.

``LATENCY`` is the replay latency in core cycles, counted from the cycle in
which a batch's trailer words leave the partitions to the cycle in which its
first word is on ``rep_data``. It is recorded for a batch that is the next to
replay when its trailer arrives, while the output has no other batch to
deliver. A batch of 0 primitives is not recorded.

5.3 Lane registers
------------------

The registers of each lane are listed below, at word offset ``reg_addr`` from
the lane's base. ``LANE_CONTROL`` is applied in the lane domain by request and
acknowledgement, and a reset of the APB domain alone does not change it there.
A write to ``LANE_CONTROL`` while its last update is pending is ignored. An
update stays pending while the lane clock is stopped, and the lane applies it
once its clock runs. A write with bit 2 set resets the lane half and applies
bits 1:0 of the same write.

======  ==================  ====  =====  ===============================================
Word    Name                Type  Reset  Fields
======  ==================  ====  =====  ===============================================
0x0     LANE_CONTROL        rw    0x1    [0] lane enable, [1] PRBS mode,
                                         [2] lane reset request (write 1, reads 0)
0x1     LANE_STATUS         ro    0      [0] block lock, [1] enable applied,
                                         [2] control update pending, [3] PRBS lock,
                                         [4] lane half in reset, [5] deskew or elastic
                                         buffer overflow, cleared by a core reset and
                                         its elastic buffer part also by a lane reset
0x2     PRBS_ERROR_WORDS    ro    0      words with a PRBS31 error
0x3     PRBS_ERROR_BITS     ro    0      PRBS31 bit errors
0x4     BAD_BLOCKS          ro    0      bad sync headers and unknown control blocks
======  ==================  ====  =====  ===============================================

The counters are 16 bits, count in the lane domain and wrap. While the lane
clock is stopped, bits 0, 1, 3 and 4 of ``LANE_STATUS`` keep their last
values, and a core reset reaches the lane half when the clock runs.
