APB response word under rst_n
=============================

CHEST interface, Resets lets either reset fall at any time and asks for a defined outcome of an access in flight. The response word of a clk-register access crosses to pclk as held data, so it must not change while the pclk side may load it. In release 1.0 the core reset reloaded it.

Cause
-----

In ``chest_seq_regs`` the response register's clock gate opened on ``perform | reset``, and in reset the register loaded error 1 and data 0. That happens at the fourth clk edge after ``rst_n`` falls, about 2.0 to 2.7 ns later. ``chest_apb`` takes the word on ``complete``, which needs ``acknowledge_sync`` (reset only by ``presetn``, and high for up to two pclk edges after the clk side has dropped the acknowledge) and pclk's two-stage copy of ``rst_n`` still low. So the reload could land right at the pclk edge that loads ``apb_prdata`` and ``apb_pslverr``. The simulator has no setup or hold window and always picks one word, but in silicon each of the 33 flops can take the old or the new value on its own, and a read can end with ``apb_pslverr`` low and some data bits cleared.

Test
----

We added an assertion to the top level. From the clk edge after the acknowledge rises until the pclk side drops the request, having completed or aborted the access, no clk edge may change the response word. The new run ``response`` writes ENABLE with 0xabc and reads it back, with ``rst_n`` alone (125 ps steps), both resets (250 ps) or ``presetn`` alone (500 ps) falling 0 to 25 ns after the setup phase starts. That covers the request, the acknowledge and the pclk edge that completes the read (about 22.5 ns in). Each read must end with the word and no error, or with ``apb_pslverr`` and 0. The run takes 46,725 clk cycles.

On the release RTL the run and the existing ``resets`` run both fail on the assertion::

   FAIL  test=resets,seed=4              3.9 s  exit 1, [38510061000] %Error: chest.sv:270: Assertion failed in chest_tb.dut: response word changed from 0a50c3cf3 to 100000000 while the APB side may take it
   FAIL  test=response,seed=7            0.3 s  exit 1, [4788375000] %Error: chest.sv:270: Assertion failed in chest_tb.dut: response word changed from 000000abc to 100000000 while the APB side may take it

With the simulator told to go on after errors, the assertion fired 154 times over the 350 reads. For ``rst_n`` alone it fired for falls from 7.0 to 20.1 ns. The port checks alone still pass in this zero-delay simulation::

   reads under reset: 39 with the word, 161 with apb_pslverr, 150 abandoned by presetn
   BENCH PASS

Fix
---

The response register now has no reset, and its gate opens on ``perform`` alone (``f416b73``). The word then changes only when a request is performed. An access whose acknowledge reaches pclk before pclk's copy of ``rst_n`` completes with the word read. One whose acknowledge does not is aborted with ``apb_pslverr`` when that copy arrives. The gate enable loses its reset term, including the path from ``test_mode`` and ``rst_n`` through the test-mode bypass. ``presetn`` alone still abandons the access, and the clk side still ignores the request while its copy of ``presetn`` is high.

We checked the other words that cross as held data. The request word has no reset and is loaded only at the pclk edge that raises the request. That happens only after the clk side has dropped the acknowledge or been reset, so it needed no change. The busy and datapath-idle bits pass a synchronizer bit by bit, and the configuration registers, the coefficient address and the table-write strobe stay in the clk domain. The crossing reasons of the request and response words in the sign-off configuration now say this.

With the fix, ``rst_n`` falls from 12.5 ns on give the word and earlier ones give ``apb_pslverr``. The edge between them is the pclk edge at which the acknowledge enters the synchronizer, and it no longer moves with the clk phase.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - release RTL (``c9abcaa``)
     - fixed RTL
   * - ``response``, ``rst_n`` alone, 200 reads
     - assertion fails in 104 reads, 39 end with the word and 161 with ``apb_pslverr``
     - no failure, 100 end with the word and 100 with ``apb_pslverr``
   * - ``response``, both resets, 100 reads
     - assertion fails in 50 reads, every read abandoned by ``presetn``
     - no failure, every read abandoned by ``presetn``
   * - ``response``, ``presetn`` alone, 50 reads
     - no failure, every read abandoned
     - no failure, every read abandoned
   * - ``resets``
     - FAIL (assertion)
     - PASS
   * - the other eleven runs
     - PASS
     - PASS

Not checked
-----------

Only the RTL was simulated, in the testbench's Verilator build with zero delays, from zero and from random starts with seeds 1 to 3 (``response``, ``resets`` and ``apb``). The assertion is not in the netlists, so the gate-level runs of the sign-off command check only the port outcomes. Neither synthesis, the layout nor the crossing check of the sign-off command was run on the fix. Reads with both resets all met ``presetn`` before they completed, so for them only the assertion judged the response word.

The sign-off command's design and bench checks were run on the fix (``--only design,bench``). Every run passed in its bench check (17 of 17 items), but its design check failed, because it allows twelve bench runs at most and design.json now lists 13::

   FAIL  design       13 of 14 items passed, 22 s
           fail bench/runs: 13 runs (at most 12)
   PASS  bench        17 of 17 items passed, 114 s
