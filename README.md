# CHEST

CHEST is the PDCCH DMRS channel estimator of an NR handset modem. It takes the REs of four receive antennas from the FFT, keeps the DMRS of every configured CORESET, descrambles them into least-squares pilots, picks one of 32 Wiener coefficient sets per CORESET and symbol from the pilots' autocorrelation, and filters the pilots into an estimate for every RE. A tracker averages the 4x4 noise covariance of each CORESET across monitoring occasions. The block is hardened flat on ASAP7 at 1.475 GHz with two filter lanes (`LANES = 2` in `chest_pkg`) and 15 SRAM macros.

The design is **not signed off**. In the layout flow of this commit, setup and hold are met at every corner and mode, both in the flow and at sign-off, the static drop is met, the router leaves no violation, and the routed netlist is proved equal to the RTL. A complete `make signoff` of the previous layout passed 28 sign-off checks and failed the static drop, which this commit's floorplan mends. The one-carrier power ratio missed its bound on that layout, and the RTL has since been changed so that each unit's clock follows its work. That change is not yet measured on a layout. What stays open is listed under Status below.

The RTL is frozen at `94eb741`, with one later change, the clock gating of doc/design_review.rst (Clock gating review), which synthesizes to 100,318 cells. The frozen netlist synthesizes to 101,527 cells, and 63% starting utilization gives a core of 276.21 x 184.14 um in a die of 280.53 x 188.46 um. Later RTL changes need a reason from a report, a review or a failing test.

![Routed layout](doc/images/chest_layout.png)

The picture is the routed layout of run fifo-1, the layout of `71b2763` (runs/make-signoff-3.rst), drawn from its final DEF by scripts/layout_picture.py (`make layout_picture`). Standard cells are coloured by unit (the unnamed cells of synthesis by the unit of the cells that share their nets), and clock and repair buffers are grey. The eight pilot-buffer macros and the two coefficient stacks stand in facing pairs along the south edge, the covariance state macro and the two FIFO macros in the middle band. The stream pins are on the north edge, and APB, test, clocks and resets on the west edge. The M8 and M9 straps cover the whole core but are drawn only along the east edge.

## Targets and results

Figures name their run. "fifo-1" is the flow of `71b2763`, whose layout scripts this commit keeps (the FIFO channel centred between strap pairs and the ECO in rounds), run with `make ci-flow THREADS=8`, followed by one run of the sign-off command's slack, electrical, equiv, rtl, structure, grid, ir, placement, routing and rebuilt checks on its layout (runs/make-signoff-3.rst). "make signoff" is the complete `make signoff` of `5b14b60` from a clean clone, whose layout is the earlier gates-4 layout (runs/make-signoff-3.rst). "power" is the project's power script, run whole on the fifo-1 layout (runs/power-scenarios.rst). The RTL and synthesis are the same in all of them. The CI run (`.ci/run`, 39 min) of `71b2763` on a clean clone repeated the fifo-1 flow figures exactly (setup +0.1 ps, hold +16.6, +10.5 and +2.2 ps, 51 tracks of overflow, routed netlist equivalent).

| target | specification | result | from |
|---|---|---|---|
| core clock | 1.475 GHz (677.9 ps) at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | sign-off setup +4.4 ps slow, +110.7 ps typical, +164.9 ps fast, both modes; flow +0.1 ps slow (make signoff: +1.1 ps) | fifo-1 |
| hold | 8 ps uncertainty, 50 ps at macro inputs | sign-off +16.1 ps slow, +10.4 ps typical, +5.3 ps fast in both modes (make signoff: +2.8 ps fast) | fifo-1 |
| cells | about 80,000; the flow stops above 110,000 | 101,527 at LANES = 2 (157,000 at 4 before the reductions) | runs/synthesis-trial.rst, CI |
| throughput | LANES/4 REs a cycle (500 estimates per kcycle at LANES = 2) | 500.00 (1000.00 at LANES = 4) | testbench run `workload` |
| latency | last RE in to first estimate out at most 24 cycles | 22 (workload), 24 at most in any run (`selection`) | testbench runs |
| testbench | every run passes, on RTL and netlists | sixteen of sixteen bench items; every run passes on the synthesized and final netlists from three random starts and from all ones | make signoff |
| coverage | 90% of lines and branches | 99.6% of lines, 98.2% of branches | sign-off coverage check, make signoff |
| mutants | 85% of all, 70% of control logic | 28 of 30 (93.3%), 16 of 20 (80.0%) | sign-off mutants check, make signoff |
| routing | signals on M1 to M7, M8 and M9 for power | 0 router violations, 0 unrouted nets; 51 tracks of global-route overflow on 50 edges left to the router | fifo-1 |
| DRC and LVS | no class of error beyond a stock block's | DRC 0 violations; LVS 7 of 7 (not yet run on fifo-1) | make signoff |
| outline | 3:2, 63% starting utilization | core 276.21 x 184.14 um at 63.0% (32,045 um2 of cells and macros over 50,861 um2) | floorplan check, fifo-1 and make signoff |
| pin order | north: cov, est, re; west: APB and test | met on the placed and final layout | scripts/check_floorplan.py, fifo-1 |
| SLVT share | at most 25% of cells | 4.5% of the synthesized netlist, and 43 more cells swapped by the ECO | flow/netlist_cells.py, fifo-1 |
| equivalence | routed netlist equal to the RTL | proved by eqcheck (gate copies merged first, tools/README.rst); sign-off equiv and rtl pass | fifo-1 |
| crossings | every crossing structured and listed | 7 of 7 | make signoff |
| slew | Liberty and SDC limits | met in both modes | sign-off electrical check, fifo-1 |
| scan | 16 chains (14 on clk, 2 on pclk), shifted through on the routed netlist | 16 of 16 shifted | `make check-scan-shift`, make signoff |
| reset | no control output unknown after reset, four-state | 835 checks pass on the RTL and on the routed netlist | `make check-xreset-netlist`, make signoff |
| idle power | at most 15% of full load (standard cells) | 12.1% (5.22 of 43.11 mW) | power |
| one-carrier power | at most 40% of full load (standard cells) | **54.1% (23.34 of 43.11 mW), missed**; about 28% expected after the gating change (estimate) | power; CHEST specification, Expected power |
| static IR drop, sign-off | at most 2.4% at the workload's power | 1.76% (12.3 mV) (make signoff: 2.51%, failed) | sign-off ir check, fifo-1 |
| static IR drop, three runs | at most 3% a rail at 1.25 times each run's power | 1.67% full load, 1.53% one carrier, 1.49% idle (worst rail) | power |

## Status

Closed: the specification, interface and design review table (doc/); the reference model and the twelve generated cases; the whole RTL with all macros behind wrappers, frozen at `94eb741`; the testbench, with mutants and coverage in CI; the constraints for both modes; synthesis, floorplan, pins, power grid, scan swap and stitch, placement, clock tree with gate copies, repair, global and detailed routing, the timing ECO, fill, GDS merge and the hand-off views (`make layout`); the floorplan check on the placed and the final layout; the slack check and the equivalence proof in CI; the project's scripts for power ratios and IR drop (`make power`), scan shift and the four-state reset simulation, all of which now run to a result. `make signoff` ran to its end from a clean checkout of `5b14b60` (runs/make-signoff-3.rst): 28 sign-off checks passed, among them slack, DRC, LVS, gate-level simulation, crossings, coverage and mutants, and the project's floorplan, slack, equivalence, reset and scan checks passed. Its one failed check, the static drop (2.51%), is mended in this commit's floorplan (1.76% on fifo-1).

Open:

- the one-carrier power ratio is 54.1% against 40% on fifo-1 (`power_ratios` in `signoff/pending`), because the units' clock gates stayed open for a whole symbol. The RTL now opens each root gate on the unit's own work and next input, with second-level gates on the stage valids (CHEST specification, Clock gating). In the simulator the root gates at one carrier are open in 6 to 13% of the cycles instead of 93 to 99%, and every bench run gives the same cycles, estimates and latency. The expected ratio is about 28%, but the layout and the power runs have not been repeated, so the item stays pending. The timing of the new enables is unchecked beyond synthesis;
- `make signoff` has not been run on this commit's layout. On fifo-1 the sign-off command's slack, electrical, equiv, rtl, structure, grid, ir, placement, routing and rebuilt checks passed in one run, and DRC, LVS, gate-level simulation, crossings and the rest were last run on the gates-4 layout. The record file runs/signoff.csv holds the figures of an earlier `--record` run on the gates-4 layout and lacks five figures, so the record check failed in the make signoff run (`chest:record:*` in `signoff/pending`). A `--record` run on fifo-1 passed every check it reached (bench, size, placement, routing, power, slack, ir) and was stopped in the exceptions check for time, before it wrote the file;
- global-route overflow of 51 tracks on 50 edges over the west FIFO macro and south-east of the state macro; the detailed router clears it (`flow_global_overflow` in `signoff/pending`);
- setup slack is +0.1 ps in the flow and +4.4 ps at sign-off, and hold +2.2 ps in the flow at the fast corner, so a small change of placement can bring a miss back. Moving the FIFO macros by under a micron cost 29 ps at placement, which the ECO then recovered;
- the clock tree hangs the root gates' enable flops on the leaves, not on the gate's input net as the plan says, because there their enable logic misses setup;
- the RTL changes after the freeze (reads padded to the full range of their index, assertions held until the first reset; doc/design_review.rst) synthesize to 100,469 cells, which the equivalence proof finds equal to the RTL with the reference's x free, but the layout has not been rebuilt from that netlist, so the layout figures above are those of the frozen RTL (runs/bounds.rst);
- weaknesses found: the tracker's rings rely on symbol spacing (5 cycles of margin at LANES = 4) rather than an interlock, and the front end reads the sequencer's match in place on a timing argument; both are covered by assertions or runs, not by proof. The bump feed points are a committed copy that must be refreshed (`make bumps`) whenever the netlist changes the die, which the rebuilt check enforces. The equivalence proof in CI reads the routed netlist with the clock-gate copies merged back, a step that its script checks on the copies' inputs; the sign-off command's equiv and rtl checks read the netlist as it is. The six mutants that survive the benches (two of all, four of the control logic) change nothing at the ports of the design as built, for the reasons given in doc/design_review.rst, so the mutant figures stay below 100%. The FIFO register file's Liberty view draws about 8 mW, far above the specification's 1.2 mW for IR, and the sign-off drop uses the Liberty figure. The short rows in the pilot columns' channels reach a strap only 4.2 to 5.4 um from their far end, as the FIFO channel's did, but their cells draw little. The full-load power is taken over a steady-state window of 30,000 cycles, not the whole run. The `selection` run reaches the latency limit of 24 exactly.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model self-test; the sign-off command's lock, design, bench, mutants and coverage checks; the flow at full size through detailed routing, the timing ECO and the hand-off views; the early constraint check on the placed DEF; the floorplan check on the placed and final layouts; the slack check, which fails on negative slack that signoff/pending does not list; and the equivalence proof of the views' netlist against the RTL. `make layout` builds the GDS and views, `make power` measures the power ratios and IR drop on the routed netlist and writes the power hand-off reports (by group and unit, ratios, drops and drop maps) into build/handoff/power (`POWER_SAIF=DIR` reuses earlier activity files), and `make signoff` rebuilds everything and runs the whole sign-off and the project's own checks. `make cases` regenerates the testbench cases from the model.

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
