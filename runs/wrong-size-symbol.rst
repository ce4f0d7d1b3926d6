Covered symbols of the wrong size
=================================

Release 1.1 kept a symbol of one to four REs from spoiling the symbols around it, but a longer symbol of the wrong size that a context covers still put the block out of step. Two 24-RB carriers with a context on symbol 3 of each showed it: slot 0 of carrier 0, then a five-RE symbol of carrier 1 with ``re_last`` on its fifth RE, then slots 1 to 3 of both carriers back to back. The assertion in ``chest_acorr_select`` ("The next symbol can end only after the last set of this one") fired 4 cycles after the first RE of carrier 0's slot 1 at LANES = 2 and 4. With the assertions off, the legal symbol before the short one came out wrong from RB 1 subcarrier 8 on at LANES = 2, and at LANES = 4 carrier 0's slot 1 had no estimate within 24 cycles of its last RE.

Cause
-----

The match of the five-RE symbol is committed at step 4, before its last RE, so the front end gave it a pilot stream. Its ``pilots_start`` and ``pilots_end`` (the abort at the next ``symbol_start``) came 4 and 5 cycles after the previous stream's end, while the first pass was still selecting that symbol's sets. The selection restarted, one group of sets served two streams, and the descriptor queue, which gives each set to the oldest descriptor still lacking its sets, paired every later descriptor with the sets of the symbol after it. Two further effects had the same root. The pacing that keeps a symbol from writing the pilot-buffer half that the window still reads acts only at a matched symbol's last position, which a symbol that ends early never reaches, and a symbol without ``re_last`` never entered the pacing counts while its descriptor stayed queued. Every unit behind the front end relied on whole symbols, and nothing made a matched symbol whole.

Fix
---

The input stage in ``chest_fe_input`` now ends every symbol by position, at its 12 x N_RB-th RE, and drops REs after it until the next ``re_first``. A matched symbol that ends sooner, by ``re_last`` or by the next ``re_first``, is completed. ``re_ready`` goes low and the stage steps through the missing positions at one a cycle once the match says the symbol is matched, with no RE and the data register left as it stands. The last position is held by the pacing like a last RE. A ``re_first`` that ended a symbol early has been transferred already, so its sideband (a first RE is never a pilot) waits in a 24-bit register and is taken as the next symbol's first RE when the completion ends. A symbol that ends within three cycles of its first RE at the port, by ``re_last`` or by the next ``re_first``, stays unmatched as in release 1.1 and is not completed, and neither is a symbol on a carrier with N_RB = 0. The sequencer's short-symbol rule now reads the real end of a symbol (``symbol_ended``), the pacing its last position (``symbol_accepted``). Because a matched symbol always reaches its last position after its word count is ready, the late count for symbols of five to seven REs (``count_late``) is gone.

A review of the first version, working cases through the RTL with a probe testbench, found three faults, all mended before the layout: the new start assertion fired on a ``re_first`` within three cycles (the rule is legal there), a symbol whose first RE had waited behind a completion measured its three cycles from the replay and was wrongly left unmatched, and a carrier with N_RB = 0 was completed to 4,096 positions. It also noted that the last-RE compare could read an unknown N_RB before the first symbol after reset, so the symbol's carrier register is now reset.

CHEST interface (RE input) gives the outcome in one sentence beside the rule for symbols of one to four REs, and a third case under ``re_ready``. The specification (Front end, Input pacing) follows.

Runs
----

The new case ``wrong_size`` plays the input above, then covered symbols of 5, 6, 7 and 8 REs at full rate, of 5 and 8 REs with idle cycles between them, of 13, 287, 289 and 588 REs, and of 85 and 328 REs without ``re_last``, each between full symbols of both carriers, then uncovered symbols of 13, 300 and 40 REs, and a seven-RE symbol that starts a two-symbol occasion. It checks every estimate of the legal symbols, every matrix of an occasion without a bad symbol, the sideband of the bad symbols' words and matrices with their data free, and the latency of every legal symbol. It is played after ``empty`` in that run's case list.

On the release 1.1 RTL with the new testbench (``tb/run.sh --only empty``, LANES = 2)::

   FAIL  test=empty,short_symbol,overlap,response,wrong_size    5.7 s  exit 1, [77844231000] %Error: chest_acorr_select.sv:562: Assertion failed in chest_tb.dut.u_acorr.u_select: 'assert' failed.

and with the assertions off (``+test=wrong_size +verilator+noassert``)::

   ERROR [1944000 ps, cycle 2868, stim.txt line 170] estimate mismatch at est.txt line 24: got 0 0 3 1 8 0 fc18012d0213ff5e03d30266033efbf1, expected 0 0 3 1 8 0 fbdb01540210ff39041a02860376fbc2

On the mended RTL::

   PASS  test=empty,short_symbol,overlap,response,wrong_size    7.5 s
   run empty,short_symbol,overlap,response,wrong_size: 153430 cycles, 27924 REs, 27432 of 27432 estimates and 368 of 368 covariance beats checked, 0 and 0 dropped by resets

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1 RTL
     - mended RTL
   * - ``empty`` with ``wrong_size``, LANES = 2
     - FAIL, assertion in ``chest_acorr_select``
     - PASS
   * - ``wrong_size`` without assertions, LANES = 2
     - FAIL, estimates of the legal symbol before the bad one
     - PASS
   * - ``empty`` with ``wrong_size``, LANES = 4
     - FAIL, the same assertion
     - PASS
   * - the eleven other runs, LANES = 2
     - PASS
     - PASS
   * - ``workload``, ``stalls`` and ``covblock``, LANES = 4
     - not run
     - PASS, ``workload`` 1000.00 estimates a kcycle, latency 21
   * - probe cases of the review (twelve, LANES = 2)
     - not run
     - PASS but for the bad symbols' own latency, which the probe measures from the port

Not checked
-----------

The LANES = 4 runs used a copy of the tree with ``LANES`` set to 4 and its cases written for it, and only ``empty`` (with its four later cases), ``workload``, ``stalls`` and ``covblock`` ran there, on the RTL that was laid out. Resets during a completion or while a first RE waits were reasoned through, not run. The bad symbols' words and matrices are checked for sideband only, and the testbench allows ``re_ready`` low on any RE of a bad symbol and on the two REs after it. The twelve bench runs together took 42 to 48 s on this machine, over the sign-off command's advice of 40 s.
