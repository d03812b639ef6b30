Top routing
===========

The top's first routing run (flow of commit e70f054, build/lmp_port) found
no global-route overflow, but timing on global-route parasitics was far from
the placement estimate that the clock-tree stage had met:

.. code-block:: text

   report: lmp_port cts SS setup 0.004 ns, tns 0.000 ns, hold 0.027 ns
   [INFO GRT-0018] Total wirelength: 812144 um
   worst slack max -947.410
   worst slack min -702.006

Diagnosis
---------

A global route of the same clock-tree database in a session of its own
(four threads) gave the worst paths in full. The worst setup path leaves the
interrupt SRAM:

.. code-block:: text

     3   75.4   40.0  327.0  851.2 ^ u_irq/u_ram/u_ram/rd_out[8] (fakeram_256x64)
     1    5.1   68.3  435.8 1286.9 v u_irq/_327_/Y (AOI21x1_ASAP7_75t_R)
     3   64.0  321.1   70.6 1392.8 ^ place16245/Y (BUFx3_ASAP7_75t_R)
     1    5.5   66.9  503.3 1896.1 ^ u_irq/_570_/Y (AO21x2_ASAP7_75t_R)
     2   70.4  331.5   89.0 1985.0 ^ place16096/Y (BUFx3_ASAP7_75t_R)
              1266.2  422.5 2407.6 ^ u_irq/access_buffer_word[8]/D (SDFHx1_ASAP7_75t_L)
                            -947.4   slack (VIOLATED)

Nets of 64 to 75 fF are about 400 um of wire at the kit's 0.17 to 0.19 fF/um,
where the placement estimate gave 20 to 24 fF. The cells lie as follows in the
clock-tree database (lower-left and upper-right corners, um):

.. list-table::
   :header-rows: 1

   * - Instance
     - Box
   * - u_irq/u_ram/u_ram (pins on its west edge)
     - 105.0 116.6 to 121.7 158.6
   * - u_irq/_327_
     - 183.2 156.1 to 183.6 156.3
   * - place16245
     - 198.0 155.5 to 198.3 155.8
   * - u_irq/_570_
     - 126.7 108.5 to 127.1 108.8
   * - u_mig
     - 134.4 49.7 to 250.6 153.4

The read data leaves the SRAM's west edge, runs east past the SRAM into the
6.5 um always-on strip north of the partition, and comes back west to the
registers beside the SRAM. The partition's abstract obstructs M1 to M6 over
its whole outline, so that strip is the only way east on those layers, and
global routing stretches these nets to two or three times their Steiner
length. The worst hold path has a like cause on a clock branch: a gated leaf
of u_cord, buffered by the tree's net repair, reached its registers through a
530 ps stage.

The placer and the clock-tree stage see Steiner trees, so neither moves these
cells. The fixes that follow are to keep logic out of the strip north of the
partition (a partial placement blockage that leaves the clamps their rows), to keep
the interrupt SRAM's logic west of its read pins, and to repair timing on
global-route parasitics before the tree's hold repair. None is made in this
pass.

Routing without the repair on global-route parasitics
-----------------------------------------------------

The next run (flow of commit 470f7ad) routed after the slew and load repair
alone and left timing to the ECO stage. Global routing had no overflow, and
the timing on its parasitics stood at:

.. code-block:: text

   report: lmp_port route SS setup -0.556 ns, tns -307.561 ns, hold -0.632 ns
   report: lmp_port route FF setup -0.255 ns, tns -1.968 ns, hold -0.701 ns

Detailed routing, pinned at eight threads, ended its first pass with 20,650
violations after 16 minutes and 22.6 GB:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    204      0    205      0     72      0      3      0
   EOL                  0      0    974      0    236      0     97      0     14      0      2      0      0
   Metal Spacing       98      0    472      0   1260      0    271      0    119      0      3      0      7
   Recheck             14      0   3024      0   1888      0    621      0    144      0     47      0      2
   Rect Only            0      0      0      0      0      0      0      0      0      0     84      0      0
   Short                0      1   2138     88    514     21    290     32    136     12    532     31     10
   eolKeepOut           0      0   5181      0    807      0    473      0     57      0    463      0      3
   Total wire length = 696170 um.

The partition's own first pass had left 1,531 violations at 70%, for a
seventh of the area. The run was stopped in the router's second pass, since
it could not reach a routed database, GDS and a whole sign-off run in the
time left, and the timing it carried was known to need the placement fixes
above. The top therefore has no routed database, GDS or views yet, and its
whole sign-off run has not been made. M2 and M3 hold most of the markers, as
they hold most of the wire; where they lie on the die was not read.

Second routed run
-----------------

The flow of commit f22bf89 (build/lmp_port) made the fixes above:

- A hard placement blockage closes the rows more than 4.32 um north of the
  partition; the band next to it holds the clamps and the peer port's
  buffers, at 30% density while the global placer runs. The placed
  database has 377 cells north of the partition, against about 2,400.
- Timing is repaired on global-route parasitics, setup then hold; the
  repaired placement is legalized and every net routed again from scratch,
  since the incremental route of several thousand changed nets had not
  ended after 30 minutes.
- Global routing holds back 50% of M2 and 35% of M3 (25% elsewhere below M6,
  20% on M6 and M7), since the first detailed route left most of its
  markers on those two layers.
- The global route is saved (5_1_grt.odb), and detailed routing restarts
  from it.

Global routing (build/lmp_port/route_gr.log, stopped after global routing):

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 719340 um
   worst slack max -100.228
   worst slack min -39.756
   [INFO RSZ-0046] Found 377 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 341 hold buffers.
   [INFO GRT-0018] Total wirelength: 732761 um
   report: lmp_port route SS setup -0.068 ns, tns -20.316 ns, hold 0.015 ns
   report: lmp_port route FF setup 0.212 ns, tns 0.000 ns, hold -0.012 ns

Both global routes had no overflow (usage 52.6% on M2, 43.1% on M3). A
session of its own on the saved route (four threads) counted 776 setup
endpoints failing at SS, 763 of them context-state registers of u_qctx fed
from u_sq_in/beat_qid through a queue decode, and 32 hold endpoints at FF in
u_sq_in, u_sq_remap and u_tracker. The worst setup path launches from a
gated branch of u_sq_in at 514 ps and is captured on the ungated tree at
453 ps with the early derate; the two clock paths part at the clock port,
so no pessimism is given back.

Detailed routing of the second run (flow of commit f22bf89, restarted from
the saved global route at eight threads, build/lmp_port/route_stalled.log)
cleared the cell-level markers within three passes and then stalled on M6,
V6 and M7:

.. code-block:: text

   markers after each pass:
   15884 2365 1808 986 963 955 946 922 909 896 882 854 849 842 822 816 814
   1001 939 896 878 861 858 855 848 1055 952 924 913 873 873 873 873 1179
   1069 1046 1043 1041 1041 991 991 1182

   Viol/Layer          M6     V6     M7          (after the eighth pass)
   CutSpcTbl            0    126      0
   Rect Only           12      0      0
   Short              416     28     25
   eolKeepOut         258      0     57

From the fifth pass on, every marker lay on M6, V6 or M7, and the passes
grew from under a minute to four minutes. The run was stopped after 43
passes and 1 h 50 min, since the router writes its markers only when it
ends and the remaining 21 passes would have taken about 80 minutes more.
The top's M6 straps end at the partition's edge, where 204 of its signal
pins lie on M6, and the top's M7 straps cross the partition; which of
these holds the markers was not read in this run.

The flow now stops the router after ten passes (route_end_iter in the
top's settings) and asks it for its markers after every pass.

Where the M6 markers lie
------------------------

The third start of detailed routing from the same global route (flow of
commit 635053f) wrote its markers after the second pass
(build/lmp_port/route_drc.rpt-1.rpt, 2,365 markers). 1,024 of its 1,025
markers on M6, V6 and M7 lie between x = 134.1 and 134.6 um, on the
partition's west edge (134.352 um), between y = 50 and 120 um:

.. code-block:: text

   436 Lef58EolKeepOut on M6   between neighbouring partition pins, such as
                               mig_req_wdata[0] and mig_req_wdata[2]
   204 Short with inst:u_mig   one for each of the partition's 204 signal
                               pins on M6
   187 Short, 104 Rect Only,   on the wires that reach those pins
    64 CutSpacingTable on V6,
    29 Cut Short on V6

The partition's abstract puts 204 of its signal pins on M6, side by side on
the 0.064 um track pitch along its west edge, inside an obstruction that
covers M6 over the whole block (write_abstract_lef -bloat_occupied_layers).
A wire that meets such a pin from the west ends beside its neighbour's end
and touches the obstruction, so each pin gives an end-of-line and a short
marker that no pass can clear. The fix lies in the partition's views and
pins: pins on the upper layers spread to at least the end-of-line keep-out,
or the obstruction pulled back from the pins, so that the top reaches each
pin within the rules. It needs the partition's pins and views remade, and
the top placed and routed again; neither is done in this run.

Routed database, GDS and first whole sign-off run
-------------------------------------------------

The third start of detailed routing stopped after its tenth pass with 882
markers, every one at the partition's west edge (build/lmp_port/route_drc.rpt;
runs.csv row lmp_port_route at 2fa54e9):

.. code-block:: text

   418 Short M6   233 Lef58EolKeepOut M6   128 Lef58CutSpacingTable V6
    45 Lef58EolKeepOut M7   24 Cut Short V6   21 Short M7   12 Rect Only M6
     1 Lef58CutSpacingTable V5

Fill, extraction and the ECO stage followed, the ECO with ECO_PASS set so
that the database reached sign-off as routed (build/lmp_port/eco.log):

.. code-block:: text

   finish: cells and fill take 100.00% of the rows
   eco: 570 endpoints fail setup or hold, worst -0.059 ns
   report: lmp_port final SS setup -0.059 ns, tns -8.327 ns, hold 0.006 ns
   report: lmp_port final FF setup 0.213 ns, tns 0.000 ns, hold -0.015 ns
   report: lmp_port final 17 slew, load and fanout violations

The GDS (build/lmp_port/final.gds, 222 cells, the partition's layout merged
and the kit's SRAMs left as black boxes), the views (LEF with VDD, VDDM and
VSS pins and six M7 stripes left open; Liberty at SS, TT and FF) and the
hand-off folder (make handoff, build/handoff) were built. The layout picture
is runs/lmp_port.png.

The first whole ``signoff run`` of lmp_port (build/port_signoff_run1, 28
minutes at -j 8) ended SIGNOFF FAIL. Eleven checks failed only because
pending rows written before the top was routed named nothing that still
failed: gatesim, equiv, crossings, placement, macros, grid, antenna, power,
corners, parasitics and levels now pass. Structure found 33 unread inputs,
be_cq_data bits 64 to 95 and 112, which the specification ignores
(section Completion entry); they are now listed under [[allow]]. What
remains is in signoff/pending with its figure.

ECO trials on the routed database
---------------------------------

The ECO stage was run on the routed top in a folder of its own
(build/trial_eco, copies of 6_final.odb and 6_final.spef, six threads), while
the sign-off run read the database that it had passed on. Its repair, on the
extracted parasitics, reached:

.. code-block:: text

   setup: 657 endpoints, WNS -58.555 ps -> +5.541 ps (18 cells resized, 7 pin swaps)
   hold: 38 endpoints, WNS -15.146 ps -> +5.046 ps (38 hold buffers)
   eco: 136 nets rerouted
   markers after the ECO's routing passes: 1481 ... 848 838 830 828 828
   [ERROR DPL-0033] detailed placement checks failed.
    u_qctx/place16794 (BUFx3_ASAP7_75t_R) overlaps rebuffer26121 (BUFx12f_ASAP7_75t_SL)

The stage held every cell that existed before the repair in place while it
legalized the new ones, resized cells among them, so a buffer sized up in
place grew over a new neighbour; the check came only after the fill, 22
minutes of routing later. eco.tcl now holds only cells whose master is
unchanged and checks the placement before it routes.

The second trial (flow of commit 86e3bdd, build/trial_eco, eight threads,
the same copies) made the same repair, passed the placement check before
routing, and ended:

.. code-block:: text

   eco: 136 nets rerouted
   markers after the ECO's ten routing passes: 1481 ... 827 823 821
   report: lmp_port final SS setup 0.006 ns, tns 0.000 ns, hold 0.007 ns
   report: lmp_port final FF setup 0.213 ns, tns 0.000 ns, hold 0.005 ns
   report: lmp_port final 1 slew, load and fanout violations

All 821 markers lie at the partition's west edge (x 130 to 140 um), one of
them a short on M5. The stage repeats exactly at a fixed thread count, and
the trial ran the committed script at the top's eight threads on the stage's
own inputs, so its final database, DEF, netlist and parasitics were copied
into build/lmp_port as the ECO stage's result, streamed to GDS, given views
and hand-off, and signed off again (runs/lmp_port_signoff.rst).

A second whole run on the same unmended database, with the pending list
brought up to date, ended SIGNOFF OPEN with 21 checks passing and slack open
(setup -0.059 ns, hold -0.015 ns). The run after the ECO is in
runs/lmp_port_signoff.rst.
