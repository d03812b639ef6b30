Whole sign-off of lmp_port
==========================

The latest whole run (``signoff run signoff/lmp_port.toml -j 8 --out
build/port_signoff``, about 20 minutes) on the top's database after the ECO
(routed by the flow of commit 2fa54e9, ECO by that of 86e3bdd;
runs/lmp_port_route.rst), with lmp_mig's signed-off database. Every open item
is on the pending list, with its figure (signoff/pending). The two earlier
whole runs, on the database that the ECO stage had passed on unchanged
(setup -0.059 ns, hold -0.015 ns), ended SIGNOFF FAIL on stale pending rows and
then SIGNOFF OPEN with 21 checks passing (runs/lmp_port_route.rst).

.. code-block:: text

   signoff 1.6d: lmp_port (block, asap7); logs in /var/cache/lmp_build/port_signoff
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 36 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 87 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  grid         9 of 9 items passed, 178 s
   PASS  bench        15 of 15 items passed, 236 s
   PASS  crossings    8 of 8 items passed, 254 s
   PASS  coverage     3 of 3 items passed, 322 s
   PASS  power        4 of 4 items passed, 377 s
   PASS  parasitics   3 of 3 items passed, 404 s
   OPEN  electrical   10 of 19 items passed, 405 s
   PASS  slack        54 of 54 items passed, 407 s
   PASS  corners      14 of 14 items passed, 407 s
   OPEN  lvs          6 of 7 items passed, 416 s
   PASS  gatesim      22 of 22 items passed, 588 s
   OPEN  ir           0 of 3 items passed, 589 s
   PASS  macros       19 of 19 items passed, 680 s
   PASS  constrained  26 of 26 items passed, 885 s
   PASS  exceptions   3 of 3 items passed, 885 s
   OPEN  clocks       15 of 24 items passed, 885 s
   PASS  sdc          33 of 33 items passed, 886 s
   OPEN  routing      4 of 13 items passed, 993 s
   OPEN  rtl          5 of 6 items passed, 1118 s
   OPEN  drc          3 of 5 items passed, 1182 s
   PASS  mutants      2 of 2 items passed, 1221 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN lmp_port (not signed off): 22 passed; open: rtl, routing, ir, drc, lvs, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Figures of the run (report.json):

.. code-block:: text

   bench_capsule_cycles=2
   bench_completion_cycles=2
   bench_completion_latency=6
   bench_cycles=14568
   bench_snapshot_cycles=525
   synth_cells=56939
   die_area_um2=41990
   core_area_um2=40189
   cell_area_um2=9220.4
   wire_length_um=6.0674e+05
   power_mw=54.877
   period_ns=1.111
   setup_slack_ns=0.005685
   hold_slack_ns=0.005051
   timed_endpoints=63823
   exceptions=22
   excepted_endpoints=278
   max_delays_ns=1.111

The deck ran on a sample of the die's windows, as the command draws them; its
markers in judged rules all lie at the partition's west-edge pins.
