// First pass: pilot autocorrelation and noise sums, then set selection
//
// Pilots average one in four cycles, so one set of eight two-product dots
// serves a pilot in three phases: lag 1 against the previous pilot of the
// segment, lag 2 against the one before it, then power and the second
// difference. A pilot that finds the engine idle starts its first phase in
// the cycle it arrives; the burst at a symbol start waits in a short FIFO.
// The sums are accumulated per slot. Once pilots_end has been seen and the
// last pilot has reached its third phase, the set selection starts.

module chest_acorr
  import chest_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  thresholds_t thresholds,
  input  logic        stream_next,
  input  logic        pilot_valid,
  input  pilot_t      pilot,
  input  logic        pilots_start,
  input  logic        pilots_end,
  output logic        set_valid,
  output logic [1:0]  set_slot,
  output logic [4:0]  set_value
);

  localparam int PRODUCT_BITS = 35;
  localparam int DEPTH = 4;
  localparam int FILL_BITS = $clog2(DEPTH) + 1;

  logic unit_clock;
  logic engine_busy;
  logic select_busy;
  logic select_reading;
  logic clear_pending;
  logic end_pending;
  logic clear;
  logic fifo_empty;
  logic sum_busy;
  logic work;
  logic enable_next;

  assign enable_next = work | stream_next;

  chest_root_gate u_root_gate (
    .clk,
    .reset,
    .enable_next,
    .test_enable(scan_en),
    .gated_clock(unit_clock)
  );

  // pilot FIFO for the start-of-symbol burst
  typedef struct packed {
    logic [127:0] data;
    logic [1:0]   slot;
    logic         segment_start;
  } entry_t;

  entry_t                   incoming;
  entry_t [DEPTH-1:0]       fifo;
  logic [FILL_BITS-1:0]     fill;
  logic [FILL_BITS-1:0]     next_fill;
  logic                     take;
  logic                     push;
  logic                     pop;
  logic                     direct;
  entry_t                   head;

  assign incoming.data = pilot.data;
  assign incoming.slot = pilot.slot;
  assign incoming.segment_start = pilot.segment_start;

  // The head stays in entry 0, and a pilot that finds the FIFO empty and
  // the engine free goes straight to phase 0.
  assign fifo_empty = fill == '0;
  assign take = ~engine_busy & (pilot_valid | ~fifo_empty);
  assign pop = take & ~fifo_empty;
  assign push = pilot_valid & ~(take & fifo_empty);
  assign head = direct ? incoming : fifo[0];

  assign next_fill = fill + FILL_BITS'(push) - FILL_BITS'(pop);

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      fill <= '0;
      direct <= 1'b1;
    end else begin
      fill <= next_fill;
      direct <= next_fill == '0;
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_fifo
    logic   entry_clock;
    logic   load;
    entry_t stored;

    assign load = push & ((fill - FILL_BITS'(pop)) == FILL_BITS'(index));

    chest_clock_gate u_entry_gate (
      .clk(unit_clock),
      .enable(pop | load | reset),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    if (index == DEPTH - 1) begin : g_last
      always_ff @(posedge entry_clock) begin
        stored <= incoming;
      end
    end else begin : g_shift
      always_ff @(posedge entry_clock) begin
        stored <= load ? incoming : fifo[index+1];
      end
    end

    assign fifo[index] = stored;
  end

  // phases 1 and 2 of the pilot taken in phase 0
  logic phase1;
  logic phase2;

  assign engine_busy = phase1 | phase2;

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      phase1 <= 1'b0;
      phase2 <= 1'b0;
    end else begin
      phase1 <= take;
      phase2 <= phase1;
    end
  end

  // Pilot history: current p, last p-1, earlier p-2. At the end of phase 2
  // the current pilot moves on and the next one, if the FIFO holds it, is
  // loaded ahead of its phase 0. The second operand follows current, except
  // that it holds the difference in phase 2.
  logic [7:0][15:0] current;
  logic [1:0]       current_slot;
  logic             current_start;
  logic [7:0][15:0] second_operand;
  logic [7:0][15:0] last;
  logic             last_start;
  logic [7:0][15:0] earlier;
  logic [7:0][15:0] difference;
  logic [7:0][15:0] waiting;
  logic             current_clock;
  logic             second_clock;
  logic             shift_clock;
  logic             direct_next;

  // head of the FIFO after this cycle's push
  assign waiting = fifo_empty ? incoming.data : fifo[0].data;

  chest_clock_gate u_current_gate (
    .clk(unit_clock),
    .enable(take | phase2 | reset),
    .test_enable(scan_en),
    .gated_clock(current_clock)
  );

  chest_clock_gate u_second_gate (
    .clk(unit_clock),
    .enable(take | phase1 | phase2 | reset),
    .test_enable(scan_en),
    .gated_clock(second_clock)
  );

  chest_clock_gate u_shift_gate (
    .clk(unit_clock),
    .enable(phase2 | reset),
    .test_enable(scan_en),
    .gated_clock(shift_clock)
  );

  // When the next pilot will arrive straight into phase 0, both operand
  // flops are cleared instead, so that the multiplicand select is a plain OR.
  always_ff @(posedge current_clock) begin
    if (take) begin
      current <= head.data;
      current_slot <= head.slot;
      current_start <= head.segment_start;
    end else begin
      current <= direct_next ? '0 : waiting;
    end
  end

  always_ff @(posedge second_clock) begin
    if (take) begin
      second_operand <= head.data;
    end else if (phase1) begin
      second_operand <= difference;
    end else begin
      second_operand <= direct_next ? '0 : waiting;
    end
  end

  always_ff @(posedge shift_clock) begin
    last <= current;
    last_start <= current_start;
    earlier <= last;
  end

  // Second difference for the noise term:
  // e = ((h(i) + h(i+2)) >>> 1 - h(i+1)) >>> 1, which equals (h(i) + h(i+2) - 2 h(i+1)) >>> 2.
  // It is formed as the pilot is taken, so that phase 1 recodes it straight
  // from flops. The pilot is taken from the first multiplicand, which equals
  // the head in phase 0 and is faster to reach. The load in phase 2 is never
  // read. The part from the two older pilots is registered with them, so
  // that the arriving pilot meets a two-input adder.
  logic [7:0][1:0][15:0] first_source;
  logic [7:0][1:0][15:0] second_source;
  logic [7:0][17:0]      older_part;
  logic [7:0][17:0]      second_sum;

  always_ff @(posedge shift_clock) begin
    for (int component = 0; component < 8; component++) begin
      older_part[component] <= 18'($signed(last[component])) - (18'($signed(current[component])) <<< 1);
    end
  end

  always_comb begin
    for (int component = 0; component < 8; component++) begin
      second_sum[component] = older_part[component] + 18'($signed(first_source[component][0]));
    end
  end

  always_ff @(posedge current_clock) begin
    for (int component = 0; component < 8; component++) begin
      difference[component] <= second_sum[component][17:2];
    end
  end

  // Booth digits are loaded for the next phase, so that every phase finds
  // its multipliers in flops. They load only in phases 0 to 2, so the
  // source follows from the phase flags: phase 0 loads the pilot before last
  // for lag 2, phase 1 the current pilot and the difference, phase 2 the
  // current pilot, which becomes the last one for the next lag 1. A flop
  // beside them tells whether the next phase multiplies the arriving pilot
  // directly (phase 0 with the FIFO empty) or the operand flops. That flop
  // is kept twice a component, once for each half of the digits, so that
  // every multiplicand select drives eight rows instead of sixteen.
  logic [3:0][1:0][7:0][2:0] first_digits;
  logic [3:0][1:0][7:0][2:0] second_digits;
  logic [7:0][1:0]           direct_operand;
  logic [7:0][15:0]          recode_lag;
  logic [7:0][15:0]          recode_second;
  logic [7:0][7:0][2:0]      first_recoded;
  logic [7:0][7:0][2:0]      second_recoded;
  logic                      negate_next;
  logic                      digits_clock;

  assign recode_lag = engine_busy ? current : earlier;
  assign recode_second = phase1 ? difference : recode_lag;
  assign direct_next = ~take & ~phase1 & (next_fill == '0);
  assign negate_next = ~phase1;

  for (genvar component = 0; component < 8; component++) begin : g_recode
    chest_acorr_booth #(
      .WIDTH(16)
    ) u_first (
      .value(recode_lag[component]),
      .digits(first_recoded[component])
    );
    chest_acorr_booth #(
      .WIDTH(16)
    ) u_second (
      .value(recode_second[component]),
      .digits(second_recoded[component])
    );
  end

  // {negative, two, one}, with the sign of Im folded in
  function automatic logic [2:0] place(input logic [2:0] digit, input logic flip);
    return {digit[2] ^ flip, digit[1:0]};
  endfunction

  chest_clock_gate u_digits_gate (
    .clk(unit_clock),
    .enable(take | phase1 | phase2 | reset),
    .test_enable(scan_en),
    .gated_clock(digits_clock)
  );

  // First dots take {I, Q} digits for Re and power, second dots take
  // {Q, I} digits for Im, with Q' I - I' Q, or {I, Q} of the difference.
  always_ff @(posedge digits_clock) begin
    direct_operand <= {16{direct_next}};
    for (int antenna = 0; antenna < 4; antenna++) begin
      for (int digit = 0; digit < 8; digit++) begin
        first_digits[antenna][0][digit] <= place(first_recoded[2*antenna][digit], 1'b0);
        first_digits[antenna][1][digit] <= place(first_recoded[2*antenna+1][digit], 1'b0);
        if (phase1) begin
          second_digits[antenna][0][digit] <= place(second_recoded[2*antenna][digit], 1'b0);
          second_digits[antenna][1][digit] <= place(second_recoded[2*antenna+1][digit], 1'b0);
        end else begin
          second_digits[antenna][0][digit] <= place(second_recoded[2*antenna+1][digit], 1'b0);
          second_digits[antenna][1][digit] <= place(second_recoded[2*antenna][digit], negate_next);
        end
      end
    end
  end

  // multiplicands: the arriving pilot or the operand flops, which hold zero
  // while the arriving pilot is selected
  for (genvar component = 0; component < 8; component++) begin : g_source
    for (genvar half = 0; half < 2; half++) begin : g_half
      assign first_source[component][half] = current[component]
                                           | ({16{direct_operand[component][half]}} & incoming.data[16*component +: 16]);
      assign second_source[component][half] = second_operand[component]
                                            | ({16{direct_operand[component][half]}} & incoming.data[16*component +: 16]);
    end
  end

  // eight dots, three phases
  logic [1:0][3:0][3:0][PRODUCT_BITS-1:0] reduced;
  logic [1:0][3:0][3:0][PRODUCT_BITS-1:0] reduced_q;
  logic [PRODUCT_BITS-1:0]                dot_correction;

  // every dot has the same constant, so antenna 0's first dot gives it
  logic [3:0][1:0][PRODUCT_BITS-1:0] corrections;

  assign dot_correction = corrections[0][0];

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_dot

    chest_acorr_dot #(
      .WIDTH(PRODUCT_BITS),
      .OUTPUTS(4),
      .SOURCES(1),
      .COPIES(2)
    ) u_first (
      .multiplicand({first_source[2*antenna+1], first_source[2*antenna]}),
      .digits(first_digits[antenna]),
      .negate(2'b00),
      .reduced(reduced[0][antenna]),
      .correction(corrections[antenna][0])
    );

    chest_acorr_dot #(
      .WIDTH(PRODUCT_BITS),
      .OUTPUTS(4),
      .SOURCES(1),
      .COPIES(2)
    ) u_second (
      .multiplicand({second_source[2*antenna+1], second_source[2*antenna]}),
      .digits(second_digits[antenna]),
      .negate(2'b00),
      .reduced(reduced[1][antenna]),
      .correction(corrections[antenna][1])
    );
  end

  // dot-stage products and antenna-stage rows, read only beside their picks
  logic                    product_clock;
  logic [1:0][3*SLOTS-1:0] product_pick;

  chest_clock_gate u_product_gate (
    .clk(unit_clock),
    .enable(take | phase1 | phase2 | (|product_pick) | reset),
    .test_enable(scan_en),
    .gated_clock(product_clock)
  );

  always_ff @(posedge product_clock) begin
    reduced_q <= reduced;
  end

  // product tags: quantity 0 lag 1, 1 lag 2, 2 power and noise
  // The register of each product is decoded here, beside the dots. The
  // decoded select reads the register in the dot stage, and its flops carry
  // the write through the antenna stage.
  logic                      triple;
  logic [1:0]                tag_valid;
  logic [1:0]                tag_quantity;
  logic [1:0]                tag_slot;
  logic [1:0][3*SLOTS-1:0]   read_pick;

  assign triple = ~current_start & ~last_start;

  always_comb begin
    tag_valid = '0;
    tag_quantity = 2'd0;
    tag_slot = current_slot;
    if (take) begin
      tag_valid = {2{~head.segment_start}};
      tag_slot = head.slot;
    end else if (phase1) begin
      tag_valid = {2{triple}};
      tag_quantity = 2'd1;
    end else if (phase2) begin
      tag_valid = {triple, 1'b1};
      tag_quantity = 2'd2;
    end
  end

  always_comb begin
    for (int component = 0; component < 2; component++) begin
      for (int bank = 0; bank < 3 * SLOTS; bank++) begin
        read_pick[component][bank] = tag_valid[component] && tag_quantity == 2'(bank / SLOTS)
                                     && tag_slot == 2'(bank % SLOTS);
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      product_pick <= '0;
    end else begin
      product_pick <= read_pick;
    end
  end

  // antenna sums and accumulators
  logic [2:0][SLOTS-1:0][1:0][SUM_BITS-1:0] total;

  chest_acorr_sum #(
    .WIDTH(PRODUCT_BITS)
  ) u_sum (
    .clk(unit_clock),
    .product_clock,
    .reset,
    .scan_en,
    .clear,
    .read_pick,
    .pick(product_pick),
    .reduced(reduced_q),
    .correction(dot_correction << 2),
    .total,
    .busy(sum_busy)
  );

  // pilot, pair and triple counts, updated as a pilot is taken
  logic [SLOTS-1:0][2:0][COUNT_BITS-1:0] counts;
  logic                                  head_pair;
  logic                                  head_triple;

  // the pilot taken is the successor of the current one
  assign head_pair = ~head.segment_start;
  assign head_triple = ~head.segment_start & ~last_start;

  for (genvar index = 0; index < SLOTS; index++) begin : g_count
    logic                       update;
    logic [2:0][COUNT_BITS-1:0] step;
    assign update = take & (head.slot == 2'(index));
    assign step[0] = COUNT_BITS'(1);
    assign step[1] = COUNT_BITS'(head_pair);
    assign step[2] = COUNT_BITS'(head_triple);
    always_ff @(posedge unit_clock) begin
      if (clear) begin
        counts[index] <= '0;
      end else if (update) begin
        for (int kind = 0; kind < 3; kind++) begin
          counts[index][kind] <= counts[index][kind] + step[kind];
        end
      end
    end
  end

  // symbol end
  // The bank can start in the last pilot's third phase, because it reads
  // that pilot's sums no earlier than they reach the registers.
  logic start;

  assign start = end_pending & fifo_empty & ~take & ~phase1;

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      end_pending <= 1'b0;
    end else begin
      end_pending <= (end_pending | pilots_end) & ~start;
    end
  end

  // A clear that arrives while the bank still reads the previous symbol's
  // sums and counts is held until the reads are done.
  assign clear = (pilots_start | clear_pending) & ~select_reading & ~end_pending;

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= (pilots_start | clear_pending) & (select_reading | end_pending);
    end
  end

  // slot of the last pilot taken, which sets the order of set selection
  logic [1:0] late_slot;

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      late_slot <= '0;
    end else if (take) begin
      late_slot <= head.slot;
    end
  end

  // Work of this cycle, which keeps the gate open for the next one. A pick
  // that is set must reach its bank before the gate closes, or the next open
  // edge would add its product again.
  assign work = pilot_valid | pilots_start | pilots_end | ~fifo_empty | engine_busy | sum_busy
              | end_pending | clear_pending | select_busy;

  // The gate opens one cycle after its enable, so every input event needs
  // the enable in the cycle before.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    (pilot_valid | pilots_start | pilots_end | take | sum_busy | select_busy) |-> $past(enable_next | reset));

  // The selection reads both lag magnitudes from the two edges before step 1.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    start |-> $past(enable_next | reset) && $past(enable_next | reset, 2));

  // set selection
  chest_acorr_select u_select (
    .clk(unit_clock),
    .reset,
    .scan_en,
    .start,
    .last_slot(late_slot),
    .thresholds,
    .total,
    .counts,
    .busy(select_busy),
    .reading(select_reading),
    .set_valid,
    .set_slot,
    .set_value
  );

  // Assertions start once the synchronized reset has been high on three edges
  // in a row. From a random start the synchronizer can give a shorter pulse
  // first, which leaves registers behind the clock gates unreset.
  logic [1:0] reset_edges = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_edges <= {reset_edges[0], reset};
    if (reset && reset_edges == 2'b11) begin
      reset_seen <= 1'b1;
    end
  end

  // The operand flops are clear whenever the arriving pilot is multiplied.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    (direct_operand != '0) |-> (current == '0) && (second_operand == '0));

  // Phase 0 multiplies the head of the FIFO, through both copies.
  for (genvar component = 0; component < 8; component++) begin : g_head_check
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
      take |-> first_source[component] == {2{head.data[16*component +: 16]}});
  end

  // The FIFO covers the front end's start-up burst only.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    push |-> (fill < FILL_BITS'(DEPTH)));

  // The next symbol's first pilot must come after the bank has read the
  // previous sums and the deferred clear has been applied, that is at least
  // nine cycles after pilots_end when the engine was idle.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    pilot_valid |-> ~clear & ~clear_pending & ~select_reading & ~end_pending);

endmodule
