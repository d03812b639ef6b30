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

.PHONY: check-resets-rtl check-resets-rtl-negative check-resets-rtl-ring-negative check-resets-holdoff-negative \
	resets-bench check-resets-netlist check-resets-netlist-negative check-resets-netlist-ring-negative \
	check-resets-netlist-clamp-negative resets-netlist-bench

resets-bench: $(RESETS_OUT)/obj/lmp_resets_tb

$(RESETS_OUT)/obj/lmp_resets_tb: $(RESETS_RTL) rtl/macros/*.v $(RESETS_BENCH) $(SIMS_RESETS_MK)
	@mkdir -p $(RESETS_OUT)
	@echo "resets: building the bench on $(words $(RESETS_RTL)) RTL files"
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 --top-module lmp_resets_tb \
	  --Mdir $(RESETS_OUT)/obj -o lmp_resets_tb $(RESETS_RTL) rtl/macros/*.v $(RESETS_BENCH) \
	  > $(RESETS_OUT)/build.log 2>&1 || { tail -20 $(RESETS_OUT)/build.log; echo "resets: FAIL, the bench does not build"; exit 1; }

# Run every case, two at a time, and pass only if each printed its pass line. Arguments: the
# bench, its output folder, its time limit per case and its label.
define resets_run
	@rm -f $(2)/*.result
	@( $(foreach case,$(RESETS_CASES),echo "$(case) $(resets_args_$(case))";) ) | xargs -P 2 -L 1 sh -c \
	  'name=$$0; echo "$(4): running $$name"; start=$$(date +%s); \
	   timeout $(3) $(1) "$$@" $(RESETS_ARGS) > $(2)/$$name.log 2>&1; \
	   result=$$(grep "^RESULT" $(2)/$$name.log | tail -1); \
	   echo "$$name $${result:-RESULT none}" > $(2)/$$name.result; \
	   grep -h "^BENCH FAIL" $(2)/$$name.log | head -3; \
	   echo "$(4): $$name $${result:-ended without a verdict} after $$(( $$(date +%s) - start )) s"'
	@status=0; passed=0; \
	for name in $(RESETS_CASES); do \
	  grep -q "^$$name RESULT .* pass$$" $(2)/$$name.result 2>/dev/null && passed=$$((passed + 1)) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "$(4): PASS, $$passed of $(words $(RESETS_CASES)) cases ($(2))"; \
	else echo "$(4): FAIL, $$passed of $(words $(RESETS_CASES)) cases passed ($(2))"; exit 1; fi
endef

check-resets-rtl: $(RESETS_OUT)/obj/lmp_resets_tb
	$(call resets_run,$(RESETS_OUT)/obj/lmp_resets_tb,$(RESETS_OUT),$(RESETS_TIMEOUT),resets)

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

# ring_rst_n low across 3 ring_clk edges lets the clk half leave reset before it sees the ring
# half's toggle cleared, which happens on the 4th edge. The clk half then applies the request
# in the buffer again, and a queue create applied twice is refused.
check-resets-rtl-ring-negative: $(RESETS_OUT)/obj/lmp_resets_tb
	@mkdir -p $(RESETS_OUT)/negative
	@echo "resets: negative run, the ring_rst_n sweep with ring_rst_n held 3 ring_clk cycles"
	@timeout $(RESETS_TIMEOUT) $(RESETS_OUT)/obj/lmp_resets_tb +case=sweep_ring_rst_n +seed=15 +ring_rst_cycles=3 \
	  > $(RESETS_OUT)/negative/short_ring_rst_n.log 2>&1 || true
	@grep -h "^BENCH FAIL" $(RESETS_OUT)/negative/short_ring_rst_n.log | head -3
	@grep -h "^RESULT" $(RESETS_OUT)/negative/short_ring_rst_n.log
	@grep -q "^RESULT sweep_ring_rst_n fail" $(RESETS_OUT)/negative/short_ring_rst_n.log && \
	  grep -q "create applied twice" $(RESETS_OUT)/negative/short_ring_rst_n.log || \
	  { echo "resets: negative FAIL, the short ring_rst_n was not caught"; exit 1; }
	@echo "resets: negative pass, the short ring_rst_n let the clk half apply a create twice and the bench failed"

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

# Netlists under test, the final ones unless given
SIM_PORT_NETLIST ?= build/lmp_port/final.v
SIM_MIG_NETLIST ?= build/lmp_mig/final.v

RESETS_NETLIST_OUT ?= build/resets_netlist
RESETS_NETLIST_TIMEOUT := 600
RESETS_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESETS_NETLIST_BENCH := tb/lmp_tb_pkg.sv tb/lmp_tb_ring.sv tb/lmp_tb_peer.sv tb/lmp_resets_tb.sv

# Copy the kit's cell models for each threshold voltage flavour, with each flop and latch table
# replaced by the nonblocking state element of tests/cases/resets_cell_state.v. Drop every table
# and every cell that uses another table, so that a netlist with such a cell does not build.
define resets_cells
	@ls $(RESETS_KIT_CELLS)/asap7sc7p5t_SEQ_*.v > /dev/null || { echo "resets: no cell models in $(RESETS_KIT_CELLS)"; exit 1; }
	@rm -rf $(1)/cells && mkdir -p $(1)/cells
	@for file in $(RESETS_KIT_CELLS)/asap7sc7p5t_*.v; do \
	  for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file | \
	      awk '/^primitive /{table = 1} table{if (/^endprimitive/) table = 0; next} \
	        /^module /{body = ""; other = 0; state = 0; inside = 1} \
	        inside && $$1 == "altos_dff_err" {next} \
	        inside && ($$1 == "altos_dff" || $$1 == "altos_latch") {split($$0, part, /[\t(), ;]+/); \
	          kind = $$1 == "altos_dff" ? "lmp_resets_flop" : "lmp_resets_latch"; \
	          $$0 = "\t" kind " u_state_" state++ " (" part[3] ", " part[5] ", " part[6] ");"} \
	        inside && /^\taltos_/ {other = 1} \
	        inside {body = body $$0 "\n"; if (/^endmodule/) {if (!other) printf "%s", body; inside = 0}; next} \
	        {print}' > $(1)/cells/$$(basename $$file .v)_$$flavour.v; \
	  done; \
	done
	@! grep -lE "^primitive|^[[:space:]]+altos_" $(1)/cells/*.v || { echo "resets: FAIL, a kit table is left in the cell models"; exit 1; }
endef

resets-netlist-bench: $(RESETS_NETLIST_OUT)/obj/lmp_resets_tb

$(RESETS_NETLIST_OUT)/obj/lmp_resets_tb: $(SIM_PORT_NETLIST) $(SIM_MIG_NETLIST) rtl/macros/*.v $(RESETS_NETLIST_BENCH) \
  tests/cases/resets_cell_state.v $(SIMS_RESETS_MK)
	@mkdir -p $(RESETS_NETLIST_OUT)
	$(call resets_cells,$(RESETS_NETLIST_OUT))
	@echo "resets: building the bench on $(SIM_PORT_NETLIST) with $(SIM_MIG_NETLIST)"
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --x-initial unique --x-assign unique -O1 \
	  -DLMP_RESETS_NETLIST --top-module lmp_resets_tb --Mdir $(RESETS_NETLIST_OUT)/obj -o lmp_resets_tb \
	  $(SIM_PORT_NETLIST) $(SIM_MIG_NETLIST) rtl/macros/*.v tests/cases/resets_cell_state.v \
	  $(RESETS_NETLIST_OUT)/cells/*.v $(RESETS_NETLIST_BENCH) \
	  > $(RESETS_NETLIST_OUT)/build.log 2>&1 || { tail -20 $(RESETS_NETLIST_OUT)/build.log; \
	  echo "resets: FAIL, the bench does not build on the netlists"; exit 1; }

# The reset cases on the netlists of both levels, with the same pass rule as on the RTL
RESETS_NETLIST_LOGS ?= $(RESETS_NETLIST_OUT)

check-resets-netlist: $(RESETS_NETLIST_OUT)/obj/lmp_resets_tb
	@mkdir -p $(RESETS_NETLIST_LOGS)
	$(call resets_run,$(RESETS_NETLIST_OUT)/obj/lmp_resets_tb,$(RESETS_NETLIST_LOGS),$(RESETS_NETLIST_TIMEOUT),resets netlist)

# The same target on the rst_n sweep with rst_n held 12 clk cycles must fail on a write that
# the short reset let through
check-resets-netlist-negative: $(RESETS_NETLIST_OUT)/obj/lmp_resets_tb
	@mkdir -p $(RESETS_NETLIST_OUT)/negative
	@echo "resets netlist: negative run, the rst_n sweep with rst_n held 12 cycles"
	@! $(MAKE) --no-print-directory -f $(SIMS_RESETS_MK) check-resets-netlist RESETS_CASES=sweep_rst_n \
	  RESETS_ARGS=+rst_cycles=12 RESETS_NETLIST_OUT=$(RESETS_NETLIST_OUT) RESETS_NETLIST_LOGS=$(RESETS_NETLIST_OUT)/negative \
	  SIM_PORT_NETLIST=$(SIM_PORT_NETLIST) SIM_MIG_NETLIST=$(SIM_MIG_NETLIST) \
	  > $(RESETS_NETLIST_OUT)/negative/short_rst_n.log 2>&1 || \
	  { tail -5 $(RESETS_NETLIST_OUT)/negative/short_rst_n.log; \
	  echo "resets netlist: negative FAIL, the target passed with the short rst_n"; exit 1; }
	@grep -h "^resets netlist:" $(RESETS_NETLIST_OUT)/negative/short_rst_n.log
	@grep -q "^resets netlist: FAIL, 0 of 1 cases passed" $(RESETS_NETLIST_OUT)/negative/short_rst_n.log && \
	  grep -q "write done before the reset reads back" $(RESETS_NETLIST_OUT)/negative/sweep_rst_n.log || \
	  { echo "resets netlist: negative FAIL, not the expected message"; exit 1; }
	@echo "resets netlist: negative pass, the short rst_n let a write through the reset and the target failed"

# The same target on the ring_rst_n sweep with ring_rst_n held 3 ring_clk cycles must fail on
# a queue create that the clk half applied twice
check-resets-netlist-ring-negative: $(RESETS_NETLIST_OUT)/obj/lmp_resets_tb
	@mkdir -p $(RESETS_NETLIST_OUT)/negative_ring
	@echo "resets netlist: negative run, the ring_rst_n sweep with ring_rst_n held 3 ring_clk cycles"
	@! $(MAKE) --no-print-directory -f $(SIMS_RESETS_MK) check-resets-netlist RESETS_CASES=sweep_ring_rst_n \
	  RESETS_ARGS=+ring_rst_cycles=3 RESETS_NETLIST_OUT=$(RESETS_NETLIST_OUT) \
	  RESETS_NETLIST_LOGS=$(RESETS_NETLIST_OUT)/negative_ring SIM_PORT_NETLIST=$(SIM_PORT_NETLIST) \
	  SIM_MIG_NETLIST=$(SIM_MIG_NETLIST) > $(RESETS_NETLIST_OUT)/negative_ring/short_ring_rst_n.log 2>&1 || \
	  { tail -5 $(RESETS_NETLIST_OUT)/negative_ring/short_ring_rst_n.log; \
	  echo "resets netlist: negative FAIL, the target passed with the short ring_rst_n"; exit 1; }
	@grep -h "^resets netlist:" $(RESETS_NETLIST_OUT)/negative_ring/short_ring_rst_n.log
	@grep -q "^resets netlist: FAIL, 0 of 1 cases passed" $(RESETS_NETLIST_OUT)/negative_ring/short_ring_rst_n.log && \
	  grep -q "create applied twice" $(RESETS_NETLIST_OUT)/negative_ring/sweep_ring_rst_n.log || \
	  { echo "resets netlist: negative FAIL, not the expected message"; exit 1; }
	@echo "resets netlist: negative pass, the short ring_rst_n let the clk half apply a create twice and the target failed"

# A port netlist whose clamp on peer_rx_ready passes the partition's ready must fail the same
# target, with ready seen in the 8 cycles of WAKE after the partition's reset rises
check-resets-netlist-clamp-negative:
	@mkdir -p $(RESETS_NETLIST_OUT)/clamp
	@ls $(SIM_PORT_NETLIST) > /dev/null || { echo "resets netlist: negative FAIL, no netlist"; exit 1; }
	sed -f tests/cases/resets_bypass_clamp.sed $(SIM_PORT_NETLIST) > $(RESETS_NETLIST_OUT)/clamp/port_bypass.v
	@changed=$$(diff $(SIM_PORT_NETLIST) $(RESETS_NETLIST_OUT)/clamp/port_bypass.v | grep -c "^>"); \
	  [ "$$changed" -eq 1 ] || { echo "resets netlist: negative FAIL, the clamp bypass changed $$changed lines"; exit 1; }
	@echo "resets netlist: negative run, random_1 with the clamp of peer_rx_ready bypassed"
	@! $(MAKE) --no-print-directory -f $(SIMS_RESETS_MK) check-resets-netlist RESETS_CASES=random_1 \
	  RESETS_NETLIST_OUT=$(RESETS_NETLIST_OUT)/clamp SIM_PORT_NETLIST=$(RESETS_NETLIST_OUT)/clamp/port_bypass.v \
	  SIM_MIG_NETLIST=$(SIM_MIG_NETLIST) > $(RESETS_NETLIST_OUT)/clamp/run.log 2>&1 || \
	  { tail -5 $(RESETS_NETLIST_OUT)/clamp/run.log; \
	  echo "resets netlist: negative FAIL, the target passed with the clamp bypassed"; exit 1; }
	@grep -h "^resets netlist:\|^BENCH FAIL" $(RESETS_NETLIST_OUT)/clamp/run.log
	@grep -q "^resets netlist: FAIL, 0 of 1 cases passed" $(RESETS_NETLIST_OUT)/clamp/run.log && \
	  grep -q "partition: peer_rx_ready 1 .* reset pin 1 for [1-8] cycles" $(RESETS_NETLIST_OUT)/clamp/random_1.log || \
	  { echo "resets netlist: negative FAIL, not the expected message"; exit 1; }
	@echo "resets netlist: negative pass, the bypassed clamp showed peer_rx_ready while the partition woke"
