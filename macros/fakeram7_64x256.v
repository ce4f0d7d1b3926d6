// Behavioral model of the kit macro fakeram7_64x256 (pins as in its LEF)

module fakeram7_64x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [5:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:63];

  // A write replaces the word, and the read in the same cycle returns the old word.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
