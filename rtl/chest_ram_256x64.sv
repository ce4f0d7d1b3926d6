// fakeram_256x64 behind its output register

module chest_ram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_pending;
  logic        capture_clock;

  // macro, idle during scan shift
  fakeram_256x64 u_ram (
    .clk(clk),
    .ce_in(enable & ~scan_en),
    .we_in(write & ~scan_en),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(macro_data)
  );

  always_ff @(posedge clk) begin
    read_pending <= enable & ~write;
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
