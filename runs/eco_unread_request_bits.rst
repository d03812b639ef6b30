ECO of the unread migration request bits
========================================

Release 1.1 holds dead logic at the top. lmp_qctx keeps each migration
request in a two-entry skid buffer (u_qctx/u_mig_skid, an lmp_skid of 213
bits), and bits 159 to 212 of both entries hold mctx_req_wdata[191:138], the
interrupt word above its 10 defined bits, which nothing reads. Their 108
flops, the 54 clamps in front of them and the logic around them serve no
function. The ECO removes that logic from the routed top of Release 1.1. The
RTL in rtl/ stays as released; eco/unread_request_bits.patch narrows the skid
buffer to the 159 bits that are read, drops the clamps of the unread
partition outputs and takes their bits out of the power intent's clamp list.

Cause
-----

Synthesis keeps every module (read_slang --keep-hierarchy, and synth without
flattening), so Yosys removes unused logic only inside a module. An output
port bit counts as used there even when the parent never reads it, so the
213-bit lmp_skid kept its flops for bits 159 to 212. The clamps are kit cells
that lmp_clamp instantiates, which synthesis keeps whatever they drive. The
scan swap only replaces flops by scan flops and adds nothing that is dead.

Dead logic in the final netlists
--------------------------------

scripts/dead_logic.py marks every cell whose output reaches an output port,
an SRAM or partition input, or a functional or clock input of such a cell.
Scan inputs and scan_out do not count; cells that only lead to a scan input
form the scan path. Run on the final databases of the build of fc9b071
(runs/final_build_fc9b071.rst), it finds 61,783 live cells, 2,210 scan path cells
and 1,464 dead cells at the top, and at lmp_mig only the tree builder's 185
dummy loads:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Cause
     - In this ECO
   * - u_qctx/u_mig_skid bits 159 to 212 and their clamps
       (u_clamp_mctx_req_wdata bits 138 to 191), in 20 groups
     - 335: 108 flops, 54 clamps, 108 gates, 54 inverters, 7 leaf clock
       buffers of the skid buffer's clock gates, 4 tree loads on them
     - module outputs kept by the hierarchy, and the clamps kept as kit
       cells
     - removed
   * - u_qctx read multiplexers of sq_read_word[11:0] and [63:52] and of
       cq_read_word[63:57], in 31 groups
     - 62 gates
     - lmp_qctx returns whole context words, whose reserved bits lmp_sq_remap
       and lmp_cq_path do not read; the hierarchy keeps them
     - listed, left
   * - u_tracker bank multiplexers of lookup_entry[63:46], in 18 groups
     - 90 gates
     - lmp_tracker returns whole entries, whose upper bits its readers do
       not read; the hierarchy keeps them
     - listed, left
   * - Clock buffers without sinks: 15 on the tree of u_cord/_0975_, one on
       u_qctx/u_db_skid's tree, one leaf of clk_regs and 5 clkbuf_split
     - 22
     - the tree stage and the clock step leave a few branches empty
     - listed, left
   * - Tree loads (clkload*) on live clock nets
     - 955 at the top, 185 in lmp_mig
     - the tree builder's dummy loads, which balance the tree and have no
       output by design
     - left

The ECO removes only what the patch removes. lmp_mig's database, abstract
and views are not touched.

The patch and its plan
----------------------

The patched RTL synthesises with the flow's settings (make eco-synth) to
42,035 logic cells and 9,674 flops at the top, against 42,305 and 9,782 at
fc9b071. The query then compares the released database with that netlist.
Its registers and clamps that the netlist lacks are the patch's seeds, and
every dead group that holds a seed is removed::

  dead_logic: 55317 leaf cells in build/lmp_port_eco/synth.v
  dead_logic: 335 cells in 20 groups removed by the patch
  dead_logic: 29 scan connections move, and 39 hold buffers of the closed hops go
  dead_logic: 374 cells to remove and 29 connections, listed in build/lmp_port_eco/plan.txt

A first trial closed each chain by moving the scan loads of every removed
flop to its scan input. Func_on at SS then failed by 151 ps, from
u_qctx/u_mig_skid/spare_data[84] through ten HB4xp67 hold buffers (1.14 ns)
to spare_data[133]/SI: the hop round a removed flop took the hold buffers of
both hops it replaced, and sign-off times the scan inputs in the functional
modes too (the trial's sign-off run, setup report of func_on at SS, and the
runs.csv row lmp_port_eco_trial1). The plan now keeps, for each
run of removed flops, the longest of its hops' runs of hold buffers and
removes the others, 39 buffers in all. The sign-off configuration's [frozen]
exceptions (signoff/lmp_port_eco.removed.toml) are written by the same query,
and the ECO stops if the two lists differ.

The stage
---------

flow/eco_patch.tcl reads the released database, moves the 29 scan
connections, removes the 374 cells, drops the 424 nets left without loads
and leaves the 54 partition outputs unconnected, reroutes the 74 nets that
changed (incremental global route, then detailed route), fills the removed
cells' 3,986 sites and writes the database and its views::

  eco_patch: 374 cells to remove, 108 of them flops, and 29 scan connections to move
  eco_patch: 424 nets dropped, 54 partition outputs left unconnected
  scan: scan_in[3] to scan_out[3] through 1539 flops, 9015 um, odd inversions, ...
  scan: scan_in[4] to scan_out[4] through 1591 flops, 13279 um, odd inversions, ...
  eco_patch: 9674 flops on the chains after the ECO
  eco_patch: 74 nets rerouted
  [INFO DRT-0199]   Number of violations = 0.
  report: lmp_port final SS setup 0.008 ns, hold 0.018 ns
  report: lmp_port final FF setup 0.222 ns, hold 0.002 ns
  report: lmp_port final 0 slew, load and fanout violations

The stage took about 18 minutes at 8 threads and 25 GB, most of it in the
detailed router's first two passes, which cover the whole design however few
nets changed. Nothing needed repair, so the ECO adds no cell.

Sign-off and figures
--------------------

signoff run signoff/lmp_port_eco.toml (build/eco_signoff) passed 30 checks
and failed only the record, because runs/signoff.csv had no row for the
configuration yet. With --record (build/eco_record) it passed the same 30
and wrote the configuration's 18 rows, and with --release (build/eco_release)
it gave SIGNOFF PASS, 31 passed, the record 20 of 20 against those rows. The [frozen] table holds ports, pins, pin order, outline,
the placement of every cell that stays, and M8, V8 and M9::

  PASS  frozen       9 of 9 items passed, 160 s
          note: placement: frozen.except allows 374 changes
  PASS  slack        54 of 54 items passed, 301 s
  PASS  goals        7 of 7 items passed, 0 s
  figures: ... cells_removed=374 cells_added=0 cells_moved=0 cells_resized=0 nets_rerouted=445

Sign-off counts 445 nets rerouted, against the stage's 74: it also counts
the 424 nets that the ECO dropped, less those that had no wire.

.. list-table:: Before and after the ECO (build/port_signoff of the final
   build, build/eco_signoff)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - After the ECO
   * - Logic cells (sign-off count, tree and buffers included)
     - 51,243
     - 50,919
   * - Placed cells
     - 65,446
     - 65,072
   * - Flops
     - 9,782
     - 9,674
   * - Partition output clamps
     - 383
     - 329
   * - Cell area
     - 9,088.8 um2
     - 9,026.7 um2
   * - Setup, worst (func_on and func_off, SS)
     - +0.008 ns
     - +0.008 ns
   * - Hold, worst (FF)
     - +0.002 ns
     - +0.002 ns
   * - Port skew, worst (func_off, SS)
     - 46.7 ps
     - 46.6 ps
   * - Clock slew at register pins (TT)
     - 43.5 ps
     - 43.5 ps
   * - Static IR drop, VDD, VSS, VDDM
     - 1.15%, 1.46%, 1.45%
     - 1.15%, 1.46%, 1.45%
   * - Power at the workload
     - 55.19 mW
     - 55.18 mW
   * - Wire length
     - 605,939 um
     - 604,685 um
   * - Vias
     - 666,125
     - 663,192
   * - Nets rerouted
     -
     - 74 by the stage, 445 by sign-off's count

Coverage of the patched RTL is 97.3% of lines and 97.0% of branches, and the
bench catches 93.3% of the mutants (28 of 30) and all 20 in control logic,
as on Release 1.1. The surviving mutant of the clamp of mctx_req_wdata[167]
is gone with the clamp. Two mutants survive: bit 3 of tx_rsp_op stuck at 0,
as in Release 1.1, and the enable of the clamp of peer_tx_data[38] stuck at
1, which passes the partition's data bit while its outputs are clamped.
peer_tx_valid stays clamped low then, and a data bit without its valid is
not read, so no bench can see that mutant at the ports.

What was run
------------

The stage ran by hand on the final database of the build of fc9b071 (linked
into the build folder), with the files of 444e2c0 except that the plan's
variable was still named ECO_REMOVE, into a folder of its own; its outputs
were copied into build/lmp_port_eco. The first trial ran the same way at
160cf51 with the earlier plan. Then, on those outputs:

- signoff run signoff/lmp_port_eco.toml: build/eco_signoff (above), the
  record run build/eco_record, which wrote the configuration's rows of
  runs/signoff.csv, and the release run build/eco_release;
- make check-scan, check-reset, check-resets-rtl (on the patched RTL),
  check-resets-netlist, check-mbist, check-poweroff and check-poweroff-loss
  on the ECO's netlist, all passed: 8 chains of 1,619, 1,619, 1,619, 1,539,
  1,591, 1,615, 72 and 1,740 flops, 10 of 10 reset cases on the RTL and on
  the netlist, and the power-off runs with 581 capsules and 600 completions
  while the partition was off;
- make check-flat-timing and check-targets on build/eco_signoff: 27 of 27
  checks met, hold into u_mig +0.046 ns at SS and +0.018 ns at FF,
  utilization 53.9%, port skew across levels 46.6 ps, M7 reservation 37.0%,
  IR drop per rail 1.15%, 1.80% and 1.84%;
- every negative of those checks, and eco-dead-negative, which runs the
  dead-logic check on the released top and sees it fail on its 270 skid
  buffer cells and 54 clamps;
- make handoff on the ECO's database, which passed: timing on the hand-off
  SDCs equal to the committed SDCs' in all 9 modes and corners, 329 clamps,
  54 partition outputs that drive nothing, and both new negatives of the
  isolation check rejected.

Then make ran the ECO's part of make signoff at a44172d, in a build folder
that held copies of the final build's databases of both levels: make
eco-port, then signoff-eco with eco-sims, handoff-eco with eco-timing, and
eco-negatives. Its synthesis gave the same counts, its plan matched the
committed exceptions, and its DEF and netlist equal those of the run by hand
byte for byte. Every phase passed: SIGNOFF PASS with 31 passed, the record
among them, the same simulations, 27 of 27 flat timing checks, 0 failed
targets, the hand-off, and every negative.

No make signoff from a clean checkout has built the ECO yet, so Release 1.2
is not declared.
