Final build of both levels
==========================

Both levels were built from an empty build folder in a fresh clone of the
repository (/var/cache/lmp_final2) by ``make -j2 -k signoff``, started at
commit cc92bfe. The build of ef1dad8 that came before it is recorded in
runs/final_build_ef1dad8.rst.

Fixes that landed while it ran changed the top's routing and ECO stages.
make redid the top from the stage that they changed. Each time, the stages
before it had already run, and their script change could not touch their
result: route.tcl gained a call that only the top makes (lmp_mig has no
level step), and eco.tcl gained the names of its input and output, with the
partition's unchanged. Those stages were marked up to date with ``make -t``
instead of being run again, which is why lmp_mig's route and ECO carry the
commit cc92bfe in runs.csv.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Stages redone
   * - c3106e6
     - the top's routing stage moves or refeeds a clock buffer that leaves a
       port register late behind a long wire (runs/lmp_port_clock_tree.rst)
     - top routing; stopped with EST-0104 after the step
   * - 61fede5
     - global route again from scratch after the step
     - top routing; stopped with EST-0104 again
   * - 0b4db4b
     - the step in a stage of its own (flow/clock.tcl) between the tree and
       routing
     - top clock step, routing, first ECO, GDS, views
   * - 6712c7c
     - flat timing and the targets share their sta sessions under a lock
     - none (project checks)
   * - 65d2dce
     - a second ECO round at the top, from the first round's database
     - top's second ECO, GDS, views, sign-off

The tree stage of the top ran once, at cc92bfe. Its placement and tree are
those of the build of ef1dad8 to the cell, since the new power grid lies on
M8 and M9, which placement does not see.

Stages of the top
-----------------

.. list-table::
   :header-rows: 1

   * - Stage (runs.csv row)
     - SS setup (ns)
     - Hold (ns)
     - Other
   * - Tree (lmp_port_cts, cc92bfe)
     - -0.040
     - +0.011 (FF)
     - placement parasitics; port registers 462.9 to 536.4 ps about 487.7 ps
   * - Clock step (clock.log)
     - 
     - 
     - clkbuf_port_far_2 refed from clknet_5_30_0_clk_regs: port registers
       within 48.3 ps of the mean on the global route, from 82.3 ps
   * - Global route (lmp_port_route, 6712c7c)
     - -0.031
     - -0.003 (FF)
     - no overflow
   * - Detailed route
     - 
     - 
     - markers after each pass: 15,258, 1,535, 677, 8, 1, 1, 0
   * - First ECO round (lmp_port_7_eco1)
     - -0.033
     - -0.003 (FF)
     - before it: -0.016 ns, -0.008 ns and 51 slew, load and fanout
       violations; after it 14; 88 nets rerouted
   * - Second ECO round (lmp_port_final, 65d2dce)
     - -0.050
     - +0.006 (FF)
     - 0 slew, load and fanout violations; 11 nets rerouted

The ECO's repair mended the endpoints it saw and the slew limit, but the
path into the enable of u_qctx/u_db_skid/_514_ came out of each reroute
worse than the repair had timed it: -0.016, -0.033, then -0.050 ns, and the
repair reported RSZ-0075 (makeBufferedNet failed) on its drivers. The gate
is clocked 220 ps before the register that launches the path, which leaves
the path 0.89 ns, and the path crosses a 31-load buffer whose long wire puts
139 ps into one AO21 (build/lmp_port/final.odb with final.spef, SS).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - lmp_mig
     - build/mig_signoff
     - SIGNOFF PASS: 27 passed (record among them)
   * - lmp_port
     - build/port_signoff (make signoff)
     - SIGNOFF FAIL: setup at SS, record (setup slack moved), and the two
       pending rows of IR drop and port skew, which nothing failed under
       any more and which were then taken out (24f5955)
   * - lmp_port
     - build/port_signoff_final (--record, at 24f5955)
     - SIGNOFF OPEN: 27 passed; open: slack (setup at SS, pending). The
       record check was not applicable while recording; runs/signoff.csv is
       from this run
   * - lmp_mig
     - build/mig_release (--release)
     - SIGNOFF PASS
   * - lmp_port
     - build/port_release (--release)
     - SIGNOFF FAIL: 28 passed; failed: slack (release bars take no pending row)

Figures of lmp_port (build/port_signoff): setup -0.050 ns (4 endpoints, SS),
hold +0.006 ns, port skew 48.4 ps (limit 55.6), clock slew 56.9 ps at TT
(limit 60), static drop 1.16% on VDD, 1.46% on VSS and 1.45% on VDDM (limit
1.8%), power 55.19 mW, utilization 68.3% of the core rows, 51,275 logic
cells, routing, LVS, DRC, electrical and the RTL comparison pass.

Figures of lmp_mig (build/mig_signoff): setup +0.035 ns, hold +0.010 ns,
static drop 0.39% on VDDM and 0.35% on VSS at the new feed points, power
15.28 mW.

Project checks
--------------

On the final netlists and sign-off runs of the build (make signoff in
/var/cache/lmp_final2, which runs them after the top's sign-off):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-scan
     - pass: 8 chains, 11,522 scan flops, mig_pwr_en 1 in all 4,680 checks
   * - check-reset
     - pass on both levels
   * - check-resets-rtl, check-resets-netlist
     - 10 of 10 cases on the RTL, 10 of 10 on the final netlists
   * - check-mbist
     - pass on both levels
   * - check-poweroff
     - pass: 581 capsules and 600 completions while the partition was off, migrations out and
       back in after power-up
   * - check-poweroff-loss
     - pass with VDDM held three clk cycles after mig_pwr_good falls
   * - handoff
     - every view built; timing on the hand-off SDCs within 1.0 ps of sign-off's in all 9 modes
       and corners; the power-intent check passes with 383 clamps for 383 partition outputs,
       where the build of ef1dad8 had 12 hold cells before clamps
   * - check-flat-timing
     - fails: setup -0.050 ns at SS in func_on and func_off, on the 4 endpoints that sign-off
       names; the other 7 sessions meet setup, and hold is met in all 9 (worst +0.004 ns, func_on
       SS, peer_rx_data[80] into u_mig)
   * - check-targets
     - failed in make signoff, because it read build/port_signoff, whose report still carried
       the stale pending items of IR drop and port skew, which the script does not parse. Run
       again on build/port_signoff_final (same layout, pending rows mended) it passes:
       utilization 54.2%, SLVT 2.5% and 0.4%, port skew across levels +51.4 ps
       (u_mig/u_rx/beat[126], func_on SS), M7 reservation 37.0% with no wire in the stripes, IR
       drop per rail VDD 1.16%, VSS 1.80% and VDDM 1.84% (build/targets_final)
   * - negatives
     - every negative target saw its check fail (make -k of OWN_NEGATIVE, no error)

What was not run
----------------

The build did not start over from an empty folder after the fixes listed
above, and lmp_mig's routing and ECO stages were marked up to date rather
than run again. Every stage runs at a fixed thread count, so a fresh build at
the last commit is expected to give the same databases, but that has not been
shown. No third ECO round or tree change was tried on the setup miss.
