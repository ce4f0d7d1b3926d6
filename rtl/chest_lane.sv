// Filter lane: window banks, coefficient table copy and multiply-add
//
// A lane keeps two window banks of the antennas that it serves and its own
// copy of the coefficient table in two macros. Broadcast words reach the banks
// one cycle late, and an item reads its window a cycle after it arrives, so it
// sees the bank as the window unit left it and meets its taps from the
// two-cycle coefficient read. The multiply-add takes five stages, and the
// result leaves with the pilot at the window centre for the residual.

module chest_lane
  import chest_pkg::*;
  import chest_lane_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         filter_active,
  input  coef_write_t  coef_write,
  input  logic         coef_write_valid,
  input  lane_pilot_t  lane_pilot,
  input  lane_item_t   lane_item,
  output lane_result_t lane_result
);

  localparam int POSITIONS = 8;
  localparam int MAC_STAGES = 5;

  typedef logic [STEPS-1:0][31:0] lane_word_t;

  typedef struct packed {
    logic       valid;
    logic       bank;
    logic       preload;
    logic [2:0] position;
    lane_word_t data;
  } broadcast_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  step;
    logic        pilot_re;
    logic [1:0]  slot;
    logic        symbol_last;
    logic [31:0] pilot;
  } sideband_t;

  logic gated_clock;
  logic busy;

  broadcast_t                  broadcast;
  broadcast_t                  broadcast_delay;
  lane_item_t [1:0]            item_delay;
  sideband_t  [MAC_STAGES-1:0] sideband;

  lane_word_t [1:0][POSITIONS-1:0] bank;
  logic [POSITIONS-1:0][31:0]      window;

  // root clock gate
  assign busy = lane_pilot.valid | lane_item.valid | broadcast_delay.valid |
                item_delay[0].valid | item_delay[1].valid |
                sideband[0].valid | sideband[1].valid | sideband[2].valid |
                sideband[3].valid | sideband[4].valid;

  chest_root_gate u_root_gate (
    .clk,
    .reset,
    .enable_next(filter_active | busy),
    .test_enable(scan_en),
    .gated_clock
  );

  // antennas of this lane out of the broadcast word
  assign broadcast.valid = lane_pilot.valid;
  assign broadcast.bank = lane_pilot.bank;
  assign broadcast.preload = lane_pilot.preload;
  assign broadcast.position = lane_pilot.position;
  for (genvar step = 0; step < STEPS; step++) begin : g_antenna
    assign broadcast.data[step] = lane_pilot.data[32 * (INDEX + LANES * step) +: 32];
  end

  // broadcast and item delays
  always_ff @(posedge gated_clock) begin
    broadcast_delay <= broadcast;
    item_delay[0] <= lane_item;
    item_delay[1] <= item_delay[0];
    if (reset) begin
      broadcast_delay.valid <= 1'b0;
      item_delay[0].valid <= 1'b0;
      item_delay[1].valid <= 1'b0;
    end
  end

  // window banks, one gate a position
  for (genvar index = 0; index < 2; index++) begin : g_bank
    logic hit;
    logic shift;

    assign hit = broadcast_delay.valid && broadcast_delay.bank == index;
    assign shift = hit && !broadcast_delay.preload;

    for (genvar position = 0; position < POSITIONS; position++) begin : g_position
      logic       load;
      logic       clear;
      logic       position_clock;
      lane_word_t shifted;
      lane_word_t word;

      assign load = hit && broadcast_delay.preload && broadcast_delay.position == position;
      assign clear = hit && broadcast_delay.preload && broadcast_delay.position == 3'd3;

      if (position == POSITIONS - 1) begin : g_top
        assign shifted = broadcast_delay.data;
      end else begin : g_inner
        assign shifted = bank[index][position + 1];
      end

      chest_clock_gate u_position_gate (
        .clk(gated_clock),
        .enable(shift | load | clear),
        .test_enable(scan_en),
        .gated_clock(position_clock)
      );

      always_ff @(posedge position_clock) begin
        if (shift) begin
          word <= shifted;
        end else if (load) begin
          word <= broadcast_delay.data;
        end else begin
          word <= '0;
        end
      end

      assign bank[index][position] = word;
    end
  end

  // coefficient table copy, taps 0 to 3 and 4 to 7
  logic                  table_enable;
  logic [7:0]            table_address;
  logic [TAPS-1:0][15:0] taps;

  assign table_enable = coef_write_valid | lane_item.valid;
  assign table_address = coef_write_valid ? coef_write.address : lane_item.address;

  chest_ram_256x64 u_table_low (
    .clk,
    .scan_en,
    .enable(table_enable),
    .write(coef_write_valid),
    .address(table_address),
    .write_data(coef_write.data[63:0]),
    .read_data(taps[3:0])
  );

  chest_ram_256x64 u_table_high (
    .clk,
    .scan_en,
    .enable(table_enable),
    .write(coef_write_valid),
    .address(table_address),
    .write_data(coef_write.data[127:64]),
    .read_data(taps[7:4])
  );

  // window of the item's bank and antenna, taken a cycle after the item
  lane_item_t                 item;
  logic [1:0][TAPS-1:0][15:0] pilots;

  logic window_clock;

  chest_clock_gate u_window_gate (
    .clk(gated_clock),
    .enable(item_delay[0].valid),
    .test_enable(scan_en),
    .gated_clock(window_clock)
  );

  always_ff @(posedge window_clock) begin
    for (int position = 0; position < POSITIONS; position++) begin
      window[position] <= bank[item_delay[0].bank][position][item_delay[0].step[STEPS-1:0]];
    end
  end

  assign item = item_delay[1];

  for (genvar position = 0; position < POSITIONS; position++) begin : g_window
    assign pilots[0][position] = window[position][15:0];
    assign pilots[1][position] = window[position][31:16];
  end

  chest_lane_mac u_mac (
    .clk(gated_clock),
    .scan_en,
    .load({sideband[3].valid, sideband[2].valid, sideband[1].valid, sideband[0].valid,
           item.valid}),
    .taps,
    .pilots,
    .estimate(lane_result.estimate)
  );

  // item beside the multiply-add
  always_ff @(posedge gated_clock) begin
    sideband[0].valid <= item.valid;
    sideband[0].step <= item.step;
    sideband[0].pilot_re <= item.pilot_re;
    sideband[0].slot <= item.slot;
    sideband[0].symbol_last <= item.symbol_last;
    sideband[0].pilot <= window[3];
    for (int stage = 1; stage < MAC_STAGES; stage++) begin
      sideband[stage] <= sideband[stage - 1];
    end
    if (reset) begin
      for (int stage = 0; stage < MAC_STAGES; stage++) begin
        sideband[stage].valid <= 1'b0;
      end
    end
  end

  assign lane_result.valid = sideband[MAC_STAGES-1].valid;
  assign lane_result.step = sideband[MAC_STAGES-1].step;
  assign lane_result.pilot = sideband[MAC_STAGES-1].pilot;
  assign lane_result.pilot_re = sideband[MAC_STAGES-1].pilot_re;
  assign lane_result.slot = sideband[MAC_STAGES-1].slot;
  assign lane_result.symbol_last = sideband[MAC_STAGES-1].symbol_last;

  // coefficient writes come only while the datapath is idle
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(coef_write_valid && lane_item.valid));
    end
  end

endmodule
