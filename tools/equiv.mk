# Equivalence of the flow's last netlist with the RTL, included by the top Makefile
#
# The checker refuses inputs reached through a symbolic link or lying in its
# own working folder, so the job runs in the real path of EQUIV_OUT with its
# inputs one folder below. Only exit 0 passes.

EQUIV_NETLIST ?= $(SYNTH_OUT)/chest.v
EQUIV_STAGES ?= $(SYNTH_OUT)/stages
EQUIV_OUT ?= $(FLOW_BUILD)/equiv
EQUIV_WALL ?= 1800
EQUIV_SCAN_PORTS ?= scan_out

.PHONY: equiv

# The RTL reads no array past its end, so gatesyn ref reports no such finding,
# and the job keeps eqcheck's default for the reference's x: the netlist must
# agree whatever value an x takes. The clocks are asynchronous, so glitch and
# crossing rules are off here and left to the sign-off crossing check. Scan is
# held off, and the scan outputs, which the RTL ties low, are taken off both
# designs. eqcheck relates no registers across the tree builder's clock-gate
# copies, so it reads the netlist with each group of copies merged back into
# one gate, which the script does only where the copies' clock, enable and test
# enable come from the same nets.
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_OUT)
	mkdir -p $(EQUIV_OUT)/in
	$(GATESYN) ref --top chest $(addprefix --lib ,$(STANDARD_LIBS) $(MACRO_LIBS)) \
	    $(addprefix --remove-port ,$(EQUIV_SCAN_PORTS)) \
	    -o $(EQUIV_OUT)/in/ref.v --findings $(EQUIV_OUT)/in/findings.txt $(DESIGN_FILES) \
	    > $(EQUIV_OUT)/ref.log 2>&1 || { tail -20 $(EQUIV_OUT)/ref.log; exit 1; }
	$(PYTHON) $(TOOLS_DIR)/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_OUT)/in/ports.v $(EQUIV_SCAN_PORTS)
	$(PYTHON) $(TOOLS_DIR)/merge_gate_copies.py $(EQUIV_OUT)/in/ports.v $(EQUIV_OUT)/in/net.v
	cp -r $(EQUIV_STAGES) $(EQUIV_OUT)/in/stages
	{ \
	    echo "input_paths:"; \
	    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	    echo "verilog_design1_top: 'chest'"; \
	    echo "verilog_design2_top: 'chest'"; \
	    echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(STANDARD_LIBS) $(MACRO_LIBS),'$(lib)'))]"; \
	    echo "mode: replace"; \
	    echo "coarse_cells: true"; \
	    echo "clock: ['clk', 'pclk']"; \
	    echo "control_rule: off"; \
	    echo "constants: {scan_en: 0, test_mode: 0}"; \
	    echo "hints: ['in/stages']"; \
	    echo "report_json: 'report.json'"; \
	    echo "log_file: 'equiv.log'"; \
	    echo "threads: $(THREADS)"; \
	    echo "budget_wall_s: $(EQUIV_WALL)"; \
	} > $(EQUIV_OUT)/job.yaml
	( cd -P $(EQUIV_OUT) && $(EQCHECK) --config job.yaml > run.log 2>&1 ); status=$$?; \
	    grep -h "Verdict" $(EQUIV_OUT)/run.log | tail -1; \
	    if [ $$status -ne 0 ]; then echo "equiv: exit $$status, see $(EQUIV_OUT)/equiv.log"; exit 1; fi

comma := ,
space := $(empty) $(empty)
