// Window unit: pilot reads, window broadcast and RE work items
//
// Segments from the walker wait in a ready slot, whose pilots 0 to 4 are
// preloaded into the idle bank of every lane, and become active on their
// first RE. The active segment issues its REs in groups of four, one group a
// pilot, and shifts the next pilot into its bank in the group's last cycle.
// A group starts only with out_allow and then runs to its end, because its
// shift word is already on its way. Every pilot word passes the one read port
// and reaches the lanes three cycles later as the cycle's broadcast word.

module chest_win
  import chest_pkg::*;
  import chest_win_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  symbol_desc_t            desc_head,
  input  logic                    desc_head_valid,
  input  symbol_desc_t            desc_next,
  input  logic                    desc_next_valid,
  input  logic                    desc_change,
  output logic                    desc_pop,
  output logic                    issue,
  output logic                    filter_idle,
  input  logic                    written_half,
  input  logic [PILOT_BITS:0]     written_count,
  input  logic                    written_change,
  output logic                    pbuf_read,
  output logic                    pbuf_read_half,
  output logic [PILOT_BITS-1:0]   pbuf_read_index,
  input  logic [127:0]            pbuf_read_data,
  input  logic                    pbuf_read_miss,
  output logic                    fetch_next,
  output lane_pilot_t             lane_pilot,
  output lane_item_t              lane_item,
  output logic                    lane_next,
  output logic                    item_next,
  output logic                    segment_push,
  output segment_t                segment,
  input  logic                    out_allow,
  output logic                    filter_start,
  output logic                    filter_blank,
  output trk_slot_t [SLOTS-1:0]   filter_slots
);

  // The shift word is read in the group's first cycle at LANES = 4 and in
  // its fifth at LANES = 2, three cycles before the group's last item.
  localparam logic [1:0] SHIFT_PHASE = STEPS == 1 ? 2'd0 : 2'd2;
  localparam logic       LAST_STEP = 1'(STEPS - 1);

  logic gated_clock;
  logic busy;
  logic work;
  logic enable_next;
  logic filter_active;

  // descriptors as seen from a segment: 0 the head, 1 the next symbol
  symbol_desc_t [1:0] desc;
  logic [1:0]         desc_valid;

  assign desc[0] = desc_head;
  assign desc[1] = desc_next;
  assign desc_valid = {desc_next_valid, desc_head_valid};

  function automatic logic sets_done(symbol_desc_t symbol);
    logic done;
    done = 1'b1;
    for (int index = 0; index < SLOTS; index++) begin
      done &= symbol.sets_ready[index] | ~symbol.slots[index].valid;
    end
    return done;
  endfunction

  chest_root_gate u_root_gate (
    .clk,
    .reset,
    .enable_next,
    .test_enable(scan_en),
    .gated_clock
  );

  // Pilots written so far. A descriptor's half shows its own symbol once a
  // count below 1024 has been seen there, and its pilots are complete once
  // that half shows 1024 afterwards, or once its first set has arrived.
  logic [1:0] started;
  logic [1:0] complete;
  logic [1:0] seen;
  logic [1:0] started_next;
  logic [1:0] complete_next;

  for (genvar index = 0; index < 2; index++) begin : g_written
    assign seen[index] = desc_valid[index] && written_half == desc[index].half;
    assign started_next[index] = started[index] | (seen[index] & ~written_count[PILOT_BITS]);
    assign complete_next[index] = complete[index] |
                                  (seen[index] & written_count[PILOT_BITS] & started[index]) |
                                  (desc_valid[index] & |desc[index].sets_ready);
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      started <= '0;
      complete <= '0;
    end else if (desc_pop) begin
      started <= {1'b0, started_next[1]};
      complete <= {1'b0, complete_next[1]};
    end else begin
      started <= started_next & desc_valid;
      complete <= complete_next & desc_valid;
    end
  end

  function automatic logic written(logic which, logic [PILOT_BITS-1:0] index);
    return complete[which] ||
           (started[which] && written_half == desc[which].half &&
            written_count > {1'b0, index});
  endfunction

  // segment walker
  win_segment_t walk_segment;
  logic         walk_valid;
  logic         walk_which;
  logic         walk_idle;
  logic         walk_moving;
  logic         take;

  chest_win_walk u_walk (
    .clk(gated_clock),
    .reset,
    .active(filter_active),
    .desc_head,
    .desc_head_valid,
    .desc_next,
    .desc_next_valid,
    .pop(desc_pop),
    .take,
    .segment(walk_segment),
    .segment_valid(walk_valid),
    .segment_which(walk_which),
    .idle(walk_idle),
    .moving(walk_moving)
  );

  // ready segment, preloaded into the idle bank
  win_segment_t ready;
  logic         ready_valid;
  logic         ready_which;
  logic [9:0]   ready_last_pilot;
  logic [2:0]   ready_count;

  // active segment and the position of its next item
  logic       active_valid;
  logic       active_bank;
  logic [9:0] active_pilot;
  logic [1:0] active_phase;
  logic       active_step;
  logic [9:0] active_left;
  logic [4:0] active_set;
  logic [1:0] active_slot;
  logic       active_symbol_last;
  logic [9:0] active_shift_index;
  logic       active_half;

  // reads on their way to the broadcast
  win_fetch_t [2:0] fetch;

  // decisions of this cycle for the next
  symbol_desc_t ready_desc;
  logic         ready_turn;
  logic [2:0]   ready_target;
  logic         preload_in_flight;
  logic         ready_loaded;
  logic         boundary;
  logic         continue_item;
  logic         start_group;
  logic         switch_segment;
  logic         drop_empty;
  logic         item_go;
  logic         rollback;
  logic         switch_wait;

  assign ready_desc = desc[ready_which];
  assign ready_turn = !ready_which || desc_pop;
  assign ready_target = ready.rbs == 9'd1 ? 3'd3 : 3'd5;
  assign preload_in_flight = (fetch[0].valid && fetch[0].preload) ||
                             (fetch[1].valid && fetch[1].preload) ||
                             (fetch[2].valid && fetch[2].preload);
  assign ready_loaded = ready_count == ready_target && !preload_in_flight;
  assign boundary = active_phase == 2'd0 && !active_step;

  assign continue_item = filter_active && active_valid && !boundary;
  assign start_group = filter_active && active_valid && boundary && out_allow;
  assign switch_wait = filter_active && !active_valid && ready_valid && !ready.empty &&
                       ready_loaded && sets_done(ready_desc) && ready_turn;
  assign switch_segment = switch_wait && out_allow;
  // A symbol without RBs is popped only after all three set pulses, which
  // the sequencer would otherwise give to the symbol behind it.
  assign drop_empty = filter_active && !active_valid && ready_valid && ready.empty &&
                      &ready_desc.sets_ready && ready_turn;
  assign take = walk_valid && (!ready_valid || switch_segment || drop_empty);

  // A dropped symbol whose contexts hold no RB below N_RB still goes to the
  // tracker, which closes their occasions with empty sums.
  logic blank_members;

  always_comb begin
    blank_members = 1'b0;
    for (int index = 0; index < SLOTS; index++) begin
      blank_members |= ready_desc.slots[index].valid;
    end
  end
  assign rollback = fetch[2].valid && fetch[2].preload && pbuf_read_miss;

  // next item of the active segment
  logic continue_go;
  logic re_done;
  logic segment_done;
  logic edge_word;
  logic shift_due;

  assign continue_go = continue_item | start_group;
  assign re_done = active_step == LAST_STEP;
  assign segment_done = re_done && active_phase == 2'd3 && active_left == '0;
  assign edge_word = active_pilot < 10'd3 || active_left < 10'd4;
  assign shift_due = active_phase == SHIFT_PHASE && !active_step && active_left != '0;

  // first item of the ready segment, with a zero slot 3 that is never chosen
  logic [3:0][4:0] ready_sets;
  logic [3:0][1:0] ready_coresets;
  logic [4:0]      start_set;

  always_comb begin
    ready_sets = '0;
    ready_coresets = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      ready_sets[slot] = ready_desc.slots[slot].set;
      ready_coresets[slot] = ready_desc.slots[slot].coreset;
    end
  end

  assign start_set = ready_sets[ready.slot];

  // The switch of segments selects last, because it waits for the sets.
  assign item_go = continue_go | switch_segment;

  // pilot reads: the shift word of the next group first, else a preload
  logic                  shift_go;
  logic                  preload_go;
  logic [PILOT_BITS-1:0] preload_index;

  assign shift_go = switch_segment ? SHIFT_PHASE == 2'd0 : continue_go && shift_due;
  assign preload_index = ready.first_pilot + 10'(ready_count);
  assign preload_go = filter_active && ready_valid && !ready.empty &&
                      ready_count < ready_target && !(continue_go && shift_due) && !rollback &&
                      written(ready_which, preload_index);

  always_ff @(posedge gated_clock) begin
    if (switch_segment) begin
      pbuf_read_half <= ready_desc.half;
      pbuf_read_index <= ready.first_pilot + 10'd5;
      fetch[0].zero <= ready_last_pilot < 10'd5;
      fetch[0].bank <= !active_bank;
    end else if (continue_go && shift_due) begin
      pbuf_read_half <= active_half;
      pbuf_read_index <= active_shift_index;
      fetch[0].zero <= active_left < 10'd5;
      fetch[0].bank <= active_bank;
    end else begin
      pbuf_read_half <= ready_desc.half;
      pbuf_read_index <= preload_index;
      fetch[0].zero <= 1'b0;
      fetch[0].bank <= !active_bank;
    end
    fetch[0].preload <= !shift_go;
    fetch[0].position <= 3'd3 + ready_count;
    fetch[1] <= fetch[0];
    fetch[2] <= fetch[1];
    if (rollback) begin
      fetch[1].valid <= fetch[0].valid && !fetch[0].preload;
      fetch[2].valid <= fetch[1].valid && !fetch[1].preload;
    end
    if (reset) begin
      pbuf_read <= 1'b0;
      fetch[0].valid <= 1'b0;
      fetch[1].valid <= 1'b0;
      fetch[2].valid <= 1'b0;
    end else begin
      if (switch_segment) begin
        pbuf_read <= SHIFT_PHASE == 2'd0 && ready_last_pilot >= 10'd5;
      end else if (continue_go && shift_due) begin
        pbuf_read <= active_left >= 10'd5;
      end else begin
        pbuf_read <= preload_go;
      end
      fetch[0].valid <= shift_go | preload_go;
    end
  end

  // broadcast word, whose valid bit stays on the unit clock
  logic [$bits(lane_pilot_t)-2:0] broadcast_fields;
  logic                           broadcast_valid;
  logic                           broadcast_clock;

  chest_clock_gate u_broadcast_gate (
    .clk(gated_clock),
    .enable(fetch[2].valid | reset),
    .test_enable(scan_en),
    .gated_clock(broadcast_clock)
  );

  always_ff @(posedge broadcast_clock) begin
    broadcast_fields <= {fetch[2].bank, fetch[2].preload, fetch[2].position, pbuf_read_data};
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= fetch[2].valid && !rollback;
    end
  end

  assign lane_pilot = {broadcast_valid, broadcast_fields};

  // ready slot
  always_ff @(posedge gated_clock) begin
    if (take) begin
      ready <= walk_segment;
      ready_last_pilot <= 10'(walk_segment.rbs) + {walk_segment.rbs, 1'b0} - 10'd1;
    end
    if (reset) begin
      ready_valid <= 1'b0;
      ready_which <= 1'b0;
      ready_count <= '0;
    end else begin
      if (take) begin
        ready_valid <= 1'b1;
        ready_which <= walk_which && !desc_pop;
        ready_count <= '0;
      end else begin
        if (switch_segment || drop_empty) begin
          ready_valid <= 1'b0;
        end
        if (desc_pop) begin
          ready_which <= 1'b0;
        end
        if (rollback) begin
          ready_count <= fetch[2].position - 3'd3;
        end else if (preload_go) begin
          ready_count <= ready_count + 3'd1;
        end
      end
    end
  end

  // active slot
  always_ff @(posedge gated_clock) begin
    if (switch_segment) begin
      active_bank <= !active_bank;
      active_set <= start_set;
      active_slot <= ready.slot;
      active_symbol_last <= ready.symbol_last;
      active_half <= ready_desc.half;
      active_step <= LAST_STEP;
      active_phase <= {1'b0, !LAST_STEP};
      active_pilot <= '0;
      active_left <= ready_last_pilot;
      active_shift_index <= ready.first_pilot + 10'd5;
    end else if (continue_go) begin
      active_step <= re_done ? 1'b0 : !active_step;
      if (re_done) begin
        active_phase <= active_phase + 2'd1;
      end
      if (re_done && active_phase == 2'd3) begin
        active_pilot <= active_pilot + 10'd1;
        active_left <= active_left - 10'd1;
        active_shift_index <= active_shift_index + 10'd1;
      end
    end
    if (reset) begin
      active_valid <= 1'b0;
      active_bank <= 1'b0;
    end else if (switch_segment) begin
      active_valid <= 1'b1;
    end else if (continue_go) begin
      active_valid <= !segment_done;
    end
  end

  // work item and the events that go with it
  always_ff @(posedge gated_clock) begin
    if (switch_segment) begin
      lane_item.bank <= !active_bank;
      lane_item.step <= '0;
      lane_item.address <= {start_set, 1'b1, 2'd0};
      lane_item.pilot_re <= 1'b0;
      lane_item.slot <= ready.slot;
      lane_item.symbol_last <= 1'b0;
    end else begin
      lane_item.bank <= active_bank;
      lane_item.step <= 2'(active_step);
      lane_item.address <= {active_set, edge_word, active_phase};
      lane_item.pilot_re <= active_phase == 2'd1;
      lane_item.slot <= active_slot;
      lane_item.symbol_last <= active_symbol_last && segment_done;
    end
    segment.carrier <= ready_desc.carrier;
    segment.coreset <= ready_coresets[ready.slot];
    segment.symbol <= ready_desc.symbol;
    segment.first_rb <= ready.first_rb;
    segment.rbs <= ready.rbs;
    segment.last <= ready.last;
    for (int index = 0; index < SLOTS; index++) begin
      filter_slots[index].valid <= ready_desc.slots[index].valid;
      filter_slots[index].context_index <= ready_desc.slots[index].context_index;
      filter_slots[index].starts_occasion <= ready_desc.slots[index].starts_occasion;
      filter_slots[index].ends_occasion <= ready_desc.slots[index].ends_occasion;
    end
    filter_blank <= drop_empty;
    if (reset) begin
      lane_item.valid <= 1'b0;
      issue <= 1'b0;
      desc_pop <= 1'b0;
      segment_push <= 1'b0;
      filter_start <= 1'b0;
    end else begin
      lane_item.valid <= item_go;
      issue <= switch_segment ? LAST_STEP == 1'b0 : continue_go && re_done;
      desc_pop <= (continue_go && active_symbol_last && segment_done) || drop_empty;
      segment_push <= switch_segment;
      filter_start <= (switch_segment && ready.symbol_first) || (drop_empty && blank_members);
    end
  end

  // activity, one cycle ahead of every read, broadcast and item
  assign busy = ready_valid | active_valid | !walk_idle | fetch[0].valid | fetch[1].valid |
                fetch[2].valid | lane_pilot.valid | lane_item.valid | desc_pop;

  // Root enable: this cycle's own work, a descriptor change or a new written
  // count. A ready segment that waits only for out_allow counts as work,
  // because out_allow is not known a cycle ahead.
  assign enable_next = work | desc_change | written_change;

  assign work = walk_moving | take | preload_go | switch_wait | drop_empty | active_valid |
                fetch[0].valid | fetch[1].valid | fetch[2].valid | lane_pilot.valid | lane_item.valid |
                desc_pop | issue | segment_push | filter_start;

  // next-cycle events of the pilot buffer, the lanes and the output stage
  assign fetch_next = shift_go | preload_go;
  assign lane_next = (fetch[2].valid && !rollback) | item_go;
  assign item_next = item_go;

  // Every input change needs the root enable in the cycle before.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    ($changed(written_count) | $changed(written_half) | $changed(desc_head_valid) | $changed(desc_next_valid)
     | $changed(desc_head.sets_ready) | $changed(desc_next.sets_ready) | pbuf_read_miss)
      |-> $past(enable_next | reset));

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      filter_active <= 1'b0;
      filter_idle <= 1'b1;
    end else begin
      filter_active <= desc_head_valid | desc_next_valid | busy;
      filter_idle <= !busy;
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

  // Shift words come from the head, whose pilots are complete. A word past
  // the segment's end makes no read, so the pilot buffer returns zero for it.
  always_ff @(posedge gated_clock) begin
    if (!reset && reset_seen) begin
      assert (!(fetch[2].valid && !fetch[2].preload && !fetch[2].zero && pbuf_read_miss));
      assert (!(fetch[0].valid && fetch[0].zero && pbuf_read));
    end
  end

  // the sequencer moves the next symbol to the head on a pop
  property pop_moves_next;
    @(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
      desc_pop && desc_next_valid |=>
        desc_head_valid && desc_head.carrier == $past(desc_next.carrier) &&
        desc_head.symbol == $past(desc_next.symbol) && desc_head.half == $past(desc_next.half);
  endproperty

  assert property (pop_moves_next);

endmodule
