Occasions that start during the previous finish
===============================================

Release 1.0 gave wrong covariance matrices when a context's next occasion started while the finish of its previous occasion was still reading the running sums. Three contexts of two symbols on one 24-RB carrier, with only their symbols 2 and 3 arriving back to back, are enough at LANES = 2, and one full-band context of two symbols at LANES = 4. The new ``overlap`` run holds these inputs, and on the RTL of ``c9abcaa`` (release 1.0's sequencer and tracker) it stops at the tracker's own assertion::

   FAIL  test=overlap                    0.3 s  exit 1, [4239873000] %Error: chest_trk_state.sv:630: Assertion failed in chest_tb.dut.u_trk.u_state: 'assert' failed.

With the assertions switched off (``+verilator+noassert``) the matrices leave wrong, the first one being beat 2 of context 1's first matrix::

   ERROR [4568000 ps, cycle 6738, stim.txt line 385] covariance mismatch at cov.txt line 10: got 0 1 2 0 01f800aa0022ff87, expected 0 1 2 0 00d500aa0022ff87
   BENCH FAIL: 10 errors, first: [4568000 ps, cycle 6738, stim.txt line 385] covariance mismatch at cov.txt line 10: ...

Cause
-----

The state macro holds one set of running sums a context, and the write-back of an occasion's first symbol writes them without reading. The write-back has the macro port before the finish, and nothing ordered it after the finish of the same context's previous occasion. The write-back job waited only for the residuals of its own set, and the input pacing held only the last RE of a symbol that ends an occasion of a context whose matrix was due or pending. That covers occasions of one symbol. With two or three symbols the next occasion's first symbol is taken, filtered and written back while the finishes queued ahead (about 360 cycles each) are still running.

We checked the other per-context state that a next occasion writes. The average word, the pending flag, the latched sideband, the finish request and the order queue entry are all written by the next occasion's finish, which can only follow its last symbol, and that symbol was already held until the previous matrix had left. The first-occasion flag is set only from idle, and the configuration cannot change while the context is busy. Only the running sums and the count in word 4k were exposed.

Fix
---

The matcher keeps the contexts that the current symbol starts (``current_starts``, twelve flops beside ``current_ends``), and the pacing holds the symbol's last RE while one of them still has ``matrix_due`` set, that is while its previous matrix has not been computed. The term joins the ``hold_other`` flop, whose inputs are all flops, so no new path starts at a port or ends at a clock-gate enable. A new assertion in ``chest_seq_queue`` checks both occasion rules whenever a matched symbol's last RE is taken, and the one in ``chest_trk_state`` still checks the write against the finish. We chose the pacing over holding the write-back job, because a held job keeps its rings full, and the next symbol, whose last RE may already have been taken, would then have to stop filtering and miss its latency bound.

The rule is conservative: the first symbol waits for the whole previous finish, even where its own write-back would have come late enough. This shows in ``apb`` and ``resets``, whose occasions follow each other in consecutive slots.

Results
-------

Runs with ``tb/run.sh``. At LANES = 4 the package was copied into the build folder with LANES = 4, and all thirteen cases were written there with ``tests/gen_cases.py --lanes 4``. Phases 2 and 3 were also run alone, from cases written with phase 1 or phases 1 and 2 left out.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.0 RTL (``c9abcaa``)
     - mended RTL
   * - ``overlap``, LANES = 2
     - assertion in ``chest_trk_state`` at 4,240 ns; without assertions 10 mismatches from cov.txt line 10
     - PASS, 35,900 cycles, 112 of 112 beats, latency at most 24 cycles
   * - ``overlap``, LANES = 4
     - assertion at 3,649 ns; without assertions mismatches from cov.txt line 7
     - PASS, 27,862 cycles, latency at most 23 cycles
   * - phase 2 (one full-band context) alone, LANES = 4
     - assertion; without assertions beat 3 of all four matrices wrong
     - PASS
   * - phase 3 (duration 3, two unmatched symbols between) alone, LANES = 2 and 4
     - assertion at both sizes; without assertions 8 mismatches from cov.txt line 16
     - PASS at both sizes
   * - ``workload``, LANES = 2
     - 500.00 estimates per kcycle, latency 22 cycles, 160,858 cycles
     - the same
   * - ``workload``, LANES = 4
     - 1000.00 estimates per kcycle, latency 21 cycles, 84,824 cycles
     - the same
   * - the other eleven runs, LANES = 2
     - PASS
     - PASS; ``apb`` 47,012 cycles instead of 46,289 and ``resets`` 82,491 instead of 82,690, every other run cycle for cycle as before
   * - the other eleven runs, LANES = 4
     - not run
     - PASS

The workload's lines after the mend::

   FIGURE est_per_kcycle 500.00
   FIGURE lanes 2
   FIGURE latency_cycles 22
   FIGURE cycles 160858

Not checked: synthesis, layout and timing of the change, which adds twelve flops and one AND-OR level in front of the 12-bit OR that feeds ``hold_other``. The gate-level runs of the sign-off command were not repeated. The ``overlap`` run keeps ``est_ready`` and ``cov_ready`` high, so the new hold was seen under output back-pressure only in ``apb`` and ``resets``, with the testbench's random back-pressure.
