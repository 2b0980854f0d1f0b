SHELL = bash
.SHELLFLAGS = -eo pipefail -c

FLOW_BUILD ?= build/flow
TXIQ_CI ?= 0
RTL_DIR ?= rtl
WORK_HOME = $(abspath $(FLOW_BUILD))
RESULTS = $(WORK_HOME)/results/sky130hd/txiq/base
LOGS = $(WORK_HOME)/logs/sky130hd/txiq/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) RTL_DIR=$(abspath $(RTL_DIR)) TXIQ_CI=$(TXIQ_CI)
OPENROAD = openroad -threads 8 -no_init -no_splash -exit
OPENROAD_PYTHON = openroad -threads 8 -no_init -no_splash -exit -python

SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
VIEWS = $(foreach name,$(SRAMS),$(WORK_HOME)/views/$(name).lef $(WORK_HOME)/views/$(name)_TT_1p8V_25C.lib)
CONSTRAINTS = $(wildcard constraints/*.sdc) flow/flow.sdc

.PHONY: all synth floorplan global_place place cts route eco_clock eco final flow-ci flow-checks check-floorplan check-floorplan-bad
.PHONY: model bench signoff test

all: final

# run-time views of the SRAMs
# The Liberty copy drops the 0.04 ns pin slew limit, which stops repair at the slow corner; the SDC limits those pins.
$(WORK_HOME)/views/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# The LEF copy gives every input a gate area, so that the flow protects the nets into the macros from antennas.
$(WORK_HOME)/views/%.lef: $(SRAM_DIR)/lef/%.lef
	mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# content stamps
# A stage reruns when the content of its inputs changes, not their dates: a fresh checkout beside an earlier
# build keeps that build. Each stamp file is rewritten only when the hash of its inputs differs.
STAMPS = $(WORK_HOME)/stamps
define stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@{ echo "$(3)"; cat $(2); } | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef
$(eval $(call stamp,synth,$(sort $(wildcard $(RTL_DIR)/*.sv)) $(CONSTRAINTS) flow/config.mk,))
$(eval $(call stamp,floorplan,flow/size_core.py flow/floorplan.tcl flow/scan_swap.tcl flow/macro_check.tcl \
	flow/tapcell.tcl flow/pdn.tcl flow/pdn_pins.tcl,))
$(eval $(call stamp,global_place,flow/scan_stitch.tcl,TXIQ_CI=$(TXIQ_CI)))
$(eval $(call stamp,place,flow/tie_padding.tcl,))
$(eval $(call stamp,cts,flow/clock_roots.tcl flow/clock_balance.tcl flow/clock_slew.tcl flow/post_cts.tcl,))
$(eval $(call stamp,route,flow/pre_global_route.tcl flow/macro_pin_buffers.tcl flow/post_global_route.tcl flow/fastroute.tcl,))

.PHONY: FORCE
FORCE:

# stages
$(RESULTS)/1_synth.odb: $(VIEWS) $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(OPENROAD_PYTHON) flow/size_core.py $(RESULTS)/1_synth.odb $(WORK_HOME)/floorplan.mk
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/global_place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(STAMPS)/place.sha
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS) do-cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(ORFS) do-route

# clock round on the router's 5_3_fillcell.odb, written as 5_4_clock.odb: up to three rounds, each on the one before,
# until every domain is within the round's acceptance bounds, and a fourth pass that only measures the third round's
# result. A round's moves are predictions that the next measurement can refute (a round of run AA moved 73 sinks
# for a predicted clk_core skew of 0.29 ns and measured 1.12 ns), so the database kept is the measured one whose
# worst func-mode excess over the insertion and skew limits is least.
CLOCK_ROUND_SCORE = awk '/^clock eco: round [0-9]+, func / && match($$0, /to [0-9.]+ ns, skew [0-9.]+/) { \
	split(substr($$0, RSTART, RLENGTH), field, " "); over = field[2] - 3.5; skew = field[5] - 0.6; \
	if (skew > over) over = skew; if (over > worst) worst = over } END { printf "%.3f\n", worst }' worst=-99
$(eval $(call stamp,eco_clock,flow/eco_clock.tcl flow/eco_clock_parasitics.tcl flow/eco_route.tcl scripts/kit_extraction.tcl,keep the best measured round))
$(RESULTS)/5_4_clock.odb: $(RESULTS)/5_route.odb $(STAMPS)/eco_clock.sha
	cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_4_clock_next.odb
	rm -f $(RESULTS)/5_4_clock_best.odb
	best=""; \
	for round in 1 2 3 4; do \
		mv $(RESULTS)/5_4_clock_next.odb $(RESULTS)/5_4_clock_input.odb; \
		cp $(RESULTS)/5_4_clock_input.odb $(RESULTS)/5_4_clock.odb; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock_parasitics.tcl RUN_LOG_NAME_STEM=5_4_clock_parasitics_$$round; \
		measure=$$([ $$round = 4 ] && echo 1 || echo 0); \
		TXIQ_CLOCK_ROUND=$$round TXIQ_CLOCK_MEASURE=$$measure $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl \
			RUN_LOG_NAME_STEM=5_4_clock_$$round; \
		test -f $(RESULTS)/5_4_clock_next.odb; \
		score=$$($(CLOCK_ROUND_SCORE) $(LOGS)/5_4_clock_$$round.log); \
		test -n "$$score"; \
		echo "clock round $$round: measured worst func excess $$score ns"; \
		if [ -z "$$best" ] || awk "BEGIN { exit !($$score < $$best) }"; then \
			best=$$score; cp $(RESULTS)/5_4_clock_input.odb $(RESULTS)/5_4_clock_best.odb; \
			echo "clock round $$round: best so far"; \
		fi; \
		if grep -q '^clock eco: .*passes through' $(LOGS)/5_4_clock_$$round.log; then break; fi; \
	done; \
	echo "clock round: kept the database with a worst func excess of $$best ns"
	mv $(RESULTS)/5_4_clock_best.odb $(RESULTS)/5_4_clock.odb
	rm -f $(RESULTS)/5_4_clock_input.odb $(RESULTS)/5_4_clock_next.odb

# ECO round on the clock round's 5_4_clock.odb, written as 5_4_eco.odb
$(eval $(call stamp,eco,flow/eco.tcl flow/eco_parasitics.tcl flow/eco_route.tcl flow/eco_antennas.tcl,))
$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_4_clock.odb $(STAMPS)/eco.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_parasitics.tcl RUN_LOG_NAME_STEM=5_4_eco_parasitics
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	TXIQ_ANTENNA_DB=5_4_eco.odb $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_antennas.tcl RUN_LOG_NAME_STEM=5_4_eco_antennas

# the final report and GDS from the ECO round's database, which is the router's database unchanged when the round
# finds nothing to mend; with USE_FILL unset the flow's fill step is only a copy
$(RESULTS)/6_final.odb: $(RESULTS)/5_4_eco.odb
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report
	$(ORFS) do-gds

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
global_place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
eco_clock: $(RESULTS)/5_4_clock.odb
eco: $(RESULTS)/5_4_eco.odb

# continuous integration: synthesis through global placement in a build of its own, then the checks on the placed database
flow-ci:
	$(MAKE) --no-print-directory FLOW_BUILD=build/flow_ci TXIQ_CI=1 global_place flow-checks check-floorplan check-floorplan-bad

flow-checks:
	for mode in func shift; do \
		TXIQ_ODB=$(RESULTS)/3_3_place_gp.odb TXIQ_MODE=$$mode WORK_HOME=$(WORK_HOME) \
			$(OPENROAD) flow/ci_check.tcl 2>&1 | tee $(LOGS)/ci_check_$$mode.log; \
		if grep -E '^(\[)?(Warning|WARNING|Error|ERROR)' $(LOGS)/ci_check_$$mode.log; then \
			echo "ci check: $$mode mode has the warnings or errors above"; exit 1; \
		fi; \
	done

check-floorplan:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(RESULTS)/3_3_place_gp.odb \
		--settings flow/config.mk --chains $(WORK_HOME)/scan_chains.txt

# the check must reject a floorplan excerpt with a mirrored macro
check-floorplan-bad:
	if $(OPENROAD_PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan/mirrored_macro.def \
		--settings flow/config.mk > $(WORK_HOME)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan.py accepted a mirrored macro"; exit 1; \
	fi
	grep -q 'FAIL macro u_obs_ram1: dout1 faces S' $(WORK_HOME)/check_floorplan_bad.log

PYTHON ?= python3
SIGNOFF = signoff run signoff/txiq.toml
CI_PLACED = build/flow_ci/results/sky130hd/txiq/base/3_3_place_gp.odb

.PHONY: unit mutants early ci placed-timing

# reference model: its own checks and the pytest suite
model:
	$(PYTHON) model/txiq_model.py check
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

# unit benches of the lanes, writers, coefficient handshake, wrappers, estimator, aligner and a top-level smoke run
unit:
	mkdir -p build/unit
	for bench in lane writer coef wrappers aligner top estimator:1 estimator:2; do \
		name=$${bench%%:*}; taps=$${bench#*:}; log=build/unit/$${bench/:/_}.log; \
		[ "$$taps" = "$$name" ] && taps=2; \
		IMAGE_TAPS=$$taps sh tests/unit/$$name/run.sh > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		if grep -q "FAIL" $$log || ! grep -q "PASS$$" $$log; then tail -20 $$log; echo "unit $$bench failed"; exit 1; fi; \
		echo "unit $$bench passed"; \
	done

# sign-off's bench and coverage checks at RTL, then its mutants
bench:
	$(SIGNOFF) --only lock,design,bench,coverage --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

# constraints and taps on the database that flow-ci placed
early:
	$(SIGNOFF) --early $(CI_PLACED)

# setup slack at ss on a placed database (FLOW_BUILD selects the build)
placed-timing:
	TXIQ_ODB=$(RESULTS)/3_place.odb TXIQ_SDC=constraints/func.sdc $(OPENROAD) scripts/placed_timing.tcl \
		| tee $(WORK_HOME)/placed_timing_ss.txt

# the whole sign-off on the final database, then the project's own checks; every check runs even when one fails
signoff: final
	status=0; \
	$(SIGNOFF) --out build/signoff/txiq || status=1; \
	$(MAKE) --no-print-directory -k scan-shift scan-shift-bad four-state four-state-bad own-checks views views-bad || status=1; \
	exit $$status

test: ci

# every step runs, and the count comes from their exit codes
CI_STEPS = model unit bench mutants flow-ci early
ci:
	@passed=0; failed=""; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	echo "ci: $$passed of $(words $(CI_STEPS)) steps passed$${failed:+, failed:$$failed}"; \
	test -z "$$failed"
include mk/gates.mk
include mk/own.mk
include mk/views.mk
