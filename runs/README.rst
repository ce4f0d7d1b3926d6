Runs
====

One row a run that decided something. Figures come from the run's own reports; a dash means the stage was not reached. WNS and TNS are setup slack at the slow corner, hold at the fast one.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1, LANES = 4
     - cf7bc42
     - synthesis, stopped by the cell limit (156,978 cells)
     - -606 (ideal clocks, before repair)
     - -462
     - -
     - -
     - -
     - 43,165
     - `synthesis-trial <synthesis-trial.rst>`_
   * - synth-1, LANES = 2
     - cf7bc42
     - synthesis, stopped by the cell limit (134,876 cells)
     - -
     - -
     - -
     - -
     - -
     - 36,615
     - `synthesis-trial <synthesis-trial.rst>`_
   * - synth-1, LANES = 1
     - cf7bc42
     - synthesis, stopped by the cell limit (112,641 cells)
     - -
     - -
     - -
     - -
     - -
     - 20,630
     - `synthesis-trial <synthesis-trial.rst>`_
   * - place-trial, LANES = 4, cell limit lifted for this trial only
     - between cf7bc42 and 1ba287c
     - global and detailed placement
     - -138.9
     - -7.1
     - -
     - -
     - -
     - 47,291 (cells after placement)
     - `trial-placement <trial-placement.rst>`_
   * - select-rework, LANES = 4
     - working tree after 01de8a2, not committed
     - synthesis, stopped by the cell limit (143,856 cells)
     - -
     - -
     - -
     - -
     - -
     - 41,339
     - `select-rework <select-rework.rst>`_
   * - first-route, LANES = 2, cell limit lifted for this trial only
     - ecefeb5
     - global route, stopped by 16 tracks of overflow; detailed route, fill, views and GDS past the stop
     - -157.3 after repair; -152.1 extracted past the stop
     - -37.6; -30.6 extracted
     - +0.1 (fast, extracted past the stop)
     - 16 tracks on 15 gcell edges
     - 0 (router and after fill, past the stop)
     - 42,078 (cells after fill)
     - `first-route <first-route.rst>`_
   * - synth at LANES = 2, unchanged units
     - 2ce0f0f
     - synthesis, over the cell limit (135,473 cells)
     - -
     - -
     - -
     - -
     - -
     - 37,072
     - `synthesis-trial <synthesis-trial.rst>`_
   * - first-pass shrink and pacing fix
     - 1e3cf9f
     - synthesis (113,565 cells with the other units unchanged)
     - -
     - -
     - -
     - -
     - -
     - -
     - `first-pass-shrink <first-pass-shrink.rst>`_
   * - tracker shrink
     - 6c0d527
     - synthesis (124,420 cells with the other units unchanged)
     - -
     - -
     - -
     - -
     - -
     - -
     - `tracker-shrink <tracker-shrink.rst>`_
   * - lane, pilot buffer, sequencer and front-end shrink
     - a461f67
     - synthesis (126,865 cells with the other units unchanged)
     - -
     - -
     - -
     - -
     - -
     - -
     - `lane-shrink <lane-shrink.rst>`_
   * - place-1, first netlist under the limit
     - 193ce79
     - placement (103,134 cells)
     - -185.1
     - -4.3
     - -
     - -
     - -
     - 32,047 (synthesized)
     - `full-size-route <full-size-route.rst>`_
   * - place-2
     - 113e592
     - placement (105,996 cells)
     - -38.0
     - -0.74
     - -
     - -
     - -
     - -
     - `full-size-route <full-size-route.rst>`_
   * - place-3
     - fc34f35
     - placement (94,607 cells)
     - -77.0
     - -3.5
     - -
     - -
     - -
     - 30,647 (synthesized)
     - `full-size-route <full-size-route.rst>`_
   * - route-1
     - 01cba0a
     - views (extracted, three corners)
     - -40.8
     - -0.66
     - +0.4 (fast)
     - 4 tracks on 4 gcell edges
     - 0
     - 35,088 (cells after fill, 70%)
     - `full-size-route <full-size-route.rst>`_
   * - place, output stage and set selection repaired (own branch)
     - d397b37
     - placement (99,873 cells)
     - -15.7
     - -0.03
     - -
     - -
     - -
     - -
     - `first-pass-shrink <first-pass-shrink.rst>`_
   * - place, pacing, pairs and seed repaired (own branch)
     - 8f4bf9c
     - placement (98,179 cells)
     - -36.8
     - -0.62
     - -
     - -
     - -
     - -
     - `control-timing <control-timing.rst>`_
   * - ci-1, landing checks on a clean clone
     - cb0b5f3
     - views (extracted, three corners); all CI checks pass
     - -53.9 (placed -2.1)
     - -1.16
     - +0.7 (fast)
     - 3 tracks on 3 gcell edges
     - 0
     - 35,463 (cells after fill, 70%)
     - `full-size-route <full-size-route.rst>`_
   * - signoff-1, complete sign-off run of the ci-1 layout (partial)
     - cb0b5f3
     - sign-off checks; slack, electrical, structure and crossings failed
     - -43.3 (sign-off)
     - -0.59
     - met at every corner
     - -
     - 0 (routing check)
     - -
     - `full-size-route <full-size-route.rst>`_
   * - grid-1, denser grid and local FIFO grid, sign-off drop from the bumps
     - d00b842
     - views (extracted, three corners); sign-off IR check
     - -45.1
     - -0.24
     - +3.1 (fast)
     - 17 tracks on 17 gcell edges
     - 0
     - -
     - `power-grid <power-grid.rst>`_
   * - clock-1, clock gates copied by the tree builder, repair to the ends within reach, scan enable repaired (CI placement of cb0b5f3); held back, the netlist was not proved
     - 5b8069d, da50a27 (copies reverted in 40f52a8)
     - views (extracted, three corners); sign-off slack and electrical; equivalence inconclusive
     - -5.3 (flow), +6.7 (sign-off)
     - -0.005
     - -6.8 (fast, flow), -2.5 (typical, sign-off)
     - 9 tracks on 9 gcell edges
     - 0
     - 35,519 (cells after fill, 70%)
     - `clock-tree-gates <clock-tree-gates.rst>`_
   * - random-start, RTL runs from random initial values
     - 29b0c92 and 94eb741
     - RTL simulation, twelve runs from random seeds
     - -
     - -
     - -
     - -
     - -
     - -
     - `random-start <random-start.rst>`_
   * - make-signoff-1, make signoff from a clean clone, stopped during the full sign-off run
     - 12daf78
     - GDS and views; sign-off checks up to rtl
     - -25.5 (flow), -20.1 (sign-off)
     - -0.22
     - +2.7 (fast)
     - 35 tracks on 35 gcell edges
     - 0
     - -
     - `make-signoff-1 <make-signoff-1.rst>`_
   * - ci-2, CI run on a clean clone
     - 29dbcf2
     - views, equivalence; sign-off crossings and rebuilt on its layout
     - -45.7
     - -0.32
     - +1.7 (fast)
     - 20 tracks on 19 gcell edges
     - 0
     - -
     - `make-signoff-1 <make-signoff-1.rst>`_
   * - gates-1, gate copies, 5 ps hold margin
     - working tree of f94b29b
     - views, equivalence
     - -33.5
     - -0.10
     - +5.1 (fast)
     - 25 tracks on 23 gcell edges
     - 0
     - -
     - `gate-copies-eco <gate-copies-eco.rst>`_
   * - gates-2, late clock on the SNR registers
     - working tree of f94b29b
     - views, equivalence
     - -30.4
     - -0.07
     - +5.5 (fast)
     - 25 tracks on 25 gcell edges
     - 0
     - -
     - `gate-copies-eco <gate-copies-eco.rst>`_
   * - gates-3, hold margin on global routes only
     - working tree of f94b29b
     - views, equivalence; sign-off slack -18.5 ps
     - -30.5
     - -0.07
     - +3.5 (fast)
     - 22 tracks on 21 gcell edges
     - 0
     - 35,643
     - `gate-copies-eco <gate-copies-eco.rst>`_
   * - gates-4, ECO stage
     - working tree of f94b29b
     - views, equivalence; sign-off slack, electrical, equiv, rtl, structure pass
     - +0.1
     - 0
     - +3.5 (fast)
     - 22 tracks on 21 gcell edges
     - 0
     - 35,643
     - `gate-copies-eco <gate-copies-eco.rst>`_
   * - make-signoff-2, make signoff on a clean clone
     - f94b29b
     - full sign-off run (26 passed; gatesim failed on its stale row, record had no file; slack open) and the project's checks; the power runs did not end
     - -45.7 flow, -39.2 sign-off
     - -0.32 flow, -0.150 sign-off
     - +1.7 (fast)
     - 20 tracks on 19 gcell edges
     - 0
     - -
     - `make-signoff-2 <make-signoff-2.rst>`_
   * - ci-3, CI run on a clean clone
     - fa83fa0
     - views, ECO, equivalence
     - +0.1
     - 0
     - +3.5 (fast)
     - 22 tracks on 21 gcell edges
     - 0
     - 35,643
     - `gate-copies-eco <gate-copies-eco.rst>`_
   * - make-signoff-3, make signoff on a clean clone
     - 5b14b60
     - full sign-off run (28 passed; ir failed at 2.51%, record lacked five figures) and the project's checks; the power step was stopped
     - +0.1 flow, +1.1 sign-off
     - 0
     - +3.5 flow, +2.8 sign-off (fast)
     - 22 tracks on 21 gcell edges
     - 0
     - 35,643
     - `make-signoff-3 <make-signoff-3.rst>`_
   * - fifo-1, FIFO channel between strap pairs, ECO rounds
     - 71b2763
     - views, equivalence; sign-off slack, electrical, equiv, rtl, structure, grid, ir, placement, routing pass; power runs on the netlist
     - +0.1 flow, +4.4 sign-off
     - 0
     - +2.2 flow, +5.3 sign-off (fast)
     - 51 tracks on 50 gcell edges
     - 0
     - 35,579
     - `make-signoff-3 <make-signoff-3.rst>`_, `power-scenarios <power-scenarios.rst>`_
   * - ci-4, CI run on a clean clone
     - 71b2763
     - views, ECO, equivalence
     - +0.1
     - 0
     - +2.2 (fast)
     - 51 tracks on 50 gcell edges
     - 0
     - 35,579
     - `make-signoff-3 <make-signoff-3.rst>`_
   * - bounds, reads inside their arrays and assertion guard
     - 6dee3f9
     - synthesis (100,469 cells) and equivalence with the reference's x free
     - -
     - -
     - -
     - -
     - -
     - 31,607 (synthesized)
     - `bounds <bounds.rst>`_
   * - gating-rtl
     - 5a38c0e
     - synthesis (100,318 cells)
     - -366 (ideal clocks, before repair)
     - -375
     - -
     - -
     - -
     - 31,541
     - `clock-gating-rtl <clock-gating-rtl.rst>`_
   * - base-4, fifo-1 flow at four threads
     - ecf0d18
     - views; same database after repair and same figures as fifo-1
     - +0.1
     - 0
     - +2.2 (fast)
     - 51 tracks on 50 gcell edges
     - 0
     - 35,579
     - `overflow-hold <overflow-hold.rst>`_
   * - hold-1, hold buffers on branches with setup slack, on the placement of base-4
     - working tree after 4f5114b
     - views
     - +9.7 (7 ECO swaps)
     - 0
     - +0.8 (fast)
     - 58 tracks on 55 gcell edges
     - 0
     - 35,398
     - `overflow-hold <overflow-hold.rst>`_
   * - state-12, FIFO M6 straps, screens, margin and strip at the state macro, hold repair on branches
     - 285fbab
     - views, GDS; floorplan and slack checks pass; sign-off slack, electrical, equiv, grid and ir pass (drop 1.74%)
     - +0.2 flow (89 ECO swaps), +5.1 sign-off
     - 0
     - +1.7 flow, +1.7 sign-off (fast)
     - 0
     - 0
     - 35,737
     - `overflow-hold <overflow-hold.rst>`_
   * - int-1, gated RTL with the frozen outline, flow of fifo-1
     - 5c86a20
     - views
     - -11.1 (50 ECO swaps)
     - -0.020
     - -1.4 (fast)
     - 41 tracks on 34 gcell edges
     - 0
     - 35,428
     - `gated-layout <gated-layout.rst>`_
   * - int-2, int-1 with the overflow and hold-repair changes as of 2ec1282
     - 8e97845
     - views
     - -27.1 (53 ECO swaps)
     - -0.051
     - -5.4 (slow)
     - 9 tracks on 9 gcell edges
     - 0
     - 35,591
     - `gated-layout <gated-layout.rst>`_
   * - int-3, int-1 with a late clock for the output data gate
     - 5d2371e
     - views
     - -22.8 (35 ECO swaps)
     - -0.027
     - -1.3 (fast)
     - 44 tracks on 36 gcell edges
     - 0
     - 35,577
     - `gated-layout <gated-layout.rst>`_
   * - int-4, int-3 with the overflow and hold-repair changes as of ca454fb
     - 60702ba
     - views
     - -13.2 (37 ECO swaps)
     - -0.013
     - +2.3 (fast)
     - 2 tracks on 2 gcell edges
     - 0
     - 35,368
     - `gated-layout <gated-layout.rst>`_
   * - power int-1, the power script on the int-1 layout
     - 5601d42
     - power ratios and three-scenario drop met (one carrier 0.274, idle 0.125, drop at most 1.57%)
     - -
     - -
     - -
     - -
     - -
     - -
     - `gated-layout <gated-layout.rst>`_
   * - int-5, int-4 with one clock buffer on each row gate of the first pass
     - working tree after d766d5a
     - global route, stopped
     - -19.9
     - -0.188
     - -66.4 (fast)
     - 4 tracks on 4 gcell edges
     - -
     - -
     - `gated-layout <gated-layout.rst>`_
   * - int-6, int-4 with threshold swaps one step and one cell at a time in the ECO
     - 4ce933b
     - views
     - +5.4 (29 ECO swaps)
     - 0
     - +2.3 (fast)
     - 2 tracks on 2 gcell edges
     - 0
     - 35,368
     - `gated-layout <gated-layout.rst>`_
   * - int-7, int-6 with a reserve of 15% on M5 to M7 at global route
     - 81118a0
     - views
     - +5.8 (25 ECO swaps)
     - 0
     - +2.0 (fast)
     - none
     - 0
     - 35,376
     - `gated-layout <gated-layout.rst>`_
   * - make signoff of 21780d2 (release candidate), the int-7 flow from a clean clone, the sign-off command and every project script
     - 21780d2
     - sign-off (FAIL: clocks, port skew 62.7 ps against 33.9)
     - +5.8 flow, +10.0 sign-off
     - 0
     - +1.9 (fast, sign-off)
     - none
     - 0
     - 35,376
     - `make-signoff-4 <make-signoff-4.rst>`_
   * - skew-1, int-7 with the plain ICG cell for the output data gate instead of its late clock
     - working tree after de86c1e
     - views
     - -30.1
     - -0.030
     - -0.3 (fast)
     - none
     - 0
     - 35,331
     - `make-signoff-4 <make-signoff-4.rst>`_
   * - eco-clock-1, the clock ECO stage on the route database of the 21780d2 run
     - working tree after 6da50b3
     - clock ECO (before the threshold ECO)
     - -13.8 (as before the stage)
     - -0.024
     - +3.3 (fast)
     - none
     - 0
     - -
     - `eco-clock <eco-clock.rst>`_
   * - make signoff of d5ea823, the int-7 flow with the clock ECO, stopped after the clocks check
     - d5ea823
     - sign-off (18 checks passed; clocks failed only on the stale port skew row of signoff/pending)
     - +5.8 flow, +10.0 sign-off
     - 0
     - +3.3 (fast, flow)
     - none
     - 0
     - 35,375
     - `make-signoff-5 <make-signoff-5.rst>`_
   * - make signoff of c8e53f8 (release 1.0), the same flow with signoff/pending empty
     - c8e53f8
     - sign-off (SIGNOFF PASS, 30 passed) and every project script
     - +5.8 flow, +10.0 sign-off
     - 0
     - +2.5 (fast, sign-off)
     - none
     - 0
     - 35,375
     - `make-signoff-5 <make-signoff-5.rst>`_
   * - r1, rows on the product gate with the release 1.0 flow
     - 5bc60b0 RTL, 7f5ca87 flow
     - views
     - -22.4
     - -0.032
     - +2.3 (fast)
     - none
     - 0
     - 35,790
     - `first-pass-clock <first-pass-clock.rst>`_
   * - f1, release 1.0 RTL with the new flow (placement repair, plain gates behind ports, hold ECO), 7 threads
     - 7f5ca87 RTL, working tree flow
     - views
     - -21.4
     - -0.055
     - +1.4 (two corners loaded)
     - none
     - 0
     - 35,481
     - `first-pass-clock <first-pass-clock.rst>`_
   * - r2a, r1 with the new flow, plain cell for the output data gate only
     - working tree after 5bc60b0
     - global route, stopped by 1 track of overflow after 1,600 hold buffers
     - +9.2 (repair)
     - 0
     - +0.4 (repair)
     - 1 track on 1 edge
     - -
     - -
     - `first-pass-clock <first-pass-clock.rst>`_
   * - r2, rows on the product gate with the new flow
     - 6031987
     - views, and sign-off slack, clocks and electrical
     - +10.2 flow, +21.8 sign-off
     - 0
     - +5.8 flow, +1.8 sign-off (fast)
     - none
     - 0
     - 35,461
     - `first-pass-clock <first-pass-clock.rst>`_
   * - r2 variant fifo_west, west FIFO macro one site west
     - 6031987
     - views
     - -2.1
     - -0.004
     - -1.8 (fast)
     - none
     - 0
     - -
     - `first-pass-clock <first-pass-clock.rst>`_
   * - r2 variant state_channel, state macro keep-out one site wider
     - 6031987
     - views
     - +6.7
     - 0
     - +1.5 (fast)
     - none
     - 0
     - -
     - `first-pass-clock <first-pass-clock.rst>`_
   * - r4, r2 with the port buffers restored and the hold ECO's port margin (the candidate's flow)
     - 5bc4a1c
     - views, and the sign-off slack check with --record
     - +17.6 flow, +22.5 sign-off
     - 0
     - +6.2 flow, +6.0 sign-off (fast)
     - none
     - 0
     - 35,463
     - `first-pass-clock <first-pass-clock.rst>`_
   * - r4 variant fifo_west
     - 5bc4a1c
     - views
     - -4.3
     - -0.007
     - -0.6 (fast)
     - none
     - 0
     - -
     - `first-pass-clock <first-pass-clock.rst>`_
   * - r4 variant state_channel
     - 5bc4a1c
     - views
     - +10.3
     - 0
     - +5.1 (fast)
     - none
     - 0
     - -
     - `first-pass-clock <first-pass-clock.rst>`_
   * - make signoff of b42006e, the r4 flow with the candidate's record file renewed for slack only
     - b42006e
     - sign-off (SIGNOFF FAIL: 29 passed, record failed on excepted_endpoints) and the project's scripts
     - +17.6 flow, +22.5 sign-off
     - 0
     - +6.0 (fast, sign-off)
     - none
     - 0
     - 35,463
     - `make-signoff-6 <make-signoff-6.rst>`_
   * - occasion-overlap, the first symbol of a next occasion held until the previous matrix is computed
     - 1dcd91c
     - RTL simulation, thirteen runs at LANES = 2 and at LANES = 4
     - -
     - -
     - -
     - -
     - -
     - -
     - `occasion-overlap <occasion-overlap.rst>`_
   * - apb-reset-response, the response word held through rst_n, with the new run response
     - f2a8674 (test) and f416b73 (fix)
     - RTL simulation, the response run and the twelve others
     - -
     - -
     - -
     - -
     - -
     - -
     - `apb-reset-response <apb-reset-response.rst>`_
   * - short-symbol, a symbol that ends before its own match treated as unmatched
     - 116f042 (test) and 3af8cda (fix)
     - RTL simulation, the short_symbol run and the twelve others at LANES = 2, short_symbol and workload at LANES = 4
     - -
     - -
     - -
     - -
     - -
     - -
     - `short-symbol <short-symbol.rst>`_
   * - bench-case-lists, the empty run plays the three new cases after its own
     - 448cd73
     - RTL simulation of the twelve runs, the sign-off design and bench checks
     - -
     - -
     - -
     - -
     - -
     - -
     - `bench-case-lists <bench-case-lists.rst>`_
   * - pm1, the three port mends with the release 1.1 flow, then the record checks with --record
     - d97872d (layout), f2e9eac (checks)
     - views; sign-off size, placement, bench, routing, slack, power, exceptions, constrained and goals
     - +8.0 flow, +19.2 sign-off
     - 0
     - +6.0 flow, +5.0 sign-off (fast)
     - none
     - 0
     - 35,457
     - `make-signoff-7 <make-signoff-7.rst>`_
   * - make signoff of d53a5f4, release 1.1
     - d53a5f4
     - sign-off (SIGNOFF PASS, 30 passed) and every project script
     - +8.0 flow, +19.2 sign-off
     - 0
     - +6.0 flow, +5.0 sign-off (fast)
     - none
     - 0
     - 35,457
     - `make-signoff-7 <make-signoff-7.rst>`_
   * - wrong-size-symbol, covered symbols of the wrong size completed or cut to 12 x N_RB, with the new case wrong_size
     - d411a6a (test) and ca7d268 (fix)
     - RTL simulation, the twelve runs at LANES = 2 and four of them at LANES = 4
     - -
     - -
     - -
     - -
     - -
     - -
     - `wrong-size-symbol <wrong-size-symbol.rst>`_
   * - ws-1, the first version of the mend
     - 85088ef
     - views
     - -11.1 flow
     - -0.011
     - +6.2 flow (fast)
     - none
     - 0
     - -
     - `ready-gates <ready-gates.rst>`_
   * - ws-2, the mend after its review
     - ca7d268
     - views; sign-off slack
     - -22.3 flow, -20.3 sign-off
     - -0.044 flow
     - +6.0 flow, +4.6 sign-off (fast)
     - none
     - 0
     - -
     - `ready-gates <ready-gates.rst>`_
   * - ws-3, est_ready and cov_ready out of the gate enables
     - 8504cf2
     - global routing, stopped on a stale overflow marker
     - -
     - -
     - -
     - 1 track reported, 0 left
     - -
     - -
     - `ready-gates <ready-gates.rst>`_
   * - ws-3b, ws-3 from global routing with the stale markers dropped
     - 07af8fa
     - views; sign-off slack and electrical
     - +3.8 flow, +10.2 sign-off
     - 0
     - +3.7 flow, +5.0 sign-off (fast)
     - none
     - 0
     - 35,511
     - `ready-gates <ready-gates.rst>`_
   * - make signoff of 1804f0b, release 1.2
     - 1804f0b
     - sign-off (SIGNOFF PASS, 30 passed) and every project script
     - +3.8 flow, +10.2 sign-off
     - 0
     - +3.7 flow, +5.0 sign-off (fast)
     - none
     - 0
     - 35,511
     - `make-signoff-8 <make-signoff-8.rst>`_
