Beats that name the awaited range during the COMMIT wait
========================================================

In WAIT_COMMIT the incoming engine of lmp_mig_rx moves to COMMIT on a beat
that is valid, is a header, carries the start code and the COMMIT type, and
names the awaited image number, first slot and count (commit_match). The
bench before this change never showed the engine a beat in WAIT_COMMIT that
named the awaited range without being the COMMIT's header. So this one-line
fault of line 362, with the four conditions ORed away from commit_match,
passed every run of the bench:

.. code-block:: text

   end else if (beat_valid && frame == F_HEADER && code_ok && head_type == TYPE_COMMIT || commit_match) begin

Under this fault the engine goes to COMMIT with its framing still outside a
COMMIT. It then drops the real COMMIT as a stray message, and its COMMIT
timeout leaves the slots PENDING with incoming error 4.

Bench steps
-----------

The migfail run gained two steps, in tb/lmp_port_tb.sv.

commit_wait_strays: after the port acknowledges an IMAGE of two queues to
slot 230, with MIG_COMMIT_TIMEOUT at 4,096 cycles, the peer side shows the
receiver three things that name the awaited range. After each one the step
reads MIG_STATUS and expects incoming state 6 (WAIT_COMMIT):

1. The awaited COMMIT header on peer_rx_data, with peer_rx_last at 0, for
   16 cycles while peer_rx_valid is 0. The bench drives the beat lines
   itself while the peer model holds its valid at 0. No incoming error is
   expected.
2. A three-beat message without the start code. Its header carries the
   awaited fields, and its second beat is the awaited COMMIT header.
   Incoming error 3 is expected.
3. An IMAGE header with the awaited image number, slot and count, ended by
   one more beat. Incoming error 3 is expected.

The peer then sends the COMMIT. The step expects the slots ACTIVE, MIG_STATUS
done, the port's ACK of the COMMIT, and no incoming error. Each part tests one
condition of the line:

- part 1, beat_valid;
- the first beat of part 2, code_ok;
- the second beat of part 2, frame == F_HEADER;
- part 3, head_type == TYPE_COMMIT.

Slow peer: before that step, queues 24 to 31 migrate out to peer slot 160
while the peer takes a beat in a cycle with 50% chance. The bench checks
every IMAGE and COMMIT beat against its model, as in the other steps.

Why the second step was added: with the first step, the random run with
seed 2 made other traffic, although the step runs only in migfail. The first
line that the two benches print differently is at cycle 7,501. The cause was
not traced. A likely one is that the bench's processes draw from its one
random stream in another order once the bench's structure changes. That
traffic no longer reached mutant 91 of lmp_mig's draw: rtl/lmp_mig_tx.sv:365,
the write of a pushed beat into the outgoing beat buffer in a cycle that
also hands a beat over. With the bench before the change, signoff's mutants
check caught it in the random run with seed 2 (build/i32/old_mig). With the
first step only, no run of the list caught it. The slow peer keeps that
buffer full, and the migfail run catches mutant 91 there: the IMAGE
interrupt words of queues 26 and 27 read all ones.

Runs
----

The bench of commit e185be1 holds both steps. 1532212 differs from it only
in how the step waits for the peer to send its queued beats.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make bench-mutants`` at e185be1 (scripts/bench_mutants.py,
       tests/cases/bench_mutants/commit_wait.csv): migfail on the RTL as it
       stands, on the fault above, and on each of the four conditions removed
       alone
     - unchanged RTL passes; 5 of 5 faults caught. The fault above and
       beat_valid removed fail at part 1; code_ok removed and frame removed
       fail at part 2; head_type removed fails at part 3
   * - The same probe with part 1 removed from the bench, and with parts 1
       and 2 removed, on the fault above (first step only, outside the
       repository)
     - caught at part 2, and at part 3
   * - ``make bench-mutants-negative``: the line with its conditions in
       another order, which changes nothing
     - the script fails with ``equivalent_reorder: FAIL: run migfail
       passes, the fault survives``, as it must
   * - ``make ci`` at e185be1 with an empty HOME (/var/cache/lmp_ci_i32):
       signoff --only lock,design,bench,coverage,mutants of lmp_port
     - 12 of 12 runs; coverage 97.51% of lines and 97.19% of branches;
       mutants 30 of 30, control 19 of 20 with one equivalent (survivor
       93, as before); figures 2, 2, 6 and 525 cycles
   * - The same make ci: replay of six traced runs
     - all pass, migfail with 33,393 trace lines
   * - ``signoff run signoff/lmp_mig.toml --only lock,design,bench,coverage,mutants``
       at e185be1 (build/i32/func_mig3)
     - all 5 pass; coverage 95.45% and 95.95%; mutants 26 of 30, control
       19 of 20. Survivors 5, 6, 20, 27 and 104, as before; 91 caught by
       migfail
   * - The same at lmp_mig with the first step only (build/i32/func_mig)
     - all 5 pass, but control 18 of 20: mutant 91 survived
   * - The lmp_port bench run by run, with the first step only
     - 12 of 12 pass, each under 2.4 s; migfail 0.54 s

The replay drops the message without the start code, and it drops the IMAGE
that arrives in WAIT_COMMIT.

What these runs leave out
-------------------------

- gatesim did not run these steps on a netlist. The RTL is unchanged, and
  this machine holds no netlist of the final build.
- The bench's scoreboard takes every IMAGE it sees, even one that the port
  drops. So part 3 repeats the awaited fields, and the scoreboard's record
  of the awaited range stays the same. An IMAGE in WAIT_COMMIT with other
  fields would need the scoreboard to follow the receiver's state.
- Which mutants a random run catches depends on the order of the bench's
  processes, as mutant 91 shows. A change of the bench can move that order.
