# Flat timing and the targets that sign-off does not measure

# Sign-off folders of both levels, each with layout/final.v, layout/final.def
# and parasitics/CORNER.spef
MIG_SIGNOFF ?= build/mig_signoff
PORT_SIGNOFF ?= build/port_signoff

FLAT_TIMING ?= build/flat_timing
TARGETS_OUT ?= build/targets
FLAT_MODES ?= func_on func_off shift
FLAT_CORNERS ?= SS TT FF
FLAT_JOBS ?= 4
FLAT_STA := sta -no_init -no_splash -threads 1 -exit
FLAT_MAKE = $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST))

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_TIMING)/$(mode)/$(corner)/summary.txt))
FLAT_REGISTERS := $(FLAT_SESSIONS:summary.txt=registers.tsv)

.PHONY: check-flat-timing check-flat-timing-negative check-targets check-targets-negative

# One sta session for each mode and corner: $(call flat_session,mode,corner)
define flat_session
$(FLAT_TIMING)/$(1)/$(2)/summary.txt: $(MIG_SIGNOFF)/layout/final.v $(PORT_SIGNOFF)/layout/final.v \
		$(MIG_SIGNOFF)/parasitics/$(2).spef $(PORT_SIGNOFF)/parasitics/$(2).spef \
		$$(or $$(FLAT_SDC_$(1)),constraints/$(1).sdc) $(wildcard constraints/*.sdc constraints/*.tcl) scripts/flat_timing.tcl
	@mkdir -p $(FLAT_TIMING)/$(1)/$(2)
	@echo "check-flat-timing: $(1) at $(2), log in $(FLAT_TIMING)/$(1)/$(2)/sta.log"
	@MODE=$(1) CORNER=$(2) SDC=$$(or $$(FLAT_SDC_$(1)),constraints/$(1).sdc) OUT_DIR=$(FLAT_TIMING) \
		MIG_NETLIST=$(MIG_SIGNOFF)/layout/final.v TOP_NETLIST=$(PORT_SIGNOFF)/layout/final.v \
		MIG_SPEF=$(MIG_SIGNOFF)/parasitics/$(2).spef TOP_SPEF=$(PORT_SIGNOFF)/parasitics/$(2).spef \
		$(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_TIMING)/$(1)/$(2)/sta.log 2>&1 \
		|| { grep "^flat_timing: FAIL" $(FLAT_TIMING)/$(1)/$(2)/sta.log || tail -5 $(FLAT_TIMING)/$(1)/$(2)/sta.log; exit 1; }
	@grep "^flat" $(FLAT_TIMING)/$(1)/$(2)/summary.txt
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# Flat timing of both levels in every mode and corner. Every session runs
# even when one fails, and the report is written before the verdict. The
# targets read the same sessions, and make signoff may run both checks at
# once, so the sessions are built under a lock: two makes writing the same
# session had left a broken report.
check-flat-timing:
	@mkdir -p $(FLAT_TIMING)
	@echo "check-flat-timing: $(words $(FLAT_SESSIONS)) sessions on $(MIG_SIGNOFF) and $(PORT_SIGNOFF)"
	@flock $(FLAT_TIMING)/.lock $(FLAT_MAKE) -k -j$(FLAT_JOBS) $(FLAT_SESSIONS); status=$$?; \
	{ echo "Flat timing of lmp_port with lmp_mig's netlist at u_mig"; \
	  echo "partition: $(MIG_SIGNOFF)/layout/final.v, $(MIG_SIGNOFF)/parasitics/CORNER.spef"; \
	  echo "top: $(PORT_SIGNOFF)/layout/final.v, $(PORT_SIGNOFF)/parasitics/CORNER.spef"; \
	  echo; cat $(FLAT_SESSIONS) 2>/dev/null; } > $(FLAT_TIMING)/report.txt; \
	sessions=$$(grep -c "^flat: .* setup wns" $(FLAT_TIMING)/report.txt); \
	met=$$(grep -c "^flat: [^ ]* [^ ]* \(setup\|hold\|clocks\) .* met$$" $(FLAT_TIMING)/report.txt); \
	echo "check-flat-timing: $$sessions of $(words $(FLAT_SESSIONS)) sessions reported, $$met of $$(( 3 * $(words $(FLAT_SESSIONS)) )) checks met"; \
	echo "check-flat-timing: report in $(FLAT_TIMING)/report.txt"; \
	if [ $$status -ne 0 ] || [ $$sessions -ne $(words $(FLAT_SESSIONS)) ] || [ $$met -ne $$(( 3 * $(words $(FLAT_SESSIONS)) )) ]; then \
	  grep "VIOLATED" $(FLAT_TIMING)/report.txt; echo "check-flat-timing: FAIL"; exit 1; fi
	@echo "check-flat-timing: passed"

# The check must fail on a clock cut below what the design meets, and on a
# partition without parasitics
check-flat-timing-negative:
	@echo "check-flat-timing-negative: func_on at SS with clk cut to 400 ps"
	! $(FLAT_MAKE) check-flat-timing FLAT_TIMING=$(FLAT_TIMING)/negative_period \
		FLAT_MODES=func_on FLAT_CORNERS=SS FLAT_SDC_func_on=tests/cases/flat_cut_period.sdc \
		> $(FLAT_TIMING)/negative_period.log 2>&1
	grep "^flat: func_on SS setup wns .* VIOLATED$$" $(FLAT_TIMING)/negative_period.log
	grep -q "^check-flat-timing: FAIL" $(FLAT_TIMING)/negative_period.log
	@echo "check-flat-timing-negative: shift at FF with no parasitics in the partition"
	! MODE=shift CORNER=FF OUT_DIR=$(FLAT_TIMING)/negative_parasitics \
		MIG_NETLIST=$(MIG_SIGNOFF)/layout/final.v TOP_NETLIST=$(PORT_SIGNOFF)/layout/final.v \
		MIG_SPEF=tests/cases/flat_one_net.spef TOP_SPEF=$(PORT_SIGNOFF)/parasitics/FF.spef \
		$(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_TIMING)/negative_parasitics.log 2>&1
	grep "^flat_timing: FAIL: .* driven nets have no parasitics" $(FLAT_TIMING)/negative_parasitics.log
	test ! -e $(FLAT_TIMING)/negative_parasitics/shift/FF/summary.txt
	@echo "check-flat-timing-negative: passed"

# Utilization, SLVT share, port register skew, the M7 reservation and the
# IR drop of both levels per rail
check-targets:
	@mkdir -p $(TARGETS_OUT)
	@echo "check-targets: clock arrivals from $(FLAT_TIMING), layouts from $(MIG_SIGNOFF) and $(PORT_SIGNOFF)"
	@mkdir -p $(FLAT_TIMING)
	@flock $(FLAT_TIMING)/.lock $(FLAT_MAKE) -j$(FLAT_JOBS) $(FLAT_SESSIONS)
	python3 scripts/check_targets.py --top $(PORT_SIGNOFF)/layout/final.def \
		--partition $(MIG_SIGNOFF)/layout/final.def --registers $(FLAT_REGISTERS) \
		--top-report $(PORT_SIGNOFF)/report.json --partition-report $(MIG_SIGNOFF)/report.json \
		> $(TARGETS_OUT)/report.txt 2>&1; status=$$?; cat $(TARGETS_OUT)/report.txt; exit $$status

# The check must fail on too many SLVT cells, a wire on a reserved M7 track,
# a narrowed stripe, a port register far from the mean, and an outline off
# the frozen one that the cells do not fill, and a VSS drop over its sum
check-targets-negative:
	@mkdir -p $(TARGETS_OUT)
	@echo "check-targets-negative: tests/cases/targets_bad"
	! python3 scripts/check_targets.py --top tests/cases/targets_bad/lmp_port.def \
		--partition tests/cases/targets_bad/lmp_mig.def --registers tests/cases/targets_bad/registers.tsv \
		--top-report tests/cases/targets_bad/lmp_port_report.json \
		--partition-report tests/cases/targets_bad/lmp_mig_report.json > $(TARGETS_OUT)/negative.log 2>&1
	grep "^targets: SLVT both levels .*: FAIL" $(TARGETS_OUT)/negative.log
	grep "^targets: M7 signal wires on reserved tracks .*: FAIL" $(TARGETS_OUT)/negative.log
	grep "^targets: port register skew .*: FAIL" $(TARGETS_OUT)/negative.log
	grep "^targets: outline .*: FAIL" $(TARGETS_OUT)/negative.log
	grep "^targets: utilization flat .*: FAIL" $(TARGETS_OUT)/negative.log
	grep "^targets: M7 reserved tracks .*: FAIL" $(TARGETS_OUT)/negative.log
	grep "^targets: IR drop both levels VSS .*: FAIL" $(TARGETS_OUT)/negative.log
	@echo "check-targets-negative: passed"
