Final build of both levels, Release 1.2
=======================================

Both levels were built from an empty build folder in a fresh clone of the
repository (/var/cache/lmp_rel14) by ``make -j2 -k signoff``. The clone
started at commit 0200745 at 13:57 and was pulled to b08c384 at 15:49,
while the top's routing stage ran and before its first ECO round. The two
commits between them change only flow/eco_lmp_port.tcl (the step that
moves the clock input of a clock gate whose enable misses setup), the
replay of traced bench runs and the specification. No stage that had run
or was running reads those files, so ``make signoff`` from a clean
checkout of b08c384 runs the same stages on the same inputs. The ECO step
found no clock gate to move in any of the three rounds ("no clock gate
misses setup on its enable"), so it changed nothing in this layout. The
rows of runs.csv carry the commit that the clone held when each stage
ended: 0200745 up to the top's tree stage, b08c384 from its routing stage
on.

The RTL differs from the build of dba567a (runs/final_build_dba567a.rst) in
the capsule path's output buffer only: a two-entry FIFO whose read pointer
selects the output, so be_sq_ready reaches no clock-gate enable
(specification, section Capsule path).

The builds before it are recorded in runs/final_build_01d32f6.rst (Release
1.0), runs/final_build_fc9b071.rst (Release 1.1) and
runs/final_build_dba567a.rst, and the other builds in the other records of
runs/.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Stage (runs.csv row)
     - SS setup (ns)
     - Hold (ns)
     - Other
   * - Synthesis (cells.csv, 0200745)
     -
     -
     - 43,502 logic cells and 9,850 flops at the top, 9,852 and 1,740 in
       lmp_mig, 53,354 in all
   * - lmp_mig after routing (lmp_mig_route)
     - +0.012
     - +0.015 (FF)
     - no overflow, 0 router markers; every lmp_mig stage gave the figures
       of the builds of fc9b071 and dba567a
   * - lmp_mig final (lmp_mig_final)
     - +0.036
     - +0.008 (FF)
     - no ECO repair needed
   * - lmp_port tree (lmp_port_cts)
     - -0.090, TNS -0.782
     - +0.013 (FF)
     - placement parasitics; worst into the enable of
       u_qctx/u_db_skid/_513_ from that skid buffer's own registers
   * - lmp_port clock step
     -
     -
     - 11 clock buffers moved; 37 port registers more than 45 ps after the
       mean of 515.3 ps before the step
   * - lmp_port global and detailed route (lmp_port_route)
     - -0.054, TNS -0.770
     - -0.009 (FF)
     - no overflow, 0 router markers
   * - lmp_port first ECO round (lmp_port_7_eco1)
     - -0.012, TNS -0.012
     - -0.009 (FF)
     - before it -0.077 ns and 116 endpoints failing; partition clock pin
       moved from 264.0 ps toward its target of 238.7 ps; clkbuf_port_iso_2
       refed; 71 hold buffers; 295 nets rerouted
   * - lmp_port second ECO round (lmp_port_7_eco2)
     - +0.005
     - +0.005 (FF)
     - partition clock pin 274.3 ps for 244.4 ps, moved again; 10 hold
       buffers; 33 nets rerouted; 0 of 1,020 port registers more than
       45 ps from the mean
   * - lmp_port third ECO round (lmp_port_final)
     - +0.004
     - +0.004 (FF)
     - partition clock pin 258.1 ps for 243.7 ps, moved again; 28 hold
       buffers; 56 nets rerouted; 0 slew, load and fanout violations

Once routed, the partition's clock pin stood 35.3 ps later than the first
round had predicted (274.3 ps for 239.0 ps) and 10.7 ps later than the
second round had (258.1 ps for 247.4 ps). That is the ECO's estimate of a
new long net, a weakness that the README lists.

The tree stage's worst paths after its repair (4_cts.odb, read at SS on
placement parasitics in a session of its own) were the enable of
u_qctx/u_db_skid/_513_ at -87.7 ps, be_sq_data through the FIFO's read
pointer and output multiplexer at -34.3 ps, and ring_rst_n into its two
synchronizers at -41.1 and -36.2 ps. After the clock step the same reading
on 5_1_grt.odb gave -17.3 ps at that enable and -41.3 ps at be_sq_data.
The ECO rounds mended all of them on extracted parasitics.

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
     - build/port_signoff (make signoff, configuration of 0200745)
     - SIGNOFF FAIL: 27 passed; rtl and record failed
   * - lmp_port
     - build/port_record (--record, configuration of 8fb136b)
     - SIGNOFF PASS: 28 passed, the record not applicable; it wrote the
       top's rows of runs/signoff.csv
   * - lmp_port
     - build/port_release (--release, after the record run)
     - SIGNOFF PASS: 29 passed, the record among them (20 of 20 figures
       within their tolerance of the runs/signoff.csv that the record run
       wrote)
   * - lmp_mig
     - build/mig_release (--release)
     - SIGNOFF PASS: 27 passed

The make run reached the top's sign-off at 17:49 and ended at 18:54. The
runs after it used the same clone: it was pulled to 8fb136b at 18:11, when
the record run started (it ended at 18:36), and to 232c3de at 18:37, while
make signoff ran the project's checks, none of which reads the file that
232c3de changes (the hand-off had ended). lmp_mig's release run ran from
18:18 to 18:30, the top's from 18:37 to 18:58, after the record run, and
make handoff into build/handoff2 from 18:38 to 18:53.

The first sign-off of the top failed two checks. The register comparison
with the RTL reported the 76 registers of u_qctx/g_copy[1].u_copy as
differing: the repairs had swapped that buffer's four clock gates to
ICGx1_ASAP7_75t_SL, and the configuration held the test enable at 0 only
for ICGx1_ASAP7_75t_R and ICGx4_ASAP7_75t_L, so the comparison left
test_mode free behind those gates. 8fb136b adds the SLVT flavour, and the
record run's comparison passed: 42 of 31,755 compare points rest on
20,000 random cycles, the others are proved. The record check compared
the build with Release 1.1's rows and failed on the cell area, the
synthesized cells and the wire length, as a changed RTL must.

Figures of lmp_port (build/port_signoff; the record run gave the same):

- setup +0.005 ns at SS and hold +0.004 ns at FF, both in every mode and
  corner; shift +0.814 ns and +0.004 ns;
- port skew at clk 52.6 ps, limit 55.6; clock slew at register pins
  46.3 ps at TT, limit 60;
- static drop 1.16% on VDD, 1.47% on VSS and 1.45% on VDDM (limit 1.8%);
- power 55.43 mW, of which the SRAMs and the partition 39.79 mW;
- 67,559 placed cells, wire length 634,225 um, 0 router markers, LVS and
  DRC pass (the deck on 89 of 442 windows);
- bench 12 of 12 runs (capsule 2, completion 2, latency 6, snapshot 525
  cycles), gate-level bench 24 of 24, coverage 97.4% of lines and 97.1% of
  branches, mutants 30 of 30 and control 19 of 20 with one equivalent
  (survivor 93, README).

Figures of lmp_mig (build/mig_signoff): setup +0.035 ns, hold +0.010 ns,
static drop 0.39% on VDDM and 0.35% on VSS, power 15.28 mW; coverage
95.4% and 95.9%, mutants 86.7% and control 95%.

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
       committed SDCs in all 9 modes and corners, within the check's 1.0 ps;
       the power-intent check passes (329 clamps for the 329 partition
       outputs that drive a load, 54 drive nothing). In make signoff the
       negative case of a load on an unclamped output did not run: its
       netlist edit stopped, because the bit sits on the unread wire
       ``mig_req_wdata[150]`` and not on an unconnected name, and the target
       failed. ``make handoff HANDOFF=build/handoff2`` at 232c3de, which
       mends the edit, passed with its three negative cases rejected, the
       power-intent check naming ``u_mig/mctx_req_wdata[150] is not listed
       with a clamp``
   * - check-reset
     - pass on both levels (16 control outputs of lmp_mig and 13 of
       lmp_port known after reset)
   * - check-scan
     - pass: lmp_mig 1 chain of 1,740 flops; lmp_port 8 chains, 11,590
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
     - pass: 27 of 27 checks met in 9 sessions; setup +0.002 ns (func_on
       SS), hold +0.004 ns (FF); into u_mig hold +0.089 ns at SS
       (peer_rx_data[86] to u_mig/u_rx/beat[86]) and +0.047 ns at FF
       (peer_rx_data[119])
   * - check-targets
     - pass, 0 failed: utilization 54.7%, SLVT 3.0% and 0.4%, port skew
       across levels +53.7 ps (u_cq_path/east_data[80], func_on SS, with
       the partition's 402 port registers) and +48.6 ps in func_off SS, M7
       reservation 37.0% with no wire in the stripes, IR drop per rail VDD
       1.16%, VSS 1.82% and VDDM 1.84%
   * - negatives
     - all negative targets saw their check fail as they must: a bypassed
       scan chain and a rail request cut from test_mode, flops without
       reset, a stuck bit and a coupling fault in the memories, a bypassed
       clamp, VDDM held two cycles, timing without parasitics, the bad
       targets case, short rst_n and ring_rst_n on the RTL and the
       netlists, the RTL without the hold-off, and a bypassed clamp of
       peer_rx_ready

The make run ended with "signoff: some level or check failed". The two
targets that failed were the top's sign-off (rtl and record, above) and
the hand-off (its one negative case, above), and every other target
passed.
