// Residuals and the 16 real outer products, DOTS values a cycle
//
// A pilot RE's residual e = sat16(h - est) is formed in one cycle. Pilot REs
// come at least 16 / DOTS cycles apart, so the dots then take the 16 values in
// that many beats, in the order of the covariance output: the diagonal, then
// Re and Im of R01, R02, R03, R12, R13 and R23. Each beat's operands are
// picked and recoded a cycle before its dots.

module chest_trk_products
  import chest_pkg::*;
#(
  parameter int DOTS = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    residual_valid,
  input  residual_word_t          residual,
  input  logic [1:0]              residual_ring,
  input  logic                    fill_set,
  output logic                    value_valid,
  output logic                    value_first,
  output logic [3:0]              value_ring_select,
  output logic                    value_set,
  output logic [DOTS-1:0][33:0]   value
);

  localparam int PRODUCT_BITS = 34;
  localparam int BEATS = 16 / DOTS;

  // residual, components 2a (I) and 2a + 1 (Q) of antenna a
  logic [7:0][15:0]     error;
  logic [7:0][15:0]     error_q;
  logic [1:0]           error_ring;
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

  logic error_clock;

  chest_clock_gate u_error_gate (
    .clk,
    .enable(residual_valid),
    .test_enable(scan_en),
    .gated_clock(error_clock)
  );

  always_ff @(posedge error_clock) begin
    error_q <= error;
    error_ring <= residual_ring;
    error_set <= fill_set;
  end

  // beat sequence
  logic [BEATS-1:0] beat_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_active <= '0;
    end else begin
      beat_active <= BEATS'({beat_active, residual_valid});
    end
  end

  // antennas (a, b) of value v, and whether it is an Im part
  function automatic logic [1:0] value_row(input int v);
    if (v < 4) begin
      return 2'(v);
    end
    case ((v - 4) / 2)
      0, 1, 2: return 2'd0;
      3, 4:    return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  function automatic logic [1:0] value_column(input int v);
    if (v < 4) begin
      return 2'(v);
    end
    case ((v - 4) / 2)
      0:       return 2'd1;
      1, 3:    return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // operands of each dot for the beat
  logic [DOTS-1:0][1:0][15:0]     operand;
  logic [DOTS-1:0][1:0][7:0][2:0] operand_digits;
  logic [DOTS-1:0]                operand_imaginary;
  logic                           operand_valid;
  logic                           operand_first;

  for (genvar dot = 0; dot < DOTS; dot++) begin : g_operand
    logic [1:0]           row;
    logic [1:0]           column;
    logic                 imaginary;
    logic [1:0][15:0]     multiplier;
    logic [1:0][7:0][2:0] recoded;

    always_comb begin
      row = value_row(dot);
      column = value_column(dot);
      imaginary = 1'b0;
      for (int beat = 1; beat < BEATS; beat++) begin
        if (beat_active[beat]) begin
          row = value_row(DOTS * beat + dot);
          column = value_column(DOTS * beat + dot);
          imaginary = (DOTS * beat + dot >= 4) && ((DOTS * beat + dot) % 2 == 1);
        end
      end
    end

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
    end else begin
      operand_valid <= |beat_active;
    end
    operand_first <= beat_active[0];
  end

  // dots
  // The rows of both products are compressed here together with the sign
  // constant, which has no bits below 16 and so takes the lone negation bit
  // (bit 14) of the first product. The constant then costs no level in the
  // final stage, which is the longer one.
  logic [DOTS-1:0][3:0][PRODUCT_BITS-1:0] reduced;
  logic [DOTS-1:0][3:0][PRODUCT_BITS-1:0] reduced_q;

  for (genvar dot = 0; dot < DOTS; dot++) begin : g_dot
    logic [1:0][8:0][PRODUCT_BITS-1:0] rows;
    logic [1:0][PRODUCT_BITS-1:0]      offset;
    logic [PRODUCT_BITS-1:0]           correction;

    for (genvar term = 0; term < 2; term++) begin : g_term
      chest_acorr_rows #(
        .MULTIPLICAND_BITS(16),
        .DIGITS(8),
        .SHIFT(0),
        .WIDTH(PRODUCT_BITS)
      ) u_rows (
        .multiplicand(operand[dot][term]),
        .digits(operand_digits[dot][term]),
        .negate(term == 0 ? 1'b0 : operand_imaginary[dot]),
        .rows(rows[term]),
        .correction(offset[term])
      );
    end

    assign correction = offset[0] + offset[1];

    chest_acorr_csa #(
      .ROWS(18),
      .WIDTH(PRODUCT_BITS),
      .OUTPUTS(4)
    ) u_csa (
      .rows({rows[1], rows[0][8] | correction, rows[0][7:0]}),
      .reduced(reduced[dot])
    );
  end

  logic reduced_valid;
  logic reduced_first;

  always_ff @(posedge clk) begin
    reduced_q <= reduced;
    reduced_first <= operand_first;
    if (reset) begin
      reduced_valid <= 1'b0;
    end else begin
      reduced_valid <= operand_valid;
    end
  end

  // final reduction and carry-propagate add
  logic [DOTS-1:0][1:0][PRODUCT_BITS-1:0] pair;

  for (genvar dot = 0; dot < DOTS; dot++) begin : g_pair
    chest_acorr_csa #(
      .ROWS(4),
      .WIDTH(PRODUCT_BITS),
      .OUTPUTS(2)
    ) u_csa (
      .rows(reduced_q[dot]),
      .reduced(pair[dot])
    );
  end

  always_ff @(posedge clk) begin
    for (int dot = 0; dot < DOTS; dot++) begin
      value[dot] <= pair[dot][0] + pair[dot][1];
    end
    value_first <= reduced_first;
    if (reset) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= reduced_valid;
    end
  end

  // ring and set of the residual in flight
  logic [1:0] operand_ring;
  logic       operand_set;
  logic [1:0] reduced_ring;
  logic       reduced_set;

  always_ff @(posedge clk) begin
    operand_ring <= error_ring;
    operand_set <= error_set;
    reduced_ring <= operand_ring;
    reduced_set <= operand_set;
    value_ring_select <= 4'(1) << reduced_ring;
    value_set <= reduced_set;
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

  // A residual's beats must not overlap the next one's.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) residual_valid |-> ~(|beat_active[BEATS-2:0]));

endmodule
