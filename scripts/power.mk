# Power views, bump sources and power intent

SRAM_VIEWS := build/views/sram
POWER_CHECKS := build/power_views

.PHONY: sram-views bump-sources bumps-check upf-check

# SRAM timing views without the kit's internal and leakage power, because
# sign-off adds the specification's estimate to each SRAM on top of Liberty's
sram-views: $(SRAM_VIEWS)/views.done

$(SRAM_VIEWS)/views.done: flow/sram_views.py flow/settings/kit.tcl tests/cases/sram_views/unclosed.lib
	@mkdir -p $(POWER_CHECKS)
	python3 flow/sram_views.py --settings flow/settings/kit.tcl --out $(SRAM_VIEWS)
	@echo "sram-views: a view without power and one that does not parse must be rejected"
	! python3 flow/sram_views.py --lib $(SRAM_VIEWS)/fakeram_256x64.lib --out $(POWER_CHECKS)/sram_negative \
		> $(POWER_CHECKS)/sram_no_power.log 2>&1
	grep -q "no internal_power" $(POWER_CHECKS)/sram_no_power.log
	! python3 flow/sram_views.py --lib tests/cases/sram_views/unclosed.lib --out $(POWER_CHECKS)/sram_negative \
		> $(POWER_CHECKS)/sram_unclosed.log 2>&1
	grep -q "does not parse" $(POWER_CHECKS)/sram_unclosed.log
	touch $@

# Supply feed points of both levels from the bump map. The positions follow
# the floorplan alone, so the routed DEFs serve where they exist and the
# placed ones otherwise.
BUMP_TOP_DEF ?= $(firstword $(wildcard $(PORT)/final.def) $(PORT)/3_place.def)
BUMP_MIG_DEF ?= $(firstword $(wildcard $(MIG)/final.def) $(MIG)/3_place.def)

bump-sources:
	python3 flow/bumps.py --top $(BUMP_TOP_DEF) --partition $(BUMP_MIG_DEF) \
		--top-sources signoff/lmp_port.sources.toml --partition-sources signoff/lmp_mig.sources.toml

# Regenerate the committed sources and compare
COMMITTED_SOURCES ?= signoff

bumps-check:
	@mkdir -p $(POWER_CHECKS)/bumps
	python3 flow/bumps.py --top $(BUMP_TOP_DEF) --partition $(BUMP_MIG_DEF) --out $(POWER_CHECKS)/bumps/bumps.csv \
		--top-sources $(POWER_CHECKS)/bumps/lmp_port.sources.toml --partition-sources $(POWER_CHECKS)/bumps/lmp_mig.sources.toml
	diff -u $(COMMITTED_SOURCES)/lmp_port.sources.toml $(POWER_CHECKS)/bumps/lmp_port.sources.toml
	diff -u $(COMMITTED_SOURCES)/lmp_mig.sources.toml $(POWER_CHECKS)/bumps/lmp_mig.sources.toml
	@echo "bumps-check: a grid without straps under the bumps must be rejected"
	! python3 flow/bumps.py --top tests/cases/floorplan_bad/lmp_port.def --partition tests/cases/floorplan_bad/lmp_mig.def \
		--top-sources $(POWER_CHECKS)/bumps/negative.toml > $(POWER_CHECKS)/bumps/negative.log 2>&1
	grep -q "has no VDDM strap under its pad" $(POWER_CHECKS)/bumps/negative.log
	@echo "bumps-check: passed"

# The power intent read by OpenROAD on the top's netlist, and its clamps
# against that netlist
UPF_NETLIST ?= $(PORT)/synth.v
UPF_MIG_VIEWS ?= $(MIG)/abstract
UPF_FILE ?= upf/lmp_port.upf

upf-check:
	@mkdir -p $(POWER_CHECKS)/upf
	@test -f $(UPF_NETLIST) || { echo "upf-check: $(UPF_NETLIST) is missing"; exit 1; }
	UPF=$(UPF_FILE) NETLIST=$(UPF_NETLIST) MIG_VIEWS=$(UPF_MIG_VIEWS) \
		$(OPENROAD) -threads 1 flow/upf_check.tcl > $(POWER_CHECKS)/upf/lmp_port.log 2>&1 \
		|| { grep "^upf" $(POWER_CHECKS)/upf/lmp_port.log; tail -5 $(POWER_CHECKS)/upf/lmp_port.log; exit 1; }
	@grep "^upf" $(POWER_CHECKS)/upf/lmp_port.log
	@echo "upf-check: a strategy with the wrong sense and a missing clamp must be rejected"
	sed -f tests/cases/upf_bad/lmp_port.sed $(UPF_FILE) > $(POWER_CHECKS)/upf/negative.upf
	! UPF=$(POWER_CHECKS)/upf/negative.upf NETLIST=$(UPF_NETLIST) MIG_VIEWS=$(UPF_MIG_VIEWS) \
		$(OPENROAD) -threads 1 flow/upf_check.tcl > $(POWER_CHECKS)/upf/negative.log 2>&1
	grep -q "isolation sense" $(POWER_CHECKS)/upf/negative.log
	grep -q "is not listed" $(POWER_CHECKS)/upf/negative.log
	@echo "upf-check: clamps said to be gated by another signal must be rejected"
	sed -f tests/cases/upf_bad/signal.sed $(UPF_FILE) > $(POWER_CHECKS)/upf/negative_signal.upf
	! UPF=$(POWER_CHECKS)/upf/negative_signal.upf NETLIST=$(UPF_NETLIST) MIG_VIEWS=$(UPF_MIG_VIEWS) \
		$(OPENROAD) -threads 1 flow/upf_check.tcl > $(POWER_CHECKS)/upf/negative_signal.log 2>&1
	grep -q "does not gate" $(POWER_CHECKS)/upf/negative_signal.log
	@echo "upf-check: passed"
