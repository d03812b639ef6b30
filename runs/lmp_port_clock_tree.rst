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

Second tree
-----------

The second tree (flow of commit f22bf89, build/lmp_port, runs.csv row
lmp_port_cts at f22bf89) was built on a placement that keeps logic out of the
strip north of the partition (runs/lmp_port_route.rst). Two changes were
made to the tree stage itself:

- The partition's clock feed is chosen by measurement. The first tree had
  assumed 90 ps from the feed to the partition's clock pin and measured
  143 ps, so the pin came 56 ps late. Each feed is now tried in turn, the
  allowance measured each time, and the one nearest the target kept:

  .. code-block:: text

     cts: partition clock from delaynet_45_clk (191.6 ps) reaches 340.7 ps, allowance 149.1 ps
     cts: partition clock from delaynet_43_clk (134.6 ps) reaches 294.0 ps, allowance 159.4 ps
     ...
     cts: partition clock fed from delaynet_43_clk, at 294.0 ps for a target of 277.9 ps; the top's registers at 496.6 ps, the partition's 218.7 ps behind its pin

  The pin is now 16.1 ps behind its target. The search stops after eight
  feeds; the allowance it predicts from the last feed tried is not the next
  feed's, so a closer feed may exist among those not tried.

- Hold repair at the top may use the kit's delay cells (HB1xp67 to
  HB4xp67), which the general list of cells keeps out. The repair found
  5,234 endpoints and inserted 3,892 cells, against 8,533 for 5,540
  endpoints on the first tree.

.. code-block:: text

   cts: tree, gated registers, 5729, clock arrival from 290.1 to 541.2 ps, mean 488.2 ps
   cts: tree, clk registers, 3942, clock arrival from 484.5 to 596.3 ps, mean 508.1 ps
   cts: tree, ring_clk registers, 56, clock arrival from 246.4 to 290.3 ps, mean 270.4 ps
   report: lmp_port cts SS setup 0.005 ns, tns 0.000 ns, hold 0.024 ns
   report: lmp_port cts FF setup 0.197 ns, tns 0.000 ns, hold 0.014 ns

The tree builder's ``-balance_levels`` was tried on the first placement
(build/trial_bal, stopped after the tree) and changed no arrival: this
OpenROAD reports the option obsolete (CTS-0132).
