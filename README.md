# Live-migration fabric port

This repository holds one port of an NVMe-over-Fabrics disaggregation controller, in ASAP7 at
900 MHz at the slow corner (SS, 0.63 V, 100 C). The port remaps submission capsules from the
host fabric to the storage back end, rewrites completions on their way back, applies doorbells
to 256 queue pairs, and moves the state of a range of queue pairs to or from a peer port. The
migration engine and its four shadow SRAMs form the hardened partition lmp_mig on a supply
that the board switches. Everything else is the top level lmp_port, with ten SRAMs. The port
takes a capsule only while its queue's CQ has a slot for the capsule's completion, so a host
that leaves its CQ full holds back only its own queue.

![lmp_port, final build of b08c384](runs/lmp_port_summary.png)

The picture shows the routed top of the final build of b08c384 (runs/final_build_b08c384.rst):
the partition in the north-east, the ten SRAMs of the top, the six M7 stripes kept for the chip's
fabric, and the 15 bump sites by rail (6 VDD, 2 VDDM, 7 VSS). The full layout is in
runs/lmp_port.png, with the SRAMs, the partition, the always-on strips, the cells coloured by
unit and the clock trees.

## Targets and results

The figures below come from one `make signoff` of both levels from a clean checkout, started
at 0200745 and pulled to b08c384 before the top's ECO rounds (runs/final_build_b08c384.rst),
and from the sign-off runs named in each row. The rows for the bench, coverage and mutants also
name runs at e185be1, whose bench has two more steps (runs/commit_wait_strays.rst). The RTL
differs from Release 1.1 in the CQ room check on capsules (runs/cq_room.rst), the change of the
ECO of the unread migration request bits (runs/eco_unread_request_bits.rst) and the capsule
path's output FIFO. Every figure that rests on an SRAM view is an estimate, because the SRAM
views are typical only.

Function:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Capsule rate | 2.0 cycles | 2.00 | signoff bench, build/port_signoff of the build |
| Completion rate | 2.0 cycles | 2.00 | same |
| Completion latency | 6 cycles | 6 | same |
| Full snapshot | under 600 cycles | 525 | same |
| Bench runs | all pass | 12 of 12, cq_full and the faults run among them; the same on the final netlist (gatesim, 24 of 24). At e185be1, whose bench has two more steps in the migfail run, 12 of 12 on the RTL; gatesim not run there | signoff bench and gatesim, same; make ci at e185be1 (/var/cache/lmp_ci_i32) |
| One host leaves its CQ full | the other queues' completions are taken | cq_full: B's completions taken 0 or 1 cycles after being offered, and each leaves 6 cycles later, at ORDER_WINDOW 32 and 96; on the RTL before the change B waited 428 cycles | runs/cq_room.rst |
| Coverage | 90% lines and branches | 97.5% and 97.2% (lmp_port), 95.4% and 95.9% (lmp_mig) | signoff coverage at e185be1: make ci (/var/cache/lmp_ci_i32) and build/i32/func_mig3. The build gave 97.4% and 97.1% at lmp_port |
| Mutants | 85% of all, control as the limits say | lmp_port 100% (30 of 30) and 95% (19 of 20, one more equivalent); lmp_mig 86.7% (26 of 30) and 95%; the same in the build | signoff mutants, same runs |
| Protocol models | pass | 18 passed, 0 failed | make model, c779e09 (not run again; the models leave out the CQ room check) |
| Size, both levels | 48,000 cells | 53,354 logic cells after synthesis (43,502 + 9,852) | runs/cells.csv, 0200745 |
| CI | passes | .ci/run (`make ci`) passed on the tree of e185be1 with an empty HOME, in 28 minutes, the placement gate and the replay of six traced runs among it; the commit after it changes only the README and run records | /var/cache/lmp_ci_i32 |

Layout:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Outline | 259.2 x 162.0 um, die area at most 41,991 um2 | 41,990.4 um2 | signoff size, build/port_signoff |
| Sign-off of lmp_mig | SIGNOFF PASS | SIGNOFF PASS, 27 passed, setup +0.035 ns, hold +0.010 ns | build/mig_signoff of the build |
| Static IR drop, lmp_mig | 0.6% | 0.39% (VDDM), 0.35% (VSS) | signoff ir, build/mig_signoff |
| Power, lmp_mig | | 15.28 mW | same |
| Sign-off of lmp_port | SIGNOFF PASS | SIGNOFF PASS: 28 passed with --record, which wrote the top's rows of runs/signoff.csv; with --release SIGNOFF PASS, 29 passed, the record among them. The first run, in make signoff, passed 27 and failed the register comparison (a gate flavour missing from the configuration, mended in 8fb136b) and the record (Release 1.1's rows) | build/port_record, build/port_release; build/port_signoff of the build |
| Timing of the top | met in every mode and corner | met: setup +0.005 ns (func_on and func_off SS), hold +0.004 ns (FF) | signoff slack, build/port_signoff |
| Routing, LVS, DRC, electrical of the top | no violation | 0 router markers; LVS, DRC and the slew, load and fanout limits pass | signoff routing, lvs, drc, electrical, build/port_signoff |
| Register comparison with the RTL | every register proved | pass: 42 of 31,755 compare points rest on 20,000 random cycles, the others are proved | signoff rtl, build/port_record |
| Clock slew at register pins | 60 ps at TT | 46.3 ps | signoff clocks, build/port_signoff |
| Skew at the port registers | 55.6 ps | 52.6 ps | same |
| Static IR drop, lmp_port | 1.8% | 1.16% VDD, 1.47% VSS, 1.45% VDDM | signoff ir, build/port_signoff |
| Power, lmp_port with lmp_mig | | 55.43 mW, of which the SRAMs and the partition 39.79 mW | signoff power, build/port_signoff |
| Flat timing, both levels | met in every mode and corner | met in all 9: setup +0.002 ns (func_on SS), hold +0.004 ns (FF); into u_mig hold +0.047 ns at FF and +0.089 ns at SS | make check-flat-timing, in make signoff |
| Utilization, flat | 53% within 3 points | 54.7% | make check-targets, same |
| SLVT share | 35% | 3.0% top, 0.4% partition | same |
| Skew at port registers, across levels | 55.6 ps | +53.7 ps at u_cq_path/east_data[80] (func_on SS, with the partition's 402 port registers), +48.6 ps in func_off SS; every mode and corner passes | same |
| M7 reservation | a third of the tracks | 37.0% under the stripes, no wire in them | same |
| Static IR drop, both levels per rail | 2.4% | VDD 1.16%, VSS 1.82% (1.47% + 0.35%), VDDM 1.84% (1.45% + 0.39%) | same |
| Scan shift through every chain | pass | pass, 8 chains of 1,630, 1,630, 1,630, 1,630, 1,630, 1,628, 72 and 1,740 flops (11,590), mig_pwr_en 1 in all 4,680 checks | make check-scan, same |
| Four-state reset | no unknown control output | pass on both levels | make check-reset, same |
| MBIST | pass, and fail on a faulty memory | pass on both levels; the faulty memories fail | make check-mbist, same |
| Power-off | no unknown on the always-on side | pass; 581 capsules and 600 completions while off, migrations out and back in after power-up | make check-poweroff, same |
| Rail lost at the board's hold time | no unknown on the always-on side | pass with VDDM held three clk cycles; two cycles fails as it must | make check-poweroff-loss, same |
| Resets alone, swept across the ring crossing, from a random state | pass | pass on the RTL (10 of 10) and on the final netlists (10 of 10); rst_n of 12 clk cycles and ring_rst_n of 3 ring_clk cycles fail as they must | make check-resets-rtl and check-resets-netlist, same |
| Hand-off views | built and checked | built from the final database; timing on the hand-off SDCs the same as on the committed SDCs in all 9 modes and corners, within the check's 1.0 ps and to the 0.1 fs printed; the power-intent check passes (329 clamps, 54 partition outputs that drive nothing) and rejects a bypassed clamp and a load on an unclamped output. The run in make signoff failed only that last negative, whose netlist edit expected an unconnected name; 232c3de mends the edit, and make handoff at 232c3de (build/handoff2) passed with every negative | make handoff |

## What is closed and what is open

Closed: the specification, the interface document, the review table and the integration notes
(doc/); both protocol models; the reference model with its replay of traced bench runs; the RTL
with the fixes of P1 to P5, the RAMP and STOP timeouts, the start written in WAKE and the CQ room
check; the testbench with every run of the sign-off list passing; the constraints of all three
modes at both levels; the flow of both levels to GDS with views and the top's hand-off; the
power grid and bumps derived from the current (runs/lmp_port_ir_grid.rst); the project's own
checks, each seen to fail on a bad input (runs/own_checks.rst); CI, whose placement gate fails
on an unconstrained endpoint (runs/ci_negative.rst).

One host that left its CQ full used to stop the completions of every queue: lmp_cord's hold
counted the entries parked for that host, and be_cq has no flow control per queue. The port now
takes a capsule only while its CQ has a slot for the capsule's completion (specification, section
CQ room for capsules; Port interface, section Completion entry), so a completion always finds
room and the hold follows back-pressure on fab_cq alone. The bench run cq_full fails on the RTL
before the change and passes on it (runs/cq_room.rst).

The bench's migfail run shows the incoming engine, while it waits for a COMMIT, three things that
name the awaited range and are not the COMMIT's header: that header on peer_rx_data while
peer_rx_valid is 0, a message without the start code, and an IMAGE. The engine must stay in
WAIT_COMMIT and then apply the COMMIT. The run also migrates a range out to a peer that takes a
beat in a cycle with 50% chance. `make bench-mutants` builds the bench on one-line faults of the
COMMIT wait and sees each fail (runs/commit_wait_strays.rst).

The capsule path's output buffer is a two-entry FIFO whose read pointer selects be_sq, so
be_sq_ready reaches no clock-gate enable (specification, section Capsule path). In the build of
dba567a that input into the enable of the skid buffer that stood there missed setup by 24 ps
after three ECO rounds (runs/final_build_dba567a.rst). The ECO stage can also move the clock
input of a clock gate whose enable still misses setup after its repair to a later tree net
(flow/eco_lmp_port.tcl). In the final build it found no such gate.

The RTL also holds the change of the ECO of the unread migration request bits
(runs/eco_unread_request_bits.rst): lmp_qctx's migration skid buffer keeps the 159 bits it reads,
and the 54 partition outputs above mctx_req_wdata[137] drive nothing and have no clamp. The ECO
itself (eco/unread_request_bits.patch, scripts/eco.mk, scripts/dead_logic.py,
scripts/eco_design.py, flow/eco_patch.tcl, signoff/lmp_port_eco.toml and
signoff/lmp_port_eco.removed.toml) is no longer part of the build or CI. It runs on the
database of Release 1.1 at commit 2a8f4f1, with `include scripts/eco.mk` in the Makefile.

Open:

- The design is about 11% over the planned 48,000 cells after synthesis (53,354 at 0200745),
  although ORDER_WINDOW is at the smallest accepted depth (specification, section Sizes). The
  CQ room check adds about 1,450 cells to the top. The read multiplexers of unread context and
  tracker bits, 152 gates in Release 1.1, stay (runs/eco_unread_request_bits.rst).
- A host that writes its CQ head backward or beyond the CQ tail can still park entries, and
  ORDER_WINDOW - 8 of them stop every queue's completions (review finding C6). The port treats
  each capsule alone, so either command of a fused pair can be rejected for room while the other
  is taken, and a fused pair needs a CQ size of 2 or more (finding C1).
- Mutants: at lmp_port the control mutant 93 survives. It clears bit 3 of u_pwr_ctrl's count
  when the request drops in RAMP. By a reading of lmp_pwr_ctrl's RTL, that count is compared only in
  RESET, WAKE and DOWN, and each of them is entered with the count cleared, so no output can
  change; no proof was run. The step of run full that catches the mutant of the CQ head buffer
  of word S depends on which buffer entry the doorbell lands in, which the bench cannot see from
  the ports. At lmp_mig the survivors of Release 1.1 stay (numbers 5, 6 and 20 cannot change an
  output of lmp_port, and 27 and 104 need more requests outstanding at the access port than the
  partition can issue, at most six).
- The placement gate lets the scan outputs through, but check_setup names none of them before
  stitching, because tie cells drive them, so that exception has never been used. An output
  driven by a constant is never named by check_setup, and only the gate's scan of the
  constraints catches one without a delay (runs/ci_negative.rst).
- The replay of traced bench runs does not pass on the traces of the snapshot and resets runs,
  which are not in its list, and its Verilator build takes about seven minutes of CI. The bench's
  stimulus draws on one random stream and reacts to the port, so a change of the RTL can change
  the random run's traffic: at 0200745 it did, and the new trace showed a fault of the replay
  (a doorbell dropped undecided when its queue started again), mended in 64f78b5.
- From Release 1.1's flow, still true: the routing and tree stages read the constraints before
  their parasitics, so their port-path repairs count from a reference picked without wires, and
  the ECO rounds mend what that leaves; the tree reaches the partition's clock pin late and the
  ECO rounds move its feed, and in the final build the pin stood 35 ps and 11 ps later than the
  first two rounds had predicted once routed, so all three rounds moved it; the clock step
  judges its tries on global route and mends late port registers only behind its own buffers.
  The port skew of the final build, 52.6 ps at the top and 53.7 ps across both levels, is
  within 3 ps of its 55.6 ps limit.
- The ECO stage's step for clock gates was tried on the routed database of dba567a only, where
  it moved one gate and met that gate's enable but left hold misses of 10 ps for the next round
  (commit b08c384); in the final build it had nothing to do.
- The hand-off's shift SDCs name other reference registers than sign-off, because the kit's
  clock-gate views carry a condition that sign-off's copy drops (doc/integration.rst).
- The board must hold VDDM for three clk cycles after it lowers mig_pwr_good (Port interface,
  section Power).
- The bench of e185be1 has not run on a netlist: gatesim and `signoff run --release` were not run
  at that commit, because no build of the final netlists was at hand. Its RTL is that of the
  release.
- Which mutants the random runs catch depends on the random runs' traffic, and a change of the
  bench outside those runs changed it: with the COMMIT-wait step, the random run with seed 2 made
  other traffic and lmp_mig's mutant 91 survived, until the slow-peer step caught it. The cause
  was not traced; the likely one is the order in which the bench's processes draw from its one
  random stream (runs/commit_wait_strays.rst).

## Releases

Release 1.2 is the commit that records the final build of b08c384 (runs/final_build_b08c384.rst)
in this README, runs/ and doc/. Its RTL, constraints and flow are those of b08c384: the build's
clone started at 0200745 and took b08c384 before the top's ECO rounds, and the stages that had
run read no file that changed between them. Its sign-off configuration is that of 8fb136b, which
holds the test enable of ICGx1_ASAP7_75t_SL in the register comparison, and the hand-off's
negative case for an unclamped partition output is that of 232c3de. The commits after 232c3de
change only the README, runs/, doc/ and the Makefile's name of the build for `make spec-tables`,
and remove signoff/pending, whose one row was the layout of this RTL.
On that build `signoff run signoff/lmp_port.toml --record` (build/port_record) gives SIGNOFF PASS
and wrote the top's rows of runs/signoff.csv, and `--release` gives SIGNOFF PASS for both levels
(build/port_release, build/mig_release); lmp_mig's rows there equal the build's figures.
After Release 1.2, 1532212 and e185be1 add two steps to the bench's migfail run and the
`make bench-mutants` probe. They change no RTL, constraint, flow or sign-off configuration file.

Release 1.1 is the commit that recorded the final build of fc9b071 (runs/final_build_fc9b071.rst)
in its README, runs/ and doc/. Its RTL, constraints, flow and sign-off configuration are those
of fc9b071, from which the build ran. `signoff run signoff/NAME.toml --release` on that build
gives SIGNOFF PASS for both levels. The ECO of the unread request bits on Release 1.1 ran and
signed off on that release's database (commit 2a8f4f1), and its change now stands in the RTL.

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
lock,design,bench,coverage,mutants` on lmp_port and `--only lock,design,bench` on lmp_mig, the
reference model's tests and the replay of traced bench runs, both levels through global
placement with the constraint gate (an unconstrained endpoint other than a scan output stops
it), the floorplan check, the bump sources and the power intent, and `signoff run --early` on
both placed levels.

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement of lmp_mig, then lmp_port |
| `make model` | the two Murphi models and their failing variants (outside CI, about 6 minutes) |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make views-mig`, `make gds-port`, `make handoff` | a level's views, a GDS, the top's hand-off (GDS, LEF, Liberty, netlist, SPEF, SDC, UPF) |
| `make signoff-mig`, `make signoff-port` | a level built to GDS and signed off |
| `make signoff` | every level to GDS and the sign-off of each, then the hand-off and the project's own checks on the final netlists, with their negatives (hours) |
| `make spec-tables` | the specification's floorplan and cell tables, from the final DEFs and runs/cells.csv |
| `make bench-mutants` | the bench's migfail run on the RTL and on one-line faults of the COMMIT wait (tests/cases/bench_mutants), each fault to be caught (outside CI, about 10 minutes) |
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

The ECO of the unread migration request bits on Release 1.1 (eco/unread_request_bits.patch,
scripts/eco.mk, scripts/dead_logic.py, scripts/eco_design.py, flow/eco_patch.tcl,
signoff/lmp_port_eco.toml and signoff/lmp_port_eco.removed.toml) is outside the build and CI,
because the RTL holds its change. Its make targets run at commit 2a8f4f1, where the Makefile
includes scripts/eco.mk (runs/eco_unread_request_bits.rst).

Build results go to build/. Link build/ to a folder outside the checkout if you want it kept.
