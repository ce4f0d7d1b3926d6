# CHEST build and checks

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

THREADS ?= 8
BUILD ?= build
SIGNOFF ?= signoff
CONFIG := signoff/chest.toml

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include tools/checks.mk
include tools/equiv.mk

.PHONY: help cases model-test check-function early ci-flow check-slack ci power signoff clean

help:
	@echo "make ci          the landing checks (function, flow through the last stage, early constraints, floorplan)"
	@echo "make layout      the layout stages after placement, to the GDS and the hand-off views"
	@echo "make handoff     the hand-off set for chip integration in build/handoff, checked, with its manifest"
	@echo "make signoff     every level from a clean checkout to GDS, then the full sign-off run"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make bench       all testbench runs in the simulator"

# reference model and generated cases
cases:
	python3 tests/gen_cases.py

model-test:
	python3 tests/test_model.py

# function checks on the RTL
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

check-function:
	$(SIGNOFF) run $(CONFIG) --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/function

# constraints and taps on the placed design
early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early

# The flow at full size through detailed routing and its views, the checks of
# the placed and the final layout, and the proof of the flow's last netlist.
# Negative slack passes only where tb/pending lists it.
ci-flow:
	$(MAKE) --no-print-directory place check_floorplan early
	$(MAKE) --no-print-directory views check_layout check-slack
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(VIEWS_OUT)/chest.v

check-slack: $(VIEWS_OUT)/timing_slow.txt $(VIEWS_OUT)/timing_typical.txt $(VIEWS_OUT)/timing_fast.txt
	$(PYTHON) scripts/check_slack.py --views $(VIEWS_OUT)

ci: model-test check-function ci-flow

# Power ratios and IR drop of the three runs on the routed netlist
# POWER_SAIF names a folder of earlier activity files, so that only the
# power, IR and report steps run.
POWER_SAIF ?=
power: $(VIEWS_OUT)/chest.spef
	scripts/power_scenarios.sh --netlist $(VIEWS_OUT)/chest.v --def $(FINAL_OUT)/chest.def \
	    --spef $(VIEWS_OUT)/chest.spef --bumps $(FLOORPLAN_OUT)/bumps.toml --out $(BUILD)/power --jobs $(THREADS) \
	    --reports $(BUILD)/handoff/power $(if $(POWER_SAIF),--saif $(POWER_SAIF))

# Everything from a clean checkout: the flow to GDS and views, the sign-off
# command, then the project's own checks. Each runs even if an earlier one
# failed, and the target fails if any did.
# The full sign-off run holds several netlist simulations at once, so it
# takes fewer jobs than the layout has threads to stay within memory.
SIGNOFF_JOBS ?= 4
SIGNOFF_SCRIPTS = check_floorplan check_layout check-slack equiv check-xreset check-xreset-netlist \
    check-scan-shift power

signoff: layout
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	for target in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) --no-print-directory $$target EQUIV_NETLIST=$(VIEWS_OUT)/chest.v SCAN_NETLIST=$(VIEWS_OUT)/chest.v \
	        XRESET_NETLIST=$(VIEWS_OUT)/chest.v || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
