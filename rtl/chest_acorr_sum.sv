// Antenna sums and per-slot accumulators of the first pass

module chest_acorr_sum
  import chest_pkg::*;
#(
  parameter int WIDTH = 35
) (
  input  logic                                       clk,
  input  logic                                       reset,
  input  logic                                       scan_en,
  input  logic                                       clear,
  input  logic [1:0]                                 valid,
  input  logic [1:0]                                 quantity,
  input  logic [1:0]                                 slot,
  input  logic [1:0][3:0][3:0][WIDTH-1:0]            reduced,
  input  logic [WIDTH-1:0]                           correction,
  output logic [2:0][SLOTS-1:0][1:0][SUM_BITS-1:0]   total
);

  // four antennas to four rows
  logic [1:0][3:0][WIDTH-1:0] partial;
  logic [1:0][3:0][WIDTH-1:0] partial_q;
  logic [1:0]                 partial_valid;
  logic [1:0]                 partial_quantity;
  logic [1:0]                 partial_slot;

  for (genvar component = 0; component < 2; component++) begin : g_partial
    chest_acorr_csa #(
      .ROWS(17),
      .WIDTH(WIDTH),
      .OUTPUTS(4)
    ) u_csa (
      .rows({reduced[component], correction}),
      .reduced(partial[component])
    );
  end

  always_ff @(posedge clk) begin
    partial_q <= partial;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= '0;
      partial_quantity <= '0;
      partial_slot <= '0;
    end else begin
      partial_valid <= valid;
      partial_quantity <= quantity;
      partial_slot <= slot;
    end
  end

  // final reduction and carry-propagate add
  logic [1:0][1:0][WIDTH-1:0] pair;
  logic [1:0][WIDTH-1:0]      product;
  logic [1:0]                 product_valid;
  logic [1:0]                 product_quantity;
  logic [1:0]                 product_slot;

  for (genvar component = 0; component < 2; component++) begin : g_pair
    chest_acorr_csa #(
      .ROWS(4),
      .WIDTH(WIDTH),
      .OUTPUTS(2)
    ) u_csa (
      .rows(partial_q[component]),
      .reduced(pair[component])
    );
  end

  always_ff @(posedge clk) begin
    for (int component = 0; component < 2; component++) begin
      product[component] <= pair[component][0] + pair[component][1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= '0;
      product_quantity <= '0;
      product_slot <= '0;
    end else begin
      product_valid <= partial_valid;
      product_quantity <= partial_quantity;
      product_slot <= partial_slot;
    end
  end

  // accumulators, one gated bank per quantity, slot and component
  for (genvar kind = 0; kind < 3; kind++) begin : g_kind
    for (genvar index = 0; index < SLOTS; index++) begin : g_slot
      for (genvar component = 0; component < 2; component++) begin : g_component
        logic                update;
        logic                bank_clock;
        logic [SUM_BITS-1:0] addend;
        logic [SUM_BITS-1:0] sum;

        assign update = product_valid[component] & (product_quantity == 2'(kind)) & (product_slot == 2'(index));
        assign addend = SUM_BITS'($signed(product[component]));

        chest_clock_gate u_clock_gate (
          .clk,
          .enable(update | clear | reset),
          .test_enable(scan_en),
          .gated_clock(bank_clock)
        );

        // The clear never meets an update, so the loop holds only the adder
        // and the clearing gate.
        always_ff @(posedge bank_clock) begin
          if (clear) begin
            sum <= '0;
          end else begin
            sum <= sum + addend;
          end
        end

        assign total[kind][index][component] = sum;
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset) ~(clear & (|product_valid)));

endmodule
