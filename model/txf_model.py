#!/usr/bin/env python3
"""Markeb-TXF reference model"""

import argparse
import json
import os
import sys
from collections import deque

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import aes  # noqa: E402
import ghash  # noqa: E402

MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF

CONNECTIONS = 256
POOL_ENTRIES = 32
RESTART_ENTRIES = 4
SEGMENT_LIMIT = 2048
HEADER_BYTES = 5
TAG_BYTES = 16
RECORD_MIN = 17
RECORD_MAX = 16640

# Connection states of the live record word
IDLE = 0
ACTIVE = 1
PARKED = 2
RESTART = 3

# Resync reasons
REASON_SEQUENCE = 0
REASON_TIMEOUT = 1

# Register word addresses
REG_ID = 0x000
REG_STATUS = 0x001
REG_DESC_TIMEOUT = 0x002
REG_RELEASED = 0x003
REG_DESC_DROPPED = 0x004
REG_SEG_DROPPED = 0x005
REG_RESYNC_COUNT = 0x006
REG_CTX_CONN = 0x010
REG_CTX_CMD = 0x011
REG_CTX_BUSY = 0x012
REG_CTX_DATA = 0x020
REG_LIVE_RECORD = 0x030
REG_LIVE_STATUS = 0x032
REG_LIVE_RECSEQ = 0x034

ID_VALUE = 0x54584631
DESC_TIMEOUT_RESET = 4096

# Static words selected by CTX_CMD[1:0]
WORD_KEY_LOW = 0
WORD_KEY_HIGH = 1
WORD_HASH = 2
WORD_IV = 3

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class ModelError(Exception):
    """Stimulus that the specification does not allow."""


class OutSegment:
    """A segment on m_axis; aborted ones end with the all-null beat."""

    def __init__(self, connection, tuser, data, aborted=False):
        self.connection = connection
        self.tuser = tuser
        self.data = bytes(data)
        self.aborted = aborted

    def __repr__(self):
        return "OutSegment(conn=%d, tuser=%08x, bytes=%d, aborted=%s)" % (
            self.connection, self.tuser, len(self.data), self.aborted)


class Resync:
    """A resync descriptor on resync_data[63:0]."""

    def __init__(self, connection, reason, replay, sequence):
        self.connection = connection
        self.reason = reason
        self.replay = replay
        self.sequence = sequence

    @property
    def value(self):
        return (self.connection | self.reason << 8 | int(self.replay) << 9 |
                (self.sequence & MASK32) << 32)

    def __repr__(self):
        return "Resync(conn=%d, reason=%d, replay=%d, seq=%08x)" % (
            self.connection, self.reason, self.replay, self.sequence)


class StaticContext:
    """Key, hash subkey and IV word of one connection, in lane order."""

    def __init__(self):
        self.key_low = 0
        self.key_high = 0
        self.hash = 0
        self.iv_word = 0

    @property
    def aes256(self):
        return bool(self.iv_word >> 96 & 1)

    @property
    def enabled(self):
        return bool(self.iv_word >> 97 & 1)

    def key(self):
        key = self.key_low.to_bytes(16, "little")
        if self.aes256:
            key += self.key_high.to_bytes(16, "little")
        return key

    def iv(self):
        return (self.iv_word & ((1 << 96) - 1)).to_bytes(12, "little")

    def hash_key(self):
        return self.hash.to_bytes(16, "little")


class LiveContext:
    """Live control and data state of one connection."""

    def __init__(self):
        self.expected = 0
        self.offset = 0
        self.length = 0
        self.state = IDLE
        self.recseq = 0
        self.finished = 0
        self.dropped = 0
        self.clear_data()

    def clear_data(self):
        # GHASH accumulator with the partial block folded in unmultiplied
        self.accumulator = 0
        self.tag = None
        self.keystream = None

    @property
    def loaded(self):
        return self.state in (ACTIVE, RESTART) and self.length != 0

    def block_index(self):
        if self.offset < HEADER_BYTES:
            return 0
        return (self.offset - HEADER_BYTES) // 16

    def snapshot(self):
        return (self.expected, self.offset, self.length, self.recseq, self.finished,
                self.accumulator, self.tag, self.keystream)

    def restore(self, saved):
        (self.expected, self.offset, self.length, self.recseq, self.finished,
         self.accumulator, self.tag, self.keystream) = saved

    def record_word(self):
        return ((self.expected & MASK32) | (self.offset & 0x7FFF) << 32 |
                (self.length & 0x7FFF) << 47 | self.state << 62)

    def status_word(self):
        return ((self.finished & 0xFFFF) | (self.dropped & 0xFFFF) << 16 |
                (self.block_index() & 0x7FF) << 32)


class Segment:
    """A segment in the scheduler, with what it has produced so far."""

    def __init__(self, connection, sequence, replay, data):
        self.connection = connection
        self.sequence = sequence & MASK32
        self.replay = replay
        self.data = bytes(data)
        self.mode = None
        self.position = 0
        self.output = bytearray()
        self.pieces = []
        self.keystream_counters = []
        self.saved = None


def header_bytes(length):
    return bytes([0x17, 0x03, 0x03, length >> 8 & 0xFF, length & 0xFF])


def record_nonce(iv, recseq):
    sequence = (recseq & MASK64).to_bytes(8, "big")
    return iv[:4] + bytes(a ^ b for a, b in zip(iv[4:], sequence))


def counter_block(nonce, counter):
    return nonce + (counter & MASK32).to_bytes(4, "big")


def expected_pieces_counters(pieces):
    """Apply the keystream order rule to a segment's pieces."""
    counters = []
    for index, (segment_offset, length, record_offset, record_length) in enumerate(pieces):
        payload = record_length - TAG_BYTES
        first = max(record_offset, HEADER_BYTES) - HEADER_BYTES
        last = min(record_offset + length, HEADER_BYTES + payload) - HEADER_BYTES - 1
        if last < first:
            continue
        block = first // 16
        if index == 0 and first % 16 != 0:
            block += 1
        for number in range(block, last // 16 + 1):
            counters.append(2 + number)
        if last == payload - 1:
            counters.append(1)
    return counters


class Framer:
    """Transaction-level model of markeb_txf."""

    def __init__(self):
        self.static = [StaticContext() for _ in range(CONNECTIONS)]
        self.ctx_conn = 0
        self.ctx_data = [0, 0, 0, 0]
        self.reset()

    # Resets

    def reset(self):
        """Clear live state, the pool and the counters as a core reset does."""
        self.live = [LiveContext() for _ in range(CONNECTIONS)]
        self.pool = []
        self.restart_queue = deque()
        self.ingress = deque()
        self.waiting = None
        self.released = 0
        self.desc_dropped = 0
        self.seg_dropped = 0
        self.resync_count = 0
        self.desc_timeout = DESC_TIMEOUT_RESET
        self.live_words = [0, 0, 0]
        self.events = []

    # Register port

    def reg_write(self, address, value):
        value &= MASK32
        if address == REG_DESC_TIMEOUT:
            self.desc_timeout = value & 0xFFFF
        elif address == REG_CTX_CONN:
            self.ctx_conn = value & 0xFF
        elif REG_CTX_DATA <= address < REG_CTX_DATA + 4:
            self.ctx_data[address - REG_CTX_DATA] = value
        elif address == REG_CTX_CMD:
            self._window_command(value)

    def reg_read(self, address):
        status = 1 | len(self.pool) << 1 | len(self.restart_queue) << 8
        registers = {
            REG_ID: ID_VALUE,
            REG_STATUS: status,
            REG_DESC_TIMEOUT: self.desc_timeout,
            REG_RELEASED: self.released & MASK32,
            REG_DESC_DROPPED: self.desc_dropped & MASK32,
            REG_SEG_DROPPED: self.seg_dropped & MASK32,
            REG_RESYNC_COUNT: self.resync_count & MASK32,
            REG_CTX_CONN: self.ctx_conn,
            REG_CTX_BUSY: 0,
        }
        for index in range(4):
            registers[REG_CTX_DATA + index] = self.ctx_data[index]
        for index, word in enumerate(self.live_words):
            registers[REG_LIVE_RECORD + 2 * index] = word & MASK32
            registers[REG_LIVE_RECORD + 2 * index + 1] = word >> 32 & MASK32
        return registers.get(address, 0)

    def _window_command(self, value):
        word = value & 3
        staging = sum(self.ctx_data[i] << (32 * i) for i in range(4))
        if value >> 8 & 1:
            context = self.static[self.ctx_conn]
            if word == WORD_KEY_LOW:
                context.key_low = staging
            elif word == WORD_KEY_HIGH:
                context.key_high = staging
            elif word == WORD_HASH:
                context.hash = staging
            else:
                context.iv_word = staging & ((1 << 98) - 1)
        if value >> 9 & 1:
            live = self.live[self.ctx_conn]
            self.live_words = [live.record_word(), live.status_word(), live.recseq & MASK64]

    def write_static(self, connection, word, value):
        """Write one static word through the register window."""
        self.reg_write(REG_CTX_CONN, connection)
        for index in range(4):
            self.reg_write(REG_CTX_DATA + index, value >> (32 * index) & MASK32)
        self.reg_write(REG_CTX_CMD, 0x100 | word)

    def read_live(self, connection):
        """Return (record, status, recseq) through the register window."""
        self.reg_write(REG_CTX_CONN, connection)
        self.reg_write(REG_CTX_CMD, 0x200)
        words = []
        for index in range(3):
            low = self.reg_read(REG_LIVE_RECORD + 2 * index)
            high = self.reg_read(REG_LIVE_RECORD + 2 * index + 1)
            words.append(high << 32 | low)
        return tuple(words)

    # Descriptor port

    def descriptor(self, value):
        """Accept desc_data[127:0]; return the events that it caused."""
        mark = len(self.events)
        connection = value & 0xFF
        restart = bool(value >> 8 & 1)
        length = value >> 16 & 0x7FFF
        if not RECORD_MIN <= length <= RECORD_MAX:
            raise ModelError("record length %d outside %d to %d" % (length, RECORD_MIN, RECORD_MAX))
        if restart:
            if len(self.restart_queue) >= RESTART_ENTRIES:
                raise ModelError("restart queue full, desc_ready is low")

            # Discard older posts of the connection and count them released
            kept = [entry for entry in self.pool if entry[0] != connection]
            self.released += len(self.pool) - len(kept)
            self.pool = kept
            sequence = value >> 32 & MASK32
            recseq = value >> 64 & MASK64
            self.restart_queue.append((connection, length, sequence, recseq))

            # End a wait of the same connection without a park or a resync
            if self.waiting is not None and self.waiting.connection == connection:
                segment = self.waiting
                self.waiting = None
                self._abandon(segment)
        elif len(self.pool) >= POOL_ENTRIES:
            self.desc_dropped += 1
        else:
            self.pool.append((connection, length))
        self._run()
        return self.events[mark:]

    # Stream port

    def segment(self, connection, sequence, replay, data):
        """Accept one segment from s_axis; return the events that it caused."""
        mark = len(self.events)
        if not data:
            raise ModelError("a segment holds at least one byte")
        self.ingress.append(Segment(connection, sequence, bool(replay), data))
        self._run()
        return self.events[mark:]

    def timeout(self):
        """Let the segment that waits for a descriptor reach DESC_TIMEOUT."""
        if self.waiting is None:
            raise ModelError("no segment waits for a descriptor")
        mark = len(self.events)
        segment = self.waiting
        self.waiting = None
        self._park(self.live[segment.connection], segment, REASON_TIMEOUT)
        self._abandon(segment)
        self._run()
        return self.events[mark:]

    # Scheduler

    def _run(self):
        while True:
            if self.waiting is not None:
                if not self._continue(self.waiting):
                    return
                self.waiting = None
                continue
            if self.restart_queue:
                self._apply_restart(*self.restart_queue.popleft())
                continue
            if self.ingress:
                self._start(self.ingress.popleft())
                continue
            return

    def _apply_restart(self, connection, length, sequence, recseq):
        live = self.live[connection]
        live.expected = sequence
        live.recseq = recseq
        live.length = length
        live.offset = 0
        live.state = RESTART
        live.clear_data()

    def _drop(self, live):
        self.seg_dropped += 1
        live.dropped = (live.dropped + 1) & 0xFFFF

    def _park(self, live, segment, reason):
        live.state = PARKED
        self.resync_count += 1
        self.events.append(Resync(segment.connection, reason, segment.replay, segment.sequence))

    def _abandon(self, segment):
        """Drop a segment that waited; live state keeps only its state and drop count."""
        live = self.live[segment.connection]
        live.restore(segment.saved)
        self._drop(live)
        if segment.mode == "send" and segment.position > 0:
            self.events.append(OutSegment(segment.connection, segment.sequence,
                                          segment.output, aborted=True))

    def _start(self, segment):
        live = self.live[segment.connection]
        static = self.static[segment.connection]

        # Drop oversize segments and disabled connections without a resync
        if len(segment.data) > SEGMENT_LIMIT or not static.enabled:
            self._drop(live)
            return

        # Check the sequence number
        matches = segment.sequence == live.expected
        mode = "replay" if segment.replay else "send"
        if live.state == PARKED:
            self._drop(live)
            return
        if live.state in (IDLE, ACTIVE):
            if not matches:
                self._park(live, segment, REASON_SEQUENCE)
                self._drop(live)
                return
        elif live.state == RESTART:
            if not matches:
                if segment.replay:
                    self._park(live, segment, REASON_SEQUENCE)
                self._drop(live)
                return
            live.state = ACTIVE
        segment.mode = mode
        segment.saved = live.snapshot()
        if not self._continue(segment):
            self.waiting = segment

    def _continue(self, segment):
        """Walk the segment's records; return False while it waits for a descriptor."""
        live = self.live[segment.connection]
        static = self.static[segment.connection]
        while segment.position < len(segment.data):

            # Load the oldest posted record of the connection
            if not live.loaded:
                entry = next((e for e in self.pool if e[0] == segment.connection), None)
                if entry is None:
                    return False
                self.pool.remove(entry)
                self.released += 1
                live.length = entry[1]
                live.offset = 0
                live.state = ACTIVE
                live.clear_data()

            span = HEADER_BYTES + live.length
            take = min(len(segment.data) - segment.position, span - live.offset)
            segment.pieces.append((segment.position, take, live.offset, live.length))
            for index in range(take):
                byte = segment.data[segment.position + index]
                segment.output.append(self._process_byte(live, static, segment, byte))
                live.offset += 1
            segment.position += take

            # Finish the record at its last tag byte; only a sent one counts
            if live.offset == span:
                if segment.mode == "send":
                    live.finished = (live.finished + 1) & 0xFFFF
                live.recseq = (live.recseq + 1) & MASK64
                live.length = 0
                live.offset = 0
                live.state = IDLE
                live.clear_data()

        live.expected = (segment.sequence + len(segment.data)) & MASK32
        if segment.mode == "send":
            self.events.append(OutSegment(segment.connection, segment.sequence, segment.output))
        return True

    def _process_byte(self, live, static, segment, byte):
        offset = live.offset
        length = live.length
        payload = length - TAG_BYTES
        key = static.key()
        hash_key = ghash.to_int(static.hash_key())
        nonce = record_nonce(static.iv(), live.recseq)

        # Write the header and fold it in as the AAD block
        if offset < HEADER_BYTES:
            if offset == HEADER_BYTES - 1:
                aad = header_bytes(length).ljust(16, b"\x00")
                live.accumulator = ghash.multiply(ghash.to_int(aad), hash_key)
            return header_bytes(length)[offset]

        # Encrypt a payload byte and fold it into the partial block
        if offset < HEADER_BYTES + payload:
            position = offset - HEADER_BYTES
            if position % 16 == 0:
                counter = 2 + position // 16
                live.keystream = aes.encrypt_block(key, counter_block(nonce, counter))
                segment.keystream_counters.append(counter)
            cipher = byte ^ live.keystream[position % 16]
            live.accumulator ^= cipher << (8 * (15 - position % 16))
            if position % 16 == 15 or position == payload - 1:
                live.accumulator = ghash.multiply(live.accumulator, hash_key)
            if position == payload - 1:
                lengths = (8 * HEADER_BYTES) << 64 | (8 * payload)
                digest = ghash.multiply(live.accumulator ^ lengths, hash_key)
                mask = aes.encrypt_block(key, counter_block(nonce, 1))
                segment.keystream_counters.append(1)
                live.tag = bytes(a ^ b for a, b in zip(ghash.to_bytes(digest), mask))
            return cipher

        # Write the tag over the reserved bytes
        return live.tag[offset - HEADER_BYTES - payload]


# Stimulus for tests and case files

def make_key(seed, size):
    return bytes((seed * 29 + 7 * i + 3) & 0xFF for i in range(size))


def make_iv(seed):
    return bytes((seed * 53 + 11 * i + 1) & 0xFF for i in range(12))


def configure(framer, connection, key, iv, enable=True):
    """Write the static context of a connection as the host does."""
    hash_key = aes.encrypt_block(key, bytes(16))
    framer.write_static(connection, WORD_KEY_LOW, int.from_bytes(key[:16], "little"))
    if len(key) == 32:
        framer.write_static(connection, WORD_KEY_HIGH, int.from_bytes(key[16:], "little"))
    framer.write_static(connection, WORD_HASH, int.from_bytes(hash_key, "little"))
    iv_word = int.from_bytes(iv, "little") | (len(key) == 32) << 96 | int(enable) << 97
    framer.write_static(connection, WORD_IV, iv_word)


def normal_descriptor(connection, length):
    return connection | length << 16


def restart_descriptor(connection, length, sequence, recseq):
    return connection | 1 << 8 | length << 16 | (sequence & MASK32) << 32 | (recseq & MASK64) << 64


def make_plaintext(seed, size):
    return bytes((seed * 131 + 17 * i + (i >> 8)) & 0xFF for i in range(size))


def record_input(length, plaintext):
    """Lay a record out as the segmentation engine delivers it."""
    return bytes(HEADER_BYTES) + plaintext + bytes(TAG_BYTES)


def record_reference(key, iv, recseq, length, plaintext):
    """Encrypt a whole record directly with AES-GCM."""
    header = header_bytes(length)
    ciphertext, tag = ghash.gcm_encrypt(key, record_nonce(iv, recseq), plaintext, header)
    return header + ciphertext + tag


def split(data, cuts):
    pieces = []
    start = 0
    for cut in list(cuts) + [len(data)]:
        pieces.append(data[start:cut])
        start = cut
    return pieces


def send_stream(framer, connection, sequence, pieces, replay=False):
    """Send consecutive segments; return their events."""
    events = []
    for piece in pieces:
        events += framer.segment(connection, sequence, replay, piece)
        sequence = (sequence + len(piece)) & MASK32
    return events


def sent_bytes(events, connection=None):
    data = bytearray()
    for event in events:
        if isinstance(event, OutSegment) and not event.aborted:
            if connection is None or event.connection == connection:
                data += event.data
    return bytes(data)


# Self-test

class SelfTest:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print("PASS %s" % name)
        else:
            self.failed += 1
            print("FAIL %s %s" % (name, detail))
        sys.stdout.flush()


def load_vectors():
    with open(os.path.join(ROOT, "tests", "fixtures", "gcm_vectors.json")) as handle:
        return json.load(handle)


def gcm_vector_matches(vector):
    ciphertext, tag = ghash.gcm_encrypt(bytes.fromhex(vector["key"]), bytes.fromhex(vector["iv"]),
                                        bytes.fromhex(vector["plaintext"]),
                                        bytes.fromhex(vector["aad"]))
    return ciphertext.hex() == vector["ciphertext"] and tag.hex() == vector["tag"]


def test_vectors(test):
    vectors = load_vectors()
    for vector in vectors["aes"]:
        result = aes.encrypt_block(bytes.fromhex(vector["key"]), bytes.fromhex(vector["plaintext"]))
        test.check("AES %s" % vector["name"], result.hex() == vector["ciphertext"], result.hex())
    for vector in vectors["gcm"]:
        bits = 8 * len(bytes.fromhex(vector["key"]))
        test.check("AES-%d %s" % (bits, vector["name"]), gcm_vector_matches(vector))

    # Show that the comparison fails on a corrupted vector
    corrupted = dict(vectors["gcm"][3])
    corrupted["tag"] = "%032x" % (int(corrupted["tag"], 16) ^ 1)
    test.check("corrupted GCM tag is rejected", not gcm_vector_matches(corrupted))


def test_record_splits(test):
    for key_size in (16, 32):
        key = make_key(key_size, key_size)
        iv = make_iv(key_size)
        length = 22
        plaintext = make_plaintext(1, length - TAG_BYTES)
        stream = record_input(length, plaintext)
        expected = record_reference(key, iv, 5, length, plaintext)
        cases = [[cut] for cut in range(1, len(stream))]
        cases += [[first, second] for first in range(1, len(stream))
                  for second in range(first + 1, len(stream))]
        failures = 0
        for cuts in cases:
            framer = Framer()
            configure(framer, 3, key, iv)
            framer.descriptor(restart_descriptor(3, length, 1000, 5))
            events = send_stream(framer, 3, 1000, split(stream, cuts))
            if sent_bytes(events) != expected:
                failures += 1
        test.check("AES-%d record of 22 bytes split at every offset into two and three segments"
                   % (8 * key_size), failures == 0, "%d of %d splits wrong" % (failures, len(cases)))


def test_keystream_order(test):
    key = make_key(7, 32)
    iv = make_iv(7)
    lengths = [22, 100, 1000]
    stream = b""
    plaintexts = []
    for index, length in enumerate(lengths):
        plaintexts.append(make_plaintext(index, length - TAG_BYTES))
        stream += record_input(length, plaintexts[-1])
    ok = True
    for size in (7, 16, 61, 200, 1448):
        framer = Framer()
        configure(framer, 9, key, iv)
        framer.descriptor(restart_descriptor(9, lengths[0], 0, 0))
        for length in lengths[1:]:
            framer.descriptor(normal_descriptor(9, length))
        sequence = 0
        for piece in split(stream, range(size, len(stream), size)):
            segment = Segment(9, sequence, False, piece)
            framer.ingress.append(segment)
            framer._run()
            sequence += len(piece)
            if segment.keystream_counters != expected_pieces_counters(segment.pieces):
                ok = False
    test.check("keystream counters follow the ring order rule for segments of 7 to 1448 bytes", ok)


def test_record_stream(test):
    for key_size in (16, 32):
        key = make_key(key_size + 1, key_size)
        iv = make_iv(key_size + 1)
        lengths = [22, 100, 1000, 16640]
        stream = b""
        expected = b""
        for index, length in enumerate(lengths):
            plaintext = make_plaintext(index + 3, length - TAG_BYTES)
            stream += record_input(length, plaintext)
            expected += record_reference(key, iv, 40 + index, length, plaintext)
        framer = Framer()
        configure(framer, 200, key, iv)
        framer.descriptor(restart_descriptor(200, lengths[0], 0xFFFFF000, 40))
        for length in lengths[1:]:
            framer.descriptor(normal_descriptor(200, length))
        events = send_stream(framer, 200, 0xFFFFF000, split(stream, range(1448, len(stream), 1448)))
        record, status, recseq = framer.read_live(200)
        ok = (sent_bytes(events) == expected and framer.released == 3 and
              status & 0xFFFF == 4 and recseq == 44 and record >> 62 == IDLE and
              record & MASK32 == (0xFFFFF000 + len(stream)) & MASK32)
        test.check("AES-%d records of 22, 100, 1000 and 16640 bytes in 1448-byte segments "
                   "across a sequence wrap" % (8 * key_size), ok)


def test_interleaved(test):
    framer = Framer()
    streams = {}
    expected = {}
    for connection, key_size in ((1, 16), (2, 32)):
        key = make_key(connection, key_size)
        iv = make_iv(connection)
        configure(framer, connection, key, iv)
        lengths = [100, 22, 300]
        stream = b""
        reference = b""
        for index, length in enumerate(lengths):
            plaintext = make_plaintext(connection * 10 + index, length - TAG_BYTES)
            stream += record_input(length, plaintext)
            reference += record_reference(key, iv, index, length, plaintext)
        framer.descriptor(restart_descriptor(connection, lengths[0], 0, 0))
        for length in lengths[1:]:
            framer.descriptor(normal_descriptor(connection, length))
        streams[connection] = split(stream, range(64, len(stream), 64))
        expected[connection] = reference
    events = []
    sequence = {1: 0, 2: 0}
    for index in range(max(len(s) for s in streams.values())):
        for connection in (1, 2):
            if index < len(streams[connection]):
                piece = streams[connection][index]
                events += framer.segment(connection, sequence[connection], False, piece)
                sequence[connection] += len(piece)
    ok = all(sent_bytes(events, c) == expected[c] for c in (1, 2))
    test.check("two connections with AES-128 and AES-256 interleaved segment by segment", ok)


def build_connection(framer, connection, lengths, recseq=0, sequence=0):
    key = make_key(connection, 16)
    iv = make_iv(connection)
    configure(framer, connection, key, iv)
    stream = b""
    reference = b""
    for index, length in enumerate(lengths):
        plaintext = make_plaintext(connection + index, length - TAG_BYTES)
        stream += record_input(length, plaintext)
        reference += record_reference(key, iv, recseq + index, length, plaintext)
    return stream, reference


def test_resync(test):
    # Park on a retransmission, then restart and replay the record prefix
    framer = Framer()
    lengths = [100, 200]
    stream, reference = build_connection(framer, 4, lengths)
    framer.descriptor(restart_descriptor(4, 100, 0, 0))
    framer.descriptor(normal_descriptor(4, 200))
    pieces = split(stream, [60, 150, 250])
    events = framer.segment(4, 0, False, pieces[0])
    events += framer.segment(4, 60, False, pieces[1])
    miss = framer.segment(4, 0, False, pieces[0])
    queued = framer.segment(4, 150, False, pieces[2])
    ok = (len(miss) == 1 and isinstance(miss[0], Resync) and miss[0].value == 4 and
          queued == [] and framer.live[4].state == PARKED and framer.seg_dropped == 2)
    test.check("sequence miss parks the connection with one resync", ok)

    # Restart at record 1 (bytes 105 on), replay 105..150, resend 150 on
    framer.descriptor(restart_descriptor(4, 200, 105, 1))
    late = framer.segment(4, 250, False, pieces[3])
    ok = late == [] and framer.live[4].state == RESTART and framer.resync_count == 1
    test.check("queued segment after a restart is dropped without a resync", ok)
    replay = framer.segment(4, 105, True, stream[105:150])
    resent = framer.segment(4, 150, False, pieces[2]) + framer.segment(4, 250, False, pieces[3])
    ok = (replay == [] and sent_bytes(resent) == reference[150:] and
          framer.live[4].state == IDLE and framer.live[4].finished == 2)
    test.check("replayed prefix is hashed but not sent and the record ends with the right tag", ok)

    # End a restart with an empty prefix
    framer = Framer()
    stream, reference = build_connection(framer, 5, [50, 50])
    framer.descriptor(restart_descriptor(5, 50, 7, 0))
    framer.descriptor(normal_descriptor(5, 50))
    events = send_stream(framer, 5, 7, split(stream, [55]))
    framer.segment(5, 7, False, stream[:55])
    framer.descriptor(restart_descriptor(5, 50, 62, 1))
    events = framer.segment(5, 62, False, stream[55:])
    ok = sent_bytes(events) == reference[55:] and framer.live[5].state == IDLE
    test.check("restart with an empty prefix continues at the restart point", ok)

    # Park again on a replay segment that misses
    framer = Framer()
    stream, reference = build_connection(framer, 6, [80])
    framer.descriptor(restart_descriptor(6, 80, 0, 0))
    framer.segment(6, 0, False, stream[:40])
    framer.segment(6, 10, False, stream[10:40])
    framer.descriptor(restart_descriptor(6, 80, 0, 0))
    miss = framer.segment(6, 20, True, stream[20:40])
    ok = (len(miss) == 1 and isinstance(miss[0], Resync) and miss[0].replay and
          framer.live[6].state == PARKED and framer.resync_count == 2)
    test.check("replay segment that misses parks again with a resync", ok)

    # Drop segments of a disabled connection without a resync
    framer = Framer()
    configure(framer, 7, make_key(7, 16), make_iv(7), enable=False)
    events = framer.segment(7, 0, False, bytes(30))
    ok = events == [] and framer.seg_dropped == 1 and framer.resync_count == 0
    test.check("disabled connection drops segments without a resync", ok)

    # Drop an oversize segment whole
    framer = Framer()
    stream, reference = build_connection(framer, 8, [3000])
    framer.descriptor(restart_descriptor(8, 3000, 0, 0))
    events = framer.segment(8, 0, False, stream[:2049])
    events += framer.segment(8, 0, False, stream[:2048])
    ok = (framer.seg_dropped == 1 and len(events) == 1 and
          events[0].data == reference[:2048] and framer.live[8].expected == 2048)
    test.check("segment of 2049 bytes is dropped and the connection is untouched", ok)


def test_pool(test):
    # Fill the pool and drop the next normal descriptor
    framer = Framer()
    for index in range(POOL_ENTRIES + 1):
        framer.descriptor(normal_descriptor(index % 3, 50))
    status = framer.reg_read(REG_STATUS)
    ok = framer.reg_read(REG_DESC_DROPPED) == 1 and status >> 1 & 0x3F == POOL_ENTRIES
    test.check("normal descriptor on a full pool is dropped and counted", ok)

    # Discard older posts of the restarted connection only
    framer.descriptor(restart_descriptor(1, 50, 0, 0))
    ok = framer.reg_read(REG_RELEASED) == 11 and len(framer.pool) == POOL_ENTRIES - 11
    ok = ok and all(entry[0] != 1 for entry in framer.pool)
    test.check("restart discards older posts of its connection and counts them released", ok)

    # Release on activation, in arrival order
    framer = Framer()
    stream, reference = build_connection(framer, 10, [30, 40, 50])
    framer.descriptor(restart_descriptor(10, 30, 0, 0))
    framer.descriptor(normal_descriptor(11, 99))
    framer.descriptor(normal_descriptor(10, 40))
    framer.descriptor(normal_descriptor(10, 50))
    events = framer.segment(10, 0, False, stream)
    ok = (sent_bytes(events) == reference and framer.released == 2 and
          framer.pool == [(11, 99)])
    test.check("records take their connection's oldest posts and return credits", ok)


def test_timeout(test):
    # Wait for a late descriptor, then continue
    framer = Framer()
    stream, reference = build_connection(framer, 12, [30, 40])
    framer.descriptor(restart_descriptor(12, 30, 0, 0))
    events = framer.segment(12, 0, False, stream)
    waiting = framer.waiting is not None and events == []
    events = framer.descriptor(normal_descriptor(12, 40))
    ok = waiting and sent_bytes(events) == reference
    test.check("segment waits at a record start until its descriptor arrives", ok)

    # Abort a segment whose first bytes left
    framer = Framer()
    stream, reference = build_connection(framer, 13, [30, 40])
    framer.descriptor(restart_descriptor(13, 30, 0, 0))
    framer.segment(13, 0, False, stream)
    events = framer.timeout()
    resync = [e for e in events if isinstance(e, Resync)]
    aborted = [e for e in events if isinstance(e, OutSegment)]
    live = framer.live[13]
    ok = (len(resync) == 1 and resync[0].reason == REASON_TIMEOUT and
          len(aborted) == 1 and aborted[0].aborted and aborted[0].data == reference[:35] and
          live.state == PARKED and live.dropped == 1 and live.finished == 0 and
          live.recseq == 0 and live.expected == 0 and live.offset == 0)
    test.check("time-out after the first bytes left parks, resyncs, aborts and keeps live state", ok)

    # End a wait by a restart of the same connection
    framer = Framer()
    stream, reference = build_connection(framer, 16, [30, 40])
    framer.descriptor(restart_descriptor(16, 30, 0, 0))
    framer.segment(16, 0, False, stream)
    events = framer.descriptor(restart_descriptor(16, 30, 0, 0))
    ok = (len(events) == 1 and events[0].aborted and framer.resync_count == 0 and
          framer.live[16].state == RESTART and framer.seg_dropped == 1)
    framer.segment(16, 0, True, stream[:35])
    framer.descriptor(normal_descriptor(16, 40))
    events = framer.segment(16, 35, False, stream[35:])
    live = framer.live[16]
    ok = ok and sent_bytes(events) == reference[35:] and live.finished == 1 and live.recseq == 2
    test.check("restart ends a wait without a resync and a replayed record does not count", ok)

    # Drop a segment that waited at its first byte
    framer = Framer()
    stream, reference = build_connection(framer, 14, [30, 40])
    framer.descriptor(restart_descriptor(14, 30, 0, 0))
    framer.segment(14, 0, False, stream[:35])
    framer.segment(14, 35, False, stream[35:])
    events = framer.timeout()
    ok = len(events) == 1 and isinstance(events[0], Resync) and events[0].sequence == 35
    test.check("time-out at a segment's first byte sends nothing of it", ok)


def test_registers(test):
    framer = Framer()
    ok = framer.reg_read(REG_ID) == ID_VALUE and framer.reg_read(REG_DESC_TIMEOUT) == 4096
    framer.reg_write(REG_DESC_TIMEOUT, 0x12345)
    ok = ok and framer.reg_read(REG_DESC_TIMEOUT) == 0x2345 and framer.reg_read(0x7FF) == 0
    stream, reference = build_connection(framer, 15, [40])
    framer.descriptor(restart_descriptor(15, 40, 0x100, 0x1122334455667788))
    framer.segment(15, 0x100, False, stream[:40])
    record, status, recseq = framer.read_live(15)
    ok = ok and record == 0x128 | 40 << 32 | 40 << 47 | ACTIVE << 62
    ok = ok and recseq == 0x1122334455667788 and status >> 32 == (40 - 5) // 16
    test.check("register window reads ID, DESC_TIMEOUT and the live words", ok)


def test_case_files(test):
    for name in sorted(CASES):
        writer = CaseWriter(name, "python3 model/txf_model.py --emit-case %s" % name)
        CASES[name](writer)
        path = os.path.join(ROOT, "tests", "cases", name + ".txt")
        try:
            with open(path) as handle:
                current = handle.read() == "\n".join(writer.lines) + "\n"
        except OSError:
            current = False
        test.check("tests/cases/%s.txt matches the model" % name, current)


def self_test():
    test = SelfTest()
    print("self-test: AES and GCM vectors")
    test_vectors(test)
    print("self-test: record framing")
    test_record_splits(test)
    test_keystream_order(test)
    test_record_stream(test)
    test_interleaved(test)
    print("self-test: sequence check, pool and time-out")
    test_resync(test)
    test_pool(test)
    test_timeout(test)
    test_registers(test)
    print("self-test: case files")
    test_case_files(test)
    print("%d passed, %d failed" % (test.passed, test.failed))
    return test.failed == 0


# Case files

class CaseWriter:
    """Write stimulus and expected output as text lines, all numbers in hex."""

    def __init__(self, name, command):
        self.lines = [
            "# Generated by %s; do not edit." % command,
            "# reg ADDR DATA: register write, word address and data",
            "# desc DATA: descriptor, desc_data[127:0]",
            "# seg CONN TUSER BYTES: s_axis segment, tuser[32:0], length, then its beats",
            "# beat TDATA TKEEP TLAST: one beat, byte 0 of the beat in tdata[7:0]",
            "# timeout: the waiting segment reaches DESC_TIMEOUT",
            "# sync: wait until every line above has been accepted or seen",
            "# out CONN TUSER BYTES ABORT: expected m_axis segment, then its beats",
            "# resync DATA: expected resync_data[63:0]",
            "# expect ADDR DATA: expected register read",
        ]
        self.name = name

    def beats(self, data, aborted=False):
        for start in range(0, len(data), 16):
            chunk = data[start:start + 16]
            keep = (1 << len(chunk)) - 1
            last = int(start + 16 >= len(data) and not aborted)
            self.lines.append("beat %032x %04x %d" % (int.from_bytes(chunk, "little"), keep, last))
        if aborted:
            self.lines.append("beat %032x %04x %d" % (0, 0, 1))

    def register(self, framer, address, value):
        framer.reg_write(address, value)
        self.lines.append("reg %03x %08x" % (address, value & MASK32))

    def static(self, framer, connection, key, iv, enable=True):
        hash_key = aes.encrypt_block(key, bytes(16))
        words = [(WORD_KEY_LOW, int.from_bytes(key[:16], "little"))]
        if len(key) == 32:
            words.append((WORD_KEY_HIGH, int.from_bytes(key[16:], "little")))
        words.append((WORD_HASH, int.from_bytes(hash_key, "little")))
        iv_word = int.from_bytes(iv, "little") | (len(key) == 32) << 96 | int(enable) << 97
        words.append((WORD_IV, iv_word))
        for word, value in words:
            self.register(framer, REG_CTX_CONN, connection)
            for index in range(4):
                self.register(framer, REG_CTX_DATA + index, value >> (32 * index) & MASK32)
            self.register(framer, REG_CTX_CMD, 0x100 | word)

    def events(self, events):
        for event in events:
            if isinstance(event, Resync):
                self.lines.append("resync %016x" % event.value)
            else:
                self.lines.append("out %02x %08x %03x %d" % (event.connection, event.tuser,
                                                          len(event.data), int(event.aborted)))
                self.beats(event.data, event.aborted)

    def descriptor(self, framer, value):
        self.lines.append("desc %032x" % value)
        self.events(framer.descriptor(value))

    def segment(self, framer, connection, sequence, replay, data):
        tuser = (sequence & MASK32) | int(replay) << 32
        self.lines.append("seg %02x %09x %03x" % (connection, tuser, len(data)))
        self.beats(data)
        self.events(framer.segment(connection, sequence, replay, data))

    def sync(self):
        self.lines.append("sync")

    def timeout(self, framer):
        self.lines.append("timeout")
        self.events(framer.timeout())

    def expect(self, framer, address):
        self.lines.append("expect %03x %08x" % (address, framer.reg_read(address)))

    def write(self):
        path = os.path.join(ROOT, "tests", "cases", self.name + ".txt")
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        return path


def case_gcm_records(writer):
    """Records of 22, 100 and 1000 bytes on an AES-128 and an AES-256 connection."""
    framer = Framer()
    lengths = [22, 100, 1000]
    plans = [(1, 16, 0x00001000, 0), (2, 32, 0xFFFFFE00, 0x0102030405060708)]
    streams = {}
    for connection, key_size, sequence, recseq in plans:
        key = make_key(connection + 40, key_size)
        iv = make_iv(connection + 40)
        writer.static(framer, connection, key, iv)
        stream = b""
        for index, length in enumerate(lengths):
            stream += record_input(length, make_plaintext(connection * 7 + index, length - TAG_BYTES))
        streams[connection] = (sequence, split(stream, [27, 127, 600]))
        writer.descriptor(framer, restart_descriptor(connection, lengths[0], sequence, recseq))
        for length in lengths[1:]:
            writer.descriptor(framer, normal_descriptor(connection, length))

    # Alternate the two connections segment by segment
    writer.sync()
    for index in range(4):
        for connection in (1, 2):
            sequence, pieces = streams[connection]
            offset = sum(len(p) for p in pieces[:index])
            writer.segment(framer, connection, sequence + offset, False, pieces[index])
    for address in (REG_RELEASED, REG_DESC_DROPPED, REG_SEG_DROPPED, REG_RESYNC_COUNT):
        writer.expect(framer, address)


def case_resync_replay(writer):
    """Park on a retransmission, drop a queued segment, restart and replay."""
    framer = Framer()
    connection = 4
    lengths = [100, 200]
    key = make_key(44, 16)
    iv = make_iv(44)
    writer.static(framer, connection, key, iv)
    stream = b""
    for index, length in enumerate(lengths):
        stream += record_input(length, make_plaintext(44 + index, length - TAG_BYTES))
    base = 0x7FFFFFC0
    writer.descriptor(framer, restart_descriptor(connection, lengths[0], base, 9))
    writer.descriptor(framer, normal_descriptor(connection, lengths[1]))
    writer.sync()
    cuts = [60, 150, 250]
    pieces = split(stream, cuts)
    starts = [0] + cuts
    for index in range(3):
        writer.segment(framer, connection, base + starts[index], False, pieces[index])

    # Retransmit the second segment; the fourth was queued behind it
    writer.segment(framer, connection, base + 60, False, pieces[1])
    writer.segment(framer, connection, base + 250, False, pieces[3])
    writer.sync()

    # Restart record 0 and repost record 1; a segment queued before is dropped
    writer.descriptor(framer, restart_descriptor(connection, lengths[0], base, 9))
    writer.descriptor(framer, normal_descriptor(connection, lengths[1]))
    writer.segment(framer, connection, base + 250, False, pieces[3])
    writer.sync()

    # Replay the prefix, then send again from the missed segment
    writer.segment(framer, connection, base, True, pieces[0])
    for index in range(1, 4):
        writer.segment(framer, connection, base + starts[index], False, pieces[index])
    for address in (REG_RELEASED, REG_SEG_DROPPED, REG_RESYNC_COUNT):
        writer.expect(framer, address)


def case_timeout_abort(writer):
    """Time out at a record start after bytes left, then restart."""
    framer = Framer()
    connection = 5
    lengths = [30, 40]
    key = make_key(55, 32)
    iv = make_iv(55)
    writer.register(framer, REG_DESC_TIMEOUT, 64)
    writer.static(framer, connection, key, iv)
    stream = b""
    for index, length in enumerate(lengths):
        stream += record_input(length, make_plaintext(55 + index, length - TAG_BYTES))
    writer.descriptor(framer, restart_descriptor(connection, lengths[0], 0x1000, 0))
    writer.sync()
    writer.segment(framer, connection, 0x1000, False, stream)
    writer.timeout(framer)
    writer.sync()

    # Restart record 0, post record 1 after it and send again
    writer.descriptor(framer, restart_descriptor(connection, lengths[0], 0x1000, 0))
    writer.descriptor(framer, normal_descriptor(connection, lengths[1]))
    writer.sync()
    writer.segment(framer, connection, 0x1000, False, stream)
    for address in (REG_RELEASED, REG_SEG_DROPPED, REG_RESYNC_COUNT):
        writer.expect(framer, address)


def case_pool_full(writer):
    """Fill the pool, drop one descriptor and discard the posts by a restart."""
    framer = Framer()
    for index in range(POOL_ENTRIES + 1):
        writer.descriptor(framer, normal_descriptor(index % 2, 17 + index))
    writer.sync()
    writer.expect(framer, REG_STATUS)
    writer.expect(framer, REG_DESC_DROPPED)
    writer.descriptor(framer, restart_descriptor(1, 100, 0, 0))
    writer.sync()
    writer.expect(framer, REG_STATUS)
    writer.expect(framer, REG_RELEASED)


CASES = {
    "gcm_records": case_gcm_records,
    "pool_full": case_pool_full,
    "resync_replay": case_resync_replay,
    "timeout_abort": case_timeout_abort,
}


def emit_case(name):
    if name not in CASES:
        raise SystemExit("unknown case %s, known cases: %s" % (name, ", ".join(sorted(CASES))))
    writer = CaseWriter(name, "python3 model/txf_model.py --emit-case %s" % name)
    print("emit-case: building %s" % name)
    CASES[name](writer)
    path = writer.write()
    print("emit-case: wrote %s (%d lines)" % (os.path.relpath(path, ROOT), len(writer.lines)))


def main():
    parser = argparse.ArgumentParser(description="Markeb-TXF reference model")
    parser.add_argument("--self-test", action="store_true", help="check vectors and framing")
    parser.add_argument("--emit-case", metavar="NAME", help="write tests/cases/NAME.txt")
    arguments = parser.parse_args()
    if arguments.emit_case:
        emit_case(arguments.emit_case)
        return 0
    if arguments.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
