# the project's own checks of the specification's limits that sign-off leaves out

BUILD ?= build

CHECKS_DIR      := $(BUILD)/checks
CHECK_RESULTS   ?= $(BUILD)/flow/results/asap7/clapboard/base
CHECK_ROUTED_DB ?= $(CHECK_RESULTS)/6_final.odb
CHECK_PLACED_DB ?= $(CHECK_RESULTS)/3_place.odb
CHECK_SPEF_DIR  ?= $(BUILD)/signoff/clapboard/parasitics
CHECK_CORNERS   ?= SS SS_aged TT FF
CHECK_MODES     ?= func capture shift
# left empty, the check takes the flow's 1_synth.v, or 1_2_yosys.v before that exists
FOUR_STATE_NETLIST ?=
SCAN_DB         ?= $(CHECK_ROUTED_DB)
SCAN_CHAINS     ?= $(CHECK_RESULTS)/scan_chains.txt
SLVT_DB         ?= $(CHECK_ROUTED_DB)
UTILIZATION_DB  ?= $(CHECK_PLACED_DB)
UTILIZATION_LIMIT ?= 70

OPENROAD_CHECK := timeout 3600 openroad -exit -no_init -no_splash -threads 4
SLEW_RUNS      := $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),check-clock-slew.$(corner).$(mode)))

.PHONY: own-checks own-checks-test check-clock-slew check-clock-tree check-slvt-share check-clock-layers \
	check-utilization check-four-state check-scan-shift

# runs command 2 as check 1, keeps its whole output in a log and shows the
# check's own lines. The check's exit status is kept.
run_check = mkdir -p $(CHECKS_DIR); \
	$(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) |^[a-z_]+: (PASS|FAIL|ERROR)' $(CHECKS_DIR)/$(1).log; \
	[ $$status -ne 124 ] || echo "$(1): ERROR timed out, see $(CHECKS_DIR)/$(1).log"; \
	exit $$status

own-checks: check-clock-slew check-clock-tree check-slvt-share check-clock-layers check-utilization \
	check-four-state check-scan-shift

# one openroad session for each corner and mode, which make -j -k runs side by side
check-clock-slew: $(SLEW_RUNS)

check-clock-slew.%:
	@corner=$(word 1,$(subst ., ,$*)); mode=$(word 2,$(subst ., ,$*)); \
	$(call run_check,clock_slew.$*,CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_DB=$(CHECK_ROUTED_DB) \
	  CHECK_SPEF=$(CHECK_SPEF_DIR)/$$corner.spef $(OPENROAD_CHECK) scripts/checks/clock_slew.tcl)

check-clock-tree:
	@$(call run_check,clock_tree,CHECK_DB=$(CHECK_ROUTED_DB) CHECK_SPEF=$(CHECK_SPEF_DIR)/SS_aged.spef \
	  $(OPENROAD_CHECK) scripts/checks/clock_tree.tcl)

check-clock-layers:
	@$(call run_check,clock_layers,CHECK_DB=$(CHECK_ROUTED_DB) $(OPENROAD_CHECK) scripts/checks/clock_layers.tcl)

check-slvt-share:
	@$(call run_check,slvt_share,CHECK_DB=$(SLVT_DB) $(OPENROAD_CHECK) scripts/checks/slvt_share.tcl)

check-utilization:
	@$(call run_check,utilization,CHECK_DB=$(UTILIZATION_DB) CHECK_LIMIT=$(UTILIZATION_LIMIT) \
	  $(OPENROAD_CHECK) scripts/checks/utilization.tcl)

check-four-state:
	@$(call run_check,four_state,CHECK_NETLIST=$(FOUR_STATE_NETLIST) CHECK_DIR=$(CHECKS_DIR)/four_state \
	  tclsh scripts/checks/four_state.tcl)

# the stitched netlist is written afresh from the database on every run
SCAN_NETLIST := $(CHECKS_DIR)/scan_shift/clapboard_stitched.v

check-scan-shift:
	@mkdir -p $(CHECKS_DIR)/scan_shift
	@printf 'read_db %s\nwrite_verilog %s\n' $(SCAN_DB) $(SCAN_NETLIST) > $(CHECKS_DIR)/scan_shift/write_netlist.tcl
	@rm -f $(SCAN_NETLIST); $(OPENROAD_CHECK) $(CHECKS_DIR)/scan_shift/write_netlist.tcl > $(CHECKS_DIR)/scan_shift/write_netlist.log 2>&1 || \
	  { echo "scan_shift: ERROR cannot run: no netlist from $(SCAN_DB), see $(CHECKS_DIR)/scan_shift/write_netlist.log"; exit 2; }
	@$(call run_check,scan_shift,CHECK_NETLIST=$(SCAN_NETLIST) CHECK_CHAINS=$(SCAN_CHAINS) CHECK_DIR=$(CHECKS_DIR)/scan_shift \
	  tclsh scripts/checks/scan_shift.tcl)

# every check must fail on its bad input with a FAIL line of its own, and a
# check that cannot run fails this test too. The good scan netlist must pass,
# and a chain list with an unparsed line must stop the scan check.
TEST_DIR   := $(CHECKS_DIR)/test
CASES      := tests/cases
CLOCK_CASE := CHECK_DB=$(CASES)/check_clock_tree.def CHECK_SPEF=$(CASES)/check_clock_tree.spef \
	CHECK_SDC=$(CASES)/check_clock_tree.sdc

expect_fail = if $(2) > $(TEST_DIR)/$(1).log 2>&1; then echo "$(1): passed its bad input, see $(TEST_DIR)/$(1).log"; exit 1; fi; \
	grep -E '^FAIL $(strip $(3)) ' $(TEST_DIR)/$(1).log || \
	{ echo "$(1): no line 'FAIL $(strip $(3))', see $(TEST_DIR)/$(1).log"; exit 1; }

own-checks-test:
	@mkdir -p $(TEST_DIR)
	@$(call expect_fail,clock_slew,$(CLOCK_CASE) CHECK_CORNER=SS CHECK_MODE=func $(OPENROAD_CHECK) \
	  scripts/checks/clock_slew.tcl,clock_slew/SS/func)
	@$(call expect_fail,clock_tree,$(CLOCK_CASE) $(OPENROAD_CHECK) scripts/checks/clock_tree.tcl, \
	  clock_tree/(unclocked_sinks|insertion_delay|skew))
	@$(call expect_fail,clock_layers,$(CLOCK_CASE) $(OPENROAD_CHECK) scripts/checks/clock_layers.tcl, \
	  clock_layers/(trunk|leaf/leaf_1))
	@$(call expect_fail,slvt_share,CHECK_DB=$(CASES)/check_slvt_share.def $(OPENROAD_CHECK) scripts/checks/slvt_share.tcl, \
	  slvt_share)
	@$(call expect_fail,utilization,CHECK_DB=$(CASES)/check_utilization.def $(OPENROAD_CHECK) scripts/checks/utilization.tcl, \
	  utilization)
	@$(call expect_fail,four_state,CHECK_NETLIST=$(CASES)/check_four_state.v CHECK_DIR=$(TEST_DIR)/four_state \
	  tclsh scripts/checks/four_state.tcl,four_state/dsp_valid)
	@$(call expect_fail,scan_shift,CHECK_NETLIST=$(CASES)/check_scan_shift_broken.v CHECK_CHAINS=$(CASES)/check_scan_shift.chains \
	  CHECK_DIR=$(TEST_DIR)/scan_shift tclsh scripts/checks/scan_shift.tcl,scan_shift/chain(5|11|14))
	@CHECK_NETLIST=$(CASES)/check_scan_shift_good.v CHECK_CHAINS=$(CASES)/check_scan_shift.chains CHECK_DIR=$(TEST_DIR)/scan_good \
	  tclsh scripts/checks/scan_shift.tcl > $(TEST_DIR)/scan_good.log 2>&1 || \
	  { echo "scan_shift: failed its good netlist, see $(TEST_DIR)/scan_good.log"; exit 1; }
	@tail -1 $(TEST_DIR)/scan_good.log
	@CHECK_NETLIST=$(CASES)/check_scan_shift_good.v CHECK_CHAINS=$(CASES)/check_scan_shift_unparsed.chains \
	  CHECK_DIR=$(TEST_DIR)/scan_unparsed tclsh scripts/checks/scan_shift.tcl > $(TEST_DIR)/scan_unparsed.log 2>&1; \
	  [ $$? -eq 2 ] && grep 'ERROR cannot run: unparsed line' $(TEST_DIR)/scan_unparsed.log || \
	  { echo "scan_shift: ran on an unparsed chain list, see $(TEST_DIR)/scan_unparsed.log"; exit 1; }
	@echo "own-checks-test: every check failed on its bad input"
