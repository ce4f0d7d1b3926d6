Clock gating that follows the work
==================================

The fifo-1 power run missed the one-carrier bound (54.1% of full load against 40%, runs/power-scenarios.rst). Its per-unit breakdown put most of the one-carrier standard-cell power into the subtrees of the root gates: 5.43 mW under the first pass's gate, 2.16 mW under the output stage's, 1.45 mW under the window's, 1.38 and 1.08 mW under the lanes' and 1.03 mW under the front end's. Those gates stayed open for the whole symbol, so their registers were clocked every cycle while an RE came every 16.

We changed each root enable to the unit's own work of the cycle OR the load condition of its next input (CHEST specification, Clock gating), added second-level gates on the stage valids of the first pass, window, lanes and output stage, and made each unit assert that no event it consumes meets a shut gate. A review of the specification found seven faults, of which the three serious ones rested on text that differed from the RTL (design review, Clock gating review).

Results
-------

Every bench run passes with the same cycle counts, estimates and latencies as the frozen RTL (workload: 500.00 estimates per kcycle, 22 cycles; ``selection`` 24 at most, as before). The sign-off command's lock, design and bench checks pass::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  bench        16 of 16 items passed, 242 s
   figures: bench_est_per_kcycle=500 bench_lanes=2 bench_latency_cycles=22 bench_cycles=1.6086e+05

The share of cycles with each root enable flop high, counted in the simulator from the first RE with a probe bound into the testbench:

.. list-table::
   :header-rows: 1

   * - root gate
     - one carrier, before
     - one carrier, after
     - full load, before
     - full load, after
   * - front end
     - 0.934
     - 0.059
     - 0.488
     - 0.488
   * - first pass
     - 0.934
     - 0.088
     - 0.488
     - 0.488
   * - pilot buffer
     - 0.993
     - 0.029
     - 0.995
     - 0.244
   * - window
     - 0.993
     - 0.131
     - 0.995
     - 0.980
   * - lanes
     - 0.993
     - 0.117
     - 0.995
     - 0.975
   * - output stage
     - 0.993
     - 0.117
     - 0.995
     - 0.975
   * - tracker
     - 0.120
     - 0.120
     - 0.977
     - 0.977

In the idle run every gate but the front end's stays shut, and the front end's goes from 0.1% to 0.2% of the cycles. Scaled by these duties, the fifo-1 subtrees give about 12.1 mW at one carrier, 28% of full load (CHEST specification, Expected power).

A second probe folded every port output into a checksum each cycle. The gated RTL, the same RTL with every root enable forced high, and the frozen RTL gave the same checksum in all twelve runs, so the change removes only edges that change nothing at the ports. The probe did see a fault: with the first pass's arrival term removed and the assertions off, ``one_carrier`` gave another checksum and wrong estimates. With the window's written-count term removed, the outputs stayed the same in every run, and only the window's gate assertion caught it.

Removing any one arrival term from the front end, first pass, pilot buffer, window, lanes or output stage, the first pass's pick term or the front end's ``!known`` term made that unit's gate assertion fail in ``one_carrier`` (``closing`` in ``empty``).

The four-state reset check passes on the RTL and on the synthesized netlist (835 checks each). Synthesis of ``5a38c0e`` gives 100,318 cells (101,527 frozen), 22,848 registers and 31,541 um2::

   cells 100318
   registers 22848
   worst slack -365.9652
   slacks are by ideal clocks and wires by fan-out alone, before any repair

The later commits add an assertion and drop the window's gate on the segment descriptor, which put an enable change next to lines that another branch edits, and were not synthesized again. The worst paths run from ``u_fe.pilot`` through an unbuffered fan-out of 18 into the first pass's ``reduced_q``, the direct operand path that placement repairs, and no enable of the change is among the listed paths.

Not checked
-----------

The layout flow, the power runs and the sign-off command's other checks were not run on this RTL, so the one-carrier ratio is an estimate and ``power_ratios`` stays in signoff/pending. The new enables have not been timed after the clock tree, where the front end's enable flop takes ``re_valid`` through the handshake and the output stage's skid gates take the arrival decode. The scan shift check needs a stitched netlist and was not run. The sequencer and the clock tree above the gate copies, about 3.3 mW at one carrier, are left as they were.
