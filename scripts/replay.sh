#!/usr/bin/env bash
# Bench runs replayed through the reference model
set -euo pipefail
out=${1:-build/replay}
mkdir -p "$out"

# build the bench with Verilator
echo "replay: building the bench"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY \
  --top-module lmp_port_tb -Mdir "$out/obj" tb/lmp_tb_cells.v rtl/macros/*.v rtl/*.sv \
  tb/lmp_tb_pkg.sv tb/lmp_tb_ring.sv tb/lmp_tb_peer.sv tb/lmp_port_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

# run each traced test and replay it
status=0
for run in workload one_queue migfail faults cq_full "random +seed=1 +passes=2"; do
  test=${run%% *}
  echo "replay: running $run with its trace"
  # Leave the run unquoted, so that the plusargs after its test name become words of their own.
  "$out/obj/Vlmp_port_tb" +test=$run +trace +period_ns=1.111 > "$out/$test.log" 2>&1 || true
  grep -q "^BENCH PASS" "$out/$test.log" || { echo "replay: $test did not pass"; status=1; continue; }
  python3 tests/replay_trace.py "$out/$test.log" || status=1
done
exit $status
