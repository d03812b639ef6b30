Design review
=============

The plan of the port was reviewed before any design work by working concrete cases through it.
Each fault that could be shown is listed below with the case that failed, its severity, the change
made, and the test or run that shows the change holds. R1 to R17 come from the review of the plan,
and R18 from a bench run on the RTL that changed the plan's power intent. S1 to S5 come from the
review of the changes that the first review caused, chiefly the migration hand-over. P1 to P5 come
from the protocol models, run against an earlier version of the protocol, and the design
implements their fixes. C1 to C7 come from the review of the CQ room check, which rejects a
capsule whose CQ has no slot for its completion (Live-migration port specification, section CQ
room for capsules).

Testbench runs are named by their ``+test=`` plusarg. The runs p1, p2, p3, s4, p4, p5,
pwr_timeouts and wake_start also run one after another as the faults run, which is the one in the
sign-off list, because the bench may have twelve runs at most. Each of them fails on the RTL
before the fixes and passes with them. The replay script feeds the traces of the workload,
one_queue, migfail and faults runs through the reference model. The protocol models are the Murphi
model of the migration messages (the migration model) and that of the context read-modify-write
pipeline (the pipeline model), each with variants that must fail.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With all traffic on one queue, capsules and completions both read word S, so one context
       memory takes one read every cycle and the drain and snapshot get none.
     - serious
     - The tracker entry carries host CID, host queue and the SQ head after the capsule.
       Completions read only word C, and queue ID bit 0 picks the memory pair.
     - one_queue and workload runs (rates measured while other queues migrate)
   * - R2
     - Two completions of one queue two cycles apart read word C before the first write, take
       one slot and phase, and leave the completed count one short. Word S and the interrupt
       word fail the same way.
     - serious
     - Every read-modify-write loop compares queue IDs across its stages and forwards the
       newest value.
     - the pipeline model; one_queue run; replay of every run checks slots, phases and heads
   * - R3
     - A CQ head doorbell for a FROZEN queue stalls the shared intake and is dropped at rebind,
       so the new owner starts with a full CQ.
     - serious
     - Doorbells apply in QUIESCED and FROZEN. COMMIT carries SQ tail and CQ head read after
       every applied doorbell, and the receiver applies them before ACTIVE.
     - migfail run (doorbells during the drain carried in COMMIT); the migration model; replay checks
       each COMMIT pointer against the last doorbell applied
   * - R4
     - A capsule for a FROZEN queue gets a retry completion in a CQ slot that the image also
       hands to the peer, so two ports write one host slot.
     - serious
     - No local completions: capsules for a queue that is not ACTIVE go back on fab_rej and
       change nothing.
     - migfail and snapshot runs; the migration model
   * - R5
     - A capsule that passed the state check before QUIESCED is not yet counted when the drain
       reads zero, so its completion returns after the snapshot.
     - serious
     - The capsule is counted in the same stage that checks the state.
     - one_queue run (capsules back to back during the migration); replay flags a capsule
       forwarded after its queue's snapshot
   * - R6
     - A CRC error, a peer with its rail off, or this port losing its rail mid-stream leaves the
       range FROZEN for good.
     - serious
     - Header with start code and image number, NAK, ACK timeout, and aborts from the always-on
       side on drain timeout, NAK, ACK timeout, power-down and rail loss.
     - migfail and power runs; pwr_timeouts run (RAMP and STOP end on PWR_TIMEOUT); the
       migration model
   * - R7
     - Two peers migrating queue 5 to each other both overwrite slot 5 and both lose the queue.
     - serious
     - The header names target slots, the receiver answers NAK unless every one is FREE, and
       installed slots stay PENDING until COMMIT.
     - migfail run (image for live queues); the migration model (two ports migrating at once)
   * - R8
     - The clamp enable shifts with chain 0 to 5, so scan_out[7] reads 0 during shift.
     - serious
     - With test_mode at 1 the power control forces isolation off, the partition clock on and
       its reset off, one gate after each flip-flop.
     - review run (mig_pwr_en held at 1 in test mode); the scan shift simulation through every
       chain on the final netlists, which also checks mig_pwr_en (make check-scan)
   * - R9
     - Four tracker banks stacked are 168 um tall, against a south half of 74 um.
     - serious
     - The banks form a row across the middle of the south half, each with a pin channel on its
       west side.
     - floorplan flow run and the floorplan check script in CI
   * - R10
     - The kit's SRAM views give about 2.55 mW each and add it to Liberty power, and the IR split
       left the partition a budget that top current never uses.
     - serious
     - Sign-off reads SRAM views without internal power and the limits state each SRAM's power.
       The budget was 1.6% for the top and 0.8% for the partition, and is now 1.8% and 0.6%,
       shared by the levels' measured power; the targets check holds the sum per rail to 2.4%.
     - make sram-views (views without internal power, seen to fail on a view without it); sign-off
       power and IR of lmp_mig (15.26 mW with 13.0 mW of SRAMs, 0.39% on VDDM, fed from the bump
       map) and of the top (54.9 mW for both levels, drop 5.31% on VDD against 1.8%, open in
       signoff/pending; build/port_signoff; where the drop is taken in runs/lmp_port_ir.rst)
   * - R11
     - An abstract with the reserved M7 stripes as obstructions keeps the chip router off its
       own tracks.
     - serious
     - Both flows block the stripes in top coordinates, and the abstract leaves them open.
     - views flow runs of lmp_mig and lmp_port (stripes left open in each LEF, six at the top);
       floorplan check script (stripe
       blockages, no supply wire in a stripe); make check-targets (a third of the M7 tracks under
       the stripes, no M7 wire of either level in a stripe)
   * - R12
     - rst_n alone during an incoming ring write loses the write or applies it over reset values,
       and ring_rst_n alone leaves a stale acknowledge.
     - moderate
     - Each reset is synchronised into both domains and clears both halves of the handshake.
       Frames pass not taken while either side is in reset.
     - resets run (a reset in each cycle of a write's transfer); make check-resets-rtl (cases
       sweep_rst_n, sweep_ring_rst_n and sweep_both)
   * - R13
     - After 40 cycles of fab_cq back-pressure the single-port park buffer clears a queue's
       backlog only as fast as completions arrive.
     - moderate
     - The ordering unit holds back arriving completions while parked ones leave, so a backlog
       drains at the full output rate instead of the arrival rate.
     - full run (host stops taking completions until the window fills)
   * - R14
     - A queue unmasked after its last completion has no beat to carry the pending interrupt.
     - moderate
     - fab_cq_irq_only beats, and every interrupt word change passes one read-modify-write stage
       with a write buffer.
     - workload run (unmask of queues with interrupts pending); reference model unit tests
   * - R15
     - Counted per level, the top reads about 63% utilization because the partition is a macro.
     - moderate
     - Utilization is counted flat over the top's core.
     - floorplan check script in CI
   * - R16
     - Only the 256-deep SRAM views were to be derated, though the register file views are also
       typical only.
     - moderate
     - Every SRAM view is derated, with a late derate of 1.5 at the slow corner.
     - timing sign-off at the slow corner
   * - R17
     - Adding 20% for the tree to a placed cell count overshoots 48,000 cells or misses 53%.
     - moderate
     - Cells are counted at the first synthesis to set ORDER_WINDOW, and the outline follows
       the measured placed area at RTL freeze.
     - cell count script after synthesis; outline script at RTL freeze
   * - R18
     - A MIG_CTRL start written in WAKE, with the partition out of reset and its outputs still
       clamped, makes the outgoing engine request its QUIESCE. The clamp drops the request while
       lmp_qctx shows ready, so the partition counts it as taken, the engine waits in QUIESCE
       until the next power-down, and the answers to later requests go to the wrong engine.
     - serious
     - mctx_req_ready is 0 while the partition is clamped, so the request waits at the pins
       until ON. The start then runs, or fails with error 1 on a FREE range.
     - wake_start run, the last part of the faults run (a start posted in each cycle from RESET
       into ON, then an incoming image after a start in WAKE)
   * - S1
     - With the range FREE from ACK on, the COMMIT reread can read a queue that a new IMAGE or a
       software create has already taken over.
     - serious
     - A RELEASING state between FROZEN and FREE rejects capsules, doorbells, Q_IRQ writes and
       images for the slot. The range goes to FREE on the ACK of its COMMIT (P1).
     - the migration model (variant freeing the range at ACK must fail); review run; model unit tests
   * - S2
     - An unmask or vector change written after the snapshot is lost at rebind, and the new
       owner keeps the old interrupt word.
     - serious
     - COMMIT carries interrupt word bits 9:0, installed before ACTIVE. Q_IRQ writes are
       refused while RELEASING or PENDING.
     - the migration model (variant without the bits must fail); review run; replay checks COMMIT's
       interrupt bits
   * - S3
     - In shift, the rail request flip-flop takes shifted data and can switch VDDM off under
       chain 7.
     - serious
     - mig_pwr_en is ORed with test_mode after its flip-flop.
     - scan shift simulation checks the pin stays 1; review run
   * - S4
     - A power-down or partition reset between ACK and the end of COMMIT leaves the sender FREE
       and the receiver PENDING, so the queue lives nowhere.
     - serious
     - The power control holds a requested power-down while an exchange is in progress on
       either side, from SNAPSHOT at the sender and from the IMAGE trailer at the receiver (P3).
       A rail lost without a request still leaves a RELEASING or PENDING copy, which software
       clears with the recovery writes of Q_STATE (P5).
     - the migration model (variant powering down in COMMIT must fail); s4 run (power-down held
       from the COMMIT header to the ACK of COMMIT, rail lost in WAIT_DONE leaves the range
       RELEASING and a recovery write frees it); power and review runs; replay flags
       mig_pwr_en falling during a COMMIT
   * - S5
     - The fabric engine reissues a rejected doorbell word to the new owner after newer ones, so
       a pointer moves backward.
     - serious
     - The fabric engine sends the newest value it holds for that queue and pointer, in order
       with its other doorbells, never the returned word. This is an integration rule.
     - the migration model (variant reissuing the returned word must fail); Port interface, section Doorbell
       and reject
   * - P1
     - The sender frees its range when the peer takes the last COMMIT beat, or after a COMMIT
       stall with error 6. When the receiver's rail drops before it applies the COMMIT, the queue
       is left only in a PENDING slot at the receiver.
     - serious
     - The receiver answers an applied COMMIT with an ACK that carries the image number, and
       the sender waits for it in WAIT_DONE with the range RELEASING. A COMMIT timeout at the
       sender, on MIG_COMMIT_TIMEOUT, leaves the range RELEASING with error 6.
     - the migration model (variant free_at_commit_sent must fail); p1 run (range RELEASING
       until the ACK of COMMIT, a NAK or another image's ACK dropped, COMMIT timeout with
       error 6, the port's own ACK of an applied COMMIT)
   * - P2
     - The receiver's COMMIT timeout expires while the COMMIT is still on its way, and the sender
       frees its range when the last beat is taken. The receiver drops the late COMMIT, so the
       queue is PENDING there and FREE at the sender.
     - serious
     - An IDLE receiver takes any COMMIT and applies it when a PENDING_CHECK finds every slot
       of its range PENDING, also after its own COMMIT timeout or a partition reset.
     - the migration model (its design configuration applies a late COMMIT; no variant of its
       own); p2 run (COMMIT after the receiver's timeout, after a power-down with incoming
       images off, and COMMITs for FREE and ACTIVE slots dropped without an answer)
   * - P3
     - The receiver reserves the slots and sends the ACK, and its COMMIT timeout ends its wait.
       A power-down at the sender before the ACK arrives is not held off, aborts the queue to
       ACTIVE there and leaves the receiver's slot PENDING, with no fault reported.
     - serious
     - mstat_commit_busy covers every outgoing state from SNAPSHOT on and every incoming state
       from the IMAGE trailer on, a few cycles ahead of the last IMAGE beat and of RESERVE, until
       the exchange ends and the last answer has left.
     - the migration model (variants hold_off_from_ack and power_down_in_commit must fail); p3
       run (power-down held while the sender waits for ACK, ended by an ACK timeout, and held at
       the receiver until its ACK of COMMIT has left)
   * - P4
     - The sender's rail drops once the receiver holds IMAGE 1. After power-up the sender numbers
       its next IMAGE 1 again, takes the ACK of the old image as its answer, and sends a COMMIT
       into a slot that holds another queue.
     - serious
     - The top keeps the last outgoing image number and loads it into the partition during the
       partition reset.
     - the migration model (variant image_number_reset must fail); p4 run (MIG_IMAGE kept over a
       power-down, rail lost while the peer holds an IMAGE, the next IMAGE numbered on and the
       stale ACK dropped); every run checks that each IMAGE number is one more than the last
   * - P5
     - After a rail is lost during a COMMIT, a RELEASING range and PENDING slots remain, and
       Q_STATE refuses every write to them, so only rst_n, which frees every queue, clears them.
       After two faults on one queue, two RELEASING copies can exist.
     - moderate
     - Q_STATE accepts recovery writes while both engines are idle. A stale PENDING or
       RELEASING copy is freed when the queue is ACTIVE elsewhere, and with no ACTIVE copy a
       RELEASING copy returns to ACTIVE and every PENDING copy is freed. Software migrates a
       queue only after its last migration has ended on both sides and its copies are cleared.
     - the migration model (its design configuration includes the recovery writes); p5 run
       (PENDING slots after a COMMIT timeout, a RELEASING range after a COMMIT cut by its
       timeout, writes refused while the outgoing engine drains and for other states, then
       freed and returned to ACTIVE, and the recovered queue carries traffic and migrates)
   * - C1
     - A fused pair on a queue with CQ size 1 has one usable slot, so its second command is
       rejected for room until the first completes, and a back end that holds the first command
       for its partner never completes it. A CQ head doorbell between the two capsules can also
       reject the first and take the second.
     - moderate
     - None in the port, which treats each capsule alone, as it already did for rejects by
       queue state. The interface states that either command of a fused pair can be rejected
       alone and that a fused pair needs a CQ of size 2 or more.
     - Port interface, section Doorbell and reject
   * - C2
     - With the tag taken in the write stage and the entry written one cycle later, or two when
       the completion path reads the bank, the tag's valid bit is still clear when the next
       capsule reaches the write stage, so the same tag could be offered twice.
     - serious
     - The bank that gave out a tag offers none until that tag's entry is written and its search
       has seen the valid bit (as before), now stated in the specification's capsule path.
     - workload and cq_full runs (every completion matched, no stray)
   * - C3
     - A CQ head doorbell that waits in the intake for a full merge buffer keeps fab_db_ready at
       1, so the rule that a doorbell counts while fab_db_ready stays 1 rejected a capsule that
       the rule said must be taken.
     - moderate
     - The read stage also looks up CQ head doorbells waiting in the doorbell intake, so every
       doorbell taken in the same cycle as the capsule's first beat or earlier counts. A
       doorbell taken later may or may not count.
     - cq_full run and the bench's room check on every capsule of every run
   * - C4
     - A merge buffer that writes its row in the cycle of an access-stage read is seen neither in
       the SRAM word nor by the overlay at capture, as the specification was worded.
     - minor
     - The merge buffers are looked up in the read cycle and the result is carried to capture
       (as the RTL already did). The specification now says so.
     - snapshot and one_queue runs (doorbells during reads of Q_SQ and Q_CQH)
   * - C5
     - A fabric engine that resends a capsule rejected for room at once, in order with its other
       capsules, gives other queues a capsule every four cycles or none.
     - moderate
     - The interface states that the fabric engine holds a capsule rejected for room back until
       it has sent a CQ head doorbell of its queue, and goes on with other queues meanwhile.
     - cq_full run (its fabric side holds A's capsules back while B runs)
   * - C6
     - A host that writes its CQ head backward or beyond the CQ tail parks its later completions,
       and with ORDER_WINDOW - 8 of them the hold stops every queue's completions.
     - moderate
     - None. The port relies on hosts moving their CQ heads as NVMe requires, and the interface
       and the specification state the limit.
     - full run, step park_walk (a CQ head written past the next completion parks 27 entries
       and holds be_cq until the host corrects it); listed in the README
   * - C7
     - A capsule rejected for room never writes word S, so the drain condition did not say when
       it stops counting as in flight, and the delete compared a 12-bit submitted count with a
       16-bit completed count.
     - minor
     - The capsule counts as in flight until its word S write or its reject, and the delete and
       the drain compare the submitted count with bits 11:0 of the completed count.
     - migfail and review runs (drain and delete under traffic)
