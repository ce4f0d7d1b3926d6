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
