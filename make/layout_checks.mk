LAYOUT_DIR := $(BUILD)/checks/layout
LAYOUT_LEVELS := lane_ingress ctx_bank sas_rx

# DATABASES
# Each level is checked on its final database and parasitics unless told otherwise, e.g.
# make check-layout-ctx_bank LAYOUT_ODB_ctx_bank=build/ctx_bank/cts.odb
$(foreach level,$(LAYOUT_LEVELS),$(eval LAYOUT_ODB_$(level) ?= $(BUILD)/$(level)/final.odb))
$(foreach level,$(LAYOUT_LEVELS),$(eval LAYOUT_SPEF_$(level) ?= $(BUILD)/$(level)/final.spef))

# Sources of the bad inputs: a partition with its clock tree, the routed top and the placed top
LAYOUT_CASE_LEVEL ?= ctx_bank
LAYOUT_CASE_PARTITION_ODB ?= $(BUILD)/$(LAYOUT_CASE_LEVEL)/final.odb
LAYOUT_CASE_TOP_ODB ?= $(BUILD)/sas_rx/final.odb
LAYOUT_CASE_UNROUTED_ODB ?= $(BUILD)/sas_rx/place.odb

.PHONY: $(addprefix check-layout-,$(LAYOUT_LEVELS)) check-layout-case

# LEVEL CHECKS
# The database is copied first, since the flow may rewrite it while the check reads it.
# The top reads each partition's clock arrival from its own check, so the partitions go first.
$(addprefix check-layout-,$(LAYOUT_LEVELS)): check-layout-%:
	@mkdir -p $(LAYOUT_DIR)/$*
	@test -f $(LAYOUT_ODB_$*) || { echo "check-layout-$*: no database $(LAYOUT_ODB_$*)"; exit 1; }
	@cp $(LAYOUT_ODB_$*) $(LAYOUT_DIR)/$*/check.odb
	@echo "check_layout $* on $(LAYOUT_ODB_$*)"
	@LEVEL=$* ODB=$(LAYOUT_DIR)/$*/check.odb SPEF=$(LAYOUT_SPEF_$*) OUT=$(LAYOUT_DIR)/$* \
	  $(OPENROAD) scripts/check_layout.tcl > $(LAYOUT_DIR)/$*/check.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|INFO|NOTE) |failed$$|^Error' $(LAYOUT_DIR)/$*/check.log | tee $(LAYOUT_DIR)/$*/report.txt; \
	rm -f $(LAYOUT_DIR)/$*/check.odb; \
	exit $$status

# BAD INPUTS
# Each case edits a copy of a database and must fail the check on the line named here, so that a
# check that fails for another reason, a missing file among them, does not count.
# Arguments: case, level, source database, checks to run, the failing line's pattern
define layout_case
	@mkdir -p $(LAYOUT_DIR)/case
	@test -f $(3) || { echo "layout case $(1): no source database $(3)"; exit 1; }
	@cp $(3) $(LAYOUT_DIR)/case/$(1).source.odb
	@echo "layout case $(1)"
	@CASE_SOURCE=$(LAYOUT_DIR)/case/$(1).source.odb CASE_ODB=$(LAYOUT_DIR)/case/$(1).odb \
	  $(OPENROAD) tests/cases/layout_$(1).tcl > $(LAYOUT_DIR)/case/$(1).build.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/case/$(1).build.log; exit 1; }
	@rm -f $(LAYOUT_DIR)/case/$(1).source.odb
	@if CHECKS="$(4)" LEVEL=$(2) ODB=$(LAYOUT_DIR)/case/$(1).odb \
	  $(OPENROAD) scripts/check_layout.tcl > $(LAYOUT_DIR)/case/$(1).log 2>&1; then \
	  echo "check_layout passed the $(1) case"; exit 1; fi
	@grep -E '^FAIL  $(5)' $(LAYOUT_DIR)/case/$(1).log \
	  || { echo "check_layout failed the $(1) case, but not on '$(5)'"; tail -20 $(LAYOUT_DIR)/case/$(1).log; exit 1; }
	@rm -f $(LAYOUT_DIR)/case/$(1).odb
endef

check-layout-case:
	$(call layout_case,core_cut,$(LAYOUT_CASE_LEVEL),$(LAYOUT_CASE_PARTITION_ODB),utilization,utilization )
	$(call layout_case,slvt_swap,$(LAYOUT_CASE_LEVEL),$(LAYOUT_CASE_PARTITION_ODB),slvt,SLVT share )
	$(call layout_case,slow_clock_leaf,$(LAYOUT_CASE_LEVEL),$(LAYOUT_CASE_PARTITION_ODB),clock,clk at SS: )
	$(call layout_case,reserved_track,sas_rx,$(LAYOUT_CASE_TOP_ODB),tracks,[1-9][0-9]* of [0-9]+ signal shapes on M7 and its V6 and V7 cuts touch a reserved M7 track .*reserved_track_case M7 wire.*reserved_track_case V6 via)
	@grep -E '^FAIL  [1-9][0-9]* of [0-9]+ supply shapes on M7 and its V6 and V7 cuts touch a reserved M7 track.*VSS M7 wire' $(LAYOUT_DIR)/case/reserved_track.log \
	  || { echo "check_layout passed the VSS strap of the reserved_track case"; exit 1; }
	$(call layout_case,bus_overload,sas_rx,$(LAYOUT_CASE_TOP_ODB),bus,u_bank3 +M6 demand )
	$(call layout_case,pin_band,sas_rx,$(LAYOUT_CASE_TOP_ODB),band,[1-9][0-9]* of [0-9]+ top signal shapes below M6 inside a partition lie away from the pin band of their own net)
	@grep -E '^INFO  away from the pin band: pin_band_case in u_bank1, ' $(LAYOUT_DIR)/case/pin_band.log \
	  || { echo "check_layout did not name the wire of the pin_band case"; exit 1; }
	$(call layout_case,channel_fill,sas_rx,$(LAYOUT_CASE_TOP_ODB),regions,channel 2: standard cells )
	@mkdir -p $(LAYOUT_DIR)/case
	@test -f $(LAYOUT_CASE_UNROUTED_ODB) || { echo "layout case unrouted: no source database $(LAYOUT_CASE_UNROUTED_ODB)"; exit 1; }
	@cp $(LAYOUT_CASE_UNROUTED_ODB) $(LAYOUT_DIR)/case/unrouted.odb
	@echo "layout case unrouted"
	@if CHECKS="tracks bus band" LEVEL=sas_rx ODB=$(LAYOUT_DIR)/case/unrouted.odb \
	  $(OPENROAD) scripts/check_layout.tcl > $(LAYOUT_DIR)/case/unrouted.log 2>&1; then \
	  echo "check_layout passed a top without routing"; exit 1; fi
	@grep -E '^FAIL  the database has no routed signal wire' $(LAYOUT_DIR)/case/unrouted.log \
	  || { echo "check_layout failed the unrouted top, but not for its missing wires"; exit 1; }
	@rm -f $(LAYOUT_DIR)/case/unrouted.odb
	@echo "check_layout failed every bad input as it must"
