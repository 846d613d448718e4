# Hold cells by class and power-virus power by group, the baseline of the hold and power recovery
BUILD ?= build
THREADS ?= 4
PYTHON ?= python3

# hold-fixing cells of a database by the class of their end pins; HOLD_MAX fails a larger count
HOLD_DB ?= $(FLOW_RESULTS)/final.odb
HOLD_MAX ?=

# Release 1.2's bound on hold cells: half of release 1.1's 5,248 (run hold-1).
HOLD_MAX_RELEASE = 2624

.PHONY: hold-count power-groups

hold-count:
	$(OPENROAD) -python -no_init -exit scripts/hold_cells.py $(HOLD_DB) $(if $(HOLD_MAX),--max $(HOLD_MAX))

# Power at SS by group of cells. The bench writes no activity file, so its power-virus run is
# made again here on the database's netlist (scripts/power_virus.sh), with the workload, window
# and SRAM power that the locked limits give sign-off.
POWER_RESULTS ?= $(FLOW_RESULTS)
POWER_DB ?= $(POWER_RESULTS)/final.odb
POWER_SPEF ?= $(POWER_RESULTS)/vesoul_rf.spef
POWER_NETLIST ?= $(POWER_RESULTS)/vesoul_rf.v
POWER_BENCH ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
POWER_PERIOD_NS = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
POWER_LIMITS = signoff/vesoul_rf.limits.toml
power_limit = $(shell $(PYTHON) -c 'import tomllib; print(tomllib.load(open("$(POWER_LIMITS)", "rb"))["power"]$(1))')
POWER_BUILD = $(BUILD)/power

power-groups:
	@test -n "$(POWER_BENCH)" || { echo "power groups FAIL: no bench files in design.json"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) POWER_PERIOD_NS=$(POWER_PERIOD_NS) \
		POWER_RUN='+$(call power_limit,["workload"])' \
		POWER_FROM_FIGURE=$(call power_limit,["from_ns"]) POWER_TO_FIGURE=$(call power_limit,["to_ns"]) \
		bash scripts/power_virus.sh $(POWER_NETLIST) $(POWER_BUILD) $(POWER_BENCH)
	POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_BUILD)/virus.vcd \
		POWER_VCD_SCOPE=vesoul_rf_power_replay/dut \
		POWER_FROM_NS=$$(cut -d' ' -f1 $(POWER_BUILD)/window.txt) POWER_TO_NS=$$(cut -d' ' -f2 $(POWER_BUILD)/window.txt) \
		POWER_MACRO_MW=$(call power_limit,["macro_mw"]["fakeram7_256x256"]) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(OPENROAD) -no_init -exit -threads $(THREADS) scripts/power_groups.tcl > $(POWER_BUILD)/power_groups.log 2>&1; \
		status=$$?; sed -n '/^pins with simulated activity/,$$p' $(POWER_BUILD)/power_groups.log; \
		grep '^power groups FAIL' $(POWER_BUILD)/power_groups.log; \
		test $$status -eq 0 && grep -q '^power: ' $(POWER_BUILD)/power_groups.log
