Final build of both levels
==========================

Both levels were built from an empty build folder in a fresh clone of the
repository (/var/cache/lmp_final3) by ``make -j2 -k signoff``, started at
commit 3b1d955. The builds before it are recorded in
runs/final_build_cc92bfe.rst and runs/final_build_ef1dad8.rst.

Two commits landed while it ran, each before any stage that reads what it
changed had started, so make ran every stage once and the result is that of
a fresh build at the last of them:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - When it reached the build
   * - b60f991
     - the top's ECO splits long nets over the slew limit by place before
       its repairs (flow/eco_lmp_port.tcl, runs/lmp_port_eco.rst)
     - during the top's routing stage, which does not read the file; the
       three ECO rounds ran with it
   * - f6fa692
     - the pending rows of setup and flat timing taken out, after the
       second ECO round ended at +0.006 ns
     - 8 minutes into the top's sign-off run of make signoff, which had
       read the old rows (see Sign-off)

Stage figures
-------------

Every stage up to the top's routing gave the same figures as the build of
cc92bfe (runs.csv, lmp_mig_* and lmp_port_cts to lmp_port_route), which
ran the same inputs at the same thread counts. The rows carry the commit
that was checked out when each stage wrote them.

.. list-table::
   :header-rows: 1

   * - Stage (runs.csv row)
     - SS setup (ns)
     - Hold (ns)
     - Other
   * - Tree (lmp_port_cts)
     - -0.040
     - +0.011 (FF)
     - placement parasitics
   * - Global and detailed route (lmp_port_route)
     - -0.031
     - -0.003 (FF)
     - no overflow, 0 router markers
   * - Before the first ECO round (eco_1.log)
     - -0.016
     - -0.008
     - 51 slew, load and fanout violations, 15 endpoints failing
   * - First ECO round (lmp_port_7_eco1)
     - -0.007
     - +0.006 (FF)
     - u_qctx/place17016's net (35 loads) split into 5 groups; repair_design
       28 buffers in 21 nets, 1 cell changed in Vt, 15 hold buffers; repair
       timed +0.007 ns, 85 nets rerouted; 0 slew, load and fanout violations
   * - Second ECO round (lmp_port_7_eco2)
     - +0.006
     - +0.006 (FF)
     - 1 cell changed in Vt; 2 nets rerouted
   * - Third ECO round (lmp_port_final)
     - +0.006
     - +0.006 (FF)
     - nothing failing, no repair; 0 nets rerouted

The first round from the same 6_final gave the same figures in the trial
trial_eco1_split (runs/lmp_port_eco.rst).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - lmp_mig
     - build/mig_signoff (make signoff)
     - SIGNOFF PASS: 27 passed, the record among them (the figures equal
       runs/signoff.csv)
   * - lmp_mig
     - build/mig_release (--release)
     - SIGNOFF PASS
   * - lmp_port
     - build/port_signoff (make signoff)
     - SIGNOFF FAIL: 27 passed; failed: slack and record. Slack failed only
       on the two pending rows of setup, under which nothing failed any
       more: the run read signoff/pending before f6fa692 emptied it.
       Record failed on setup, +0.006 ns against the -0.050 ns recorded
       from the build of cc92bfe
   * - lmp_port
     - build/port_record (--record, after f6fa692)
     - SIGNOFF PASS: 28 passed; the record not applicable while
       recording. runs/signoff.csv is from this run
   * - lmp_port
     - build/port_release (--release, after the record)
     - SIGNOFF PASS: 29 passed, the record among them

Figures of lmp_port (build/port_signoff): setup +0.006 ns and hold +0.006
ns, both in every mode and corner; port skew 48.4 ps at SS (limit 55.6);
clock slew 56.9 ps at TT (limit 60); static drop 1.16% on VDD, 1.46% on VSS
and 1.45% on VDDM (limit 1.8%); power 55.20 mW; utilization 68.3% of the
core rows; 51,275 logic cells and 9,782 registers; routing, LVS, DRC,
electrical and the RTL comparison pass.

Figures of lmp_mig (build/mig_signoff): setup +0.035 ns, hold +0.010 ns,
static drop 0.39% on VDDM and 0.35% on VSS, power 15.28 mW.

Project checks
--------------

On the final netlists and sign-off runs of the build (make signoff in
/var/cache/lmp_final3, which runs them after the top's sign-off):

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
     - pass: 581 capsules and 600 completions while the partition was off,
       migrations out and back in after power-up
   * - check-poweroff-loss
     - pass with VDDM held three clk cycles after mig_pwr_good falls
   * - handoff
     - every view built; timing on the hand-off SDCs within 1.0 ps of
       sign-off's in all 9 modes and corners; the power-intent check passes
       with 383 clamps for 383 partition outputs
   * - check-flat-timing
     - pass: 27 of 27 checks met in 9 sessions; setup +0.006 ns (func_on
       and func_off SS), hold +0.001 ns (func_on and shift SS,
       peer_rx_data[80] into u_mig/u_rx/beat[80])
   * - check-targets
     - pass, on build/port_signoff: utilization 54.3%, SLVT 2.5% and 0.4%,
       port skew across levels +51.4 ps (u_mig/u_rx/beat[126], func_on
       SS), M7 reservation 37.0% with no wire in the stripes, IR drop per
       rail VDD 1.16%, VSS 1.80% and VDDM 1.84%
   * - negatives
     - every negative target saw its check fail (make -k of OWN_NEGATIVE,
       no error)

make signoff ended with "signoff: some level or check failed", from the
top's sign-off run alone (see Sign-off); every project check passed.

What was not run
----------------

No build was started at f6fa692 itself: the stages of this build read the
same files, and the stages before the ECO gave the figures of the build of
cc92bfe, but a second build at the same commit has not been run. The hold
margin of flat timing into the partition is 1 ps at SS.
