// Filter lane: window, staging bank, coefficient table copy and multiply-add
//
// A lane keeps the window of the antennas that it serves, a staging bank for
// the next segment's preload and its own copy of the coefficient table in two
// macros. Broadcast words reach the banks one cycle late, and an item reads
// its window a cycle after it arrives, so it sees the window as the window
// unit left it and meets its taps from the two-cycle coefficient read. The
// multiply-add takes five stages, and the pilot at the window centre of a
// pilot RE leaves beside the result for the residual.

module chest_lane
  import chest_pkg::*;
  import chest_lane_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         lane_next,
  input  coef_write_t  coef_write,
  input  logic         coef_write_valid,
  input  lane_pilot_t  lane_pilot,
  input  lane_item_t   lane_item,
  output lane_result_t lane_result
);

  localparam int POSITIONS = 8;
  localparam int MAC_STAGES = 5;
  localparam int STEP_BITS = STEPS > 1 ? $clog2(STEPS) : 1;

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
    logic        entry;
  } sideband_t;

  logic gated_clock;
  logic busy;
  logic enable_next;

  broadcast_t                  broadcast;
  broadcast_t                  broadcast_delay;
  lane_item_t [1:0]            item_delay;
  sideband_t  [MAC_STAGES-1:0] sideband;

  logic [POSITIONS-1:0][31:0] window;

  // root clock gate
  assign busy = lane_pilot.valid | lane_item.valid | broadcast_delay.valid |
                item_delay[0].valid | item_delay[1].valid |
                sideband[0].valid | sideband[1].valid | sideband[2].valid |
                sideband[3].valid | sideband[4].valid;

  assign enable_next = lane_next | busy;

  chest_root_gate u_root_gate (
    .clk,
    .reset,
    .enable_next,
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
  // The valid bits, the top bit of each word, stay on the lane clock so that
  // they fall at the next edge. The other fields load behind a gate of their own.
  localparam int BROADCAST_FIELDS = $bits(broadcast_t) - 1;
  localparam int ITEM_FIELDS = $bits(lane_item_t) - 1;

  logic                        broadcast_delay_valid;
  logic [1:0]                  item_delay_valid;
  logic [BROADCAST_FIELDS-1:0] broadcast_held;
  logic [ITEM_FIELDS-1:0]      item_first_held;
  logic [ITEM_FIELDS-1:0]      item_second_held;
  logic                        broadcast_clock;
  logic [1:0]                  item_clock;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      broadcast_delay_valid <= 1'b0;
      item_delay_valid <= '0;
    end else begin
      broadcast_delay_valid <= broadcast.valid;
      item_delay_valid <= {item_delay[0].valid, lane_item.valid};
    end
  end

  chest_clock_gate u_broadcast_gate (
    .clk(gated_clock),
    .enable(lane_pilot.valid | reset),
    .test_enable(scan_en),
    .gated_clock(broadcast_clock)
  );

  always_ff @(posedge broadcast_clock) begin
    broadcast_held <= broadcast[BROADCAST_FIELDS-1:0];
  end

  chest_clock_gate u_item_gate_0 (
    .clk(gated_clock),
    .enable(lane_item.valid | reset),
    .test_enable(scan_en),
    .gated_clock(item_clock[0])
  );

  chest_clock_gate u_item_gate_1 (
    .clk(gated_clock),
    .enable(item_delay[0].valid | reset),
    .test_enable(scan_en),
    .gated_clock(item_clock[1])
  );

  always_ff @(posedge item_clock[0]) begin
    item_first_held <= lane_item[ITEM_FIELDS-1:0];
  end

  always_ff @(posedge item_clock[1]) begin
    item_second_held <= item_first_held;
  end

  assign broadcast_delay = {broadcast_delay_valid, broadcast_held};
  assign item_delay[0] = {item_delay_valid[0], item_first_held};
  assign item_delay[1] = {item_delay_valid[1], item_second_held};

  // Preloads of the next segment collect in a staging bank of window
  // positions 3 to 7, and the first item of that segment copies them into the
  // active window, with positions 0 to 2 zero. The copy takes the staging bank
  // as it stands after this cycle's broadcast, because the segment's last
  // preload can land in the same cycle. Shifts always go to the active window.
  localparam int STAGED = POSITIONS - 3;

  logic                            active_bank;
  logic                            copy;
  logic                            shift;
  logic                            preload;
  lane_word_t [POSITIONS-1:0]      active;
  lane_word_t [STAGED-1:0]         staged;
  logic [STAGED-1:0]               staged_valid;
  lane_word_t [STAGED-1:0]         staged_next;
  logic [STAGED-1:0]               staged_valid_next;

  assign copy = lane_item.valid && lane_item.bank != active_bank;
  assign shift = broadcast_delay.valid && !broadcast_delay.preload;
  assign preload = broadcast_delay.valid && broadcast_delay.preload;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      active_bank <= 1'b0;
    end else if (copy) begin
      active_bank <= lane_item.bank;
    end
  end

  // staging bank, one gate a position
  for (genvar position = 0; position < STAGED; position++) begin : g_staged
    logic load;
    logic staged_clock;

    assign load = preload && broadcast_delay.position == 3'(position + 3);
    assign staged_next[position] = load ? broadcast_delay.data : staged[position];
    assign staged_valid_next[position] = load ||
        (staged_valid[position] && !(preload && broadcast_delay.position == 3'd3));

    chest_clock_gate u_staged_gate (
      .clk(gated_clock),
      .enable(load),
      .test_enable(scan_en),
      .gated_clock(staged_clock)
    );

    always_ff @(posedge staged_clock) begin
      staged[position] <= broadcast_delay.data;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      staged_valid <= '0;
    end else begin
      staged_valid <= staged_valid_next;
    end
  end

  // active window, one gate a position
  for (genvar position = 0; position < POSITIONS; position++) begin : g_active
    logic       active_clock;
    lane_word_t shifted;
    lane_word_t copied;

    if (position == POSITIONS - 1) begin : g_top
      assign shifted = broadcast_delay.data;
    end else begin : g_inner
      assign shifted = active[position + 1];
    end

    if (position < 3) begin : g_zero
      assign copied = '0;
    end else begin : g_copy
      assign copied = staged_valid_next[position - 3] ? staged_next[position - 3] : '0;
    end

    chest_clock_gate u_active_gate (
      .clk(gated_clock),
      .enable(shift | copy),
      .test_enable(scan_en),
      .gated_clock(active_clock)
    );

    always_ff @(posedge active_clock) begin
      active[position] <= copy ? copied : shifted;
    end
  end

  // coefficient table copy, taps 0 to 3 and 4 to 7
  logic                  table_enable;
  logic [7:0]            table_address;
  logic [TAPS-1:0][15:0] table_data;

  assign table_enable = coef_write_valid | lane_item.valid;
  assign table_address = coef_write_valid ? coef_write.address : lane_item.address;

  chest_ram_256x64 u_table_low (
    .clk,
    .scan_en,
    .enable(table_enable),
    .write(coef_write_valid),
    .address(table_address),
    .write_data(coef_write.data[63:0]),
    .read_data(table_data[3:0])
  );

  chest_ram_256x64 u_table_high (
    .clk,
    .scan_en,
    .enable(table_enable),
    .write(coef_write_valid),
    .address(table_address),
    .write_data(coef_write.data[127:64]),
    .read_data(table_data[7:4])
  );

  // window of the item's antenna, taken a cycle after the item
  lane_item_t                 item;
  logic [1:0][TAPS-1:0][15:0] pilots;

  logic                 window_clock;
  logic [STEP_BITS-1:0] window_step;

  chest_clock_gate u_window_gate (
    .clk(gated_clock),
    .enable(item_delay[0].valid),
    .test_enable(scan_en),
    .gated_clock(window_clock)
  );

  assign window_step = STEPS == 1 ? '0 : item_delay[0].step[STEP_BITS-1:0];

  always_ff @(posedge window_clock) begin
    for (int position = 0; position < POSITIONS; position++) begin
      window[position] <= active[position][window_step];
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
    .taps(table_data),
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
    sideband[0].entry <= pilot_entry;
    for (int stage = 1; stage < MAC_STAGES; stage++) begin
      sideband[stage] <= sideband[stage - 1];
    end
    if (reset) begin
      for (int stage = 0; stage < MAC_STAGES; stage++) begin
        sideband[stage].valid <= 1'b0;
      end
    end
  end

  // The window centre of a pilot RE waits in one of two registers, taken in
  // turn, instead of passing the multiply-add stages. A lane's pilot REs come
  // in pairs at LANES = 2 and alone at LANES = 4, and every second one is at
  // least six cycles later, so an entry is free again before it is reused.
  logic             pilot_entry;
  logic [1:0][31:0] pilot_held;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      pilot_entry <= 1'b0;
    end else if (item.valid && item.pilot_re) begin
      pilot_entry <= !pilot_entry;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_pilot
    logic pilot_clock;

    chest_clock_gate u_pilot_gate (
      .clk(gated_clock),
      .enable(item.valid && item.pilot_re && pilot_entry == entry),
      .test_enable(scan_en),
      .gated_clock(pilot_clock)
    );

    always_ff @(posedge pilot_clock) begin
      pilot_held[entry] <= window[3];
    end
  end

  assign lane_result.valid = sideband[MAC_STAGES-1].valid;
  assign lane_result.step = sideband[MAC_STAGES-1].step;
  assign lane_result.pilot = pilot_held[sideband[MAC_STAGES-1].entry];
  assign lane_result.pilot_re = sideband[MAC_STAGES-1].pilot_re;
  assign lane_result.slot = sideband[MAC_STAGES-1].slot;
  assign lane_result.symbol_last = sideband[MAC_STAGES-1].symbol_last;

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

  // Every broadcast and item needs the root enable in the cycle before.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    (lane_pilot.valid | lane_item.valid) |-> $past(enable_next | reset));

  // Coefficient writes come only while the datapath is idle. Shifts address
  // the active segment, preloads the next, and no shift meets a copy.
  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (!(coef_write_valid && lane_item.valid));
    end
  end

  always_ff @(posedge gated_clock) begin
    if (!reset && reset_seen) begin
      assert (!(shift && copy));
      assert (!(shift && broadcast_delay.bank != active_bank));
      assert (!(preload && broadcast_delay.bank == active_bank));
    end
  end

  // a held pilot is not replaced while its item is in the multiply-add
  always_ff @(posedge gated_clock) begin
    if (!reset && reset_seen && item.valid && item.pilot_re) begin
      for (int stage = 0; stage < MAC_STAGES - 1; stage++) begin
        assert (!(sideband[stage].valid && sideband[stage].pilot_re &&
                  sideband[stage].entry == pilot_entry));
      end
    end
  end

endmodule
