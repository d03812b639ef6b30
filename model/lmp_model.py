# Live-migration port reference model

import sys
from collections import deque
from dataclasses import dataclass, field as dataclass_field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from lmp_fields import (  # noqa: E402
    ACTIVE, CAPSULE_STATES, DOORBELL_STATES, FREE, FROZEN, Header, IrqWord, PENDING, QUIESCED, RELEASING,
    WordC, WordS, backend_cid, build_commit, build_image, capsule_cid, capsule_has_room, capsule_remap,
    check_message, commit_payload_beats, commit_record_pack, commit_record_unpack, completion_cid,
    completion_rewrite, cq_has_room, doorbell_fields, field, header_beat, image_payload_beats,
    irq_after_completion, irq_after_write, outstanding_count, record_pack, record_unpack, size_mask,
    split_backend_cid, unpack_commit_payload, unpack_image_payload,
)
import lmp_fields as F  # noqa: E402


class ModelError(Exception):
    """A transaction broke a rule of the specification."""


# Outgoing and incoming engine states as MIG_STATUS reports them
TX_IDLE = 0
TX_QUIESCE = 1
TX_DRAIN = 2
TX_SNAPSHOT = 3
TX_WAIT_ACK = 4
TX_RELEASE = 5
TX_COMMIT = 6
TX_FREE = 7
TX_ABORT = 8
TX_WAIT_DONE = 9

RX_IDLE = 0
RX_IMAGE = 1
RX_ANSWER = 5
RX_WAIT_COMMIT = 6


@dataclass
class Queue:
    state: int = FREE
    word_s: WordS = dataclass_field(default_factory=WordS)
    word_c: WordC = dataclass_field(default_factory=WordC)
    irq: IrqWord = dataclass_field(default_factory=IrqWord)
    sq_head_abs: int = 0
    reported_abs: int = 0

    @property
    def outstanding(self):
        return outstanding_count(self.word_s.submitted, self.word_c.completed)

    @property
    def capsule_room(self):
        return capsule_has_room(self.word_s.submitted, self.word_s.cq_head, self.word_s.cq_size)

    def record(self):
        return record_pack(self.word_s, self.word_c, self.irq)


@dataclass
class TrackerEntry:
    qid: int
    host_cid: int
    generation: int
    sq_head_abs: int


@dataclass
class Forward:
    qid: int
    beat0: int
    beat1: int
    host_qid: int
    tag: int
    generation: int


@dataclass
class Reject:
    kind: int
    qid: int
    data: int


@dataclass
class Completion:
    qid: int
    slot: int
    data: int
    irq: int
    vector: int
    arrival: int = 0


@dataclass
class IrqOnly:
    vector: int


class PortModel:
    """Transaction-level model of one port, with no cycle timing.

    Each call is one transaction in the order the port decides it, so a CQ head doorbell given
    before a capsule counts for that capsule's room check. Where the specification
    leaves a choice to the design (tag and generation), a caller may pass the choice it saw
    and the model checks it instead of making its own.
    """

    def __init__(self):
        self.queues = [Queue() for _ in range(256)]
        self.tag_generation = [None] * 1024
        self.generation_repeats = 0
        self.reset()

    # Clock-domain reset

    def reset(self):
        for queue in self.queues:
            queue.state = FREE
        self.tracker = {}
        self.parked = {qid: deque() for qid in range(256)}
        self.irq_only = deque()
        self.arrival = 0
        self.err_status = 0
        self.stray_count = 0
        self.registers = {
            F.REG_PWR_CTRL: 0,
            F.REG_PWR_TIMEOUT: F.TIMEOUT_RESET,
            F.REG_MIG_BASE: 0,
            F.REG_MIG_COUNT: 1,
            F.REG_MIG_TARGET: 0,
            F.REG_MIG_DRAIN_TIMEOUT: F.TIMEOUT_RESET,
            F.REG_MIG_ACK_TIMEOUT: F.TIMEOUT_RESET,
            F.REG_MIG_COMMIT_TIMEOUT: F.TIMEOUT_RESET,
            F.REG_MIG_RX_CTRL: 0,
            F.REG_Q_SEL: 0,
            F.REG_Q_CFG: 0,
        }
        self.pwr_lost_seen = 0
        self.tx_image = 0
        self.partition_reset()

    def partition_reset(self):
        # The last outgoing image number is kept in the top and survives this reset (P4).
        self.tx_state = TX_IDLE
        self.tx_range = None
        self.tx_error = 0
        self.tx_done = 0
        self.rx_state = RX_IDLE
        self.rx_image = 0
        self.rx_header = None
        self.rx_error = 0
        self.rx_done = 0

    # Capsules

    def capsule(self, qid, beat0, beat1, cid=None):
        """Decide a capsule: a Forward toward the back end, or a Reject when the queue is not ACTIVE
        or its CQ has no slot for the capsule's completion."""
        queue = self.queues[qid]
        if queue.state not in CAPSULE_STATES or not queue.capsule_room:
            return self.reject_capsule(qid, beat0)
        return self.forward_capsule(qid, beat0, beat1, cid)

    def reject_capsule(self, qid, beat0):
        self.err_status |= 1 << F.ERR_SQ_REJECT
        return Reject(0, qid, field(beat0, 63, 0))

    def choose_cid(self):
        for tag in range(1024):
            if tag not in self.tracker:
                previous = self.tag_generation[tag]
                return backend_cid(0 if previous is None else previous + 1, tag)
        return None

    def check_cid(self, cid):
        generation, tag = split_backend_cid(cid)
        if tag in self.tracker:
            raise ModelError(f"tag {tag} given out while still in flight")
        # The specification sets no generation rule, so a repeat is counted, not refused.
        if self.tag_generation[tag] is not None and self.tag_generation[tag] == generation:
            self.generation_repeats += 1
        return generation, tag

    def forward_capsule(self, qid, beat0, beat1, cid=None, check=True):
        queue = self.queues[qid]
        if cid is None:
            cid = self.choose_cid()
            if cid is None:
                raise ModelError("no free tag")
        generation, tag = self.check_cid(cid) if check else split_backend_cid(cid)

        # Advance the SQ head and count the capsule in the same step
        size = queue.word_s.sq_size
        queue.word_s.sq_head = (queue.word_s.sq_head + 1) & size_mask(size)
        queue.word_s.submitted = (queue.word_s.submitted + 1) & F.MASK12
        queue.sq_head_abs += 1

        self.tracker[tag] = TrackerEntry(qid, capsule_cid(beat0), generation, queue.sq_head_abs)
        self.tag_generation[tag] = generation
        return Forward(queue.word_s.binding, capsule_remap(beat0, cid), beat1, qid, tag, generation)

    # Completions

    def completion(self, data):
        """Match a back-end completion; return the rewritten Completion, or None for a stray."""
        entry = self.match_completion(data)
        if entry is None:
            return None
        completion = self.finish_completion(entry, data)
        self.parked[entry.qid].append(completion)
        return completion

    def match_completion(self, data):
        """Free the tracker entry of a completion; return it, or None for a stray or duplicate."""
        generation, tag = split_backend_cid(completion_cid(data))
        entry = self.tracker.get(tag)
        if entry is None or entry.generation != generation:
            self.stray_count = min(self.stray_count + 1, F.MASK16)
            self.err_status |= 1 << F.ERR_STRAY
            return None
        del self.tracker[tag]
        return entry

    def finish_completion(self, entry, data, reported_abs=None, irq=None):
        """Rewrite a matched completion and advance word C and the interrupt word.

        reported_abs picks the SQ head reported when a caller saw one of two legal values, and
        irq replaces the interrupt word read when a caller tracks it itself.
        """
        queue = self.queues[entry.qid]

        # Report the newest SQ head
        choices = F.reported_head_choices(queue.reported_abs, entry.sq_head_abs, queue.word_s.sq_size)
        if reported_abs is None:
            reported_abs = max(choices)
        elif reported_abs not in choices:
            raise ModelError(f"SQ head {reported_abs} is not one of {sorted(choices)}")
        queue.reported_abs = reported_abs
        reported = reported_abs & size_mask(queue.word_s.sq_size)
        queue.word_c.reported = reported

        # Take the slot at CQ tail with its phase
        slot = queue.word_c.cq_tail
        phase = queue.word_c.phase
        queue.word_c.cq_tail = (slot + 1) & size_mask(queue.word_c.cq_size)
        if queue.word_c.cq_tail == 0:
            queue.word_c.phase ^= 1
        queue.word_c.completed = (queue.word_c.completed + 1) & F.MASK16

        # Read the interrupt word
        if irq is None:
            queue.irq, irq_bit, vector = irq_after_completion(queue.irq)
        else:
            _, irq_bit, vector = irq_after_completion(irq)
        rewritten = completion_rewrite(data, reported, entry.qid, entry.host_cid, phase)
        self.arrival += 1
        return Completion(entry.qid, slot, rewritten, irq_bit, vector, self.arrival)

    def take_output(self):
        """Return the next beat that may leave on fab_cq, or None while every queue waits."""
        if self.irq_only:
            return self.irq_only.popleft()
        best = None
        for qid, waiting in self.parked.items():
            if not waiting:
                continue
            head = waiting[0]
            queue = self.queues[qid]
            if not cq_has_room(head.slot, queue.word_c.cq_head, queue.word_c.cq_size):
                continue
            if best is None or head.arrival < best.arrival:
                best = head
        if best is not None:
            self.parked[best.qid].popleft()
        return best

    def drain_outputs(self):
        beats = []
        while (beat := self.take_output()) is not None:
            beats.append(beat)
        return beats

    # Doorbells

    def doorbell(self, word):
        """Apply a doorbell, or return the Reject when the queue's state refuses it."""
        qid, kind, value = doorbell_fields(word)
        queue = self.queues[qid]
        if queue.state not in DOORBELL_STATES:
            self.err_status |= 1 << F.ERR_DB_REJECT
            return Reject(1, qid, word)
        if kind:
            queue.word_c.cq_head = value & size_mask(queue.word_c.cq_size)
            queue.word_s.cq_head = value & size_mask(queue.word_s.cq_size)
        else:
            queue.word_s.sq_tail = value & size_mask(queue.word_s.sq_size)
        return None

    # Registers

    def selected(self):
        return self.queues[self.registers[F.REG_Q_SEL]]

    def write_register(self, address, data):
        """Apply a ring write; return False when the addressed unit refuses it."""
        data &= F.MASK16
        taken = True
        if address in (F.REG_PWR_CTRL, F.REG_MIG_RX_CTRL):
            self.registers[address] = data & 1
        elif address in (F.REG_MIG_BASE, F.REG_MIG_TARGET, F.REG_Q_SEL):
            self.registers[address] = data & 0xFF
        elif address == F.REG_MIG_COUNT:
            self.registers[address] = data & 0x1FF
        elif address in (F.REG_MIG_DRAIN_TIMEOUT, F.REG_MIG_ACK_TIMEOUT, F.REG_MIG_COMMIT_TIMEOUT, F.REG_Q_CFG,
                         F.REG_PWR_TIMEOUT):
            self.registers[address] = data
        elif address == F.REG_PWR_STATUS:
            if data & 0x20:
                self.pwr_lost_seen = 0
        elif address == F.REG_ERR_STATUS:
            self.err_status &= ~data & 0xF
        elif address == F.REG_MIG_STATUS:
            self.write_mig_status(data)
        elif address == F.REG_MIG_CTRL:
            if data & 1:
                self.out_start()
            if data & 2:
                self.out_abort(F.OUT_ERR_ABORT)
        elif address == F.REG_Q_STATE:
            taken = self.write_q_state(data & 0x7)
        elif address == F.REG_Q_IRQ:
            taken = self.write_q_irq(data)
        elif address in F.QUEUE_REGISTERS:
            taken = False
        if not taken:
            self.err_status |= 1 << F.ERR_REFUSED
        return taken

    def write_mig_status(self, data):
        if data & 0x10:
            self.tx_done = 0
        if field(data, 7, 5):
            self.tx_error = 0
        if data & 0x1000:
            self.rx_done = 0
        if field(data, 15, 13):
            self.rx_error = 0

    def config_legal(self):
        config = self.registers[F.REG_Q_CFG]
        return 1 <= field(config, 3, 0) <= 12 and 1 <= field(config, 7, 4) <= 12

    def write_q_state(self, state):
        queue = self.selected()
        if state == ACTIVE and queue.state == FREE and self.config_legal():
            self.create(self.registers[F.REG_Q_SEL])
            return True
        if state == FREE and queue.state == ACTIVE and queue.outstanding == 0:
            queue.state = FREE
            return True

        # Recovery writes clear the copies that a fault leaves, only while both engines are idle
        if self.tx_state == TX_IDLE and self.rx_state == RX_IDLE:
            if state == FREE and queue.state in (PENDING, RELEASING):
                queue.state = FREE
                return True
            if state == ACTIVE and queue.state == RELEASING:
                queue.state = ACTIVE
                return True
        return False

    def create(self, qid):
        config = self.registers[F.REG_Q_CFG]
        queue = self.queues[qid]
        queue.word_s = WordS(0, 0, field(config, 3, 0), field(config, 15, 8), 0, field(config, 7, 4), 0)
        queue.word_c = WordC(0, 0, 1, field(config, 7, 4), 0, 0)
        queue.irq = IrqWord()
        queue.sq_head_abs = 0
        queue.reported_abs = 0
        queue.state = ACTIVE

    def write_q_irq(self, data):
        queue = self.selected()
        if queue.state in (PENDING, RELEASING):
            return False
        queue.irq, vector = irq_after_write(queue.irq, data)
        if vector is not None:
            self.irq_only.append(IrqOnly(vector))
        return True

    def read_register(self, address):
        """Return the value a ring read gives, or None for a register the model leaves out."""
        queue = self.selected()
        if address == F.REG_ID:
            return F.ID_VALUE
        if address in self.registers:
            return self.registers[address]
        if address == F.REG_PWR_STATUS:
            return None
        if address == F.REG_MBIST_STATUS:
            return None
        if address == F.REG_ERR_STATUS:
            return self.err_status
        if address == F.REG_STRAY_COUNT:
            return self.stray_count
        if address == F.REG_MIG_STATUS:
            return (self.tx_state | (self.tx_done << 4) | (self.tx_error << 5) | (self.rx_state << 8)
                    | (self.rx_done << 12) | (self.rx_error << 13))
        if address == F.REG_MIG_IMAGE:
            return self.tx_image | (self.rx_image << 8)
        if address == F.REG_Q_STATE:
            return queue.state
        if queue.state == FREE and address in F.QUEUE_REGISTERS:
            return 0
        if address == F.REG_Q_IRQ:
            return queue.irq.pack()
        if address == F.REG_Q_SQ:
            return queue.word_s.sq_tail
        if address == F.REG_Q_SQH:
            return queue.word_s.sq_head
        if address == F.REG_Q_CQ:
            return queue.word_c.cq_tail | (queue.word_c.phase << 12)
        if address == F.REG_Q_CQH:
            return queue.word_c.cq_head
        if address == F.REG_Q_OUTSTANDING:
            return queue.outstanding
        return 0

    # Migration access operations

    def span(self, base, count):
        return [(base + index) & 0xFF for index in range(count)]

    def access_read(self, qid):
        return self.queues[qid].record()

    def access_snapshot(self, qid):
        queue = self.queues[qid]
        if queue.state != QUIESCED:
            raise ModelError(f"snapshot of queue {qid} in state {F.STATE_NAMES[queue.state]}")
        queue.state = FROZEN
        return queue.record()

    def access_drain_check(self, qid):
        in_flight = any(entry.qid == qid for entry in self.tracker.values())
        return self.queues[qid].outstanding == 0 and not in_flight and not self.parked[qid]

    def access_quiesce(self, base, count):
        queues = [self.queues[qid] for qid in self.span(base, count)]
        if any(queue.state != ACTIVE for queue in queues):
            return False
        for queue in queues:
            queue.state = QUIESCED
        return True

    def access_abort(self, base, count):
        for qid in self.span(base, count):
            if self.queues[qid].state in (QUIESCED, FROZEN):
                self.queues[qid].state = ACTIVE

    def access_release(self, base, count):
        for qid in self.span(base, count):
            if self.queues[qid].state == FROZEN:
                self.queues[qid].state = RELEASING

    def access_free(self, base, count):
        for qid in self.span(base, count):
            if self.queues[qid].state == RELEASING:
                self.queues[qid].state = FREE

    def access_reserve(self, base, count):
        queues = [self.queues[qid] for qid in self.span(base, count)]
        if any(queue.state != FREE for queue in queues):
            return False
        for queue in queues:
            queue.state = PENDING
        return True

    def access_install(self, qid, record):
        queue = self.queues[qid]
        if queue.state != PENDING:
            raise ModelError(f"install into queue {qid} in state {F.STATE_NAMES[queue.state]}")
        queue.word_s, queue.word_c, queue.irq = record_unpack(record)
        entries = 1 << queue.word_s.sq_size
        queue.sq_head_abs = entries + queue.word_s.sq_head
        queue.reported_abs = queue.sq_head_abs - (queue.word_s.sq_head - queue.word_c.reported) % entries

    def access_commit_apply(self, qid, record):
        queue = self.queues[qid]
        if queue.state != PENDING:
            raise ModelError(f"COMMIT applied to queue {qid} in state {F.STATE_NAMES[queue.state]}")
        sq_tail, cq_head, irq_bits = commit_record_unpack(record)
        queue.word_s.sq_tail = sq_tail & size_mask(queue.word_s.sq_size)
        queue.word_c.cq_head = cq_head & size_mask(queue.word_c.cq_size)
        queue.word_s.cq_head = cq_head & size_mask(queue.word_s.cq_size)
        queue.irq = IrqWord.unpack(irq_bits)

    def access_activate(self, base, count):
        for qid in self.span(base, count):
            if self.queues[qid].state == PENDING:
                self.queues[qid].state = ACTIVE

    def commit_record(self, qid):
        queue = self.queues[qid]
        return commit_record_pack(queue.word_s.sq_tail, queue.word_c.cq_head, queue.irq.pack())

    # Outgoing migration

    @property
    def commit_busy(self):
        # The sender is busy from the snapshot and the receiver from the IMAGE trailer (P3).
        return self.tx_state not in (TX_IDLE, TX_QUIESCE, TX_DRAIN) or self.rx_state != RX_IDLE

    def out_finish(self, error):
        self.tx_state = TX_IDLE
        if error:
            self.tx_error = error
        else:
            self.tx_done = 1

    def out_start(self):
        if self.tx_state != TX_IDLE:
            return
        base = self.registers[F.REG_MIG_BASE]
        count = self.registers[F.REG_MIG_COUNT]
        target = self.registers[F.REG_MIG_TARGET]
        if not 1 <= count <= 256 or not self.access_quiesce(base, count):
            self.out_finish(F.OUT_ERR_QUIESCE)
            return
        self.tx_range = (base, count, target)
        self.tx_state = TX_DRAIN

    def out_image(self):
        """Snapshot the range once it has drained; return the IMAGE beats, or None while it drains."""
        if self.tx_state != TX_DRAIN:
            return None
        base, count, target = self.tx_range
        if not all(self.access_drain_check(qid) for qid in self.span(base, count)):
            return None
        records = [self.access_snapshot(qid) for qid in self.span(base, count)]
        self.tx_image = (self.tx_image + 1) & 0xFF
        self.tx_state = TX_WAIT_ACK
        return build_image(self.tx_image, target, records)

    def out_abort(self, error):
        if self.tx_state in (TX_DRAIN, TX_WAIT_ACK) and (error != F.OUT_ERR_ABORT or self.tx_state == TX_DRAIN):
            base, count, _ = self.tx_range
            self.access_abort(base, count)
            self.out_finish(error)

    def out_timeout(self):
        if self.tx_state == TX_DRAIN:
            self.out_abort(F.OUT_ERR_DRAIN)
        elif self.tx_state == TX_WAIT_ACK:
            self.out_abort(F.OUT_ERR_ACK)
        elif self.tx_state in (TX_COMMIT, TX_WAIT_DONE):
            self.out_commit_timeout()

    def out_answer(self, header):
        """Take an ACK or NAK; return the COMMIT beats after a matching ACK, else None."""
        if self.tx_state == TX_WAIT_DONE and header.kind == F.MSG_ACK and header.image == self.tx_image:
            self.out_commit_acked()
            return None
        if self.tx_state != TX_WAIT_ACK or header.image != self.tx_image:
            self.rx_error = F.IN_ERR_MALFORMED
            return None
        base, count, target = self.tx_range
        if header.kind == F.MSG_NAK:
            self.out_abort(F.OUT_ERR_NAK)
            return None
        self.access_release(base, count)
        self.tx_state = TX_COMMIT
        records = [self.commit_record(qid) for qid in self.span(base, count)]
        return build_commit(self.tx_image, target, records)

    def out_commit_sent(self):
        """The peer took the last COMMIT beat: wait for its ACK with the range RELEASING (P1)."""
        if self.tx_state == TX_COMMIT:
            self.tx_state = TX_WAIT_DONE

    def out_commit_acked(self):
        base, count, _ = self.tx_range
        self.access_free(base, count)
        self.out_finish(0)

    def out_commit_timeout(self):
        # The range stays RELEASING for software to recover.
        self.out_finish(F.OUT_ERR_COMMIT)

    # Incoming migration

    def answer(self, kind, reason=0):
        header = self.rx_header
        return header_beat(kind, header.image, header.target, header.count, reason)

    def in_fail(self, error):
        self.rx_error = error
        self.rx_state = RX_IDLE

    def in_message(self, beats):
        """Take one whole message from peer_rx; return the messages it makes the port send."""
        header = Header.parse(beats[0])
        if not header.valid:
            self.rx_error = F.IN_ERR_MALFORMED
            return []
        if header.kind in (F.MSG_ACK, F.MSG_NAK):
            if len(beats) != 1:
                self.rx_error = F.IN_ERR_MALFORMED
                return []
            commit = self.out_answer(header)
            return [commit] if commit else []
        if header.kind == F.MSG_IMAGE:
            answer = self.in_image(header, beats)
            return [[answer]] if answer is not None else []
        if header.kind == F.MSG_COMMIT:
            answer = self.in_commit(header, beats)
            return [[answer]] if answer is not None else []
        self.rx_error = F.IN_ERR_MALFORMED
        return []

    def in_image(self, header, beats):
        if self.rx_state != RX_IDLE or not self.registers[F.REG_MIG_RX_CTRL]:
            self.rx_error = F.IN_ERR_MALFORMED
            return None
        self.rx_header = header
        self.rx_image = header.image
        if not 1 <= header.count <= 256 or len(beats) == 1:
            self.in_fail(F.IN_ERR_MALFORMED)
            return self.answer(F.MSG_NAK, F.IN_ERR_MALFORMED)
        reason = check_message(beats, image_payload_beats(header.count))
        if reason is None and not self.access_reserve(header.target, header.count):
            reason = F.IN_ERR_SLOT
        if reason is not None:
            self.in_fail(reason)
            return self.answer(F.MSG_NAK, reason)
        records = unpack_image_payload(beats[1:-1], header.count)
        for qid, record in zip(self.span(header.target, header.count), records):
            self.access_install(qid, record)
        self.rx_state = RX_WAIT_COMMIT
        return self.answer(F.MSG_ACK)

    def in_commit(self, header, beats):
        """Take a COMMIT; return the ACK beat once it is applied, else None.

        An idle receiver takes a COMMIT with any image number, so a COMMIT after the receiver's
        own timeout or a partition reset is still applied (P2).
        """
        expected = self.rx_header
        waiting = self.rx_state == RX_WAIT_COMMIT
        if waiting and (header.image != expected.image or header.target != expected.target
                        or header.count != expected.count):
            waiting = False
            if self.rx_state != RX_IDLE:
                self.rx_error = F.IN_ERR_MALFORMED
                return None
        if (not waiting and self.rx_state != RX_IDLE) or len(beats) == 1 or not 1 <= header.count <= 256:
            self.rx_error = F.IN_ERR_MALFORMED
            return None
        reason = check_message(beats, commit_payload_beats(header.count))
        if reason is not None:
            self.in_fail(reason)
            return None
        slots = self.span(header.target, header.count)
        if any(self.queues[qid].state != PENDING for qid in slots):
            self.in_fail(F.IN_ERR_MALFORMED)
            return None
        records = unpack_commit_payload(beats[1:-1], header.count)
        for qid, record in zip(slots, records):
            self.access_commit_apply(qid, record)
        self.access_activate(header.target, header.count)
        self.rx_state = RX_IDLE
        self.rx_done = 1
        return header_beat(F.MSG_ACK, header.image, header.target, header.count)

    def in_timeout(self):
        if self.rx_state == RX_WAIT_COMMIT:
            self.in_fail(F.IN_ERR_TIMEOUT)

    # Power

    def power_down(self):
        """Take a requested power-down; return False while an exchange holds it off."""
        if self.commit_busy:
            return False
        self.out_abort(F.OUT_ERR_ABORT)
        self.lose_partition()
        return True

    def rail_lost(self):
        self.pwr_lost_seen = 1
        self.lose_partition()

    def lose_partition(self):
        # Isolation returns the outgoing range itself; a RELEASING range and PENDING slots stay.
        if self.tx_range is not None and self.tx_state in (TX_DRAIN, TX_WAIT_ACK, TX_SNAPSHOT):
            self.access_abort(*self.tx_range[:2])
        self.partition_reset()
