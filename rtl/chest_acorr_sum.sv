// Antenna sums and per-slot accumulators of the first pass
//
// Each phase's dot outputs arrive in carry-save, four rows a dot. One stage
// compresses the four antennas and the register that the product goes to
// into two rows, and the next stage adds them and writes the sum back. A
// quantity and slot is updated at most every third cycle, so its register can
// be read two stages ahead, beside the dots, and the accumulation loop holds
// only the adder.

module chest_acorr_sum
  import chest_pkg::*;
#(
  parameter int WIDTH = 35
) (
  input  logic                                       clk,
  input  logic                                       product_clock,
  input  logic                                       reset,
  input  logic                                       scan_en,
  input  logic                                       clear,
  input  logic [1:0][3*SLOTS-1:0]                    read_pick,
  input  logic [1:0][3*SLOTS-1:0]                    pick,
  input  logic [1:0][3:0][3:0][WIDTH-1:0]            reduced,
  input  logic [WIDTH-1:0]                           correction,
  output logic [2:0][SLOTS-1:0][1:0][SUM_BITS-1:0]   total,
  output logic                                       busy
);

  localparam int BANKS = 3 * SLOTS;

  // register read in the dot stage
  // The read flops load with the dot-stage products, and are zero for a
  // product that has no register pick, so the antenna stage takes them as a
  // plain row. Between products they keep stale values that no bank takes.
  logic [1:0][SUM_BITS-1:0] read_value;
  logic [1:0][SUM_BITS-1:0] selected;

  always_comb begin
    read_value = '0;
    for (int component = 0; component < 2; component++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read_value[component] = read_value[component]
                              | ({SUM_BITS{read_pick[component][bank]}} & total[bank / SLOTS][bank % SLOTS][component]);
      end
    end
  end

  always_ff @(posedge product_clock) begin
    selected <= read_value;
  end

  // four antennas and the register to two rows
  // The dot rows carry no sign, so their sum is exact without extension.
  // The sign lives in the correction alone, which enters at the full
  // accumulator width, so both rows are exact modulo 2^44. Three rows of
  // each dot go into one compressor of the first level, so that level sits
  // beside its dot.
  logic [1:0][17:0][SUM_BITS-1:0] rows;
  logic [1:0][1:0][SUM_BITS-1:0]  pair;
  logic [1:0][1:0][SUM_BITS-1:0]  product;
  logic [1:0][BANKS-1:0]          write_pick;

  for (genvar component = 0; component < 2; component++) begin : g_pair
    for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
      for (genvar row = 0; row < 3; row++) begin : g_row
        assign rows[component][3*antenna+row] = SUM_BITS'(reduced[component][antenna][row]);
      end
      assign rows[component][12+antenna] = SUM_BITS'(reduced[component][antenna][3]);
    end
    assign rows[component][16] = selected[component];
    assign rows[component][17] = SUM_BITS'($signed(correction));

    chest_acorr_csa #(
      .ROWS(18),
      .WIDTH(SUM_BITS),
      .OUTPUTS(2)
    ) u_rows (
      .rows(rows[component]),
      .reduced(pair[component])
    );
  end

  // The rows share the product gate with their operands, so that both ends
  // of the compressor paths hang on copies of one gate with the same depth
  // of clock tree at every corner.
  always_ff @(posedge product_clock) begin
    product <= pair;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pick <= '0;
    end else begin
      write_pick <= pick;
    end
  end

  assign busy = (|pick) | (|write_pick);

  // one adder a component
  logic [1:0][SUM_BITS-1:0] sum;

  for (genvar component = 0; component < 2; component++) begin : g_add
    assign sum[component] = product[component][0] + product[component][1];
  end

  // accumulators, one gated bank per quantity, slot and component
  for (genvar kind = 0; kind < 3; kind++) begin : g_kind
    for (genvar index = 0; index < SLOTS; index++) begin : g_slot
      for (genvar component = 0; component < 2; component++) begin : g_component
        logic                bank_clock;
        logic [SUM_BITS-1:0] value;

        chest_clock_gate u_clock_gate (
          .clk,
          .enable(write_pick[component][SLOTS * kind + index] | clear | reset),
          .test_enable(scan_en),
          .gated_clock(bank_clock)
        );

        // The clear never meets an update, so the loop holds only the adder.
        always_ff @(posedge bank_clock) begin
          if (clear) begin
            value <= '0;
          end else begin
            value <= sum[component];
          end
        end

        assign total[kind][index][component] = value;
      end
    end
  end

  // Assertions start once the synchronized reset has been high on three edges
  // in a row. From a random start the synchronizer can give a shorter pulse
  // first, which leaves registers behind the clock gates unreset.
  logic [1:0] reset_edges = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_edges <= {reset_edges[0], reset};
    if (reset && reset_edges == 2'b11) begin
      reset_seen <= 1'b1;
    end
  end

  // A register is never read while its previous update or a clear is still
  // on the way.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) ~(clear & ((|read_pick) | (|pick) | (|write_pick))));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) ((read_pick & pick) | (read_pick & write_pick)) == '0);
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) (pick & write_pick) == '0);

  // A bank takes the rows formed from the products of the cycle before.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) (|write_pick) |-> product == $past(pair));

endmodule
