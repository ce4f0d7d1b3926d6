// Reset synchronizers and the crossings between clk and pclk

module chest_cdc
  import chest_pkg::*;
(
  input  logic                clk,
  input  logic                pclk,
  input  logic                rst_n,
  input  logic                presetn,
  input  logic                test_mode,

  output logic                clk_reset,
  output logic                clk_apb_reset,
  output logic                pclk_reset,
  output logic                pclk_core_reset,

  input  logic                request,
  output logic                request_sync,
  input  logic                acknowledge,
  output logic                acknowledge_sync,

  input  logic [CONTEXTS-1:0] busy,
  input  logic                datapath_idle,
  output logic [CONTEXTS-1:0] busy_sync,
  output logic                datapath_idle_sync
);

  // resets of the clk domain
  chest_reset_sync #(
    .STAGES(3)
  ) u_clk_reset_sync (
    .clk,
    .reset_n(rst_n),
    .test_mode,
    .reset(clk_reset)
  );

  chest_reset_sync #(
    .STAGES(3)
  ) u_clk_apb_reset_sync (
    .clk,
    .reset_n(presetn),
    .test_mode,
    .reset(clk_apb_reset)
  );

  // resets of the pclk domain
  chest_reset_sync #(
    .STAGES(2)
  ) u_pclk_reset_sync (
    .clk(pclk),
    .reset_n(presetn),
    .test_mode,
    .reset(pclk_reset)
  );

  chest_reset_sync #(
    .STAGES(2)
  ) u_pclk_core_reset_sync (
    .clk(pclk),
    .reset_n(rst_n),
    .test_mode,
    .reset(pclk_core_reset)
  );

  // register handshake
  chest_sync #(
    .STAGES(2),
    .WIDTH(1)
  ) u_request_sync (
    .clk,
    .reset(clk_reset),
    .in(request),
    .out(request_sync)
  );

  chest_sync #(
    .STAGES(2),
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(pclk),
    .reset(pclk_reset),
    .in(acknowledge),
    .out(acknowledge_sync)
  );

  // status bits, each synchronized on its own
  chest_sync #(
    .STAGES(2),
    .WIDTH(CONTEXTS + 1)
  ) u_status_sync (
    .clk(pclk),
    .reset(pclk_reset),
    .in({datapath_idle, busy}),
    .out({datapath_idle_sync, busy_sync})
  );

endmodule
