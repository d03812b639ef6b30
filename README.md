# Live-migration fabric port

This repository holds one port of an NVMe-over-Fabrics disaggregation controller, in ASAP7 at
900 MHz at the slow corner (SS, 0.63 V, 100 C). The port remaps submission capsules from the
host fabric to the storage back end, rewrites completions on their way back, applies doorbells
to 256 queue pairs, and moves the state of a range of queue pairs to or from a peer port. The
migration engine and its four shadow SRAMs form the hardened partition lmp_mig on a supply
that the board switches. Everything else is the top level lmp_port, with ten SRAMs. A
functional ECO on the routed top removes the migration request bits that nothing reads.

![lmp_port, final build](runs/lmp_port_summary.png)

The picture shows the routed top of the final build: the partition in the north-east, the ten
SRAMs of the top, the six M7 stripes kept for the chip's fabric, and the 15 bump sites by rail
(6 VDD, 2 VDDM, 7 VSS).
The full layouts are in runs/lmp_port.png (Release 1.1) and runs/lmp_port_eco.png (after the
ECO), with the SRAMs, the partition, the always-on strips, the cells coloured by unit and the
clock trees.

## Targets and results

The figures of the top are those of the ECO that removes the unread migration request bits
(runs/eco_unread_request_bits.rst), run at commit 444e2c0 on the final database of Release 1.1's
final build (runs/final_build.rst, `make signoff` from a clean checkout at fc9b071). Its sign-off
configuration is signoff/lmp_port_eco.toml: the sign-off run build/eco_signoff, the record run
build/eco_record and the release run build/eco_release. The hand-off and the project's checks
ran on the ECO's netlists. make then ran the ECO's part of make signoff at a44172d on copies
of the final build's databases, and reproduced the ECO's DEF and netlist byte for byte with
every sign-off item and check passing. The partition's figures are those of the final build,
which the ECO does not touch. No `make signoff` from a clean checkout has run the ECO yet, so Release 1.2 is
not declared (see Releases). Every figure that rests on an SRAM view is an estimate, because
the SRAM views are typical only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Capsule rate | 2.0 cycles | 2.00 | signoff bench, build/eco_signoff |
| Completion rate | 2.0 cycles | 2.00 | same |
| Completion latency | 6 cycles | 6 | same |
| Full snapshot | under 600 cycles | 525 | same |
| Bench runs | all pass | 12 of 12 on the patched RTL, the faults run among them | same |
| Coverage | 90% lines and branches | 97.3% and 97.0% (lmp_port, patched RTL), 95.4% and 95.9% (lmp_mig) | signoff coverage, build/eco_signoff and build/mig_signoff |
| Mutants | 85% of all, control as the limits say | lmp_port 93.3% (28 of 30) and 100%; lmp_mig 86.7% (26 of 30) and 95% | signoff mutants, same |
| Protocol models | pass | 18 passed, 0 failed | make model, c779e09 |
| Size, both levels | 48,000 cells | 51,887 logic cells after synthesis (42,035 of the patched RTL + 9,852); 50,919 + 11,376 in the final layouts, buffers and tree included | make eco-synth; runs/cells.csv at fc9b071; signoff figures |
| Outline | 259.2 x 162.0 um, die area at most 41,991 um2 | 41,990.4 um2 | signoff size, build/eco_signoff |
| Sign-off of lmp_mig | SIGNOFF PASS | SIGNOFF PASS, setup +0.035 ns, hold +0.010 ns; also with --release | build/mig_signoff, build/mig_release of the final build |
| Static IR drop, lmp_mig | 0.6% | 0.39% (VDDM), 0.35% (VSS) | signoff ir, build/mig_signoff |
| Power, lmp_mig | | 15.28 mW | same |
| Sign-off of lmp_port, Release 1.1 | SIGNOFF PASS | SIGNOFF PASS: 29 passed; also with --record and --release | build/port_signoff, build/port_record, build/port_release of the final build |
| Sign-off of the ECO | SIGNOFF PASS | SIGNOFF PASS: 30 passed with --record, which wrote the configuration's rows of runs/signoff.csv; the first run passed the same 30 and failed only the record, which had no rows yet; with --release SIGNOFF PASS, 31 passed, the record 20 of 20 against those rows | build/eco_signoff, build/eco_record, build/eco_release |
| Cells removed by the ECO | at least the 335 of the dead-logic query | 374: the patch's 335 and 39 hold buffers of closed scan hops | signoff frozen, build/eco_signoff |
| Cells added by the ECO | none | 0 | same |
| Timing of the top | met in every mode and corner | met: setup +0.008 ns (SS), hold +0.002 ns (FF) | signoff slack, build/eco_signoff |
| Routing, LVS, DRC, electrical of the top | no violation | 0 router markers; LVS, DRC and the slew, load and fanout limits pass | signoff routing, lvs, drc, electrical, build/eco_signoff |
| Clock slew at register pins | 60 ps at TT | 43.5 ps at u_sq_in/beat_data[224] | signoff clocks, build/eco_signoff |
| Skew at the port registers | 55.6 ps | 46.6 ps at u_cord/output_qid[3] (func_off SS, early); 36.6 ps at TT, 39.0 ps at FF | same |
| Static IR drop, lmp_port | 1.8% | 1.15% VDD, 1.46% VSS, 1.45% VDDM | signoff ir, build/eco_signoff |
| Static IR drop, both levels per rail | 2.4% | VDD 1.15%, VSS 1.80% (1.46% + 0.35%), VDDM 1.84% (1.45% + 0.39%) | make check-targets on the ECO |
| Power, lmp_port with lmp_mig | | 55.18 mW | signoff power, build/eco_signoff |
| Register comparison with the RTL | every register proved | pass against the patched RTL: 9,724 of 9,766 next states proved, the other 42 compare points with no difference in 64 random runs of 20,000 cycles | signoff rtl, build/eco_signoff |
| Flat timing, both levels | met in every mode and corner | met in all 9: setup +0.008 ns (func_on and func_off SS), hold +0.002 ns (FF); into u_mig hold +0.018 ns at FF and +0.046 ns at SS | make check-flat-timing on the ECO |
| Utilization, flat | 53% | 53.9% | make check-targets on the ECO |
| SLVT share | 35% | 1.3% top, 0.4% partition | same |
| Skew at port registers, across levels | 55.6 ps | -46.6 ps at u_cord/output_qid[3] (func_off SS), -46.2 ps in func_on SS with the partition's 402 port registers; every mode and corner passes | same |
| M7 reservation | a third of the tracks | 37.0% under the stripes, no wire in them | same |
| Scan shift through every chain | pass | pass, 8 chains of 1,619, 1,619, 1,619, 1,539, 1,591, 1,615, 72 and 1,740 flops (11,414), mig_pwr_en 1 throughout | make check-scan on the ECO |
| Four-state reset | no unknown control output | pass on both levels | make check-reset on the ECO |
| MBIST | pass, and fail on a faulty memory | pass on both levels; the faulty memories fail | make check-mbist and its negative on the ECO |
| Power-off | no unknown on the always-on side | pass; 581 capsules and 600 completions while off, migrations out and back in after power-up | make check-poweroff on the ECO |
| Rail lost at the board's hold time | no unknown on the always-on side | pass with VDDM held three clk cycles; two cycles fails as it must | make check-poweroff-loss and its negative on the ECO |
| Resets alone, swept across the ring crossing, from a random state | pass | pass on the patched RTL and the ECO's netlist; rst_n of 12 clk cycles and ring_rst_n of 3 ring_clk cycles fail as they must | make check-resets-rtl, check-resets-netlist and their negatives on the ECO |
| Hand-off views | built and checked | built from the ECO's database; timing on the hand-off SDCs the same as on the committed SDCs in all 9 modes and corners, to the 0.1 fs printed; the power-intent check passes (329 clamps, 54 partition outputs that drive nothing) and rejects a bypassed clamp and a load on an unclamped output | make handoff on the ECO (handoff-eco) |

## What is closed and what is open

Closed: the specification, the interface document, the review table and the integration notes
(doc/); both protocol models; the reference model with its replay of traced bench runs; the RTL
with the fixes of P1 to P5, the RAMP and STOP timeouts and the fix of the start written in WAKE;
the testbench with every run of the sign-off lists passing; the constraints of all three modes
at both levels; the flow of both levels to GDS with views and the top's hand-off; the sign-off
of lmp_mig and of lmp_port on the final build from a clean checkout at fc9b071 (SIGNOFF PASS,
setup and hold met in every mode and corner, routing, LVS, DRC, electrical limits, clock slew,
port skew, IR drop and the RTL comparison); the power grid and bumps derived from the current
(runs/lmp_port_ir_grid.rst); the project's own checks on the final netlists, each seen to fail
on a bad input (runs/own_checks.rst); CI. signoff/pending is empty.

The ECO of the unread migration request bits is closed on the final build's database. lmp_qctx's
migration skid buffer held the interrupt word's reserved bits, which nothing reads, because
synthesis keeps every module and so keeps a module's output bits that its parent leaves unread.
eco/unread_request_bits.patch narrows the buffer to the 159 bits it reads and drops the 54 clamps
in front of the rest. scripts/dead_logic.py finds the dead logic of a final netlist and plans
the ECO, flow/eco_patch.tcl removes 374 cells from the routed top of Release 1.1 and closes the
scan chains round them, and signoff/lmp_port_eco.toml signs the result off with a [frozen] table
on the released database. The query also lists the dead logic that the ECO leaves: 152 gates of
read multiplexers whose reserved bits lmp_qctx's and lmp_tracker's readers do not read (the same
cause), 22 clock buffers without sinks and the tree builder's dummy loads
(runs/eco_unread_request_bits.rst).

The top's last setup miss, into the enable of the clock gate u_qctx/u_db_skid/_514_, came from
the ECO stage: its repair timed the nets it made without their wire (EST-0027), and each reroute
left the path worse (-16, -33, -50 ps in the build of cc92bfe). The repair now estimates the
nets it changes, long nets over the slew limit are split by place before it, and the top has a
third ECO round; the rounds of the final build end at -4, +8 and +8 ps (runs/final_build.rst).

A MIG_CTRL start written in WAKE, after the partition's reset and before its outputs are
unclamped, left the outgoing engine in QUIESCE until the next power-down in Release 1.0, because
lmp_qctx counted the QUIESCE request that the clamp had dropped (runs/bench_wake_start.rst,
finding R18 of the review table). lmp_qctx now refuses requests while the partition is clamped,
and the faults run ends with run wake_start, which posts a start in each cycle around the
power-up and then takes an incoming image. The faults run fails on the RTL of Release 1.0 and
passes on the RTL of the final build (signoff bench, build/port_signoff).

Two misses of the builds between Release 1.0 and the final build were mended at their cause:

- Clock slew: the build of 5546a40 failed at clkbuf_port_far_0's registers (63.3 ps at TT),
  which 3b2d768 mends in the clock step. Its trial then showed a leaf net of u_qctx/g_merge[2]
  routed on an 87 um detour, 49 um of it on M3, at 62.6 ps: the global router keeps only the
  tree's inner nets on the clock layers. Since f2617df the ECO rounds put the far loads of a
  net with a register clock pin over 55 ps at SS behind a buffer (runs/lmp_port_eco.rst,
  section Register clock pins over the slew target). The final build reads 43.5 ps at TT.
- Port skew: the build of f2617df (runs/build_f2617df.rst) failed it alone, with the three
  registers of clkbuf_port_far_0 57.5 ps after the mean at SS against 55.6. The clock step had
  read them 45.3 ps late on global route, behind a repeater whose 243 um net round the
  partition gave the buffer 263 ps of input slew once extracted. Since 3fdec32 the ECO rounds
  move the head of such a chain of the clock step's buffers to the nearest earlier tree net
  that brings its registers within 45 ps (runs/lmp_port_eco.rst, section Port registers late
  after extraction). In the final build the first round moved clkbuf_port_rep_1 to
  clknet_1_1_0_clk_regs, and sign-off reads 46.6 ps at SS, 36.7 ps at TT and 39.0 ps at FF.

Open, and how the sign-off runs stand:

- The ECO stage read the constraints before the extracted parasitics, so its port budgets
  counted from a reference register picked on delays without wires, up to 11.6 ps from
  sign-off's; the top of 2a1c321 failed sign-off on two port paths that the stage had not
  seen. Since 5546a40 the stage reads the parasitics first, and its final figures came within
  0.2 ps of sign-off's (runs/lmp_port_eco.rst). The routing and tree stages still read the
  constraints before their parasitics, so their port-path repairs count from such a
  reference; the ECO rounds mend what that leaves.
- The partition's clock pin: the tree stage sizes the partition's clock gate to
  ICGx4_ASAP7_75t_L (9c3bd23), and the tree still reaches the pin late: in the final build the
  first ECO round found it at 238.8 ps for a target of 215.1 ps and moved its feed, and it then
  stood at 214.1 ps for a target of 218.2 ps (runs/final_build.rst).
- The hand-off's shift SDCs name other reference registers than sign-off, because the kit's
  clock-gate views carry a condition that sign-off's copy drops (doc/integration.rst).
- Release 1.2 is not declared: no `make signoff` from a clean checkout has built the ECO. Its
  figures above come from the ECO stage run by hand on the final build's database.
- The design is about 8% over the planned 48,000 cells although ORDER_WINDOW is at the smallest
  accepted depth (specification, section Sizes). Of the dead logic that the query lists, the
  ECO removes only the skid buffer's bits; the read multiplexers of unread context and tracker
  bits, 152 gates, stay.
- Mutants that survive: at lmp_port on the patched RTL, bit 3 of tx_rsp_op and the enable of the
  clamp of peer_tx_data[38] stuck at 1, which cannot change an output (the data bit passes only
  while peer_tx_valid is clamped low); in Release 1.1 the clamp of mctx_req_wdata[167], which
  the ECO removes, survived in place of the second. At lmp_mig, numbers 5, 6 and 20, which cannot change an
  output of lmp_port by reasoning, and 27 and 104, which need seven or eight requests
  outstanding at the access port. No input sequence gets there. The partition's request
  register, lmp_qctx's skid buffer and its request and access stages hold at most five
  requests, a response reaches the partition four cycles after the access stage releases its
  request, and the partition issues at most one request every two cycles and none while the
  skid buffer's second entry is full. So at most six are outstanding, which the snapshot run
  reaches. This holds across a power-up too, because a request that the partition makes while
  it is clamped waits at its pins and is not counted.
- The ECO's placement estimate of a new long net can be 40 ps off either way once routed
  (runs/lmp_port_eco.rst). The final build's rounds came to +8 ps of setup; a build whose
  placement differs may need a round more than the three the flow runs.
- The board must hold VDDM for three clk cycles after it lowers mig_pwr_good (interface
  document, section Power).
- The clock step still judges its tries on global route, and long clock wires round the
  partition read up to 12 ps later once extracted; the ECO mends late port registers only
  behind the clock step's own buffers, and early ones not at all. In the final build the
  earliest port register, u_cord/output_qid[3], stood 46.6 ps before the mean at SS, 9 ps
  inside the limit, and the stage's reading had 95 port registers more than 45 ps from the
  mean. The step's move of a chain to a higher tree net loads that net with a new stub (36.6 um
  in that build), which takes the registers below it a few ps later.

## Releases

Release 1.2 is to be Release 1.1 with the ECO of the unread migration request bits. Its frozen
design is commit 160cf51, which holds the RTL, constraints and flow of fc9b071 with the flow
scripts' history comments rewritten (no command changed) and the hand-off and isolation check
extended for a second top. It is declared once one `make signoff` from a clean checkout builds
and signs off Release 1.1, the ECO and its hand-off, and the project's checks pass on the ECO's
netlists.

Release 1.1 is the commit that records the final build (runs/final_build.rst) in this README,
runs/ and doc/. Its RTL, constraints, flow and sign-off configuration are those of fc9b071, from
which the build ran; the commits after fc9b071 change only the README, runs/ and doc/.
`signoff run signoff/NAME.toml --release` on that build gives SIGNOFF PASS for both levels
(build/mig_release, build/port_release), and `--record` on the top (build/port_record) wrote the
top's rows of runs/signoff.csv; lmp_mig's rows there equal the build's figures.

Release 1.0 is commit 695f6be, with the build of runs/final_build_01d32f6.rst.
Its RTL, constraints, flow and sign-off configuration are those of 01d32f6, from which the build
ran. The commits after 01d32f6 add the reset bench's ring_rst_n negatives, the replay of the
faults run and the bench run wake_start, and change no design, constraint or flow file.
`signoff run signoff/NAME.toml --release` on that build gives SIGNOFF PASS for both levels
(build/mig_release, build/port_release), with the record check passing against runs/signoff.csv.
The start written in WAKE is an erratum of this release, mended in Release 1.1.

## How to build and test

The project needs the tools of this machine: `signoff` (the sign-off command), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and rumur for
the protocol models. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is:

    make ci

It builds the SRAM views without internal power, runs `signoff run --only
lock,design,bench,coverage,mutants` on lmp_port, `--only lock,design,bench` on lmp_mig and on
the ECO's patched RTL, the
reference model's tests and the replay of traced bench runs, both levels through global
placement with the floorplan check, the bump sources and the power intent, and `signoff run
--early` on both placed levels.

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement of lmp_mig, then lmp_port |
| `make model` | the two Murphi models and their failing variants (outside CI, about 6 minutes) |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make views-mig`, `make gds-port`, `make handoff` | a level's views, a GDS, the top's hand-off (GDS, LEF, Liberty, netlist, SPEF, SDC, UPF) |
| `make signoff-mig`, `make signoff-port` | a level built to GDS and signed off |
| `make signoff` | every level to GDS and the sign-off of each, then the ECO with its sign-off and hand-off, and the project's own checks on the ECO's netlists (hours) |
| `make eco-rtl`, `eco-synth` | the patched RTL (rtl/ with eco/*.patch applied) in build/lmp_port_eco/src, and its synthesis with the flow's settings |
| `make eco-port`, `eco-gds`, `signoff-eco`, `handoff-eco` | the ECO on the released top, its GDS and picture, its sign-off (signoff/lmp_port_eco.toml) and its hand-off |
| `make eco-sims`, `eco-timing`, `eco-negatives` | the project's checks on the ECO's netlists, and each check's negative |
| `make eco-removed` | the [frozen] exceptions of the ECO's sign-off, written again from the dead-logic query |
| `make spec-tables` | the specification's floorplan and cell tables, from the final DEFs and runs/cells.csv |
| `make check-scan`, `check-reset`, `check-mbist`, `check-poweroff` | simulations of the final netlists (`check-reset-rtl` runs the partition's RTL; Icarus cannot read the top's) |
| `make check-flat-timing`, `check-targets` | flat timing across both levels; utilization, SLVT share, port skew, M7 reservation, IR drop of both levels per rail |
| `make check-resets-rtl`, `check-resets-netlist`, `check-poweroff-loss` | the reset testbench on the RTL and on the final netlists; the rail lost at the board's hold time on the final netlists |
| `make summary-picture` | the small layout picture at the head of this file, from the top's final DEF |
| `make bumps-check`, `upf-check`, `sram-views` | feed points from the bump map, the power intent, SRAM views without internal power |

The back-end stages take a few switches from the environment: `ROUTE_STOP_GR=1` ends the
routing stage after global routing (saved as 5_1_grt.odb), `ROUTE_FROM_GRT=1` starts detailed
routing from that database, and `ECO_PASS=1` passes the routed database through the ECO stage
unchanged, as for the top's first sign-off runs (runs/lmp_port_route.rst).

Each project check has a `*-negative` target that must see it fail on a bad input
(runs/own_checks.rst).

Build results go to build/. Link build/ to a folder outside the checkout if you want it kept.
