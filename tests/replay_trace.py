#!/usr/bin/env python3
# Trace replay against the reference model

import argparse
import re
import sys
from collections import deque
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import lmp_fields as F  # noqa: E402
from lmp_model import ModelError, PortModel  # noqa: E402
from lmp_fields import (  # noqa: E402
    ACTIVE, CAPSULE_STATES, DOORBELL_STATES, FREE, FROZEN, PENDING, QUIESCED, RELEASING, STATE_NAMES, IrqWord,
    field,
)

# Timing margins in clk cycles
# A ring write can act a little before the master prints the frame that carried it.
REG_EARLY = 16
# An internal state change with no visible end is taken as done this long after its cause.
SETTLE = 256
# A doorbell waits at most this long in the intake before it reaches the context.
DOORBELL_DELAY = 64
# A completion reads its interrupt word this many cycles after be_cq.
IRQ_READ_DELAY = 3
# A stray completion reaches ERR_STATUS and STRAY_COUNT within this many cycles.
STRAY_DELAY = 8
# Timers of the migration engine may fire this much earlier than their nominal count.
TIMER_SLACK = 32
# The port's ready and valid outputs fall within this many cycles after rst_n falls.
RESET_SYNC = 4
# A ring frame served this close to a reset edge may or may not have reached the clk side.
RESET_EDGE = 64
# The node takes no frame from four ring_clk cycles after a reset falls, and a frame's last word
# comes back two ring_clk cycles after it was taken. A write done later than this, 24 ns with
# margin, was taken with both halves of the handshake out of reset, so it is applied.
RESET_TAKE = 32
# Items that entered this close to the last trace line may still be inside the port.
END_GRACE = 64

PORT_FIELDS = {
    "sq": (("last", 1), ("qid", 8), ("data", 256)),
    "db": (("data", 64),),
    "cq": (("irq", 1), ("irq_only", 1), ("vector", 8), ("data", 128)),
    "rej": (("kind", 1), ("qid", 8), ("data", 64)),
    "besq": (("last", 1), ("qid", 8), ("data", 256)),
    "becq": (("data", 128),),
    "peertx": (("last", 1), ("data", 128)),
    "peerrx": (("last", 1), ("data", 128)),
    "ring": (("in0", 16), ("in1", 16), ("out0", 16), ("out1", 16)),
    "rst": (("rst_n", 1), ("ring_rst_n", 1)),
    "pwr": (("en", 1), ("good", 1)),
}
CLK_PORTS = frozenset({"sq", "db", "cq", "rej", "besq", "becq", "peertx", "peerrx"})
TRACE_LINE = re.compile(r"^TRACE\s+(\d+)\s+(\w+)((?:\s+\w+=[0-9a-fA-F]+)*)\s*$")


class TraceFormatError(Exception):
    """A TRACE line that does not follow the trace format."""


@dataclass
class Event:
    cycle: int
    port: str
    values: dict
    line: int


def parse_line(text, number):
    if not text.startswith("TRACE"):
        return None
    match = TRACE_LINE.match(text.strip())
    if not match:
        raise TraceFormatError(f"line {number}: cannot parse: {text.strip()}")
    cycle = int(match.group(1))
    port = match.group(2)
    pairs = [item.split("=") for item in match.group(3).split()]
    if port not in PORT_FIELDS:
        return Event(cycle, port, {name: value for name, value in pairs}, number)
    expected = PORT_FIELDS[port]
    if [name for name, _ in pairs] != [name for name, _ in expected]:
        raise TraceFormatError(f"line {number}: port {port} needs fields "
                               f"{' '.join(name for name, _ in expected)}: {text.strip()}")
    values = {}
    for (name, digits), (_, width) in zip(pairs, expected):
        if len(digits) != (width + 3) // 4:
            raise TraceFormatError(f"line {number}: field {name} of {port} has {len(digits)} digits, "
                                   f"not {(width + 3) // 4}")
        values[name] = int(digits, 16)
        if values[name] >> width:
            raise TraceFormatError(f"line {number}: field {name} of {port} is wider than {width} bits")
    return Event(cycle, port, values, number)


# Decisions whose timing the model leaves open

class Window:
    """Change of an accept-or-reject decision at an unknown point in a queue's item order.

    Items of the queue that are undecided when the change starts, or arrive before it surely
    took effect, may take either outcome, but never the old one after an item that took the new.
    """

    def __init__(self, old, new, optional, reason):
        self.old = old
        self.new = new
        self.optional = optional
        self.reason = reason
        self.final = new
        self.closes = None
        self.loose = old is None
        self.count = 0
        self.last_old = -1
        self.first_new = None
        self.on_confirm = None


class Gate:
    def __init__(self, accept):
        self.accept = accept
        self.window = None

    def settle(self, now):
        window = self.window
        if window is not None and window.closes is not None and now > window.closes:
            self.accept = window.final
            self.window = None

    def expectation(self, now):
        self.settle(now)
        return self.accept if self.window is None else None

    def open(self, new, undecided, reason, now, optional=False):
        # Settle a window whose end has passed before opening the next. An unsettled old window
        # makes every later change loose, and the queue's state is then never known again.
        ended = self.window
        self.settle(now)
        if self.window is None and self.accept == new:
            return None
        old = self.accept if self.window is None else None
        window = Window(old, new, optional, reason)
        if self.window is not None:
            window.loose = True
        for item in undecided:
            if item.window is None or item.window is self.window or item.window is ended:
                item.window = window
                item.index = window.count
                window.count += 1
        self.window = window
        return window

    def enter(self, item, now):
        self.settle(now)
        if self.window is None:
            item.expected = self.accept
        else:
            item.window = self.window
            item.index = self.window.count
            self.window.count += 1

    def reset(self, accept):
        self.accept = accept
        self.window = None


def judge(item, accepted, taken="forwarded"):
    """Return an error text when the item's outcome breaks its gate, else None."""
    window = item.window
    if window is None:
        if item.expected is None or item.expected == accepted:
            return None
        return f"{taken if accepted else 'rejected'} although the queue {'rejects' if accepted else 'accepts'} it"
    if window.loose or window.old == window.new:
        return None
    if accepted == window.old:
        if window.first_new is not None and item.index > window.first_new:
            return f"old outcome after a newer item already saw the change ({window.reason})"
        if window.closes is not None and window.final == window.new and item.time > window.closes:
            return f"old outcome after the change surely took effect ({window.reason})"
        window.last_old = max(window.last_old, item.index)
        return None
    if item.index < window.last_old:
        return f"new outcome before an older item that still saw the old state ({window.reason})"
    if window.closes is not None and window.final == window.old and item.time > window.closes:
        return f"outcome of a change that did not happen ({window.reason})"
    if window.first_new is None or item.index < window.first_new:
        window.first_new = item.index
    if window.on_confirm is not None:
        callback = window.on_confirm
        window.on_confirm = None
        callback()
    return None


@dataclass
class Capsule:
    qid: int
    beat0: int
    beat1: int
    time: int
    first_time: int = 0
    expected: object = None
    window: object = None
    index: int = 0
    must: object = None


@dataclass
class Doorbell:
    qid: int
    word: int
    kind: int
    value: int
    time: int
    expected: object = None
    window: object = None
    index: int = 0
    outcome: object = None
    reject_time: int = 0


@dataclass
class OwedCompletion:
    qid: int
    entry: object
    data: int
    time: int


@dataclass
class Cause:
    low: int
    high: int
    maybe: bool = False


@dataclass
class StateChange:
    time: int
    windows: list
    closes: object
    old: int
    new: int

    def settled(self):
        """Time after which the change surely took effect, or None while that is open."""
        if self.closes is not None:
            return self.closes
        if any(window.closes is None for window in self.windows):
            return None
        return max([window.closes for window in self.windows] or [self.time])


# Interrupt word with writes of unknown timing

@dataclass(frozen=True)
class World:
    word: IrqWord
    applied: int
    owed: tuple
    results: tuple


@dataclass
class IrqWrite:
    data: int
    low: int
    high: object
    may_refuse: bool


class IrqTrack:
    """Every interrupt word a queue may hold, given writes whose effect time is a window.

    Each world also keeps the irq and vector that completions read and that the host has not
    seen yet, and the vectors of interrupt-only beats owed.
    """

    def __init__(self, word=None):
        self.restart(word or IrqWord())

    def restart(self, word):
        self.writes = []
        self.reads = deque()
        self.seen = deque()
        self.worlds = {World(word, 0, (), ())}

    def write(self, data, low, may_refuse=False):
        self.writes.append(IrqWrite(data, low, None, may_refuse))
        return self.writes[-1]

    def advance(self, world, count):
        """Return every world reached by applying the next count writes."""
        results = {world}
        for write in self.writes[world.applied:world.applied + count]:
            following = set()
            for state in results:
                word, vector = F.irq_after_write(state.word, write.data)
                owed = state.owed + ((vector,) if vector is not None else ())
                following.add(World(word, state.applied + 1, owed, state.results))
                if write.may_refuse:
                    following.add(World(state.word, state.applied + 1, state.owed, state.results))
            results = following
        return results

    def reach(self, now, worlds=None):
        """Every world at time now: writes before their window may not act, after it must."""
        must = sum(1 for write in self.writes if write.high is not None and write.high < now)
        may = sum(1 for write in self.writes if write.low <= now)
        result = set()
        for world in self.worlds if worlds is None else worlds:
            low = max(0, must - world.applied)
            high = max(low, may - world.applied)
            for count in range(low, high + 1):
                result |= self.advance(world, count)
        return result

    def read(self, when):
        self.reads.append(when)

    def observe(self, irq, vector, when):
        self.seen.append((irq, vector if irq else None, when))

    def fold(self, until):
        """Let every completion that read the word before until take its irq and vector, and
        hold the worlds to what the host saw; return the beats that no world explains."""
        failed = []
        while self.reads and self.reads[0] <= until:
            when = self.reads.popleft()
            following = set()
            for world in self.reach(when):
                word, irq, vector = F.irq_after_completion(world.word)
                result = (irq, vector if irq else None)
                following.add(World(word, world.applied, world.owed, world.results + (result,)))
            self.worlds = following
            failed += self.match_seen()
        return failed

    def match_seen(self):
        failed = []
        while self.seen and all(world.results for world in self.worlds):
            irq, vector, when = self.seen.popleft()
            kept = {World(w.word, w.applied, w.owed, w.results[1:]) for w in self.worlds
                    if w.results[0] == (irq, vector)}
            if not kept:
                failed.append((irq, vector, when, {w.results[0] for w in self.worlds}))
                kept = {World(w.word, w.applied, w.owed, w.results[1:]) for w in self.worlds}
            self.worlds = kept
        return failed

    def take_beat(self, now, vector):
        self.fold(now)
        kept = set()
        for world in self.reach(now):
            if vector in world.owed:
                owed = list(world.owed)
                owed.remove(vector)
                kept.add(World(world.word, world.applied, tuple(owed), world.results))
        if kept:
            self.worlds = kept
        return kept

    def words(self, now):
        """Every word at time now, without settling completions that may still meet a later write."""
        worlds = set(self.worlds)
        for when in self.reads:
            if when > now:
                break
            following = set()
            for world in self.reach(when, worlds):
                word, _, _ = F.irq_after_completion(world.word)
                following.add(World(word, world.applied, world.owed, ()))
            worlds = following
        return {world.word for world in self.reach(now, worlds)}

    def finish(self):
        final = set()
        for world in self.worlds:
            final |= self.advance(world, len(self.writes) - world.applied)
        return final


# Outgoing migration as the trace shows it

class Outgoing:
    def __init__(self):
        self.phase = "idle"
        self.base = 0
        self.count = 0
        self.target = 0
        self.image = None
        self.last_image = None
        self.start_time = 0
        self.last_beat = 0
        self.abort_window = []
        self.abort_cause = None
        self.abort_requested = False
        self.ack_time = None
        self.beats = []

    @property
    def busy(self):
        return self.phase != "idle"

    @property
    def commit_busy(self):
        # From the snapshot to the end of the exchange; the replay sees the snapshot start with the IMAGE
        return self.phase in ("stream", "sent", "releasing", "commit", "wait_done")

    def queues(self):
        return [(self.base + index) & 0xFF for index in range(self.count)]


class Incoming:
    def __init__(self):
        self.phase = "idle"
        self.header = None
        self.expect = deque()
        self.optional_acks = []
        self.ack_time = None
        self.beats = []
        self.last_beat = 0

    @property
    def commit_busy(self):
        return self.phase != "idle"


# Replay

class Replay:
    def __init__(self, verbose=False):
        self.verbose = verbose
        self.model = PortModel()
        self.errors = []
        self.notes = []
        self.counts = {}
        self.now = 0
        self.rst_n = 0
        self.ring_rst_n = 0
        self.rst_low_since = -10 ** 9
        self.ring_rst_change = -10 ** 9
        self.ring_rst_fall = -10 ** 9
        self.pwr_en = 0
        self.pwr_good = 0
        self.down_requested = None
        self.deferred = []
        self.unchecked_reads = 0
        self.checked_reads = 0
        self.skipped_ports = {}
        self.reset_transfers = set()
        self.restart_state()

    # Bookkeeping

    def error(self, port, text):
        message = f"cycle {self.now} {port}: {text}"
        self.errors.append(message)
        print(f"MISMATCH {message}")

    def note(self, text):
        self.notes.append(text)
        if self.verbose:
            print(f"note: cycle {self.now}: {text}")

    def restart_state(self):
        self.capsule_gate = [Gate(False) for _ in range(256)]
        self.doorbell_gate = [Gate(False) for _ in range(256)]
        self.capsules = {qid: deque() for qid in range(256)}
        self.doorbells = {qid: [] for qid in range(256)}
        self.doorbell_base = {qid: [0, 0, 0] for qid in range(256)}
        self.cq_doorbells = {qid: [] for qid in range(256)}
        self.room_base = {qid: (0, 0) for qid in range(256)}
        self.room_floor = {qid: [-1, []] for qid in range(256)}
        self.room_unknown = [False] * 256
        self.owed = {qid: deque() for qid in range(256)}
        self.irq = [IrqTrack() for _ in range(256)]
        self.irq_reading = set()
        self.loose_beats = []
        self.unsure = [False] * 256
        self.state_changes = {qid: [] for qid in range(256)}
        self.forward_times = {qid: [] for qid in range(256)}
        self.complete_times = {qid: [] for qid in range(256)}
        self.epoch = {qid: {"time": 0, "sq_head": 0, "cq_tail": 0, "phase": 1, "outstanding": 0} for qid in range(256)}
        self.sq_first = None
        self.sq_first_time = 0
        self.be_first = None
        self.outgoing = Outgoing()
        self.incoming = Incoming()
        self.open_writes = []
        self.ring_request = None
        self.ring_unknown = set()
        self.causes = {bit: [] for bit in range(4)}
        self.clears = {bit: [] for bit in range(4)}
        self.stray_times = []
        self.stray_base = 0

    # Queue state changes

    def undecided_capsules(self, qid):
        return list(self.capsules[qid])

    def undecided_doorbells(self, qid):
        return [doorbell for doorbell in self.doorbells[qid] if doorbell.outcome is None]

    def change_state(self, qid, state, reason, closes=None, optional=False):
        """Set a queue's state and open windows on its capsule and doorbell decisions."""
        queue = self.model.queues[qid]
        old = queue.state
        queue.state = state
        windows = []
        for gate, undecided, accepts in ((self.capsule_gate[qid], self.undecided_capsules(qid), CAPSULE_STATES),
                                         (self.doorbell_gate[qid], self.undecided_doorbells(qid),
                                          DOORBELL_STATES)):
            window = gate.open(state in accepts, undecided, reason, self.now, optional)
            if window is not None:
                window.closes = closes
                windows.append(window)
        self.state_changes[qid].append(StateChange(self.now, windows, closes, old, state))
        return windows

    def close_windows(self, windows, when, final=None):
        for window in windows:
            if window.closes is None:
                window.closes = when
                if final is not None:
                    window.final = final

    def states_possible(self, qid, low):
        queue = self.model.queues[qid]
        states = {queue.state}
        for change in self.state_changes[qid]:
            settled = change.settled()
            if settled is None or settled >= low or change.time >= low:
                states.add(change.old)
        return states

    def start_epoch(self, qid, sq_head, cq_tail, phase, outstanding, sq_tail, cq_head):
        self.epoch[qid] = {"time": self.now, "sq_head": sq_head, "cq_tail": cq_tail, "phase": phase,
                           "outstanding": outstanding}
        self.forward_times[qid] = []
        self.complete_times[qid] = []
        self.doorbell_base[qid] = [self.now, sq_tail, cq_head]

        # Decide the doorbells that leave the list. One too old to wait in the intake and never
        # rejected was applied, and a check kept from the queue's last life still reads it.
        for doorbell in self.doorbells[qid]:
            if doorbell.outcome is None and doorbell.time < self.now - REG_EARLY - DOORBELL_DELAY:
                self.doorbell_applied(doorbell)
        self.doorbells[qid] = [doorbell for doorbell in self.doorbells[qid]
                               if doorbell.outcome is None and doorbell.time >= self.now - REG_EARLY - DOORBELL_DELAY]
        self.restart_room(qid, self.model.queues[qid].word_s.cq_head)

    def restart_room(self, qid, cq_head):
        """Start a queue's CQ head copy in word S over, keeping the doorbells that may still act."""
        self.room_base[qid] = (self.now, cq_head)
        self.room_floor[qid] = [-1, []]
        self.room_unknown[qid] = False
        self.cq_doorbells[qid] = [doorbell for doorbell in self.doorbells[qid] if doorbell.kind == 1]

    # Trace events

    def feed(self, event):
        self.now = event.cycle
        self.counts[event.port] = self.counts.get(event.port, 0) + 1
        if event.port == "info":
            return
        if event.port not in PORT_FIELDS:
            self.skipped_ports[event.port] = self.skipped_ports.get(event.port, 0) + 1
            return
        if event.port in CLK_PORTS and not self.rst_n:
            # Report the first transfer of each port in one reset, and keep it away from the model.
            # The ports close within the synchroniser's latency after the fall, so a transfer there
            # is legal and is lost with the rest of the logic's state.
            if self.now > self.rst_low_since + RESET_SYNC and event.port not in self.reset_transfers:
                self.error(event.port, "transfer while rst_n is low")
                self.reset_transfers.add(event.port)
            return
        self.poll()
        getattr(self, "on_" + event.port)(event.values)

    def poll(self):
        self.outgoing_poll()
        self.incoming_poll()
        if self.loose_beats:
            self.match_beats()
        for qid in list(self.irq_reading):
            self.settle_irq(qid, self.now - REG_EARLY)
            if not self.irq[qid].reads and not self.irq[qid].seen:
                self.irq_reading.discard(qid)

    # Resets and power

    def on_rst(self, values):
        if self.rst_n and not values["rst_n"]:
            self.rst_low_since = self.now
            self.reset_transfers = set()
            self.reset_clk_domain()
        if self.ring_rst_n != values["ring_rst_n"]:
            self.ring_rst_change = self.now
        if self.ring_rst_n and not values["ring_rst_n"]:
            self.ring_rst_fall = self.now
        self.rst_n = values["rst_n"]
        self.ring_rst_n = values["ring_rst_n"]

    def reset_clk_domain(self):
        dropped = sum(len(queue) for queue in self.capsules.values()) + sum(len(queue) for queue in self.owed.values())
        if dropped:
            self.note(f"rst_n dropped {dropped} capsules and completions in flight")
        for qid in range(256):
            for doorbell in self.undecided_doorbells(qid):
                if doorbell.time < self.now - DOORBELL_DELAY:
                    self.doorbell_applied(doorbell)
                else:
                    doorbell.outcome = "lost"
        self.model.reset()
        self.restart_state()
        self.clears_all(self.now)

    def clears_all(self, when):
        for bit in range(4):
            self.clears[bit].append(when)
        self.stray_base = len(self.stray_times)

    def on_pwr(self, values):
        en, good = values["en"], values["good"]
        if self.pwr_en and not en:
            if self.surely_busy() and self.pwr_good and good and not self.stop_expired():
                self.error("pwr", "mig_pwr_en fell while a migration exchange was in progress")
            self.partition_lost("power-down")
        if self.pwr_good and not good and self.pwr_en:
            self.partition_lost("rail lost")
        self.pwr_en, self.pwr_good = en, good

    def surely_busy(self):
        """True while an exchange holds a power-down off and no timeout can have ended it yet."""
        out = self.outgoing
        sender = out.commit_busy and out.abort_cause is None and not out.commit_expiry_open
        incoming = self.incoming
        receiver = incoming.commit_busy and not (incoming.phase == "wait_commit"
                                                 and self.now >= self.commit_wait_expiry() - TIMER_SLACK)
        return sender or receiver

    def stop_expired(self):
        """True once STOP may have run out of PWR_TIMEOUT since the power-down was asked for."""
        if self.down_requested is None:
            return False
        limit = 1024 * self.model.registers[F.REG_PWR_TIMEOUT]
        return self.now >= self.down_requested + limit - TIMER_SLACK

    def partition_lost(self, reason):
        out = self.outgoing
        if out.phase in ("start", "stream", "sent"):
            self.abort_outgoing(reason)
        elif out.commit_busy:
            self.note(f"{reason} left queues {out.base}+{out.count} RELEASING")
            out.phase = "idle"
        if self.incoming.phase != "idle":
            self.note(f"{reason} ended the incoming engine in phase {self.incoming.phase}")
        self.incoming = Incoming()

    # Capsules in and out

    def on_sq(self, values):
        if not values["last"]:
            if self.sq_first is not None:
                self.error("sq", "first beat of a capsule follows another first beat")
            self.sq_first = values
            self.sq_first_time = self.now
            return
        if self.sq_first is None:
            self.error("sq", "second beat without a first beat")
            return
        first, self.sq_first = self.sq_first, None
        if first["qid"] != values["qid"]:
            self.error("sq", f"qid {first['qid']:02x} then {values['qid']:02x} within one capsule")
        capsule = Capsule(first["qid"], first["data"], values["data"], self.now, self.sq_first_time)
        self.capsule_gate[capsule.qid].enter(capsule, self.now)
        if self.unsure[capsule.qid]:
            capsule.expected = None
            capsule.window = None
        self.capsules[capsule.qid].append(capsule)

    def on_besq(self, values):
        if not values["last"]:
            if self.be_first is not None:
                self.error("besq", "first beat of a capsule follows another first beat")
            self.be_first = values
            return
        if self.be_first is None:
            self.error("besq", "second beat without a first beat")
            return
        first, self.be_first = self.be_first, None
        if first["qid"] != values["qid"]:
            self.error("besq", f"be_sq_qid {first['qid']:02x} then {values['qid']:02x} within one capsule")
        self.forwarded(first["qid"], first["data"], values["data"])

    def find_capsule(self, match):
        best = None
        for qid, waiting in self.capsules.items():
            for capsule in waiting:
                if capsule.must is not False and match(capsule):
                    if best is None or capsule.time < best.time:
                        best = capsule
                    break
        return best

    def forwarded(self, be_qid, beat0, beat1):
        cid = F.capsule_cid(beat0)

        def same(capsule):
            return capsule.beat1 == beat1 and F.capsule_remap(capsule.beat0, cid) == beat0

        capsule = self.find_capsule(same)
        if capsule is None:
            self.error("besq", f"capsule with CID {cid:04x} on be_sq matches no capsule waiting in the port "
                               f"(beat 0 {beat0:064x})")
            return
        queue = self.model.queues[capsule.qid]
        if not self.unsure[capsule.qid] and be_qid != queue.word_s.binding:
            self.error("besq", f"capsule of queue {capsule.qid} went to back-end queue {be_qid:02x}, "
                               f"bound to {queue.word_s.binding:02x}")
        self.resolve_capsule(capsule, True, "besq")
        if queue.state in (FROZEN, RELEASING) and not self.unsure[capsule.qid]:
            self.error("besq", f"capsule of queue {capsule.qid} host CID {F.capsule_cid(capsule.beat0):04x} "
                               f"forwarded after the queue's snapshot, so the drain missed it")
        try:
            self.model.forward_capsule(capsule.qid, capsule.beat0, capsule.beat1, cid)
        except ModelError as problem:
            self.error("besq", f"capsule of queue {capsule.qid} host CID {F.capsule_cid(capsule.beat0):04x}: {problem}")
            self.model.forward_capsule(capsule.qid, capsule.beat0, capsule.beat1, cid, check=False)
        self.forward_times[capsule.qid].append((capsule.time, self.now))

    def resolve_capsule(self, capsule, accepted, port):
        waiting = self.capsules[capsule.qid]
        older_count = 0
        for older in list(waiting):
            if older is capsule:
                break
            older_count += 1
            if older.must is None:
                older.must = not accepted
            elif older.must == accepted:
                self.error(port, f"capsule of queue {capsule.qid} host CID {F.capsule_cid(capsule.beat0):04x} "
                                 f"{'forwarded' if accepted else 'rejected'} ahead of the older capsule with CID "
                                 f"{F.capsule_cid(older.beat0):04x}")
        waiting.remove(capsule)
        if capsule.must is not None and capsule.must != accepted:
            self.error(port, f"capsule of queue {capsule.qid} host CID {F.capsule_cid(capsule.beat0):04x} "
                             f"{'forwarded' if accepted else 'rejected'} out of order with a later capsule")
        if self.unsure[capsule.qid]:
            return

        # Older capsules still inside the port are forwarded after a reject, since rejects keep their order
        submitted = (self.model.queues[capsule.qid].word_s.submitted + (0 if accepted else older_count)) & F.MASK12
        if self.room_unknown[capsule.qid]:
            room = {-1: True, 0: False}
        else:
            room = self.room_outcomes(capsule, submitted)
        label = f"capsule of queue {capsule.qid} host CID {F.capsule_cid(capsule.beat0):04x}"
        if accepted and True not in room.values():
            self.error(port, f"{label} forwarded although its CQ had no slot for it "
                             f"({self.describe_room(capsule, submitted, room)})")
        if not accepted and False in room.values():
            # A reject for room where the queue surely accepts tells which heads the check saw
            if capsule.window is None and capsule.expected is True and not self.room_unknown[capsule.qid]:
                self.raise_room_floor(capsule, [position for position, fits in room.items() if not fits])
            return
        if accepted:
            self.raise_room_floor(capsule, [position for position, fits in room.items() if fits])
        problem = judge(capsule, accepted)
        if problem:
            state = STATE_NAMES[self.model.queues[capsule.qid].state]
            if not accepted:
                problem += f", and its CQ had room ({self.describe_room(capsule, submitted, room)})"
            self.error(port, f"{label} (queue {state}): {problem}")

    # CQ room for capsules

    def room_heads(self, capsule):
        """CQ heads that the capsule's room check may have read, keyed by doorbell position.

        Position -1 is the head that the queue's context started with. A doorbell applied and
        taken no later than the capsule's first beat counts and hides every older one, and a
        doorbell taken after the outcome cannot count.
        """
        qid = capsule.qid
        base_time, base_head = self.room_base[qid]
        doorbells = self.cq_doorbells[qid]
        mask = F.size_mask(self.model.queues[qid].word_s.cq_size)

        # Find the newest doorbell that surely counts
        must = -1
        for position in range(len(doorbells) - 1, -1, -1):
            doorbell = doorbells[position]
            if doorbell.time < base_time:
                break
            if self.doorbell_state_sure(doorbell) is True and doorbell.time <= capsule.first_time:
                must = position
                break

        # Collect the heads from there on
        floor, marks = self.room_floor[qid]
        for time, position in marks:
            if time < capsule.first_time:
                floor = max(floor, position)
        start = max(must, floor)
        heads = {-1: base_head & mask} if start < 0 else {}
        for position in range(max(start, 0), len(doorbells)):
            if self.may_apply(doorbells[position]):
                heads[position] = doorbells[position].value & mask

        # A head seen before may belong to a doorbell found rejected since, so fall back to the one before
        if not heads:
            position = start - 1
            while position >= 0 and not self.may_apply(doorbells[position]):
                position -= 1
            heads[position] = (doorbells[position].value if position >= 0 else base_head) & mask
        return heads

    def doorbell_state_sure(self, doorbell):
        """True or False when the queue surely applies or rejects the doorbell, None while open."""
        if doorbell.outcome is not None:
            return doorbell.outcome == "applied"
        window = doorbell.window
        if window is None:
            return doorbell.expected
        if window.closes is not None and doorbell.time > window.closes:
            return window.final
        return None

    def may_apply(self, doorbell):
        return self.doorbell_state_sure(doorbell) is not False

    def room_outcomes(self, capsule, submitted):
        size = self.model.queues[capsule.qid].word_s.cq_size
        return {position: F.capsule_has_room(submitted, head, size)
                for position, head in self.room_heads(capsule).items()}

    def raise_room_floor(self, capsule, positions):
        """Hold later capsules of the queue to CQ heads no older than the one this capsule saw."""
        if not positions:
            return
        floor = self.room_floor[capsule.qid]
        floor[1].append((capsule.first_time, min(positions)))
        waiting = self.capsules[capsule.qid]
        oldest = waiting[0].first_time if waiting else float("inf")
        for time, position in floor[1]:
            if time < oldest:
                floor[0] = max(floor[0], position)
        floor[1] = [(time, position) for time, position in floor[1] if time >= oldest]

    def describe_room(self, capsule, submitted, room):
        if self.room_unknown[capsule.qid]:
            return "context not known"
        heads = self.room_heads(capsule)
        size = self.model.queues[capsule.qid].word_s.cq_size
        return (f"submitted {submitted:03x}, CQ size {1 << size}, CQ head "
                f"{' or '.join(f'{heads[position]:03x}' for position in sorted(room))}")

    def on_rej(self, values):
        if values["kind"]:
            self.doorbell_rejected(values["qid"], values["data"])
        else:
            self.capsule_rejected(values["qid"], values["data"])

    def capsule_rejected(self, qid, data):
        capsule = None
        for waiting in self.capsules[qid]:
            if waiting.must is not True and F.field(waiting.beat0, 63, 0) == data:
                capsule = waiting
                break
        if capsule is None:
            self.error("rej", f"capsule reject {data:016x} for queue {qid} matches no capsule waiting in the port")
            return
        self.resolve_capsule(capsule, False, "rej")
        self.causes[F.ERR_SQ_REJECT].append(Cause(capsule.time, self.now))

    # Doorbells

    def on_db(self, values):
        word = values["data"]
        qid, kind, value = F.doorbell_fields(word)
        doorbell = Doorbell(qid, word, kind, value, self.now)
        self.doorbell_gate[qid].enter(doorbell, self.now)
        if self.unsure[qid]:
            doorbell.expected = None
            doorbell.window = None
        self.doorbells[qid].append(doorbell)
        if kind:
            self.cq_doorbells[qid].append(doorbell)

    def doorbell_rejected(self, qid, data):
        found = None
        for doorbell in self.doorbells[qid]:
            if doorbell.outcome is None and doorbell.word == data:
                found = doorbell
                break
        if found is None:
            self.error("rej", f"doorbell reject {data:016x} for queue {qid} matches no doorbell waiting in the port")
            return
        for doorbell in self.doorbells[qid]:
            if doorbell is found:
                break
            if doorbell.outcome is None:
                self.doorbell_applied(doorbell)
        found.outcome = "rejected"
        found.reject_time = self.now
        self.causes[F.ERR_DB_REJECT].append(Cause(found.time, self.now))
        if not self.unsure[qid]:
            problem = judge(found, False)
            if problem:
                self.error("rej", f"doorbell {data:016x} of queue {qid}: {problem}")

    def doorbell_applied(self, doorbell):
        doorbell.outcome = "applied"
        if self.unsure[doorbell.qid]:
            return
        problem = judge(doorbell, True, "applied")
        if problem:
            self.error("db", f"doorbell {doorbell.word:016x} of queue {doorbell.qid} accepted at cycle "
                             f"{doorbell.time} was never rejected: {problem}")

    def pointer_history(self, qid):
        """Doorbells and sizes of a queue's current life, kept for a check made at the end."""
        queue = self.model.queues[qid]
        return self.doorbells[qid], list(self.doorbell_base[qid]), queue.word_s.sq_size, queue.word_c.cq_size

    def pointer_choices(self, history, kind, low, high, strict=False):
        """Values a doorbell field may hold when read at some time in [low, high].

        With strict set, the read is ordered behind every doorbell accepted before it.
        """
        doorbells, (base_time, sq_tail, cq_head), sq_size, cq_size = history
        mask = F.size_mask(cq_size if kind else sq_size)
        value = cq_head if kind else sq_tail
        delay = 0 if strict else DOORBELL_DELAY
        choices = set()
        sure = value
        for doorbell in doorbells:
            if doorbell.kind != kind or doorbell.outcome in ("rejected", "lost"):
                continue
            masked = doorbell.value & mask
            if doorbell.time + delay < low:
                sure = masked
            elif doorbell.time <= high:
                choices.add(masked)
        choices.add(sure)
        return choices

    def newest_cq_head(self, qid):
        queue = self.model.queues[qid]
        head = self.doorbell_base[qid][2]
        for doorbell in self.doorbells[qid]:
            if doorbell.kind == 1 and doorbell.outcome != "rejected":
                head = doorbell.value
        return head & F.size_mask(queue.word_c.cq_size)

    # Completions in and out

    def on_becq(self, values):
        data = values["data"]
        entry = self.model.match_completion(data)
        if entry is None:
            self.stray_times.append(self.now)
            return
        self.owed[entry.qid].append(OwedCompletion(entry.qid, entry, data, self.now))
        self.complete_times[entry.qid].append(self.now)
        self.irq[entry.qid].read(self.now + IRQ_READ_DELAY)
        self.irq_reading.add(entry.qid)

    def on_cq(self, values):
        data = values["data"]
        if values["irq_only"]:
            self.irq_only_beat(values)
            return
        qid = F.completion_qid(data)
        if qid > 0xFF or not self.owed[qid & 0xFF]:
            self.error("cq", f"completion {data:032x} for SQ ID {qid:04x} was not owed")
            return
        waiting = self.owed[qid]
        owed = waiting.popleft()
        if F.completion_cid(data) != owed.entry.host_cid:
            later = [item for item in waiting if item.entry.host_cid == F.completion_cid(data)]
            order = " (it belongs to a later completion of the queue, so the order broke)" if later else ""
            self.error("cq", f"queue {qid} completion carries CID {F.completion_cid(data):04x}, expected "
                             f"{owed.entry.host_cid:04x}{order}")
            if later:
                waiting.remove(later[0])
                waiting.appendleft(owed)
                owed = later[0]
        self.deliver(owed, values)

    def deliver(self, owed, values):
        data = values["data"]
        qid = owed.qid
        queue = self.model.queues[qid]
        size = queue.word_s.sq_size
        seen_head = F.field(data, 79, 64)
        choices = F.reported_head_choices(queue.reported_abs, owed.entry.sq_head_abs, size)
        picked = [choice for choice in choices if choice & F.size_mask(size) == seen_head]
        reported = max(picked or choices)
        if not picked and not self.unsure[qid]:
            self.error("cq", f"queue {qid} completion reports SQ head {seen_head:03x}, expected "
                             f"{' or '.join(f'{c & F.size_mask(size):03x}' for c in sorted(choices))}")

        # Match the interrupt fields once no later write can still precede the read
        if not self.unsure[qid]:
            self.irq[qid].observe(values["irq"], values["vector"], self.now)
        completion = self.model.finish_completion(owed.entry, owed.data, reported, IrqWord())
        if not self.unsure[qid]:
            expected = F.with_field(completion.data, 79, 64, seen_head)
            if data != expected:
                self.error("cq", f"queue {qid} completion {data:032x}, expected {expected:032x}"
                                 f"{describe_difference(data, expected)}")
            head = self.newest_cq_head(qid)
            if not F.cq_has_room(completion.slot, head, queue.word_c.cq_size):
                self.error("cq", f"queue {qid} completion posted to slot {completion.slot} of a full CQ "
                                 f"(head {head})")

    def settle_irq(self, qid, until):
        for irq, vector, when, expected in self.irq[qid].fold(until):
            text = " or ".join(f"irq {bit}" + (f" vector {vec:02x}" if bit else "") for bit, vec in sorted(
                expected, key=lambda item: (item[0], item[1] or 0)))
            self.error("cq", f"queue {qid} completion sent at cycle {when} has irq {irq}"
                             f"{f' vector {vector:02x}' if irq else ''}, expected {text}")

    def irq_only_beat(self, values):
        if values["data"] != 0 or values["irq"] != 1:
            self.error("cq", f"interrupt-only beat with irq {values['irq']} and data {values['data']:032x}")
        self.loose_beats.append((self.now, values["vector"]))
        self.match_beats()

    def match_beats(self, final=False):
        """Pair interrupt-only beats with unmasks, allowing for a write printed just after its beat."""
        waiting = []
        for time, vector in self.loose_beats:
            if not final and self.now <= time + REG_EARLY:
                waiting.append((time, vector))
                continue
            for qid in range(256):
                self.settle_irq(qid, time)
            if any(self.irq[qid].take_beat(time, vector) for qid in range(256)):
                continue
            if final or self.now > time + REG_EARLY:
                self.error("cq", f"interrupt-only beat at cycle {time} for vector {vector:02x} that no unmask "
                                 f"asked for")
            else:
                waiting.append((time, vector))
        self.loose_beats = waiting

    # Register ring

    def on_ring(self, values):
        in0, in1, out0, out1 = values["in0"], values["in1"], values["out0"], values["out1"]
        address = F.field(in0, 7, 0)
        hop = F.field(in0, 11, 8)
        operation = F.field(in0, 15, 14)
        done = F.field(out0, 13, 13)
        refused = F.field(out0, 12, 12)
        if hop or operation == F.RING_NONE or F.field(in0, 13, 12):
            expected0 = F.with_field(in0, 11, 8, hop - 1) if hop else in0
            if out0 != expected0 or out1 != in1:
                self.error("ring", f"frame {in0:04x} {in1:04x} for another node came back as {out0:04x} {out1:04x}")
            return
        if F.field(out0, 11, 0) != F.field(in0, 11, 0) or F.field(out0, 15, 14) != operation:
            self.error("ring", f"frame {in0:04x} came back with word 0 {out0:04x}")
        if done == refused:
            self.error("ring", f"frame {in0:04x} came back with done {done} and not taken {refused}")
            return
        if operation != F.RING_FETCH and out1 != in1:
            self.error("ring", f"frame {in0:04x} {in1:04x} came back with word 1 {out1:04x}")
        in_reset = not self.rst_n or not self.ring_rst_n
        if done and in_reset and self.now - 16 > max(self.rst_low_since, self.ring_rst_change):
            self.error("ring", f"frame {in0:04x} served while a reset is low")
        if refused:
            return
        if operation in (F.RING_READ, F.RING_WRITE):
            self.close_open_writes(self.now)
        if operation == F.RING_WRITE:
            self.ring_write(address, in1)
        elif operation == F.RING_READ:
            self.ring_request = (address, self.model.registers[F.REG_Q_SEL], self.now - REG_EARLY)
        elif self.ring_request is None:
            self.note(f"read fetch {out1:04x} with no read request before it")
        else:
            address, qid, low = self.ring_request
            self.ring_read(address, qid, low, self.now, out1)

    def close_open_writes(self, when):
        for windows in self.open_writes:
            self.close_windows(windows, when)
        for write in self.pending_irq_writes():
            write.high = when
        self.open_writes = []

    def pending_irq_writes(self):
        return [write for track in self.irq for write in track.writes if write.high is None]

    def near_reset(self):
        """A frame served this close to a reset edge may or may not have reached the clk side."""
        return (not self.rst_n or not self.ring_rst_n or self.now - self.rst_low_since < RESET_EDGE
                or self.now - self.ring_rst_fall < RESET_EDGE)

    def write_open(self):
        """A write done this soon after a reset fell may have been lost with the handshake."""
        return (not self.rst_n or not self.ring_rst_n or self.now - self.rst_low_since < RESET_TAKE
                or self.now - self.ring_rst_fall < RESET_TAKE)

    def ring_write(self, address, data):
        model = self.model
        if self.write_open():
            self.ring_unknown.add(address)
            self.note(f"write of {data:04x} to register {address:02x} next to a reset edge, outcome open")
            if address in F.QUEUE_REGISTERS or address == F.REG_MIG_CTRL:
                qid = model.registers[F.REG_Q_SEL]
                if address in F.QUEUE_REGISTERS:
                    self.unsure[qid] = True
            return
        self.ring_unknown.discard(address)
        if address == F.REG_MIG_CTRL:
            if data & 1:
                self.outgoing_start()
            if data & 2:
                self.outgoing_abort_request("MIG_CTRL abort")
            return
        if address == F.REG_PWR_CTRL:
            if model.registers[F.REG_PWR_CTRL] and not data & 1:
                self.down_requested = self.now
                if self.outgoing.phase in ("start", "stream", "sent"):
                    self.outgoing_abort_request("power-down")
            model.registers[F.REG_PWR_CTRL] = data & 1
            return
        if address == F.REG_ERR_STATUS:
            for bit in range(4):
                if data >> bit & 1:
                    self.clears[bit].append(self.now)
            model.write_register(address, data)
            return
        if address == F.REG_Q_STATE:
            self.write_q_state(data & 7)
            return
        if address == F.REG_Q_IRQ:
            self.write_q_irq(data)
            return
        if address in F.QUEUE_REGISTERS:
            self.refused_write(maybe=True)
            return
        model.write_register(address, data)

    def refused_write(self, maybe=False):
        self.causes[F.ERR_REFUSED].append(Cause(self.now - REG_EARLY, self.now + SETTLE, maybe))

    def write_q_state(self, state):
        qid = self.model.registers[F.REG_Q_SEL]
        queue = self.model.queues[qid]
        if self.unsure[qid]:
            self.refused_write(maybe=True)
            return
        if state == ACTIVE and queue.state == FREE and self.model.config_legal():
            config = self.model.registers[F.REG_Q_CFG]
            self.model.create(qid)
            queue.state = FREE
            windows = self.change_state(qid, ACTIVE, "queue created")
            self.open_writes.append(windows)
            self.irq[qid].restart(IrqWord())
            self.start_epoch(qid, 0, 0, 1, 0, 0, 0)
            self.note(f"queue {qid} created with Q_CFG {config:04x}")
            return
        if state == FREE and queue.state == ACTIVE:
            busy = (queue.outstanding or self.undecided_capsules(qid) or self.owed[qid]
                    or any(entry.qid == qid for entry in self.model.tracker.values()))
            if busy:
                self.note(f"queue {qid} deleted with commands in flight, so the outcome is open")
                self.unsure[qid] = True
                self.refused_write(maybe=True)
                return
            windows = self.change_state(qid, FREE, "queue deleted")
            self.open_writes.append(windows)
            return
        idle = self.outgoing.phase == "idle" and self.incoming.phase == "idle"
        if idle and ((state == FREE and queue.state in (PENDING, RELEASING))
                     or (state == ACTIVE and queue.state == RELEASING)):
            windows = self.change_state(qid, state, "recovery write")
            self.open_writes.append(windows)
            return
        self.refused_write()

    def write_q_irq(self, data):
        qid = self.model.registers[F.REG_Q_SEL]
        states = self.states_possible(qid, self.now - REG_EARLY)
        refuses = {state in (PENDING, RELEASING) for state in states}
        if refuses == {True}:
            self.refused_write()
            return
        maybe = len(refuses) > 1
        if maybe:
            self.refused_write(maybe=True)
        self.irq[qid].write(data, self.now - REG_EARLY, may_refuse=maybe)
        if self.loose_beats:
            self.match_beats()

    def ring_read(self, address, qid, low, high, value):
        check = None if self.near_reset() else self.read_check(address, qid, low, high, value)
        if check is None:
            self.unchecked_reads += 1
            return
        self.checked_reads += 1
        if check is not True:
            self.error("ring", f"register {address:02x}{self.queue_label(address, qid)} read {value:04x}: {check}")

    def queue_label(self, address, qid):
        return f" of queue {qid}" if address in F.QUEUE_REGISTERS else ""

    def read_check(self, address, qid, low, high, value):
        """Return True for a good read, an error text for a bad one, or None when it is not checked."""
        model = self.model
        if address in self.ring_unknown:
            return None
        if address == F.REG_ID:
            return True if value == F.ID_VALUE else f"expected {F.ID_VALUE:04x}"
        if address in model.registers:
            expected = model.registers[address]
            return True if value == expected else f"expected {expected:04x}"
        if address == F.REG_ERR_STATUS:
            causes, clears, strays = self.causes, self.clears, self.stray_times
            self.deferred.append(lambda: self.check_err_status(low, high, value, causes, clears, strays))
            return True
        if address == F.REG_STRAY_COUNT:
            return self.check_stray_count(low, high, value)
        if address == F.REG_PWR_STATUS:
            return self.check_pwr_status(value)
        if address == F.REG_MIG_STATUS:
            return self.check_mig_status(value)
        if address in F.QUEUE_REGISTERS:
            return self.read_queue_register(address, qid, low, high, value)
        if address in (F.REG_MBIST_STATUS, F.REG_MIG_IMAGE):
            return None
        return True if value == 0 else "expected 0 from an unused address"

    def check_err_status(self, low, high, value, all_causes, clears, strays):
        for bit in range(4):
            last_clear = max([clear for clear in clears[bit] if clear <= high] or [-10 ** 9])
            causes = all_causes[bit]
            if bit == F.ERR_STRAY:
                causes = [Cause(time, time + STRAY_DELAY) for time in strays]
            must = any(cause.low > last_clear + 1 and cause.high < low and not cause.maybe for cause in causes)
            may = any(cause.high >= last_clear - REG_EARLY and cause.low <= high for cause in causes)
            seen = value >> bit & 1
            if seen and not may:
                self.error("ring", f"ERR_STATUS read {value:04x} at cycle {high}: bit {bit} set with no cause")
            if not seen and must:
                self.error("ring", f"ERR_STATUS read {value:04x} at cycle {high}: bit {bit} clear after its cause")
        if value >> 4:
            self.error("ring", f"ERR_STATUS read {value:04x}: unused bits set")

    def check_stray_count(self, low, high, value):
        strays = self.stray_times[self.stray_base:]
        least = sum(1 for time in strays if time + STRAY_DELAY < low)
        most = sum(1 for time in strays if time <= high)
        if least <= value <= min(most, F.MASK16):
            return True
        return f"expected {least} to {most} strays"

    def check_pwr_status(self, value):
        if F.field(value, 2, 0) > F.PWR_DOWN:
            return f"power state {F.field(value, 2, 0)} is not a state"
        if value >> 8:
            return "unused bits set"
        return True

    def check_mig_status(self, value):
        out_state = F.field(value, 3, 0)
        in_state = F.field(value, 11, 8)
        if out_state > 9 or in_state > 11:
            return "engine state out of range"
        out = self.outgoing
        if out_state == 0 and out.phase in ("start", "stream", "sent"):
            if out.abort_cause is None:
                return f"outgoing engine idle while its migration is in phase {out.phase}"
            self.abort_outgoing(out.abort_cause)
        return True

    def read_queue_register(self, address, qid, low, high, value):
        if self.unsure[qid]:
            if address == F.REG_Q_STATE and value in (FREE, ACTIVE) and not self.capsules[qid] and not self.owed[qid]:
                self.unsure[qid] = False
                self.room_unknown[qid] = True
                self.model.queues[qid].state = value
                gate_accept = value == ACTIVE
                self.capsule_gate[qid].reset(gate_accept)
                self.doorbell_gate[qid].reset(gate_accept)
            return None
        queue = self.model.queues[qid]
        states = self.states_possible(qid, low)
        if address == F.REG_Q_STATE:
            return True if value in states else f"state {value}, expected {' or '.join(STATE_NAMES[s] for s in sorted(states))}"
        if states == {FREE}:
            return True if value == 0 else "expected 0 from a FREE queue"
        if address == F.REG_Q_IRQ:
            words = self.irq[qid].words(high)
            if any(word.pack() == value for word in words):
                return True
            return f"expected {' or '.join(f'{word.pack():03x}' for word in words)}"
        if address in (F.REG_Q_SQ, F.REG_Q_CQH):
            kind = 1 if address == F.REG_Q_CQH else 0
            history = self.pointer_history(qid)
            self.deferred.append(lambda: self.check_pointer_read(qid, history, kind, low, high, value))
            return True
        epoch = self.epoch[qid]
        if epoch["time"] > low:
            return None
        forwards = self.forward_times[qid]
        completes = self.complete_times[qid]
        sizes = (queue.word_s.sq_size, queue.word_c.cq_size)
        self.deferred.append(lambda: self.check_count_read(address, qid, low, high, value, forwards, completes,
                                                           epoch, sizes))
        return True

    def check_pointer_read(self, qid, history, kind, low, high, value):
        choices = self.pointer_choices(history, kind, low, high)
        if value not in choices:
            name = "CQ head" if kind else "SQ tail"
            self.error("ring", f"{name} of queue {qid} read {value:03x} at cycle {high}, expected "
                               f"{' or '.join(f'{choice:03x}' for choice in sorted(choices))}")

    def check_count_read(self, address, qid, low, high, value, forwards, completes, epoch, sizes):
        sub_low = sum(1 for _, out in forwards if out < low)
        sub_high = sum(1 for start, _ in forwards if start <= high)
        done_low = sum(1 for time in completes if time + STRAY_DELAY < low)
        done_high = sum(1 for time in completes if time <= high)
        sq_size, cq_size = sizes
        sq_mask = F.size_mask(sq_size)
        cq_mask = F.size_mask(cq_size)
        if address == F.REG_Q_SQH:
            allowed = {(epoch["sq_head"] + count) & sq_mask for count in range(sub_low, sub_high + 1)}
            seen = value
        elif address == F.REG_Q_CQ:
            allowed = set()
            for count in range(done_low, done_high + 1):
                slot = epoch["cq_tail"] + count
                phase = epoch["phase"] ^ (slot >> cq_size) & 1
                allowed.add((slot & cq_mask) | (phase << 12))
            seen = value
        elif address == F.REG_Q_OUTSTANDING:
            allowed = {(epoch["outstanding"] + sub - done) & F.MASK12
                       for sub in range(sub_low, sub_high + 1) for done in range(done_low, done_high + 1)}
            seen = value
        else:
            return
        if seen not in allowed:
            self.error("ring", f"register {address:02x} of queue {qid} read {value:04x} at cycle {high}, expected "
                               f"one of {' '.join(f'{item:x}' for item in sorted(allowed))}")

    # Outgoing migration

    def outgoing_start(self):
        out = self.outgoing
        registers = self.model.registers
        if out.busy:
            self.note("MIG_CTRL start while the outgoing engine is busy, ignored")
            return
        count = registers[F.REG_MIG_COUNT]
        base = registers[F.REG_MIG_BASE]
        queues = [(base + index) & 0xFF for index in range(count)]
        if not 1 <= count <= 256:
            self.note(f"MIG_CTRL start with MIG_COUNT {count} fails")
            return
        if any(self.unsure[qid] for qid in queues):
            self.note("MIG_CTRL start over queues of unknown state")
        if any(self.model.queues[qid].state != ACTIVE for qid in queues):
            self.note(f"MIG_CTRL start over queues {base}+{count} fails: not every queue is ACTIVE")
            return
        out.phase = "start"
        out.base, out.count, out.target = base, count, registers[F.REG_MIG_TARGET]
        out.drain_timeout = registers[F.REG_MIG_DRAIN_TIMEOUT]
        out.ack_timeout = registers[F.REG_MIG_ACK_TIMEOUT]
        out.commit_timeout = registers[F.REG_MIG_COMMIT_TIMEOUT]
        out.commit_start = None
        out.commit_expiry_open = False
        out.start_time = self.now - REG_EARLY
        out.quiesce_windows = []
        out.abort_window = []
        out.abort_cause = None
        out.abort_requested = False
        out.records = 0
        for qid in queues:
            out.quiesce_windows += self.change_state(qid, QUIESCED, "quiesce")
        self.note(f"outgoing migration of queues {base}+{count} to slot {out.target}")

    def outgoing_poll(self):
        out = self.outgoing
        if out.phase == "start" and out.drain_timeout:
            if self.now >= out.start_time + 16 * out.drain_timeout - TIMER_SLACK:
                self.outgoing_abort_possible("drain timeout")
        elif out.phase in ("stream", "sent"):
            if self.now >= out.last_beat + 16 * out.ack_timeout - TIMER_SLACK:
                self.outgoing_abort_possible("ACK timeout")
        elif out.phase in ("releasing", "commit", "wait_done") and out.commit_start is not None:
            # The COMMIT timer runs from the reread, which follows the ACK, to the ACK of COMMIT
            expiry = out.commit_start + 16 * out.commit_timeout
            if self.now >= expiry - TIMER_SLACK:
                out.commit_expiry_open = True
            if self.now >= expiry + TIMER_SLACK:
                self.note(f"COMMIT timeout leaves queues {out.base}+{out.count} RELEASING")
                out.phase = "idle"

    def commit_wait_expiry(self):
        return self.incoming.ack_time + 16 * self.model.registers[F.REG_MIG_COMMIT_TIMEOUT]

    def incoming_poll(self):
        incoming = self.incoming
        if incoming.phase == "wait_commit" and self.now >= self.commit_wait_expiry() + TIMER_SLACK:
            self.note(f"COMMIT timeout of the receiver leaves slots {incoming.header.target}+"
                      f"{incoming.header.count} PENDING")
            incoming.phase = "idle"

    def outgoing_abort_possible(self, cause):
        out = self.outgoing
        if out.abort_cause is not None:
            return
        out.abort_cause = cause
        self.note(f"outgoing abort possible from {cause}")
        for qid in out.queues():
            window = self.capsule_gate[qid].open(True, self.undecided_capsules(qid), cause, self.now,
                                                 optional=True)
            if window is not None:
                window.on_confirm = lambda: self.abort_outgoing(cause)
                out.abort_window.append(window)

    def outgoing_abort_request(self, cause):
        out = self.outgoing
        if out.phase not in ("start", "stream"):
            return

        # Abort at once while the range still has commands to drain, so no IMAGE can have begun
        if out.phase == "start" and not self.range_drained():
            self.outgoing_abort_possible(cause)
            self.abort_outgoing(cause)
            return

        # Leave the outcome open. The abort has no effect once the IMAGE trailer is queued toward
        # the peer, and the trace shows only the beats that the peer took.
        out.abort_requested = True
        self.outgoing_abort_possible(cause)

    def range_drained(self):
        queues = set(self.outgoing.queues())
        if any(self.owed[qid] for qid in queues):
            return False
        return not any(entry.qid in queues for entry in self.model.tracker.values())

    def abort_outgoing(self, cause):
        out = self.outgoing
        if out.phase not in ("start", "stream", "sent"):
            return
        self.note(f"outgoing migration aborted ({cause})")
        if out.abort_cause is None:
            self.outgoing_abort_possible(cause)
        self.close_windows(out.quiesce_windows, self.now)
        self.close_windows(out.abort_window, self.now + SETTLE)
        for qid in out.queues():
            if self.model.queues[qid].state in (QUIESCED, FROZEN):
                self.model.queues[qid].state = ACTIVE
                self.state_changes[qid].append(StateChange(self.now, [], self.now + SETTLE, QUIESCED, ACTIVE))
        out.phase = "idle"

    def cancel_abort(self):
        out = self.outgoing
        # Settle every open abort window on the old outcome, rejection, from now on
        for window in out.abort_window:
            window.on_confirm = None
            window.closes = self.now
            window.final = False
        out.abort_window = []
        out.abort_cause = None
        out.abort_requested = False

    def on_peertx(self, values):
        if not (self.pwr_en and self.pwr_good):
            self.error("peertx", "beat while the migration domain is not powered")
        out = self.outgoing
        beats = out.beats
        beats.append(values["data"])
        header = F.Header.parse(beats[0])
        if len(beats) == 1 and not header.valid:
            self.error("peertx", f"message header {beats[0]:032x} without the start code")
        if header.kind in (F.MSG_ACK, F.MSG_NAK):
            out.beats = []
            if not values["last"]:
                self.error("peertx", "ACK or NAK longer than one beat")
            self.answer_sent(header, beats[0])
            return
        if header.kind == F.MSG_IMAGE:
            self.image_beat(header, beats, values["last"])
        elif header.kind == F.MSG_COMMIT:
            self.commit_beat(header, beats, values["last"])
        else:
            self.error("peertx", f"message type {header.kind}")
        out.last_beat = self.now
        if values["last"]:
            out.beats = []

    def image_beat(self, header, beats, last):
        out = self.outgoing
        if len(beats) == 1:
            if out.phase != "start":
                self.error("peertx", f"IMAGE header in outgoing phase {out.phase}")
                return
            if header.reserved or header.reason:
                self.error("peertx", f"IMAGE header {beats[0]:032x} with reserved bits set")
            if header.target != out.target or header.count != (out.count & 0x1FF):
                self.error("peertx", f"IMAGE header for slot {header.target} count {header.count}, configured "
                                     f"slot {out.target} count {out.count}")
            if out.last_image is not None and header.image != (out.last_image + 1) & 0xFF:
                self.error("peertx", f"IMAGE number {header.image} after image {out.last_image}")
            out.image = header.image
            out.last_image = header.image
            out.phase = "stream"
            out.image_start = self.now
            if not out.abort_requested:
                self.cancel_abort()
            self.close_windows(out.quiesce_windows, self.now)
            return
        if out.phase != "stream":
            return
        if not last:
            self.image_payload_beat(beats[1:])
            return
        expected = F.image_message_beats(out.count)
        if len(beats) != expected:
            self.image_broken(f"IMAGE ended after {len(beats)} of {expected} beats")
            return
        crc = F.crc32_beats(beats[:-1])
        if beats[-1] != crc:
            self.image_broken(f"IMAGE trailer {beats[-1]:032x}, CRC {crc:08x}")
            return
        out.phase = "sent"
        self.cancel_abort()

    def image_payload_beat(self, payload):
        """Check the records carried by the newest payload beat of an IMAGE."""
        out = self.outgoing
        position = len(payload) - 1
        group, offset = divmod(position, 3)
        first = 2 * group
        if first >= out.count:
            return
        in_group = min(2, out.count - first)
        beat = payload[position]
        if offset < in_group:
            self.check_image_context(first + offset, beat)
        elif offset == in_group:
            for index in range(in_group):
                self.check_image_interrupt(first + index, field(beat, 64 * index + 63, 64 * index))
            if in_group == 1 and field(beat, 127, 64):
                self.error("peertx", f"IMAGE interrupt beat {beat:032x} of a single queue with bits 127:64 set")

    def image_broken(self, text):
        out = self.outgoing
        if out.abort_cause is None:
            self.error("peertx", f"{text}, with no cause for an abort")
        self.abort_outgoing(out.abort_cause or "broken image")

    def check_image_context(self, index, beat):
        out = self.outgoing
        qid = (out.base + index) & 0xFF
        if self.unsure[qid]:
            return
        if self.owed[qid]:
            self.error("peertx", f"IMAGE record of queue {qid} sent with {len(self.owed[qid])} completions still "
                                 f"owed to the host (drain)")
        if any(entry.qid == qid for entry in self.model.tracker.values()):
            self.error("peertx", f"IMAGE record of queue {qid} sent with commands still at the back end (drain)")
        queue = self.model.queues[qid]
        queue.state = FROZEN
        self.state_changes[qid].append(StateChange(out.image_start, [], self.now, QUIESCED, FROZEN))
        sq_tail = field(beat, 11, 0)
        word_c = F.WordC.unpack(field(beat, 127, 64))
        expect_s = F.WordS(sq_tail, queue.word_s.sq_head, queue.word_s.sq_size, queue.word_s.binding,
                           queue.word_s.submitted)
        expect_c = F.WordC(queue.word_c.cq_tail, word_c.cq_head, queue.word_c.phase, queue.word_c.cq_size,
                           queue.word_c.completed, queue.word_c.reported)
        if F.record_word_s(expect_s, queue.word_c) != field(beat, 63, 0):
            self.error("peertx", f"IMAGE word S of queue {qid} {field(beat, 63, 0):016x}, expected "
                                 f"{F.record_word_s(expect_s, queue.word_c):016x} apart from the SQ tail")
        if expect_c.pack() != field(beat, 127, 64):
            self.error("peertx", f"IMAGE word C of queue {qid} {field(beat, 127, 64):016x}, expected "
                                 f"{expect_c.pack():016x} apart from the CQ head")
        low, high = out.start_time, self.now
        history = self.pointer_history(qid)
        self.deferred.append(lambda: self.check_snapshot_pointer(qid, history, 0, sq_tail, low, high))
        self.deferred.append(lambda: self.check_snapshot_pointer(qid, history, 1, word_c.cq_head, low, high))

    def check_image_interrupt(self, index, word):
        qid = (self.outgoing.base + index) & 0xFF
        if self.unsure[qid]:
            return
        words = self.irq[qid].words(self.now)
        if word >> 10 or not any(candidate.pack() == word for candidate in words):
            self.error("peertx", f"IMAGE interrupt word of queue {qid} {word:016x}, expected "
                                 f"{' or '.join(f'{candidate.pack():03x}' for candidate in words)}")

    def check_snapshot_pointer(self, qid, history, kind, value, low, high):
        choices = self.pointer_choices(history, kind, low, high, strict=True)
        if value not in choices:
            name = "CQ head" if kind else "SQ tail"
            self.error("peertx", f"IMAGE {name} of queue {qid} is {value:03x}, expected "
                                 f"{' or '.join(f'{choice:03x}' for choice in sorted(choices))}")

    def commit_beat(self, header, beats, last):
        out = self.outgoing
        if len(beats) == 1:
            if out.phase != "releasing":
                self.error("peertx", f"COMMIT header in outgoing phase {out.phase}")
                return
            if header.image != out.image or header.target != out.target or header.count != (out.count & 0x1FF):
                self.error("peertx", f"COMMIT header image {header.image} slot {header.target} count {header.count}, "
                                     f"expected image {out.image} slot {out.target} count {out.count}")
            if header.reserved or header.reason:
                self.error("peertx", f"COMMIT header {beats[0]:032x} with reserved bits set")
            out.phase = "commit"
            self.close_windows(out.release_windows, self.now)
            return
        if out.phase != "commit" or not last:
            return
        payload = beats[1:-1]
        crc = F.crc32_beats(beats[:-1])
        if len(payload) != F.commit_payload_beats(out.count) or beats[-1] != crc:
            if not out.commit_expiry_open:
                self.error("peertx", f"COMMIT of {len(beats)} beats with trailer {beats[-1]:032x} (CRC {crc:08x})")
            self.note(f"COMMIT cut by its timeout, queues {out.base}+{out.count} stay RELEASING")
            out.phase = "idle"
            return
        records = F.unpack_commit_payload(payload, out.count)
        for index, record in enumerate(records):
            self.check_commit_record((out.base + index) & 0xFF, record)
        # The range stays RELEASING until the peer's ACK of the COMMIT
        out.phase = "wait_done"

    def check_commit_record(self, qid, record):
        if record >> 34:
            self.error("peertx", f"COMMIT record of queue {qid} {record:016x} with reserved bits set")
        sq_tail, cq_head, irq_bits = F.commit_record_unpack(record)
        words = self.irq[qid].words(self.now)
        if not any(word.pack() == irq_bits for word in words):
            self.error("peertx", f"COMMIT interrupt bits of queue {qid} {irq_bits:03x}, expected "
                                 f"{' or '.join(f'{word.pack():03x}' for word in words)}")
        now = self.now
        history = self.pointer_history(qid)
        self.deferred.append(lambda: self.check_commit_pointer(qid, history, 0, sq_tail, now))
        self.deferred.append(lambda: self.check_commit_pointer(qid, history, 1, cq_head, now))

    def check_commit_pointer(self, qid, history, kind, value, when):
        doorbells, (base_time, sq_tail, cq_head), sq_size, cq_size = history
        expected = cq_head if kind else sq_tail
        for doorbell in doorbells:
            if doorbell.kind == kind and doorbell.outcome == "applied" and doorbell.time <= when:
                expected = doorbell.value & F.size_mask(cq_size if kind else sq_size)
        if value != expected:
            name = "CQ head" if kind else "SQ tail"
            self.error("peertx", f"COMMIT {name} of queue {qid} is {value:03x}, but the last doorbell applied "
                                 f"left {expected:03x}")

    # Incoming migration and answers

    def on_peerrx(self, values):
        if not (self.pwr_en and self.pwr_good):
            self.error("peerrx", "beat taken while the migration domain is not powered")
        incoming = self.incoming
        if incoming.beats and self.image_gap_expired(values["data"]):
            self.note(f"IMAGE stopped after {len(incoming.beats)} beats, dropped at the gap timeout")
            incoming.beats = []
        incoming.beats.append(values["data"])
        incoming.last_beat = self.now
        if not values["last"]:
            return
        beats, incoming.beats = incoming.beats, []
        header = F.Header.parse(beats[0])
        if not header.valid:
            self.note("message without start code from the peer, dropped")
            return
        if header.kind in (F.MSG_ACK, F.MSG_NAK) and len(beats) == 1:
            self.answer_received(header)
        elif header.kind == F.MSG_IMAGE:
            self.image_received(header, beats)
        elif header.kind == F.MSG_COMMIT:
            self.commit_received(header, beats)
        else:
            self.note(f"message type {header.kind} from the peer, dropped")

    def image_gap_expired(self, beat):
        """True when an IMAGE that stopped within has been dropped by the gap timer before this beat."""
        if F.Header.parse(self.incoming.beats[0]).kind != F.MSG_IMAGE:
            return False
        gap = self.now - self.incoming.last_beat
        limit = 16 * self.model.registers[F.REG_MIG_COMMIT_TIMEOUT]
        if gap > limit + TIMER_SLACK:
            return True
        return gap >= limit - TIMER_SLACK and F.Header.parse(beat).valid

    def answer_received(self, header):
        out = self.outgoing
        if out.phase == "wait_done" and header.kind == F.MSG_ACK and header.image == out.image:
            for qid in out.queues():
                if out.commit_expiry_open:
                    self.unsure[qid] = True
                self.model.queues[qid].state = FREE
                self.state_changes[qid].append(StateChange(self.now - 4, [], self.now + SETTLE, RELEASING, FREE))
            out.phase = "idle"
            return
        if out.phase != "sent" or header.image != out.image:
            self.note(f"answer for image {header.image} that the outgoing engine does not wait for, dropped")
            return
        self.cancel_abort()
        if header.kind == F.MSG_NAK:
            self.abort_outgoing("NAK")
            return
        out.phase = "releasing"
        out.commit_start = self.now
        out.release_windows = []
        for qid in out.queues():
            out.release_windows += self.change_state(qid, RELEASING, "release")

    def image_received(self, header, beats):
        incoming = self.incoming
        limit = 16 * self.model.registers[F.REG_MIG_COMMIT_TIMEOUT]
        if incoming.phase == "wait_commit" and self.now - incoming.ack_time > limit + TIMER_SLACK:
            incoming.phase = "idle"
        if incoming.phase != "idle" or not self.model.registers[F.REG_MIG_RX_CTRL]:
            self.note(f"IMAGE {header.image} arrived while the incoming engine cannot take it, dropped")
            return
        incoming.header = header
        reason = None
        if not 1 <= header.count <= 256 or len(beats) == 1:
            reason = F.IN_ERR_MALFORMED
        else:
            reason = F.check_message(beats, F.image_payload_beats(header.count))
        slots = [(header.target + index) & 0xFF for index in range(header.count)]
        unclear = reason is None and any(len(self.states_possible(qid, self.now)) > 1 or self.unsure[qid]
                                         for qid in slots)
        if reason is None and any(self.model.queues[qid].state != FREE for qid in slots) and not unclear:
            reason = F.IN_ERR_SLOT
        incoming.phase = "answer"
        if reason is not None:
            incoming.expect.append((F.MSG_NAK, header, reason))
            return
        incoming.expect.append((F.MSG_ACK, header, F.IN_ERR_SLOT if unclear else 0))
        incoming.records = F.unpack_image_payload(beats[1:-1], header.count)
        incoming.reserved = {qid: self.model.queues[qid].state for qid in slots}
        for qid in slots:
            self.change_state(qid, PENDING, "reserve")

    def answer_sent(self, header, beat):
        incoming = self.incoming
        if self.optional_ack(header):
            return
        if not incoming.expect:
            self.error("peertx", f"{'ACK' if header.kind == F.MSG_ACK else 'NAK'} for image {header.image} "
                                 f"answers no IMAGE")
            return
        kind, image_header, reason = incoming.expect.popleft()
        if reason == "commit":
            if (header.kind, header.image, header.target, header.count, header.reason, header.reserved) != (
                    F.MSG_ACK, image_header.image, image_header.target, image_header.count, 0, 0):
                self.error("peertx", f"answer {beat:032x} to the COMMIT of image {image_header.image}, expected its "
                                     f"ACK")
            if not incoming.expect:
                incoming.phase = "idle"
            return
        if header.image != image_header.image:
            self.error("peertx", f"answer carries image {header.image}, expected {image_header.image}")
        if header.reserved:
            self.error("peertx", f"answer {beat:032x} with reserved bits set")
        echoes = (header.target, header.count) in ((image_header.target, image_header.count), (0, 0))
        if not echoes:
            self.error("peertx", f"answer names slot {header.target} count {header.count}, the IMAGE slot "
                                 f"{image_header.target} count {image_header.count}")
        if kind == F.MSG_ACK and reason == F.IN_ERR_SLOT and header.kind == F.MSG_NAK and header.reason == reason:
            self.unreserve(image_header)
            incoming.phase = "idle"
            return
        if header.kind != kind or (kind == F.MSG_NAK and header.reason != reason):
            expected = "ACK" if kind == F.MSG_ACK else f"NAK reason {reason}"
            self.error("peertx", f"answer {'ACK' if header.kind == F.MSG_ACK else f'NAK reason {header.reason}'} "
                                 f"for image {header.image}, expected {expected}")
        if header.kind == F.MSG_ACK and header.reason:
            self.error("peertx", f"ACK with reason {header.reason}")
        if header.kind != F.MSG_ACK or kind != F.MSG_ACK:
            if kind == F.MSG_ACK:
                self.unreserve(image_header)
            incoming.phase = "idle"
            return
        self.install(image_header, incoming.records)
        incoming.phase = "wait_commit"
        incoming.ack_time = self.now

    def optional_ack(self, header):
        """Take the ACK of a COMMIT that the port may or may not have applied; True when it is one."""
        incoming = self.incoming
        if header.kind != F.MSG_ACK or header.reason or header.reserved:
            return False
        if incoming.expect and incoming.expect[0][1].image == header.image:
            return False
        for commit in incoming.optional_acks:
            if (commit.image, commit.target, commit.count) == (header.image, header.target, header.count):
                incoming.optional_acks.remove(commit)
                self.note(f"ACK of the COMMIT of image {header.image}, whose slots the replay no longer tracks")
                return True
        return False

    def unreserve(self, header):
        for qid, state in self.incoming.reserved.items():
            if self.model.queues[qid].state == PENDING:
                self.change_state(qid, state, "reserve refused")

    def install(self, header, records):
        for index, record in enumerate(records):
            qid = (header.target + index) & 0xFF
            queue = self.model.queues[qid]
            self.model.access_install(qid, record)
            word_s, word_c, irq = F.record_unpack(record)
            self.irq[qid].restart(irq)
            self.start_epoch(qid, word_s.sq_head, word_c.cq_tail, word_c.phase, queue.outstanding, word_s.sq_tail,
                             word_c.cq_head)

    def commit_received(self, header, beats):
        incoming = self.incoming
        expected = incoming.header
        limit = 16 * self.model.registers[F.REG_MIG_COMMIT_TIMEOUT]
        slots = [(header.target + index) & 0xFF for index in range(header.count)]
        if incoming.phase == "wait_commit" and (header.image, header.target, header.count) != (
                expected.image, expected.target, expected.count):
            waited = self.now - incoming.ack_time
            if waited < limit - TIMER_SLACK:
                self.note(f"COMMIT for image {header.image} while the incoming engine waits for another, dropped")
                return
            if waited < limit + TIMER_SLACK:
                for qid in slots:
                    self.unsure[qid] = True
                incoming.optional_acks.append(header)
                incoming.phase = "idle"
                return
            incoming.phase = "idle"
        if incoming.phase not in ("idle", "wait_commit"):
            self.note(f"COMMIT for image {header.image} while the incoming engine is busy, dropped")
            return
        # An idle receiver applies any COMMIT whose slots are all PENDING, also after its timeout
        incoming.phase = "idle"
        if not 1 <= header.count <= 256 or F.check_message(beats, F.commit_payload_beats(header.count)) is not None:
            self.note(f"COMMIT for image {header.image} fails its check, slots stay PENDING")
            return
        if any(self.unsure[qid] or len(self.states_possible(qid, self.now)) > 1 for qid in slots):
            for qid in slots:
                self.unsure[qid] = True
            incoming.optional_acks.append(header)
            return
        if any(self.model.queues[qid].state != PENDING for qid in slots):
            self.note(f"COMMIT for image {header.image} over slots that are not all PENDING, dropped")
            return
        records = F.unpack_commit_payload(beats[1:-1], header.count)
        closes = self.now + SETTLE + 8 * header.count
        for qid, record in zip(slots, records):
            self.model.access_commit_apply(qid, record)
            queue = self.model.queues[qid]
            sq_tail, cq_head, irq_bits = F.commit_record_unpack(record)
            self.irq[qid].restart(IrqWord.unpack(irq_bits))
            self.doorbell_base[qid] = [self.now, queue.word_s.sq_tail, queue.word_c.cq_head]
            self.doorbells[qid] = [doorbell for doorbell in self.doorbells[qid] if doorbell.outcome is None]
            self.restart_room(qid, queue.word_s.cq_head)
            self.change_state(qid, ACTIVE, "COMMIT applied", closes=closes)
        incoming.phase = "answer"
        incoming.expect.append((F.MSG_ACK, header, "commit"))

    # End of trace

    def finish(self):
        self.now += 1
        self.close_open_writes(self.now)
        cut = self.now - END_GRACE
        late = 0
        for qid in range(256):
            for doorbell in self.undecided_doorbells(qid):
                if doorbell.time >= cut:
                    doorbell.outcome = "lost"
                    late += 1
                else:
                    self.doorbell_applied(doorbell)
        for check in self.deferred:
            check()
        for qid, waiting in self.capsules.items():
            for capsule in waiting:
                if capsule.time >= cut:
                    late += 1
                    continue
                self.error("end", f"capsule of queue {qid} host CID {F.capsule_cid(capsule.beat0):04x} sent at cycle "
                                  f"{capsule.time} was neither forwarded nor rejected")
        for qid, waiting in self.owed.items():
            if not waiting:
                continue
            queue = self.model.queues[qid]
            head = self.newest_cq_head(qid)
            if not F.cq_has_room(queue.word_c.cq_tail, head, queue.word_c.cq_size):
                self.note(f"{len(waiting)} completions of queue {qid} wait for CQ head doorbells at the end")
                continue
            for owed in waiting:
                if owed.time >= cut:
                    late += 1
                    continue
                self.error("end", f"completion of queue {qid} host CID {owed.entry.host_cid:04x} taken at cycle "
                                  f"{owed.time} never left")
        self.match_beats(final=True)
        for qid, track in enumerate(self.irq):
            self.settle_irq(qid, float("inf"))
            final = track.finish()
            if final and all(world.owed for world in final):
                vectors = sorted({vector for world in final for vector in world.owed})
                self.error("end", f"queue {qid} owes interrupt-only beats for vectors {vectors}")
        for kind, header, reason in self.incoming.expect:
            self.error("end", f"no answer to {'COMMIT' if reason == 'commit' else 'IMAGE'} {header.image}")
        if late:
            self.note(f"{late} capsules, doorbells and completions were still inside the port when the trace ended")


def describe_difference(seen, expected):
    names = ((63, 0, "command specific"), (79, 64, "SQ head"), (95, 80, "SQ ID"), (111, 96, "CID"),
             (112, 112, "phase"), (127, 113, "status"))
    wrong = [name for high, low, name in names if field(seen, high, low) != field(expected, high, low)]
    return f" ({', '.join(wrong)} differ)" if wrong else ""


def replay(lines, verbose=False):
    checker = Replay(verbose)
    traced = 0
    for number, text in enumerate(lines, 1):
        event = parse_line(text, number)
        if event is None:
            continue
        traced += 1
        checker.feed(event)
        if traced % 20000 == 0:
            print(f"replay: {traced} trace lines, {len(checker.errors)} mismatches")
    if traced == 0:
        raise TraceFormatError("no TRACE lines")
    checker.finish()
    return checker, traced


def main():
    parser = argparse.ArgumentParser(description="Replay a testbench trace through the reference model.")
    parser.add_argument("log", help="simulation log of a run with +trace")
    parser.add_argument("-v", "--verbose", action="store_true", help="print notes as they happen")
    args = parser.parse_args()
    try:
        with open(args.log) as handle:
            checker, traced = replay(handle, args.verbose)
    except TraceFormatError as problem:
        print(f"replay: {args.log}: {problem}")
        return 2
    for port, count in sorted(checker.counts.items()):
        print(f"replay: {count:7d} {port}")
    for port, count in sorted(checker.skipped_ports.items()):
        print(f"replay: skipped {count} lines of unknown port {port}")
    print(f"replay: {checker.checked_reads} register reads checked, {checker.unchecked_reads} not checked")
    print(f"replay: {len(checker.notes)} notes (-v prints them)")
    if checker.model.generation_repeats:
        print(f"replay: {checker.model.generation_repeats} tags reused with their last generation unchanged")
    if checker.errors:
        print(f"replay: FAIL, {len(checker.errors)} mismatches in {traced} trace lines")
        return 1
    print(f"replay: PASS, {traced} trace lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
