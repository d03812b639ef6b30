# Memory BIST and power-off simulations on the netlists

SIMS_POWER_MK := $(lastword $(MAKEFILE_LIST))

# Netlists under test, the final ones unless given
SIM_PORT_NETLIST ?= build/lmp_port/final.v
SIM_MIG_NETLIST ?= build/lmp_mig/final.v

MBIST_OUT ?= build/mbist_sim
POWEROFF_OUT ?= build/poweroff_sim
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_TIMEOUT := 1800
IVERILOG := iverilog -g2012
VVP := timeout $(SIM_TIMEOUT) vvp -n

# SRAM models, which a faulty run replaces
MBIST_MODEL_256X128 ?= rtl/macros/fakeram_256x128.v
MBIST_MODEL_256X64 ?= rtl/macros/fakeram_256x64.v
MBIST_MODEL_128X64 ?= rtl/macros/fakeregfile_128x64.v
MBIST_FAULT ?=

# Plusargs of the power-off runs; +rail_loss +rail_lead=N adds a rail lost
# without a request, collapsing N cycles after power-good falls
POWEROFF_ARGS ?=

# Iverilog cannot model the kit's ifnone edge paths, which carry no function
IVERILOG_NOISE := sorry: ifnone with an edge-sensitive path is not supported

.PHONY: check-mbist check-mbist-negative check-poweroff check-poweroff-negative check-poweroff-loss \
	check-poweroff-loss-negative

# Copy the kit's cell models, once for each threshold voltage flavour. For
# the power-off run, put the rail hook after the notifier of every sequential
# cell, with the cell's first port, which is its output.
define sim_cells
	@ls $(KIT_CELLS)/asap7sc7p5t_SEQ_*.v > /dev/null || { echo "$(2): no cell models in $(KIT_CELLS)"; exit 1; }
	@rm -rf $(1)/cells && mkdir -p $(1)/cells
	@for file in $(KIT_CELLS)/asap7sc7p5t_*.v; do \
	  for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file | \
	      awk -v hook=$(3) '/^module /{split($$0, part, /[( ,]+/); first = part[3]} {print} \
	        hook && /^\treg notifier;/{print "\t`lmp_rail_cell(" first ")"}' \
	      > $(1)/cells/$$(basename $$file .v)_$$flavour.v; \
	  done; \
	done
endef

define sim_compile
	@echo "$(1): compiling $(3)"
	$(IVERILOG) -o $(2).vvp -s $(3) $(4) > $(2).compile.log 2>&1 || { grep -v "$(IVERILOG_NOISE)" $(2).compile.log | head -20; \
	  echo "$(1): FAIL, $(3) does not compile"; exit 1; }
endef

# Memory BIST of each level: the partition alone, then the port with the
# partition inside, both started as the specification says
check-mbist:
	@mkdir -p $(MBIST_OUT)
	@ls $(SIM_PORT_NETLIST) $(SIM_MIG_NETLIST) > /dev/null || { echo "mbist: FAIL, a netlist is missing"; exit 1; }
	$(call sim_cells,$(MBIST_OUT),mbist,0)
	$(call sim_compile,mbist,$(MBIST_OUT)/partition,lmp_mig_mbist_tb,tb/lmp_mig_mbist_tb.sv $(SIM_MIG_NETLIST) \
	  $(MBIST_MODEL_256X128) $(MBIST_MODEL_256X64) $(MBIST_OUT)/cells/*.v)
	$(call sim_compile,mbist,$(MBIST_OUT)/port,lmp_mbist_tb,tb/lmp_mbist_tb.sv tb/lmp_ring_host_tb.sv \
	  $(SIM_PORT_NETLIST) $(SIM_MIG_NETLIST) $(MBIST_MODEL_256X128) $(MBIST_MODEL_256X64) $(MBIST_MODEL_128X64) \
	  $(MBIST_OUT)/cells/*.v)
	@echo "mbist: running the partition's and the port's memory tests on $(SIM_MIG_NETLIST) and $(SIM_PORT_NETLIST)"
	@$(VVP) $(MBIST_OUT)/partition.vvp '+mbist_fault=$(MBIST_FAULT)' > $(MBIST_OUT)/partition.log 2>&1 & \
	  $(VVP) $(MBIST_OUT)/port.vvp '+mbist_fault=$(MBIST_FAULT)' > $(MBIST_OUT)/port.log 2>&1; wait
	@grep -h "^fault:" $(MBIST_OUT)/partition.log $(MBIST_OUT)/port.log || true
	@grep -h "^mbist:\|^ring:\|done after" $(MBIST_OUT)/partition.log $(MBIST_OUT)/port.log || true
	@partition=$$(grep -h "^RESULT" $(MBIST_OUT)/partition.log | sed 's/^RESULT //'); \
	  port=$$(grep -h "^RESULT" $(MBIST_OUT)/port.log | sed 's/^RESULT //'); \
	  summary="partition alone: $${partition:-no result}; port: $${port:-no result}"; \
	  if [ "$$partition" = "partition pass" ] && [ "$$port" = "top pass, partition pass" ]; then \
	    echo "mbist: pass, $$summary"; \
	  else \
	    echo "mbist: FAIL, $$summary"; exit 1; \
	  fi

# A stuck bit in one partition shadow, and a coupling fault in one context
# register file of the top, must each make the test report fail at its level
check-mbist-negative:
	@mkdir -p $(MBIST_OUT)/negative
	@echo "mbist: negative run with a stuck bit in the partition's outgoing interrupt shadow"
	@! $(MAKE) --no-print-directory -f $(SIMS_POWER_MK) check-mbist MBIST_OUT=$(MBIST_OUT)/negative/stuck \
	  MBIST_MODEL_256X64=tests/cases/mbist_fakeram_256x64_stuck.v MBIST_FAULT=u_tx.u_interrupt \
	  > $(MBIST_OUT)/negative/stuck.log 2>&1 || { tail -5 $(MBIST_OUT)/negative/stuck.log; \
	  echo "mbist: negative FAIL, the stuck bit was not found"; exit 1; }
	@grep "^fault:\|^mbist:" $(MBIST_OUT)/negative/stuck.log
	@[ $$(grep -c "^fault:" $(MBIST_OUT)/negative/stuck.log) -eq 2 ] && \
	  grep -q "^mbist: FAIL, partition alone: partition fail; port: top pass, partition fail$$" \
	  $(MBIST_OUT)/negative/stuck.log || { echo "mbist: negative FAIL, not the expected message"; exit 1; }
	@echo "mbist: negative run with a coupling fault in the top's third context register file"
	@! $(MAKE) --no-print-directory -f $(SIMS_POWER_MK) check-mbist MBIST_OUT=$(MBIST_OUT)/negative/coupling \
	  MBIST_MODEL_128X64=tests/cases/mbist_fakeregfile_128x64_coupling.v 'MBIST_FAULT=u_qctx.g_ram[2]' \
	  > $(MBIST_OUT)/negative/coupling.log 2>&1 || { tail -5 $(MBIST_OUT)/negative/coupling.log; \
	  echo "mbist: negative FAIL, the coupling fault was not found"; exit 1; }
	@grep "^fault:\|^mbist:" $(MBIST_OUT)/negative/coupling.log
	@[ $$(grep -c "^fault:" $(MBIST_OUT)/negative/coupling.log) -eq 1 ] && \
	  grep -q "^mbist: FAIL, partition alone: partition pass; port: top fail, partition pass$$" \
	  $(MBIST_OUT)/negative/coupling.log || { echo "mbist: negative FAIL, not the expected message"; exit 1; }
	@echo "mbist: negative pass, each faulty memory made its level report fail"

# Power-off of the partition under traffic, four-state. The same run is made
# twice: with the partition's outputs unknown while its rail is down, and as a
# reference with them at 0. Each always-on flop and port output bit reports
# when it turns unknown or known again while the partition is off, and any
# report that only one of the runs makes came from the partition. The SRAM
# models are copied with the rail hook after their arrays.
check-poweroff:
	@mkdir -p $(POWEROFF_OUT)/macros
	@ls $(SIM_PORT_NETLIST) $(SIM_MIG_NETLIST) > /dev/null || { echo "poweroff: FAIL, a netlist is missing"; exit 1; }
	$(call sim_cells,$(POWEROFF_OUT),poweroff,1)
	@for model in rtl/macros/*.v; do \
	  awk '/output reg/{name = $$NF; gsub(/[,;]/, "", name); read = name} {print} \
	    /^  reg \[[0-9]+:0\] mem \[0:[0-9]+\];/{split($$0, part, /[]:[]+/); \
	    print "  `lmp_rail_memory(" part[6] + 1 ", " read ")"}' $$model > $(POWEROFF_OUT)/macros/$$(basename $$model); \
	  grep -q lmp_rail_memory $(POWEROFF_OUT)/macros/$$(basename $$model) || \
	    { echo "poweroff: FAIL, no rail hook in $$model"; exit 1; }; \
	done
	$(call sim_compile,poweroff,$(POWEROFF_OUT)/poweroff,lmp_poweroff_tb,tb/lmp_mig_rail.sv tb/lmp_poweroff_tb.sv \
	  tb/lmp_ring_host_tb.sv $(SIM_PORT_NETLIST) $(SIM_MIG_NETLIST) $(POWEROFF_OUT)/macros/*.v $(POWEROFF_OUT)/cells/*.v)
	@echo "poweroff: running $(SIM_PORT_NETLIST) with $(SIM_MIG_NETLIST), and its reference run"
	@$(VVP) $(POWEROFF_OUT)/poweroff.vvp $(POWEROFF_ARGS) > $(POWEROFF_OUT)/unknown.log 2>&1 & \
	  $(VVP) $(POWEROFF_OUT)/poweroff.vvp $(POWEROFF_ARGS) +rail_reference > $(POWEROFF_OUT)/reference.log 2>&1; wait
	@grep -v "^XEVENT" $(POWEROFF_OUT)/unknown.log | grep "^rail:\|^cycle\|^run:\|^ERROR\|^RESULT" || true
	@grep "^XEVENT" $(POWEROFF_OUT)/unknown.log | LC_ALL=C sort > $(POWEROFF_OUT)/unknown.events || true
	@grep "^XEVENT" $(POWEROFF_OUT)/reference.log | LC_ALL=C sort > $(POWEROFF_OUT)/reference.events || true
	@LC_ALL=C comm -23 $(POWEROFF_OUT)/unknown.events $(POWEROFF_OUT)/reference.events > $(POWEROFF_OUT)/unknown_only.txt
	@LC_ALL=C comm -13 $(POWEROFF_OUT)/unknown.events $(POWEROFF_OUT)/reference.events > $(POWEROFF_OUT)/reference_only.txt
	@cat $(POWEROFF_OUT)/unknown_only.txt $(POWEROFF_OUT)/reference_only.txt > $(POWEROFF_OUT)/leaks.txt
	@head -10 $(POWEROFF_OUT)/unknown_only.txt
	@leaks=$$(wc -l < $(POWEROFF_OUT)/leaks.txt); \
	  flops=$$(grep -c " flop " $(POWEROFF_OUT)/leaks.txt); \
	  outputs=$$(grep -c " output " $(POWEROFF_OUT)/leaks.txt); \
	  reference=$$(wc -l < $(POWEROFF_OUT)/reference.events); \
	  run=$$(grep -h "^RESULT" $(POWEROFF_OUT)/unknown.log | sed 's/^RESULT //'); \
	  base=$$(grep -h "^RESULT" $(POWEROFF_OUT)/reference.log | sed 's/^RESULT //'); \
	  traffic=$$(grep -h "capsules and .* completions while the partition was off" $(POWEROFF_OUT)/unknown.log | \
	    sed 's/^cycle [0-9]*: //'); \
	  if [ "$$run" = "pass" ] && [ "$$base" = "pass" ] && [ "$$leaks" -eq 0 ]; then \
	    echo "poweroff: pass, $$traffic, migrations out and back in after power-up done, no unknown from the partition in an always-on flop or port output ($$reference changes into or out of unknown alike in both runs)"; \
	  elif [ "$$leaks" -gt 0 ]; then \
	    echo "poweroff: FAIL, $$flops always-on flop and $$outputs port output changes differ from the reference run, so unknowns came from the partition; run $${run:-without result}, reference $${base:-without result}"; exit 1; \
	  else \
	    echo "poweroff: FAIL, run $${run:-without result}, reference $${base:-without result}"; exit 1; \
	  fi

# The same check on a port netlist whose clamp on mctx_req_valid passes its
# input, so that an unknown reaches the always-on side
check-poweroff-negative:
	@mkdir -p $(POWEROFF_OUT)/negative
	@ls $(SIM_PORT_NETLIST) > /dev/null || { echo "poweroff: negative FAIL, no netlist"; exit 1; }
	sed -f tests/cases/poweroff_bypass_clamp.sed $(SIM_PORT_NETLIST) > $(POWEROFF_OUT)/negative/port_bypass.v
	@changed=$$(diff $(SIM_PORT_NETLIST) $(POWEROFF_OUT)/negative/port_bypass.v | grep -c "^>"); \
	  [ "$$changed" -eq 1 ] || { echo "poweroff: negative FAIL, the clamp bypass changed $$changed lines"; exit 1; }
	@diff $(SIM_PORT_NETLIST) $(POWEROFF_OUT)/negative/port_bypass.v || true
	@! $(MAKE) --no-print-directory -f $(SIMS_POWER_MK) check-poweroff POWEROFF_OUT=$(POWEROFF_OUT)/negative/run \
	  SIM_PORT_NETLIST=$(POWEROFF_OUT)/negative/port_bypass.v > $(POWEROFF_OUT)/negative/run.log 2>&1 || \
	  { tail -5 $(POWEROFF_OUT)/negative/run.log; echo "poweroff: negative FAIL, the bypassed clamp was not found"; exit 1; }
	@grep "^poweroff:" $(POWEROFF_OUT)/negative/run.log
	@grep -q "^poweroff: FAIL, [1-9][0-9]* always-on flop and [0-9]* port output changes differ from the reference run" \
	  $(POWEROFF_OUT)/negative/run.log || { echo "poweroff: negative FAIL, not the expected message"; exit 1; }
	@echo "poweroff: negative pass, the bypassed clamp let unknowns into always-on flops"

# The rail lost without a request under traffic: mig_pwr_good falls and VDDM collapses exactly
# the board's hold time of three clk cycles later
check-poweroff-loss:
	@echo "poweroff: rail lost without a request, VDDM held three cycles after mig_pwr_good falls"
	@$(MAKE) --no-print-directory -f $(SIMS_POWER_MK) check-poweroff POWEROFF_OUT=$(POWEROFF_OUT)/loss_hold3 \
	  POWEROFF_ARGS="+rail_loss +rail_lead=3"

# One cycle short of the hold time, the collapse reaches the always-on side before the clamps
# close, so the check must fail on unknowns from the partition
check-poweroff-loss-negative:
	@mkdir -p $(POWEROFF_OUT)/negative
	@echo "poweroff: negative run, VDDM held two cycles after mig_pwr_good falls"
	@! $(MAKE) --no-print-directory -f $(SIMS_POWER_MK) check-poweroff POWEROFF_OUT=$(POWEROFF_OUT)/negative/loss_hold2 \
	  POWEROFF_ARGS="+rail_loss +rail_lead=2" > $(POWEROFF_OUT)/negative/loss_hold2.log 2>&1 || \
	  { tail -5 $(POWEROFF_OUT)/negative/loss_hold2.log; echo "poweroff: negative FAIL, the short hold was not caught"; exit 1; }
	@grep "^poweroff:" $(POWEROFF_OUT)/negative/loss_hold2.log
	@grep -q "^poweroff: FAIL, [0-9]* always-on flop and [0-9]* port output changes differ from the reference run" \
	  $(POWEROFF_OUT)/negative/loss_hold2.log || { echo "poweroff: negative FAIL, not the expected message"; exit 1; }
	@echo "poweroff: negative pass, a rail held one cycle short of the board's hold time let unknowns through"
