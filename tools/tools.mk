# gatesyn, poppy and eqcheck steps

KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLICE_RTL := $(sort $(wildcard rtl/common/*.v rtl/slice/*.v))
TOP_RTL := $(sort $(wildcard rtl/*/*.v))

# SS standard cells, three thresholds
STD_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SIMPLE INVBUF AO OA,$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
    $(wildcard $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))
SLICE_MACRO_LIBS := $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram7_128x64.lib

SYNTH_THREADS ?= 8

# slice timing view for top synthesis
TOP_SYNTH_SLICE_LIB ?=

# synthesis

build/dlc_slice/synth/dlc_slice.v: tools/synth.tcl $(wildcard constraints/dlc_slice_*.sdc) $(SLICE_RTL)
	@mkdir -p $(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl dlc_slice $(@D) constraints/dlc_slice_func.sdc $(SLICE_RTL) > $(@D)/synth.log 2>&1 \
	    || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log

build/dlc_top/synth/dlc_top.v: tools/synth.tcl $(wildcard constraints/dlc_top_*.sdc) $(TOP_RTL)
	@mkdir -p $(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) DLC_SLICE_LIB=$(TOP_SYNTH_SLICE_LIB) gatesyn tools/synth.tcl dlc_top $(@D) constraints/dlc_top_func.sdc $(TOP_RTL) > $(@D)/synth.log 2>&1 \
	    || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log

synth: build/dlc_slice/synth/dlc_slice.v build/dlc_top/synth/dlc_top.v
	@for level in dlc_slice dlc_top; do \
	    printf '%-10s %s\n' $$level "$$(grep -h '^cells\|^registers\|^area' build/$$level/synth/results.txt | tr '\n' ' ')"; \
	done

# eqcheck refuses paths through links (build is one) and inputs in its own folder, so each job runs in the real
# folder with its inputs one level below. An x of the RTL (a read past the end of an array) may match either
# value, as in sign-off's check.

empty :=
comma := ,
EQUIV_LIBS := $(subst $(empty) $(empty)',$(comma) ',$(foreach lib,$(STD_LIBS) $(SLICE_MACRO_LIBS),'$(lib)'))

EQUIV_THREADS ?= 8

# $(call equiv_job,FOLDER,NETLIST,REFERENCE OPTIONS[,fail]) passes on EQUIVALENT, or with fail only on
# NOT EQUIVALENT and the checker's exit 1
define equiv_job
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top dlc_slice $(foreach lib,$(STD_LIBS) $(SLICE_MACRO_LIBS),--lib $(lib)) $(3) \
	    -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(SLICE_RTL) > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 1; }
	cp $(2) $(1)/in/netlist.v
	cp -r build/dlc_slice/synth/stages $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'dlc_slice'"; \
	  echo "verilog_design2_top: 'dlc_slice'"; \
	  echo "liberty_files: [$(EQUIV_LIBS)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(EQUIV_THREADS)"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h "Verdict" eqcheck.log || tail -5 run.log; \
	    $(if $(4),[ $$status -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT" eqcheck.log,exit $$status)
endef

equiv: build/dlc_slice/synth/dlc_slice.v
	$(call equiv_job,build/dlc_slice/equiv/synth,build/dlc_slice/synth/dlc_slice.v,)

equiv-placed: build/dlc_slice/equiv/placed.v build/dlc_slice/synth/dlc_slice.v
	$(call equiv_job,build/dlc_slice/equiv/placed,build/dlc_slice/equiv/placed.v,--remove-port scan_out)

# The same job must refuse the synthesized netlist with one output inverted.
EQUIV_BAD_DIR ?= build/dlc_slice/equiv/bad

equiv-bad: build/dlc_slice/synth/dlc_slice.v tests/cases/equiv_bad.sed
	@mkdir -p $(EQUIV_BAD_DIR)
	sed -f tests/cases/equiv_bad.sed build/dlc_slice/synth/dlc_slice.v > $(EQUIV_BAD_DIR)/dlc_slice_bad.v
	@! cmp -s build/dlc_slice/synth/dlc_slice.v $(EQUIV_BAD_DIR)/dlc_slice_bad.v \
	    || { echo "tests/cases/equiv_bad.sed changed nothing in the netlist"; exit 1; }
	$(call equiv_job,$(EQUIV_BAD_DIR)/job,$(EQUIV_BAD_DIR)/dlc_slice_bad.v,,fail)

ci: equiv-bad

.PHONY: synth equiv equiv-placed equiv-bad

# release against the current RTL, netlist against netlist
# The release's RTL and constraints are synthesized by the current script, so that only the RTL differs between
# the two netlists. Registers must pair one to one, and the top's slices are compared at their pins.

RELEASE_COMMIT ?= e194179
EQUIV_RELEASE_DIR ?= build/equiv_release
EQUIV_RELEASE_BAD_DIR ?= build/equiv_release_bad
TOP_MACRO_LIBS := $(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeregfile_64x64.lib
RELEASE_SOURCE := $(EQUIV_RELEASE_DIR)/source
RELEASE_NETLISTS := $(abspath $(EQUIV_RELEASE_DIR))/netlists

release-netlists:
	rm -rf $(RELEASE_SOURCE) $(RELEASE_NETLISTS) && mkdir -p $(RELEASE_SOURCE)
	git archive $(RELEASE_COMMIT) rtl constraints | tar -x -C $(RELEASE_SOURCE)
	cd $(RELEASE_SOURCE) && SYNTH_THREADS=$(SYNTH_THREADS) gatesyn $(CURDIR)/tools/synth.tcl dlc_slice \
	    $(RELEASE_NETLISTS)/dlc_slice constraints/dlc_slice_func.sdc $$(ls rtl/common/*.v rtl/slice/*.v | LC_ALL=C sort) \
	    > ../dlc_slice_synth.log 2>&1 || { tail -40 ../dlc_slice_synth.log; exit 1; }
	cd $(RELEASE_SOURCE) && SYNTH_THREADS=$(SYNTH_THREADS) DLC_SLICE_LIB=$(TOP_SYNTH_SLICE_LIB) gatesyn $(CURDIR)/tools/synth.tcl \
	    dlc_top $(RELEASE_NETLISTS)/dlc_top constraints/dlc_top_func.sdc $$(ls rtl/*/*.v | LC_ALL=C sort) \
	    > ../dlc_top_synth.log 2>&1 || { tail -40 ../dlc_top_synth.log; exit 1; }
	cd $(RELEASE_SOURCE) && gatesyn ref --top dlc_top --blackbox dlc_slice \
	    $(foreach lib,$(STD_LIBS) $(TOP_MACRO_LIBS),--lib $(lib)) -o $(RELEASE_NETLISTS)/dlc_top_ref.v \
	    $$(ls rtl/*/*.v | LC_ALL=C sort) > ../dlc_top_ref.log 2>&1 || { tail -40 ../dlc_top_ref.log; exit 1; }
	@md5sum $(RELEASE_NETLISTS)/dlc_slice/dlc_slice.v $(RELEASE_NETLISTS)/dlc_top/dlc_top.v

# $(call equiv_release_job,FOLDER,LEVEL,NETLIST,LIBRARIES,CLOCKS,BOXES[,fail]) passes on EQUIVALENT, or with fail
# only on NOT EQUIVALENT and the checker's exit 1
define equiv_release_job
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(RELEASE_NETLISTS)/$(2)/$(2).v $(1)/in/release.v
	cp $(3) $(1)/in/netlist.v
	$(if $(6),cp $(6) $(1)/in/boxes.v)
	@{ echo "input_paths:"; \
	  echo "  - ['in/release.v'$(if $(6),$(comma) 'in/boxes.v')]"; \
	  echo "  - ['in/netlist.v'$(if $(6),$(comma) 'in/boxes.v')]"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(empty) $(empty)',$(comma) ',$(foreach lib,$(4),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "clock: [$(subst $(empty) $(empty)',$(comma) ',$(foreach clock,$(5),'$(clock)'))]"; \
	  echo "control_rule: off"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(EQUIV_THREADS)"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    echo "$(2): $$(grep -h "Verdict" eqcheck.log || tail -5 run.log)"; \
	    $(if $(7),[ $$status -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT" eqcheck.log,exit $$status)
endef

equiv-release: release-netlists build/dlc_slice/synth/dlc_slice.v build/dlc_top/synth/dlc_top.v
	@md5sum build/dlc_slice/synth/dlc_slice.v build/dlc_top/synth/dlc_top.v
	$(call equiv_release_job,$(EQUIV_RELEASE_DIR)/dlc_slice,dlc_slice,build/dlc_slice/synth/dlc_slice.v,$(STD_LIBS) $(SLICE_MACRO_LIBS),clk,)
	$(call equiv_release_job,$(EQUIV_RELEASE_DIR)/dlc_top,dlc_top,build/dlc_top/synth/dlc_top.v,$(STD_LIBS) $(TOP_MACRO_LIBS),clk csr_clk tck,\
	    $(RELEASE_NETLISTS)/dlc_top_ref.v.boxes)

# The same job must refuse the slice's netlist with bist_done inverted at its pin.
equiv-release-bad: release-netlists build/dlc_slice/synth/dlc_slice.v tests/cases/equiv_bad.sed
	@mkdir -p $(EQUIV_RELEASE_BAD_DIR)
	sed -f tests/cases/equiv_bad.sed build/dlc_slice/synth/dlc_slice.v > $(EQUIV_RELEASE_BAD_DIR)/dlc_slice_bad.v
	@! cmp -s build/dlc_slice/synth/dlc_slice.v $(EQUIV_RELEASE_BAD_DIR)/dlc_slice_bad.v \
	    || { echo "tests/cases/equiv_bad.sed changed nothing in the netlist"; exit 1; }
	$(call equiv_release_job,$(EQUIV_RELEASE_BAD_DIR)/job,dlc_slice,$(EQUIV_RELEASE_BAD_DIR)/dlc_slice_bad.v,$(STD_LIBS) $(SLICE_MACRO_LIBS),clk,,fail)

.PHONY: release-netlists equiv-release equiv-release-bad
