# Scan shift and BIST simulations of the flat dlc_top netlist in poppy

CHECK_STAGE ?= placed
CHECK_DIR ?= build/checks/$(CHECK_STAGE)
CHECK_SIM_DIR = $(CHECK_DIR)/sim
CHECK_CHAINS_dlc_top ?= build/dlc_top/pnr/3_global/scan_chains.txt
CHECK_SIM_THREADS ?= 4
CHECK_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
CHECK_MACRO_MODELS := $(sort $(wildcard tb/models/*.v))

# With the kit's zero-delay sequential models, Icarus and Verilator let a flop whose clock passes one gate more
# than its neighbour's take the neighbour's new value, so chains that cross clock gates lose bits there. poppy
# keeps the old value, as the hardware does.
check_sim = poppy sim -f $(1) --top $(2) --threads $(CHECK_SIM_THREADS) -nospecify --timescale 1ns/1ps --seed 1

# flat netlist: the top, the slice for its four instances, the other thresholds' cells, macros and kit cells
$(CHECK_SIM_DIR)/netlist.f: $(CHECK_DIR)/netlist/flavors.v
	@mkdir -p $(@D)
	@{ echo $(CHECK_DIR)/netlist/dlc_top.v; echo $(CHECK_DIR)/netlist/dlc_slice.v; echo $<; \
	   for file in $(CHECK_MACRO_MODELS); do echo $$file; done; \
	   for file in $(CHECK_CELL_MODELS); do echo "-v $$file"; done; } > $@

# chain lengths from the top's chain definitions, which count each slice chain in
chain_lengths = $$(awk '/^chain / {printf "+length%s=%s ", $$2, $$8}' $(1))

own-scan-shift: $(CHECK_SIM_DIR)/netlist.f tests/scan_shift_tb.sv
	$(call check_sim,$<,scan_shift_tb) tests/scan_shift_tb.sv $(call chain_lengths,$(CHECK_CHAINS_dlc_top)) \
	    > $(CHECK_SIM_DIR)/scan_shift.log 2>&1; \
	    status=$$?; grep "^chain \|^SCAN SHIFT" $(CHECK_SIM_DIR)/scan_shift.log; \
	    [ $$status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $(CHECK_SIM_DIR)/scan_shift.log

own-bist: $(CHECK_SIM_DIR)/netlist.f tests/netlist_bist_tb.sv
	$(call check_sim,$<,netlist_bist_tb) tests/netlist_bist_tb.sv > $(CHECK_SIM_DIR)/bist.log 2>&1; \
	    status=$$?; grep "^macro \|^instruction \|^BIST_STATUS \|^results \|^FIGURE \|^NETLIST BIST" $(CHECK_SIM_DIR)/bist.log; \
	    [ $$status -eq 0 ] && grep -q "^NETLIST BIST PASS" $(CHECK_SIM_DIR)/bist.log

# bad inputs: a small top whose chains break their definitions, and a tag macro of slice 2 with a stuck bit
own-scan-shift-bad:
	@mkdir -p build/checks/cases
	@{ echo tests/cases/scan_bad_top.v; for file in $(CHECK_CELL_MODELS); do echo "-v $$file"; done; } \
	    > build/checks/cases/scan_bad.f
	@$(call check_sim,build/checks/cases/scan_bad.f,scan_shift_tb) tests/scan_shift_tb.sv \
	    $(call chain_lengths,tests/cases/scan_bad_chains.txt) > build/checks/cases/scan_bad.log 2>&1; \
	    grep "^chain \|^SCAN SHIFT" build/checks/cases/scan_bad.log; \
	    grep -q "^SCAN SHIFT FAIL" build/checks/cases/scan_bad.log

own-bist-fault: $(CHECK_SIM_DIR)/netlist.f tests/netlist_bist_tb.sv
	@$(call check_sim,$<,netlist_bist_tb) tests/netlist_bist_tb.sv +fault=29 > $(CHECK_SIM_DIR)/bist_fault.log 2>&1; \
	    grep "^macro \|^NETLIST BIST" $(CHECK_SIM_DIR)/bist_fault.log; \
	    grep -q "^NETLIST BIST FAIL: macro 29 failed" $(CHECK_SIM_DIR)/bist_fault.log

# A stuck bit in each of the 48 macros in turn must be reported as that macro's failure, and only that.
own-bist-every-macro: $(CHECK_SIM_DIR)/netlist.f tests/netlist_bist_tb.sv
	@mkdir -p $(CHECK_SIM_DIR)/faults
	@found=0; for macro in $$(seq 0 47); do \
	    log=$(CHECK_SIM_DIR)/faults/macro_$$macro.log; \
	    $(call check_sim,$<,netlist_bist_tb) tests/netlist_bist_tb.sv +fault=$$macro > $$log 2>&1; \
	    if grep -q "^NETLIST BIST FAIL: macro $$macro failed, 0 other errors" $$log; then found=$$((found + 1)); \
	    else echo "macro $$macro: $$(grep '^NETLIST BIST' $$log || tail -1 $$log)"; fi; \
	done; \
	if [ $$found -eq 48 ]; then echo "BIST FAULTS PASS: a stuck bit in each of the 48 macros is reported for that macro alone"; \
	else echo "BIST FAULTS FAIL: $$found of 48 planted faults reported for their own macro alone"; exit 1; fi

check-scripts-own: own-scan-shift-bad

.PHONY: own-scan-shift own-bist own-scan-shift-bad own-bist-fault own-bist-every-macro
