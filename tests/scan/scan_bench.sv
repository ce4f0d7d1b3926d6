// Scan shift bench: every chain shifts a pseudo-random pattern in test mode
module scan_bench;
  timeunit 1ns;
  timeprecision 10ps;

  localparam real HALF_PERIOD_NS = 5.0;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         re_valid = 1'b0;
  logic         re_ready;
  logic [127:0] re_data = '0;
  logic [1:0]   re_carrier = '0;
  logic [9:0]   re_frame = '0;
  logic [6:0]   re_slot = '0;
  logic [3:0]   re_symbol = '0;
  logic         re_first = 1'b0;
  logic         re_last = 1'b0;
  logic         est_valid;
  logic         est_ready = 1'b1;
  logic [127:0] est_data;
  logic [1:0]   est_carrier;
  logic [1:0]   est_coreset;
  logic [3:0]   est_symbol;
  logic [8:0]   est_rb;
  logic [3:0]   est_sc;
  logic         est_last;
  logic         cov_valid;
  logic         cov_ready = 1'b1;
  logic [63:0]  cov_data;
  logic [1:0]   cov_carrier;
  logic [1:0]   cov_coreset;
  logic [1:0]   cov_beat;
  logic         cov_last;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  chest dut (.*);

  // both clocks in phase at the shift rate
  always #(HALF_PERIOD_NS) begin
    clk = ~clk;
    pclk = ~pclk;
  end

  // one xorshift generator a chain
  logic [31:0] pattern_state [16];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  task automatic next_pattern();
    for (int chain = 0; chain < 16; chain++) begin
      pattern_state[chain] = xorshift(pattern_state[chain]);
      scan_in[chain] = pattern_state[chain][7];
    end
  endtask

  // Line m holds the input applied before rising edge m + 1 and the output
  // after rising edge m, both taken at the falling edge.
  int cycles;
  logic [15:0] observed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1) begin
      $display("shift error: no +cycles=N given");
      $finish;
    end
    for (int chain = 0; chain < 16; chain++) begin
      pattern_state[chain] = 32'h2545F491 ^ (32'h9E3779B9 * (chain + 1));
    end
    next_pattern();
    $display("shift %0d %b %b", 0, scan_in, scan_out);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      observed = scan_out;
      next_pattern();
      $display("shift %0d %b %b", cycle, scan_in, observed);
    end
    $display("shift done %0d", cycles);
    $finish;
  end

endmodule
