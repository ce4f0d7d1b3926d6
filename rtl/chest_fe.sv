// Front end: DMRS selection, Gold sequence and least-squares pilots
//
// Every pilot subcarrier of a symbol that is matched, or not yet matched, goes
// through a four-entry queue, because the Gold generators of a slot advance on
// every pilot of the carrier from their start and not only on the CORESET's
// own. The queue waits at a symbol's start until the match has been made and
// the generators are loaded, then drains at one pilot a cycle. Pilots of RBs
// that belong to a slot leave descrambled on the pilot stream.

module chest_fe
  import chest_pkg::*;
  import chest_seq_gold_pkg::*;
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
  output logic                        symbol_start,
  output logic [1:0]                  symbol_carrier,
  output logic [9:0]                  symbol_frame,
  output logic [6:0]                  symbol_slot,
  output logic [3:0]                  symbol_number,
  output logic                        symbol_accepted,
  output logic                        symbol_ended,
  input  logic                        match_valid,
  input  fe_match_t                   match,
  input  logic                        pace_hold,
  output logic                        stream_next,
  output logic                        pilot_valid,
  output pilot_t                      pilot,
  output logic                        pilots_start,
  output logic                        pilots_end,
  output logic                        written_half,
  output logic [PILOT_BITS:0]         written_count
);

  // input register and RE position, on the free clock
  logic                  known;
  logic                  matched;
  logic                  in_valid;
  logic                  in_first;
  logic [127:0]          in_data;
  logic [3:0]            in_subcarrier;
  logic [8:0]            in_rb;
  logic [5:0]            in_group;
  logic [2:0]            in_group_rb;
  logic [PILOT_BITS-1:0] in_index;
  logic                  in_pilot;
  logic                  in_last_pilot;
  logic                  arriving;

  chest_fe_input u_input (
    .clk,
    .reset,
    .scan_en,
    .re_valid,
    .re_ready,
    .re_data,
    .re_carrier,
    .re_frame,
    .re_slot,
    .re_symbol,
    .re_first,
    .re_last,
    .carrier_cfg,
    .match_valid,
    .match_matched(match.matched),
    .pace_hold,
    .symbol_start,
    .symbol_carrier,
    .symbol_frame,
    .symbol_slot,
    .symbol_number,
    .symbol_accepted,
    .symbol_ended,
    .known,
    .matched,
    .in_valid,
    .in_first,
    .in_data,
    .in_subcarrier,
    .in_rb,
    .in_group,
    .in_group_rb,
    .in_index,
    .in_pilot,
    .in_last_pilot,
    .arriving
  );

  // root clock, open for a symbol's start and around each pilot
  logic unit_clock;
  logic work;
  logic enable_next;
  logic seed_busy;
  logic closing;

  assign enable_next = work | arriving;

  chest_root_gate u_root_gate (
    .clk,
    .reset,
    .enable_next,
    .test_enable(scan_en),
    .gated_clock(unit_clock)
  );

  // The match of the symbol in progress is read where the sequencer keeps it.
  // It changes only when the next symbol has been matched, four cycles after
  // that symbol's start, when this symbol's pilots have all left the queue.
  logic match_seen;

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      match_seen <= 1'b0;
    end else begin
      match_seen <= match_valid;
    end
  end

  // symbol control
  logic running;
  logic abort;
  logic flush;
  logic pop;
  logic head_valid;
  logic head_last;
  logic done;
  logic seed_ready;

  // A symbol that ends early, outside the specification, is closed at the
  // next one. That can start in the cycle in which its match is seen.
  assign abort = symbol_start && (running || (match_seen && match.matched));

  // The queue is emptied at every symbol start too, because a symbol that
  // ended before its match leaves its RB 0 pilot there with no match to come.
  assign flush = symbol_start || (match_seen && !match.matched);

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      running <= 1'b0;
    end else if (match_seen && match.matched && !symbol_start) begin
      running <= 1'b1;
    end else if (abort || (pop && head_last)) begin
      running <= 1'b0;
    end
  end

  // pilot subcarriers into the queue
  logic [SLOTS-1:0] member;
  logic [SLOTS-1:0] segment;
  logic [SLOTS-1:0] previous_member;
  logic             push;
  logic             rb_start;

  assign rb_start = in_subcarrier == 4'd1;
  assign push = in_valid && in_pilot && !(known && !matched) && !done && !flush;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic cut;
      logic [63:0] slot_groups;
      case (match.slots[slot].bundle)
        2'd0: cut = 1'b1;
        2'd1: cut = !in_group_rb[0];
        2'd2: cut = in_group_rb == 3'd0 || in_group_rb == 3'd3;
        default: cut = in_group_rb == 3'd0;
      endcase
      // in_group counts on past group 45 in a symbol longer than N_RB
      slot_groups = 64'(match.slots[slot].groups);
      member[slot] = known && match.slots[slot].valid && slot_groups[in_group];
      segment[slot] = member[slot] && rb_start
                      && ((in_group_rb == 3'd0 && !previous_member[slot])
                          || (!match.slots[slot].contiguous && cut));
    end
  end

  // on the free clock, because a symbol's first RE can come while the root clock is off
  always_ff @(posedge clk) begin
    if (reset || (in_valid && in_first)) begin
      previous_member <= '0;
      done <= 1'b0;
    end else if (push) begin
      previous_member <= member;
      done <= in_last_pilot;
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

  // only the RB 0 pilot can arrive before the match
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(push && !known && in_rb != '0));

  logic [127:0]          head_data;
  logic [PILOT_BITS-1:0] head_index;
  logic [SLOTS-1:0]      head_member;
  logic [SLOTS-1:0]      head_segment;
  logic [SLOTS-1:0]      resolve_member;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      resolve_member[slot] = match.slots[slot].valid && match.slots[slot].groups[0];
    end
  end

  chest_fe_queue u_queue (
    .clk(unit_clock),
    .reset,
    .scan_en,
    .flush,
    .push,
    .push_data(in_data),
    .push_index(in_index),
    .push_member(member),
    .push_segment(segment),
    .push_unknown(!known),
    .push_rb_start(rb_start),
    .push_last(in_last_pilot),
    .resolve(match_seen && match.matched),
    .resolve_member,
    .pop,
    .head_valid,
    .head_data,
    .head_index,
    .head_member,
    .head_segment,
    .head_last
  );

  // Gold generators, one a slot
  logic [SLOTS-1:0]     load;
  logic [GOLD_BITS-1:0] load_x1;
  logic [GOLD_BITS-1:0] load_x2;
  logic [SLOTS-1:0]     step;
  logic [SLOTS-1:0]     started;
  logic [SLOTS-1:0][1:0] slot_bits;

  chest_fe_seed u_seed (
    .clk(unit_clock),
    .reset,
    .start(match_seen && match.matched),
    .symbol_slot,
    .symbol_number,
    .slots(match.slots),
    .gold(match.gold),
    .load,
    .load_x1,
    .load_x2,
    .ready(seed_ready),
    .busy(seed_busy)
  );

  assign pop = head_valid && running && seed_ready && !flush;

  // origin 1 starts at the CORESET's lowest RB, which is its first member pilot
  always_ff @(posedge unit_clock) begin
    if (reset || (match_seen && match.matched)) begin
      started <= '0;
    end else if (pop) begin
      started <= started | head_member;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_gold
    assign step[slot] = pop && match.slots[slot].valid
                        && (!match.slots[slot].origin || started[slot] || head_member[slot]);

    chest_fe_gold u_gold (
      .clk(unit_clock),
      .reset,
      .scan_en,
      .load(load[slot]),
      .load_x1,
      .load_x2,
      .step(step[slot]),
      .bits(slot_bits[slot])
    );
  end

  // descrambling
  logic [1:0]   pilot_bits;
  logic [127:0] ls;
  logic [1:0]   head_slot;
  logic         keep;
  logic         pilot_clock;

  always_comb begin
    pilot_bits = '0;
    head_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (head_member[slot]) begin
        pilot_bits = pilot_bits | slot_bits[slot];
        head_slot = head_slot | 2'(slot);
      end
    end
  end

  chest_fe_ls u_ls (
    .received(head_data),
    .bits(pilot_bits),
    .pilot(ls)
  );

  assign keep = pop && head_member != '0;

  chest_clock_gate u_pilot_gate (
    .clk(unit_clock),
    .enable(keep | reset),
    .test_enable(scan_en),
    .gated_clock(pilot_clock)
  );

  always_ff @(posedge pilot_clock) begin
    pilot.data <= ls;
    pilot.index <= head_index;
    pilot.slot <= head_slot;
    pilot.segment_start <= (head_member & head_segment) != '0;
    pilot.half <= match.half;
  end

  // stream control

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      pilot_valid <= 1'b0;
      pilots_start <= 1'b0;
      closing <= 1'b0;
      pilots_end <= 1'b0;
      written_half <= 1'b0;
      written_count <= {1'b1, PILOT_BITS'(0)};
    end else begin
      pilot_valid <= keep;
      pilots_start <= match_seen && match.matched;
      closing <= abort || (pop && head_last);
      pilots_end <= closing;
      if (pilots_start) begin
        written_half <= match.half;
        written_count <= '0;
      end else if (pilots_end) begin
        written_count <= {1'b1, PILOT_BITS'(0)};
      end else if (pilot_valid) begin
        written_count <= {1'b0, pilot.index} + 11'd1;
      end
    end
  end

  // the next stream event, for the first pass's root gate
  assign stream_next = keep || (match_seen && match.matched) || closing;

  assign work = (push || !known || match_seen || symbol_start || head_valid || seed_busy
                 || pilot_valid || pilots_start || closing || pilots_end);

  // The gate opens a cycle after its enable, so every event needs the enable
  // in the cycle before the one in which it is visible.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    (push | match_valid | match_seen | symbol_start | head_valid | pilot_valid | closing | pilots_end)
      |-> $past(enable_next | reset));

endmodule
