ODB ?= $(RESULTS)/6_final.odb
VIEWS_OUT ?= build/views
SPEF_DIR ?= build/signoff/txiq/parasitics
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_OPENROAD = openroad -threads 4 -no_init -no_splash -exit
VIEWS_LOGS = $(VIEWS_OUT)/logs
VIEWS_GDS = $(basename $(ODB)).gds
VIEWS_CHAINS ?= $(WORK_HOME)/scan_chains.txt
VIEWS_SPEF = $(foreach corner,$(VIEW_CORNERS),$(SPEF_DIR)/$(corner).spef)
VIEWS_LAYOUT = $(addprefix $(VIEWS_OUT)/,txiq.lef txiq.v txiq_power.v txiq_func.sdc txiq_shift.sdc)
VIEWS_TIMING = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/txiq_$(corner).lib $(VIEWS_OUT)/txiq_$(corner).spef)
VIEWS_BAD = $(VIEWS_OUT)/bad

.PHONY: views views-bad

# hand-off views of the final database, then their pins against the database's terminals
views: $(VIEWS_OUT)/txiq.gds $(VIEWS_OUT)/txiq_scan_chains.txt $(VIEWS_LAYOUT) $(VIEWS_TIMING)
	cmp $(VIEWS_GDS) $(VIEWS_OUT)/txiq.gds
	TXIQ_ODB=$(ODB) TXIQ_VIEWS=$(VIEWS_OUT) TXIQ_CORNERS="$(VIEW_CORNERS)" $(VIEWS_OPENROAD) scripts/views_check.tcl \
		> $(VIEWS_LOGS)/check.log 2>&1 || { grep -v '^\[INFO' $(VIEWS_LOGS)/check.log; exit 1; }
	grep -v '^\[INFO' $(VIEWS_LOGS)/check.log

# inputs
# The views are built again when the path, size or date of an input changes. The database is not a prerequisite,
# so that this target never starts the flow, and a missing input stops it here.
$(VIEWS_OUT)/inputs.txt: FORCE
	@mkdir -p $(VIEWS_LOGS)
	@for file in $(ODB) $(VIEWS_GDS) $(VIEWS_CHAINS); do \
		[ -f $$file ] || { echo "views: $$file is missing"; exit 1; }; \
	done
	@for file in $(VIEWS_SPEF); do \
		[ -f $$file ] || { echo "views: $$file is missing; SPEF_DIR names sign-off's parasitics of $(ODB)"; exit 1; }; \
	done
	@ls -lL --time-style=+%s $(abspath $(ODB) $(VIEWS_GDS) $(VIEWS_CHAINS) $(VIEWS_SPEF)) | awk '{ print $$5, $$6, $$7 }' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(VIEWS_OUT)/txiq.gds: $(VIEWS_OUT)/inputs.txt
	cp $(VIEWS_GDS) $@.partial
	mv $@.partial $@

$(VIEWS_OUT)/txiq_scan_chains.txt: $(VIEWS_OUT)/inputs.txt
	cp $(VIEWS_CHAINS) $@.partial
	mv $@.partial $@

$(VIEWS_OUT)/txiq_%.spef: $(VIEWS_OUT)/inputs.txt
	cp $(SPEF_DIR)/$*.spef $@.partial
	mv $@.partial $@

# abstract, netlists and the constraints of each mode
$(VIEWS_LAYOUT) &: $(VIEWS_OUT)/inputs.txt scripts/write_views.tcl scripts/write_gate_netlist.tcl $(CONSTRAINTS) $(VIEWS)
	rm -rf $(VIEWS_OUT)/layout.partial
	mkdir -p $(VIEWS_OUT)/layout.partial
	TXIQ_ODB=$(ODB) TXIQ_VIEWS=$(VIEWS_OUT)/layout.partial WORK_HOME=$(WORK_HOME) $(VIEWS_OPENROAD) scripts/write_views.tcl \
		> $(VIEWS_LOGS)/layout.log 2>&1 || { tail -20 $(VIEWS_LOGS)/layout.log; exit 1; }
	if grep -E '^\[(WARNING|ERROR)' $(VIEWS_LOGS)/layout.log; then echo "views: the layout session warned"; exit 1; fi
	grep '^constraints' $(VIEWS_LOGS)/layout.log
	mv $(VIEWS_OUT)/layout.partial/* $(VIEWS_OUT)/
	rmdir $(VIEWS_OUT)/layout.partial

# timing model of one corner, in a session of its own
$(VIEWS_OUT)/txiq_%.lib: $(VIEWS_OUT)/inputs.txt scripts/views_liberty.tcl $(CONSTRAINTS) $(VIEWS)
	TXIQ_ODB=$(ODB) TXIQ_CORNER=$* TXIQ_SPEF=$(SPEF_DIR)/$*.spef TXIQ_LIBERTY=$@.partial WORK_HOME=$(WORK_HOME) \
		$(VIEWS_OPENROAD) scripts/views_liberty.tcl > $(VIEWS_LOGS)/liberty_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_LOGS)/liberty_$*.log; exit 1; }
	unmatched=$$(grep -E '^\[(WARNING|ERROR)' $(VIEWS_LOGS)/liberty_$*.log | grep -cF '.spef' || true); \
	if [ $$unmatched -gt 0 ]; then \
		echo "views: $(SPEF_DIR)/$*.spef does not match $(ODB), $$unmatched warnings in $(VIEWS_LOGS)/liberty_$*.log"; \
		rm -f $@.partial; exit 1; \
	fi
	grep -E '^(mean arrival|Found)' $(VIEWS_LOGS)/liberty_$*.log
	mv $@.partial $@

# the check must reject an abstract with one pin on the wrong side and one on the wrong layer, models in the wrong
# order of corners and a scan chain list one register short
# The moved pin's place is fixed in the case file, so on a die wider than run U's it lies inside the outline.
views-bad: $(VIEWS_OUT)/txiq_scan_chains.txt $(VIEWS_LAYOUT) $(VIEWS_TIMING)
	mkdir -p $(VIEWS_BAD)
	sed '2d' $(VIEWS_OUT)/txiq_scan_chains.txt > $(VIEWS_BAD)/txiq_scan_chains.txt
	awk 'FNR == NR { if ($$1 == "PIN") name = $$2; if (name != "") block[name] = block[name] $$0 "\n"; \
			if ($$1 == "END" && $$2 == name) name = ""; next } \
		$$1 == "PIN" && ($$2 in block) { skip = $$2; printf "%s", block[skip]; next } \
		skip != "" { if ($$1 == "END" && $$2 == skip) skip = ""; next } \
		{ print }' tests/cases/views/moved_pins.lef $(VIEWS_OUT)/txiq.lef > $(VIEWS_BAD)/txiq.lef
	if TXIQ_ODB=$(ODB) TXIQ_VIEWS=$(VIEWS_OUT) TXIQ_LEF=$(VIEWS_BAD)/txiq.lef TXIQ_CHAINS=$(VIEWS_BAD)/txiq_scan_chains.txt \
		TXIQ_CORNERS="ff_n40C_1v95 ss_100C_1v60" $(VIEWS_OPENROAD) scripts/views_check.tcl > $(VIEWS_BAD)/check.log 2>&1; then \
		echo "views_check.tcl accepted moved pins, swapped corners and a short chain"; exit 1; \
	fi
	grep -qE '^FAIL lef: tx_in_valid on met3 (E|inside), database met3 W$$' $(VIEWS_BAD)/check.log
	grep -q '^FAIL lef: orx_in_valid on met3 S, database met2 S$$' $(VIEWS_BAD)/check.log
	grep -q '^FAIL liberty: [0-9]* of [0-9]* clock-to-output tables at ss_100C_1v60 are not below ff_n40C_1v95' \
		$(VIEWS_BAD)/check.log
	length=$$(awk '$$1 == "chain" && $$2 == 0 { print $$4 }' $(VIEWS_OUT)/txiq_scan_chains.txt); \
		grep -q "^FAIL chains: chain 0 lists $$((length - 1)) registers, its header $$length\$$" $(VIEWS_BAD)/check.log
	! grep '^FAIL' $(VIEWS_BAD)/check.log | grep -v -e '^FAIL lef: tx_in_valid ' -e '^FAIL lef: orx_in_valid ' \
		-e ' are not below ' -e '^FAIL chains: chain 0 lists '
	grep '^FAIL' $(VIEWS_BAD)/check.log
