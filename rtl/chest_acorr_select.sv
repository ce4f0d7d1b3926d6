// Set selection: normalizer and threshold compare bank, one slot a cycle
//
// After the sums of a symbol are complete, the slots pass through the bank
// in order. Stage 2 forms A1 and A2, stage 3 finds the shift s and cuts the
// four values to 18-bit mantissas, stage 4 builds every compare as one
// carry-save tree of two products, and stage 5 takes the signs. The count and
// threshold products that the trees need are formed in stages 1 to 3.

module chest_acorr_select
  import chest_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 start,
  input  thresholds_t                          thresholds,
  input  logic [2:0][SLOTS-1:0][1:0][SUM_BITS-1:0] total,
  input  logic [SLOTS-1:0][2:0][COUNT_BITS-1:0] counts,
  output logic                                 busy,
  output logic                                 reading,
  output logic                                 set_valid,
  output logic [1:0]                           set_slot,
  output logic [4:0]                           set_value
);

  localparam int MANTISSA_BITS = 18;
  localparam int WIDE_BITS = SUM_BITS + 1;
  localparam int SHIFTS = WIDE_BITS - MANTISSA_BITS + 1;
  localparam int DELAY_BITS = 38;
  localparam int SNR_BITS = 46;
  localparam int SCALED_BITS = 19;
  localparam int SNR_SCALED_BITS = 27;

  // slot sequence: stage n handles a slot n cycles after it started
  logic [6:1]      stage_valid;
  logic [6:1][1:0] stage_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_slot <= '0;
    end else begin
      if (start) begin
        stage_valid[1] <= 1'b1;
        stage_slot[1] <= 2'd0;
      end else if (stage_valid[1] & (stage_slot[1] != 2'd2)) begin
        stage_slot[1] <= stage_slot[1] + 2'd1;
      end else begin
        stage_valid[1] <= 1'b0;
      end
      stage_valid[6:2] <= stage_valid[5:1];
      stage_slot[6:2] <= stage_slot[5:1];
    end
  end

  assign busy = start | (|stage_valid);
  assign reading = start | (|stage_valid[3:1]);

  // slot 3 never occurs, and reads slot 2 to keep the select complete
  function automatic logic [1:0] slot_index(input logic [1:0] slot);
    return (slot == 2'd3) ? 2'd2 : slot;
  endfunction

  // count products, stage 1: counts of the slot, recoded
  logic [2:0][COUNT_BITS-1:0] slot_counts;
  logic [2:0][5:0][2:0]       count_digits;
  logic [2:0][5:0][2:0]       count_digits_q;

  assign slot_counts = counts[slot_index(stage_slot[1])];

  for (genvar index = 0; index < 3; index++) begin : g_count_booth
    chest_acorr_booth #(
      .WIDTH(12)
    ) u_booth (
      .value(12'(slot_counts[index])),
      .digits(count_digits[index])
    );
  end

  always_ff @(posedge clk) begin
    count_digits_q <= count_digits;
  end

  // count products, stage 2: threshold times count in carry-save
  // T1_k n1 and T2_k n2 for the lag compares, T3_k n0 for the SNR compares
  logic [6:0][1:0][SCALED_BITS-1:0]     lag_scaled;
  logic [6:0][1:0][SCALED_BITS-1:0]     lag_scaled_q;
  logic [2:0][1:0][SNR_SCALED_BITS-1:0] snr_scaled;
  logic [2:0][1:0][SNR_SCALED_BITS-1:0] snr_scaled_q;

  for (genvar index = 0; index < 7; index++) begin : g_lag_scale
    logic [6:0][SCALED_BITS-1:0] rows;
    logic [SCALED_BITS-1:0]      correction;
    logic [8:0]                  threshold;
    if (index < 4) begin : g_lag1
      assign threshold = {1'b0, thresholds.lag1[index]};
    end else begin : g_lag2
      assign threshold = {1'b0, thresholds.lag2[index-4]};
    end
    chest_acorr_rows #(
      .MULTIPLICAND_BITS(9),
      .DIGITS(6),
      .SHIFT(0),
      .WIDTH(SCALED_BITS)
    ) u_rows (
      .multiplicand(threshold),
      .digits(count_digits_q[(index < 4) ? 1 : 2]),
      .negate(1'b0),
      .rows,
      .correction
    );
    chest_acorr_csa #(
      .ROWS(8),
      .WIDTH(SCALED_BITS),
      .OUTPUTS(2)
    ) u_csa (
      .rows({rows, correction}),
      .reduced(lag_scaled[index])
    );
  end

  for (genvar index = 0; index < 3; index++) begin : g_snr_scale
    logic [6:0][SNR_SCALED_BITS-1:0] rows;
    logic [SNR_SCALED_BITS-1:0]      correction;
    chest_acorr_rows #(
      .MULTIPLICAND_BITS(17),
      .DIGITS(6),
      .SHIFT(0),
      .WIDTH(SNR_SCALED_BITS)
    ) u_rows (
      .multiplicand({1'b0, thresholds.snr[index]}),
      .digits(count_digits_q[0]),
      .negate(1'b0),
      .rows,
      .correction
    );
    chest_acorr_csa #(
      .ROWS(8),
      .WIDTH(SNR_SCALED_BITS),
      .OUTPUTS(2)
    ) u_csa (
      .rows({rows, correction}),
      .reduced(snr_scaled[index])
    );
  end

  always_ff @(posedge clk) begin
    lag_scaled_q <= lag_scaled;
    snr_scaled_q <= snr_scaled;
  end

  // count products, stage 3: carry-propagate add and recode, with the
  // plain counts n0 and n2 recoded beside them
  logic [6:0][SCALED_BITS-1:0]     lag_constant;
  logic [2:0][SNR_SCALED_BITS-1:0] snr_constant;
  logic [6:0][9:0][2:0]  lag_digits;
  logic [6:0][9:0][2:0]  lag_digits_q;
  logic [2:0][13:0][2:0] snr_digits;
  logic [2:0][13:0][2:0] snr_digits_q;
  logic [COUNT_BITS-1:0] late_pilots;
  logic [COUNT_BITS-1:0] late_triples;
  logic [5:0][2:0]       pilot_digits;
  logic [5:0][2:0]       pilot_digits_q;
  logic [5:0][2:0]       triple_digits;
  logic [5:0][2:0]       triple_digits_q;

  for (genvar index = 0; index < 7; index++) begin : g_lag_booth
    assign lag_constant[index] = lag_scaled_q[index][0] + lag_scaled_q[index][1];
    chest_acorr_booth #(
      .WIDTH(20)
    ) u_booth (
      .value(20'(lag_constant[index])),
      .digits(lag_digits[index])
    );
  end

  for (genvar index = 0; index < 3; index++) begin : g_snr_booth
    assign snr_constant[index] = snr_scaled_q[index][0] + snr_scaled_q[index][1];
    chest_acorr_booth #(
      .WIDTH(28)
    ) u_booth (
      .value(28'(snr_constant[index])),
      .digits(snr_digits[index])
    );
  end

  assign late_pilots = counts[slot_index(stage_slot[3])][0];
  assign late_triples = counts[slot_index(stage_slot[3])][2];

  chest_acorr_booth #(
    .WIDTH(12)
  ) u_pilot_booth (
    .value(12'(late_pilots)),
    .digits(pilot_digits)
  );

  chest_acorr_booth #(
    .WIDTH(12)
  ) u_triple_booth (
    .value(12'(late_triples)),
    .digits(triple_digits)
  );

  always_ff @(posedge clk) begin
    lag_digits_q <= lag_digits;
    snr_digits_q <= snr_digits;
    pilot_digits_q <= pilot_digits;
    triple_digits_q <= triple_digits;
  end

  // The slot selects of stages 2 and 3 are decoded a cycle ahead because
  // they drive every bit of the wide muxes.
  logic [SLOTS-1:0] lag_pick;
  logic [SLOTS-1:0] power_pick;

  always_ff @(posedge clk) begin
    for (int index = 0; index < SLOTS; index++) begin
      lag_pick[index] <= stage_slot[1] == 2'(index);
      power_pick[index] <= stage_slot[2] == 2'(index);
    end
  end

  // stage 2: A1 = |Re R1| + |Im R1|, A2 likewise
  logic [1:0][SUM_BITS-1:0]  lag1_slot;
  logic [1:0][SUM_BITS-1:0]  lag2_slot;
  logic [1:0][WIDE_BITS-1:0] lag_magnitude;

  always_comb begin
    lag1_slot = '0;
    lag2_slot = '0;
    for (int index = 0; index < SLOTS; index++) begin
      for (int component = 0; component < 2; component++) begin
        lag1_slot[component] = lag1_slot[component] | ({SUM_BITS{lag_pick[index]}} & total[0][index][component]);
        lag2_slot[component] = lag2_slot[component] | ({SUM_BITS{lag_pick[index]}} & total[1][index][component]);
      end
    end
  end

  always_ff @(posedge clk) begin
    lag_magnitude[0] <= WIDE_BITS'(lag1_slot[0] ^ {SUM_BITS{lag1_slot[0][SUM_BITS-1]}})
                      + WIDE_BITS'(lag1_slot[1] ^ {SUM_BITS{lag1_slot[1][SUM_BITS-1]}})
                      + WIDE_BITS'(lag1_slot[0][SUM_BITS-1])
                      + WIDE_BITS'(lag1_slot[1][SUM_BITS-1]);
    lag_magnitude[1] <= WIDE_BITS'(lag2_slot[0] ^ {SUM_BITS{lag2_slot[0][SUM_BITS-1]}})
                      + WIDE_BITS'(lag2_slot[1] ^ {SUM_BITS{lag2_slot[1][SUM_BITS-1]}})
                      + WIDE_BITS'(lag2_slot[0][SUM_BITS-1])
                      + WIDE_BITS'(lag2_slot[1][SUM_BITS-1]);
  end

  // stage 3: normalization shift and 18-bit mantissas
  // order: 0 R0, 1 D, 2 A1, 3 A2
  logic [3:0][WIDE_BITS-1:0]     value;
  logic [WIDE_BITS-1:0]          combined;
  logic [WIDE_BITS:0]            occupied;
  logic [SHIFTS-1:0]             shift;
  logic [3:0][MANTISSA_BITS-1:0] mantissa;
  logic [3:0][MANTISSA_BITS-1:0] mantissa_q;

  always_comb begin
    value[0] = '0;
    value[1] = '0;
    for (int index = 0; index < SLOTS; index++) begin
      value[0] = value[0] | ({WIDE_BITS{power_pick[index]}} & WIDE_BITS'(total[2][index][0]));
      value[1] = value[1] | ({WIDE_BITS{power_pick[index]}} & WIDE_BITS'(total[2][index][1]));
    end
  end
  assign value[2] = lag_magnitude[0];
  assign value[3] = lag_magnitude[1];
  assign combined = value[0] | value[1] | value[2] | value[3];

  // occupied[i] is set when any bit at or above i is set
  assign occupied[WIDE_BITS] = 1'b0;
  for (genvar bit_index = 0; bit_index < WIDE_BITS; bit_index++) begin : g_occupied
    assign occupied[bit_index] = |combined[WIDE_BITS-1:bit_index];
  end

  assign shift[0] = ~occupied[MANTISSA_BITS];
  for (genvar amount = 1; amount < SHIFTS; amount++) begin : g_shift
    assign shift[amount] = occupied[MANTISSA_BITS+amount-1] & ~occupied[MANTISSA_BITS+amount];
  end

  always_comb begin
    mantissa = '0;
    for (int index = 0; index < 4; index++) begin
      for (int amount = 0; amount < SHIFTS; amount++) begin
        mantissa[index] = mantissa[index] | ({MANTISSA_BITS{shift[amount]}} & MANTISSA_BITS'(value[index] >> amount));
      end
    end
  end

  always_ff @(posedge clk) begin
    mantissa_q <= mantissa;
  end

  // stage 4: compare trees in carry-save
  // delay compare k: R0' T n - 256 A' n0 - 1 >= 0, SNR compare k: 16 R0' n2 - D' T3_k n0 >= 0
  logic [6:0][2:0][DELAY_BITS-1:0] delay_tree;
  logic [6:0][2:0][DELAY_BITS-1:0] delay_tree_q;
  logic [2:0][3:0][SNR_BITS-1:0]   snr_tree;
  logic [2:0][3:0][SNR_BITS-1:0]   snr_tree_q;

  for (genvar index = 0; index < 7; index++) begin : g_delay_tree
    logic [10:0][DELAY_BITS-1:0] power_rows;
    logic [DELAY_BITS-1:0]       power_correction;
    logic [6:0][DELAY_BITS-1:0]  lag_rows;
    logic [DELAY_BITS-1:0]       lag_correction;
    logic [DELAY_BITS-1:0]       constant;

    chest_acorr_rows #(
      .MULTIPLICAND_BITS(MANTISSA_BITS + 1),
      .DIGITS(10),
      .SHIFT(0),
      .WIDTH(DELAY_BITS)
    ) u_power_rows (
      .multiplicand({1'b0, mantissa_q[0]}),
      .digits(lag_digits_q[index]),
      .negate(1'b0),
      .rows(power_rows),
      .correction(power_correction)
    );

    chest_acorr_rows #(
      .MULTIPLICAND_BITS(MANTISSA_BITS + 1),
      .DIGITS(6),
      .SHIFT(8),
      .WIDTH(DELAY_BITS)
    ) u_lag_rows (
      .multiplicand({1'b0, mantissa_q[(index < 4) ? 2 : 3]}),
      .digits(pilot_digits_q),
      .negate(1'b1),
      .rows(lag_rows),
      .correction(lag_correction)
    );

    // the -1 turns the strict compare into a sign test
    assign constant = power_correction + lag_correction - DELAY_BITS'(1);

    chest_acorr_csa #(
      .ROWS(19),
      .WIDTH(DELAY_BITS),
      .OUTPUTS(3)
    ) u_csa (
      .rows({power_rows, lag_rows, constant}),
      .reduced(delay_tree[index])
    );
  end

  for (genvar index = 0; index < 3; index++) begin : g_snr_tree
    logic [6:0][SNR_BITS-1:0]  power_rows;
    logic [SNR_BITS-1:0]       power_correction;
    logic [14:0][SNR_BITS-1:0] noise_rows;
    logic [SNR_BITS-1:0]       noise_correction;

    chest_acorr_rows #(
      .MULTIPLICAND_BITS(MANTISSA_BITS + 1),
      .DIGITS(6),
      .SHIFT(4),
      .WIDTH(SNR_BITS)
    ) u_power_rows (
      .multiplicand({1'b0, mantissa_q[0]}),
      .digits(triple_digits_q),
      .negate(1'b0),
      .rows(power_rows),
      .correction(power_correction)
    );

    chest_acorr_rows #(
      .MULTIPLICAND_BITS(MANTISSA_BITS + 1),
      .DIGITS(14),
      .SHIFT(0),
      .WIDTH(SNR_BITS)
    ) u_noise_rows (
      .multiplicand({1'b0, mantissa_q[1]}),
      .digits(snr_digits_q[index]),
      .negate(1'b1),
      .rows(noise_rows),
      .correction(noise_correction)
    );

    chest_acorr_csa #(
      .ROWS(23),
      .WIDTH(SNR_BITS),
      .OUTPUTS(4)
    ) u_csa (
      .rows({power_rows, noise_rows, SNR_BITS'(power_correction + noise_correction)}),
      .reduced(snr_tree[index])
    );
  end

  always_ff @(posedge clk) begin
    delay_tree_q <= delay_tree;
    snr_tree_q <= snr_tree;
  end

  // stage 5: signs of the compares
  logic [6:0][DELAY_BITS-1:0] delay_difference;
  logic [2:0][SNR_BITS-1:0]   snr_difference;
  logic [6:0]                 delay_hit;
  logic [2:0]                 snr_hit;

  for (genvar index = 0; index < 7; index++) begin : g_delay_sign
    assign delay_difference[index] = delay_tree_q[index][0] + delay_tree_q[index][1] + delay_tree_q[index][2];
  end

  for (genvar index = 0; index < 3; index++) begin : g_snr_sign
    assign snr_difference[index] = snr_tree_q[index][0] + snr_tree_q[index][1] + snr_tree_q[index][2] + snr_tree_q[index][3];
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 7; index++) begin
      delay_hit[index] <= ~delay_difference[index][DELAY_BITS-1];
    end
    for (int index = 0; index < 3; index++) begin
      snr_hit[index] <= ~snr_difference[index][SNR_BITS-1];
    end
  end

  // set = 8 snr + delay
  logic [2:0] delay_count;
  logic [1:0] snr_count;

  always_comb begin
    delay_count = '0;
    for (int index = 0; index < 7; index++) begin
      delay_count = delay_count + 3'(delay_hit[index]);
    end
    snr_count = '0;
    for (int index = 0; index < 3; index++) begin
      snr_count = snr_count + 2'(snr_hit[index]);
    end
  end

  assign set_valid = stage_valid[6];
  assign set_slot = stage_slot[6];
  assign set_value = {snr_count, delay_count};

endmodule
