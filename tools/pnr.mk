# laypnr place and route

PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PNR_FLOW := $(PNR_ROOT)/flow
PNR_THREADS ?= 8
LAYPNR ?= laypnr

# laypnr hooks
PNR_HOOKS := $(PNR_ROOT)/tools/pnr_hooks.tcl
export PNR_HOOKS

DLC_SLICE_NETLIST ?= $(PNR_ROOT)/build/dlc_slice/synth/dlc_slice.v
DLC_SLICE_SDC ?= $(PNR_ROOT)/constraints/dlc_slice_func.sdc
DLC_SLICE_SHIFT_SDC ?= $(PNR_ROOT)/constraints/dlc_slice_shift.sdc
DLC_SLICE_VIEWS_SDC ?= $(PNR_ROOT)/constraints/dlc_slice_views.sdc
DLC_TOP_NETLIST ?= $(PNR_ROOT)/build/dlc_top/synth/dlc_top.v
DLC_TOP_SDC ?= $(PNR_ROOT)/constraints/dlc_top_func.sdc
DLC_TOP_SHIFT_SDC ?= $(PNR_ROOT)/constraints/dlc_top_shift.sdc

# The stages name the synthesis netlists by their full paths, which make keeps apart from the rules' own.
$(PNR_ROOT)/build/dlc_slice/synth/dlc_slice.v: build/dlc_slice/synth/dlc_slice.v ;
$(PNR_ROOT)/build/dlc_top/synth/dlc_top.v: build/dlc_top/synth/dlc_top.v ;

SLICE_PNR ?= $(PNR_ROOT)/build/dlc_slice/pnr
TOP_PNR ?= $(PNR_ROOT)/build/dlc_top/pnr
# late-stage common scripts
PNR_LATE_COMMON := $(addprefix $(PNR_FLOW)/common/,scenes.tcl clock.tcl route.tcl)
PNR_ECO_COMMON := $(PNR_FLOW)/common/eco.tcl
PNR_COMMON := $(filter-out $(PNR_LATE_COMMON) $(PNR_ECO_COMMON),$(wildcard $(PNR_FLOW)/common/*.tcl))
PNR_SDC_FILES = $(wildcard $(dir $(1))$(2)*.sdc)

.PHONY: pnr-inputs-changed

# $(call pnr_stage,LEVEL,STAGE,SCRIPT,INPUTS,ENVIRONMENT)
# A stage runs again only when the content of an input changes. inputs.sum holds their sums and is rewritten
# only when they differ, so a touched file or a rebuilt but equal database leaves it alone.
define pnr_stage
$(1)_$(2)_DB := $$($(1)_PNR)/$(2)/$(1).odb

$$($(1)_PNR)/$(2)/inputs.sum: pnr-inputs-changed $(4) $(PNR_FLOW)/$(1)/$(3) $(PNR_FLOW)/$(1)/setup.tcl $(PNR_COMMON) \
    $(PNR_HOOKS)
	@mkdir -p $$(@D)
	@{ echo threads $(PNR_THREADS); $(LAYPNR) --version; \
	   sha256sum $$(filter-out pnr-inputs-changed,$$^); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_PNR)/$(2)/$(1).odb: $$($(1)_PNR)/$(2)/inputs.sum
	rm -f $$@ $$(@D)/$(1).def
	cd $$(@D) && env PNR_OUT=$$(@D) PNR_BUILD=$$($(1)_PNR) PNR_HOOKS=$(PNR_HOOKS) $(5) \
	    $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log run.log $(PNR_FLOW)/$(1)/$(3)
endef

dlc_slice_PNR := $(SLICE_PNR)
dlc_top_PNR := $(TOP_PNR)

SLICE_ENV = PNR_NETLIST=$(DLC_SLICE_NETLIST) PNR_SDC=$(DLC_SLICE_SDC)
SLICE_SDC_INPUTS = $(filter-out %_views.sdc,$(call PNR_SDC_FILES,$(DLC_SLICE_SDC),dlc_slice))

$(eval $(call pnr_stage,dlc_slice,1_floorplan,floorplan.tcl,$(DLC_SLICE_NETLIST) $(SLICE_SDC_INPUTS),$(SLICE_ENV)))
$(eval $(call pnr_stage,dlc_slice,2_pdn,pdn.tcl,$(dlc_slice_1_floorplan_DB) $(SLICE_SDC_INPUTS),$(SLICE_ENV)))
$(eval $(call pnr_stage,dlc_slice,3_global,place.tcl,$(dlc_slice_2_pdn_DB) $(SLICE_SDC_INPUTS),$(SLICE_ENV)))
$(eval $(call pnr_stage,dlc_slice,4_placed,legalize.tcl,$(dlc_slice_3_global_DB) $(SLICE_SDC_INPUTS),$(SLICE_ENV)))

# slice views for the top
SLICE_LEF := $(SLICE_PNR)/2_pdn/dlc_slice.lef
SLICE_LIB := $(SLICE_PNR)/4_placed/dlc_slice.lib
SLICE_CHAINS := $(SLICE_PNR)/3_global/scan_chains.txt
$(SLICE_LEF): $(dlc_slice_2_pdn_DB)
$(SLICE_LIB): $(dlc_slice_4_placed_DB)
$(SLICE_CHAINS): $(dlc_slice_3_global_DB)

# staging memory abstract
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
STAGING_LEF := $(PNR_ROOT)/build/macros/fakeregfile_128x64.lef

TOP_ENV = PNR_NETLIST=$(DLC_TOP_NETLIST) PNR_SDC=$(DLC_TOP_SDC) \
    PNR_SLICE_LEF=$(SLICE_LEF) PNR_SLICE_LIB=$(SLICE_LIB) PNR_SLICE_CHAINS=$(SLICE_CHAINS)
TOP_SDC_INPUTS = $(filter-out %_views.sdc,$(call PNR_SDC_FILES,$(DLC_TOP_SDC),dlc_top))
TOP_SLICE_VIEWS = $(SLICE_LEF) $(SLICE_LIB)

$(eval $(call pnr_stage,dlc_top,1_floorplan,floorplan.tcl,$(DLC_TOP_NETLIST) $(TOP_SDC_INPUTS) $(TOP_SLICE_VIEWS) $(STAGING_LEF) $(PNR_FLOW)/dlc_top/pin_order.txt,$(TOP_ENV)))
$(eval $(call pnr_stage,dlc_top,2_pdn,pdn.tcl,$(dlc_top_1_floorplan_DB) $(TOP_SDC_INPUTS) $(TOP_SLICE_VIEWS),$(TOP_ENV)))
$(eval $(call pnr_stage,dlc_top,3_global,place.tcl,$(dlc_top_2_pdn_DB) $(TOP_SDC_INPUTS) $(TOP_SLICE_VIEWS) $(SLICE_CHAINS),$(TOP_ENV)))
$(eval $(call pnr_stage,dlc_top,4_placed,legalize.tcl,$(dlc_top_3_global_DB) $(TOP_SDC_INPUTS) $(TOP_SLICE_VIEWS),$(TOP_ENV)))

.PHONY: dlc_slice-floorplan dlc_slice-pdn dlc_slice-global dlc_slice-placed
.PHONY: dlc_top-floorplan dlc_top-pdn dlc_top-global dlc_top-placed pnr-placed pnr-ci
dlc_slice-floorplan: $(dlc_slice_1_floorplan_DB)
dlc_slice-pdn: $(dlc_slice_2_pdn_DB)
dlc_slice-global: $(dlc_slice_3_global_DB)
dlc_slice-placed: $(dlc_slice_4_placed_DB)
dlc_top-floorplan: $(dlc_top_1_floorplan_DB)
dlc_top-pdn: $(dlc_top_2_pdn_DB)
dlc_top-global: $(dlc_top_3_global_DB)
dlc_top-placed: $(dlc_top_4_placed_DB)
pnr-placed: dlc_slice-placed dlc_top-placed

# CI: slice through global placement
pnr-ci: dlc_slice-global

# clock tree, routing, finishing and ECO
SLICE_LATE_ENV = $(SLICE_ENV) PNR_SHIFT_SDC=$(DLC_SLICE_SHIFT_SDC)
SLICE_LATE_INPUTS = $(SLICE_SDC_INPUTS) $(PNR_LATE_COMMON)

$(eval $(call pnr_stage,dlc_slice,5_clock,clock.tcl,$(dlc_slice_4_placed_DB) $(SLICE_LATE_INPUTS),$(SLICE_LATE_ENV)))
$(eval $(call pnr_stage,dlc_slice,6_global_route,route.tcl,$(dlc_slice_5_clock_DB) $(SLICE_LATE_INPUTS),$(SLICE_LATE_ENV) PNR_ROUTE_STEP=global))
$(eval $(call pnr_stage,dlc_slice,7_route,route.tcl,$(dlc_slice_6_global_route_DB) $(SLICE_LATE_INPUTS),$(SLICE_LATE_ENV) PNR_ROUTE_STEP=detailed))
$(eval $(call pnr_stage,dlc_slice,8_finish,finish.tcl,$(dlc_slice_7_route_DB) $(SLICE_LATE_INPUTS),$(SLICE_LATE_ENV)))
$(eval $(call pnr_stage,dlc_slice,9_eco,eco.tcl,$(dlc_slice_8_finish_DB) $(SLICE_LATE_INPUTS) $(PNR_ECO_COMMON),$(SLICE_LATE_ENV) PNR_FINAL=$(PNR_ROOT)/build/dlc_slice))

.PHONY: dlc_slice-clock dlc_slice-global-route dlc_slice-route dlc_slice-finish dlc_slice-final
dlc_slice-clock: $(dlc_slice_5_clock_DB)
dlc_slice-global-route: $(dlc_slice_6_global_route_DB)
dlc_slice-route: $(dlc_slice_7_route_DB)
dlc_slice-finish: $(dlc_slice_8_finish_DB)
dlc_slice-final: $(dlc_slice_9_eco_DB)

# Each corner's timing view is written in a session of its own, so that no view takes another corner's
# delays. The views' constraints leave out the ports' driving cell, which would otherwise enter every arc.
SLICE_VIEWS := $(PNR_ROOT)/build/dlc_slice/views
SLICE_FINAL_DB := $(SLICE_PNR)/9_eco/dlc_slice.odb

$(SLICE_VIEWS)/dlc_slice_%.lib: $(SLICE_FINAL_DB) $(PNR_FLOW)/dlc_slice/views.tcl $(DLC_SLICE_VIEWS_SDC) $(PNR_LATE_COMMON) \
    $(PNR_HOOKS)
	@mkdir -p $(@D)
	cd $(@D) && env PNR_OUT=$(@D) PNR_BUILD=$(SLICE_PNR) PNR_HOOKS=$(PNR_HOOKS) $(SLICE_ENV) PNR_VIEWS_SDC=$(DLC_SLICE_VIEWS_SDC) \
	    PNR_VIEW_CORNER=$* $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log views_$*.log $(PNR_FLOW)/dlc_slice/views.tcl
$(SLICE_VIEWS)/dlc_slice.lef $(SLICE_VIEWS)/dlc_slice_SS.clock: $(SLICE_VIEWS)/dlc_slice_SS.lib

.PHONY: dlc_slice-views
dlc_slice-views: $(foreach corner,SS TT FF,$(SLICE_VIEWS)/dlc_slice_$(corner).lib) $(SLICE_VIEWS)/dlc_slice.lef

# top times slices by final views
TOP_LATE_ENV = $(TOP_ENV) PNR_SHIFT_SDC=$(DLC_TOP_SHIFT_SDC) PNR_SLICE_VIEWS=$(SLICE_VIEWS)
TOP_LATE_INPUTS = $(TOP_SDC_INPUTS) $(PNR_LATE_COMMON) $(SLICE_VIEWS)/dlc_slice_SS.lib $(SLICE_VIEWS)/dlc_slice_FF.lib \
    $(SLICE_VIEWS)/dlc_slice.lef $(SLICE_VIEWS)/dlc_slice_SS.clock

$(eval $(call pnr_stage,dlc_top,5_clock,clock.tcl,$(dlc_top_4_placed_DB) $(TOP_LATE_INPUTS),$(TOP_LATE_ENV)))
$(eval $(call pnr_stage,dlc_top,6_global_route,route.tcl,$(dlc_top_5_clock_DB) $(TOP_LATE_INPUTS),$(TOP_LATE_ENV) PNR_ROUTE_STEP=global))
$(eval $(call pnr_stage,dlc_top,7_route,route.tcl,$(dlc_top_6_global_route_DB) $(TOP_LATE_INPUTS),$(TOP_LATE_ENV) PNR_ROUTE_STEP=detailed))
$(eval $(call pnr_stage,dlc_top,8_finish,finish.tcl,$(dlc_top_7_route_DB) $(TOP_LATE_INPUTS),$(TOP_LATE_ENV)))
$(eval $(call pnr_stage,dlc_top,9_eco,eco.tcl,$(dlc_top_8_finish_DB) $(TOP_LATE_INPUTS) $(PNR_ECO_COMMON),$(TOP_LATE_ENV) PNR_FINAL=$(PNR_ROOT)/build/dlc_top))

TOP_FINAL_DB := $(TOP_PNR)/9_eco/dlc_top.odb

.PHONY: dlc_top-clock dlc_top-global-route dlc_top-route dlc_top-finish dlc_top-final pnr-final
dlc_top-clock: $(dlc_top_5_clock_DB)
dlc_top-global-route: $(dlc_top_6_global_route_DB)
dlc_top-route: $(dlc_top_7_route_DB)
dlc_top-finish: $(dlc_top_8_finish_DB)
dlc_top-final: $(TOP_FINAL_DB)
pnr-final: dlc_slice-final dlc_slice-views dlc_top-final

# Each bad case must stop laypnr with a non-zero exit and the check's own failure message. The global route
# logs are written here rather than kept in tests/cases, because the first is an excerpt in laypnr's words.
# The second has a line of a layout that the overflow parse does not know.
FLOW_BAD_DIR ?= $(PNR_ROOT)/build/flow_checks

define flow_bad_case
	@mkdir -p $(FLOW_BAD_DIR)/$(1)
	@cd $(FLOW_BAD_DIR)/$(1) && env FLOW_CASE=$(1) PNR_OUT=$(FLOW_BAD_DIR)/$(1) PNR_HOOKS=$(PNR_HOOKS) \
	    $(LAYPNR) -threads 1 -no_splash -exit -log run.log $(PNR_ROOT)/tests/cases/flow_checks.tcl > out.txt 2>&1; \
	    status=$$?; grep -A3 "CHECK FAILED" out.txt; \
	    [ $$status -ne 0 ] && grep -qF '$(2)' out.txt \
	    || { echo "flow check case $(1) did not stop with: $(2)"; tail -5 out.txt; exit 1; }
endef

check-flow-bad: $(PNR_HOOKS)
	$(call flow_bad_case,misspelt_port,CONSTRAINTS CHECK FAILED: constraints match nothing)
	$(call flow_bad_case,misspelt_port_mode,CONSTRAINTS CHECK FAILED: func constraints match nothing)
	$(call flow_bad_case,unconstrained_output,SETUP CHECK FAILED: check_setup found 1 unconstrained)
	$(call flow_bad_case,setup_report_layout,SETUP CHECK FAILED: check_setup printed 2 lines that the check cannot read)
	$(call flow_bad_case,bad_macros,MACROS CHECK FAILED: 5 macro placement faults)
	$(call flow_bad_case,unconnected_supply,SUPPLIES CHECK FAILED: 1 supply pins unconnected)
	$(call flow_bad_case,no_grid,SUPPLIES CHECK FAILED: the VDD grid is not connected)
	@mkdir -p $(FLOW_BAD_DIR)/route_overflow $(FLOW_BAD_DIR)/route_log_unread
	@printf '%s\n' '[INFO GRT-0752] Incremental routing of 4 nets left an overflow of 12. Rerouting them with the nets around the congestion, in up to 50 passes.' \
	    '[WARNING GRT-9014] 2 gcell edges have more wires than free tracks. Detailed routing has to find their way.' \
	    > $(FLOW_BAD_DIR)/route_overflow/global_route_update.rpt
	@printf '%s\n' 'Overflow after the update: 2 tracks on 2 gcell edges.' \
	    > $(FLOW_BAD_DIR)/route_log_unread/global_route_update.rpt
	$(call flow_bad_case,route_overflow,GLOBAL_ROUTE CHECK FAILED: not ready for detailed routing)
	$(call flow_bad_case,route_log_unread,GLOBAL_ROUTE CHECK FAILED: not ready for detailed routing)
	$(call flow_bad_case,missing_drc_report,DRC CHECK FAILED: the router left no DRC report)

check-scripts: check-flow-bad

.PHONY: check-flow-bad
