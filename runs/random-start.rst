Random start states
===================

The complete sign-off run of the CI layout (``cb0b5f3``) failed every gate-level run from random start states, on the synthesized and on the final netlist. The first error of the workload was the fourth estimate::

   fail synth/test=workload: fails from seed1, seed2, seed3: BENCH FAIL: 10 errors, first: [5484000 ps, cycle 8090, stim.txt line 967]
   estimate mismatch at est.txt line 4: got 0 1 0 0 0 0 fb33fbebffe9f82cfefddf79fd409220, expected 0 1 0 0 0 0 fa35fba0fe59e2fceecb0ca2fbba0813

The same failure shows in RTL simulation when every register and memory starts from a random value (the simulator's random reset with seeds 1 to 3), so we traced it there. We compared a run from all zeros with a run from seed 1, signal by signal, backwards from the wrong estimate. The coefficient words and the lane results of the other antennas were equal, but lane 0's window held different pilots for antenna 1, and each differing word was the right one with a few bits more set (``fe31e27f`` against ``feb3ea7f``).

Cause
-----

The pilot buffer forms its read word as the OR of the eight macro read registers, and each register loads zero in the cycle after its own read, so that no select is needed. A register whose macro had not been read since power-up still held its power-up value, which then entered every pilot word. The registers had no reset because they only carry data.

Fix
---

The read flags of ``chest_ram_256x128`` now reset, and the register's clock gate opens in reset, so the register loads zero (``94eb741``). It costs the reset term on five flops a macro and one OR at the gate.

A random start also gave a covariance beat in cycle 1, before the synchronized reset had been asserted. That is outside the interface: with a synchronous reset the outputs are undefined until the first reset takes effect. The interface document now says so, and the testbench's stream monitors start at the fourth clk edge with ``rst_n`` low (``0dab774``).

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - RTL, twelve runs from random seeds 1 to 3
     - 12 of 36 pass (seeds 1 and 2 fail every run at the fourth estimate, seed 3 in cycle 1)
     - 72 of 72 pass (seeds 3 to 8), and 24 of 24 (seeds 1 and 2)
   * - RTL, twelve runs from zero
     - 12 of 12
     - 12 of 12

The gate-level runs of the sign-off command have not been repeated on netlists with the fix when this was written. The design's own assertions fire at time zero from a random start, because their reset guard reads a random 0 before the reset has reached the register; the runs above switch them on from 20 ns, after the reset has taken effect.
