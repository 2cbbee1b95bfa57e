# dlc_top testbench

BENCH_DIR := build/bench
BENCH_SOURCES := tb/dlc_tb_pkg.sv tb/dlc_ref_model.sv tb/dlc_arbiter_model.sv tb/dlc_decomp_model.sv \
    tb/dlc_comp_model.sv tb/dlc_csr_driver.sv tb/dlc_tap_driver.sv tb/dlc_port_checker.sv tb/dlc_tb.sv
BENCH_RTL := $(sort $(wildcard rtl/common/*.v rtl/slice/*.v rtl/top/*.v)) $(sort $(wildcard tb/models/*.v))

# kit cell models
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# source lists for the simulator
$(BENCH_DIR)/files.f: $(BENCH_SOURCES) $(BENCH_RTL)
	@mkdir -p $(@D)
	@{ echo "-v $(BENCH_CELLS)"; for file in $(BENCH_RTL) $(BENCH_SOURCES); do echo $$file; done; } > $@

$(BENCH_DIR)/reset_files.f: tb/dlc_reset_tb.sv $(BENCH_RTL)
	@mkdir -p $(@D)
	@{ echo "-v $(BENCH_CELLS)"; for file in $(BENCH_RTL) tb/dlc_reset_tb.sv; do echo $$file; done; } > $@

bench-files: $(BENCH_DIR)/files.f $(BENCH_DIR)/reset_files.f

# run list from design.json
BENCH_LIST ?= design.json
BENCH_PERIOD := +period_ns=1
bench_runs = python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" $(BENCH_LIST)

# $(call bench_loop,FOLDER,COMMAND)
# The list is read before the loop, because a list that cannot be read or holds no entry would otherwise
# pass with no run at all.
define bench_loop
	@mkdir -p $(BENCH_DIR)/$(1)
	@runs=$$($(bench_runs)) || { echo "FAIL  no run list in $(BENCH_LIST)"; exit 1; }; \
	count=$$(grep -c . <<< "$$runs"); \
	[ $$count -gt 0 ] || { echo "FAIL  the run list in $(BENCH_LIST) is empty"; exit 1; }; \
	echo "$$count runs from $(BENCH_LIST)"; \
	status=0; while read -r run; do \
	    name=$$(echo "$$run" | tr -d '+' | tr ' =' ',='); \
	    log=$(BENCH_DIR)/$(1)/$$name.log; \
	    start=$$(date +%s.%N); \
	    timeout 600 $(2) $$run $(BENCH_PERIOD) > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- \|^\s*$$\|: warning:' $$log | tail -1); \
	    figures=$$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' '); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH ERROR\|BENCH FAIL\|%Error\|^ERROR:' $$log; then \
	        printf 'PASS  %-24s %6.2f s  %s\n' "$$run" $$seconds "$$figures"; \
	    else \
	        printf 'FAIL  %-24s %6.2f s  %s\n' "$$run" $$seconds "$$log"; status=1; \
	    fi; \
	done <<< "$$runs"; exit $$status
endef

# two-state runs, with the own model of the asynchronous-reset flop ahead of the kit's
BENCH_TWO_STATE_CELLS := tb/cells/async_reset_flop.v

$(BENCH_DIR)/verilator/Vdlc_tb: $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_TWO_STATE_CELLS)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -j 4 --top-module dlc_tb -Mdir $(@D) \
	    $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_TWO_STATE_CELLS) -v $(BENCH_CELLS) > $(@D)/build.log 2>&1 \
	    || { tail -30 $(@D)/build.log; exit 1; }

bench: $(BENCH_DIR)/verilator/Vdlc_tb
	$(call bench_loop,verilator,$(BENCH_DIR)/verilator/Vdlc_tb)

.PHONY: bench bench-files
