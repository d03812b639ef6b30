Top clock tree
==============

The first clock tree of lmp_port (commit f8a57e7 flow, build/trial_port) met
setup after repair but not hold, and the hold repair needed 13,690 buffers
for 7,718 endpoints. Its rerun in build/lmp_port stopped in that repair:

.. code-block:: text

   [INFO RSZ-0046] Found 7995 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -139.727 | -71594.461 | u_cq_path/back_count[0]/SI
       final |       0 |   13679 |            0 |    +3.7% | -52.916 | -1245.561 | u_cq_path/back_count[13]/SI
   [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
---------

Almost every failing endpoint was a scan input. The chains were ordered by
location alone, so neighbouring stages alternated between the ungated tree
and the 80 gated branches, whose registers the tree builder placed between
282 and 609 ps at the slow corner (cts.log, "cts: tree" lines; the arrival of
a gated register is read with the clock gate's enable arc cut, because the
timer's arrival property otherwise follows the enable path):

.. code-block:: text

   cts: tree, gated registers, 5729, clock arrival from 282.0 to 584.1 ps, mean 513.7 ps
   cts: tree, clk registers, 3942, clock arrival from 516.5 to 608.8 ps, mean 536.6 ps
   cts: tree, ring_clk registers, 56, clock arrival from 286.1 to 315.1 ps, mean 301.1 ps

Two changes to the tree itself were tried on the same placement, stopped after
the tree, and dropped:

.. list-table::
   :header-rows: 1

   * - Trial
     - Ungated registers (ps)
     - Gated registers (ps)
     - Outcome
   * - Stock insertion-delay balancing (build/trial_cts_A)
     - 516 to 609, mean 537
     - 282 to 584, mean 514
     - kept
   * - ``-no_insertion_delay`` (build/trial_cts_B)
     - 317 to 452, mean 353
     - 371 to 665, mean 499
     - dropped: gated branches a whole gate tree late
   * - Each clock gate more than 20 ps off the mean hung again on the tree
       net that fits (build/trial_cts_C)
     - 528 to 659, mean 575
     - 282 to 671, mean 573
     - dropped: the new branches, up to 144 um long, loaded the tree and
       moved the mean

Fix
---

The top's chains keep each clock gate's registers together, each group at
the mean position of its registers in the location sweep, so that only the
links between groups cross branches. The partition keeps plain location
order, because its tree places every register within 42 ps
(build/lmp_mig/insertion.log: 198.5 to 240.1 ps). The step that moves a
register with a slow clock edge onto a nearer leaf now leaves a register
whose nearest leaf is over 40 um away, because the first run moved 108
registers by up to 144 um.

A chain can no longer end on a synchronizer's first stage: chain 6 had ended
on ``u_ring/u_link/u_ack_sync/stage1`` because the sweep met the second stage
first. The stitch now waits for a follower's leader and stops with an error
if a chain would still end on one.
