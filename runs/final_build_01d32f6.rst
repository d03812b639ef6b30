Final build of both levels
==========================

Both levels were built from an empty build folder in a fresh clone of the
repository at commit 01d32f6 (/var/cache/lmp_final4) by
``make -j2 -k signoff``. No commit reached the clone while it ran. The build
started at 10:52 and make signoff ended at 15:15 with "signoff: every level and check passed"; the top's routing
stage took 78 minutes and its three ECO rounds 55. The builds before it
are recorded in runs/final_build_3b1d955.rst, runs/final_build_cc92bfe.rst
and runs/final_build_ef1dad8.rst.

This build repeats the build of 3b1d955 to f6fa692, which took two commits
while it ran. Every stage gave the same figures, to the last digit that the
reports print, at the same thread counts (lmp_mig 6, lmp_port 8).

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Stage (runs.csv row at 01d32f6)
     - SS setup (ns)
     - Hold (ns)
     - Other
   * - lmp_mig after routing (lmp_mig_route)
     - +0.012
     - +0.015 (FF)
     - no overflow, 0 router markers
   * - lmp_mig final (lmp_mig_final)
     - +0.042
     - +0.009 (FF)
     - no ECO repair needed
   * - lmp_port tree (lmp_port_cts)
     - -0.040
     - +0.011 (FF)
     - placement parasitics
   * - lmp_port global and detailed route (lmp_port_route)
     - -0.031
     - -0.003 (FF)
     - no overflow, 0 router markers
   * - lmp_port first ECO round (lmp_port_7_eco1)
     - -0.007
     - +0.006 (FF)
     - from -0.016 ns and 51 slew, load and fanout violations; 85 nets rerouted
   * - lmp_port second ECO round (lmp_port_7_eco2)
     - +0.006
     - +0.006 (FF)
     - 2 nets rerouted
   * - lmp_port third ECO round (lmp_port_final)
     - +0.006
     - +0.006 (FF)
     - nothing failing, 0 nets rerouted

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - lmp_mig
     - build/mig_signoff (make signoff)
     - SIGNOFF PASS: 27 passed, the record among them
   * - lmp_port
     - build/port_signoff (make signoff)
     - SIGNOFF PASS: 29 passed, the record among them (20 of 20 figures
       within their tolerance of runs/signoff.csv)
   * - lmp_mig
     - build/mig_release (--release)
     - SIGNOFF PASS: 27 passed
   * - lmp_port
     - build/port_release (--release)
     - SIGNOFF PASS: 29 passed, the record among them

Figures of lmp_port (build/port_signoff): setup +0.006 ns and hold +0.006
ns, both in every mode and corner; port skew 48.4 ps at SS (limit 55.6);
clock slew 56.9 ps at TT (limit 60); static drop 1.16% on VDD, 1.46% on VSS
and 1.45% on VDDM (limit 1.8%); power 55.20 mW; routing, LVS, DRC,
electrical and the RTL comparison pass.

Figures of lmp_mig (build/mig_signoff): setup +0.035 ns, hold +0.010 ns,
static drop 0.39% on VDDM and 0.35% on VSS, power 15.28 mW.

Project checks
--------------

On the final netlists and sign-off runs of the build (make signoff, which
runs them after the top's sign-off):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-scan
     - pass: 8 chains, 11,522 scan flops, mig_pwr_en 1 in all 4,680 checks
   * - check-reset
     - pass on both levels (16 and 13 control outputs known after reset)
   * - check-resets-rtl, check-resets-netlist
     - 10 of 10 cases on the RTL, 10 of 10 on the final netlists
   * - check-mbist
     - pass on both levels
   * - check-poweroff
     - pass: 581 capsules and 600 completions while the partition was off,
       migrations out and back in after power-up
   * - check-poweroff-loss
     - pass with VDDM held three clk cycles after mig_pwr_good falls
   * - handoff
     - every view built; timing on the hand-off SDCs within 1.0 ps of
       sign-off's in all 9 modes and corners; the power-intent check passes
   * - check-flat-timing
     - pass: 27 of 27 checks met in 9 sessions; setup +0.006 ns (func_on
       and func_off SS), hold +0.001 ns (func_on SS, peer_rx_data[80] into
       u_mig/u_rx/beat[80])
   * - check-targets
     - pass: utilization 54.3%, SLVT 2.5% and 0.4%, port skew across levels
       +51.4 ps (u_mig/u_rx/beat[126], func_on SS), M7 reservation 37.0%
       with no wire in the stripes, IR drop per rail VDD 1.16%, VSS 1.80%
       and VDDM 1.84%
   * - negatives
     - every negative target of the build's Makefile saw its check fail

What was not run
----------------

The negatives that were added after 01d32f6 (check-resets-rtl-ring-negative
and check-resets-netlist-ring-negative) and the replay of the faults run
were not part of this make signoff.
They were run afterwards from the commit that adds them, on this build's
final netlists (/var/cache/lmp_build/r4): check-resets-rtl and
check-resets-netlist passed 10 of 10 cases each with the new check of a
create applied twice, and both ring negatives saw the bench fail as it
must ("create applied twice, ERR_STATUS 0008 shows a refused queue
write"). The replay of the faults run passed on the RTL of 01d32f6
(34,270 trace lines) and is part of CI.

The fix of the start written during the power-up (runs/bench_wake_start.rst)
changes lmp_qctx after this build, and has not been through the physical
flow.
