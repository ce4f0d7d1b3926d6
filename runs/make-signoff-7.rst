Make signoff of release 1.1
===========================

``make signoff THREADS=8 SIGNOFF_JOBS=4`` ran on a clean clone of ``d53a5f4`` that stood beside the locked limits. That commit holds the first-pass clock change of runs/first-pass-clock.rst and the three mends at the ports (runs/occasion-overlap.rst, runs/short-symbol.rst, runs/apb-reset-response.rst), with the record file renewed from the layout pm1 of the same RTL and flow. The layout repeated pm1 exactly (the same final DEF, byte for byte): no global-route overflow, 0 router violations, setup +8.0 ps at the slow corner and hold +10.4, +7.8 and +6.0 ps on the timing views, 25 hold ECO buffers and no threshold swap. The layout took 6 minutes, the sign-off command 1 h 34 min and the project's scripts 52 minutes, 2 h 32 min in all.

How the record file was renewed
-------------------------------

The RTL change moves every figure of the layout, and the record check takes counts exactly. Before this run, the layout pm1 (``d97872d``, the same RTL, constraints and flow as ``d53a5f4``) was checked with ``signoff run --only bench,size,placement,routing,exceptions,constrained,slack,power,goals,record --record``, which wrote its 19 figures into runs/signoff.csv (37 minutes). This run then compared its own figures with that file.

Sign-off command
----------------

::

   PASS  slack        33 of 33 items passed
   PASS  clocks       10 of 10 items passed
           port_skew/func/SS/clk : 0.020863 ns (at most 0.033895), u_out.est_coreset[1]$_DFF_P_/CLK at 0.4894,
                mean 0.4686; 0 of 510 port registers over
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed (116239 markers in 15 rules that stock blocks break too, not judged)
   PASS  lvs          7 of 7 items passed (0 shorts, 0 of 128325 nets open)
   PASS  gatesim      24 of 24 items passed
   PASS  ir           drop/VDD 1.3016 % (at most 2.4), drop/VSS 1.2691 % (at most 2.4)
   PASS  mutants      93.333 % (28 of 30), control 85 % (17 of 20)
   PASS  coverage     lines 99.605 %, branches 98.276 %
   PASS  record       21 of 21 items passed
   SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - release 1.0 (``c8e53f8``)
     - first-pass candidate (``b42006e``)
     - release 1.1 (``d53a5f4``)
   * - setup at the slow, typical and fast corners, func
     - +10.0 / +114.0 / +167.9 ps
     - +22.5 / +123.2 / +171.8 ps
     - +19.2 / +123.8 / +172.3 ps
   * - setup, shift
     - +8.79 / +9.19 / +9.41 ns
     - +8.86 / +9.25 / +9.46 ns
     - +8.77 / +9.20 / +9.43 ns
   * - hold at the slow, typical and fast corners, both modes
     - +7.4 / +7.4 / +2.5 ps
     - +13.8 / +9.4 / +6.0 ps
     - +11.9 / +7.5 / +5.0 ps
   * - port skew of clk at the slow, typical and fast corners (limit 33.9 ps)
     - 15.1 / 10.3 / 8.6 ps
     - 15.2 / 8.6 / 6.7 ps
     - 20.9 / 18.5 / 16.6 ps
   * - clock slew (limit 60 ps)
     - 35.2 ps
     - 29.2 ps
     - 33.0 ps
   * - static drop at the workload's power, VDD / VSS (limit 2.4%)
     - 1.30% / 1.28%
     - 1.72% / 1.63%
     - 1.30% / 1.27%
   * - synthesized standard cells, SLVT share
     - 99,451, 3.6%
     - 100,641, 5.2%
     - 99,605, 2.9%
   * - threshold swaps in the timing ECO
     - 25
     - 0
     - 0
   * - mutants, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
     - 28 of 30, 17 of 20
   * - coverage, lines and branches
     - 99.6% / 98.3%
     - 99.6% / 98.3%
     - 99.6% / 98.3%

The worst setup path at the slow corner runs from the front end's ``symbol_start`` register into the pacing count ``ahead`` of the sequencer's queue (+19.2 ps), which the short-symbol mend lengthened by one term. At the typical and fast corners it is ``est_ready`` into the enable of the output data gate, as before. The worst hold path at the fast corner is a scan path in the first pass (``u_acorr.earlier[37]`` to ``u_acorr.g_fifo[0].stored[45]/SI``, +5.0 ps). The port skew grew by about 6 ps against the candidate, with ``est_coreset[1]`` the latest port register at every corner, and keeps 13 ps to its limit. The static drop came back to release 1.0's 1.30%, with its worst node at the east FIFO macro. Why it had risen in the candidate was not looked into.

Five mutants survived, 17 of 20 control mutants were caught against 16 in release 1.0's run. Mutant 111 is new in this draw, the fill of the descriptor queue's third entry, which never happens at LANES = 2 (doc/design_review.rst, Surviving mutants).

Project's checks
----------------

Every script after the sign-off command passed: the floorplan check on the placed and final layout (62.52% at the floorplan, 16 chains of 1,611 or 1,612 flops on ``clk`` and 153 on ``pclk``), the slack check (setup +8.0 ps slow, hold +10.4, +7.8 and +6.0 ps), the equivalence proof of the views' netlist (``Verdict: EQUIVALENT``), the four-state reset simulation on the RTL and on the routed netlist (835 checks each) and the scan shift (16 chains). The power script measured the three runs on the routed netlist at the typical corner::

   # scenario total_mw macro_mw standard_cell_mw
   workload 110.715 69.402 41.313
   one_carrier 80.519 69.394 11.126
   idle 74.300 69.392 4.908

.. list-table::
   :header-rows: 1

   * - run
     - standard cells, release 1.0 (mW)
     - standard cells, release 1.1 (mW)
     - ratio to full load, release 1.1
     - drop at 1.25 times the run's power, VDD / VSS
   * - workload
     - 41.40
     - 41.31
     - 1
     - 1.42% / 1.53%
   * - one_carrier
     - 11.06
     - 11.13
     - 0.269 (at most 0.40)
     - 1.34% / 1.41%
   * - idle
     - 4.83
     - 4.91
     - 0.119 (at most 0.15)
     - 1.33% / 1.39%

The worst VSS node of each run is the clock leaf buffer at (54.59, 85.86) um beside lane 0's coefficient stack, as in release 1.0. The drop maps are doc/images/drop_map_v1_1_RUN_RAIL.png.

.. image:: ../doc/images/drop_map_v1_1_workload_VSS.png

The hand-off set was then built on this run's layout with ``make handoff`` and its views' agreement check passed in 28 seconds (``check_views: the views agree``), with ``d53a5f4`` on every view in the manifest.
