#!/usr/bin/env python3
# ===========================================================================
# generate_cases.py  Testbench scenarios and expected replay
# ===========================================================================

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import iller_gpd_model as model

# ---------------------------------------------------------------------------
# Record layout
# ---------------------------------------------------------------------------
# Every line of a case file is one 288-bit record, control in bits 287:256
# and a flit or its description in bits 255:0.

RECORD_UNIT          = 1
RECORD_FLIT          = 2
RECORD_PAYLOAD       = 3
RECORD_SEGMENT       = 14
RECORD_END           = 15

EXPECT_COMPLETE      = 1
EXPECT_BAD           = 2
EXPECT_LOST          = 3
EXPECT_MARKED        = 4

FAULT_BAD_SYNC       = 0
FAULT_LANE_RESET     = 1
FAULT_LANE_DISABLE   = 2
FAULT_RESET_REQUEST  = 3
FAULT_MARKER_COUNT   = 4
FAULT_MARKER_MISSING = 5
NOTICE_TRIAL         = 6
NOTICE_EDGE          = 7

NO_OFFSET            = 0xFFFF
RELOCK_SLOTS         = 1000    # idle blocks after a link fault, to relock and realign


def record(control, data=0):
    return f"{control:08x}{data:064x}"


def pack(*fields):
    value = 0
    for low, width, item in fields:
        assert 0 <= item < (1 << width), (low, width, item)
        value |= item << low
    return value


# ---------------------------------------------------------------------------
# Scenario description
# ---------------------------------------------------------------------------

class Segment:
    """Batches from sequence 0 after a core reset, with their link and local timing."""

    def __init__(self, die, sizes, faults=None, link_pause=None, link_gate=None,
                 local_delay=None, local_gate=None, marks=(), fault_lane=2, refused=None,
                 fillers=None, late_syncs=None):
        self.die = die
        self.batches = []
        faults = faults or {}
        for sequence, primitives in enumerate(sizes):
            fault, offset, *lane = faults.get(sequence, (None, 0))
            seed = (die << 28) ^ (sequence * 0x3B9) ^ (primitives << 8) ^ 0x5A5
            batch = model.Batch(sequence, primitives, seed & 0xFFFFFFFF, fault, offset)
            batch.fault_lane = lane[0] if lane else fault_lane
            self.batches.append(batch)
        self.link_pause = link_pause or {}
        self.link_gate = link_gate or {}
        self.local_delay = local_delay or {}
        self.local_gate = local_gate or {}
        self.marks = set(marks)
        self.fault_lane = fault_lane
        self.refused = refused or {}
        self.fillers = fillers or {}
        self.late_syncs = late_syncs or {}


class Unit:
    def __init__(self, source, batch=None):
        self.source = source
        self.batch = batch
        self.items = []
        self.length = 0
        self.batch_credit = 0
        self.flit_credits = 0
        self.gate = 0
        self.pause_before = 0
        self.pause_after = 0
        self.fault = None
        self.fault_offset = NO_OFFSET
        self.fault_flits = 0
        self.trailer_offset = NO_OFFSET
        self.notice = None
        self.header_errors = 0
        self.flit_returns = 0

    def add_flit(self, value):
        self.items.append(("flit", value))
        self.length += 1

    def add_payload(self, batch):
        if batch.payload_count:
            self.items.append(("payload", batch))
            self.length += batch.payload_count

    def records(self, local=False):
        # A notice to the testbench uses the fault fields, and the model
        # sees no fault in it
        kind, offset, value = self.fault, self.fault_offset, self.fault_flits
        if self.fault is None and self.notice is not None:
            kind, offset, value = self.notice
        control = pack((0, 4, RECORD_UNIT), (4, 2, self.source), (6, 1, self.batch_credit),
                       (7, 9, self.flit_credits), (16, 4, self.gate),
                       (20, 1, kind is not None), (21, 3, kind or 0),
                       (24, 3, self.fault_lane if self.fault is not None else 0),
                       (27, 1, self.batch is not None))
        sequence = self.batch.sequence if self.batch is not None else 0
        data = pack((0, 16, self.pause_before), (16, 16, offset), (32, 16, value),
                    (48, 16, sequence), (64, 16, self.trailer_offset), (80, 16, self.pause_after))

        # The testbench checks these as the unit's gate opens
        if self.gate:
            data |= pack((96, 16, self.flit_returns), (112, 8, self.header_errors))
        lines = [record(control, data)]
        for item in self.items:
            if item[0] == "flit":
                lines.append(record(RECORD_FLIT, item[1]))
            else:
                batch = item[1]
                lines.append(record(RECORD_PAYLOAD, pack((0, 32, batch.seed), (32, 16, 0),
                                                         (48, 16, batch.payload_count),
                                                         (64, 17, batch.primitives))))
        return lines

    def flits(self):
        for item in self.items:
            if item[0] == "flit":
                yield item[1]
            else:
                yield from item[1].payload()


# ---------------------------------------------------------------------------
# Refused headers ahead of a batch
# ---------------------------------------------------------------------------
# On the link, a header of the batch's source with a wrong check code and no
# primitives, then a header with a right check code that is refused for its
# source field, for a number beyond the window or for a number that is not
# after the source's last. On the local port, a header with a wrong check
# code or another die's source field, with or without payload, then a header
# of the last local number. Each header carries its trailer on the link, and
# both headers of a pair are counted as header errors.
#
# A bare header is a link header of the batch's own number with a wrong check
# code and 0 or 300 primitives, sent with no payload or trailer. The batch's
# header follows it in the same block, so it reaches the link writer in the
# next core cycle unless the core clock's idle cycle falls between them.

WINDOW_OVERSHOOT = 400


def trailer_of(flit):
    return model.trailer_flit(model.batch_crc([flit]))


def refused_link_flits(batch, segment, sent):
    reason = segment.refused.get(batch.sequence)
    if reason is None:
        return []
    source = batch.source
    if reason.startswith("bare"):
        primitives = 300 if reason == "bare_payload" else 0
        return [model.header_flit(batch.sequence, source, primitives, sent[source]) ^ (1 << 84)]
    wrong_check = model.header_flit(batch.sequence, source, 0, sent[source]) ^ (1 << 84)
    if reason == "source":
        other = next(peer for peer in range(4) if peer not in (source, segment.die))
        refused = model.header_flit(batch.sequence, other, 0, sent[other])
    elif reason == "window":
        refused = model.header_flit(batch.sequence + 32 + WINDOW_OVERSHOOT, source, 0, sent[source])
    else:
        refused = model.header_flit(batch.sequence - 4, source, 0, sent[source])
    return [wrong_check, trailer_of(wrong_check), refused, trailer_of(refused)]


def refused_local_flits(batch, segment):
    reason = segment.refused.get(batch.sequence)
    if reason is None:
        return []
    first, payload = reason.split("_")
    primitives = 300 if payload == "payload" else 0
    if first == "check":
        flits = [model.header_flit(batch.sequence, segment.die, primitives, batch.flits_sent) ^ (1 << 84)]
    else:
        other = (segment.die + 1) % 4
        flits = [model.header_flit(batch.sequence, other, primitives, batch.flits_sent)]
    flits += [model.payload_flit(batch.seed ^ 0xFFFF, index, primitives)
              for index in range(model.payload_flit_count(primitives))]
    flits.append(model.header_flit(batch.sequence - 4, segment.die, 0, batch.flits_sent))
    return flits


# ---------------------------------------------------------------------------
# Link and local streams
# ---------------------------------------------------------------------------

def link_units(segment):
    sent = [0] * 4
    units = []
    for batch in segment.batches:
        if batch.source == segment.die:
            continue

        # A bare header and a credit sync of the source, alone behind a gate
        if batch.sequence in segment.late_syncs:
            unit = Unit(batch.source)
            unit.add_flit(model.header_flit(batch.sequence, batch.source, 0, sent[batch.source]) ^ (1 << 84))
            unit.add_flit(model.sync_flit(batch.source, sent[batch.source]))
            unit.gate = segment.late_syncs[batch.sequence]
            units.append(unit)

        batch.flits_sent = sent[batch.source]
        unit = Unit(batch.source, batch)
        unit.batch_credit = 1
        unit.flit_credits = batch.payload_count
        for flit in refused_link_flits(batch, segment, sent):
            unit.add_flit(flit)
        header = batch.header()
        if batch.fault == "header":
            header ^= 1 << 84
        unit.add_flit(header)
        unit.add_payload(batch)
        trailer = batch.trailer()
        if batch.fault == "crc":
            trailer ^= 1 << 40
        if batch.fault != "no_trailer":
            unit.trailer_offset = unit.length
            unit.add_flit(trailer)
        sent[batch.source] += batch.payload_count
        if unit.length % 2:
            filler = segment.fillers.get(batch.sequence, batch.source)
            unit.add_flit(model.sync_flit(filler, sent[filler]))
        unit.gate = segment.link_gate.get(batch.sequence, 0)
        unit.pause_before = segment.link_pause.get(batch.sequence, 0)
        if batch.fault in ("lock_loss", "lane_reset", "lane_disable", "reset_request", "lost_whole"):
            unit.fault = {"lock_loss": FAULT_BAD_SYNC, "lost_whole": FAULT_BAD_SYNC,
                          "lane_reset": FAULT_LANE_RESET, "lane_disable": FAULT_LANE_DISABLE,
                          "reset_request": FAULT_RESET_REQUEST}[batch.fault]
            unit.fault_lane = batch.fault_lane
            unit.fault_offset = 0 if batch.fault == "lost_whole" else batch.fault_offset & ~1
            unit.fault_flits = unit.length - unit.fault_offset
            unit.pause_after = RELOCK_SLOTS
        if batch.fault in ("marker_count", "marker_missing"):
            # The faulty markers follow the unit, one spacing for a wrong
            # count and three for missing markers, so the search times out
            unit.fault = FAULT_MARKER_COUNT if batch.fault == "marker_count" else FAULT_MARKER_MISSING
            unit.fault_lane = batch.fault_lane
            unit.fault_offset = unit.length
            unit.fault_flits = 128 if batch.fault == "marker_count" else 3 * 128
            unit.pause_after = RELOCK_SLOTS
        units.append(unit)

        # A copy of the batch that the link repeats, sent without credit
        if batch.fault == "duplicate":
            copy = Unit(batch.source)
            copy.items = list(unit.items)
            copy.length = unit.length
            units.append(copy)

    # Closing credit sync of every peer, two flits so that blocks stay whole
    for source in range(4):
        if source == segment.die:
            continue
        unit = Unit(source)
        unit.add_flit(model.sync_flit(source, sent[source]))
        unit.add_flit(model.sync_flit(source, sent[source]))
        units.append(unit)
    return units, sent


def local_units(segment):
    sent = 0
    units = []
    for batch in segment.batches:
        if batch.source != segment.die:
            continue
        batch.flits_sent = sent
        unit = Unit(batch.source, batch)
        for flit in refused_local_flits(batch, segment):
            unit.add_flit(flit)
        header = batch.header()
        if batch.fault == "header":
            header ^= 1 << 84
        unit.add_flit(header)
        unit.add_payload(batch)
        unit.gate = segment.local_gate.get(batch.sequence, 0)
        unit.pause_before = segment.local_delay.get(batch.sequence, 0)
        sent += batch.payload_count
        units.append(unit)
    return units


# ---------------------------------------------------------------------------
# Expected outcome
# ---------------------------------------------------------------------------

def expected(segment, links, locals_, sent):
    receiver = model.Receiver(segment.die)
    cut = set()
    marks = sorted(segment.marks)
    for unit in links:
        # Software marks a number lost before its source sends again
        for sequence in list(marks):
            if unit.batch is not None and unit.source == sequence % 4 and unit.batch.sequence > sequence:
                assert receiver.mark_lost(sequence)
                marks.remove(sequence)
        flits = list(unit.flits())
        stop = len(flits)
        if unit.fault is not None:
            stop = unit.fault_offset
        header_errors = receiver.header_errors
        flit_returns = receiver.flit_returns[unit.source]
        for flit in flits[:stop]:
            receiver.link_flit(flit)
        unit.header_errors = receiver.header_errors - header_errors
        unit.flit_returns = receiver.flit_returns[unit.source] - flit_returns
        if unit.fault is not None:
            if receiver.open is not None:
                cut.add(receiver.open)
            receiver.link_loss()
    for sequence in marks:
        assert receiver.mark_lost(sequence)
    for unit in locals_:
        header_errors = receiver.header_errors
        receiver.local_batch(list(unit.flits()))
        unit.header_errors = receiver.header_errors - header_errors

    words, credits = receiver.replay()
    assert len(credits) + len([b for b in segment.batches if b.source == segment.die]) == len(segment.batches), \
        "segment does not replay to its end"
    for source in range(4):
        if source != segment.die:
            assert receiver.stored[source] == sent[source], (source, receiver.stored[source], sent[source])

    lines = []
    batches_returned = [0] * 4
    for batch in segment.batches:
        entry = receiver.entries[batch.sequence]
        kind = {"complete": EXPECT_COMPLETE, "bad": EXPECT_BAD, "lost": EXPECT_LOST}[entry["state"]]
        if batch.sequence in segment.marks:
            kind = EXPECT_MARKED
        peer = batch.source != segment.die
        stored = len(entry.get("flits", [])) if entry["state"] != "lost" else 0
        if batch.sequence in cut:
            # The cut lands a few flits either side of the fault point, so only
            # the whole batch bounds the flits returned.
            stored = batch.payload_count
        batches_returned[batch.source] += peer
        control = pack((0, 4, kind), (4, 2, batch.source), (6, 1, peer),
                       (7, 1, batch.sequence in cut), (8, 9, stored))
        data = pack((0, 32, batch.seed), (32, 16, batch.sequence), (48, 17, entry["primitives"]))
        lines.append(record(control, data))

    totals = 0
    for source in range(4):
        if source != segment.die:
            totals |= pack((32 * source, 16, batches_returned[source]), (32 * source + 16, 16, sent[source]))
    totals |= pack((128, 16, receiver.crc_errors), (144, 16, receiver.lost_batches),
                   (160, 16, receiver.header_errors), (176, 16, receiver.link_losses),
                   (192, 16, len(segment.batches)), (208, 16, len(words)))
    lines.append(record(RECORD_SEGMENT, totals))
    return lines


# ---------------------------------------------------------------------------
# Header at the edge of the window
# ---------------------------------------------------------------------------
# Each trial stops the replay at batch B - 1 of peer 1 while batches B to
# B + 28 of peer 2 wait complete. The trailer of B - 1 then releases B - 1
# and B, and a copy of the header of B + 32 follows it after a few filler
# flits. The copy overruns the batch credit of peer 2, so it must be
# refused unless entry B is already free. The batch is sent again with
# its credit later, and the replay is the same either way.
#
# The blocks of the latest lane arrive 2 or 3 words apart as the gearbox
# phase falls, and the start state moves that phase, so every filler count
# from 0 to 6 is tried in four rounds. One filler gives the cycle before
# the advance on most phases and three fillers the cycle after it.

EDGE_SOURCE   = 2
EDGE_SPACING  = 36
EDGE_FILLERS  = list(range(7)) * 4
EDGE_PAUSE    = 150
EDGE_RESEND   = 80


def window_edge_case(die=0):
    last = 2 + EDGE_SPACING * (len(EDGE_FILLERS) - 1) + 34
    sizes = [0] * (last + 1)
    for trial in range(len(EDGE_FILLERS)):
        first = 2 + EDGE_SPACING * trial
        sizes[first - 1] = 200
        sizes[first] = 100 + 5 * trial
    segment = Segment(die, sizes)
    batches = segment.batches
    sent = [0] * 4

    def batch_unit(batch, pause=0):
        batch.flits_sent = sent[batch.source]
        unit = Unit(batch.source, batch)
        unit.batch_credit = 1
        unit.flit_credits = batch.payload_count
        unit.add_flit(batch.header())
        unit.add_payload(batch)
        unit.trailer_offset = unit.length
        unit.add_flit(batch.trailer())
        sent[batch.source] += batch.payload_count
        unit.pause_before = pause
        return unit

    def pad(unit):
        if unit.length % 2:
            unit.add_flit(model.sync_flit(unit.source, sent[unit.source]))
        return unit

    links = []
    for trial, fillers in enumerate(EDGE_FILLERS):
        first = 2 + EDGE_SPACING * trial
        edge = batches[first + 32]

        # Peer 2 fills its eight entries from B, after a pause that lets
        # the replay reach B - 1
        for number in range(first, first + 32, 4):
            unit = pad(batch_unit(batches[number], EDGE_PAUSE if number == first else 0))
            if number == first:
                unit.notice = (NOTICE_TRIAL, 0, fillers)
            links.append(unit)

        # B - 1, filler flits and the copy of the header of B + 32
        unit = batch_unit(batches[first - 1])
        for _ in range(fillers):
            unit.add_flit(model.sync_flit(unit.source, sent[unit.source]))
        edge.flits_sent = sent[EDGE_SOURCE]
        unit.notice = (NOTICE_EDGE, unit.length, fillers)
        unit.add_flit(edge.header())
        unit.add_flit(edge.trailer())
        links.append(pad(unit))

        # B + 32 again with its credit, which it gets before B + 32 can be
        # replayed, then the other batches of the trial from peers 3 and 1
        links.append(pad(batch_unit(edge, EDGE_RESEND)))
        for source in (3, 1):
            for number in range(first + 1, first + 35):
                if number % 4 == source:
                    links.append(pad(batch_unit(batches[number])))

    for source in range(4):
        if source != die:
            unit = Unit(source)
            unit.add_flit(model.sync_flit(source, sent[source]))
            unit.add_flit(model.sync_flit(source, sent[source]))
            links.append(unit)
    return segment, links, local_units(segment), sent


def write_case(folder, name, segments):
    link_lines, local_lines, expect_lines = [], [], []
    for segment in segments:
        if callable(segment):
            segment, links, locals_, sent = segment()
        else:
            links, sent = link_units(segment)
            locals_ = local_units(segment)

        # The model runs first, since the records of gated units carry its counts
        expect_lines += expected(segment, links, locals_, sent)
        for unit in links:
            link_lines += unit.records()
        for unit in locals_:
            local_lines += unit.records()
        link_lines.append(record(RECORD_SEGMENT))
        local_lines.append(record(RECORD_SEGMENT))
    for lines in (link_lines, local_lines, expect_lines):
        lines.append(record(RECORD_END))
    for suffix, lines in (("link", link_lines), ("local", local_lines), ("expect", expect_lines)):
        (folder / f"{name}_{suffix}.hex").write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

FULL = 65536
MARKER_TRIALS = 5
ERROR_TRIALS = 3


def small(sequence, spread=7):
    return 1 + ((sequence * 2654435761) >> 7) % (256 * spread)


def cases():
    found = {}

    # Sparse batches for latency, then full line rate
    sizes = [small(sequence, 3) for sequence in range(8)]
    sizes += [FULL if sequence % 16 == 0 else 8 * 256 + small(sequence, 40) for sequence in range(8, 80)]
    sizes[9] = 0
    pauses = {sequence: 150 for sequence in range(8)}
    found["workload"] = [Segment(1, sizes, link_pause=pauses)]

    # Skewed lanes at the tolerated limit, full line rate
    sizes = [FULL if sequence % 8 == 0 else 16 * 256 + small(sequence, 32) for sequence in range(40)]
    later = [FULL if sequence % 8 == 4 else 16 * 256 + small(sequence + 7, 32) for sequence in range(24)]
    found["skew_ppm"] = [Segment(2, sizes), Segment(2, later)]

    # Local batch 0 late while the peers use all their credit
    sizes = [small(sequence, 1) for sequence in range(48)]
    sizes[5] = 0
    sizes[17] = 0
    faults = {8: ("header", 0), 12: ("header", 0), 24: ("header", 0)}
    found["late_local"] = [Segment(0, sizes, faults=faults, local_gate={0: 1})]

    # Long local batches replayed while the link streams
    sizes = [FULL if sequence % 4 == 3 else 20000 + small(sequence, 40) for sequence in range(16)]
    found["replay_stream"] = [Segment(3, sizes)]

    # Header error, CRC error, missing and lost trailers, lock loss, whole batch lost
    sizes = [small(sequence, 3) for sequence in range(79)]
    for sequence in (6, 13, 21):
        sizes[sequence] = 128 * 256

    # Two payload flits, so the flit at the trailer position is the filler sync flit
    sizes[10] = 2 * 256
    faults = {3: ("crc", 0), 5: ("header", 0), 6: ("lock_loss", 64, 2), 9: ("duplicate", 0),
              10: ("no_trailer", 0), 13: ("lock_loss", 129, 0), 14: ("header", 0), 16: ("header", 0),
              17: ("lost_whole", 0, 7), 18: ("header", 0), 20: ("header", 0), 21: ("lane_reset", 80, 5),
              22: ("marker_count", 0, 3), 23: ("marker_missing", 0, 6),
              28: ("header", 0), 30: ("header", 0), 32: ("header", 0), 33: ("header", 0),
              35: ("header", 0), 36: ("header", 0), 40: ("header", 0), 41: ("header", 0)}
    pauses = {17: 80}

    # Refused headers after a batch of their source, each pair behind its
    # own gate once the link is quiet
    refused = {61: "source", 62: "window", 63: "number",
               52: "check_none", 56: "check_payload", 60: "source_none", 64: "source_payload"}
    link_gates = {61: 1, 62: 2, 63: 3}
    local_gates = {52: 4, 56: 5, 60: 6, 64: 7}

    # A bare header right ahead of a batch of its source, for each peer
    # and both primitive counts, one gate each
    for gate, sequence in enumerate((65, 66, 67, 69, 70, 71), 8):
        sizes[sequence] = 255 + small(sequence, 1)
        refused[sequence] = "bare_payload" if gate % 2 else "bare_none"
        link_gates[sequence] = gate

    # Peer 2's batch 74 loses its header and its three payload flits, and
    # the filler after it carries peer 1's count. A bare header and a credit
    # sync of peer 2 then return the flits behind their own gate, and batch
    # 78 waits until the check of that return is over.
    sizes[74] = 512 + small(74, 1)
    faults[74] = ("header", 0)
    link_gates.update({73: 14, 74: 14, 75: 14})
    pauses[78] = 700
    found["link_errors"] = [Segment(0, sizes, faults=faults, link_pause=pauses, link_gate=link_gates,
                                    local_gate=local_gates, refused=refused, fillers={74: 1},
                                    late_syncs={78: 15})]

    # APB reset alone under traffic
    sizes = [small(sequence, 12) for sequence in range(24)]
    found["apb_reset"] = [Segment(2, sizes)]

    # Core reset alone, with a lane disabled and with a lane clock stopped
    first = [small(sequence, 10) for sequence in range(20)]
    later = [small(sequence + 50, 4) for sequence in range(8)]
    found["core_reset"] = [Segment(0, first), Segment(0, later), Segment(0, later), Segment(0, later)]

    # Lane reset, lane disable and reset request in mid-batch
    sizes = [small(sequence, 3) for sequence in range(20)]
    for sequence in (2, 9, 14):
        sizes[sequence] = 200 * 256
    faults = {2: ("lane_reset", 40, 4), 9: ("lane_disable", 20, 1), 14: ("reset_request", 20, 6)}

    # Lane 0 reset or disabled while a marker waits in its deskew buffer,
    # with the peer batches of each trial behind the trial's gate
    later = [48 * 256 + small(sequence, 16) for sequence in range(4 * MARKER_TRIALS)]
    gates = {sequence: sequence // 4 + 1 for sequence in range(4 * MARKER_TRIALS) if sequence % 4 != 3}
    found["lane_reset"] = [Segment(3, sizes, faults=faults), Segment(3, later, link_gate=gates)]

    # Bad sync headers on a late lane while two lanes lead, one segment for
    # each lead. In each trial the local batches wait behind an odd gate,
    # which opens with the error, and the peer batches behind the even gate
    # after it, which opens once the link is up again.
    for offset in (0, 100):
        count = 8 * ERROR_TRIALS
        sizes = [(((sequence + offset) * 2654435761) >> 9) % 4001 for sequence in range(count)]
        sizes[7] = 0
        link_gates = {sequence: 2 * (sequence // 8) + 2 for sequence in range(count) if sequence % 4 != 3}
        local_gates = {sequence: 2 * (sequence // 8) + 1 for sequence in range(count) if sequence % 4 == 3}
        found["lane_reset"].append(Segment(3, sizes, link_gate=link_gates, local_gate=local_gates))

    # PRBS mode between two bursts of traffic
    sizes = [small(sequence, 4) for sequence in range(16)]
    found["prbs"] = [Segment(0, sizes, link_gate={8: 2}, local_gate={8: 2})]

    # Every reset together, then core and lane resets released in turn
    first = [small(sequence, 8) for sequence in range(16)]
    later = [small(sequence + 20, 8) for sequence in range(12)]
    found["reset_mix"] = [Segment(1, first), Segment(1, later), Segment(1, later)]

    # Software marks a silent source's batch lost. The local header of 26
    # is also lost, so the local header of 30 enters it lost far ahead of
    # the replay.
    sizes = [small(sequence, 3) for sequence in range(32)]
    faults = {7: ("header", 0), 11: ("header", 0), 26: ("header", 0)}
    found["mark_lost"] = [Segment(2, sizes, faults=faults, link_gate={15: 3}, marks=(11,))]

    # Header of B + 32 as batch B leaves the replay
    found["window_edge"] = [window_edge_case]
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name, segments in cases().items():
        write_case(folder, name, segments)


if __name__ == "__main__":
    main()
