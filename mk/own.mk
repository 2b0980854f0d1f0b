OWN = build/own
OWN_OPENROAD = openroad -threads 3 -no_init -no_splash -exit
OWN_OPENROAD_PYTHON = openroad -threads 1 -no_init -no_splash -exit -python
OWN_PYTHON = python3
OWN_FINAL = $(RESULTS)/6_final.odb
ODB ?= $(OWN_FINAL)
# SPEF defaults to the final extraction with the final database, and to placement estimates with any other;
# the skew check reads the kit-rule extraction of each corner for the final database
SPEF ?= $(if $(filter $(OWN_FINAL),$(ODB)),$(RESULTS)/6_final.spef,)
MODE ?= func shift
SKEW_CORNERS = ss_100C_1v60 ff_n40C_1v95

.PHONY: own-checks clock-skew clock-skew-bad utilization utilization-bad idle-power idle-power-bad

own-checks: clock-skew clock-skew-bad utilization utilization-bad idle-power idle-power-bad

# the final database extracted with the kit's rules for each corner, as sign-off extracts it
$(OWN)/final_%.spef: $(OWN_FINAL) scripts/kit_extraction.tcl scripts/extract_final.tcl
	mkdir -p $(OWN)
	TXIQ_ODB=$< TXIQ_CORNER=$* TXIQ_SPEF=$@ $(OWN_OPENROAD) scripts/extract_final.tcl > $(OWN)/extract_$*.log 2>&1

# skew and insertion delay, one session for each mode and corner
FINAL_SPEFS = $(if $(filter $(OWN_FINAL),$(ODB)),$(foreach corner,$(SKEW_CORNERS),$(OWN)/final_$(corner).spef),)
clock-skew: $(FINAL_SPEFS)
	mkdir -p $(OWN)
	status=0; \
	for mode in $(MODE); do \
		for corner in $(SKEW_CORNERS); do \
			spef=$(if $(FINAL_SPEFS),$(OWN)/final_$$corner.spef,$(SPEF)); \
			TXIQ_ODB=$(ODB) TXIQ_SPEF=$$spef TXIQ_MODE=$$mode TXIQ_CORNER=$$corner WORK_HOME=$(WORK_HOME) \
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

# gate netlist of the database, written again when the database changes
POWER = $(OWN)/power
POWER_BENCH = $(POWER)/obj/Vtxiq_power_tb
POWER_BENCH_FILES = $(shell $(OWN_PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
KIT_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

$(POWER)/database.txt: FORCE
	@mkdir -p $(@D)
	@ls -l --time-style=full-iso $(abspath $(ODB)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(POWER)/txiq.v: $(POWER)/database.txt scripts/write_gate_netlist.tcl
	TXIQ_ODB=$(ODB) TXIQ_NETLIST=$@ $(OWN_OPENROAD) scripts/write_gate_netlist.tcl > $(POWER)/netlist.log 2>&1 \
		|| { cat $(POWER)/netlist.log; exit 1; }

# zero-delay simulation of the gate netlist inside the bench, with a wrapper that writes SAIF
# The project's flip-flop and clock-gate models come before the kit's, which they replace.
$(POWER_BENCH): $(POWER)/txiq.v design.json $(wildcard tb/*) tests/power/txiq_power_tb.sv tests/power/kit_flops.v \
		$(wildcard tests/bench_models/*.v)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP --timescale 1ns/1ps \
		--trace-saif --trace-underscore -DFUNCTIONAL -DUNIT_DELAY= --output-split 20000 --output-split-cfuncs 500 \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" --top-module txiq_power_tb -Mdir $(POWER)/obj -Itb \
		tests/power/kit_flops.v tests/bench_models/sky130_fd_sc_hd__sdlclkp_4.v $(KIT_MODELS)/primitives.v \
		$(KIT_MODELS)/sky130_fd_sc_hd.v tests/bench_models/sky130_sram_*.v $(POWER)/txiq.v $(POWER_BENCH_FILES) \
		tests/power/txiq_power_tb.sv > $(POWER)/build.log 2>&1 || { tail -20 $(POWER)/build.log; exit 1; }

# activity of every cell pin in the window of each run
$(POWER)/%.activity: $(POWER_BENCH) tests/power/activity.py
	$(OWN_PYTHON) tests/power/activity.py --run $* --binary $(POWER_BENCH) --out $(POWER)

IDLE_POWER = TXIQ_ODB=$(ODB) TXIQ_SPEF=$(SPEF) WORK_HOME=$(WORK_HOME) $(OWN_OPENROAD) scripts/idle_power.tcl

# standard-cell power of the idle run against the workload, checked at tt and shown at ss
idle-power: $(POWER)/workload.activity $(POWER)/idle.activity
	status=0; \
	for corner in tt_025C_1v80 ss_100C_1v60; do \
		information=$$([ $$corner = tt_025C_1v80 ] && echo 0 || echo 1); \
		TXIQ_CORNER=$$corner TXIQ_INFORMATION=$$information TXIQ_WORKLOAD=$(POWER)/workload.activity \
			TXIQ_IDLE=$(POWER)/idle.activity $(IDLE_POWER) > $(POWER)/idle_power_$$corner.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|INFO|corner|run |workload|idle|  not)' $(POWER)/idle_power_$$corner.log; \
	done; \
	exit $$status

# the check must reject the workload window offered as the idle one, with the carrier on and the estimator busy
idle-power-bad: $(POWER)/workload.activity
	if TXIQ_CORNER=tt_025C_1v80 TXIQ_WORKLOAD=$(POWER)/workload.activity TXIQ_IDLE=$(POWER)/workload.activity \
		$(IDLE_POWER) > $(POWER)/idle_power_bad.log 2>&1; then \
		echo "idle_power.tcl accepted a busy window as idle"; exit 1; \
	fi
	grep -q '^FAIL idle window: .*clk_tx [1-9][0-9]* of .*estimator busy 100.0% of the window$$' $(POWER)/idle_power_bad.log
	grep -q '^FAIL idle-power tt_025C_1v80: idle is 100.0% of the workload' $(POWER)/idle_power_bad.log
	grep '^FAIL' $(POWER)/idle_power_bad.log
	@echo "idle-power-bad: the busy window failed as idle"
