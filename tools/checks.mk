# Own checks that run the simulator or the layout tool: scan shift and BIST on the flat netlist, cell growth by stage

CHECK_STAGE ?= placed
CHECK_DIR ?= build/checks/$(CHECK_STAGE)
CHECK_SIM_DIR = $(CHECK_DIR)/sim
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

# Chain definitions in STIL, traced through the top's layout and the slice's: the hand-off's from the final
# layouts, and at CHECK_STAGE=placed the same from the placed ones
HANDOFF_DIR ?= build/handoff
SCAN_CASES_DIR ?= build/checks/cases
SCAN_DEFINITIONS := $(HANDOFF_DIR)/dlc_top/dlc_top_scan.stil
chain_definitions = TOP_DEF=$(word 1,$^) SLICE_DEF=$(word 2,$^) SLICE_LEF=$(word 3,$^) STIL=$@ \
    $(CHECK_OPENROAD) scripts/chain_definitions.tcl > $(1) 2>&1; \
    status=$$?; grep "^chain\|^FAIL" $(1); [ $$status -eq 0 ] || { rm -f $@; exit 1; }

$(SCAN_DEFINITIONS): build/dlc_top/final.def build/dlc_slice/final.def build/dlc_slice/views/dlc_slice.lef \
        scripts/chain_definitions.tcl scripts/read_views.tcl
	@mkdir -p $(@D) $(HANDOFF_DIR)/logs
	@$(call chain_definitions,$(HANDOFF_DIR)/logs/dlc_top_scan.log)

ifeq ($(CHECK_STAGE),final)
CHECK_SCAN_DEFINITIONS := $(SCAN_DEFINITIONS)
else
CHECK_SCAN_DEFINITIONS := $(CHECK_DIR)/dlc_top_scan.stil

$(CHECK_SCAN_DEFINITIONS): build/dlc_top/pnr/4_placed/dlc_top.def build/dlc_slice/pnr/4_placed/dlc_slice.def \
        build/dlc_slice/pnr/2_pdn/dlc_slice.lef scripts/chain_definitions.tcl scripts/read_views.tcl
	@mkdir -p $(@D)
	@$(call chain_definitions,$(CHECK_DIR)/dlc_top_scan.log)
endif

scan-definitions: $(SCAN_DEFINITIONS)

# The bench reads every scan cell that the definitions list by its name in the flat netlist.
$(CHECK_SIM_DIR)/scan_cells.svh: $(CHECK_SCAN_DEFINITIONS) scripts/chain_patterns.py
	@mkdir -p $(@D)
	python3 scripts/chain_patterns.py $< $@ || { rm -f $@; exit 1; }

own-scan-shift: $(CHECK_SIM_DIR)/netlist.f $(CHECK_SIM_DIR)/scan_cells.svh tests/scan_shift_tb.sv
	$(call check_sim,$<,scan_shift_tb) +incdir+$(CHECK_SIM_DIR) tests/scan_shift_tb.sv \
	    > $(CHECK_SIM_DIR)/scan_shift.log 2>&1; \
	    status=$$?; grep "^chain \|^SCAN SHIFT" $(CHECK_SIM_DIR)/scan_shift.log; \
	    [ $$status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $(CHECK_SIM_DIR)/scan_shift.log

# BIST procedure for the tester, one TCK cycle a line, which the netlist BIST replays
BIST_VECTORS := $(HANDOFF_DIR)/dlc_top/dlc_top_bist.vec
BIST_RTL := $(sort $(wildcard rtl/*/*.v))

$(BIST_VECTORS): scripts/bist_vectors.py $(BIST_RTL)
	@mkdir -p $(@D)
	@python3 scripts/bist_vectors.py -o $@ $(BIST_RTL)

bist_replay = $(call check_sim,$(CHECK_SIM_DIR)/netlist.f,netlist_bist_tb) tests/netlist_bist_tb.sv +vectors=$(BIST_VECTORS)

own-bist: $(CHECK_SIM_DIR)/netlist.f tests/netlist_bist_tb.sv $(BIST_VECTORS)
	$(bist_replay) > $(CHECK_SIM_DIR)/bist.log 2>&1; \
	    status=$$?; grep "^TDO \|^macro \|^the vectors \|not a vector\|^FIGURE \|^NETLIST BIST" $(CHECK_SIM_DIR)/bist.log; \
	    [ $$status -eq 0 ] && grep -q "^NETLIST BIST PASS" $(CHECK_SIM_DIR)/bist.log

# bad input: a small top whose chains disagree with their definitions in five ways
own-scan-shift-bad: tests/cases/scan_bad_top.stil tests/cases/scan_bad_top.v scripts/chain_patterns.py
	@mkdir -p $(SCAN_CASES_DIR)
	@python3 scripts/chain_patterns.py tests/cases/scan_bad_top.stil $(SCAN_CASES_DIR)/scan_cells.svh
	@{ echo tests/cases/scan_bad_top.v; for file in $(CHECK_CELL_MODELS); do echo "-v $$file"; done; } \
	    > $(SCAN_CASES_DIR)/scan_bad.f
	@$(call check_sim,$(SCAN_CASES_DIR)/scan_bad.f,scan_shift_tb) +incdir+$(SCAN_CASES_DIR) tests/scan_shift_tb.sv \
	    > $(SCAN_CASES_DIR)/scan_bad.log 2>&1; \
	    grep "^chain \|^SCAN SHIFT" $(SCAN_CASES_DIR)/scan_bad.log; \
	    for chain in 2 5 7 9 12; do \
	        grep -q "^chain $$chain: " $(SCAN_CASES_DIR)/scan_bad.log || { echo "chain $$chain passed"; exit 1; }; \
	    done; grep -q "^SCAN SHIFT FAIL: 5 of 16 chains" $(SCAN_CASES_DIR)/scan_bad.log

# The definitions' writer refuses a top whose chains cannot be traced, and their reader definitions that
# contradict themselves. Neither leaves a file behind.
own-scan-definitions-bad:
	@mkdir -p $(SCAN_CASES_DIR)
	@rm -f $(SCAN_CASES_DIR)/chains_bad.stil $(SCAN_CASES_DIR)/scan_bad_definitions.svh
	@result=$$(TOP_DEF=tests/cases/chains_bad_top.def SLICE_DEF=tests/cases/chains_bad_slice.def \
	    SLICE_LEF=tests/cases/slice_abstract.lef STIL=$(SCAN_CASES_DIR)/chains_bad.stil \
	    $(CHECK_OPENROAD) scripts/chain_definitions.tcl 2>&1); status=$$?; grep "^FAIL\|^chain" <<< "$$result"; \
	    for fault in "slice chain 3 dangles" "the top has 15 scan inputs" "chain 1 dangles" "chain 2 loops" \
	        "chain 3 ends on scan_out\[4\]" "chain 4 enters chain 3 of u_slice1"; do \
	        grep -q "^FAIL $$fault" <<< "$$result" || { echo "no FAIL $$fault on tests/cases/chains_bad_top.def"; exit 1; }; \
	    done; [ $$status -ne 0 ] && [ ! -e $(SCAN_CASES_DIR)/chains_bad.stil ]
	@result=$$(python3 scripts/chain_patterns.py tests/cases/scan_bad_definitions.stil \
	    $(SCAN_CASES_DIR)/scan_bad_definitions.svh 2>&1); status=$$?; echo "$$result"; \
	    for fault in "chain0: ScanLength 3 but 2" "chain1: scan_in\[0\] belongs" "cell second is listed"; do \
	        grep -q "^FAIL $$fault" <<< "$$result" || { echo "no FAIL $$fault on tests/cases/scan_bad_definitions.stil"; exit 1; }; \
	    done; [ $$status -ne 0 ] && [ ! -e $(SCAN_CASES_DIR)/scan_bad_definitions.svh ]

check-scripts-own: own-scan-definitions-bad

.PHONY: scan-definitions own-scan-definitions-bad

# A planted fault must fail the replay and be read back as its macro and first failing row alone: a stuck read
# bit in slice 2's tag macro of ways 2-3, then stuck cells at rows 37, 200 and 45 of a tag, a data and a
# write-back macro.
bist_fault = $(bist_replay) $(2) > $(CHECK_SIM_DIR)/bist_fault_$(1).log 2>&1; \
    grep "^macro \|^NETLIST BIST" $(CHECK_SIM_DIR)/bist_fault_$(1).log; \
    grep -q "^NETLIST BIST FAIL: $(3), [0-9]* mismatching TDO bits$$" $(CHECK_SIM_DIR)/bist_fault_$(1).log || status=1;

own-bist-fault: $(CHECK_SIM_DIR)/netlist.f tests/netlist_bist_tb.sv $(BIST_VECTORS)
	@status=0; \
	$(call bist_fault,29,+fault=29,macro 29 failed at address 0) \
	$(call bist_fault,29_row37,+fault=29 +fault_row=37,macro 29 failed at address 37) \
	$(call bist_fault,13_row200,+fault=13 +fault_row=200,macro 13 failed at address 200) \
	$(call bist_fault,46_row45,+fault=46 +fault_row=45,macro 46 failed at address 45) \
	exit $$status

# A stuck bit in each of the 48 macros in turn must be reported as that macro's failure at address 0, and only that.
own-bist-every-macro: $(CHECK_SIM_DIR)/netlist.f tests/netlist_bist_tb.sv $(BIST_VECTORS)
	@mkdir -p $(CHECK_SIM_DIR)/faults
	@found=0; for macro in $$(seq 0 47); do \
	    log=$(CHECK_SIM_DIR)/faults/macro_$$macro.log; \
	    $(bist_replay) +fault=$$macro > $$log 2>&1; \
	    if grep -q "^NETLIST BIST FAIL: macro $$macro failed at address 0, [0-9]* mismatching TDO bits$$" $$log; \
	    then found=$$((found + 1)); \
	    else echo "macro $$macro: $$(grep '^NETLIST BIST' $$log || tail -1 $$log)"; fi; \
	done; \
	if [ $$found -eq 48 ]; then echo "BIST FAULTS PASS: a stuck bit in each of the 48 macros is reported for that macro alone"; \
	else echo "BIST FAULTS FAIL: $$found of 48 planted faults reported for their own macro alone"; exit 1; fi

# The vector generator must refuse a TAP whose BIST_RESULT instruction code is missing.
own-bist-vectors-bad:
	@mkdir -p $(CHECK_DIR)/cases
	@rm -f $(CHECK_DIR)/cases/bist_bad.vec
	@sed '/localparam.*BIST_RESULT/d' rtl/common/dlc_tap.v > $(CHECK_DIR)/cases/bist_bad_tap.v
	@result=$$(python3 scripts/bist_vectors.py -o $(CHECK_DIR)/cases/bist_bad.vec \
	    $(filter-out rtl/common/dlc_tap.v,$(BIST_RTL)) $(CHECK_DIR)/cases/bist_bad_tap.v 2>&1); status=$$?; \
	    echo "$$result"; [ $$status -ne 0 ] && [ ! -e $(CHECK_DIR)/cases/bist_bad.vec ] && \
	    grep -q "no localparam BIST_RESULT in module dlc_tap" <<< "$$result"

check-scripts-own: own-bist-vectors-bad

.PHONY: own-bist-vectors-bad

check-scripts-own: own-scan-shift-bad

.PHONY: own-scan-shift own-bist own-scan-shift-bad own-bist-fault own-bist-every-macro

# Instances by class and stage at both levels, from synthesis to the layout of CHECK_STAGE
CELL_GROWTH_STAGES_placed := 1_floorplan 2_pdn 3_global 4_placed
CELL_GROWTH_STAGES_final := $(CELL_GROWTH_STAGES_placed) 5_clock 6_global_route 7_route 8_finish 9_eco

own-cell-growth:
	@mkdir -p $(CHECK_DIR)
	@for level in dlc_slice dlc_top; do \
	    log=$(CHECK_DIR)/cell_growth_$$level.log; \
	    LEVEL=$$level PNR_DIR=build/$$level/pnr SYNTH_NETLIST=build/$$level/synth/$$level.v \
	        STAGES="$(CELL_GROWTH_STAGES_$(CHECK_STAGE))" TABLE=$(CHECK_DIR)/cell_growth_$$level.txt \
	        $(LAYPNR) -no_init -no_splash -threads 1 -exit scripts/cell_growth.tcl > $$log 2>&1 \
	        || { tail -25 $$log; exit 1; }; \
	    tail -1 $$log; \
	done

# Bad inputs: a level without its stage databases, and a floorplan with one instance that fits no class
CELL_GROWTH_CASES := build/checks/cases/cell_growth

own-cell-growth-bad: build/dlc_slice/pnr/1_floorplan/dlc_slice.odb tests/cases/cell_growth_stray.tcl
	@mkdir -p $(CELL_GROWTH_CASES)/empty $(CELL_GROWTH_CASES)/stray/1_floorplan
	@result=$$(LEVEL=dlc_slice PNR_DIR=$(CELL_GROWTH_CASES)/empty \
	    SYNTH_NETLIST=build/dlc_slice/synth/dlc_slice.v TABLE=$(CELL_GROWTH_CASES)/empty.txt \
	    $(LAYPNR) -no_init -no_splash -threads 1 -exit scripts/cell_growth.tcl 2>&1); \
	    status=$$?; grep "^cell growth\|^    " <<< "$$result"; \
	    [ $$status -ne 0 ] && grep -q "^cell growth FAIL: .* missing" <<< "$$result"
	@SOURCE_DB=$< TARGET_DB=$(CELL_GROWTH_CASES)/stray/1_floorplan/dlc_slice.odb \
	    $(LAYPNR) -no_init -no_splash -threads 1 -exit tests/cases/cell_growth_stray.tcl \
	    > $(CELL_GROWTH_CASES)/stray.log 2>&1 || { tail -20 $(CELL_GROWTH_CASES)/stray.log; exit 1; }
	@result=$$(LEVEL=dlc_slice PNR_DIR=$(CELL_GROWTH_CASES)/stray STAGES=1_floorplan \
	    SYNTH_NETLIST=build/dlc_slice/synth/dlc_slice.v TABLE=$(CELL_GROWTH_CASES)/stray.txt \
	    $(LAYPNR) -no_init -no_splash -threads 1 -exit scripts/cell_growth.tcl 2>&1); \
	    status=$$?; grep "^cell growth\|^    " <<< "$$result"; \
	    [ $$status -ne 0 ] && grep -q "^cell growth FAIL: 1 instances of dlc_slice in no class" <<< "$$result" \
	    && grep -q "^    1_floorplan: stray_0 (BUFx2_ASAP7_75t_R)" <<< "$$result"

check-scripts-own: own-cell-growth-bad

.PHONY: own-cell-growth own-cell-growth-bad
