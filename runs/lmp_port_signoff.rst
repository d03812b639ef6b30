Whole sign-off of lmp_port
==========================

The second whole run (``signoff run signoff/lmp_port.toml -j 8 --out
build/port_signoff``, about 22 minutes) on the top's database of the second routed
run (flow of commit 2fa54e9, ECO passed by; runs/lmp_port_route.rst), with
lmp_mig's signed-off database, the pending list and the unread-input
allowance of commit 3a7612f and after. Every open item is on the pending
list, with its figure (signoff/pending). The first run, before the pending
list was brought up to date, is described in runs/lmp_port_route.rst.

.. code-block:: text

   signoff 1.6d: lmp_port (block, asap7); logs in /var/cache/lmp_build/port_signoff
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 36 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  grid         9 of 9 items passed, 140 s
   PASS  bench        15 of 15 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 176 s
   PASS  parasitics   3 of 3 items passed, 278 s
   OPEN  electrical   10 of 19 items passed, 278 s
   PASS  crossings    8 of 8 items passed, 282 s
   OPEN  slack        44 of 54 items passed, 282 s
   PASS  corners      14 of 14 items passed, 282 s
   PASS  macros       19 of 19 items passed, 415 s
   OPEN  lvs          6 of 7 items passed, 429 s
   PASS  power        4 of 4 items passed, 579 s
   OPEN  ir           0 of 3 items passed, 686 s
   PASS  exceptions   3 of 3 items passed, 700 s
   OPEN  clocks       15 of 24 items passed, 701 s
   PASS  constrained  26 of 26 items passed, 701 s
   PASS  sdc          33 of 33 items passed, 702 s
   PASS  gatesim      22 of 22 items passed, 744 s
   OPEN  routing      4 of 13 items passed, 800 s
   OPEN  rtl          5 of 6 items passed, 1018 s
   PASS  mutants      2 of 2 items passed, 1181 s
   OPEN  drc          3 of 6 items passed, 1209 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN lmp_port (not signed off): 21 passed; open: rtl, routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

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
   cell_area_um2=9215.6
   wire_length_um=6.0677e+05
   power_mw=54.875
   period_ns=1.111
   setup_slack_ns=-0.058555
   hold_slack_ns=-0.015146
   timed_endpoints=63823
   exceptions=22
   excepted_endpoints=278
   max_delays_ns=1.111

The deck ran on 89 of the die's 442 windows, as the command samples them;
its 110 markers in judged rules all lie at the partition's west-edge pins.
