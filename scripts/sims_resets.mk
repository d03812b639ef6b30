# Reset testbench on the RTL of lmp_port

SIMS_RESETS_MK := $(lastword $(MAKEFILE_LIST))

RESETS_OUT ?= build/resets_rtl
RESETS_RTL ?= $(wildcard rtl/*.sv)
RESETS_ARGS ?=
RESETS_TIMEOUT := 900
RESETS_BENCH := tb/lmp_tb_cells.v tb/lmp_tb_pkg.sv tb/lmp_tb_ring.sv tb/lmp_tb_peer.sv tb/lmp_resets_tb.sv

# Cases, each a run of its own: name and plusargs. The random cases start every register and
# SRAM word of Verilator's model at a value from the seed.
RESETS_CASES := rst_n ring_rst_n partition holdoff sweep_rst_n sweep_ring_rst_n sweep_both random_1 random_2 random_3
resets_args_rst_n := +case=rst_n +seed=11
resets_args_ring_rst_n := +case=ring_rst_n +seed=12
resets_args_partition := +case=partition +seed=13
resets_args_holdoff := +case=holdoff +seed=17
resets_args_sweep_rst_n := +case=sweep_rst_n +seed=14
resets_args_sweep_ring_rst_n := +case=sweep_ring_rst_n +seed=15
resets_args_sweep_both := +case=sweep_both +seed=16
resets_args_random_1 := +case=random +seed=1 +random_start +verilator+rand+reset+2 +verilator+seed+1
resets_args_random_2 := +case=random +seed=2 +random_start +verilator+rand+reset+2 +verilator+seed+2
resets_args_random_3 := +case=random +seed=3 +random_start +verilator+rand+reset+2 +verilator+seed+3

.PHONY: check-resets-rtl check-resets-rtl-negative check-resets-holdoff-negative resets-bench

resets-bench: $(RESETS_OUT)/obj/lmp_resets_tb

$(RESETS_OUT)/obj/lmp_resets_tb: $(RESETS_RTL) rtl/macros/*.v $(RESETS_BENCH) $(SIMS_RESETS_MK)
	@mkdir -p $(RESETS_OUT)
	@echo "resets: building the bench on $(words $(RESETS_RTL)) RTL files"
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 --top-module lmp_resets_tb \
	  --Mdir $(RESETS_OUT)/obj -o lmp_resets_tb $(RESETS_RTL) rtl/macros/*.v $(RESETS_BENCH) \
	  > $(RESETS_OUT)/build.log 2>&1 || { tail -20 $(RESETS_OUT)/build.log; echo "resets: FAIL, the bench does not build"; exit 1; }

# Run every case, two at a time, and pass only if each printed its pass line
check-resets-rtl: $(RESETS_OUT)/obj/lmp_resets_tb
	@rm -f $(RESETS_OUT)/*.result
	@( $(foreach case,$(RESETS_CASES),echo "$(case) $(resets_args_$(case))";) ) | xargs -P 2 -L 1 sh -c \
	  'name=$$0; echo "resets: running $$name"; \
	   timeout $(RESETS_TIMEOUT) $(RESETS_OUT)/obj/lmp_resets_tb "$$@" $(RESETS_ARGS) > $(RESETS_OUT)/$$name.log 2>&1; \
	   result=$$(grep "^RESULT" $(RESETS_OUT)/$$name.log | tail -1); \
	   echo "$$name $${result:-RESULT none}" > $(RESETS_OUT)/$$name.result; \
	   grep -h "^BENCH FAIL" $(RESETS_OUT)/$$name.log | head -3; \
	   echo "resets: $$name $${result:-ended without a verdict}"'
	@status=0; passed=0; \
	for name in $(RESETS_CASES); do \
	  grep -q "^$$name RESULT .* pass$$" $(RESETS_OUT)/$$name.result 2>/dev/null && passed=$$((passed + 1)) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "resets: PASS, $$passed of $(words $(RESETS_CASES)) cases ($(RESETS_OUT))"; \
	else echo "resets: FAIL, $$passed of $(words $(RESETS_CASES)) cases passed ($(RESETS_OUT))"; exit 1; fi

# rst_n held 12 clk cycles (13.3 ns), below the 17.1 ns that the ring handshake needs, must
# let a stale request through somewhere in the rst_n sweep
check-resets-rtl-negative: $(RESETS_OUT)/obj/lmp_resets_tb
	@mkdir -p $(RESETS_OUT)/negative
	@echo "resets: negative run, the rst_n sweep with rst_n held 12 cycles"
	@timeout $(RESETS_TIMEOUT) $(RESETS_OUT)/obj/lmp_resets_tb +case=sweep_rst_n +seed=14 +rst_cycles=12 \
	  > $(RESETS_OUT)/negative/short_rst_n.log 2>&1 || true
	@grep -h "^BENCH FAIL\|^RESULT" $(RESETS_OUT)/negative/short_rst_n.log | head -8
	@grep -q "^RESULT sweep_rst_n fail" $(RESETS_OUT)/negative/short_rst_n.log && \
	  grep -q "write done before the reset reads back" $(RESETS_OUT)/negative/short_rst_n.log || \
	  { echo "resets: negative FAIL, the short rst_n was not caught"; exit 1; }
	@echo "resets: negative pass, the short rst_n let a write through the reset and the bench failed"

# The RTL before the hold-off (commit 5dabcc8) must fail the holdoff case: a power-down while the
# sender waits for the ACK aborts the range here while the peer holds it PENDING
RESETS_BEFORE_HOLDOFF := 5dabcc8

check-resets-holdoff-negative:
	@rm -rf $(RESETS_OUT)/negative/before && mkdir -p $(RESETS_OUT)/negative/before
	@echo "resets: negative run, the holdoff case on the RTL of commit $(RESETS_BEFORE_HOLDOFF)"
	@git archive $(RESETS_BEFORE_HOLDOFF) rtl | tar -x -C $(RESETS_OUT)/negative/before || \
	  { echo "resets: negative FAIL, commit $(RESETS_BEFORE_HOLDOFF) cannot be read"; exit 1; }
	@$(MAKE) --no-print-directory -f $(SIMS_RESETS_MK) resets-bench RESETS_OUT=$(RESETS_OUT)/negative/before \
	  RESETS_RTL="$$(ls $(RESETS_OUT)/negative/before/rtl/*.sv | tr '\n' ' ')" > /dev/null
	@timeout $(RESETS_TIMEOUT) $(RESETS_OUT)/negative/before/obj/lmp_resets_tb +case=holdoff +seed=17 \
	  > $(RESETS_OUT)/negative/before/holdoff.log 2>&1 || true
	@grep -h "^BENCH FAIL.*holdoff\|^RESULT" $(RESETS_OUT)/negative/before/holdoff.log | head -4
	@grep -q "^BENCH FAIL: .*holdoff: .* ACTIVE here and 4 at the peer" $(RESETS_OUT)/negative/before/holdoff.log || \
	  { echo "resets: negative FAIL, the missing hold-off was not caught"; exit 1; }
	@echo "resets: negative pass, without the hold-off a range was left ACTIVE here and PENDING at the peer"
