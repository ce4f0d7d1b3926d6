// Set selection of the first pass: normalizer, count products and threshold tests
//
// After start only the slot of the last pilot can still change, so that slot
// goes through second, or third when it is slot 2, once its sums are final. A
// slot enters every second cycle and takes three engine cycles: the count
// products R' n2, D' n0 and A2' n0, then R' n1 and A1' n0 beside the lag-2
// tests and the first SNR test, then the lag-1 tests and the second SNR test.
// Every test compares exact products, so the sets equal the formula bit for bit.

module chest_acorr_select
  import chest_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     scan_en,
  input  logic                                     start,
  input  logic [1:0]                               last_slot,
  input  thresholds_t                              thresholds,
  input  logic [2:0][SLOTS-1:0][1:0][SUM_BITS-1:0] total,
  input  logic [SLOTS-1:0][2:0][COUNT_BITS-1:0]    counts,
  output logic                                     busy,
  output logic                                     reading,
  output logic                                     set_valid,
  output logic [1:0]                               set_slot,
  output logic [4:0]                               set_value
);

  localparam int MANTISSA_BITS = 18;
  localparam int WIDE_BITS = SUM_BITS + 1;
  localparam int SCALED_BITS = MANTISSA_BITS + COUNT_BITS;
  localparam int TRIPLE_BITS = COUNT_BITS + 2;
  localparam int LAG_BITS = SCALED_BITS + 8;
  localparam int SNR_BITS = 33;

  // cycle count from start
  // Slots are normalized in cycles 1, 3 and 5, and their sets are ready in
  // cycles 5, 7 and 9.
  logic       running;
  logic [3:0] step;
  logic       odd;
  logic       swap;
  logic       swap_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      step <= '0;
      swap <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      step <= 4'd1;
      swap <= last_slot == 2'd0;
    end else if (running) begin
      running <= step != 4'd9;
      step <= step + 4'd1;
    end
  end

  assign odd = step[0];
  assign swap_now = running ? swap : last_slot == 2'd0;
  assign busy = start | running;
  assign reading = start | (running & (step <= 4'd5));

  // processing order: 1, 0, 2 with the last pilot in slot 0, otherwise 0, 1, 2
  function automatic logic [SLOTS-1:0] pick(input logic [1:0] position, input logic swapped);
    logic [1:0] slot;
    slot = position[1] ? 2'd2 : {1'b0, position[0] ^ swapped};
    return SLOTS'(1) << slot;
  endfunction

  // lag magnitudes, A = |Re| + |Im|
  // One adder forms A1 and A2 in turn. While idle it alternates between the
  // two of the first slot, whose sums are final two and one cycles before
  // start, and it keeps alternating through the start cycle, so both are
  // current in cycle 1. The selects come from flops, decoded by slot and
  // lag, because they drive every bit of the wide mux. The power select is
  // kept once for each of its three words, to spread the load.
  logic [1:0][SLOTS-1:0]     lag_select;
  logic                      second;
  logic                      second_next;
  logic [SLOTS-1:0]          lag_next;
  logic [2:0][SLOTS-1:0]     power_pick;
  logic [1:0][SUM_BITS-1:0]  lag_sum;
  logic [WIDE_BITS-1:0]      lag_magnitude;
  logic [1:0][WIDE_BITS-1:0] magnitude;
  logic                      first_clock;
  logic                      second_clock;

  always_comb begin
    if (reset | start) begin
      second_next = 1'b0;
    end else if (running) begin
      second_next = odd;
    end else begin
      second_next = ~second;
    end
  end

  assign lag_next = pick(2'(running ? (step[3:1] + 3'd1) : {2'd0, start}), swap_now);

  always_ff @(posedge clk) begin
    second <= second_next;
    lag_select[0] <= lag_next & {SLOTS{~second_next}};
    lag_select[1] <= lag_next & {SLOTS{second_next}};
    power_pick <= {3{pick(2'(running ? step[3:1] : 3'd0), swap_now)}};
  end

  always_comb begin
    lag_sum = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int part = 0; part < 2; part++) begin
        lag_sum[part] = lag_sum[part]
                      | ({SUM_BITS{lag_select[0][slot]}} & total[0][slot][part])
                      | ({SUM_BITS{lag_select[1][slot]}} & total[1][slot][part]);
      end
    end
  end

  assign lag_magnitude = WIDE_BITS'(lag_sum[0] ^ {SUM_BITS{lag_sum[0][SUM_BITS-1]}})
                       + WIDE_BITS'(lag_sum[1] ^ {SUM_BITS{lag_sum[1][SUM_BITS-1]}})
                       + WIDE_BITS'(lag_sum[0][SUM_BITS-1])
                       + WIDE_BITS'(lag_sum[1][SUM_BITS-1]);

  chest_clock_gate u_first_gate (
    .clk,
    .enable(~second | reset),
    .test_enable(scan_en),
    .gated_clock(first_clock)
  );

  chest_clock_gate u_second_gate (
    .clk,
    .enable(second | reset),
    .test_enable(scan_en),
    .gated_clock(second_clock)
  );

  always_ff @(posedge first_clock) begin
    magnitude[0] <= lag_magnitude;
  end

  always_ff @(posedge second_clock) begin
    magnitude[1] <= lag_magnitude;
  end

  // normalization
  // order: 0 R0, 1 D, 2 A1, 3 A2
  logic [3:0][WIDE_BITS-1:0]     value;
  logic [WIDE_BITS-1:0]          combined;
  logic [4:0]                    shift;
  logic [3:0][MANTISSA_BITS-1:0] mantissa;
  logic [2:0][COUNT_BITS-1:0]    slot_counts;

  always_comb begin
    value[0] = '0;
    value[1] = '0;
    slot_counts = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      value[0] = value[0] | ({WIDE_BITS{power_pick[0][slot]}} & WIDE_BITS'(total[2][slot][0]));
      value[1] = value[1] | ({WIDE_BITS{power_pick[1][slot]}} & WIDE_BITS'(total[2][slot][1]));
      slot_counts = slot_counts | ({3*COUNT_BITS{power_pick[2][slot]}} & counts[slot]);
    end
  end

  assign value[2] = magnitude[0];
  assign value[3] = magnitude[1];
  assign combined = value[0] | value[1] | value[2] | value[3];

  // s = max(0, bit length - 18)
  always_comb begin
    shift = '0;
    for (int bit_index = MANTISSA_BITS; bit_index < WIDE_BITS; bit_index++) begin
      if (combined[bit_index]) begin
        shift = 5'(bit_index - MANTISSA_BITS + 1);
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_mantissa
    assign mantissa[index] = MANTISSA_BITS'(value[index] >> shift);
  end

  // operands of the count products
  // Each product has its own operand flops, loaded so that the even cycle
  // after normalization finds R', n2, D' and A2', and the odd cycle R', n1
  // and A1'. Only R' and n0 are held over both cycles.
  logic                     slot_clock;
  logic [MANTISSA_BITS-1:0] power_factor;
  logic [MANTISSA_BITS-1:0] noise_factor;
  logic [MANTISSA_BITS-1:0] lag1_factor;
  logic [MANTISSA_BITS-1:0] lag_factor;
  logic [COUNT_BITS-1:0]    pilots;
  logic [TRIPLE_BITS-1:0]   pilots_triple;
  logic [COUNT_BITS-1:0]    pairs;
  logic [TRIPLE_BITS-1:0]   pairs_triple;
  logic [COUNT_BITS-1:0]    power_count;
  logic [TRIPLE_BITS-1:0]   power_triple;

  function automatic logic [TRIPLE_BITS-1:0] triple(input logic [COUNT_BITS-1:0] count);
    return TRIPLE_BITS'(count) + TRIPLE_BITS'({count, 1'b0});
  endfunction

  chest_clock_gate u_slot_gate (
    .clk,
    .enable((running & odd & (step <= 4'd5)) | reset),
    .test_enable(scan_en),
    .gated_clock(slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    power_factor <= mantissa[0];
    pilots <= slot_counts[0];
    pilots_triple <= triple(slot_counts[0]);
  end

  always_ff @(posedge clk) begin
    noise_factor <= mantissa[1];
    lag1_factor <= mantissa[2];
    lag_factor <= odd ? mantissa[3] : lag1_factor;
    pairs <= slot_counts[1];
    pairs_triple <= triple(slot_counts[1]);
    power_count <= odd ? slot_counts[2] : pairs;
    power_triple <= odd ? triple(slot_counts[2]) : pairs_triple;
  end

  // mantissa times count, radix 4 with 3n precomputed
  function automatic logic [SCALED_BITS-1:0] product(input logic [MANTISSA_BITS-1:0] factor,
                                                     input logic [COUNT_BITS-1:0] count,
                                                     input logic [TRIPLE_BITS-1:0] count_triple);
    logic [SCALED_BITS-1:0] row;
    logic [SCALED_BITS-1:0] sum;
    sum = '0;
    for (int digit = 0; digit < MANTISSA_BITS / 2; digit++) begin
      case (factor[2*digit +: 2])
        2'd1: row = SCALED_BITS'(count);
        2'd2: row = SCALED_BITS'({count, 1'b0});
        2'd3: row = SCALED_BITS'(count_triple);
        default: row = '0;
      endcase
      sum = sum + (row << (2 * digit));
    end
    return sum;
  endfunction

  // count products
  // R' n2 and D' n0 are held for both SNR tests. The lag tests read R' n and
  // A' n0 a cycle after they are formed.
  logic                   pair_clock;
  logic [SCALED_BITS-1:0] power_scaled;
  logic [SCALED_BITS-1:0] snr_power;
  logic [SCALED_BITS-1:0] noise_scaled;
  logic [SCALED_BITS-1:0] lag_power;
  logic [SCALED_BITS-1:0] lag_scaled;

  assign power_scaled = product(power_factor, power_count, power_triple);

  chest_clock_gate u_pair_gate (
    .clk,
    .enable((running & ~odd) | reset),
    .test_enable(scan_en),
    .gated_clock(pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    snr_power <= power_scaled;
    noise_scaled <= product(noise_factor, pilots, pilots_triple);
  end

  always_ff @(posedge clk) begin
    lag_power <= power_scaled;
    lag_scaled <= product(lag_factor, pilots, pilots_triple);
  end

  // lag tests, 256 A' n0 < T R' n
  // Odd cycles test lag 2 in units 0 to 2, even cycles lag 1 in all four. The
  // thresholds are selected and recoded a cycle ahead, to keep both out of
  // the multipliers, and each digit is kept twice, one copy for each half of
  // its rows. With X = T R' n and Y = 256 A' n0, X > Y exactly when X + ~Y
  // is not negative, so ~Y joins the rows and one carry network gives the
  // sign, as in the SNR tests.
  localparam int LAG_DIGITS = 5;

  logic [3:0][LAG_DIGITS-1:0][2:0]             lag_recoded;
  logic [3:0][1:0][LAG_DIGITS-1:0][2:0]        lag_digits;
  logic [3:0][LAG_DIGITS:0][LAG_BITS:0]        lag_rows;
  logic [3:0][LAG_BITS:0]                      lag_correction;
  logic [3:0][LAG_DIGITS+2:0][LAG_BITS:0]      lag_terms;
  logic [3:0][1:0][LAG_BITS:0]                 lag_pair;
  logic [3:0][LAG_BITS:0]                      lag_margin;
  logic [3:0]                                  lag_hit;

  for (genvar index = 0; index < 4; index++) begin : g_lag
    chest_acorr_booth #(
      .WIDTH(10)
    ) u_booth (
      .value({2'b00, (running && !odd && index < 3) ? thresholds.lag2[index % 3] : thresholds.lag1[index]}),
      .digits(lag_recoded[index])
    );

    always_ff @(posedge clk) begin
      lag_digits[index] <= {2{lag_recoded[index]}};
    end

    chest_acorr_rows #(
      .MULTIPLICAND_BITS(SCALED_BITS + 1),
      .DIGITS(LAG_DIGITS),
      .SHIFT(0),
      .WIDTH(LAG_BITS + 1),
      .SOURCES(1),
      .DIGIT_COPIES(2)
    ) u_rows (
      .multiplicand({1'b0, lag_power}),
      .digits(lag_digits[index]),
      .negate(1'b0),
      .rows(lag_rows[index]),
      .correction(lag_correction[index])
    );

    assign lag_terms[index] = {~(LAG_BITS+1)'({lag_scaled, 8'd0}), lag_correction[index], lag_rows[index]};

    chest_acorr_csa #(
      .ROWS(LAG_DIGITS + 3),
      .WIDTH(LAG_BITS + 1),
      .OUTPUTS(2)
    ) u_csa (
      .rows(lag_terms[index]),
      .reduced(lag_pair[index])
    );

    assign lag_margin[index] = lag_pair[index][0] + lag_pair[index][1];

    always_ff @(posedge clk) begin
      lag_hit[index] <= ~lag_margin[index][LAG_BITS];
    end
  end

  // SNR tests, 16 R' n2 >= T3 D' n0
  // The two tests search the sorted thresholds: the middle one first, then
  // the largest after a pass and the smallest after a fail. The second test
  // forms both candidate products and picks a result with use_max, so that
  // no multiplier sits in the loop through use_max.
  logic [2:0]  below;
  logic [15:0] smallest;
  logic [15:0] middle;
  logic [15:0] largest;
  logic [15:0] smallest_q;
  logic [15:0] middle_q;
  logic [15:0] largest_q;
  logic [5:0]  smallest_length;
  logic [5:0]  middle_length;
  logic [5:0]  largest_length;
  logic [5:0]  low_length;
  logic        use_max;
  logic        snr_hit;

  // below: T3_0 < T3_1, T3_0 < T3_2, T3_1 < T3_2
  assign below[0] = thresholds.snr[0] < thresholds.snr[1];
  assign below[1] = thresholds.snr[0] < thresholds.snr[2];
  assign below[2] = thresholds.snr[1] < thresholds.snr[2];

  always_comb begin
    case (below)
      3'b111: {largest, middle, smallest} = {thresholds.snr[2], thresholds.snr[1], thresholds.snr[0]};
      3'b110: {largest, middle, smallest} = {thresholds.snr[2], thresholds.snr[0], thresholds.snr[1]};
      3'b100: {largest, middle, smallest} = {thresholds.snr[0], thresholds.snr[2], thresholds.snr[1]};
      3'b011: {largest, middle, smallest} = {thresholds.snr[1], thresholds.snr[2], thresholds.snr[0]};
      3'b001: {largest, middle, smallest} = {thresholds.snr[1], thresholds.snr[0], thresholds.snr[2]};
      default: {largest, middle, smallest} = {thresholds.snr[0], thresholds.snr[1], thresholds.snr[2]};
    endcase
  end

  // 16 R' n2 is below 2^32. A product T3 D' n0 whose factors have bit
  // lengths that add up to 34 or more is at least 2^32 and fails, and any
  // other fits in 33 bits, so the difference is formed in 34 bits only.
  function automatic logic [5:0] bit_length(input logic [SCALED_BITS-1:0] number);
    logic [5:0] length;
    length = '0;
    for (int bit_index = 0; bit_index < SCALED_BITS; bit_index++) begin
      if (number[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
    return length;
  endfunction

  // sorted thresholds
  // The thresholds change only while every context is disabled, so the sort,
  // the bit lengths and the digits of the largest are registered. They settle
  // long before a selection reads them.
  logic [1:0][8:0][2:0] largest_digits;
  logic [1:0][8:0][2:0] low_digits;
  logic [8:0][2:0] sorted_digits;
  logic [8:0][2:0] recoded_low;

  chest_acorr_booth #(
    .WIDTH(18)
  ) u_largest_booth (
    .value({2'b00, largest_q}),
    .digits(sorted_digits)
  );

  chest_acorr_booth #(
    .WIDTH(18)
  ) u_low_booth (
    .value({2'b00, odd ? smallest_q : middle_q}),
    .digits(recoded_low)
  );

  always_ff @(posedge clk) begin
    smallest_q <= smallest;
    middle_q <= middle;
    largest_q <= largest;
    smallest_length <= bit_length(SCALED_BITS'(smallest_q));
    middle_length <= bit_length(SCALED_BITS'(middle_q));
    largest_length <= bit_length(SCALED_BITS'(largest_q));
    largest_digits <= {2{sorted_digits}};
  end

  always_ff @(posedge clk) begin
    low_digits <= {2{recoded_low}};
    low_length <= odd ? smallest_length : middle_length;
  end

  // candidate tests
  // The rows of T3 D' n0 are written out, so that synthesis does not share
  // one product between the two candidates and put use_max back in front of
  // it. With S the product and P = 16 R' n2, P >= S exactly when S + ~P is
  // negative in 34 bits, so ~P and the row constant join the rows and one
  // carry network gives the sign.
  logic [1:0][1:0][8:0][2:0]         candidate_digits;
  logic [1:0][9:0][SNR_BITS:0]       candidate_rows;
  logic [1:0][SNR_BITS:0]            candidate_correction;
  logic [1:0][11:0][SNR_BITS:0]      candidate_terms;
  logic [1:0][1:0][SNR_BITS:0]       candidate_pair;
  logic [1:0][SNR_BITS:0]            candidate_sum;
  logic [1:0][5:0]                   candidate_length;
  (* keep *) logic [1:0]             candidate_pass;
  logic [5:0]                        noise_length;
  logic                              snr_pass;

  // The top digit of an unsigned threshold is its bit 15, never negative
  // and never two, so only that bit of it is taken from the flops. Each
  // digit is kept twice, one copy for each half of its rows.
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    assign candidate_digits[0][copy] = {{2'b00, low_digits[copy][8][0]}, low_digits[copy][7:0]};
    assign candidate_digits[1][copy] = {{2'b00, largest_digits[copy][8][0]}, largest_digits[copy][7:0]};
  end
  assign candidate_length[0] = low_length;
  assign candidate_length[1] = largest_length;
  assign noise_length = bit_length(noise_scaled);

  for (genvar candidate = 0; candidate < 2; candidate++) begin : g_candidate
    chest_acorr_rows #(
      .MULTIPLICAND_BITS(SCALED_BITS + 1),
      .DIGITS(9),
      .SHIFT(0),
      .WIDTH(SNR_BITS + 1),
      .SOURCES(1),
      .DIGIT_COPIES(2)
    ) u_rows (
      .multiplicand({1'b0, noise_scaled}),
      .digits(candidate_digits[candidate]),
      .negate(1'b0),
      .rows(candidate_rows[candidate]),
      .correction(candidate_correction[candidate])
    );

    assign candidate_terms[candidate] = {~(SNR_BITS+1)'({snr_power, 4'd0}), candidate_correction[candidate],
                                         candidate_rows[candidate]};

    chest_acorr_csa #(
      .ROWS(12),
      .WIDTH(SNR_BITS + 1),
      .OUTPUTS(2)
    ) u_csa (
      .rows(candidate_terms[candidate]),
      .reduced(candidate_pair[candidate])
    );

    assign candidate_sum[candidate] = candidate_pair[candidate][0] + candidate_pair[candidate][1];
    assign candidate_pass[candidate] = (noise_length + candidate_length[candidate]) < 6'd34
                                     && candidate_sum[candidate][SNR_BITS];
  end

  // The two results are kept nets for the same reason.
  assign snr_pass = use_max ? candidate_pass[1] : candidate_pass[0];

  always_ff @(posedge clk) begin
    snr_hit <= snr_pass;
    use_max <= odd & snr_pass;
  end

  // first half, a cycle later
  logic [1:0] first_count;
  logic       first_snr;

  always_ff @(posedge clk) begin
    first_count <= 2'(lag_hit[0]) + 2'(lag_hit[1]) + 2'(lag_hit[2]);
    first_snr <= snr_hit;
  end

  // set = 8 snr + delay
  logic [2:0] delay;
  logic [1:0] snr;
  logic [4:0] result;
  logic [4:0] held;

  assign delay = 3'(first_count) + 3'(lag_hit[0]) + 3'(lag_hit[1]) + 3'(lag_hit[2]) + 3'(lag_hit[3]);
  assign snr = first_snr ? 2'(2'd2 + 2'(snr_hit)) : 2'(snr_hit);
  assign result = {snr, delay};

  always_ff @(posedge clk) begin
    if (running && step == 4'd5) begin
      held <= result;
    end
  end

  // outputs in slot order
  // Slot 0 leaves in cycle 5, or in cycle 7 when it was processed second,
  // and slot 1 then follows from the held result in cycle 8.
  always_comb begin
    set_valid = 1'b0;
    set_slot = 2'd0;
    set_value = result;
    if (running) begin
      case (step)
        4'd5: begin
          set_valid = ~swap;
        end
        4'd7: begin
          set_valid = 1'b1;
          set_slot = {1'b0, ~swap};
        end
        4'd8: begin
          set_valid = swap;
          set_slot = 2'd1;
          set_value = held;
        end
        4'd9: begin
          set_valid = 1'b1;
          set_slot = 2'd2;
        end
        default: ;
      endcase
    end
  end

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

  // The next symbol can end only after the last set of this one.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) start |-> ~running);

endmodule
