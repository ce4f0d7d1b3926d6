# CHEST

CHEST is the PDCCH DMRS channel estimator of an NR handset modem. It takes the REs of four receive antennas from the FFT, keeps the DMRS of every configured CORESET, descrambles them into least-squares pilots, picks one of 32 Wiener coefficient sets per CORESET and symbol from the pilots' autocorrelation, and filters the pilots into an estimate for every RE. A tracker averages the 4x4 noise covariance of each CORESET across monitoring occasions. The block is meant to be hardened flat on ASAP7 at 1.475 GHz with four filter lanes and 19 SRAM macros.

The design is **not signed off**. The RTL, the reference model and the testbench are complete; the synthesized netlist is over the flow's cell limit, so nothing has been placed yet. See Status below.

## Targets and results

Figures are from commit `cf7bc42` unless a row says otherwise.

| target | specification | result | from |
|---|---|---|---|
| core clock | 1.475 GHz (677.9 ps) at SS, 0.63 V, 100 C | not yet timed after placement; synthesis estimate misses by 56 ps without the tracker | runs/synthesis-trial.rst |
| cells | about 80,000; the flow stops above 110,000 | 156,978 at LANES = 4 (134,876 at 2, 112,641 at 1) | runs/synthesis-trial.rst |
| throughput | LANES/4 REs a cycle (1000 estimates per kcycle at LANES = 4) | 999.71 | testbench run `workload` |
| latency | last RE in to first estimate out at most 24 cycles | 21 | testbench run `workload` |
| testbench | nine runs pass | six of nine pass (`apb`, `resets`, `covblock` fail) | tb/pending |
| outline | 3:2, 63% starting utilization | not placed | |
| pin order | north: cov, est, re; west: APB and test | scripted, not yet applied to the design | flow/pins.tcl |
| SLVT share | at most 25% of cells | not measured on the design | scripts/slvt_share.py |
| idle and one-carrier power | at most 15% and 40% of full load | not measured | |
| static IR drop | at most 3% a rail at 1.25 times full load | not measured | |

## Status

Closed: the specification (doc/), the design review table, the reference model with its Gold sequence self-test, the generated cases, the whole RTL with all 19 macros behind wrappers, the top-level testbench, the constraints for both modes, the synthesis script and the floorplan, pin, grid, scan and placement scripts.

Open, each listed in `signoff/pending` or `tb/pending` with its figure:

- three testbench runs fail on the sequencer's write rule, a reset case and the covariance back-pressure rule;
- the synthesized netlist is 43% over the flow's cell limit, mostly in the first pass's set selection, the lanes and the tracker, so placement, clock tree, routing and every layout check have not run;
- throughput is 999.71 estimates per kcycle against 1000, because one RE of the workload is held for 24 cycles;
- mutants, coverage, power, IR drop, the scan shift and four-state reset checks on the netlist.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model self-test, the sign-off command's lock, design and testbench checks, the flow as far as it goes, the early constraint check and the floorplan check. `make signoff` rebuilds everything and runs the whole sign-off. `make cases` regenerates the testbench cases from the model.

Required tools: the installed `signoff` command, which is the project's sign-off, and the synthesis, layout, simulation and equivalence tools described in `tools/README.rst`, together with OpenROAD, Verilator, Python 3 with NumPy and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `build/` holds every result and is never committed.

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/, macros/ | the RTL and the behavioural models of the four macros |
| model/, tests/ | reference model, case generator and cases |
| tb/ | testbench |
| constraints/, flow/ | constraints by mode and the layout scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| runs/ | run table and records |
| tools/ | tool commands, synthesis script and versions |
