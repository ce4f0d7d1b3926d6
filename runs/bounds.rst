Reads past an array end
=======================

The equivalence job used to accept any netlist value where the RTL reference held an x, because the reference writer warned that reads at nine places could pass the end of their array. Such a read gives x in simulation and any value in the netlist, and another synthesis could pick another value. We made every index provably in range, removed the don't-care from the job, and proved the synthesized netlist of the changed RTL equal to it.

Cause
-----

Each read used an index with more values than its array has entries. The index never reaches the missing entries while the result is used, but nothing in the text says so:

.. list-table::
   :header-rows: 1

   * - place
     - array
     - index
   * - ``chest_seq_regs.sv:96``
     - ``enable`` and ``busy`` (12 contexts)
     - 4-bit context number of the register address
   * - ``chest_seq_regs.sv:138``
     - ``context_cfg`` (12 contexts)
     - the same context number
   * - ``chest_seq_pairs.sv:116``
     - ``context_cfg``
     - ``select``, a 4-bit row register without reset
   * - ``chest_seq_match.sv:348``
     - ``rb_count`` (12 contexts)
     - context number of a slot
   * - ``chest_fe.sv:164``
     - CORESET group map (46 groups)
     - 6-bit group counter, which runs on in a symbol longer than N_RB
   * - ``chest_win_walk.sv:124`` and ``125``
     - slot groups and descriptor slots (3 slots)
     - 2-bit slot number
   * - ``chest_win.sv:219`` and ``381``
     - descriptor slots of the ready segment
     - 2-bit slot number
   * - ``chest_trk_state.sv:484``
     - ``context_cfg``
     - 4-bit context number from the order queue

The warning is given once an array, so the read at ``chest_win.sv:381`` showed only after the one at line 219 was mended, which makes ten places in all.

Fix
---

Each array is now read through a copy padded with zeros to the full range of its index (16 contexts, 64 groups, 4 slots). Where an index can reach a padded entry, the old read was masked by a decode (``hit_context``, a slot's valid bit) or its result was not used, so the function is unchanged, and synthesis folds the zero entries into the selects. Every run gives the same estimates and matrices as before. The reference writer now reports no read past an end. It still reports x from two other sources, which are not reads past an end: the unused default of register-enable selects (the register does not load when neither branch is taken), and two selects whose index logic keeps them in range although its width does not (a pick among three slots in ``chest_fe_seed``, antenna numbers from constant tables in ``chest_trk_products``). The proof requires the netlist to agree with these for every value, and it does.

In the same change the assertions wait until their module's synchronized reset has been high on three edges in a row (runs from random start states, below).

Results
-------

Synthesis (``make synth THREADS=4``) and the proof (``make equiv THREADS=4``) ran on ``6dee3f9``, which holds both RTL changes. The figures before are those of the frozen RTL (``94eb741``).

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL
     - reads in range
   * - places where a read can pass an array end
     - 10 (9 reported before the first fix)
     - 0
   * - x of the reference in the equivalence job
     - any netlist value accepted
     - netlist must agree for every value
   * - equivalence of the synthesized netlist
     - proved, with the RTL's x as a don't-care
     - proved, in 80 s on 4 threads
   * - synthesized cells
     - 101,527
     - 100,469
   * - standard-cell area
     - 31,711 um2
     - 31,607 um2
   * - worst slack at synthesis, ideal clocks
     - -407.8 ps
     - -423.8 ps
   * - bench, twelve runs
     - 12 of 12 pass
     - 12 of 12 pass, same estimates and matrices

The worst path at synthesis is in the first pass's adder rows both times, which this change does not touch, so the difference of 16 ps is synthesis noise. The layout was not rebuilt from this netlist.

Random start states
-------------------

The assertions failed at the first clk edge when every register started from a random value (the simulator's random reset), for example in the ``empty`` run with seeds 1 to 3. A guard that waited for the first high reset was not enough: with seed 7 the ``resets`` run failed on the second edge, because the random contents of the three-stage synchronizer gave a reset on the first edge and none on the second, before the real reset had come through, and the first pass's operand flops had not been reset by that single edge. The guard now waits for three edges in a row, which only the real reset gives.

.. list-table::
   :header-rows: 1

   * - RTL runs from random start states
     - before
     - after
   * - ``empty``, seeds 1 to 3
     - 0 of 3 pass (assertion on the first edge)
     - 3 of 3
   * - ``resets``, seed 7
     - fails on the second edge
     - passes
   * - twelve runs, seeds 1, 2, 3, 7, 11 and 12
     - not run
     - 72 of 72 pass

The runs from random start states are not part of ``make bench``. The first guard, on a single high edge, passed 24 of 24 runs from seeds 11 and 12 and failed only with seed 7.

The team's simulator, with the block started from random two-state values, gave the same picture. The frozen RTL failed the ``empty`` run from its seed 3, with two first-pass assertions on the second edge, while every estimate and matrix still matched. With the change, ``empty``, ``covblock``, ``idle`` and ``resets`` passed from seeds 1 to 3 (12 of 12). The other runs were not tried there, because in that mode they take longer than the run script's limit of ten minutes a run.
