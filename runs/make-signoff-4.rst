make signoff of the gated layout
================================

``make signoff THREADS=8 SIGNOFF_JOBS=4`` ran on a clean clone of ``21780d2`` with an empty home folder. Its flow is the int-7 flow (runs/gated-layout.rst) and repeated int-7's figures exactly: no global-route overflow, 0 router violations, 25 ECO swaps, setup +5.8 ps at the slow corner and hold +9.1, +7.5 and +2.0 ps. The clone did not stand beside the locked limits, so the sign-off command's lock check had nothing to compare (N/A). ``signoff run signoff/chest.toml --only lock`` on a second clone of ``21780d2`` that did stand beside them passed (``PASS  lock  2 of 2 items passed``). The layout took about 10 minutes, the sign-off command about 2 h 5 min (mutants 2 h 2 min, DRC 1 h 58 min), and the project's scripts after it about 1 h 20 min, most of it in the power script (27 minutes to build the netlist bench, 23 to simulate the three runs). The whole target took 3 h 29 min and exited with status 2 because of the sign-off verdict.

Sign-off command
----------------

The verdict was ``SIGNOFF FAIL chest (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, levels, faults``. Every other check passed::

   PASS  slack        33 of 33 items passed
           setup/func/SS 0.009976 ns, u_trk.u_state.u_divider.checking to u_trk.u_state.u_divider.remainder[17]
           hold/func/SS 0.007449 ns, u_acorr.reduced_q[392] to u_acorr.older_part[126]/SI
   PASS  drc          0 violations (114424 markers in 13 rules that stock blocks break too)
   PASS  lvs          7 of 7 items passed (0 shorts, 0 of 125489 nets open)
   PASS  gatesim      every test passes from seed1, seed2, seed3 and all ones
   PASS  ir           drop/VDD 1.3046 % (at most 2.4), drop/VSS 1.4674 % (at most 2.4)
   PASS  mutants      93.333 % (28 of 30), control 80 % (16 of 20)
   PASS  coverage     lines 99.597 %, branches 98.258 %
   PASS  record       21 of 21 items passed
   FAIL  clocks       8 of 10 items passed
           fail port_skew/func/SS/clk: 0.062697 ns (at most 0.033895), u_out.est_data[85]$_DFF_P_/CLK at 0.5517,
                mean 0.489; 150 of 510 port registers over
           fail port_skew/func/TT/clk: 0.04232 ns (at most 0.033895), u_out.est_data[85]$_DFF_P_/CLK at 0.3882,
                mean 0.3458; 150 of 510 port registers over

.. list-table::
   :header-rows: 1

   * - sign-off slack, 21780d2
     - slow
     - typical
     - fast
   * - setup, func
     - +10.0 ps
     - +120.5 ps
     - +170.8 ps
   * - setup, shift
     - +8.79 ns
     - +9.19 ns
     - +9.41 ns
   * - hold, func and shift
     - +7.4 ps
     - +7.4 ps
     - +1.9 ps

Port skew
---------

The 150 registers over the limit are the ``est_*`` output registers, every one of them behind the output data gate. Since run int-3 the repair stage gives the clock pins of that gate and its copies buffers of their own, because ``est_ready`` reaches the gate's enable through its 300 ps budget and the gate's DC cell asks 86 ps of setup (runs/gated-layout.rst). Two BUFx2 there add about 56 ps at the slow corner, and the registers behind the gate launch that much later, which the output budget allowed but the port skew limit (5% of the period around the mean port register arrival) does not. At the fast corner the same registers sit 31.1 ps from the mean and pass. None of the layout checks run on int-3 to int-7 included the clocks check, so this was first seen here.

Trial skew-1 gave the output data gate and its copy the plain cell ICGx5 instead, whose enable asks about 41 ps of setup, and dropped the late clock. In the flow's timing of that layout the enable met with +31.2 ps, and the ``est_*`` registers came within 11 ps of the latest front-end port register. The rest of the layout moved as well, though, and a first-pass product register then missed setup::

   worst slack max -39.6
   eco.tcl: round 1, 46 swaps kept, 50 tried, 4 held back
   eco.tcl: 44 cells swapped to a faster threshold
   FAIL  setup at the slow corner: worst slack -30.1 ps, not listed in signoff/pending
   FAIL  hold at the fast corner: worst slack -0.3 ps, not listed in signoff/pending

   u_acorr.reduced_q[1084] -> u_acorr.u_sum.product[167], -30.1 ps, two hold buffers at the end
   u_acorr.reduced_q[699] -> u_acorr.u_sum.product[167], hold -0.3 ps

This is the same end class as in int-4: its short and long paths share the adders and the hold buffers, so an ECO swap that helps setup breaks hold, and whether it closes depends on how the hold repair before it happened to land. The change was not merged. The port skew stays open in signoff/pending as ``chest:clocks:port_skew/*``, with the plain gate cell as its fix once the product registers no longer depend on that chance (runs/gated-layout.rst names two ways, both outside the flow's settings: moving the product registers onto the product gate, or giving the row gate's copies the leaf level of the product gate's).

Project's checks
----------------

Every script after the sign-off command passed: the floorplan check on the placed and final layout, the slack check (+5.8 ps setup, hold +9.1, +7.5, +2.0 ps), the equivalence proof of the views' netlist (``Verdict: EQUIVALENT``), the four-state reset simulation on the RTL and on the routed netlist (835 checks each), the scan shift through all 16 chains (1707 shift cycles) and the power script (``PASS  power ratios``, ``PASS  IR drop``).

Power on the routed netlist
---------------------------

The power script measured the three runs on this layout, at the typical corner with activity from the routed netlist::

   workload     total   110.818 mW  macros    69.402 mW  standard cells    41.416 mW
   one_carrier  total    80.451 mW  macros    69.394 mW  standard cells    11.057 mW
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
     - 9.42 / 16.03 / 15.98
     - 41.42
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

Against int-1 (runs/gated-layout.rst), the same RTL with an earlier flow, full-load power rose by 0.2 mW and the one-carrier and idle runs fell by 0.24 and 0.31 mW. The worst VSS node is a clock leaf buffer at (54.59, 85.86) um, at the north end of the channel beside lane 0's coefficient stack, as in int-1. The drop maps are doc/images/drop_map_release_RUN_RAIL.png.

.. image:: ../doc/images/drop_map_release_workload_VSS.png

What was not run: the hand-off target on this clone (``make handoff`` built and checked the views of the same flow on int-7).
