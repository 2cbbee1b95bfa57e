# hand-off measurements

HANDOFF_DIR ?= build/handoff
HANDOFF_REPORTS = $(HANDOFF_DIR)/reports
COMPARE_JOBS ?= 4
COMPARE_STA = sta -no_init -no_splash -threads 1 -exit
COMPARE_CORNERS := SS FF
COMPARE_NETLISTS ?= build/checks/final/netlist
compare_spef = build/signoff/$(1)/parasitics/$(2).spef

# Both sides get the slew that the port budgets' BUFx4 driver gives into a port of 2 fF at each corner, and the
# budgets' 5 fF load. The run record lists and explains every arc over the limit.
COMPARE_SLEW_SS := 18
COMPARE_SLEW_FF := 8.5
COMPARE_LOAD := 5
COMPARE_LIMIT := 5
COMPARE_NOTE := runs/handoff.rst
COMPARE_SDC := constraints/dlc_top_views.sdc

# $(call port_timing,SIDE,CORNER,FOLDER)
port_timing = SIDE=$(1) LEVEL=dlc_top CORNER=$(2) CONSTRAINTS=$(COMPARE_SDC) INPUT_SLEW=$(COMPARE_SLEW_$(2)) \
    OUTPUT_LOAD=$(COMPARE_LOAD) TABLE=$(3)/$(1)_$(2).txt LIBERTY=$(HANDOFF_DIR)/dlc_top/dlc_top_$(2).lib \
    NETLIST=$(COMPARE_NETLISTS)/dlc_top.v SPEF=$(call compare_spef,dlc_top,$(2)) \
    SLICE_NETLIST=$(COMPARE_NETLISTS)/dlc_slice.v SLICE_SPEF=$(call compare_spef,dlc_slice,$(2)) \
    $(COMPARE_STA) scripts/port_timing.tcl > $(3)/$(1)_$(2).log 2>&1

# The flat side reads the netlists that the own checks write from the final layouts, so they are made again
# whenever a layout is newer.
compare-netlists:
	$(MAKE) CHECK_STAGE=final $(COMPARE_NETLISTS)/dlc_slice.v $(COMPARE_NETLISTS)/dlc_top.v

# The four sessions run together, and a session that stops early leaves no table, which fails the comparison.
handoff-compare: compare-netlists $(foreach corner,$(COMPARE_CORNERS),$(HANDOFF_DIR)/dlc_top/dlc_top_$(corner).lib)
	@mkdir -p $(HANDOFF_REPORTS)/ports
	@rm -f $(HANDOFF_REPORTS)/ports/*.txt
	@$(foreach corner,$(COMPARE_CORNERS),$(foreach side,liberty flat, \
	    { $(call port_timing,$(side),$(corner),$(HANDOFF_REPORTS)/ports); tail -1 $(HANDOFF_REPORTS)/ports/$(side)_$(corner).log; } & \
	    while [ $$(jobs -rp | wc -l) -ge $(COMPARE_JOBS) ]; do sleep 2; done;)) wait
	@tclsh scripts/liberty_vs_flat.tcl $(COMPARE_LIMIT) $(COMPARE_NOTE) $(HANDOFF_REPORTS)/ports $(COMPARE_CORNERS) \
	    | tee $(HANDOFF_REPORTS)/liberty_vs_flat.txt; exit $${PIPESTATUS[0]}

# A small block and its model must agree, and the same model with the setup arc of input b moved by 20 ps must
# fail on that arc alone. Listed in a record, the moved arcs pass; a wrong or missing line, an extra line, or
# the same arcs moved to the unsafe side must fail.
COMPARE_CASES = $(HANDOFF_REPORTS)/cases/liberty
compare_case = SIDE=$(1) LEVEL=ports_small CORNER=SS CONSTRAINTS=tests/cases/ports_small.sdc INPUT_SLEW=18 OUTPUT_LOAD=5 \
    TABLE=$(COMPARE_CASES)/$(2)/$(1)_SS.txt LIBERTY=tests/cases/$(2).lib NETLIST=tests/cases/ports_small.v \
    SPEF=tests/cases/ports_small.spef $(COMPARE_STA) scripts/port_timing.tcl > $(COMPARE_CASES)/$(2)/$(1)_SS.log 2>&1

handoff-compare-bad:
	@rm -rf $(COMPARE_CASES)
	@mkdir -p $(COMPARE_CASES)/ports_small $(COMPARE_CASES)/ports_small_moved
	@$(call compare_case,flat,ports_small) || { tail -1 $(COMPARE_CASES)/ports_small/flat_SS.log; exit 1; }
	@cp $(COMPARE_CASES)/ports_small/flat_SS.txt $(COMPARE_CASES)/ports_small_moved/
	@for model in ports_small ports_small_moved; do \
	    $(call compare_case,liberty,$$model) || { tail -1 $(COMPARE_CASES)/$$model/liberty_SS.log; exit 1; }; \
	done
	@result=$$(tclsh scripts/liberty_vs_flat.tcl 5 - $(COMPARE_CASES)/ports_small SS); status=$$?; \
	    tail -1 <<< "$$result"; [ $$status -eq 0 ] && grep -q "^liberty against flat timing PASS" <<< "$$result"
	@result=$$(tclsh scripts/liberty_vs_flat.tcl 5 - $(COMPARE_CASES)/ports_small_moved SS); status=$$?; \
	    tail -1 <<< "$$result"; [ $$status -ne 0 ] \
	    && grep -q "^liberty against flat timing FAIL: 2 of 16 arcs over 5 ps, worst +20.0 ps (setup b clk rise at SS)" \
	        <<< "$$result"
	@listed=tests/cases/ports_small_listed.rst; moved=$(COMPARE_CASES)/ports_small_moved; \
	    early=$(COMPARE_CASES)/ports_small_early; mkdir -p $$early; \
	    cp $$moved/liberty_SS.txt $$early/flat_SS.txt; cp $$moved/flat_SS.txt $$early/liberty_SS.txt; \
	    sed 's/+20.0$$/-20.0/' $$listed > $$early/listed.rst; \
	    sed '/ fall  60.4 /d' $$listed > $$moved/one_missing.rst; \
	    sed 's/^SS      setup  b     clk    fall  60.4     40.4  +20.0$$/&\nSS      hold   a     clk    rise  -22.9    -22.9  +9.0/' \
	        $$listed > $$moved/one_extra.rst; \
	    sed 's/40.4  +20.0$$/40.4  +19.9/' $$listed > $$moved/one_wrong.rst; \
	    grep -q '^SS      hold   a ' $$moved/one_extra.rst && grep -q '+19.9$$' $$moved/one_wrong.rst \
	        && [ $$(grep -c '^SS ' $$moved/one_missing.rst) -eq 1 ] || { echo "bad records not made"; exit 1; }; \
	    compare() { result=$$(tclsh scripts/liberty_vs_flat.tcl 5 $$1 $$2 SS); status=$$?; tail -1 <<< "$$result"; \
	        [ $$status -eq $$3 ] && grep -q "^liberty against flat timing $$4" <<< "$$result"; }; \
	    compare $$listed $$moved 0 "PASS: 14 of 16 arcs at SS within 5 ps, the other 2 on the safe side" \
	    && compare $$moved/one_missing.rst $$moved 1 "FAIL: .*, 1 not listed in $$moved/one_missing.rst" \
	    && compare $$moved/one_extra.rst $$moved 1 "FAIL: .*, 1 listed in $$moved/one_extra.rst but not over the limit" \
	    && compare $$moved/one_wrong.rst $$moved 1 "FAIL: .*, 1 not listed in .* (first: SS setup b clk fall +20.0)" \
	    && compare $$early/listed.rst $$early 1 "FAIL: 2 of 16 arcs over 5 ps, .*, 2 on the unsafe side"

# clock arrival per level and corner
clock_insertion = LEVEL=$(1) CORNER=$(2) CONSTRAINTS=constraints/$(1)_func.sdc NETLIST=$(COMPARE_NETLISTS)/$(1).v \
    SPEF=$(call compare_spef,$(1),$(2)) $(if $(filter dlc_top,$(1)),SLICE_NETLIST=$(COMPARE_NETLISTS)/dlc_slice.v \
    SLICE_SPEF=$(call compare_spef,dlc_slice,$(2))) REPORT=$(HANDOFF_REPORTS)/clocks/$(1)_$(2).txt \
    $(COMPARE_STA) scripts/clock_insertion.tcl > $(HANDOFF_REPORTS)/clocks/$(1)_$(2).log 2>&1

handoff-clocks: compare-netlists
	@mkdir -p $(HANDOFF_REPORTS)/clocks
	@rm -f $(HANDOFF_REPORTS)/clocks/*.txt
	@$(foreach level,dlc_slice dlc_top,$(foreach corner,$(COMPARE_CORNERS), \
	    { $(call clock_insertion,$(level),$(corner)); tail -1 $(HANDOFF_REPORTS)/clocks/$(level)_$(corner).log; } & \
	    while [ $$(jobs -rp | wc -l) -ge $(COMPARE_JOBS) ]; do sleep 2; done;)) wait
	@{ for run in $(foreach level,dlc_slice dlc_top,$(foreach corner,$(COMPARE_CORNERS),$(level)_$(corner))); do \
	       echo "$$run"; cat $(HANDOFF_REPORTS)/clocks/$$run.txt 2>/dev/null || echo "no report"; echo; \
	   done; } > $(HANDOFF_REPORTS)/clock_insertion.txt
	@passed=$$(cat $(HANDOFF_REPORTS)/clocks/*.log | grep -c '^clock insertion .*: PASS'); \
	    if [ $$passed -eq 4 ]; then echo "clock insertion PASS: 4 of 4 level and corner runs"; \
	    else echo "clock insertion FAIL: $$passed of 4 level and corner runs pass"; exit 1; fi

# A second clock on a data input of the small block reaches no register and must fail the run.
handoff-clocks-bad:
	@mkdir -p $(HANDOFF_REPORTS)/cases/clocks
	@result=$$(LEVEL=ports_small CORNER=SS CONSTRAINTS=tests/cases/ports_small_stray.sdc NETLIST=tests/cases/ports_small.v \
	    SPEF=tests/cases/ports_small.spef REPORT=$(HANDOFF_REPORTS)/cases/clocks/stray.txt \
	    $(COMPARE_STA) scripts/clock_insertion.tcl 2>&1); status=$$?; tail -1 <<< "$$result"; \
	    [ $$status -ne 0 ] && grep -q "^clock insertion ports_small SS: FAIL, stray reaches no register$$" <<< "$$result"

check-scripts-own: handoff-compare-bad handoff-clocks-bad

.PHONY: compare-netlists handoff-compare handoff-compare-bad handoff-clocks handoff-clocks-bad
