// APB3 slave of CHEST in the pclk domain. ID, STATUS and the three COEF_DATA
// holding registers are answered here in the access phase that follows the
// setup phase. Every other address is sent to the clk side with a four-phase
// request and acknowledge, and the access waits in its access phase until the
// acknowledge returns. While the clk domain is in reset these accesses end at
// once, or as soon as the reset is seen, with an error.

module chest_apb
  import chest_pkg::*;
(
  input  logic                pclk,
  input  logic                reset,
  input  logic                core_reset,

  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,

  output logic                request,
  output reg_request_t        request_data,
  input  logic                acknowledge_sync,
  input  reg_response_t       response_data,

  input  logic [CONTEXTS-1:0] busy_sync,
  input  logic                datapath_idle_sync
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_COEF_DATA0 = 12'h054;
  localparam logic [11:0] ADDRESS_COEF_DATA1 = 12'h058;
  localparam logic [11:0] ADDRESS_COEF_DATA2 = 12'h05C;
  localparam logic [11:0] ADDRESS_COEF_DATA3 = 12'h060;

  localparam logic [31:0] ID_VALUE = {16'h4345, 8'd1, 8'(LANES)};

  logic [31:0] coef_data0;
  logic [31:0] coef_data1;
  logic [31:0] coef_data2;
  logic        refused_coef_sticky;
  logic        pending;

  // transfer start and address decode
  logic start;
  logic select_id;
  logic select_status;
  logic select_coef_data0;
  logic select_coef_data1;
  logic select_coef_data2;
  logic select_local;
  logic local_access;
  logic remote_access;

  // A transfer is also taken in its access phase, because a setup phase in the
  // first cycle after presetn is released comes while this slave is still in
  // reset. The cycle with pready high ends the transfer and never starts one.
  assign start = apb_psel & ~pending & (~apb_penable | ~apb_pready);
  assign select_id = apb_paddr == ADDRESS_ID;
  assign select_status = apb_paddr == ADDRESS_STATUS;
  assign select_coef_data0 = apb_paddr == ADDRESS_COEF_DATA0;
  assign select_coef_data1 = apb_paddr == ADDRESS_COEF_DATA1;
  assign select_coef_data2 = apb_paddr == ADDRESS_COEF_DATA2;
  assign select_local = select_id | select_status | select_coef_data0 | select_coef_data1 | select_coef_data2;
  assign local_access = start & select_local;
  assign remote_access = start & ~select_local;

  // local read data
  logic [31:0] status_value;
  logic [31:0] local_data;

  assign status_value = {13'b0, refused_coef_sticky, core_reset, datapath_idle_sync, 4'b0, busy_sync};

  always_comb begin
    local_data = '0;
    if (~apb_pwrite) begin
      case (apb_paddr)
        ADDRESS_ID: local_data = ID_VALUE;
        ADDRESS_STATUS: local_data = status_value;
        ADDRESS_COEF_DATA0: local_data = coef_data0;
        ADDRESS_COEF_DATA1: local_data = coef_data1;
        ADDRESS_COEF_DATA2: local_data = coef_data2;
        default: local_data = '0;
      endcase
    end
  end

  // clk-side access steps
  logic refuse_at_once;
  logic abort;
  logic raise;
  logic complete;

  assign refuse_at_once = remote_access & core_reset;
  assign abort = pending & core_reset;
  assign raise = pending & ~request & ~acknowledge_sync & ~core_reset;
  assign complete = pending & request & acknowledge_sync & ~core_reset;

  always_ff @(posedge pclk) begin
    if (reset) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (remote_access & ~core_reset) begin
        pending <= 1'b1;
      end else if (abort | complete) begin
        pending <= 1'b0;
      end

      if (raise) begin
        request <= 1'b1;
      end else if (abort | complete) begin
        request <= 1'b0;
      end
    end
  end

  // The master holds address and data until pready, so the request fields are
  // taken from the bus when the request rises. They then change only while the
  // clk side has seen the request low.
  always_ff @(posedge pclk) begin
    if (raise) begin
      request_data.write <= apb_pwrite;
      request_data.address <= apb_paddr;
      request_data.data <= apb_pwdata;
      request_data.coef_low <= {coef_data2, coef_data1, coef_data0};
    end
  end

  // response
  logic answer_error;
  logic coef_write_refused;

  assign answer_error = refuse_at_once | abort | (complete & response_data.error);
  assign coef_write_refused = answer_error & apb_pwrite & (apb_paddr == ADDRESS_COEF_DATA3);

  always_ff @(posedge pclk) begin
    if (reset) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= local_access | refuse_at_once | abort | complete;
    end
  end

  // Reset the read data too, so that a bus monitor never sees an unknown
  // value on the slave's outputs before the first access.
  always_ff @(posedge pclk) begin
    if (reset) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (local_access | refuse_at_once | abort) begin
      apb_prdata <= local_data;
      apb_pslverr <= refuse_at_once | abort;
    end else if (complete) begin
      apb_prdata <= response_data.data;
      apb_pslverr <= response_data.error;
    end
  end

  // holding registers and the refused-write flag
  always_ff @(posedge pclk) begin
    if (reset) begin
      coef_data0 <= '0;
      coef_data1 <= '0;
      coef_data2 <= '0;
      refused_coef_sticky <= 1'b0;
    end else begin
      if (local_access & apb_pwrite & select_coef_data0) begin
        coef_data0 <= apb_pwdata;
      end
      if (local_access & apb_pwrite & select_coef_data1) begin
        coef_data1 <= apb_pwdata;
      end
      if (local_access & apb_pwrite & select_coef_data2) begin
        coef_data2 <= apb_pwdata;
      end

      if (coef_write_refused) begin
        refused_coef_sticky <= 1'b1;
      end else if (local_access & ~apb_pwrite & select_status) begin
        refused_coef_sticky <= 1'b0;
      end
    end
  end

endmodule
