# CHEST

CHEST is the PDCCH DMRS channel estimator of an NR handset modem. It takes the REs of four receive antennas from the FFT, keeps the DMRS of every configured CORESET, descrambles them into least-squares pilots, picks one of 32 Wiener coefficient sets per CORESET and symbol from the pilots' autocorrelation, and filters the pilots into an estimate for every RE. A tracker averages the 4x4 noise covariance of each CORESET across monitoring occasions. The block is meant to be hardened flat on ASAP7 at 1.475 GHz with four filter lanes and 19 SRAM macros.

The design is **not signed off**. The RTL, the reference model and the testbench are complete and every testbench run passes, but the synthesized netlist is over the flow's cell limit, so the flow stops after synthesis and nothing has been placed by the flow. See Status below.

![Trial placement](doc/images/chest_trial_place.png)

The picture is the trial placement of runs/trial-placement.rst (the cell limit lifted for that one run): eight pilot-buffer macros and four coefficient stacks in facing pairs along the south edge, the covariance macro and the two FIFO macros in the middle band, stream pins on the north edge and APB, test, clocks and resets on the west edge.

## Targets and results

Figures are from commit `f765c84` (the RTL of `01de8a2` with the tracker fix of `f765c84`'s parent) unless a row says otherwise.

| target | specification | result | from |
|---|---|---|---|
| core clock | 1.475 GHz (677.9 ps) at SS, 0.63 V, 100 C | not timed by the flow; synthesis estimate misses by 71 ps; the trial placement misses by 138.9 ps | runs/trial-placement.rst |
| cells | about 80,000; the flow stops above 110,000 | 157,000 at LANES = 4 (134,876 at 2, 112,641 at 1) | runs/synthesis-trial.rst |
| throughput | LANES/4 REs a cycle (1000 estimates per kcycle at LANES = 4) | 1000.00 | testbench run `workload` |
| latency | last RE in to first estimate out at most 24 cycles | 21 (workload), at most 23 in any run | testbench runs |
| testbench | every run passes | nine of nine pass in the sign-off command's bench check | `make check-function` |
| mutants | 26 of 30 and 14 of 20 in control logic caught | 22 of 30 (control logic met) | `make check-function` |
| outline | 3:2, 63% starting utilization | 321.4 x 214.4 um at 62.97% in the trial placement; not placed by the flow | runs/trial-placement.rst |
| pin order | north: cov, est, re; west: APB and test | met in the trial placement (floorplan check passes, and fails on five faulted copies) | flow/pins.tcl, scripts/check_floorplan.py |
| SLVT share | at most 25% of cells | 3.1% of the synthesized netlist | flow/netlist_cells.py |
| idle and one-carrier power | at most 15% and 40% of full load | not measured | |
| static IR drop | at most 3% a rail at 1.25 times full load | not measured | |

## Status

Closed: the specification (doc/), the design review table, the reference model with its Gold sequence self-test, the generated cases, the whole RTL with all 19 macros behind wrappers, the top-level testbench with all nine runs passing, the constraints for both modes, the synthesis script, and the floorplan, pin, grid, scan and placement scripts with their floorplan check.

Open, each listed in `signoff/pending` with its figure where a check reports it:

- the synthesized netlist is 43% over the flow's cell limit, mostly in the lanes, the first pass and the tracker, so the flow does not place, and the clock tree, routing and every layout, power and IR check have not run;
- the scan-port exceptions match no path until the chains are stitched, which needs placement;
- mutants run in CI and catch 22 of 30 against a bar of 26, so the survivors need directed tests; coverage is not yet part of CI, and the four-state reset check, the scan shift simulation and equivalence have not run on a netlist of the flow;
- LANES stays at 4, the configuration on which the testbench passes, while the size is brought down; LANES = 2 alone still leaves 134,876 cells.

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
