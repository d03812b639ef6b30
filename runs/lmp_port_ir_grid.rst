Power grid and bumps of the top, derived from the current
=========================================================

The whole sign-off run of the top (build/port_signoff) measured static drop of 5.31% on VDD,
3.42% on VSS and 2.52% on VDDM, against the specification's share of 1.8% (12.6 mV at 0.7 V)
for lmp_port. This study finds where that drop is taken, derives a grid and bump assignment
from the current, and measures candidates on trial databases. The grid that met the share is
in the flow since commit aa6765b (section The grid); it needed a rebuild of the
top from its floorplan.

How the trials were run
-----------------------

Each trial database is sign-off's own routed database of the top
(build/port_signoff/layout/final.odb) with its supply wires removed and the grid built again by
a copy of flow/pdn.tcl with the candidate's changes. The cells, their places and the signal
wires are therefore exactly those that sign-off analysed. flow/bumps.py (or the candidate's
copy) then maps the bumps on the trial's DEF and writes the feed points.

The drop comes from an own script around OpenROAD's ``analyze_power_grid``. It loads each
instance with the power of sign-off's power report (build/port_signoff/power/instances.tsv),
adds the specified SRAM power and the partition's 15.26 mW from its own sign-off run, sets the
kit's sheet and cut resistances (M8 and M9 at 0.401 ohm per square, as sign-off takes them), and
feeds the net at a square as wide as the strap under each feed point. The scripts and all
output are in build/irG, one folder per trial.

On the present grid (build/irG/c0) the script gave 5.31% (37.2 mV) on VDD, 3.42% (23.9 mV) on
VSS and 2.52% (17.6 mV) on VDDM, the same figures as sign-off to the last digit. The error of
the study on the present grid is therefore below 0.01%. A candidate grid changes only the
supply wires, so the same script reads it in the same way. The chosen grid was also checked by
the sign-off command itself (below).

Current per rail and region
---------------------------

The workload's power of 54.9 mW gives these currents at 0.7 V:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells (mA)
     - SRAMs (mA)
     - Rails
   * - West of the partition (x < 134.4 um)
     - 12.8
     - 35.0
     - VDD, VSS
   * - South of the partition
     - 8.4
     - 0
     - VDD, VSS
   * - Strips north and east of the partition
     - 0.4
     - 0
     - VDD, VSS
   * - Partition (lmp_mig)
     - 21.8
     -
     - VDDM, VSS

VDD carries 56.6 mA, VDDM 21.8 mA and VSS 78.4 mA. The ten SRAMs of the top, all west of the
partition, draw 62% of the VDD current.

Where the drop is taken
-----------------------

The drop of each part of the path was found by making the layers ideal one after another from
the top down and taking the difference of the worst drops (``budget.sh`` in build/irG). The
worst point moves as layers become ideal, so the parts are close but not exact.

.. list-table:: Drop per part of the path, present grid (build/irG/c0), mV
   :header-rows: 1

   * - Part
     - VDD
     - VSS
     - VDDM
   * - M9 straps, from the bump points
     - 10.5
     - 17.9
     - 10.9
   * - M8 straps (VDDM: the partition's M8 pins)
     - 22.4
     - 1.3
     - 6.7
   * - M7 straps and their vias, between the reserved stripes
     - 1.1
     - 0.3
     - 0
   * - M6 straps and V6
     - 0.8
     - 0.2
     - 0
   * - M5 straps and V5
     - 0.1
     - 0.3
     - 0
   * - Stacks from M5 to M2
     - 0.5
     - 1.0
     - 0
   * - M1 and M2 rails
     - 1.8
     - 2.9
     - 0
   * - Total
     - 37.2
     - 23.9
     - 17.6

The mesh on M8 and M9 takes 33 of the 37 mV on VDD and 19 of the 24 mV on VSS. The path from
M8 down to the rails takes only 4.3 mV on VDD and 4.7 mV on VSS. The earlier reading of the
drop map (run record Static IR drop at the top), which put 12 to 18 mV into that vertical path, is wrong: the
drop beside a bump is spreading in the M9 straps from a 1.6 um feed point. The M8 part of VDD
is the always-on area south of the partition (8.4 mA), which draws its VDD along M8 from the
west, because the M9 straps in the partition's columns carry VDDM and VSS down to the die's
south edge and no VDD bump stands there.

Budget
------

The vertical path stays as it is: the M7 stripes fix M7, and M1 to M6 carry signals. Its
4.3 mV on VDD and 4.7 mV on VSS leave about 8 mV of the 12.6 mV share for the mesh and the
spreading from the bumps. The mesh part scales with the current per bump and the sheet
resistance of one net's straps:

- In sign-off M8 and M9 have 0.401 ohm per square. Straps of 1.6 um every 12 um per net give
  each net 3.0 ohm per square in the straps' direction. The kit allows 2.0 um at most on M8 and
  M9 (MAXWIDTH and the deck's M8.W.5 and M9.W.5) and 1.0 um between such wide straps. Pairs of
  2.0 um straps at a 6 um pitch give each net 1.2 ohm per square, 2.5 times less, and put three
  straps of the bump's net under each 16 um pad instead of one or two.
- Per bump, the present map gives VDD 11.3 mA (5 bumps), VSS 9.8 mA (8) and VDDM 10.9 mA (2).
  With the M9 straps south of the partition on VDD, the same checkerboard gives VDD 6 bumps
  (9.4 mA each) and VSS 7 (11.2 mA each). The 50 um grid has 15 sites and 4 of them lie over
  the partition, so this is as even as the sites allow. A third VDDM site takes one of the two
  VSS sites over the partition.

Scaled from the present VSS figure (17.9 mV in M9 at 9.8 mA a bump), the wider mesh should
take about 17.9 x 1.2 / 3.0 x 11.2 / 9.8 = 8.2 mV at 11.2 mA a bump, just over the 8 mV that
the budget leaves. The trials measured 5.3 mV, because each pad now feeds three straps.

Candidates
----------

.. list-table:: Drop at the top, % of 0.7 V (limit 1.8%)
   :header-rows: 1

   * - Trial
     - Grid and bumps
     - VDD
     - VSS
     - VDDM
   * - c0
     - present grid, present checkerboard (5 VDD, 2 VDDM, 8 VSS)
     - 5.31
     - 3.42
     - 2.52
   * - c1
     - M8 and M9 in 2.0 um pairs at 6 um, bumps as in c0
     - 2.39
     - 1.33
     - 1.56
   * - c2
     - c1 with the partition's VDDM straps in a macro grid of pdngen
     - failed
     - failed
     - failed
   * - c2r
     - c1, partition columns on M9 VDDM, VSS and VDD in turn (9 um per net), bumps south of
       the partition on VDD (6 VDD, 2 VDDM, 7 VSS)
     - 1.14
     - 2.12
     - 1.83
   * - c4
     - c1, VDDM straps on M9 end at the partition's south edge and VDD takes them over south
       of it, bumps as in c2r
     - 1.14
     - 1.46
     - 1.45
   * - c3m
     - c4's grid, three VDDM sites over the partition (6 VDD, 3 VDDM, 6 VSS)
     - 1.14
     - 2.04
     - 1.07
   * - c3p
     - c4's grid, bump grid moved to (5, 9) um, 24 sites (9 VDD, 2 VDDM, 13 VSS)
     - 1.24
     - 1.26
     - 1.87

c2 stopped in check_power_grid (PSM-0069): pdngen ends a macro grid's straps at the macro's
outermost pins (y 57.96 to 143.56 um) and cuts the core straps 1 um short of the macro, so the
VSS straps over the partition were apart from the top's VSS. c3m and c3p ran on c3, the first
build of c4's grid, which lacked the VDDM strap at x = 244 um and read 1.14%, 1.46% and 1.47%.
c3p needs pads that hang over the block's edge, moves the bump grid off (25, 25), which the
integration notes fix, and leaves VDDM over its share. A third VDDM site moves VSS over its
share.

c4 meets the share on all three rails. Its budget (build/irG/c4):

.. list-table:: Drop per part of the path, c4, mV
   :header-rows: 1

   * - Part
     - VDD
     - VSS
     - VDDM
   * - M9 straps
     - 4.2
     - 5.3
     - 5.6
   * - M8 straps (VDDM: the partition's M8 pins)
     - 0.3
     - 0.3
     - 4.6
   * - M7 down to the rails
     - 3.5
     - 4.6
     - 0
   * - Total
     - 8.0
     - 10.2
     - 10.2

The partition's feed points move with the top's straps, 153 VDDM and 152 VSS crossings
instead of 90 and 72. The same script on the partition's sign-off database
(build/mig_signoff/layout/final.odb, its own power report) read 0.39% on VDDM and 0.38% on VSS
with the present points, as its sign-off run did, and 0.39% and 0.35% with the new ones
(build/irG/mig_old and mig_new). Over both levels VDDM then sums to 1.84% and VSS to 1.81%,
against 2.4%.

The grid of c4
--------------

M1 to M7 are unchanged. The top's M8 and M9 straps are 2.0 um wide with 1.0 um between them,
VDD and VSS (VDDM and VSS over the partition) in turn on a 3 um step. pdngen lays the M9
straps over the partition's pins as VDDM and VSS from the south to the north edge of the core.
After pdngen, flow/pdn.tcl cuts each VDDM strap at the partition's south edge, hands the part
south of it (1 um short of the edge) to VDD, and joins that part to every VDD strap on M8 that
it crosses with the via that pdngen used between VDD straps on M8 and M9. The M9 pins that
pdngen put on those straps move with them. 17 straps were handed over, and check_power_grid
found every shape of VDD, VSS and VDDM connected. The patched flow/pdn.tcl, run once more
(build/irG/c4f), gave the same supply wires, pins and feed points as c4. pdngen left out
the VDD strap at x = 250.16 um, which would overlap the ends of the partition's M8 pins, and
printed no message about it. The bump rule keeps the checkerboard, and a power site carries
VDDM when its whole pad lies over the partition and VDD otherwise.

.. list-table:: Bumps of c4
   :header-rows: 1

   * - Row (y, um)
     - x = 25
     - 75
     - 125
     - 175
     - 225
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
     - VDDM
   * - 75
     - VSS
     - VDD
     - VSS
     - VDDM
     - VSS
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

Cost in tracks and rules
------------------------

The supply metal of M1 to M7 in c4's DEF equals c0's (``tracks.py`` in build/irG, share of the
die's area): M1 and M2 2.98%, M5 3.09%, M6 7.40%, M7 7.69%, so no signal track is lost. M8
rises from 16.9% to 43.0% and M9 from 26.0% to 63.2%, layers that carry no signal. The vias
from M7 to M8 rise from 386 to 762 arrays, and each lies inside the overlap of an M7 and an M8
strap. Since the blockages of M2 to M7 are the same, global routing sees the same capacity,
and no global route of the trial was run.

The via arrays that the closing notes name were read from c4's DEF (``viacheck.py``, seen to
fail on a copy with V8 cuts at 50 nm): V6 and V7 cuts stand 46 nm apart (rule 45 nm), V8 cuts
74 nm (rule 57 nm), and every array meets the enclosure rules. No M8 or M9 strap is wider than
2.0 um, and none is closer than 1.0 um to a strap of another net. The kit's DRC deck was not
run on the trial, because no GDS was streamed from it.

Sign-off on the trial
---------------------

The sign-off command ran on c4's trial database, from a checkout of commit 73ee5fd (the commit
whose netlist and testbench that database holds) with a copy of signoff/lmp_port.toml that
differs only in ``[files] odb`` and with c4's feed points:

.. code-block:: text

   signoff run signoff/lmp_port_trial.toml --only power,ir -j 2 --out build/irG/signoff_c4

   PASS  power        4 of 4 items passed, 251 s
   PASS  ir           3 of 3 items passed, 500 s
   figures: power_mw=54.879

Its drop logs (build/irG/signoff_c4/ir) read 7.98 mV (1.14%) on VDD, 10.2 mV (1.46%) on VSS and
10.2 mV (1.45%) on VDDM, the figures of the study's script. A first attempt from the checkout of
the trials (commit 00c93c3) failed in power, because that commit's testbench expects a reset
value of register 07 (PWR_TIMEOUT) that the database's older netlist lacks. A second run, before
flow/pdn.tcl moved pdngen's M9 pins along with the straps, read 1.54% on VDDM: the VDDM pins
still covered the straps' southern length, by then VDD, and sign-off, which turns pins into
wires, saw VDDM metal there. The pins now move with the straps, and the check read 1.45%.

What was not run or stays open
------------------------------

- The grid is a study. The top has not been rebuilt with it, so placement, the clock tree and
  routing on the new M8 straps over the M7 via arrays are untested.
- The partition's sign-off was not run again with its new feed points, only the study's script.
- pdngen leaves 55 vias between an SRAM's M4 VSS pin and the M5 straps out (PDN-0110 at
  x = 72.79 um), in the present flow as well as in every trial.
- The sections Power grid and bumps of the specification and Bumps of the integration notes
  describe the present grid and must follow the patch when it lands.

The grid
--------

The chosen grid, its bump rule and the feed points of both levels landed in the flow at commit
aa6765b, unchanged from the trial. flow/pdn.tcl and flow/bumps.py carry it; the study's patch
is in that commit.
