// Radix-4 Booth recoding of a signed multiplier

module chest_acorr_booth #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]           value,
  output logic [WIDTH/2-1:0][2:0]    digits
);

  logic [WIDTH:0] extended;

  assign extended = {value, 1'b0};

  // digit = {negative, two, one}
  for (genvar digit = 0; digit < WIDTH / 2; digit++) begin : g_digit
    logic [2:0] window;
    assign window = extended[2*digit+2 -: 3];
    assign digits[digit][0] = window[1] ^ window[0];
    assign digits[digit][1] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    assign digits[digit][2] = window[2];
  end

endmodule
