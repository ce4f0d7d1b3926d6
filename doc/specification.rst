CHEST specification
===================

CHEST is the PDCCH DMRS channel estimator of the NR handset modem. The FFT hands it the REs of four receive antennas. The front end keeps the DMRS of each configured CORESET, descrambles them against the Gold sequence and forms least-squares (LS) pilots. A first pass over each carrier symbol accumulates the pilots' autocorrelation and picks one of 32 Wiener coefficient sets per CORESET. Filter lanes then smooth the pilots across each filter segment and produce an estimate for every RE. A tracker builds the 4x4 noise covariance from the pilot residuals and averages it across monitoring occasions. The block is implemented flat on ASAP7 at 1.475 GHz. The plan sized it at four lanes, about 80,000 cells and 19 SRAM macros. The first synthesis showed that four lanes cannot come under the flow's limit of 110,000 cells, so the block is built with two lanes and 15 SRAM macros, and takes half an RE a cycle (see Input pacing).

What is visible at the ports and registers, and the exact arithmetic, are given in CHEST interface. This page describes how the block is built.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - job
   * - APB slave
     - ``u_apb``
     - APB3 protocol in ``pclk``, ID and STATUS, the COEF_DATA holding registers, the request side of the register handshake
   * - crossings
     - ``u_cdc``
     - reset synchronizers of both domains, the request and acknowledge synchronizers, the status bit synchronizers
   * - sequencer
     - ``u_seq``
     - clk-side registers, Gold offset engine, occasion matching and context states, symbol descriptors, input pacing, unit clock enables
   * - front end
     - ``u_fe``
     - input register, RB and RE position, DMRS selection, Gold generators, descrambling
   * - first pass
     - ``u_acorr``
     - autocorrelation and noise sums for up to three CORESETs a symbol, set selection
   * - pilot buffer
     - ``u_pbuf``
     - eight 256x128 macros in two halves, one carrier symbol of LS pilots a half
   * - window
     - ``u_win``
     - walks the segments of a symbol, reads the pilots in ascending order, broadcasts one pilot word a cycle, issues the RE work items
   * - filter lanes
     - ``u_lane[LANES]``
     - an active window and a staging bank each, coefficient table copy in two 256x64 macros, one 8-tap output a cycle
   * - tracker
     - ``u_trk``
     - residual outer products, per-symbol sums, 64x256 state macro, occasion covariance and average, covariance output
   * - output stage
     - ``u_out``
     - gathers lane outputs into RE words, 64-deep FIFO in two 64x64 two-port macros with a bypass, sideband from a queue of segment descriptors, estimate output register

``LANES`` in ``chest_pkg`` sets the number of lanes (2 or 4). Work items are (RE, antenna) pairs in ascending RE order with the antenna as the minor index, dealt to the lanes in turn. At LANES = 4 lane l always serves antenna l, so four lanes finish one RE of every antenna each cycle. A lane keeps in its window banks only the antennas that it serves.

Data flow and pipeline
----------------------

A carrier symbol moves through three phases. While it arrives, the front end writes its pilots into one half of the pilot buffer and the first pass accumulates their products. When its last RE has been taken, the first pass selects a set for each of its CORESETs. Filtering then reads the pilots back in ascending order while the next symbol arrives into the other half.

The latency budget from the last RE at ``re_*`` to the first estimate at ``est_*`` is:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - input register, position and DMRS select, descramble, less the two REs by which the last pilot leads the last RE
     - 1
   * - first pass, from taking the last pilot to the set of slot 0 (last pilot in slot 0)
     - 9
   * - set index to the lanes, coefficient read and register
     - 3
   * - multiply, adder tree, round and saturate
     - 5
   * - lane to output wire stage, gather, output register (FIFO bypassed)
     - 3
   * - total
     - 21

This leaves 3 cycles of the 24 allowed, which is exactly the cost of the FIFO route (see Input pacing). The window for a symbol's first segment is loaded while the symbol still arrives, so it costs nothing after the last RE. The last pilot of a symbol lies on subcarrier 9 of its last RB, two REs before the last RE, so most of the front end's 3 cycles overlap the end of the symbol. The first pass's 9 cycles are detailed under First pass.

At LANES = 4 with back-to-back symbols the lanes finish symbol N about 9 cycles after the last RE of symbol N + 1 has arrived, exactly when the set of N + 1 is ready. The sustained rate therefore has no bubble, and the second window bank hides every segment start. Below LANES = 4 the input pacing holds the last RE of every symbol for many cycles, and the sets are ready long before the lanes need them.

Front end
~~~~~~~~~

The input register is always clocked for the handshake and sideband. Its data bits are enabled only on pilot subcarriers of symbols that the sequencer has matched, and on the first four REs of every symbol while the match is still being made. The rest of the front end is clocked only around a symbol's start and around each pilot (see Clock gating).

Position counters give the RB and subcarrier of each RE. Pilot subcarriers 1, 5 and 9 go into a four-entry pilot queue. The queue waits at the start of a symbol while the Gold generators are loaded (about 8 cycles) and then drains at one pilot a cycle, so it is empty again long before the end of the symbol and adds nothing to the latency.

The front end reads the match of the symbol in progress where the sequencer keeps it. The match changes when the next symbol has been matched, four cycles after that symbol's start, by which time every pilot of the symbol before has left the queue.

The input stage ends a symbol by position, at its 12 x N_RB-th RE, and drops any RE after it until the next ``re_first``. Symbols of the wrong size are outside the specification, but the units behind the front end count on whole symbols: the first pass needs the spacing between pilot-stream ends that 288 REs or more give, the pacing acts on a symbol's last position, and the pilot-buffer half of the next symbol is safe only once the pacing has held that position. So a symbol that ends sooner, by ``re_last`` or by the next ``re_first``, is completed. ``re_ready`` goes low, and the input stage steps through the missing positions at one a cycle, with no RE and the data register left as it is, once the match says that the symbol is matched. The last position is held by the pacing like a last RE. A ``re_first`` that ends a symbol early has been transferred already, so its sideband waits in a small register and is taken as the next symbol's first RE once the completion ends. The three cycles below are not counted from such a replayed first RE. An unmatched symbol is not completed, and neither is one on a carrier with N_RB = 0.

A symbol whose last RE is taken at most three cycles after its first (one to four REs at full rate) ends before its match is made. The sequencer takes it as unmatched: its match changes no context and holds no CORESET, and it does not reach the front end once a later symbol has started. A ``re_first`` within those three cycles starts the next symbol at once, and the earlier one is unmatched in the same way. Neither case is completed, so ``re_ready`` stays high. A symbol whose first RE waited in the register has no such cycles: it is matched as usual and completed however soon it ends, unless that first RE also carries ``re_last``, which ends it before its match. Every symbol start empties the pilot queue, which drops the RB 0 pilot that such a symbol can leave there.

Each of the three CORESET slots of a symbol has a Gold generator (x1 and x2, 31 bits each) that advances two bits per pilot from its start pilot. Its start state is x1(N0) and x2(N0). For origin 0, N0 = 1600 + 6 x offset at pilot 0, and for origin 1, N0 = 1600 at the CORESET's lowest RB. x1(N0) depends only on the carrier offset. x2 is linear in c_init: with r(z) = z^N0 mod (z^31 + z^3 + z^2 + z + 1), x2(N0 + q) = sum over i of r_i x2(i + q). The sequencer's Gold offset engine computes x1(N0) and r for each carrier when its CARRIER register is written, by stepping both registers 64 bits a cycle. At a symbol start the jump needs only c_init, 31 further steps of x2 and an AND-XOR array, pipelined over 3 cycles.

First pass
~~~~~~~~~~

The pilot stream from the front end carries a slot number (0 to 2) and a segment-start flag. Per slot the first pass keeps R0, R1, R2 and D in 44-bit registers and the counts n0, n1, n2 in 10 bits. A product engine of eight two-term dot products serves each pilot in three phases (lag 1, lag 2, then power and noise), so it takes a pilot every three cycles. A four-entry queue absorbs the burst of up to four pilots with which the front end's queue drains at a symbol's start. Pilots otherwise come at most one in four cycles, so the engine is idle when the last pilot of a symbol arrives, and that pilot starts its first phase in the cycle it arrives.

The multipliers are Booth recoded from flops loaded a phase ahead. A flop loaded with them tells whether the next phase multiplies the arriving pilot or the operand flops. The operand flops are cleared while the arriving pilot is selected, so the multiplicand select in front of the rows is an OR. The select flop and the OR are kept twice a component, one copy for each half of the digits, so that a multiplicand bit drives eight rows. Each dot leaves its result as four carry-save rows. The next stage compresses the four antennas, together with the register that the product goes to, into two rows, and the stage after that adds both rows and writes the sum back. A quantity and slot is updated at most every third cycle, because each phase produces one quantity, so the register can be read two stages ahead of its write, in the dot stage, into flops that load zero at every edge that the product gate passes without a product on the way. The Booth rows carry no sign, because the sign of every row is moved into one constant, so the dot rows are exact without extension. The constant enters the antenna stage at the full 44 bits, which keeps both rows exact modulo 2^44. Only one quantity is produced a cycle, so each of the two components has a single adder, shared by its nine registers through a one-hot select decoded beside the dots. The antenna stage is then a single compressor of 18 rows from flops (16 dot rows, the register read and the constant), six levels deep. The accumulation loop is the 44-bit adder alone, one cycle.

Set selection starts once the front end has ended the pilot stream and the last pilot has reached its third phase. One normalizer, three count products, four lag tests and two SNR test units serve the slots in turn, a slot entering every second cycle. Every test compares exact products, so the sets are those of the formula bit for bit. The two SNR tests search the sorted thresholds T3, the middle one first, then the largest after a pass or the smallest after a fail. The second test forms both candidates in parallel and the first result only picks between them, so no multiplier waits for it. The sorted thresholds, their bit lengths and Booth digits are registered, which is safe because the thresholds change only while every context is disabled. The sums of the last pilot's slot are the last to settle, so that slot is processed second, or third when it is slot 2. Slots are numbered in order of each CORESET's lowest RB, so slot 0 is always the first to be filtered, and its set is always the first to leave. The sets leave, in cycles after the last pilot is taken:

.. list-table::
   :header-rows: 1

   * - last pilot in
     - slot 0
     - slot 1
     - slot 2
   * - slot 1 or 2
     - 7
     - 9
     - 11
   * - slot 0
     - 9
     - 10
     - 11

A symbol with a single CORESET therefore has its set 9 cycles after its last pilot. The sums are cleared for the next symbol only after the selection has read them.

44 bits are needed because a 275-RB symbol has up to 825 pilots of up to 2^33 each over four antennas (2^42.7), and lags 1 and 2 are signed.

Window and lanes
~~~~~~~~~~~~~~~~

The window unit walks the RBs of the symbol in 6-RB groups and issues the REs of every segment. A run of groups that no CORESET holds is skipped in one step. For a segment it first preloads the staging bank of each lane with the segment's pilots 0 to 4 (window positions 3 to 7). The segment's first RE copies the staging bank into the lane's active window, with positions 0 to 2 zero, and frees the staging bank for the next segment. Every fourth RE the active window shifts by one pilot and takes the next pilot word, or zero past the segment's end. Preloads and shifts share the single broadcast word of each cycle. A segment of R RBs needs 3R broadcasts over 12R cycles at LANES = 4, so the preload of the next segment always finishes in time, even for 1-RB segments.

The last preload of a segment can reach a lane in the cycle of the copy, so the copy takes the staging bank as it stands after that cycle's broadcast. The first shift of a segment arrives at least four cycles after the copy, and the last shift of the previous segment at least four cycles before it. Broadcast words and work items carry a bank bit that alternates from segment to segment. A lane uses the item's bit only to find a segment's first RE, and the broadcast's bit only in its assertions.

Each lane reads one coefficient word every cycle from its two 256x64 macros at address 8 set + 4 edge + phase. The wrappers register the taps as they leave the macros, and the first stage of the multiply-add recodes them into radix-4 digits on its way into the digit selection. The eight products of a component and their sum form one carry-save tree of ten levels, registered after levels 3, 8 and 10:

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - register a component
   * - 1
     - recode, digit selection, levels 1 to 3
     - 363 bits
   * - 2
     - levels 4 to 8
     - 97 bits
   * - 3
     - levels 9 and 10
     - 63 bits
   * - 4
     - final add, rounding and saturation
     - 16 bits, inverted
   * - 5
     - carry to the lane latency of 7 cycles
     - 16 bits

The tap register in the wrapper is the register that the digits used to have, so the coefficient read still takes two cycles and the taps meet the window of their item as before. Recoding adds about one gate in front of the selection, and the selection with four levels already missed the clock once placed, so the first stage ends after level 3. The cycle that the last stage of the old lane spent only carrying the result now holds the cut after level 8. A plain 16x16 multiplier takes about 860 ps at the slow corner, so the products are never resolved on their own.

The rows of the tree are 16 bits and an inverted sign bit, and the sign debts of all 64 rows and the rounding term 2^13 are added as one constant (0x5_5558_2000 modulo 2^35). A lane keeps the window centre of a pilot RE in one of two registers, taken in turn, for the residual. A lane's pilot REs are at least four cycles apart, and every second one at least six, so an entry is free again before its next use.

The window preloads the first segment of a symbol that is still arriving, so a preload read can meet a pilot write on the same single-port macro. The write wins, the pilot buffer flags the read as missed beside its data, and the window repeats the preload from that pilot. A pilot is never read in the cycle in which it is written.

Tracker
~~~~~~~

At each pilot RE the lanes pass the LS pilot of the window centre along with the estimate, so the tracker forms the residual without a second pilot read. Pilot REs are at least 16 / LANES cycles apart (4 at LANES = 4, 8 at LANES = 2), so the tracker forms LANES of a residual's 16 real values a cycle, each a sum of two 16-bit products, in 16 / LANES beats. The beats follow the value order of the covariance output. Sizing the products to the residual rate keeps four multipliers at LANES = 2 instead of eight.

The per-symbol sums sit in four rings of 42-bit accumulators. A ring holds the 16 sums of one slot in 16 / LANES banks of LANES values. Each value beat takes the head bank, adds its values and puts the result in at the tail, so the ring turns once per residual and the next beat is always at the head. One adder serves all four rings, because only one residual at a time passes the products, and no wide select feeds the sums. Odd banks hold their values inverted, because the kit's flops have an inverted output only and a plain shift would need an inverter per bit.

Slot s of a symbol sums into ring b + s (mod 4), where the base b steps down by one with every symbol that ends. For example:

.. list-table::
   :header-rows: 1

   * - symbol
     - base
     - slot 0
     - slot 1
     - slot 2
   * - N
     - 0
     - ring 0
     - ring 1
     - ring 2
   * - N + 1
     - 3
     - ring 3
     - ring 0
     - ring 1
   * - N + 2
     - 2
     - ring 2
     - ring 3
     - ring 0

The next symbol's slot 0 thus takes the one ring that the symbol before leaves free, and its slot s + 1 the ring of the earlier slot s, which the write-back empties first. Symbols of one parity form a set whose residuals in flight are tracked together.

After a symbol, once its last residual has landed, each valid slot is added into the context's running sums in the state macro, strictly in order, slot 0 first. The write-back works in steps of two cycles, one beat word a step. It reads the running word, two cycles later adds the four sums at the ring's head, and writes the word back in the next cycle, while the ring turns past the beat with zeros put in. A slot takes 8 cycles and leaves its ring empty. On an occasion's first symbol the running word is not read and the sums are written alone. A later symbol's write-back of the same context therefore always reads the data that the earlier one wrote, and no read overtakes a write. The context's previous occasion may still be finishing when its next occasion starts, so the input pacing takes the last RE of the new occasion's first symbol only once that finish has read the sums and written the average (see Input pacing). An assertion in ``chest_trk_state`` checks every first write-back against the finish of its context. Reset turns every ring with zeros as well, so the rings are empty after a reset of at least 16 / LANES cycles.

The rings need no interlock, because the symbols are far enough apart. At LANES = 4 with symbols back to back, the last residual of a symbol comes 2 cycles before its last estimate, and the write-back has emptied the symbol's slot 0 ring 13 cycles after that estimate. The next symbol's slot 1 starts at least one RB (12 REs) into the symbol, so its first sum reaches the ring 18 cycles after the estimate at the earliest. At LANES = 2 the two figures are 16 and 32 cycles. A symbol of the same parity starts filling only after the whole symbol in between has arrived, which takes at least 12 x 24 input cycles. Assertions in ``chest_trk`` check both rules.

A symbol whose contexts hold no RB below N_RB has no segments and no residuals. The window unit drops it but still passes its slots to the tracker, marked blank. A blank symbol ends as soon as it is the oldest, takes no ring and leaves the base alone. Its write-back selects no ring, so it adds zero sums and a zero count, and the contexts that it ends are finished with n = 0.

After the occasion's last symbol a sequential divider forms the 16 values of C, about 20 cycles a value, so a finish takes about 360 cycles. It first compares ``|S| >> 16`` with n 2^cs, which catches every quotient that saturates, and then brings in one low bit of ``|S|`` a cycle, so the partial remainder is only 28 bits wide. The finish reads the old average word first and shifts it down by one value with each result, so the old value for the next division is always in its low 16 bits, and the new average is written with a pending flag. The covariance output clears each flag when beat 3 has been taken.

The finish and the output both follow a 16-entry order queue of context numbers. When a write-back starts, the contexts whose occasions its symbol ends enter the queue, lowest first, one a cycle. The finish takes the entry at its pointer once that context's last sums are written, and the output sends the matrix at its own pointer, so the matrices leave in symbol order and in context order within a symbol, as the interface requires. A context holds at most one entry, because the input pacing keeps its next occasion from ending before its matrix has left, so the queue never fills.

The state macro holds five words a context:

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 4k + b, b = 0 to 3
     - running sums of values 4b to 4b + 3 (44 bits each, value 4b + j in bits 44j + 43 to 44j)
   * - 4k, bits 187:176
     - count n of pilot REs (12 bits)
   * - 48 + k
     - average A, 16 values of 16 bits in beat order

Output stage
~~~~~~~~~~~~

The output stage gathers the lane outputs into RE words and pushes them into a 64-word FIFO built from two 64x64 two-port macros (bits 63:0 and 127:64). When the FIFO is empty and the output register is free, a word bypasses the FIFO. The sideband is not stored in the FIFO. A queue of eight segment descriptors (carrier, CORESET index, symbol, first RB, RB count, last flag) regenerates it at the output. The window stops issuing when the words in the FIFO and in flight would exceed 64.

Input pacing
~~~~~~~~~~~~

The sequencer takes the last RE of a matched symbol only when

* the REs of earlier symbols not yet issued to the lanes, together with the symbol's own first RE, need at most 13 cycles of lane time, that is at most 13 LANES/4 - 1 earlier REs, rounded down (12 at LANES = 4, 5 at LANES = 2), and
* those REs together with the estimate words of earlier symbols not yet transferred at ``est_*`` number at most 23, and
* the symbol does not start an occasion of a context whose previous matrix is still being computed, and
* the symbol does not finish an occasion of a context whose previous matrix is still being computed or has not left yet.

Both bounds follow from the pipeline. A symbol's first estimate leaves at the latest of 21 cycles after its last RE (see Data flow and pipeline), 12 cycles after its first RE has been issued, and one cycle after the words ahead of it. The first bound keeps that issue within 12 cycles of the last RE, and 23 words ahead keep the last term within 24 cycles. The second bound also covers a FIFO that filled while ``est_ready`` was low.

The 12 cycles from issue to transfer are those of the FIFO route. After a stall of ``est_ready`` a word that arrives while a FIFO read is still in flight must go through the FIFO too, so that it stays behind the word being read, and this costs 3 cycles over the bypass. At LANES = 2 words arrive every second cycle, so the output stays on the FIFO route for as long as words keep coming, even with ``est_ready`` high and the FIFO nearly empty. The symbol's first RE also takes 4/LANES lane cycles before it is issued, which is why the bound counts it. For example, at LANES = 2 with 6 earlier REs unissued, the first RE was issued 13 cycles after the last RE and its estimate left 25 cycles after it. With 5 the figures are 11 and 23.

The bounds are applied to the counts as they will stand in the next cycle, because at LANES = 4 back-to-back symbols of equal size arrive exactly at the 12-RE bound. ``est_ready`` arrives late from the port, so the outstanding count and the words-ahead compare are formed both with and without a transfer, and the transfer only selects between them at the flops.

A symbol's estimate words enter the counts when its last position is taken. The sequencer has its word count eight cycles after its first RE, and a matched symbol always runs to its 12 x N_RB-th position (see Front end), which comes later, so the counts never take the words of another symbol.

The occasion rules read two flags a context: one that is set when an occasion starts before the previous matrix has been computed and cleared once it has been, and the pending flag of the covariance output. A symbol that starts a context's next occasion waits for the first flag only, because the write-back of that symbol writes the running sums that the previous finish reads (see Tracker). A symbol that ends the next occasion waits for both, because its finish writes the average word that the output of the previous matrix reads.

Symbol descriptors
~~~~~~~~~~~~~~~~~~

The sequencer keeps a queue of three symbol descriptors: the symbol arriving, the symbol being filtered and one that is finishing. A descriptor holds the carrier, slot, symbol, N_RB, and for each of up to three slots the context, bitmap, bundle code, granularity, CORESET index, set and whether the symbol ends the context's occasion. Two halves of the pilot buffer suffice for three descriptors because the pacing rule leaves the oldest symbol at most 12 cycles of issue, by which time its last pilot has been read.

Memories
--------

.. list-table::
   :header-rows: 1

   * - group
     - macro
     - count
     - organization
     - enable
   * - pilot buffer
     - ``fakeram_256x128``
     - 8
     - 2 halves of 4; pilot j of a symbol in macro j mod 4 of its half at address j div 4
     - one write a pilot, reads while filtering
   * - coefficient tables
     - ``fakeram_256x64``
     - 2 a lane
     - taps 0 to 3 and 4 to 7 of one word
     - one read a work item, written over APB only when the datapath is idle
   * - covariance state
     - ``fakeram7_64x256``
     - 1
     - 5 words a context for 12 contexts
     - read and written at symbol ends
   * - output FIFO
     - ``fakeregfile_64x64``
     - 2
     - one 128-bit RE word, 64 deep
     - push and pop only

Every macro sits behind a wrapper with its own clock enable, which is high only in a cycle with a read or a write (the enable column above), and its read data is registered in the wrapper in the cycle after the read, because reads take 218 ps. Each wrapper register has a clock gate of its own, opened by a flag that the read sets. The coefficient wrapper holds its word until the next read. The pilot wrapper loads zero in the cycle after one without a read, with a copy of its read flag for each 32-bit quarter, so the flag's fan-out stays beside the macro. The pilot buffer's read word is then the OR of its eight registers, and it goes straight into the window unit's broadcast register. No select crosses the pilot row, and a pilot read still reaches the lanes three cycles after it is issued. When no macro was read the word is zero, which is the word that the window unit broadcasts past a segment's end. The kit ships no usable model for ``fakeram7_64x256`` or ``fakeregfile_64x64``, so the project has its own models with the LEF's pins (in ``macros/``). Macro timing has a typical view only, so figures that rest on it are estimates and carry a 10% derate. Macro write and clock enables are held off while ``scan_en`` is high.

Clocks, resets and test
-----------------------

``clk`` enters on the west edge. Each clk-domain unit except the sequencer has a root gate (``chest_root_gate``): an integrated clock gate behind the clock-gate wrapper and an enable flop beside it. The enable flop loads ``enable_next`` at the end of cycle n, and the registers behind the gate then take the edge that ends cycle n + 1. Its input is formed from flops, ports and short logic of the cycle before, so no late logic reaches a gate near the root. Register groups below a root gate have second-level gates, whose enable is formed in the cycle of the edge that it passes, mostly from the valid bit of the stage that feeds them. The gates' test enable is ``scan_en``. Each domain's synchronized reset is ORed into the enable of every gate in front of registers that have a reset, and the enable flops load the reset, so those registers see clock edges while in reset. Gates in front of data registers without a reset, the sequencer's response register among them, open on their own enable only. The reset and handshake synchronizers, the sequencer, the front end's handshake, sideband, position counters and input data gate, and every macro with the read flags and read register of its wrapper run on the ungated clock. A macro access therefore never waits for a root gate. This matters for pilot writes, which come while the pilot buffer's gate is shut, and for coefficient writes, which come only while every lane's gate is shut.

Resets are synchronous inside. The synchronizers are listed in CHEST interface (Resets). In test mode a synchronizer passes its port reset straight through. The port's share of that multiplexer is a kept net, the AND of ``test_mode`` and the port, so that synthesis cannot fold the port into the logic behind the reset, and case analysis makes it constant in functional mode. ``re_ready``, ``est_valid`` and ``cov_valid`` are ANDed with the inverse of the synchronized clk reset, which is a flop output.

Register accesses that need the clk domain use a four-phase request and acknowledge handshake. The request holds the address, the write data and the three COEF_DATA holding registers stable until the acknowledge returns. The lanes therefore write a coefficient word straight from the request, a cycle after the sequencer has accepted it. The acknowledge holds the read data and the error bit. Each side forces its request or acknowledge to idle while the other domain's synchronized reset is asserted. The response register that holds them has no reset. An acknowledge given just before ``rst_n`` can still complete the access until pclk's copy of the reset arrives, so the word must not change under the pclk edge that takes it.

Full scan has 16 chains: 14 on ``clk`` and 2 on ``pclk``, balanced after synthesis, and no chain mixes the two clocks. ASAP7's scan flops have only QN and no asynchronous reset, so the RTL uses no asynchronous reset and the chains invert. Flops are swapped to scan flops after the floorplan and stitched by location after global placement.

Clock gating
~~~~~~~~~~~~

The root gates follow the work of each unit, not the symbol. At one carrier an RE arrives every 16 cycles and a pilot every 64 cycles on average. Once a symbol's sets are chosen, the window, lanes and output stage filter it at half an RE a cycle, so they are busy for about one eighth of the time. A gate that stays open for the whole symbol clocks every register behind it 16 times for each RE.

Every root enable is the OR of two terms, formed in cycle n:

* work(n) is high when a register of the unit would take a new value at the end of cycle n, given the unit's state and inputs as they stand in cycle n;
* arrival(n) is high when an input of the unit will change at the end of cycle n. It is the load condition of the producer's register (the D input of ``pilot_valid``, for example) or the port handshake that fills the unit's input register.

This passes every edge that changes a register. Suppose that the registers would change at the end of cycle n + 1. If an input changed at the end of cycle n, arrival(n) was high. If the unit's state changed at the end of cycle n, then a register took a new value there and work(n) was high. Otherwise state and inputs in cycle n + 1 equal those of cycle n, so the registers would have changed at the end of cycle n as well, and work(n) was high. In each case ``enable_next`` was high in cycle n, so the edge that ends cycle n + 1 passes. The argument starts from reset, in which every gate is open. A valid bit that the unit counts as work while it is high needs an arrival term only for its rising change, because its fall happens at an edge that its own work term opens.

A data register that is read only together with a valid bit loaded at the same edge does not count as changing while that valid bit stays low. Examples are the fields of a work item, the segment descriptor beside ``segment_push`` and the dot-stage products beside their pick flags. Such a register keeps a stale value that nothing reads until the edge that sets its valid bit reloads it. The gate closes one cycle after the last cycle with work, which costs one extra edge per burst.

Root gates
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - unit
     - arrival (cycle n)
     - work (cycle n)
     - edges at one carrier
   * - front end
     - the handshake of a symbol's first RE, or of an RE on a pilot subcarrier (1, 5 or 9) of a symbol that is matched or not yet matched. The second is the enable of the input data gate, without the reset
     - a pilot in the input register to be pushed, the match not yet known (``!known``), ``match_seen``, ``symbol_start``, pilot queue not empty, seed pipeline busy, ``pilot_valid``, ``pilots_start``, ``closing``, ``pilots_end``
     - about 9 at the start of a matched symbol, 6 at an unmatched one, and 4 a pilot
   * - first pass
     - the front end's load conditions of ``pilot_valid``, ``pilots_start`` and ``pilots_end`` (``stream_next``: the pilot kept, the match seen as matched, ``closing``)
     - ``pilot_valid``, ``pilots_start``, ``pilots_end``, pilot FIFO not empty, phases 1 and 2, the pick flags of the dot and antenna stages, ``end_pending``, ``clear_pending``, selection running
     - 6 a pilot, 11 to 12 at a symbol's end
   * - pilot buffer
     - the window's load condition of ``pbuf_read`` (``fetch_next``, a shift or preload read issued)
     - ``pbuf_read``, a miss in either flag
     - 2 a read, 4 after a miss
   * - window
     - a change of the head or next descriptor (``desc_change`` from the sequencer: a descriptor allocated or popped, a set written, or a symbol's last RE taken while its sets are hidden), and ``pilot_valid``, ``pilots_start`` or ``pilots_end``, which change the written count at the end of the cycle
     - walker not at rest, segment taken, preload read, a ready segment that waits only for ``out_allow``, a blank symbol dropped, active segment, fetches, broadcast and item valids, ``desc_pop``, ``issue``, ``segment_push``, ``filter_start``
     - the filtering burst, and 2 to 3 a pilot written while a symbol arrives
   * - lanes
     - the window's load conditions of the broadcast and item valids (``lane_next``)
     - broadcast and item valids and their delays, the five multiply-add stage valids
     - the filtering burst
   * - output stage
     - the window's load condition of the item valid (``item_next``), which covers ``issue`` and ``segment_push``
     - REs issued and not yet transferred (``outstanding``), ``issue``, ``segment_push``
     - the filtering burst and the FIFO drain
   * - tracker
     - ``filter_start``, caught on the free clock until the unit takes it (unchanged)
     - symbols started and not ended, residuals in flight, write-back, finish and output busy, ``occasion_done`` (unchanged)
     - the filtering burst and the write-back

For example, take a pilot on subcarrier 5 at one carrier, whose RE is transferred at ``re_*`` in cycle n. The front end's arrival term opens the edge that ends cycle n + 1, which pushes the pilot into the queue. In cycle n + 2 the queue is not empty, the pilot is popped and descrambled, and ``stream_next`` is high. In cycle n + 3 ``pilot_valid`` is high and the written count moves at its end. The front end's gate passes the edges that end cycles n + 1 to n + 4 and then stays shut until the next pilot RE, about 64 cycles later, whose handshake opens it again. The first pass takes the pilot into phase 0 in cycle n + 3, runs phases 1 and 2 in n + 4 and n + 5, and writes the three sums at the ends of n + 5, n + 6 and n + 7. Its gate passes the edges that end cycles n + 3 to n + 8. The window sees the new written count in n + 4, so its gate passes the edge that ends n + 4, and more if the pilot lets a preload go.

Hazards
^^^^^^^

First-pass accumulators. The accumulation loop is the 44-bit adder alone, and the register of each quantity is read two stages ahead into flops beside the dots. A product is therefore in flight for three edges: the dot-stage edge loads the products, the register read and the dot-stage pick, the antenna-stage edge loads the two rows and the write pick, and the write edge adds them into the bank. Both pick flags are work until they are zero again, so the gate never closes on a pick that is set. A pick held in a closed unit would meet the next open edge and add the same product a second time. The products, the register read and the rows keep stale values behind the product gate while the picks are zero, and take values that no pick reads at edges that the gate passes for other work. Both are safe because a bank is written only with its pick.

Set selection. While idle, the selection alternates its one magnitude adder between lag 1 and lag 2 of the first slot, and step 1 needs both magnitudes from the two edges before it, which end the start cycle s and cycle s - 1. A start needs ``end_pending``, which ``pilots_end`` sets one edge later. If ``pilots_end`` is high in cycle s - 1, then ``closing`` was high in s - 2 and its arrival term opened the edge that ends s - 1, while ``pilots_end`` is work in s - 1. If ``end_pending`` was set earlier, it is work in s - 2 and s - 1. Both edges pass in every case, and the alternation flop toggles at each of them, so step 1 sees the same magnitudes as in a free-running unit. The slot that the alternation reads follows ``late_slot``, which changes only when a pilot is taken, and at least four open edges follow every take.

Sorted thresholds. The sorted SNR thresholds, their bit lengths and the digits of the largest are registered two stages deep on the first pass's clock, and are read from step 1 on. The thresholds change only while every context is disabled, so the first selection after a change belongs to a symbol matched later. Its ``pilots_start`` edge and the two edges before its step 1 give at least three open edges after the change.

Front end. ``closing``, which starts ``pilots_end``, is set when the symbol's last pilot (subcarrier 9 of its last RB) leaves the pilot queue, not by the handshake of the last RE. That pilot's handshake is an arrival term and the queue is work until it has left, so ``closing`` and ``pilots_end`` come in the same cycles as when free-running, even while the pacing holds the last RE. The front end reads the sequencer's match in place. The next symbol's match comes four cycles after that symbol's first RE, while ``known`` is low, so the gate is open when ``match_valid`` is high and in the cycle after. The first RE's handshake is an arrival term, so a symbol that starts while the previous one is still running (an abort) is seen in its ``symbol_start`` cycle. A pilot of RB 0 that arrives before the match is pushed while ``known`` is low.

Latency and throughput. Each arrival term is the load condition of the register that carries the event, so every gate is open in the cycle in which its event first becomes visible, and no stage waits for its clock. Only edges that change no register are removed, so every unit behaves cycle for cycle as when free-running. The 24-cycle latency, the throughput and the estimates are unchanged.

Ports. ``est_ready`` and ``cov_ready`` arrive late and cannot be known a cycle ahead. They matter only while a word waits at ``est_*`` or ``cov_*``. A waiting estimate word is an outstanding RE, which is work of the output stage, and a waiting covariance beat is output work of the tracker. Below the root gates neither enters a gate enable. The gate of the estimate register and its sideband opens for every word that may enter, and the one of the covariance beat registers while a matrix is being sent, and the ready input selects at the registers whether they load or hold. Each gate leads its registers by the tree between them, which would leave a port-driven enable too little of the cycle after the 300 ps input budget. ``re_valid`` reaches the front end's enable flop through the handshake in the same way as it already reaches the input data gate.

Tracker. The tracker's gate already follows the filtering. It opens with ``filter_start`` and closes after the last residual's write-back and the covariance output. Within a burst at LANES = 2 a residual comes every 8 cycles and takes 8 beats, so the products work throughout, and a finer enable would save nothing.

Reset. The enable flops are on the free clock and are not reset. They load ``enable_next | reset``, so a root gate is open from the second reset cycle to the first cycle after the reset, the first cycle in which a work or arrival term can appear. Second-level enables include the reset as well. The minimum reset length (CHEST interface, Resets) covers many more clk cycles than these two.

Scan. Every gate has ``scan_en`` as its test enable, so all gates are open while the chains shift, and the enable flops are ordinary flops of the chains. The capture cycle uses the functional enables.

Each unit asserts that no event meets a closed gate: in every cycle in which an input event that it consumes is visible (a pilot in the input register or the queue, ``pilot_valid``, ``pilots_start``, ``pilots_end``, ``pbuf_read``, a broadcast or item valid, ``issue``, ``segment_push``), its root enable flop must be high.

Second-level gates
^^^^^^^^^^^^^^^^^^

The new second-level gates take the valid bit of the stage that feeds each register group. Valid bits stay on the root clock, so they still fall at the next open edge.

.. list-table::
   :header-rows: 1

   * - unit
     - gate
     - registers
     - enable, in the cycle of the edge
   * - first pass
     - ``u_product_gate``
     - dot-stage products, the register read and the two rows of the antenna stage
     - pilot taken, phase 1 or phase 2, or a dot-stage pick set
   * - window
     - ``u_broadcast_gate``
     - broadcast word, bank, preload flag and position
     - the last fetch stage valid
   * - lane
     - ``u_broadcast_gate``
     - delayed broadcast word, without its valid
     - ``lane_pilot.valid``
   * - lane
     - ``u_item_gate``, two
     - both item delay stages, without their valids
     - the valid of the stage before
   * - output stage
     - ``u_gather_gate``, one a step
     - gathered estimate and pilot words of the step
     - lane 0 result valid on that step
   * - output stage
     - ``u_skid_gate``, one a word
     - skid word
     - a word arriving with the write pointer on it
   * - output stage
     - ``u_segment_gate``, one an entry
     - segment queue entry
     - ``segment_push`` with the write pointer on it

The dot-stage products and the rows that the antenna stage forms from them share one gate, so that the compressor paths between them start and end on copies of the same gate, with the same depth of clock tree behind each copy. With a gate of their own the rows came out up to 80 ps ahead of their operands at the slow corner and behind them at the fast corner (runs/first-pass-clock.rst). The rows load at the same edges as the products, from the products that the previous passed edge loaded. A row that a write pick uses is always loaded one cycle after its products, because the dot-stage pick opens that edge, and the bank takes it at the next edge, at which the rows can reload at the earliest. The shared gate also passes edges with a pick set and no pilot or phase, and edges with a pilot or phase and no pick. The values that these load are followed by a zero pick, so no bank takes them. For a lone pilot taken in cycle n the gate passes the edges that end n to n + 3, one more than the product gate alone passed before. At full load, with a pilot every fourth cycle, it is open in every cycle, so the gate saves clock power only at one carrier and when idle.

The front end's input data gate is a first-level gate on the ungated clock, beside the root gate, and is unchanged. The other second-level gates are unchanged too: the front end's queue entries, Gold generators and pilot register, the first pass's FIFO entries, operands, digits, banks and selection registers, the lanes' staging and active banks, window and multiply-add stages, the estimate register, and the tracker's rings, products and state registers. The macro wrappers' read registers keep their own gates on the free clock, opened by the read flag.

Expected power
^^^^^^^^^^^^^^

The change can only remove the clock power of the root gates' subtrees: their gates, clock buffers and register clock pins. The per-unit breakdown of the fifo-1 power run gives each subtree at one carrier, and the simulator gives each root gate's duty (the share of cycles with the enable flop high, counted from the first RE) before and after the change. Scaling each subtree by the ratio of its duties gives the estimate below. The logic, the registers' data switching, the sequencer and the tree above the outermost gates stay as they are.

.. list-table::
   :header-rows: 1

   * - root gate
     - subtree at one carrier (mW)
     - duty before
     - duty after
     - expected (mW)
   * - front end
     - 1.03
     - 0.934
     - 0.059
     - 0.07
   * - first pass
     - 5.43
     - 0.934
     - 0.088
     - 0.51
   * - window
     - 1.45
     - 0.993
     - 0.131
     - 0.19
   * - lane 0
     - 1.38
     - 0.993
     - 0.117
     - 0.16
   * - lane 1
     - 1.08
     - 0.993
     - 0.117
     - 0.13
   * - output stage
     - 2.16
     - 0.993
     - 0.117
     - 0.25
   * - tracker
     - 0.57
     - 0.120
     - 0.120
     - 0.57

The pilot buffer's subtree holds two flops and is left out. The subtrees drop by 11.2 mW, so the one-carrier standard-cell power should come to about 12.1 mW, 28% of the 43.11 mW of full load, against the bound of 40%. The floor that the change leaves is about 3.3 mW of clock tree above the outermost gates (1.37 mW of it in the sequencer, which has no root gate) and the sequencer's 0.63 mW of registers. At full load no root duty rises, and the pilot buffer's falls from 0.995 to 0.244, so full load does not grow beyond the new gates' own cells. In the idle run the front end's duty goes from 0.1% to 0.2% of the cycles, a few microwatts, so idle stays at 12.1%. These are estimates until the power runs are repeated on a new layout.

Clock tree and hold
-------------------

Each clock gets one tree, built after placement with its skew bounded at 30 ps, close to the spread of port registers around their mean arrival that sign-off allows at ASAP7. The tree uses RVT BUFx4, BUFx8 and BUFx12. Clock nets route on M4 to M7, so their wires are estimated with M5's resistance rather than the platform's default, which is about three times higher. The macro clock pins are on the ungated clock, and the builder hangs them on the register tree and balances them against the flops of their unit.

The tree builder copies every clock gate, one copy beside each group of its registers, so that a copy reaches its registers through one or two buffer levels. A single gate would drive a subtree of its own and lead its registers by that subtree's delay, about 300 ps at the slow corner for a root gate, and every enable path into it would lose that much of the cycle. Enables from ports and the set selection, whose operands sit behind a second-level gate, miss setup that way. The root enable flops are leaves like the other flops and do not sit on the gate's input net. Their one-cycle-ahead enable logic fits into a cycle between leaves, but not into one that ends 300 ps early, while the short path from the enable flop to its gate still meets the gating check.

After the tree the two SNR result registers of the set selection (``snr_hit`` and ``use_max``) get a clock buffer of their own, which delays their clock by at least 45 ps. Their tests take about 600 ps of multiplier rows and carry network from registers on the same unit clock, and the paths out of both have more than 100 ps to spare.

After the tree the constraints are read again with propagated clocks, so the port budgets count from the mean clock arrival at the port registers.

The gates whose enables come from input ports get the plain ICG cell right after the tree, and keep it. They are found by timing every path from an input port and taking the gates at its end, which are now the input data gate behind the RE handshake and its copies. The builder sizes them to the DC cells, which ask 85 to 130 ps of enable setup at the slow corner, while the plain cell of about the same drive asks 40 to 75 ps. With the plain cell the enables meet their budgets with the gates on the leaf clock, so the port registers behind them reach their clock with the other port registers (port skew limit 5% of the period). ``est_ready`` and ``cov_ready`` select at their registers instead of entering a gate enable (see Clock gating). The release 1.0 flow instead gave the output data gate a late clock and took it out again in a clock ECO on the routed database (runs/eco-clock.rst).

Setup is repaired twice before the tree has to carry it. At placement, with ideal clocks, it is repaired with 25 ps in hand. The first pass's compressor paths run through six or seven full adders, a cell that comes in one size only, and the unshared part of their clock paths (about 200 ps at the slow corner, diverging at the copies of the first pass's root gate) costs about 20 ps under the 5% variation once the tree is built. Behind the tree setup is repaired again, aiming 10 ps past the clock, the margin that the block keeps at sign-off.

Before each hold repair, hold buffers on late stems are taken out, except those that drive a single register or macro pin, and hold buffers are placed first on the branch nearest the endpoint whose setup slack can pay for them (at most four BUFx2 a branch, about 13 ps at the fast corner and 28 ps at the slow one, keeping 30 ps of setup). The buffers of a macro input stand at its driver, with one more than the pin needs, so the repair after them adds none in the pin field. Without this, hold buffers for the first pass's adder rows landed on their setup-critical stems (runs/overflow-hold.rst). Since the rows of the first pass share the product gate with their operands, those paths meet hold after the tree without buffers (runs/first-pass-clock.rst).

Hold is repaired twice, each time with the slow corner (SS views) and the fast corner (FF views) loaded in one session. The first repair follows the tree and works on placement estimates, after setup repair, so that hold buffers do not land on paths that setup repair then rebuilds. The second works on the global routes, which time closer to the extracted layout, and the nets that it touches are routed again. The first keeps no margin beyond the 8 ps hold uncertainty. The second keeps 5 ps, because detailed routing took up to 9.5 ps of fast-corner hold after it. The fast corner is the one that binds. The macros have one typical view with a 50 ps hold requirement on every input, which therefore applies at both corners. The pin channels between facing columns are soft placement blockages, so they stay open for pin access and for repair cells such as the hold buffers of macro inputs.

A hold ECO on the routed database mends the last ends after extraction. Each end under 6 ps of hold at any corner gets a BUFx2 at its pin, one at a time, placed with every other cell locked, if its setup at the slow corner keeps 30 ps after the buffer's 28 ps. The changed nets are routed again. The block keeps 5 ps of hold at sign-off, and the extraction here reads within about 1 ps of sign-off's at the fast corner for paths between registers. Ends reached from an input port keep 10 ps, because their budget counts from a reference register whose clock sign-off extracted 4 ps differently, and such an end may keep 20 ps of setup after its buffer, since its only path is the port's own budget. The router's own hold repair is not used on the routed database, because there it spread over 2,800 buffers for five ends (runs/eco-clock.rst).

A last timing ECO works on the routed database after extraction. It takes the paths that still miss setup at the slow corner, or meet it by less than 5 ps, worst first, and swaps their cells one at a time, the slowest stage first, one threshold step each (RVT to LVT, LVT to SLVT). After each swap it times the hold paths through that cell at the fast corner and takes the swap back if one of them misses, and that cell is not tried again. A path is left once it has 5 ps of setup slack. Synchronizers, clock gates and macros are left as they are. The faster cells have the same footprint and pins, so no route changes. With the repairs above it finds no path to swap on the release layout, and it stays in the flow for netlists or floorplans that leave a few ends short.

Timing views of the block are written in one session for each corner, because with several corners loaded the fast view takes the slow corner's clock-to-output delays, which would hide hold misses at the chip level.

Floorplan
---------

Utilization counts standard cells and macros over the core area, as the floorplan and the sign-off placement figure do. At LANES = 4 the macros take 18,878 um2 of LEF area, and at LANES = 2, with four coefficient macros, 16,069 um2:

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - 11,236
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2 a lane (8 at LANES = 4)
     - 702 a macro (5,618 at LANES = 4)
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1
     - 1,556
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 2
     - 468

The plan's 10,500 um2 of standard cells would have given a core of 46,600 um2 (264 by 176 um at 3:2). The synthesized netlist at LANES = 2 holds about 99,000 cells and 15,600 um2 of standard cells (commit 01cba0a), so with the 16,069 um2 of macros, 63% gives a core of 50,300 um2, which is 274.6 by 183.1 um at 3:2, and a die 2.16 um larger on each side. The outline was fixed in this way at RTL freeze (commit 94eb741, 32,045 um2 of cells and macros over a core of 276.21 by 184.14 um, 63.0%). The floorplan now takes that core as given and reports the utilization that a later netlist gives it, and the bump feed points of the sign-off configuration no longer move. The clock tree, repair buffers and fill bring the placed cells to about 70% of the core.

No macro sits on the north edge, because all wide traffic enters and leaves there. The south edge holds one row of 84 um columns: the eight pilot macros in the middle and one coefficient stack a lane (two 256x64 macros) at the ends, the first half of the lanes at the west end and the second half at the east end. At LANES = 4 that is twelve columns, lanes 0 and 1 west and lanes 2 and 3 east. At LANES = 2 it is ten, lane 0 west and lane 1 east. The layout counts the lanes from the netlist's coefficient macros, so LANES must be even. The macros' pins lie on one long side, so the columns face each other in pairs, the west one mirrored, and each pair's pin fields share one 8 um channel. Pairs stand back to back, 0.216 um (four sites) apart, and the two macros of a stack stand 0.192 um apart, because where macros abut, their M4 supply rails and obstructions meet. A pair takes 41.44 um of the core width, so twelve columns take 249.7 um and ten take 208.1 um. The channels hold the pin access and the hold buffers.

The macros block M1 to M4, so the only horizontal layer over the row is M6. Logic placed beside the row, next to a stack whose pins face the other way, would reach those pins only across the macros on M6. Where the row is narrower than the core, the core beside it is therefore kept free of logic up to the row's height, by soft blockages like those of the channels. The state macro has over 500 pins on its 47 um east edge, which take every M4 track there, so a 12 um strip in front of that edge is kept in the same way, and so is the margin west of the macro, whose logic otherwise reached the pins across the macro on M6. During global placement a 40 um band south-east of the macro is held to 60% density, because lane 0's logic packed into the 23 um between the south row and the macro and its wires overflowed there. The screen is taken off after global placement. Placement aims its routability at 65% of the raw tracks. Global routing keeps a quarter of the tracks on M2 to M4 in hand for pin access and vias, and 15% on M5 to M7, which hold no cell or macro pins. The last overflow of the gated netlist lay at the pin edges of the state macro and the west FIFO macro, over that reserve but not over the tracks. The FIFO pair's channel is 8.64 um wide and is centred between two pairs of M5 straps, at the gap between strap pairs nearest to the middle of the estimate pins. The channel's rows are short, and their rails reach the grid only where a strap crosses them. With the channel centred on the pins alone, one strap pair fell just outside its rows, so the rails were fed from one end, and two clock buffers 5 um from that end set the block's worst static drop (17.6 mV, 2.51%, in the complete sign-off run of ``5b14b60``).

The window logic lies just above the pilot row and each lane above its coefficient stack. A middle band about 60 um deep holds the lanes, the sequencer and the APB slave on the west side, the covariance macro (47 um high) at the west under the covariance pins, and the two FIFO macros at the middle under the estimate pins. A north band about 30 um deep holds only the I/O stages under their pins: the front end and first pass at the north-east under ``re_*``, the gather and output registers in the middle under ``est_*``, and the covariance output registers at the north-west under ``cov_*``.

The north edge carries, west to east, ``cov_*``, ``est_*`` and ``re_*``, the order that the neighbouring block sets. Within each interface the order is valid, ready, sideband from its most significant bit, then data from bit 0 eastward. APB, test, clocks and resets enter on the west edge. Signals route on M1 to M7.

Power grid
----------

The grid ends in an M8 and M9 mesh fed from a bump array on a 50 um pitch over the block, VDD and VSS alternating as a checkerboard, each bump modelled as the feed points on its rail's M9 straps under a 25 um pad. Straps below M8 stay sparse to leave signal tracks: M5 and M6 at a 5.4 um pitch and M7 at 10.8 um take 7 to 12% of their layers' tracks, while M8 and M9 carry 1.4 um straps at 5 um. The FIFO macros get a denser grid of their own from their M4 rails to M8, with M6 straps every 4.32 um, because M6 is the only horizontal layer over them and about 250 nets cross the west macro; straps every 2.16 um took a third of its tracks and overflowed the global route. The specification's static drop is 3% a rail at 1.25 times full-load power. Because static drop scales with current, that is 2.4% at the workload's own power, which is the limit that sign-off applies. Macro power for the drop is, when enabled every cycle, 3.0 mW for a 256x128, 1.8 mW for a 256x64, 2.5 mW for the 64x256 and 1.2 mW for a 64x64 register file, and a tenth of that otherwise, weighted by the enable duty that the workload shows.

Power scenarios
---------------

Ratios use the standard-cell power of the routed netlist at the typical corner, with activity from testbench runs on that netlist.

.. list-table::
   :header-rows: 1

   * - scenario
     - run
     - stimulus
     - bound
   * - full load
     - ``workload``
     - four FR2 carriers (120 kHz, 264 RBs), full-band CORESETs in back-to-back symbols, an RE every cycle
     - reference
   * - one carrier
     - ``one_carrier``
     - one FR1 carrier (30 kHz, 273 RBs), back-to-back CORESET symbols, one RE every 16 cycles
     - 40% of full load
   * - idle
     - ``idle``
     - four carriers' REs arriving, contexts configured, no monitoring occasion
     - 15% of full load

The idle run keeps the REs of four carriers arriving, because the FFT does not stop in a slot without an occasion. It is therefore harder than idle with a silent input.

The activity comes from the three testbench runs on the routed netlist, with zero-delay cell models built from the typical Liberty files. The simulator settles the clock tree before any register updates, so no delay is needed on the registers, and each run must still pass every check of the testbench. Activity is recorded for every net from the first clock edge on which the block accepts an RE to the end of the run, so the configuration at the start does not dilute it. Recording slows the netlist run about fifteen times, so the full-load run, which has 160,000 cycles, is recorded over a window of 30,000 cycles that starts 10,000 cycles after its first RE, once all four carriers are streaming. The run then goes on to its end and its checks without recording. Power is then read at the typical corner from the routed layout's parasitics, and the macros, which the ratios leave out, are taken off the total. For the static drop each run's macro power follows the enable duty that its own activity shows, in the same way as for the workload.
