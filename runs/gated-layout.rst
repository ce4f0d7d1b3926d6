Layout of the gated RTL
=======================

The clock-gating change (runs/clock-gating-rtl.rst) and the in-range array reads (runs/bounds.rst) give a new netlist: 99,466 cells and 31,505 um2 at synthesis, against 101,527 cells and 31,711 um2 for the frozen RTL. Four layout runs took it through the whole flow at ``THREADS=8``, each to the views.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - overflow at global route
     - setup slow / typical / fast (ps)
     - hold slow / typical / fast (ps)
     - ECO swaps
     - area (um2)
   * - int-1
     - the flow of fifo-1 with the frozen outline (``ecf0d18``)
     - 41 tracks on 34 edges
     - -11.1 / +97.6 / +158.1
     - +3.4 / +6.7 / -1.4
     - 50
     - 35,428
   * - int-2
     - int-1 with the floorplan and hold-repair changes of runs/overflow-hold.rst as of ``2ec1282``
     - 9 tracks on 9 edges
     - -27.1 / +92.3 / +150.8
     - -5.4 / +4.8 / +1.9
     - 53
     - 35,591
   * - int-3
     - int-1 with a late clock for the output data gate (``5d2371e``)
     - 44 tracks on 36 edges
     - -22.8 / +114.5 / +168.2
     - +5.0 / +7.2 / -1.3
     - 35
     - 35,577
   * - int-4
     - int-3 with the changes of runs/overflow-hold.rst as of ``ca454fb`` (``60702ba``)
     - 2 tracks on 2 edges
     - -13.2 / +116.5 / +167.6
     - +8.9 / +8.2 / +2.3
     - 37
     - 35,368

Every run ended with 0 router violations and 0 unrouted nets. Slack is the flow's timing of the extracted layout, one corner a session.

Output data gate
----------------

In int-1 the second worst path after the ECO ran from ``est_ready`` to the enable of the output data gate::

   Startpoint: est_ready (input port clocked by clk)
   Endpoint: u_out.u_data_gate.u_icg (rising clock gating-check end-point clocked by clk)
    508.0  508.0   clock network delay (propagated)
    300.0  808.0 v input external delay
     21.0  948.3 ^ clkgate_enable14773/Y (BUFx12f_ASAP7_75t_SL)
    373.6 1051.5   clock network delay (propagated)
    -85.8  945.7   library setup time
            -7.3   slack (VIOLATED)

The gate now hangs directly on the copies of the output stage's root gate, so its clock pin sees 373.6 ps while the budget counts from the mean arrival of 508 ps, and the large gate cell asks 86 ps of setup. In int-3 the repair stage gives the clock pins of this gate and its copies a buffer of their own, as it already does for the two SNR result registers of the set selection (47 to 68 ps later), and the path left the list.

First-pass products
-------------------

The path that stays is the first pass's adder rows, from an operand register ``u_acorr.reduced_q`` to a product register ``u_acorr.u_sum.product``::

   Startpoint: u_acorr.reduced_q[979]$_DFF_P_
   Endpoint: u_acorr.u_sum.product[122]$_DFF_P_
     33.6  459.5 ^ clone_4_u_acorr_u_product_gate_u_icg/GCLK (ICGx6p67DC_ASAP7_75t_SL)
     60.0  519.5 ^ clkbuf_leaf_39__024651_/Y (BUFx8_ASAP7_75t_R)
     52.5 1104.9 v hold30212/Y (BUFx4_ASAP7_75t_R)
     30.3 1135.2 v hold35476/Y (BUFx2_ASAP7_75t_R)
     34.1 1118.4 ^ clone_1_u_acorr_u_sum_u_row_gate_u_icg/GCLK (ICGx4_ASAP7_75t_SL)
            -13.2   slack (VIOLATED)

The gating change put the operand registers behind the new product gate and the product registers behind the new row gate. The tree builder gives each product-gate copy a level of leaf buffers (about 60 ps at the slow corner), while each row-gate copy drives its 17 to 24 product registers directly, so the capture clock leads the launch clock by about 80 ps at the slow corner. At the fast corner the two branches come out the other way round, and with the full adders' negative arcs (down to -20 ps a stage) the same endpoint needs two hold buffers at its input, which cost 83 ps of setup. The paths out of the product registers into the accumulators have 34.8 ps to spare, so a late clock on the row gates of the size that one buffer gives (45 to 68 ps) would move the miss there. The hold repair on branches of runs/overflow-hold.rst took the miss from -22.8 to -13.2 ps, and the ECO has no cell left to swap on the path.

The miss stays open as ``flow_setup_slack`` in signoff/pending. Two tracks of global-route overflow stay under ``flow_global_overflow``: the floorplan changes that took the frozen netlist to none leave one track among hold-branch buffers of the first pass and one west of the state macro on the gated netlist.

A late clock for the product registers
--------------------------------------

Run int-5 tried useful skew on the cause: the clock pins of the row gate and its copies got one BUFx2 each after the tree, meant to move the product registers by about half of the 35 ps that their paths into the accumulators had to spare. One buffer on those nets already gives 49 to 61 ps at the slow corner, and at the fast corner the product branch was the later one already, so hold into the products got worse than setup got better::

   repair:        setup -13.1 ps, hold -65.1 ps   (int-4: +2.4 ps, -4.5 ps)
   global route:  setup -19.9 ps, hold -66.4 ps   (int-4: -19.2 ps, +5.0 ps)
   -39.4 fast u_acorr.reduced_q[699]$_DFF_P_ -> u_acorr.u_sum.product[122]$_DFF_P_

The hold repair could not mend these, because every pin on the short paths also starts a carry chain with little setup to spare. The run was stopped at global route and the change was not kept. A fix has to change the two branches' latency in the same direction at both corners, for example by giving the row gate's copies the same leaf level as the product gate's, or by moving the product registers onto the product gate.

Threshold swaps one step at a time
----------------------------------

After int-5 the ECO itself was read. It swapped every cell of every failing path to SLVT in one round, then took back every swapped cell of any path that now missed hold at the fast corner. On the product path that took back the two hold buffers together with the full adders, so the end kept all 83 ps of its hold buffers at RVT::

   worst slack max -13.2
   eco.tcl: round 1, 42 swaps, 5 taken back in all
   eco.tcl: round 2, 0 swaps, 5 taken back in all
   eco.tcl: 37 cells swapped to SLVT

The same routed database, timed with the ECO's extraction, showed that the buffers alone could close the end. Swapping the BUFx4 and the BUFx2 to LVT gave setup +5.2 ps and hold +3.3 ps at that end, and to SLVT +14.8 ps and +0.9 ps. Only the adders' swap broke hold (-0.5 ps with ``_168357_`` at SLVT).

The ECO now swaps one cell at a time, the slowest stage of the worst path first, one threshold step per swap (RVT to LVT, LVT to SLVT). After each swap it times the hold paths through that cell at the fast corner and takes back that swap alone if one misses. An end is left once its setup slack reaches ``eco_setup_margin`` (5 ps), which leaves part of the difference between this extraction and sign-off's in hand. Run int-6 is int-4's flow with this ECO (``make check-slack THREADS=8``). Every stage before the ECO repeated int-4 exactly (-13.2 ps after routing, the same overflow and hold)::

   eco.tcl: round 1, 32 swaps kept, 32 tried, 0 held back
   eco.tcl: round 2, 0 swaps kept, 32 tried, 0 held back
   eco.tcl: 29 cells swapped to a faster threshold
   PASS  setup at the slow corner: worst slack 5.4 ps
   PASS  hold at the fast corner: worst slack 2.3 ps

.. list-table::
   :header-rows: 1

   * - flow timing after the ECO
     - int-4
     - int-6
   * - setup slow / typical / fast
     - -13.2 / +116.5 / +167.6 ps
     - +5.4 / +116.5 / +167.6 ps
   * - hold slow / typical / fast
     - +8.9 / +8.2 / +2.3 ps
     - +8.9 / +8.2 / +2.3 ps
   * - swaps
     - 37, all to SLVT
     - 29 (25 to SLVT, 4 to LVT)

On the product end the ECO kept ``_177183_`` at SLVT and the BUFx4 hold buffer at LVT. ``flow_setup_slack`` was removed from signoff/pending. The cause in the clock tree stays: the row gate's copies still clock the product registers ahead of their operands at the slow corner, and the end still needs hold buffers, so it has little margin at either corner. What was not run on int-6: the sign-off command and the power script.

Reserve on the upper layers
---------------------------

The two edges that int-4 and int-6 left over capacity both lie just inside the pin edge of a macro: the state macro's at (45.6, 114.6) um and the west FIFO macro's at (104.9, 136.2) um::

   srcs: net:_022941_ net:_022947_ net:_022952_ net:_022956_ net:_022962_ net:_048859_ net:net13851
   comment: capacity:6 usage:7 congestion:1
   srcs: net:_008196_ net:hold_branch_net25832 ... net:hold_branch_net29080
   comment: capacity:6 usage:7 congestion:1

The macros block M1 to M4, so M6 is the only horizontal layer there. Five or six of the seven nets of each edge end on a pin of that gcell row (the state macro's read data, or hold buffers in front of the FIFO's write data), and the seventh crosses the macro: a west-edge input (``net13851``) and a lane net over the state macro, an estimate register's output over the FIFO. The router stopped after six extra rounds with ``GRT-9010 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks``: the edges were over the quarter of the tracks that it keeps in hand on every layer, not over the tracks themselves. Setting more rounds changed nothing.

That reserve stands for what global routing does not see, mostly pin access and the vias down to the pins, and M2 to M4 hold every cell and macro pin. M5 to M7 hold only the north pins and the long wires, among them every wire that crosses a macro. The reserve is therefore kept at a quarter on M2 to M4 and lowered to 15% on M5 to M7. On int-6's repaired database the first global route then ended without overflow, and so did 15% on M6 alone. Run int-7 is the whole flow with the new reserve (``make check_floorplan check_layout check-slack THREADS=8``)::

   global_route.tcl: overflow 0 tracks on 0 gcell edges
   router violations 0
   unrouted nets 0
   eco.tcl: 25 cells swapped to a faster threshold
   PASS  setup at the slow corner: worst slack 5.8 ps
   PASS  hold at the fast corner: worst slack 2.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - int-6
     - int-7
   * - overflow at global route
     - 2 tracks on 2 edges
     - none
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - flow setup slow / typical / fast
     - +5.4 / +116.5 / +167.6 ps
     - +5.8 / +117.2 / +168.2 ps
   * - flow hold slow / typical / fast
     - +8.9 / +8.2 / +2.3 ps
     - +9.1 / +7.5 / +2.0 ps
   * - ECO swaps
     - 29
     - 25
   * - area
     - 35,368 um2
     - 35,376 um2

The congestion map of int-7's global route is runs/upper-reserve-congestion.png. ``flow_global_overflow`` was removed from signoff/pending, which is now empty. The lower reserve leaves the detailed router less room on M5 to M7 than the global routes assumed before; it still ended with no violation. The sign-off command and the power script were not run on int-7 alone. The complete ``make signoff`` of ``21780d2``, whose flow is int-7's, is runs/make-signoff-4.rst.

.. image:: upper-reserve-congestion.png
   :width: 600

Sign-off checks on int-4
------------------------

The sign-off command's slack, electrical, ir, grid, placement and routing checks ran on the int-4 layout (``signoff run ... --only slack,electrical,ir,grid,placement,routing -j 4``) and all passed::

   slack setup/func/SS pass 0.009492 ns (at least 0), u_acorr.u_select.low_digits[30]$_DFF_P_/QN to u_acorr.u_select.use_max$_DFF_P_/D
   slack hold/func/FF pass 0.002051 ns (at least 0), u_fe.u_queue.g_entry[2].stored_data[101]$_DFF_P_/QN to u_acorr.u_sum.g_kind[2].g_slot[2].g_component[0].value[37]$_DFF_P_/SI
   ir drop/VDD pass 1.3046 % (at most 2.4), 9.13 mV at u_out.u_fifo_high.u_ram (101.756, 142.224)
   ir drop/VSS pass 1.47 % (at most 2.4), 10.3 mV at clkbuf_leaf_5__024513_ (96.012, 148.5)

.. list-table::
   :header-rows: 1

   * - sign-off slack, int-4
     - slow
     - typical
     - fast
   * - setup, func
     - +9.5 ps
     - +118.2 ps
     - +168.9 ps
   * - setup, shift
     - +8.79 ns
     - +9.19 ns
     - +9.41 ns
   * - hold, func and shift
     - +7.6 ps
     - +7.9 ps
     - +2.1 ps

Sign-off reads the path into ``u_acorr.u_sum.product[122]`` with its own extraction and finds it met, while the flow's timing of the same layout, with the router's extraction, misses it by 13.2 ps. The flow's figure is the one that the project's slack check holds, so ``flow_setup_slack`` stays open until the flow's own timing closes too. Slew and capacitance are met at every corner in both modes.

Power on the routed netlist
---------------------------

The power script (``make power THREADS=4``) ran whole on the int-1 layout, with the gated RTL and the flow of fifo-1, in 1 h 31 min, and ended with ``PASS  power ratios`` and ``PASS  IR drop``::

   workload     total   110.610 mW  macros    69.402 mW  standard cells    41.209 mW
   one_carrier  total    80.695 mW  macros    69.394 mW  standard cells    11.301 mW
   idle         total    74.531 mW  macros    69.392 mW  standard cells     5.140 mW
   idle / full load         0.1247 (limit 0.15)
   one carrier / full load  0.2742 (limit 0.40)

.. list-table::
   :header-rows: 1

   * - run
     - fifo-1, frozen RTL (mW)
     - int-1, gated RTL (mW)
     - clock tree / registers / logic, int-1
     - ratio, int-1
     - bound
   * - full load
     - 43.11
     - 41.21
     - 9.73 / 15.25 / 16.24
     - 1
     - reference
   * - one carrier
     - 23.34
     - 11.30
     - 4.62 / 3.74 / 2.95
     - 0.274
     - 0.40, met
   * - idle
     - 5.22
     - 5.14
     - 3.49 / 1.21 / 0.45
     - 0.125
     - 0.15, met

Full-load power fell by 1.9 mW, so the ratio is not met by raising it. At one carrier the clock tree fell from 9.72 to 4.62 mW and the registers from 10.57 to 3.74 mW. Of the 11.30 mW, the sequencer, which has no root gate, draws 2.20 mW (2.19 in idle), the clock tree 4.62 mW against 3.49 in idle, and each lane 2.0 mW. The estimate of the specification (about 12.1 mW, 28%) came within 7%. The macros draw 69.4 mW in their Liberty views in every run and are left out of the ratios.

Static drop at 1.25 times each run's power, against 3%:

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - worst node (VSS)
   * - full load
     - 1.43%
     - 1.57%
     - ``clkbuf_leaf_133_clk`` at (54.59, 85.86) um
   * - one carrier
     - 1.34%
     - 1.42%
     - ``clkbuf_leaf_133_clk``
   * - idle
     - 1.33%
     - 1.39%
     - ``clkbuf_leaf_133_clk``

The drop maps of int-1 are doc/images/drop_map_int1_RUN_RAIL.png. The power run was not repeated on int-4, whose flow differs from int-1's in the floorplan screens, the FIFO grid and the hold repair but not in the RTL.

What was not run: the sign-off command's slack and electrical checks, DRC, LVS and the rest of ``make signoff`` on any of these layouts.

Record run on int-4
-------------------

``signoff run signoff/chest.toml --only bench,size,placement,routing,power,slack,ir,constrained,exceptions,goals --record -j 4`` on the int-4 layout passed all ten checks and wrote 19 figures to runs/signoff.csv, among them the five that the file lacked (``est_rate_vs_target`` 1, ``excepted_endpoints`` 16,878, ``exceptions`` 20, ``max_delays_ns`` 31.695, ``timed_endpoints`` 96,468). Its only failure was the record check's own note that nothing failed under ``chest:record:*`` any longer, so that row was removed. The run took 68 minutes, most of it in the exceptions check::

   PASS  exceptions   3 of 3 items passed, 4088 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... die_area_um2=52869 core_area_um2=50861 ... setup_slack_ns=0.009492 hold_slack_ns=0.002051 ... die_aspect=1.4885
