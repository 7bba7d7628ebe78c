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
VIEWS_lane_ingress :=
VIEWS_ctx_bank :=
VIEWS_sas_rx := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef $(foreach c,$(CORNERS),$(BUILD)/$(p)/$(p)_$(c).lib))

.SECONDEXPANSION:
.SECONDARY:
.PHONY: FORCE ci ci-flow check-floorplan-case model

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
	LEVEL=$(2) BUILD_DIR=$(BUILD)/$(2) $(3) $(OPENROAD) flow/scripts/$(1).tcl > $(BUILD)/$(2)/$(1)$(4).log 2>&1 \
	  || { tail -30 $(BUILD)/$(2)/$(1)$(4).log; exit 1; }; \
	echo "$(1)$(4) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(2)/times.txt
	@if grep -E '\[WARNING STA-[0-9]+\].*not found' $(BUILD)/$(2)/$(1)$(4).log; then \
	  echo "$(2) $(1): a constraint names an object that does not exist"; exit 1; fi
endef

# SYNTHESIS
$(BUILD)/%/synth.hash: FORCE
	$(call update_hash,$(RTL_$*) flow/scripts/synth.tcl $(FLOW_LIB) flow/$*/setup.tcl)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.hash
	@echo "synth $*"
	@start=$$(date +%s); \
	LEVEL=$* BUILD_DIR=$(BUILD)/$* $(YOSYS) -l $(BUILD)/$*/synth.log -c flow/scripts/synth.tcl > /dev/null \
	  || { tail -20 $(BUILD)/$*/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(BUILD)/$*/times.txt
	@grep -E "cells$$|DFF|ICG" $(BUILD)/$*/synth_stat.txt

# FLOORPLAN
$(BUILD)/%/floorplan.hash: $(BUILD)/%/synth.v $$(VIEWS_$$*) FORCE
	$(call update_hash,$(BUILD)/$*/synth.v $(VIEWS_$*) flow/scripts/floorplan.tcl flow/scripts/partition_grid.tcl $(FLOW_LIB) $(wildcard flow/$*/*.tcl) constraints/$*.func.sdc)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.hash
	$(call run_openroad,floorplan,$*)

# GLOBAL PLACEMENT, SCAN CHAINS AND REPAIR
$(BUILD)/%/place.hash: $(BUILD)/%/floorplan.odb FORCE
	$(call update_hash,$(BUILD)/$*/floorplan.odb $(VIEWS_$*) flow/scripts/place.tcl $(FLOW_LIB) $(wildcard flow/$*/*.tcl) constraints/$*.func.sdc)

$(BUILD)/%/place.odb: $(BUILD)/%/place.hash
	$(call run_openroad,place,$*)

# PARTITION VIEWS
# The timing models are written from the SDC without its driving cells, one corner a session.
# The scan enable is left free there, so the views carry the arcs of both modes.
$(BUILD)/%/abstract.hash: $(BUILD)/%/place.odb FORCE
	$(call update_hash,$(BUILD)/$*/place.odb flow/scripts/abstract.tcl $(FLOW_LIB) flow/$*/setup.tcl constraints/$*.func.sdc)

$(BUILD)/%/abstract.stamp: $(BUILD)/%/abstract.hash
	@grep -v -e set_driving_cell -e set_case_analysis constraints/$*.func.sdc > $(BUILD)/$*/abstract.sdc
	@for view in lef $(CORNERS); do \
	  echo "abstract $* $$view"; start=$$(date +%s); \
	  LEVEL=$* BUILD_DIR=$(BUILD)/$* VIEW=$$view $(OPENROAD) flow/scripts/abstract.tcl > $(BUILD)/$*/abstract_$$view.log 2>&1 \
	    || { tail -30 $(BUILD)/$*/abstract_$$view.log; exit 1; }; \
	  echo "abstract_$$view $$(( $$(date +%s) - start )) s" >> $(BUILD)/$*/times.txt; \
	done
	@touch $@

$(foreach p,$(PARTITIONS),$(eval $(BUILD)/$(p)/$(p).lef $(foreach c,$(CORNERS),$(BUILD)/$(p)/$(p)_$(c).lib): $(BUILD)/$(p)/abstract.stamp ;))

# TARGETS
synth-%: $(BUILD)/%/synth.v ;
floorplan-%: $(BUILD)/%/floorplan.odb ;
place-%: $(BUILD)/%/place.odb
	@cat $(BUILD)/$*/place_report.txt
abstract-lane_ingress abstract-ctx_bank: abstract-%: $(BUILD)/%/abstract.stamp ;
abstract-sas_rx:
	@echo "abstract-sas_rx: the top is the last level and has no abstract" >&2; exit 1

check-floorplan-%: $(BUILD)/%/place.odb
	LEVEL=$* ODB=$(BUILD)/$*/place.odb REQUIRE_CHAINS=1 $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on the bank of tests/cases, whose pins face the back of a macro.
check-floorplan-case: $(BUILD)/ctx_bank/place.odb
	$(OPENROAD) tests/cases/ctx_bank_pins_face_back.tcl > $(BUILD)/ctx_bank/case_pins_face_back.log 2>&1
	@if LEVEL=ctx_bank ODB=$(BUILD)/ctx_bank/case_pins_face_back.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a bank whose pins face the back of a macro"; exit 1; fi

image-%: $(BUILD)/%/place.odb
	LEVEL=$* BUILD_DIR=$(BUILD)/$* xvfb-run -a openroad -no_init -no_splash -gui -exit flow/scripts/image.tcl > $(BUILD)/$*/image.log 2>&1

cts-% route-% finish-%:
	@echo "$@: this stage is not written yet" >&2; exit 1

ci-flow: place-ctx_bank check-floorplan-ctx_bank

# Landing checks as CI runs them
ci:
	bash scripts/ci.sh

# Murphi models, outside CI
model:
	$(MAKE) -C model all
