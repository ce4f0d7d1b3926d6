make signoff from a clean checkout
==================================

``make signoff THREADS=8 SIGNOFF_JOBS=4`` ran on a clean clone of ``12daf78`` with an empty home folder. It synthesized the frozen RTL, built the layout to GDS and views in about 12 minutes, and started the full sign-off run, which was stopped after 90 minutes with gate-level simulation, DRC, mutants, the late checks and the project's own scripts not yet reported. The layout and the function checks were run again on later commits, as noted below.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - make signoff (``12daf78``)
     - CI (``29dbcf2``)
   * - cells after synthesis
     - 101,527
     - 101,527
   * - core at 63%
     - 276.21 x 184.14 um
     - 276.21 x 184.14 um
   * - global-route overflow
     - 35 tracks on 35 edges
     - 20 tracks on 19 edges
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - flow setup, slow corner
     - -25.5 ps (TNS -0.22 ns)
     - -45.7 ps (TNS -0.32 ns)
   * - flow hold, slow / typical / fast
     - +7.6 / +6.2 / +2.7 ps
     - +6.9 / +5.0 / +1.7 ps
   * - equivalence of the views' netlist
     - equivalent
     - equivalent

The two runs differ only in the scan stitch order, which moves the placement, and their setup differs by 20 ps.

Sign-off checks
---------------

::

   FAIL  rebuilt      0 of 1 items passed, 0 s
           fail signoff/chest.bumps.toml: differs from build/flow/floorplan/bumps.toml
   PASS  size, placement, structure, design, grid, lvs, equiv, parasitics, corners, coverage, rtl, bench, power, routing, macros
   FAIL  ir           2 of 3 items passed, 5275 s
           fail pending/drop/*: nothing fails under the pending row chest:ir:drop/*: remove the row
   FAIL  crossings    6 of 7 items passed, 686 s
           fail synchroniser/u_apb.request: u_seq.u_match.busy[3] to u_cdc.u_status_sync.stage[3]: stage 1 of 2
           (u_cdc.u_status_sync.stage[3]) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[14], ...
   FAIL  electrical   13 of 14 items passed, 1943 s
           fail pending/slew/*: nothing fails under the pending row chest:electrical:slew/*: remove the row
   OPEN  slack        32 of 33 items passed, 1959 s
           fail setup/func/SS: -0.020128 ns (at least 0), u_acorr.u_select.noise_scaled[6]$_DFF_P_/QN to
           u_acorr.u_select.snr_hit$_DFF_P_/D; 9 of 47418 endpoints miss, by 0.06621 ns in all

Each failure was answered on main:

* rebuilt: the pilot buffer's reset changed the netlist and with it the die (280.53 um wide, from 280.58), so the committed bump feed points were copied again from the floorplan (``58e708e``). The rebuilt check passes on the CI layout of ``29dbcf2``.
* crossings: a status synchronizer's first stage ended scan chain 14. The stitch's synchronizer search stopped at buffers that placement had added, and the port reset seen through the test-mode bypass made the second stage a group head of its own. Repeaters now cost no depth, and flops that sample the other clock form their groups first (``29dbcf2``). The crossings check passes 7 of 7 on the CI layout of ``29dbcf2``.
* electrical: the scan_en tree's slew is met in both modes, so the pending row was removed.
* ir: the drop from the 180 bump feed points a rail is 1.86% on VDD (13.0 mV) and 2.35% on VSS (16.4 mV) against 2.4% with the FIFO grid's side halo removed, so the pending row was removed. The VSS margin is small. The run used the bump file committed at ``12daf78``, whose points lie 0.027 um west of those of this netlist's floorplan (the file since copied again), so the figure is of that file.
* slack: the remaining miss stays listed with its figure.

Not run or not reported: gate-level simulation, DRC, mutants (which pass in CI on ``29dbcf2``), clocks, SDC and the other late checks of the full run, and the project's own scripts on this layout (floorplan and layout checks, slack check, equivalence, four-state reset, scan shift, power ratios and IR drop). A complete ``make signoff`` remains to be run.
