# functional ECO of the stop controller on release 1.2's frozen design, built by make signoff-eco at commit 7bdee92
# Its RTL change is part of rtl/ since commit 7f8e855, so the Makefile no longer includes this file. At 7bdee92 the
# ECO patches a copy of the RTL and the bench, synthesizes the patched RTL for the equivalence check, edits the
# frozen routed database by script and has a sign-off configuration of its own (signoff/txiq_eco.toml).
ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_RESULTS = $(WORK_HOME)/results/sky130hd/txiq/eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco
ECO_PATCHES = eco/monitor_rtl.patch eco/monitor_bench.patch
ECO_SIGNOFF = signoff run signoff/txiq_eco.toml

.PHONY: eco-src eco-bench eco-synth eco-layout signoff-eco

# the patched copy of the RTL and the bench, and the design description that points at it
eco-src: $(ECO)/design.json
$(ECO)/design.json: $(sort $(wildcard rtl/*.sv) $(wildcard tb/*)) $(ECO_PATCHES) eco/design.py design.json
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch --no-backup-if-mismatch -s -d $(ECO_SRC) -p1 < $$patch; done
	python3 eco/design.py design.json $(ECO_SRC) $@

# sign-off's bench at RTL on the patched copy
eco-bench: $(ECO)/design.json
	$(ECO_SIGNOFF) --only lock,design,bench --out build/signoff/eco_bench

# the patched RTL, synthesized as the frozen design was, for the equivalence check
$(eval $(call stamp,eco_synth,$(ECO_PATCHES) $(sort $(wildcard rtl/*.sv)) $(CONSTRAINTS) flow/config.mk,))
eco-synth: $(ECO_RESULTS)/1_2_yosys.v
$(ECO_RESULTS)/1_2_yosys.v: $(VIEWS) $(ECO)/design.json $(STAMPS)/eco_synth.sha
	$(ECO_ORFS) RTL_DIR=$(abspath $(ECO_SRC)/rtl) clean_synth
	$(ECO_ORFS) RTL_DIR=$(abspath $(ECO_SRC)/rtl) synth

# the layout: the ECO script on the frozen 6_final.odb, antennas in a session of their own, then the flow's final
# report and GDS
$(eval $(call stamp,eco_layout,eco/monitor.tcl flow/eco_route.tcl flow/eco_antennas.tcl,))
eco-layout: $(ECO_RESULTS)/6_final.odb
$(ECO_RESULTS)/6_final.odb: $(RESULTS)/6_final.odb $(STAMPS)/eco_layout.sha
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_frozen.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/monitor.tcl RUN_LOG_NAME_STEM=6_0_monitor
	TXIQ_ANTENNA_DB=6_0_monitor.odb $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_antennas.tcl \
		RUN_LOG_NAME_STEM=6_0_monitor_antennas
	cp $(ECO_RESULTS)/6_0_monitor.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds

# the ECO's whole sign-off, the project's scan shift and four-state checks on its netlist, and its hand-off views
# in build/eco/views; the clock tree is frozen, so the clock-skew figures of the frozen design stand
signoff-eco: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/1_2_yosys.v
	status=0; \
	$(ECO_SIGNOFF) --out build/signoff/txiq_eco || status=1; \
	$(MAKE) --no-print-directory -k scan-shift four-state ODB=$(ECO_RESULTS)/6_final.odb GATES=$(ECO)/gates \
		|| status=1; \
	$(MAKE) --no-print-directory views ODB=$(ECO_RESULTS)/6_final.odb VIEWS_OUT=$(ECO)/views \
		SPEF_DIR=build/signoff/txiq_eco/parasitics || status=1; \
	exit $$status
