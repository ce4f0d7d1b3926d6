// Residuals and the 16 real outer products, one beat of four values a cycle
//
// A pilot RE's residual e = sat16(h - est) is formed in one cycle. Pilot
// REs are four issue cycles apart, so the four dots then take the four
// beats of the matrix in turn: the diagonal, then Re and Im of R01 and R02,
// of R03 and R12, and of R13 and R23. Each beat's operands are picked and
// recoded a cycle before its dots.

module chest_trk_products
  import chest_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 residual_valid,
  input  residual_word_t       residual,
  input  logic                 fill_set,
  output logic                 value_valid,
  output logic [1:0]           value_beat,
  output logic [1:0]           value_slot,
  output logic                 value_set,
  output logic [3:0][33:0]     value
);

  localparam int PRODUCT_BITS = 34;

  // residual, components 2a (I) and 2a + 1 (Q) of antenna a
  logic [7:0][15:0]     error;
  logic [7:0][15:0]     error_q;
  logic [1:0]           error_slot;
  logic                 error_set;

  for (genvar component = 0; component < 8; component++) begin : g_error
    logic signed [16:0] difference;
    assign difference = 17'($signed(residual.pilot[16*component +: 16])) - 17'($signed(residual.estimate[16*component +: 16]));
    always_comb begin
      if (difference > 17'sd32767) begin
        error[component] = 16'h7fff;
      end else if (difference < -17'sd32768) begin
        error[component] = 16'h8000;
      end else begin
        error[component] = difference[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (residual_valid) begin
      error_q <= error;
      error_slot <= residual.slot;
      error_set <= fill_set;
    end
  end

  // beat sequence
  logic [3:0] beat_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_active <= '0;
    end else begin
      beat_active <= {beat_active[2:0], residual_valid};
    end
  end

  // pairs (a, b) of each dot and beat; Im dots are 1 and 3 of beats 1 to 3
  localparam logic [3:0][3:0][1:0] ROW = {
    {2'd2, 2'd2, 2'd1, 2'd1},
    {2'd1, 2'd1, 2'd0, 2'd0},
    {2'd0, 2'd0, 2'd0, 2'd0},
    {2'd3, 2'd2, 2'd1, 2'd0}
  };
  localparam logic [3:0][3:0][1:0] COLUMN = {
    {2'd3, 2'd3, 2'd3, 2'd3},
    {2'd2, 2'd2, 2'd3, 2'd3},
    {2'd2, 2'd2, 2'd1, 2'd1},
    {2'd3, 2'd2, 2'd1, 2'd0}
  };

  logic [1:0] beat;

  always_comb begin
    beat = 2'd0;
    for (int index = 1; index < 4; index++) begin
      if (beat_active[index]) begin
        beat = 2'(index);
      end
    end
  end

  // operands of each dot for the beat
  logic [3:0][1:0][15:0]     operand;
  logic [3:0][1:0][7:0][2:0] operand_digits;
  logic [3:0]                operand_imaginary;
  logic                      operand_valid;
  logic [1:0]                operand_beat;

  for (genvar dot = 0; dot < 4; dot++) begin : g_operand
    logic [1:0]           row;
    logic [1:0]           column;
    logic                 imaginary;
    logic [1:0][15:0]     multiplier;
    logic [1:0][7:0][2:0] recoded;

    assign row = ROW[beat][dot];
    assign column = COLUMN[beat][dot];
    assign imaginary = (beat != 2'd0) && dot[0];

    // Re = aI bI + aQ bQ, Im = aQ bI - aI bQ
    assign multiplier[0] = imaginary ? error_q[2*row+1] : error_q[2*row];
    assign multiplier[1] = imaginary ? error_q[2*row] : error_q[2*row+1];

    for (genvar term = 0; term < 2; term++) begin : g_term
      chest_acorr_booth #(
        .WIDTH(16)
      ) u_booth (
        .value(multiplier[term]),
        .digits(recoded[term])
      );
    end

    always_ff @(posedge clk) begin
      operand[dot][0] <= error_q[2*column];
      operand[dot][1] <= error_q[2*column+1];
      operand_digits[dot] <= recoded;
      operand_imaginary[dot] <= imaginary;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      operand_beat <= '0;
    end else begin
      operand_valid <= |beat_active;
      operand_beat <= beat;
    end
  end

  // dots
  logic [3:0][3:0][PRODUCT_BITS-1:0] reduced;
  logic [3:0][3:0][PRODUCT_BITS-1:0] reduced_q;
  logic [PRODUCT_BITS-1:0]           dot_correction;

  for (genvar dot = 0; dot < 4; dot++) begin : g_dot
    logic [PRODUCT_BITS-1:0] correction;

    chest_acorr_dot #(
      .WIDTH(PRODUCT_BITS),
      .OUTPUTS(4)
    ) u_dot (
      .multiplicand(operand[dot]),
      .digits(operand_digits[dot]),
      .negate({operand_imaginary[dot], 1'b0}),
      .reduced(reduced[dot]),
      .correction
    );

    if (dot == 0) begin : g_correction
      assign dot_correction = correction;
    end
  end

  logic       reduced_valid;
  logic [1:0] reduced_beat;

  always_ff @(posedge clk) begin
    reduced_q <= reduced;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reduced_valid <= 1'b0;
      reduced_beat <= '0;
    end else begin
      reduced_valid <= operand_valid;
      reduced_beat <= operand_beat;
    end
  end

  // final reduction and carry-propagate add
  logic [3:0][1:0][PRODUCT_BITS-1:0] pair;

  for (genvar dot = 0; dot < 4; dot++) begin : g_pair
    chest_acorr_csa #(
      .ROWS(5),
      .WIDTH(PRODUCT_BITS),
      .OUTPUTS(2)
    ) u_csa (
      .rows({reduced_q[dot], dot_correction}),
      .reduced(pair[dot])
    );
  end

  always_ff @(posedge clk) begin
    for (int dot = 0; dot < 4; dot++) begin
      value[dot] <= pair[dot][0] + pair[dot][1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      value_valid <= 1'b0;
      value_beat <= '0;
    end else begin
      value_valid <= reduced_valid;
      value_beat <= reduced_beat;
    end
  end

  // slot and set of the residual in flight
  logic [1:0] operand_slot;
  logic       operand_set;
  logic [1:0] reduced_slot;
  logic       reduced_set;

  always_ff @(posedge clk) begin
    operand_slot <= error_slot;
    operand_set <= error_set;
    reduced_slot <= operand_slot;
    reduced_set <= operand_set;
    value_slot <= reduced_slot;
    value_set <= reduced_set;
  end

  // Residuals come at most one in four cycles, so a residual's beats never
  // overlap the next one's.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) residual_valid |-> ~(|beat_active[2:0]));

endmodule
