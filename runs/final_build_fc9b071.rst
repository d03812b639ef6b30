Final build of both levels
==========================

Both levels were built from an empty build folder in a fresh clone of the
repository at commit fc9b071 (/var/cache/lmp_final8) by
``make -j2 -k signoff``. No commit reached the clone while it ran. fc9b071
holds the RTL with the fix of the start written during the power-up
(runs/bench_wake_start.rst) and the flow of 3fdec32; the commits between
3fdec32 and fc9b071 change only the README and runs/. The build started at
10:26. lmp_mig's sign-off ended at 10:52, the top's tree stage at 11:28,
its routing stage at 12:35, its three ECO rounds at 13:23 and its sign-off
at 13:46. make signoff ended at 14:41 with "signoff: every level and check
passed".

The builds before it are recorded in runs/final_build_01d32f6.rst (Release
1.0), runs/build_f2617df.rst, runs/build_5546a40.rst,
runs/build_d61fa7c.rst, runs/final_build_3b1d955.rst,
runs/final_build_cc92bfe.rst and runs/final_build_ef1dad8.rst.

This build repeats the build of f2617df up to the top's 6_final, and the
run at 3fdec32 in that build's clone from the ECO rounds on: every stage
gave the same figures, to the last digit that the reports print, at the
same thread counts (lmp_mig 6, lmp_port 8).

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Stage (runs.csv row at fc9b071)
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
     - -0.027, TNS -0.138
     - +0.014 (FF)
     - placement parasitics
   * - lmp_port clock step
     -
     -
     - 3 clock buffers moved; 50 of 1,260 port registers more than 45 ps
       from the mean on global route
   * - lmp_port global and detailed route (lmp_port_route)
     - -0.045, TNS -2.842
     - +0.004 (FF)
     - no overflow, 0 router markers
   * - lmp_port first ECO round (lmp_port_7_eco1)
     - -0.004
     - +0.000 (FF)
     - partition clock pin moved from 238.8 ps to the feed that predicts
       208.8 ps, target 215.1 ps; clkbuf_port_rep_1 (its registers 54.8 ps
       late) moved to clknet_1_1_0_clk_regs, 36.6 um away, predicted
       23.1 ps; 153 nets rerouted
   * - lmp_port second ECO round (lmp_port_7_eco2)
     - +0.008
     - +0.002 (FF)
     - partition clock pin 214.1 ps for a target of 218.2 ps, left; 13
       nets rerouted
   * - lmp_port third ECO round (lmp_port_final)
     - +0.008
     - +0.002 (FF)
     - nothing to repair, database passed on unchanged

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
     - build/port_record (--record)
     - SIGNOFF PASS: 28 passed, the record not applicable; it wrote the
       top's 18 figures to runs/signoff.csv
   * - lmp_port
     - build/port_release (--release)
     - SIGNOFF PASS: 29 passed, the record among them (20 of 20 figures
       within their tolerance of the runs/signoff.csv that the record run
       wrote)

The release run of the top was first started beside the record run, so
that its record check could have read runs/signoff.csv before or after the
record run rewrote it. It passed, and it was run again after the record
run had ended, from 14:37 to 15:01; the table gives that second run.

Figures of lmp_port (build/port_signoff):

- setup +0.008 ns and hold +0.002 ns, both in every mode and corner;
- port skew at clk 46.6 ps at SS (u_cord/output_qid[3], early), 36.7 ps
  at TT and 39.0 ps at FF (u_cq_path/east_data[87], late), limit 55.6;
  0 of 1,257 port registers over; ring_clk 45.1 ps at SS, limit 200;
- clock slew at register pins 43.5 ps at TT (u_sq_in/beat_data[224]),
  limit 60, 0 of 9,782 pins over;
- static drop 1.15% on VDD, 1.46% on VSS and 1.45% on VDDM (limit 1.8%);
- power 55.19 mW, of which the SRAMs and the partition 39.79 mW;
- rtl passed: 42 of 31,251 compare points rest on 20,000 random cycles,
  the others are proved;
- routing, LVS, DRC, electrical, equiv, bench, coverage, mutants, gatesim,
  crossings, goals, levels and the record passed.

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
   * - handoff
     - every view built; timing on the hand-off SDCs the same as on the
       committed SDCs in all 9 modes and corners, to the 0.1 fs that the
       check prints; the power-intent check passes (383 clamps for 383
       partition outputs); its three negative cases rejected
   * - check-reset
     - pass on both levels (16 control outputs of lmp_mig and 13 of
       lmp_port known after reset)
   * - check-scan
     - pass: lmp_mig 1 chain of 1,740 flops; lmp_port 8 chains, 11,522
       scan flops, mig_pwr_en 1 in all 4,680 checks
   * - check-mbist
     - pass on both levels
   * - check-poweroff
     - pass: 581 capsules and 600 completions while the partition was off,
       migrations out and back in after power-up
   * - check-poweroff-loss
     - pass with VDDM held three clk cycles after mig_pwr_good falls
   * - check-resets-rtl, check-resets-netlist
     - 10 of 10 cases on the RTL, 10 of 10 on the final netlists
   * - check-flat-timing
     - pass: 27 of 27 checks met in 9 sessions; setup +0.008 ns (func_on
       and func_off SS), hold +0.002 ns (FF); into u_mig hold +0.047 ns at
       SS (peer_rx_data[80] to u_mig/u_rx/beat[80]) and +0.018 ns at FF
       (peer_rx_data[87])
   * - check-targets
     - pass, 0 failed: utilization 54.0%, SLVT 1.3% and 0.4%, port skew
       across levels -46.7 ps (u_cord/output_qid[3], func_off SS) and
       -46.3 ps in func_on SS with the partition's 402 port registers, M7
       reservation 37.0% with no wire in the stripes, IR drop per rail VDD
       1.15%, VSS 1.80% and VDDM 1.84%
   * - negatives
     - all 13 negative targets saw their check fail as they must: a
       bypassed scan chain and a rail request cut from test_mode, flops
       without reset, a stuck bit and a coupling fault in the memories, a
       bypassed clamp, VDDM held two cycles, timing without parasitics,
       the bad targets case, short rst_n and ring_rst_n on the RTL and the
       netlists, the RTL without the hold-off, and a bypassed clamp of
       peer_rx_ready
