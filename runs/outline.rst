Top outline
===========

The outline is a 1.6:1 rectangle at 53% utilization, counted flat: the cells
of both levels and all fourteen SRAMs over the top's core. flow/outline.py
computes it. The core is inset 2.16 um (eight rows) from the die on every
side, and the die is snapped to 2.16 um in height, so that 1.6 times the
height lands on the 0.432 um macro grid.

From the synthesized area
-------------------------

The first outline came from the synthesized netlists (ORDER_WINDOW 32, RTL at
commit d9d5630), with the scan swap's flop growth and 20% for the clock tree
and repair:

.. list-table::
   :header-rows: 1

   * - Item
     - um2
   * - Top cells as synthesized
     - 7,633
   * - Partition cells as synthesized
     - 1,630
   * - Scan swap, 11,323 flops at 0.073 um2
     - 825
   * - Tree and repair, 20%
     - 2,018
   * - SRAMs (3 x 256x128, 7 x 256x64, 4 x 128x64)
     - 10,253
   * - Total
     - 22,359

At 53% that needs 42,186 um2 of core. The first runs used 269.568 x
168.480 um (core 265.248 x 164.160 um), sized when the partition still had
2,346 um2 of cells.

From the placed area
--------------------

Placement removed most of the buffers that mapping had inserted, so the placed
design came out below the estimate: scripts/check_floorplan.py measured 47.4%
flat on that outline and failed it. The outline was then recomputed from the
measured placed area, as the plan asks at RTL freeze, with 10% for the clock
tree and hold repair that placement does not yet hold. The tie cells that
hold the unstitched scan inputs are left out, because stitching removes them.

.. list-table::
   :header-rows: 1

   * - Item
     - um2
   * - Top cells as placed (taps included, ties left out)
     - 8,056
   * - Partition cells as placed
     - 1,814
   * - Tree and hold repair, 10%
     - 987
   * - SRAMs
     - 10,253
   * - Total
     - 21,109

At 53% that is 39,829 um2 of core, and the outline became 259.200 x
162.000 um (core 254.880 x 157.680 um, 52.5%). The partition keeps 116.208 x
103.680 um, which holds its four shadows (4,213 um2) and its cells at about
55% of its own core. It sits in the north-east corner behind 6.48 um strips of
always-on rows along the north and east edges, at (134.352, 49.680).

The RTL was still changing between these runs; the outline is fixed at RTL
freeze with ``python3 flow/outline.py --top build/lmp_port --partition
build/lmp_mig --placed --allowance 0.10`` on that freeze's placement.

At RTL freeze
-------------

The RTL was frozen at commit 74e3fbe. The outline step on that RTL's
placement (build of 2318a67) gave:

.. code-block:: text

   outline: cells 8120 (top) + 1815 (partition) = 9935 um2 as placed
   outline: tree and repair allowance 10% adds 994 um2
   outline: SRAMs 10253 um2, total 21181 um2
   outline: core at 53% is 39965 um2
   outline: die 259.200 x 162.000 um, core 254.880 x 157.680 um, utilization 52.7%

The outline is unchanged and fixed.
