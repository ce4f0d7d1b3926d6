# CHEST

CHEST is the PDCCH DMRS channel estimator of an NR handset modem. It takes the REs of four receive antennas from the FFT, keeps the DMRS of every configured CORESET, descrambles them into least-squares pilots, picks one of 32 Wiener coefficient sets per CORESET and symbol from the pilots' autocorrelation, and filters the pilots into an estimate for every RE. A tracker averages the 4x4 noise covariance of each CORESET across monitoring occasions. The block is hardened flat on ASAP7 at 1.475 GHz with two filter lanes (`LANES = 2` in `chest_pkg`) and 15 SRAM macros.

![Routed layout](doc/images/chest_layout.png)

The picture is the routed layout of release 1.2 (the `make signoff` run of `1804f0b`), drawn from its final DEF by scripts/layout_picture.py (`make layout_picture`). Standard cells are coloured by unit (the unnamed cells of synthesis by the unit of the cells that share their nets), and clock and repair buffers are grey. The eight pilot-buffer macros and the two coefficient stacks stand in facing pairs along the south edge, the covariance state macro and the two FIFO macros in the middle band. The stream pins are on the north edge, and APB, test, clocks and resets on the west edge. The M8 and M9 straps cover the whole core but are drawn only along the east edge.

The design is **signed off**: the complete `make signoff` of release 1.2 ended in `SIGNOFF PASS`, and every project script passed with it, the power ratios among them. What stays open is listed under Status.

The RTL was frozen at `94eb741`. Later changes have their reasons in doc/design_review.rst: the clock gating that follows each unit's work (Clock gating review), reads held inside their arrays with assertions that wait for the first reset (Changes after the RTL freeze), the first pass's rows on the product gate and the ready inputs taken out of the gate enables (Closure after the first full pass) and four mends of rules at the ports (Mends at the ports). The netlist synthesizes to 100,806 standard cells and 15 macros. The outline is fixed at the freeze, a core of 276.21 x 184.14 um in a die of 280.53 x 188.46 um, which this netlist fills to 62.8% at the floorplan.

## Release 1.2

Release 1.2 is commit `1804f0b`. `make signoff THREADS=8 SIGNOFF_JOBS=4` ran once on a clean clone of it that stood beside the locked limits (runs/make-signoff-8.rst): the flow to GDS and the views, the whole sign-off command in both modes, then the floorplan check, the slack check, the equivalence proof, the four-state reset simulation, the scan shift and the power script. The sign-off verdict was

    SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.2 mends a fourth rule of CHEST interface: a symbol of the wrong size that a context covers no longer puts the first pass, the descriptor queue, the pilot-buffer halves or the pacing counts out of step with the symbols around it. The input stage cuts every symbol at its 12 x N_RB-th RE and completes a matched symbol that ends sooner while `re_ready` is low, so that every unit behind it sees whole symbols (runs/wrong-size-symbol.rst). The testbench case `wrong_size` fails on release 1.1's RTL at LANES = 2 and 4 and passes now. Its first layouts missed setup at the slow corner, on `est_ready` and `cov_ready` into clock-gate enables and on a set-selection path that the repair did not reach, so the two ready inputs now select at their registers instead, and the global-route stage no longer reads the first route's overflow markers after the incremental route (runs/ready-gates.rst). Release 1.1's first-pass clock change and hold ECO stay as they were. Release 1.0's clock ECO, eco/eco_clock.tcl, is not run; it runs at `c8e53f8` (release 1.0, where it stands as flow/eco_clock.tcl), and runs/first-pass-clock.patch records the first-pass change as it stood before it came to main. Release 1.1 (`d53a5f4`) is recorded in runs/make-signoff-7.rst. Commits after `1804f0b` change documents and one comment in the input stage's RTL. Synthesis of the commented RTL gave a netlist identical byte for byte to the release's.

The hand-off set is built by `make handoff` into build/handoff: the routed database, DEF, GDS, LEF abstract, Liberty and SPEF at the slow, typical and fast corners, the netlist with and without supply pins, the SDC of both modes, the pin-order file and the power reports, with a manifest of the commit and checksum of each file. It was built on the release run's layout, and its views' agreement check passed (runs/make-signoff-8.rst). doc/integration.rst describes each view and what the chip must provide.

## Targets and results

Every figure is from the `make signoff` run of release 1.2 (`1804f0b`, runs/make-signoff-8.rst), unless the last column names another run. Release 1.1's figures are in runs/make-signoff-7.rst and release 1.0's in runs/make-signoff-5.rst.

| target | specification | result | from |
|---|---|---|---|
| core clock | 1.475 GHz (677.9 ps) at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | sign-off setup +10.2 ps slow, +122.5 ps typical, +167.9 ps fast (shift +8.88 ns); flow +3.8 ps slow | release |
| hold | 8 ps uncertainty, 50 ps at macro inputs | sign-off +11.7 ps slow, +9.7 ps typical, +5.0 ps fast in both modes; flow +11.8, +9.9, +3.7 ps | release |
| port skew | port registers within 5% of the period of their mean clock arrival | 13.2 ps slow, 13.2 ps typical, 12.7 ps fast (limit 33.9 ps), 0 of 755 registers over | release |
| cells | about 80,000; the flow stops above 110,000 | 100,806 standard cells and 15 macros at LANES = 2 (157,000 cells at 4 before the reductions) | release |
| throughput | LANES/4 REs a cycle (500 estimates per kcycle at LANES = 2) | 500.0 (1000.00 at LANES = 4 on release 1.2's RTL, with the package set to 4 in a copy, runs/wrong-size-symbol.rst) | release |
| latency | last RE in to first estimate out at most 24 cycles | 22 (workload), 24 at most in any run (`selection`, and `overlap` in the `empty` run) | release |
| testbench | every run passes, on RTL and netlists | 16 of 16 bench items on the RTL; every gate-level run passes from three random starts and all ones | release |
| coverage | 90% of lines and branches | 99.6% of lines, 98.3% of branches | release |
| mutants | 85% of all, 70% of control logic | 28 of 30 (93.3%), 16 of 20 (80.0%); the command's proofs are time-bounded, so a mutant can be set aside in one run and survive in another | release |
| routing | signals on M1 to M7, M8 and M9 for power | no global-route overflow, 0 router violations, 0 unrouted nets | release |
| DRC and LVS | no class of error beyond a stock block's | DRC 3 of 3 items; LVS 7 of 7 (0 shorts, 0 of 129,287 nets open) | release |
| outline | 3:2, 63% starting utilization | core 276.21 x 184.14 um fixed at the freeze (63.0% then), 62.8% with this netlist; die 52,869 um2, aspect 1.4885 | release |
| pin order | north: cov, est, re; west: APB and test | met on the placed and final layout | release |
| SLVT share | at most 25% of cells | 3.8% of the synthesized netlist; the timing ECO swapped 33 cells to a faster threshold | release |
| equivalence | routed netlist equal to the RTL | proved | release |
| crossings | every crossing structured and listed | 7 of 7 | release |
| slew | Liberty and SDC limits, clock slew at most 60 ps | met at every corner in both modes; clock slew 41.2 ps | release |
| scan | 16 chains (14 on clk, 2 on pclk), shifted through on the routed netlist | 16 of 16 shifted | release |
| reset | no control output unknown after reset, four-state | 835 checks pass on the RTL and on the routed netlist | release |
| idle power | at most 15% of full load (standard cells) | 13.9% (5.88 of 42.34 mW) | release |
| one-carrier power | at most 40% of full load (standard cells) | 28.5% (12.07 of 42.34 mW) | release |
| static IR drop, sign-off | at most 2.4% at the workload's power | 1.57% VDD, 1.36% VSS | release |
| static IR drop, three runs | at most 3% a rail at 1.25 times each run's power | 1.54% full load, 1.41% one carrier, 1.39% idle (worst rail, VSS) | release |

## Status

Closed: the specification, interface and design review table (doc/); the reference model and the sixteen generated cases; the whole RTL with all macros behind wrappers; the clock gating that follows each unit's work, reviewed on its own; every array read inside its array; the four mends at the ports with their cases and assertions, reviewed on their own; the ready inputs selecting at their registers instead of entering gate enables; the testbench, whose `empty` run plays the four newer cases after its own because the sign-off command takes twelve runs at most, with mutants and coverage in CI; the constraints for both modes; synthesis, floorplan with the frozen outline, pins, power grid, scan swap and stitch, placement with setup repair, clock tree with gate copies and the plain gate cell behind the RE handshake, repair with hold buffers on branches, global routing without overflow, detailed routing, the hold ECO and the timing ECO on the routed database, fill, GDS merge and the hand-off views; the hand-off set and its agreement check (`make handoff`, doc/integration.rst); the floorplan check on the placed and the final layout; the slack check and the equivalence proof in CI; the power script with reports by group and unit and drop maps (`make power`), the scan shift and the four-state reset scripts; the record file runs/signoff.csv, which the release run's record check matched; tb/pending, which is empty. The CI dry run (`.ci/run`) on a clean clone with an empty HOME passed for `0296a43`, the release with its documents up to the interface text, in 21 minutes, for `e1d0319`, the release with its record, in 22 minutes, and for `8ae13e5`, with the three-cycle exception in the documents, in 22 minutes.

Open:

- margins move with each layout. Three layouts of release 1.1's netlist gave first-pass setup from +5.7 to +18.8 ps and hold from -0.6 to +8.2 ps (runs/first-pass-clock.rst), and the first two layouts of release 1.2's mend missed setup by 11 and 22 ps on the flow's views before the ready inputs left the gate enables (runs/ready-gates.rst). One cause stays: the full adders' negative sum arcs at the fast corner on the shortest compressor paths, which no pin on them can pay for with a buffer. The RE handshake still enters the input data gate, whose copies have been small enough in every layout. Release 1.2 closes with +10.2 ps at sign-off and +3.8 ps on the flow's slow view, after 33 threshold swaps in the timing ECO, and its set-selection paths keep only what the repair after the tree leaves them;
- the idle ratio keeps 1.1 points to its limit of 15% (13.9%), against 3.1 in release 1.1, because the tree builder made 249 more clock buffers in this placement (runs/make-signoff-8.rst), which cost about 1 mW in every run; why its leaf clusters came out smaller was not looked into;
- weaknesses found: the tracker's rings rely on symbol spacing (5 cycles of margin at LANES = 4) rather than an interlock, and the front end reads the sequencer's match in place on a timing argument, now with a match that comes after the next symbol's start kept from it; both are covered by assertions or runs, not by proof. The hold for a context's next occasion waits for the whole previous finish, even where its own write-back would have come late enough, so runs with back-pressure take a few hundred cycles longer. Covered short symbols (one to four REs in a symbol that a context covers) are unmatched by rule and were checked in a review case but are in no bench run. The `wrong_size` case checks the words and matrices of symbols of the wrong size for their sideband only, and allows `re_ready` low on any of their REs and on the two REs after them. Resets during a completion, or while a first RE waits behind one, were reasoned through but not run. A symbol that ends within three cycles of a first RE that waited behind a completion is completed, as CHEST interface (RE input) states; a probe testbench outside the bench ran that input at LANES = 2 and 4, but no case plays it. The twelve bench runs together take 42 to 48 s here, over the sign-off command's advice of 40 s. A probe with carriers of 1 and 2 RBs, outside the specification's N_RB of 24 to 275, gave a latency of 29 cycles on a 2-RB symbol after a 275-RB symbol. The `response` case now runs at the `empty` run's clock offset, not at its own. The gating change rests on each unit's assertion that every input event follows a cycle with its root enable high, and on port checksums equal to those of the same RTL with every root gate forced open, not on a sequential equivalence proof. The equivalence proof in CI reads the routed netlist with the clock-gate copies merged back, a step that its script checks on the copies' structure, so a repair that builds one copy's enable from other cells stops it (seen once on the frozen netlist, runs/overflow-hold.rst). Six mutants survive the benches; each changes nothing at the ports of the design as built, for the reasons in doc/design_review.rst, where the reason for number 99 rests on reading the RTL, not on a proof. The FIFO register file's Liberty view draws about 8 mW, far above the specification's 1.2 mW for IR, and the sign-off drop uses the Liberty figure. The full-load power is taken over a steady-state window of 30,000 cycles. The `selection` and `overlap` cases reach the latency limit of 24 exactly. The global route counts overflow against a reserve of 15% on M5 to M7 and a quarter on M2 to M4. The router's hold repair works on a database with two corners loaded, and the flow's timing views and sign-off differ by about 4 ps on input-port hold.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model self-test; the sign-off command's lock, design, bench, mutants and coverage checks; the flow at full size through detailed routing, the hold and timing ECOs and the hand-off views; the early constraint check on the placed DEF; the floorplan check on the placed and final layouts; the slack check, which fails on negative slack that tb/pending does not list; and the equivalence proof of the views' netlist against the RTL. `make layout` builds the GDS and views, `make power` measures the power ratios and IR drop on the routed netlist and writes the power hand-off reports (by group and unit, ratios, drops and drop maps) into build/handoff/power (`POWER_SAIF=DIR` reuses earlier activity files), and `make signoff` rebuilds everything and runs the whole sign-off and the project's own checks. `make handoff` builds the hand-off set for chip integration in build/handoff (routed database, DEF, GDS, LEF, Liberty and SPEF at three corners, netlists with and without supplies, SDC of both modes, pin order), checks that its views agree and writes its manifest (doc/integration.rst). `make cases` regenerates the testbench cases from the model.

Required tools: the installed `signoff` command, which is the project's sign-off, and the synthesis, layout, simulation and equivalence tools described in `tools/README.rst`, together with OpenROAD, Yosys, KLayout's Python module, Verilator, Python 3 with NumPy and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `build/` holds every result and is never committed.

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/, macros/ | the RTL and the behavioural models of the four macros |
| model/, tests/ | reference model, case generator and cases |
| tb/ | testbench and its runs, and the list of open items (tb/pending) |
| constraints/, flow/ | constraints by mode and the layout scripts |
| eco/ | ECO scripts that the current layout no longer runs, each with the commit at which it runs |
| scripts/ | the project's own checks and measurements |
| signoff/ | sign-off configuration and locked limits |
| runs/ | run table and records |
| tools/ | tool commands, synthesis script and versions |
