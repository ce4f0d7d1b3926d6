// fakeram_256x128 with its read data registered beside it

module chest_ram_256x128 (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  localparam int QUARTERS = 4;

  logic [127:0]        macro_data;
  logic [QUARTERS-1:0] read_taken;
  logic                loaded;
  logic                data_clock;

  fakeram_256x128 u_ram (
    .clk(clk),
    .ce_in(enable & ~scan_en),
    .we_in(write & ~scan_en),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(macro_data)
  );

  // Reads take 218 ps, so the data is registered here in the cycle after the
  // read. The register loads zero in the cycle after that unless another read
  // follows, so the pilot buffer can OR the words of its macros without a
  // select. Each quarter of the word has its own copy of the read flag, to
  // keep the flag's fan-out beside the macro. The register is cleared in
  // reset too, because a macro that is never read would otherwise add its
  // power-up value to every word of the OR.
  always_ff @(posedge clk) begin
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      read_taken[quarter] <= enable & ~write & ~reset;
    end
    loaded <= read_taken[0] & ~reset;
  end

  chest_clock_gate u_data_gate (
    .clk,
    .enable(read_taken[0] | loaded | reset),
    .test_enable(scan_en),
    .gated_clock(data_clock)
  );

  always_ff @(posedge data_clock) begin
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      read_data[32 * quarter +: 32] <= read_taken[quarter] ? macro_data[32 * quarter +: 32] : '0;
    end
  end

endmodule
