TAG_RANGE_DIR := $(BUILD)/tb_tags
TAG_RANGE_SIZES := 256 1024
TAG_RANGE_RUNS := tag_range workload
TAG_RANGE_JOBS ?= 4

# BENCH SOURCES
# The files and macro models of designs/sas_rx.json, as the sign-off bench takes them, with the RTL
# read from RTL_DIR. The clock gate's cell comes from the kit's models.
TAG_RANGE_JSON := designs/sas_rx.json
tag_range_json = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TAG_RANGE_JSON)"))["$(1)"]))')
TAG_RANGE_RTL = $(patsubst rtl/%,$(RTL_DIR)/%,$(call tag_range_json,files))
TAG_RANGE_MODELS = $(wildcard $(patsubst %,models/%.v,$(call tag_range_json,macros)))
TAG_RANGE_CELLS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)
TAG_RANGE_BENCH := tb/sas_rx_model.sv tb/sas_rx_tb.sv
TAG_RANGE_SOURCES = $(TAG_RANGE_MODELS) $(TAG_RANGE_CELLS) $(TAG_RANGE_RTL) $(TAG_RANGE_BENCH)

.PHONY: check-tag-range

# BENCH AT EACH TAG COUNT
$(TAG_RANGE_DIR)/tags_%/sources.hash: FORCE
	@test -n "$(TAG_RANGE_CELLS)" || { echo "no ASAP7 cell models under FLOW_HOME"; exit 1; }
	$(call update_hash,$(TAG_RANGE_SOURCES) tb/sas_rx_tests.svh make/tag_range.mk)

$(TAG_RANGE_DIR)/tags_%/sas_rx_tb: $(TAG_RANGE_DIR)/tags_%/sources.hash
	@echo "bench with TAGS_PER_BANK=$*"
	@verilator --binary --timing -j $(TAG_RANGE_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
	  --output-groups $(TAG_RANGE_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  -DSAS_RX_TAGS_PER_BANK=$* -Itb --top-module sas_rx_tb \
	  --Mdir $(@D)/obj -o $(abspath $@) $(TAG_RANGE_SOURCES) > $(@D)/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(@D)/build.log; exit 1; }

# RUNS
# A run passes when its last line, past the simulator's own report, is BENCH PASS and no line
# says BENCH FAIL or carries a simulator error. Every run goes ahead, and the check fails after
# them if one failed.
check-tag-range: $(foreach size,$(TAG_RANGE_SIZES),$(TAG_RANGE_DIR)/tags_$(size)/sas_rx_tb)
	@failed=0; \
	for size in $(TAG_RANGE_SIZES); do \
	  for run in $(TAG_RANGE_RUNS); do \
	    log=$(TAG_RANGE_DIR)/tags_$$size/$$run.log; \
	    start=$$(date +%s.%N); \
	    $(TAG_RANGE_DIR)/tags_$$size/sas_rx_tb +test=$$run +period_ns=1 > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error" $$log; then \
	      verdict=PASS; \
	    else \
	      verdict=FAIL; failed=1; grep -m 8 -E "^ERROR|%Error|BENCH FAIL" $$log; \
	    fi; \
	    printf "check-tag-range: TAGS_PER_BANK=%s test=%s %s (%.1f s)\n" $$size $$run $$verdict $$seconds; \
	  done; \
	done; \
	exit $$failed

# BAD INPUT
# The case's copy of the bank keeps a tag count of its own (512), so both sizes must fail.
TAG_RANGE_CASE := $(TAG_RANGE_DIR)/case

.PHONY: check-tag-range-case

check-tag-range-case:
	@rm -rf $(TAG_RANGE_CASE) && mkdir -p $(TAG_RANGE_CASE)/rtl
	cp $(RTL_DIR)/*.v $(TAG_RANGE_CASE)/rtl/
	python3 tests/cases/tag_range_bank_default.py $(RTL_DIR)/ctx_bank.v $(TAG_RANGE_CASE)/rtl/ctx_bank.v
	@if $(MAKE) --no-print-directory check-tag-range RTL_DIR=$(TAG_RANGE_CASE)/rtl TAG_RANGE_DIR=$(TAG_RANGE_CASE) \
	    > $(TAG_RANGE_CASE)/check.log 2>&1; then \
	  echo "check-tag-range-case: the bench passed banks that keep their own tag count"; exit 1; fi
	@for size in $(TAG_RANGE_SIZES); do \
	  grep -q "^check-tag-range: TAGS_PER_BANK=$$size test=tag_range FAIL" $(TAG_RANGE_CASE)/check.log \
	    || { echo "check-tag-range-case: no tag_range verdict FAIL at $$size"; tail -20 $(TAG_RANGE_CASE)/check.log; exit 1; }; \
	done
	@echo "check-tag-range-case: tag_range fails at every size on the case"
