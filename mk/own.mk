OWN = build/own
OWN_OPENROAD = openroad -threads 3 -no_init -no_splash -exit
OWN_OPENROAD_PYTHON = openroad -threads 1 -no_init -no_splash -exit -python
OWN_PYTHON = python3
OWN_FINAL = $(RESULTS)/6_final.odb
ODB ?= $(OWN_FINAL)
# SPEF defaults to the final extraction with the final database, and to placement estimates with any other
SPEF ?= $(if $(filter $(OWN_FINAL),$(ODB)),$(RESULTS)/6_final.spef,)
MODE ?= func shift
SKEW_CORNERS = ss_100C_1v60 ff_n40C_1v95

.PHONY: own-checks clock-skew clock-skew-bad utilization utilization-bad idle-power

own-checks: clock-skew clock-skew-bad utilization utilization-bad idle-power

# skew and insertion delay, one session for each mode and corner
clock-skew:
	mkdir -p $(OWN)
	status=0; \
	for mode in $(MODE); do \
		for corner in $(SKEW_CORNERS); do \
			TXIQ_ODB=$(ODB) TXIQ_SPEF=$(SPEF) TXIQ_MODE=$$mode TXIQ_CORNER=$$corner WORK_HOME=$(WORK_HOME) \
				$(OWN_OPENROAD) scripts/clock_skew.tcl > $(OWN)/clock_skew_$${mode}_$$corner.log 2>&1 || status=1; \
			grep -v '^\[' $(OWN)/clock_skew_$${mode}_$$corner.log; \
		done; \
	done; \
	exit $$status

# the check must reject a ring island flip-flop that sits behind four delay buffers
clock-skew-bad:
	mkdir -p $(OWN)
	TXIQ_ODB=$(ODB) TXIQ_BAD_ODB=$(OWN)/clock_skew_bad.odb $(OWN_OPENROAD) tests/cases/clock_skew/detour.tcl \
		> $(OWN)/clock_skew_detour.log 2>&1
	if TXIQ_ODB=$(OWN)/clock_skew_bad.odb TXIQ_SPEF= TXIQ_MODE=func TXIQ_CORNER=ss_100C_1v60 WORK_HOME=$(WORK_HOME) \
		$(OWN_OPENROAD) scripts/clock_skew.tcl > $(OWN)/clock_skew_bad.log 2>&1; then \
		echo "clock_skew.tcl accepted a sink behind a delay chain"; exit 1; \
	fi
	pin=$$(sed -n 's/^detour before //p' $(OWN)/clock_skew_detour.log); \
	grep -A1 '^FAIL func ss_100C_1v60 clk_ring: skew' $(OWN)/clock_skew_bad.log | grep -qF "latest $$pin,"
	@echo "clock-skew-bad: the delayed ring sink was found and failed"

# core, macro and cell areas at the floorplan and on the final database
utilization:
	status=0; \
	$(OWN_OPENROAD_PYTHON) scripts/utilization.py $(RESULTS)/2_floorplan.odb --stage start || status=1; \
	$(OWN_OPENROAD_PYTHON) scripts/utilization.py $(ODB) --stage final || status=1; \
	exit $$status

# the check must reject a square core
utilization-bad:
	mkdir -p $(OWN)
	if $(OWN_OPENROAD_PYTHON) scripts/utilization.py tests/cases/utilization/square_core.def --stage start \
		> $(OWN)/utilization_bad.log 2>&1; then \
		echo "utilization.py accepted a square core"; exit 1; \
	fi
	grep -q '^FAIL aspect: 1.0147:1' $(OWN)/utilization_bad.log
	@echo "utilization-bad: the square core failed"

# activity of the workload and idle runs, from the bench inside a wrapper that writes SAIF
POWER = $(OWN)/power
POWER_BENCH = $(POWER)/obj/Vtxiq_power_tb
POWER_SOURCES = $(shell $(OWN_PYTHON) -c "import json; d = json.load(open('design.json')); \
	print(' '.join(d['files'] + d['bench']['files']))")

$(POWER_BENCH): design.json $(wildcard rtl/*.sv tb/*) tests/power/txiq_power_tb.sv $(wildcard tests/bench_models/*.v)
	mkdir -p $(POWER)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --trace-saif \
		--top-module txiq_power_tb -Mdir $(POWER)/obj -Itb $(POWER_SOURCES) tests/power/txiq_power_tb.sv \
		tests/bench_models/*.v > $(POWER)/build.log 2>&1 || { tail -20 $(POWER)/build.log; exit 1; }

$(POWER)/%.activity: $(POWER_BENCH) tests/power/activity.py
	$(OWN_PYTHON) tests/power/activity.py --run $* --binary $(POWER_BENCH) --out $(POWER)

# standard-cell power of the idle run against the workload, checked at tt and shown at ss
idle-power: $(POWER)/workload.activity $(POWER)/idle.activity
	status=0; \
	for corner in tt_025C_1v80 ss_100C_1v60; do \
		information=$$([ $$corner = tt_025C_1v80 ] && echo 0 || echo 1); \
		TXIQ_ODB=$(ODB) TXIQ_SPEF=$(SPEF) TXIQ_CORNER=$$corner TXIQ_ACTIVITY=$(POWER) TXIQ_INFORMATION=$$information \
			WORK_HOME=$(WORK_HOME) $(OWN_OPENROAD) scripts/idle_power.tcl > $(POWER)/idle_power_$$corner.log 2>&1 \
			|| status=1; \
		grep -E '^(PASS|FAIL|INFO|corner|run |workload|idle|u_)' $(POWER)/idle_power_$$corner.log; \
	done; \
	exit $$status
