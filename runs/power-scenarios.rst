Power ratios and three-scenario IR drop on the routed netlist
=============================================================

``scripts/power_scenarios.sh`` (``make power``) runs the testbench's ``workload``, ``one_carrier`` and ``idle`` runs on the routed netlist with activity recorded for every net, reads power at the typical corner with the layout's parasitics, and computes the static drop of each run from the bump feed points. Until now its full-load run never ended: with a 1 ps delay on every register update and the three runs one after another, it had not finished after 116 minutes.

Three changes made it run. The delays were dropped, because the simulator settles the clock tree before any register updates and every run still passes all of the testbench's checks. Most netlist nets begin with an underscore and had been left out of the activity file, so they are now traced too (482,656 pins annotated, none unannotated). Recording activity slows the run about fifteen times, to 26 cycles a second at full load, so the full-load activity is taken over a window of 30,000 cycles that starts 10,000 cycles after the first RE, and the run then goes on untraced to its end and its checks. The three runs, and then the power report and the three IR runs, go side by side. The idle run took 3 minutes, one carrier 28 and the windowed full load 24, after a 39-minute build.

Results
-------

The script ran whole on the fifo-1 layout (``71b2763``, runs/make-signoff-3.rst), with ``--jobs 5`` beside other runs, in 1 h 31 min, and ended with ``FAIL  one-carrier power ratio`` and ``PASS  IR drop``::

   workload     total   112.514 mW  macros    69.402 mW  standard cells    43.112 mW
   one_carrier  total    92.734 mW  macros    69.394 mW  standard cells    23.341 mW
   idle         total    74.610 mW  macros    69.392 mW  standard cells     5.218 mW
   idle / full load         0.1210 (limit 0.15)
   one carrier / full load  0.5414 (limit 0.40)
   FAIL  one-carrier power ratio

.. list-table::
   :header-rows: 1

   * - run
     - cycles recorded
     - standard cells (mW)
     - of which clock tree
     - of which registers
     - ratio to full load
     - bound
   * - ``workload`` (full load)
     - 30,000 of 160,858
     - 43.11
     - 9.89
     - 16.84
     - 1
     - reference
   * - ``one_carrier``
     - 114,399
     - 23.34
     - 9.72
     - 10.57
     - 0.541
     - 0.40, missed
   * - ``idle``
     - 32,176
     - 5.22
     - 3.51
     - 1.22
     - 0.121
     - 0.15, met

The macros draw 69.4 mW in their Liberty views in every run and are left out of the ratios. The same steps on the earlier gates-4 layout, which the complete sign-off run of ``5b14b60`` used, gave 43.26, 23.44 and 4.87 mW, so ratios of 0.542 and 0.112.

Static drop at each run's own power, from the 180 feed points of each rail, with macro power from the specification's figures weighted by each run's enable duty (8.39, 4.44 and 3.61 mW on gates-4):

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - worst rail at 1.25 times the power
     - gates-4, same figure
     - bound
   * - ``workload``
     - 9.1 mV (1.29%)
     - 9.3 mV (1.33%)
     - 1.67%
     - 2.92%
     - 3%
   * - ``one_carrier``
     - 7.7 mV (1.10%)
     - 8.5 mV (1.22%)
     - 1.53%
     - 2.84%
     - 3%
   * - ``idle``
     - 7.5 mV (1.07%)
     - 8.3 mV (1.19%)
     - 1.49%
     - 2.73%
     - 3%

On gates-4 the VDD drop hardly changed between the runs, because it was set by the clock buffers on the FIFO channel's short rows, which run at every load. With the channel centred between strap pairs that spot is gone, and VDD drops by 7 to 8 mV less.

The one-carrier miss
--------------------

At one carrier an RE arrives every 16 cycles, yet the clock tree draws 98% of its full-load power and the registers 63%, while the logic between them drops to a fifth. The units' clock gates open for a whole symbol, whatever the RE rate, so every register behind them is clocked every cycle of the symbol. Together the tree and the registers give 20.3 of the 23.3 mW. Meeting 40% needs gates that follow each pipeline stage's valid signal, so that at one carrier the stages are clocked only in the cycles that carry an RE. That is an RTL change after the freeze, with this run as its reason, and it was not made here. ``power_ratios`` stays in signoff/pending with the figure.

Idle meets its bound with 3 points to spare. Two thirds of its standard-cell power is the clock tree up to the root gates.

Reports by unit and drop maps
-----------------------------

The script now also writes the hand-off set into build/handoff/power: power by group and by unit for each run, the two ratios beside the three runs' standard-cell power, and the static drop of each rail at 1.25 times each run's power with its worst node and a drop map. ``--saif DIR`` (``make power POWER_SAIF=DIR``) takes the activity files of an earlier run and runs only the power, IR and report steps.

Power is read per instance after each run's activity is loaded. The flat netlist keeps the hierarchical names of registers, macros and clock gates, but most logic and every clock buffer lose them, so we trace each unnamed cell to a unit. A clock buffer goes to the units whose clock pins lie below it, split by their number where it feeds several, and a gate copy goes with its gate. A logic cell goes to the units whose registers, macros or clock-gate enables its output reaches first, or else to those whose registers feed it, and a cell that reaches several units is split by their register counts. Only the fill, tap and decap cells stay untraced, and they draw nothing in the Liberty views. A register's clock-pin power is read in a second pass with its other pins held still, so that each gate's subtree can be given as the gate, its copies, the buffers below and the clock pins of its registers.

Run "fifo-1 reports" is the report and IR steps of ``8e58d7f`` on the fifo-1 layout with the activity files of the whole run above, in two sessions of four threads (``--saif --sessions 2 --jobs 4``). It took 33 minutes and ended as the whole run did, with ``FAIL  one-carrier power ratio`` and ``PASS  IR drop``, and every figure it shares with that run is equal. The sums over the instances match ``report_power``'s groups within 0.02%::

   run          clock tree  registers      logic      cells     macros
   workload          9.891     16.840     16.386     43.116     69.402
   one_carrier       9.721     10.568      3.056     23.344     69.393
   idle              3.506      1.223      0.491      5.220     69.392

Standard-cell power of each unit (mW), run fifo-1 reports:

.. list-table::
   :header-rows: 1

   * - unit
     - full load
     - one carrier
     - idle
     - macros
   * - ``u_fe``
     - 1.53
     - 1.73
     - 0.87
     - 0
   * - ``u_acorr``
     - 6.86
     - 6.94
     - 0.21
     - 0
   * - ``u_seq``
     - 2.22
     - 2.17
     - 2.14
     - 0
   * - ``u_apb``
     - 0.11
     - 0.12
     - 0.12
     - 0
   * - ``u_cdc``
     - 0.05
     - 0.05
     - 0.05
     - 0
   * - ``u_pbuf``
     - 1.06
     - 0.77
     - 0.71
     - 32.79
   * - ``u_win``
     - 1.29
     - 1.74
     - 0.05
     - 0
   * - ``g_lane[0]``
     - 10.43
     - 2.89
     - 0.20
     - 8.19
   * - ``g_lane[1]``
     - 10.00
     - 2.63
     - 0.30
     - 8.19
   * - ``u_trk``
     - 6.76
     - 1.49
     - 0.33
     - 4.10
   * - ``u_out``
     - 2.80
     - 2.83
     - 0.26
     - 16.13
   * - all units
     - 43.12
     - 23.34
     - 5.22
     - 69.40

The lanes and the tracker fall to a quarter of their full-load power at one carrier, but the front end, autocorrelation, window and output do not fall at all. Their root gates' subtrees draw more at one carrier than at full load (u_acorr 5.43 against 2.58 mW, u_out 2.16 against 1.60, u_win 1.45 against 1.00, u_fe 1.03 against 0.46), so these gates are open for a larger share of the one-carrier run than of the full-load run. These four subtrees alone give 10.1 of the 23.3 mW, so valid-following gates in these four units are where the one-carrier ratio can be won. From the one-carrier report::

   u_acorr: clock tree 2.4797 mW, of which above the outermost gates 0.0823 mW
     gate                                   copies buffers  regs    gates  buffers clk pins    total
     u_acorr.u_root_gate.u_clock_gate.u_icg      1     345  4692   0.0375   2.3600   3.0340   5.4315

In idle the sequencer draws 2.14 of the 5.22 mW. It has no root gate, and its clock tree above its 80 field and queue gates, with their copies, runs every cycle at 1.37 mW in all three runs.

Static drop at 1.25 times each run's power, run fifo-1 reports, against 3% (21 mV):

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - worst node of VDD
     - worst node of VSS
   * - ``workload``
     - 11.31 mV (1.62%)
     - 11.67 mV (1.67%)
     - edge cell at (96.39, 135.81), on the west side of the FIFO pair
     - ``clkbuf_leaf_37_clk`` at (54.59, 85.86)
   * - ``one_carrier``
     - 9.63 mV (1.38%)
     - 10.68 mV (1.53%)
     - ``clkbuf_leaf_41_clk`` at (100.98, 85.59)
     - ``clkbuf_leaf_37_clk``
   * - ``idle``
     - 9.38 mV (1.34%)
     - 10.43 mV (1.49%)
     - ``clkbuf_leaf_41_clk``
     - ``clkbuf_leaf_37_clk``

Both worst clock buffers sit at the north ends of channels in the south macro row. The maps of the full-load run are below, and those of the other runs are doc/images/drop_map_one_carrier_*.png and drop_map_idle_*.png. Each shows the worst drop in every square micron on one colour scale shared by all six maps, with the rail's extent in black, the macros outlined in grey and the worst node in a black square.

.. image:: ../doc/images/drop_map_workload_VDD.png

.. image:: ../doc/images/drop_map_workload_VSS.png

The check that the unit sums match ``report_power`` was seen to fail when given another run's groups, and the hand-off check was seen to fail on a copy of these results with one drop map and one unit's figures taken out (``FAIL  hand-off report lacks drop map idle.VSS.png`` and ``... lacks figures of u_fe in workload``). Not checked: the whole script from the netlist bench on has not been run since these changes (only the power, IR and report steps, on saved activity), and the attribution of shared clock buffers and multi-unit logic is a split by counts, not a measurement.

After the gating change
-----------------------

The same script on the layout of the gated RTL (run int-1, runs/gated-layout.rst) met both ratios: one carrier 27.4% and idle 12.5% of a full load of 41.21 mW.
