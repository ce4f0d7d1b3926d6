# CHEST

CHEST is the PDCCH DMRS channel estimator of an NR handset modem. It takes the REs of four receive antennas from the FFT, keeps the DMRS of every configured CORESET, descrambles them into least-squares pilots, picks one of 32 Wiener coefficient sets per CORESET and symbol from the pilots' autocorrelation, and filters the pilots into an estimate for every RE. A tracker averages the 4x4 noise covariance of each CORESET across monitoring occasions. The block is hardened flat on ASAP7 at 1.475 GHz with two filter lanes (`LANES = 2` in `chest_pkg`) and 15 SRAM macros.

The design is **not signed off**. The full-size design goes from RTL through detailed routing in CI with no router violation, hold met at every corner and the routed netlist proved equal to the RTL, but it misses setup at the slow corner by 53.9 ps, and the complete sign-off run, the power ratios and the IR check have not yet run on the routed design. See Status below.

![Routed layout](doc/images/chest_layout.png)

The picture is the routed layout of the CI run of `cb0b5f3` (runs/full-size-route.rst): the eight pilot-buffer macros and the two coefficient stacks in facing pairs along the south edge, the covariance state macro and the two FIFO macros in the middle band, stream pins on the north edge and APB, test, clocks and resets on the west edge.

## Targets and results

Figures are from the CI run (`.ci/run`, 27 min) of commit `cb0b5f3` on a clean clone, whose RTL, flow and checks are those of the landing commit, unless a row says otherwise.

| target | specification | result | from |
|---|---|---|---|
| core clock | 1.475 GHz (677.9 ps) at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | setup -53.9 ps (TNS -1.16 ns) by the flow and -43.3 ps (53 endpoints, -0.59 ns) by the sign-off command's slack check, led by the clock tree's skew; typical +84.5 ps, fast +145.0 ps; placed -2.1 ps with ideal clocks | runs/full-size-route.rst |
| hold | 8 ps uncertainty, 50 ps at macro inputs | +8.1 ps slow, +4.6 ps typical, +0.7 ps fast | runs/full-size-route.rst |
| cells | about 80,000; the flow stops above 110,000 | 102,181 at LANES = 2 (157,000 at 4 before the reductions) | runs/synthesis-trial.rst, runs/full-size-route.rst |
| throughput | LANES/4 REs a cycle (500 estimates per kcycle at LANES = 2) | 500.00 (1000.00 at LANES = 4) | testbench run `workload` |
| latency | last RE in to first estimate out at most 24 cycles | 22 (workload), 23 at most in any run | testbench runs |
| testbench | every run passes | twelve of twelve pass in the sign-off command's bench check (27.8 s of simulation), and in the simulator of tools/ (run of 481654c) | `make check-function`, `make bench-sim` |
| coverage | 90% of lines and branches | 99.6% of lines, 98.2% of branches | sign-off coverage check |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 16 of 20 | sign-off mutants check |
| routing | signals on M1 to M7, M8 and M9 for power | 0 router violations, 0 unrouted nets, 0 after the fill; 3 tracks of global-route overflow left to the router | runs/full-size-route.rst |
| outline | 3:2, 63% starting utilization | core 276.3 x 184.1 um at 63.0%, 70% after the tree, repair and fill | flow/floorplan.tcl, runs/full-size-route.rst |
| pin order | north: cov, est, re; west: APB and test | met (floorplan check on the placed and final layout, which fails on six faulted copies) | scripts/check_floorplan.py |
| SLVT share | at most 25% of cells | 4.0% of the synthesized netlist | flow/netlist_cells.py |
| equivalence | routed netlist equal to the RTL | the routed netlist (the views' netlist) proved equal to the RTL | `make equiv` in CI |
| scan | 16 chains (14 on clk, 2 on pclk), shifted through on the routed netlist | 16 of 16 shift (14 of 1,610 or 1,611 flops on clk, 2 of 153 on pclk), four-state, routed netlist of the CI run | `make check-scan-shift` |
| reset | no control output unknown after reset, four-state | 835 checks pass on the routed netlist of the CI run | `make check-xreset-netlist` |
| idle and one-carrier power | at most 15% and 40% of full load | not measured on the routed netlist yet | scripts/power_scenarios.sh |
| static IR drop | at most 3% a rail at 1.25 times each run's power | sign-off drop from the bumps 2.59% (VDD) and 1.55% (VSS) at the workload's power against 2.4%, worst in the channel between the FIFO macros (6.87% and 5.64% with ideal supplies on the old grid); the project's three-scenario script has not run on the routed design | sign-off ir check, runs/power-grid.rst |

## Status

Closed: the specification, interface and design review table (doc/); the reference model and the twelve generated cases; the whole RTL with all macros behind wrappers; the testbench, with mutants and coverage in CI; the constraints for both modes; synthesis, floorplan, pins, power grid, scan swap and stitch, placement, clock tree, repair, global and detailed routing, fill, GDS merge and the hand-off views (`make layout`); the floorplan check on the placed and the final layout; the slack check and the equivalence proof in CI; the project's scripts for power ratios and IR drop (`make power`).

Open, each listed in `signoff/pending` with its figure:

- setup slack at the slow corner, -53.9 ps after routing; placement meets it within 2.1 ps, and the loss comes with the clock tree: `re_valid` into the front end's input clock gate near the root, and 74 ps of skew inside the first pass's set selection (`flow_setup_slack`). With the clock gates copied by the tree builder the same placement met setup at sign-off with +6.7 ps, but that routed netlist could not be proved equal to the RTL, so the copies are held back (runs/clock-tree-gates.rst);
- single-track global-route overflow beside the state macro and over the FIFO macros, where the hold buffers for the macros' 50 ps input hold crowd; the detailed router clears it (`flow_global_overflow`);
- `make signoff` from a clean checkout has not run, and the RTL is not frozen. A complete sign-off run of the CI layout had, when this was written, passed placement, size, grid, design, equiv, rtl, lvs, coverage, macros, bench, parasitics, corners and routing, and passed power, failed gatesim (every run from random start states: an unreset register reaches the estimates, `chest:gatesim:*`), IR (6.87% on VDD and 5.64% on VSS against 2.4%, worst at the FIFO macros, `chest:ir:drop/*`), slack (setup above), electrical (two clock-gate test-enable pins on the `scan_en` tree at 0.3267 ns against 0.32 ns, `chest:electrical:slew/*`), structure and crossings (both since answered in signoff/chest.toml and passing when run alone); mutants, DRC and the rest had not reported when the session's runs ended (runs/full-size-route.rst);
- the power ratios and IR drop on the routed netlist have no figures yet. The testbench build around the routed netlist (with activity tracing) takes over 40 minutes and up to 20 GB, and its first run, on route-1, showed estimate mismatches although that netlist is proved equal to the RTL: with zero-delay clock trees the flops on later branches raced the earlier ones. Flops and macros now update 1 ps after their edge in that build, which has not been run again;
- the sign-off drop, now fed from the bumps, is 2.59% on VDD against 2.4% with the denser grid: a core M5 pair falls in the halo of the FIFO macros' own grid and leaves the channel between them short (`chest:ir:drop/*`, runs/power-grid.rst);
- the clock tree hangs the root gates' enable flops on the leaves, not on the gate's input net as the plan says, because there their enable logic misses setup; the tree builder reports the pclk registers 34.5 ps apart against its 30 ps bound and passes it;
- nine reads in the sequencer, front end, window and tracker can index past the end of an array (twelve contexts in a four-bit index, for example), where simulation gives x and the netlist any value; the equivalence job therefore takes the RTL's x as a don't-care, and the reads should be bounded;
- weaknesses found: the tracker's rings rely on symbol spacing (5 cycles of margin at LANES = 4) rather than an interlock, and the front end reads the sequencer's match in place on a timing argument; both are covered by assertions or runs, not by proof. No run yet holds two pending covariance matrices from different symbols with the higher context first. The twelve runs take 27.8 s of simulation in the sign-off bench check (about 45 s with the build on a loaded machine).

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
