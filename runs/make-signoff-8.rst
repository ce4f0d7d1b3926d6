Make signoff of release 1.2
===========================

``make signoff THREADS=8 SIGNOFF_JOBS=4`` ran on a clean clone of ``1804f0b`` that stood beside the locked limits. That commit holds the mend for covered symbols of the wrong size (runs/wrong-size-symbol.rst), the ready inputs taken out of the gate enables and the global-route marker fix (runs/ready-gates.rst), with the record file renewed from the layout ws-3b of the same RTL and flow. The layout repeated ws-3b exactly (the same final DEF, byte for byte): no global-route overflow, 0 router violations, setup +3.8 ps at the slow corner and hold +11.8, +9.9 and +3.7 ps on the timing views, 21 hold ECO buffers and 33 threshold swaps. The layout took about 10 minutes, the sign-off command about 1 h 30 min and the project's scripts about 50 minutes, 2 h 30 min in all.

How the record file was renewed
-------------------------------

The RTL change moves every figure of the layout, and the record check takes counts exactly. Before this run, the layout ws-3b (``07af8fa``) was checked with ``signoff run --only bench,size,placement,routing,exceptions,constrained,slack,power,goals,record --record``, which wrote its 19 figures into runs/signoff.csv (about 40 minutes). This run then compared its own figures with that file.

Sign-off command
----------------

::

   PASS  slack        33 of 33 items passed
   PASS  clocks       10 of 10 items passed
           port_skew/func/SS/clk : 0.013176 ns (at most 0.033895), u_fe.u_input.in_data[42]$_DFF_P_/CLK at 0.4881,
                mean 0.4749; 0 of 755 port registers over
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed (122875 markers in 15 rules that stock blocks break too, not judged)
   PASS  lvs          7 of 7 items passed (0 shorts, 0 of 129287 nets open)
   PASS  gatesim      24 of 24 items passed
   PASS  ir           drop/VDD 1.5661 % (at most 2.4), drop/VSS 1.36 % (at most 2.4)
   PASS  mutants      93.333 % (28 of 30), control 80 % (16 of 20, 1 other proved equivalent)
   PASS  coverage     lines 99.61 %, branches 98.333 %
   PASS  record       21 of 21 items passed
   SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - release 1.1 (``d53a5f4``)
     - release 1.2 (``1804f0b``)
   * - setup at the slow, typical and fast corners, func
     - +19.2 / +123.8 / +172.3 ps
     - +10.2 / +122.5 / +167.9 ps
   * - setup, shift
     - +8.77 / +9.20 / +9.43 ns
     - +8.88 / +9.25 / +9.45 ns
   * - hold at the slow, typical and fast corners, both modes
     - +11.9 / +7.5 / +5.0 ps
     - +11.7 / +9.7 / +5.0 ps
   * - port skew of clk at the slow, typical and fast corners (limit 33.9 ps)
     - 20.9 / 18.5 / 16.6 ps
     - 13.2 / 13.2 / 12.7 ps
   * - clock slew (limit 60 ps)
     - 33.0 ps
     - 41.2 ps
   * - static drop at the workload's power, VDD / VSS (limit 2.4%)
     - 1.30% / 1.27%
     - 1.57% / 1.36%
   * - synthesized standard cells, SLVT share
     - 99,605, 2.9%
     - 100,806, 3.8%
   * - threshold swaps in the timing ECO
     - 0
     - 33
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 16 of 20
   * - coverage, lines and branches
     - 99.6% / 98.3%
     - 99.6% / 98.3%

The worst setup path at the slow corner runs inside lane 0's multiply-add tree, from a level-10 register into the result register (+10.2 ps). At the typical and fast corners it is ``est_ready`` into the pacing count ``ahead`` of the sequencer's queue. ``est_ready`` no longer reaches a gate enable, so the output data gate is off the list of worst paths. The worst hold path at the fast corner is a scan path from lane 1 into the front end's Gold register (+5.0 ps). The port skew fell by 4 to 8 ps, with ``u_fe.u_input.in_data[42]`` the latest port register at every corner, which the 755 port registers now count, the estimate and beat registers among them. The clock slew rose by 8 ps at that same register. The static drop rose by 0.27 points, with its worst VDD node at a hold buffer at (96.2, 126.6) um beside the west FIFO macro. Why it rose was not looked into.

Six mutants survived. Five are release 1.1's survivors (111 is now 110), and number 99 in the sequencer's pair table, which release 1.1's run set aside, survived the time-bounded proof this time. One control mutant fewer was caught than in release 1.1's run, still above the bar of 14. Their reasons are in doc/design_review.rst, Surviving mutants.

Project's checks
----------------

Every script after the sign-off command passed: the floorplan check on the placed and final layout (62.78% at the floorplan, 16 chains of 1,613 or 1,614 flops on ``clk`` and 153 on ``pclk``), the slack check (setup +3.8 ps slow, hold +11.8, +9.9 and +3.7 ps), the equivalence proof of the views' netlist (``Verdict: EQUIVALENT``), the four-state reset simulation on the RTL and on the routed netlist (835 checks each) and the scan shift (16 chains). The power script measured the three runs on the routed netlist at the typical corner::

   workload     total   111.741 mW  macros    69.402 mW  standard cells    42.339 mW
   one_carrier  total    81.460 mW  macros    69.394 mW  standard cells    12.067 mW
   idle         total    75.268 mW  macros    69.392 mW  standard cells     5.876 mW
   idle / full load         0.1388 (limit 0.15)
   one carrier / full load  0.2850 (limit 0.40)

.. list-table::
   :header-rows: 1

   * - run
     - standard cells, release 1.1 (mW)
     - standard cells, release 1.2 (mW)
     - ratio to full load, release 1.2
     - drop at 1.25 times the run's power, VDD / VSS
   * - workload
     - 41.31
     - 42.34
     - 1
     - 1.42% / 1.54%
   * - one_carrier
     - 11.13
     - 12.07
     - 0.285 (at most 0.40)
     - 1.34% / 1.41%
   * - idle
     - 4.91
     - 5.88
     - 0.139 (at most 0.15)
     - 1.33% / 1.39%

Every run drew about 1 mW more in standard cells than in release 1.1, and nearly all of it is clock tree (idle: 4.13 mW of clock cells against 3.20). The tree builder made 1,288 clock buffers for 22,603 sinks, against 1,039 for 22,577, with 1,108 leaf buffers against 945 under the same cluster size and diameter, so its leaf clusters came out smaller in this placement. The gates of the estimate and beat registers open in the same cycles as before in these runs, because the outputs are always ready there. Why the clusters came out smaller was not looked into. The idle ratio keeps 1.1 points to its limit, against 3.1 in release 1.1.

The worst VSS node of each run is the clock leaf buffer at (54.59, 85.86) um beside lane 0's coefficient stack, as in release 1.1. The drop maps are doc/images/drop_map_v1_2_RUN_RAIL.png.

.. image:: ../doc/images/drop_map_v1_2_workload_VSS.png

The hand-off set was then built on this run's layout with ``make handoff`` and its views' agreement check passed in 25 seconds (``check_views: the views agree``), with ``1804f0b`` on every view in the manifest.
