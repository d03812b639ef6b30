Final build of both levels at ef1dad8 (superseded)
==================================================

Both levels were built from an empty build folder in a fresh clone of the
repository (/var/cache/lmp_final), by ``make -j2 -k signoff`` started at
commit 00c93c3. Fixes that landed while it ran touched only files that the
stages after them read, and make redid those stages in the same folder:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Stages redone
   * - 18c1e59
     - pin corridors of neighbouring partition pins meet midway (the new
       mcfg_image pins had made two corridors overlap on M3, and the views
       stage stopped)
     - partition views, then the top from its floorplan
   * - 0d87886
     - the top's tree splits long leaves and hangs off-mean port registers
       (runs/lmp_port_clock_tree.rst)
     - top tree onward (the first tree of 18c1e59 was discarded before
       routing)
   * - ef1dad8
     - the top's ECO no longer hangs port registers (the first ECO left hold
       at -0.059 ns at FF) and upsizes scan flops over the slew limit
     - top ECO, GDS and views
   * - d58328b
     - bench: three more scenarios in the faults run (mutants of lmp_mig)
     - sign-off runs only

The partition's stages ran once, at 00c93c3. The partition's sign-off and the
top's first sign-off were run by hand with ``--record``, which writes
runs/signoff.csv, and the project's checks with make in the same folder.

Stages of the top
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup (ns)
     - Hold (ns)
     - Other
   * - Tree (runs.csv lmp_port_cts, 0d87886)
     - -0.040
     - +0.011
     - placement parasitics
   * - Global route (lmp_port_route)
     - -0.022
     - -0.001 (FF)
     - no overflow
   * - Detailed route
     - 
     - 
     - markers after each pass: 14,746, 1,496, 743, 8, 0
   * - ECO, first (lmp_port_final_eco_balance)
     - +0.005
     - -0.059 (FF)
     - 165 port registers hung on earlier tree nets; discarded
   * - ECO, final (lmp_port_final, ef1dad8)
     - +0.005
     - +0.007 (FF)
     - 0 slew, load and fanout violations; 5 scan flops upsized

The routed top has 0 router markers. The partition's pins, on the top's
tracks and with corridors in the abstract (runs/partition_pins.rst), drew no
marker at the west edge, where the build of 73ee5fd had 821.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Checks that fail
   * - lmp_mig
     - build/mig_signoff (--record)
     - SIGNOFF PASS
     - none (record not applicable while recording)
   * - lmp_port
     - build/port_signoff (--record)
     - SIGNOFF FAIL
     - clocks (port skew 62.2 ps against 55.6 ps), ir (5.35% VDD, 3.42% VSS,
       2.52% VDDM against 1.8%), and six stale pending rows (routing, lvs,
       drc, electrical, rtl, record), which were then taken out

With the stale rows taken out of signoff/pending (e8b593d), the runs again on the same build
gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - lmp_mig
     - build/mig_signoff_final
     - SIGNOFF PASS (27 passed, record among them)
   * - lmp_mig
     - build/mig_release (--release)
     - SIGNOFF PASS
   * - lmp_port
     - build/port_signoff_final
     - SIGNOFF OPEN: 27 passed; open: ir, clocks
   * - lmp_port
     - build/port_release (--release)
     - SIGNOFF FAIL: 27 passed; failed: ir, clocks

The lock check is not applicable in the clone, which lies outside the project's usual place;
``signoff lock`` in the working repository compares the locked limits.

Figures of lmp_port (build/port_signoff): setup +0.005 ns, hold +0.007 ns,
clock slew 59.7 ps at TT (limit 60), power 55.16 mW, utilization 68.4% of
the core rows, 51,275 logic cells and 9,782 registers, 0 router markers,
coverage 97.3% of lines and 97.0% of branches, mutants 93.3% (all) and 100%
(control). The RTL comparison proves every register's next state but 42,
which rest on 20,000 random cycles (u_cord's ordering window).

Figures of lmp_mig (build/mig_signoff): setup +0.035 ns, hold +0.010 ns,
static drop 0.39% on VDDM and 0.385% on VSS, power 15.28 mW, coverage 95.4%
and 95.9%, mutants 86.7% (26 of 30) and 95%.

Project checks
--------------

On the final netlists and sign-off runs of the build (make in /var/cache/lmp_final):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-scan
     - pass: 8 chains, 11,522 scan flops, mig_pwr_en 1 in all 4,680 checks
   * - check-reset
     - pass on both levels (16 and 13 control outputs known); the partition's bench first failed
       to compile, as it lacked the new input mcfg_image, and was mended (2f66269)
   * - check-resets-rtl, check-resets-netlist
     - 10 of 10 cases on the RTL, 10 of 10 on the final netlists
   * - check-mbist
     - pass on both levels
   * - check-poweroff
     - failed at first on the run and on its reference alike: the power-off bench's peer did not
       acknowledge an applied COMMIT, which the fix of P1 requires, so no migration finished. With
       the bench mended (a5666f2) it passes: 581 capsules and 600 completions while the
       partition was off, migrations out and back in after power-up
   * - check-poweroff-loss
     - pass with VDDM held three clk cycles after mig_pwr_good falls; two cycles fail (negative)
   * - check-flat-timing
     - met in all 9 modes and corners; worst setup +0.005 ns, worst hold +0.006 ns (func_on SS,
       peer_rx_data[80] into u_mig). The first try failed because check-targets ran the same
       sessions at the same time; run alone it passes
   * - check-targets
     - fails on port skew (+62.1 ps func_off SS, +55.9 ps func_on SS, against 55.6 ps) and on
       IR drop per rail (VDD 5.35%, VSS 3.81%, VDDM 2.91% against 2.4%); utilization 54.3%,
       SLVT 2.7% and 0.4%, M7 reservation 37.0% pass
   * - handoff
     - every view built; timing on the hand-off SDCs equals sign-off's in every mode and corner;
       the power-intent check fails on 12 hold cells between partition outputs and their clamps
   * - negatives
     - every negative target saw its check fail (make -k of OWN_NEGATIVE, exit 0)

What was not run
----------------

The build did not start over from an empty folder after the fixes listed
above. Each fix changed only the inputs of the stages that make redid, and
every stage runs at a fixed thread count, so a fresh build at the last commit
is expected to give the same databases, but that has not been shown.
