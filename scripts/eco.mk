# Functional ECO on the released top

ECO := build/lmp_port_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_START ?= $(PORT)/final.odb

# Patched copy of the RTL, with the flow scripts beside it for synthesis
eco-rtl: $(ECO)/src/design.json

$(ECO)/src/design.json: $(RTL) $(wildcard rtl/macros/*) upf/lmp_port.upf $(ECO_PATCHES) design.json scripts/eco_design.py scripts/eco.mk
	rm -rf $(ECO)/src && mkdir -p $(ECO)/src
	cp -r rtl upf $(ECO)/src/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -d $(ECO)/src --no-backup-if-mismatch < $$patch || exit 1; \
	done
	ln -s $(CURDIR)/flow $(ECO)/src/flow
	python3 scripts/eco_design.py design.json $(ECO)/src/rtl $@

# Synthesis of the patched RTL with the flow's settings
eco-synth: $(ECO)/synth.v

$(ECO)/synth.v: $(ECO)/src/design.json flow/synth.tcl flow/settings/lmp_port.tcl flow/cell_count.py
	cd $(ECO)/src && LEVEL=lmp_port OUT_DIR=.. $(YOSYS) -c flow/synth.tcl > ../synth.log 2>&1 || { tail -20 ../synth.log; exit 1; }
	python3 flow/cell_count.py $@ --top lmp_port --units $(ECO)/cells_by_unit.txt --record runs/cells.csv \
		--note "ORDER_WINDOW=$(ORDER_WINDOW) $(ECO_PATCHES)"

.PHONY: eco-rtl eco-synth

# Plan of the ECO: the released registers and clamps that the patched netlist
# lacks, with the dead logic round them, and the scan connections that close
# the chains round the removed flops. The cells must be those that the sign-off
# configuration's [frozen] exceptions name.
$(ECO)/plan.txt: $(ECO_START) $(ECO)/synth.v scripts/dead_logic.py signoff/lmp_port_eco.removed.toml
	openroad -python -exit scripts/dead_logic.py $(ECO_START) $(ECO)/dead_start.txt --removed $(ECO)/synth.v $@ \
		--toml $(ECO)/removed.toml > $(ECO)/dead_start.log 2>&1 || { tail -20 $(ECO)/dead_start.log; exit 1; }
	@grep "^dead_logic: .*removed by the patch" $(ECO)/dead_start.log
	diff -u -I "^# Generated" signoff/lmp_port_eco.removed.toml $(ECO)/removed.toml \
		|| { echo "eco: the cells to remove differ from signoff/lmp_port_eco.removed.toml (make eco-removed)"; rm -f $@; exit 1; }

# Write the sign-off configuration's exceptions again from the released top
eco-removed: $(ECO)/synth.v
	openroad -python -exit scripts/dead_logic.py $(ECO_START) $(ECO)/dead_start.txt --removed $(ECO)/synth.v \
		$(ECO)/plan.txt --toml signoff/lmp_port_eco.removed.toml

# The ECO on the released database
eco-port: $(ECO)/final.odb

$(ECO)/final.odb: $(ECO_START) $(ECO)/plan.txt flow/eco_patch.tcl
	$(call backend_stage,lmp_port,$(ECO),eco_patch,$(SDC_PORT),ECO_START=$(ECO_START) ECO_PLAN=$(ECO)/plan.txt ECO_OUTPUT=final)
	@grep "^eco_patch:\|^report:" $(ECO)/eco_patch.log
	openroad -python -exit scripts/dead_logic.py $@ $(ECO)/dead_final.txt --expect-none "u_qctx/u_mig_skid/*" \
		--expect-none "u_clamp_*" > $(ECO)/dead_final.log 2>&1 || { grep FAIL $(ECO)/dead_final.log; tail -3 $(ECO)/dead_final.log; rm -f $@; exit 1; }
	@tail -1 $(ECO)/dead_final.log

.PHONY: eco-port eco-removed

# Layout of the ECO, streamed with the partition's, and its picture
eco-gds: $(ECO)/final.gds

$(ECO)/final.gds: $(ECO)/final.odb $(MIG)/final.gds flow/gds.py flow/picture.py
	$(KLAYOUT) -zz -r flow/gds.py -rd design=lmp_port -rd def_file=$(ECO)/final.def -rd out=$@ \
		-rd block_lefs="$(MIG)/abstract/lmp_mig.lef" -rd block_gds="$(MIG)/final.gds" > $(ECO)/gds.log 2>&1 \
		|| { tail -20 $(ECO)/gds.log; exit 1; }
	@grep "^gds:" $(ECO)/gds.log
	$(KLAYOUT) -zz -r flow/picture.py -rd layout=$(ECO)/final.def -rd partition=$(MIG)/final.def -rd out=runs/lmp_port_eco.png

# Views of the ECO's top, each corner in a session of its own
$(ECO)/abstract/views.done: $(ECO)/final.odb $(PORT)/abstract/views.sdc flow/views.tcl flow/pin_access.py
	$(call backend_stage,lmp_port,$(ECO),views,$(PORT)/abstract/views.sdc,CORNER=SS,_SS)
	$(call backend_stage,lmp_port,$(ECO),views,$(PORT)/abstract/views.sdc,CORNER=TT,_TT)
	$(call backend_stage,lmp_port,$(ECO),views,$(PORT)/abstract/views.sdc,CORNER=FF,_FF)
	@grep -h "^views:" $(ECO)/views_SS.log $(ECO)/views_TT.log $(ECO)/views_FF.log
	LEVEL=lmp_port OUT_DIR=$(ECO) openroad -python -exit flow/pin_access.py > $(ECO)/pin_access.log 2>&1 \
		|| { tail -20 $(ECO)/pin_access.log; exit 1; }
	@grep "^pin_access:" $(ECO)/pin_access.log
	touch $@

# Sign-off of the ECO, into a folder of its own
SIGNOFF_OUT_eco ?= build/eco_signoff

signoff-eco: $(ECO)/final.gds sram-views
	signoff run signoff/lmp_port_eco.toml -j $(BACKEND_THREADS_lmp_port) --out $(SIGNOFF_OUT_eco)

# Hand-off of the ECO's top
handoff-eco: $(ECO)/final.gds $(ECO)/abstract/views.done
	$(MAKE) handoff HANDOFF=build/handoff_eco HANDOFF_TOP=$(ECO) HANDOFF_UPF=$(ECO)/src/upf/lmp_port.upf \
		HANDOFF_PARASITICS=$(SIGNOFF_OUT_eco)/parasitics HANDOFF_UNLOADED="mctx_req_wdata[150]"

# The project's checks on the ECO's netlists: the simulations, which need only
# the netlists, and then flat timing and the targets on the ECO's sign-off
ECO_CHECK_VARS = PORT_NETLIST=$(ECO)/final.v PORT_STITCH_LOG=$(ECO)/eco_patch.log SIM_PORT_NETLIST=$(ECO)/final.v \
	PORT_SIGNOFF=$(SIGNOFF_OUT_eco) RESETS_RTL="$(wildcard $(ECO)/src/rtl/*.sv)"
ECO_SIMS := check-scan check-reset check-resets-rtl check-resets-netlist check-mbist check-poweroff check-poweroff-loss
ECO_TIMING := check-flat-timing check-targets

eco-sims: $(ECO)/final.odb
	$(MAKE) -k $(ECO_SIMS) $(ECO_CHECK_VARS)

eco-timing: $(ECO)/final.odb
	$(MAKE) -k $(ECO_TIMING) $(ECO_CHECK_VARS)

eco-negatives: $(ECO)/final.odb
	$(MAKE) -k $(OWN_NEGATIVE) eco-dead-negative $(ECO_CHECK_VARS)

# The dead-logic check must fail on the released top, which still holds the
# patch's cells
eco-dead-negative:
	! openroad -python -exit scripts/dead_logic.py $(ECO_START) $(ECO)/dead_negative.txt --expect-none "u_qctx/u_mig_skid/*" \
		--expect-none "u_clamp_*" > $(ECO)/dead_negative.log 2>&1
	grep "^dead_logic: FAIL: 270 dead cells match u_qctx/u_mig_skid/\*" $(ECO)/dead_negative.log
	grep "^dead_logic: FAIL: 54 dead cells match u_clamp_\*" $(ECO)/dead_negative.log

.PHONY: eco-gds signoff-eco handoff-eco eco-sims eco-timing eco-negatives eco-dead-negative
