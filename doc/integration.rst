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
     - asynchronous, at least 20 ns (four ``pclk`` periods)
     - each is synchronized in both domains inside the block; either may be asserted alone, and the minimum covers the synchronizers of both domains and the abort of a handshake in flight (CHEST interface, Resets)

Port timing
-----------

Every budget counts from the mean arrival of the block's clock at its port registers, as sign-off times it, and holds in both directions: the input delay of an interface's inputs and the output delay of its outputs. The chip must therefore deliver each input no later than the budget after the clock edge at the block's pin registers, and may take each output from the block that much after its edge.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget
     - hold
   * - ``re_*``
     - ``clk``
     - 270 ps
     - input delay 0, output delay 0
   * - ``est_*``, ``cov_*``
     - ``clk``
     - 300 ps
     - input delay 0, output delay 0
   * - ``apb_*``
     - ``pclk``
     - 2.25 ns
     - input delay 0, output delay 0
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - shift mode only, 10 ns
     - one period, counted without clock latency
     - not timed
   * - ``rst_n``, ``presetn``
     - asynchronous
     - 677.9 ps from the port to the first synchronizer stages, without clock latency
     - not timed

Inputs are timed with a BUFx2_ASAP7_75t_R driver and 5 fF of load on every port, outputs with 5 fF. The ready and valid inputs are the block's tightest inputs. ``re_valid`` reaches the enable of the input data gate, which is the plain gate cell placed by the tree builder, with no added clock delay. ``est_ready`` and ``cov_ready`` select at registers on the leaf clock. In release 1.2 ``est_ready`` into the pacing count of the sequencer is the worst setup path at the typical and fast corners (+122.5 and +167.9 ps at sign-off), with the 300 ps budget taken in full.

Pins and placement
------------------

The stream pins lie on the north edge in the order that the neighbouring block sets (``cov_*``, ``est_*``, ``re_*`` from west to east), and APB, test, clocks and resets on the west edge. The pin-order file of the hand-off lists every pin with its edge and position. No macro lies on the north edge. The block uses M1 to M7 for signals, and its power mesh ends on M8 and M9, which the chip's grid reaches from the bumps above the block.

Macros and their enables
------------------------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - role
     - enabled
   * - ``fakeram_256x128``
     - 8
     - pilot buffer, two halves of four
     - one write a pilot, reads while a symbol is filtered
   * - ``fakeram_256x64``
     - 4
     - coefficient table, two a lane
     - one read a work item of the lane, writes over APB only while the datapath is idle
   * - ``fakeram7_64x256``
     - 1
     - covariance state of 12 contexts
     - read at a CORESET symbol's start and written at its end
   * - ``fakeregfile_64x64``
     - 2
     - output FIFO
     - push and pop only

Every macro sits behind a wrapper with its own clock enable and a registered read port. Write and clock enables are held off while ``scan_en`` is high. The kit has a typical timing view only for the macros, so every figure that rests on it is an estimate, and the constraints carry a 10% derate on the macros. The two models that the kit lacks (``fakeram7_64x256`` and ``fakeregfile_64x64``) are the project's own, in ``macros/``, with the LEF's pins. The GDS holds empty cells for all macros, and the chip merges the memories' own layout.

Test
----

Full scan has 16 chains (``scan_in[i]`` to ``scan_out[i]``): 14 clocked by ``clk`` and 2 by ``pclk``. In shift mode ``scan_en`` and ``test_mode`` are both high and both clocks run at 10 ns. ``test_mode`` also routes each port reset around its synchronizer. Chains invert, because the scan flops of ASAP7 have only an inverted output.

Power
-----

The block has one supply pair (VDD, VSS), reached from the chip's bumps through the M8 and M9 straps of the abstract. Standard-cell and macro power at the typical corner, on the routed netlist with activity from the testbench runs of each scenario (the power script in the ``make signoff`` run of release 1.2, runs/make-signoff-8.rst):

.. list-table::
   :header-rows: 1

   * - scenario
     - standard cells (mW)
     - macros (mW)
     - ratio of standard cells to full load
     - bound
   * - full load (four FR2 carriers, back-to-back CORESETs)
     - 42.34
     - 69.40
     - 1
     - reference
   * - one FR1 100 MHz carrier
     - 12.07
     - 69.39
     - 0.285
     - 0.40
   * - idle (clock running, no occasion)
     - 5.88
     - 69.39
     - 0.139
     - 0.15

The macro figures come from the kit's Liberty views, which draw the same in every scenario. For the drop, the specification gives each macro 3.0 mW (256x128), 1.8 mW (256x64), 2.5 mW (64x256) and 1.2 mW (64x64) when enabled every cycle, and a tenth of that otherwise. ``make power`` writes the full reports (power by group and by unit, the ratios, the drop of each rail with its worst node and a drop map) into ``build/handoff/power``.

The specification's static drop is 3% a rail at 1.25 times full-load power, shared between the block and the chip's grid above it. The block's grid assumes bumps on a 50 um pitch over the whole block, VDD and VSS alternating as a checkerboard, each bump feeding the M9 straps under a 25 um pad (``signoff/chest.bumps.toml`` lists the feed points). From those points the block's own drop is at most 1.54% at 1.25 times each scenario's power (VSS at full load), and 1.57% (VDD) at the workload's own power at sign-off, both in the release 1.2 run, so the chip's grid and bumps must hold their part to the rest of the 3%.

Known limitations
-----------------

* Release 1.2 is signed off (``SIGNOFF PASS``, runs/make-signoff-8.rst). The items that the README lists as open concern margins inside the block and do not change the views.
* The memory macros have typical timing views only, so every figure that involves them is an estimate with a 10% derate.
* Fast-corner hold inside the block is +5.0 ps at sign-off (release 1.2). A chip that times the block flat with other parasitics may see a few picoseconds less.
* The three parasitics files of the hand-off are one extraction.

Views
-----

The hand-off set is built with ``make handoff``. From a clean checkout this runs the whole layout flow, the GDS merge and the views, copies the files below into ``build/handoff``, checks that they agree with each other and writes ``manifest.txt``. None of these files is kept in the repository. On the layout of the release 1.2 run, with its views already written, the mode SDCs, the copies and the check took 25 seconds at ``THREADS=8``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``chest.odb``
     - the routed database of the final stage, which only the router reads
   * - ``chest.def``
     - the final layout with fill and every wire, for any other tool
   * - ``chest.gds``
     - the layout with the standard cells merged in. The kit has no layout for the memory macros, so their cells are empty and the chip must merge the memories' own GDS
   * - ``chest.lef``
     - the abstract: signal pins on M5 (north) and M4 (west), VDD and VSS pins on every M8 and M9 strap of the grid, and M1 to M7 obstructed over the whole block
   * - ``chest_slow.lib``, ``chest_typical.lib``, ``chest_fast.lib``
     - timing models of the extracted block in functional mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The macros have their typical view in all three
   * - ``chest.v``, ``chest_pg.v``
     - the routed netlist without and with the VDD and VSS ports. Taps, decaps and fill cells are left out of both
   * - ``chest_slow.spef``, ``chest_typical.spef``, ``chest_fast.spef``
     - the extracted parasitics, named for the model that they go with. The kit's extraction rules hold one nominal RC set, so the three files are the same extraction
   * - ``chest_func.sdc``, ``chest_shift.sdc``
     - the constraints of each mode as plain SDC, with the mode's case analysis, the port budgets, the bounds on crossings and resets, and the derates
   * - ``chest.pins``
     - the pin-order file, described below

Each model is written in a session that loads its own corner alone (CHEST specification, Clock tree and hold). The models and the mode constraints come from ``constraints/chest.sdc`` without its ``set_driving_cell`` line, so that no arc can carry a driver on the clock port. The chip's own drivers take its place. Exceptions given with ``-to`` or ``-through`` are not in the models, which can make a model tighter than the constraints on those paths.

The port budgets in the mode constraints count from the clock arrival at the block's registers, as sign-off times them. Each budget names, as its reference pin, the clock pin of the register that lies nearest the mean arrival of its clock at all three corners, so the constraints apply to ``chest.v`` together with the parasitics. The models already contain the block's clock tree, so a chip that reads the models times the ports against its own clock at ``clk`` and ``pclk``. On the fifo-1 layout, OpenSTA with ``chest.v``, the parasitics and ``chest_func.sdc`` gave setup +0.1 ps and hold +16.6 ps at the slow corner, as the flow's timing did, and hold +5.1 ps at the fast corner, where the flow's timing with the input drivers gave +2.2 ps.

The pin-order file has one line for each signal port, after a comment line that names the columns:

.. code-block:: text

   # edge order port direction layer x y (um)
   north 0 cov_valid output M5 3.804 188.460
   north 1 cov_ready input M5 4.524 188.460
   west 0 apb_psel input M4 0.000 182.556

The order counts from 0 along each edge, west to east on the north edge and north to south on the west edge. The position is the centre of the pin on the die edge, so y is the die height (188.46 um) on the north edge and x is 0 on the west edge. On the fifo-1 layout the north edge holds 380 pins (``cov_*``, ``est_*``, ``re_*``) and the west edge 119 (APB, test, clocks and resets). VDD and VSS are not in the file, because they have no edge. They are the M8 and M9 straps of the LEF.

``manifest.txt`` lists every file of the set with its size in bytes, the commit that it was built from and its sha256. The commit carries ``-dirty`` when the checkout held changes to tracked files.

``scripts/check_views.py`` reads the LEF, the DEF, both netlists, the three models, the port lists of the three parasitics files, both mode constraints and the pin-order file. It fails if one of them is missing or can't be read, if they differ in their ports, directions, supply pins, pin edges, layers or positions, or in the pin order, or if a mode's constraints name a port that the block lacks or leave ``scan_en`` and ``test_mode`` free. ``make handoff`` runs it before it writes the manifest, and ``make check_views`` runs it on the set alone. ``make check_views_faults`` plants thirteen faults in copies of the set, among them a swapped direction, a missing port and a pin on the wrong edge, and requires the check to fail on each.
