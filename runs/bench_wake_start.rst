A start written during the power-up
===================================

The bench run wake_start posts a MIG_CTRL start in each cycle from 10 to 50
cycles after mig_pwr_good rises, with the range FREE, and reads MIG_STATUS
once the partition is ON. On the RTL of the final build (01d32f6) the
starts posted 16 to 23 cycles after mig_pwr_good, which reach the partition
in WAKE, left the outgoing engine in QUIESCE, and an abort did not end it:

.. code-block:: text

   BENCH FAIL: cycle 90111 wake: start posted 16 cycles after mig_pwr_good left the outgoing state at 1, and after an abort at 1
   BENCH FAIL: cycle 109779 peer_tx: IMAGE without a started migration
   BENCH FAIL: cycle 112708 migration: no reply to the peer's image

Cause
-----

In WAKE the partition is out of reset and its outputs are still clamped.
The outgoing engine takes the start and its access port raises
mctx_req_valid for the QUIESCE. The clamp holds the valid at 0 in the top,
but the migration skid buffer in lmp_qctx is held clear by isolation with
its ready at 1, so the access port counts the request as taken. No answer
comes, and QUIESCE leaves only on an answer. The access port's tag list then
holds one request too many, so the answer to the next request from either
engine goes to the wrong one. In the run, the outgoing engine took the
incoming engine's RESERVE answer as its QUIESCE answer and streamed an IMAGE
of its FREE range to the peer.

Fix
---

lmp_qctx drives mctx_req_ready to 0 while the partition is clamped, as the
top already does for peer_rx_valid and peer_tx_ready. A request made in WAKE
waits at the partition's pins and is taken once the state reaches ON. The
specification (section Power intent) and the interface document (section
Power) say so, and the review table lists the finding as R18. The
partition's RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of 01d32f6
     - With the fix
   * - wake_start alone
     - fail, 13 errors; starts at 16 to 23 cycles hang
     - pass, 23,976 cycles; starts at 10 to 15 cycles are lost in the
       partition's reset, starts from 16 on end with error 1 (range FREE)
   * - faults, which now ends with wake_start
     - fail, 10 errors; starts at 16 to 22 cycles hang
     - pass, 109,081 cycles (86,118 before wake_start joined it)
   * - the other eleven runs of the list
     - pass
     - pass, the same cycle counts

With the fix, ``signoff run --only lock,design,bench,coverage,mutants`` gave
every selected check a pass on both levels, with coverage of 97.35% of lines
and 97.01% of branches at lmp_port, and the same mutant scores and survivors
as before (lmp_port 28 of 30, lmp_mig 26 of 30). The lock check was not
applicable in that working copy. The reference model's tests (23 passed),
the replay of the workload, one_queue, migfail and faults runs, and the
reset testbench on the RTL with its three negatives passed too.

What was not run
----------------

The fixed RTL has not been through the physical flow. Every layout and
sign-off figure in the README comes from the build of 01d32f6, before the
fix. The fix adds one gate in the top, between the skid buffer's ready
register, the isolation register and a partition input. Synthesis of the
top with the fix (``make synth-port``, row f5a3360 of runs/cells.csv) gave
42,305 logic cells and 9,782 flops, against 42,422 and 9,782 at 3b1d955.

Trial of the fix through the clock tree
---------------------------------------

The fixed RTL was taken through both levels' flows up to the top's clock
tree (``make build/lmp_port/4_1_clock.odb`` at 5991767, whose RTL equals
this commit's; row trial_fix_lmp_port_cts of runs.csv). lmp_mig repeated the
figures of the final build to the last digit, as its RTL is unchanged. The
top's synthesis and placement differ.

.. list-table::
   :header-rows: 1

   * - Top after the tree (lmp_port_cts)
     - SS setup (ns)
     - SS TNS (ns)
     - FF hold (ns)
     - Cell area (um2)
   * - Final build, RTL of 01d32f6
     - -0.040
     - -0.927
     - +0.011
     - 9,117.7
   * - Trial with the fix
     - -0.024
     - -0.042
     - +0.014
     - 9,026.0

Setup after the tree is 16 ps better and its total negative slack much
smaller. The top's clock step, which balances the port registers, found 33
of them more than 45 ps after the mean of 488.6 ps, with 10 clock buffers
more than 40 um from their driver, where the final build had 2 and 1
(clock.log). That step had not ended after 20 minutes, against 9 in the
final build, when this record was written, so its outcome and every later
stage of the fixed RTL are still to be run.
