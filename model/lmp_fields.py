# Port formats and encodings

import zlib
from dataclasses import dataclass

# Queue states
FREE = 0
ACTIVE = 1
QUIESCED = 2
FROZEN = 3
PENDING = 4
RELEASING = 5

STATE_NAMES = {
    FREE: "FREE",
    ACTIVE: "ACTIVE",
    QUIESCED: "QUIESCED",
    FROZEN: "FROZEN",
    PENDING: "PENDING",
    RELEASING: "RELEASING",
}

CAPSULE_STATES = frozenset({ACTIVE})
DOORBELL_STATES = frozenset({ACTIVE, QUIESCED, FROZEN})

# Register addresses
REG_ID = 0x00
REG_PWR_CTRL = 0x01
REG_PWR_STATUS = 0x02
REG_MBIST_CTRL = 0x03
REG_MBIST_STATUS = 0x04
REG_ERR_STATUS = 0x05
REG_STRAY_COUNT = 0x06
REG_PWR_TIMEOUT = 0x07
REG_MIG_CTRL = 0x10
REG_MIG_BASE = 0x11
REG_MIG_COUNT = 0x12
REG_MIG_TARGET = 0x13
REG_MIG_STATUS = 0x14
REG_MIG_DRAIN_TIMEOUT = 0x15
REG_MIG_ACK_TIMEOUT = 0x16
REG_MIG_COMMIT_TIMEOUT = 0x17
REG_MIG_RX_CTRL = 0x18
REG_MIG_IMAGE = 0x19
REG_Q_SEL = 0x20
REG_Q_STATE = 0x21
REG_Q_CFG = 0x22
REG_Q_IRQ = 0x23
REG_Q_SQ = 0x24
REG_Q_SQH = 0x25
REG_Q_CQ = 0x26
REG_Q_CQH = 0x27
REG_Q_OUTSTANDING = 0x28

ID_VALUE = 0x4C50
TIMEOUT_RESET = 0x0100
QUEUE_REGISTERS = frozenset(range(REG_Q_STATE, REG_Q_OUTSTANDING + 1)) - {REG_Q_CFG}

# ERR_STATUS bits
ERR_STRAY = 0
ERR_DB_REJECT = 1
ERR_SQ_REJECT = 2
ERR_REFUSED = 3

# Ring frame operations
RING_NONE = 0
RING_READ = 1
RING_WRITE = 2
RING_FETCH = 3

# Messages
START_CODE = 0x4C4D
MSG_IMAGE = 1
MSG_ACK = 2
MSG_NAK = 3
MSG_COMMIT = 4

# Outgoing errors
OUT_ERR_QUIESCE = 1
OUT_ERR_DRAIN = 2
OUT_ERR_NAK = 3
OUT_ERR_ACK = 4
OUT_ERR_ABORT = 5
OUT_ERR_COMMIT = 6

# Incoming errors and NAK reasons
IN_ERR_CRC = 1
IN_ERR_SLOT = 2
IN_ERR_MALFORMED = 3
IN_ERR_TIMEOUT = 4

# Power states as PWR_STATUS reports them
PWR_OFF = 0
PWR_RAMP = 1
PWR_RESET = 2
PWR_WAKE = 3
PWR_ON = 4
PWR_STOP = 5
PWR_DOWN = 6

MASK12 = 0xFFF
MASK16 = 0xFFFF
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def with_field(value, high, low, new):
    width = high - low + 1
    mask = ((1 << width) - 1) << low
    return (value & ~mask) | ((new << low) & mask)


def size_mask(size_log2):
    return (1 << size_log2) - 1


# Word S, word C and the interrupt word

@dataclass
class WordS:
    sq_tail: int = 0
    sq_head: int = 0
    sq_size: int = 1
    binding: int = 0
    submitted: int = 0
    cq_size: int = 1
    cq_head: int = 0

    def pack(self):
        value = self.sq_tail & 0xFFF
        value |= (self.sq_head & 0xFFF) << 12
        value |= (self.sq_size & 0xF) << 24
        value |= (self.binding & 0xFF) << 28
        value |= (self.submitted & MASK12) << 36
        value |= (self.cq_size & 0xF) << 48
        value |= (self.cq_head & 0xFFF) << 52
        return value

    @classmethod
    def unpack(cls, value):
        return cls(field(value, 11, 0), field(value, 23, 12), field(value, 27, 24), field(value, 35, 28),
                   field(value, 47, 36), field(value, 51, 48), field(value, 63, 52))


@dataclass
class WordC:
    cq_tail: int = 0
    cq_head: int = 0
    phase: int = 1
    cq_size: int = 1
    completed: int = 0
    reported: int = 0

    def pack(self):
        value = self.cq_tail & 0xFFF
        value |= (self.cq_head & 0xFFF) << 12
        value |= (self.phase & 1) << 24
        value |= (self.cq_size & 0xF) << 25
        value |= (self.completed & MASK16) << 29
        value |= (self.reported & 0xFFF) << 45
        return value

    @classmethod
    def unpack(cls, value):
        return cls(field(value, 11, 0), field(value, 23, 12), field(value, 24, 24), field(value, 28, 25),
                   field(value, 44, 29), field(value, 56, 45))


@dataclass(frozen=True)
class IrqWord:
    vector: int = 0
    mask: int = 0
    pending: int = 0

    def pack(self):
        return (self.vector & 0xFF) | ((self.mask & 1) << 8) | ((self.pending & 1) << 9)

    @classmethod
    def unpack(cls, value):
        return cls(field(value, 7, 0), field(value, 8, 8), field(value, 9, 9))


def irq_after_write(word, data):
    """Apply a Q_IRQ write; return the new word and the vector of an interrupt-only beat or None."""
    vector = field(data, 7, 0)
    mask = field(data, 8, 8)
    if word.pending and not mask:
        return IrqWord(vector, 0, 0), vector
    return IrqWord(vector, mask, word.pending if mask else 0), None


def irq_after_completion(word):
    """Return the word after a completion reads it, and the beat's irq and vector."""
    if word.mask:
        return IrqWord(word.vector, 1, 1), 0, word.vector
    return word, 1, word.vector


# Context records on the access port and in the image

def record_word_s(word_s, word_c):
    """Word S as a record carries it: the submitted count as 16 bits in 51:36, rebuilt as the
    completed count plus the outstanding commands, and 0 in place of the CQ size and head copies."""
    submitted = (word_c.completed + outstanding_count(word_s.submitted, word_c.completed)) & MASK16
    return field(word_s.pack(), 35, 0) | (submitted << 36)


def installed_word_s(value, word_c):
    """Word S that INSTALL writes from a record's word S: the copies come from the record's word C."""
    word_s = WordS.unpack(field(value, 47, 0))
    word_s.cq_size = word_c.cq_size
    word_s.cq_head = word_c.cq_head
    return word_s


def record_pack(word_s, word_c, irq):
    return record_word_s(word_s, word_c) | (word_c.pack() << 64) | (irq.pack() << 128)


def record_unpack(record):
    word_c = WordC.unpack(field(record, 127, 64))
    return installed_word_s(field(record, 63, 0), word_c), word_c, IrqWord.unpack(field(record, 191, 128))


def commit_record_pack(sq_tail, cq_head, irq_bits):
    return (sq_tail & 0xFFF) | ((cq_head & 0xFFF) << 12) | ((irq_bits & 0x3FF) << 24)


def commit_record_unpack(record):
    return field(record, 11, 0), field(record, 23, 12), field(record, 33, 24)


# Capsules, completions and doorbells

def capsule_cid(beat0):
    return field(beat0, 31, 16)


def capsule_remap(beat0, backend_cid):
    return with_field(beat0, 31, 16, backend_cid)


def backend_cid(generation, tag):
    return ((generation & 0x3F) << 10) | (tag & 0x3FF)


def split_backend_cid(cid):
    return field(cid, 15, 10), field(cid, 9, 0)


def completion_cid(data):
    return field(data, 111, 96)


def completion_qid(data):
    return field(data, 95, 80)


def completion_rewrite(data, sq_head, qid, host_cid, phase):
    data = with_field(data, 79, 64, sq_head)
    data = with_field(data, 95, 80, qid)
    data = with_field(data, 111, 96, host_cid)
    return with_field(data, 112, 112, phase)


def doorbell_fields(word):
    """Return queue, kind (0 SQ tail, 1 CQ head) and the 16-bit pointer value."""
    return field(word, 23, 16), field(word, 24, 24), field(word, 15, 0)


def doorbell_word(qid, kind, value, upper=0):
    return (value & MASK16) | ((qid & 0xFF) << 16) | ((kind & 1) << 24) | ((upper & ((1 << 39) - 1)) << 25)


def cq_has_room(slot, head, size_log2):
    entries = 1 << size_log2
    return (slot - head) % entries < entries - 1


def capsule_has_room(submitted, head, size_log2):
    """CQ room check of a capsule, with the submitted count before it and word S's CQ copies."""
    entries = 1 << size_log2
    return (submitted - head) % entries != entries - 1


def outstanding_count(submitted, completed):
    return (submitted - completed) & MASK12


def reported_head_choices(last_abs, entry_abs, size_log2):
    """Allowed SQ head values for a completion, as absolute counts.

    The newer of the two is exact. When the two are half the SQ size or more apart, a pointer
    compare within the SQ size cannot tell which is newer, so either is accepted.
    """
    newest = max(last_abs, entry_abs)
    if abs(entry_abs - last_abs) * 2 >= (1 << size_log2):
        return {last_abs, entry_abs}
    return {newest}


# Messages on the peer stream

def header_beat(kind, image, target, count, reason=0):
    beat = START_CODE << 112
    beat |= (kind & 0xFF) << 104
    beat |= (image & 0xFF) << 96
    beat |= (target & 0xFF) << 88
    beat |= (count & 0x1FF) << 79
    beat |= (reason & 0x7) << 76
    return beat


@dataclass(frozen=True)
class Header:
    code: int
    kind: int
    image: int
    target: int
    count: int
    reason: int
    reserved: int

    @classmethod
    def parse(cls, beat):
        return cls(field(beat, 127, 112), field(beat, 111, 104), field(beat, 103, 96), field(beat, 95, 88),
                   field(beat, 87, 79), field(beat, 78, 76), field(beat, 75, 0))

    @property
    def valid(self):
        return self.code == START_CODE


def crc32_beats(beats):
    """CRC-32 over 128-bit beats, bit 0 of each beat first (byte 0 of a beat is bits 7:0)."""
    return zlib.crc32(b"".join((beat & MASK128).to_bytes(16, "little") for beat in beats)) & 0xFFFFFFFF


def trailer_beat(beats):
    return crc32_beats(beats)


def image_payload_beats(count):
    return (3 * count + 1) // 2


def commit_payload_beats(count):
    return (count + 1) // 2


def image_message_beats(count):
    return 2 + image_payload_beats(count)


def pack_image_payload(records):
    """Lay out 192-bit records: per pair of queues, context of the even one, context of the odd
    one, then both interrupt words (the even queue's in bits 63:0)."""
    beats = []
    for start in range(0, len(records), 2):
        pair = records[start:start + 2]
        for record in pair:
            beats.append(field(record, 127, 0))
        low = field(pair[0], 191, 128)
        high = field(pair[1], 191, 128) if len(pair) == 2 else 0
        beats.append(low | (high << 64))
    return beats


def unpack_image_payload(beats, count):
    records = []
    index = 0
    for start in range(0, count, 2):
        contexts = []
        for _ in range(min(2, count - start)):
            contexts.append(beats[index])
            index += 1
        interrupts = beats[index]
        index += 1
        for offset, context in enumerate(contexts):
            records.append(context | (field(interrupts, 64 * offset + 63, 64 * offset) << 128))
    return records


def pack_commit_payload(records):
    beats = []
    for start in range(0, len(records), 2):
        low = records[start]
        high = records[start + 1] if start + 1 < len(records) else 0
        beats.append(low | (high << 64))
    return beats


def unpack_commit_payload(beats, count):
    return [field(beats[index // 2], 64 * (index % 2) + 63, 64 * (index % 2)) for index in range(count)]


def build_message(kind, image, target, count, payload):
    beats = [header_beat(kind, image, target, count)] + list(payload)
    return beats + [trailer_beat(beats)]


def build_image(image, target, records):
    return build_message(MSG_IMAGE, image, target, len(records), pack_image_payload(records))


def build_commit(image, target, records):
    return build_message(MSG_COMMIT, image, target, len(records), pack_commit_payload(records))


def check_message(beats, payload_beats):
    """Return None when the beats form a well-framed message with a good CRC, else the NAK reason."""
    if len(beats) != 2 + payload_beats:
        return IN_ERR_MALFORMED
    if field(beats[-1], 31, 0) != crc32_beats(beats[:-1]):
        return IN_ERR_CRC
    return None
