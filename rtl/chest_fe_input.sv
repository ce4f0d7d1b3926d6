// RE handshake, input register and RE position
//
// The handshake, the sideband and the position counters run on the free clock,
// so unmatched symbols are tracked at full rate with nothing else clocked. The
// data half of the input register loads only on pilot subcarriers of symbols
// that are matched or not yet matched. A symbol is closed by position, at its
// 12 N_RB-th RE, and later REs are dropped. A matched symbol that ends sooner,
// by re_last or by the next re_first, is completed with positions that carry
// no RE while re_ready is low, so the units behind see a whole symbol. A first
// RE that ends a symbol early waits in a register until then. A symbol that
// ends within three cycles of its first RE at the port is unmatched, and one on
// a carrier without RBs is never completed. The three cycles are not counted
// from a replayed first RE, so its symbol is completed however soon it ends,
// unless that RE also carries re_last.

module chest_fe_input
  import chest_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        re_valid,
  output logic                        re_ready,
  input  logic [127:0]                re_data,
  input  logic [1:0]                  re_carrier,
  input  logic [9:0]                  re_frame,
  input  logic [6:0]                  re_slot,
  input  logic [3:0]                  re_symbol,
  input  logic                        re_first,
  input  logic                        re_last,
  input  carrier_cfg_t [CARRIERS-1:0] carrier_cfg,
  input  logic                        match_valid,
  input  logic                        match_matched,
  input  logic                        pace_hold,
  output logic                        symbol_start,
  output logic [1:0]                  symbol_carrier,
  output logic [9:0]                  symbol_frame,
  output logic [6:0]                  symbol_slot,
  output logic [3:0]                  symbol_number,
  output logic                        symbol_accepted,
  output logic                        symbol_ended,
  output logic                        known,
  output logic                        matched,
  output logic                        in_valid,
  output logic                        in_first,
  output logic [127:0]                in_data,
  output logic [3:0]                  in_subcarrier,
  output logic [8:0]                  in_rb,
  output logic [5:0]                  in_group,
  output logic [2:0]                  in_group_rb,
  output logic [PILOT_BITS-1:0]       in_index,
  output logic                        in_pilot,
  output logic                        in_last_pilot,
  output logic                        arriving
);

  logic ready;
  logic filling;
  logic deferred;
  logic open;
  logic transfer;
  logic defer;
  logic port_first;
  logic port_inside;
  logic fill_step;
  logic replay;
  logic take;
  logic take_first;
  logic take_re_last;
  logic at_last;
  logic ends_early;
  logic unmatched;
  logic [2:0] age;
  logic young;
  logic sized;

  assign re_ready = ready && !filling && !deferred && !reset;
  assign transfer = re_valid && re_ready;

  // what the RE or position taken in this cycle is
  logic [11:0] count;
  logic [11:0] last_re;
  logic [8:0]  rbs;
  logic [1:0]  held_carrier;
  logic [9:0]  held_frame;
  logic [6:0]  held_slot;
  logic [3:0]  held_symbol;
  logic        held_last;

  assign unmatched = known && !matched;
  assign young = age != '0;
  assign defer = transfer && re_first && open && !unmatched && !young;
  assign port_first = transfer && re_first && !defer;
  assign port_inside = transfer && !re_first && open;
  assign sized = rbs != '0;
  assign fill_step = filling && known && matched && sized && ready;
  assign replay = deferred && !filling;
  assign take_first = port_first || replay;
  assign take = take_first || port_inside || fill_step;
  assign take_re_last = ((port_first || port_inside) && re_last) || (replay && held_last);
  assign at_last = take && !take_first && count == last_re;
  assign ends_early = (take_re_last && !at_last && !take_first && !young && !unmatched) || defer;

  // a first RE that ends the open symbol early
  always_ff @(posedge clk) begin
    if (defer) begin
      held_carrier <= re_carrier;
      held_frame <= re_frame;
      held_slot <= re_slot;
      held_symbol <= re_symbol;
      held_last <= re_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      filling <= 1'b0;
      deferred <= 1'b0;
      age <= '0;
    end else begin
      age <= {age[1:0], port_first};
      if (take_first && !take_re_last) begin
        open <= 1'b1;
      end else if (at_last || (take_re_last && !ends_early) || (filling && (unmatched || !sized))) begin
        open <= 1'b0;
      end
      if (ends_early) begin
        filling <= 1'b1;
      end else if (at_last || unmatched || !sized) begin
        filling <= 1'b0;
      end
      if (defer) begin
        deferred <= 1'b1;
      end else if (replay) begin
        deferred <= 1'b0;
      end
    end
  end

  // position of the RE in the input register
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else begin
      in_valid <= take;
      in_first <= take_first;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      if (take_first) begin
        in_subcarrier <= '0;
        in_rb <= '0;
        in_group <= '0;
        in_group_rb <= '0;
        in_index <= '0;
        count <= 12'd1;
      end else begin
        in_subcarrier <= in_subcarrier == 4'd11 ? 4'd0 : in_subcarrier + 4'd1;
        if (in_subcarrier == 4'd11) begin
          in_rb <= in_rb + 9'd1;
          in_group_rb <= in_group_rb == 3'd5 ? 3'd0 : in_group_rb + 3'd1;
          if (in_group_rb == 3'd5) begin
            in_group <= in_group + 6'd1;
          end
        end
        in_index <= in_index + PILOT_BITS'(in_pilot);
        count <= count + 12'd1;
      end
    end
  end

  assign in_pilot = in_subcarrier == 4'd1 || in_subcarrier == 4'd5 || in_subcarrier == 4'd9;

  // sideband of the symbol, from its first RE
  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_start <= 1'b0;
      symbol_accepted <= 1'b0;
      symbol_ended <= 1'b0;
    end else begin
      symbol_start <= take_first;
      symbol_accepted <= at_last;
      symbol_ended <= take_re_last && !ends_early;
    end
  end

  // The carrier is reset so that the last-RE compare never reads an unknown
  // N_RB before the first symbol.
  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_carrier <= '0;
    end else if (take_first) begin
      symbol_carrier <= replay ? held_carrier : re_carrier;
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      symbol_frame <= replay ? held_frame : re_frame;
      symbol_slot <= replay ? held_slot : re_slot;
      symbol_number <= replay ? held_symbol : re_symbol;
    end
  end

  // match state of the symbol in progress
  always_ff @(posedge clk) begin
    if (reset) begin
      known <= 1'b1;
      matched <= 1'b0;
    end else if (take_first) begin
      known <= 1'b0;
      matched <= 1'b0;
    end else if (match_valid) begin
      known <= 1'b1;
      matched <= match_matched;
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

  // one match a symbol, while the symbol is in progress
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) match_valid |-> !known);

  // a symbol starts only once the one before is whole or unmatched
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) take_first |-> !open || unmatched || young);

  // last RE and last pilot of the symbol
  logic [11:0] before_last_re;
  logic [8:0]  last_rb;

  always_ff @(posedge clk) begin
    rbs <= carrier_cfg[symbol_carrier].rbs;
    last_re <= {rbs, 3'b000} + {1'b0, rbs, 2'b00} - 12'd1;
    before_last_re <= {rbs, 3'b000} + {1'b0, rbs, 2'b00} - 12'd2;
    last_rb <= rbs - 9'd1;
  end

  assign in_last_pilot = in_rb == last_rb && in_subcarrier == 4'd9;

  // the next RE is the last one when count reaches 12 N_RB - 1
  logic next_last;

  assign next_last = take ? !take_first && count == before_last_re : count == last_re;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b1;
    end else begin
      ready <= !(pace_hold && matched && !take_first && next_last);
    end
  end

  // data bits, only for pilot subcarriers that may be kept
  logic data_clock;
  logic next_pilot;

  assign next_pilot = in_subcarrier == 4'd0 || in_subcarrier == 4'd4 || in_subcarrier == 4'd8;

  // a symbol's first RE or a pilot that may be kept, for the unit's root gate
  assign arriving = take && (take_first || (next_pilot && !unmatched));

  chest_clock_gate u_data_gate (
    .clk,
    .enable((port_inside && next_pilot && !unmatched) | reset),
    .test_enable(scan_en),
    .gated_clock(data_clock)
  );

  always_ff @(posedge data_clock) begin
    in_data <= re_data;
  end

endmodule
