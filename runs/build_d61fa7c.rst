Build of the fixed RTL at d61fa7c
=================================

``make -j2 -k signoff`` ran from an empty build folder in a fresh clone at
d61fa7c (/var/cache/lmp_final5). d61fa7c carries the RTL with the fix of the
start written during the power-up (finding R18) and the top's new clock
step (run record "Top clock step after the fix of the start in WAKE"). The
build started at 17:32. The top's ECO stage stopped twice, so the build
gave no sign-off of the top. This record gives what each stage gave and
where it stopped.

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

The third trial's change is in 2a1c321. make signoff then ran again in the
clone from the top's first ECO round (20:28); see the next section.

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

