PARTITIONS := lane_ingress ctx_bank
LEVELS := $(PARTITIONS) sas_rx
CORNERS := SS TT FF
BUILD := build
RTL_DIR ?= rtl
export RTL_DIR

YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -exit

# INPUTS BY LEVEL
WRAPPERS := $(RTL_DIR)/sram_sp_256x128.v $(RTL_DIR)/sram_sp_256x64.v $(RTL_DIR)/sram_2p_128x64.v $(RTL_DIR)/clock_gate.v
RTL_ctx_bank := $(RTL_DIR)/ctx_bank.v $(sort $(wildcard $(RTL_DIR)/bank_*.v)) $(WRAPPERS)
RTL_lane_ingress := $(RTL_DIR)/lane_ingress.v $(sort $(wildcard $(RTL_DIR)/ingress_*.v)) $(WRAPPERS)
RTL_sas_rx := $(RTL_DIR)/sas_rx.v $(sort $(wildcard $(RTL_DIR)/top_*.v)) $(WRAPPERS) $(RTL_DIR)/lane_ingress.v $(RTL_DIR)/ctx_bank.v
FLOW_LIB := $(wildcard flow/lib/*.tcl)
# The libraries that each early stage sources, so that a later stage's procedures rerun only later stages
FLOW_LIB_SYNTH := flow/lib/kit.tcl
FLOW_LIB_PLACE := flow/lib/kit.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/reports.tcl
FLOW_LIB_CTS := flow/lib/kit.tcl flow/lib/floorplan.tcl flow/lib/clock.tcl flow/lib/scan.tcl flow/lib/reports.tcl
FLOW_LIB_ROUTE := flow/lib/kit.tcl flow/lib/reports.tcl
FLOW_LIB_FINISH := flow/lib/kit.tcl flow/lib/floorplan.tcl flow/lib/reports.tcl flow/lib/eco.tcl
VIEWS_lane_ingress :=
VIEWS_ctx_bank :=
VIEWS_sas_rx := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef $(BUILD)/$(p)/$(p)_route.lef $(foreach c,$(CORNERS),$(BUILD)/$(p)/$(p)_$(c).lib))

.SECONDEXPANSION:
.SECONDARY:
.PHONY: FORCE ci ci-flow check-floorplan-case model handoff signoff

# A stage reruns when the content of its inputs changes: each stage keeps a hash of its inputs,
# rewritten only when it differs, and make compares the stage's output with that file.
define update_hash
	@mkdir -p $(@D)
	@{ md5sum $(1); echo "RTL_DIR=$(RTL_DIR)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# OpenROAD run with its log; an SDC object that matches nothing stops the run.
define run_openroad
	@echo "$(1) $(2)"
	@start=$$(date +%s); \
	LEVEL=$(2) BUILD_DIR=$(BUILD)/$(2) $(3) $(OPENROAD) $(or $(5),flow/scripts/$(1).tcl) > $(BUILD)/$(2)/$(1)$(4).log 2>&1 \
	  || { tail -30 $(BUILD)/$(2)/$(1)$(4).log; exit 1; }; \
	echo "$(1)$(4) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(2)/times.txt
	@if grep -E '\[WARNING STA-[0-9]+\].*not found' $(BUILD)/$(2)/$(1)$(4).log; then \
	  echo "$(2) $(1): a constraint names an object that does not exist"; exit 1; fi
endef

# SYNTHESIS
$(BUILD)/%/synth.hash: FORCE
	$(call update_hash,$(RTL_$*) flow/scripts/synth.tcl $(FLOW_LIB_SYNTH) flow/$*/setup.tcl)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.hash
	@echo "synth $*"
	@start=$$(date +%s); \
	LEVEL=$* BUILD_DIR=$(BUILD)/$* $(YOSYS) -l $(BUILD)/$*/synth.log -c flow/scripts/synth.tcl > /dev/null \
	  || { tail -20 $(BUILD)/$*/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(BUILD)/$*/times.txt
	@grep -E "cells$$|DFF|ICG" $(BUILD)/$*/synth_stat.txt

# FLOORPLAN
$(BUILD)/%/floorplan.hash: $(BUILD)/%/synth.v $$(VIEWS_$$*) FORCE
	$(call update_hash,$(BUILD)/$*/synth.v $(VIEWS_$*) flow/scripts/floorplan.tcl flow/scripts/partition_grid.tcl $(FLOW_LIB_PLACE) $(addprefix flow/$*/,setup.tcl floorplan.tcl pins.tcl) constraints/$*.func.sdc)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.hash
	$(call run_openroad,floorplan,$*)

# GLOBAL PLACEMENT, SCAN CHAINS AND REPAIR
$(BUILD)/%/place.hash: $(BUILD)/%/floorplan.odb FORCE
	$(call update_hash,$(BUILD)/$*/floorplan.odb $(VIEWS_$*) flow/scripts/place.tcl $(FLOW_LIB_PLACE) $(addprefix flow/$*/,setup.tcl pins.tcl) $(wildcard flow/$*/repeaters.tcl) constraints/$*.func.sdc)

$(BUILD)/%/place.odb: $(BUILD)/%/place.hash
	$(call run_openroad,place,$*)

# CLOCK TREE, PORT BUDGETS AGAINST IT, AND REPAIR AT BOTH CORNERS
$(BUILD)/%/cts.hash: $(BUILD)/%/place.odb FORCE
	$(call update_hash,$(BUILD)/$*/place.odb $(VIEWS_$*) flow/scripts/cts.tcl $(FLOW_LIB_CTS) $(addprefix flow/$*/,setup.tcl clock.tcl) constraints/$*.func.sdc)

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.hash
	$(call run_openroad,cts,$*)

# GLOBAL ROUTE AND REPAIR ON ITS WIRES
# A level may name a stage script of its own: the top routes its clock nets before its signal
# nets (the reason is in its script).
GROUTE_SCRIPT_sas_rx := flow/sas_rx/groute_stage.tcl
groute_script = $(or $(GROUTE_SCRIPT_$(1)),flow/scripts/groute.tcl)

$(BUILD)/%/groute.hash: $(BUILD)/%/cts.odb FORCE
	$(call update_hash,$(BUILD)/$*/cts.odb $(VIEWS_$*) $(call groute_script,$*) $(FLOW_LIB_ROUTE) flow/$*/setup.tcl constraints/$*.func.sdc)

$(BUILD)/%/groute.odb: $(BUILD)/%/groute.hash
	$(call run_openroad,groute,$*,,,$(call groute_script,$*))

# DETAILED ROUTE
$(BUILD)/%/route.hash: $(BUILD)/%/groute.odb FORCE
	$(call update_hash,$(BUILD)/$*/groute.odb flow/scripts/route.tcl $(FLOW_LIB_ROUTE) flow/$*/setup.tcl constraints/$*.func.sdc)

$(BUILD)/%/route.odb: $(BUILD)/%/route.hash
	$(call run_openroad,route,$*)

# FINAL FIXES, FILL, DATABASE AND DEF
$(BUILD)/%/final.hash: $(BUILD)/%/route.odb FORCE
	$(call update_hash,$(BUILD)/$*/route.odb $(VIEWS_$*) flow/scripts/finish.tcl flow/scripts/finish_route.tcl flow/scripts/finish_final.tcl $(FLOW_LIB_FINISH) $(addprefix flow/$*/,setup.tcl eco.tcl) $(wildcard flow/$*/route_fix.tcl) constraints/$*.func.sdc)

# The stage also writes final.def, final.v and final.spef. They are not named as targets: with
# two targets on this rule, make remade the stage when the GDS asked for the DEF, although its
# hash was older than both.
# Three sessions: the repairs; the route of the nets they changed (the reason is in
# flow/lib/eco.tcl); then the level's wire fixes, fill and the final views.
$(BUILD)/%/final.odb: $(BUILD)/%/final.hash
	$(call run_openroad,finish,$*)
	$(call run_openroad,finish_route,$*)
	$(call run_openroad,finish_final,$*)

# GDS
# The technology file's LEF paths count from the DEF's folder, where KLayout resolves them. KLayout
# also reads every LEF beside the DEF, the level's own views among them, and follows a link to
# the DEF's own folder, so a copy of the DEF is streamed from a folder of its own.
# The memories have no layout in the platform, so their cells stay empty.
STDCELL_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STDCELL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MEMORY_LEFS := $(foreach m,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
LEVEL_LEFS_lane_ingress :=
LEVEL_LEFS_ctx_bank :=
LEVEL_LEFS_sas_rx := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef)
LEVEL_GDS_lane_ingress :=
LEVEL_GDS_ctx_bank :=
LEVEL_GDS_sas_rx := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds)

$(BUILD)/%/final.gds: $(BUILD)/%/final.odb $$(LEVEL_GDS_$$*)
	@echo "gds $*"
	@start=$$(date +%s); \
	mkdir -p $(BUILD)/$*/stream && cp $(BUILD)/$*/final.def $(BUILD)/$*/stream/final.def && \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(BUILD)/$*/klayout.lyt --reference-dir $(BUILD)/$*/stream \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(STDCELL_LEFS) $(MEMORY_LEFS) $(LEVEL_LEFS_$*) \
	  > $(BUILD)/$*/gds.log 2>&1 && \
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$* -rd in_def=$(BUILD)/$*/stream/final.def \
	  -rd in_files="$(STDCELL_GDS) $(LEVEL_GDS_$*)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/$*/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/$*/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/gds.log; rm -f $@; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(BUILD)/$*/times.txt
	@grep -E "ERROR|WARNING" $(BUILD)/$*/gds.log || true

$(BUILD)/%/final.png: $(BUILD)/%/final.odb
	LEVEL=$* BUILD_DIR=$(BUILD)/$* STAGE=final xvfb-run -a openroad -no_init -no_splash -gui -exit flow/scripts/image.tcl > $(BUILD)/$*/image_final.log 2>&1

# PARTITION VIEWS
# The views are written from the routed database, timed on its extracted wires. The timing models
# are written from the SDC without its driving cells, one corner a session. The scan enable is
# left free there, so the views carry the arcs of both modes.
# The LEF comes twice: whole, for sign-off and the hand-off, and as the top's routing view
# without the block's M5 obstruction (flow/scripts/abstract.tcl).
$(BUILD)/%/abstract.hash: $(BUILD)/%/final.odb FORCE
	$(call update_hash,$(BUILD)/$*/final.odb $(VIEWS_$*) flow/scripts/abstract.tcl flow/lib/kit.tcl flow/$*/setup.tcl constraints/$*.func.sdc)

$(BUILD)/%/abstract.stamp: $(BUILD)/%/abstract.hash
	@grep -v -e set_driving_cell -e set_case_analysis constraints/$*.func.sdc > $(BUILD)/$*/abstract.sdc
	@for view in lef $(CORNERS); do \
	  echo "abstract $* $$view"; start=$$(date +%s); \
	  LEVEL=$* BUILD_DIR=$(BUILD)/$* VIEW=$$view SOURCE=final $(OPENROAD) flow/scripts/abstract.tcl > $(BUILD)/$*/abstract_$$view.log 2>&1 \
	    || { tail -30 $(BUILD)/$*/abstract_$$view.log; exit 1; }; \
	  echo "abstract_$$view $$(( $$(date +%s) - start )) s" >> $(BUILD)/$*/times.txt; \
	done
	@touch $@

$(foreach p,$(LEVELS),$(eval $(BUILD)/$(p)/$(p).lef $(BUILD)/$(p)/$(p)_route.lef $(foreach c,$(CORNERS),$(BUILD)/$(p)/$(p)_$(c).lib): $(BUILD)/$(p)/abstract.stamp ;))

# EARLY VIEWS
# A partition's views written from its clock-tree database into the same files, so that a top
# can be placed, clocked and routed while the partition is routed (run route-3). The top's stages
# then run with VIEWS_sas_rx= on the command line, so that the final views, written later by
# abstract-LEVEL, do not start the top again; its finish stage reads whichever views stand.
early-views-%: $(BUILD)/%/cts.odb
	@grep -v -e set_driving_cell -e set_case_analysis constraints/$*.func.sdc > $(BUILD)/$*/abstract.sdc
	@for view in lef $(CORNERS); do \
	  echo "early view $* $$view"; \
	  LEVEL=$* BUILD_DIR=$(BUILD)/$* VIEW=$$view SOURCE=cts $(OPENROAD) flow/scripts/abstract.tcl > $(BUILD)/$*/abstract_cts_$$view.log 2>&1 \
	    || { tail -30 $(BUILD)/$*/abstract_cts_$$view.log; exit 1; }; \
	done

# HAND-OFF VIEWS
# GDS, LEF, Liberty at each corner, netlist, SPEF and both modes' SDC of a level, from its
# routed database, gathered in one folder.
handoff-%: $(BUILD)/%/final.gds $(BUILD)/%/abstract.stamp
	@mkdir -p $(BUILD)/handoff/$*
	cp $(BUILD)/$*/final.gds $(BUILD)/handoff/$*/$*.gds
	cp $(BUILD)/$*/$*.lef $(foreach c,$(CORNERS),$(BUILD)/$*/$*_$(c).lib) $(BUILD)/handoff/$*/
	cp $(BUILD)/$*/final.v $(BUILD)/handoff/$*/$*.v
	cp $(BUILD)/$*/final.spef $(BUILD)/handoff/$*/$*.spef
	cp constraints/$*.func.sdc constraints/$*.shift.sdc $(BUILD)/handoff/$*/

handoff: $(foreach l,$(LEVELS),handoff-$(l))
	@$(MAKE) --no-print-directory check-handoff

# TARGETS
synth-%: $(BUILD)/%/synth.v ;
floorplan-%: $(BUILD)/%/floorplan.odb ;
place-%: $(BUILD)/%/place.odb
	@cat $(BUILD)/$*/place_report.txt
abstract-%: $(BUILD)/%/abstract.stamp ;

check-floorplan-%: $(BUILD)/%/place.odb
	LEVEL=$* ODB=$(BUILD)/$*/place.odb REQUIRE_CHAINS=1 $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on the bank of tests/cases, whose pins face the back of a macro.
check-floorplan-case: $(BUILD)/ctx_bank/place.odb
	$(OPENROAD) tests/cases/ctx_bank_pins_face_back.tcl > $(BUILD)/ctx_bank/case_pins_face_back.log 2>&1
	@if LEVEL=ctx_bank ODB=$(BUILD)/ctx_bank/case_pins_face_back.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a bank whose pins face the back of a macro"; exit 1; fi

image-%: $(BUILD)/%/place.odb
	LEVEL=$* BUILD_DIR=$(BUILD)/$* xvfb-run -a openroad -no_init -no_splash -gui -exit flow/scripts/image.tcl > $(BUILD)/$*/image.log 2>&1

cts-%: $(BUILD)/%/cts.odb
	@cat $(BUILD)/$*/cts_report.txt
groute-%: $(BUILD)/%/groute.odb
	@cat $(BUILD)/$*/groute_report.txt
route-%: $(BUILD)/%/route.odb
	@cat $(BUILD)/$*/route_report.txt
finish-%: $(BUILD)/%/final.odb $(BUILD)/%/final.gds $(BUILD)/%/final.png
	@cat $(BUILD)/$*/final_report.txt

ci-flow: place-ctx_bank check-floorplan-ctx_bank

# Every level from its sources to GDS and the hand-off views, then sign-off and the project's
# own checks at every level. It takes hours and runs outside CI.
signoff: handoff
	bash scripts/signoff.sh

# Landing checks as CI runs them
ci:
	bash scripts/ci.sh

# Project checks on built layouts and netlists
-include make/*.mk

# Murphi models, outside CI
model:
	$(MAKE) -C model all
