ODB ?= $(RESULTS)/6_final.odb
CHAINS ?= $(WORK_HOME)/scan_chains.txt
GATES = build/gates
GATE_PYTHON = python3

.PHONY: scan-shift scan-shift-bad scan-shift-bad-tie scan-shift-bad-skip four-state four-state-bad

# gate netlist
# The path of the database is kept in a file that changes only with it, so that another ODB rewrites the netlist.
$(GATES)/odb_path.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(abspath $(ODB))" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(GATES)/txiq.v: $(ODB) $(GATES)/odb_path.txt scripts/write_gate_netlist.tcl
	TXIQ_ODB=$(ODB) TXIQ_NETLIST=$@ openroad -threads 2 -no_init -no_splash -exit scripts/write_gate_netlist.tcl \
		> $(GATES)/netlist.log 2>&1 || { cat $(GATES)/netlist.log; exit 1; }

# scan shift through every chain
scan-shift: $(GATES)/txiq.v
	if $(GATE_PYTHON) scripts/scan_shift.py --netlist $< --chains $(CHAINS) --work $(GATES)/scan_shift \
		> $(GATES)/scan_shift.log 2>&1; then cat $(GATES)/scan_shift.log; \
	else cat $(GATES)/scan_shift.log; exit 1; fi

# the check must reject a chain cut by a tied scan input and a chain that skips one register
scan-shift-bad: scan-shift-bad-tie scan-shift-bad-skip

scan-shift-bad-tie: $(GATES)/txiq.v
	mkdir -p $(GATES)/scan_tie
	$(GATE_PYTHON) tests/gates/break_netlist.py scan-tie --netlist $< --chains $(CHAINS) --chain 5 \
		--out $(GATES)/scan_tie/txiq_tied.v
	if $(GATE_PYTHON) scripts/scan_shift.py --netlist $(GATES)/scan_tie/txiq_tied.v --chains $(CHAINS) \
		--work $(GATES)/scan_tie > $(GATES)/scan_shift_tie.log 2>&1; then \
		cat $(GATES)/scan_shift_tie.log; echo "scan_shift.py accepted chain 5 with a tied scan input"; exit 1; \
	fi
	grep -q '^FAIL chain 5 (core): scan_out never returns the scan_in pattern' $(GATES)/scan_shift_tie.log
	! grep '^FAIL' $(GATES)/scan_shift_tie.log | grep -v '^FAIL chain 5 '
	rm -f $(GATES)/scan_tie/txiq_tied.v
	grep '^FAIL' $(GATES)/scan_shift_tie.log

scan-shift-bad-skip: $(GATES)/txiq.v
	mkdir -p $(GATES)/scan_skip
	$(GATE_PYTHON) tests/gates/break_netlist.py scan-skip --netlist $< --chains $(CHAINS) --chain 1 \
		--out $(GATES)/scan_skip/txiq_skipped.v
	if $(GATE_PYTHON) scripts/scan_shift.py --netlist $(GATES)/scan_skip/txiq_skipped.v --chains $(CHAINS) \
		--work $(GATES)/scan_skip > $(GATES)/scan_shift_skip.log 2>&1; then \
		cat $(GATES)/scan_shift_skip.log; echo "scan_shift.py accepted chain 1 one register short"; exit 1; \
	fi
	length=$$(awk '$$1 == "chain" && $$2 == 1 { print $$4 }' $(CHAINS)); \
		grep -q "^FAIL chain 1 (tx): measured length $$((length - 1)), scan chain list gives $$length\$$" \
		$(GATES)/scan_shift_skip.log
	! grep '^FAIL' $(GATES)/scan_shift_skip.log | grep -v '^FAIL chain 1 '
	rm -f $(GATES)/scan_skip/txiq_skipped.v
	grep '^FAIL' $(GATES)/scan_shift_skip.log

# four-state reset simulation
four-state: $(GATES)/txiq.v
	if $(GATE_PYTHON) scripts/four_state.py --netlist $< --work $(GATES)/four_state \
		> $(GATES)/four_state.log 2>&1; then cat $(GATES)/four_state.log; \
	else cat $(GATES)/four_state.log; exit 1; fi

# The check must reject a netlist whose lb_phase register has no reset. That register holds its value while the
# sequencer is idle, so an x from power-up would stay on the port.
four-state-bad: $(GATES)/txiq.v
	mkdir -p $(GATES)/four_state_bad
	$(GATE_PYTHON) tests/gates/break_netlist.py reset-port --netlist $< --port lb_phase \
		--out $(GATES)/four_state_bad/txiq_no_reset.v
	if $(GATE_PYTHON) scripts/four_state.py --netlist $(GATES)/four_state_bad/txiq_no_reset.v \
		--work $(GATES)/four_state_bad > $(GATES)/four_state_bad.log 2>&1; then \
		cat $(GATES)/four_state_bad.log; echo "four_state.py accepted lb_phase without a reset"; exit 1; \
	fi
	grep -q '^FAIL lb_phase unknown at' $(GATES)/four_state_bad.log
	grep -q '^FOUR STATE FAIL$$' $(GATES)/four_state_bad.log
	rm -f $(GATES)/four_state_bad/txiq_no_reset.v
	grep '^FAIL' $(GATES)/four_state_bad.log
