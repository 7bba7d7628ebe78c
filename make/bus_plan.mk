BUS_DIR ?= $(BUILD)/checks/buses
BUS_CORNER ?= SS
BUS_THREADS ?= 2
BUS_TIMEOUT ?= 1800
BUS_RUN ?= $(BUILD)
BUS_LIST ?= scripts/measure_buses.buses

# LAYOUT, VIEWS AND CLOCK ARRIVALS
# The routed top, each partition's routing view and Liberty, and each partition's clock insertion
# from its own layout check, e.g. for a frozen run:
# make measure-buses BUILD=/path/to/run BUS_DIR=scratch/buses BUS_RUN=route-3
BUS_DEF ?= $(BUILD)/sas_rx/final.def
BUS_NETLIST ?= $(BUILD)/sas_rx/final.v
BUS_SPEF ?= $(BUILD)/sas_rx/final.spef
BUS_LEFS = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_route.lef)
BUS_LIBS = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_$(BUS_CORNER).lib)
BUS_KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: bus-arrivals measure-buses check-buses-case

measure_buses = python3 scripts/measure_buses.py --corner $(BUS_CORNER) --run $(BUS_RUN) \
  --tech-lef $(word 1,$(BUS_KIT_LEFS)) --lef $(wordlist 2,4,$(BUS_KIT_LEFS)) $(BUS_LEFS) \
  --sdc $(foreach p,$(PARTITIONS),$(p)=constraints/$(p).func.sdc) \
  --insertion $(foreach p,$(PARTITIONS),$(p)=$(BUILD)/checks/layout/$(p)/clock_arrival.txt) \
  --plan doc/bus_plan.rst --arrivals $(BUS_DIR)/arrivals.txt

# ARRIVALS AT THE PARTITION PINS
# One sta session in func mode at the slow corner, on the top's extracted wires and the
# partitions' Liberty views. The views are not prerequisites, since their own rules would
# rebuild the partitions; the session fails on a missing one.
bus-arrivals:
	@mkdir -p $(BUS_DIR)
	@rm -f $(BUS_DIR)/arrivals.txt
	@echo "bus arrivals on $(BUS_NETLIST)"
	@BUS_CORNER=$(BUS_CORNER) BUS_DIR=$(BUS_DIR) BUS_NETLIST=$(BUS_NETLIST) BUS_SPEF=$(BUS_SPEF) \
	  BUS_SDC=constraints/sas_rx.func.sdc BUS_PARTITION_LIBS="$(BUS_LIBS)" \
	  timeout $(BUS_TIMEOUT) sta -no_init -no_splash -threads $(BUS_THREADS) -exit scripts/measure_buses.tcl \
	  > $(BUS_DIR)/arrivals.log 2>&1 || { tail -20 $(BUS_DIR)/arrivals.log; exit 1; }
	@test -s $(BUS_DIR)/arrivals.txt || { echo "FAIL  sta wrote no arrivals"; tail -20 $(BUS_DIR)/arrivals.log; exit 1; }

# MEASURED BUSES
measure-buses: bus-arrivals
	@$(measure_buses) --def $(BUS_DEF) --buses $(BUS_LIST) --out $(BUS_DIR)/buses.txt

# BAD INPUTS
# Each must fail on the line named here, so that a failure for another reason does not count.
# Arguments: case, arguments that replace the good ones, the failing line's pattern
define bus_case
	@echo "bus case $(1)"
	@if $(measure_buses) $(2) --out $(BUS_DIR)/case_$(1).txt > $(BUS_DIR)/case_$(1).log 2>&1; then \
	  echo "measure_buses passed the $(1) case"; exit 1; fi
	@grep -E '^FAIL  $(3)' $(BUS_DIR)/case_$(1).log \
	  || { echo "measure_buses failed the $(1) case, but not on '$(3)'"; tail -5 $(BUS_DIR)/case_$(1).log; exit 1; }
endef

check-buses-case: bus-arrivals
	$(call bus_case,missing_def,--def $(BUS_DIR)/no_such.def --buses $(BUS_LIST),no input .*no_such.def)
	$(call bus_case,unknown_port,--def $(BUS_DEF) --buses tests/cases/bus_unknown_port.buses,bus bank_parity u_bank3: xb_parity\* matches no net)
	$(call bus_case,unparsed_route,--def tests/cases/bus_unparsed_route.def --buses $(BUS_LIST),line 1[0-9]: unparsed .VIA67X. in the route of net)
	@echo "measure_buses failed every bad input as it must"

# BUS PLAN TABLES
# The bus plan's measured section includes doc/bus_measured.inc, which scripts/bus_tables.py
# writes from a measurement's report; the report is kept in runs/buses_measured.txt beside it.
# make bus-tables takes the report of the last make measure-buses.
.PHONY: bus-tables check-bus-tables
bus-tables:
	python3 scripts/bus_tables.py --report $(BUS_DIR)/buses.txt --out doc/bus_measured.inc
	cp $(BUS_DIR)/buses.txt runs/buses_measured.txt

# The committed tables must be what the script writes from the committed report, and the script
# must stop on a report cut off before its totals and on a row that does not parse.
check-bus-tables:
	@mkdir -p $(BUILD)/checks/bus_tables
	python3 scripts/bus_tables.py --report runs/buses_measured.txt --out $(BUILD)/checks/bus_tables/bus_measured.inc
	cmp $(BUILD)/checks/bus_tables/bus_measured.inc doc/bus_measured.inc
	@head -n 40 runs/buses_measured.txt > $(BUILD)/checks/bus_tables/cut.txt
	@if python3 scripts/bus_tables.py --report $(BUILD)/checks/bus_tables/cut.txt --out $(BUILD)/checks/bus_tables/cut.rst \
	  2> $(BUILD)/checks/bus_tables/cut.log; then echo "bus_tables passed a report cut off at line 40"; exit 1; fi
	@grep -q 'has no totals line' $(BUILD)/checks/bus_tables/cut.log \
	  || { echo "bus_tables failed the cut report, but not on its totals"; cat $(BUILD)/checks/bus_tables/cut.log; exit 1; }
	@sed -E '0,/^(lane_data +u_ingress +[0-9]+ +out +)[0-9]+/s//\1x/' runs/buses_measured.txt > $(BUILD)/checks/bus_tables/bad.txt
	@if python3 scripts/bus_tables.py --report $(BUILD)/checks/bus_tables/bad.txt --out $(BUILD)/checks/bus_tables/bad.rst \
	  2> $(BUILD)/checks/bus_tables/bad.log; then echo "bus_tables passed an unparsed bus row"; exit 1; fi
	@grep -q 'does not parse as a bus row' $(BUILD)/checks/bus_tables/bad.log \
	  || { echo "bus_tables failed the bad row, but not on it"; cat $(BUILD)/checks/bus_tables/bad.log; exit 1; }
	@echo "bus_tables: the committed tables match their report, and both bad reports were refused"
