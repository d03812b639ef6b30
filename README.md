# Live-migration fabric port

This repository holds one port of an NVMe-over-Fabrics disaggregation controller, in ASAP7 at
900 MHz at the slow corner (SS, 0.63 V, 100 C). The port remaps submission capsules from the
host fabric to the storage back end, rewrites completions on their way back, applies doorbells
to 256 queue pairs, and moves the state of a range of queue pairs to or from a peer port. The
migration engine and its four shadow SRAMs form the hardened partition lmp_mig on a supply
that the board switches. Everything else is the top level lmp_port, with ten SRAMs.

![lmp_port, final build](runs/lmp_port_summary.png)

The picture shows the routed top of the final build: the partition in the north-east, the ten
SRAMs of the top, the six M7 stripes kept for the chip's fabric, and the 15 bump sites by rail
(6 VDD, 2 VDDM, 7 VSS).
The full layout is in runs/lmp_port.png.

## Targets and results

The layout and sign-off figures are those of Release 1.0 (commit 695f6be). They come from one
build of both levels (runs/final_build.rst), started by `make signoff` from an empty build
folder in a fresh clone at commit 01d32f6, with no commit landing while it ran. The commits
after Release 1.0 add the fix of a start written during the power-up to lmp_qctx. The last build
of that RTL from a clean checkout, at f2617df (runs/build_f2617df.rst), signed off lmp_mig with
the figures below, and the top failed port skew alone (57.5 ps at SS against 55.6). With the
ECO change of 3fdec32, make signoff run again in that build's clone redid the top's ECO rounds
and what follows them, and gave SIGNOFF PASS at both levels: top setup +0.008 ns, hold
+0.002 ns, port skew 46.6 ps, clock slew 43.5 ps at TT, IR drop 1.15%, 1.46% and 1.45%, 55.19
mW. That run is not from a clean checkout (see the next section). The sign-off runs are build/mig_signoff
and build/port_signoff of make signoff, which compared their figures with runs/signoff.csv, and
the release runs build/mig_release and build/port_release; the project's checks ran on the
build's final netlists. Every figure that rests on an SRAM view is an estimate, because the SRAM
views are typical only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Capsule rate | 2.0 cycles | 2.00 | signoff bench, final build |
| Completion rate | 2.0 cycles | 2.00 | same |
| Completion latency | 6 cycles | 6 | same |
| Full snapshot | under 600 cycles | 525 | same |
| Bench runs | all pass | 12 of 12, the faults run among them | same |
| Coverage | 90% lines and branches | 97.3% and 97.0% (lmp_port), 95.4% and 95.9% (lmp_mig) | signoff coverage, final build |
| Mutants | 85% of all, control as the limits say | lmp_port 93.3% (28 of 30) and 100%; lmp_mig 86.7% (26 of 30) and 95% | signoff mutants, final build |
| Protocol models | pass | 18 passed, 0 failed | make model, c779e09 |
| Size, both levels | 48,000 cells | 52,274 logic cells (42,422 + 9,852 after synthesis); 51,275 + 11,376 in the final layouts, buffers and tree included | runs/cells.csv at 01d32f6; signoff figures |
| Outline | 259.2 x 162.0 um, die area at most 41,991 um2 | 41,990.4 um2 | signoff size, final build |
| Sign-off of lmp_mig | SIGNOFF PASS | SIGNOFF PASS, setup +0.035 ns, hold +0.010 ns; also with --release | build/mig_signoff, build/mig_release |
| Static IR drop, lmp_mig | 0.6% | 0.39% (VDDM), 0.35% (VSS) | signoff ir, build/mig_signoff |
| Power, lmp_mig | | 15.28 mW | same |
| Sign-off of lmp_port | SIGNOFF PASS | SIGNOFF PASS: 29 passed, the record among them; also with --release | build/port_signoff, build/port_release |
| Timing of lmp_port | met in every mode and corner | met: setup +0.006 ns, hold +0.006 ns | signoff slack, build/port_signoff |
| Routing, LVS, DRC, electrical of lmp_port | no violation | 0 router markers; LVS, DRC and the slew, load and fanout limits pass | signoff routing, lvs, drc, electrical, build/port_signoff |
| Clock slew at register pins | 60 ps at TT | 56.9 ps | signoff clocks, build/port_signoff |
| Skew at the port registers | 55.6 ps | 48.4 ps at u_qctx/s_wdata[36] (SS) | same |
| Static IR drop, lmp_port | 1.8% | 1.16% VDD, 1.46% VSS, 1.45% VDDM | signoff ir, build/port_signoff |
| Static IR drop, both levels per rail | 2.4% | VDD 1.16%, VSS 1.80% (1.46% + 0.35%), VDDM 1.84% (1.45% + 0.39%) | make check-targets, final build |
| Power, lmp_port with lmp_mig | | 55.20 mW | signoff power, build/port_signoff |
| Register comparison with the RTL | every register proved | pass | signoff rtl, build/port_signoff |
| Flat timing, both levels | met in every mode and corner | met in all 9: setup +0.006 ns (func_on and func_off SS), hold +0.001 ns (func_on and shift SS, peer_rx_data[80] into u_mig) | make check-flat-timing, final build |
| Utilization, flat | 53% | 54.3% | make check-targets, final build |
| SLVT share | 35% | 2.5% top, 0.4% partition | same |
| Skew at port registers, across levels | 55.6 ps | +51.4 ps at u_mig/u_rx/beat[126] (func_on SS); every mode and corner passes | same |
| M7 reservation | a third of the tracks | 37.0% under the stripes, no wire in them | same |
| Scan shift through every chain | pass | pass, 8 chains, 11,522 flops, mig_pwr_en 1 throughout | make check-scan, final build |
| Four-state reset | no unknown control output | pass on both levels | make check-reset, final build |
| MBIST | pass, and fail on a faulty memory | pass on both levels; the faulty memories fail | make check-mbist and its negative, final build |
| Power-off | no unknown on the always-on side | pass; 581 capsules and 600 completions while off, migrations out and back in after power-up | make check-poweroff, final build |
| Rail lost at the board's hold time | no unknown on the always-on side | pass with VDDM held three clk cycles; two cycles fails as it must | make check-poweroff-loss and its negative, final build |
| Resets alone, swept across the ring crossing, from a random state | pass | pass on both levels; rst_n of 12 clk cycles and ring_rst_n of 3 ring_clk cycles fail as they must | make check-resets-rtl, check-resets-netlist and their negatives, final build |
| Hand-off views | built and checked | built; timing on the hand-off SDCs within 1.0 ps of sign-off's in all 9 modes and corners; the power-intent check passes (383 clamps for 383 partition outputs) | make handoff, final build |

## What is closed and what is open

Closed: the specification, the interface document, the review table and the integration notes
(doc/); both protocol models; the reference model with its replay of traced bench runs; the RTL
with the fixes of P1 to P5 and the RAMP and STOP timeouts; the testbench with every run of the
sign-off lists passing; the constraints of all three modes at both levels; the flow of both
levels to GDS with views and the top's hand-off; the sign-off of lmp_mig and of lmp_port in
Release 1.0 (SIGNOFF PASS, setup and hold met in every mode and corner, routing, LVS, DRC, electrical
limits, clock slew, port skew, IR drop and the RTL comparison); the power grid and bumps derived
from the current (runs/lmp_port_ir_grid.rst); the project's own checks on the final netlists,
each seen to fail on a bad input (runs/own_checks.rst); CI. signoff/pending is empty.

The top's last setup miss, into the enable of the clock gate u_qctx/u_db_skid/_514_, came from
the ECO stage: its repair timed the nets it made without their wire (EST-0027), and each reroute
left the path worse (-16, -33, -50 ps in the build of cc92bfe). The repair now estimates the
nets it changes, long nets over the slew limit are split by place before it, and the top has a
third ECO round; the rounds of the final build end at -7, +6 and +6 ps (runs/lmp_port_eco.rst).

A MIG_CTRL start written in WAKE, after the partition's reset and before its outputs are
unclamped, left the outgoing engine in QUIESCE until the next power-down in Release 1.0, because
lmp_qctx counted the QUIESCE request that the clamp had dropped (runs/bench_wake_start.rst,
finding R18 of the review table). lmp_qctx now refuses requests while the partition is clamped,
and the faults run ends with run wake_start, which posts a start in each cycle around the
power-up and then takes an incoming image. With the fix, the bench, coverage and mutant checks
of both levels, the reference model's tests, the replays and the reset bench pass on the RTL,
and CI passes; the faults run fails on the RTL of Release 1.0.

Open, and how the sign-off runs stand:

- The top has not been signed off from a clean checkout with the fixed RTL. The build of
  f2617df (runs/build_f2617df.rst, one make signoff from a clean checkout) gave lmp_mig
  SIGNOFF PASS with the figures of Release 1.0, also with --release. The top's sign-off passed
  28 checks, the RTL comparison and clock slew (43.5 ps at TT) among them, and failed port
  skew: the three registers of clkbuf_port_far_0 stood 57.5 ps after the mean at SS (57.8 at
  TT, 55.9 at FF) against 55.6. The clock step had read them 45.3 ps late on global route,
  behind a repeater whose 243 um net round the partition gave the buffer 263 ps of input slew
  once extracted. Since 3fdec32 the ECO rounds move the head of such a chain of the clock
  step's buffers to the nearest earlier tree net that brings its registers within 45 ps
  (runs/lmp_port_eco.rst, section Port registers late after extraction). Make signoff run
  again in that build's clone at 3fdec32 redid the ECO rounds and every later step and gave
  SIGNOFF PASS for both levels (top: 29 passed; setup +0.008 ns, hold +0.002 ns, port skew
  46.6 ps), and the project's flat-timing and targets checks on it passed. The tree, clock
  step and routes of that run are the clean build's; it is not a
  build from a clean checkout, and --record and --release were not run on it. The next step
  is one make signoff from a clean checkout at 3fdec32 or later, about 3 hours to the top's
  sign-off, then --record and --release on the top.
- Clock slew: the build of 5546a40 failed at clkbuf_port_far_0's registers (63.3 ps at TT),
  which 3b2d768 mends in the clock step. Its trial then showed a leaf net of u_qctx/g_merge[2]
  routed on an 87 um detour, 49 um of it on M3, at 62.6 ps: the global router keeps only the
  tree's inner nets on the clock layers. Since f2617df the ECO rounds put the far loads of a
  net with a register clock pin over 55 ps at SS behind a buffer (runs/lmp_port_eco.rst,
  section Register clock pins over the slew target); the build of f2617df read 43.5 ps.
- The ECO stage read the constraints before the extracted parasitics, so its port budgets
  counted from a reference register picked on delays without wires, up to 11.6 ps from
  sign-off's; the top of 2a1c321 failed sign-off on two port paths that the stage had not
  seen. Since 5546a40 the stage reads the parasitics first, and its final figures came within
  0.2 ps of sign-off's (runs/lmp_port_eco.rst). The routing and tree stages still read the
  constraints before their parasitics, so their port-path repairs count from such a
  reference; the ECO rounds mend what that leaves.
- The partition's clock pin: the tree stage sizes the partition's clock gate to
  ICGx4_ASAP7_75t_L (9c3bd23). In the build of 5546a40 the first ECO round found the pin
  27.7 ps after its target and moved its feed, and it then stood 4.2 ps before it.
- The hand-off's shift SDCs name other reference registers than sign-off, because the kit's
  clock-gate views carry a condition that sign-off's copy drops (doc/integration.rst).
- The design is about 9% over the planned 48,000 cells although ORDER_WINDOW is at the smallest
  accepted depth (specification, section Sizes). 108 flops of u_qctx's migration skid buffer
  (bits 159 to 212) are never read.
- Mutants that survive: at lmp_port, the clamp of mctx_req_wdata[167] and bit 3 of tx_rsp_op,
  which cannot change an output; at lmp_mig, numbers 5, 6 and 20, which cannot change an
  output of lmp_port by reasoning, and 27 and 104, which need seven or eight requests
  outstanding at the access port. No input sequence gets there. The partition's request
  register, lmp_qctx's skid buffer and its request and access stages hold at most five
  requests, a response reaches the partition four cycles after the access stage releases its
  request, and the partition issues at most one request every two cycles and none while the
  skid buffer's second entry is full. So at most six are outstanding, which the snapshot run
  reaches. This holds across a power-up too, because a request that the partition makes while
  it is clamped waits at its pins and is not counted.
- The ECO's placement estimate of a new long net can be 40 ps off either way once routed
  (runs/lmp_port_eco.rst). The final build's rounds came to +6 ps of setup; a build whose
  placement differs may need a round more than the three the flow runs.
- The board must hold VDDM for three clk cycles after it lowers mig_pwr_good (interface
  document, section Power).
- The clock step still judges its tries on global route, and long clock wires round the
  partition read up to 12 ps later once extracted; the ECO mends late port registers only
  behind the clock step's own buffers, and early ones not at all. In the run at 3fdec32 the
  earliest port register, u_cord/output_qid[3], stood 46.6 ps before the mean at SS, 9 ps
  inside the limit, and the stage's reading had 95 port registers more than 45 ps from the
  mean. The step's move of a chain to a higher tree net loads that net with a new stub (36.6 um
  in that run), which takes the registers below it a few ps later.

## Release 1.0

Release 1.0 is commit 695f6be, with the build of runs/final_build.rst.
Its RTL, constraints, flow and sign-off configuration are those of 01d32f6, from which the build
ran. The commits after 01d32f6 add the reset bench's ring_rst_n negatives, the replay of the
faults run and the bench run wake_start, and change no design, constraint or flow file.
`signoff run signoff/NAME.toml --release` on that build gives SIGNOFF PASS for both levels
(build/mig_release, build/port_release), with the record check passing against runs/signoff.csv.
The start written in WAKE is an erratum of this release; the fix after it is described above.

## How to build and test

The project needs the tools of this machine: `signoff` (the sign-off command), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and rumur for
the protocol models. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is:

    make ci

It builds the SRAM views without internal power, runs `signoff run --only
lock,design,bench,coverage,mutants` on lmp_port and `--only lock,design,bench` on lmp_mig, the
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
| `make signoff` | every level to GDS, sign-off of each, the hand-off and the project's own checks (hours) |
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
