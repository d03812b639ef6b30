# Back end: clock tree to GDS, views and sign-off

# Detailed routing repeats exactly only on a fixed thread count, so each
# level keeps its own
BACKEND_THREADS_lmp_mig := 6
BACKEND_THREADS_lmp_port := 8

# The database that routing starts from: the tree stage's, or the top's
# clock step after it
ROUTE_INPUT_lmp_mig := 4_cts
ROUTE_INPUT_lmp_port := 4_1_clock

# The database that the last ECO round starts from. The top runs three
# rounds, each on the extraction of the one before, because each reroute can
# leave new failures. A round that finds nothing failing passes its database
# on unchanged.
ECO_INPUT_lmp_mig := 6_final
ECO_INPUT_lmp_port := 7_eco2

# Run one back-end stage: $(call backend_stage,level,build folder,script,sdc,extra environment,log suffix)
backend_stage = LEVEL=$(1) OUT_DIR=$(2) THREADS=$(BACKEND_THREADS_$(1)) SDC=$(4) $(5) $(OPENROAD) flow/$(3).tcl \
	> $(2)/$(3)$(6).log 2>&1 || { tail -20 $(2)/$(3)$(6).log; exit 1; }

# Targets of one level: $(call backend,level,short name,build folder,sdc,extra LEF,extra GDS,picture options)
define backend
.PHONY: cts-$(2) route-$(2) finish-$(2) gds-$(2) views-$(2) signoff-$(2)

cts-$(2): $(3)/4_cts.odb

$(3)/4_cts.odb: $(3)/3_place.odb $(4) flow/cts.tcl flow/scan_stitch.tcl
	$(call backend_stage,$(1),$(3),cts,$(4))
	@grep "^scan:\|^cts:\|^report:" $(3)/cts.log

route-$(2): $(3)/5_route.odb

$(3)/5_route.odb: $(3)/$(ROUTE_INPUT_$(1)).odb flow/route.tcl
	$(call backend_stage,$(1),$(3),route,$(4),ROUTE_INPUT=$(ROUTE_INPUT_$(1)))
	@grep "^route:\|^report:" $(3)/route.log

finish-$(2): $(3)/final.odb

$(3)/6_final.odb: $(3)/5_route.odb flow/finish.tcl
	$(call backend_stage,$(1),$(3),finish,$(4))
	@grep "^finish:" $(3)/finish.log

$(3)/final.odb: $(3)/$(ECO_INPUT_$(1)).odb flow/eco.tcl
	$(call backend_stage,$(1),$(3),eco,$(4),ECO_INPUT=$(ECO_INPUT_$(1)))
	@grep "^eco:\|^report:" $(3)/eco.log

gds-$(2): $(3)/final.gds

$(3)/final.gds: $(3)/final.odb flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd design=$(1) -rd def_file=$(3)/final.def -rd out=$$@ \
		-rd block_lefs="$(5)" -rd block_gds="$(6)" > $(3)/gds.log 2>&1 || { tail -20 $(3)/gds.log; exit 1; }
	@grep "^gds:" $(3)/gds.log
	$(KLAYOUT) -zz -r flow/picture.py -rd layout=$(3)/final.def -rd out=runs/$(1).png $(7)

# Views for the level above, each corner in a session of its own, from the
# constraints without their input drivers. A stamp stands for the LEF and the
# three Liberty files, whose names the level above reads.
views-$(2): $(3)/abstract/views.done

$(3)/abstract/views.sdc: $(4) constraints/drivers.tcl
	@mkdir -p $(3)/abstract
	grep -q "^source constraints/drivers.tcl" $(4)
	grep -v "^source constraints/drivers.tcl" $(4) > $$@

$(3)/abstract/views.done: $(3)/final.odb $(3)/abstract/views.sdc flow/views.tcl flow/pin_access.py
	$(call backend_stage,$(1),$(3),views,$(3)/abstract/views.sdc,CORNER=SS,_SS)
	$(call backend_stage,$(1),$(3),views,$(3)/abstract/views.sdc,CORNER=TT,_TT)
	$(call backend_stage,$(1),$(3),views,$(3)/abstract/views.sdc,CORNER=FF,_FF)
	@grep -h "^views:" $(3)/views_SS.log $(3)/views_TT.log $(3)/views_FF.log
	LEVEL=$(1) OUT_DIR=$(3) openroad -python -exit flow/pin_access.py > $(3)/pin_access.log 2>&1 \
		|| { tail -20 $(3)/pin_access.log; exit 1; }
	@grep "^pin_access:" $(3)/pin_access.log
	touch $$@

# Sign-off of the final build, into a folder of its own
SIGNOFF_OUT_$(2) ?= build/$(2)_signoff

signoff-$(2): $(3)/final.gds sram-views
	signoff run signoff/$(1).toml -j $(BACKEND_THREADS_$(1)) --out $$(SIGNOFF_OUT_$(2))
endef

$(eval $(call backend,lmp_mig,mig,$(MIG),$(SDC_MIG)))
$(eval $(call backend,lmp_port,port,$(PORT),$(SDC_PORT),$(MIG)/abstract/lmp_mig.lef,$(MIG)/final.gds,-rd partition=$(MIG)/final.def))

# The partition's clock insertion delay, which the top's tree allows for
$(MIG)/abstract/insertion_SS.txt: $(MIG)/final.odb $(MIG)/abstract/views.sdc flow/insertion.tcl
	$(call backend_stage,lmp_mig,$(MIG),insertion,$(MIG)/abstract/views.sdc,CORNER=SS)
	@grep "^insertion:" $(MIG)/insertion.log

$(PORT)/4_cts.odb: $(MIG)/abstract/insertion_SS.txt

# The top's own steps of the tree, routing and ECO stages
$(PORT)/4_cts.odb: flow/cts_lmp_port.tcl
$(PORT)/4_1_clock.odb: $(PORT)/4_cts.odb flow/clock.tcl flow/route_lmp_port.tcl flow/clock_lmp_port.tcl flow/cts_lmp_port.tcl
	$(call backend_stage,lmp_port,$(PORT),clock,$(SDC_PORT))
	@grep "^clock:\|^eco:" $(PORT)/clock.log
$(PORT)/7_eco1.odb: $(PORT)/6_final.odb flow/eco.tcl flow/eco_lmp_port.tcl flow/clock_lmp_port.tcl
	$(call backend_stage,lmp_port,$(PORT),eco,$(SDC_PORT),ECO_OUTPUT=7_eco1,_1)
	@grep "^eco:\|^report:" $(PORT)/eco_1.log
$(PORT)/7_eco2.odb: $(PORT)/7_eco1.odb flow/eco.tcl flow/eco_lmp_port.tcl flow/clock_lmp_port.tcl
	$(call backend_stage,lmp_port,$(PORT),eco,$(SDC_PORT),ECO_INPUT=7_eco1 ECO_OUTPUT=7_eco2,_2)
	@grep "^eco:\|^report:" $(PORT)/eco_2.log
$(PORT)/final.odb: flow/eco_lmp_port.tcl flow/clock_lmp_port.tcl

# The top is streamed with the partition's layout, and signed off after it
$(PORT)/final.gds: $(MIG)/final.gds
signoff-port: signoff-mig

# Hand-off of the top: GDS with the partition merged, abstract with both
# supplies, Liberty and parasitics of each corner, netlist, constraints of
# each mode and corner, and the power intent. Every check runs once all views
# are written, and the target fails at the end if any check did.
HANDOFF ?= build/handoff
HANDOFF_TOP ?= $(PORT)
HANDOFF_UPF ?= upf/lmp_port.upf
HANDOFF_PARASITICS ?= $(SIGNOFF_OUT_port)/parasitics
# a partition output that drives nothing, which the isolation check's negative loads
HANDOFF_UNLOADED ?= mctx_req_wdata[150]
HANDOFF_CHECKS ?= $(HANDOFF)_checks
HANDOFF_MODES := func_on func_off shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_FAILED := $(HANDOFF_CHECKS)/failed

# Copy one view and note its source: $(call handoff_copy,source,name)
handoff_copy = cp $(1) $(HANDOFF)/$(2) && echo "$(2) $(1)" >> $(HANDOFF_CHECKS)/sources.txt

# Write the hand-off SDC of one mode and corner: $(call handoff_sdc,mode,corner)
handoff_sdc = MODE=$(1) CORNER=$(2) SDC=constraints/$(1).sdc MIG_LIB=$(MIG)/abstract/lmp_mig_$(2).lib \
	ODB=$(HANDOFF_TOP)/final.odb SPEF=$(HANDOFF_TOP)/final.spef OUT=$(HANDOFF)/$(1)_$(2).sdc \
	$(OPENROAD) -threads 1 flow/handoff_sdc.tcl > $(HANDOFF_CHECKS)/sdc_$(1)_$(2).log 2>&1 \
	|| { tail -5 $(HANDOFF_CHECKS)/sdc_$(1)_$(2).log; exit 1; }

handoff: $(HANDOFF_TOP)/final.gds $(HANDOFF_TOP)/abstract/views.done $(MIG)/abstract/views.done
	@rm -rf $(HANDOFF) $(HANDOFF_CHECKS) && mkdir -p $(HANDOFF) $(HANDOFF_CHECKS)
	@echo "handoff: layout, abstract, netlist, power intent, Liberty and parasitics"
	$(call handoff_copy,$(HANDOFF_TOP)/final.gds,lmp_port.gds)
	$(call handoff_copy,$(HANDOFF_TOP)/abstract/lmp_port.lef,lmp_port.lef)
	$(call handoff_copy,$(HANDOFF_TOP)/final.v,lmp_port.v)
	$(call handoff_copy,$(HANDOFF_UPF),lmp_port.upf)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(HANDOFF_TOP)/abstract/lmp_port_$(corner).lib,lmp_port_$(corner).lib) && \
		$(call handoff_copy,$(MIG)/abstract/lmp_mig_$(corner).lib,lmp_mig_$(corner).lib) && \
		$(call handoff_copy,$(HANDOFF_TOP)/final.spef,lmp_port_$(corner).spef) &&) true
	@echo "handoff: constraints of each mode and corner from the sign-off SDCs, two sessions at a time"
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),echo "$(mode)_$(corner).sdc \
		constraints/$(mode).sdc on $(HANDOFF_TOP)/final.odb at $(corner), flow/handoff_sdc.tcl" >> $(HANDOFF_CHECKS)/sources.txt;))
	printf '%s %s\n' $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode) $(corner))) \
		| xargs -P 2 -n 2 sh -c '$(call handoff_sdc,$$0,$$1)'
	@grep -h "^handoff_sdc: budgets" $(HANDOFF_CHECKS)/sdc_*.log
	@echo "handoff: views, with the manifest"
	python3 scripts/handoff_views.py --handoff $(HANDOFF) --def $(HANDOFF_TOP)/final.def \
		--parasitics $(HANDOFF_PARASITICS) --sources $(HANDOFF_CHECKS)/sources.txt || echo views >> $(HANDOFF_FAILED)
	@echo "handoff: timing on the hand-off SDCs against the sign-off SDCs"
	python3 scripts/handoff_check.py --handoff $(HANDOFF) --odb $(HANDOFF_TOP)/final.odb --out $(HANDOFF_CHECKS)/timing \
		|| echo timing >> $(HANDOFF_FAILED)
	@echo "handoff: power intent on the hand-off netlist"
	$(MAKE) upf-check UPF_FILE=$(HANDOFF_UPF) UPF_NETLIST=$(HANDOFF)/lmp_port.v UPF_MIG_VIEWS=$(MIG)/abstract POWER_CHECKS=$(HANDOFF_CHECKS) \
		|| echo upf >> $(HANDOFF_FAILED)
	@echo "handoff: a clamp bypassed in the netlist must be rejected"
	python3 tests/cases/upf_bad/netlist_edit.py $(HANDOFF)/lmp_port.v $(HANDOFF_CHECKS)/upf_bypass.v --bypass mctx_req_valid \
		&& ! UPF=$(HANDOFF_UPF) NETLIST=$(HANDOFF_CHECKS)/upf_bypass.v MIG_VIEWS=$(MIG)/abstract \
		$(OPENROAD) -threads 1 flow/upf_check.tcl > $(HANDOFF_CHECKS)/upf_bypass.log 2>&1 \
		&& grep "FAIL: .*u_mig/mctx_req_valid also reaches .* without a clamp" $(HANDOFF_CHECKS)/upf_bypass.log \
		|| echo upf-bypass-negative >> $(HANDOFF_FAILED)
	@if [ -z "$(HANDOFF_UNLOADED)" ]; then echo "handoff: no partition output is left without a load, so no load is added to one"; \
	else echo "handoff: a load added to the unclamped output u_mig/$(HANDOFF_UNLOADED) must be rejected"; \
	  python3 tests/cases/upf_bad/netlist_edit.py $(HANDOFF)/lmp_port.v $(HANDOFF_CHECKS)/upf_load.v --load "$(HANDOFF_UNLOADED)" \
	  && ! UPF=$(HANDOFF_UPF) NETLIST=$(HANDOFF_CHECKS)/upf_load.v MIG_VIEWS=$(MIG)/abstract \
	  $(OPENROAD) -threads 1 flow/upf_check.tcl > $(HANDOFF_CHECKS)/upf_load.log 2>&1 \
	  && grep "FAIL: .*is not listed with a clamp" $(HANDOFF_CHECKS)/upf_load.log \
	  || echo upf-load-negative >> $(HANDOFF_FAILED); fi
	@echo "handoff: an abstract without VDDM and with M7 over a stripe must be rejected"
	! python3 scripts/handoff_views.py --handoff $(HANDOFF) --def $(HANDOFF_TOP)/final.def --lef-only \
		--lef tests/cases/handoff_bad/lmp_port.lef > $(HANDOFF_CHECKS)/views_negative.log 2>&1 \
		&& grep -q "no pin VDDM" $(HANDOFF_CHECKS)/views_negative.log \
		&& grep -q "covers the stripe" $(HANDOFF_CHECKS)/views_negative.log || echo views-negative >> $(HANDOFF_FAILED)
	@echo "handoff: an SDC without the budget of one port must be rejected"
	! python3 scripts/handoff_check.py --handoff $(HANDOFF) --odb $(HANDOFF_TOP)/final.odb --out $(HANDOFF_CHECKS)/timing_negative \
		--modes func_on --corners SS --edit tests/cases/handoff_bad/func_on.sed > $(HANDOFF_CHECKS)/timing_negative.log 2>&1 \
		&& grep -q "FAIL: func_on SS: unconstrained" $(HANDOFF_CHECKS)/timing_negative.log || echo timing-negative >> $(HANDOFF_FAILED)
	@cat $(HANDOFF)/manifest.txt
	@if [ -s $(HANDOFF_FAILED) ]; then echo "handoff: failed: $$(cat $(HANDOFF_FAILED) | xargs)"; exit 1; fi
	@echo "handoff: passed"
.PHONY: handoff
