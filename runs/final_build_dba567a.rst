Build of dba567a, the RTL with the CQ room check
================================================

Both levels were built by ``make -j2 -k signoff`` from an empty build folder in a fresh clone at
commit dba567a (/var/cache/lmp_rel13), which holds the RTL with the CQ room check and without
the unread migration request bits, and the constraints and flow of Release 1.1. The build
started at 09:35 and was in the top's third ECO round when this record was written, at 13:35.

The bench of dba567a still built IMAGE records in the layout of 5fb0846, so lmp_mig's sign-off
in this run failed its bench and everything that rests on the bench (coverage, mutants,
gatesim, power, ir, record). Commit 6c46b95 brought the bench to the records of dba567a, and
the clone was moved to it at 10:08, while the top was in placement. That commit and 59b64a5,
pulled at 11:00, change only the bench, the model and its tests, the replay script and the
documents, so no stage of the layout ran again. The stage rows that the flow wrote after 10:08
carry the clone's commit of that moment. lmp_mig was then signed off by hand with the command
of its make target, and the top's sign-off waits for its GDS, because make does not run a
target whose prerequisite failed.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup (ns)
     - Hold (ns)
     - Other
   * - lmp_mig tree, routing and final
     - +0.010, +0.012, +0.036
     - +0.014, +0.015, +0.008 (FF)
     - the same as in Release 1.1's build, to the last digit; no overflow, 0 router markers
   * - lmp_port synthesis
     -
     -
     - 43,480 logic cells and 9,847 flops (42,305 and 9,782 in Release 1.1)
   * - lmp_port tree (lmp_port_cts)
     - -0.038, TNS -0.167
     - +0.014 (FF)
     - placement parasitics; Release 1.1 read -0.027, TNS -0.138
   * - lmp_port clock step
     -
     -
     - 10 clock buffers moved in 46 minutes; 73 of 1,278 port registers more than 45 ps from
       the mean of 529.1 ps on global route (Release 1.1: 3 moved in 22 minutes, 50 of 1,260)
   * - lmp_port global and detailed route (lmp_port_route)
     - -0.040, TNS -0.275
     - -0.004 (FF)
     - no overflow; detailed routing from 15,408 violations after its first pass to 0 after
       its eighth, ended at 12:33; Release 1.1 read -0.045, TNS -2.842
   * - lmp_port extracted, before the first ECO round
     - -0.022, TNS -0.057
     - -0.005 (FF)
     - 15 endpoints fail setup or hold; 45 slew, load and fanout violations; partition clock
       pin 269.2 ps for a target of 255.5 ps
   * - lmp_port first ECO round (lmp_port_7_eco1)
     - -0.035, TNS -0.060
     - -0.007 (FF)
     - 11 clock buffers added for clock pin slew; partition clock moved to the feed that
       predicts 254.1 ps; clkbuf_port_iso_0 moved to clknet_2_3_0_clk_regs; 169 nets
       rerouted; 2 slew, load and fanout violations left
   * - lmp_port second ECO round (lmp_port_7_eco2)
     - -0.026, TNS -0.042
     - +0.006 (FF)
     - the partition clock pin read 294.5 ps once routed, 40 ps later than the first round
       predicted, and was moved again to the feed that predicts 262.6 ps for 261.5 ps; 78 nets
       rerouted; 0 slew, load and fanout violations
   * - lmp_port third ECO round
     - -0.024 before it, -0.025 estimated after its repair
     - +0.006 (FF)
     - 2 endpoints fail setup, the worst u_sq_remap/u_out/_2011_/ENA; the partition clock pin
       at 269.2 ps for 259.9 ps, left; 0 nets rerouted; the round was still running its
       router when this record was written

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - lmp_mig
     - build/mig_signoff_dba567a (make signoff, bench of dba567a)
     - SIGNOFF FAIL: 20 passed; bench, coverage, mutants, gatesim, power, ir and record failed,
       because the bench's IMAGE records did not match the RTL's
   * - lmp_mig
     - build/mig_signoff (bench of 6c46b95)
     - SIGNOFF PASS: 27 passed, setup +0.035 ns, hold +0.010 ns
   * - lmp_mig
     - build/mig_release (--release, bench of 6c46b95)
     - SIGNOFF PASS: 27 passed

Not done
--------

The top's GDS, sign-off, hand-off and the project's checks on the netlists have not run for
this RTL. The three ECO rounds do not close its setup: the third round's repair found two
endpoints failing and could not mend them, worst -24.3 ps at SS into the enable of
u_sq_remap/u_out/_2011_, the clock gate of the capsule path's output skid buffer, and -14.0 ps
into the enable of its other gate, _2010_. Both paths start at the input be_sq_ready (560 ps
budget), pass two gates of the skid buffer's advance condition and end at the gate's enable,
whose clock arrives 218 ps after the clock port against 488 ps at the register that the budget
counts from (report_checks at SS on 7_eco2.odb and its SPEF, read in a session of its own).
The registers of that skid buffer also stand 50 to 54 ps before the clock mean, against a port
skew limit of 55.6 ps. The first round's prediction of the partition's clock pin was 40 ps early
once routed, the error that the README lists for the ECO's estimate of a new long net.

The same input into the same enable was the worst path of the build of 2a1c321
(runs/build_d61fa7c.rst), so it is a weakness of the skid buffer's structure rather than of this
RTL's change. The next work is an RTL change so that be_sq_ready reaches no clock-gate enable,
and a new build from a clean checkout.
