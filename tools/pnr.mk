# Place and route of dlc_slice and dlc_top with laypnr, on the scripts in flow/

PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PNR_FLOW := $(PNR_ROOT)/flow
PNR_THREADS ?= 8
LAYPNR ?= laypnr
OPENROAD ?= openroad

DLC_SLICE_NETLIST ?= $(PNR_ROOT)/build/dlc_slice/synth/dlc_slice.v
DLC_SLICE_SDC ?= $(PNR_ROOT)/constraints/dlc_slice_func.sdc
DLC_SLICE_SHIFT_SDC ?= $(PNR_ROOT)/constraints/dlc_slice_shift.sdc
DLC_SLICE_VIEWS_SDC ?= $(PNR_ROOT)/constraints/dlc_slice_views.sdc
DLC_TOP_NETLIST ?= $(PNR_ROOT)/build/dlc_top/synth/dlc_top.v
DLC_TOP_SDC ?= $(PNR_ROOT)/constraints/dlc_top_func.sdc
DLC_TOP_SHIFT_SDC ?= $(PNR_ROOT)/constraints/dlc_top_shift.sdc

SLICE_PNR ?= $(PNR_ROOT)/build/dlc_slice/pnr
TOP_PNR ?= $(PNR_ROOT)/build/dlc_top/pnr
# The stages from the clock tree on also read these, which the earlier ones
# leave alone
PNR_LATE_COMMON := $(addprefix $(PNR_FLOW)/common/,scenes.tcl clock.tcl route.tcl)
PNR_ECO_COMMON := $(PNR_FLOW)/common/eco.tcl
PNR_COMMON := $(filter-out $(PNR_LATE_COMMON) $(PNR_ECO_COMMON),$(wildcard $(PNR_FLOW)/common/*.tcl))
PNR_SDC_FILES = $(wildcard $(dir $(1))$(2)*.sdc)

.PHONY: pnr-inputs-changed

# One stage: $(1) level, $(2) stage folder, $(3) script, $(4) inputs beyond
# the scripts, $(5) environment for the script.  Each stage reads the last
# stage's database and writes its own, with a DEF beside it, into
# build/LEVEL/pnr/STAGE/.  It runs again only when the content of an input
# changes: inputs.sum holds their sums and is rewritten only when they differ,
# so a touched file or a rebuilt but equal database leaves it alone.
define pnr_stage
$(1)_$(2)_DB := $$($(1)_PNR)/$(2)/$(1).odb

$$($(1)_PNR)/$(2)/inputs.sum: pnr-inputs-changed $(4) $(PNR_FLOW)/$(1)/$(3) $(PNR_FLOW)/$(1)/setup.tcl $(PNR_COMMON)
	@mkdir -p $$(@D)
	@{ echo threads $(PNR_THREADS); $(LAYPNR) --version; \
	   sha256sum $$(filter-out pnr-inputs-changed,$$^); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_PNR)/$(2)/$(1).odb: $$($(1)_PNR)/$(2)/inputs.sum
	rm -f $$@ $$(@D)/$(1).def
	cd $$(@D) && env PNR_OUT=$$(@D) PNR_BUILD=$$($(1)_PNR) $(5) \
	    $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log run.log $(PNR_FLOW)/$(1)/$(3)
endef

dlc_slice_PNR := $(SLICE_PNR)
dlc_top_PNR := $(TOP_PNR)

SLICE_ENV = PNR_NETLIST=$(DLC_SLICE_NETLIST) PNR_SDC=$(DLC_SLICE_SDC)
SLICE_SDC_INPUTS = $(call PNR_SDC_FILES,$(DLC_SLICE_SDC),dlc_slice)

$(eval $(call pnr_stage,dlc_slice,1_floorplan,floorplan.tcl,$(DLC_SLICE_NETLIST) $(SLICE_SDC_INPUTS),$(SLICE_ENV)))
$(eval $(call pnr_stage,dlc_slice,2_pdn,pdn.tcl,$(dlc_slice_1_floorplan_DB) $(SLICE_SDC_INPUTS),$(SLICE_ENV)))
$(eval $(call pnr_stage,dlc_slice,3_global,place.tcl,$(dlc_slice_2_pdn_DB) $(SLICE_SDC_INPUTS),$(SLICE_ENV)))
$(eval $(call pnr_stage,dlc_slice,4_placed,legalize.tcl,$(dlc_slice_3_global_DB) $(SLICE_SDC_INPUTS),$(SLICE_ENV)))

# The top places the slice as a block: its abstract comes from the slice's
# grid stage, its chain lengths from its global placement and its timing
# model from the placed slice.
SLICE_LEF := $(SLICE_PNR)/2_pdn/dlc_slice.lef
SLICE_LIB := $(SLICE_PNR)/4_placed/dlc_slice.lib
SLICE_CHAINS := $(SLICE_PNR)/3_global/scan_chains.txt
$(SLICE_LEF): $(dlc_slice_2_pdn_DB)
$(SLICE_LIB): $(dlc_slice_4_placed_DB)
$(SLICE_CHAINS): $(dlc_slice_3_global_DB)

# The staging memory's abstract, with its supply bars pulled back from its
# pins, and the macro abstracts that each level's pictures and GDS read
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
STAGING_LEF := $(PNR_ROOT)/build/macros/fakeregfile_128x64.lef
SLICE_MACRO_LEFS := $(KIT_LEF_DIR)/fakeram_256x128.lef $(KIT_LEF_DIR)/fakeram7_128x64.lef
TOP_MACRO_LEFS := $(STAGING_LEF) $(KIT_LEF_DIR)/fakeregfile_64x64.lef

$(STAGING_LEF): $(KIT_LEF_DIR)/fakeregfile_128x64.lef $(PNR_FLOW)/common/macro_abstract.tcl
	tclsh $(PNR_FLOW)/common/macro_abstract.tcl $< $@ 0.096 0.048 88

TOP_ENV = PNR_NETLIST=$(DLC_TOP_NETLIST) PNR_SDC=$(DLC_TOP_SDC) \
    PNR_SLICE_LEF=$(SLICE_LEF) PNR_SLICE_LIB=$(SLICE_LIB) PNR_SLICE_CHAINS=$(SLICE_CHAINS)
TOP_SDC_INPUTS = $(call PNR_SDC_FILES,$(DLC_TOP_SDC),dlc_top)
TOP_SLICE_VIEWS = $(SLICE_LEF) $(SLICE_LIB)

$(eval $(call pnr_stage,dlc_top,1_floorplan,floorplan.tcl,$(DLC_TOP_NETLIST) $(TOP_SDC_INPUTS) $(TOP_SLICE_VIEWS) $(STAGING_LEF) $(PNR_FLOW)/dlc_top/pin_order.txt,$(TOP_ENV)))
$(eval $(call pnr_stage,dlc_top,2_pdn,pdn.tcl,$(dlc_top_1_floorplan_DB) $(TOP_SDC_INPUTS) $(TOP_SLICE_VIEWS),$(TOP_ENV)))
$(eval $(call pnr_stage,dlc_top,3_global,place.tcl,$(dlc_top_2_pdn_DB) $(TOP_SDC_INPUTS) $(TOP_SLICE_VIEWS) $(SLICE_CHAINS),$(TOP_ENV)))
$(eval $(call pnr_stage,dlc_top,4_placed,legalize.tcl,$(dlc_top_3_global_DB) $(TOP_SDC_INPUTS) $(TOP_SLICE_VIEWS),$(TOP_ENV)))

# Layout pictures, drawn by OpenROAD from the DEF
$(SLICE_PNR)/4_placed/dlc_slice.png: $(dlc_slice_4_placed_DB) $(PNR_FLOW)/common/picture.tcl
	cd $(@D) && env QT_QPA_PLATFORM=offscreen PNR_DEF=$(@D)/dlc_slice.def PNR_PICTURE=$@ \
	    PNR_EXTRA_LEFS="$(SLICE_MACRO_LEFS)" $(OPENROAD) -no_init -no_splash -exit $(PNR_FLOW)/common/picture.tcl
$(TOP_PNR)/4_placed/dlc_top.png: $(dlc_top_4_placed_DB) $(PNR_FLOW)/common/picture.tcl
	cd $(@D) && env QT_QPA_PLATFORM=offscreen PNR_DEF=$(@D)/dlc_top.def PNR_PICTURE=$@ \
	    PNR_EXTRA_LEFS="$(TOP_MACRO_LEFS) $(SLICE_LEF)" $(OPENROAD) -no_init -no_splash -exit $(PNR_FLOW)/common/picture.tcl

.PHONY: dlc_slice-floorplan dlc_slice-pdn dlc_slice-global dlc_slice-placed
.PHONY: dlc_top-floorplan dlc_top-pdn dlc_top-global dlc_top-placed pnr-placed pnr-ci
dlc_slice-floorplan: $(dlc_slice_1_floorplan_DB)
dlc_slice-pdn: $(dlc_slice_2_pdn_DB)
dlc_slice-global: $(dlc_slice_3_global_DB)
dlc_slice-placed: $(dlc_slice_4_placed_DB) $(SLICE_PNR)/4_placed/dlc_slice.png
dlc_top-floorplan: $(dlc_top_1_floorplan_DB)
dlc_top-pdn: $(dlc_top_2_pdn_DB)
dlc_top-global: $(dlc_top_3_global_DB)
dlc_top-placed: $(dlc_top_4_placed_DB) $(TOP_PNR)/4_placed/dlc_top.png
pnr-placed: dlc_slice-placed dlc_top-placed

# CI: the slice through global placement, which stops on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply
pnr-ci: dlc_slice-global

# Clock tree, routing, finishing, ECO and views
# From the tree on, both levels are timed in the functional and shift modes
# at SS and FF.  Global and detailed routing are two stages of one script, so
# that a global route can be judged before the long detailed route starts.
# The ECO stage mends what the routed layout still misses and writes the
# final database.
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

# Final views of the slice: the LEF abstract and one timing view a corner,
# each corner in a session of its own so that no view takes another corner's
# delays.  The views' constraints leave out the ports' driving cell, which
# would otherwise enter every arc.
SLICE_VIEWS := $(PNR_ROOT)/build/dlc_slice/views
SLICE_FINAL_DB := $(SLICE_PNR)/9_eco/dlc_slice.odb

$(SLICE_VIEWS)/dlc_slice_%.lib: $(SLICE_FINAL_DB) $(PNR_FLOW)/dlc_slice/views.tcl $(DLC_SLICE_VIEWS_SDC) $(PNR_LATE_COMMON)
	@mkdir -p $(@D)
	cd $(@D) && env PNR_OUT=$(@D) PNR_BUILD=$(SLICE_PNR) $(SLICE_ENV) PNR_VIEWS_SDC=$(DLC_SLICE_VIEWS_SDC) \
	    PNR_VIEW_CORNER=$* $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log views_$*.log $(PNR_FLOW)/dlc_slice/views.tcl
$(SLICE_VIEWS)/dlc_slice.lef $(SLICE_VIEWS)/dlc_slice_SS.clock: $(SLICE_VIEWS)/dlc_slice_SS.lib

# GDS: the routed DEF streamed with the kit's layer map and the cells' layouts
# merged in.  The kit's memories have no layout and stay black boxes.
PNR_LYT := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
PNR_KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PNR_KIT_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3
MERGE_GDS = $(PYTHON_EXE) $(PNR_FLOW)/common/merge_gds.py --lyt $(PNR_LYT) --gds $(PNR_KIT_GDS) --allow-empty 'fake.*'

$(PNR_ROOT)/build/dlc_slice/final.gds: $(SLICE_FINAL_DB) $(PNR_FLOW)/common/merge_gds.py
	$(MERGE_GDS) --def $(PNR_ROOT)/build/dlc_slice/final.def --out $@ \
	    --lef $(PNR_KIT_LEFS) $(SLICE_MACRO_LEFS)

# Layout picture of the final slice
$(SLICE_PNR)/9_eco/dlc_slice.png: $(SLICE_FINAL_DB) $(PNR_FLOW)/common/picture.tcl
	cd $(@D) && env QT_QPA_PLATFORM=offscreen PNR_DEF=$(PNR_ROOT)/build/dlc_slice/final.def PNR_PICTURE=$@ \
	    PNR_EXTRA_LEFS="$(SLICE_MACRO_LEFS)" $(OPENROAD) -no_init -no_splash -exit $(PNR_FLOW)/common/picture.tcl

# SLVT share of each stage from the tree on
$(SLICE_PNR)/%/slvt.rpt: $(SLICE_PNR)/%/dlc_slice.odb $(PNR_ROOT)/scripts/slvt_share.tcl
	tclsh $(PNR_ROOT)/scripts/slvt_share.tcl 25 $(@D)/dlc_slice.def | tee $@.new
	mv $@.new $@

.PHONY: dlc_slice-views dlc_slice-gds
dlc_slice-views: $(foreach corner,SS TT FF,$(SLICE_VIEWS)/dlc_slice_$(corner).lib) $(SLICE_VIEWS)/dlc_slice.lef
dlc_slice-gds: $(PNR_ROOT)/build/dlc_slice/final.gds $(SLICE_PNR)/9_eco/dlc_slice.png
dlc_slice-final: $(SLICE_PNR)/9_eco/slvt.rpt
dlc_slice-clock: $(SLICE_PNR)/5_clock/slvt.rpt
dlc_slice-route: $(SLICE_PNR)/7_route/slvt.rpt

# The top from the tree on times the slices by their final views, and its GDS
# places the slice's own GDS four times.
TOP_LATE_ENV = $(TOP_ENV) PNR_SHIFT_SDC=$(DLC_TOP_SHIFT_SDC) PNR_SLICE_VIEWS=$(SLICE_VIEWS)
TOP_LATE_INPUTS = $(TOP_SDC_INPUTS) $(PNR_LATE_COMMON) $(SLICE_VIEWS)/dlc_slice_SS.lib $(SLICE_VIEWS)/dlc_slice_FF.lib \
    $(SLICE_VIEWS)/dlc_slice.lef $(SLICE_VIEWS)/dlc_slice_SS.clock

$(eval $(call pnr_stage,dlc_top,5_clock,clock.tcl,$(dlc_top_4_placed_DB) $(TOP_LATE_INPUTS),$(TOP_LATE_ENV)))
$(eval $(call pnr_stage,dlc_top,6_global_route,route.tcl,$(dlc_top_5_clock_DB) $(TOP_LATE_INPUTS),$(TOP_LATE_ENV) PNR_ROUTE_STEP=global))
$(eval $(call pnr_stage,dlc_top,7_route,route.tcl,$(dlc_top_6_global_route_DB) $(TOP_LATE_INPUTS),$(TOP_LATE_ENV) PNR_ROUTE_STEP=detailed))
$(eval $(call pnr_stage,dlc_top,8_finish,finish.tcl,$(dlc_top_7_route_DB) $(TOP_LATE_INPUTS),$(TOP_LATE_ENV)))
$(eval $(call pnr_stage,dlc_top,9_eco,eco.tcl,$(dlc_top_8_finish_DB) $(TOP_LATE_INPUTS) $(PNR_ECO_COMMON),$(TOP_LATE_ENV) PNR_FINAL=$(PNR_ROOT)/build/dlc_top))

TOP_FINAL_DB := $(TOP_PNR)/9_eco/dlc_top.odb

$(PNR_ROOT)/build/dlc_top/final.gds: $(TOP_FINAL_DB) $(STAGING_LEF) $(PNR_ROOT)/build/dlc_slice/final.gds $(PNR_FLOW)/common/merge_gds.py
	$(MERGE_GDS) --def $(PNR_ROOT)/build/dlc_top/final.def --out $@ \
	    --lef $(PNR_KIT_LEFS) $(TOP_MACRO_LEFS) \
	        $(SLICE_VIEWS)/dlc_slice.lef \
	    --block dlc_slice=$(PNR_ROOT)/build/dlc_slice/final.gds

$(TOP_PNR)/9_eco/dlc_top.png: $(TOP_FINAL_DB) $(PNR_FLOW)/common/picture.tcl
	cd $(@D) && env QT_QPA_PLATFORM=offscreen PNR_DEF=$(PNR_ROOT)/build/dlc_top/final.def PNR_PICTURE=$@ \
	    PNR_EXTRA_LEFS="$(TOP_MACRO_LEFS) $(SLICE_VIEWS)/dlc_slice.lef" $(OPENROAD) -no_init -no_splash -exit $(PNR_FLOW)/common/picture.tcl

$(TOP_PNR)/%/slvt.rpt: $(TOP_PNR)/%/dlc_top.odb $(PNR_ROOT)/scripts/slvt_share.tcl
	tclsh $(PNR_ROOT)/scripts/slvt_share.tcl 25 $(@D)/dlc_top.def | tee $@.new
	mv $@.new $@

.PHONY: dlc_top-clock dlc_top-global-route dlc_top-route dlc_top-finish dlc_top-final dlc_top-gds pnr-final
dlc_top-clock: $(dlc_top_5_clock_DB) $(TOP_PNR)/5_clock/slvt.rpt
dlc_top-global-route: $(dlc_top_6_global_route_DB)
dlc_top-route: $(dlc_top_7_route_DB) $(TOP_PNR)/7_route/slvt.rpt
dlc_top-finish: $(dlc_top_8_finish_DB)
dlc_top-final: $(TOP_FINAL_DB) $(TOP_PNR)/9_eco/slvt.rpt
dlc_top-gds: $(PNR_ROOT)/build/dlc_top/final.gds $(TOP_PNR)/9_eco/dlc_top.png
pnr-final: dlc_slice-final dlc_slice-views dlc_slice-gds dlc_top-final dlc_top-gds
