First pass clock structure
==========================

In release 1.0 the first pass's compressor paths, from the dot-stage products and the register read (``reduced_q``, ``u_sum.selected``) to the antenna-stage rows (``u_sum.product``), closed only after a threshold ECO, and a change before placement could open them again. This record reads the cause on the release layout, tries the candidates and shows the result on three layouts of one netlist.

The change first stood apart from main, because its ``make signoff`` passed every check but the record check, whose file still held the old layout's count of excepted endpoints (runs/make-signoff-6.rst). It came to main unchanged, without that record file, in ``e9ecfc9`` (RTL and documents) and ``c9abcaa`` (flow), and release 1.1 carries it. The whole change, RTL, flow, specification, its design review and a complete record file, is runs/first-pass-clock.patch, written by ``git diff 7f5ca87 62a3c2f -- rtl flow doc runs/signoff.csv`` on the branch that carried it. The commits named below are on that branch.

The figures come from ``make clock_paths`` (flow/clock_paths.tcl in the patch), which times these paths on the placed, clock-tree and repaired databases, one corner a session, on placement parasitics. Launch and capture clock are the arrival at the clock pins of the worst path's two registers, the common point is the last pin that their clock paths share, and the unshared length is the clock delay from there to each register.

Cause
-----

On the release layout (``make signoff`` of ``c8e53f8``) the operand registers hang on copies of the product gate, each of which drives a level of leaf buffers, while the row registers hang directly on copies of the row gate. After the tree the builder had balanced the two by putting an extra buffer above the row-gate copies, so the skew of the worst paths came out small, but the two branches split at the copies of the first pass's root gate and are built from different cells::

  stage cts, corner slow
  operands_to_rows setup: 172 ends, worst -50.7 ps, 75 under 0, tenth -27.7 ps
    launch clock 541.2 ps, capture clock 540.5 ps, skew -0.8 ps, common point clkbuf_leaf_0_clk/Y at 326.0 ps, unshared 215.2 and 214.5 ps
    launch gates: clone_1_u_acorr_u_root_gate_u_clock_gate_u_icg clone_6_u_acorr_u_product_gate_u_icg
    capture gates: u_acorr.u_root_gate.u_clock_gate.u_icg clone_4_u_acorr_u_sum_u_row_gate_u_icg
  stage cts, corner fast
  operands_to_rows hold: 172 ends, worst -12.8 ps, 3 under 0, tenth 12.1 ps
    launch clock 294.2 ps, capture clock 292.9 ps, skew -1.3 ps, common point clkbuf_leaf_0_clk/Y at 174.5 ps, unshared 119.7 and 118.4 ps
  stage repair, corner slow
  operands_to_rows setup: 172 ends, worst 5.8 ps, 0 under 0, tenth 12.9 ps
  stage repair, corner fast
  operands_to_rows hold: 172 ends, worst -4.5 ps, 1 under 0, tenth 20.3 ps
  hold buffers on operand-to-row paths: 20

With ideal clocks at placement the same paths were already 23.8 ps short at the slow corner. They run through six or seven full adders, and ASAP7 has the full adder in one size only, so repair can only change its threshold or buffer around it. The tree then adds about 20 ps under the 5% variation on the 215 ps of unshared clock path, and at the fast corner the operands' clock comes out later than the rows', so hold needs buffers on the same adders (20 of them after repair). Where the builder did not balance the branches, the rows led by up to 80 ps at the slow corner (runs/gated-layout.rst). Which way it goes depends on the placement.

Candidates
----------

* Rows onto the product gate (an RTL change of the gate assignment). Both ends of the paths then hang on copies of one gate with the same structure below it, so the skew follows the same cells at every corner. The rows then launch behind a leaf level into the accumulators, whose paths had 40 ps to spare on the release layout, so the mismatch of gate structure moves to the stage with the margin.
* A leaf level for the row-gate copies (the tree stage). A buffer under each copy after the tree moves the rows 45 to 60 ps later at the slow corner, which the accumulator paths cannot give, and later still at the fast corner, where hold into the rows gets worse (run int-5 in runs/gated-layout.rst). It needs the tree rebuilt around it, which the builder does not offer.
* Setup repaired before the tree. The full adders are slow before any clock is built, so repair at placement with the tree's variation in hand takes them where the tree cannot flip them, whatever the gate structure.

Trials
------

Each trial is a complete flow from synthesis at the same settings as release 1.0 unless stated. r1 has the rows on the product gate with the release 1.0 flow. f1 keeps the release 1.0 RTL with the new flow: setup repair at placement with 25 ps in hand and behind the tree with 10 ps, the plain ICG cell for the gates behind input ports in the tree stage, hold branches only where 30 ps of setup remain, and a hold ECO on the routed database in place of the clock ECO. r2 combines both. r1 and f1 ran at 8 and 7 threads, r2 at 8.

.. list-table::
   :header-rows: 1

   * - trial
     - placement, slow setup (ideal)
     - after the tree, slow setup / skew
     - after the tree, fast hold / skew
     - after repair, slow setup / fast hold
     - hold buffers on the paths
     - end of the flow
   * - release 1.0
     - -23.8
     - -50.7 / -0.8
     - -12.8 / -1.3
     - +5.8 / -4.5
     - 20
     - +5.8 ps after 25 threshold swaps
   * - r1
     - -85.5
     - -116.6 / 0.0
     - +20.2 / 0.0
     - -37.1 / +1.2
     - 10
     - -22.4 ps after 56 swaps
   * - f1
     - +26.1
     - -18.0 / +3.1
     - -13.8 / -1.7
     - -21.4 / +11.5
     - 0
     - -21.4 ps, ports into the DC gates and the rows
   * - r2
     - +31.4
     - +3.9 / +2.2
     - -4.0 / +0.3
     - +16.1 / +0.7
     - 0
     - +10.2 ps, hold +5.8 ps, no swap

(Figures in ps, worst operand-to-row path; the end of the flow is the worst path of the whole block at the slow corner on extracted routes.)

r1 shows the clock part of the cause gone: launch and capture within 0.1 ps at both corners after the tree, and hold met without buffers. Its setup was worse, because its netlist's compressor paths came out 40 ps slower at placement (694 against 656 ps with ideal clocks). That spread between two syntheses of nearly the same RTL is the other half of the cause, and no clock change removes it. f1 shows that repair at placement alone does not hold up behind the row gate: the tree still split the branches at the root-gate copies (245 ps unshared) and hold at the fast corner missed by 13.8 ps. In f1 the ports into the tracker's beat gate and the input data gate also missed (-42.6 ps), behind DC gate cells that ask 130 ps of enable setup, which is why the tree stage takes the plain cell for every gate behind an input port, not only the output data gate.

A first run of the combination (r2a) gave only the output data gate the plain cell. It stopped at global routing with one track of overflow in the north-east corner, beside the RE input registers, after the hold repair there had added 1,600 buffers. r2 gives every gate behind an input port the plain cell, and its tree and hold repair came out differently, with no overflow.

r2 closes with no threshold swap: setup +10.2 ps at the slow corner and hold +5.8 ps at the fast corner on the extracted routes. The hold ECO added 6 buffers, all at scan inputs with over 500 ps of setup, and the router reported 0 violations after it::

  stage repair, corner slow
  operands_to_rows setup: 172 ends, worst 16.1 ps, 0 under 0, tenth 20.5 ps
    launch clock 491.6 ps, capture clock 492.7 ps, skew 1.1 ps, common point clone_1_u_acorr_u_root_gate_u_clock_gate_u_icg/GCLK at 322.8 ps, unshared 168.8 and 169.9 ps
  stage repair, corner fast
  operands_to_rows hold: 172 ends, worst 0.7 ps, 0 under 0, tenth 21.2 ps
    launch clock 273.9 ps, capture clock 274.1 ps, skew 0.3 ps, common point clkbuf_3_3__f__024650_/Y at 247.5 ps, unshared 26.3 and 26.6 ps
  hold buffers on operand-to-row paths: 0

The unshared clock path of the worst setup path is still about 170 ps, because the operand and row registers of one bit lie in different clusters of the product gate. That costs the same 17 ps at every layout and is now paid by the repair at placement instead of by chance.

Sign-off of r2
--------------

The sign-off command's slack, clocks and electrical checks on r2 (``signoff run --only slack,clocks,electrical``) found setup +21.8 ps at the slow corner, hold +1.8 ps at the fast corner, and one port without a buffer::

  FAIL  electrical   12 of 13 items passed, 1774 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]
  PASS  slack        33 of 33 items passed, 1778 s

The worst hold path runs from ``re_slot[3]`` into the input register ``u_fe.u_input.symbol_slot[3]``. The views of the flow read it at +5.8 ps, sign-off at +1.8 ps: the reference register of the port budget and the input register come out 1.3 and 2.4 ps apart in the two extractions. The setup repair behind the tree took out the buffer that placement had put on ``scan_in[1]``, whose paths the functional constraints leave untimed. Two changes followed (r3 and r4): the repair stage gives any port whose buffer was taken out a new one, and the hold ECO keeps 10 ps of hold at ends reached from an input port, with 20 ps of setup left after the buffer at such an end, whose only path is its port's budget (56 ps of setup at ``symbol_slot[3]``). The candidate's ``make signoff`` ran on that flow (runs/make-signoff-6.rst).

Three layouts of one netlist
----------------------------

The netlist was laid out twice more (``make variants``), each with one change of the floorplan from flow/variants: ``fifo_west`` moves the west FIFO macro one placement site (0.054 um) west, and ``state_channel`` widens the keep-out along the state macro's pin edge by one site. Everything else, the thread count (8) included, is as in the base layout. The variants ran first with the r2 flow and again with the candidate's flow (r4, the flow of ``5bc4a1c``). The figures are from the timing views, one corner a session on the extracted routes, as sign-off times them.

.. list-table::
   :header-rows: 1

   * - flow, layout
     - first pass, slow setup after repair / at the end
     - first pass, fast hold after repair / at the end
     - block, slow setup at the end
     - block, fast hold at the end
     - threshold swaps
   * - r4, base (the candidate's layout)
     - +16.1 / +18.8
     - +0.7 / +8.2
     - +17.6
     - +6.2
     - 0
   * - r4, fifo_west
     - -1.6 / +5.7
     - +3.9 / -0.6
     - -4.3 (``cov_ready`` into the beat gate)
     - -0.6 (first pass, ``reduced_q[69]`` to ``product[34]``)
     - 0
   * - r4, state_channel
     - +15.9 / +11.9
     - +1.0 / +5.1
     - +10.3 (set selection)
     - +5.1 (first pass)
     - 0
   * - r2, base
     - +16.1 / +10.2
     - +0.7 / +7.9
     - +10.2 (first pass)
     - +5.8 (``re_slot`` input)
     - 0
   * - r2, fifo_west
     - +12.8 / +8.3
     - +2.5 / +1.1
     - -2.1 (``cov_ready`` into the beat gate)
     - -1.8 (``re_data`` inputs)
     - 0
   * - r2, state_channel
     - +15.9 / +6.7
     - +1.0 / +1.5
     - +6.7 (first pass)
     - +1.5 (first pass)
     - 0

Per corner, the whole block on the three layouts of the candidate's flow (setup / hold, ps, functional mode, timing views):

.. list-table::
   :header-rows: 1

   * - layout
     - slow
     - typical
     - fast
   * - base
     - +17.6 / +16.7
     - +125.2 / +9.7
     - +167.5 / +6.2
   * - fifo_west
     - -4.3 / +12.1
     - +109.9 / +8.6
     - +170.1 / -0.6
   * - state_channel
     - +10.3 / +12.2
     - +122.1 / +9.3
     - +168.1 / +5.1

No layout needed a threshold swap, and the first pass's skew on its worst paths stays within a few ps after the tree in every layout (up to 13 ps on a few hold paths of ``state_channel`` whose operand and row registers landed under different leaf buffers). With the candidate's flow the first pass's worst setup at the end moves by 13 ps between the three layouts (+5.7 to +18.8) and its worst hold by 8.8 ps (-0.6 to +8.2), so it is not yet the few picoseconds that a block owner would want. Two causes remain:

* The shortest compressor paths of the first pass have almost no delay at the fast corner. The full adder's sum arcs are negative there (-4 to -9 ps each), so a path through six of them from an operand register to a row arrives about as early as one through none, and its hold rests on the skew and the reconvergence credit of the two clocks. Every pin on such a path also carries a long path with 10 to 35 ps of setup, so the hold ECO finds no pin that can pay for a buffer (``product[34]`` in ``fifo_west``: 29.3 ps of setup at its end). A trial that placed the ECO's buffers on the pin of the short path nearest to the end instead of at the end found no pin either. The fix at the cause is to keep each row's operand and row registers in one leaf cluster, or to give these few ends a clock skew on purpose, and neither is done yet.
* The port paths into gate enables and input registers moved by about 12 ps. In ``fifo_west`` the tracker's beat gate clocks 162 ps ahead of the mean port arrival, so ``cov_ready`` misses its enable by 4.3 ps even with the plain cell, and in the r2 flow the ``re_data`` input registers missed hold at the fast corner by 1.8 ps. The fix at the cause is to take the port handshakes out of the gate enables (hold the output registers by a multiplexer while the gate stays open for a waiting word), which is an RTL change of the clock gating with its own review.

Hold buffers and the setup they leave
-------------------------------------

On the candidate's layout (r4, the same as its make signoff run's) 5,195 hold buffers stand in the netlist, and 9 of them lie on paths with less than 30 ps of setup at the slow corner on the flow's extraction:

* six on the paths from ``re_first`` into the input registers ``symbol_carrier[0]``, ``symbol_carrier[1]`` and ``symbol_slot[3]`` (25.8 to 29.7 ps left). These registers have no other path, so their setup is the 270 ps input budget itself, and without the buffers their hold at sign-off stays under 5 ps. The hold ECO's buffer at ``symbol_slot[3]`` is one of them, placed under its 20 ps port reserve.
* three that the router's own hold repair put on the global routes, two on the first pass's rows (``reduced_q[384]`` into ``product[34]`` and ``product[79]``, 18.8 and 22.0 ps left) and one into ``reduced_q[11]`` (21.1 ps). Their ends had no pin with 58 ps of setup, so the branch placement passed them over, and that repair keeps setup above zero only. The rows' two are the short compressor paths of the first open item above.

Worst paths of release 1.0
--------------------------

In release 1.0 the worst setup path at sign-off was the tracker's divider at +10.0 ps. Timed on the release's extracted routes with the slow corner alone, the ten worst register paths were all within 2.3 ps of each other::

  5.8  u_acorr.u_sum...value[34] -> u_acorr.u_select.lag1_factor[4]
  5.9  u_acorr.u_select.lag_factor[8] -> u_acorr.u_select.lag_scaled[23]
  6.3  u_fe.u_input.symbol_number[2] -> u_fe.u_seed.symbol_term[10]
  6.6  u_seq.u_queue.ahead[3] -> u_seq.u_queue.ahead[14]
  6.6  u_acorr.u_select.low_digits[30] -> u_acorr.u_select.use_max
  7.0  u_trk.u_state.u_divider.checking -> u_trk.u_state.u_divider.remainder[17]
  7.4  u_acorr.reduced_q[979] -> u_acorr.u_sum.product[122]
  7.8  u_acorr.u_sum...value[37] -> u_acorr.u_select.lag1_factor[15]
  8.0  u_acorr.u_sum...value[43] -> u_acorr.u_select.magnitude[84]
  8.1  u_acorr.reduced_q[979] -> u_acorr.u_sum.product[168]

They belong to five units and have nothing in common but the slack: setup repair stopped there because it aimed at 0 ps plus its own allowance for wires. The divider's path is a 29-load select from ``checking`` into a five-stage carry chain, split across two copies of the tracker's root gate, and its 28 ps of reconvergence credit is already counted. The reports justify no change to any one of these paths, only a repair that aims further, so setup repair behind the tree aims at 10 ps in the candidate's flow. In r2 the ten worst register paths lie between +10.2 and +19.5 ps.

What was not run on the trials: the sign-off command except where stated, the power script, and the function checks. All of them ran in the candidate's ``make signoff`` (runs/make-signoff-6.rst).
