// Gold offset engine and the start state of each carrier
//
// A CARRIER write starts the engine at the N0 = 1600 state and steps x1 and
// the jump polynomial r = z^N0 mod p2 by the further 6 x offset bits, 64 a
// cycle and then 8 and 2 at a time, so the largest offset takes 209 cycles.
// The result replaces the carrier's stored start state, which a reset sets to
// the offset 0 constants.

module chest_seq_gold
  import chest_pkg::*;
  import chest_seq_gold_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       start,
  input  logic [1:0]                 start_carrier,
  input  logic [11:0]                start_offset,
  output logic                       busy,
  output gold_start_t [CARRIERS-1:0] gold
);

  logic [13:0]          remaining;
  logic [1:0]           carrier;
  logic [GOLD_BITS-1:0] x1;
  logic [GOLD_BITS-1:0] jump;
  logic                 engine_clock;
  logic                 done;

  assign done = busy && remaining == '0;

  // step control
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  chest_clock_gate u_engine_gate (
    .clk,
    .enable(start | busy | reset),
    .test_enable(scan_en),
    .gated_clock(engine_clock)
  );

  // the step count is even, so 64, 8 and 2 cover every remainder
  always_ff @(posedge engine_clock) begin
    if (start) begin
      remaining <= {start_offset, 2'b00} + {1'b0, start_offset, 1'b0};
      carrier <= start_carrier;
      x1 <= X1_START;
      jump <= JUMP_START;
    end else if (remaining[13:6] != '0) begin
      remaining <= remaining - 14'd64;
      x1 <= x1_advance(x1, 64);
      jump <= jump_advance(jump, 64);
    end else if (remaining[5:3] != '0) begin
      remaining <= remaining - 14'd8;
      x1 <= x1_advance(x1, 8);
      jump <= jump_advance(jump, 8);
    end else if (remaining[2:1] != '0) begin
      remaining <= remaining - 14'd2;
      x1 <= x1_advance(x1, 2);
      jump <= jump_advance(jump, 2);
    end
  end

  // start state of each carrier
  for (genvar index = 0; index < CARRIERS; index++) begin : g_store
    logic        store_clock;
    logic        store;
    gold_start_t value;

    assign store = done && carrier == index;

    chest_clock_gate u_store_gate (
      .clk,
      .enable(store | reset),
      .test_enable(scan_en),
      .gated_clock(store_clock)
    );

    always_ff @(posedge store_clock) begin
      if (reset) begin
        value.x1 <= X1_START;
        value.jump <= JUMP_START;
      end else begin
        value.x1 <= x1;
        value.jump <= jump;
      end
    end

    assign gold[index] = value;
  end

endmodule
