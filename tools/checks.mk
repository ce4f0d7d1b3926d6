# Simulator commands of the project's own simulation checks

CHECKS_TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ifndef SIM_RUN
include $(CHECKS_TOOLS_DIR)/tools.mk
endif

PYTHON ?= python3
BUILD ?= build
DESIGN_JSON ?= design.json
CHECK_THREADS ?= 2
CHECKS_OUT ?= $(BUILD)/checks

# netlists: the synthesized one, and the placed one with its chains stitched
XRESET_NETLIST ?= $(BUILD)/flow/synth/chest.v
SCAN_NETLIST ?= $(BUILD)/flow/place/chest.v
SCAN_CHAINS_REPORT ?=

# The scripts fill in {top}, {files} and {plusargs}. Both runs are four-state
# from X, and a netlist runs with the kit's cell models and no timing.
CHECK_SIM = $(SIM_RUN) sim --threads $(CHECK_THREADS) --top {top} -f {files} {plusargs}
CHECK_GATE_SIM = $(CHECK_SIM) -nospecify

.PHONY: check-xreset check-xreset-netlist check-scan-shift

check-xreset:
	$(PYTHON) scripts/reset_xcheck.py --design $(DESIGN_JSON) --simulator '$(CHECK_SIM)' \
	    --work $(CHECKS_OUT)/xreset

check-xreset-netlist:
	$(PYTHON) scripts/reset_xcheck.py --netlist $(XRESET_NETLIST) --simulator '$(CHECK_GATE_SIM)' \
	    --work $(CHECKS_OUT)/xreset_netlist

check-scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) $(if $(SCAN_CHAINS_REPORT),--chains $(SCAN_CHAINS_REPORT)) \
	    --simulator '$(CHECK_GATE_SIM)' --work $(CHECKS_OUT)/scan_shift
