# CHEST

CHEST is the PDCCH DMRS channel estimator of an NR handset modem. It takes the REs of four receive antennas from the FFT, keeps the DMRS of every configured CORESET, descrambles them into least-squares pilots, picks one of 32 Wiener coefficient sets per CORESET and symbol from the pilots' autocorrelation, and filters the pilots into an estimate for every RE. A tracker averages the 4x4 noise covariance of each CORESET across monitoring occasions. The block is hardened flat on ASAP7 at 1.475 GHz with two filter lanes (`LANES = 2` in `chest_pkg`) and 15 SRAM macros.

![Routed layout](doc/images/chest_layout.png)

The picture is the routed layout of run int-4, the layout that this commit's flow builds, drawn from its final DEF by scripts/layout_picture.py (`make layout_picture`). Standard cells are coloured by unit (the unnamed cells of synthesis by the unit of the cells that share their nets), and clock and repair buffers are grey. The eight pilot-buffer macros and the two coefficient stacks stand in facing pairs along the south edge, the covariance state macro and the two FIFO macros in the middle band. The stream pins are on the north edge, and APB, test, clocks and resets on the west edge. The M8 and M9 straps cover the whole core but are drawn only along the east edge.

The design is **not signed off**. `make signoff` has not yet run on this commit. On its layout the sign-off command's slack, electrical, drop, grid, placement and routing checks pass, both power ratios are met on the routed netlist of the same RTL, and the routed netlist is proved equal to the RTL. The flow's own timing still misses setup by 13.2 ps on one path, and global routing leaves two tracks of overflow. What stays open is listed under Status.

The RTL was frozen at `94eb741`. Two later changes have their reasons in doc/design_review.rst: the clock gating that follows each unit's work (Clock gating review), and reads held inside their arrays with assertions that wait for the first reset (Changes after the RTL freeze). The netlist synthesizes to 99,466 cells. The outline is fixed at the freeze, a core of 276.21 x 184.14 um in a die of 280.53 x 188.46 um, which this netlist fills to 62.6% at the floorplan.

## Targets and results

Figures name their run, and every run of this commit's layout is the flow of `60702ba`, which differs from this commit only in documents, comments, the pending list and the record file. "int-4" is that flow (`make ci-flow THREADS=8`; the CI dry run of `60702ba` on a clean clone repeated it exactly), followed by the sign-off command's slack, electrical, ir, grid, placement and routing checks on its layout (runs/gated-layout.rst). "int-1" is the same RTL with the flow of fifo-1, on whose layout the power script ran whole (runs/gated-layout.rst). "function" is the sign-off command's lock, design, bench, coverage and mutants checks on this RTL. "make signoff" is the complete `make signoff` of `5b14b60` from a clean clone, with the frozen RTL and the earlier gates-4 layout (runs/make-signoff-3.rst); its figures are given only where nothing newer exists.

| target | specification | result | from |
|---|---|---|---|
| core clock | 1.475 GHz (677.9 ps) at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | sign-off setup +9.5 ps slow, +118.2 ps typical, +168.9 ps fast (shift +8.79 ns); **flow -13.2 ps slow**, +116.5 typical, +167.6 fast | int-4 |
| hold | 8 ps uncertainty, 50 ps at macro inputs | sign-off +7.6 ps slow, +7.9 ps typical, +2.1 ps fast in both modes; flow +8.9, +8.2, +2.3 ps | int-4 |
| cells | about 80,000; the flow stops above 110,000 | 99,466 at LANES = 2 (157,000 at 4 before the reductions) | synthesis, int-4 |
| throughput | LANES/4 REs a cycle (500 estimates per kcycle at LANES = 2) | 500.00 (1000.00 at LANES = 4 on the frozen RTL) | testbench run `workload`, function |
| latency | last RE in to first estimate out at most 24 cycles | 22 (workload), 24 at most in any run (`selection`) | testbench runs, function |
| testbench | every run passes, on RTL and netlists | 16 of 16 bench items on the RTL; netlist runs last made on the frozen RTL (make signoff) | function |
| coverage | 90% of lines and branches | 99.6% of lines, 98.3% of branches | function |
| mutants | 85% of all, 70% of control logic | 28 of 30 (93.3%), 16 of 20 (80.0%) | function |
| routing | signals on M1 to M7, M8 and M9 for power | 0 router violations, 0 unrouted nets; **2 tracks of global-route overflow on 2 edges** | int-4 |
| DRC and LVS | no class of error beyond a stock block's | DRC 0 violations, LVS 7 of 7, on the frozen layout only | make signoff |
| outline | 3:2, 63% starting utilization | core 276.21 x 184.14 um fixed at the freeze (63.0% then), 62.6% with this netlist | floorplan check, int-4 |
| pin order | north: cov, est, re; west: APB and test | met on the placed and final layout | scripts/check_floorplan.py, int-4 |
| SLVT share | at most 25% of cells | 3.6% of the synthesized netlist, and 37 more cells swapped by the ECO | flow/netlist_cells.py, int-4 |
| equivalence | routed netlist equal to the RTL | proved, with the reference's x no longer a don't-care (tools/README.rst) | int-4 |
| crossings | every crossing structured and listed | 7 of 7 on the frozen layout | make signoff |
| slew | Liberty and SDC limits | met at every corner in both modes | sign-off electrical check, int-4 |
| scan | 16 chains (14 on clk, 2 on pclk), shifted through on the routed netlist | 16 of 16 shifted on the frozen layout | `make check-scan-shift`, make signoff |
| reset | no control output unknown after reset, four-state | 835 checks pass on the RTL and the synthesized netlist of the gating change, before it was merged with the array-bounds change | `make check-xreset`, runs/clock-gating-rtl.rst |
| idle power | at most 15% of full load (standard cells) | 12.5% (5.14 of 41.21 mW) | int-1 |
| one-carrier power | at most 40% of full load (standard cells) | 27.4% (11.30 of 41.21 mW; 54.1% before the gating change) | int-1 |
| static IR drop, sign-off | at most 2.4% at the workload's power | 1.30% VDD, 1.47% VSS | sign-off ir check, int-4 |
| static IR drop, three runs | at most 3% a rail at 1.25 times each run's power | 1.57% full load, 1.42% one carrier, 1.39% idle (worst rail) | int-1 |

## Status

Closed: the specification, interface and design review table (doc/); the reference model and the twelve generated cases; the whole RTL with all macros behind wrappers; the clock gating that follows each unit's work, reviewed on its own; every array read inside its array; the testbench, with mutants and coverage in CI; the constraints for both modes; synthesis, floorplan with the frozen outline, pins, power grid, scan swap and stitch, placement, clock tree with gate copies, repair with hold buffers on branches, global and detailed routing, the timing ECO, fill, GDS merge and the hand-off views; the hand-off set and its agreement check (`make handoff`, doc/integration.rst); the floorplan check on the placed and the final layout; the slack check and the equivalence proof in CI; the power script with reports by group and unit and drop maps (`make power`), the scan shift and the four-state reset scripts; the record file runs/signoff.csv, written by a `--record` run of the bench, size, placement, routing, power, slack, ir, constrained, exceptions and goals checks on the int-4 layout, all of which passed. The CI dry run (`.ci/run`) of `0e53f02` on a clean clone, with an empty HOME, is the last check made before landing.

Open:

- the flow's timing misses setup by 13.2 ps at the slow corner on one path of the first pass, from an operand register to `u_acorr.u_sum.product[122]` (`flow_setup_slack` in `signoff/pending`). The product registers hang on copies of the new row gate, which drive them directly, while the operands sit one leaf buffer below copies of the product gate, so the capture clock leads by about 80 ps, and the endpoint carries two hold buffers for the full adders' negative fast-corner arcs. Sign-off's own extraction finds the path met (+9.5 ps is its worst setup). One attempt (hold buffers on branches, runs/overflow-hold.rst and runs/gated-layout.rst) took it from -22.8 to -13.2 ps;
- global routing leaves one track of overflow on each of two gcell edges of the gated netlist, which the detailed router clears (`flow_global_overflow`); the same floorplan gives the frozen netlist none;
- `make signoff` has not run on this commit. DRC, LVS, gate-level simulation, crossings, scan shift and the rest were last run on the frozen layout;
- weaknesses found: the tracker's rings rely on symbol spacing (5 cycles of margin at LANES = 4) rather than an interlock, and the front end reads the sequencer's match in place on a timing argument; both are covered by assertions or runs, not by proof. The gating change rests on each unit's assertion that every input event follows a cycle with its root enable high, and on port checksums equal to those of the same RTL with every root gate forced open, not on a sequential equivalence proof. The equivalence proof in CI reads the routed netlist with the clock-gate copies merged back, a step that its script checks on the copies' structure, so a repair that builds one copy's enable from other cells stops it (seen once on the frozen netlist, runs/overflow-hold.rst). Six mutants survive the benches; each changes nothing at the ports of the design as built, for the reasons in doc/design_review.rst. The FIFO register file's Liberty view draws about 8 mW, far above the specification's 1.2 mW for IR, and the sign-off drop uses the Liberty figure. The full-load power is taken over a steady-state window of 30,000 cycles. The power run was made on int-1, whose flow differs from int-4's in the floorplan screens, FIFO grid and hold repair. The `selection` run reaches the latency limit of 24 exactly.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model self-test; the sign-off command's lock, design, bench, mutants and coverage checks; the flow at full size through detailed routing, the timing ECO and the hand-off views; the early constraint check on the placed DEF; the floorplan check on the placed and final layouts; the slack check, which fails on negative slack that signoff/pending does not list; and the equivalence proof of the views' netlist against the RTL. `make layout` builds the GDS and views, `make power` measures the power ratios and IR drop on the routed netlist and writes the power hand-off reports (by group and unit, ratios, drops and drop maps) into build/handoff/power (`POWER_SAIF=DIR` reuses earlier activity files), and `make signoff` rebuilds everything and runs the whole sign-off and the project's own checks. `make handoff` builds the hand-off set for chip integration in build/handoff (routed database, DEF, GDS, LEF, Liberty and SPEF at three corners, netlists with and without supplies, SDC of both modes, pin order), checks that its views agree and writes its manifest (doc/integration.rst). `make cases` regenerates the testbench cases from the model.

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
