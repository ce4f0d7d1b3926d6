Set selection rebuilt around shared units
=========================================

The trial synthesis showed the first pass's set selection at 24,835 cells (modules kept apart), for a computation that runs once per CORESET and symbol. It was rebuilt to share its units across the three slots: one normalizer, three count products, four lag tests and one SNR test that searches the sorted thresholds, with one slot entering every second cycle. A unit testbench compared the old and new modules on 15,000 random cases (full-scale 44-bit sums, zero counts, D = 0, thresholds at their ends, exact ties) with no mismatch, and failed on a deliberately wrong expectation.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - rebuilt
   * - set selection, modules kept apart
     - 24,835 cells
     - 6,289 to 6,614 cells
   * - whole design, flat
     - 154,507 cells
     - 143,856 cells
   * - first set after the last pilot
     - 6 cycles
     - 7 cycles when the last pilot is in slot 0
   * - workload throughput (estimates per kcycle)
     - 1000.00
     - 999.86
   * - workload latency (cycles)
     - 21
     - 22
   * - segments latency (cycles)
     - 23
     - 24

The one cycle more before the set lands on the pacing bound. At LANES = 4 back-to-back symbols of equal size reach the 12-cycle bound on unissued REs exactly, so the later set holds a last RE for a cycle in 12 of the workload's 24 symbols. The bound cannot grow without breaking the 24-cycle latency, so the rebuilt module was not taken: the design keeps the larger set selection, which meets the throughput goal. A rebuilt selection that keeps the old timing, or a cycle found elsewhere in the pipeline (the segments run shows 23 of 24), is the way to take the saving. The rebuilt files were kept outside the repository for that work.
