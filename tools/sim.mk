# Testbench runs of dlc_top: every bench run in Verilator (as sign-off builds it) and in poppy,
# and the four-state reset check in poppy

BENCH_DIR := build/bench
BENCH_SOURCES := tb/dlc_tb_pkg.sv tb/dlc_ref_model.sv tb/dlc_arbiter_model.sv tb/dlc_decomp_model.sv \
    tb/dlc_comp_model.sv tb/dlc_csr_driver.sv tb/dlc_tap_driver.sv tb/dlc_port_checker.sv tb/dlc_tb.sv
BENCH_RTL := $(sort $(wildcard rtl/common/*.v rtl/slice/*.v rtl/top/*.v)) $(sort $(wildcard tb/models/*.v))

# the kit's models of the cells that the RTL instantiates, read where they are installed
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# one run for each plusargs entry of the bench in design.json, with the core clock's period last
BENCH_PERIOD := +period_ns=1
bench_runs = python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))"

$(BENCH_DIR)/verilator/Vdlc_tb: $(BENCH_SOURCES) $(BENCH_RTL)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module dlc_tb -Mdir $(@D) \
	    $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_CELLS) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(BENCH_DIR)/files.f: $(BENCH_SOURCES) $(BENCH_RTL)
	@mkdir -p $(@D)
	@{ echo "-v $(BENCH_CELLS)"; for file in $(BENCH_RTL) $(BENCH_SOURCES); do echo $$file; done; } > $@

$(BENCH_DIR)/reset_files.f: tb/dlc_reset_tb.sv $(BENCH_RTL)
	@mkdir -p $(@D)
	@{ echo "-v $(BENCH_CELLS)"; for file in $(BENCH_RTL) tb/dlc_reset_tb.sv; do echo $$file; done; } > $@

# A run passes when its last line of its own is BENCH PASS; the simulator's closing report is skipped.
define bench_loop
	@mkdir -p $(BENCH_DIR)/$(1)
	@status=0; while read -r run; do \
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
	done < <($(bench_runs)); exit $$status
endef

bench: $(BENCH_DIR)/verilator/Vdlc_tb
	$(call bench_loop,verilator,$(BENCH_DIR)/verilator/Vdlc_tb)

bench-poppy: $(BENCH_DIR)/files.f
	$(call bench_loop,poppy,poppy sim -f $(BENCH_DIR)/files.f --top dlc_tb --seed 1)

# no control output (all but rsp_data and wb_data) may be unknown once the resets have acted
reset-check: $(BENCH_DIR)/reset_files.f
	poppy sim -f $(BENCH_DIR)/reset_files.f --top dlc_reset_tb --seed 1 > $(BENCH_DIR)/reset_check.log 2>&1; \
	    status=$$?; grep -v ': warning:' $(BENCH_DIR)/reset_check.log | tail -4; \
	    [ $$status -eq 0 ] && grep -q '^RESET CHECK PASS' $(BENCH_DIR)/reset_check.log

# the same check must fail when the resets are released at time zero
reset-check-bad: $(BENCH_DIR)/reset_files.f
	! poppy sim -f $(BENCH_DIR)/reset_files.f --top dlc_reset_tb --seed 1 +reset_ns=0 > $(BENCH_DIR)/reset_check_bad.log 2>&1
	grep -q '^RESET CHECK FAIL' $(BENCH_DIR)/reset_check_bad.log

.PHONY: bench bench-poppy reset-check reset-check-bad
