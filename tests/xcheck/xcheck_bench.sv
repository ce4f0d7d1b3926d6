// Four-state reset bench: no control output may be unknown once the resets are released
module xcheck_bench;
  timeunit 1ns;
  timeprecision 100fs;

  localparam real CLK_HIGH_NS = 0.339;
  localparam real CLK_LOW_NS = 0.3389;
  localparam real PCLK_HALF_NS = 2.5;
  localparam real PCLK_OFFSET_NS = 1.237;
  localparam real RESET_NS = 20.0;
  localparam real SETTLE_NS = 60.0;
  localparam int  IDLE_CYCLES = 400;
  localparam int  APB_TIMEOUT_CYCLES = 50;
  localparam int  REPORT_LIMIT = 20;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [15:0] ID_CODE = 16'h4345;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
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
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  chest dut (.*);

  // clocks
  always begin
    #(CLK_LOW_NS) clk = 1'b1;
    #(CLK_HIGH_NS) clk = 1'b0;
  end

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // results
  int checks = 0;
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("xcheck: FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void check_known(string phase);
    checks++;
    if ($isunknown({re_ready, est_valid, cov_valid, apb_pready, apb_pslverr})) begin
      fail($sformatf("%s: re_ready=%b est_valid=%b cov_valid=%b apb_pready=%b apb_pslverr=%b",
                     phase, re_ready, est_valid, cov_valid, apb_pready, apb_pslverr));
    end
  endfunction

  task automatic watch_idle(string phase, int cycles);
    repeat (cycles) begin
      @(negedge clk);
      check_known(phase);
    end
  endtask

  // One APB read, driven and sampled on falling pclk edges. The transfer ends
  // on the rising edge after a falling edge that sees pready high.
  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      checks++;
      if ($isunknown(apb_pready)) begin
        fail($sformatf("apb_pready=%b in the access phase", apb_pready));
      end
      if (apb_pready === 1'b1) begin
        break;
      end
      if (++waited > APB_TIMEOUT_CYCLES) begin
        fail($sformatf("no apb_pready within %0d pclk cycles", APB_TIMEOUT_CYCLES));
        break;
      end
    end
    data = apb_prdata;
    checks++;
    if ($isunknown({apb_prdata, apb_pslverr})) begin
      fail($sformatf("read of 0x%03h: apb_prdata=%h apb_pslverr=%b", address, apb_prdata, apb_pslverr));
    end
    @(posedge pclk);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  logic [31:0] identity;

  initial begin
    // An output that is already known before the first clock edge means the
    // run did not start from X, and the rest of the bench would prove nothing.
    #0.1;
    checks++;
    if (!$isunknown({re_ready, est_valid, cov_valid, apb_pready})) begin
      fail("every control output is known before the first clock edge, so the run did not start from X");
    end

    // resets asserted with both clocks running
    #(RESET_NS - 0.6);
    checks++;
    if ({re_ready, est_valid, cov_valid, apb_pready} !== 4'b0) begin
      fail($sformatf("in reset: re_ready=%b est_valid=%b cov_valid=%b apb_pready=%b",
                     re_ready, est_valid, cov_valid, apb_pready));
    end
    #0.5;
    rst_n = 1'b1;
    presetn = 1'b1;

    // idle after the synchronizers have released
    #(SETTLE_NS);
    watch_idle("idle after reset", IDLE_CYCLES);

    // one read of ID, then idle again
    fork
      read_register(ADDRESS_ID, identity);
      forever begin
        @(negedge clk);
        check_known("during the ID read");
      end
    join_any
    disable fork;
    checks++;
    if (identity[31:16] !== ID_CODE) begin
      fail($sformatf("ID reads 0x%08h", identity));
    end
    watch_idle("idle after the ID read", IDLE_CYCLES);

    $display("xcheck: ID 0x%08h", identity);
    $display("xcheck: summary checks=%0d failures=%0d", checks, failures);
    if (failures != 0) begin
      $error("xcheck: %0d failures", failures);
    end
    $finish;
  end

endmodule
