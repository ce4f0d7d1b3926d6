# Testbench runs of design.json

BENCH_BUILD ?= $(BUILD)/tb
BENCH_JOBS ?= 4

.PHONY: bench bench-sim

# Verilator, built as sign-off builds the bench
bench:
	tb/run.sh --build $(BENCH_BUILD)/verilator --jobs $(BENCH_JOBS)

# The team's simulator; SIM_BENCH comes from tools/tools.mk and takes the file list last
bench-sim:
	@if [ -z "$(SIM_BENCH)" ]; then echo "FAIL  SIM_BENCH is not set in tools/tools.mk"; exit 1; fi
	tb/run.sh --build $(BENCH_BUILD)/sim --command "$(SIM_BENCH)"
