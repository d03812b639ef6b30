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
registers by up to 144 um. The top skips that step altogether: the
registers that it moved loaded the top's gated leaves until the net repair
buffered them with a 530 ps stage (runs/lmp_port_route.rst).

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
  143 ps from a feed about 100 um away, so the pin came 56 ps late. Each
  feed is now tried in turn, the allowance measured each time, and the one
  nearest the target kept:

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

Tree of the final build
-----------------------

The last whole sign-off (build of 73ee5fd) failed two clock items. Clock
slew reached 143 ps at TT on 99 register clock pins, against 60 ps, and the
port registers spread to 95 ps from their mean, against 55.6 ps. A study of
that build's extracted database (SS and TT, sign-off parasitics) found the
causes:

- Slow clock pins sat on leaves whose sinks, or whose buffer, spanned up to
  125 um. ``clkbuf_4_11__f_u_cord/_0979_`` drove 10 sinks of u_cord's
  ordering window over a box of 124.5 x 20.8 um, and some leaf buffers stood
  far from every sink they drove.
- The late port registers were ungated, at the east edge (x about 256 um),
  beside the back-end pins: u_cq_path's east_data, match_data, read_data and
  lookup_tag, up to 575 ps at SS against a mean of 446 ps. On its own
  placement estimates the tree had left the ungated registers between 464
  and 576 ps.

The top's tree stage now has steps of its own (flow/cts_lmp_port.tcl, called
by the tree stage after the tree is built):

- Every leaf whose sinks and buffer span more than 45 um is cut into groups
  of at most 25 um, each behind a BUFx4 of its own at its centre, so the long
  leaf net drives buffers only.
- Port registers more than 25 ps from the mean clock arrival of the clk
  registers are grouped by place (20 um) and hung, each group behind a BUFx4,
  on the nearest tree net of their own branch within 60 um whose arrival
  brings them to the mean.

On the placement of the trial build/trial_edge2, stopped after the tree
(build/trial_ctsF), the number of clock pins over 60 ps at TT on placement
estimates fell from 93 to 1 once the buffer counted in a leaf's span (36
without it). In the final build (runs.csv row lmp_port_cts at 0d87886):

.. code-block:: text

   cts: partition clock fed from delaynet_45_clk, at 272.4 ps for a target of 275.1 ps; the top's registers at 493.3 ps, the partition's 218.3 ps behind its pin
   cts: 61 long leaves split, 143 buffers added
   cts: 680 of 1259 port registers more than 25 ps from the mean of 487.7 ps
   cts: 675 port registers hung behind 44 buffers
   cts: port registers from 462.9 to 555.7 ps about a mean of 487.7 ps, 2 more than 55.6 ps away
   report: lmp_port cts SS setup -0.040 ns, tns -0.927 ns, hold 0.020 ns

These are placement estimates. On the extracted database after routing
the port registers spread further, because the east edge lies far from the
tree's trunk: the ECO read 69 of 1,259 port registers more than 45 ps from
the mean of 443.3 ps at SS.

The ECO was given the same balancing on extracted arrivals, with a 150 um
reach. It hung 165 port registers behind 21 buffers, but the repair after
it saw the new clock nets without parasitics, and after extraction hold
stood at -0.040 ns (SS) and -0.059 ns (FF) (first ECO of the final build,
runs.csv row lmp_port_final at d58328b). That step was taken out again: the
ECO now only reports the port registers. Balancing them for good needs the
tree's trunk to reach the east edge, or a repair round on parasitics that
include the new clock nets.

The ECO also sets the partition's clock pin on the extracted arrivals,
since the tree stage sets it on placement estimates, which at SS read about
55 ps above the extracted tree. Left on the tree stage's feed, the
partition's registers came about 60 ps after the top's, and the inputs into
the partition missed hold in flat timing (-0.028 ns at u_mig/u_rx/beat[98],
run record "Project checks seen to fail"). In the final build the pin stood
at 240.0 ps for a target of 215.0 ps. Its feed, delaynet_45_clk at 106.8 ps, was the
earliest delay buffer, and no other feed, the clock port's own net included,
was predicted nearer the target, so the pin was left where it was.

Late port registers in the strip north of the partition
-------------------------------------------------------

The final build of ef1dad8 left two port registers over the limit at
sign-off: u_cq_path/east_data[93] and [83], 62.2 ps late at SS. They stand
in the strip north of the partition (x 233 to 237 um, y 156 um), and the tree
stage had already named them on placement estimates (68 ps late, no feed
within 60 um early enough). Their leaf buffer hung at the end of a long wire
from its driver: on that build's extracted database the wire took 29.3 ps
and the leaf buffer, on a 101 ps input edge, 42.2 ps.

Trials ran in a clone at cc92bfe on the placement of that build (the
placement of the build below is the same to the cell), with the tree stage
and the first global route of the routing stage:

.. list-table::
   :header-rows: 1

   * - Step
     - Parasitics
     - Port registers about the mean
     - Worst
   * - Tree stage, second balancing pass: registers still more than 40 ps off
       hung on feeds up to 150 um away behind BUFx12 (130 registers, 12
       buffers; runs.csv row trial_cts_far)
     - placement
     - 462.9 to 536.4 ps about 487.7 ps, none over 55.6 ps
     - +48.7 ps
   * - The same tree, first global route
     - global route
     - -48.9 to +83.6 ps about 490.6 ps, 2 over 55.6 ps
     - east_data[93], +83.6 ps
   * - Its buffer clkbuf_port_far_2 moved to the middle between its driver
       and its sinks
     - global route
     - 
     - east_data[93], +62.6 ps
   * - The same buffer on the net one level up (clknet_5_30_0_clk_regs)
     - global route
     - 
     - u_qctx/u_db_skid/spare_data[24], -49.0 ps
   * - The same buffer two levels up (clknet_3_7_0_clk_regs)
     - global route
     - 
     - east_data[16], +59.7 ps: the feed's own sinks came later

The far pass did not do what the placement estimates said. Its buffer for
the two registers stood 138.6 um from its driver, clkbuf_6_60__f_clk_regs,
and on the global route that wire took 51 ps and the buffer 51 ps: a clock
wire's delay grows with the square of its length, which the estimate per
micron does not show. The top therefore has a clock step of its own between
the tree and routing (flow/clock.tcl with flow/route_lmp_port.tcl), on a
first global route: each clock buffer that drives a port register more than 45 ps late
and stands over 40 um from its driver is tried on its driver's net and on
the nets up to two levels above, each time in the middle between feed and
sinks and timed on a new global route, and it stays where the port
registers' largest distance from the mean is least. In the trial it kept
clkbuf_port_far_2 on clknet_5_30_0_clk_regs. Hold from east_data[83] at FF
then read -15.2 ps on global-route parasitics; the routing stage's hold
repair, which comes after the step, sees the moved nets on their routes.

The step first ran inside the routing stage (c3106e6). Its edits left the
parasitic estimator with nets marked invalid, and the stage's repair_design
stopped with EST-0104 (inconsistent parasitics state), also after a fresh
global route of the whole design (61fede5). The step therefore runs in a
session of its own and writes 4_1_clock.odb, from which routing starts
afresh (0b4db4b).

In the build of cc92bfe (runs/final_build_cc92bfe.rst) the clock step refed
clkbuf_port_far_2 from clknet_5_30_0_clk_regs as in the trial (clock.log:
82.3 ps before, 48.3 ps after, on the global route). Sign-off of that build
(build/port_signoff) reads the port registers within 48.4 ps of the mean at
SS (u_qctx/s_wdata[36], early), 32.8 ps at TT and 26.0 ps at FF, against
55.6 ps, with no register over; clock slew is 56.9 ps at TT against 60.
