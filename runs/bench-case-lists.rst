Several cases in one testbench run
==================================

The sign-off command takes at most twelve testbench runs, and ``design.json`` had grown to fifteen with the ``short_symbol``, ``overlap`` and ``response`` cases, so its design check stopped with::

   bench/runs: 15 runs (at most 12)

Change
------

``+test`` now takes a list of cases separated by commas. The testbench loads every case into its command, estimate and covariance lists in order. A later case's phases are numbered above those of the case before it, so a ``rst_n`` pulse only cuts outputs of its own case, and the earlier case's ``end`` becomes a boundary command. At the boundary the testbench waits for every output expected so far and for the usual 400 quiet cycles, resets both domains as at power-on, reads the identity and switches to the back-pressure mode of the next case's name. An output beyond the current case is reported as unexpected. The ``empty`` entry is now ``+test=empty,short_symbol,overlap,response``, which brings the runs back to twelve. A single name loads and plays exactly as before.

Results
-------

The eleven other runs print the same lines as before the change, summary and ``FIGURE cycles`` included (logs compared whole, apart from the simulator's closing report).

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
   * - ``workload``
     - 160858
     - 160858
   * - ``one_carrier``
     - 114399
     - 114399
   * - ``idle``
     - 32176
     - 32176
   * - ``stalls``
     - 57909
     - 57909
   * - ``segments``
     - 36359
     - 36359
   * - ``fullscale``
     - 40308
     - 40308
   * - ``apb``
     - 47012
     - 47012
   * - ``resets``
     - 82491
     - 82491
   * - ``covblock``
     - 27607
     - 27607
   * - ``occasions``
     - 43594
     - 43594
   * - ``selection``
     - 58176
     - 58176
   * - ``empty``, ``short_symbol``, ``overlap``, ``response``
     - 7191, 22191, 35900 and 46725 in four runs
     - 111999 in one run

The combined run checks 12456 estimates and 172 covariance beats, the sums of the four separate runs, and the same 350 reads under reset as the ``response`` run::

   run empty,short_symbol,overlap,response: 111999 cycles, 14986 REs, 12456 of 12456 estimates and 172 of 172 covariance beats checked, 0 and 0 dropped by resets
   reads under reset: 100 with the word, 100 with apb_pslverr, 150 abandoned by presetn
   FIGURE cycles 111999
   BENCH PASS

With one expected word of ``overlap/cov.txt`` changed in a copy of the cases, the run fails in that case::

   ERROR [31008000 ps, cycle 45736, overlap stim.txt line 981] covariance mismatch at cov.txt line 54: got 0 0 1 0 0109fff700fe005f, expected 0 0 1 0 0109fff700fe0060

A copy without the ``overlap`` folder fails before the clocks start, with ``cannot open .../overlap/stim.txt``, and one whose ``response/stim.txt`` lacks its ``end`` fails with ``has no end command``. The design and bench checks of the sign-off command pass with twelve runs, 17.8 s of RTL simulation in all.

Not checked
-----------

The ``response`` case now runs with the seed of the ``empty`` entry (0) instead of 7, so its ``pclk`` phase against ``clk`` is 1.237 ns rather than 5.470 ns. Its reset sweep steps through the read from its own setup phase, and it still counts 100, 100 and 150 reads, but the earlier phase is no longer covered. The gate-level runs were not repeated.
