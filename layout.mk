# layout views and reports

OPENROAD ?= openroad

# The staging memory's abstract, with its supply bars pulled back from its pins
$(STAGING_LEF): $(KIT_LEF_DIR)/fakeregfile_128x64.lef $(PNR_FLOW)/common/macro_abstract.tcl
	tclsh $(PNR_FLOW)/common/macro_abstract.tcl $< $@ 0.096 0.048 88

# macro abstracts per level
SLICE_MACRO_LEFS := $(KIT_LEF_DIR)/fakeram_256x128.lef $(KIT_LEF_DIR)/fakeram7_128x64.lef
TOP_MACRO_LEFS := $(STAGING_LEF) $(KIT_LEF_DIR)/fakeregfile_64x64.lef

# layout pictures
$(SLICE_PNR)/4_placed/dlc_slice.png: $(dlc_slice_4_placed_DB) $(PNR_FLOW)/common/picture.tcl
	cd $(@D) && env QT_QPA_PLATFORM=offscreen PNR_DEF=$(@D)/dlc_slice.def PNR_PICTURE=$@ \
	    PNR_EXTRA_LEFS="$(SLICE_MACRO_LEFS)" $(OPENROAD) -no_init -no_splash -exit $(PNR_FLOW)/common/picture.tcl
$(TOP_PNR)/4_placed/dlc_top.png: $(dlc_top_4_placed_DB) $(PNR_FLOW)/common/picture.tcl
	cd $(@D) && env QT_QPA_PLATFORM=offscreen PNR_DEF=$(@D)/dlc_top.def PNR_PICTURE=$@ \
	    PNR_EXTRA_LEFS="$(TOP_MACRO_LEFS) $(SLICE_LEF)" $(OPENROAD) -no_init -no_splash -exit $(PNR_FLOW)/common/picture.tcl

$(SLICE_PNR)/9_eco/dlc_slice.png: $(SLICE_FINAL_DB) $(PNR_FLOW)/common/picture.tcl
	cd $(@D) && env QT_QPA_PLATFORM=offscreen PNR_DEF=$(PNR_ROOT)/build/dlc_slice/final.def PNR_PICTURE=$@ \
	    PNR_EXTRA_LEFS="$(SLICE_MACRO_LEFS)" $(OPENROAD) -no_init -no_splash -exit $(PNR_FLOW)/common/picture.tcl
$(TOP_PNR)/9_eco/dlc_top.png: $(TOP_FINAL_DB) $(PNR_FLOW)/common/picture.tcl
	cd $(@D) && env QT_QPA_PLATFORM=offscreen PNR_DEF=$(PNR_ROOT)/build/dlc_top/final.def PNR_PICTURE=$@ \
	    PNR_EXTRA_LEFS="$(TOP_MACRO_LEFS) $(SLICE_VIEWS)/dlc_slice.lef" $(OPENROAD) -no_init -no_splash -exit $(PNR_FLOW)/common/picture.tcl

# The kit's memories have no layout and stay black boxes in the GDS.
PNR_LYT := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
PNR_KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PNR_KIT_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3
MERGE_GDS = $(PYTHON_EXE) $(PNR_FLOW)/common/merge_gds.py --lyt $(PNR_LYT) --gds $(PNR_KIT_GDS) --allow-empty 'fake.*'

$(PNR_ROOT)/build/dlc_slice/final.gds: $(SLICE_FINAL_DB) $(PNR_FLOW)/common/merge_gds.py
	$(MERGE_GDS) --def $(PNR_ROOT)/build/dlc_slice/final.def --out $@ \
	    --lef $(PNR_KIT_LEFS) $(SLICE_MACRO_LEFS)

$(PNR_ROOT)/build/dlc_top/final.gds: $(TOP_FINAL_DB) $(STAGING_LEF) $(PNR_ROOT)/build/dlc_slice/final.gds $(PNR_FLOW)/common/merge_gds.py
	$(MERGE_GDS) --def $(PNR_ROOT)/build/dlc_top/final.def --out $@ \
	    --lef $(PNR_KIT_LEFS) $(TOP_MACRO_LEFS) \
	        $(SLICE_VIEWS)/dlc_slice.lef \
	    --block dlc_slice=$(PNR_ROOT)/build/dlc_slice/final.gds

# SLVT share per stage
$(SLICE_PNR)/%/slvt.rpt: $(SLICE_PNR)/%/dlc_slice.odb $(PNR_ROOT)/scripts/slvt_share.tcl
	tclsh $(PNR_ROOT)/scripts/slvt_share.tcl 25 $(@D)/dlc_slice.def | tee $@.new
	mv $@.new $@

$(TOP_PNR)/%/slvt.rpt: $(TOP_PNR)/%/dlc_top.odb $(PNR_ROOT)/scripts/slvt_share.tcl
	tclsh $(PNR_ROOT)/scripts/slvt_share.tcl 25 $(@D)/dlc_top.def | tee $@.new
	mv $@.new $@

.PHONY: dlc_slice-gds dlc_top-gds
dlc_slice-placed: $(SLICE_PNR)/4_placed/dlc_slice.png
dlc_top-placed: $(TOP_PNR)/4_placed/dlc_top.png
dlc_slice-clock: $(SLICE_PNR)/5_clock/slvt.rpt
dlc_slice-route: $(SLICE_PNR)/7_route/slvt.rpt
dlc_slice-final: $(SLICE_PNR)/9_eco/slvt.rpt
dlc_slice-gds: $(PNR_ROOT)/build/dlc_slice/final.gds $(SLICE_PNR)/9_eco/dlc_slice.png
dlc_top-clock: $(TOP_PNR)/5_clock/slvt.rpt
dlc_top-route: $(TOP_PNR)/7_route/slvt.rpt
dlc_top-final: $(TOP_PNR)/9_eco/slvt.rpt
dlc_top-gds: $(PNR_ROOT)/build/dlc_top/final.gds $(TOP_PNR)/9_eco/dlc_top.png
pnr-final: dlc_slice-gds dlc_top-gds

# The layout pictures of the run records, scaled down from the final stages' (ImageMagick's convert)
runs-pictures: $(SLICE_PNR)/9_eco/dlc_slice.png $(TOP_PNR)/9_eco/dlc_top.png
	convert $(SLICE_PNR)/9_eco/dlc_slice.png -resize 900x -colors 64 runs/dlc_slice.png
	convert $(TOP_PNR)/9_eco/dlc_top.png -resize 1200x -colors 64 runs/dlc_top.png

.PHONY: runs-pictures
