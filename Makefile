# clapboard block build
SHELL := /bin/bash
export TMPDIR := /tmp

BUILD   ?= build
THREADS ?= 8

.PHONY: all kit kit-test test ci bench early floorplan-check signoff reports model clean

all: place

kit: $(BUILD)/kit/kit_additions.tcl

$(BUILD)/kit/kit_additions.tcl: scripts/kit/kit_additions.tcl
	tclsh scripts/kit/kit_additions.tcl $(BUILD)/kit

kit-test:
	tclsh scripts/kit/test_kit_additions.tcl $(BUILD)/kit/test

include flow/flow.mk
include protocol/model.mk
include scripts/checks/checks.mk
include scripts/views/views.mk

# checks that CI runs on every landing; coverage joined them at the RTL freeze
bench:
	signoff run signoff/clapboard.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/bench

# constraints, taps, macros and supplies on the globally placed database,
# with the chains stitched
early: gp
	signoff run signoff/clapboard.toml --early $(GP_ODB) -j $(THREADS) --out $(BUILD)/signoff/early

floorplan-check: gp
	CHECK_DB=$(GP_ODB) CHECK_FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb CHECK_GLOBAL_PLACEMENT=1 \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

ci: bench kit-test floorplan-test eco-guard-test own-checks-test views-test-cases gp early floorplan-check

# The whole sign-off of the final database in every mode and corner, then the
# project's own checks and reports. It fails when sign-off fails or any own
# check misses or cannot run; sign-off's misses on the pending list leave its
# verdict OPEN. Own checks read sign-off's extracted parasitics.
SIGNOFF_OUT := $(BUILD)/signoff/clapboard
REPORTS     := $(BUILD)/reports

# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run
SIGNOFF_ARGS ?=

signoff: final
	@mkdir -p $(REPORTS)
	@signoff run signoff/clapboard.toml -D build=$(BUILD) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	  > $(REPORTS)/signoff.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|ERROR|OPEN|SIGNOFF)' $(REPORTS)/signoff.log; \
	  $(MAKE) --no-print-directory -k -j 4 own-checks reports BUILD=$(BUILD) \
	    FOUR_STATE_NETLIST=$(FLOW_RESULTS)/6_final.v; own=$$?; \
	  grep -E '^(PASS|FAIL) |^clock_layers' $(CHECKS_DIR)/clock_layers.log > $(REPORTS)/clock_layers.rpt; \
	  echo "signoff: sign-off exit $$status, own checks and reports exit $$own"; \
	  [ $$status -eq 0 ] && [ $$own -eq 0 ]

# insertion delay and skew at each corner, and setup at SS_aged with the
# aging derate in func and capture, from the final database and
# sign-off's parasitics; make signoff also keeps the clock-layer check's
# lines as the clock-layer report
reports:
	@mkdir -p $(REPORTS)
	for mode in func capture; do \
	  CHECK_MODE=$$mode CHECK_DB=$(FINAL_ODB) CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/SS_aged.spef \
	    openroad -exit -no_init -no_splash -threads 4 scripts/reports/aged_setup.tcl || exit 1; \
	done > $(REPORTS)/aged_setup.rpt 2>&1
	set -o pipefail; status=0; \
	for corner in SS_aged SS TT FF; do \
	  CHECK_CORNER=$$corner CHECK_DB=$(FINAL_ODB) CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	    openroad -exit -no_init -no_splash -threads 4 scripts/checks/clock_tree.tcl 2>&1 \
	    | grep -E '^(PASS|FAIL|clock_tree)' | sed "s/^/$$corner /" || status=1; \
	done > $(REPORTS)/clock_tree.rpt; exit $$status

test: ci

clean:
	rm -rf $(BUILD)/flow $(BUILD)/kit $(BUILD)/signoff
