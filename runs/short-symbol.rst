Symbols shorter than the match
==============================

A symbol of one to four REs, which lies outside the specification, hung the RE input or spoiled the symbol after it. The input was a 30-RB carrier with a context in symbol 0 of every slot, symbol 0 of slot 0, then one RE with ``re_first`` and ``re_last`` as symbol 9, which no context covers, then symbol 0 of slots 1 and 2, all back to back. The new testbench run ``short_symbol`` repeats this with one, two, three and four REs in the short symbol and checks every estimate and matrix after it against the model.

Cause
-----

The sequencer's match is ready four cycles after ``symbol_start`` and stays in place until the next one. A symbol that ends sooner was judged against the match in place, which belonged to the symbol before. In the pacing, ``accepted = symbol_accepted && current_matched`` counted the one-RE symbol with the 360 words of slot 0's symbol, so the unissued count went to 720, those REs were never issued and ``pace_hold`` stayed high on the last RE of slot 1. With two to four REs the short symbol's late match cleared ``known`` for the next symbol, whose own match then met the front end's closed root gate, and the assertion in ``chest_fe`` fired.

Fix
---

In ``chest_seq_match`` a symbol whose last RE has been taken by step 4, or that a later symbol has already followed, is no longer committed: step 4 changes no context, sets no REFUSED bit, leaves the pilot-buffer half alone and loads an empty match. The match reaches the front end only while no later symbol is in the steps (``match_live``, masked by ``symbol_start``). Two flops tell the queue when the word count in place is that of the latest symbol (``count_ready``), and a late pulse (``count_late``) counts a matched symbol of five to seven REs whose last RE comes before its count. In ``chest_seq_queue`` the accepted words need one of the two. In ``chest_fe`` every symbol start empties the pilot queue, which drops the RB 0 pilot that a two- to four-RE symbol leaves there, and a match seen in the cycle in which the next symbol starts is closed at once. Every new term comes from flops. No path from a port and no clock-gate enable gets longer, except that ``match_valid`` into the descriptor gates now passes one AND with ``symbol_start``. A new assertion in ``chest_fe_input`` checks that every match arrives while its symbol's match is still unknown, and one in ``chest_seq_queue`` that a symbol's words are never counted twice in one cycle.

Runs
----

On the release 1.0 RTL (``tb/run.sh --only short_symbol``, LANES = 2)::

   FAIL  test=short_symbol  0.9 s  exit 0, ERROR [15581000 ps, cycle 22982, stim.txt line 149] watchdog: nothing moved for 20000 cycles, 360 of 4320 estimates and 4 of 48 covariance beats seen
   RE input: re_ready low under an offered RE in 20747 cycles, at most 20747 in a row

The run stops in its first phase. Cases of one phase each, with two, three and four REs, stopped on the assertion::

   [17087295000] %Error: chest_fe.sv:369: Assertion failed in chest_tb.dut.u_fe: 'assert' failed.

On the mended RTL::

   PASS  test=short_symbol  0.8 s
   run short_symbol: 22191 cycles, 4330 REs, 4320 of 4320 estimates and 48 of 48 covariance beats checked, 0 and 0 dropped by resets

.. list-table::
   :header-rows: 1

   * - run
     - release 1.0 RTL
     - mended RTL
   * - ``short_symbol``, LANES = 2
     - FAIL, watchdog in phase 1
     - PASS
   * - one phase each, 2, 3 and 4 REs
     - FAIL, assertion in ``chest_fe``
     - PASS
   * - one phase each, 1 and 5 to 8 REs
     - FAIL (1), PASS (5 to 8)
     - PASS
   * - ``short_symbol``, LANES = 4
     - FAIL, watchdog in phase 1
     - PASS
   * - the twelve earlier runs, LANES = 2
     - PASS
     - PASS
   * - ``workload``, LANES = 2
     - 500.00 estimates a kcycle, latency 22
     - 500.00 estimates a kcycle, latency 22
   * - ``workload``, LANES = 4
     - 1000.00 estimates a kcycle, latency 21
     - 1000.00 estimates a kcycle, latency 21

Not checked
-----------

The runs cover short symbols that no context covers. A short symbol that a context covers is not tested, because the model has no estimates for it: neither the empty commit of a covered symbol of one to four REs, nor the late count and the immediate close of a matched symbol of five to seven REs. The LANES = 4 runs used a copy of the tree with ``LANES`` set to 4 and their cases written for it, and only ``short_symbol`` and ``workload`` ran there. Synthesis, timing and the netlist runs were not done.
