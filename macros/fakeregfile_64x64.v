// Behavioral model of the kit macro fakeregfile_64x64 (pins as in its LEF)

module fakeregfile_64x64 (
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:63];

  // Enables and mask bits are active high. A mask bit of 1 writes that bit.
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // A read on the same edge as a write to its address returns the old word.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
