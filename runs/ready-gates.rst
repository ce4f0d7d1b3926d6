Ready inputs out of the gate enables
====================================

The first two layouts of the covered-symbol mend (runs/wrong-size-symbol.rst) missed setup at the slow corner, each on a different path, while release 1.1's layout of nearly the same netlist had closed with +19.2 ps at sign-off. Layout ws-1 (``85088ef``, the first version of the mend) ended at -11.1 ps on the flow's timing view, ``est_ready`` into the enable of the output data gate. Layout ws-2 (``ca7d268``) ended at -22.3 ps, and the sign-off command's slack check on it read::

   fail setup/func/SS: -0.020298 ns (at least 0), cov_ready to u_trk.u_output.u_beat_gate.u_icg/ENA; 2 of 48030 endpoints miss, by 0.03581 ns in all

with the second miss a set-selection path, ``u_acorr.u_select.lag_power[13]`` to ``lag_hit[0]``, at -15.5 ps.

Cause
-----

Both ready inputs reached a clock-gate enable through one gate level. Their budget is 300 ps from the mean clock arrival at the port registers, but a gate is checked at its own clock pin, which leads its registers by the tree below it. In ws-2 the builder had not copied the covariance beat gate, whose 256 registers then hung on one copy with a tree of its own, and its clock pin came 188 ps before the mean arrival (386.0 against 573.9 ps). After the input budget, the 64 ps of enable setup of the plain gate cell and the uncertainty, 95 ps of buffers and one AO21 did not fit. In release 1.1 the builder had made two copies of that gate. The repair after the tree then stopped on this path, 43 ps short, as a miss over 4% of the period that it does not pursue at higher cost, and the set-selection path, which it would otherwise have closed, was left 15 ps short after routing.

Fix
---

The ready inputs now select at the registers instead of entering a gate enable. The gate of the estimate register and its position and sideband registers opens for every word that may enter (a word in the skid queue or arriving), and ``est_ready`` decides through the queue's two choices whether the registers load or hold. The covariance beat gate opens while a matrix is loaded or being sent, and ``cov_ready`` decides whether the beat registers shift or hold. Each register takes the same value in every cycle as before, and with the outputs ready, as in the power runs, the gates open in exactly the same cycles. The cost is a hold select on about 430 registers (the netlist grew from 100,762 to 100,821 cells) and clock edges on those registers while an output is held back. Only the RE handshake's input data gate is still a gate behind an input port, and the tree stage keeps giving it the plain cell.

The next layout, ws-3, stopped at global routing on one track of overflow on one M6 edge at the state macro's pin side, which the incremental route after hold repair had already cleared. That route stores no markers when it ends clean, so its report repeated the first route's marker (GRT-1279), and the flow read it as overflow. The global-route stage now drops the first route's markers before the incremental route, so the report holds only the overflow that is left. ws-3b reran the layout from global routing with that change.

Results
-------

.. list-table::
   :header-rows: 1

   * - layout
     - commit
     - flow setup slow (ps)
     - flow hold fast (ps)
     - sign-off setup, hold (ps)
     - cells (synthesis)
   * - ws-1
     - ``85088ef``
     - -11.1 (``est_ready`` to the output data gate)
     - +6.2
     - not run
     - 99,870
   * - ws-2
     - ``ca7d268``
     - -22.3 (set selection), -19.5 (``cov_ready`` to the beat gate)
     - +6.0
     - -20.3, +4.6
     - 100,762
   * - ws-3
     - ``8504cf2``
     - stopped at global routing, one track reported
     - -
     - -
     - 100,821
   * - ws-3b
     - ``07af8fa``
     - +3.8
     - +3.7
     - +10.2, +5.0
     - 100,821

In ws-3b the repair after the tree ended at +1.4 ps, global routing left no overflow, the router left no violation, the hold ECO added 21 buffers and the timing ECO swapped 33 cells to a faster threshold. The sign-off slack and electrical checks passed (``signoff run --only slack,electrical``)::

   PASS  electrical   13 of 13 items passed, 900 s
   PASS  slack        33 of 33 items passed, 903 s
   figures: period_ns=0.6779 setup_slack_ns=0.010242 hold_slack_ns=0.004978

Not checked
-----------

The hold select was not proved equal to the old gating by a sequential proof. It was checked by reasoning on both units and by every bench run, of which ``stalls`` and ``covblock`` hold the outputs back. The set-selection path that ended short in ws-2 was not changed, and ws-3b closes it with the repair that the ready paths no longer stop. Its margin still depends on the layout.
