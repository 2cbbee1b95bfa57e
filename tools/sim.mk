# poppy runs

bench-poppy: bench-files
	$(call bench_loop,poppy,poppy sim -f $(BENCH_DIR)/files.f --top dlc_tb --seed 1)

# four-state reset check
reset-check: bench-files
	poppy sim -f $(BENCH_DIR)/reset_files.f --top dlc_reset_tb --seed 1 > $(BENCH_DIR)/reset_check.log 2>&1; \
	    status=$$?; grep -v ': warning:' $(BENCH_DIR)/reset_check.log | tail -4; \
	    [ $$status -eq 0 ] && grep -q '^RESET CHECK PASS' $(BENCH_DIR)/reset_check.log

# the same check must fail when the resets are released at time zero
reset-check-bad: bench-files
	! poppy sim -f $(BENCH_DIR)/reset_files.f --top dlc_reset_tb --seed 1 +reset_ns=0 > $(BENCH_DIR)/reset_check_bad.log 2>&1
	grep -q '^RESET CHECK FAIL' $(BENCH_DIR)/reset_check_bad.log

.PHONY: bench-poppy reset-check reset-check-bad
