Clock ECO for the output data gate
==================================

The make signoff run of ``21780d2`` failed only the port skew check: the ``est_*`` output registers reached their clock up to 62.7 ps after the mean port register arrival at the slow corner, against 33.9 ps (runs/make-signoff-4.rst). They sit behind the output data gate, whose clock pin the repair stage delays by two BUFx2 (about 56 ps), because ``est_ready`` reaches the gate's enable through its 300 ps budget and the DC cell that the tree builder gives the gate asks about 86 ps of enable setup. Trial skew-1 showed that the plain ICGx5 cell (about 41 ps of enable setup) meets the enable without the late clock, but making that change in the repair stage moved the whole layout, and a first-pass product register then missed setup by 30.1 ps.

Fix
---

The change is now made after detailed routing, in a stage of its own (``flow/eco_clock.tcl``), on the routed database that the flow builds exactly as before. The stage takes the late clock buffers of the gate and its copy out, connects their clock pins to the leaf net that fed the buffers, and gives both the plain ICGx5 cell of the same threshold. The plain cell is 1.19 um wide against 2.59 um, so it stays at its place, and only the nets on its pins are routed again. The registers behind the gate then launch about 56 ps earlier. Six scan paths out of them fell under 3 ps of hold at the fast corner, and each end got one BUFx2 at its pin, placed with every other cell locked. A first version called the resizer's hold repair with a 3 ps margin for the same five ends, and it inserted 2,823 buffers, so the stage buffers the ends itself. The threshold ECO and the rest of the flow follow unchanged.

The stage was first run on the release route database, then inside the make signoff run of ``d5ea823``, whose route database was identical to the release one (``cmp`` of the two DEFs)::

   eco_clock.tcl: before: gate enable setup 42.8 ps, into est_* setup 60.9 ps, out of est_* hold 8.0 ps
   eco_clock.tcl: 2 gates on their leaf clock, 4 late clock buffers removed
   eco_clock.tcl: u_trk.u_accum.g_ring[3].ring[142]$_DFF_P_/SI hold 12.7 ps, setup 470.5 ps, 1 buffers
   eco_clock.tcl: 6 hold buffers added
   eco_clock.tcl: 0 router violations, 0 unrouted nets
   eco_clock.tcl: after: gate enable setup 22.4 ps, into est_* setup 18.8 ps, out of est_* hold 4.5 ps

The threshold ECO after it made the same 25 swaps as in the release run.

.. list-table::
   :header-rows: 1

   * - flow figure (slow corner setup, fast corner hold)
     - release, 21780d2
     - with the clock ECO, d5ea823
   * - output data gate enable setup
     - +42.8 ps (DC cell, late clock)
     - +22.4 ps (plain cell)
   * - setup into the ``est_*`` registers
     - +60.9 ps
     - +18.8 ps
   * - setup after the threshold ECO
     - +5.8 ps, 25 swaps
     - +5.8 ps, 25 swaps
   * - hold after the threshold ECO
     - +2.0 ps
     - +3.3 ps
   * - cells added and removed
     - none
     - 6 BUFx2 added, 4 BUFx2 removed, 2 gates swapped

Sign-off
--------

The make signoff run of ``d5ea823`` was stopped once its clocks check had found the ``est_*`` registers within the limit and failed only on the now empty pending row. The run of ``c8e53f8``, with the row removed, ended in ``SIGNOFF PASS`` (runs/make-signoff-5.rst)::

   port_skew/func/SS/clk: 0.015078 ns (at most 0.033895), u_out.est_data[85]$_DFF_P_/CLK at 0.5037, mean 0.4886;
        0 of 510 port registers over

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - release candidate, 21780d2
     - release 1.0, c8e53f8
   * - port skew of clk, slow / typical / fast
     - 62.7 / 42.3 / 31.1 ps, 150 registers over
     - 15.1 / 10.3 / 8.6 ps, none over
   * - setup, func, slow / typical / fast
     - +10.0 / +120.5 / +170.8 ps
     - +10.0 / +114.0 / +167.9 ps
   * - hold, fast
     - +1.9 ps
     - +2.5 ps

At the typical and fast corners the worst setup path is now ``est_ready`` into the copied gate's enable. The stage repairs hold with the flow's extraction at its two corners, so its 3 ps margin is all that it keeps for the difference to sign-off's extraction. The product-register ends that made the change before placement fail were not touched, and stay as fragile as in the release candidate.
