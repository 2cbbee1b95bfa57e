# Place and route of dlc_slice and dlc_top with laypnr, on the scripts in flow/

PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PNR_FLOW := $(PNR_ROOT)/flow
PNR_THREADS ?= 8
LAYPNR ?= laypnr
OPENROAD ?= openroad

DLC_SLICE_NETLIST ?= $(PNR_ROOT)/build/dlc_slice/synth/dlc_slice.v
DLC_SLICE_SDC ?= $(PNR_ROOT)/constraints/dlc_slice_func.sdc
DLC_TOP_NETLIST ?= $(PNR_ROOT)/build/dlc_top/synth/dlc_top.v
DLC_TOP_SDC ?= $(PNR_ROOT)/constraints/dlc_top_func.sdc

SLICE_PNR ?= $(PNR_ROOT)/build/dlc_slice/pnr
TOP_PNR ?= $(PNR_ROOT)/build/dlc_top/pnr
PNR_COMMON := $(wildcard $(PNR_FLOW)/common/*.tcl)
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

TOP_ENV = PNR_NETLIST=$(DLC_TOP_NETLIST) PNR_SDC=$(DLC_TOP_SDC) \
    PNR_SLICE_LEF=$(SLICE_LEF) PNR_SLICE_LIB=$(SLICE_LIB) PNR_SLICE_CHAINS=$(SLICE_CHAINS)
TOP_SDC_INPUTS = $(call PNR_SDC_FILES,$(DLC_TOP_SDC),dlc_top)
TOP_SLICE_VIEWS = $(SLICE_LEF) $(SLICE_LIB)

$(eval $(call pnr_stage,dlc_top,1_floorplan,floorplan.tcl,$(DLC_TOP_NETLIST) $(TOP_SDC_INPUTS) $(TOP_SLICE_VIEWS) $(PNR_FLOW)/dlc_top/pin_order.txt,$(TOP_ENV)))
$(eval $(call pnr_stage,dlc_top,2_pdn,pdn.tcl,$(dlc_top_1_floorplan_DB) $(TOP_SDC_INPUTS) $(TOP_SLICE_VIEWS),$(TOP_ENV)))
$(eval $(call pnr_stage,dlc_top,3_global,place.tcl,$(dlc_top_2_pdn_DB) $(TOP_SDC_INPUTS) $(TOP_SLICE_VIEWS) $(SLICE_CHAINS),$(TOP_ENV)))
$(eval $(call pnr_stage,dlc_top,4_placed,legalize.tcl,$(dlc_top_3_global_DB) $(TOP_SDC_INPUTS) $(TOP_SLICE_VIEWS),$(TOP_ENV)))

# Layout pictures, drawn by OpenROAD from the DEF
$(SLICE_PNR)/4_placed/dlc_slice.png: $(dlc_slice_4_placed_DB) $(PNR_FLOW)/common/picture.tcl
	cd $(@D) && env QT_QPA_PLATFORM=offscreen PNR_DEF=$(@D)/dlc_slice.def PNR_PICTURE=$@ \
	    PNR_EXTRA_LEFS= $(OPENROAD) -no_init -no_splash -exit $(PNR_FLOW)/common/picture.tcl
$(TOP_PNR)/4_placed/dlc_top.png: $(dlc_top_4_placed_DB) $(PNR_FLOW)/common/picture.tcl
	cd $(@D) && env QT_QPA_PLATFORM=offscreen PNR_DEF=$(@D)/dlc_top.def PNR_PICTURE=$@ \
	    PNR_EXTRA_LEFS=$(SLICE_LEF) $(OPENROAD) -no_init -no_splash -exit $(PNR_FLOW)/common/picture.tcl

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
