# Own checks of both levels on the placed or the final layout (CHECK_STAGE=placed or final)

CHECK_STAGE ?= placed
CHECK_DIR ?= build/checks/$(CHECK_STAGE)
CHECK_THREADS ?= 4
CHECK_OPENROAD = openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)

# layouts of each stage
ifeq ($(CHECK_STAGE),final)
CHECK_DEF_dlc_slice := build/dlc_slice/final.def
CHECK_DEF_dlc_top := build/dlc_top/final.def
CHECK_SLICE_LEF := build/dlc_slice/views/dlc_slice.lef
CHECK_SLICE_LIB := build/dlc_slice/views/dlc_slice_SS.lib
CHECK_TREE := 1
CHECK_PARASITICS := extracted from the routed layout
else
CHECK_DEF_dlc_slice := build/dlc_slice/pnr/4_placed/dlc_slice.def
CHECK_DEF_dlc_top := build/dlc_top/pnr/4_placed/dlc_top.def
CHECK_SLICE_LEF := build/dlc_slice/pnr/2_pdn/dlc_slice.lef
CHECK_SLICE_LIB := build/dlc_slice/pnr/4_placed/dlc_slice.lib
CHECK_TREE := 0
CHECK_PARASITICS := estimated from placement, before the clock tree
endif
CHECK_CHAINS_dlc_slice ?= build/dlc_slice/pnr/3_global/scan_chains.txt
CHECK_CHAINS_dlc_top ?= build/dlc_top/pnr/3_global/scan_chains.txt

# Extracted parasitics of the routed levels at each corner, as sign-off writes them
CHECK_FINAL_SPEF_dlc_slice_SS ?= build/signoff/dlc_slice/parasitics/SS.spef
CHECK_FINAL_SPEF_dlc_slice_FF ?= build/signoff/dlc_slice/parasitics/FF.spef
CHECK_FINAL_SPEF_dlc_top_SS ?= build/signoff/dlc_top/parasitics/SS.spef
CHECK_FINAL_SPEF_dlc_top_FF ?= build/signoff/dlc_top/parasitics/FF.spef

own-checks: own-layout own-slvt own-flat-timing own-scan-shift own-bist own-cell-growth

# layout targets and scan chains
own-layout:
	@mkdir -p $(CHECK_DIR)
	LEVEL=dlc_slice DEF=$(CHECK_DEF_dlc_slice) CHAINS=$(CHECK_CHAINS_dlc_slice) \
	    $(CHECK_OPENROAD) scripts/check_layout.tcl > $(CHECK_DIR)/layout_dlc_slice.log 2>&1; \
	    status=$$?; grep -h "^[A-Z]* \|layout check" $(CHECK_DIR)/layout_dlc_slice.log; \
	    grep -q "^layout check PASS" $(CHECK_DIR)/layout_dlc_slice.log && [ $$status -eq 0 ] || exit 1
	LEVEL=dlc_top DEF=$(CHECK_DEF_dlc_top) CHAINS=$(CHECK_CHAINS_dlc_top) SLICE_LEF=$(CHECK_SLICE_LEF) \
	    SLICE_CHAINS=$(CHECK_CHAINS_dlc_slice) \
	    $(CHECK_OPENROAD) scripts/check_layout.tcl > $(CHECK_DIR)/layout_dlc_top.log 2>&1; \
	    status=$$?; grep -h "^[A-Z]* \|layout check" $(CHECK_DIR)/layout_dlc_top.log; \
	    grep -q "^layout check PASS" $(CHECK_DIR)/layout_dlc_top.log && [ $$status -eq 0 ] || exit 1

own-slvt:
	tclsh scripts/slvt_share.tcl 25 $(CHECK_DEF_dlc_slice)
	tclsh scripts/slvt_share.tcl 25 $(CHECK_DEF_dlc_top)

# netlists of both levels written from their layouts, for simulation and flat timing
$(CHECK_DIR)/netlist/dlc_slice.v: $(CHECK_DEF_dlc_slice) scripts/placed_netlist.tcl scripts/read_views.tcl
	@mkdir -p $(@D)
	LEVEL=dlc_slice DEF=$< NETLIST=$@ $(CHECK_OPENROAD) scripts/placed_netlist.tcl > $(@D)/dlc_slice.log 2>&1 \
	    || { tail -20 $(@D)/dlc_slice.log; rm -f $@; exit 1; }

$(CHECK_DIR)/netlist/dlc_top.v: $(CHECK_DEF_dlc_top) $(CHECK_SLICE_LEF) scripts/placed_netlist.tcl scripts/read_views.tcl
	@mkdir -p $(@D)
	LEVEL=dlc_top DEF=$< SLICE_LEF=$(CHECK_SLICE_LEF) NETLIST=$@ \
	    $(CHECK_OPENROAD) scripts/placed_netlist.tcl > $(@D)/dlc_top.log 2>&1 \
	    || { tail -20 $(@D)/dlc_top.log; rm -f $@; exit 1; }

$(CHECK_DIR)/netlist/flavors.v: $(CHECK_DIR)/netlist/dlc_slice.v $(CHECK_DIR)/netlist/dlc_top.v scripts/cell_flavors.tcl
	tclsh scripts/cell_flavors.tcl $@ $(CHECK_DIR)/netlist/dlc_top.v $(CHECK_DIR)/netlist/dlc_slice.v

own-netlists: $(CHECK_DIR)/netlist/flavors.v

# Flat timing: every mode at SS and FF, four runs at a time
CHECK_MODES := func bist shift capture
CHECK_CORNERS := SS FF
FLAT_DIR := $(CHECK_DIR)/flat_timing
FLAT_CASES_DIR ?= build/checks/cases

ifeq ($(CHECK_STAGE),final)
flat_spef = $(CHECK_FINAL_SPEF_$(1)_$(2))
else
flat_spef = $(FLAT_DIR)/$(1).spef

$(FLAT_DIR)/dlc_slice.spef: $(CHECK_DEF_dlc_slice) scripts/placed_parasitics.tcl scripts/kit_libraries.tcl
	@mkdir -p $(@D)
	LEVEL=dlc_slice DEF=$< SPEF=$@ $(CHECK_OPENROAD) scripts/placed_parasitics.tcl > $(@D)/dlc_slice_spef.log 2>&1 \
	    || { tail -20 $(@D)/dlc_slice_spef.log; rm -f $@; exit 1; }

$(FLAT_DIR)/dlc_top.spef: $(CHECK_DEF_dlc_top) $(CHECK_SLICE_LEF) $(CHECK_SLICE_LIB) scripts/placed_parasitics.tcl scripts/kit_libraries.tcl
	@mkdir -p $(@D)
	LEVEL=dlc_top DEF=$< SLICE_LEF=$(CHECK_SLICE_LEF) SLICE_LIB=$(CHECK_SLICE_LIB) SPEF=$@ \
	    $(CHECK_OPENROAD) scripts/placed_parasitics.tcl > $(@D)/dlc_top_spef.log 2>&1 \
	    || { tail -20 $(@D)/dlc_top_spef.log; rm -f $@; exit 1; }

own-flat-timing: $(FLAT_DIR)/dlc_slice.spef $(FLAT_DIR)/dlc_top.spef
endif

# Each run is one sta session of one mode at one corner, and CHECK_THREADS of them run at a time.
own-flat-timing: $(CHECK_DIR)/netlist/dlc_slice.v $(CHECK_DIR)/netlist/dlc_top.v
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.verdict
	@for corner in $(CHECK_CORNERS); do \
	    case $$corner in \
	        SS) top=$(call flat_spef,dlc_top,SS); slice=$(call flat_spef,dlc_slice,SS);; \
	        FF) top=$(call flat_spef,dlc_top,FF); slice=$(call flat_spef,dlc_slice,FF);; \
	    esac; \
	    for mode in $(CHECK_MODES); do \
	        run=$(FLAT_DIR)/$${mode}_$$corner; \
	        { MODE=$$mode CORNER=$$corner TOP_NETLIST=$(CHECK_DIR)/netlist/dlc_top.v \
	              SLICE_NETLIST=$(CHECK_DIR)/netlist/dlc_slice.v TOP_SPEF=$$top SLICE_SPEF=$$slice \
	              TREE=$(CHECK_TREE) PARASITICS='$(CHECK_PARASITICS)' REPORT=$$run.rpt \
	              sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $$run.log 2>&1; \
	          tail -1 $$run.log > $$run.verdict; } & \
	        while [ $$(jobs -rp | wc -l) -ge $(CHECK_THREADS) ]; do sleep 2; done; \
	    done; \
	done; wait
	@cat $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(FLAT_DIR)/$(mode)_$(corner).verdict))
	@passed=$$(cat $(FLAT_DIR)/*.verdict | grep -c '^flat timing .*: PASS'); \
	    if [ $$passed -eq 8 ]; then echo "flat timing PASS: 8 of 8 mode and corner runs"; \
	    else echo "flat timing FAIL: $$passed of 8 mode and corner runs pass"; exit 1; fi

# Reports on the final layouts: the loads that the top puts on the slices' outputs, and how far the slice's
# ports lie from their drivers and registers. They judge nothing, but stop on any line that they cannot read.
REPORT_DIR ?= build/reports
LOADS_TOP_DEF ?= build/dlc_top/final.def
LOADS_SLICE_LEF ?= build/dlc_slice/views/dlc_slice.lef
LOADS_SLICE_LIB ?= build/dlc_slice/views/dlc_slice_SS.lib
LOADS_SPEF ?= $(CHECK_FINAL_SPEF_dlc_top_SS)
DISTANCE_DEF ?= build/dlc_slice/final.def

own-slice-pin-loads:
	@mkdir -p $(REPORT_DIR)
	@CORNER=SS DEF=$(LOADS_TOP_DEF) SLICE_LEF=$(LOADS_SLICE_LEF) SLICE_LIB=$(LOADS_SLICE_LIB) SPEF=$(LOADS_SPEF) \
	    REPORT=$(REPORT_DIR)/slice_pin_loads.rpt $(CHECK_OPENROAD) scripts/slice_pin_loads.tcl \
	    > $(REPORT_DIR)/slice_pin_loads.log 2>&1 || { tail -1 $(REPORT_DIR)/slice_pin_loads.log; exit 1; }
	@sed -n '/^# slice pin loads/,$$p' $(REPORT_DIR)/slice_pin_loads.log
	@echo "every pin in $(REPORT_DIR)/slice_pin_loads.rpt"

own-port-distance:
	@mkdir -p $(REPORT_DIR)
	@DEF=$(DISTANCE_DEF) REPORT=$(REPORT_DIR)/port_distance.rpt $(CHECK_OPENROAD) scripts/port_distance.tcl \
	    > $(REPORT_DIR)/port_distance.log 2>&1 || { tail -1 $(REPORT_DIR)/port_distance.log; exit 1; }
	@sed -n '/^# port distance/,$$p' $(REPORT_DIR)/port_distance.log
	@echo "every port in $(REPORT_DIR)/port_distance.rpt"

# Worst slew at the slice's outputs in its own timing and at the slice pins as the top times them, at SS and TT
CHECK_FINAL_SPEF_dlc_slice_TT ?= build/signoff/dlc_slice/parasitics/TT.spef
CHECK_FINAL_SPEF_dlc_top_TT ?= build/signoff/dlc_top/parasitics/TT.spef
SLEWS_SLICE_DEF ?= build/dlc_slice/final.def
SLEWS_TOP_DEF ?= build/dlc_top/final.def
SLEWS_SLICE_LEF ?= build/dlc_slice/views/dlc_slice.lef
SLEWS_SLICE_VIEWS ?= build/dlc_slice/views

own-port-slews:
	@mkdir -p $(REPORT_DIR)
	@for corner in SS TT; do \
	    case $$corner in SS) slice=$(CHECK_FINAL_SPEF_dlc_slice_SS); top=$(CHECK_FINAL_SPEF_dlc_top_SS);; \
	                      TT) slice=$(CHECK_FINAL_SPEF_dlc_slice_TT); top=$(CHECK_FINAL_SPEF_dlc_top_TT);; esac; \
	    LEVEL=dlc_slice CORNER=$$corner DEF=$(SLEWS_SLICE_DEF) SPEF=$$slice $(CHECK_OPENROAD) scripts/port_slews.tcl \
	        > $(REPORT_DIR)/port_slews_dlc_slice_$$corner.log 2>&1 \
	        || { tail -1 $(REPORT_DIR)/port_slews_dlc_slice_$$corner.log; exit 1; }; \
	    sed -n '/^# port slews/,$$p' $(REPORT_DIR)/port_slews_dlc_slice_$$corner.log; \
	    LEVEL=dlc_top CORNER=$$corner DEF=$(SLEWS_TOP_DEF) SPEF=$$top SLICE_LEF=$(SLEWS_SLICE_LEF) \
	        SLICE_LIB=$(SLEWS_SLICE_VIEWS)/dlc_slice_$$corner.lib $(CHECK_OPENROAD) scripts/port_slews.tcl \
	        > $(REPORT_DIR)/port_slews_dlc_top_$$corner.log 2>&1 \
	        || { tail -1 $(REPORT_DIR)/port_slews_dlc_top_$$corner.log; exit 1; }; \
	    sed -n '/^# port slews/,$$p' $(REPORT_DIR)/port_slews_dlc_top_$$corner.log; \
	done

# bad inputs: a net of the parasitics and a net of the layout that name nothing in the design
own-reports-bad:
	@result=$$(CORNER=SS DEF=tests/cases/top_bad_floorplan.def SLICE_LEF=tests/cases/slice_abstract.lef \
	    SLICE_LIB=tests/cases/loads_slice.lib SPEF=tests/cases/loads_unread.spef \
	    $(CHECK_OPENROAD) scripts/slice_pin_loads.tcl 2>&1); tail -1 <<< "$$result"; \
	    grep -q "^slice pin loads: FAIL, parasitics .*net chain0_c not found" <<< "$$result"
	@result=$$(DEF=tests/cases/distance_unread.def $(CHECK_OPENROAD) scripts/port_distance.tcl 2>&1); \
	    tail -1 <<< "$$result"; \
	    grep -q "^port distance: FAIL, layout .*u_input.lk_data_stage) is not defined" <<< "$$result"
	@result=$$(LEVEL=dlc_top CORNER=SS DEF=tests/cases/top_bad_floorplan.def SPEF=tests/cases/loads_unread.spef \
	    SLICE_LEF=tests/cases/slice_abstract.lef SLICE_LIB=tests/cases/loads_slice.lib \
	    $(CHECK_OPENROAD) scripts/port_slews.tcl 2>&1); tail -1 <<< "$$result"; \
	    grep -q "^port slews: FAIL, parasitics .*net chain0_c not found" <<< "$$result"

check-scripts-own: own-reports-bad

# Each own check fails on a bad input, with its verdict and not by a crash.
check-scripts-own:
	@result=$$(LEVEL=dlc_slice DEF=tests/cases/slice_bad_chains.def CHAINS=tests/cases/slice_bad_chains.txt \
	    $(CHECK_OPENROAD) scripts/check_layout.tcl 2>&1); grep "^[A-Z]* " <<< "$$result"; \
	    for item in layers chains lockups chain_ends chain_definitions; do \
	        grep -q "^FAIL $$item " <<< "$$result" || { echo "no FAIL $$item on tests/cases/slice_bad_chains.def"; exit 1; }; \
	    done; grep -q "^layout check FAIL" <<< "$$result"
	@result=$$(LEVEL=dlc_top DEF=tests/cases/top_bad_floorplan.def CHAINS=tests/cases/top_bad_chains.txt \
	    SLICE_LEF=tests/cases/slice_abstract.lef SLICE_CHAINS=tests/cases/slice_bad_chains.txt \
	    $(CHECK_OPENROAD) scripts/check_layout.tcl 2>&1); grep "^[A-Z]* " <<< "$$result"; \
	    for item in channels pin_order lockups; do \
	        grep -q "^FAIL $$item " <<< "$$result" || { echo "no FAIL $$item on tests/cases/top_bad_floorplan.def"; exit 1; }; \
	    done; grep -q "^layout check FAIL" <<< "$$result"
	@result=$$(tclsh scripts/slvt_share.tcl 25 tests/cases/slice_bad_chains.def 2>&1); echo "$$result"; \
	    grep -q "^SLVT share FAIL" <<< "$$result"
	@mkdir -p $(FLAT_CASES_DIR)
	@result=$$(MODE=func CORNER=SS TOP_NETLIST=tests/cases/flat_bad_top.v SLICE_NETLIST=tests/cases/flat_bad_slice.v \
	    TOP_SPEF=tests/cases/flat_bad_top.spef SLICE_SPEF=tests/cases/flat_bad_slice.spef TREE=0 \
	    PARASITICS='of the bad case' REPORT=$(FLAT_CASES_DIR)/flat_bad.rpt \
	    sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl 2>&1); tail -1 <<< "$$result"; \
	    grep -q "^flat timing func SS: FAIL, .*negative setup" <<< "$$result"
	@result=$$(MODE=func CORNER=SS TOP_NETLIST=tests/cases/flat_unwired_top.v SLICE_NETLIST=tests/cases/flat_unwired_slice.v \
	    TOP_SPEF=tests/cases/flat_unwired_top.spef SLICE_SPEF=tests/cases/flat_unwired_slice.spef TREE=0 \
	    PARASITICS='of the unwired case' REPORT=$(FLAT_CASES_DIR)/flat_unwired.rpt \
	    sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl 2>&1); tail -1 <<< "$$result"; \
	    grep -q "^flat timing func SS: FAIL, .*drivers with a load and no parasitics: 4 .*drivers with part of their parasitics: 1 " \
	        <<< "$$result"
	@result=$$(MODE=func CORNER=SS TOP_NETLIST=tests/cases/flat_skewed_top.v SLICE_NETLIST=tests/cases/flat_skewed_slice.v \
	    TOP_SPEF=tests/cases/flat_skewed_top.spef SLICE_SPEF=tests/cases/flat_skewed_slice.spef TREE=1 \
	    PARASITICS='of the skewed case' REPORT=$(FLAT_CASES_DIR)/flat_skewed.rpt \
	    sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl 2>&1); tail -1 <<< "$$result"; \
	    grep -q "^flat timing func SS: FAIL, .*clk port register port_flop/CLK [-+0-9.]* ps from the mean, over 50 ps" \
	        <<< "$$result"

.PHONY: own-checks own-layout own-slvt own-netlists own-flat-timing own-slice-pin-loads own-port-distance \
    own-port-slews own-reports-bad check-scripts-own
