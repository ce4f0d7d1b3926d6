// Root clock gate of a unit with its enable flop

module chest_root_gate (
  input  logic clk,
  input  logic reset,
  input  logic enable_next,
  input  logic test_enable,
  output logic gated_clock
);

  logic enable;

  // Keep the enable flop unreset and load reset into it instead, so the gate
  // stays open for every cycle of a synchronous reset.
  always_ff @(posedge clk) begin
    enable <= enable_next | reset;
  end

  chest_clock_gate u_clock_gate (
    .clk,
    .enable,
    .test_enable,
    .gated_clock
  );

endmodule
