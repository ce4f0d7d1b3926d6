make signoff of release 1.0
===========================

``make signoff THREADS=8 SIGNOFF_JOBS=4`` ran on a clean clone of ``c8e53f8`` that stood beside the locked limits. Its flow is the release candidate's (``21780d2``, runs/make-signoff-4.rst) with the clock ECO of runs/eco-clock.rst after detailed routing, and it repeated that flow exactly up to the routed database: no global-route overflow, 0 router violations, the same 25 threshold swaps, setup +5.8 ps at the slow corner and hold +9.1, +7.5 and +3.3 ps (+2.0 ps fast before the clock ECO). The layout took 16 minutes, the sign-off command 1 h 45 min (its mutants check ended last, DRC 1 h 41 min in) and the project's scripts after it 1 h 15 min, most of it in the power script. The whole target took 3 h 10 min and exited with status 0.

A first make signoff of ``d5ea823``, the same flow with the port skew row still in signoff/pending, was stopped after its clocks check had reported ``fail pending/port_skew/*: nothing fails under the pending row chest:clocks:port_skew/*: remove the row``. Its 18 other checks up to then passed. The row was removed in ``c8e53f8``, and this run is the one that counts.

Sign-off command
----------------

::

   PASS  lock         2 of 2 items passed
   PASS  slack        33 of 33 items passed
   PASS  clocks       10 of 10 items passed
           port_skew/func/SS/clk: 0.015078 ns (at most 0.033895), u_out.est_data[85]$_DFF_P_/CLK at 0.5037,
                mean 0.4886; 0 of 510 port registers over
   PASS  drc          3 of 3 items passed (114425 markers in 13 rules that stock blocks break too, not judged)
   PASS  lvs          7 of 7 items passed (0 shorts, 0 of 125491 nets open)
   PASS  gatesim      24 of 24 items passed
   PASS  ir           drop/VDD 1.3041 % (at most 2.4), drop/VSS 1.2826 % (at most 2.4)
   PASS  mutants      93.333 % (28 of 30), control 80 % (16 of 20)
   PASS  coverage     lines 99.597 %, branches 98.258 %
   PASS  record       21 of 21 items passed
   SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - sign-off figure, c8e53f8
     - slow
     - typical
     - fast
   * - setup, func
     - +10.0 ps
     - +114.0 ps
     - +167.9 ps
   * - setup, shift
     - +8.79 ns
     - +9.19 ns
     - +9.41 ns
   * - hold, func and shift
     - +7.4 ps
     - +7.4 ps
     - +2.5 ps
   * - port skew of clk, limit 33.9 ps
     - 15.1 ps
     - 10.3 ps
     - 8.6 ps

Against the release candidate, the port skew at the slow corner fell from 62.7 ps (150 of 510 registers over) to 15.1 ps, fast-corner hold rose from +1.9 to +2.5 ps, and setup at the typical and fast corners is now set by ``est_ready`` into the output data gate's enable (+114.0 and +167.9 ps, against +120.5 and +170.8 ps). The worst setup path at the slow corner is unchanged (the tracker's divider, +10.0 ps). The VSS drop fell from 1.47% to 1.28%.

Project's checks
----------------

Every script after the sign-off command passed: the floorplan check on the placed and final layout, the slack check, the equivalence proof of the views' netlist (``Verdict: EQUIVALENT``), the four-state reset simulation on the RTL and on the routed netlist (835 checks each), the scan shift through all 16 chains (1707 shift cycles) and the power script.

Power on the routed netlist
---------------------------

The power script measured the three runs on this layout at the typical corner, with activity from the routed netlist::

   workload     total   110.805 mW  macros    69.402 mW  standard cells    41.404 mW
   one_carrier  total    80.449 mW  macros    69.394 mW  standard cells    11.055 mW
   idle         total    74.216 mW  macros    69.392 mW  standard cells     4.825 mW
   idle / full load         0.1165 (limit 0.15)
   one carrier / full load  0.2670 (limit 0.40)
   workload     VSS  drop   8.616 mV (1.231%), at 1.25 times the power 1.539% (limit 3.0%)

.. list-table::
   :header-rows: 1

   * - run
     - clock tree / registers / logic (mW)
     - standard cells (mW)
     - ratio
     - drop at 1.25 times the power, VDD / VSS
   * - full load
     - 9.40 / 16.03 / 15.98
     - 41.40
     - 1
     - 1.42% / 1.54%
   * - one carrier
     - 4.21 / 3.93 / 2.91
     - 11.06
     - 0.267 (at most 0.40)
     - 1.34% / 1.42%
   * - idle
     - 3.07 / 1.27 / 0.49
     - 4.83
     - 0.117 (at most 0.15)
     - 1.33% / 1.39%

These are the release candidate's figures within 0.02 mW, as expected from a change of two gates and ten buffers. The worst VSS node is again the clock leaf buffer at (54.59, 85.86) um beside lane 0's coefficient stack. The drop maps are doc/images/drop_map_v1_0_RUN_RAIL.png.

.. image:: ../doc/images/drop_map_v1_0_workload_VSS.png

``make handoff THREADS=8`` then ran on the same build in 30 seconds. It built the two mode SDCs, copied the 15 views, found them in agreement (``check_views: the views agree``, seven checks) and wrote the manifest with ``c8e53f8`` on every view.
