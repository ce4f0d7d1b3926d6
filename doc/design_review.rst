Design review
=============

The plan was reviewed before design work by reading and arithmetic. Each row gives a failing case that was shown against the plan, its severity, the fix that the specification adopted, and the testbench run or flow step that covers it. Runs are those of the top-level testbench (``+test=NAME``). A later change to the architecture is listed the same way, below the first table.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At LANES = 2 a 3,168-RE FR2 symbol takes 6,336 cycles to filter but arrives in 3,168, so the latency of the next symbol grows by thousands of cycles. A 275-RB symbol followed by a 24-RB one does the same at LANES = 4.
     - serious
     - The last RE of a symbol is held until the lanes will have finished the earlier symbols when its set is ready (CHEST specification, Input pacing).
     - ``workload`` (latency figure), ``stalls`` (long symbol then short), latency assertion in every run; LANES = 2 run outside sign-off
   * - R2
     - One window bank per lane is reloaded at every segment start: 8 or more cycles lost a symbol, and 1-RB REG bundles run at 0.8 RE a cycle.
     - serious
     - Two window banks a lane; the idle one is preloaded in spare broadcast cycles and becomes active on the segment's first RE.
     - ``workload`` (throughput goal), ``segments`` (1-RB bundles at full rate)
   * - R3
     - 40-bit sums wrap: lag 0 reaches 2^33 a pilot over four antennas, 792 pilots reach 2^42.6.
     - serious
     - 44-bit sums, still one adder in the one-cycle loop.
     - ``fullscale`` (full-scale pilots over 275 RBs)
   * - R4
     - Lag products straddle segment edges and bitmap gaps, so a flat channel with 1-RB bundles reads a correlation of 0.67 and gets a long-delay set.
     - serious
     - Pairs only inside a segment, counted per lag; thresholds scaled by the counts.
     - ``segments`` (flat channel with REG bundles and with a bitmap gap)
   * - R5
     - Gated units are never reset, because the gate enables load "closed" during reset.
     - serious
     - The synchronized reset is ORed into every gate enable; enable flops reset open; synchronizers and wake-up logic run on the ungated clock.
     - four-state reset simulation; gate-level runs from random starts; ``idle``
   * - R6
     - presetn or a disable in mid-occasion changes the configuration that the clk side still reads, cutting a CORESET short.
     - serious
     - presetn clears only the enables and the APB state; enables apply at occasion starts; running contexts finish.
     - ``apb`` (presetn alone and a disable in mid-occasion); crossing check
   * - R7
     - Coefficient writes collide with lanes still filtering, since single-port macros are read every cycle.
     - serious
     - Table writes only while the datapath is idle, otherwise ``apb_pslverr`` and no effect.
     - ``apb`` (table write in mid-symbol)
   * - R8
     - Handshakes stay live for up to four edges after ``rst_n`` falls.
     - serious
     - ``re_ready``, ``est_valid`` and ``cov_valid`` are ANDed with the inverted synchronized reset (a flop).
     - ``resets`` (assertion that no port transfers in reset; access in the first cycle after each reset)
   * - R9
     - The south macro row needs 264.6 um of a 264 um core.
     - serious
     - Columns face each other in pairs sharing one channel: 248.6 um.
     - placed floorplan and the floorplan check in CI
   * - R10
     - The 47 um covariance macro and 28 um FIFO macros do not fit a 30 um north band.
     - serious
     - Sixteen macros on the south edge, the covariance and FIFO macros in the middle band.
     - placed floorplan and the floorplan check in CI
   * - R11
     - A cell limit of 160,000 lets the size check pass up to 240,000 cells, above what sign-off fits on the machine.
     - serious
     - The flow fails a synthesized netlist over 110,000 cells; LANES goes down at that point.
     - synthesis record in runs/ and the flow's cell-count guard
   * - R12
     - The throughput figure over the whole run includes pipeline fill and cannot reach 1,000 per kcycle.
     - minor
     - Counted from the first estimate to the last.
     - ``workload`` (throughput goal)
   * - R13
     - Three overlapping full-band CORESETs need 2,475 pilot words a symbol against 1,024 a half.
     - minor
     - CORESETs of one carrier never share an RB in a symbol; the later context is refused with a flag.
     - ``segments`` (overlapping context refused, REFUSED read and cleared)
   * - R14
     - The FIFO macros hold only 128 data bits; 22 sideband bits a word were not counted.
     - minor
     - Sideband regenerated from a queue of segment descriptors.
     - sideband compared in every run
   * - R15
     - At LANES = 5 two REs complete in one cycle of four.
     - minor
     - A skid word would be needed. The RTL supports LANES = 2 and 4 only, so LANES = 5 is not built.
     - not applicable at LANES = 4
   * - R16
     - With one tracker accumulator, filtering CORESETs one after another lets the next symbol overwrite unread pilots at LANES = 2.
     - minor
     - Filtering in ascending RE order; one tracker accumulator for each of the symbol's CORESETs.
     - ``segments`` (three CORESETs in one symbol)
   * - R17
     - Arithmetic slips in the plan's latency sum and port counts.
     - minor
     - Corrected: 20 cycles, 155 RE input ports, 83 APB ports.
     - pin-order view; latency derivation in CHEST specification

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The DMRS sequence of TS 38.211 section 7.4.1.3.2 counts from common RB 0, but the plan jumped ahead only to the CORESET's first RB counted from the carrier's RB 0. With RB 0 at common RB 24 every pilot is descrambled with the wrong bits, and a model written from the plan agrees.
     - serious
     - Each carrier has an offset from common RB 0, and each context a sequence origin (common RB 0, or its own lowest RB as for CORESET 0). Both enter the Gold start state. The model's test checks the sequence against values derived by brute force from the definition.
     - ``apb`` (origin 1 at a nonzero RB, nonzero carrier offset), ``workload`` (offsets); model self-test
   * - S2
     - A busy bit that reaches pclk late lets a field write through after an occasion has started, while the sequencer reads the field unsynchronized.
     - serious
     - Configuration now stands in the clk domain. Every access to it crosses by the request and acknowledge handshake, and the clk side checks the write rules against its own state when the write arrives. This changes the plan, which kept the fields in the pclk domain as held data.
     - ``apb`` (writes to enabled and busy contexts refused)
   * - S3
     - After a 64-cycle output stall the FIFO keeps a backlog, and the next symbol's first estimate leaves about 84 cycles after its last RE although the output is ready.
     - serious
     - The pacing rule also counts the estimate words not yet transferred, so the last RE waits until the backlog can drain in time.
     - ``stalls`` (latency assertion after a long output stall)
   * - S4
     - Nothing defined the behaviour when ``cov_ready`` stays low: a matrix could be lost or mixed with the next occasion.
     - serious
     - Finished matrices stay in the state memory with a pending flag; the last RE of a symbol that would finish the context's next occasion is held until the matrix has left.
     - ``covblock``
   * - S5
     - Idle was measured without RE traffic, although an idle slot can carry the REs of four carriers, and the front end's data registers would switch throughout.
     - minor
     - Symbols that match no CORESET clock only the handshake and symbol tracking; idle power is measured with four carriers' REs arriving and no occasion.
     - ``idle`` (power activity)

Clock gating review
-------------------

The clock gating change (CHEST specification, Clock gating) is an RTL change after the freeze. Its reason is the one-carrier ratio of the fifo-1 power run, 54.1% of full load against a bound of 40%, with the clock tree at 98% and the registers at 63% of their full-load power, because every root gate stayed open for the whole symbol while an RE comes every 16 cycles (runs/power-scenarios.rst). The change was reviewed on its own, by working cases through the specification.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - reason
     - covered by
   * - Each root enable is the unit's own work of the cycle OR the load condition of its next input, one cycle ahead, instead of a flag held for the whole symbol. The tracker's enable is unchanged.
     - At one carrier the root gates of the front end, first pass, window, lanes and output stage are open in 6 to 13% of the cycles instead of 93 to 99% (simulator). The expected one-carrier power is about 12.1 mW, 28% of full load.
     - every run, with the same cycle counts, latencies and estimates as before; the power runs on a new layout are not yet made
   * - New second-level gates on the stage valids of the first pass, window, lanes and output stage.
     - Registers of a stage that only carry data are clocked only with their valid, also at full load. Synthesis gives 100,318 cells, against 101,527 for the frozen netlist.
     - every run (estimates compared)
   * - Each unit asserts that every event it consumes comes after a cycle with its root enable high.
     - A missing enable term shows up at its first event rather than as a wrong estimate many cycles later, or not at all.
     - compiled in every run; removing any one arrival term, or the first pass's pick term, made the assertion fail in ``one_carrier`` or ``empty``

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The last RE (subcarrier 11) opens no front end edge, so ``pilots_end`` comes a cycle late, which takes the first estimate to 25 cycles after an ``est_ready`` stall at LANES = 2, or never comes if ``closing`` is decoded from the input register.
     - serious
     - None in the RTL. ``closing`` is set when the last pilot (subcarrier 9 of the last RB) leaves the queue, which follows a pilot handshake, so it keeps its cycle. The specification now says so, and ``closing`` is among the events of the front end's gate assertion.
     - latency check of every run (``selection`` 24 and ``stalls`` 23, as before the change); front end gate assertion
   * - G2
     - Pilot writes reach a shut pilot buffer, because the specification put the macro clock pins on the units' gated clocks, so pilots are lost at one carrier.
     - serious
     - None in the RTL, where every macro and its wrapper are on the ungated clock. The specification now says so in Clocks, resets and test, and the clock tree text is corrected.
     - ``one_carrier`` (pilot buffer gate open in 2.9% of the cycles, every estimate matches)
   * - G3
     - Coefficient writes come only while every lane's gate is shut, so the tables keep their power-up contents.
     - serious
     - None in the RTL, for the same reason as G2, and the specification says so.
     - every run, which loads the coefficient table over APB with every lane shut before its first symbol
   * - G4
     - The input data gate is listed under the front end's root gate, which would lose the data of every pilot RE, and the example has the gate reopened by the RE before a pilot.
     - minor
     - The input data gate is a first-level gate on the ungated clock, as in the RTL. Text and example corrected.
     - ``one_carrier`` (front end gate open in 5.9% of the cycles, every estimate matches)
   * - G5
     - If the pilot wrapper's read flags sat behind the pilot buffer's gate, a read word would not return to zero and would be ORed into the next broadcast.
     - minor
     - None in the RTL, where the flags are in the wrapper on the ungated clock. Stated in the specification.
     - every run (broadcast words checked through the estimates)
   * - G6
     - The specification gave no estimate of what the change leaves: the sequencer and the tree above the gate copies keep switching, so neither bound follows from the text.
     - minor
     - Expected power added, from the fifo-1 breakdown and the simulated duties: about 12.1 mW at one carrier (28%), with a floor of about 3.3 mW of tree above the outermost gates and 0.63 mW of sequencer registers. The gate copies stay, because the enables meet setup only with them, and the sequencer stays ungated, because the estimate meets the bound with 12 points to spare.
     - the power runs on a new layout (not yet made)
   * - G7
     - The front end's edge count at a symbol's start holds only for an unmatched symbol. A matched one opens about 9 edges.
     - minor
     - Corrected to about 9 for a matched symbol and 6 for an unmatched one.
     - none (text only)

Changes since the reviews
-------------------------

These changes to the architecture came from implementation and have not yet had a review of their own. Each is covered by the runs named.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - reason
     - covered by
   * - Configuration registers stand in the clk domain and every access crosses by the handshake.
     - Closes the stale busy window of S2 at its cause.
     - ``apb``, ``resets``
   * - The first pass serves a pilot every three cycles with a four-entry queue, instead of one a cycle.
     - The full-rate product array alone was about 65,000 cells. Pilots arrive one in four cycles apart from a burst of four at a symbol's start.
     - every run (sets compared through the estimates), ``fullscale``
   * - An enabled context starts its next occasion while the previous occasion's matrix is still being computed.
     - Otherwise occasions in back-to-back symbols or slots were missed. Pacing holds the last RE of the new occasion's first symbol until the earlier matrix has been computed, and of its last symbol until that matrix has left, so neither the running sums nor the matrix are overwritten (M1 below).
     - ``apb``, ``resets``, ``covblock``, ``overlap``
   * - The tracker writes each symbol's sums back in order at the symbol's end, with no forwarding.
     - In-order write-back means no read can overtake a write of the same context.
     - ``workload``, ``segments``
   * - The RTL supports LANES = 2 and 4 only, and the block is built with LANES = 2 (15 macros, half an RE a cycle).
     - Lanes 3 and 5 need per-lane window state and a skid word (R15). Four lanes cannot come under the flow's 110,000-cell limit (runs/synthesis-trial.rst).
     - every run at LANES = 2; all twelve runs also pass at LANES = 4 from cases written for it
   * - The pacing bound counts the symbol's own first RE: earlier unissued REs and that RE fit in 13 lane cycles.
     - At LANES = 2 the FIFO route after an output stall made a latency of 25 (runs/first-pass-shrink.rst).
     - ``stalls``, ``apb``, latency checked in every run
   * - The tracker keeps four accumulator rings, chosen by a base that steps each symbol, instead of two sets of three slots, and relies on symbol spacing rather than an interlock.
     - The two sets and their selects were most of the tracker's cells and its worst path (runs/tracker-shrink.rst). The spacing leaves 5 cycles at LANES = 4 and 16 at LANES = 2.
     - assertions in the tracker, compiled in every run; no run sits at the 5-cycle margin
   * - The front end reads the sequencer's match in place instead of keeping its own copy.
     - Saves 265 registers. The match changes four cycles into the next symbol, after the previous symbol's pilots have left the queue; this rests on that timing and is not proved. A match that is ready only after the next symbol has started is never shown to the front end (M2 below).
     - every run, ``short_symbol``
   * - Covariance matrices leave in the order their occasions finish (symbol order, then ascending context within a symbol).
     - Context order among pending matrices depended on ``cov_ready`` and the divider's timing and could not be predicted from the streams.
     - ``covblock``: in its second phase the matrices of context 4 and of the lower context 2 from the next symbol are pending together, and they leave as 7, 4, 2, 6
   * - A symbol whose contexts hold no RB below N_RB ends its occasions with n = 0.
     - Such a context never got its matrix and stayed busy.
     - ``empty``

Changes after the RTL freeze
----------------------------

These changes keep the function of the frozen RTL. Every run gives the same estimates and matrices before and after them.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - reason
     - covered by
   * - Each array that an index can pass is read through a copy padded with zeros to the index's full range: the context tables, enables and busy bits under a 4-bit context number (``chest_seq_regs``, ``chest_seq_pairs``, ``chest_seq_match``, ``chest_trk_state``), the 46-bit group map under the 6-bit group counter (``chest_fe``) and the three slots under a 2-bit slot number (``chest_win``, ``chest_win_walk``).
     - Past the end, simulation gives x and the netlist any value, so the equivalence proof had to accept any netlist value where the RTL had x. The padded entries are reached only where the old read was masked or unused.
     - equivalence proof of the synthesized netlist with the reference's x free (runs/bounds.rst); every run
   * - Every assertion waits until its module's synchronized reset has been high on three edges in a row.
     - From a random start state the assertions fired at the first clk edge, while the reset guard still read a random 0. A single high edge is not enough, because the synchronizer's own start value can give one before the real reset arrives.
     - every run; RTL runs from random start states (runs/bounds.rst)

Mends at the ports
------------------

Three rules of CHEST interface failed at the ports of release 1.0, each shown by an input sequence within (or, for M2, at the edge of) the specification, and a fourth (M5) at the ports of release 1.1, with symbols outside the specification that still may not disturb the legal ones around them. The mends change the RTL and were reviewed by working cases through the changed RTL and documents, with runs of their own and further cases at LANES = 2 and 4. The runs named are cases of the testbench. ``short_symbol``, ``overlap``, ``response`` and ``wrong_size`` are played after ``empty`` in its run, because the sign-off command takes twelve runs at most.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Three contexts of two symbols end their occasions in one symbol and start the next ones in the next symbol that arrives. The finishes run one context at a time, about 360 cycles each, and the first write-back of a next occasion, which writes the running sums without reading them, reaches a context whose finish has not read them yet. Its matrix is wrong.
     - serious
     - The last RE of the first symbol of a context's next occasion is held at ``re_ready`` until the previous occasion's matrix has been computed (runs/occasion-overlap.rst).
     - ``overlap``; assertions in the sequencer's queue and the tracker's state unit
   * - M2
     - A symbol of one to four REs, outside the specification, ends before its own match is ready. It was counted with the previous symbol's word count, and the input hung for good after the next matched symbol, or the front end took the next symbol's pilots on the wrong match.
     - serious
     - A symbol whose last RE comes at most three cycles after its first is unmatched. Its match changes no context, the front end never sees it, and the pacing counts a symbol's words only once its own count is ready (runs/short-symbol.rst).
     - ``short_symbol``; assertions in the front end and the queue
   * - M3
     - ``rst_n`` falls during a read of a clk register so that the core reset reloads the response word near the ``pclk`` edge that takes it. Each of its 33 flops can take the old or the new value, so a read can end with ``apb_pslverr`` low and some data bits cleared.
     - serious
     - The response register has no reset and loads only when a request is performed, so an access whose acknowledge reaches ``pclk`` first completes with the word read and any other is aborted with ``apb_pslverr`` (runs/apb-reset-response.rst). The crossing reasons of the sign-off configuration state this.
     - ``response``, ``resets``; an assertion at the top level that the word holds from the acknowledge until the access ends
   * - M4
     - The specification said that the synchronized reset is ORed into every gate enable but the response register's. Fifteen more gates, in front of data registers without a reset, have no reset term.
     - minor
     - The sentence now names the gates by the registers behind them.
     - CHEST specification, Clocks, resets and test
   * - M5
     - A symbol that a context covers and whose RE count differs from 12 x N_RB (five REs at full rate, a few REs with gaps, too many REs, or no ``re_last``) is matched at step 4 and gets a pilot stream that ends about five cycles after the previous one. The first pass restarts its set selection, the descriptor queue pairs every later descriptor with the next symbol's sets, the pacing never holds the short symbol's last position, so the next symbol writes the pilot-buffer half still being filtered, and without ``re_last`` the symbol never enters the pacing counts. Legal symbols around it come out wrong, late or never.
     - serious
     - The input stage ends a symbol at its 12 x N_RB-th position and drops later REs. A matched symbol that ends sooner is completed with positions that carry no RE while ``re_ready`` is low, and a first RE that ended it waits in a sideband register (runs/wrong-size-symbol.rst). A review of the first version found three faults, mended before layout: the start assertion fired on a ``re_first`` within three cycles, a symbol whose first RE had waited measured its three cycles from the replay, and a carrier with N_RB = 0 was completed to 4,096 positions.
     - ``wrong_size``; an assertion in the input stage that a symbol starts only when the one before is whole or unmatched, and one in the queue that a matched symbol is whole only with its count in place

Surviving mutants
-----------------

Six mutants of the draw of release 1.2 survived the benches (``make signoff`` of the release, runs/make-signoff-8.rst), the five of release 1.1 (111 is now 110) and number 99. None changes what the ports show in the design as built (LANES = 2), so no test can catch it, and the reason is given below. Four of them survived release 1.0's draw too, under the numbers given in parentheses, and were then applied by hand to a copy of the RTL, where all twelve runs of that release passed with them. Where a reason rests on a timing margin, the margin was measured over all runs with a probe in a copy of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - number
     - mutant
     - why no run can fail
   * - 5 (4), all
     - ``chest_win.sv:465``: ``busy`` stuck at 0 in ``!busy``, so ``filter_idle`` stays high
     - ``filter_idle`` is read only in ``datapath_idle`` (STATUS[16] and the COEF_DATA3 rule), which also needs every context idle. The window works only for running contexts, and a running context stays busy until the tracker has computed its matrix, well after the window's last item. No run had the window busy while every other term of ``datapath_idle`` was idle.
   * - 22 (22), all
     - ``chest_ram_64x256.sv:28``: ``~write`` stuck at 1, so the output register also loads after a write
     - The macro returns the old word on a write, and the register then loads it two cycles later. Every reader of the state data (write-back, finish, covariance output) takes it only in the cycle in which its read tag returns, two cycles after its own read, and the register holds the word of that read in exactly that cycle.
   * - 93 (94), control
     - ``chest_acorr_select.sv:62``: ``step <= 4'd5`` inverted in ``reading``
     - The mutant applies the next symbol's clear at once up to step 5 and defers one that comes in steps 6 to 9. The next symbol's ``pilots_start`` comes at step 5 at the earliest, because the last pilot lies two REs before the last RE and the match takes a fixed time (measured: 5 at the earliest), and step 5 is the last cycle that reads the sums. A deferred clear lands at most four cycles after ``pilots_start``, while the first pilot of that symbol waits for its Gold seeds, seven cycles or more after it.
   * - 98 (99), control
     - ``chest_win.sv:185``: the preload in the last fetch stage left out of ``preload_in_flight``
     - At LANES = 2 a segment of R RBs lasts 24R cycles, while the next segment's preload needs at most five reads, and the first segment of a symbol waits for its sets, which come after every pilot of the symbol has been written. The preload is therefore always through the fetch stages before the switch is due (measured: in no switch of any run would the mutant have switched a cycle earlier). At LANES = 4 this argument does not hold, and the mutant also passed all twelve runs written for four lanes, so no run shows what the term guards there.
   * - 110 (111 in release 1.1), control
     - ``chest_seq_queue.sv:109``: ``fill`` of descriptor entry 2 stuck at 0, so that entry never takes its set
     - Entry 2 takes a set only if the symbol at the head is still being filtered when the youngest symbol's first set arrives. The pacing rule takes the middle symbol's last RE only once at most 5 earlier words are unissued (13 LANES/4 - 1 at LANES = 2, two cycles each), so the head is popped within about 14 cycles of that RE. The youngest symbol's first set comes at least 20 cycles after it (9 REs to its last pilot, 3 in the front end, 7 in set selection). A probe in a copy of the RTL saw no set go to entry 2 in any of the twelve runs (149, 360 and 0 to entries 0, 1 and 2), with at least 287 cycles between the head's pop and the first set of a symbol in entry 2.
   * - 99, control
     - ``chest_seq_pairs.sv:255``: ``count_valid`` stuck at 1 in the second load of the order flag of contexts 10 and 11, so the flag reloads whenever stage 3 holds row 11
     - By reading the table pipeline: stage 3 latches row, lowest RB and counts on every table clock edge, so with ``count_valid`` low it holds row 11 only while the pipeline rests on the last pick, and the reload computes the flag from context 11's current groups and context 10's lowest RB from its last count. It differs from the flag in place only after context 11's groups or its carrier's N_RB have changed and before row 11's requested count has run. Both writes need context 11 (or every context) idle, and the register unit performs no access, an ENABLE write included, while the table is recomputed, so the flag is never read by a match in that window. This was not proved. The command's proof set it aside in release 1.1's run and left it a survivor, time-bounded, in this draw.

Closure after the first full pass
---------------------------------

These items came from the complete sign-off run of the frozen layout and the power runs. Each names the run that showed it and the run that decides it.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - At one carrier the standard-cell power was 54.1% of full load against 40%, because every root gate stayed open for the whole symbol.
     - serious
     - The clock gating change above, with its own review (G1 to G7).
     - runs/power-scenarios.rst before, runs/gated-layout.rst after
   * - Global routing left 51 tracks of overflow on 50 gcell edges over the west FIFO macro and south-east of the state macro, which the detailed router cleared.
     - minor
     - The FIFO macros' own grid keeps M6 straps at a wider pitch, a density screen and a free margin keep logic off the state macro's pin side, and placement aims its routability below the raw tracks (runs/overflow-hold.rst). The frozen netlist then routes globally with none. The gated netlist left one track over on each of two edges at the pin sides of the state macro and the west FIFO macro, over the router's reserve but not over the real tracks. The reserve is now a quarter of the tracks on M2 to M4, which hold the pins, and 15% on M5 to M7, and the gated netlist routes globally with none.
     - runs/overflow-hold.rst, runs/gated-layout.rst (int-4, int-7)
   * - Setup closed at +0.1 ps only after SLVT swaps, and hold buffers for the first pass's adder rows landed on setup-critical stems (28 to 41 ps each at the slow corner).
     - serious
     - Hold repair puts its buffers on branches that have setup slack and takes back buffers on late stems (runs/overflow-hold.rst). On the gated netlist the remaining miss (-13.2 ps) came from the row gate's copies, which clock the product registers ahead of the operand registers at the slow corner, so the end needs hold buffers at its input. The ECO now swaps thresholds one step and one cell at a time, taking back only the swap that breaks hold, which keeps the two hold buffers' swaps that the old all-or-nothing take-back lost: setup +5.4 ps with 29 swaps (int-6), +5.8 ps with 25 in the release layout. The cause in the clock tree stayed, so these ends closed only where the hold repair before the ECO landed well, and a trial with another change elsewhere left one 30.1 ps short. Since release 1.1 the rows share the product gate with their operands and setup is repaired at placement with 25 ps in hand: the ends close with no threshold swap, and their clocks meet within a few ps after the tree in each of three layouts of one netlist. Their shortest paths still keep little hold at the fast corner (-0.6 to +8.2 ps over the three layouts), because the full adders' sum arcs are negative there.
     - runs/gated-layout.rst (int-4, int-6, int-7), runs/make-signoff-4.rst, runs/first-pass-clock.rst
   * - With the root gate of the output stage closing between REs, the enable of the output data gate, which ``est_ready`` reaches through its 300 ps budget, missed the gate's setup by 7.3 ps.
     - serious
     - The clock pins of that gate and its copies got a buffer of their own after the tree, and after routing the clock ECO replaced that late clock with the plain gate cell (next row). Since release 1.1 the tree stage gives every gate behind an input port the plain cell at once, and no late clock is added.
     - runs/gated-layout.rst (int-3, int-4), runs/eco-clock.rst
   * - The late clock on the output data gate delays the ``est_*`` output registers by about 56 ps, so in the make signoff run of ``21780d2`` they reach their clock 62.7 ps after the mean port register arrival at the slow corner, against a port skew limit of 33.9 ps.
     - serious
     - A clock ECO on the routed database takes the late buffers out and gives the gate and its copy the plain ICG cell (41 ps of enable setup instead of 86), which is narrower and stays in place, so only its nets are routed again. Six scan ends out of the earlier registers get one hold buffer each. The same change made before placement (trial skew-1) moved the whole layout and left a first-pass product register 30.1 ps short, which the ECO avoids. In the make signoff run of ``d5ea823`` nothing failed under the port skew row any more, and the row was removed. The release 1.1 flow makes the same cell choice in the tree stage, so the ECO is gone.
     - runs/eco-clock.rst, runs/make-signoff-5.rst, runs/first-pass-clock.rst
   * - With the covered-symbol mend laid out, ``cov_ready`` into the covariance beat gate missed setup by 20.3 ps at sign-off and ``est_ready`` into the output data gate came to +8.1 ps. The builder had not copied the beat gate, whose one copy led its 256 registers by 190 ps, and the repair after the tree stopped on that path (-43 ps) before it reached a set-selection path that ended 15.5 ps short.
     - serious
     - ``est_ready`` and ``cov_ready`` no longer enter a gate enable. The two gates open for any word that may move, and the ready input selects at the registers whether they load or hold, which keeps every register's value cycle for cycle (runs/ready-gates.rst).
     - runs/ready-gates.rst, every bench run with back-pressure (``stalls``, ``covblock``)

Shared gate for the first pass's rows
-------------------------------------

The product registers of the first pass (the two rows of the antenna stage) moved from their own second-level gate onto the product gate, so that the compressor paths start and end on copies of one gate (runs/first-pass-clock.rst). One review had only the requirements and the changed specification. It worked through a pick held in a closed unit, a product added twice or lost, the last pilot of a symbol, the extra loads of the wider enable, scan shift and reset, the latency and the accumulation loop, and found all of them to hold. Its findings were about the text.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - The new text said that the rows take a value one edge after each load of the products. They load at the same edges, from the products of the previous passed edge, so a check written from that sentence fails at the first edge of the next pilot.
     - serious
     - Text corrected: the rows load with the products, and a row that a write pick uses was loaded one cycle after its products because the dot-stage pick opens that edge.
     - Assertion in ``chest_acorr_sum`` that a write pick sees the rows formed from the products of the cycle before; every bench run
   * - The shared gate gives both ends the same tree depth only if the builder treats its copies alike, and the text gave no measured figure.
     - minor
     - Measured after the tree: launch and capture clocks of the worst product paths within 0.1 ps at the slow corner and 0.8 ps at the fast corner.
     - runs/first-pass-clock.rst
   * - The wider enable passes one more edge for a lone pilot and is open every cycle at full load, which the expected power did not say.
     - minor
     - Stated in the specification. The power ratios are measured again on the layout.
     - make power of the release run
   * - The register read was said to be zero when no product is on the way, while the hazard text said that it keeps stale values.
     - minor
     - Text corrected: the read loads zero at every passed edge without a product on the way, because its select is decoded from the phase of that cycle.
     - Mutants and the bench's sums
   * - The text gave no order between the deferred clear of the sums and the next symbol's first register read.
     - minor
     - None needed in the RTL: a pilot is never taken while a clear is pending or the selection still reads, which the first pass asserts.
     - Assertion on ``pilot_valid`` in ``chest_acorr``; ``workload`` and ``occasions``
