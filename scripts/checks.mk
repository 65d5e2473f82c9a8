# project checks beyond sign-off
# Each self-test passes only when its check fails on the bad input, for the expected reason.

CHECK_DESIGN ?= $(BUILD)/8_final.odb

.PHONY: scan-flush scan-flush-selftest xprop-sim xprop-sim-selftest check-cells check-cells-selftest

# scan shift through every chain of the gate-level netlist
SCAN_FLUSH := scripts/scan_flush.sh scripts/scan_flush.tcl scripts/scan_flush_tb.sv

scan-flush: $(CHECK_DESIGN) $(SCAN_FLUSH)
	@mkdir -p $(LOGS)
	$(call run,SCAN_PATCH= SCAN_WORK=$(BUILD)/scan_flush OPENROAD="$(OPENROAD)" scripts/scan_flush.sh $(CHECK_DESIGN),scan_flush)
	tail -n 1 $(LOGS)/scan_flush.log

scan-flush-selftest: $(CHECK_DESIGN) $(SCAN_FLUSH) tests/cases/scan_chain_cut.tcl
	@mkdir -p $(LOGS)
	status=0; \
	SCAN_PATCH=tests/cases/scan_chain_cut.tcl SCAN_WORK=$(BUILD)/scan_flush_selftest OPENROAD="$(OPENROAD)" \
	    scripts/scan_flush.sh $(CHECK_DESIGN) > $(LOGS)/scan_flush_selftest.log 2>&1 || status=$$?; \
	tail -n 1 $(LOGS)/scan_flush_selftest.log; \
	if [[ $$status -eq 1 ]] && tail -n 1 $(LOGS)/scan_flush_selftest.log | grep -q 'not intact in the netlist: 3; simulation: 1 of 8 chains fail'; then \
	    echo "PASS: scan flush fails on chain 3 cut at its 700th flop"; \
	else \
	    echo "FAIL: scan flush did not fail on the cut chain (status $$status)"; exit 1; \
	fi

# four-state simulation of the RTL from power-up through both resets
XPROP := scripts/xprop_sim.sh scripts/xprop_tb.sv macros/fakeregfile_64x64/fakeregfile_64x64.sv

xprop-sim: $(RTL) $(XPROP)
	@mkdir -p $(LOGS)
	$(call run,XPROP_WORK=$(BUILD)/xprop scripts/xprop_sim.sh,xprop_sim)
	tail -n 1 $(LOGS)/xprop_sim.log

xprop-sim-selftest: $(RTL) $(XPROP)
	@mkdir -p $(LOGS)
	status=0; \
	XPROP_WORK=$(BUILD)/xprop_selftest scripts/xprop_sim.sh --mutant > $(LOGS)/xprop_sim_selftest.log 2>&1 || status=$$?; \
	tail -n 1 $(LOGS)/xprop_sim_selftest.log; \
	if [[ $$status -eq 1 ]] && grep -q '^host_req_ready: unknown' $(LOGS)/xprop_sim_selftest.log; then \
	    echo "PASS: four-state simulation fails on head_valid without reset"; \
	else \
	    echo "FAIL: four-state simulation did not fail on the mutant (status $$status)"; exit 1; \
	fi

# threshold flavours, instance count and start utilization
check-cells: $(CHECK_DESIGN) scripts/check_cells.tcl
	@mkdir -p $(LOGS)
	$(call run,CHECK_DESIGN=$(CHECK_DESIGN) $(OPENROAD) scripts/check_cells.tcl,check_cells)
	grep -E '^(ok|FAIL|figure)' $(LOGS)/check_cells.log
	tail -n 1 $(LOGS)/check_cells.log

check-cells-selftest: scripts/check_cells.tcl tests/cases/cells_bad.def
	@mkdir -p $(LOGS)
	status=0; \
	CHECK_DESIGN=tests/cases/cells_bad.def $(OPENROAD) scripts/check_cells.tcl > $(LOGS)/check_cells_selftest.log 2>&1 || \
	    status=$$?; \
	tail -n 1 $(LOGS)/check_cells_selftest.log; \
	if [[ $$status -eq 1 ]] && grep -q '^FAIL  *SLVT share' $(LOGS)/check_cells_selftest.log && \
	        grep -q '^FAIL  *start utilization' $(LOGS)/check_cells_selftest.log; then \
	    echo "PASS: cell checks fail on the SLVT share and start utilization of tests/cases/cells_bad.def"; \
	else \
	    echo "FAIL: cell checks did not fail on tests/cases/cells_bad.def (status $$status)"; exit 1; \
	fi
