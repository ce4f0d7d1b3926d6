// One level of full and half adders over the columns of the product tree

module chest_lane_compress
  import chest_lane_pkg::*;
#(
  parameter heights_t HEIGHTS = '0,
  parameter int       TARGET = 0
) (
  input  logic [total_bits(HEIGHTS)-1:0]                       in_bits,
  output logic [total_bits(next_heights(HEIGHTS, TARGET))-1:0] out_bits
);

  localparam heights_t FULL = full_adders(HEIGHTS, TARGET);
  localparam heights_t HALF = half_adders(HEIGHTS, TARGET);
  localparam heights_t NEXT = next_heights(HEIGHTS, TARGET);

  // Within a column of the result come the sums, the bits passed on, then
  // the carries of the column below.
  for (genvar column = 0; column < SUM_WIDTH; column++) begin : g_column
    localparam int IN_BASE = column_base(HEIGHTS, column);
    localparam int OUT_BASE = column_base(NEXT, column);
    localparam int ADDERS = int'(FULL[column]);
    localparam int HALVES = int'(HALF[column]);
    localparam int KEPT = int'(HEIGHTS[column]) - 3 * ADDERS - 2 * HALVES;

    for (genvar index = 0; index < ADDERS; index++) begin : g_full
      logic a;
      logic b;
      logic c;
      assign a = in_bits[IN_BASE + 3 * index];
      assign b = in_bits[IN_BASE + 3 * index + 1];
      assign c = in_bits[IN_BASE + 3 * index + 2];
      assign out_bits[OUT_BASE + index] = a ^ b ^ c;
    end

    for (genvar index = 0; index < HALVES; index++) begin : g_half
      logic a;
      logic b;
      assign a = in_bits[IN_BASE + 3 * ADDERS + 2 * index];
      assign b = in_bits[IN_BASE + 3 * ADDERS + 2 * index + 1];
      assign out_bits[OUT_BASE + ADDERS + index] = a ^ b;
    end

    for (genvar index = 0; index < KEPT; index++) begin : g_kept
      assign out_bits[OUT_BASE + ADDERS + HALVES + index] =
          in_bits[IN_BASE + 3 * ADDERS + 2 * HALVES + index];
    end

    // carries out of the top column are dropped, the sum is modulo 2^35
    if (column < SUM_WIDTH - 1) begin : g_carry
      localparam int NEXT_KEPT = int'(HEIGHTS[column + 1]) - 3 * int'(FULL[column + 1]) -
                                 2 * int'(HALF[column + 1]);
      localparam int CARRY_BASE = column_base(NEXT, column + 1) + int'(FULL[column + 1]) +
                                  int'(HALF[column + 1]) + NEXT_KEPT;

      for (genvar index = 0; index < ADDERS; index++) begin : g_full_carry
        assign out_bits[CARRY_BASE + index] = (g_full[index].a & g_full[index].b) |
                                              (g_full[index].a & g_full[index].c) |
                                              (g_full[index].b & g_full[index].c);
      end

      for (genvar index = 0; index < HALVES; index++) begin : g_half_carry
        assign out_bits[CARRY_BASE + ADDERS + index] = g_half[index].a & g_half[index].b;
      end
    end
  end

endmodule
