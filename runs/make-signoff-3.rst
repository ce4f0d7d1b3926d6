make signoff on the gate-copy flow, and the FIFO channel
========================================================

``make signoff THREADS=8 SIGNOFF_JOBS=4`` ran on a clean clone of ``5b14b60`` beside the locked limits, with an empty home folder. Its flow is the gates-4 flow (runs/gate-copies-eco.rst) and repeated its figures exactly: setup +0.1 ps, hold +14.4, +8.9 and +3.5 ps, 22 tracks of global-route overflow, 30 ECO swaps. The layout took about 10 minutes and the sign-off command 2 h 20 min.

Sign-off command
----------------

The verdict was ``SIGNOFF FAIL chest (not signed off): 28 passed; failed: ir, record; not applicable: frozen, antenna, levels, faults``. Every other check passed, slack among them (setup +1.1 ps at the slow corner, hold +2.8 ps at the fast one, both modes), and so did lock, DRC (0 violations), LVS, gate-level simulation (24 of 24), crossings, coverage (99.6% of lines, 98.2% of branches) and mutants (93.3% and 80.0%)::

   FAIL  ir           1 of 2 items passed, 6660 s
           fail drop/VDD: 2.5134 % (at most 2.4), 17.6 mV at clkbuf_leaf_102_clk (108.378, 154.17)
   FAIL  record       14 of 15 items passed, 0 s
           fail listed: 5 figures are not in runs/signoff.csv (--record writes them): est_rate_vs_target,
           excepted_endpoints, exceptions, max_delays_ns, timed_endpoints

The record file had been written by a run of only some checks, so the figures of the others were missing. A ``--record`` run of bench, size, placement, routing, power, slack, ir, constrained, exceptions and goals on the fifo-1 layout passed every check that it reached and was stopped in the exceptions check for time, so the file is unchanged and ``chest:record:*`` stands in signoff/pending.

Project's checks
----------------

The floorplan check passed on the placed and final layout, the slack check passed (+0.1 ps setup, hold +14.4, +8.9, +3.5 ps), the views' netlist was proved equivalent, the reset simulation passed its 835 checks on the RTL and on the routed netlist, and all 16 scan chains shifted. The power script was the committed one of ``5b14b60``, which records the full-load run whole. That run and the one-carrier run were stopped after 8 minutes, once the windowed version of the script had been measured on the same layout (runs/power-scenarios.rst), so the power step failed; the idle run passed.

The drop and its fix
--------------------

The worst VDD node lay on the M1 rail of a short row in the channel between the two FIFO macros. Those rows ran from x = 107.84 to 113.62 um. The core's M5 strap pairs stand every 5.4 um, and one pair (VSS at 107.46, VDD at 107.65 um) fell just west of the rows, so each rail there was fed only at its east end. Two clock leaf buffers 5 um from that end drew their current along the 18 nm rail. A scan of all rows found the same kind of stub in the pilot columns' channels (gaps of 4.2 to 5.4 um), but their cells draw little and none of them came near the worst drop.

The FIFO channel is now 8.64 um wide and centred between two strap pairs, at the gap nearest to the middle of the estimate pins, so its rails reach a strap pair at both ends. The two macros moved west by 0.79 and 0.15 um. The new placement came out 29 ps worse than before at ideal clocks, and after the ECO the flow still missed by 13.7 ps on a first-pass path that holds a hold buffer, because the swaps on it had been taken back for hold. The ECO now runs up to four rounds, never retries a swap that was taken back, and may also swap scan registers. It then swapped 43 cells and ended at +0.2 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - gates-4 (``5b14b60``)
     - fifo-1 (``71b2763``)
   * - flow setup, slow corner
     - +0.1 ps
     - +0.1 ps
   * - flow hold, slow, typical, fast
     - +14.4, +8.9, +3.5 ps
     - +16.6, +10.5, +2.2 ps
   * - sign-off setup, slow, typical, fast
     - +1.1, +113.2, +167.9 ps
     - +4.4, +110.7, +164.9 ps
   * - sign-off hold, slow, typical, fast (both modes)
     - +14.8, +8.9, +2.8 ps
     - +16.1, +10.4, +5.3 ps
   * - sign-off static drop, VDD
     - 2.51% (17.6 mV), fails 2.4%
     - 1.76% (12.3 mV)
   * - global-route overflow
     - 22 tracks on 21 edges
     - 51 tracks on 50 edges
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - ECO swaps
     - 30
     - 43
   * - cell area (flow)
     - 35,643 um2
     - 35,579 um2

On the fifo-1 layout the sign-off command's slack, electrical, equiv, rtl, structure, grid, ir, placement, routing and rebuilt checks passed (``signoff run --only``, all in one run). DRC, LVS, gate-level simulation and the other checks were not run again on it. The global-route overflow grew to 51 tracks, still cleared by the detailed router; its row in signoff/pending carries the new figure.
