// Least-squares pilots of the four antennas from one received RE

module chest_fe_ls (
  input  logic [127:0] received,
  input  logic [1:0]   bits,
  output logic [127:0] pilot
);

  // sat16((first sign x first + second sign x second) >>> 1), using -x = ~x + 1
  function automatic logic [15:0] combine(input logic [15:0] first, input logic negate_first,
                                          input logic [15:0] second, input logic negate_second);
    logic [17:0] sum;
    logic [16:0] half;
    sum = {{2{first[15] ^ negate_first}}, first ^ {16{negate_first}}}
          + {{2{second[15] ^ negate_second}}, second ^ {16{negate_second}}}
          + 18'(negate_first) + 18'(negate_second);
    half = sum[17:1];
    if (half[16] != half[15]) begin
      return {half[16], {15{!half[16]}}};
    end
    return half[15:0];
  endfunction

  // r = ((1 - 2a) + j(1 - 2b)) / sqrt(2), and the pilot is y conj(r) / sqrt(2)
  always_comb begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      logic [15:0] real_part;
      logic [15:0] imaginary_part;
      real_part = received[32 * antenna +: 16];
      imaginary_part = received[32 * antenna + 16 +: 16];
      pilot[32 * antenna +: 16] = combine(real_part, bits[0], imaginary_part, bits[1]);
      pilot[32 * antenna + 16 +: 16] = combine(imaginary_part, bits[0], real_part, !bits[1]);
    end
  end

endmodule
