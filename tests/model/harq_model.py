"""HARQ receiver reference model"""

import heapq
from dataclasses import dataclass, field

# clocks and sizes
WORD_BYTES = 16
RX_PERIOD_NS = 1.28
CORE_PERIOD_NS = 1.17647
TICK_NS = 64 * CORE_PERIOD_NS
WINDOW = 1024
AHEAD_LIMIT = 64
JUMP_RUN = 18
RECENT_TICKS = 1024
RECENT_SAMPLES = 4
MAX_SLOT_WORDS = 127
SLOTS = 16
MAX_MEMBERS = 20

# nominal delays of the block, used only to place events in time
HEADER_WORDS = 4
DECISION_NS = 8 * CORE_PERIOD_NS
END_NS = 12 * CORE_PERIOD_NS
RECOVERY_NS = 14 * CORE_PERIOD_NS
SCAN_TICKS = 2

# stream defaults
MEDIA_PORT = 5004
MEDIA_PAYLOAD_TYPE = 96
FEC_PAYLOAD_TYPE = 97
SOURCE_MAC = bytes.fromhex("020000000001")
DESTINATION_MAC = bytes.fromhex("020000000002")
SOURCE_IP = bytes([192, 168, 10, 1])
DESTINATION_IP = bytes([192, 168, 10, 2])
SOURCE_PORT = 40000

# counters
MEDIA_PACKETS = 0
FEC_PACKETS = 1
ERROR_PACKETS = 2
FIFO_OVERFLOWS = 3
DROPPED_OTHER = 4
DROPPED_INIT = 5
DUPLICATES = 6
OUT_OF_WINDOW = 7
RECOVERED = 8
NACKS = 9
LOST = 10
TRUNCATED = 11
TOO_LONG = 12
UNRECOVERABLE = 13
RX_RESET_CUTS = 14
SLOTS_REFUSED = 15

# outcome classes of one sequence number, as the bench reads them
MAY_RECEIVE = 0x01
MAY_RECOVER = 0x02
MAY_LOSE = 0x04
MUST_RESOLVE = 0x08
MAY_REQUEST = 0x10
MUST_REQUEST = 0x20
MAY_ERROR = 0x40
MAY_REPEAT = 0x80


def ip_checksum(header):
    total = 0
    for index in range(0, len(header), 2):
        total += (header[index] << 8) | header[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def build_frame(udp_port, body, ethertype=0x0800, version_ihl=0x45, protocol=17, pad_to=0):
    """Ethernet II, IPv4 and UDP around the body, which starts with the RTP header"""
    udp_length = 8 + len(body)
    ip_length = 20 + udp_length

    # IPv4 header with its checksum
    ip = bytearray([version_ihl, 0x00, ip_length >> 8, ip_length & 0xFF, 0x12, 0x34, 0x40, 0x00, 64, protocol, 0, 0])
    ip += SOURCE_IP + DESTINATION_IP
    checksum = ip_checksum(ip)
    ip[10] = checksum >> 8
    ip[11] = checksum & 0xFF

    # UDP header without checksum
    udp = bytes([SOURCE_PORT >> 8, SOURCE_PORT & 0xFF, udp_port >> 8, udp_port & 0xFF,
                 udp_length >> 8, udp_length & 0xFF, 0, 0])

    ethernet = DESTINATION_MAC + SOURCE_MAC + bytes([ethertype >> 8, ethertype & 0xFF])
    frame = bytes(ethernet + ip + udp + body)
    return frame.ljust(pad_to, b"\0")


def rtp_header(seq, timestamp, marker, payload_type, ssrc, version=2):
    return bytes([version << 6, (marker << 7) | payload_type, (seq >> 8) & 0xFF, seq & 0xFF]) + \
        timestamp.to_bytes(4, "big") + ssrc.to_bytes(4, "big")


def xor_bytes(first, second):
    length = max(len(first), len(second))
    first = first.ljust(length, b"\0")
    second = second.ljust(length, b"\0")
    return bytes(a ^ b for a, b in zip(first, second))


@dataclass
class Media:
    seq: int
    timestamp: int
    marker: int
    payload_type: int
    payload: bytes

    def fields(self):
        return (len(self.payload), self.payload_type, self.marker, self.timestamp)

    def frame(self, ssrc, port=MEDIA_PORT, pad_to=60):
        body = rtp_header(self.seq, self.timestamp, self.marker, self.payload_type, ssrc) + self.payload
        return build_frame(port, body, pad_to=pad_to)

    def payload_words(self):
        return (len(self.payload) + WORD_BYTES - 1) // WORD_BYTES


@dataclass
class Fec:
    column: bool
    fec_seq: int
    snbase: int
    offset: int
    na: int
    length_recovery: int
    pt_recovery: int
    marker_recovery: int
    ts_recovery: int
    payload: bytes

    def members(self):
        return [(self.snbase + index * self.offset) & 0xFFFF for index in range(self.na)]

    def fields(self):
        return (self.length_recovery, self.pt_recovery, self.marker_recovery, self.ts_recovery)

    def frame(self, ssrc, port=MEDIA_PORT, pad_to=60):
        header = rtp_header(self.fec_seq, 0, self.marker_recovery, FEC_PAYLOAD_TYPE, ssrc)
        fec_header = bytes([self.snbase >> 8, self.snbase & 0xFF,
                            self.length_recovery >> 8, self.length_recovery & 0xFF,
                            0x80 | self.pt_recovery, 0, 0, 0]) + self.ts_recovery.to_bytes(4, "big") + \
            bytes([0x00 if self.column else 0x40, self.offset, self.na, 0])
        stream_port = port + 2 if self.column else port + 4
        return build_frame(stream_port, header + fec_header + self.payload, pad_to=pad_to)


def make_fec(members, column, fec_seq, offset):
    """SMPTE 2022-1 parity over the given media packets"""
    fields = (0, 0, 0, 0)
    payload = b""
    for media in members:
        fields = tuple(a ^ b for a, b in zip(fields, media.fields()))
        payload = xor_bytes(payload, media.payload)
    return Fec(column, fec_seq, members[0].seq, offset, len(members), fields[0], fields[1], fields[2], fields[3],
               payload)


def bytes_to_words(data):
    """Byte 16n + b of the data goes to bits 8b+7:8b of word n"""
    words = []
    for start in range(0, len(data), WORD_BYTES):
        chunk = data[start:start + WORD_BYTES]
        words.append(int.from_bytes(chunk.ljust(WORD_BYTES, b"\0"), "little"))
    empty = (-len(data)) % WORD_BYTES
    return words, empty


def egress_words(media):
    """Recovery-field word, then the payload from byte 0 of beat 1"""
    word0 = len(media.payload) | (media.payload_type << 16) | (media.marker << 23) | (media.timestamp << 24)
    payload_words, _ = bytes_to_words(media.payload)
    return [word0] + payload_words


@dataclass
class Entry:
    state: str = "missing"
    deadline: int = 0
    requests: int = 0
    requested_tick: int = 0
    interval: int = 0


@dataclass
class Group:
    column: bool
    members: list
    parity: bool = False
    unrecoverable: bool = False
    released: bool = False
    payload: bytes = b""
    fields: tuple = (0, 0, 0, 0)


@dataclass
class Tally:
    received: int = 0
    recovered: int = 0
    lost: int = 0
    errored: int = 0
    requests: int = 0
    accepted: int = 0


@dataclass(order=True)
class Event:
    time: float
    order: int
    kind: str = field(compare=False)
    data: object = field(compare=False, default=None)


def tick_of(time_ns):
    return int((time_ns + 0.01) // TICK_NS)


class Receiver:
    """The block at packet level: window, groups, recovery, requests, losses and the estimator"""

    def __init__(self, config):
        self.config = config
        self.rtt = config["rtt_initial"]
        self.held = 0
        self.loss_estimate = 0
        self.loss_count = 0
        self.loss_numbers = 0
        self.started = False
        self.head = 0
        self.entries = {}
        self.groups = {}
        self.candidate = None
        self.run = 0
        self.confirming = None
        self.recent = None
        self.recent_period = 0
        self.matrix = None
        self.row_seen = None
        self.column_seen = None
        self.protect_from = None
        self.tally = {}
        self.nacks = []
        self.markers = []
        self.deliveries = []
        self.counters = [0] * 16
        self.events = []
        self.order = 0
        self.nack_listener = None
        self.sweep_end = -1.0
        self.ahead_flight = set()
        self.sweep = None

    def core_reset(self, time, sweep_end):
        """Everything but the configuration starts again, and packets before the sweep's end are dropped"""
        self.rtt = self.config["rtt_initial"]
        self.held = 0
        self.loss_estimate = 0
        self.loss_count = 0
        self.loss_numbers = 0
        self.started = False
        self.head = 0
        self.entries = {}
        self.groups = {}
        self.candidate = None
        self.run = 0
        self.confirming = None
        self.recent = None
        self.recent_period = 0
        self.matrix = None
        self.row_seen = None
        self.column_seen = None
        self.protect_from = None
        self.counters = [0] * 16
        self.ahead_flight = set()
        self.sweep = None
        self.events = [event for event in self.events if event.kind == "call" and event.time > sweep_end]
        heapq.heapify(self.events)
        self.sweep_end = sweep_end

    # bookkeeping
    def count(self, index, amount=1):
        self.counters[index] += amount

    def of(self, seq):
        return self.tally.setdefault(seq, Tally())

    def schedule(self, time, kind, data=None):
        self.order += 1
        heapq.heappush(self.events, Event(time, self.order, kind, data))

    def interval(self):
        return max(self.config["rtt_floor"], self.config["rtt_factor"] * self.rtt, self.held)

    def requested_matrix(self):
        """REQUESTED_MATRIX: the level of the highest loss threshold that the estimate reaches"""
        level = 0
        for index, threshold in enumerate(self.config["loss_thresholds"]):
            if self.loss_estimate >= threshold:
                level = index + 1
        return self.config["matrix_levels"][level]

    def ahead(self, seq):
        return ((seq - self.head) & 0xFFFF) <= AHEAD_LIMIT

    def inside(self, seq):
        return 1 <= ((self.head - seq) & 0xFFFF) <= WINDOW

    def sample_recent(self, time):
        """The window's tail sampled every 1,024 ticks, the last four kept, newest first. The head only moves at
        packet events, so sampling at each event before it acts finds the tail that each boundary saw."""
        period = tick_of(time) // RECENT_TICKS
        tail = (self.head - WINDOW) & 0xFFFF
        if self.recent is None:
            self.recent = [tail] * RECENT_SAMPLES
            self.recent_period = period
        while self.recent_period < period:
            self.recent = [tail] + self.recent[:-1]
            self.recent_period += 1

    def recent_far(self, seq):
        """A far number is recent when it lies from the oldest sampled tail up to the present tail"""
        oldest = self.recent[-1]
        return ((seq - oldest) & 0xFFFF) < ((self.head - WINDOW - oldest) & 0xFFFF)

    # egress
    def deliver_received(self, time, seq):
        self.of(seq).received += 1
        self.deliveries.append((time, 0, seq))

    def declare_lost(self, time, seq):
        entry = self.entries.get(seq)
        if entry is not None:
            entry.state = "lost"
        self.of(seq).lost += 1
        self.count(LOST)
        self.markers.append((time, seq))
        for key in self.keys_of(seq):
            group = self.groups.get(key)
            if group is not None:
                group.released = True

    # matrix and groups
    def learn(self, fec):
        if fec.column:
            self.column_seen = fec
        else:
            self.row_seen = fec
        if self.matrix is not None or self.row_seen is None or self.column_seen is None:
            return None
        columns = self.column_seen.offset
        if self.row_seen.na != columns:
            return None
        rows = self.column_seen.na
        base = (self.column_seen.snbase - ((self.column_seen.snbase - self.row_seen.snbase) % columns)) & 0xFFFF
        self.matrix = (columns, rows, base)
        return self.matrix

    def fits(self, fec):
        columns, rows, base = self.matrix
        offset = (fec.snbase - base) % (columns * rows)
        if fec.column:
            return fec.offset == columns and fec.na == rows and offset < columns
        return fec.offset == 1 and fec.na == columns and offset % columns == 0

    def keys_of(self, seq):
        if self.matrix is None or self.protect_from is None:
            return ()
        columns, rows, base = self.matrix
        position = (seq - self.protect_from) & 0xFFFF
        if position >= 0x8000:
            return ()
        size = columns * rows
        matrix_start = (self.protect_from + (position // size) * size) & 0xFFFF
        inside = position % size
        row_base = (matrix_start + (inside // columns) * columns) & 0xFFFF
        column_base = (matrix_start + inside % columns) & 0xFFFF
        return (("row", row_base), ("column", column_base))

    def group(self, key):
        if key not in self.groups:
            columns, rows, _ = self.matrix
            if key[0] == "row":
                members = [(key[1] + index) & 0xFFFF for index in range(columns)]
            else:
                members = [(key[1] + index * columns) & 0xFFFF for index in range(rows)]
            self.groups[key] = Group(key[0] == "column", members)
        return self.groups[key]

    def protect(self, seq):
        """Protection starts at the first matrix that begins after the matrix is known"""
        if self.matrix is None or self.protect_from is not None:
            return
        columns, rows, base = self.matrix
        size = columns * rows
        offset = (seq - base) & 0xFFFF
        if offset % size == 0:
            self.protect_from = seq

    def mark_unrecoverable(self, key):
        group = self.groups.get(key)
        if group is not None and not group.unrecoverable and not group.released:
            group.unrecoverable = True
            group.released = True
            self.count(UNRECOVERABLE)

    def missing(self, seq):
        entry = self.entries.get(seq)
        return entry is not None and entry.state in ("missing",)

    def try_recover(self, time, key):
        """A recovery starts a few cycles after the event that completes its group, and checks its hole again then"""
        self.schedule(time + RECOVERY_NS, "call", lambda later, key=key: self.recover(later, key))

    def recover(self, time, key):
        group = self.groups.get(key)
        if group is None or not group.parity or group.unrecoverable or group.released:
            return
        holes = [member for member in group.members if self.entries.get(member) is None or
                 self.entries[member].state in ("missing", "stored", "lost")]
        if len(holes) != 1 or not self.missing(holes[0]):
            if not holes:
                group.released = True
            return
        seq = holes[0]
        length, payload_type, marker, timestamp = group.fields
        recovered = Media(seq, timestamp, marker, payload_type, group.payload[:length])
        entry = self.entries[seq]
        entry.state = "recovered"
        group.released = True
        self.count(RECOVERED)
        self.of(seq).recovered += 1
        self.deliveries.append((time, 1, seq, recovered))

        # feed the other group as an arrival would
        for other in self.keys_of(seq):
            if other == key:
                continue
            other_group = self.group(other)
            other_group.payload = xor_bytes(other_group.payload, recovered.payload)
            other_group.fields = tuple(a ^ b for a, b in zip(other_group.fields, recovered.fields()))
            self.try_recover(time, other)

    # window
    def pass_numbers(self, time, seq, jumped=False):
        """Move the head to seq + 1, writing fresh entries for the numbers passed. A jump's numbers get their deadline
        from the jump. Numbers that an advance passes while the sweep is still behind the head join the sweep and get
        their deadline from their write, one a core cycle after the numbers before them."""
        pointer = None if jumped else self.sweep_pointer(time)
        fresh = []
        while ((seq - self.head) & 0xFFFF) < 0x8000:
            number = self.head
            entry = self.entries.get(number)
            if entry is None or entry.state == "lost":
                written = time
                if pointer is not None:
                    low, start = self.sweep
                    written = max(time, start + ((number - low) & 0xFFFF) * CORE_PERIOD_NS)
                entry = Entry(deadline=tick_of(written) + self.interval())
                self.entries[number] = entry
                self.schedule((entry.deadline + SCAN_TICKS) * TICK_NS, "expire", number)
                fresh.append(number)
            if entry.state == "missing":
                self.loss_count += 1
            self.loss_numbers += 1
            if self.config["loss_window"] and self.loss_numbers == self.config["loss_window"]:
                self.loss_estimate += (self.loss_count - self.loss_estimate) // 8
                self.loss_count = 0
                self.loss_numbers = 0
            self.head = (self.head + 1) & 0xFFFF
            leaving = (self.head - WINDOW - 1) & 0xFFFF
            old = self.entries.get(leaving)
            if old is not None and old.state in ("missing", "stored"):
                self.declare_lost(time, leaving)
            if old is not None and old.state != "arriving":
                self.entries.pop(leaving, None)

        # a group whose parity came before the head passed its hole recovers now
        for number in fresh:
            for key in self.keys_of(number):
                self.try_recover(time, key)

    # packets
    def media_decision(self, time, media, words):
        """Returns True when the packet is accepted and forwarded on tid 0"""
        seq = media.seq
        if time < self.sweep_end:
            self.count(DROPPED_INIT)
            return False
        if not self.config["enable"]:
            self.count(DROPPED_OTHER)
            return False
        if not self.started:
            entry = Entry(state="arriving")
            self.entries[seq] = entry
            self.of(seq).accepted += 1
            self.count(MEDIA_PACKETS)
            return True
        if self.ahead(seq):
            entry = self.entries.get(seq)
            if entry is not None and entry.state == "arriving":
                self.count(DUPLICATES)
                return False
            self.entries[seq] = Entry(state="arriving")
            self.ahead_flight.add(seq)
        elif self.inside(seq):
            entry = self.entries.get(seq)
            if entry is None:
                entry = Entry()
                self.entries[seq] = entry
            if entry.state in ("arriving", "received", "recovered"):
                self.count(DUPLICATES)
                return False
            if entry.state == "lost":
                self.count(OUT_OF_WINDOW)
                return False
            entry.state = "arriving" if entry.state == "missing" else "arriving_stored"
        else:
            # A far packet confirms only a candidate on its own side of the head, so the candidate gives the side.
            # A recent candidate is never committed, and the packet that confirms it starts a run again.
            self.sample_recent(time)
            backward = self.candidate is not None and ((self.candidate - self.head) & 0xFFFF) >= 0x8000
            near = self.candidate is not None and (((seq - self.head) & 0xFFFF) >= 0x8000) == backward and \
                (((seq - self.candidate) & 0xFFFF) <= AHEAD_LIMIT or ((self.candidate - seq) & 0xFFFF) <= AHEAD_LIMIT)
            if near and self.recent_far(self.candidate):
                self.candidate = seq
                self.run = 1
                self.count(OUT_OF_WINDOW)
                return False

            # A backward candidate, or a forward one 16,384 or more ahead, commits only at the end of a run of far
            # packets, each within 64 of the one before. Every packet of the run, the confirming one included, is
            # dropped.
            long_run = near and (backward or ((self.candidate - self.head) & 0xFFFF) >= 0x4000)
            if long_run and self.run < JUMP_RUN - 1:
                self.candidate = seq
                self.run += 1
            elif near:
                self.confirming = seq
            else:
                self.candidate = seq
                self.run = 1
            self.count(OUT_OF_WINDOW)
            return False
        self.of(seq).accepted += 1
        self.count(MEDIA_PACKETS)
        return True

    def media_end(self, time, media, words, good, accepted):
        seq = media.seq
        self.sample_recent(time)
        if not accepted:
            if seq == self.confirming and self.candidate is not None:
                self.confirming = None
                if not good:
                    self.candidate = None
                elif self.jump_refused(time, seq):
                    self.candidate = seq
                elif ((self.candidate - self.head) & 0xFFFF) >= 0x8000:
                    self.restart(time, seq)
                else:
                    self.commit_jump(time, seq)
            if seq == self.candidate and not good:
                self.candidate = None
            return
        decided_ahead = seq in self.ahead_flight
        self.ahead_flight.discard(seq)
        entry = self.entries.get(seq)

        # A jump of more than a window wiped the entry. A packet decided ahead of the old head ends with err, because
        # the jump declared its number lost, and one decided inside the window is resolved by its own end.
        if entry is None:
            if decided_ahead:
                self.count(ERROR_PACKETS)
                self.of(seq).errored += 1
            elif good:
                self.deliver_received(time, seq)
            else:
                self.declare_lost(time, seq)
            return
        stored = entry.state == "arriving_stored"

        # an advance that would push a number not yet written out of the window is refused
        if good and self.started and self.ahead(seq) and self.refused(time, seq):
            good = False
        if not good:
            self.count(ERROR_PACKETS)
            self.of(seq).errored += 1
            self.protect(seq)
            if not stored and media.payload_words() <= MAX_SLOT_WORDS:
                for key in self.keys_of(seq):
                    self.group(key)
                    self.mark_unrecoverable(key)
            if not self.started or (self.ahead(seq) and seq != self.head):
                self.entries.pop(seq, None)
                return
            entry.state = "missing"
            entry.deadline = tick_of(time)
            self.schedule((entry.deadline + SCAN_TICKS) * TICK_NS, "expire", seq)
            return

        # good end, which discards the jump candidate
        self.confirming = None
        self.candidate = None
        if self.started and self.ahead(seq):
            self.pass_numbers(time, seq)
        elif not self.started:
            self.started = True
            self.head = (seq + 1) & 0xFFFF
            self.recent = None
        entry.state = "received"
        self.deliver_received(time, seq)
        if entry.requests == 1:
            # raise a short sample to the floor
            sample = max(tick_of(time) - entry.requested_tick, self.config["rtt_floor"])
            self.rtt += (sample - self.rtt) // 8
            self.held = 0
        if stored:
            return

        # parity update
        self.protect(seq)
        for key in self.keys_of(seq):
            group = self.group(key)
            if media.payload_words() > MAX_SLOT_WORDS:
                self.mark_unrecoverable(key)
                continue
            group.payload = xor_bytes(group.payload, media.payload)
            group.fields = tuple(a ^ b for a, b in zip(group.fields, media.fields()))
        if media.payload_words() > MAX_SLOT_WORDS:
            self.count(TOO_LONG)
        for key in self.keys_of(seq):
            self.try_recover(time, key)

    def fec_end(self, time, fec, good):
        if time < self.sweep_end:
            self.count(DROPPED_INIT)
            return
        key = ("column" if fec.column else "row", fec.snbase)

        # An FEC packet is counted at its decision, so one that ends in error counts as accepted too, unless its group
        # already holds the parity
        if not good:
            if not (key in self.groups and self.groups[key].parity):
                self.count(FEC_PACKETS)
            self.count(ERROR_PACKETS)
            return
        self.count(FEC_PACKETS)

        # A group matches on its base, stride and size, so FEC of another matrix with the same base is not its parity
        matched = key in self.groups and self.groups[key].members == fec.members()

        # an FEC packet that fits neither the matrix nor an open group starts the learning again
        if self.matrix is not None and not matched and not self.fits(fec):
            self.matrix = None
            self.protect_from = None
            self.row_seen = None
            self.column_seen = None
        self.learn(fec)

        # open groups finish under the matrix that opened them
        if not matched:
            return
        group = self.groups[key]
        if group.parity:
            self.count(DUPLICATES)
            return

        # parity longer than a slot is never XORed, and its group becomes unrecoverable
        if len(fec.payload) > MAX_SLOT_WORDS * WORD_BYTES:
            self.mark_unrecoverable(key)
            return
        group.parity = True
        group.payload = xor_bytes(group.payload, fec.payload)
        group.fields = tuple(a ^ b for a, b in zip(group.fields, fec.fields()))
        self.try_recover(time, key)

    # scanner
    def expire(self, time, seq):
        entry = self.entries.get(seq)
        now = tick_of(time)
        if entry is None or entry.state not in ("missing", "stored") or entry.deadline + SCAN_TICKS > now:
            return
        if entry.requests:
            self.held = max(self.held, entry.interval)
        if entry.requests >= self.config["retry_limit"]:
            self.declare_lost(time, seq)
            return

        # build the request and its mask
        mask = 0
        named = [seq]
        for index in range(16):
            other_seq = (seq + 1 + index) & 0xFFFF
            other = self.entries.get(other_seq)
            if other is None or other.state not in ("missing", "stored") or not self.inside(other_seq):
                continue
            if other.requests and other.deadline + SCAN_TICKS > now:
                continue
            if other.requests >= self.config["retry_limit"]:
                continue
            mask |= 1 << index
            named.append(other_seq)
        self.nacks.append((time, seq, mask))
        self.count(NACKS)
        for named_seq in named:
            named_entry = self.entries[named_seq]
            named_entry.requests += 1
            named_entry.requested_tick = now
            named_entry.interval = (1 << named_entry.requests) * self.interval()
            named_entry.deadline = now + named_entry.interval
            self.of(named_seq).requests += 1
            self.schedule((named_entry.deadline + SCAN_TICKS) * TICK_NS, "expire", named_seq)
        if self.nack_listener is not None:
            self.nack_listener(time, named)

    def sweep_pointer(self, time):
        """The next number that the sweep writes, or None once it has written every number up to the head"""
        if self.sweep is None:
            return None
        low, start = self.sweep
        pointer = (low + int((time - start) / CORE_PERIOD_NS)) & 0xFFFF
        if ((self.head - pointer) & 0xFFFF) >= 0x8000 or pointer == self.head:
            self.sweep = None
            return None
        return pointer

    def refused(self, time, seq):
        """The sweep writes a jump's entries one a core cycle from the lowest up, and the advance to seq + 1 must not
        push one that it has not reached out of the window"""
        if self.sweep is None:
            return False
        low, start = self.sweep
        pointer = (low + int((time - start) / CORE_PERIOD_NS)) & 0xFFFF
        if ((self.head - pointer) & 0xFFFF) >= 0x8000:
            self.sweep = None
            return False
        return WINDOW <= ((seq - pointer) & 0xFFFF) < 0x8000

    def jump_refused(self, time, confirm):
        """A jump to the higher of the candidate and the confirming packet that would push a number that the sweep has
        not written out of the window is refused. A backward jump pushes out every number."""
        if self.sweep is None:
            return False
        low, start = self.sweep
        pointer = (low + int((time - start) / CORE_PERIOD_NS)) & 0xFFFF
        if ((self.head - pointer) & 0xFFFF) >= 0x8000 or pointer == self.head:
            self.sweep = None
            return False
        target = self.candidate if ((confirm - self.candidate) & 0xFFFF) >= 0x8000 else confirm
        return ((target - pointer) & 0xFFFF) >= WINDOW

    def restart(self, time, confirm):
        """A backward jump: every unresolved entry of the old window is declared lost, and the window starts again
        above the higher of the run's last two packets, with no entries behind the new head"""
        for number, old in list(self.entries.items()):
            if old.state in ("missing", "stored"):
                self.declare_lost(time, number)
        self.entries = {}
        self.groups = {}
        top = self.candidate if ((confirm - self.candidate) & 0xFFFF) >= 0x8000 else confirm
        self.head = (top + 1) & 0xFFFF
        self.candidate = None
        self.sweep = None
        self.recent = None

    def commit_jump(self, time, confirm):
        """A forward jump: the head moves past the higher of the candidate and the confirming packet. Both were
        dropped, so they become missing with the other numbers that the jump passes inside the new window."""
        top = self.candidate if ((confirm - self.candidate) & 0xFFFF) >= 0x8000 else confirm
        new_head = (top + 1) & 0xFFFF
        pointer = self.sweep_pointer(time)
        number = self.head
        while number != new_head:
            if ((new_head - number) & 0xFFFF) > WINDOW:
                self.declare_lost(time, number)
            number = (number + 1) & 0xFFFF
        if ((new_head - self.head) & 0xFFFF) > WINDOW:
            for number, old in list(self.entries.items()):
                if old.state in ("missing", "stored"):
                    self.declare_lost(time, number)
            self.entries = {}
            self.head = (new_head - WINDOW) & 0xFFFF

        # a sweep still behind the head goes on, unless the jump pushes its next number out of the window
        if pointer is None or ((new_head - pointer) & 0xFFFF) > WINDOW:
            self.sweep = (self.head, time)
        self.candidate = None
        self.pass_numbers(time, top, jumped=True)

    def run_until(self, time):
        while self.events and self.events[0].time <= time:
            event = heapq.heappop(self.events)
            if event.kind == "expire":
                self.expire(event.time, event.data)
            elif event.kind == "call":
                event.data(event.time)


# schedule operations, as the bench reads them
OP_END = 0
OP_SEND = 1
OP_IDLE = 2
OP_AT = 3
OP_MARK = 4
OP_HOLD = 5
OP_ANSWER = 6
OP_STALL = 7
OP_RESET = 8
OP_WRITE = 9
OP_READ = 10
OP_READ_MIN = 11
OP_QUIET = 12
OP_RESOLVED = 13
OP_NACK_READY = 14
OP_REQUESTED = 15

# send flags
FLAG_PARITY = 0x01
FLAG_ERR = 0x02
FLAG_FAST = 0x04
FLAG_RX_RESET = 0x08
FLAG_CORE_RESET = 0x10
FLAG_SHORT = 0x20
FLAG_NO_EOP = 0x40

# frame kinds
KIND_MEDIA = 0
KIND_ROW = 1
KIND_COLUMN = 2
KIND_OTHER = 3


@dataclass
class Frame:
    data: bytes
    kind: int
    seq: int
    packet: object = None
    canonical: bool = True

    def words(self):
        return (len(self.data) + WORD_BYTES - 1) // WORD_BYTES


class Link:
    """The bench's MAC driver and NACK answering, replayed against the receiver model"""

    def __init__(self, receiver, frames, answer_delay_ns, drop_answers, answer_order=0, other=()):
        self.receiver = receiver
        self.other = set(other)
        self.reset_ns = 38.0
        self.end_ns = END_NS
        self.frames = frames
        self.answer_delay = answer_delay_ns
        self.drop_answers = dict(drop_answers)
        self.answer_order = answer_order
        self.answers = []
        self.answer_count = 0
        self.media_frame = {frame.seq: index for index, frame in enumerate(frames)
                            if frame.kind == KIND_MEDIA and frame.canonical}
        self.time = 0.0
        self.last_end = 0.0
        self.sent = []
        self.kept = {}
        receiver.nack_listener = self.on_nack

    def on_nack(self, time, named):
        order = sorted(named, key=lambda seq: (seq - named[0]) & 0xFFFF)
        if self.answer_order == 1 or (self.answer_order == 2 and self.answer_count % 2):
            order.reverse()
        self.answer_count += 1
        for seq in order:
            if self.drop_answers.get(seq, 0) > 0:
                self.drop_answers[seq] -= 1
                continue
            if seq in self.media_frame:
                self.answers.append((time + self.answer_delay, self.media_frame[seq]))

    def advance_to(self, target):
        while True:
            self.receiver.run_until(self.time)
            waiting = sorted(self.answers)
            if waiting and waiting[0][0] <= self.time:
                self.answers.remove(waiting[0])
                self.transmit(waiting[0][1], 0, 0)
                continue
            if self.time >= target:
                return

            # Step to the block's next event, because a NACK that it sends there is answered before the target
            step = target
            if waiting:
                step = min(step, waiting[0][0])
            if self.receiver.events:
                step = min(step, self.receiver.events[0].time)
            self.time = step

    def transmit(self, index, flags, word):
        frame = self.frames[index]
        start = self.time
        words = frame.words()
        good = not flags & (FLAG_PARITY | FLAG_ERR | FLAG_FAST | FLAG_RX_RESET | FLAG_SHORT | FLAG_NO_EOP)
        if flags & (FLAG_SHORT | FLAG_NO_EOP):
            words = word + 1
        end = start + words * RX_PERIOD_NS
        self.time = end
        self.sent.append((start, index, flags))
        if flags & FLAG_CORE_RESET:
            self.receiver.run_until(start + word * RX_PERIOD_NS)
            self.core_reset(start + word * RX_PERIOD_NS, self.reset_ns)
            good = False
        receiver = self.receiver
        packet = frame.packet

        # Apply the FIFO's cut of a fast frame where the case gives it
        if flags & FLAG_FAST and index in self.kept:
            if self.kept[index] == 0:
                return
            if self.kept[index] >= words:
                good = not flags & (FLAG_PARITY | FLAG_ERR | FLAG_RX_RESET | FLAG_SHORT | FLAG_NO_EOP)
            else:
                words = self.kept[index]
                flags |= FLAG_SHORT
        short = flags & (FLAG_SHORT | FLAG_NO_EOP) and words * WORD_BYTES < (54 if frame.kind == KIND_MEDIA else 70)
        if index in self.other or frame.kind == KIND_OTHER:
            receiver.schedule(end + self.end_ns, "call", lambda time: receiver.count(DROPPED_OTHER))
        elif short:
            receiver.schedule(end + self.end_ns, "call", lambda time: receiver.count(ERROR_PACKETS))
        elif frame.kind == KIND_MEDIA:
            state = {}

            def decide(time, packet=packet, words=frame.words(), state=state):
                state["accepted"] = receiver.media_decision(time, packet, words)

            def finish(time, packet=packet, words=frame.words(), state=state):
                receiver.media_end(time, packet, words, good, state.get("accepted", False))
            # Every earlier media end reaches the table before this packet is placed, whatever the ends' delay, so the
            # decision never comes before the latest of them.
            decision = max(start + min(HEADER_WORDS, words) * RX_PERIOD_NS + DECISION_NS, self.last_end)
            receiver.schedule(decision, "call", decide)
            receiver.schedule(end + self.end_ns, "call", finish)
            self.last_end = max(self.last_end, end + self.end_ns)
        elif frame.kind in (KIND_ROW, KIND_COLUMN):
            receiver.schedule(end + self.end_ns, "call", lambda time, packet=packet: receiver.fec_end(time, packet, good))

    def core_reset(self, time, length_ns):
        self.answers = []
        self.last_end = 0.0
        self.receiver.core_reset(time, time + length_ns + 330 * CORE_PERIOD_NS)

    def send(self, index, gap=0, flags=0, word=0):
        self.advance_to(self.time)
        self.time += gap * RX_PERIOD_NS
        self.transmit(index, flags, word)

    def finish(self, quiet_ns, limit_ns=400000.0):
        self.advance_to(self.time + quiet_ns)
        while (self.answers or self.receiver.events) and self.time < limit_ns:
            following = [event.time for event in self.receiver.events] + [answer[0] for answer in self.answers]
            self.advance_to(max(self.time, min(following)) + 1.0)
        self.advance_to(self.time + quiet_ns)
