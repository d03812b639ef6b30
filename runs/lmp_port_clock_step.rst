Top clock step after the fix of the start in WAKE
=================================================

The fix of the start written during the power-up (run record "A start
written during the power-up") adds one gate to the top. Its placement
differs from the final build's, and so does the clock tree: the port
registers of u_cq_path on the east side and in the strip north of the
partition came out later than in any earlier build. This record gives the
trials of the top's clock step (flow/clock.tcl with flow/route_lmp_port.tcl)
on the fixed RTL and the change that they led to. Every trial started from
the same tree database (4_cts.odb of the trial build at 5991767, whose
design files equal those of d61fa7c) with 8 threads. The figures are the
step's own, on global-route parasitics at SS; the mean is that of every
register on clk, 488.6 ps, and the step's limit is 45 ps, below
sign-off's 55.6 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Port registers more than 45 ps from the mean
     - More than 55.6 ps
     - Latest and earliest
   * - Step of 1af5fa1
     - 73 of 1,260
     - 20
     - +74.2 ps (u_cq_path/east_data[93]); -51.2 ps
   * - Step of d61fa7c
     - 31 of 1,260
     - 0
     - +45.3 ps (u_cq_path/east_data[93]); -51.1 ps
       (u_qctx/u_db_skid/out_data[7])
   * - Tree and step of 9c3bd23, from the placement of the build of
       d61fa7c
     - 45 of 1,260
     - 0
     - +46.3 ps (u_cq_path/east_data[81]); -50.1 ps
       (u_qctx/u_db_skid/out_data[7])

The latest and earliest registers and the counts over 55.6 ps come from a
script that reads the step's database on a new global route
(estimate_parasitics -global_routing), not from sign-off. At d61fa7c the 6
registers between 50 and 51.1 ps are all early, on the gated branch of
u_qctx/u_db_skid at x 3 to 6 um; the step leaves early registers as they
are. At 9c3bd23 one register stands over 50 ps, u_qctx/u_db_skid/out_data[7]
at -50.1 ps.

9c3bd23 sizes the partition's clock gate in the tree stage (run record
"Build of the fixed RTL at d61fa7c", section The partition's clock gate).
In its trial the tree stage hung the partition's clock on delaynet_53_clk
and the pin landed at 267.1 ps for a target of 267.6 ps, against 293.1 ps
for 267.6 ps at d61fa7c (both on placement estimates). SS setup after the
tree read -0.027 ns (TNS -0.138 ns) against -0.024 ns (TNS -0.042 ns). The
step kept a repeater, fed from clknet_3_7_0_clk_regs, for the three late
buffers on clknet_6_60__leaf_clk_regs, and a second one, fed from
clknet_2_3_0_clk_regs, for clkbuf_port_far_2. It left the summed excess
over 45 ps at 72.8 ps.
The trial stopped after the step.

What the first trial showed
---------------------------

- Six BUFx4 that the tree stage had hung for port registers at x 249 to
  256 um, y 42 to 49 um, took their clock from clknet_6_61__f_clk_regs at
  (201, 47). That net also runs 110 um north to three leaf buffers at
  y 157 um. On the global route it reached the six buffers at 500 to 502 ps
  with 117 to 123 ps of slew (106 to 123 ps over all its loads); each
  buffer then took 50 to 55 ps, and their registers ended 64 to 70 ps late.
- clkbuf_port_far_1 and _2 took their clock from clknet_6_60__leaf_clk_regs
  across 88 and 150 um. Their registers in the strip north of the partition
  ended 73 and 74 ps late.
- The step judged each try by the largest distance of any port register
  from the mean. That figure stayed on the worst buffer's registers
  (u_cq_path/east_data[87], 88 to 99 ps), so every try of the six buffers
  tied and was thrown away.
- Each try placed a buffer on occupied sites, and the legaliser moved
  neighbours, clock buffers among them, by up to 45 um. Undoing the try left
  them where they had gone. Over three tries that were all undone, the
  other port registers' summed excess over 45 ps rose from 421 to 1,110 ps.
- clkbuf_port_far_2, moved to the middle between clknet_3_7_0_clk_regs and
  its registers, brought them to 1.8 ps of the mean, but the 100 um of wire
  on that net took every other register below it to 116 ps.

The tree stage as a cause was tried too: reading each feed at its pin
nearest the new buffer, with that pin's slew, in place of its driver. After
the tree, 50 port registers stood more than 55.6 ps from the mean (on
placement estimates), against 6 with the driver's reading, 44 of them on
u_cord's gated branch. That change was dropped.

The change (d61fa7c)
--------------------

- Late port buffers that share a feed move together behind one BUFx12
  beside the feed's driver. This gives them a sharp edge and leaves the
  feed one short stub. The repeater's input is tried on the feed and on the
  two nets above it. The six buffers on clknet_6_61__f_clk_regs went behind
  a repeater fed from clknet_5_30_0_clk_regs, and their registers came to
  20.3 ps from the mean. A first version kept a repeater only if it left the
  other registers' excess within 1 ps of what it was. It threw this
  repeater away, since the six buffers' registers went from 66.1 to 20.3 ps
  but the others' excess went from 403.2 to 409.8 ps. The one buffer on
  clknet_6_58__leaf_clk_regs went behind a repeater fed from
  clknet_5_29_0_clk_regs, and its registers came to 21.2 ps.
- Each buffer that is still late and more than 40 um from its driver is
  then tried on its feeds, as before. One more than 80 um away is also tried
  behind a repeater beside each feed's driver, where the feed sees one short
  stub, and in the middle of the wire, which halves it.
  clkbuf_port_far_0, _1 and _2 each ended behind a repeater beside the
  driver of clknet_3_7_0_clk_regs, two levels above their old feed.
- Every try is judged by the port registers' summed excess over 45 ps. A
  try is kept only if it takes more than 1 ps off that figure. The sum went
  from 698.1 ps before the step to 86.5 ps after it.
- Each try legalises only its own buffer or repeater, with every other
  instance held LOCKED.
- The step took 22 minutes, against 9 in the final build of 01d32f6.

What is still open
------------------

- An incremental global route does not give the same routes as the first
  one. Putting a buffer back on its feed after its tries left the summed
  excess up to 35 ps above what it had been (clkbuf_port_far_1: 252.4 ps
  before its tries, 287.3 ps after).
- The routing stage routes globally again from scratch. Its repairs and
  the extraction then give the figures that sign-off reads.
- The early side is not balanced by the step: u_qctx/u_db_skid's registers
  stand 50 to 51 ps early, 4.5 ps inside sign-off's limit.

Clock slew at the port buffers (the step after 2a1c321)
-------------------------------------------------------

Sign-off of the top at 2a1c321 read 216 ps of clock slew at TT at the three
registers of clkbuf_port_far_0 (run record "Build of the fixed RTL at
d61fa7c"). The step now also reads the largest slew at the clock pins that
a try's buffers drive, and keeps a try only if that stays under 75 ps at
SS or under what it was. Run again on the tree of 9c3bd23 (22:13), the step
turned away clkbuf_port_far_0 on clknet_3_7_0_clk_regs (198.3 ps) and on
clknet_2_3_0_clk_regs (319.2 ps), and clkbuf_port_far_1 on
clknet_2_3_0_clk_regs (85.9 ps). It again left 45 of 1,260 port registers
more than 45 ps from the mean. Routing and sign-off of that database have
not been run.


Clock slew limit at SS (the step after 5546a40)
-----------------------------------------------

In the build of 5546a40 (run record "Build at 5546a40") the step kept
clkbuf_port_far_0 on clknet_port_iso_0 in the middle between the feed's
driver at (213.6, 40.5) and its three registers at y 156 um. That point
lies over the partition, and the legaliser put the buffer on the
partition's east edge at (252.9, 98.3), about 60 um from the registers.
The try read 68.3 ps of slew at SS on global-route parasitics, inside the
limit of 75 ps. Sign-off read 66.9 ps at SS and 63.3 ps at TT on the
extracted top, against 60 ps at TT. A slew that a long wire sets changes
little between the corners, so a limit at SS above sign-off's limit at TT
does not hold it.

Since 3b2d768 the limit is 50 ps at SS, and each far buffer is tried on
each feed both in the middle and at its sinks' centre. The step ran again
on the tree of that build (build/lmp_port/4_cts.odb of /var/cache/lmp_final6,
in /var/cache/lmp_trial3, 8 threads):

.. list-table::
   :header-rows: 1

   * - Buffer
     - Build of 5546a40
     - Trial at 3b2d768
   * - clkbuf_port_far_0
     - middle of clknet_port_iso_0, at the partition's edge; registers 33.9
       ps from the mean, slew 68.3 ps
     - at its sinks behind clkbuf_port_rep_1 on clknet_2_3_0_clk_regs;
       registers 45.3 ps from the mean, slew 24.0 ps (the middle try at
       68.3 ps turned away)
   * - port registers more than 45 ps from the mean, on the global-route
       parasitics of 4_1_clock.odb
     - 45, the latest 46.3 ps
     - 50, the latest 47.2 ps
   * - more than 55.6 ps
     - 0
     - 0

The trial's database was then routed (flow/route.tcl, 8 threads) and
finished (flow/finish.tcl), without the ECO rounds or sign-off:

- global route SS setup -0.045 ns (TNS -2.842 ns), hold +0.004 ns at FF,
  against -0.033 ns and +0.004 ns in the build of 5546a40; no overflow, 0
  router markers after detailed routing;
- clock-pin slew on the extracted 6_final (an OpenROAD session on the
  database and its SPEF, one corner at a time, the largest over every
  register's clock pin): the registers of clkbuf_port_far_0 are no longer
  among the worst, but 5 pins read over 60 ps at TT, up to 62.6 ps at
  u_qctx/g_merge[2].u_merge/row[4]/CLK (67.2 ps at SS). Their net,
  clknet_1_1__leaf_u_qctx/g_merge[2].u_merge/_460_, has the same driver
  and loads in both databases and read 25.1 ps at TT on the 6_final of
  the build of 5546a40. Its route changed: in the trial it took an 87 um
  detour, 49 um of it on M3, where the build had 54 um on M5 and M6
  (runs/lmp_port_eco.rst, section Register clock pins over the slew
  target).

So the step's change mends the far buffer's slew, but the routed top of
the trial had another clock net over the limit before the ECO. Since
f2617df the ECO rounds split such a net; the first round on this trial
left no register clock pin over 43.5 ps at TT.
