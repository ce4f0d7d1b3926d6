// Gold generator of one CORESET slot, two bits a pilot

module chest_fe_gold
  import chest_seq_gold_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 load,
  input  logic [GOLD_BITS-1:0] load_x1,
  input  logic [GOLD_BITS-1:0] load_x2,
  input  logic                 step,
  output logic [1:0]           bits
);

  logic                 state_clock;
  logic [GOLD_BITS-1:0] x1;
  logic [GOLD_BITS-1:0] x2;

  chest_clock_gate u_state_gate (
    .clk,
    .enable(load | step | reset),
    .test_enable(scan_en),
    .gated_clock(state_clock)
  );

  // bits holds c(2m) and c(2m+1) of the state, ahead of the descrambler
  always_ff @(posedge state_clock) begin
    if (load) begin
      x1 <= load_x1;
      x2 <= load_x2;
      bits <= load_x1[1:0] ^ load_x2[1:0];
    end else if (step) begin
      x1 <= x1_advance(x1, 2);
      x2 <= x2_advance(x2, 2);
      bits <= x1[3:2] ^ x2[3:2];
    end
  end

endmodule
