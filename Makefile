# clapboard block build
SHELL := /bin/bash
export TMPDIR := /tmp

BUILD   ?= build
THREADS ?= 8

.PHONY: all kit kit-test test ci bench early floorplan-check signoff model clean

all: place

kit: $(BUILD)/kit/kit_additions.tcl

$(BUILD)/kit/kit_additions.tcl: scripts/kit/kit_additions.tcl
	tclsh scripts/kit/kit_additions.tcl $(BUILD)/kit

kit-test:
	tclsh scripts/kit/test_kit_additions.tcl $(BUILD)/kit/test

include flow/flow.mk
include protocol/model.mk
include scripts/checks/checks.mk

# checks that CI runs on every landing
bench:
	signoff run signoff/clapboard.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/bench

early: place
	signoff run signoff/clapboard.toml --early $(PLACED_ODB) -j $(THREADS) --out $(BUILD)/signoff/early

floorplan-check: place
	CHECK_DB=$(PLACED_ODB) CHECK_FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

ci: bench kit-test floorplan-test place early floorplan-check

test: ci

clean:
	rm -rf $(BUILD)/flow $(BUILD)/kit $(BUILD)/signoff
