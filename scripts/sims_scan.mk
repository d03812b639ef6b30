# Scan shift and four-state reset simulations of the final netlists

SCAN_SIM ?= build/scan_sim
RESET_SIM ?= build/reset_sim
PORT_NETLIST ?= $(PORT)/final.v
MIG_NETLIST ?= $(MIG)/final.v
PORT_STITCH_LOG ?= $(PORT)/cts.log
MIG_STITCH_LOG ?= $(MIG)/cts.log

.PHONY: check-scan check-scan-negative check-reset check-reset-rtl check-reset-negative

# Shift every chain of the partition alone, then of the top with the partition linked in
check-scan:
	@mkdir -p $(SCAN_SIM)
	@status=0; \
	python3 scripts/scan_shift.py --level lmp_mig --netlist $(MIG_NETLIST) --stitch-log $(MIG_STITCH_LOG) \
		--out $(SCAN_SIM)/lmp_mig || status=1; \
	python3 scripts/scan_shift.py --level lmp_port --netlist $(PORT_NETLIST) --stitch-log $(PORT_STITCH_LOG) \
		--partition-netlist $(MIG_NETLIST) --partition-log $(MIG_STITCH_LOG) --out $(SCAN_SIM)/lmp_port || status=1; \
	exit $$status

# The shift check must reject a partition netlist with one flop bypassed, and a
# top netlist whose rail request does not follow test_mode
check-scan-negative:
	@mkdir -p $(SCAN_SIM)/negative
	python3 tests/cases/scan_bypass.py $(MIG_NETLIST) $(SCAN_SIM)/negative/lmp_mig_bypass.v \
		--expect $(SCAN_SIM)/negative/bypass_expect.txt
	! python3 scripts/scan_shift.py --level lmp_mig --netlist $(SCAN_SIM)/negative/lmp_mig_bypass.v \
		--stitch-log $(MIG_STITCH_LOG) --compare 200 --out $(SCAN_SIM)/negative/bypass \
		> $(SCAN_SIM)/negative/bypass.log 2>&1
	@grep "^scan: FAIL" $(SCAN_SIM)/negative/bypass.log
	@grep "^scan: FAIL" $(SCAN_SIM)/negative/bypass.log | grep -qF -f $(SCAN_SIM)/negative/bypass_expect.txt \
		|| { echo "scan: FAIL, the bypassed chain was not reported as: `cat $(SCAN_SIM)/negative/bypass_expect.txt`"; exit 1; }
	python3 tests/cases/scan_rail.py $(PORT_NETLIST) $(SCAN_SIM)/negative/lmp_port_rail.v \
		--expect $(SCAN_SIM)/negative/rail_expect.txt
	! python3 scripts/scan_shift.py --level lmp_port --netlist $(SCAN_SIM)/negative/lmp_port_rail.v \
		--stitch-log $(PORT_STITCH_LOG) --partition-netlist $(MIG_NETLIST) --partition-log $(MIG_STITCH_LOG) \
		--compare 50 --out $(SCAN_SIM)/negative/rail > $(SCAN_SIM)/negative/rail.log 2>&1
	@grep "^scan: FAIL" $(SCAN_SIM)/negative/rail.log
	@grep "^scan: FAIL" $(SCAN_SIM)/negative/rail.log | grep -qF -f $(SCAN_SIM)/negative/rail_expect.txt \
		|| { echo "scan: FAIL, the cut rail request was not reported as: `cat $(SCAN_SIM)/negative/rail_expect.txt`"; exit 1; }
	@echo "scan: PASS, the check rejects the bypassed chain and the rail request cut from test_mode"

# Reset every level from an unknown state: the partition alone, then the top with the partition
check-reset:
	@mkdir -p $(RESET_SIM)
	@status=0; \
	python3 scripts/reset_check.py --level lmp_mig --netlist $(MIG_NETLIST) --out $(RESET_SIM)/lmp_mig || status=1; \
	python3 scripts/reset_check.py --level lmp_port --netlist $(PORT_NETLIST) --partition-netlist $(MIG_NETLIST) \
		--out $(RESET_SIM)/lmp_port || status=1; \
	exit $$status

# The same on the partition's RTL. Icarus cannot read the top's RTL, which indexes
# packed arrays by variables in continuous assignments.
check-reset-rtl:
	@mkdir -p $(RESET_SIM)
	python3 scripts/reset_check.py --level lmp_mig --rtl --out $(RESET_SIM)/lmp_mig_rtl

# The reset check must reject a flop behind a control output that never resets:
# the partition's request valid, and the top's capsule ready
check-reset-negative:
	@mkdir -p $(RESET_SIM)/negative
	python3 tests/cases/reset_hold.py $(MIG_NETLIST) $(RESET_SIM)/negative/lmp_mig_hold.v --output mctx_req_valid \
		--expect $(RESET_SIM)/negative/mig_expect.txt
	! python3 scripts/reset_check.py --level lmp_mig --netlist $(RESET_SIM)/negative/lmp_mig_hold.v \
		--out $(RESET_SIM)/negative/lmp_mig > $(RESET_SIM)/negative/lmp_mig.log 2>&1
	@grep "^reset: FAIL" $(RESET_SIM)/negative/lmp_mig.log
	@grep "^reset: FAIL" $(RESET_SIM)/negative/lmp_mig.log | grep -qF -f $(RESET_SIM)/negative/mig_expect.txt \
		|| { echo "reset: FAIL, the held flop was not reported as: `cat $(RESET_SIM)/negative/mig_expect.txt`"; exit 1; }
	python3 tests/cases/reset_hold.py $(PORT_NETLIST) $(RESET_SIM)/negative/lmp_port_hold.v --output fab_sq_ready \
		--expect $(RESET_SIM)/negative/port_expect.txt
	! python3 scripts/reset_check.py --level lmp_port --netlist $(RESET_SIM)/negative/lmp_port_hold.v \
		--partition-netlist $(MIG_NETLIST) --out $(RESET_SIM)/negative/lmp_port > $(RESET_SIM)/negative/lmp_port.log 2>&1
	@grep "^reset: FAIL" $(RESET_SIM)/negative/lmp_port.log
	@grep "^reset: FAIL" $(RESET_SIM)/negative/lmp_port.log | grep -qF -f $(RESET_SIM)/negative/port_expect.txt \
		|| { echo "reset: FAIL, the held flop was not reported as: `cat $(RESET_SIM)/negative/port_expect.txt`"; exit 1; }
	@echo "reset: PASS, the check rejects both flops without reset"
