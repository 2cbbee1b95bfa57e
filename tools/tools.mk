# gatesyn, poppy and eqcheck steps

KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLICE_RTL := $(sort $(wildcard rtl/common/*.v rtl/slice/*.v))
TOP_RTL := $(sort $(wildcard rtl/*/*.v))

# SS standard cells, three thresholds
STD_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SIMPLE INVBUF AO OA,$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
    $(wildcard $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))
SLICE_MACRO_LIBS := $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram7_128x64.lib

# slice timing view for top synthesis
TOP_SYNTH_SLICE_LIB ?=

# synthesis

build/dlc_slice/synth/dlc_slice.v: tools/synth.tcl $(wildcard constraints/dlc_slice_*.sdc) $(SLICE_RTL)
	@mkdir -p $(@D)
	gatesyn tools/synth.tcl dlc_slice $(@D) constraints/dlc_slice_func.sdc $(SLICE_RTL) > $(@D)/synth.log 2>&1 \
	    || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log

build/dlc_top/synth/dlc_top.v: tools/synth.tcl $(wildcard constraints/dlc_top_*.sdc) $(TOP_RTL)
	@mkdir -p $(@D)
	DLC_SLICE_LIB=$(TOP_SYNTH_SLICE_LIB) gatesyn tools/synth.tcl dlc_top $(@D) constraints/dlc_top_func.sdc $(TOP_RTL) > $(@D)/synth.log 2>&1 \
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
