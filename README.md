# CHEST

CHEST is the PDCCH DMRS channel estimator of an NR handset modem. It takes the REs of four receive antennas from the FFT, keeps the DMRS of every configured CORESET, descrambles them into least-squares pilots, picks one of 32 Wiener coefficient sets per CORESET and symbol from the pilots' autocorrelation, and filters the pilots into an estimate for every RE. A tracker averages the 4x4 noise covariance of each CORESET across monitoring occasions. The block is hardened flat on ASAP7 at 1.475 GHz with two filter lanes (`LANES = 2` in `chest_pkg`) and 15 SRAM macros.

The design is **not signed off**. The full-size design goes from RTL through detailed routing in CI with no router violation, hold met at every corner and the routed netlist proved equal to the RTL. It misses setup at the slow corner by 20 to 46 ps, depending on the run. The power ratios have not been measured on the routed netlist. See Status below.

The RTL is frozen at `94eb741`. The frozen netlist synthesizes to 101,527 cells, and 63% starting utilization gives a core of 276.21 x 184.14 um in a die of 280.53 x 188.46 um. Later RTL changes need a reason from a report, a review or a failing test.

![Routed layout](doc/images/chest_layout.png)

The picture is the routed layout of the CI run of `29dbcf2` (scripts/layout_picture.tcl). The eight pilot-buffer macros and the two coefficient stacks stand in facing pairs along the south edge, the covariance state macro and the two FIFO macros in the middle band. The stream pins are on the north edge, and APB, test, clocks and resets on the west edge.

## Targets and results

Figures name their run. "CI" is the CI run (`.ci/run`, 31 min) of commit `29dbcf2` on a clean clone. "make signoff" is the run of `make signoff` of commit `12daf78` from a clean clone, which has the same RTL and differs only in the scan stitch order (runs/make-signoff-1.rst).

| target | specification | result | from |
|---|---|---|---|
| core clock | 1.475 GHz (677.9 ps) at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | sign-off slack check -20.1 ps (9 endpoints, -0.066 ns in all), inside the first pass's set selection; flow -25.5 ps (make signoff) and -45.7 ps (CI); typical +103.6 ps, fast +167.7 ps (CI) | make signoff, CI |
| hold | 8 ps uncertainty, 50 ps at macro inputs | +6.9 ps slow, +5.0 ps typical, +1.7 ps fast (CI); met at sign-off in both modes (make signoff) | CI, make signoff |
| cells | about 80,000; the flow stops above 110,000 | 101,527 at LANES = 2 (157,000 at 4 before the reductions) | runs/synthesis-trial.rst, CI |
| throughput | LANES/4 REs a cycle (500 estimates per kcycle at LANES = 2) | 500.00 (1000.00 at LANES = 4) | testbench run `workload` |
| latency | last RE in to first estimate out at most 24 cycles | 22 (workload), 24 at most in any run (`selection`) | testbench runs |
| testbench | every run passes | twelve of twelve in the sign-off command's bench check; every run also passes from eight random start states in RTL simulation | CI, runs/random-start.rst |
| coverage | 90% of lines and branches | 99.6% of lines, 98.2% of branches | sign-off coverage check, CI |
| mutants | 85% of all, 70% of control logic | 28 of 30, 16 of 20 | sign-off mutants check, CI |
| routing | signals on M1 to M7, M8 and M9 for power | 0 router violations, 0 unrouted nets; 20 tracks of global-route overflow on 19 edges left to the router | CI |
| outline | 3:2, 63% starting utilization | core 276.21 x 184.14 um at 63.0% (32,045 um2 of cells and macros over 50,861 um2) | CI floorplan check |
| pin order | north: cov, est, re; west: APB and test | met on the placed and final layout | scripts/check_floorplan.py, CI |
| SLVT share | at most 25% of cells | 4.5% of the synthesized netlist | flow/netlist_cells.py, CI |
| equivalence | routed netlist equal to the RTL | proved | `make equiv` in CI |
| crossings | every crossing structured and listed | 7 of 7 on the CI layout, after the scan stitch fix | sign-off crossings check |
| slew | Liberty and SDC limits | met in both modes (the scan_en tree is now repaired for slew) | sign-off electrical check, make signoff |
| scan | 16 chains (14 on clk, 2 on pclk), shifted through on the routed netlist | 16 of 16 shifted on the routed netlist of the CI run of `cb0b5f3`; not run again since the stitch fix | `make check-scan-shift` |
| reset | no control output unknown after reset, four-state | 835 checks pass on the routed netlist of the CI run of `cb0b5f3`; not run again | `make check-xreset-netlist` |
| idle and one-carrier power | at most 15% and 40% of full load | not measured on the routed netlist | scripts/power_scenarios.sh |
| static IR drop | at most 3% a rail at 1.25 times each run's power | sign-off drop from the bumps 1.86% (VDD, 13.0 mV) and 2.35% (VSS, 16.4 mV) at the workload's power against 2.4% (2.59% on VDD before the FIFO halo change, runs/power-grid.rst); the project's three-scenario script has not run on the routed design | sign-off ir check, make signoff |

## Status

Closed: the specification, interface and design review table (doc/); the reference model and the twelve generated cases; the whole RTL with all macros behind wrappers, frozen at `94eb741`; the testbench, with mutants and coverage in CI; the constraints for both modes; synthesis, floorplan, pins, power grid, scan swap and stitch, placement, clock tree, repair, global and detailed routing, fill, GDS merge and the hand-off views (`make layout`); the floorplan check on the placed and the final layout; the slack check and the equivalence proof in CI; the project's scripts for power ratios and IR drop (`make power`). The gate-level failure from random start states was traced to the pilot macros' read registers and fixed (runs/random-start.rst), and the scan-enable slew and the scan chain that ended on a synchronizer are fixed.

Open, each listed in `signoff/pending` with its figure:

- setup slack at the slow corner, -20.1 ps at sign-off and -25.5 to -45.7 ps in the flow. Placement meets it, and the loss comes with the clock tree, which hangs a subtree behind each clock gate: `noise_scaled` in the first pass's set selection sits behind a second-level gate and its capture register does not. Copying the gates to their register groups met setup at sign-off (+6.7 ps), but that routed netlist could not be proved equal to the RTL, so the copies are held back (runs/clock-tree-gates.rst). The input register's gate enable still comes from `re_valid`, and the output stages' from `est_ready` and `cov_ready`;
- global-route overflow of 20 tracks beside the state macro and over the FIFO macros, where the macros' hold buffers and the FIFO grid crowd; the detailed router clears it (`flow_global_overflow`);
- `make signoff` from a clean checkout ran at `12daf78` and was stopped before it ended. The checks that reported passed (size, placement, structure, design, grid, lvs, equiv, parasitics, corners, coverage, rtl, bench, power, routing, macros, and ir at 1.86% and 2.35%) or are answered since (rebuilt: the bump file copied again; crossings: the scan stitch; electrical: the slew row removed), except slack. Gate-level simulation, DRC, mutants, the late checks and the project's own scripts on that layout did not report (runs/make-signoff-1.rst). The gate-level runs are therefore still listed (`chest:gatesim:*`);
- the power ratios and the three-scenario IR drop on the routed netlist have no figures yet. The testbench build around the routed netlist takes over 40 minutes and up to 20 GB;
- the clock tree hangs the root gates' enable flops on the leaves, not on the gate's input net as the plan says, because there their enable logic misses setup;
- nine reads in the sequencer, front end, window and tracker can index past the end of an array, where simulation gives x and the netlist any value; the equivalence job therefore takes the RTL's x as a don't-care;
- weaknesses found: the tracker's rings rely on symbol spacing (5 cycles of margin at LANES = 4) rather than an interlock, and the front end reads the sequencer's match in place on a timing argument; both are covered by assertions or runs, not by proof. No run yet holds two pending covariance matrices from different symbols with the higher context first. The bump feed points are a committed copy that must be refreshed (`make bumps`) whenever the netlist changes the die, which the rebuilt check enforces. The design's assertions fire at time zero from a random start state, before the reset has reached their guard. The twelve runs take about 27 s of simulation in the sign-off bench check, and the `selection` run reaches the latency limit of 24 exactly.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model self-test; the sign-off command's lock, design, bench, mutants and coverage checks; the flow at full size through detailed routing and the hand-off views; the early constraint check on the placed DEF; the floorplan check on the placed and final layouts; the slack check, which fails on negative slack that signoff/pending does not list; and the equivalence proof of the views' netlist against the RTL. `make layout` builds the GDS and views, `make power` measures the power ratios and IR drop on the routed netlist, and `make signoff` rebuilds everything and runs the whole sign-off and the project's own checks. `make cases` regenerates the testbench cases from the model.

Required tools: the installed `signoff` command, which is the project's sign-off, and the synthesis, layout, simulation and equivalence tools described in `tools/README.rst`, together with OpenROAD, Yosys, KLayout's Python module, Verilator, Python 3 with NumPy and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `build/` holds every result and is never committed.

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/, macros/ | the RTL and the behavioural models of the four macros |
| model/, tests/ | reference model, case generator and cases |
| tb/ | testbench |
| constraints/, flow/ | constraints by mode and the layout scripts |
| scripts/ | the project's own checks and measurements |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| runs/ | run table and records |
| tools/ | tool commands, synthesis script and versions |
