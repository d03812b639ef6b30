Live-migration port specification
=================================

The live-migration port connects one 200 Gb/s host fabric link of the NVMe-over-Fabrics
disaggregation controller to the storage back end. Submission capsules enter on the west
edge, have their command and queue IDs remapped, and leave east. Completions return from
the east, are matched to their command, rewritten with the host's IDs, queue pointers and
phase, and leave west. A queue-context engine applies doorbells to 256 queue pairs. A
migration engine on a switched supply moves the state of a range of queue pairs to or
from the peer port on the north edge. A 16-bit register ring on its own clock configures
the port.

The port runs at 900 MHz (period 1.111 ns) at the slow corner (SS, 0.63 V, 100 C) in ASAP7.
Sustained rates are one capsule and one completion every two cycles, and a full snapshot
of 256 queues leaves in under 600 cycles. What you see at the pins and registers is given in
the Port interface, and the outcome wherever requests meet on one queue, row or port is
listed there under Where requests meet.

Levels and units
----------------

The design has two levels. lmp_port is the top and holds every always-on unit. lmp_mig is a
hardened partition on the switched supply VDDM and holds the migration engine and its four
shadow SRAMs. lmp_port instantiates it as ``u_mig``, and sees it as a macro with a LEF and
Liberty abstract.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Level
     - Function
   * - Capsule ingress
     - lmp_sq_in
     - top
     - Skid buffer on fab_sq, beat pairing, queue state check, reject
   * - Capsule remap
     - lmp_sq_remap
     - top
     - Word S read-modify-write, tag allocation, CID and QID rewrite, forward to be_sq
   * - Completion path
     - lmp_cq_path
     - top
     - Tracker read and CID match, word C and interrupt reads, CQE rewrite
   * - Tracker
     - lmp_tracker
     - top
     - Four banks of 256 entries, 1,024-bit valid vector, free-tag allocator
   * - Queue-context engine
     - lmp_qctx
     - top
     - Doorbell intake and merge, context SRAMs, queue state table, migration access port
   * - Interrupt state
     - lmp_irq
     - top
     - Vector, mask and pending per queue in one 256x64 SRAM, one read-modify-write stage
   * - Completion ordering
     - lmp_cord
     - top
     - Park buffer, ORDER_WINDOW-entry window, per-queue order, release
   * - Reject merge
     - lmp_reject
     - top
     - Capsule and doorbell rejects onto fab_rej
   * - Register ring node
     - lmp_ring
     - top
     - Ring pass-through on ring_clk, frame decode, handshake to clk, register file
   * - Power control
     - lmp_pwr_ctrl
     - top
     - Rail request, isolation enable, partition reset and clock enable
   * - Clamps
     - lmp_clamp
     - top
     - One AND2x2_ASAP7_75t_R per partition output
   * - Memory BIST
     - lmp_mbist
     - both
     - March C- over every SRAM of its level
   * - Migration engine
     - lmp_mig_ctrl, lmp_mig_tx, lmp_mig_rx, lmp_mig_access
     - partition
     - Outgoing sequencer, message framer with CRC-32, incoming check and install, access
       arbiter

Every technology cell sits behind a wrapper: lmp_sram_256x128, lmp_sram_256x64 and
lmp_rf_128x64 for the SRAMs (each with its BIST multiplexer), lmp_clock_gate, lmp_sync,
lmp_reset_sync and lmp_clamp. Every flip-flop has a synchronous reset or none, because no
ASAP7 scan flip-flop has an asynchronous reset.

Data formats
------------

Submission capsule
~~~~~~~~~~~~~~~~~~

A capsule is a 64-byte NVMe submission queue entry sent as two 256-bit beats, bytes 0 to 31
first, little-endian (byte 0 in bits 7:0). fab_sq_last is 0 on the first beat and 1 on the
second. fab_sq_qid carries the host queue ID on both beats.

.. list-table::
   :header-rows: 1

   * - Beat 0 bits
     - Field
   * - 7:0
     - Opcode
   * - 15:8
     - Fused operation and PSDT
   * - 31:16
     - Command ID (CID)
   * - 63:32
     - Namespace ID

The remap replaces bits 31:16 of beat 0 with the back-end CID ``{generation[5:0], tag[9:0]}``
and drives be_sq_qid with the queue's back-end binding on both beats. Every other bit passes
unchanged.

Completion entry
~~~~~~~~~~~~~~~~

A completion is a 16-byte NVMe completion queue entry in one 128-bit beat.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Rewrite toward the host
   * - 63:0
     - Command specific, reserved
     - unchanged
   * - 79:64
     - SQ head
     - the reported SQ head of the queue (see word C), bits 15:12 at 0
   * - 95:80
     - SQ ID
     - host queue ID from the tracker entry, bits 95:88 at 0
   * - 111:96
     - CID
     - host CID from the tracker entry
   * - 112
     - Phase
     - the queue's phase for the CQ slot that the entry takes
   * - 127:113
     - Status
     - unchanged

On be_cq_data the CID field holds the back-end CID ``{generation, tag}`` and the SQ head,
SQ ID and phase fields are ignored.

Doorbell
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - fab_db_data bits
     - Field
   * - 15:0
     - New pointer value. Bits 11:0 are stored, and every read-out masks them to the queue size.
   * - 23:16
     - Queue ID
   * - 24
     - 0 for SQ tail, 1 for CQ head
   * - 63:25
     - Reserved, ignored, returned unchanged in a reject

Reject
~~~~~~

A reject returns a capsule or a doorbell to the fabric engine on fab_rej. fab_rej_kind is 0
for a capsule and 1 for a doorbell. fab_rej_qid is the queue ID, and fab_rej_data holds the
first 64 bits of the capsule (opcode, CID and namespace) or the doorbell word. A reject has
no effect on any queue's context. The fabric engine reissues a rejected capsule to the
queue's current owner. For a rejected doorbell it sends the newest value that it holds for
that queue and pointer, in order with its other doorbells, and never the returned word,
because a reissued stale value could move a pointer backward.

lmp_reject serves capsule rejects and doorbell rejects on alternate cycles into a two-entry
skid buffer that drives fab_rej. Each kind keeps its own order, and the order between the two
kinds is free. Capsule rejects come from two places, the capsule path's check stage (queue
state) and its write stage (CQ room). A reject for room and a reject for state of the next
capsule can arrive in the same cycle, so lmp_reject holds the state reject in a spare register
and serves the spare, then the reject for room, then a new reject for state. That keeps their
order and lets rejects leave at one every two cycles.

Tracker entry
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Host CID
   * - 23:16
     - Host queue ID
   * - 29:24
     - Generation
   * - 41:30
     - SQ head after the capsule
   * - 45:42
     - SQ size, log2
   * - 63:46
     - 0

The tag is the entry's number, 0 to 1,023. Tag bits 9:8 pick the bank and bits 7:0 the row.
The generation is one 6-bit count of every tag allocation of the port, not a count per tag.
A completion is a stray when its tag's valid bit is clear or the generation in its CID
differs from the entry's. A late duplicate of a reused tag whose allocation count has come
round to the same generation, every 64th allocation, is not detected.

Queue context
-------------

Word S and word C
~~~~~~~~~~~~~~~~~

Each queue pair has a word S and a word C of 64 bits. Queue ID bit 0 picks the pair of
128x64 context SRAMs, and bits 7:1 give the row. Word S is read only by capsules and word C
only by completions, so each traffic stream uses at most half of a read port.

.. list-table::
   :header-rows: 1

   * - Word S bits
     - Field
   * - 11:0
     - SQ tail (written by doorbells)
   * - 23:12
     - SQ head (advanced by each accepted capsule)
   * - 27:24
     - SQ size, log2 of the entry count (1 to 12)
   * - 35:28
     - Back-end queue binding (be_sq_qid)
   * - 47:36
     - Submitted count
   * - 51:48
     - CQ size, log2, the same as in word C
   * - 63:52
     - CQ head (written by doorbells), the same as in word C

.. list-table::
   :header-rows: 1

   * - Word C bits
     - Field
   * - 11:0
     - CQ tail (advanced by each completion)
   * - 23:12
     - CQ head (written by doorbells)
   * - 24
     - Phase of the slot at CQ tail
   * - 28:25
     - CQ size, log2 of the entry count (1 to 12)
   * - 44:29
     - Completed count
   * - 56:45
     - Last SQ head reported
   * - 63:57
     - Reserved, 0

The register files keep 12 bits of the submitted count. Outstanding commands of a queue are the
submitted count minus bits 11:0 of the completed count, modulo 2^12, which is exact because at
most 1,024 commands are in flight. A record of the queue, in an IMAGE or a response of the
migration access port, carries word S with the submitted count as 16 bits in 51:36, rebuilt as
the completed count plus the outstanding commands, and 0 in 63:52. INSTALL takes the two copies
from the record's word C. A CQ slot s has room while ``(s - head) mod 2^size < 2^size - 1``, so
the CQ is full when the slot at CQ tail is the one just before the CQ head. A completion reports
the SQ head from its tracker entry, unless that head lies 1 to ``2^(size-1) - 1`` entries behind
the last head reported, counted within the SQ size, in which case the last head is reported
again. The reported head therefore never goes backward while the outstanding commands of a queue
span less than half its SQ.

Each unit writes only its own fields, under the write mask of the register file. Capsules
write SQ head and submitted count. Completions write CQ tail, phase, completed count and
last SQ head reported. Doorbells write SQ tail, or CQ head in both words. Creation and
INSTALL write whole words, and COMMIT_APPLY writes SQ tail and both CQ heads alone.

CQ room for capsules
~~~~~~~~~~~~~~~~~~~~

be_cq has no flow control per queue, so a completion that finds its CQ full can only wait
inside the port, and a host can leave its CQ full for as long as it likes. The port
therefore takes a capsule only while its CQ has a slot for the capsule's completion. The
capsule path reads word S, which carries a copy of the CQ head and the CQ size, and refuses
the capsule when

``(submitted - CQ head) mod 2^size = 2^size - 1``

with the submitted count before the capsule and the CQ size as size. Because the CQ tail
moves with the completed count, the left side equals the outstanding commands plus the
entries between CQ head and CQ tail, so a refused capsule would be one more than the CQ's
``2^size - 1`` usable slots. A refused capsule is rejected like a capsule of a queue that is
not ACTIVE, takes no tag and changes no context. The fabric engine sends it again, and it is
taken once a CQ head doorbell has made room.

Every completion in flight therefore has a slot with room when it arrives, whatever its
host does, and entries never wait for a host in lmp_cord. A completion can still find its
slot without room for a few cycles when the CQ head that let its capsule in has reached
word S before word C, and it then parks until lmp_cord sees that head. This holds only
while hosts move their CQ heads forward over entries they have taken, as NVMe requires. A
CQ head written backward, or beyond the CQ tail, can park entries until the host writes a
correct head, and while the window is full of them no completion of any queue is taken.

Interrupt word
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Vector
   * - 8
     - Mask
   * - 9
     - Pending: an interrupt raised while masked
   * - 63:10
     - Reserved, 0, not stored

Each completion reads the interrupt word. With the mask clear the completion leaves with
fab_cq_irq at 1 and fab_cq_vector set. With the mask set it leaves with fab_cq_irq at 0 and
pending is set. Any change of the word that leaves the mask clear with pending set stores
the word with pending clear and sends one interrupt-only beat: fab_cq_irq_only and
fab_cq_irq at 1, fab_cq_vector set to the vector just written and fab_cq_data at 0. A Q_IRQ
write replaces vector and mask and keeps pending. Creation, INSTALL and COMMIT_APPLY replace
bits 9:0.

Queue states
~~~~~~~~~~~~

The state of each queue is held in an always-on table of flip-flops in lmp_qctx, reset to
FREE by rst_n.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Capsules
     - Doorbells
     - Meaning
   * - FREE
     - 0
     - rejected
     - rejected
     - no queue lives here
   * - ACTIVE
     - 1
     - accepted
     - applied
     - normal operation
   * - QUIESCED
     - 2
     - rejected
     - applied
     - outgoing migration, draining
   * - FROZEN
     - 3
     - rejected
     - applied
     - outgoing migration, snapshot read issued
   * - PENDING
     - 4
     - rejected
     - rejected
     - incoming migration, reserved or installed, waiting for COMMIT
   * - RELEASING
     - 5
     - rejected
     - rejected
     - outgoing migration, ACK received, COMMIT not yet finished

Codes 6 and 7 are never written. The table below lists every transition. No other change is
made.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cause
   * - FREE
     - ACTIVE
     - Q_STATE write of 1, with both sizes in Q_CFG from 1 to 12 (create)
   * - ACTIVE
     - FREE
     - Q_STATE write of 0, with nothing outstanding and nothing in flight (delete)
   * - ACTIVE
     - QUIESCED
     - QUIESCE of a range in which every queue is ACTIVE
   * - QUIESCED
     - FROZEN
     - SNAPSHOT of the queue
   * - QUIESCED, FROZEN
     - ACTIVE
     - ABORT of a range, or isolation of the partition (in every cycle while isolated)
   * - FROZEN
     - RELEASING
     - RELEASE of a range, after the matching ACK
   * - RELEASING
     - FREE
     - FREE of a range, after the ACK of its COMMIT
   * - FREE
     - PENDING
     - RESERVE of a range in which every slot is FREE
   * - PENDING
     - ACTIVE
     - ACTIVATE of a range, after every COMMIT_APPLY
   * - PENDING, RELEASING
     - FREE
     - Q_STATE write of 0 while both engines are idle (recovery)
   * - RELEASING
     - ACTIVE
     - Q_STATE write of 1 while both engines are idle (recovery)

A delete reads both words and takes effect only if the submitted count equals bits 11:0 of the
completed count, no capsule of the queue is in flight and no completion of the queue is in
lmp_cq_path or lmp_cord. While it runs, the capsule state check treats the queue as not ACTIVE.
Outside the migration engine, PENDING and RELEASING are left only by the recovery writes of
Q_STATE and by rst_n, which frees every queue. See Known protocol faults.

Completions are never rejected. A completion whose tracker entry is valid always belongs
to a queue with commands outstanding, which is ACTIVE or QUIESCED.

Pipelines
---------

The cycle numbers below count from the cycle in which a transfer takes place at the port, with
nothing in the way. A stall holds a stage and everything behind it.

Capsule path
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work on the first beat
   * - 0
     - fab_sq
     - fab_sq_valid and fab_sq_ready high. The beat enters the input skid buffer, whose
       registered ready drives fab_sq_ready.
   * - 1
     - state check
     - The queue state table is read for fab_sq_qid. ACTIVE accepts the capsule, anything
       else rejects it. The second beat follows the first beat's decision.
   * - 2
     - check stage
     - An accepted capsule counts as in flight from here, so a drain check that follows the
       state change always sees it. A rejected first beat goes to lmp_reject and its second
       beat is dropped. An accepted first beat enters the read stage and reads word S, and
       CQ head doorbells of its queue are looked up in the CQ head buffer of word S and in
       the doorbell intake.
   * - 3
     - read stage
     - Word S returns. A first beat of the same queue still in the write stage, or written in
       the read cycle, supplies the newest SQ head and submitted count instead, and the
       newest CQ head found by the lookup replaces the one read. The CQ room check decides
       (section CQ room for capsules).
   * - 4
     - write stage
     - A first beat with room waits until the tracker offers a free tag, and takes the tag and
       the generation. SQ head advances by one within the SQ size and the submitted count by
       one. As the beat leaves: masked word S write, tracker entry into the tracker's write
       register, CID replaced by ``{generation, tag}``, binding onto be_sq_qid, beat into the
       two-entry output FIFO (lmp_fifo2). A first beat without room leaves to lmp_reject
       instead, and its second beat is dropped.
   * - 5
     - be_sq
     - be_sq_valid with the first beat. The second beat follows in cycle 6.

The tracker writes the entry and sets its valid bit in cycle 5, or in cycle 6 when the
completion path reads the same bank in cycle 5. The second beat passes the same stages one
cycle behind the first and touches no SRAM. The capsule path takes a capsule every two cycles,
which is one beat a cycle.

The output FIFO drives be_sq from one of its two slots, picked by a read pointer. be_sq_ready
moves only that pointer and the occupancy registers, so it reaches no clock-gate enable. A
gate's clock arrives well before that of the registers it feeds, and the input's budget is too
short for an enable.

A capsule rejected for room reaches lmp_reject from the write stage, two cycles later than a
capsule rejected for its state. The reject from the write stage goes first when both wait, and
since the next capsule reaches the check stage only after this one's second beat has left it,
capsule rejects keep their order. A capsule counts as in flight for the drain until its word S
write or its reject. The tracker bank that gives out a tag offers no other until that tag's
entry is written and its search has seen the valid bit, so a tag taken in the write stage is
never offered twice.

A CQ head doorbell taken on fab_db in the same cycle as a capsule's first beat, or earlier, is
by the capsule's word S read either in word S, in the merge buffer, or still in the doorbell
intake, where it waits while a merge buffer it needs is full. The read stage looks in all three
places, and the newest value wins, so the room check counts every such doorbell. A doorbell in
the intake counts even before its state check, because the capsule's queue has passed its own
check as ACTIVE and the doorbell will be applied. A doorbell taken after the capsule may or may
not count.

Completion path
~~~~~~~~~~~~~~~

A completion takes exactly six cycles from be_cq to fab_cq when nothing contends.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - be_cq
     - be_cq_valid and be_cq_ready high. be_cq_ready is a register and is 0 in the next cycle,
       so completions arrive at most every other cycle.
   * - 1
     - east register
     - The beat is registered at the east edge. The tracker bank of CID bits 9:8 is read at
       the row of bits 7:0, and the valid bit of the tag is read.
   * - 2
     - match
     - Bank select and generation compare against a live entry. A stray is dropped here and
       counted. It has still been taken on be_cq.
   * - 3
     - context read
     - The tag is released. Word C and the interrupt word are read for the host queue ID from
       the entry, which was registered at the end of cycle 2.
   * - 4
     - rewrite
     - The word C fields are taken from the SRAM, or from the completion two cycles ahead when
       it wrote word C of the same queue in cycle 3. The reported SQ head is chosen, the CQE is
       rewritten, the CQ slot is the CQ tail, and the interrupt enable and vector come from
       the interrupt read-modify-write stage. The completion goes to lmp_cord.
   * - 5
     - write-back and order
     - Masked word C write: CQ tail plus one within the CQ size, phase flipped at the wrap,
       completed count plus one, last SQ head reported. lmp_cord registers the completion and
       decides whether it bypasses or parks.
   * - 6
     - fab_cq
     - fab_cq_valid high with the rewritten completion, when it bypassed.

lmp_cq_path takes no be_cq beat in a cycle where lmp_cord raises cpl_hold. It holds at most
four completions, and with the input register of lmp_cord at most five are on their way to
the window. Completions of one queue take CQ slots in the order they arrived on be_cq.

Interrupt read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interrupt SRAM has no write mask, so every change of an interrupt word passes one
modify stage.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Completion
     - Access from lmp_qctx
   * - r
     - The SRAM reads the queue's word (completion cycle 3).
     - The access reads its queue's word when the port is free (see the port schedule).
   * - r + 1
     - Modify stage. The newest word is taken from a write buffer that holds the queue, or
       else from the SRAM. The enable is the inverted mask. A masked word without pending gets
       pending set and goes to the completion write buffer.
     - Modify stage. A read returns the word. A Q_IRQ write replaces vector and mask, and a
       creation, INSTALL or COMMIT_APPLY replaces bits 9:0. A result with the mask clear and
       pending set is stored with pending clear and raises an interrupt-only beat. The result
       goes to the access write buffer.
   * - r + 2 onward
     - The buffer writes the SRAM in the first cycle without a completion read.
     - The buffer writes the SRAM in the first cycle without a completion read or a
       completion buffer write.

Each write buffer holds one word. A newer write for a queue supersedes the other buffer's
entry for the same queue, so the two never hold the same queue, and every read checks both.
An access write waits while an access write is in the modify stage or an interrupt-only beat
waits for lmp_cord.

Doorbell intake
~~~~~~~~~~~~~~~

A doorbell taken on fab_db in cycle 0 leaves the intake skid buffer in cycle 1, where its
queue state decides. In ACTIVE, QUIESCED and FROZEN it goes into the merge buffers of its
pointer, and otherwise to lmp_reject. Queue ID bit 0 picks the pair of context SRAMs. An SQ
tail goes into the SQ tail buffer of word S. A CQ head goes into the CQ head buffer of word C
and, in the same cycle, into the CQ head buffer of word S, which holds the copy that the
capsule path's room check reads. Each merge buffer holds four rows, keyed by row, and the
last value for a row wins. A buffer writes its field under the mask in any cycle in which
neither traffic nor the access stage writes that SRAM, earliest in cycle 2, and on word S the
SQ tail buffer goes before the CQ head buffer. A doorbell merged into an entry in the cycle
that the entry writes keeps the entry valid with the newer value. The intake stalls while a
buffer that the doorbell needs is full with other rows.

A CQ head is announced to lmp_cord in the cycle after its merge buffer writes it into word C.
At most one CQ head write lands in a cycle (the odd queues' buffer waits while the even
queues' buffer writes), so each write is announced. A completion whose word C read came before
the write therefore always sees the announcement, either in its own room check or as a later
doorbell while it is parked. Announcing at intake instead can leave a completion parked behind
a head that lmp_cord never sees again.

Migration access port
~~~~~~~~~~~~~~~~~~~~~

lmp_qctx serves the partition's access requests and the queue registers of the ring in one
pipeline. The partition's requests enter a two-entry skid buffer that isolation clears.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - mctx_req
     - mctx_req_valid and mctx_req_ready high. The request enters the skid buffer.
   * - 1
     - request stage
     - The next request is taken, alternating between the partition and the ring when both
       wait.
   * - 2
     - decode
     - The request is decoded against the state table. It moves on unless the access stage
       holds a range operation, or a state change or delete of the same queue.
   * - 3
     - access stage
     - Each part (word S read or write, word C read or write, interrupt access) issues when
       its port is free. Context writes also wait while a doorbell for the row is in a merge
       buffer of that SRAM. A single-queue state change is written when the last part issues.
   * - 4
     - capture
     - Read data is captured. A doorbell value that waited in a merge buffer for the row in
       the read cycle is laid over the SRAM field, so a read reflects every doorbell that
       passed the state check in an earlier cycle.
   * - 5
     - response
     - The response is assembled. SQ tail and both CQ heads are masked to the queue size.
   * - 6
     - mctx_rsp
     - mctx_rsp_valid, mctx_rsp_ok and mctx_rsp_data for one cycle, in request order.

Without traffic the access stage takes one request a cycle. Under full-rate completions it
gets every other cycle on the word C and interrupt ports. A range operation walks the state
table 16 queues a cycle. QUIESCE and RESERVE change all of their range or nothing, so they
check every group first and then apply, 32 cycles in the access stage. ABORT, RELEASE, FREE and
ACTIVATE check and apply in one pass of 16 cycles. The response follows three cycles after the
access stage releases the request. While isolation is on, open partition requests and their
responses are dropped and the state table returns QUIESCED and FROZEN queues to ACTIVE.

Completion ordering unit
~~~~~~~~~~~~~~~~~~~~~~~~

lmp_cord keeps every completion for the host in order per queue, and never lets a completion
take a CQ slot without room. It has an input register, a window of ORDER_WINDOW entries, the
park buffer, a release queue of two beats, and the west register with a skid register.

Room
  The head used for a completion is the newest of the CQ head read from word C in cycle 3 and
  the CQ head doorbells that lmp_qctx pulsed in cycle 4 and the two cycles before. A parked
  entry checks its room again on every later CQ head doorbell of its queue.
Bypass
  A completion registered in cycle 5 goes straight to the west register, with fab_cq_valid in
  cycle 6, when nothing of its queue is in the window, the park read stage or the release
  queue, its slot has room, the skid register is free, and no released or interrupt-only beat
  takes the west register in that cycle.
Park
  Any other completion takes a free window entry and is written into the park buffer at the
  row of that entry number in the next cycle. Rows at and above ORDER_WINDOW are unused.
Release
  Each queue's entries form a list in arrival order, and only the head of a list can leave.
  A head is eligible when its slot has room. Each cycle the oldest eligible entry is picked
  from an age matrix, and its successor becomes the head in the same cycle, so one queue can
  release an entry every cycle. A picked entry is read from the park buffer only when the
  release queue is sure to have space for it at the end of the next cycle. Released beats
  take the west register before arriving completions, which park when they lose.
Interrupt-only beats
  One interrupt-only beat is buffered. It alternates with completions when both wait.
Hold
  cpl_hold is a register. It rises when the window's occupancy, counting the input register,
  reaches ORDER_WINDOW - 8 (24 at 32 entries), which leaves room for every completion still
  on its way and two spare entries. It also rises when a parked write has taken the park
  buffer's port from a ready release, and then stays until no picked entry remains, so that a
  backlog drains at the full output rate instead of the arrival rate. Because the capsule path
  takes a capsule only with room for its completion, an entry waits for room only until the
  CQ head that let its capsule in reaches word C, and the hold follows back-pressure on fab_cq,
  never a host that leaves its CQ full.

The ordering unit's own test measured the latency after back-pressure with one queue taking a
completion every two cycles and fab_cq_ready held low for 40 cycles. The first beat leaves one
cycle after fab_cq_ready returns, and 16 beats leave in the next 20 cycles. After a gap of about
four cycles, new arrivals bypass again from 12 cycles after ready returns. Completions offered
about 57 cycles after ready returns see the fixed six cycles again. This latency is the
answer to finding R13 of the Design review, in place of a flop queue in front of the park
buffer.

While fab_cq_valid is 0 after reset, fab_cq_irq and fab_cq_irq_only rest at 1.

SRAM port schedule
~~~~~~~~~~~~~~~~~~

Every SRAM returns read data in the cycle after its address. A read of a row that is written
on the same edge returns the old word, which is why every read-modify-write loop forwards.
In each cycle each port goes to the first requester in the list that asks for it.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Port
     - Requesters, first first
   * - Context register files, 4 x fakeregfile_128x64 (S even, C even, S odd, C odd)
     - read
     - 1. Traffic: word S of a capsule (capsule cycle 2) or word C of a completion
       (completion cycle 3). 2. The access stage.
   * - 
     - write, bit mask
     - 1. Traffic: word S of a capsule (cycle 4) or word C of a completion (cycle 5).
       2. The access stage, when no doorbell for the row waits in a merge buffer of that SRAM.
       3. The SQ tail buffer (word S) or the CQ head buffer (word C) of that SRAM.
       4. The CQ head buffer of word S.
   * - Interrupt SRAM, fakeram_256x64
     - single
     - 1. Completion read (cycle 3). 2. Completion write buffer. 3. Access write buffer.
       4. Access read or write into the modify stage.
   * - Tracker banks, 4 x fakeram_256x64
     - single
     - 1. Completion lookup (cycle 1). 2. Entry write from the tracker's write register, one
       cycle after the capsule's write stage or one more when the lookup takes the bank.
       Completions are two cycles apart, so the second try always finds the bank free.
   * - Park buffer, fakeram_256x128
     - single
     - 1. Parked completion from the write register, in the cycle after its park decision.
       2. Read of the picked entry, when the release queue will have space.
   * - Outgoing context and interrupt shadows, fakeram_256x128 and fakeram_256x64
     - single
     - 1. Write of an access response: the SNAPSHOT words into row i, or the COMMIT record of
       queue i into the interrupt shadow. 2. Stream read of the next row, when the framer's
       three-beat queue has room. An odd row, or the last row, yields the interrupt pair one
       cycle after its context beat, so the next cycle takes no read.
   * - Incoming context and interrupt shadows, fakeram_256x128 and fakeram_256x64
     - single
     - 1. Write of an arriving data beat. The even queue's interrupt word is written at once
       and the odd queue's one cycle later. COMMIT records go two to a row of the context
       shadow. 2. Read for INSTALL or COMMIT_APPLY, one request at a time, in a cycle without
       a beat write.

Traffic leaves at least every other cycle of each context read port and of the interrupt port
to the access stage. Each capsule takes one word S read on one of two SRAMs and each
completion one word C read, at most one of each every two cycles (finding R1).

Register ring
-------------

Frames
~~~~~~

The ring carries frames of two 16-bit words. Each node registers ring_in_data and
ring_in_frame and drives them on ring_out_data and ring_out_frame one ring_clk cycle later,
changed as below. A framed word 0 is followed by word 1 in the next cycle, which the node takes
as word 1 whether or not it is framed, so a short frame cannot shift later frames. Frames may
run back to back. Words without ring_in_frame pass unchanged. After power-up the ring must be
idle for one ring_clk cycle before the first frame, because the word position register has no
reset.

.. list-table::
   :header-rows: 1

   * - Word 0 bits
     - Field
   * - 7:0
     - Register address
   * - 11:8
     - Hop count. A node that sees a non-zero count decrements it and serves nothing.
   * - 12
     - Not taken, set by the addressed node when it cannot serve the frame
   * - 13
     - Done, set by the addressed node when it has served the frame
   * - 15:14
     - Operation: 0 none, 1 read request, 2 write, 3 read fetch

Word 1 carries write data, or read data on a served read fetch.

A frame with hop count 0, a non-zero operation, and neither done nor not taken is served by
the node that sees it. Frames with operation 0 are never served or marked, and a non-zero hop
count is decremented also during a reset. The node has one request buffer. A write or a read
request is done when the buffer is free, and not taken while it holds an earlier request. A
read fetch returns the data of the last read request in word 1 with done set, or comes back
not taken while a buffered read is still being served. A node whose ring side or clk side is
in reset sets not taken. Software sends a frame again when it comes back not taken.

Handshake
~~~~~~~~~

A request crosses from ring_clk to clk as a two-phase toggle. The ring side captures the
address and operation with word 0 and the data with word 1, and flips the request toggle on the
ring_clk edge that registers word 1. The fields stay unchanged until the acknowledge returns.
The clk side synchronises the toggle in two stages, takes the fields when the synchronised
toggle differs from its acknowledge, applies the request, and flips the acknowledge when the
register or the read data is written. The ring side synchronises the acknowledge in two stages
and frees the buffer, storing the read data, when it matches its own toggle.

.. list-table::
   :header-rows: 1

   * - Step
     - Latency
   * - Word 1 edge to a ring-node register written
     - 4th clk edge after it, 5th on metastability: 3.3 to 5.6 ns
   * - Acknowledge to buffer free and read data stored
     - 3 ring_clk edges, 4 on metastability
   * - Node busy after word 1, ring-node register
     - 3 to 4 ring_clk cycles
   * - Node busy after word 1, queue register (0x21, 0x23 to 0x28)
     - at least 8 clk cycles more, for the round trip through the access port, and more while
       the access stage is busy

The latencies are read from the RTL. A write has taken effect before the node serves any later
write or read request. Each reset is synchronised into both domains, and either one clears both
halves of the handshake (finding R12). Both resets reach the ring side through a three-stage
synchroniser, so a frame that reaches the node less than four ring_clk cycles (16 ns) after
either reset falls can be marked done and then lost with the handshake. Software writes its
registers again after any reset. A queue register request already handed to lmp_qctx when
ring_rst_n falls is completed but not acknowledged.

Register map
~~~~~~~~~~~~

Registers are 16 bits. Unused bits and unused addresses read 0. Writes to unused addresses and
to the read-only registers of the ring node are taken and ignored. W1C bits clear when written
with 1, and an event in the same cycle wins over the clear.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 0x4C50
     - 
   * - 0x01
     - PWR_CTRL
     - RW
     - 0
     - [0] migration domain on request
   * - 0x02
     - PWR_STATUS
     - RO, W1C
     - 0x0010
     - [2:0] power state (see Power control), [3] mig_pwr_good synchronised, [4] isolation,
       [5] rail lost without request (W1C), [6] RAMP timeout (W1C), [7] STOP timeout (W1C)
   * - 0x03
     - MBIST_CTRL
     - WO, reads 0
     - 
     - [0] start top BIST, [1] start partition BIST
   * - 0x04
     - MBIST_STATUS
     - RO
     - 0
     - [0] top done, [1] top fail, [2] partition done, [3] partition fail
   * - 0x05
     - ERR_STATUS
     - W1C
     - 0
     - [0] stray completion, [1] doorbell rejected, [2] capsule rejected, [3] register write
       refused
   * - 0x06
     - STRAY_COUNT
     - RO
     - 0
     - stray completions dropped, saturating at 0xFFFF, cleared only by rst_n
   * - 0x07
     - PWR_TIMEOUT
     - RW
     - 0x0100
     - timeout of the power states RAMP and STOP, in units of 1,024 cycles
   * - 0x10
     - MIG_CTRL
     - WO, reads 0
     - 
     - [0] start outgoing, [1] abort outgoing. An abort written with a start, or while the
       engine is idle, has no effect.
   * - 0x11
     - MIG_BASE
     - RW
     - 0
     - [7:0] first queue of the outgoing range
   * - 0x12
     - MIG_COUNT
     - RW
     - 1
     - [8:0] queues in the range, 1 to 256
   * - 0x13
     - MIG_TARGET
     - RW
     - 0
     - [7:0] first target slot at the peer
   * - 0x14
     - MIG_STATUS
     - RO, W1C
     - 0
     - [3:0] outgoing state, [4] outgoing done (W1C), [7:5] outgoing error, [11:8] incoming
       state, [12] incoming done (W1C), [15:13] incoming error. An error field keeps the last
       code and clears when any non-zero value is written into it.
   * - 0x15
     - MIG_DRAIN_TIMEOUT
     - RW
     - 0x0100
     - drain timeout in units of 16 cycles
   * - 0x16
     - MIG_ACK_TIMEOUT
     - RW
     - 0x0100
     - stall timeout of the outgoing IMAGE and the ACK wait, in units of 16 cycles
   * - 0x17
     - MIG_COMMIT_TIMEOUT
     - RW
     - 0x0100
     - receiver's wait for COMMIT and its gap between IMAGE beats, and the sender's COMMIT
       from its reread to the ACK, in units of 16 cycles
   * - 0x18
     - MIG_RX_CTRL
     - RW
     - 0
     - [0] incoming images enabled
   * - 0x19
     - MIG_IMAGE
     - RO
     - 0
     - [7:0] last outgoing image number, [15:8] last incoming image number
   * - 0x20
     - Q_SEL
     - RW
     - 0
     - [7:0] queue for registers 0x21 to 0x28
   * - 0x21
     - Q_STATE
     - RW
     - 
     - [2:0] state. Write 1 to a FREE queue creates it, write 0 to an ACTIVE queue with
       nothing outstanding deletes it. While both engines are idle, write 0 to a PENDING or
       RELEASING queue frees it and write 1 to a RELEASING queue makes it ACTIVE. Other
       writes are refused.
   * - 0x22
     - Q_CFG
     - RW
     - 0
     - [3:0] SQ size log2, [7:4] CQ size log2, [15:8] back-end binding. A plain register of
       the ring node, used when a queue is created.
   * - 0x23
     - Q_IRQ
     - RW
     - 
     - [7:0] vector, [8] mask, [9] pending (RO). Writes are refused while the queue is
       PENDING or RELEASING.
   * - 0x24
     - Q_SQ
     - RO
     - 
     - [11:0] SQ tail
   * - 0x25
     - Q_SQH
     - RO
     - 
     - [11:0] SQ head
   * - 0x26
     - Q_CQ
     - RO
     - 
     - [11:0] CQ tail, [12] phase
   * - 0x27
     - Q_CQH
     - RO
     - 
     - [11:0] CQ head
   * - 0x28
     - Q_OUTSTANDING
     - RO
     - 
     - [15:0] submitted minus completed

Registers 0x21 and 0x23 to 0x28 are served by lmp_qctx through the access port. A refused
write changes nothing but ERR_STATUS bit 3, and writes to 0x24 to 0x28 are refused. Reads of
0x23 to 0x28 return 0 while the queue is FREE. A delete leaves the interrupt word as it was, so
a Q_IRQ write to a FREE queue can send an interrupt-only beat. Creation clears the word.
Creating a queue sets SQ tail, SQ head, CQ tail, CQ head, the last SQ head reported and both
counts to 0, the phase to 1, sizes and binding from Q_CFG, and the interrupt word to 0.

The recovery writes of Q_STATE clear the copies that a fault leaves behind (see Known protocol
faults). They are taken only while the outgoing and the incoming state in MIG_STATUS are both
0, as lmp_qctx sees them in the cycle in which it decodes the write, and both read 0 while the
partition is clamped. A recovery write changes only the state and leaves the context words as
they are. Software frees a stale PENDING or RELEASING copy when the queue is ACTIVE in another
port. It returns a RELEASING copy to ACTIVE, and frees every PENDING copy, when no port has the
queue ACTIVE. It writes nothing while a message of the queue may still be on the peer stream.

Migration
---------

Outgoing
~~~~~~~~

Software writes MIG_BASE, MIG_COUNT and MIG_TARGET and then MIG_CTRL bit 0. The engine
latches the three registers at the start. The range is queues MIG_BASE to MIG_BASE +
MIG_COUNT - 1, modulo 256, and queue MIG_BASE + i goes to peer slot MIG_TARGET + i. A start
while the engine is not idle is ignored.

1. Quiesce. One QUIESCE moves the whole range from ACTIVE to QUIESCED. If any queue of the
   range is not ACTIVE, or MIG_COUNT is not 1 to 256, nothing changes and the start fails with
   error 1. The capsule path counts a capsule in the stage that follows its state check, so a
   capsule that passed the check is seen by the drain (finding R5).
2. Drain. The engine sends a DRAIN_CHECK for each queue in range order, one request every two
   cycles with up to eight outstanding. A check passes when the queue has nothing outstanding,
   no capsule between the state check and its word S write or its reject for room, and no
   completion in lmp_cq_path
   or lmp_cord. A failed check rewinds the walk to that queue and discards the answers behind
   it. A drain timeout aborts with error 2.
3. Snapshot and stream. A SNAPSHOT for each queue moves it to FROZEN and reads word S, word C
   and the interrupt word into the outgoing shadows. The IMAGE leaves on peer_tx as the
   shadows fill. The image number counts up by one when the framer takes the IMAGE, at the
   start of the snapshot and before its header leaves, so the first IMAGE after rst_n carries
   1 and an IMAGE given up before its header leaves still uses its number.
   The last image number is kept in the top and survives a power-down of the partition.
4. Wait for the answer. An ACK or NAK counts only while the engine waits for it and only with
   the image number of its IMAGE. Any other answer is dropped and sets incoming error 3.
5. Rebind. On ACK one RELEASE moves the range from FROZEN to RELEASING. The engine then sends
   a READ for each queue, which is ordered behind every doorbell accepted for it, and streams
   SQ tail, CQ head and interrupt bits 9:0 in a COMMIT.
6. Wait for the peer. When the peer has taken the last beat of COMMIT, the engine waits in
   WAIT_DONE with the range still RELEASING. The ACK of the COMMIT, with the image number of
   the IMAGE, ends the wait, one FREE moves the range to FREE and MIG_STATUS bit 4 is set. A
   NAK, or an ACK with another image number, is dropped with incoming error 3. If the COMMIT
   timeout expires first, a COMMIT still on its way is closed as an aborted IMAGE is, the engine
   passes ABORT and returns to IDLE with error 6, and the range stays RELEASING.

On NAK (error 3), an ACK timeout or a stalled stream (error 4), or MIG_CTRL bit 1 (error 5),
one ABORT returns the range to ACTIVE. MIG_CTRL bit 1 and the abort of a power-down have no
effect once the IMAGE trailer has been queued toward the peer, and an ACK in the same cycle as
an abort wins.

Incoming
~~~~~~~~

With MIG_RX_CTRL bit 0 set and the incoming engine idle, an IMAGE header with a count of 1 to
256 starts the receiver. It writes the data beats into the incoming shadows as they arrive. At
the trailer it checks the CRC, and then one RESERVE moves every target slot from FREE to
PENDING, or changes nothing when any slot is not FREE. It then INSTALLs the three words of
each slot, one request every three cycles, and answers ACK. It answers NAK on a CRC error
(reason 1), a target slot that is not FREE (reason 2) or a malformed IMAGE (reason 3), and
then no slot has changed. After the ACK it waits for a COMMIT with the same image number,
first slot and count.

The receiver also takes a COMMIT whenever its engine is IDLE, with any image number, so a
COMMIT that arrives after the receiver's COMMIT timeout or after a partition reset is still
applied. MIG_RX_CTRL does not gate a COMMIT. The header needs a count of 1 to 256 and must not
be the last beat. The receiver checks the CRC at the trailer, and then one PENDING_CHECK tests
that every slot of the range is PENDING. If so, it applies SQ tail, CQ head and interrupt bits
9:0 to each slot with COMMIT_APPLY, moves the slots to ACTIVE with one ACTIVATE, sets
MIG_STATUS bit 12 and answers with an ACK that carries the image number, first slot and count
of the COMMIT. A COMMIT whose range is not entirely PENDING is dropped with incoming error 3,
without an answer and without a change. A COMMIT timeout, a COMMIT with a CRC error or a
COMMIT of the wrong length leaves the slots PENDING, sends no answer and sets the incoming
error.

peer_rx_ready is 0 in reset and while the engine works on the access port (CHECK, RESERVE,
INSTALL, COMMIT_CHECK, PENDING_CHECK, APPLY, ACTIVATE). These states wait only on the access port, so two
ports that migrate toward each other cannot deadlock on the stream. An IMAGE that arrives
while the engine is busy or disabled, an ACK or NAK that answers no open IMAGE or COMMIT, a COMMIT
that arrives while the engine is busy and matches no waiting range, and a message without the
start code are dropped with incoming error 3.

Engine states
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Outgoing state (MIG_STATUS[3:0])
     - Incoming state (MIG_STATUS[11:8])
   * - 0
     - IDLE
     - IDLE
   * - 1
     - QUIESCE
     - IMAGE: receiving an IMAGE
   * - 2
     - DRAIN
     - CHECK: IMAGE CRC
   * - 3
     - SNAPSHOT: snapshot and stream
     - RESERVE
   * - 4
     - WAIT_ACK
     - INSTALL
   * - 5
     - RELEASE
     - ANSWER: ACK or NAK waiting to leave
   * - 6
     - COMMIT: reread and stream
     - WAIT_COMMIT
   * - 7
     - FREE
     - COMMIT: receiving a COMMIT
   * - 8
     - ABORT
     - COMMIT_CHECK: COMMIT CRC
   * - 9
     - WAIT_DONE: waiting for the ACK of COMMIT
     - APPLY
   * - 10
     - 
     - ACTIVATE
   * - 11
     - 
     - PENDING_CHECK: every slot of the range PENDING

While the partition is clamped both states and MIG_IMAGE read 0, and the done and error bits
keep what they hold.

Error codes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Outgoing error
     - Cause
     - Range afterwards
   * - 1
     - Start refused: a queue of the range not ACTIVE, or MIG_COUNT not 1 to 256
     - unchanged
   * - 2
     - Drain timeout
     - ACTIVE
   * - 3
     - NAK received
     - ACTIVE
   * - 4
     - ACK timeout, or the stream stalled during the snapshot
     - ACTIVE
   * - 5
     - Aborted by MIG_CTRL bit 1, or by a power-down in QUIESCE, DRAIN or SNAPSHOT
     - ACTIVE
   * - 6
     - COMMIT timeout: no ACK of COMMIT within MIG_COMMIT_TIMEOUT of the reread
     - RELEASING

.. list-table::
   :header-rows: 1

   * - Incoming error
     - Cause
     - Answer and slots
   * - 1
     - CRC error
     - IMAGE: NAK reason 1, slots unchanged. COMMIT: no answer, slots stay PENDING.
   * - 2
     - A target slot not FREE
     - NAK reason 2, slots unchanged
   * - 3
     - Malformed or unexpected message: an IMAGE count of 0 or above 256, an IMAGE that ends
       early or late, a gap between IMAGE beats past the COMMIT timeout, a COMMIT of the wrong
       length, a COMMIT whose range is not entirely PENDING, a stray ACK, NAK, IMAGE or
       COMMIT, a missing start code
     - NAK reason 3 for an IMAGE that ends early or late or has a bad count. Otherwise no
       answer. Slots unchanged, or PENDING after a bad COMMIT.
   * - 4
     - COMMIT timeout
     - no answer, slots stay PENDING

Timeouts
~~~~~~~~

Each timeout counts 16-cycle ticks against its register. The compare is registered, so a
timeout shows one cycle after the count reaches the limit, and a limit of 0 expires at once.
The counters saturate. The reset value 0x0100 is 4,096 cycles, 4.6 us.

.. list-table::
   :header-rows: 1

   * - Timeout
     - Register
     - Runs
     - On expiry
   * - Drain
     - MIG_DRAIN_TIMEOUT
     - from entering DRAIN
     - ABORT, error 2
   * - Outgoing stall
     - MIG_ACK_TIMEOUT
     - restarted at each state change and at each beat the peer takes, in SNAPSHOT and
       WAIT_ACK
     - ABORT, error 4
   * - Outgoing COMMIT
     - MIG_COMMIT_TIMEOUT
     - from entering COMMIT (the reread) through WAIT_DONE, not restarted by beats
     - COMMIT closed if unfinished, ABORT with no change, IDLE, error 6, range RELEASING
   * - COMMIT wait
     - MIG_COMMIT_TIMEOUT
     - from entering WAIT_COMMIT, or from the header of a COMMIT taken while IDLE, through
       the end of the COMMIT
     - IDLE, error 4, slots PENDING
   * - IMAGE gap
     - MIG_COMMIT_TIMEOUT
     - restarted at every beat of an IMAGE
     - IDLE, error 3, no answer. A beat in the cycle in which the timeout shows ends the
       IMAGE, unless it is the trailer.

Aborts
~~~~~~

An abort returns every QUIESCED and FROZEN queue of the range to ACTIVE. It follows MIG_CTRL
bit 1, a drain timeout, a NAK, an ACK timeout or a stalled stream, and a power-down. A
power-down pulses the abort in the cycle before isolation rises, and the top reports error 5
for an outgoing migration that it cuts in QUIESCE, DRAIN or SNAPSHOT. lmp_qctx also returns QUIESCED
and FROZEN queues to ACTIVE by itself in every cycle while isolation is on, so a rail switched
off or lost never strands a queue in those states (finding R6).

An abort during the IMAGE closes the message with a beat that carries peer_tx_last and the CRC
remainder without its final inversion, so the peer sees a CRC error in any case and answers
NAK 3. That NAK reaches an engine that no longer waits, and is dropped with incoming error 3.
Once the trailer is queued, MIG_CTRL bit 1 and the abort of a power-down are ignored, because
the IMAGE can no longer be stopped. A power-down never gets that far, because the sender is
busy from SNAPSHOT on.

A power-down waits while mstat_commit_busy is 1. The sender is busy in every state but IDLE,
QUIESCE and DRAIN, so from SNAPSHOT until the exchange ends with a NAK, an ACK timeout, the ACK
of COMMIT or the COMMIT timeout. The receiver is busy in every state but IDLE and IMAGE, so from
the IMAGE trailer until its last answer has left and the COMMIT is applied, failed or timed out.
Both windows open a few cycles before the step that they protect (the last IMAGE beat at the
sender, RESERVE at the receiver), because the busy flag takes up to four cycles to reach the
power control, and the abort and isolation that follow must reach the partition before that
step. rst_n, a lost rail and the STOP timeout do not wait.

Messages
~~~~~~~~

Every message starts with a header beat. peer_tx_last marks the last beat of each message, and
an answer from the incoming side leaves only between two outgoing messages.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 127:112
     - Start code 0x4C4D
   * - 111:104
     - Type: 1 IMAGE, 2 ACK, 3 NAK, 4 COMMIT
   * - 103:96
     - Image number
   * - 95:88
     - First target slot
   * - 87:79
     - Queue count, 1 to 256
   * - 78:76
     - NAK reason: 1 CRC error, 2 a target slot not FREE, 3 malformed. 0 otherwise.
   * - 75:0
     - Reserved, 0

An IMAGE of n queues is 2 + n + ceil(n/2) beats, 386 for 256 queues. Queue q of the message
is queue MIG_BASE + q of the sender's range and goes to slot target + q.

.. list-table::
   :header-rows: 1

   * - IMAGE beat
     - Content
   * - 0
     - Header, type 1
   * - 3k + 1
     - ``{word C, word S}`` of queue 2k, word C in bits 127:64
   * - 3k + 2
     - ``{word C, word S}`` of queue 2k + 1
   * - 3k + 3
     - Interrupt word of queue 2k + 1 in bits 127:64, of queue 2k in bits 63:0
   * - after an odd last queue
     - Its context beat, then its interrupt word in bits 63:0 with 0 above
   * - last
     - Trailer: CRC-32 in bits 31:0, 0 above, peer_tx_last at 1

A COMMIT of n queues is 2 + ceil(n/2) beats, 130 for 256. Its header carries the image
number, first target slot and count of the IMAGE. Data beat j + 1 holds the record of queue
2j in bits 63:0 and of queue 2j + 1 in bits 127:64, with 0 in the upper half after an odd last
queue. A record holds the SQ tail in bits 11:0, the CQ head in bits 23:12 and the interrupt
word bits 9:0 in bits 33:24, with 0 above. The trailer follows as in an IMAGE.

ACK and NAK are one header beat with peer_tx_last at 1. They carry the image number, first
target slot and count of the IMAGE that they answer, and a NAK its reason. The ACK of an
applied COMMIT has the same form and carries the fields of the COMMIT, which are those of its
IMAGE. The sender tells the two ACKs apart by its state, WAIT_ACK or WAIT_DONE.

The CRC-32 uses the IEEE 802.3 polynomial, reflected, with initial and final value
0xFFFFFFFF. It runs over the header and every data beat, each beat taken as 16 bytes with byte
0 in bits 7:0, which is the common CRC-32 of those bytes in order. The receiver ignores trailer
bits 127:32.

Access operations
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Operation
     - Effect
     - mctx_rsp_ok
   * - 0
     - READ
     - read the three words of mctx_req_qid, ordered behind every doorbell accepted for it
     - 1
   * - 1
     - SNAPSHOT
     - QUIESCED to FROZEN, and read as READ
     - 1 when the queue was QUIESCED or FROZEN
   * - 2
     - DRAIN_CHECK
     - read the counts and the in-flight queries
     - 1 when the queue has nothing outstanding and nothing in flight
   * - 3
     - QUIESCE
     - range ACTIVE to QUIESCED if every queue is ACTIVE, else no change
     - 1 when changed
   * - 4
     - ABORT
     - range QUIESCED and FROZEN to ACTIVE
     - 1
   * - 5
     - RELEASE
     - range FROZEN to RELEASING
     - 1 when every queue was FROZEN
   * - 6
     - FREE
     - range RELEASING to FREE
     - 1 when every queue was RELEASING
   * - 7
     - RESERVE
     - range FREE to PENDING if every slot is FREE, else no change
     - 1 when changed
   * - 8
     - INSTALL
     - write the three words of a PENDING slot
     - 0 and no write unless PENDING
   * - 9
     - COMMIT_APPLY
     - write SQ tail, CQ head and interrupt bits 9:0 of a PENDING slot
     - 0 and no write unless PENDING
   * - 10
     - ACTIVATE
     - range PENDING to ACTIVE
     - 1 when every queue was PENDING
   * - 11
     - PENDING_CHECK
     - no change
     - 1 when every queue of the range is PENDING

RELEASE, FREE and ACTIVATE change every queue of the range that is in the source state. The
engine uses mctx_rsp_ok only for QUIESCE, DRAIN_CHECK, RESERVE and PENDING_CHECK. The partition's arbiter
alternates between the outgoing and incoming sides, loads a request only into an empty output
register, so at most one request leaves every two cycles, and keeps up to eight outstanding.

Partition ports
~~~~~~~~~~~~~~~

lmp_mig connects to the top through these ports. Every output passes a clamp in lmp_clamp,
except mctx_req_wdata[191:138], the reserved bits of the interrupt word, which the top leaves
unconnected.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1
     - gated clock and synchronous reset from lmp_pwr_ctrl
   * - scan_en, test_mode, scan_in
     - in
     - 1
     - test, chain 7
   * - scan_out
     - out
     - 1
     - chain 7
   * - mcfg_start, mcfg_abort
     - in
     - 1
     - one-cycle pulses from MIG_CTRL, and the power control's abort
   * - mcfg_rx_enable
     - in
     - 1
     - MIG_RX_CTRL[0]
   * - mcfg_base, mcfg_target
     - in
     - 8
     - MIG_BASE, MIG_TARGET
   * - mcfg_count
     - in
     - 9
     - MIG_COUNT
   * - mcfg_drain_timeout, mcfg_ack_timeout, mcfg_commit_timeout
     - in
     - 16
     - timeouts in units of 16 cycles
   * - mcfg_image
     - in
     - 8
     - last outgoing image number, kept in the top and loaded during the partition reset
   * - mctx_req_valid
     - out
     - 1
     - access request
   * - mctx_req_ready
     - in
     - 1
     - request taken
   * - mctx_req_op
     - out
     - 4
     - operation, above
   * - mctx_req_qid
     - out
     - 8
     - queue, or first queue of a range
   * - mctx_req_count
     - out
     - 9
     - queues in a range
   * - mctx_req_wdata
     - out
     - 192
     - ``{interrupt word, word C, word S}``
   * - mctx_rsp_valid
     - in
     - 1
     - one response for each request, in order
   * - mctx_rsp_ok
     - in
     - 1
     - the check or state change succeeded
   * - mctx_rsp_data
     - in
     - 192
     - ``{interrupt word, word C, word S}`` for reads
   * - mstat_tx_state, mstat_rx_state
     - out
     - 4
     - engine states for MIG_STATUS
   * - mstat_tx_done, mstat_rx_done
     - out
     - 1
     - one-cycle pulses
   * - mstat_tx_error, mstat_rx_error
     - out
     - 3
     - error code, valid with mstat_tx_error_valid or mstat_rx_error_valid (pulses)
   * - mstat_commit_busy
     - out
     - 1
     - registered OR of both sides' busy windows
   * - mstat_tx_image, mstat_rx_image
     - out
     - 8
     - last image numbers
   * - mbist_start
     - in
     - 1
     - one-cycle pulse
   * - mbist_done, mbist_fail
     - out
     - 1
     - BIST result over the four shadows
   * - peer_tx_*, peer_rx_*
     - 
     - 
     - the peer stream, passed to the top's ports

Known protocol faults
---------------------

The Murphi model of the migration messages, described in Protocol models, found five faults in
an earlier version of the protocol. Each fix is part of the model's design configuration, which
passes, and the design implements each one as the table below states. For P1, P3 and P4 a
variant that leaves the fix out fails with the counterexample given, as listed in Protocol
models, section Counterexamples. A queue can still be left in a PENDING or RELEASING copy after
a fault (an ACK timeout, a COMMIT timeout at the sender, a rail lost without a request, or a
STOP timeout), and software then clears the copy with the recovery writes of Q_STATE.

.. list-table::
   :header-rows: 1
   :widths: 4 30 33 33

   * - ID
     - Fault
     - Counterexample
     - Fix proven by the model
   * - P1
     - The sender frees its range when the peer takes the last COMMIT beat.
     - X moves from port A to port B slot 1. A frees its slot when B takes the last COMMIT
       beat. B's rail drops before the COMMIT is applied, which leaves only the PENDING copy
       in B slot 1, and X lives nowhere.
     - The receiver answers an applied COMMIT with an ACK that carries the image number, once
       the slots are ACTIVE. The sender keeps the range RELEASING until that ACK arrives, and
       only then frees it. The sender times its COMMIT, from the reread to that ACK, with
       MIG_COMMIT_TIMEOUT, and on expiry leaves the range RELEASING and reports an outgoing
       error, instead of freeing it with error 6.
   * - P2
     - A COMMIT that arrives after the receiver's COMMIT timeout is discarded.
     - B's COMMIT timeout ends its wait while A's COMMIT is still on its way. A frees its range
       when B takes the last beat, and B drops the COMMIT as unexpected. X is PENDING at B and
       already FREE at A.
     - The receiver applies a COMMIT whenever every slot of its range is PENDING, also after
       its own COMMIT timeout or a partition reset.
   * - P3
     - The power-down hold-off starts at the ACK, which is too late.
     - B reserves slot 1 for X and sends the ACK, and B's COMMIT timeout ends its wait. A
       power-down at A before the ACK arrives aborts X to ACTIVE at A and leaves B slot 1
       PENDING, with no fault reported.
     - The sender is busy from the last IMAGE beat accepted until the exchange ends (NAK, ACK
       timeout, or the ACK of COMMIT or its timeout). The receiver is busy from RESERVE until
       its last answer has left and the COMMIT is applied or timed out. mstat_commit_busy
       covers the same windows.
   * - P4
     - The outgoing image number is reset with the partition.
     - A sends IMAGE 1 for X to B slot 1, and A's rail drops once B holds the IMAGE. After
       power-up A numbers its next IMAGE (X to B slot 0) 1 again and takes B's ACK of the old
       image as its answer. Its COMMIT reaches B slot 0, which holds Y.
     - The outgoing image number lives in always-on logic and survives a partition reset.
   * - P5
     - Software cannot clear a stale PENDING or RELEASING copy, because Q_STATE refuses every
       write to those states.
     - After a rail is lost during a COMMIT, a RELEASING range stays at the sender and PENDING
       slots at the receiver. After two faults on one queue, two RELEASING copies can exist
       and software cannot tell which one is newer.
     - Q_STATE accepts recovery writes while both engines are idle. Software frees a stale
       PENDING or RELEASING copy when the queue is ACTIVE elsewhere. It returns a RELEASING
       copy to ACTIVE, and frees every PENDING copy, when no port has the queue ACTIVE.
       Software starts a migration of a queue only after the last migration of that queue has
       ended on both sides and every such copy has been cleared.

The fixes are built as follows.

.. list-table::
   :header-rows: 1

   * - ID
     - Design
   * - P1
     - The receiver answers with the ACK of COMMIT after ACTIVATE. The sender waits for it in
       WAIT_DONE with the range RELEASING, then issues FREE. The sender's COMMIT timer runs on
       MIG_COMMIT_TIMEOUT from entering COMMIT, and its expiry ends in IDLE with error 6 and
       the range RELEASING.
   * - P2
     - An IDLE receiver takes any COMMIT and applies it after a PENDING_CHECK of its range.
   * - P3
     - mstat_commit_busy covers every outgoing state from SNAPSHOT on and every incoming state
       from CHECK on, as given in Aborts. MIG_CTRL bit 1 is ignored once the IMAGE trailer is
       queued.
   * - P4
     - The top keeps the last outgoing image number and drives it on mcfg_image, which the
       partition loads while its reset is held.
   * - P5
     - Q_STATE takes the recovery writes while both engine states read 0.

The model also forced rules that the built design already keeps: the sender takes an ACK or
NAK only while it waits and only with the matching image number, the receiver never holds the
peer back for want of answer space, and the fabric engine reissues a rejected doorbell with
the newest value it holds (finding S5). Where the model lets a new IMAGE replace an answer
not yet sent or end a wait for COMMIT, the built receiver drops the IMAGE with incoming error
3. Its sender then runs into its ACK timeout and returns the range to ACTIVE, so the stream
never blocks and no queue is lost by the drop itself.

Power control
-------------

Power intent
~~~~~~~~~~~~

The power intent has two domains. PD_TOP is the top on VDD and PD_MIG is ``u_mig`` on VDDM, and
both share VSS, joined in metal. The board switches VDDM under mig_pwr_en, so the design holds
no power switch. The power states are MIG_ON (VDD and VDDM on) and MIG_OFF (VDDM off). Every
output of PD_MIG that the top reads is isolated to 0 by one AND2x2_ASAP7_75t_R in lmp_clamp,
placed in the always-on rows beside the partition pin that it gates and supplied from VDD. The
54 outputs mctx_req_wdata[191:138] drive nothing in the top and have no clamp. The isolation
signal is the top's net ``mig_pass`` (driven by u_pwr_ctrl), active low. Clamps hold valid,
ready, request and status lines at 0, so while the partition is clamped peer_tx_valid,
peer_rx_ready, mctx_req_valid and mstat_commit_busy are 0. In the same cycles the partition sees
peer_rx_valid, peer_tx_ready and mctx_req_ready at 0, each gated by the isolation signal in the
top, so that the partition never counts a beat or a request as taken that the clamped pins did
not pass (reset run rst_n and partition, in the run record of the project's checks). An access
request that the partition makes in WAKE, such as the QUIESCE of a MIG_CTRL start written then,
waits at its pins and is taken once the state reaches ON (bench run wake_start).

Sequence
~~~~~~~~

mig_pwr_en asks the board for VDDM, and mig_pwr_good reports it through a two-stage
synchroniser. lmp_pwr_ctrl steps through these states, which PWR_STATUS[2:0] shows.

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Rail request
     - Clock
     - Reset
     - Clamped
     - Leaves when
   * - 0
     - OFF
     - 0
     - off
     - held
     - yes
     - PWR_CTRL[0] is 1, no loss is pending, and synchronised good is 0
   * - 1
     - RAMP
     - 1
     - off
     - held
     - yes
     - synchronised good rises (to RESET), the request is withdrawn (to OFF), or the
       PWR_TIMEOUT expires (to OFF)
   * - 2
     - RESET
     - 1
     - on
     - held
     - yes
     - after 32 clk edges (to WAKE), or the request is withdrawn (to DOWN)
   * - 3
     - WAKE
     - 1
     - on
     - released
     - yes
     - after 8 cycles (to ON), or the request is withdrawn (to DOWN)
   * - 4
     - ON
     - 1
     - on
     - released
     - no
     - the request is withdrawn (to STOP)
   * - 5
     - STOP
     - 1
     - on
     - released
     - no
     - mstat_commit_busy is 0 or the PWR_TIMEOUT expires (to DOWN, with the abort pulse), or
       the request returns (to ON)
   * - 6
     - DOWN
     - 1, then 0
     - on, then off
     - held
     - yes
     - isolation and reset from the first edge, clock stopped after 4 cycles, rail request
       dropped 1 cycle later (to OFF)

A fall of synchronised good in RESET, WAKE, ON or STOP is a rail loss. It moves to OFF at once
with the clamps on, the reset held, the clock stopped and the request dropped, about three clk
edges after the pin falls, and sets PWR_STATUS[5]. It sends no abort, because isolation
returns QUIESCED and FROZEN queues to ACTIVE. The port powers up again only after PWR_CTRL[0]
has been written 0. rst_n alone also ends in OFF at once, without the hold-off.

RAMP and STOP are each timed from their entry by PWR_TIMEOUT, in units of 1,024 cycles, with a
registered compare as in the migration timeouts. The reset value 0x0100 is 262,144 cycles
(291 us). When RAMP expires because the board never raises mig_pwr_good, the rail request is
dropped, the state returns to OFF and PWR_STATUS[6] is set. As after a rail loss, the port
powers up again only after PWR_CTRL[0] has been written 0. STOP normally lasts no longer than
the migration timeouts allow an exchange to run, but an incoming answer waits on peer_tx_ready
without a timeout, so a peer that stops taking beats could hold it for ever. When STOP
expires, the partition goes DOWN with the abort pulse as if mstat_commit_busy had fallen, and
PWR_STATUS[7] is set. This is a fault like a rail loss and can leave a PENDING or RELEASING
copy. PWR_TIMEOUT must therefore exceed an ACK timeout and two COMMIT timeouts plus the streaming
of one IMAGE, about 13,000 cycles with the reset values.

Test mode
~~~~~~~~~

While test_mode is 1, isolation is off, the partition clock runs, the partition reset is
released and mig_pwr_en is 1, each forced by a gate after its flip-flop. Chain 7 then shifts
through its clamp, and scan cannot switch the rail off (findings R8 and S3). Scan therefore
needs VDDM on.

Clocks and resets
-----------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional period
     - Shift period
     - Domain
   * - clk
     - clk
     - 1.111 ns (900 MHz)
     - 10 ns
     - everything but the ring side of lmp_ring, and the partition through its gate
   * - ring_clk
     - ring_clk
     - 4.0 ns (250 MHz), asynchronous to clk
     - 10 ns
     - ring pass-through and its half of the handshake

Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode. The modes, their case
analysis and the crossing constraints are given in Timing constraints.

Resets
~~~~~~

rst_n resets the clk domain and ring_rst_n the ring domain. Each passes a three-stage reset
synchroniser into each domain, which samples both edges, and every flip-flop behind it resets
synchronously. The partition's reset comes from lmp_pwr_ctrl.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves as they were
     - Run
   * - rst_n
     - 32 clk cycles (35.6 ns)
     - every clk-domain register: queue states (all FREE), tracker valid bits, ordering unit,
       interrupt write buffers, merge buffers, ring registers on the clk side, power control
       (rail off, partition clamped and in reset), and both halves of the ring handshake
     - the ring pass-through, and every SRAM's contents
     - make check-resets-rtl, cases rst_n, sweep_rst_n, sweep_both and random_1 to random_3
   * - ring_rst_n
     - 8 ring_clk cycles (32 ns)
     - the ring node's request buffer and last read data, and both halves of the ring
       handshake
     - the ring pass-through, every clk-domain register and all traffic
     - make check-resets-rtl, cases ring_rst_n, sweep_ring_rst_n and sweep_both
   * - partition reset
     - 32 clk edges with the clock running, given by lmp_pwr_ctrl at every power-up
     - every register of lmp_mig and both engines. The outgoing image number is loaded
       from the top's copy.
     - the state table and every SRAM
     - make check-resets-rtl, case partition, and the power-up in every other case

The minimum lengths come from the ring handshake, which must see each reset on both sides. With
Tc = 1.111 ns and Tr = 4 ns, rst_n held for L clears the ring half's toggle 4 Tr = 16 ns after
it falls, and the clk half sees that by 19.3 ns. The clk half leaves reset at least L + 2 Tc
after the fall, so L must exceed 17.1 ns. The clk half's acknowledge is 0 by 4.4 ns and seen by
the ring half by 16.4 ns, and the ring half leaves reset at least L + 8 ns after the fall, so L
must exceed 8.4 ns. 32 clk cycles leave about 18 ns of margin, and also cover the three
synchroniser stages and every pipeline, which clears in one edge once its reset is seen. The
same conditions give ring_rst_n more than 17.1 ns, which is 5 ring_clk cycles, and 8 cycles
leave about 15 ns. The clk half always leaves reset before the ring half.

From at most four clk cycles after rst_n falls until the synchronisers' latency after it rises,
every ready output and every valid output is 0. A transfer in those first four cycles is lost
with the rest of the clk-domain state. From at most four ring_clk cycles after either reset
falls, the ring node marks frames addressed to it not taken.
While ring_rst_n is low the node passes every frame on, with frames addressed to it marked not
taken. A reset of one domain alone leaves the other domain's registers as they were.

Test
----

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flip-flops
   * - 0 to 5
     - clk at the top
     - the top's clk-domain flip-flops, shared equally by angle around the chains' pins, about
       1,600 each at the latest synthesis
   * - 6
     - ring_clk
     - the ring side of lmp_ring
   * - 7
     - partition clk
     - every flip-flop of lmp_mig, 1,738 at synthesis

No chain crosses a power or clock domain. scan_out is 0 in the RTL. The flow swaps every
flip-flop for SDFHx1, whose only output is inverted, and stitches the chains after placement,
ordering each by location from its scan input around to its scan output. Each synchroniser's
second stage follows its first in the same chain. The chains have no lockup latches, because
every flip-flop of a chain is clocked from the same port. Shift runs at 100 MHz.

Synthesis gates the clock of every register group of 16 bits or more that has an enable, with
ICGx1_ASAP7_75t_R and its test enable on test_mode, and lmp_pwr_ctrl gates the partition's clock
the same way. In scan shift every gate passes the clock.

lmp_mbist runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0) over each
SRAM of its level in turn, with all-zero and all-one backgrounds. It takes 10 cycles per word,
and done and fail settle two cycles after the last read. MBIST_CTRL starts it, and a start
while running restarts it. BIST overwrites the SRAMs, so it runs with no traffic and before
queues are created.

.. list-table::
   :header-rows: 1

   * - Level
     - SRAMs
     - Cycles
     - Time at 900 MHz
   * - lmp_port
     - 4 context register files (128 words), interrupt SRAM, 4 tracker banks, park buffer
     - 20,482
     - 22.8 us
   * - lmp_mig
     - 4 shadows (256 words)
     - 10,242
     - 11.4 us

Floorplan and clocking
----------------------

North is up. Coordinates are in micrometres from the die's south-west corner. The flow places
every macro and pin by rule, so the coordinates follow the outline derived under Sizes and
margins. The tables in this section are generated from the final DEFs of both levels, from the
build of commit b08c384, and you write them again after a new build with make spec-tables.

Outline and partition
~~~~~~~~~~~~~~~~~~~~~

The core is inset 2.16 um from the die edge. Rows are 0.27 um high with 0.054 um sites, and
macros sit on a 0.432 x 2.16 um grid, where their M4 pins meet the M4 tracks. The partition has
a 1.08 um core margin. It takes the north-east corner, inset by always-on strips 6.48 um wide
along the north and east core edges, with its south-west corner snapped down to the macro grid.
The strips hold the peer port clamps and buffers. The capsule buses run west to east south of
the partition, and always-on paths to the north-east detour around it.

.. include:: floorplan_places.rst
   :start-after: .. part: outline
   :end-before: .. part: srams

SRAM placement
~~~~~~~~~~~~~~

Every SRAM is placed unrotated, so that its pins, all on its west edge on M4, face the logic
west of it. Each keeps a pin channel on its west side. The flow snaps every place to the macro
grid.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Instances
     - Place
   * - Park buffer
     - ``u_cord/u_park``
     - west edge beside the fab_cq pins, flush with the north core edge, behind a 17.28 um lane
       for the ordering window
   * - Interrupt SRAM
     - ``u_irq``
     - north edge, 12.96 um west of the partition before the snap
   * - Context register files 3, 2, 1, 0
     - ``u_qctx``
     - a row along the north edge west of the interrupt SRAM, 6.48 um channels
   * - Tracker banks 0 to 3
     - ``u_tracker``
     - a row across the middle of the south half, spread evenly between the ordering lane and
       the partition (finding R9)
   * - Outgoing and incoming context shadows
     - ``u_mig/u_tx/u_context``, ``u_mig/u_rx/u_context``
     - two columns at the partition's east side, flush with its south edge
   * - Incoming and outgoing interrupt shadows
     - ``u_mig/u_rx/u_interrupt``, ``u_mig/u_tx/u_interrupt``
     - one column west of them, from the partition's south edge up

The capsule path runs along the south and the completion path through the middle from east
to west. The context row ends at the partition's west side, so the migration access port
between lmp_qctx and the partition's west pins is short. The flow stops if the context row or
the tracker row reaches the park buffer.

.. include:: floorplan_places.rst
   :start-after: .. part: srams
   :end-before: .. part: pins

Pins
~~~~

Each pin group takes its own stretch of one edge, in bit order, and alternates its pins
between the layers that the tables below give. The fabric is on the west edge: fab_sq south of
the park buffer, then fab_rej, fab_cq beside the park buffer, and fab_db at the north. The back
end is on the east edge south of the partition, be_sq and then be_cq. On the north edge the
ring pins sit near the west corner, and peer_tx and peer_rx lie over the partition, lined up
with its own north pins. clk enters at the middle of the south edge, with rst_n, the scan and
test pins, and then mig_pwr_en and mig_pwr_good east of it.

The partition has its access port (mctx_req and mctx_rsp) on its west edge, in its lower two
thirds. Configuration, status, BIST, clock, reset and test are on its south edge, and the peer
stream on its north edge.

.. include:: floorplan_places.rst
   :start-after: .. part: pins
   :end-before: .. part: end

The partition lays its M3 to M7 tracks on the top's grid, with each layer's offset shifted by its
place, so that every pin stands on a top track. Its place (table Outline above) is a multiple of
the M3 and M5 pitches in x and of the M4 pitch in y, but not of the M6 pitch, so unshifted M6
pins would stand 16 nm off the top's tracks. Its abstract obstructs M1 to M6 whole except a
corridor around each signal pin on the pin's layer, from the edge to 0.20 um beyond the pin's
inner end and 0.10 um beside it, in which only the partition's real shapes are drawn (the pin
net's own wires as pin shapes). The run record on partition pins gives the trial that found both
needs.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7 and clocks on M4 to M7. M1 holds the cells' pins and rails, and M8
and M9 carry power only. One third of the M7 tracks is reserved for the chip's port-to-port
fabric as vertical stripes 16 um wide in each 48 um, from x = 0 in top coordinates. On this
outline that is six stripes at the top, and three inside the partition, shifted by its place.
Both flows block the stripes for signal and power. The hand-off abstract leaves them open and
obstructs only the block's own M7 shapes (finding R11).

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - straps, VDD or VDDM and VSS pairs
     - 0.12 um
     - 5.4 um
   * - M6
     - straps
     - 0.288 um
     - 5.4 um
   * - M7
     - straps between the reserved stripes only
     - 0.544 um
     - 8.0 um
   * - M8, partition
     - mesh, the partition's top layer and supply pins
     - 1.6 um
     - 12 um
   * - M8, top
     - mesh, VDD and VSS in turn on a 3 um step
     - 2.0 um
     - 6 um
   * - M9
     - mesh at the top only, VDD or VDDM and VSS in turn on a 3 um step. Straps over the
       partition's supply pins carry VDDM north of its south edge and VDD south of it; the
       others carry VDD.
     - 2.0 um
     - 6 um

The SRAMs' M4 supply pins join the M5 straps, and the partition's M8 pins join the top's M9
straps. The vias from M6 to M7 and from M8 to M9 use a wider cut pitch, because the default arrays
break the kit's cut spacing. The stacks from M6 to M8 land between the stripes.

Bumps sit on a 50 um grid offset 25 um from the die corner, alternating power and VSS in a
checkerboard. A power site whose whole 16 um pad lies over the partition carries VDDM and any
other carries VDD, so the switched rail's bumps lie only over its region. The VDDM straps end
one strap space short of the partition's south edge, and their length south of it carries VDD
and joins the VDD straps on M8, so the power sites south of the partition serve the always-on
logic there. Each pad covers two or three straps of its net. On this outline the rule gives 15 sites:
6 VDD, 2 VDDM and 7 VSS (derivation under Supply and IR drop). Sign-off feeds each rail at the points where a
bump's pad covers a strap of its net, and the partition at the points where the top's M9 straps
cross its own M8 straps, so that the drops of the two levels add. flow/bumps.py writes both lists
(make bump-sources), and make bumps-check compares them with the committed ones.

Clock structure
~~~~~~~~~~~~~~~

clk enters at the middle of the south edge. The tree is built on M5 wire values with LVT
buffers (BUFx4, BUFx8 and BUFx12). The SRAM clock pins are held off the tree builder, which
would otherwise give them a tree of their own clocked well before the registers. Each is then
fed through a buffer beside its pin from the net two levels above the nearest register leaf, so
the SRAM sees about the registers' mean latency. The partition's clock leaves lmp_pwr_ctrl's
clock gate and enters the partition's south edge, which builds its own tree. The top's tree
must bring the partition's registers to the top's mean arrival, which the partition budgets
assume (see Timing constraints, section Partition budgets). The partition's routed tree puts its
registers a mean 218.7 ps behind its clock pin at the slow corner (make
build/lmp_mig/abstract/insertion_SS.txt). The top therefore holds the partition's clock gate
off its tree and feeds it afterwards, through a buffer beside it, from the delay buffers ahead
of the register tree's root; each of those feeds is tried in turn and the one that brings
the partition's clock pin nearest its target is kept (16.1 ps behind it on the second tree,
runs/lmp_port_clock_tree.rst). ring_clk enters on the north edge beside the ring node and has a
tree of its own.

The clock gates sit on the tree builder's macro tree, which it balances against the gated
trees' own delays, and the ungated registers hang behind a chain of delay buffers. The top's
first tree placed gated registers between 283 and 578 ps and ungated ones between 516 and
609 ps at the slow corner. The scan chains therefore keep each clock gate's registers
together, so that only the links between groups need hold buffers, and the top's hold
repair may use the kit's delay cells (runs/lmp_port_clock_tree.rst).

Placement keeps logic out of the rows north of the partition beyond a 4.32 um band for its
clamps and the peer port's buffers: that strip is the only way east on M1 to M6 past the
partition, and the first routed run packed it with 2,400 cells (runs/lmp_port_route.rst).

Sizes and margins
-----------------

Cell counts and ORDER_WINDOW
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cells are counted as logic cells, without buffers, inverters, delay cells and ties, on the
synthesized netlist of each level. The figures come from the cell table of the run records,
from which make spec-tables writes the table below.

.. include:: cell_counts.rst

ORDER_WINDOW was to be set so that both levels come nearest 48,000 cells, with 64 entries
planned and 32 to 96 accepted. The window's age matrix grows with the square of its depth.
Counts of the top alone at each depth, on one RTL, were 43,020 at 32, 52,907 at 64 and 67,389
at 96. ORDER_WINDOW is therefore 32, the smallest accepted depth, and the design is still over
the estimate: 18.5% at the first synthesis that set the depth, and 8.7% at Release 1.1's final
build. No
accepted depth brings it to 48,000. The partition alone is 41% over its estimate, mostly in its
two CRC-32 engines and the BIST multiplexers of its shadow wrappers, about 3,100 and 1,400
cells by the partition's own count. At the top the largest units in Release 1.1's synthesis
are lmp_qctx (14,671), lmp_cord (10,837) and lmp_tracker (8,616).

The 48,000 cells were an estimate made before the RTL was written, and with the window at its
smallest accepted depth no setting brings the design down to it. The planned size is therefore
the one that the measured count supports: 52,000 logic cells, 42,000 at the top and 10,000 in
the partition, which are Release 1.1's 42,305 and 9,852 rounded to the nearest thousand. No
target changes with it. The cell limits of sign-off (82,000 at the top and 14,000 in the
partition, twice the estimate of each level) and the outline stay as they are. The RTL with the
CQ room check and the capsule path's output FIFO synthesises to 43,502 cells at the top (commit
0200745), 1,197 more than Release 1.1, mostly in the CQ head buffers of word S and the reject
spare, and so lies 3.6% over the planned 42,000.

SRAM area
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Top
     - Partition
     - Total area (um2)
   * - fakeram_256x128
     - 16.72 x 84.0
     - 1,404.5
     - 1
     - 2
     - 4,213.4
   * - fakeram_256x64
     - 16.72 x 42.0
     - 702.2
     - 5
     - 2
     - 4,915.7
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 280.9
     - 4
     - 0
     - 1,123.6
   * - All fourteen
     - 
     - 
     - 6,039.3
     - 4,213.4
     - 10,252.7

Outline
~~~~~~~

Utilization is counted flat, cells of both levels and all SRAMs over the top's core area
(finding R15). The flow's outline step adds to the synthesized cell area of both levels the
growth of the scan swap (0.0729 um2 a flip-flop) and 20% for the clock tree and repair, adds
the SRAMs, and divides by 53%. It solves for a 1.6:1 die with a 2.16 um core margin, snaps the
height to 2.16 um and the width to 0.432 um, and keeps the height whose utilization is nearest
53%.

The first floorplan was sized from the synthesized area. Placement removes most of the buffers
that mapping inserts, so that outline held only 47.4% flat. The outline was then computed again
from the measured placed area, 9,870 um2 of cells with 10% for the clock tree and hold repair
that placement does not yet hold, plus the SRAMs, at 53%. The die is 259.200 x 162.000 um
(1.6:1), with the core given in the table Outline under Floorplan and clocking, and placement on
it holds 51.5% flat before the clock tree (runs/outline.rst). The partition's own outline, in
the same table, sits in the north-east corner behind 6.48 um always-on strips on the north and
east edges, and holds its 1,630 um2 of cells and 4,213 um2 of shadows at 50.5% of its core. The
outline is fixed at RTL freeze from the measured placed area (finding R17).

At RTL freeze the RTL is that of commit 74e3fbe. Its placement measures 8,120 um2 of top cells
and 1,815 um2 of partition cells, which with 10% for the clock tree and hold repair and the
10,253 um2 of SRAMs need 39,965 um2 of core at 53% (``python3 flow/outline.py --top
build/lmp_port --partition build/lmp_mig --placed --allowance 0.10``). That is the outline
above at 52.7% of its core, so the outline stands.

Timing budgets
~~~~~~~~~~~~~~

Each port budget is the delay outside the port, counted from the mean clock arrival at the
registers. A path inside gets the period less the budget and the 30 ps setup uncertainty.
Every output of fab_* and be_* comes straight from a register, and every output of peer_*
from a register through its clamp. Every input reaches a register through at most the
handshake logic of its stage.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input budget
     - Output budget
     - Left inside, in
     - Left inside, out
   * - fab_*
     - west
     - clk 1,111 ps
     - 450 ps
     - 500 ps
     - 631 ps
     - 581 ps
   * - be_*
     - east
     - clk 1,111 ps
     - 560 ps
     - 550 ps
     - 521 ps
     - 531 ps
   * - peer_*
     - north
     - clk 1,111 ps
     - 500 ps
     - 500 ps
     - 581 ps
     - 581 ps
   * - ring_in_*, ring_out_*
     - north
     - ring_clk 4,000 ps
     - 1,600 ps
     - 1,600 ps
     - 2,370 ps
     - 2,370 ps
   * - rst_n, mig_pwr_good, mig_pwr_en, scan
     - south
     - clk 1,111 ps
     - 500 ps
     - 500 ps
     - 581 ps
     - 581 ps
   * - every port in shift
     - 
     - own clock, 10,000 ps
     - 4,000 ps
     - 4,000 ps
     - 5,970 ps
     - 5,970 ps

The partition's budgets are derived from the top's in Timing constraints, section Partition
budgets. Its peer ports get 600 ps outside, the top's 500 ps and 100 ps for the clamp and the
wire across the always-on strip, which leaves 481 ps inside. Ports that the top's logic serves
get 500 ps, which leaves 581 ps, so a path across the boundary fills the 1,081 ps of a period.

Inside, the two fixed paths are split by registers. In completion cycle 2 the tracker read,
bank select and generation compare fill the cycle, and the host queue ID is registered before
it addresses word C and the interrupt SRAM in cycle 3. Every SRAM view is typical only. Sign-off
derates them by 10%, and the flow times SRAM arcs at the slow corner with a late derate of 1.5
to keep margin, so every figure that rests on an SRAM view is an estimate (finding R16).

Throughput, latency and snapshot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Source
   * - Capsule interval
     - 2 cycles
     - 2.00 cycles
     - testbench run workload, over 2,000 cycles while 16 other queues migrate
   * - Completion interval
     - 2 cycles
     - 2.00 cycles
     - testbench run workload
   * - Completion latency
     - 6 cycles
     - 6 cycles
     - testbench run workload, without contention
   * - Commands in flight
     - 1,024
     - stall at exactly 1,024
     - the datapath's own smoke test
   * - Full snapshot, first SNAPSHOT taken to last IMAGE beat taken
     - under 600 cycles
     - about 522
     - the partition's own test, with an always-ready peer
   * - Full snapshot, seen at the ports from the IMAGE header to the last beat taken
     - under 600 cycles
     - 525
     - testbench run snapshot
   * - Doorbell intake with a context SRAM's write port busy every other cycle
     - none stated
     - at least one doorbell every two cycles
     - testbench run one_queue
   * - CQ entry with room after a CQ head doorbell
     - none stated
     - leaves within 40 cycles
     - testbench run full
   * - MBIST run
     - 20,482 cycles (top), 10,242 (partition)
     - within 64 cycles of both, from the MBIST_CTRL write
     - testbench run stray

The snapshot is bound by the access requests, one every two cycles, so 256 SNAPSHOTs take 512
cycles, and the stream of 386 beats runs behind the responses. Copy and stream overlap, because
copying first and streaming after would take 256 + 384 cycles. The partition's own test gave
these figures against the latency of its model of the access port, from a request taken to its
response.

.. list-table::
   :header-rows: 1

   * - Access latency (cycles)
     - 1
     - 2
     - 4
     - 8
     - 12
     - 16
   * - Snapshot (cycles)
     - 521
     - 522
     - 524
     - 528
     - 532
     - 660

At 16 cycles the eight request tags run out. lmp_qctx raises mctx_rsp_valid in the sixth cycle
after it takes a request when nothing contends, read from the RTL. That lies between the
measured points for 4 and 8 cycles and leaves about 70 cycles of margin.

Supply and IR drop
~~~~~~~~~~~~~~~~~~

Static IR drop is held to 3% on each rail at 1.25 times the power of a live migration under
full traffic. Static drop is linear in current, so that is 2.4% at the workload's power. The
drops of the two levels add on VDDM and VSS. The 2.4% was first shared as 1.6% for the top and
0.8% for the partition. It is now shared by the levels' measured power, 1.8% for the top and
0.6% for the partition, because the partition measured 0.39% and the top carries about 40 of
the 55 mW (finding R10). The top's limit applies on VDD too, whose current never enters the
partition. Each SRAM counts with exactly the specified power, 4.0 mW per 256x128, 2.5 mW per
256x64 and 2.0 mW per 128x64, which is 24.5 mW at the top and 13.0 mW in the partition. The
cells' power comes from the sustained workload run of the testbench. The targets check adds the
two levels' drops per rail and holds each sum to 2.4%.

At the workload's power of 54.9 mW (whole sign-off run of the top, build of commit 73ee5fd) the
rails carry 56.6 mA on VDD, 21.8 mA on VDDM and 78.4 mA on VSS at 0.7 V. Of the VDD current,
47.8 mA is drawn west of the partition (35.0 mA of it by the ten SRAMs), 8.4 mA south of it and
0.4 mA in the strips north and east of it. The 1.8% share is 12.6 mV at the top. That run
measured 5.31% on VDD, 3.42% on VSS and 2.52% on VDDM.

The study in the run record Power grid and bumps of the top, derived from the current, took
sign-off's database, rebuilt its grid and fed each rail at the bump points with sign-off's
instance power. On the present grid it reproduced all three figures exactly. Made ideal layer
by layer from the top, the present grid takes its drop as follows (mV):

.. list-table::
   :header-rows: 1

   * - Part of the path
     - VDD
     - VSS
     - VDDM
   * - M9 straps from the bump points
     - 10.5
     - 17.9
     - 10.9
   * - M8 straps (VDDM: the partition's M8 pins)
     - 22.4
     - 1.3
     - 6.7
   * - M7 straps between the reserved stripes
     - 1.1
     - 0.3
     - 0
   * - M5 and M6 straps
     - 0.9
     - 0.5
     - 0
   * - Stacks from M5 to M2
     - 0.5
     - 1.0
     - 0
   * - M1 and M2 rails
     - 1.8
     - 2.9
     - 0

The path from M8 down to the rails therefore takes 4.3 mV on VDD and 4.7 mV on VSS, and leaves
about 8 mV of the share for the mesh and the bumps. In sign-off M8 and M9 have 0.401 ohm per
square, so the present straps (1.6 um every 12 um per net) give each net 3.0 ohm per square. The
M8 part of VDD is the always-on area south of the partition, which draws its VDD along M8 from
the west because the partition's columns carry VDDM and VSS on M9 down to the die's edge.

The grid that meets the share uses the kit's widest M8 and M9 straps (2.0 um) at 1.0 um
spacing, VDD and VSS in turn on a 3 um step, which gives each net 1.2 ohm per square and three
straps under every 16 um pad. Over the partition the M9 straps carry VDDM and VSS, and south of
it VDD and VSS, so the checkerboard's power sites south of the partition carry VDD. That gives
6 VDD, 2 VDDM and 7 VSS bumps, 9.4, 10.9 and 11.2 mA a bump, as even as the 15 sites allow. The
study measured 1.14% on VDD, 1.46% on VSS and 1.45% on VDDM with it, and the sign-off command
gave the same figures on the trial database. The partition's own drop at its new feed points
is 0.39% on VDDM and 0.35% on VSS, so the sums over both levels are 1.84% and 1.81%. M1 to M7
are unchanged, so no signal track is lost. This grid is the flow's (Power grid and bumps); the
figures of the built top are in the README.

SLVT cells are capped at 35% of the cells, and LVT is free. The flow keeps SLVT out of
placement and lets it serve only timing repair.
