Build of the fixed RTL at d61fa7c
=================================

``make -j2 -k signoff`` ran from an empty build folder in a fresh clone at
d61fa7c (/var/cache/lmp_final5). d61fa7c carries the RTL with the fix of the
start written during the power-up (finding R18) and the top's new clock
step (run record "Top clock step after the fix of the start in WAKE"). The
build started at 17:32. The top's ECO stage stopped twice. After two
changes to flow/eco_lmp_port.tcl (5762f80, 2a1c321), which no stage before
the ECO reads, make signoff ran again in the same clone and build folder
after each (19:33 and 20:28) and rebuilt the top from its first ECO round. So this is not one make
signoff from a clean checkout. The top's sign-off then failed on setup and
hold by 2.2 ps and 0.9 ps and on clock slew. This record gives what each
stage gave and where it stopped.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (runs.csv row)
     - Time
     - SS setup (ns)
     - Hold (ns)
     - Other
   * - lmp_mig, every stage
     - 17:32 to 17:47
     - +0.042 final
     - +0.009 (FF)
     - the figures of Release 1.0; SIGNOFF PASS, 27 passed, the record
       among them (build/mig_signoff), and also with --release
       (build/mig_release)
   * - lmp_port tree (lmp_port_cts, d61fa7c)
     - 18:06
     - -0.024, TNS -0.042
     - +0.014
     - 6 port registers more than 55.6 ps from the mean on placement
       estimates
   * - lmp_port clock step
     - 18:26
     - 
     - 
     - 31 of 1,260 port registers more than 45 ps from the mean, 0 more
       than 55.6 ps; equal to the trial of the step
   * - lmp_port global and detailed route (lmp_port_route, d61fa7c)
     - 19:26
     - -0.029, TNS -0.590
     - -0.000 (FF)
     - no overflow, 0 router markers, 0 antenna violations
   * - lmp_port first ECO round, as built
     - stopped
     - 
     - 
     - GRT-0703 in the setup repair's first move, a buffer removal
   * - lmp_port first ECO round with 5762f80 (lmp_port_7_eco1)
     - 19:52
     - -0.013, TNS -0.081
     - -0.005 (FF)
     - from -0.018 ns and 51 slew, load and fanout violations to 0; 196
       nets rerouted; the partition's clock moved to the clock port's net
   * - lmp_port second ECO round
     - stopped
     - 
     - 
     - RSZ-0074 in repair_design, on u_qctx/net16949

First ECO round
---------------

The repair's first move takes a buffer out and asks the global router to
join the routes of the buffer's two nets at its pins. On the routed top it
stopped with GRT-0703 (no route segment ends at the pin position), after
repair_design had resized 2 cells and added 21 buffers in the same
incremental session. In the build of 01d32f6 repair_design resized none,
and the round passed. 5762f80 runs the top's ECO repairs with
-skip_buffer_removal, and changes only flow/eco_lmp_port.tcl, which no
stage before the ECO reads. After it, make signoff ran again in the same
clone and build folder at 19:33, and the first round passed its repairs:
+0.005 ns of setup on the estimate, -0.013 ns once routed and extracted.

The round also moved the partition's clock. The tree stage had hung it on
delaynet_51_clk, which read 293.1 ps at the pin for a target of 267.6 ps on
placement estimates (cts.log). Extracted, the pin read 272.1 ps for a target
of 214.4 ps, 57.7 ps late. The round moved the buffer beside the partition's
clock gate to the clock port's net, clk, which it expected to bring the pin
to 221.2 ps. The second round then read the top's registers at 491.8 ps
against 442.6 ps in the first, and the pin at 294.0 ps for a target of
263.5 ps, 30.5 ps late. The wire from the clock port to the partition
slowed the port's net, and so every register of the top, by about 49 ps.
The move's estimate counts the pin only.

Second ECO round
----------------

The second round stopped in repair_design with RSZ-0074: the tree that the
resizer builds from the global route of u_qctx/net16949, a net of the first
round's repair, reached 1 of its 5 loads. Trials on the first round's
database (/var/cache/lmp_dbg), with the stage's script otherwise as built:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - repair_design only where a slew, load or fanout limit fails (none
       did)
     - repair_timing stopped with the same RSZ-0074 on the same net
   * - a fresh global route of the whole top before the incremental
       session
     - repair_design stopped with the same RSZ-0074 on the same net
   * - a repair that stops with RSZ-0074 holds the net that it names
       dont_touch and runs again
     - repair_timing stopped once on u_qctx/net16949, which was then held,
       and ran again to +0.005 ns of setup and +0.005 ns of hold (FF) on
       the estimate, 88 nets to reroute

The third trial's change is in 2a1c321, which again changes only
flow/eco_lmp_port.tcl. make signoff then ran again in the same clone at
20:28 and rebuilt the top from its first ECO round:

.. list-table::
   :header-rows: 1

   * - Round at 2a1c321 (runs.csv)
     - Repair's figure before routing
     - After routing, extracted
   * - lmp_port_7_eco1
     - +0.005 ns, hold +0.005 ns (FF); the partition's clock moved to clk
     - -0.013 ns, hold -0.005 ns (FF), as at 5762f80
   * - lmp_port_7_eco2
     - +0.005 ns, hold +0.005 ns (FF); u_qctx/net16949 held after RSZ-0074
     - -0.022 ns (TNS -0.050 ns), hold +0.005 ns (FF)
   * - lmp_port_final
     - -0.017 ns; u_qctx/u_db_skid/_047_ held after RSZ-0074
     - -0.022 ns on one endpoint, hold +0.005 ns (FF), 0 slew, load and
       fanout violations

Each round's repair ran to its end, with one net held in each of the last
two. Setup did not converge. After the second round the worst path ran
from the input be_sq_ready to the enable of the clock gate
u_sq_remap/u_out/_2010_, whose clock came through the clock port's net.
That net now carried the partition's feed too, with 227 ps of slew at the
port (27.8 fF) in a session of its own on the round's SPEF.

The partition's clock gate
--------------------------

The allowance from the partition's feed to its clock pin is most of the
pin's lateness. On the extracted first-round input (6_final.odb and its
SPEF, read at SS in a session of its own):

.. list-table::
   :header-rows: 1

   * - Pin
     - Arrival (ps)
     - Slew (ps)
   * - delaybuf_51_clk/Y, the feed
     - 102.9
     - 26.9
   * - clkbuf_partition20254/Y, the buffer beside the gate
     - 144.0
     - 12.5
   * - u_pwr_ctrl/u_clock_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
     - 262.3
     - 244.2
   * - u_mig/clk, 15.7 fF of pin and wire
     - 272.1
     - 245.3

The RTL instantiates the kit's smallest RVT clock gate for the partition's
clock. With the gate replaced in the same session, u_mig/clk read:

.. list-table::
   :header-rows: 1

   * - Gate
     - Arrival (ps)
     - Slew (ps)
   * - ICGx1_ASAP7_75t_R (as built)
     - 272.1
     - 245.3
   * - ICGx2_ASAP7_75t_L
     - 206.7
     - 106.3
   * - ICGx3_ASAP7_75t_L
     - 195.6
     - 76.2
   * - ICGx4_ASAP7_75t_L
     - 191.0
     - 61.9
   * - ICGx5_ASAP7_75t_L
     - 189.6
     - 54.7
   * - ICGx8DC_ASAP7_75t_L
     - 178.6
     - 39.6

So the tree stage now sizes the gate to ICGx4_ASAP7_75t_L before it hangs
it, and the ECO no longer offers the clock port's own net as a feed.

Sign-off of the top at 2a1c321
------------------------------

``signoff run signoff/lmp_port.toml -j 8 --out build/port_signoff`` of
that make signoff (21:54) gave SIGNOFF FAIL, 27 passed, failed: slack and
clocks.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - setup/func_on/SS, setup/func_off/SS
     - -0.001 and -0.002 ns, 1 endpoint each: be_sq_ready to
       u_sq_remap/u_out/_2010_/ENA
     - 0
   * - hold/func_on/FF, func_off/FF, shift/FF
     - -0.0005, -0.0009 and -0.0005 ns, 1 endpoint each: scan_in[0] to
       u_sq_remap/u_out/spare_data[11]/SI
     - 0
   * - clock slew at TT, every mode
     - 216.4 ps at u_cq_path/east_data[87]/CLK, 3 of 9,782 pins over
     - 60 ps
   * - port skew at SS
     - 40.9 ps (u_qctx/u_db_skid/out_data[7], early), 0 of 1,257 over
     - 55.6 ps
   * - IR drop
     - 1.15% VDD, 1.46% VSS, 1.45% VDDM
     - 1.8%
   * - power
     - 55.22 mW
     - 
   * - routing, LVS, DRC, electrical, rtl, record (20 of 20)
     - pass
     - 

The three clock pins over the slew limit are the registers of
clkbuf_port_far_0 in the strip north of the partition. The clock step had
kept that buffer in the middle between its feed and its registers, so that
its output wire ran the rest of the way. The step now rejects a try that
takes the clock pins of its buffers over 75 ps of slew at SS.

Port skew passed with the new clock step, 40.9 ps against 48.4 ps in
Release 1.0.

Flat timing of that build (make check-flat-timing, same clone) read hold
into the partition at -0.010 ns at SS in func_on (peer_rx_data[80] to
u_mig/u_rx/beat[80]), with the partition's pin 30.5 ps after its target.
The rest of that make's project checks had not ended when this record was
written.

