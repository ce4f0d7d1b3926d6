Static IR drop and the power grid
=================================

The complete sign-off run of the CI layout (``cb0b5f3``) failed its IR check at 6.87% on VDD and 5.64% on VSS against 2.4%, with ideal supplies over every M9 strap, because the configuration did not yet give the bump feed points. Fed from the bumps, the same layout drops 7.99% and 7.46%. Both runs put the worst point at the FIFO macro ``u_out.u_fifo_high``.

Cause
-----

Sign-off takes the macros' power from their Liberty views, and each ``fakeregfile_64x64`` draws 8.06 mW there (its two clock pins at 1.345 pJ an edge), 11.6 mA on 234 um2. That is about thirty times the current density of the logic (125 mW over the die, 2.4 W/mm2). The macro's M4 rails reach the grid through the single M5 strap pair that crosses it, and that strap passes the whole current to M6 through three two-cut V5 vias, at 11.8 ohm a cut. From the sign-off current report of the base run::

   M5,102.2520,145.6440,M6,102.2520,145.6440,3.661e-03
   M5,102.2520,134.8440,M6,102.2520,134.8440,3.617e-03
   M5,102.2520,156.4440,M6,102.2520,156.4440,2.354e-03

About 21 mV fall across one of those vias. The rows between the two FIFO macros were not the cause. Their cells drop 23 mV because they share the M6 straps that carry the FIFO current, and they are fed by the M5 pair at 112.9 um like any other row.

Away from the FIFO macros the grid was short as well. With ideal M9 supplies the worst cell elsewhere dropped 15.9 mV (2.3%), and the bumps add about 8 mV of spreading in the M8 and M9 mesh. At sign-off's resistances (M5 3.9 ohm/um for a 0.12 um strap, M6 1.3 ohm/um, M9 0.4 ohm a square) the 10.8 um M5 and M6 pitch, the 21.6 um M7 pitch and the 10 um M8 and M9 pitch each cost a few millivolts.

Fix
---

``flow/pdn.tcl`` now builds:

* M5 and M6 straps at 5.4 um and M7 at 10.8 um, half the old pitch and the old widths. Each layer gives up about twice the tracks it did (7% of M5, 12% of M6 and M7).
* M8 and M9 straps of 1.4 um at 5 um, as dense as the 1.0 um wide-metal spacing allows. They carry no signals, and twice the straps lie under each pad, so a bump has 15 feed points in place of 6 or 9.
* a macro grid over each FIFO macro with M5 straps at 1.08 um, M6 at 2.16 um and M7 at 2.7 um, joined to its M4 rails and to the M8 mesh. Signals cross the two 8.4 x 28 um macros on what is left of M5 to M7.

The floorplan writes the bump feed points as ``build/flow/floorplan/bumps.toml``, in the form of a sign-off include. ``make bumps`` copies it to ``signoff/chest.bumps.toml``, which ``signoff/chest.toml`` includes, and a ``[[rebuilt]]`` entry fails the sign-off run when the copy differs from the floorplan's file or that file is missing. Both failures were seen once (one coordinate changed in the copy, and the built file moved away).

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - supplies
     - VDD drop
     - VSS drop
     - worst point
   * - ir-base
     - CI layout of ``cb0b5f3``, old grid
     - ideal, over the M9 pins
     - 6.87% (48.1 mV)
     - 5.64% (39.5 mV)
     - ``u_out.u_fifo_high``
   * - ir-base-bumps
     - the same
     - bump feed points
     - 7.99% (55.9 mV)
     - 7.46% (52.2 mV)
     - ``u_out.u_fifo_high``
   * - ir-run1
     - grid-1, new grid (``d00b842``)
     - bump feed points
     - 2.59% (18.2 mV)
     - 1.55% (10.9 mV), pass
     - ``clkbuf_leaf_56_clk`` in the channel between the FIFO macros

The FIFO macros themselves now drop 8.1 mV on either rail, and the worst cell away from the middle band 8.8 mV (VDD). VDD still misses by 1.4 mV, in the west part of the channel between the FIFO macros (x 107.9 to 108.4 um, y 154 um), where two clock leaf buffers sit::

   fail drop/VDD: 2.594 % (at most 2.4), 18.2 mV at clkbuf_leaf_56_clk (108.432, 154.17)

The core M5 pair at 107.46 um falls inside the 1 um halo of the FIFO grid around ``u_fifo_high`` (its edge is at 106.77 um), and pdngen leaves core straps out of a macro grid's halo. The channel's rows are then fed from the pair at 112.86 um alone, 4.4 um away. The next run should give the FIFO grid no halo in x, so that the core pair stays in the channel. It has not been made.

The layout grid-1 ran from the floorplan through the fill at ``THREADS=4`` in 6 minutes. The detailed router ended with 0 violations and 0 unrouted nets, and the fill with 0 violations. Global routing left 17 tracks of overflow on 17 gcell edges, against 3 on 3 in the CI run, so the denser straps do cost capacity on M5 to M7. Setup at the slow corner came out at -45.1 ps on the extracted views (-53.9 ps in the CI run), and hold at +3.1 ps (fast), +7.8 ps (typical) and +13.1 ps (slow). The floorplan check passed on the placed and the final layout, the early constraint check passed on the placed DEF, and the views' netlist was proved equal to the RTL.

Not checked on grid-1: DRC on the GDS (in particular V6 spacing of the new M6 to M7 vias and the 1.4 um M8 and M9 straps), LVS, and the rest of the sign-off run.
