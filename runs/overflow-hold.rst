Global-route overflow and hold buffers on late paths
====================================================

The fifo-1 flow left 51 tracks of overflow at global route, and met setup only after 43 SLVT swaps in the ECO, at +0.1 ps. These runs look for the causes of both and fix them in the floorplan, the grid, placement and hold repair. Every run is ``make views THREADS=4`` on the synthesized netlist of fifo-1, each in a build folder of its own. The first run, base, repeats the flow of fifo-1 at four threads. Its database after repair is the same file as that of fifo-1 at eight threads, and so are all its figures.

Overflow
--------

The global route of base ends with overflow in two places (``congestion.txt`` of the stage)::

   router: 50 gcells over capacity, 51 tracks over
   over 2 at (69.54, 101.46) - (70.11, 102.03)
   over 1 at (47.31, 96.33) - (47.88, 96.90)

Over the west FIFO macro M6 is the only horizontal layer, because the macro blocks M1 to M4. The FIFO grid put a pair of 0.288 um M6 straps every 2.16 um there, which took about a third of those tracks, and some gcells kept 2 of their 6. About 250 nets cross that macro: its own inputs from the logic to its west, since its pins face the channel, and read registers of the east macro that the placer put west of the pair. With the M6 straps every 4.32 um most crossing gcells keep all 6 tracks. The number of V5 and V6 cuts over the macro halves with them.

South-east of the state macro the lane 0 logic lies in a band about 23 um high between the south row and the macro. Its cells were no denser than elsewhere (72% to 76%), but its wires leave the band sideways. A density screen of 60% over 40 um of the band, starting one strip width west of the macro's pin edge, cleared it. The placement check takes a screen over fixed tap cells for a fault, so ``flow/place.tcl`` removes the screens once global placement is done.

That left single tracks at the state macro's pin edge, mostly in the column of gcells just inside the macro. Its 523 pins take every M4 track of its east edge, so the wires that run along the edge look for vertical tracks over the macro and cross back on M6. Three causes fed them:

- The placer had put over 300 of ``u_trk.u_state``'s cells in the 11 um margin west of the macro, and their nets crossed the whole macro on M6 to its pins, as beside the south row before its side strips were blocked. The margin is now a soft blockage.
- The hold buffers of the macro inputs, which need 50 ps of hold at either corner, stood in front of the pins. A macro pin's branch buffers now stand at its driver, with one buffer more than it needs, so that the repair after them adds none at the pin.
- The strip in front of the pins was 8 um wide, and every run with it left one or two tracks there. With 12 um the final run left none, but the probe with the FIFO pair moved by 1 um left one.

The placer also aims its routability at 65% of the raw tracks instead of the full count, because global routing keeps only 75% of them after its layer adjustment. Runs at 85% and 75% left one to five tracks each.

Hold buffers on late paths
--------------------------

After extraction, base missed setup on these paths before the ECO (``report_checks`` on the routed database, slow corner)::

   -24.9  g_lane[1].u_lane.u_table_high.read_data[41] -> ...g_level[3].level_bits[192]   two hold buffers, 59.7 ps
   -20.2  u_acorr.reduced_q[594] -> u_acorr.u_sum.product[122]                              one hold buffer, 28.6 ps
    -2.7  u_acorr.reduced_q[999] -> u_acorr.u_sum.product[107]                              none

The two buffers on ``read_data[41]`` sit on the register's output stem, ahead of an inverter that feeds seven MAC rows and a scan link to ``u_acorr.g_fifo[2].stored[22]``. They were put there for the scan link, which after routing held 30.8 ps of hold slack at the fast corner. Setup repair inserts such buffers too, before the hold repair that follows it can choose a better place. Of the 6,028 hold buffers of base, 4,513 serve scan inputs only.

The buffer after the last full adder of ``product[122]`` serves a short path from ``reduced_q[839]`` through the carry inputs of four full adders, whose sum arcs are negative at the fast corner::

   _130358_/SN  -6.7   _130359_/SN  -4.1   _130361_/SN  -4.6   _130363_/SN  -10.7

Every pin of that path also starts a carry chain with 6.7 ps of setup slack, so no branch of it can take the delay, and the buffer has to stand at the end. In base, clock skew played little part: launch and capture arrivals of the failing paths differed by 1 to 10 ps, gate copies included, and the paths into ``product[122]`` launch and capture on the same root gate.

``flow/hold.tcl`` therefore repairs hold in three steps, both behind the tree and on the global routes:

#. Hold buffers of an earlier repair whose output has less setup slack than one buffer costs (38 ps) are taken out, unless their chain drives a single register or macro pin.
#. Each end that misses the hold margin gets its buffers before the load pin nearest to the end whose setup slack pays for them (28 ps a BUFx2 at the slow corner, and 10 ps kept in hand), so that they drive that pin alone.
#. The router's hold repair mends what is left.

A first form of step 1 took out every late hold buffer. In run combo-1 it took out those of the adder-row ends, which the repair then would not put back at the cost of setup, and hold ended at -16.5 ps, so buffers that drive one end alone are kept.

On the placement of base (run hold-1) the three steps took the setup miss after extraction from -24.9 to -0.3 ps, the ECO from 43 swaps to 7, and the hold buffers from 6,028 to 4,046.

Final layout
------------

The final run, state-12, is the flow of ``285fbab``. Its global route has no overflow (picture below: guide density, over-capacity gcells in red, macros outlined), the router ended with 0 violations and 0 unrouted nets, the floorplan check passed on the placed and final layout and the slack check passed.

.. image:: overflow-hold-congestion.png

Its placement differs from that of base, and with it the paths that limit setup. The worst now run through the set selection, where registers of the ``u_acorr`` root gate (536.8 ps) launch into registers behind copy 3 of ``u_select.u_pair_gate`` (517.7 ps), 13 to 19 ps of skew the wrong way. No hold buffer lies on them, and the ECO needed 89 swaps to reach +0.3 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - hold-1
     - state-12
   * - global-route overflow
     - 51 tracks on 50 edges
     - 58 on 55
     - 0
   * - setup after repair, on global routes, extracted before the ECO (ps)
     - -18.5, -27.7, -24.9
     - -11.4, -2.8, -0.3
     - -16.0, -26.6, -21.3
   * - ECO swaps
     - 43
     - 7
     - 89
   * - flow setup, func, slow, typical, fast (ps)
     - +0.1, +114.0, +164.0
     - +9.7, +126.1, +171.7
     - +0.2, +112.6, +163.9
   * - flow hold, func, slow, typical, fast (ps)
     - +16.6, +10.5, +2.2
     - +7.4, +7.9, +0.8
     - +9.8, +6.1, +1.7
   * - flow setup, shift, slow, typical, fast (ns)
     - +8.81, +9.21, +9.43
     - +8.82, +9.22, +9.44
     - +8.79, +9.19, +9.42
   * - flow hold, shift, slow, typical, fast (ps)
     - +16.6, +10.5, +5.2
     - +7.4, +7.9, +3.1
     - +9.8, +6.1, +2.5
   * - hold buffers (repair, branch)
     - 6,028 (6,028, 0)
     - 4,046 (1,759, 2,287)
     - 6,171 (3,114, 3,057)
   * - cells without taps and fill
     - 118,091
     - 116,109
     - 119,211
   * - cell area (um2)
     - 35,579
     - 35,398
     - 35,737

The flow's figures by mode come from the final database and the views' parasitics, one corner at a time. The extra buffer on each of the 509 macro pins that got branch buffers accounts for 509 of them.

The sign-off command's slack and electrical checks passed on the state-12 layout (``signoff run signoff/chest.toml --only slack,electrical -j 4``, 20 min), and its equiv check passed on the routed netlist with the gate copies::

   PASS  electrical   13 of 13 items passed, 1168 s
   PASS  slack        33 of 33 items passed, 1172 s
   figures: period_ns=0.6779 setup_slack_ns=0.005083 hold_slack_ns=0.001698
   PASS  equiv        6 of 6 items passed, 113 s

.. list-table::
   :header-rows: 1

   * - sign-off slack
     - slow
     - typical
     - fast
   * - setup, func (ps)
     - +5.1
     - +112.3
     - +166.5
   * - setup, shift (ns)
     - +8.81
     - +9.20
     - +9.43
   * - hold, func and shift (ps)
     - +8.1
     - +4.9
     - +1.7

Against fifo-1 (setup +4.4 ps, hold +16.1, +10.4 and +5.3 ps) setup gained little and hold lost margin at every corner.

With half the M6 straps over the FIFO macros, the sign-off grid and ir checks passed as well (``--only grid,ir``, 38 min). The worst VDD point now lies beside the west FIFO macro, and the macro itself drops 9.4 mV, against 8.1 mV with the old grid::

   PASS  grid         7 of 7 items passed, 201 s
   PASS  ir           2 of 2 items passed, 2074 s
   VDD: worst 12.2 mV (1.74%) at _133592_ (95.985, 136.35); VSS: 11.4 mV (1.63%)

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - result
   * - base
     - fifo-1 at four threads
     - 51 tracks on 50 edges
     - 43 ECO swaps, +0.1 ps
   * - grid-a
     - FIFO M6 every 4.32 um, layer adjustment set before placement
     - 42 on 42
     - setup -42.9 ps after repair, overflow spread along the south band; dropped
   * - hold-0
     - step 2 alone
     - 40 on 37
     - 35 ECO swaps, +1.8 ps; the stem buffers of ``read_data[41]`` stayed
   * - hold-1
     - steps 1 to 3
     - 58 on 55
     - 7 ECO swaps, +9.9 ps, hold +0.8 ps at the fast corner
   * - grid-b
     - FIFO M6 every 4.32 um, screen south-east of the state macro
     - 6 on 6
     - state pin edge, FIFO pin edge, north band
   * - combo-1
     - grid-b and hold-1
     - 10 on 9
     - hold -16.5 ps at the fast corner (step 1 took out end buffers)
   * - grid-c
     - grid-b with the hold steps as now, in two of four runs routability at 85%
     - 3 to 6
     - state pin edge, north band
   * - margin-1
     - grid-c, margin west of the state macro blocked
     - 1 on 1
     - state macro edge, beside the hold buffers of its inputs
   * - margin-2
     - margin-1, macro pin buffers at the driver, one more
     - 1 on 1
     - one gcell in the north-east logic, under an M6 strap
   * - margin-3, margin-4
     - margin-2 with routability at 75% and 65%
     - 1 on 1 each
     - state macro edge; margin-4 routed: 60 swaps, hold -0.1 ps at the fast corner
   * - state-12
     - margin-4, strip before the state macro's pins 12 um wide
     - 0
     - final layout
   * - strip-85
     - state-12 with routability at 85%
     - 2 on 2
     - south-east band and FIFO pin edge
   * - move-1
     - state-12 with the FIFO pair 1 um west, a probe only
     - 1 on 1
     - state macro edge; routed past the stop: -23.9 ps before the ECO, 45 swaps, setup +1.6 ps, hold +1.4 ps

What failed or went unchecked
-----------------------------

- The set-selection paths of state-12 still lean on the ECO (89 swaps), through skew between the ``u_acorr`` root gate and the copies of ``u_select.u_pair_gate``. Balancing those copies, or a late clock on their registers like that of ``snr_hit`` and ``use_max``, was not tried.
- The overflow fixes were judged on single runs. A strip of 12 um with routability at 85% still left two tracks, and moving the FIFO pair by 1 um left one at the state macro's edge, so the margin is thin. The same move kept setup and hold met after the ECO (45 swaps), so it no longer flips the timing result, but the swap count still swings between 45 and 89 with placement.
- The hold margin at the fast corner is small in every run (+0.8 to +2.2 ps), at the adder-row end ``product[122]``.
- ``make equiv`` stopped before the proof on the state-12 netlist: the merge of the gate copies found the enable of copy 4 of ``u_trk.u_output.u_beat_gate`` built by setup repair as an AND2 and an OR2, and that of the other copies as one AO21 of the same three nets. The two are equal, but the script compares structure, so the group was not merged and the checker did not run.
