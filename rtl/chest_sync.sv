// Multi-flop synchronizer, one chain per bit

module chest_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage <= '0;
    end else begin
      stage[0] <= in;
      for (int index = 1; index < STAGES; index++) begin
        stage[index] <= stage[index-1];
      end
    end
  end

  assign out = stage[STAGES-1];

endmodule
