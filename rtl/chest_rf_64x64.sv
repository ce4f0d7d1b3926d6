// fakeregfile_64x64 behind its output register

module chest_rf_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_pending;
  logic        capture_clock;

  // macro, both ports on clk, idle during scan shift
  fakeregfile_64x64 u_ram (
    .wclk(clk),
    .wen_in(write & ~scan_en),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rclk(clk),
    .ren_in(read & ~scan_en),
    .raddr_in(read_address),
    .rdata_out(macro_data)
  );

  always_ff @(posedge clk) begin
    read_pending <= read;
  end

  // output register, clocked only in the cycle after a read
  chest_clock_gate u_capture_gate (
    .clk,
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clock(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_data <= macro_data;
  end

endmodule
