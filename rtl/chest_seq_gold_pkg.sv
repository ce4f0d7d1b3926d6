// Gold sequence registers of TS 38.211 section 5.2.1

package chest_seq_gold_pkg;

  localparam int GOLD_BITS = 31;
  localparam int GOLD_SKIP = 1600;

  // x1(n+31) = x1(n+3) + x1(n), with bit i of a state holding x1(n+i)
  function automatic logic [GOLD_BITS-1:0] x1_advance(input logic [GOLD_BITS-1:0] state, input int steps);
    logic [GOLD_BITS-1:0] value;
    value = state;
    for (int step = 0; step < steps; step++) begin
      value = {value[3] ^ value[0], value[GOLD_BITS-1:1]};
    end
    return value;
  endfunction

  // x2(n+31) = x2(n+3) + x2(n+2) + x2(n+1) + x2(n)
  function automatic logic [GOLD_BITS-1:0] x2_advance(input logic [GOLD_BITS-1:0] state, input int steps);
    logic [GOLD_BITS-1:0] value;
    value = state;
    for (int step = 0; step < steps; step++) begin
      value = {value[3] ^ value[2] ^ value[1] ^ value[0], value[GOLD_BITS-1:1]};
    end
    return value;
  endfunction

  // r(z) z^steps mod z^31 + z^3 + z^2 + z + 1, with bit i holding the coefficient of z^i
  function automatic logic [GOLD_BITS-1:0] jump_advance(input logic [GOLD_BITS-1:0] jump, input int steps);
    logic [GOLD_BITS-1:0] value;
    value = jump;
    for (int step = 0; step < steps; step++) begin
      value = {value[GOLD_BITS-2:0], 1'b0} ^ {27'd0, {4{value[GOLD_BITS-1]}}};
    end
    return value;
  endfunction

  // start state at N0 = 1600: x1(1600) .. x1(1630) and z^1600 mod p2
  localparam logic [GOLD_BITS-1:0] X1_START = x1_advance(31'd1, GOLD_SKIP);
  localparam logic [GOLD_BITS-1:0] JUMP_START = jump_advance(31'd1, GOLD_SKIP);

endpackage
