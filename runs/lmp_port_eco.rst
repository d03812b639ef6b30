ECO rounds at the top: estimated new nets and long nets split by place
=======================================================================

The cause
---------

In the build of cc92bfe to 65d2dce (runs/final_build_cc92bfe.rst) each ECO
round at the top left setup worse after its reroute than its repair had
timed it: -0.016 ns before the first round, -0.033 ns after it and -0.050
ns after the second, always on the enable of a clock gate in u_qctx. The
log of each round shows why::

  [WARNING EST-0027] no estimated parasitics. Using wire load models.

The stage read the extracted parasitics and no estimate, so every net that
the repair made or changed was timed without its wire; the kit's Liberty
has no wire load model. The second round's repair_design mended a slew
violation with the buffer wire27095 (BUFx16f, 31 loads between x = 44 and
100 um, beside its driver at x = 100 um), timed the path at +1.3 ps, and
the extraction after the reroute read -50.2 ps, with 139 ps of wire from
wire27095 to u_qctx/_22940_ (build/port_signoff_final of that build,
func_on SS).

The number of rounds comes from the same build. Its first round, run at
0b4db4b, left 4 setup endpoints (-0.033 ns), one hold endpoint (-2.8 ps at
FF) and 14 pins over the slew limit, all new after the round's own reroute,
so the top got a second round on the extraction of the first (65d2dce).
The second left -0.050 ns after its reroute, and -0.012 ns with the new
nets estimated (trial_eco2_estimate below), so the top now has three.

Three changes
-------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 3b1d955
     - flow/eco.tcl estimates every net from its placement, then reads the
       extracted parasitics again: the nets that the repair changes are
       estimated afresh, the others keep their extracted values. The
       global routes of a routed database do not serve: repair_design
       stopped on them with RSZ-0074 (a route to 6 of a net's 7 pins). The
       top gets a third ECO round (7_eco2), each on the extraction of the
       round before.
   * - b60f991
     - flow/eco_lmp_port.tcl splits each net over the slew limit with 8 or
       more loads spread over more than 40 um into groups of at most 25
       um, as the tree's long leaves are, each group away from the driver
       behind a BUFx6f at its centre, before repair_design sees the net.

Trials
------

Each trial ran flow/eco.tcl on a database of the build of 65d2dce, with
its extraction, at 8 threads, into a folder of its own. The rows are in
runs.csv (trial_eco_*).

.. list-table::
   :header-rows: 1

   * - Trial (runs.csv)
     - From
     - Flow
     - Repair's setup at SS, before routing
     - After routing, extracted
   * - lmp_port_final of that build
     - 7_eco1
     - 65d2dce
     - +0.001 ns (the repair's +6.3 ps less its 5 ps margin)
     - -0.050 ns, 11 nets rerouted
   * - trial_eco2_estimate
     - 7_eco1
     - 3b1d955
     - +0.007 ns
     - -0.012 ns, 41 nets rerouted, no slew violation
   * - trial_eco1_estimate
     - 6_final
     - 3b1d955
     - +0.006 ns
     - -0.034 ns, 81 nets rerouted, 13 slew, load and fanout violations
   * - trial_eco1_split
     - 6_final
     - b60f991
     - +0.007 ns
     - -0.007 ns, 85 nets rerouted, no slew violation
   * - (second round after trial_eco1_split)
     - its 7_eco1
     - b60f991
     - +0.006 ns, one cell resized, 2 nets rerouted
     - stopped in detailed routing, to leave the memory to the build

Each detailed route of the top takes about 27 GB, so two cannot run side by
side on this machine; the first try of trial_eco1_estimate was stopped by
the kernel for memory while trial_eco2_estimate routed.

What the estimate misses
------------------------

On the result of trial_eco2_estimate, the placement estimate and the
extraction of two long nets on its worst path (u_qctx/u_db_skid/out_data[21]
to the enable of u_qctx/u_db_skid/_514_, func_on SS):

.. list-table::
   :header-rows: 1

   * - Net
     - Placement estimate
     - Extracted
   * - wire27095 to u_qctx/_23186_ (31 loads over 56 um)
     - 94.8 ps
     - 137.6 ps
   * - u_qctx/u_db_skid/place15519 to rebuffer26594
     - 101.9 ps
     - 71.5 ps

The estimate of one long new net can be 40 ps off either way, and that
error is what a round leaves. In trial_eco1_estimate the first round's own
buffer wire27060, 4 um from its driver, left a 34-load wire whose far end
read 157.5 ps once routed (u_qctx/_22940_), and setup went from -0.016 to
-0.034 ns. The buffer mended the net of u_qctx/place17016 (35 loads over
66 um), whose far end the repair's placement estimate had put at about
95 ps. Split into 5 groups before the repair (trial_eco1_split), the
same net left the round at -0.007 ns, and the next worst path was a
different gate's enable (u_qctx/_25081_, through the hold buffer
u_sq_in/hold26741), which the second round resized. A net with fewer than
8 loads is left to repair_design, since a buffer beside each of two far
loads would leave the long wire as it was.

In the build of Release 1.0
---------------------------

The three rounds of the build of 3b1d955 to f6fa692
(runs/final_build_3b1d955.rst, eco_1.log, eco_2.log and eco.log of the top)
ran the flow of b60f991 on the same 6_final as the trials. The final build
at 01d32f6 (runs/final_build_01d32f6.rst) repeated them with the same figures:

.. list-table::
   :header-rows: 1

   * - Round (runs.csv)
     - Before
     - Repair's figure before routing
     - After routing, extracted
   * - lmp_port_7_eco1
     - -0.016 ns, hold -0.008 ns, 51 slew, load and fanout violations
     - +0.007 ns; 1 net split into 5 groups, 28 buffers in 21 nets, 15
       hold buffers
     - -0.007 ns, hold +0.006 ns (FF), 85 nets rerouted, 0 violations
   * - lmp_port_7_eco2
     - -0.007 ns on 1 endpoint (u_qctx/_25081_/ENA)
     - +0.006 ns; 1 cell changed in Vt
     - +0.006 ns, 2 nets rerouted
   * - lmp_port_final
     - +0.006 ns, nothing failing
     - no repair
     - +0.006 ns, 0 nets rerouted

Sign-off of that database (build/port_record, and build/port_signoff of
the final build) reads setup +0.006 ns and
hold +0.006 ns in every mode and corner, as the stage's own extraction did.

In the build of the fixed RTL
-----------------------------

The build of d61fa7c (run record "Build of the fixed RTL at d61fa7c") met
two failures of the router and the resizer that the rounds above had not
met:

- The first round's setup repair stopped at its first move, a buffer
  removal, with GRT-0703. The top's repairs now run with
  -skip_buffer_removal (5762f80).
- The second round's repair stopped with RSZ-0074 on u_qctx/net16949, a net
  of the first round. Its global route reached 1 of its 5 loads. A repair
  that stops so now holds the named net dont_touch and runs again
  (2a1c321).

The first round of that build also moved the partition's clock onto the
clock port's net, which slowed every register of the top by about 49 ps.
The ECO no longer offers that net as a feed.

Both changes are in the top's own ECO steps. The partition's ECO makes no
repair, so the stage's script, which both levels share, stays as it was.

The reference register of the port budgets
------------------------------------------

The port budgets count from the register nearest the mean clock arrival,
which the constraints pick when they are read (Timing constraints, section
Port budgets). Sign-off reads the extracted
parasitics first and the constraints after them. The ECO stage read the
constraints first, so it picked the register on delays without wires.

On the top of 2a1c321 (build/lmp_port/final.odb of the build of d61fa7c),
one OpenROAD session with the stage's reading order and one with the
parasitics read first gave:

.. list-table::
   :header-rows: 1

   * - Reading order
     - Reference register at FF
     - SS setup
     - FF hold
   * - constraints, then parasitics (the stage before 5546a40)
     - u_tracker/pend_entry[12]/CLK, 256.4 ps
     - -0.022 ns
     - +0.005 ns (+0.011 ns at scan_in[0])
   * - parasitics, then constraints (5546a40)
     - chosen over SS and FF together
     - -0.004 ns
     - -0.001 ns
   * - sign-off, one corner a session
     - u_qctx/state[528]/CLK, 244.8 ps
     - -0.002 ns
     - -0.0009 ns (-0.0005 ns at scan_in[0])

Both misses that sign-off read at the top of 2a1c321, setup at be_sq_ready
and hold at scan_in[0], are on port paths, and the stage had not seen them.
Since 5546a40 the stage reads the parasitics before the constraints. With
two corners in one session the reference is the register nearest the mean
at both, so the stage's port budgets can still differ from sign-off's by a
picosecond or two. The routing stage and the tree stage still read the
constraints before their parasitics (a listed weakness in the README); the
ECO rounds repair port paths against the reference picked on wired delays.

Register clock pins over the slew target
----------------------------------------

Sign-off holds register clock pins to 60 ps of slew at TT (check clocks).
The routed trial of 3b2d768's clock step (runs/lmp_port_clock_step.rst),
extracted without the ECO, read 62.6 ps at TT and 67.2 ps at SS at five
registers of u_qctx/g_merge[2].u_merge on one leaf net,
clknet_1_1__leaf_u_qctx/g_merge[2].u_merge/_460_. The same net, with the
same driver and loads, read 25.1 ps in the build of 5546a40.

The cause was read from the two databases (6_final.odb of each, the net's
wire and global-route guides read in OpenROAD):

.. list-table::
   :header-rows: 1

   * - Database
     - Wire of the net
     - Guides
     - Worst clock pin at TT
   * - build of 5546a40
     - 54 um: M5 18.3, M6 20.7, M3 8.6, M4 3.8, M2 2.3
     - M5 and M6 from the buffer to the far registers
     - 25.1 ps
   * - trial of 3b2d768
     - 87 um: M3 49.3, M4 23.6, M5 10.9, M2 3.1
     - M3 from y = 35 down to y = 10 um, M4 east, M3 north again
     - 62.6 ps

The driver is a BUFx12 at (26.1, 35.4) um; six of its seven registers stand
23 to 29 um away at x = 48 to 50 um. Its output read 17.7 ps of slew, so the
slew is the wire's, and a larger driver does not mend it. The global router
keeps only the tree's inner nets on the clock layers (M4 to M7, set in the
routing stage); a leaf net, whose loads are registers, is routed on the
signal layers like any other net, and in the trial it took a detour on M3
around the crowded area between the buffer and its registers. The leaf was
not split by the tree stage, whose limit is 45 um of span with the buffer
counted.

Since f2617df the top's ECO rounds read the clock slew of every
standard-cell register at SS on the extracted parasitics. A net with a pin
over 55 ps gets its loads more than 12.5 um from its driver cut into groups
of at most 25 um, each behind a BUFx4 at its centre; the net's wire is
destroyed and routed again. A pin over the target asks for an ECO round
although timing passes. A macro's clock pin, the partition's among them, is
reported and left as it is, since the tree stage and the partition clock
step put it where it is on purpose (u_mig/clk read 56.5 ps at SS in the
trial).

The target of 55 ps at SS leaves room for the limit at TT, since the far
pins above read 7% more at SS than at TT. In the build of 5546a40 no
register clock pin other than the three behind clkbuf_port_far_0 read over
40 ps at TT, and in the trial the next net after the detoured one read
43.5 ps.

The first round, run on the trial's 6_final with the flow of f2617df at 8
threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 6_final
     - After the round (7_eco1)
   * - register clock pins over 60 ps at TT
     - 5 (worst 62.6 ps)
     - 0
   * - worst register clock pin at TT
     - 62.6 ps, u_qctx/g_merge[2].u_merge/row[4]
     - 43.5 ps, u_sq_in/beat_data[224]
   * - SS setup, stage's extraction
     - -0.023 ns
     - -0.003 ns
   * - FF hold, stage's extraction
     - -0.014 ns
     - +0.004 ns
   * - markers after the ECO's detailed route
     - none
     - none

The round split the one net with one buffer for its six far loads and
moved the partition's clock feed (the pin was 23.7 ps after its target).
Two tries came before it. The first also picked u_mig/clk and was stopped
before its repair; since then macro clock pins are left alone. The second
stopped with EST-0104 (inconsistent parasitics state) in the
repair after the split, since the buffer is made in the database and the
estimator held the changed nets as invalid; the step now estimates from
placement and reads the extracted parasitics again after a split, as the
repair's start does. The new net is then timed on its placement estimate
until the next round's extraction. Only one round was run on the trial; a
split made by the last round is not followed by a repair on its extraction.

Port registers late after extraction
------------------------------------

The build of f2617df (runs/build_f2617df.rst) failed sign-off on port skew
alone: u_cq_path/east_data[87], [88] and [91], the three registers of
clkbuf_port_far_0, stood 57.5 ps after the mean at SS, 57.8 ps at TT and
55.9 ps at FF, against 55.6 ps. The clock step had hung far_0 behind its
repeater clkbuf_port_rep_1 on clknet_2_3_0_clk_regs and read them 45.3 ps
late on global route; the repeater's 243 um net round the partition gave
far_0's input 263 ps of slew at SS once extracted, and 12.2 ps more delay
than the global-route estimate.

Since 3fdec32 each ECO round reads the port registers' clock arrivals at
SS on the extracted parasitics, against the mean of the clk registers as
the clock step does. Port registers more than 50 ps late that hang behind
the clock step's buffers (clkbuf_port_*) are grouped by the topmost such
buffer on their clock path, and that buffer's input is moved to the
nearest tree net above its feed, up to two levels, whose predicted arrival
(the net driver's output plus 0.15 ps a um of wire to the buffer) brings
the group within 45 ps of the mean; where none does, the buffer stays. A
late group asks for an ECO round although timing passes. Early port
registers are reported and left.

A first version took the level whose prediction came nearest the mean:
clknet_0_clk_regs, the register tree's root net, 73.5 um from the repeater,
for 2.4 ps, against clknet_1_1_0_clk_regs, 36.6 um away, for 26.0 ps. A
stub of 73.5 um on the root net would take every register of the top
later, so that try was stopped before its repair, and the step now keeps
the nearest level that serves.

One round of 3fdec32's ECO on the final database of the build of f2617df
(copied to /var/cache/lmp_trial3 as b7_final, 8 threads; runs.csv row
trial_eco_port_refeed) moved clkbuf_port_rep_1 to clknet_1_1_0_clk_regs.
Port-register arrivals were then read with the flow's own procedures (the
clock step's mean over the clk registers and its list of port registers,
an OpenROAD session a corner on the round's extraction):

.. list-table::
   :header-rows: 1

   * - Figure
     - Build of f2617df (sign-off)
     - After the round (own reading)
   * - far_0's registers from the mean, SS
     - +57.5 ps
     - under +46.6 ps (not among the five latest)
   * - far_0's registers from the mean, TT
     - +57.8 ps
     - under +37.5 ps (not among the five latest)
   * - far_0's registers from the mean, FF
     - +55.9 ps
     - +39.9 ps
   * - latest and earliest port register, SS
     - +57.5 ps, -48.1 ps (own reading)
     - +47.0 ps (u_cq_path/east_data[80]), -49.1 ps (u_cord/output_qid[3])
   * - SS setup, FF hold (stage's extraction)
     - +0.008 ns, +0.005 ns
     - +0.008 ns, +0.003 ns
   * - register clock pins over 60 ps at TT
     - 0 (worst 43.5 ps)
     - 0 (worst 43.5 ps)

The own reading of the build's database gave 57.7 ps at SS and 59.0 ps at
TT for far_0's registers, where sign-off read 57.5 and 57.8: the means
differ a little, since the flow reads gated registers with the gate's
enable arc disabled. No sign-off ran on this trial's database.
