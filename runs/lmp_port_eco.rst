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
-0.034 ns. Split into 5 groups before the repair (trial_eco1_split), the
same net left the round at -0.007 ns, and the next worst path was a
different gate's enable (u_qctx/_25081_, through the hold buffer
u_sq_in/hold26741), which the second round resized.

In the final build
------------------

The three rounds of the build of 3b1d955 to f6fa692
(runs/final_build_3b1d955.rst, eco_1.log, eco_2.log and eco.log of the top)
ran the flow of b60f991 on the same 6_final as the trials. The final build
at 01d32f6 (runs/final_build.rst) repeated them with the same figures:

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
