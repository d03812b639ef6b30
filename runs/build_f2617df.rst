Build at f2617df
================

``make -j2 -k signoff`` ran from an empty build folder in a fresh clone at
f2617df (/var/cache/lmp_final7), with no commit reaching the clone while
it ran. f2617df adds to 5546a40 the sign-off entry for the test enable of
ICGx4_ASAP7_75t_L (3546d98), the clock step's slew limit of 50 ps at SS
with far buffers also tried at their sinks (3b2d768), and the ECO's split
of clock nets over the slew target (run record "ECO rounds at the top",
section Register clock pins over the slew target). The build started at
04:50; the top's sign-off ended at about 07:45. lmp_mig signed off; the
top failed on port skew at three registers and passed every other check,
the RTL comparison and clock slew among them.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (runs.csv row at f2617df)
     - SS setup (ns)
     - Hold (ns)
     - Other
   * - lmp_mig after routing (lmp_mig_route)
     - +0.012
     - +0.015 (FF)
     - no overflow, 0 router markers
   * - lmp_mig final (lmp_mig_final)
     - +0.036
     - +0.008 (FF)
     - no ECO repair needed
   * - lmp_port tree (lmp_port_cts)
     - -0.027
     - +0.014 (FF)
     - placement parasitics, as in the build of 5546a40
   * - lmp_port clock step
     -
     -
     - clkbuf_port_far_0 kept at its registers behind clkbuf_port_rep_1 on
       clknet_2_3_0_clk_regs (45.3 ps from the mean on global route); 50
       of 1,260 port registers more than 45 ps from the mean; the same
       figures as the trial of 3b2d768
   * - lmp_port global and detailed route (lmp_port_route)
     - -0.045, TNS -2.842
     - +0.004 (FF)
     - no overflow, 0 router markers
   * - lmp_port first ECO round (lmp_port_7_eco1)
     - -0.003
     - +0.004 (FF)
     - the leaf of u_qctx/g_merge[2] at 67.2 ps of clock slew at SS split
       with one buffer; partition clock pin moved from 238.8 ps to the
       feed that predicts 208.8 ps, target 215.1 ps; 153 nets rerouted
   * - lmp_port second ECO round (lmp_port_7_eco2)
     - +0.008
     - +0.005 (FF)
     - partition clock pin 214.1 ps for a target of 216.9 ps, left; 9 nets
       rerouted
   * - lmp_port third ECO round (lmp_port_final)
     - +0.008
     - +0.005 (FF)
     - nothing to repair, database passed on unchanged

The first ECO round gave the same figures as the trial of f2617df's ECO
on the trial of 3b2d768, whose tree, clock step and routes this build
repeated exactly at the same thread counts.

Sign-off
--------

- lmp_mig (build/mig_signoff): SIGNOFF PASS, 27 passed, the record among
  them; setup +0.035 ns, hold +0.010 ns, 15.28 mW, the figures of Release
  1.0. Also SIGNOFF PASS with --release (build/mig_release).
- lmp_port (build/port_signoff): SIGNOFF FAIL, 28 passed; failed clocks,
  on port skew only.

  - setup +0.008 ns and hold +0.005 ns in every mode and corner (the
    stage's own final report read +0.008 and +0.005);
  - clock slew at register pins 43.5 ps at TT (u_sq_in/beat_data[224]),
    limit 60: passed;
  - port skew at clk 57.5 ps at SS, 57.8 ps at TT and 55.9 ps at FF,
    limit 55.6, at u_cq_path/east_data[87], [88] and [91], the three
    registers of clkbuf_port_far_0 (failed in func_on and func_off);
  - rtl passed: 9,724 of 9,766 registers' next states proved, the rest on
    64 random runs of 20,000 cycles with no difference;
  - IR drop 1.15% VDD, 1.46% VSS, 1.45% VDDM; power 55.18 mW;
  - routing, LVS, DRC, electrical limits, equiv, bench, coverage, mutants,
    gatesim, crossings and the record passed.

The failure
-----------

The clock step hung clkbuf_port_far_0, which drives three registers of
u_cq_path at (234.3, 156.3) um in the strip north of the partition, behind
a new repeater clkbuf_port_rep_1 at (152.6, 28.4) um, south of the
partition, on clknet_2_3_0_clk_regs. On global-route parasitics that put
the registers 45.3 ps after the mean, within the step's limit of 45 ps only
by rounding, and the step judges tries by the summed excess over that
limit, so a try with more room scores no better. The repeater's net runs
243 um round the partition's east side (M5 128 um, M4 67 um, M6 48 um);
extracted, far_0's input switched on 263 ps of slew at SS, the wire took
87.4 ps and far_0 74.6 ps. Sign-off read the registers 57.5 ps after the
mean at SS, 12.2 ps more than the step's global-route figure.

Read on the final database (an OpenROAD session with the SS views and
the extracted parasitics), a larger repeater would not serve: BUFx16f in
place of the BUFx12 took the registers 7.4 ps earlier at SS and 4.8 ps at
TT, BUFx24 5.0 and 2.2 ps, and either would reroute the 243 um net.

The project's checks
--------------------

They ran on the final netlists of this build after the sign-off runs
(make -k after make signoff's sign-off steps):

- the hand-off was built and its checks passed;
- check-reset, check-scan (8 chains, 11,522 flops) and check-flat-timing
  passed;
- check-targets failed on port skew alone, with the same three registers
  (+57.6 ps at SS, +58.6 ps at TT, +57.2 ps at FF in func_on); outline,
  utilization (54.0%), SLVT share (1.3% top, 0.4% partition), the M7
  reservation (37.0%) and IR drop per rail passed;
- check-mbist passed on both levels, and check-poweroff passed (581
  capsules and 600 completions while the partition was off), as did the
  rail-loss run with VDDM held three cycles;
- the negative runs of MBIST (a stuck bit, a coupling fault) and power-off
  (a bypassed clamp) failed as they must; the run was stopped during the
  flat-timing negative, to rebuild the ECO stages with the change of
  3fdec32 (below), so the remaining negatives did not run on this build.

What followed
-------------

The change of 3fdec32 (run record "ECO rounds at the top", section Port
registers late after extraction) was tried with one ECO round on this
build's final database. The clone was then brought to 3fdec32 (git pull,
with no other change to the clone) and ``make -j2 -k signoff`` run again
in it from 08:35. Make redid the top's three ECO rounds from this build's
6_final and every step after them; the tree, clock step and routes are
this build's. That run is not from a clean checkout, so it does not close
the build from a clean checkout that the closure asks for; a clean build at
3fdec32 would repeat this build's stages up to 6_final exactly, at the
same thread counts, as this build repeated the trial of 3b2d768.

.. list-table::
   :header-rows: 1

   * - ECO round at 3fdec32 (runs.csv rows at 3fdec32)
     - SS setup (ns)
     - Hold (ns)
     - Other
   * - first (lmp_port_7_eco1)
     - -0.004
     - +0.000 (FF)
     - the u_qctx/g_merge[2] leaf split as before; partition clock moved
       as before; clkbuf_port_rep_1 (its registers 54.8 ps late) moved to
       clknet_1_1_0_clk_regs, 36.6 um away, predicted 23.1 ps
   * - second (lmp_port_7_eco2)
     - +0.008
     - +0.002 (FF)
     - 13 nets rerouted; 95 port registers more than 45 ps from the mean
       on the stage's reading, none more than 50 ps late
   * - third (lmp_port_final)
     - +0.008
     - +0.002 (FF)
     - nothing to repair

Sign-off of that run (build/port_signoff, make signoff's own run):
SIGNOFF PASS for lmp_port, 29 passed, the record among them, and SIGNOFF
PASS for lmp_mig again (27 passed).

- setup +0.008 ns and hold +0.002 ns in every mode and corner (hold at FF
  into u_cq_path/east_data[80]/SI);
- port skew at clk 46.6 ps at SS (u_cord/output_qid[3], early), 36.7 ps
  at TT and 39.0 ps at FF (u_cq_path/east_data[87]), limit 55.6;
- clock slew at register pins 43.5 ps at TT, limit 60;
- rtl, routing, LVS, DRC, electrical, IR drop (1.15%, 1.46%, 1.45%) and
  the rest passed; power 55.19 mW.

Neither --record nor --release was run on it, since it is not the build
from a clean checkout.

The project's checks on that run's final netlists: check-flat-timing
passed in all nine mode and corner sets (setup +0.008 ns at SS, hold
+0.002 ns at FF; hold into the partition +0.047 ns at SS from
peer_rx_data[80] and +0.018 ns at FF from peer_rx_data[87]), and
check-targets passed with 0 failed (utilization 54.0%, port skew across
levels -46.3 ps at SS at u_cord/output_qid[3], +37.7 ps at TT and +40.4 ps
at FF at u_cq_path/east_data[87], M7 reservation 37.0%, IR drop per rail
1.15%, 1.80% and 1.84%). Both ran from a make of their own beside make
signoff's. That one built the hand-off, whose checks passed, and passed
check-reset on both levels and check-scan on lmp_mig; the port's scan,
MBIST, power-off and the negative runs had not ended when this record was
written, and the session's end stops them.

The build from a clean checkout at fc9b071 (runs/final_build_fc9b071.rst), which
holds the flow of 3fdec32, repeated the stages of this build up to 6_final
and the ECO rounds and sign-off of the run at 3fdec32, with the same
figures to the last digit that the reports print.
