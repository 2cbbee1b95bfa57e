# latten-dlc build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

all: synth

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard *.mk))
-include model/model.mk

# slice's last CI stage
SLICE_GLOBAL_DEF := build/dlc_slice/pnr/3_global/dlc_slice.def

# CI

test: ci

ci: bench-check synth slvt pnr-ci equiv-placed early check-layout check-scripts check-scripts-own own-scan-shift-bad \
    reset-check reset-check-bad mutant-proofs mutant-proofs-bad

CI_CHECKS := lock,design,bench,coverage,mutants

bench-check: $(STAGING_LEF)
	signoff run signoff/dlc_slice.toml --only $(CI_CHECKS) --out build/signoff_ci_slice
	signoff run signoff/dlc_top.toml --only $(CI_CHECKS) --out build/signoff_ci_top

early: pnr-ci build/dlc_top/synth/dlc_top.v
	signoff run signoff/dlc_slice.toml --early $(SLICE_GLOBAL_DEF)
	signoff run signoff/dlc_top.toml --early build/dlc_top/synth/dlc_top.v

# placed slice netlist for equivalence
build/dlc_slice/equiv/placed.v: $(dlc_slice_3_global_DB) scripts/placed_netlist.tcl scripts/read_views.tcl
	@mkdir -p $(@D)
	LEVEL=dlc_slice DEF=$(SLICE_GLOBAL_DEF) NETLIST=$@ DROP_PORTS=scan_out \
	    openroad -exit -no_init -no_splash scripts/placed_netlist.tcl > $(@D)/placed_netlist.log 2>&1 \
	    || { tail -20 $(@D)/placed_netlist.log; exit 1; }

# own checks

slvt: build/dlc_slice/synth/dlc_slice.v build/dlc_top/synth/dlc_top.v
	tclsh scripts/slvt_share.tcl 25 build/dlc_slice/synth/dlc_slice.v
	tclsh scripts/slvt_share.tcl 25 build/dlc_top/synth/dlc_top.v

check-layout: pnr-ci
	tclsh scripts/slvt_share.tcl 25 $(SLICE_GLOBAL_DEF)
	LEVEL=dlc_slice DEF=$(SLICE_GLOBAL_DEF) openroad -exit -no_init -no_splash scripts/check_layout.tcl

# Each own check must fail on a bad input, with its verdict and not by a crash.
check-scripts:
	@result=$$(tclsh scripts/slvt_share.tcl 25 tests/cases/slvt_heavy.v 2>&1); echo "$$result"; \
	    grep -q "^SLVT share FAIL" <<< "$$result"
	@result=$$(LEVEL=dlc_slice DEF=tests/cases/slice_bad_floorplan.def \
	    openroad -exit -no_init -no_splash scripts/check_layout.tcl 2>&1); grep "^[A-Z]* " <<< "$$result"; \
	    grep -q "^layout check FAIL" <<< "$$result"
	@result=$$(LEVEL=dlc_slice DEF=tests/cases/slice_bad_spares.def \
	    openroad -exit -no_init -no_splash scripts/check_layout.tcl 2>&1); grep "^[A-Z]* spare_" <<< "$$result"; \
	    for item in spare_groups spare_ties spare_reach; do \
	        grep -q "^FAIL $$item " <<< "$$result" || { echo "no FAIL $$item on tests/cases/slice_bad_spares.def"; exit 1; }; \
	    done; grep -q "^layout check FAIL" <<< "$$result"
	@result=$$(tclsh flow/common/macro_abstract.tcl $(KIT_LEF_DIR)/fakeregfile_64x64.lef build/macros/bad_case.lef \
	    0.096 0.048 88 2>&1); status=$$?; echo "$$result"; \
	    [ $$status -ne 0 ] && grep -q "is not the abstract that the copy assumes" <<< "$$result"

# layout and sign-off

place: pnr-placed

# full sign-off of both levels
SIGNOFF_FLAGS ?=

signoff: synth pnr-final
	status=0; \
	tail -n +3 signoff/dlc_top_bumps.toml | cmp -s - build/dlc_top/pnr/2_pdn/power_sources.toml \
	    || { echo "signoff/dlc_top_bumps.toml differs from the grid stage's bumps"; status=1; }; \
	signoff run signoff/dlc_slice.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/dlc_top.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks own-bist-fault reset-check CHECK_STAGE=final || status=1; \
	exit $$status

# release from a clean checkout
RELEASE_DIR := build/release

release:
	@mkdir -p $(RELEASE_DIR)
	$(MAKE) signoff SIGNOFF_FLAGS=--record 2>&1 | tee $(RELEASE_DIR)/signoff.log; exit $${PIPESTATUS[0]}
	signoff run signoff/dlc_slice.toml --release 2>&1 | tee $(RELEASE_DIR)/release_dlc_slice.log; exit $${PIPESTATUS[0]}
	signoff run signoff/dlc_top.toml --release 2>&1 | tee $(RELEASE_DIR)/release_dlc_top.log; exit $${PIPESTATUS[0]}
	$(MAKE) -k handoff handoff-clocks handoff-compare 2>&1 | tee $(RELEASE_DIR)/handoff.log; exit $${PIPESTATUS[0]}

clean:
	rm -rf build/dlc_slice build/dlc_top build/signoff build/signoff_ci_slice build/signoff_ci_top

.PHONY: all test ci bench-check early slvt check-layout check-scripts place signoff release clean model
