Project checks seen to fail
===========================

Each check that the project writes beside the sign-off command was run once
on a bad input before its result was trusted. The bad inputs, or the scripts
that make them from a good netlist, are in tests/cases, and each make target
named ``*-negative`` passes only when its check fails with the expected
message.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - make sram-views
     - a view with no internal power; tests/cases/sram_views/unclosed.lib
     - ``sram_views: FAIL: build/views/sram/fakeram_256x64.lib has no internal_power group to remove``;
       ``sram_views: FAIL: tests/cases/sram_views/unclosed.lib does not parse: it ends inside a group``
   * - make bumps-check
     - tests/cases/floorplan_bad DEFs (a missing strap); a committed list with one point moved by 0.5 um
     - ``bumps: FAIL: a bump has no strap, or a supply has no feed point``; the diff, exit 2
   * - make upf-check
     - the UPF after tests/cases/upf_bad/lmp_port.sed
     - ``FAIL: iso_mig_out: isolation sense high, but AND clamps isolate while the signal is low``;
       ``FAIL: iso_mig_out: u_mig/peer_rx_ready is not listed with a clamp``
   * - make check-flat-timing-negative
     - tests/cases/flat_cut_period.sdc (clk at 400 ps); tests/cases/flat_one_net.spef
     - WNS -0.744 ns and ``check-flat-timing: FAIL``; ``flat_timing: FAIL: 16790 driven nets have no parasitics``
   * - make check-targets-negative
     - tests/cases/targets_bad (outline, SLVT 66.7%, skew 60 ps, a third of M7 missed, a wire in a stripe)
     - one ``targets:`` failure for each, among them ``M7 signal wires on reserved tracks 3 shapes of 1 nets``
   * - make check-mbist-negative
     - tests/cases/mbist_fakeram_256x64_stuck.v in u_tx/u_interrupt; tests/cases/mbist_fakeregfile_128x64_coupling.v in u_qctx/g_ram[2]
     - ``mbist: FAIL, partition alone: partition fail; port: top pass, partition fail``;
       ``mbist: FAIL, partition alone: partition pass; port: top fail, partition pass``
   * - make check-poweroff-negative
     - the top's netlist after tests/cases/poweroff_bypass_clamp.sed (the mctx_req_valid clamp held open)
     - ``poweroff: FAIL, 4308 always-on flop and 0 port output changes differ from the reference run``

The negative runs above were made on the netlists of the clock-tree stage
(top) and the routed partition, since the top's routed netlist did not yet
exist; the flat timing case was run on a design that already failed, so it
shows that the check reports a cut period, not that it turns a pass into a
fail. The power-off check passes its functional scoreboard on the netlist with
the open clamp, which shows that the comparison of unknowns is what catches it.

Runs on the final netlists
--------------------------

The checks ran on the top's final netlist of the second routed run
(build/lmp_port/final.v, flow of commit 2fa54e9, which has 882 routing markers
at the partition's west edge and misses timing; runs/lmp_port_route.rst) with
lmp_mig's signed-off final netlist. Flat timing and the targets read the
netlists and parasitics that ``signoff run`` wrote (build/port_signoff and
build/mig_signoff). The negative runs were not repeated on these netlists.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Scan shift
     - pass: 8 chains of 1610+1610+1610+1610+1610+1605+72+1738 = 11,465 scan
       flops, each output its input by exactly its length, mig_pwr_en 1 in all
       4,676 checks
     - make check-scan, build/scan_sim/final
   * - Four-state reset
     - pass: 13 of 13 control outputs known from the release of reset and
       after the partition came on
     - make check-reset, build/reset_sim/final
   * - MBIST
     - pass on both levels
     - make check-mbist, build/mbist_sim/final
   * - Power-off
     - pass: 581 capsules and 600 completions while the partition was off,
       migration done after power-up, no unknown from the partition in an
       always-on flop or output
     - make check-poweroff, build/poweroff_sim/final
   * - Flat timing
     - fail: 17 of 27 checks met; func_on setup -0.059 ns at SS, hold
       -0.028 ns at SS and -0.015 ns at FF, boundary hold into u_mig
       -0.028 ns at SS (peer_rx_data[98] to u_mig/u_rx/beat[98])
     - make check-flat-timing, build/flat_timing/final
   * - Targets
     - fail on port skew only: +85.6 ps at u_cq_path/east_data[93] (func_on
       SS) against 55.6 ps; flat utilization 54.3%, SLVT 1.8% at the top and
       0.4% in the partition, M7 reservation 37.0% with no wire in the
       stripes: pass
     - make check-targets, build/targets/final

The ECO stage then mended the top's timing (runs/lmp_port_route.rst), and
the simulations ran again on that final netlist with the same results: scan
shift through the 8 chains of 11,465 flops, the four-state reset (13 of 13
control outputs known), MBIST on both levels and the power-off run all pass
(build/scan_sim/eco, build/reset_sim/eco, build/mbist_sim/eco,
build/poweroff_sim/eco). Flat timing and the targets on that netlist are in
build/flat_timing/eco and build/targets/eco, and their figures in the README.

Resets on the RTL
-----------------

``make check-resets-rtl`` (scripts/sims_resets.mk) builds tb/lmp_resets_tb.sv on the
RTL of lmp_port with Verilator and runs ten cases, two at a time, into
build/resets_rtl. The results in the table were first those of the RTL of commit 5eefb83,
which fixes the protocol faults P1 to P5, with its peer model (build/resetsC/rtl). The RTL of commit
5dabcc8 before it gave the same results in the nine cases other than holdoff (taken from git into
build/resetsC/head, output in build/resetsC/headrun). Each case
checks its traffic against a model of every queue it uses: capsules on be_sq,
completions on fab_cq with their SQ head, phase and host CID, rejects, strays,
doorbells and the records that the peer receives or sends in a migration.

.. list-table::
   :header-rows: 1

   * - Case
     - What it does
     - Result
   * - rst_n
     - rst_n alone for 32 cycles with traffic and an outgoing migration running,
       a valid access held on fab_sq, fab_db, be_cq and peer_rx through the reset,
       and a ring frame in the first ring_clk cycle after the release
     - fail on 5eefb83, pass once the partition's peer handshakes are gated (below)
   * - ring_rst_n
     - ring_rst_n alone for 8 ring_clk cycles in mid-traffic, an access on every
       port at the first clk edge and the first ring_clk edge after the release
     - pass
   * - partition
     - PWR_CTRL written 0 during an outgoing migration and then 1, an access on
       every port at the first edge after the partition's reset is released; the
       migration must end with error 5 (cut) or 4 (the power-down waited for
       the ACK timeout, as the hold-off of commit 5eefb83 does) and its range
       ACTIVE
     - fail on 5eefb83, pass once the partition's peer handshakes are gated (below)
   * - holdoff
     - PWR_CTRL written 0 at 50 points, 4 cycles apart, of an outgoing migration
       of four queues, then the partition powered up again; each queue must be
       ACTIVE here or owned by the peer, never both, and never PENDING at the
       peer. The requests fell in outgoing states 0, 3, 4, 5, 6, 7 and 9
     - pass: 40 queues stayed and 160 moved
   * - sweep_rst_n, sweep_ring_rst_n, sweep_both
     - each reset at its minimum length, falling in every clk cycle from 12 before
       word 0 of a ring frame to 40 after it, for a register write, a register
       read and a queue create (request and acknowledge crossings), then a write
       and two reads that must see no stale request or acknowledge. With
       ring_rst_n alone, ERR_STATUS must also show that no create was applied twice
     - pass, 159 falls each
   * - random_1 to random_3
     - both resets together from random contents of every register and SRAM
       (``+verilator+rand+reset+2``, seeds 1 to 3), then traffic, a migration
       each way, a power cycle and the same again
     - pass

The rst_n and partition cases fail on one fault of the design. While the
partition is out of reset but still clamped (power state WAKE, 8 cycles),
lmp_mig_rx drives its own peer_rx_ready at 1 and takes every beat that the peer
holds valid, although the clamp keeps peer_rx_ready at 0 on the pin. The peer
has sent nothing, so the IMAGE that it offered across the power-up arrives
misaligned and is dropped with incoming error 3::

  BENCH FAIL: cycle 14876 partition: takes a peer_rx beat while clamped (peer_rx_ready 0 at the pin), power state 3
  BENCH FAIL: cycle 16655 register 21 (incoming slot 200 ACTIVE after the partition reset): still 0000 after 20 polls, expected 0001 under mask 0007
  RESULT partition fail, 21 errors

On a copy of the RTL of commit 5dabcc8 in which
lmp_port feeds the partition ``peer_rx_valid && mig_pass``, both cases pass
(build/resetsC/trialfixrun). The design now does the same: lmp_port feeds the partition
``peer_rx_valid & mig_pass`` and ``peer_tx_ready & mig_pass``, so that while its outputs
are clamped the partition sees neither a valid nor a ready that the pins do not show. With
that change all ten cases pass (``resets: PASS, 10 of 10 cases (build/resets_rtl)``), the
negative run below still fails as it must, and sign-off's bench passes on both levels
(build/lead_bench, build/lead_bench_mig).

``make check-resets-rtl-negative`` runs the rst_n sweep with rst_n held for 12
cycles (13.3 ns), below the 17.1 ns that the ring handshake needs. The clk half
then leaves reset before it sees the ring half's toggle cleared, and applies a
write again after the reset::

  BENCH FAIL: rst_n offset 0: write done before the reset reads back 100c, not the reset value
  RESULT sweep_rst_n fail, 5 errors

``make check-resets-holdoff-negative`` runs the holdoff case on the RTL of
commit 5dabcc8, which has no hold-off before the ACK, and passes only when it
fails there::

  BENCH FAIL: cycle 32966 holdoff: power-down 64 cycles after the start left queue 80 ACTIVE here and 4 at the peer

The holdoff case covers the sender's windows only. A power-down during the
receiver's window, from RESERVE to the applied COMMIT, is not tested.

``make check-resets-rtl-ring-negative`` runs the ring_rst_n sweep with ring_rst_n
held for 3 ring_clk cycles. The ring half clears its request toggle on the fourth
ring_clk edge after ring_rst_n falls, so with three edges the clk half leaves reset
while its synchroniser still shows the old toggle, and it applies the request held
in the buffer a second time. A register write applied twice with the same value
cannot be seen, so after each create of the queue sweep the bench reads
ERR_STATUS. A second create of the queue, now ACTIVE, is refused and sets bit 3::

  BENCH FAIL: ring_rst_n offset 1: create applied twice, ERR_STATUS 0008 shows a refused queue write
  RESULT sweep_ring_rst_n fail, 20 errors

Before this check the sweep passed with 3 cycles (seed 15) and failed only with 1
and 2 cycles, where the ring half leaves reset before it sees the clk half's
acknowledge cleared.

A ring_rst_n of 4 to 7 cycles is shorter than the specification's 8 but cannot be
caught, because the design works there. The bench holds ring_rst_n low across N
rising edges of ring_clk. The ring side's three-stage synchroniser resets the ring
half on the fourth of them, which clears req_toggle. The clk half is released three
clk edges after ring_rst_n rises and acts on a request one edge later, while its
toggle synchroniser needs two edges, so from four edges on the clk half always sees
the cleared toggle first. The specification's 17.1 ns is the same bound in time, for
a reset that falls at any phase with a metastable sample, and its 8 cycles add
15 ns of margin. With the new check the sweep passes with 4 and 5 cycles at ring_clk
phases from 0.1 to 3.7 ns (seeds 15, 21 and 22) and fails with 3 at every one.

``make check-resets-netlist-ring-negative`` runs the same case through
``make check-resets-netlist`` and passes only when that target fails with the same
message. It was run on the final netlists of runs/final_build_01d32f6.rst, where it failed
as it must (``resets netlist: FAIL, 0 of 1 cases passed``), and where all ten
cases of ``make check-resets-netlist`` pass with the new check. On the RTL all ten
cases pass too. The cases were run one at a time rather than two at a time as the
targets run them. ``make check-resets-rtl-negative`` and
``make check-resets-netlist-negative`` still fail as they must. The clamp negative
was not run again, because it builds a netlist of its own.

Power-off on the final netlists
-------------------------------

The power-off bench (tb/lmp_poweroff_tb.sv) gained three checks, and
scripts/sims_power.mk two targets. After the rail returns and the partition's
reset, the range that migrated out now comes back in: the peer sends an IMAGE
of the records that the bench's model holds for those queues and, after the
port's ACK, their COMMIT. The queues must be ACTIVE, MIG_STATUS must show the
incoming side done without error, and every moved queue must then complete
traffic, checked in order with its data like every other queue. While the rail
is down, every output of u_mig (not only three of them) must be seen unknown.
``make check-poweroff-loss`` loses the rail without a request under traffic,
with VDDM held exactly the board's three clk cycles after mig_pwr_good falls
(interface document, section Power), and ``make check-poweroff-loss-negative``
holds it one cycle less and passes only when the check fails.

The runs used build/lmp_port/final.v and build/lmp_mig/final.v as they were at
15:00 UTC, with output under build/resetsC/poweroff.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - make check-poweroff
     - pass: 581 capsules and 600 completions while the partition was off, the
       outgoing migration and the migration back in after power-up done, 2,217
       capsules and 2,216 completions in the run, no unknown from the partition
       in an always-on flop or port output (21,198 changes into or out of
       unknown alike in both runs)
   * - make check-poweroff-loss (VDDM held 3 cycles)
     - pass: no unknown from the partition (28,990 changes alike in both runs)
   * - make check-poweroff-loss-negative (VDDM held 2 cycles)
     - the check fails as required: ``poweroff: FAIL, 224 always-on flop and 132
       port output changes differ from the reference run``, and the run itself
       reports ``port: a valid, ready or request output is unknown``

These netlists were built before the protocol fixes of commit 5eefb83, so the
power-off bench does not test the new hold-off. The hold-off is tested on the
RTL by the holdoff case of ``make check-resets-rtl`` (sender's windows only).
The power-off runs should be repeated on netlists built from that RTL.

Replay of the faults run
------------------------

``bash scripts/replay.sh`` (the replay step of ``make ci-model-tests``) now also
replays the faults run (``+test=faults +trace +period_ns=1.111``) through the
reference model. The bench passed that run, but its replay failed with 657
mismatches in 34,270 trace lines::

  MISMATCH cycle 8439 peertx: ACK for image 130 answers no IMAGE
  MISMATCH cycle 20758 pwr: mig_pwr_en fell while a migration exchange was in progress
  MISMATCH cycle 82067 peertx: answer carries image 138, expected 137
  replay: FAIL, 657 mismatches in 34270 trace lines

Every mismatch came from rules of the specification that the replay lacked,
and none from the RTL. They were added in this order.

.. list-table::
   :header-rows: 1

   * - Rule of the specification
     - What the replay did before
     - Mismatches after
   * - The node marks frames not taken from at most four ring_clk cycles after
       either reset falls (section Resets), so a write done later was taken with
       both halves out of reset
     - took every write less than 64 cycles after the fall as open, so
       MIG_RX_CTRL stayed 0 after each fault run's reset and the next IMAGE was
       taken as refused. The window is now 32 cycles
     - 414
   * - The COMMIT wait ends MIG_COMMIT_TIMEOUT after the receiver enters
       WAIT_COMMIT, and a power-down waits only while an exchange runs, which an
       ACK timeout or a COMMIT timeout ends. STOP ends when PWR_TIMEOUT runs out
       (sections Timeouts, Aborts and Power control)
     - ended the COMMIT wait only when the next message arrived, and judged
       power-downs and recovery writes against an exchange that a timeout had
       ended
     - 28
   * - MIG_CTRL bit 1 has no effect once the IMAGE trailer is queued toward the
       peer (section Aborts)
     - ignored an abort once the IMAGE header had been seen, and aborted at once
       before it, although the header may be held at a stalled peer. The outcome
       now stays open until the IMAGE is cut or ends whole, except while the
       range still has commands to drain
     - 19
   * - The IMAGE gap timer, restarted at every beat, drops an IMAGE that stops
       within its beats (section Timeouts)
     - joined the stopped IMAGE to the next one
     - 0

After the change the four replays pass (``replay: PASS, 34270 trace lines`` for
faults), and the workload, one_queue and migfail replays report the same
numbers of checked reads as before. Two hand-written traces in tests/cases
check the COMMIT wait. In good_commit_wait.log the port powers down 350 cycles
after its ACK with MIG_COMMIT_TIMEOUT at 256 cycles, which passes (the replay
before the change failed it with the mismatch at cycle 800). In
bad_commit_wait.log the power-down comes 100 cycles after the ACK, and the
replay fails as it must::

  MISMATCH cycle 550 pwr: mig_pwr_en fell while a migration exchange was in progress
  replay: FAIL, 1 mismatches in 20 trace lines

Both run in ``python3 -m pytest -q tests/test_model.py`` (23 passed). Two edits
of the faults trace by hand also fail: PWR_TIMEOUT written 3 instead of 2, so
that the STOP timeout of that run comes too early (``MISMATCH cycle 65469 pwr``),
and one completion's CID changed. The faults run was replayed with its default
seed only. A COMMIT that stops within its beats is not modelled, so a trace with
one would fail the replay rather than pass it.

Bench against one-line faults
-----------------------------

``make bench-mutants`` (scripts/bench_mutants.py) builds the bench on the
RTL as it stands and on each fault of a case file, runs the named run, and
fails unless the unchanged RTL passes and each fault is caught. Its bad input
is tests/cases/bench_mutants/equivalent.csv, line 362 of lmp_mig_rx.sv with
its five conditions in another order. ``make bench-mutants-negative`` at
e185be1 printed
``bench_mutants: equivalent_reorder: FAIL: run migfail passes, the fault survives``
and ``bench_mutants: FAIL, 0 of 1 faults caught``, as it must. A row whose
line no longer reads its stated text stops the script before any build: the
same row with line 361 printed ``bench_mutants: FAIL: equivalent_reorder:
rtl/lmp_mig_rx.sv line 361 reads '          fail_code = ERR_TIMEOUT;', not
the stated text`` and exit 1 (runs/commit_wait_strays.rst).
