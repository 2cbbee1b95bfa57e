# Hand-off views of dlc_slice and dlc_top from the final layouts, each read back by the tool that uses it

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_JOBS ?= 4
HANDOFF_LEVELS := dlc_slice dlc_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func bist shift capture
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_READBACK = $(HANDOFF_DIR)/readback
HANDOFF_STA = sta -no_init -no_splash -threads 1 -exit
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

# The hand-off takes the final layouts and the slice's views as they stand and never rebuilds them. They are
# named here by paths relative to the checkout, which the layout rules (written with absolute paths) don't
# match, so a missing one stops make instead of starting a layout stage.
HANDOFF_LAYOUT_dlc_slice := build/dlc_slice/pnr/9_eco
HANDOFF_LAYOUT_dlc_top := build/dlc_top/pnr/9_eco
SLICE_FINAL_VIEWS := build/dlc_slice/views

# parasitics
# The kit has one set of extraction rules, so the TT and FF files are copies of the one extraction. It is made
# here from the final DEF with the kit's rules and via resistances, as sign-off extracts, rather than taken from
# the layout stage, whose own extraction reads up to 23 ps slower on the top's spine paths.
HANDOFF_SPEF_LEFS_dlc_top := $(SLICE_FINAL_VIEWS)/dlc_slice.lef build/macros/fakeregfile_128x64.lef

$(HANDOFF_DIR)/%/extracted.spef: build/%/final.def scripts/handoff_spef.tcl scripts/read_views.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	LEVEL=$* DEF=$< SPEF=$@ SLICE_LEF=$(SLICE_FINAL_VIEWS)/dlc_slice.lef $(HANDOFF_OPENROAD) scripts/handoff_spef.tcl \
	    > $(HANDOFF_LOGS)/$*_spef.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$*_spef.log; rm -f $@; exit 1; }
$(HANDOFF_DIR)/dlc_top/extracted.spef: $(HANDOFF_SPEF_LEFS_dlc_top)

# timing views
# One corner a session, each on the hand-off's parasitics; the top reads the slice's hand-off view at the same
# corner. The SS sessions also write the abstracts.
HANDOFF_VIEWS := $(HANDOFF_DIR)/views
SLICE_VIEWS_INPUTS := $(HANDOFF_DIR)/dlc_slice/extracted.spef $(HANDOFF_LAYOUT_dlc_slice)/dlc_slice.odb \
    flow/dlc_slice/views.tcl flow/dlc_slice/setup.tcl flow/common/design.tcl tools/pnr_hooks.tcl \
    constraints/dlc_slice_views.sdc

$(HANDOFF_VIEWS)/dlc_slice/dlc_slice_%.lib: $(SLICE_VIEWS_INPUTS)
	@mkdir -p $(@D)
	cd $(@D) && env PNR_OUT=$(abspath $(@D)) PNR_BUILD=$(abspath build/dlc_slice/pnr) \
	    PNR_VIEW_SPEF=$(abspath $(HANDOFF_DIR)/dlc_slice/extracted.spef) \
	    PNR_VIEWS_SDC=$(abspath constraints/dlc_slice_views.sdc) PNR_VIEW_CORNER=$* \
	    $(LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -exit $(abspath flow/dlc_slice/views.tcl) \
	    > views_$*.log 2>&1 || { tail -20 views_$*.log; exit 1; }
$(HANDOFF_VIEWS)/dlc_slice/dlc_slice.lef: $(HANDOFF_VIEWS)/dlc_slice/dlc_slice_SS.lib

TOP_VIEWS ?= $(HANDOFF_VIEWS)/dlc_top
TOP_VIEWS_INPUTS := $(HANDOFF_DIR)/dlc_top/extracted.spef $(HANDOFF_LAYOUT_dlc_top)/dlc_top.odb \
    flow/dlc_top/views.tcl flow/dlc_top/setup.tcl flow/common/design.tcl tools/pnr_hooks.tcl \
    constraints/dlc_top_views.sdc $(SLICE_FINAL_VIEWS)/dlc_slice.lef build/macros/fakeregfile_128x64.lef

$(TOP_VIEWS)/dlc_top_%.lib: $(TOP_VIEWS_INPUTS) $(HANDOFF_VIEWS)/dlc_slice/dlc_slice_%.lib
	@mkdir -p $(@D)
	cd $(@D) && env PNR_OUT=$(abspath $(@D)) PNR_BUILD=$(abspath build/dlc_top/pnr) \
	    PNR_SLICE_LEF=$(abspath $(SLICE_FINAL_VIEWS)/dlc_slice.lef) \
	    PNR_SLICE_LIB=$(abspath $(HANDOFF_VIEWS)/dlc_slice/dlc_slice_$*.lib) \
	    PNR_VIEW_SPEF=$(abspath $(HANDOFF_DIR)/dlc_top/extracted.spef) \
	    PNR_VIEWS_SDC=$(abspath constraints/dlc_top_views.sdc) PNR_VIEW_CORNER=$* \
	    $(LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -exit $(abspath flow/dlc_top/views.tcl) \
	    > views_$*.log 2>&1 || { tail -20 views_$*.log; exit 1; }
$(TOP_VIEWS)/dlc_top.lef: $(TOP_VIEWS)/dlc_top_SS.lib

dlc_top-views: $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/dlc_top_$(corner).lib) $(TOP_VIEWS)/dlc_top.lef

# The views are copied into each level's folder, and make must not delete them as intermediates.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/dlc_slice/dlc_slice_$(corner).lib \
    $(TOP_VIEWS)/dlc_top_$(corner).lib) $(HANDOFF_VIEWS)/dlc_slice/dlc_slice.lef $(TOP_VIEWS)/dlc_top.lef \
    $(HANDOFF_DIR)/dlc_slice/extracted.spef $(HANDOFF_DIR)/dlc_top/extracted.spef

# The views of one level: $(1) level, $(2) folder of its LEF and Liberty, $(3) further Liberty for its SDCs
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: build/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).lef: $(2)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(2)/$(1)_%.lib $(HANDOFF_DIR)/$(1)/$(1).lef scripts/liberty_footprint.tcl
	@mkdir -p $$(@D)
	tclsh scripts/liberty_footprint.tcl $$< $(HANDOFF_DIR)/$(1)/$(1).lef $$@ || { rm -f $$@; exit 1; }

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_DIR)/$(1)/extracted.spef
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_LAYOUT_$(1))/$(1).odb scripts/handoff_netlist.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	DATABASE=$$< NETLIST=$$@ $$(LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -exit scripts/handoff_netlist.tcl \
	    > $(HANDOFF_LOGS)/$(1)_netlist.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1)_netlist.log; rm -f $$@; exit 1; }

# Each mode's constraints with the sourced files and the tree-built budgets resolved on the netlist
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_SS.spef $(3) \
        $(filter-out %_views.sdc,$(wildcard constraints/$(1)_*.sdc)) scripts/handoff_sdc.tcl scripts/handoff_libraries.tcl scripts/kit_libraries.tcl
	@mkdir -p $(HANDOFF_LOGS)
	LEVEL=$(1) MODE=$$* HANDOFF_DIR=$(HANDOFF_DIR) SDC=$$@ $(HANDOFF_STA) scripts/handoff_sdc.tcl \
	    > $(HANDOFF_LOGS)/$(1)_$$*_sdc.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$(1)_$$*_sdc.log; rm -f $$@; exit 1; }
endef

$(eval $(call handoff_level,dlc_slice,$(HANDOFF_VIEWS)/dlc_slice,))
$(eval $(call handoff_level,dlc_top,$(TOP_VIEWS),$(HANDOFF_DIR)/dlc_slice/dlc_slice_SS.lib))

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/$(level), \
    .gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

handoff-views: $(HANDOFF_FILES)

# read-back
# Each level's LEF goes into the placer, its GDS into KLayout, and its Liberty, netlist, SPEF and SDCs into the
# timer at each corner, HANDOFF_JOBS sessions at a time. A session that stops early leaves its views unread,
# which fails them.
HANDOFF_READBACK_LOGS = $(foreach level,$(HANDOFF_LEVELS),$(foreach job,lef gds $(HANDOFF_CORNERS), \
    $(HANDOFF_READBACK)/$(level)_$(job).log))

handoff-readback: handoff-views
	@mkdir -p $(HANDOFF_READBACK)
	@rm -f $(HANDOFF_READBACK_LOGS) $(HANDOFF_READBACK_LOGS:.log=_paths.rpt)
	@for level in $(HANDOFF_LEVELS); do \
	    dir=$(HANDOFF_DIR)/$$level; \
	    case $$level in \
	        dlc_top) side="EDGE=south PIN_TABLE=doc/integration.rst";; \
	        *) side="EDGE=east";; \
	    esac; \
	    for job in lef gds $(HANDOFF_CORNERS); do \
	        while [ $$(jobs -rp | wc -l) -ge $(HANDOFF_JOBS) ]; do sleep 2; done; \
	        log=$(HANDOFF_READBACK)/$${level}_$$job.log; \
	        case $$job in \
	            lef) env $$side LEVEL=$$level LEF=$$dir/$$level.lef NETLIST=$$dir/$$level.v \
	                     LIMITS=signoff/$$level.limits.toml WORK=$(HANDOFF_READBACK) \
	                     $(HANDOFF_OPENROAD) scripts/handoff_lef.tcl > $$log 2>&1 & ;; \
	            gds) $(PYTHON_EXE) scripts/handoff_gds.py $$level $$dir/$$level.gds $$dir/$$level.lef > $$log 2>&1 & ;; \
	            *) LEVEL=$$level CORNER=$$job HANDOFF_DIR=$(HANDOFF_DIR) REPORT=$${log%.log}_paths.rpt \
	                   $(HANDOFF_STA) scripts/handoff_timing.tcl > $$log 2>&1 & ;; \
	        esac; \
	    done; \
	done; wait
	@cat $(filter %_lef.log,$(HANDOFF_READBACK_LOGS)) | grep "^FAIL " || true
	@tclsh scripts/handoff_summary.tcl "$(HANDOFF_LEVELS)" $(HANDOFF_READBACK_LOGS) | tee $(HANDOFF_READBACK)/summary.txt; \
	    exit $${PIPESTATUS[0]}

# The LEF read-back must refuse an abstract of a small top whose pins req_addr[1] and req_addr[2] are swapped,
# and find nothing else wrong with it, and the footprint must not be set on a model of another cell.
handoff-bad:
	@mkdir -p $(HANDOFF_READBACK)/bad
	@result=$$(LEVEL=dlc_top LEF=tests/cases/handoff_swapped_top.lef NETLIST=tests/cases/handoff_small_top.v \
	    LIMITS=signoff/dlc_top.limits.toml EDGE=south PIN_TABLE=tests/cases/handoff_small_pins.rst \
	    WORK=$(HANDOFF_READBACK)/bad $(HANDOFF_OPENROAD) scripts/handoff_lef.tcl 2>&1); status=$$?; \
	    grep "^PASS \|^FAIL \|^view " <<< "$$result"; \
	    [ $$status -ne 0 ] && grep -q "^FAIL pin_order: 2 pins out of order" <<< "$$result" \
	        && [ $$(grep -c "^FAIL " <<< "$$result") -eq 1 ]
	@result=$$(tclsh scripts/liberty_footprint.tcl tests/cases/ports_small.lib tests/cases/handoff_swapped_top.lef \
	    $(HANDOFF_READBACK)/bad/footprint.lib 2>&1); status=$$?; echo "$$result"; \
	    [ $$status -ne 0 ] && grep -q "no area of cell dlc_top" <<< "$$result"

# The scan chain definitions and the BIST procedure of the top are written by their own rules.
handoff: handoff-readback handoff-bad $(HANDOFF_DIR)/dlc_top/dlc_top_scan.stil $(HANDOFF_DIR)/dlc_top/dlc_top_bist.vec

# CI runs the bad case with the other checks' bad inputs.
check-scripts: handoff-bad

.PHONY: dlc_top-views handoff-views handoff-readback handoff-bad handoff
