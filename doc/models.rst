Protocol models
===============

Two Murphi models check the migration protocol and the context pipelines that it reads and
writes. They are small on purpose. Each has the fewest ports, queues and slots at which two
requests can meet on one queue, one slot or one SRAM row, and each explores every
interleaving at that size. The models follow the specification, not the RTL.

You run them with ``make model`` from the top of the checkout, or ``make -C murphi``. The
generated C, the verifiers and their logs go to ``build/murphi``. The models need the
``rumur`` package and a C compiler. Every verifier is compiled with ``-O2 -mcx16`` and stops
after 300 s. Design runs use 4 threads. ``make -C murphi wide`` adds one longer run that is
left out of the default target.

Each model carries a set of variant constants, all 0 in the design. A variant puts back one
rule that an earlier draft had, or a plausible shortcut. The Makefile runs the design
configurations, which must pass, and then each variant, which must fail with its named
property. A variant that stops failing makes the run fail, so the checks are known to bite.

Migration messages
------------------

``murphi/migration.m`` has two ports, A and B, with two slots each. Queue 0 starts ACTIVE in
slot 0 of port A and queue 1 in slot 0 of port B, so the other slot of each port is free and
the two ports can migrate toward each other. Each migration moves one queue to a target slot
that the model picks freely, so a target can be free, taken or being vacated.

Each port has its queue state table and context rows (always on), an outgoing engine, an
incoming engine with a one-entry answer register, and a rail. Each direction of the peer
stream is an in-order link that holds one whole message at the receiver. A message enters
the link only while the receiver's rail is on, and a rail switched off empties the link into
that port. The host side delivers SQ tail doorbells, capsules, completions and interrupt word
writes for queue 0 to the slot that the fabric engine routes it to. Doorbells and capsules
that a state does not accept are rejected and retried.

Every timeout is an event that can fire at any time while its engine waits. The model also
switches a rail off at either port, on request or without one, and back on.

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
     - What it checks
   * - a queue applies doorbells in at most one slot
     - invariant
     - ACTIVE, QUIESCED and FROZEN copies of one queue, over both ports
   * - a queue is never lost
     - invariant
     - some port holds the queue in a state other than FREE
   * - quiet ports leave one owner or a listed error
     - invariant
     - with both engines idle and both links empty, each queue is ACTIVE in one slot and
       nowhere else, or a fault has occurred and the queue is in a listed error state
   * - quiet owner holds the newest doorbell
     - invariant
     - with nothing waiting in the fabric engine, the owner's SQ tail is the host's newest
   * - new owner misses a doorbell, an interrupt word write, or has the wrong CQ tail
     - assertion
     - at activation, the new owner's SQ tail, interrupt word and CQ tail equal the last
       values accepted at the old owner
   * - completion posted after the snapshot, completion takes the wrong CQ slot
     - assertion
     - completions come only from ACTIVE or QUIESCED rows, in CQ slot order across ports
   * - COMMIT for a slot that is not PENDING, COMMIT arrives with a reply waiting
     - assertion
     - a COMMIT always finds its reserved slots and an empty answer register
   * - doorbell moves the SQ tail backward, doorbell applied to another queue
     - assertion
     - every applied doorbell value is newer, and reaches the queue it was sent for
   * - every queue returns to one owner with both engines idle
     - liveness
     - from every state, a state with one owner per queue, idle engines and both rails on
       is reachable, which also rules out deadlock

A fault is an ACK timeout, a COMMIT timeout at the sender, or a rail lost without a request.
The listed error states are a PENDING or RELEASING copy beside the one ACTIVE owner, and a
RELEASING copy at the sender with no ACTIVE owner anywhere. A requested power-down, a drain
timeout, an abort before the IMAGE leaves and a COMMIT timeout at the receiver are not faults,
so they must never leave a listed error state behind.

The model includes the software recovery from each listed error state, taken only while both
engines are idle. Software frees a stale PENDING or RELEASING copy when the queue is ACTIVE
elsewhere. It returns a RELEASING copy to ACTIVE, and frees every PENDING copy, when no port
has the queue ACTIVE.

Decisions the model forced
~~~~~~~~~~~~~~~~~~~~~~~~~~

These rules are in the model and must be in the specification. Each one removes a
counterexample listed below.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - The receiver answers an applied COMMIT with an ACK that carries the image number, once
       the slots are ACTIVE. The sender keeps the range RELEASING until that ACK arrives, and
       only then frees it.
     - Freeing the range when the last COMMIT beat is accepted loses the queue when the
       receiver's rail drops before the COMMIT is applied.
   * - The receiver applies a COMMIT whenever every slot of its range is PENDING, also after
       its own COMMIT timeout or a partition reset.
     - A late COMMIT that is discarded leaves the queue PENDING at the receiver and already
       FREE at the sender.
   * - The sender times its COMMIT, from the reread to the receiver's ACK, with
       MIG_COMMIT_TIMEOUT. On expiry it leaves the range RELEASING and reports an outgoing
       error.
     - A sender whose peer never comes back must not hang, and must not free a queue whose
       COMMIT may not have been applied.
   * - Power-down and partition reset are held off at the sender from the last IMAGE beat
       accepted until the exchange ends (NAK, ACK timeout, or the ACK of COMMIT or its
       timeout), and at the receiver from RESERVE until its last answer has left and the
       COMMIT is applied or timed out. mstat_commit_busy covers the same windows.
     - A hold-off that starts at the ACK lets a power-down at the sender abort a queue that
       the receiver has already reserved.
   * - The outgoing image number lives in always-on logic and survives a partition reset.
     - A reset image counter reuses an image number while an ACK for the old image is still
       in flight, and the sender takes that ACK as the answer to its new IMAGE.
   * - The sender takes an ACK or NAK only when it waits for an answer and the image number
       matches. Any other answer is discarded and counted.
     - ACKs of images given up after a timeout reach the sender in every later state.
   * - The receiver never holds the peer back for want of answer space. A new IMAGE replaces
       an answer not yet sent, and ends a wait for COMMIT.
     - If both receivers refuse a new IMAGE while their answers wait, crossing migrations
       deadlock with both links full.
   * - Software starts a migration of a queue only after the last migration of that queue
       has ended on both sides and every listed error state of it has been cleared. Q_STATE
       accepts the recovery writes above while both engines are idle.
     - After two faults on one queue, two RELEASING copies can exist and software could not
       tell which one is newer.
   * - The fabric engine routes a queue's doorbells and capsules to the new owner only when it
       is ACTIVE, and reissues a rejected doorbell with the newest value it holds.
     - A reissued returned word moves the SQ tail backward.

Pipelines of one context SRAM pair
----------------------------------

``murphi/rmw_pipeline.m`` steps the word S and word C loops of one context SRAM pair one clock
cycle at a time. Two queues share the pair, so they share each SRAM's read and write port.
Every cycle takes any combination of a capsule, a completion, a doorbell and a migration READ.

.. list-table::
   :header-rows: 1

   * - Table
     - Contents in the model
   * - SRAM rows
     - per word and queue, the doorbell field (SQ tail or CQ head) and the loop's count (SQ
       head or CQ tail with the submitted or completed count)
   * - Loop stages
     - enter (read address), modify (read data, forwarding compare), write (write-back),
       written (the row written at the last edge)
   * - Doorbell intake
     - one register of a doorbell accepted and not yet merged
   * - Merge buffer
     - one entry per queue and word, valid and the last value
   * - Access port
     - the open READ, the doorbell values accepted when it opened, and each half as read

The read of a row returns the old data when the same row is written at that edge. A loop
writes its own field under its mask and never the doorbell field. A doorbell entry writes
its field under its own mask when the loop does not write that SRAM in that cycle. A loop
entry compares its queue ID with the write stage and then with the row just written, and
takes the newest count. Each loop takes at most one entry every two cycles, which is the
traffic rate of the port. A READ needs no traffic on the queue, and blocks new traffic on it
until it is answered, as a drained and frozen queue does. Each half of a READ (word S and
word C) issues on its own when its read port is free and no doorbell for that row waits in
the intake or the merge buffer.

The checks are: two entries of one queue never take the same slot, an idle loop leaves the
full count in the SRAM, the newest value of every doorbell field always equals the last
doorbell accepted, every READ returns every doorbell accepted up to the cycle it was opened
and the current counts, and every READ is answered.

The ``overlay`` configuration checks the other READ scheme, in which a half issues without
waiting for the merge buffer and lays the waiting value over the SRAM data. It still waits
for a doorbell in the intake.

Decisions the model forced
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - The loop compares its queue ID with the write stage and with the row written at the
       edge of its own read.
     - The second of two completions two cycles apart reads on the edge the first writes, and
       takes the same CQ slot.
   * - A loop writes only its own fields under the bit mask.
     - A whole-word write puts back the doorbell field that the loop read, after the doorbell
       was written.
   * - A doorbell merged into an entry in the cycle that the entry writes keeps the entry
       valid with the newer value.
     - Clearing the entry after its write drops the second of two back-to-back doorbells.
   * - A READ half waits while a doorbell for its row is in the intake or the merge buffer,
       including the cycle in which the buffer writes it, or lays the buffer value over the
       read data.
     - A read on the edge of the buffer write returns the old field.
   * - A doorbell accepted on the same edge as a READ request counts as accepted before it.
     - The order must be stated for the access port's response to be checkable.
   * - The two halves of a READ issue separately.
     - Capsules reading word S and completions reading word C on alternate cycles would
       never leave both read ports free in one cycle.

Results
-------

The figures below are from ``make -C murphi`` and ``make -C murphi wide`` on this machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - States
     - Time (s)
     - Result
   * - migration design
     - 2 starts, 2 rail switch-offs, host traffic on queue 0
     - 1,505,224
     - 50
     - pass
   * - migration long
     - 6 starts, 2 rail switch-offs, no host traffic
     - 2,847,611
     - 88
     - pass
   * - migration three_starts
     - 3 starts, no rail switch-off, host traffic on queue 0
     - 3,642,064
     - 105
     - pass
   * - rmw_pipeline design
     - entry gap 2, READ waits for the merge buffer
     - 753,152
     - 15
     - pass
   * - rmw_pipeline overlay
     - entry gap 2, READ lays the buffer value over the data
     - 550,608
     - 11
     - pass
   * - rmw_pipeline burst (wide)
     - entry gap 1, a loop entry every cycle
     - 9,395,760
     - 257
     - pass

A run of the migration model with 3 starts and one rail switch-off took 299 s and passed, so
it was cut from the targets.

Counterexamples
---------------

Variant runs use one thread, so each reports the shortest trace, and each fails within 25 s.
A and B are the ports, X the queue that starts in slot 0 of A, and Y the queue that starts in
slot 0 of B. In the pipeline model, a cycle is one clock edge and queue 0 is the queue that
takes doorbells.

.. list-table::
   :header-rows: 1

   * - Variant
     - Sequence
     - Failing property
   * - free_at_ack (the plan's rebind)
     - A moves X to B slot 0 while B moves Y to A slot 1. B takes its ACK and frees slot 0.
       A's IMAGE for B slot 0 arrives, finds it FREE and installs X. B's COMMIT reread then
       reads slot 0.
     - COMMIT reread reads another queue
   * - commit_without_irq
     - A snapshots X for B slot 1, and software writes X's interrupt word while X is FROZEN.
       X moves to B with a COMMIT that carries only the pointers.
     - new owner misses an interrupt word write
   * - power_down_in_commit
     - X moves from A to B slot 1. A takes the ACK, B's COMMIT timeout ends its wait, and a
       power-down at A is not held off. A slot 0 stays RELEASING and B slot 1 PENDING, with no
       fault.
     - quiet ports leave one owner or a listed error
   * - stale_reissue
     - The host writes SQ tail 1 for X, and the doorbell reaches A only once X is RELEASING,
       so A rejects it. The host writes 2, which B applies once X is ACTIVE there. The
       fabric engine then reissues the returned word 1.
     - doorbell moves the SQ tail backward
   * - hold_off_from_ack (the earlier hold-off)
     - B reserves slot 1 for X and sends the ACK, and B's COMMIT timeout ends its wait. A
       power-down at A before the ACK arrives aborts X to ACTIVE at A and leaves B slot 1
       PENDING, with no fault.
     - quiet ports leave one owner or a listed error
   * - image_number_reset
     - A sends IMAGE 1 for X to B slot 1, and A's rail drops once B holds the IMAGE. After
       power-up A numbers its next IMAGE (X to B slot 0) 1 again and takes B's ACK 1 for the
       old image as its answer. Its COMMIT reaches B slot 0, which holds Y, while B's NAK of
       the new IMAGE still waits.
     - COMMIT arrives with a reply waiting
   * - reply_blocks_rx
     - A and B migrate toward each other, both ACK timeouts fire, and each starts a new IMAGE.
       Each link then holds a new IMAGE while each receiver holds an answer it cannot send.
     - deadlock
   * - free_at_commit_sent (the earlier rebind)
     - X moves from A to B slot 1. A frees slot 0 when B takes the last COMMIT beat. B's rail
       drops before the COMMIT is applied, leaving only the PENDING copy in B slot 1.
     - quiet ports leave one owner or a listed error
   * - no_written_forward
     - Two completions of queue 0 enter in cycles 1 and 3. The second reads word C on the
       edge the first writes it and has no forward from the row written.
     - two entries of one queue take the same slot
   * - full_word_write
     - A completion and a CQ head doorbell of queue 0 arrive in cycle 1. The doorbell writes
       its field in cycle 3, and the completion's whole-word write-back in cycle 4 restores
       the CQ head it read.
     - a doorbell is never lost or overwritten
   * - merge_cleared_by_write
     - SQ tail doorbells of queue 0 arrive in cycles 1 and 2. The first entry writes in
       cycle 3, when the second merges into it, and the write clears the entry.
     - a doorbell is never lost or overwritten
   * - read_during_buffer_write
     - An SQ tail doorbell of queue 0 arrives in cycle 1 and a READ of queue 0 in cycle 2.
       The READ's word S half issues in cycle 3, on the edge on which the merge buffer writes
       the doorbell.
     - READ misses an accepted doorbell
   * - overlay_without_intake
     - An SQ tail doorbell and a READ of queue 0 arrive in cycle 1. In cycle 2 the READ lays
       the merge buffer over the data before the doorbell has left the intake.
     - READ misses an accepted doorbell

What the models leave out
-------------------------

The migration model moves one queue at a time, so it does not check a range walk, partial
snapshots of a range or the 600-cycle stream. A message is one transfer, so a message cut
by a rail loss halfway, CRC errors and malformed messages are not modelled. Host traffic runs
on queue 0 only, with one pointer (SQ tail stands for CQ head too), one outstanding command,
a one-bit CQ tail and a one-bit interrupt word. Doorbell values stop at 2. The run is
bounded to two migration starts and two rail switch-offs, or the other budgets in the table.
Interrupt pending and unmask beats, deletes, partition reset without a rail change and
MIG_RX_CTRL are left out. The fabric engine's route moves at activation, with no delay.

The pipeline model has two queues in one SRAM pair and sends doorbells and READs to queue 0
only, with doorbell values up to 2 and counts of one bit. It leaves out the interrupt word
and its one-entry write buffer, INSTALL and COMMIT_APPLY writes through the access port, the
capsule state check and the CQ full check. It also leaves out the copy of the CQ head in word
S, its merge buffer and the capsule's room check that reads both. The merge buffer has one
entry per queue and word, so a full buffer that stalls fab_db is not modelled.
