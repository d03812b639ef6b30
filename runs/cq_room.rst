CQ room for capsules
====================

One host that left its CQ full stopped the completions of every queue on the port. lmp_cord
raised cpl_hold, which holds be_cq_ready at 0, when its window's occupancy reached
ORDER_WINDOW - 8, and the occupancy counted entries parked only because their own CQ was full.
Those entries leave only when their host writes its CQ head, and be_cq has no flow control per
queue, so no completion of another queue could get past. Tags were then not freed, capsules
stalled at 1,024 commands in flight, and a drain of any other queue ended in a drain timeout.

The port now takes a capsule only while its queue's CQ has a slot for the capsule's
completion (Live-migration port specification, section CQ room for capsules). Word S carries
copies of the CQ size and CQ head, written by every CQ head doorbell through a second merge
buffer per word S register file, and the capsule path's read stage rejects a capsule when
``(submitted - CQ head) mod 2^size = 2^size - 1``. The read stage takes the newest CQ head from
word S, the merge buffer and the doorbell intake, so a doorbell taken in the same cycle as the
capsule's first beat or earlier counts. The tag is taken in the write stage, and a capsule
without room leaves that stage to lmp_reject, which keeps capsule rejects in order with one
spare register. The submitted count is 12 bits, so the two copies fit in word S. lmp_cord is
unchanged. Its hold now follows back-pressure on fab_cq only, as every completion in flight has
a slot when it arrives.

Bench run cq_full
-----------------

Queue A has a CQ of two entries (one usable slot) and queue B one of 4,096. 29 capsules of A
and 4 of B are sent, the back end returns what it holds of A, and A's host takes every entry
but writes no CQ head. 100 cycles later the back end offers B's completions. The run fails when
one of B's completions is not taken within 2 cycles of being offered, or does not leave 6 cycles
after it was taken. The lines below are from build/tb_room/final_p32 (RTL before the change)
and build/tb_room/final_n32 (the RTL of 5fb0846).

Before::

    cycle 1563: cq_full: queue 44 forwarded 29 and rejected 0 capsules, queue 48 forwarded 4
    BENCH FAIL: cycle 1719 be_cq: completion of queue 48 offered in cycle 1717 not taken within 2 cycles, the bound for a queue whose CQ has room while another host leaves its CQ full
    cycle 2145: completion of queue 48 taken on be_cq 428 cycles after it was offered

The 428 cycles end only because the run's host starts writing CQ heads at cycle 2135. At
ORDER_WINDOW 96, with 89 capsules of A, the run fails the same way at cycle 1967.

After::

    cycle 1564: cq_full: queue 44 forwarded 1 and rejected 28 capsules, queue 48 forwarded 4
    cq_full: completion 1 of queue 48 in slot 0 left on fab_cq 6 cycles after be_cq
    cycle 2144: cq_full: queue 44 delivered 29 of 29 completions 448 cycles after its host began to write CQ heads, with 167 more rejects and 195 capsules sent again
    run cq_full: 3328 clk cycles, 149 ring frames, 47 not taken, 0 errors

B's completions were taken 0 or 1 cycles after being offered, and each left 6 cycles later. The
bench's fabric engine sends every waiting capsule of A again after each CQ head doorbell, which
explains the 195 resends. The run also passes at ORDER_WINDOW 96, built with
``+define+LMP_TB_SET_WINDOW -GORDER_WINDOW=96``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (fc9b071 with the request-bit patch)
     - After (5fb0846)
     - Run
   * - Logic cells of the top after synthesis
     - 42,035
     - 43,291
     - flow/synth.tcl, build/rtl_room/synth (before the intake lookup)
   * - Flops of the top
     - 9,674
     - 9,891
     - same
   * - Capsule and completion rate, latency, snapshot
     - 2, 2, 6, 525 cycles
     - 2, 2, 6, 525 cycles
     - workload and snapshot runs, signoff bench
   * - Bench runs
     - cq_full fails; the others fail on the word S layout
     - 12 of 12 pass
     - signoff run --only design,bench, build/tb_room/signoff_port2

The 217 flops more are the two merge buffers (160), the registered lookups (26), the reject
spare (73) and the room bits (2), less the tag and generation registers of the read stage (32)
and the four upper bits of the submitted count in the capsule path (12). The synthesis of
dba567a in its build, with the intake lookup and the record layout of Release 1.1, counts
43,480 logic cells and 9,847 flops (runs/cells.csv). The two syntheses were not compared unit
by unit, so the 44 flops between them are not explained.

A review of the change, on the documents alone, found seven faults (C1 to C7 in the Design
review). The one that changed the RTL is C3: a CQ head doorbell waiting in the intake for a full
merge buffer was not seen by the room check, so the read stage now also looks in the intake.

Mutants
-------

With the rule in place, entries park in lmp_cord only for back-pressure on fab_cq and for a
while after a CQ head reaches word S before word C, so the bench no longer reached the window's
last entries or its room check for large CQs. signoff's mutants check caught 25 of 30
(build/func_port2), under the 85% that the limits ask. The survivors were window entry 23's head
flag, bit 9 of lmp_cord's room compare, bit 7 of a value in the CQ head buffer of word S, and
bit 0 of a released entry's vector. Three steps at the end of run full catch them. In
park_walk a host writes its CQ head one slot past the next completion of a 1,024-entry CQ, so
27 entries park and be_cq holds for 200 cycles, and then each of forty CQ head doorbells must
let exactly one entry leave. In copy_head_held an even queue's CQ head waits in the CQ head
buffer of word S behind busy traffic while twelve capsules are judged against heads 0 and 128.
The check then caught 29 of 30 (build/mut_fix/signoff). The one survivor, bit 3 of tx_rsp_op
in lmp_mig, cannot change an output. copy_head_held depends on which buffer entry the doorbell
lands in, which the bench cannot see from the ports.

Not covered
-----------

A host that writes its CQ head backward, or beyond the CQ tail, can still park entries until it
writes a correct head, and ORDER_WINDOW - 8 of them stop every queue's completions (review
finding C6). park_walk shows the parking for one queue, and no run fills the window with such
entries. The port treats each capsule alone, so either command of a fused pair can be rejected
for room while the other is taken (finding C1).
