Make signoff of the first-pass clock candidate
==============================================

``make signoff THREADS=8 SIGNOFF_JOBS=4`` ran on a clean clone of ``b42006e`` that stood beside the locked limits. That commit is the candidate of runs/first-pass-clock.rst: the rows of the first pass on the product gate, setup repair at placement and behind the tree with margin, the plain ICG cell for every gate behind an input port in the tree stage, port buffers restored after repair, and the hold ECO on the routed database in place of the clock ECO. The change is runs/first-pass-clock.patch. The flow repeated the r4 trial exactly: no global-route overflow, 0 router violations, setup +17.6 ps at the slow corner and hold +16.7, +9.7 and +6.2 ps on the timing views, no threshold swap. The layout took 16 minutes and the sign-off command 1 h 41 min.

Sign-off command
----------------

The verdict was ``SIGNOFF FAIL``, on the record check alone::

   PASS  slack        33 of 33 items passed
   PASS  clocks       10 of 10 items passed
           port_skew/func/SS/clk 0.015199 ns (at most 0.033895), u_out.est_last$_DFF_P_/CLK at 0.4595,
                mean 0.4443; 0 of 510 port registers over
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed (115960 markers in 15 rules that stock blocks break too, not judged)
   PASS  lvs          7 of 7 items passed (0 shorts, 0 of 127823 nets open)
   PASS  gatesim      24 of 24 items passed
   PASS  ir           drop/VDD 1.7234 % (at most 2.4), drop/VSS 1.631 % (at most 2.4)
   PASS  mutants      93.333 % (28 of 30), control 80 % (16 of 20)
   PASS  coverage     lines 99.597 %, branches 98.258 %
   FAIL  record       20 of 21 items passed
           fail excepted_endpoints: 17198, recorded as 16878 (within 0.02)
   SIGNOFF FAIL chest (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The record file had been renewed for the new layout's setup and hold slack only (the slack check with ``--record`` on the r4 layout). Its count of endpoints under timing exceptions was still that of release 1.0's layout, and the check takes counts exactly. The other 20 figures lay within their tolerance. The candidate's record file now holds every figure of this run (commit ``086d008``, in the patch), so a repeat of this run on that commit compares against its own figures. A repeat takes about 3 h 10 min, which this change could not wait for, and it did not land.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - release 1.0 (``c8e53f8``)
     - candidate (``b42006e``)
   * - setup at the slow, typical and fast corners, func
     - +10.0 / +114.0 / +167.9 ps
     - +22.5 / +123.2 / +171.8 ps
   * - setup, shift
     - +8.79 / +9.19 / +9.41 ns
     - +8.86 / +9.25 / +9.46 ns
   * - hold at the slow, typical and fast corners, both modes
     - +7.4 / +7.4 / +2.5 ps
     - +13.8 / +9.4 / +6.0 ps
   * - port skew of clk at the slow, typical and fast corners (limit 33.9 ps)
     - 15.1 / 10.3 / 8.6 ps
     - 15.2 / 8.6 / 6.7 ps
   * - clock slew (limit 60 ps)
     - 35.2 ps
     - 29.2 ps
   * - static drop at the workload's power, VDD / VSS (limit 2.4%)
     - 1.30% / 1.28%
     - 1.72% / 1.63%
   * - synthesized standard cells
     - 99,451
     - 100,641
   * - mutants, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - coverage, lines and branches
     - 99.6% / 98.3%
     - 99.6% / 98.3%

Setup at the slow corner gained 12.5 ps and hold at the fast corner 3.5 ps, with no threshold swap where release 1.0 needed 25. The static drop rose by 0.4 points, and its worst node moved from the clock leaf buffer beside lane 0's coefficient stack to a cell at (96.0, 141.2) um in the middle band. Why the drop rose there was not looked into. The synthesized netlist grew by 1,190 cells and its SLVT share from 3.6% to 5.2% of cells, from synthesis alone: the change to the RTL is one gate fewer and a wider enable, and the two syntheses differ by more than that everywhere, as their compressor paths did (runs/first-pass-clock.rst).

The mutant figures equal release 1.0's. The command's proofs of mutants are time-bounded, so a mutant can be set aside in one run and survive in another: a repeat of release 1.0's ``make signoff`` from a clean checkout gave 17 of 20 control mutants (85.0%) against its recorded 16 of 20.

Project's checks
----------------

Every script after the sign-off command passed: the floorplan check on the placed and final layout, the slack check (setup +17.6 ps slow, hold +16.7, +9.7 and +6.2 ps), the equivalence proof of the views' netlist (``Verdict: EQUIVALENT``), the four-state reset simulation on the RTL and on the routed netlist (835 checks each) and the scan shift (16 chains). The power script measured the three runs on the routed netlist at the typical corner::

   # scenario total_mw macro_mw standard_cell_mw
   workload 111.8968 69.4016 42.4952
   one_carrier 80.9072 69.3935 11.5137
   idle 74.4650 69.3918 5.0731

.. list-table::
   :header-rows: 1

   * - run
     - standard cells, release 1.0 (mW)
     - standard cells, candidate (mW)
     - ratio, candidate (bound)
   * - full load
     - 41.40
     - 42.50
     - 1
   * - one carrier
     - 11.06
     - 11.51
     - 0.271 (at most 0.40)
   * - idle
     - 4.83
     - 5.07
     - 0.119 (at most 0.15)

Both ratios hold, each a little above release 1.0's (0.267 and 0.117). Standard-cell power rose by 1.1 mW at full load, about what the 1,190 extra cells and the product gate that now stays open every cycle at full load can explain, which was not broken down further. The drop of each scenario at 1.25 times its power stays as in release 1.0 (1.54% at most, against 3%)::

   # run b42006e, drops at 1.25 times each run's power, supply 0.7 V
   workload VDD 10.527 1.504 95.985 141.210 _115170_
   workload VSS 10.776 1.539 54.594 85.860 clkbuf_leaf_207_clk
   one_carrier VSS 9.889 1.413 54.594 85.860 clkbuf_leaf_207_clk
   idle VSS 9.695 1.385 54.594 85.860 clkbuf_leaf_207_clk

The power script passed its ratio, drop and hand-off report checks, and ``make signoff`` ended with status 1 for the sign-off command's verdict alone. The hand-off set was not built for the candidate.
