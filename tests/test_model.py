# Reference model unit tests

import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import lmp_fields as F  # noqa: E402
from lmp_model import Forward, ModelError, PortModel, Reject  # noqa: E402

CASES = ROOT / "tests" / "cases"
REPLAY = ROOT / "tests" / "replay_trace.py"


def step(text):
    print(f"  {text}")


def create(model, qid, sq_log2=3, cq_log2=3, binding=0x40):
    model.write_register(F.REG_Q_SEL, qid)
    model.write_register(F.REG_Q_CFG, sq_log2 | (cq_log2 << 4) | (binding << 8))
    assert model.write_register(F.REG_Q_STATE, F.ACTIVE)


def capsule_beats(cid, serial):
    beat0 = (0xABCD << 200) | (serial << 32) | (cid << 16) | 0x02
    beat1 = (serial * 0x0101010101) << 100
    return beat0, beat1


def backend_completion(cid, status=0x55):
    return (status << 113) | (cid << 96) | (0xFFFF << 80) | (0xEEEE << 64) | 0x1122334455667788


def send(model, qid, cid, serial=1):
    beat0, beat1 = capsule_beats(cid, serial)
    return model.capsule(qid, beat0, beat1)


def crc_bit_serial(beats):
    state = 0xFFFFFFFF
    for beat in beats:
        for index in range(128):
            feedback = (state ^ (beat >> index)) & 1
            state >>= 1
            if feedback:
                state ^= 0xEDB88320
    return state ^ 0xFFFFFFFF


# Formats

def test_crc_matches_bit_serial_form():
    print("CRC-32 over beats")
    generator = random.Random(3)
    for count in (1, 2, 5, 40):
        beats = [generator.getrandbits(128) for _ in range(count)]
        assert F.crc32_beats(beats) == crc_bit_serial(beats)
        step(f"{count} beats agree with the bit-serial form")
    check = int.from_bytes(b"123456789".ljust(16, b"\0"), "little")
    assert F.crc32_beats([check]) == crc_bit_serial([check])


def test_word_fields_sit_where_the_tables_put_them():
    print("word S, word C and interrupt word layout")
    word_s = F.WordS(sq_tail=0xABC, sq_head=0x123, sq_size=7, binding=0x5A, submitted=0xEEF, cq_size=9,
                     cq_head=0xD42)
    value = word_s.pack()
    assert F.field(value, 11, 0) == 0xABC and F.field(value, 23, 12) == 0x123
    assert F.field(value, 27, 24) == 7 and F.field(value, 35, 28) == 0x5A and F.field(value, 47, 36) == 0xEEF
    assert F.field(value, 51, 48) == 9 and F.field(value, 63, 52) == 0xD42
    assert F.WordS.unpack(value) == word_s
    assert F.WordS(submitted=0x1FFF).pack() == F.WordS(submitted=0xFFF).pack()
    step("word S, with a 12-bit submitted count and the CQ size and head copies")
    word_c = F.WordC(cq_tail=0x321, cq_head=0x654, phase=1, cq_size=12, completed=0x1234, reported=0xFED)
    value = word_c.pack()
    assert F.field(value, 24, 24) == 1 and F.field(value, 28, 25) == 12
    assert F.field(value, 44, 29) == 0x1234 and F.field(value, 56, 45) == 0xFED
    assert value >> 57 == 0 and F.WordC.unpack(value) == word_c
    step("word C")
    assert F.IrqWord(0x9A, 1, 1).pack() == 0x39A
    step("interrupt word")
    word_s = F.WordS(sq_tail=0xABC, sq_head=0x123, sq_size=7, binding=0x5A, submitted=0x005, cq_size=9,
                     cq_head=0xD42)
    word_c = F.WordC(cq_size=9, cq_head=0x0D4, completed=0x1FFE)
    record = F.record_pack(word_s, word_c, F.IrqWord())
    assert F.field(record, 35, 0) == F.field(word_s.pack(), 35, 0)
    assert F.field(record, 51, 36) == 0x2005 and F.field(record, 63, 52) == 0
    step("a record's word S carries the completed count plus 7 outstanding as 16 bits, and no copies")
    installed, _, _ = F.record_unpack(record | (0xFFF7 << 48))
    assert (installed.submitted, installed.cq_size, installed.cq_head) == (0x005, 9, 0x0D4)
    step("INSTALL keeps 12 bits of the count and takes the copies from word C, whatever bits 63:48 hold")


def test_image_layout_and_sizes():
    print("IMAGE and COMMIT framing")
    assert F.image_message_beats(256) == 386
    step("256 queues make 386 beats")
    records = [random.Random(index).getrandbits(138) for index in range(3)]
    beats = F.pack_image_payload(records)
    assert len(beats) == 5
    assert beats[0] == F.field(records[0], 127, 0) and beats[1] == F.field(records[1], 127, 0)
    assert beats[2] == F.field(records[0], 191, 128) | (F.field(records[1], 191, 128) << 64)
    assert beats[3] == F.field(records[2], 127, 0) and beats[4] == F.field(records[2], 191, 128)
    assert F.unpack_image_payload(beats, 3) == records
    step("three queues take five payload beats, interrupt words paired after the contexts")
    message = F.build_image(9, 4, records)
    assert F.check_message(message, 5) is None
    assert F.field(message[-1], 31, 0) == crc_bit_serial(message[:-1])
    broken = list(message)
    broken[2] ^= 1 << 77
    assert F.check_message(broken, 5) == F.IN_ERR_CRC
    assert F.check_message(message[:-2] + message[-1:], 5) == F.IN_ERR_MALFORMED
    step("trailer CRC checks, a flipped bit and a short message are caught")
    commits = [0x3FF << 24 | 0x123, 0x456 << 12]
    assert F.unpack_commit_payload(F.pack_commit_payload(commits), 2) == commits
    header = F.Header.parse(F.header_beat(F.MSG_COMMIT, 0x12, 0x34, 256, 0))
    assert (header.code, header.kind, header.image, header.target, header.count) == (0x4C4D, 4, 0x12, 0x34, 256)
    step("COMMIT records two to a beat, header fields")


# Capsules, tracker and completions

def test_capsule_remap_and_sq_head():
    print("capsule remap")
    model = PortModel()
    create(model, 7, sq_log2=2, binding=0x33)
    for serial in range(6):
        forward = send(model, 7, 0x1000 + serial, serial)
        beat0, beat1 = capsule_beats(0x1000 + serial, serial)
        assert forward.qid == 0x33
        assert forward.beat0 == F.with_field(beat0, 31, 16, F.backend_cid(forward.generation, forward.tag))
        assert forward.beat1 == beat1
        assert model.queues[7].word_s.sq_head == (serial + 1) % 4
    assert model.queues[7].word_s.submitted == 6
    step("CID replaced by {generation, tag}, binding on be_sq_qid, SQ head wraps at 4, 6 counted")


def test_tag_rules_accept_any_legal_choice():
    print("tag and generation choice")
    model = PortModel()
    create(model, 1)
    beat0, beat1 = capsule_beats(0x77, 1)
    first = model.capsule(1, beat0, beat1, cid=F.backend_cid(5, 900))
    assert (first.tag, first.generation) == (900, 5)
    step("tag 900 generation 5 taken as the design's choice")
    with pytest.raises(ModelError):
        model.capsule(1, beat0, beat1, cid=F.backend_cid(6, 900))
    step("tag 900 refused while in flight")
    model.completion(backend_completion(F.backend_cid(5, 900)))
    model.capsule(1, beat0, beat1, cid=F.backend_cid(5, 900))
    assert model.generation_repeats == 1
    step("tag 900 reused with generation 5 unchanged is counted")
    model.completion(backend_completion(F.backend_cid(5, 900)))
    again = model.capsule(1, beat0, beat1, cid=F.backend_cid(17, 900))
    assert again.generation == 17 and model.generation_repeats == 1


def test_completion_maps_back_to_host_ids():
    print("completion rewrite")
    model = PortModel()
    create(model, 4, sq_log2=3, cq_log2=2)
    create(model, 5, sq_log2=3, cq_log2=2)
    generator = random.Random(8)
    sent = []
    for serial in range(3):
        for qid in (4, 5):
            host_cid = generator.getrandbits(16)
            beat0, beat1 = capsule_beats(host_cid, serial)
            tag = generator.randrange(1024)
            while tag in model.tracker:
                tag = generator.randrange(1024)
            cid = F.backend_cid(generator.getrandbits(6), tag)
            model.capsule(qid, beat0, beat1, cid=cid)
            sent.append((qid, host_cid, cid))
    for index, (qid, host_cid, cid) in enumerate(sent):
        data = backend_completion(cid)
        completion = model.completion(data)
        assert F.completion_cid(completion.data) == host_cid
        assert F.completion_qid(completion.data) == qid
        assert F.field(completion.data, 63, 0) == F.field(data, 63, 0)
        assert F.field(completion.data, 127, 113) == F.field(data, 127, 113)
    step("six back-end CIDs with random tags map back to host CID and queue")
    slots = [(c.slot, F.field(c.data, 112, 112)) for c in model.parked[4]]
    assert slots == [(0, 1), (1, 1), (2, 1)]
    assert model.queues[4].word_c.cq_tail == 3 and model.queues[4].word_c.completed == 3
    assert len(model.drain_outputs()) == 6
    model.doorbell(F.doorbell_word(4, 1, 2))
    beat0, beat1 = capsule_beats(0x99, 9)
    model.capsule(4, beat0, beat1, cid=F.backend_cid(0, 1000))
    completion = model.completion(backend_completion(F.backend_cid(0, 1000)))
    assert (completion.slot, F.field(completion.data, 112, 112)) == (3, 1)
    assert model.queues[4].word_c.phase == 0
    step("slots 0 to 3 with phase 1, the phase flips as the tail wraps")


def test_stray_and_duplicate_completions_are_dropped():
    print("stray and duplicate completions")
    model = PortModel()
    create(model, 2)
    forward = send(model, 2, 0x4444)
    cid = F.backend_cid(forward.generation, forward.tag)
    assert model.completion(backend_completion(cid ^ 0x0400)) is None
    step("stale generation dropped")
    assert model.completion(backend_completion(F.backend_cid(0, 777))) is None
    step("unknown tag dropped")
    assert model.completion(backend_completion(cid)) is not None
    assert model.completion(backend_completion(cid)) is None
    step("second completion of one command dropped")
    assert model.stray_count == 3
    assert model.read_register(F.REG_ERR_STATUS) & 1
    model.write_register(F.REG_ERR_STATUS, 1)
    assert model.read_register(F.REG_ERR_STATUS) & 1 == 0
    assert model.read_register(F.REG_STRAY_COUNT) == 3


def test_reported_sq_head_never_goes_backward():
    print("SQ head reported")
    model = PortModel()
    create(model, 3, sq_log2=4)
    forwards = [send(model, 3, 0x100 + index, index) for index in range(4)]
    order = [2, 0, 3, 1]
    reported = []
    for index in order:
        forward = forwards[index]
        completion = model.completion(backend_completion(F.backend_cid(forward.generation, forward.tag)))
        reported.append(F.field(completion.data, 79, 64))
    assert reported == [3, 3, 4, 4]
    step(f"completions out of order {order} report {reported}")
    assert F.reported_head_choices(5, 14, 4) == {5, 14}
    assert F.reported_head_choices(5, 9, 4) == {9}
    step("a gap of half the SQ or more accepts either head")


def test_interrupt_mask_pending_and_unmask():
    print("interrupt word")
    model = PortModel()
    create(model, 6)
    model.write_register(F.REG_Q_IRQ, 0x42)
    forward = send(model, 6, 1)
    completion = model.completion(backend_completion(F.backend_cid(forward.generation, forward.tag)))
    assert (completion.irq, completion.vector) == (1, 0x42)
    step("unmasked completion carries irq and vector 42")
    model.write_register(F.REG_Q_IRQ, 0x142)
    forward = send(model, 6, 2)
    completion = model.completion(backend_completion(F.backend_cid(forward.generation, forward.tag)))
    assert completion.irq == 0
    assert model.read_register(F.REG_Q_IRQ) == 0x342
    step("masked completion leaves irq 0 and sets pending")
    model.drain_outputs()
    model.write_register(F.REG_Q_IRQ, 0x043)
    beat = model.take_output()
    assert beat is not None and beat.vector == 0x43 and not hasattr(beat, "slot")
    assert model.read_register(F.REG_Q_IRQ) == 0x043
    step("unmask sends one interrupt-only beat with vector 43 and clears pending")
    model.write_register(F.REG_Q_IRQ, 0x143)
    model.write_register(F.REG_Q_IRQ, 0x043)
    assert model.take_output() is None
    step("unmask with nothing pending sends nothing")


def complete(model, forward):
    return model.completion(backend_completion(F.backend_cid(forward.generation, forward.tag)))


def test_cq_head_written_backward_parks_until_corrected():
    print("CQ head written backward")
    model = PortModel()
    create(model, 10, cq_log2=2)
    create(model, 11, cq_log2=3)
    forwards = [send(model, 10, 0x500 + index, index) for index in range(3)]
    complete(model, forwards[0])
    out = model.drain_outputs()
    assert [(beat.qid, beat.slot) for beat in out] == [(10, 0)]
    model.doorbell(F.doorbell_word(10, 1, 2))
    complete(model, forwards[1])
    complete(model, send(model, 11, 0x600))
    out = model.drain_outputs()
    assert [(beat.qid, beat.slot) for beat in out] == [(11, 0)]
    step("a CQ head written beyond the tail parks slot 1 of queue 10, queue 11 passes it")
    model.doorbell(F.doorbell_word(10, 1, 1))
    out = model.drain_outputs()
    assert [(beat.qid, beat.slot) for beat in out] == [(10, 1)]
    complete(model, forwards[2])
    assert [(beat.qid, beat.slot) for beat in model.drain_outputs()] == [(10, 2)]
    model.doorbell(F.doorbell_word(10, 1, 0x7FFF))
    assert model.queues[10].word_c.cq_head == model.queues[10].word_s.cq_head == 3
    assert model.queues[10].capsule_room
    step("a correct head releases it in order, the pointer masked to the CQ size in both words")


# CQ room for capsules

def fill(model, qid, count, first_cid=0x100):
    """Send count capsules and return each one's completion to the host, without a CQ head doorbell."""
    for index in range(count):
        forward = send(model, qid, (first_cid + index) & 0xFFFF, index)
        assert not isinstance(forward, Reject), f"capsule {index} of queue {qid} rejected"
        complete(model, forward)
        model.drain_outputs()


def test_capsule_needs_a_cq_slot():
    print("CQ room for capsules")
    model = PortModel()
    create(model, 12, sq_log2=4, cq_log2=2)
    forwards = [send(model, 12, 0x700 + index, index) for index in range(3)]
    assert not any(isinstance(forward, Reject) for forward in forwards)
    assert model.read_register(F.REG_ERR_STATUS) == 0
    step("a 4-entry CQ takes three capsules while none has completed")
    rejected = send(model, 12, 0x703, 3)
    beat0, _ = capsule_beats(0x703, 3)
    assert isinstance(rejected, Reject)
    assert (rejected.kind, rejected.qid, rejected.data) == (0, 12, F.field(beat0, 63, 0))
    assert model.read_register(F.REG_ERR_STATUS) == 1 << F.ERR_SQ_REJECT
    word_s = model.queues[12].word_s
    assert (word_s.sq_head, word_s.submitted, len(model.tracker)) == (3, 3, 3)
    step("the fourth is rejected like a capsule of a queue that is not ACTIVE, ERR_STATUS bit 2, no tag taken")
    for forward in forwards:
        complete(model, forward)
    assert len(model.drain_outputs()) == 3
    assert isinstance(send(model, 12, 0x703, 3), Reject)
    model.write_register(F.REG_Q_SEL, 12)
    assert model.read_register(F.REG_Q_OUTSTANDING) == 0
    step("completions leave the CQ full until the host moves its head, and nothing is outstanding")
    model.doorbell(F.doorbell_word(12, 1, 1))
    assert not isinstance(send(model, 12, 0x703, 3), Reject)
    assert isinstance(send(model, 12, 0x704, 4), Reject)
    model.doorbell(F.doorbell_word(12, 1, 3))
    assert not isinstance(send(model, 12, 0x704, 4), Reject)
    assert not isinstance(send(model, 12, 0x705, 5), Reject)
    assert isinstance(send(model, 12, 0x706, 6), Reject)
    assert model.read_register(F.REG_Q_OUTSTANDING) == 3
    step("a CQ head doorbell given before a capsule makes room for one capsule per slot freed")


def test_capsule_room_at_cq_sizes_1_and_12():
    print("CQ room at the smallest and largest CQ")
    model = PortModel()
    create(model, 13, cq_log2=1)
    forward = send(model, 13, 0x10)
    assert not isinstance(forward, Reject) and isinstance(send(model, 13, 0x11), Reject)
    complete(model, forward)
    assert isinstance(send(model, 13, 0x11), Reject)
    model.doorbell(F.doorbell_word(13, 1, 1))
    assert not isinstance(send(model, 13, 0x11), Reject)
    step("a 2-entry CQ takes one capsule at a time, each after the host moved its head over the last")
    create(model, 14, sq_log2=12, cq_log2=12)
    fill(model, 14, 4095)
    assert model.queues[14].word_s.submitted == 4095
    assert isinstance(send(model, 14, 0x2000), Reject)
    step("a 4,096-entry CQ takes 4,095 capsules, then rejects")
    model.doorbell(F.doorbell_word(14, 1, 0xF001))
    assert model.queues[14].word_s.cq_head == 1
    fill(model, 14, 1, first_cid=0x2000)
    assert model.queues[14].word_s.submitted == 0
    assert isinstance(send(model, 14, 0x2001), Reject)
    model.write_register(F.REG_Q_SEL, 14)
    assert model.read_register(F.REG_Q_OUTSTANDING) == 0
    step("the submitted count wraps from 4,095 to 0 and the check still finds the CQ full")


def test_submitted_count_wraps_at_12_bits():
    print("12-bit submitted count")
    model = PortModel()
    create(model, 15, sq_log2=3, cq_log2=3)
    for index in range(4094):
        fill(model, 15, 1, first_cid=index)
        model.doorbell(F.doorbell_word(15, 1, model.queues[15].word_c.completed))
    queue = model.queues[15]
    assert (queue.word_s.submitted, queue.word_c.completed, queue.word_s.cq_head) == (4094, 4094, 6)
    step("4,094 capsules completed, the host's CQ head at slot 6")
    forwards = [send(model, 15, 0x3000 + index, index) for index in range(7)]
    assert not any(isinstance(forward, Reject) for forward in forwards)
    assert queue.word_s.submitted == 5
    assert isinstance(send(model, 15, 0x3007, 7), Reject)
    model.write_register(F.REG_Q_SEL, 15)
    assert model.read_register(F.REG_Q_OUTSTANDING) == 7
    step("seven more fill the 8-entry CQ across the wrap of the count to 5, the eighth is rejected")
    for forward in forwards[:3]:
        complete(model, forward)
    assert queue.word_c.completed == 4097 and model.read_register(F.REG_Q_OUTSTANDING) == 4
    assert len(model.drain_outputs()) == 3
    step("Q_OUTSTANDING takes bits 11:0 of the 16-bit completed count")
    assert not F.capsule_has_room(4095, 0, 3) and not F.capsule_has_room(4095, 0, 12)
    assert F.capsule_has_room(4095, 1, 12) and F.capsule_has_room(4094, 0, 12)
    assert not F.capsule_has_room(0, 1, 3) and not F.capsule_has_room(2, 3, 12)
    assert F.capsule_has_room(3, 3, 1) and not F.capsule_has_room(4, 3, 1)
    assert F.outstanding_count(2, 0x1FFF) == 3 and F.outstanding_count(0xFFF, 0x1000) == 0xFFF
    step("the check and the count work modulo the CQ size and 4,096")


def test_cq_head_copy_follows_word_c():
    print("CQ head and size copies in word S")
    model = PortModel()
    model.write_register(F.REG_MIG_RX_CTRL, 1)
    create(model, 16, sq_log2=5, cq_log2=6)
    word_s, word_c = model.queues[16].word_s, model.queues[16].word_c
    assert (word_s.cq_size, word_s.cq_head) == (word_c.cq_size, word_c.cq_head) == (6, 0)
    step("creation copies the CQ size from Q_CFG and sets both heads to 0")
    model.doorbell(F.doorbell_word(16, 1, 0x1F29))
    assert model.queues[16].word_s.cq_head == model.queues[16].word_c.cq_head == 0x29
    model.doorbell(F.doorbell_word(16, 0, 0x11))
    assert model.queues[16].word_s.cq_head == 0x29
    step("a CQ head doorbell writes both heads, an SQ tail doorbell neither")
    source = PortModel()
    create(source, 20, sq_log2=4, cq_log2=3)
    fill(source, 20, 3)
    source.doorbell(F.doorbell_word(20, 1, 2))
    source.write_register(F.REG_MIG_BASE, 20)
    source.write_register(F.REG_MIG_COUNT, 1)
    source.write_register(F.REG_MIG_TARGET, 0x90)
    source.write_register(F.REG_MIG_CTRL, 1)
    image = source.out_image()
    record = F.unpack_image_payload(image[1:-1], 1)[0]
    word_s, word_c, _ = F.record_unpack(record)
    assert F.field(record, 51, 36) == 3 and F.field(record, 63, 52) == 0
    assert (word_s.submitted, word_s.cq_size, word_s.cq_head) == (3, 3, 2) and word_c.cq_head == 2
    step("the snapshot carries word C's head and size, and INSTALL copies them into word S")
    answer = model.in_message(image)[0][0]
    installed = model.queues[0x90]
    assert installed.word_s == word_s and installed.word_c == word_c
    source.doorbell(F.doorbell_word(20, 1, 7))
    commit = source.in_message([answer])[0]
    model.in_message(commit)
    assert installed.word_s.cq_head == installed.word_c.cq_head == 7
    assert installed.state == F.ACTIVE
    step("INSTALL writes the whole word, COMMIT_APPLY both heads from the newest doorbell")
    forwards = [send(model, 0x90, 0x40 + index, index) for index in range(3)]
    assert not any(isinstance(forward, Reject) for forward in forwards)
    assert isinstance(send(model, 0x90, 0x43, 3), Reject)
    step("after the move the queue takes capsules up to the head that the COMMIT carried")
    model = PortModel()
    model.write_register(F.REG_MIG_RX_CTRL, 1)
    records = [record | (0x0044 << 48)]
    model.in_message(F.build_image(5, 0x91, records))
    assert model.queues[0x91].word_s.cq_head == model.queues[0x91].word_c.cq_head == 2
    assert model.queues[0x91].word_s.cq_size == 3
    model.queues[0x91].state = F.ACTIVE
    outcomes = [send(model, 0x91, 0x50 + index, index) for index in range(7)]
    assert all(isinstance(outcome, Forward) for outcome in outcomes[:6]) and isinstance(outcomes[6], Reject)
    step("INSTALL ignores head 4 and size 4 in bits 63:48, so the room check takes six capsules under word C's head")


def test_rejects_follow_the_state_table():
    print("rejects by state")
    model = PortModel()
    for state in F.STATE_NAMES:
        model.queues[20 + state].state = state
        model.queues[20 + state].word_s.sq_size = 3
        model.queues[20 + state].word_c.cq_size = 3
        model.queues[20 + state].word_s.cq_size = 3
    for state, name in F.STATE_NAMES.items():
        qid = 20 + state
        capsule = send(model, qid, 0x1234)
        doorbell = model.doorbell(F.doorbell_word(qid, 0, 3, upper=0x55))
        assert isinstance(capsule, Reject) == (state != F.ACTIVE)
        assert (doorbell is not None) == (state in (F.FREE, F.PENDING, F.RELEASING))
        if isinstance(capsule, Reject):
            beat0, _ = capsule_beats(0x1234, 1)
            assert (capsule.kind, capsule.qid, capsule.data) == (0, qid, F.field(beat0, 63, 0))
        if doorbell is not None:
            assert (doorbell.kind, doorbell.qid, doorbell.data) == (1, qid, F.doorbell_word(qid, 0, 3, upper=0x55))
        step(f"{name}: capsule {'rejected' if isinstance(capsule, Reject) else 'forwarded'}, "
             f"doorbell {'rejected' if doorbell else 'applied'}")
    assert model.read_register(F.REG_ERR_STATUS) == 0b110


def test_queue_registers():
    print("queue registers")
    model = PortModel()
    assert model.read_register(F.REG_MIG_COUNT) == 1
    assert model.read_register(F.REG_MIG_DRAIN_TIMEOUT) == 0x0100
    assert model.read_register(F.REG_ID) == 0x4C50
    step("reset values: MIG_COUNT 1, timeouts 0x0100, ID 4C50")
    create(model, 30, sq_log2=5, cq_log2=6, binding=0x77)
    assert model.read_register(F.REG_Q_STATE) == F.ACTIVE
    assert model.queues[30].word_s.binding == 0x77 and model.queues[30].word_c.cq_size == 6
    assert model.read_register(F.REG_Q_CQ) == 0x1000
    step("Q_CFG applied at creation, phase starts at 1")
    model.write_register(F.REG_Q_SEL, 31)
    model.write_register(F.REG_Q_CFG, 0x40D3)
    assert not model.write_register(F.REG_Q_STATE, F.ACTIVE)
    assert model.read_register(F.REG_Q_STATE) == F.FREE and model.read_register(F.REG_Q_CQ) == 0
    model.write_register(F.REG_ERR_STATUS, 0xF)
    model.write_register(F.REG_Q_SEL, 30)
    step("create refused with a CQ size of 13, a FREE queue's registers read 0")
    model.write_register(F.REG_Q_CFG, 0x0011)
    assert model.queues[30].word_s.binding == 0x77
    step("a later Q_CFG write leaves the live queue alone")
    send(model, 30, 1)
    assert not model.write_register(F.REG_Q_STATE, F.FREE)
    assert model.read_register(F.REG_ERR_STATUS) == 0b1000
    assert model.read_register(F.REG_Q_OUTSTANDING) == 1
    step("delete refused with one command outstanding")
    assert not model.write_register(F.REG_Q_STATE, F.FROZEN)
    assert not model.write_register(F.REG_Q_SQ, 5)
    for state in (F.PENDING, F.RELEASING):
        model.queues[30].state = state
        assert not model.write_register(F.REG_Q_IRQ, 0x12)
    model.queues[30].state = F.ACTIVE
    step("Q_STATE other than create or delete, a read-only register, Q_IRQ of PENDING and RELEASING refused")
    model.completion(backend_completion(F.backend_cid(0, 0)))
    assert model.write_register(F.REG_Q_STATE, F.FREE)
    assert model.read_register(F.REG_Q_STATE) == F.FREE
    step("delete taken once the command completed")


# Migration

def migrate_setup(model, base, count):
    for index in range(count):
        create(model, (base + index) & 0xFF, sq_log2=4, cq_log2=4, binding=index)
    model.write_register(F.REG_MIG_BASE, base)
    model.write_register(F.REG_MIG_COUNT, count)
    model.write_register(F.REG_MIG_TARGET, 0x80)


def test_outgoing_migration_and_commit():
    print("outgoing migration")
    model = PortModel()
    migrate_setup(model, 250, 10)
    forward = send(model, 251, 0x321)
    model.doorbell(F.doorbell_word(251, 0, 9))
    model.write_register(F.REG_MIG_CTRL, 1)
    assert model.queues[250].state == F.QUIESCED and model.tx_state != 0
    assert isinstance(send(model, 250, 1), Reject)
    assert model.out_image() is None
    step("range 250 to 3 quiesced, capsules rejected, drain waits for queue 251")
    model.completion(backend_completion(F.backend_cid(forward.generation, forward.tag)))
    assert model.out_image() is None
    model.drain_outputs()
    image = model.out_image()
    assert len(image) == F.image_message_beats(10) == 17
    header = F.Header.parse(image[0])
    assert (header.kind, header.target, header.count, header.image) == (F.MSG_IMAGE, 0x80, 10, 1)
    records = F.unpack_image_payload(image[1:-1], 10)
    word_s, word_c, _ = F.record_unpack(records[1])
    assert (word_s.sq_tail, word_s.submitted, word_c.completed, word_c.cq_tail) == (9, 1, 1, 1)
    assert all(model.queues[(250 + index) & 0xFF].state == F.FROZEN for index in range(10))
    step("IMAGE of 17 beats with queue 251's context, range FROZEN")
    assert model.doorbell(F.doorbell_word(251, 0, 12)) is None
    model.write_register(F.REG_Q_SEL, 251)
    assert model.write_register(F.REG_Q_IRQ, 0x1AB)
    step("doorbell and Q_IRQ write still applied while FROZEN")
    messages = model.in_message([F.header_beat(F.MSG_ACK, header.image, 0x80, 10)])
    commit = messages[0]
    assert model.queues[251].state == F.RELEASING
    assert model.doorbell(F.doorbell_word(251, 0, 13)) is not None
    assert not model.write_register(F.REG_Q_IRQ, 0x0AB)
    assert model.commit_busy and not model.power_down()
    step("ACK moves the range to RELEASING, doorbells and Q_IRQ refused, power-down held")
    assert F.check_message(commit, F.commit_payload_beats(10)) is None
    record = F.unpack_commit_payload(commit[1:-1], 10)[1]
    assert F.commit_record_unpack(record) == (12, 0, 0x1AB)
    step("COMMIT carries the last doorbell and the interrupt bits 9:0")
    model.out_commit_sent()
    assert model.queues[251].state == F.RELEASING and not model.tx_done and model.commit_busy
    assert not model.power_down()
    step("COMMIT taken, range still RELEASING until the ACK of COMMIT, power-down held (P1)")
    model.in_message([F.header_beat(F.MSG_NAK, header.image, 0x80, 10, F.IN_ERR_CRC)])
    model.in_message([F.header_beat(F.MSG_ACK, header.image - 1, 0x80, 10)])
    assert model.queues[251].state == F.RELEASING and model.rx_error == F.IN_ERR_MALFORMED
    step("NAK and an ACK of another image dropped with incoming error 3")
    model.in_message([F.header_beat(F.MSG_ACK, header.image, 0x80, 10)])
    assert model.queues[251].state == F.FREE and model.tx_done and not model.commit_busy
    assert model.power_down()
    step("ACK of COMMIT frees the range, power-down allowed")


def test_outgoing_failures_return_the_range():
    print("outgoing aborts")
    model = PortModel()
    migrate_setup(model, 0, 4)
    model.queues[3].state = F.FREE
    model.write_register(F.REG_MIG_CTRL, 1)
    assert model.tx_error == F.OUT_ERR_QUIESCE and model.queues[0].state == F.ACTIVE
    step("start over a FREE queue fails with error 1 and changes nothing")
    model.queues[3].state = F.ACTIVE
    model.write_register(F.REG_MIG_CTRL, 1)
    image = model.out_image()
    model.in_message([F.header_beat(F.MSG_NAK, F.Header.parse(image[0]).image, 0, 4, F.IN_ERR_CRC)])
    assert model.tx_error == F.OUT_ERR_NAK and model.queues[2].state == F.ACTIVE
    step("NAK returns the range with error 3")
    model.write_register(F.REG_MIG_CTRL, 1)
    stale = model.tx_image
    model.out_image()
    model.in_message([F.header_beat(F.MSG_ACK, stale, 0, 4)])
    assert model.tx_state != 0 and model.queues[1].state == F.FROZEN
    model.out_timeout()
    assert model.tx_error == F.OUT_ERR_ACK and model.queues[1].state == F.ACTIVE
    step("an ACK for an older image is ignored, the ACK timeout returns the range with error 4")
    send(model, 1, 5)
    model.write_register(F.REG_MIG_CTRL, 1)
    model.out_timeout()
    assert model.tx_error == F.OUT_ERR_DRAIN and model.queues[1].state == F.ACTIVE
    step("drain timeout returns the range with error 2")
    model.write_register(F.REG_MIG_CTRL, 1)
    assert model.power_down()
    assert model.queues[0].state == F.ACTIVE
    step("power-down during the drain returns the range")
    model = PortModel()
    migrate_setup(model, 0, 4)
    model.write_register(F.REG_MIG_CTRL, 1)
    image = model.out_image()
    assert not model.power_down()
    model.write_register(F.REG_MIG_CTRL, 2)
    assert model.queues[0].state == F.FROZEN and model.commit_busy
    step("power-down held and MIG_CTRL abort ignored once the IMAGE has left (P3)")
    commit = model.in_message([F.header_beat(F.MSG_ACK, F.Header.parse(image[0]).image, 0, 4)])[0]
    model.out_commit_sent()
    model.out_timeout()
    assert model.tx_error == F.OUT_ERR_COMMIT and model.queues[0].state == F.RELEASING and not model.commit_busy
    step("COMMIT timeout leaves the range RELEASING with error 6 (P1)")
    model.write_register(F.REG_Q_SEL, 0)
    assert model.write_register(F.REG_Q_STATE, F.ACTIVE) and model.queues[0].state == F.ACTIVE
    model.write_register(F.REG_Q_SEL, 1)
    assert not model.write_register(F.REG_Q_STATE, F.PENDING)
    assert model.write_register(F.REG_Q_STATE, F.FREE) and model.queues[1].state == F.FREE
    step("recovery writes return one RELEASING queue to ACTIVE and free another (P5)")


def test_incoming_checks_and_install():
    print("incoming migration")
    model = PortModel()
    model.write_register(F.REG_MIG_RX_CTRL, 1)
    source = PortModel()
    migrate_setup(source, 60, 2)
    source.doorbell(F.doorbell_word(61, 1, 0))
    source.write_register(F.REG_MIG_CTRL, 1)
    image = source.out_image()
    broken = list(image)
    broken[3] ^= 1
    answer = model.in_message(broken)[0][0]
    assert F.Header.parse(answer).kind == F.MSG_NAK and F.Header.parse(answer).reason == F.IN_ERR_CRC
    step("CRC error answered with NAK reason 1")
    answer = model.in_message(image[:-2] + image[-1:])[0][0]
    assert F.Header.parse(answer).reason == F.IN_ERR_MALFORMED
    step("short IMAGE answered with NAK reason 3")
    model.queues[0x81].state = F.RELEASING
    answer = model.in_message(image)[0][0]
    assert F.Header.parse(answer).reason == F.IN_ERR_SLOT and model.queues[0x80].state == F.FREE
    step("target slot RELEASING answered with NAK reason 2, no slot reserved")
    model.queues[0x81].state = F.FREE
    answer = model.in_message(image)[0][0]
    header = F.Header.parse(answer)
    assert header.kind == F.MSG_ACK and header.image == F.Header.parse(image[0]).image
    assert model.queues[0x80].state == F.PENDING and model.commit_busy
    assert isinstance(send(model, 0x80, 1), Reject) and model.doorbell(F.doorbell_word(0x80, 0, 1))
    step("good IMAGE installed PENDING and answered with ACK, traffic rejected")
    commit = source.in_message([answer])[0]
    ack = model.in_message(commit)[0][0]
    assert model.queues[0x80].state == F.ACTIVE and model.rx_done and not model.commit_busy
    assert model.queues[0x81].record() == source.queues[61].record()
    assert F.Header.parse(ack).kind == F.MSG_ACK and F.Header.parse(ack).image == header.image
    step("COMMIT applied, slots ACTIVE with the source's context, answered with an ACK")
    source.out_commit_sent()
    source.in_message([ack])
    assert source.queues[61].state == F.FREE and source.tx_done
    step("the source frees its range on that ACK")


def test_late_commit_and_image_number():
    print("late COMMIT and image numbers")
    model = PortModel()
    model.write_register(F.REG_MIG_RX_CTRL, 1)
    source = PortModel()
    migrate_setup(source, 10, 2)
    source.write_register(F.REG_MIG_CTRL, 1)
    image = source.out_image()
    answer = model.in_message(image)[0][0]
    commit = source.in_message([answer])[0]
    model.in_timeout()
    model.partition_reset()
    model.write_register(F.REG_MIG_RX_CTRL, 0)
    assert model.queues[0x80].state == F.PENDING and model.rx_state == 0
    ack = model.in_message(commit)[0][0]
    assert model.queues[0x81].state == F.ACTIVE and F.Header.parse(ack).kind == F.MSG_ACK
    step("COMMIT after the receiver's timeout and a partition reset still applied (P2)")
    assert model.in_message(commit) == [] and model.rx_error == F.IN_ERR_MALFORMED
    step("COMMIT for slots that are not PENDING dropped with error 3")
    last = source.tx_image
    source.partition_reset()
    migrate_setup(source, 20, 1)
    source.write_register(F.REG_MIG_CTRL, 1)
    assert F.Header.parse(source.out_image()[0]).image == last + 1
    step("image number counts on over a partition reset (P4)")


def test_queue_keeps_its_place_across_two_ports():
    print("two ports")
    first, second = PortModel(), PortModel()
    second.write_register(F.REG_MIG_RX_CTRL, 1)
    migrate_setup(first, 5, 1)
    first.queues[5].word_c.cq_size = 2
    first.queues[5].word_s.cq_size = 2
    host_slots = []
    for index in range(3):
        forward = send(first, 5, 0x10 + index, index)
        completion = first.completion(backend_completion(F.backend_cid(forward.generation, forward.tag)))
        host_slots.append((completion.slot, F.field(completion.data, 112, 112)))
    assert len(first.drain_outputs()) == 3
    first.doorbell(F.doorbell_word(5, 1, 2))
    first.write_register(F.REG_MIG_CTRL, 1)
    answer = second.in_message(first.out_image())[0][0]
    ack = second.in_message(first.in_message([answer])[0])[0][0]
    first.out_commit_sent()
    first.in_message([ack])
    for index in range(3, 6):
        forward = send(second, 0x80, 0x10 + index, index)
        completion = second.completion(backend_completion(F.backend_cid(forward.generation, forward.tag)))
        host_slots.append((completion.slot, F.field(completion.data, 112, 112)))
        second.doorbell(F.doorbell_word(0x80, 1, completion.slot + 1))
        assert F.field(completion.data, 79, 64) == index + 1
    assert host_slots == [(0, 1), (1, 1), (2, 1), (3, 1), (0, 0), (1, 0)]
    step(f"host CQ slots and phases run on across the move: {host_slots}")


# Trace replay

def run_replay(path):
    result = subprocess.run([sys.executable, str(REPLAY), str(path)], capture_output=True, text=True)
    print(result.stdout.strip().splitlines()[-1])
    return result


def test_replay_passes_good_traces():
    print("replay of hand-written traces")
    for name in ("good_trace.log", "good_migration.log", "good_room_trace.log"):
        result = run_replay(CASES / name)
        assert result.returncode == 0, result.stdout


def test_replay_fails_on_a_changed_cid():
    print("replay of a trace with a wrong CID")
    result = run_replay(CASES / "bad_trace.log")
    assert result.returncode == 1
    assert "completion carries CID 1334, expected 1234" in result.stdout


def test_replay_fails_on_capsules_against_the_room_rule():
    print("replay of capsules rejected with room and forwarded without")
    result = run_replay(CASES / "bad_room_trace.log")
    assert result.returncode == 1
    mismatches = [line for line in result.stdout.splitlines() if line.startswith("MISMATCH")]
    assert len(mismatches) == 3, result.stdout
    for qid, head in ((3, "1112"), (4, "2222")):
        assert any(f"queue {qid} host CID {head} (queue ACTIVE): rejected although the queue accepts it, and its "
                   f"CQ had room" in line for line in mismatches), result.stdout
    step("a reject with a doorbell long before, and with a doorbell taken with the first beat, are caught")
    assert any("queue 5 host CID 3332 forwarded although its CQ had no slot" in line for line in mismatches)
    step("a capsule forwarded into a full CQ is caught")


def test_replay_settles_an_ended_window_before_the_next_change():
    print("replay of state changes long after a window has ended")
    sys.path.insert(0, str(REPLAY.parent))
    import replay_trace as R
    gate = R.Gate(True)
    window = gate.open(False, [], "release", 100)
    window.closes = 120
    assert gate.open(False, [], "reserve", 500) is None and gate.window is None and gate.accept is False
    step("a change to the state the ended window left opens no window")
    window = gate.open(True, [], "activate", 600)
    assert window.old is False and not window.loose
    step("the next change starts from the settled outcome, so its items are judged")
    checker = R.Replay()
    header = F.Header.parse(F.header_beat(F.MSG_COMMIT, 0x81, 0x50, 8))
    checker.incoming.optional_acks.append(header)
    ack = F.header_beat(F.MSG_ACK, 0x81, 0x50, 8)
    checker.answer_sent(F.Header.parse(ack), ack)
    assert not checker.errors and not checker.incoming.optional_acks
    checker.answer_sent(F.Header.parse(ack), ack)
    assert len(checker.errors) == 1 and "answers no IMAGE" in checker.errors[0]
    step("the ACK of a COMMIT that the replay could not judge is taken once, and a second one is not")


def test_replay_ends_the_commit_wait_at_its_timeout():
    print("replay of a power-down after the receiver's COMMIT wait has timed out")
    result = run_replay(CASES / "good_commit_wait.log")
    assert result.returncode == 0, result.stdout


def test_replay_fails_on_a_power_down_within_the_commit_wait():
    print("replay of a power-down while the receiver still waits for its COMMIT")
    result = run_replay(CASES / "bad_commit_wait.log")
    assert result.returncode == 1
    assert "mig_pwr_en fell while a migration exchange was in progress" in result.stdout


def test_replay_fails_without_trace_lines(tmp_path):
    print("replay of a log without TRACE lines")
    empty = tmp_path / "empty.log"
    empty.write_text("BENCH PASS\n")
    assert run_replay(empty).returncode != 0


def test_replay_fails_on_an_unparsed_line(tmp_path):
    print("replay of a log with a broken TRACE line")
    lines = (CASES / "good_trace.log").read_text().splitlines()
    lines.insert(10, "TRACE 150 db data=12345")
    broken = tmp_path / "broken.log"
    broken.write_text("\n".join(lines) + "\n")
    result = run_replay(broken)
    assert result.returncode != 0 and "digits" in result.stdout
