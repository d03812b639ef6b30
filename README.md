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
the south half, and the park buffer at the west edge.

## Targets and results

The design is not signed off. lmp_mig passes its whole sign-off run. The top has been taken
through scan stitching, its clock tree and global routing; its detailed routing was stopped
before it converged, so it has no GDS and no sign-off run yet. RTL freeze is declared at
commit 74e3fbe (see below). Figures are from the runs named. Every figure that rests on an SRAM
view is an estimate, because the SRAM views are typical only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Capsule rate | 2.0 cycles | 2.00 | signoff bench, build/mig_signoff, recorded at 17c7677 |
| Completion rate | 2.0 cycles | 2.00 | same |
| Completion latency | 6 cycles | 6 | same |
| Full snapshot | under 600 cycles | 525 | same |
| Bench runs | all pass | 11 of 11 | same |
| Coverage | 90% lines and branches | 96.2% and 95.9% | signoff coverage, build/mutC, bench of 6c4d3c6 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | signoff mutants, build/lead/mut2, a82db7b |
| Protocol models | pass | 18 passed, 0 failed | make model, c779e09 |
| Size, both levels | 48,000 cells | 53,113 logic cells (43,286 + 9,827) | runs/cells.csv, 74e3fbe |
| ORDER_WINDOW | 32 to 96 | 32 | runs/synthesis_counts.rst |
| Outline at RTL freeze | 1.6:1 at 53% | 259.200 x 162.000 um, 52.7% of core from the placed area | runs/outline.rst |
| Sign-off of lmp_mig, every check | SIGNOFF PASS | SIGNOFF PASS, setup +0.033 ns, hold +0.003 ns | signoff run, build/mig_signoff, recorded at 17c7677 |
| Power, lmp_mig | | 15.26 mW, of which SRAMs 13.0 mW | same |
| Static IR drop, lmp_mig | 0.8% | 0.39% (VDDM), fed where the top's straps cross its own | signoff ir, build/mig_signoff, recorded at 17c7677 |
| Clock tree, lmp_port | | setup +0.004 ns, hold +0.011 ns at placement parasitics, 8,533 hold buffers | runs.csv lmp_port_cts, 321547d |
| Timing of lmp_port at global route | met | setup -0.556 ns, hold -0.701 ns | runs/lmp_port_route.rst, 470f7ad |
| Detailed routing of lmp_port | no violation | stopped in its second pass, 20,650 after the first | same |
| Sign-off of lmp_port | SIGNOFF PASS | not run: no routed database | signoff/pending |
| Flat timing, both levels | met in every mode and corner | not on routed netlists; on the first tree, setup -0.033 ns, hold -0.080 ns | make check-flat-timing, build/flat_timing/cts |
| SLVT share | 35% | 1.3% top, 0.4% partition, on the first tree | make check-targets, build/targets/cts |
| Skew at port registers, across levels | 55.6 ps | 133.9 ps at u_mig/u_rx/beat[85], on the first tree | same |
| M7 reservation | a third of the tracks | 37.0% under the stripes, no wire in them (partition routed, top not) | same |
| Scan shift through every chain | pass on final netlists | pass, 8 chains, 11,465 flops, mig_pwr_en 1 throughout, on the top's clock-tree netlist | make check-scan, build/scan_sim/cts3 |
| Four-state reset | no unknown control output | pass, 13 of 13 control outputs known, on the top's clock-tree netlist | make check-reset, build/reset_sim/cts3 |
| MBIST | pass, and fail on a faulty memory | pass on both levels, on the top's clock-tree netlist | make check-mbist, build/mbist_sim/cts |
| Power-off | no unknown on the always-on side | pass, on the top's clock-tree netlist | make check-poweroff, build/poweroff_sim/cts |

## What is closed and what is open

Closed: the specification, the interface document and the review table (doc/); both protocol
models; the reference model with its replay of traced bench runs; the full RTL at its planned
sizes (256 queue pairs, 1,024 tracker entries, fourteen SRAMs); the testbench with all runs
passing; the constraints of all three modes at both levels; the flow of lmp_mig to GDS with
its views, and of lmp_port through global routing; the partition's sign-off; the power intent
(upf/lmp_port.upf); sign-off's SRAM views without internal power and its supply feed points
from the bump map; the project's own checks, each seen to fail on a bad input
(runs/own_checks.rst); CI with coverage.

RTL freeze: the RTL is frozen at commit 74e3fbe. After freeze an RTL change needs a reason from
a report, a review or a failing test.

Open:

- The top's routing. Global routing has no overflow, but its timing misses by 0.556 ns (setup)
  and 0.701 ns (hold), because the interrupt SRAM's read nets run about 400 um through the
  always-on strip north of the partition and one gated clock leaf was buffered into a 530 ps
  stage. Detailed routing left 20,650 violations after its first pass and was stopped. The
  fixes that follow are in runs/lmp_port_route.rst. The top therefore has no GDS, hand-off
  views or sign-off run, and the project's own checks ran on its clock-tree netlist instead of
  a routed one.
- The partition's clock arrives late. Its clock pin is reached at 361.7 ps against a target of
  305.3 ps, so its registers sit about 56 ps behind the top's mean; across levels a port
  register is 133.9 ps off the mean on the first tree, against 55.6 ps.
- The partition's hold slack is +0.003 ns at FF on its own, and flat timing found -0.005 ns at
  its inputs on the first tree.
- The design is about 11% over the planned 48,000 cells, although ORDER_WINDOW is at the
  smallest accepted depth. The specification's section on sizes gives the breakdown.
- The protocol models found faults in the migration protocol as built (the specification's
  section Known protocol faults, rows P1 to P5 of the review table). The RTL does not
  implement their fixes.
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
| `make check-flat-timing`, `check-targets` | flat timing across both levels; utilization, SLVT share, port skew, M7 reservation |
| `make bumps-check`, `upf-check`, `sram-views` | feed points from the bump map, the power intent, SRAM views without internal power |

Each project check has a `*-negative` target that must see it fail on a bad input
(runs/own_checks.rst).

Build results go to build/. Link build/ to a folder outside the checkout if you want it kept.
