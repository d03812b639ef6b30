# Live-migration fabric port

This repository holds one port of an NVMe-over-Fabrics disaggregation controller, in ASAP7 at
900 MHz at the slow corner (SS, 0.63 V, 100 C). The port remaps submission capsules from the
host fabric to the storage back end, rewrites completions on their way back, applies doorbells
to 256 queue pairs, and moves the state of a range of queue pairs to or from a peer port. The
migration engine and its four shadow SRAMs form the hardened partition lmp_mig on a supply
that the board switches. Everything else is the top level lmp_port, with ten SRAMs.

![lmp_port after placement](runs/lmp_port_place.png)

The picture shows lmp_port after detailed placement: the partition in the north-east corner,
the context register files and interrupt SRAM along the north, the four tracker banks across
the south half, and the park buffer at the west edge. The routed and filled layout is in
runs/lmp_port.png.

## Targets and results

The design is not signed off. lmp_mig passed its whole sign-off run before the limits changed
(its IR share is now 0.6%, against its 0.39%). The top has been routed, streamed to GDS, given
its views and hand-off, and run through the whole sign-off on the build of commit 73ee5fd. Its
timing is met after the ECO, while routing at the partition's pins, clock skew and slew, one
slew and IR drop miss (signoff/pending). The partition's abstract and tracks have since been
changed to clear the routing misses (runs/partition_pins.rst), and synthesis now maps register
arrays to flops one word per element, which the RTL comparison needs; neither change has been
through a full build yet. RTL freeze is declared at commit 74e3fbe (see below). Figures are
from the runs named. Every figure that rests on an SRAM view is an estimate, because the SRAM
views are typical only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Capsule rate | 2.0 cycles | 2.00 | signoff bench, build/mig_signoff, recorded at 17c7677 |
| Completion rate | 2.0 cycles | 2.00 | same |
| Completion latency | 6 cycles | 6 | same |
| Full snapshot | under 600 cycles | 525 | same |
| Bench runs | all pass | 11 of 11; with the protocol fixes 12 of 12, the faults run among them | same; signoff bench on the RTL of 5eefb83 |
| Coverage | 90% lines and branches | 96.2% and 95.9%; 96.9% and 96.6% with the protocol fixes | signoff coverage, build/mutC, bench of 6c4d3c6; build/benchB/coverage, 11a4928 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20; the 2 survivors (clamp of mctx_req_wdata[167], bit 3 of tx_rsp_op) cannot change an output | signoff mutants, build/lead/mut2, a82db7b; build/benchB/mutants2, 11a4928 |
| Protocol models | pass | 18 passed, 0 failed | make model, c779e09 |
| Size, both levels | 48,000 cells | 53,113 logic cells (43,286 + 9,827) at freeze; 52,290 (42,438 + 9,852) with the protocol fixes and arrays mapped to flops | runs/cells.csv, 74e3fbe and 9125ff6 |
| ORDER_WINDOW | 32 to 96 | 32 | runs/synthesis_counts.rst |
| Outline at RTL freeze | 1.6:1 at 53% | 259.200 x 162.000 um, 52.7% of core from the placed area | runs/outline.rst |
| Sign-off of lmp_mig, every check | SIGNOFF PASS | SIGNOFF PASS, setup +0.033 ns, hold +0.003 ns | signoff run, build/mig_signoff, recorded at 17c7677 |
| Power, lmp_mig | | 15.26 mW, of which SRAMs 13.0 mW | same |
| Static IR drop, lmp_mig | 0.6% | 0.39% (VDDM), fed where the top's straps cross its own | signoff ir, build/mig_signoff, recorded at 17c7677 |
| Clock tree, lmp_port | | setup +0.005 ns, hold +0.014 ns at placement parasitics, 3,892 hold cells | runs.csv lmp_port_cts, f22bf89 |
| Timing of lmp_port at global route | met | setup -0.068 ns, hold -0.012 ns, no overflow | runs.csv lmp_port_route, runs/lmp_port_route.rst, 2fa54e9 |
| Detailed routing of lmp_port | no violation | 821 markers after the ECO, all at the partition's west-edge pins on M5 to M7; 206 in a trial with pin corridors in the partition's abstract, all at M6 pins off the top's tracks; with the partition's tracks on the top's grid, 7 at the partition after the first pass (183 before) | runs/lmp_port_route.rst, build/lmp_port/eco_drc.rpt; runs/partition_pins.rst, build/trial_edge |
| Timing of lmp_port, extracted | met | met in every mode and corner (signoff slack); the flow's extraction gives setup +0.006 ns (SS), hold +0.005 ns (FF); 1 slew miss | signoff run, build/port_signoff; build/lmp_port/eco.log, 86e3bdd |
| Sign-off of lmp_port | SIGNOFF PASS | SIGNOFF OPEN: 22 checks pass, slack among them; rtl, routing, ir, drc, lvs, clocks, electrical and record open | signoff run, build/port_signoff, runs/lmp_port_signoff.rst |
| Power, lmp_port with lmp_mig | | 54.9 mW (54.877) | same |
| Static IR drop, lmp_port | 1.8% | 5.31% VDD, 3.42% VSS, 2.52% VDDM | same; where it is taken: runs/lmp_port_ir.rst |
| Static IR drop, both levels per rail | 2.4% | 5.31% VDD, 3.80% VSS, 2.91% VDDM | scripts/check_targets.py on build/port_signoff and build/mig_signoff, 09e0aed |
| Flat timing, both levels | met in every mode and corner | 21 of 27 checks met; setup met everywhere (+0.006 ns at SS); hold misses only into u_mig from peer_rx_data, -0.028 ns (SS), -0.011 ns (TT), -0.005 ns (FF) | make check-flat-timing, build/flat_timing/eco |
| Utilization, flat | 53% | 54.3% | make check-targets, build/targets/eco |
| SLVT share | 35% | 1.8% top, 0.4% partition | same |
| Skew at port registers, across levels | 55.6 ps | 86.0 ps at u_cq_path/east_data[93] (func_on SS), 94.6 ps in func_off | same |
| M7 reservation | a third of the tracks | 37.0% under the stripes, no wire in them | same |
| Scan shift through every chain | pass on final netlists | pass, 8 chains, 11,465 flops, mig_pwr_en 1 throughout | make check-scan, build/scan_sim/eco |
| Four-state reset | no unknown control output | pass, 13 of 13 control outputs known | make check-reset, build/reset_sim/eco |
| MBIST | pass, and fail on a faulty memory | pass on both levels | make check-mbist, build/mbist_sim/eco |
| Power-off | no unknown on the always-on side | pass; with the range migrated back in after power-up, 581 capsules and 600 completions while off | make check-poweroff, build/poweroff_sim/eco; build/resetsC/poweroff, 9335e09 |
| Rail lost at the board's hold time | no unknown on the always-on side | pass at three clk cycles; two cycles fails as it must | make check-poweroff-loss, build/resetsC/poweroff, 9335e09 (netlists of 73ee5fd) |
| Resets on the RTL, alone, swept across the ring crossing, from a random state | pass | 10 of 10 cases | make check-resets-rtl, build/resets_rtl, 3393ac4 |

## What is closed and what is open

Closed: the specification, the interface document, the review table and the integration notes
(doc/); both protocol models; the reference model with its replay of traced bench runs; the full RTL at its planned
sizes (256 queue pairs, 1,024 tracker entries, fourteen SRAMs); the testbench with all runs
passing; the constraints of all three modes at both levels; the flow of both levels to GDS
with views (the top's hand-off by make handoff); the partition's sign-off; the power intent
(upf/lmp_port.upf); sign-off's SRAM views without internal power and its supply feed points
from the bump map; the project's own checks, each seen to fail on a bad input, and the
simulations among them passing on both levels' final netlists (runs/own_checks.rst); CI with
coverage.

RTL freeze: the RTL was frozen at commit 74e3fbe. After freeze an RTL change needs a reason from
a report, a review or a failing test. One such change has landed since: commit 5eefb83 fixes
the protocol faults P1 to P5 that the migration model found (rows P1 to P5 and S4 of the
review table) and gives the power controller's RAMP and STOP states a timeout (register
PWR_TIMEOUT, status bits PWR_STATUS[7:6]). The partition gains one input, mcfg_image[7:0].
The bench's faults run covers each fix and fails on the RTL of 74e3fbe. Every layout figure in
the table comes from RTL before that change.

Open (figures from the whole sign-off run in build/port_signoff and the checks named in the
table; the flow of commit 2fa54e9 routed the top and that of 86e3bdd made its ECO):

- Routing at the partition's west edge. The partition's abstract put 204 signal pins on M6
  inside an obstruction over all of M6, so 821 router markers and the sign-off's LVS shorts and
  DRC markers stood there (runs/lmp_port_route.rst). flow/pin_access.py now opens a corridor to
  each pin in the abstract; a trial of the top with it left 206 markers, all where top wires jog
  onto M6 pins that stood 16 nm off the top's tracks. The partition's tracks are now laid on
  the top's grid, which puts every pin on a top track. A partition built so routed with no
  marker, and a top routed on its abstract had 7 markers at the partition after the first pass,
  against 183 (runs/partition_pins.rst; that run was stopped there). Both levels must be built
  again to show that routing, LVS and DRC pass.
- One slew miss: wire20403/A at 0.384 ns against 0.32 ns, which the ECO did not mend. The
  ECO mended setup (-0.059 ns before) and hold (-0.015 ns before) with 18 resizes, 7 pin
  swaps and 38 hold buffers.
- Clock skew at the port registers is 86.0 ps to 95.0 ps against 55.6 ps, at u_cq_path's
  east-side registers on a gated branch; clock slew reaches 143 ps at TT on 99 pins of
  u_cord's gated leaves. The partition's clock pin is 16.1 ps behind its target.
- Static IR drop is 5.31% on VDD, 3.42% on VSS and 2.52% on VDDM against the top's 1.8%, and
  the sums over both levels are 5.31%, 3.80% and 2.91% against 2.4%. VDD has no bump east of
  x = 125 um, and the vertical path from M9 to the rails takes about 12 mV on VDD and 18 mV on
  VSS even beside a bump (runs/lmp_port_ir.rst). The grid and bump assignment have not been
  changed yet.
- Sign-off's register comparison with the RTL left 400 of 9,711 registers unproved and 145
  final registers without a partner. The cause is Yosys's memory step, which widened the
  ordering window's register arrays into a few wide words, so register names no longer matched
  their RTL elements. flow/synth.tcl now maps register arrays to flops one word per element:
  the check then passes on the synthesized netlist (9,668 of 9,710 proved, 42 by random runs
  only, build/equivD/rtl), and the top's logic cells fall from 43,286 to 41,918. The final
  netlist has not been rebuilt from it. 108 flops of u_qctx's migration skid buffer (bits 159
  to 212) are never read.
- Flat timing finds hold -0.028 ns at SS into the partition (peer_rx_data[98] to
  u_mig/u_rx/beat[98]), where sign-off, through the partition's Liberty view, finds hold met.
- The design is about 9% over the planned 48,000 cells (52,290 logic cells at 9125ff6, with
  the protocol fixes and the new synthesis), although ORDER_WINDOW is at the smallest accepted
  depth. The specification's section on sizes gives the breakdown.
- Both levels must be built again from the RTL of 5eefb83 and the flow of today, and signed off
  on that one build; that build has not been run.
- The board must hold VDDM for three clk cycles after it lowers mig_pwr_good; a rail lost
  sooner leaks unknowns into the always-on side (interface document, section Power).
- Sign-off reads each SRAM's timing from the kit's typical view at every corner, so SRAM
  figures are estimates.

signoff/pending lists every item that sign-off fails today, with its figure.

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
| `make check-resets-rtl`, `check-poweroff-loss` | the reset testbench on the RTL; the rail lost at the board's hold time on the final netlists |
| `make bumps-check`, `upf-check`, `sram-views` | feed points from the bump map, the power intent, SRAM views without internal power |

The back-end stages take a few switches from the environment: `ROUTE_STOP_GR=1` ends the
routing stage after global routing (saved as 5_1_grt.odb), `ROUTE_FROM_GRT=1` starts detailed
routing from that database, and `ECO_PASS=1` passes the routed database through the ECO stage
unchanged, as for the top's first sign-off runs (runs/lmp_port_route.rst).

Each project check has a `*-negative` target that must see it fail on a bad input
(runs/own_checks.rst).

Build results go to build/. Link build/ to a folder outside the checkout if you want it kept.
