# ===========================================================================
# iller_gpd_model.py  Reference model of the Iller-GPD receive path
# ===========================================================================

import zlib

MASK32             = 0xFFFFFFFF
ALL_ONES           = (1 << 256) - 1

TYPE_HEADER        = 0xB5
TYPE_SYNC          = 0xC5
TYPE_TRAILER       = 0xE7


# ---------------------------------------------------------------------------
# Check codes
# ---------------------------------------------------------------------------

def header_check(value):
    crc = 0xFFFF
    for index in range(80):
        bit = (value >> index) & 1
        feedback = (crc ^ bit) & 1
        crc >>= 1
        if feedback:
            crc ^= 0x8408
    return crc


def batch_crc(flits):
    data = b"".join(flit.to_bytes(32, "little") for flit in flits)
    return zlib.crc32(data) & MASK32


# ---------------------------------------------------------------------------
# Flit formats
# ---------------------------------------------------------------------------

def header_flit(sequence, source, primitives, flits_sent, flit_type=TYPE_HEADER):
    value = flit_type
    value |= (source & 3) << 8
    value |= (sequence & 0xFFFF) << 16
    value |= (primitives & 0x1FFFF) << 32
    value |= (flits_sent & 0xFFFF) << 64
    return value | (header_check(value) << 80)


def sync_flit(source, flits_sent):
    return header_flit(0, source, 0, flits_sent, TYPE_SYNC)


def trailer_flit(crc):
    return TYPE_TRAILER | (crc << 32)


def payload_flit_count(primitives):
    return (primitives + 255) // 256


def payload_word(seed, flit, lane):
    # The testbench computes the same mix in 32-bit arithmetic.
    value = (seed * 0x9E3779B1 + flit * 0x85EBCA77 + lane * 0xC2B2AE3D + 0x27D4EB2F) & MASK32
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & MASK32
    value ^= value >> 12
    value = (value * 0x297A2D39) & MASK32
    value ^= value >> 15
    return value


def payload_flit(seed, flit, primitives):
    value = 0
    for lane in range(8):
        value |= payload_word(seed, flit, lane) << (32 * lane)
    valid = min(256, primitives - 256 * flit)
    return value & ((1 << valid) - 1)


def field(flit, low, width):
    return (flit >> low) & ((1 << width) - 1)


# ---------------------------------------------------------------------------
# Batches
# ---------------------------------------------------------------------------

class Batch:
    """One batch as its source computes it, with the fault that the test puts on it."""

    def __init__(self, sequence, primitives, seed, fault=None, fault_offset=0):
        self.sequence = sequence
        self.source = sequence % 4
        self.primitives = primitives
        self.seed = seed
        self.fault = fault
        self.fault_offset = fault_offset
        self.flits_sent = 0

    @property
    def payload_count(self):
        return payload_flit_count(self.primitives)

    def payload(self):
        return [payload_flit(self.seed, index, self.primitives) for index in range(self.payload_count)]

    def header(self):
        return header_flit(self.sequence, self.source, self.primitives, self.flits_sent)

    def trailer(self):
        return trailer_flit(batch_crc([self.header()] + self.payload()))


# ---------------------------------------------------------------------------
# Receive path
# ---------------------------------------------------------------------------

class Receiver:
    """Untimed receive path of interface sections 2 and 3.

    Link events are flits and link losses in arrival order. The model keeps
    the entries by sequence number, because the credits keep every accepted
    number inside the replay window.
    """

    def __init__(self, die):
        self.die = die
        self.last = [source - 4 for source in range(4)]
        self.entries = {}
        self.stored = [0] * 4
        self.flit_returns = [0] * 4
        self.crc_errors = 0
        self.lost_batches = 0
        self.header_errors = 0
        self.link_losses = 0
        self.open = None
        self.hunting = False
        self.skipping = None
        self.local_discarding = False
        self.local_open = None
        self.local_payload = 0
        self.expected_payload = 0
        self.crc_flits = []

    # Header acceptance
    def accept(self, flit, local):
        if field(flit, 0, 8) != TYPE_HEADER or field(flit, 80, 16) != header_check(field(flit, 0, 80)):
            return None
        source = field(flit, 8, 2)
        sequence = field(flit, 16, 16)
        if source != sequence % 4 or sequence <= self.last[source]:
            return None
        if local != (source == self.die):
            return None
        if not local and sequence >= self.replay_bound() + 32:
            return None
        for skipped in range(self.last[source] + 4, sequence, 4):
            self.enter_lost(skipped)
        self.last[source] = sequence
        return sequence

    def replay_bound(self):
        # The replay cannot have passed the first peer batch still missing or
        # open, so a number 32 or more above it lies beyond any window
        # reached. Local batches are taken as present, because the model
        # sees them after the link.
        sequence = 0
        while sequence % 4 == self.die or (sequence in self.entries and self.entries[sequence]["state"] != "open"):
            sequence += 1
        return sequence

    def enter_lost(self, sequence):
        self.entries[sequence] = {"state": "lost", "primitives": 0, "flits": [], "seed": None}
        self.lost_batches += 1

    def reconcile(self, source, flits_sent):
        if flits_sent > self.stored[source]:
            self.flit_returns[source] += flits_sent - self.stored[source]
            self.stored[source] = flits_sent

    # Link side
    def link_flit(self, flit):
        if self.open is not None:
            entry = self.entries[self.open]
            if self.expected_payload > 0:
                entry["flits"].append(flit)
                self.crc_flits.append(flit)
                self.stored[entry["source"]] += 1
                self.expected_payload -= 1
                return
            self.open = None
            if field(flit, 0, 8) == TYPE_TRAILER:
                good = field(flit, 32, 32) == batch_crc(self.crc_flits)
                entry["state"] = "complete" if good else "bad"
                if not good:
                    self.crc_errors += 1
                return
            entry["state"] = "bad"
            self.crc_errors += 1
        if self.skipping is not None:
            # Payload and trailer of a refused header, discarded uncounted
            if self.skipping == 0:
                self.skipping = None
            else:
                self.skipping -= 1
            return
        kind = field(flit, 0, 8)
        check = field(flit, 80, 16) == header_check(field(flit, 0, 80))
        source = field(flit, 8, 2)
        if kind == TYPE_SYNC and check:
            self.reconcile(source, field(flit, 64, 16))
            return
        if kind != TYPE_HEADER or not check:
            # A header with a wrong check code starts a hunt for the next
            # header with a right one, and the flits up to it are not counted
            if not self.hunting:
                self.header_errors += 1
            self.hunting = self.hunting or kind == TYPE_HEADER
            return
        self.hunting = False
        if source != self.die:
            self.reconcile(source, field(flit, 64, 16))
        sequence = self.accept(flit, local=False)
        if sequence is None:
            self.header_errors += 1
            self.skipping = payload_flit_count(field(flit, 32, 17))
            return
        primitives = field(flit, 32, 17)
        self.entries[sequence] = {"state": "open", "primitives": primitives, "flits": [], "source": source}
        self.open = sequence
        self.expected_payload = payload_flit_count(primitives)
        self.crc_flits = [flit]

    def link_loss(self):
        self.link_losses += 1
        self.hunting = False
        self.skipping = None
        if self.open is not None:
            self.entries[self.open]["state"] = "bad"
            self.open = None

    def mark_lost(self, sequence):
        source = sequence % 4
        if source == self.die or sequence <= self.last[source]:
            return False
        for skipped in range(self.last[source] + 4, sequence + 4, 4):
            self.enter_lost(skipped)
        self.last[source] = sequence
        return True

    # Local side
    def local_flit(self, flit):
        if self.local_payload > 0:
            entry = self.entries[self.local_open]
            entry["flits"].append(flit)
            self.local_payload -= 1
            if self.local_payload == 0:
                entry["state"] = "complete"
            return
        framed = (field(flit, 0, 8) == TYPE_HEADER and field(flit, 8, 2) == self.die
                  and field(flit, 16, 2) == self.die)
        check = field(flit, 80, 16) == header_check(field(flit, 0, 80))

        # After a refused header, local flits are dropped uncounted up to the
        # next header with the die's source fields and a right check code
        if self.local_discarding and not (framed and check):
            return
        sequence = self.accept(flit, local=True)
        if sequence is None:
            self.header_errors += 1
            self.local_discarding = True
            return
        self.local_discarding = False
        primitives = field(flit, 32, 17)
        self.local_open = sequence
        self.local_payload = payload_flit_count(primitives)
        self.entries[sequence] = {"state": "complete" if self.local_payload == 0 else "open",
                                  "primitives": primitives, "flits": [], "source": self.die}

    def local_batch(self, flits):
        for flit in flits:
            self.local_flit(flit)

    # Replay in sequence order
    def replay(self):
        """Words (data, last, lost) and per-batch credits, up to the first batch not yet ready."""
        words = []
        credits = []
        sequence = 0
        while sequence in self.entries and self.entries[sequence]["state"] != "open":
            entry = self.entries[sequence]
            count = payload_flit_count(entry["primitives"])
            if entry["state"] == "complete":
                batch_words = list(entry["flits"])
            elif entry["state"] == "bad":
                batch_words = [ALL_ONES] * count
            else:
                batch_words = [ALL_ONES]
            for index, word in enumerate(batch_words):
                words.append((word, index == len(batch_words) - 1, entry["state"] == "lost"))
            if sequence % 4 != self.die:
                credits.append((sequence, len(entry.get("flits", []))))
            sequence += 1
        return words, credits
