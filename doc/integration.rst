Integration notes
=================

CHEST is delivered as a flat hard block with its routed database, GDS, LEF, Liberty views, netlist, SPEF, SDC and the pin-order file. This page lists what the chip needs to know to place and connect it. Port behaviour and registers are in CHEST interface.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - period
     - note
   * - ``clk``
     - 677.9 ps (functional), 10 ns (scan shift)
     - enters on the west edge; the block's own tree drives every register and macro
   * - ``pclk``
     - 5 ns (functional), 10 ns (scan shift)
     - asynchronous to ``clk``; only the APB slave and the pclk side of the crossings use it
   * - ``rst_n``, ``presetn``
     - asynchronous, at least 20 ns
     - each is synchronized in both domains inside the block; either may be asserted alone

The stream interfaces are timed against ``clk`` with budgets counted from the mean clock arrival at the block's port registers: 270 ps for ``re_*`` and 300 ps for ``est_*`` and ``cov_*`` in both directions, 2.25 ns for ``apb_*`` against ``pclk``. Every input expects a driver no weaker than BUFx2_ASAP7_75t_R and every output drives up to 5 fF.

Pins and placement
------------------

The stream pins lie on the north edge in the order that the neighbouring block sets (``cov_*``, ``est_*``, ``re_*`` from west to east), and APB, test, clocks and resets on the west edge. The pin-order file of the hand-off lists every pin with its edge and position. No macro lies on the north edge. The block uses M1 to M7 for signals, and its power mesh ends on M8 and M9, which the chip's grid reaches from the bumps above the block.

Test
----

Full scan has 16 chains (``scan_in[i]`` to ``scan_out[i]``): 14 clocked by ``clk`` and 2 by ``pclk``. In shift mode ``scan_en`` and ``test_mode`` are both high and both clocks run at 10 ns. ``test_mode`` also routes each port reset around its synchronizer. Chains invert, because the scan flops of ASAP7 have only an inverted output.

Power
-----

The block has one supply pair (VDD, VSS). Its static drop is budgeted at 3% a rail at 1.25 times full-load power, of which the block takes its share as given in CHEST specification (Power grid). Most slots are idle or carry one carrier: the idle and one-carrier power are held to 15% and 40% of full load by unit clock gating and macro enables.
