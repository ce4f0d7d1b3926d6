# CHEST

CHEST is the PDCCH DMRS channel estimator of an NR handset modem. It takes the REs of four receive antennas from the FFT, keeps the DMRS of every configured CORESET, descrambles them into least-squares pilots, picks one of 32 Wiener coefficient sets per CORESET and symbol from the pilots' autocorrelation, and filters the pilots into an estimate for every RE. A tracker averages the 4x4 noise covariance of each CORESET across monitoring occasions. The block is hardened flat on ASAP7 at 1.475 GHz with two filter lanes (`LANES = 2` in `chest_pkg`) and 15 SRAM macros.

![Routed layout](doc/images/chest_layout.png)

The picture is the routed layout of release 1.0 (the `make signoff` run of `c8e53f8`), drawn from its final DEF by scripts/layout_picture.py (`make layout_picture`). Standard cells are coloured by unit (the unnamed cells of synthesis by the unit of the cells that share their nets), and clock and repair buffers are grey. The eight pilot-buffer macros and the two coefficient stacks stand in facing pairs along the south edge, the covariance state macro and the two FIFO macros in the middle band. The stream pins are on the north edge, and APB, test, clocks and resets on the west edge. The M8 and M9 straps cover the whole core but are drawn only along the east edge.

The design is **signed off**: the complete `make signoff` of release 1.0 ended in `SIGNOFF PASS`, and every project script passed with it, the power ratios among them. What stays open is listed under Status.

The RTL was frozen at `94eb741`. Two later changes have their reasons in doc/design_review.rst: the clock gating that follows each unit's work (Clock gating review), and reads held inside their arrays with assertions that wait for the first reset (Changes after the RTL freeze). The netlist synthesizes to 99,451 standard cells and 15 macros. The outline is fixed at the freeze, a core of 276.21 x 184.14 um in a die of 280.53 x 188.46 um, which this netlist fills to 62.6% at the floorplan.

## Release 1.0

Release 1.0 is commit `c8e53f8`. `make signoff THREADS=8 SIGNOFF_JOBS=4` ran once on a clean clone of it that stood beside the locked limits (runs/make-signoff-5.rst): the flow to GDS and the views, the whole sign-off command in both modes, then the floorplan check, the slack check, the equivalence proof, the four-state reset simulation, the scan shift and the power script. The sign-off verdict was

    SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, levels, faults

A first release candidate, `21780d2`, failed the port skew check, because the repair stage gives the output data gate a late clock (runs/make-signoff-4.rst). Release 1.0 takes that late clock out again by a clock ECO on the routed database (runs/eco-clock.rst). Commits after `c8e53f8` change documents only.

The hand-off set is built by `make handoff` into build/handoff: the routed database, DEF, GDS, LEF abstract, Liberty and SPEF at the slow, typical and fast corners, the netlist with and without supply pins, the SDC of both modes, the pin-order file and the power reports, with a manifest of the commit and checksum of each file. It was built on the release run's layout, and its views' agreement check passed (runs/make-signoff-5.rst). doc/integration.rst describes each view and what the chip must provide.

## Targets and results

Every figure is from the `make signoff` run of release 1.0 (`c8e53f8`, runs/make-signoff-5.rst), unless the last column names another run.

| target | specification | result | from |
|---|---|---|---|
| core clock | 1.475 GHz (677.9 ps) at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | sign-off setup +10.0 ps slow, +114.0 ps typical, +167.9 ps fast (shift +8.79 ns); flow +5.8 ps slow | release |
| hold | 8 ps uncertainty, 50 ps at macro inputs | sign-off +7.4 ps slow, +7.4 ps typical, +2.5 ps fast in both modes; flow +9.1, +7.5, +3.3 ps | release |
| port skew | port registers within 5% of the period of their mean clock arrival | 15.1 ps slow, 10.3 ps typical, 8.6 ps fast (limit 33.9 ps), 0 of 510 registers over; 62.7 ps slow in the release candidate `21780d2`, before the clock ECO | release |
| cells | about 80,000; the flow stops above 110,000 | 99,451 standard cells and 15 macros at LANES = 2 (157,000 cells at 4 before the reductions) | release |
| throughput | LANES/4 REs a cycle (500 estimates per kcycle at LANES = 2) | 500.0 (1000.00 at LANES = 4 on the frozen RTL) | release |
| latency | last RE in to first estimate out at most 24 cycles | 22 (workload), 24 at most in any run (`selection`) | release |
| testbench | every run passes, on RTL and netlists | 16 of 16 bench items on the RTL; every gate-level run passes from three random starts and all ones | release |
| coverage | 90% of lines and branches | 99.6% of lines, 98.3% of branches | release |
| mutants | 85% of all, 70% of control logic | 28 of 30 (93.3%), 16 of 20 (80.0%); the command's proofs are time-bounded, so a mutant can be set aside in one run and survive in another, and a repeat of this run from a clean checkout gave 17 of 20 (85.0%) | release |
| routing | signals on M1 to M7, M8 and M9 for power | no global-route overflow, 0 router violations, 0 unrouted nets, also after the clock ECO | release |
| DRC and LVS | no class of error beyond a stock block's | DRC 3 of 3 items; LVS 7 of 7 (0 shorts, 0 of 125,491 nets open) | release |
| outline | 3:2, 63% starting utilization | core 276.21 x 184.14 um fixed at the freeze (63.0% then), 62.6% with this netlist; die 52,869 um2, aspect 1.4885 | release |
| pin order | north: cov, est, re; west: APB and test | met on the placed and final layout | release |
| SLVT share | at most 25% of cells | 3.6% of the synthesized netlist, and the timing ECO swapped 25 cells to a faster threshold (19 to SLVT, 6 to LVT) | release |
| equivalence | routed netlist equal to the RTL | proved | release |
| crossings | every crossing structured and listed | 7 of 7 | release |
| slew | Liberty and SDC limits, clock slew at most 60 ps | met at every corner in both modes; clock slew 35.2 ps | release |
| scan | 16 chains (14 on clk, 2 on pclk), shifted through on the routed netlist | 16 of 16 shifted | release |
| reset | no control output unknown after reset, four-state | 835 checks pass on the RTL and on the routed netlist | release |
| idle power | at most 15% of full load (standard cells) | 11.7% (4.83 of 41.40 mW) | release |
| one-carrier power | at most 40% of full load (standard cells) | 26.7% (11.06 of 41.40 mW) | release |
| static IR drop, sign-off | at most 2.4% at the workload's power | 1.30% VDD, 1.28% VSS | release |
| static IR drop, three runs | at most 3% a rail at 1.25 times each run's power | 1.54% full load, 1.42% one carrier, 1.39% idle (worst rail, VSS) | release |

## Status

Closed: the specification, interface and design review table (doc/); the reference model and the twelve generated cases; the whole RTL with all macros behind wrappers; the clock gating that follows each unit's work, reviewed on its own; every array read inside its array; the testbench, with mutants and coverage in CI; the constraints for both modes; synthesis, floorplan with the frozen outline, pins, power grid, scan swap and stitch, placement, clock tree with gate copies, repair with hold buffers on branches, global routing without overflow, detailed routing, the clock ECO for the output data gate, the timing ECO with one-step threshold swaps, fill, GDS merge and the hand-off views; the hand-off set and its agreement check (`make handoff`, doc/integration.rst); the floorplan check on the placed and the final layout; the slack check and the equivalence proof in CI; the power script with reports by group and unit and drop maps (`make power`), the scan shift and the four-state reset scripts; the record file runs/signoff.csv, which the release run's record check found within its tolerance; tb/pending, which is empty. The CI dry run (`.ci/run`) on a clean clone with an empty HOME passed for `d5ea823` in 33 minutes and for `c8e53f8` in 28 minutes.

Open:

- the first pass's product registers close with little margin in release 1.0. Their operands and they themselves hang on different copies of the first pass's root gate, so about 200 ps of each clock path is not shared and the 5% OCV takes its share of setup, and their short and long paths share the adders and the hold buffers. The timing ECO closes them in this layout (+5.8 ps in the flow, +10.0 ps worst setup at sign-off, which is elsewhere), but a change before routing can leave them 30 ps short (runs/gated-layout.rst, runs/make-signoff-4.rst). A candidate that fixes this at the cause is recorded in runs/first-pass-clock.rst and runs/make-signoff-6.rst, with the whole change in runs/first-pass-clock.patch: the rows on the product gate, setup repair at placement, the plain gate cell for every gate behind an input port in the tree stage and a hold ECO in place of the clock ECO. Its `make signoff` (`b42006e`) passed 29 checks and every project script (power ratios 0.271 and 0.119, drop at most 1.54% at 1.25 times each run's power), with setup +22.5 ps and hold +6.0 ps at sign-off and no threshold swap, and failed only the record check on a stale count of excepted endpoints (17,198 against the recorded 16,878), so it has not landed. Laid out twice more with one small floorplan change each, the candidate's first pass still moved by 13 ps in setup and 8.8 ps in hold, and `cov_ready` into the tracker's beat gate missed by 4.3 ps in one of the layouts, so two causes stay open in any case: the full adders' negative arcs at the fast corner on the shortest compressor paths, and port handshakes inside gate enables;
- weaknesses found: the tracker's rings rely on symbol spacing (5 cycles of margin at LANES = 4) rather than an interlock, and the front end reads the sequencer's match in place on a timing argument; both are covered by assertions or runs, not by proof. The gating change rests on each unit's assertion that every input event follows a cycle with its root enable high, and on port checksums equal to those of the same RTL with every root gate forced open, not on a sequential equivalence proof. The equivalence proof in CI reads the routed netlist with the clock-gate copies merged back, a step that its script checks on the copies' structure, so a repair that builds one copy's enable from other cells stops it (seen once on the frozen netlist, runs/overflow-hold.rst). Six mutants survive the benches; each changes nothing at the ports of the design as built, for the reasons in doc/design_review.rst. The FIFO register file's Liberty view draws about 8 mW, far above the specification's 1.2 mW for IR, and the sign-off drop uses the Liberty figure. The full-load power is taken over a steady-state window of 30,000 cycles. The `selection` run reaches the latency limit of 24 exactly. The global route counts overflow against a reserve of 15% on M5 to M7 and a quarter on M2 to M4; the last two edges that it cleared were over the earlier flat reserve of a quarter but not over the tracks. Fast-corner hold at sign-off is +2.5 ps, on a scan path in the tracker.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model self-test; the sign-off command's lock, design, bench, mutants and coverage checks; the flow at full size through detailed routing, the clock and timing ECOs and the hand-off views; the early constraint check on the placed DEF; the floorplan check on the placed and final layouts; the slack check, which fails on negative slack that tb/pending does not list; and the equivalence proof of the views' netlist against the RTL. `make layout` builds the GDS and views, `make power` measures the power ratios and IR drop on the routed netlist and writes the power hand-off reports (by group and unit, ratios, drops and drop maps) into build/handoff/power (`POWER_SAIF=DIR` reuses earlier activity files), and `make signoff` rebuilds everything and runs the whole sign-off and the project's own checks. `make handoff` builds the hand-off set for chip integration in build/handoff (routed database, DEF, GDS, LEF, Liberty and SPEF at three corners, netlists with and without supplies, SDC of both modes, pin order), checks that its views agree and writes its manifest (doc/integration.rst). `make cases` regenerates the testbench cases from the model.

Required tools: the installed `signoff` command, which is the project's sign-off, and the synthesis, layout, simulation and equivalence tools described in `tools/README.rst`, together with OpenROAD, Yosys, KLayout's Python module, Verilator, Python 3 with NumPy and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `build/` holds every result and is never committed.

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/, macros/ | the RTL and the behavioural models of the four macros |
| model/, tests/ | reference model, case generator and cases |
| tb/ | testbench and its runs, held as locked with the cases, and the list of open items (tb/pending) |
| constraints/, flow/ | constraints by mode and the layout scripts |
| scripts/ | the project's own checks and measurements |
| signoff/ | sign-off configuration and locked limits |
| runs/ | run table and records |
| tools/ | tool commands, synthesis script and versions |
