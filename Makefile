# Live-migration port build

export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
# Ordering window depth, which the outline was sized for. It overrides the
# RTL's default, which must be set to the same value for sign-off.
ORDER_WINDOW ?= 32
export ORDER_WINDOW

MIG := build/lmp_mig
PORT := build/lmp_port
CI := build/ci
RTL := $(wildcard rtl/*.sv)
SETTINGS := flow/settings/kit.tcl flow/settings/floorplan.tcl flow/open.tcl

SDC_MIG ?= constraints/lmp_mig/func_on.sdc
SDC_PORT ?= constraints/func_on.sdc

YOSYS := yosys
OPENROAD := openroad -exit -no_init
KLAYOUT := klayout

# Run one OpenROAD stage: $(call stage,level,build folder,script,sdc,extra environment,log suffix)
stage = LEVEL=$(1) OUT_DIR=$(2) THREADS=$(THREADS) SDC=$(4) $(5) $(OPENROAD) flow/$(3).tcl > $(2)/$(3)$(6).log 2>&1 \
	|| { tail -20 $(2)/$(3)$(6).log; exit 1; }

.PHONY: signoff all place synth-mig floorplan-mig place-mig abstract-mig synth-port floorplan-port place-port \
	model ci ci-function ci-model-tests ci-early ci-place check-floorplan bumps picture summary-picture spec-tables clean \
	bench-mutants bench-mutants-negative

all: place

place: place-mig place-port

model:
	$(MAKE) -C murphi

# Migration partition

synth-mig: $(MIG)/synth.v

$(MIG)/synth.v: $(RTL) flow/synth.tcl flow/settings/lmp_mig.tcl flow/cell_count.py
	@mkdir -p $(MIG) runs
	LEVEL=lmp_mig OUT_DIR=$(MIG) $(YOSYS) -c flow/synth.tcl > $(MIG)/synth.log 2>&1 || { tail -20 $(MIG)/synth.log; exit 1; }
	python3 flow/cell_count.py $@ --top lmp_mig --units $(MIG)/cells_by_unit.txt --record runs/cells.csv

floorplan-mig: $(MIG)/2_5_scan.odb

$(MIG)/2_5_scan.odb: $(MIG)/synth.v $(SDC_MIG) $(SETTINGS) flow/settings/lmp_mig.tcl \
		flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
	$(call stage,lmp_mig,$(MIG),floorplan,$(SDC_MIG))
	$(call stage,lmp_mig,$(MIG),macros,$(SDC_MIG))
	$(call stage,lmp_mig,$(MIG),pins,$(SDC_MIG))
	$(call stage,lmp_mig,$(MIG),pdn,$(SDC_MIG))
	$(call stage,lmp_mig,$(MIG),scan_swap,$(SDC_MIG))

place-mig: $(MIG)/place_report.txt

$(MIG)/3_place.odb: $(MIG)/2_5_scan.odb flow/place.tcl
	$(call stage,lmp_mig,$(MIG),place,$(SDC_MIG))

$(MIG)/place_report.txt: $(MIG)/3_place.odb flow/report_place.tcl
	$(call stage,lmp_mig,$(MIG),report_place,$(SDC_MIG))
	@grep "^report:\|^flavours:" $(MIG)/report_place.log

# Views of the placed partition, each corner in its own session, for trials
# of the top before the partition is routed. The top's build reads the final
# views (views-mig) instead.
abstract-mig: $(MIG)/abstract_place/lmp_mig.lef $(MIG)/abstract_place/lmp_mig_FF.lib

$(MIG)/abstract_place/lmp_mig.lef: $(MIG)/3_place.odb flow/abstract.tcl
	$(call stage,lmp_mig,$(MIG),abstract,$(SDC_MIG),CORNER=SS IDEAL_CLOCK=1 ABSTRACT_FROM=$< VIEWS=$(MIG)/abstract_place,_SS)

$(MIG)/abstract_place/lmp_mig_FF.lib: $(MIG)/abstract_place/lmp_mig.lef
	$(call stage,lmp_mig,$(MIG),abstract,$(SDC_MIG),CORNER=FF IDEAL_CLOCK=1 ABSTRACT_FROM=$(MIG)/3_place.odb VIEWS=$(MIG)/abstract_place,_FF)

# Top level

synth-port: $(PORT)/synth.v

$(PORT)/synth.v: $(RTL) flow/synth.tcl flow/settings/lmp_port.tcl flow/cell_count.py
	@mkdir -p $(PORT) runs
	LEVEL=lmp_port OUT_DIR=$(PORT) $(YOSYS) -c flow/synth.tcl > $(PORT)/synth.log 2>&1 || { tail -20 $(PORT)/synth.log; exit 1; }
	python3 flow/cell_count.py $@ --top lmp_port --units $(PORT)/cells_by_unit.txt --record runs/cells.csv \
		--note "ORDER_WINDOW=$(ORDER_WINDOW)"

floorplan-port: $(PORT)/2_5_scan.odb

$(PORT)/2_5_scan.odb: $(PORT)/synth.v $(MIG)/abstract/views.done $(SDC_PORT) $(SETTINGS) flow/settings/lmp_port.tcl \
		flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
	$(call stage,lmp_port,$(PORT),floorplan,$(SDC_PORT))
	$(call stage,lmp_port,$(PORT),macros,$(SDC_PORT))
	$(call stage,lmp_port,$(PORT),pins,$(SDC_PORT))
	$(call stage,lmp_port,$(PORT),pdn,$(SDC_PORT))
	$(call stage,lmp_port,$(PORT),scan_swap,$(SDC_PORT))

place-port: $(PORT)/place_report.txt

$(PORT)/3_place.odb: $(PORT)/2_5_scan.odb flow/place.tcl
	$(call stage,lmp_port,$(PORT),place,$(SDC_PORT))

$(PORT)/place_report.txt: $(PORT)/3_place.odb flow/report_place.tcl
	$(call stage,lmp_port,$(PORT),report_place,$(SDC_PORT))
	@grep "^report:\|^flavours:" $(PORT)/report_place.log

# Floorplan and scan targets of the placed design
check-floorplan: $(PORT)/place_report.txt $(MIG)/place_report.txt
	python3 scripts/check_floorplan.py --top $(PORT)/3_place.def --partition $(MIG)/3_place.def

# Bump list on the 50 um grid, with each bump's feed points on the straps
bumps: $(PORT)/bumps.csv

$(PORT)/bumps.csv: $(PORT)/3_place.odb $(MIG)/3_place.odb flow/bumps.py
	python3 flow/bumps.py --top $(PORT)/3_place.def --partition $(MIG)/3_place.def --out $@

picture: $(PORT)/3_place.odb
	$(KLAYOUT) -zz -r flow/picture.py -rd layout=$(PORT)/3_place.def -rd partition=$(MIG)/3_place.def \
		-rd out=runs/lmp_port_place.png

# Summary picture for the README: macros, partition, M7 stripes and bumps
summary-picture: $(PORT)/final.odb flow/picture_summary.py signoff/lmp_port.sources.toml
	$(KLAYOUT) -zz -r flow/picture_summary.py -rd def=$(PORT)/final.def -rd out=runs/lmp_port_summary.png

# Floorplan and cell tables of the specification, from the final build, whose
# synthesis ran at SPEC_BUILD
SPEC_BUILD ?= 0200745
spec-tables: $(PORT)/final.odb $(MIG)/final.odb scripts/floorplan_table.py runs/cells.csv
	python3 scripts/floorplan_table.py --top $(PORT)/final.def --partition $(MIG)/final.def \
		--cells runs/cells.csv --build $(SPEC_BUILD)

# The bench against one-line faults of the RTL that sign-off's draw of mutants
# does not hold (about 10 minutes); the negative must see an equivalent change
# survive
BENCH_MUTANTS ?= tests/cases/bench_mutants/commit_wait.csv
bench-mutants:
	python3 scripts/bench_mutants.py $(BENCH_MUTANTS) --out build/bench_mutants -j 6

bench-mutants-negative:
	! python3 scripts/bench_mutants.py tests/cases/bench_mutants/equivalent.csv --out build/bench_mutants_negative \
		-j 2 > build/bench_mutants_negative.log 2>&1
	grep -q "equivalent_reorder: FAIL: run migfail passes, the fault survives" build/bench_mutants_negative.log

# Continuous integration: both levels through global placement of the top on
# the partition's floorplan abstract, then the floorplan check. Any
# unconstrained endpoint, unmatched constraint, illegal macro or unconnected
# supply stops it.
ci-place:
	@mkdir -p $(CI)/lmp_mig $(CI)/lmp_port
	@echo "ci-place: synthesis of both levels"
	LEVEL=lmp_mig OUT_DIR=$(CI)/lmp_mig $(YOSYS) -c flow/synth.tcl > $(CI)/lmp_mig/synth.log 2>&1 & \
	LEVEL=lmp_port OUT_DIR=$(CI)/lmp_port $(YOSYS) -c flow/synth.tcl > $(CI)/lmp_port/synth.log 2>&1; \
	top=$$?; wait $$!; mig=$$?; \
	[ $$top -eq 0 ] && [ $$mig -eq 0 ] || { tail -5 $(CI)/*/synth.log; exit 1; }
	python3 flow/cell_count.py $(CI)/lmp_mig/synth.v --top lmp_mig
	python3 flow/cell_count.py $(CI)/lmp_port/synth.v --top lmp_port
	@echo "ci-place: partition floorplan and abstract"
	$(call stage,lmp_mig,$(CI)/lmp_mig,floorplan,$(SDC_MIG))
	$(call stage,lmp_mig,$(CI)/lmp_mig,macros,$(SDC_MIG))
	$(call stage,lmp_mig,$(CI)/lmp_mig,pins,$(SDC_MIG))
	$(call stage,lmp_mig,$(CI)/lmp_mig,pdn,$(SDC_MIG))
	$(call stage,lmp_mig,$(CI)/lmp_mig,scan_swap,$(SDC_MIG))
	$(call stage,lmp_mig,$(CI)/lmp_mig,place,$(SDC_MIG),PLACE_STOP=global)
	$(call stage,lmp_mig,$(CI)/lmp_mig,abstract,$(SDC_MIG),CORNER=SS IDEAL_CLOCK=1 ABSTRACT_FROM=$(CI)/lmp_mig/3_1_global.odb VIEWS=$(CI)/lmp_mig/abstract)
	@echo "ci-place: top floorplan and global placement"
	$(call stage,lmp_port,$(CI)/lmp_port,floorplan,$(SDC_PORT),MIG_VIEWS=$(CI)/lmp_mig/abstract)
	$(call stage,lmp_port,$(CI)/lmp_port,macros,$(SDC_PORT),MIG_VIEWS=$(CI)/lmp_mig/abstract)
	$(call stage,lmp_port,$(CI)/lmp_port,pins,$(SDC_PORT),MIG_VIEWS=$(CI)/lmp_mig/abstract)
	$(call stage,lmp_port,$(CI)/lmp_port,pdn,$(SDC_PORT),MIG_VIEWS=$(CI)/lmp_mig/abstract)
	$(call stage,lmp_port,$(CI)/lmp_port,scan_swap,$(SDC_PORT),MIG_VIEWS=$(CI)/lmp_mig/abstract)
	$(call stage,lmp_port,$(CI)/lmp_port,place,$(SDC_PORT),MIG_VIEWS=$(CI)/lmp_mig/abstract PLACE_STOP=global)
	@echo "ci-place: constraints that match nothing"
	@! grep -h "STA-[0-9]*\].* not found" $(CI)/lmp_mig/*.log $(CI)/lmp_port/*.log \
		|| { echo "ci-place: a constraint matches nothing"; exit 1; }
	@echo "ci-place: floorplan and scan targets"
	python3 scripts/check_floorplan.py --top $(CI)/lmp_port/3_1_global.def --partition $(CI)/lmp_mig/3_1_global.def
	@echo "ci-place: the check must reject a rotated SRAM and a missing stripe"
	! python3 scripts/check_floorplan.py --top tests/cases/floorplan_bad/lmp_port.def \
		--partition tests/cases/floorplan_bad/lmp_mig.def > $(CI)/negative.log 2>&1
	grep -q "rotated" $(CI)/negative.log && grep -q "stripe" $(CI)/negative.log
	@echo "ci-place: bump sources and power intent"
	$(MAKE) bumps-check BUMP_TOP_DEF=$(CI)/lmp_port/3_1_global.def BUMP_MIG_DEF=$(CI)/lmp_mig/3_1_global.def POWER_CHECKS=$(CI)/power
	$(MAKE) upf-check UPF_NETLIST=$(CI)/lmp_port/synth.v UPF_MIG_VIEWS=$(CI)/lmp_mig/abstract POWER_CHECKS=$(CI)/power
	@echo "ci-place: passed"

# Every level from its netlist to GDS and the sign-off command on each, then
# the hand-off and the project's own checks on the final netlists. The
# partition's sign-off runs beside the top's build. The simulations need only
# the netlists and run beside the hand-off, while flat timing and the targets
# read the top's sign-off parasitics. Every check runs even when another
# fails, and the run fails if any did.
OWN_SIMS := check-scan check-reset check-resets-rtl check-resets-netlist check-mbist check-poweroff \
	check-poweroff-loss
OWN_TIMING := check-flat-timing check-targets
OWN_NEGATIVE := check-scan-negative check-reset-negative check-mbist-negative check-poweroff-negative \
	check-flat-timing-negative check-targets-negative check-resets-rtl-negative check-resets-rtl-ring-negative \
	check-resets-holdoff-negative check-poweroff-loss-negative check-resets-netlist-negative \
	check-resets-netlist-ring-negative check-resets-netlist-clamp-negative

signoff:
	@status=0; \
	$(MAKE) -j2 signoff-port || status=1; \
	$(MAKE) -j3 -k handoff $(OWN_SIMS) || status=1; \
	$(MAKE) -j2 -k $(OWN_TIMING) || status=1; \
	$(MAKE) -j3 -k $(OWN_NEGATIVE) || status=1; \
	[ $$status -eq 0 ] && echo "signoff: every level and check passed" || { echo "signoff: some level or check failed"; exit 1; }

# Continuous integration: the README's test command
ci:
	@mkdir -p $(CI)
	$(MAKE) sram-views
	$(MAKE) -j4 --output-sync=target ci-function ci-model-tests ci-place
	$(MAKE) ci-early
	@echo "ci: passed"

# Sign-off's function checks of both levels
ci-function:
	@mkdir -p $(CI)
	@echo "ci-function: lock, design, bench, coverage and mutants of lmp_port"
	signoff run signoff/lmp_port.toml --only lock,design,bench,coverage,mutants --out $(CI)/function_port
	@echo "ci-function: lock, design and bench of lmp_mig where it stands"
	signoff run signoff/lmp_mig.toml --only lock,design,bench --out $(CI)/function_mig

# Reference model tests and the replay of traced bench runs
ci-model-tests:
	@mkdir -p $(CI)
	@echo "ci-model-tests: reference model"
	python3 -m pytest -q tests/test_model.py
	@echo "ci-model-tests: bench traces against the model"
	bash scripts/replay.sh $(CI)/replay

# Constraints and taps of both placed levels, with the partition's views at every corner
ci-early:
	$(call stage,lmp_mig,$(CI)/lmp_mig,abstract,$(SDC_MIG),CORNER=TT IDEAL_CLOCK=1 ABSTRACT_FROM=$(CI)/lmp_mig/3_1_global.odb VIEWS=$(CI)/lmp_mig/abstract,_TT)
	$(call stage,lmp_mig,$(CI)/lmp_mig,abstract,$(SDC_MIG),CORNER=FF IDEAL_CLOCK=1 ABSTRACT_FROM=$(CI)/lmp_mig/3_1_global.odb VIEWS=$(CI)/lmp_mig/abstract,_FF)
	@echo "ci-early: lmp_mig"
	signoff run signoff/lmp_mig.toml --early $(CI)/lmp_mig/3_1_global.odb --out $(CI)/early_mig
	@echo "ci-early: lmp_port"
	signoff run signoff/lmp_port.toml --early $(CI)/lmp_port/3_1_global.odb -D mig_views=$(CI)/lmp_mig/abstract --out $(CI)/early_port

clean:
	rm -rf $(MIG) $(PORT) $(CI)
include flow/backend.mk
include scripts/power.mk
include scripts/sims_scan.mk
include scripts/sims_power.mk
include scripts/sims_resets.mk
include scripts/checks_timing.mk
