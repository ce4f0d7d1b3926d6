CHEST interface
===============

CHEST takes the resource elements (REs) of four receive antennas from the FFT, keeps the PDCCH DMRS of every configured CORESET, and returns a channel estimate for every RE of each CORESET together with an averaged 4x4 noise covariance per CORESET and monitoring occasion. Configuration and the Wiener coefficient table are written over APB. This page gives everything that can be observed at the ports and registers. The internal design is described in the specification (CHEST specification).

Ports
-----

All streams use valid/ready handshakes: a transfer takes place on a rising ``clk`` edge with valid and ready both high. A source holds its data and sideband stable while valid is high and ready is low.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.475 GHz (677.9 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``re_valid``, ``re_ready``
     - in, out
     - 1, 1
     - clk
     - RE input handshake
   * - ``re_data``
     - in
     - 128
     - clk
     - one RE of four antennas
   * - ``re_carrier``
     - in
     - 2
     - clk
     - carrier of the symbol
   * - ``re_frame``
     - in
     - 10
     - clk
     - system frame number (0 to 1023)
   * - ``re_slot``
     - in
     - 7
     - clk
     - slot within the frame (0 to 10 x 2^mu - 1)
   * - ``re_symbol``
     - in
     - 4
     - clk
     - OFDM symbol within the slot (0 to 13)
   * - ``re_first``, ``re_last``
     - in
     - 1, 1
     - clk
     - first and last RE of the carrier symbol
   * - ``est_valid``, ``est_ready``
     - out, in
     - 1, 1
     - clk
     - estimate handshake
   * - ``est_data``
     - out
     - 128
     - clk
     - estimate of one RE, four antennas
   * - ``est_carrier``, ``est_coreset``
     - out
     - 2, 2
     - clk
     - carrier, and the CORESET index field of the context
   * - ``est_symbol``
     - out
     - 4
     - clk
     - symbol within the slot
   * - ``est_rb``, ``est_sc``
     - out
     - 9, 4
     - clk
     - RB of the carrier (0 to 274) and subcarrier within the RB (0 to 11)
   * - ``est_last``
     - out
     - 1
     - clk
     - last estimate of this CORESET in this symbol
   * - ``cov_valid``, ``cov_ready``
     - out, in
     - 1, 1
     - clk
     - covariance handshake
   * - ``cov_data``
     - out
     - 64
     - clk
     - one beat of four 16-bit values
   * - ``cov_carrier``, ``cov_coreset``
     - out
     - 2, 2
     - clk
     - carrier and CORESET index of the occasion that produced the matrix
   * - ``cov_beat``, ``cov_last``
     - out
     - 2, 1
     - clk
     - beat number (0 to 3), high on beat 3
   * - ``apb_psel`` ... ``apb_pslverr``
     - 
     - 
     - pclk
     - APB3 slave: ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode, both low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - clk or pclk
     - scan chains 0 to 13 on ``clk``, 14 and 15 on ``pclk``

Data words pack antenna a in bits [32a+31:32a], with I in the low half and Q in the high half, both two's complement. ``cov_data`` holds value v of the beat in bits [16v+15:16v].

RE input
--------

The REs of one carrier symbol arrive in ascending subcarrier order from the carrier's RB 0, every RE of the symbol (12 x N_RB of that carrier), with ``re_first`` on the first and ``re_last`` on the last. ``re_carrier``, ``re_frame``, ``re_slot`` and ``re_symbol`` are read on the RE with ``re_first`` and must hold their value for the rest of the symbol. Carriers interleave symbol by symbol. A symbol with a different RE count, or a carrier with N_RB = 0, is outside this specification. The block then produces undefined estimates for that symbol and resynchronizes at the next ``re_first``. A symbol whose last RE is transferred at most three cycles after its first (one to four REs at full rate), or whose next ``re_first`` is transferred at most three cycles after its first RE, is taken as matching no CORESET: it produces no estimate, starts or ends no occasion and sets no REFUSED bit. A symbol whose first RE waited inside the block (see ``re_ready``) is excepted, unless that RE also has ``re_last``. Any other symbol of the wrong size on a carrier with N_RB above 0 is taken as 12 x N_RB REs: REs after the 12 x N_RB-th are accepted and dropped, and a matching symbol that ends sooner, by ``re_last`` or at the next ``re_first``, is completed inside the block while ``re_ready`` is low, so it gives the estimate words and the occasion of a whole symbol, with undefined values.

``re_ready`` is high in every cycle except in these cases:

* the clk domain is in reset (see Resets);
* while the next RE to be transferred is the last RE of a symbol that matches a CORESET, if accepting it would break the latency bound below because estimates of earlier symbols still wait to leave, if the symbol starts an occasion of a context whose previous covariance matrix is still being computed, or if completing the symbol would finish an occasion of a context whose previous covariance matrix has not left yet;
* after a symbol that ends before its 12 x N_RB-th RE and that the three-cycle rule above does not take as matching no CORESET, until the block has completed it, or has found that it matches no CORESET or lies on a carrier with N_RB = 0. Completion takes one cycle for each missing RE, and its last position is held as the second case holds a last RE. When the symbol was ended by the next ``re_first``, that RE has been transferred and waits inside the block.

The first rule of the second case never applies at LANES = 4 with back-to-back symbols of equal size and ``est_ready`` high.

A symbol in which every covering context is refused matches no CORESET. Symbols that match no CORESET are accepted at full rate and discarded. For these, only the handshake and symbol tracking are clocked.

Estimate output
---------------

For each symbol, one estimate word is produced for every RE of every CORESET that the symbol carries, in ascending subcarrier order of the carrier. ``est_rb`` and ``est_sc`` give the RE's position, and ``est_last`` marks the last RE of each CORESET in the symbol. Because CORESETs of one carrier never share an RB in a symbol, the estimates of a symbol never interleave between CORESETs other than by position. Estimates of one symbol all leave before those of the next.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The latency of a symbol is the number of ``clk`` cycles from the cycle in which its last RE is transferred at ``re_*`` to the cycle in which its first estimate is transferred at ``est_*``. It is at most 24 cycles for every symbol with at least one estimate, provided ``est_ready`` is high in every cycle of that interval. This holds for every value of LANES and any mix of carriers, and also after an earlier stall of the output, because the last RE is held until the estimates ahead of it can leave in time.

The throughput is LANES/4 REs per cycle, at most one RE per cycle. The figure ``est_per_kcycle`` is 1000 times the number of estimate transfers divided by the number of cycles from the first estimate transfer to the last, both included. With back-to-back symbols there is no bubble at symbol, segment or carrier changes, so the figure is 1000 at LANES = 4 and ``est_ready`` high.

Covariance output
-----------------

When the last symbol of a context's monitoring occasion has been filtered, the context's averaged 4x4 covariance matrix leaves as four beats on ``cov_*``, in the order below. Matrices leave in the order of the symbols that end their occasions, and matrices of the same symbol in ascending context order. For example, if context 7 ends its occasion in one symbol and contexts 4 and 2 in the next, the matrices leave for contexts 7, 2 and 4, however long ``cov_ready`` is held low. ``cov_valid`` stays high from beat 0 to beat 3 unless the block is reset.

.. list-table::
   :header-rows: 1

   * - beat
     - value 0
     - value 1
     - value 2
     - value 3
   * - 0
     - R00
     - R11
     - R22
     - R33
   * - 1
     - Re R01
     - Im R01
     - Re R02
     - Im R02
   * - 2
     - Re R03
     - Im R03
     - Re R12
     - Im R12
   * - 3
     - Re R13
     - Im R13
     - Re R23
     - Im R23

A context whose matrix has not left yet is marked pending. While a context is pending, the last RE of a symbol that would finish its next occasion is held at ``re_ready`` (see RE input). No matrix is ever dropped or overwritten.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. Fields not listed read 0 and ignore writes. An access to an address not listed completes with ``apb_pslverr`` and reads 0. Registers marked clk stand in the clk domain. An access to them is carried across by a request and acknowledge handshake and takes at most 6 ``pclk`` cycles plus 10 ``clk`` cycles, with ``apb_pready`` low meanwhile. A CARRIER write takes up to 260 ``clk`` cycles more, depending on the offset, while the Gold sequence offsets for the carrier are computed.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - fields
   * - 0x000
     - ID
     - pclk
     - RO
     - [31:16] 0x4345, [15:8] version 1, [7:0] LANES
   * - 0x004
     - STATUS
     - pclk
     - RO
     - [11:0] busy of contexts 0 to 11, [16] datapath idle, [17] clk domain in reset, [18] coefficient write refused since the last read (cleared by the read)
   * - 0x008
     - ENABLE
     - clk
     - RW
     - [11:0] enable of contexts 0 to 11
   * - 0x00C
     - REFUSED
     - clk
     - RW1C
     - [11:0] context refused at an occasion start because it shares an RB with another context, or because the symbol already holds three CORESETs
   * - 0x020 + 4c
     - CARRIER0 to CARRIER3
     - clk
     - RW
     - [11:0] offset of the carrier's RB 0 from common RB 0 (0 to 2199), [20:12] N_RB (24 to 275), [23:22] mu (0 to 3, slots per frame 10 x 2^mu)
   * - 0x040
     - LAG1
     - clk
     - RW
     - thresholds T1_0 to T1_3 in bytes 0 to 3, unsigned, 1/256 steps
   * - 0x044
     - LAG2
     - clk
     - RW
     - thresholds T2_0 to T2_2 in bytes 0 to 2, unsigned, 1/256 steps
   * - 0x048
     - SNR0
     - clk
     - RW
     - [15:0] T3_0, [31:16] T3_1, unsigned, 1/16 steps
   * - 0x04C
     - SNR1
     - clk
     - RW
     - [15:0] T3_2
   * - 0x050
     - COEF_ADDR
     - clk
     - RW
     - [7:0] coefficient word address, incremented after each word written
   * - 0x054 to 0x05C
     - COEF_DATA0 to COEF_DATA2
     - pclk
     - RW
     - bits 31:0, 63:32 and 95:64 of the next coefficient word
   * - 0x060
     - COEF_DATA3
     - clk
     - WO
     - bits 127:96; the write stores the whole word at COEF_ADDR in every lane's table copy
   * - 0x100 + 0x20k
     - CTX_CFG (context k)
     - clk
     - RW
     - [1:0] carrier, [3:2] CORESET index, [7:4] first symbol (0 to 13), [9:8] duration (1 to 3, first symbol + duration at most 14; 0 matches nothing), [11:10] REG bundle code (0: 1 RB, 1: 2 RBs, 2: 3 RBs, 3: 6 RBs), [12] granularity (0 REG bundle, 1 contiguous RBs), [13] sequence origin (0 common RB 0, 1 the CORESET's lowest RB), [19:16] averaging shift w (0 to 15), [23:20] covariance shift (0 to 15)
   * - 0x104 + 0x20k
     - CTX_RB0 (context k)
     - clk
     - RW
     - bits 31:0 of the 6-RB group bitmap; bit g covers RBs 6g to 6g + 5 of the carrier
   * - 0x108 + 0x20k
     - CTX_RB1 (context k)
     - clk
     - RW
     - [13:0] bits 45:32 of the bitmap
   * - 0x10C + 0x20k
     - CTX_NID (context k)
     - clk
     - RW
     - [15:0] DMRS scrambling ID N_ID
   * - 0x110 + 0x20k
     - CTX_OCC (context k)
     - clk
     - RW
     - [3:0] period exponent a (0 to 9), [4] factor five, [19:8] slot offset; the period is 2^a slots, times 5 when the factor is set

A read of COEF_DATA3 returns 0, and a write to ID or STATUS has no effect, both without ``apb_pslverr``.

Write rules
~~~~~~~~~~~

The clk side checks every write to a clk register against its own state at the moment the write arrives there. A refused write completes with ``apb_pslverr`` and has no effect. The rules are:

* ENABLE, REFUSED and COEF_ADDR writes are always accepted.
* A write to a context's CTX registers is accepted only while that context's ENABLE bit is 0 and the context is not busy.
* A write to CARRIER, LAG1, LAG2, SNR0 or SNR1 is accepted only while every context has its ENABLE bit at 0 and none is busy.
* A COEF_DATA3 write is accepted only while the datapath is idle: no context busy, the pilot buffer, lanes and output FIFO empty. A refused coefficient write leaves COEF_ADDR unchanged. Every COEF_DATA3 write that completes with ``apb_pslverr``, also while the clk domain is in reset, sets STATUS[18].
* Any access to a clk register while the clk domain is in reset completes with ``apb_pslverr``. Reads then return 0.

Because the check is made in the domain that owns the state, there is no window in which a stale busy bit lets a field change under an occasion.

Contexts and occasions
~~~~~~~~~~~~~~~~~~~~~~

A context is idle, armed or running. Setting its ENABLE bit arms it. At the first symbol of a monitoring occasion an armed context starts running, and it stays running (busy) until its covariance matrix for that occasion has been computed. It is then armed again if its ENABLE bit is still set, or idle. An enabled context can start its next occasion as soon as the previous occasion's last symbol has been matched, even while that occasion's matrix is still being computed, so occasions in back-to-back symbols or slots are never missed. The last RE of the new occasion's first symbol is then held until the earlier matrix has been computed, and the last RE of its last symbol until that matrix has also left. Matrices are computed one at a time, in the order in which they leave, in about 360 cycles each. For example, when three contexts end their occasions in one symbol and start the next ones in the symbol that follows, the last RE of that symbol waits until all three matrices have been computed. Clearing the ENABLE bit of an armed context makes it idle at once. A running context always finishes its occasion, so clearing ENABLE in mid-occasion never cuts a CORESET short. STATUS busy is high for an armed or running context and reaches ``pclk`` through a synchronizer, so it can show a change up to three ``pclk`` cycles late. Software must not rely on it for anything but progress.

The absolute slot number of a symbol is n = re_frame x 10 x 2^mu + re_slot, with mu of the symbol's carrier. Context k covers symbol l of slot n if its carrier is ``re_carrier``, n mod P equals the slot offset (P the period), and first <= l < first + duration. A slot offset of P or more never matches. The occasion starts at the symbol with l equal to the first symbol. If that symbol does not arrive, the occasion does not start. Every symbol of an occasion that has started must arrive. Otherwise the context's matrices are undefined, and it may stay busy until ``rst_n``. The context is refused at its occasion start, and stays armed with its REFUSED bit set, if one of its RBs below the carrier's N_RB lies in a 6-RB group that a context whose running occasion covers this symbol, or a lower-numbered context starting in this symbol, also holds, or if three other contexts, with or without RBs below N_RB, already use the symbol. An ENABLE or REFUSED access that reaches the clk side during an occasion's first symbol may take effect before or after that occasion's start and its refusals.

A context that holds no RB below its carrier's N_RB still runs its occasions, even in a symbol that carries no other context. It produces no estimates, and its matrix is computed with n = 0, so C = 0 (see Covariance).

Arithmetic
----------

The arithmetic below is bit exact, and the reference model follows it. sat16 clips to -32768 to 32767, and >>> is an arithmetic shift right (rounding toward minus infinity).

Pilots
~~~~~~

The DMRS of a CORESET lie on subcarriers 1, 5 and 9 of each of its RBs. The pilot index of RB rb and subcarrier 4k'+1 is j = 3 rb + k'. The Gold sequence c(n) of TS 38.211 section 5.2.1 is initialized with c_init = (2^17 (14 n_s + l + 1)(2 N_ID + 1) + 2 N_ID) mod 2^31, with n_s = ``re_slot`` and l = ``re_symbol``. The sequence index of pilot j is m = j + 3 x offset for origin 0 (counted from common RB 0, TS 38.211 section 7.4.1.3.2), and m = j - 3 rb_low for origin 1, where rb_low is the lowest RB of the CORESET. With a = c(2m), b = c(2m+1), sa = 1 - 2a and sb = 1 - 2b, the least-squares pilot of antenna ant is

  h_I = sat16((sa y_I + sb y_Q) >>> 1), h_Q = sat16((sa y_Q - sb y_I) >>> 1)

which is y conj(r) / sqrt(2) for the QPSK symbol r of the DMRS.

Segments
~~~~~~~~

An RB belongs to context k if the bitmap bit of its 6-RB group is set and the RB lies below the carrier's N_RB. Each CORESET is cut into filter segments. With granularity 1 a segment is a maximal run of consecutive RBs of the CORESET. With granularity 0 the run is cut further before every RB whose number is a multiple of the bundle size. Within a segment of R RBs the pilots are numbered i = 0 to P - 1, P = 3R, and the REs k = 0 to 12R - 1.

Set selection
~~~~~~~~~~~~~

For each CORESET of a symbol, over the pilots h_i of each of its segments and all four antennas:

* R0 = sum ``|h_i|^2`` over every pilot, with count n0;
* R1 = sum h_i conj(h_(i+1)) and R2 = sum h_i conj(h_(i+2)) over pairs inside one segment, with counts n1 and n2;
* D = sum ``|e_i|^2`` over triples inside one segment, where e = ((h_i + h_(i+2)) >>> 1 - h_(i+1)) >>> 1 per component, with count n2.

Then ``A1 = |Re R1| + |Im R1|``, ``A2 = |Re R2| + |Im R2|``, s = max(0, bitlength(max(R0, D, A1, A2)) - 18), and X' = X >> s for each of R0, D, A1 and A2. With [c] equal to 1 when c holds:

  delay = sum over k = 0..3 of [A1' n0 256 < T1_k R0' n1] + sum over k = 0..2 of [A2' n0 256 < T2_k R0' n2]

  snr = sum over k = 0..2 of [16 R0' n2 >= T3_k D' n0]

  set = 8 snr + delay

Filter
~~~~~~

The estimate of RE k of a segment uses the nearest pilot c = k div 4 and the phase f = k mod 4. The window holds the pilots c - 3 to c + 4, with zero in place of any pilot outside 0 to P - 1. The word is 4 x edge + f, where edge is 1 if any window position is outside the segment. With the taps t_0 to t_7 of table word 8 set + word, for each antenna and each of I and Q:

  est = sat16((sum over q = 0..7 of t_q w_q + 2^13) >>> 14)

where w_q is the pilot c - 3 + q. Taps are signed 16-bit values with 14 fractional bits. Tap q lies in bits [16q+15:16q] of the coefficient word.

Eight words a set cannot hold one shape for each of the 28 edge positions and phases, so the four edge words are shared by both segment edges and every depth of truncation. The window stays centred and padded with zeros, and the edge word is designed for the mean of those cases. The specification gives the loss that follows.

Covariance
~~~~~~~~~~

At every pilot RE (phase 1) of a CORESET, the residual of each antenna is e = sat16(h - est) per component. For a <= b the sums S_ab = sum e_a conj(e_b), with real part e_aI e_bI + e_aQ e_bQ and imaginary part e_aQ e_bI - e_aI e_bQ, are accumulated over every symbol of the occasion, with the count n of pilot REs. At the end of the occasion each of the 16 real values becomes

  ``C = sat16(sign(S) floor(|S| / (n 2^cs)))``

with cs the covariance shift, and C = 0 if n = 0. The average is A = C for the first occasion after the context was armed from idle, and otherwise A = A + ((C - A) >>> w). The matrix that leaves is A.

Resets
------

Both resets are asynchronous at the port and synchronous inside. ``rst_n`` passes a three-stage synchronizer in the clk domain and a two-stage one into the pclk domain. ``presetn`` passes a two-stage synchronizer in the pclk domain and a three-stage one into the clk domain. In test mode (``test_mode`` high) each domain takes its port reset directly.

The minimum length of each reset is 20 ns (four ``pclk`` periods). This covers the two-stage synchronizer of the pclk domain, the three stages of the clk domain and the abort of a handshake in flight. The two resets can be asserted alone or together, in any order.

At power-up every register holds an unknown value, so the ports are undefined until the first ``rst_n`` has taken effect, which is at most four ``clk`` edges after ``rst_n`` falls (``pclk`` likewise for the APB side). The neighbor must hold ``rst_n`` and ``presetn`` low from power-up for at least the minimum length and ignore ``re_ready``, ``est_*``, ``cov_*`` and ``apb_*`` outputs until then.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` asserted
     - From the ``clk`` edge on which the synchronized reset is asserted the clk domain is in reset. ``re_ready``, ``est_valid`` and ``cov_valid`` are low in that cycle and every later one until the reset ends, so no transfer completes. Every clk register returns to 0 (contexts idle, configuration cleared, averages invalid, no covariance pending). The coefficient table keeps its contents and stays in use. The pilot and state memories keep contents that are no longer used. An APB access to a clk register that is in flight when ``rst_n`` falls completes either normally or with ``apb_pslverr``. One that starts while the clk domain is in reset completes with ``apb_pslverr``. A coefficient write in flight may or may not have been stored.
   * - ``rst_n`` released
     - The clk domain leaves reset three ``clk`` edges after the release. The first RE can be transferred in the first cycle with ``re_ready`` high. APB accesses to clk registers complete normally from two ``pclk`` edges later, as STATUS[17] shows.
   * - ``presetn`` asserted
     - The APB slave and the request side of the handshake return to idle, and COEF_DATA0 to COEF_DATA2 and STATUS[18] become 0. In the clk domain every ENABLE bit is cleared, so armed contexts become idle and no new occasion starts. Running contexts finish their occasions with the configuration they hold, their estimates and matrices leave as usual, and configuration fields keep their values. An access in flight is abandoned; a write that has already reached the clk side is kept.
   * - ``presetn`` released
     - An access can start in the first ``pclk`` cycle after the release. An access to a clk register may first wait up to 260 ``clk`` cycles for a CARRIER write that the reset abandoned but the clk side kept.
