// Symbol descriptors and input pacing
//
// The three descriptors form a queue with the oldest at entry 0, so the filter
// reads the head and the next symbol straight from flops. A matched symbol's
// descriptor enters when an entry is free, and the sets from the first pass
// fill the oldest descriptor that still lacks them. The pacing counters hold
// the last RE of a matched symbol while earlier work would delay its first
// estimate beyond the latency bound.

module chest_seq_queue
  import chest_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                match_valid,
  input  logic                current_matched,
  input  symbol_desc_t        current,
  input  logic [CONTEXTS-1:0] current_starts,
  input  logic [CONTEXTS-1:0] current_ends,
  input  logic [13:0]         current_words,
  input  logic                count_ready,
  input  logic                symbol_start,
  input  logic                symbol_accepted,
  input  logic                set_valid,
  input  logic [1:0]          set_slot,
  input  logic [4:0]          set_value,
  input  logic                desc_pop,
  input  logic                issue,
  input  logic                est_transfer,
  input  logic [CONTEXTS-1:0] cov_pending,
  input  logic [CONTEXTS-1:0] matrix_due,
  input  logic [CONTEXTS-1:0] busy,
  input  logic                filter_idle,
  input  logic                out_idle,
  output symbol_desc_t        desc_head,
  output logic                desc_head_valid,
  output symbol_desc_t        desc_next,
  output logic                desc_next_valid,
  output logic                desc_change,
  output logic                pace_hold,
  output logic                datapath_idle
);

  localparam int DEPTH = 3;

  // The earlier REs not yet issued and the symbol's own first RE must fit
  // into 13 lane cycles. Below LANES = 4 the first RE alone takes several
  // cycles, and after a stall of est_ready a word that meets a FIFO read in
  // flight goes through the FIFO, which costs 3 cycles more. At LANES = 2 a
  // bound of 6 earlier REs let the first estimate leave 25 cycles after the
  // last RE.
  localparam int UNISSUED_LIMIT = PACE_LANE_CYCLES * LANES / 4 - 1;

  // The first estimate of a symbol leaves one cycle after the words ahead of
  // it, so at most 23 words ahead keep it within the 24-cycle latency.
  localparam int AHEAD_LIMIT = PACE_AHEAD_WORDS;

  symbol_desc_t [DEPTH-1:0] entry;
  logic [1:0]               count;
  logic                     waiting;
  logic                     pop;
  logic                     room;
  logic                     allocate;
  logic [1:0]               allocate_index;
  logic [1:0]               set_index;
  logic                     set_found;

  assign pop = desc_pop && count != '0;
  assign room = count < 2'(DEPTH) || pop;
  assign allocate = (waiting || (match_valid && current_matched)) && room;
  assign allocate_index = count - 2'(pop);

  // oldest descriptor still waiting for its sets
  always_comb begin
    set_index = '0;
    set_found = 1'b0;
    for (int index = DEPTH - 1; index >= 0; index--) begin
      if (2'(index) < count && !entry[index].sets_ready[SLOTS-1]) begin
        set_index = 2'(index) - 2'(pop);
        set_found = 1'b1;
      end
    end
  end

  // the youngest entry is open while its symbol's last RE has not been taken
  logic open;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      waiting <= 1'b0;
      open <= 1'b0;
    end else begin
      count <= count - 2'(pop) + 2'(allocate);
      waiting <= (waiting || (match_valid && current_matched)) && !allocate;
      open <= allocate || (open && !symbol_accepted && !symbol_start);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic         entry_clock;
    logic         load;
    logic         fill;
    symbol_desc_t shifted;
    symbol_desc_t value;

    assign load = allocate && allocate_index == index;
    assign fill = set_valid && set_found && set_index == index;

    if (index < DEPTH - 1) begin : g_shift
      assign shifted = pop ? entry[index + 1] : entry[index];
    end else begin : g_last
      assign shifted = entry[index];
    end

    chest_clock_gate u_entry_gate (
      .clk,
      .enable(pop | load | fill | reset),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    // The slot is matched in a loop, so that a set_slot of 3 reads no entry
    // past the end of the slots.
    always_ff @(posedge entry_clock) begin
      value <= load ? current : shifted;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (fill && set_slot == 2'(slot)) begin
          value.sets_ready[slot] <= 1'b1;
          if (shifted.slots[slot].valid) begin
            value.slots[slot].set <= set_value;
          end
        end
      end
    end

    assign entry[index] = value;
  end

  // A symbol's sets can arrive while pace_hold still holds its last RE. We show
  // them only once that RE has been taken, so the filter cannot start it early.
  always_comb begin
    desc_head = entry[0];
    desc_next = entry[1];
    if (open && count == 2'd1) begin
      desc_head.sets_ready = '0;
    end
    if (open && count == 2'd2) begin
      desc_next.sets_ready = '0;
    end
  end

  assign desc_head_valid = count != '0;
  assign desc_next_valid = count >= 2'd2;

  // the head or next descriptor changes at the end of this cycle
  assign desc_change = pop || allocate || (set_valid && set_found) || (open && (symbol_accepted || symbol_start));

  // pacing counters
  logic [13:0] unissued;
  logic [13:0] unissued_next;
  logic [9:0]  outstanding;
  logic [14:0] ahead;
  (* keep *) logic [9:0]  outstanding_up;
  (* keep *) logic [9:0]  outstanding_down;
  (* keep *) logic [14:0] ahead_level;
  (* keep *) logic [14:0] ahead_up;
  (* keep *) logic [14:0] ahead_down;
  (* keep *) logic [13:0] unissued_level;
  (* keep *) logic [13:0] unissued_down;
  logic [13:0] accepted_words;
  logic        accepted;
  logic        unissued_empty;
  logic        outstanding_empty;
  logic        retire;
  logic        unissued_within;
  logic        unissued_near;
  logic        hold_words;
  logic        hold_other;

  assign accepted = symbol_accepted && count_ready;
  assign accepted_words = accepted ? current_words : '0;
  assign unissued_empty = unissued == '0;
  assign outstanding_empty = outstanding == '0;
  assign retire = issue && !unissued_empty;

  // est_ready comes late from the port and issue late from the window, so
  // every count is formed for each step, and the steps only select at the
  // flops. The step values are kept nets, each derived from the one below
  // it, and the selects are written as AND-OR terms, because synthesis
  // otherwise moves the select into the adder with the late step on its
  // carry input.
  assign unissued_level = unissued + accepted_words;
  assign unissued_down = unissued_level - 14'd1;
  assign unissued_next = (unissued_down & {14{retire}}) | (unissued_level & {14{!retire}});
  assign outstanding_down = outstanding - 10'd1;
  assign outstanding_up = outstanding_down + 10'd2;
  assign ahead_down = ahead + 15'(accepted_words) - 15'd1;
  assign ahead_level = ahead_down + 15'd1;
  assign ahead_up = ahead_level + 15'd1;

  // bound flags for the next cycle
  //
  // The sums in the compares would take the whole cycle, so we compare the
  // current counts, with and without the accepted symbol's words, against the
  // bound shifted by each possible step, and let the steps select. Only the
  // low bits are added, because a set high bit already exceeds every bound.
  localparam int UNISSUED_BITS = $clog2(UNISSUED_LIMIT + 3);
  localparam int AHEAD_BITS = $clog2(AHEAD_LIMIT + 2);

  logic                   unissued_high;
  logic [UNISSUED_BITS:0] unissued_sum;
  logic                   ahead_high;
  logic [AHEAD_BITS:0]    ahead_sum;
  logic [1:0]             within_step;
  logic [1:0]             near_step;
  logic [2:0]             above_step;
  logic                   step_up;
  logic                   step_down;

  assign unissued_high = unissued[13:UNISSUED_BITS] != '0 || current_words[13:UNISSUED_BITS] != '0;
  assign unissued_sum = unissued[UNISSUED_BITS-1:0] + current_words[UNISSUED_BITS-1:0];
  assign ahead_high = ahead[14:AHEAD_BITS] != '0 || current_words[13:AHEAD_BITS] != '0;
  assign ahead_sum = ahead[AHEAD_BITS-1:0] + current_words[AHEAD_BITS-1:0];

  // index 0 without a retired RE, 1 with one
  always_comb begin
    for (int step = 0; step < 2; step++) begin
      if (accepted) begin
        within_step[step] = !unissued_high && unissued_sum <= (UNISSUED_BITS + 1)'(UNISSUED_LIMIT + step);
        near_step[step] = !unissued_high && unissued_sum <= (UNISSUED_BITS + 1)'(UNISSUED_LIMIT + 1 + step);
      end else begin
        within_step[step] = unissued <= 14'(UNISSUED_LIMIT + step);
        near_step[step] = unissued <= 14'(UNISSUED_LIMIT + 1 + step);
      end
    end
  end

  // index 0 one word down, 1 level, 2 one word up
  always_comb begin
    for (int step = 0; step < 3; step++) begin
      if (accepted) begin
        above_step[step] = ahead_high || ahead_sum > (AHEAD_BITS + 1)'(AHEAD_LIMIT + 1 - step);
      end else begin
        above_step[step] = ahead > 15'(AHEAD_LIMIT + 1 - step);
      end
    end
  end

  assign step_up = issue && unissued_empty;
  assign step_down = est_transfer && !outstanding_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      unissued <= '0;
      outstanding <= '0;
      ahead <= '0;
      unissued_within <= 1'b1;
      unissued_near <= 1'b1;
      hold_words <= 1'b0;
      hold_other <= 1'b0;
      datapath_idle <= 1'b0;
    end else begin
      unissued <= unissued_next;
      outstanding <= (outstanding_down & {10{step_down && !issue}})
                     | (outstanding & {10{step_down == issue}})
                     | (outstanding_up & {10{!step_down && issue}});
      ahead <= (ahead_down & {15{step_down && !step_up}})
               | (ahead_level & {15{step_down == step_up}})
               | (ahead_up & {15{!step_down && step_up}});
      if (step_down) begin
        hold_words <= step_up ? above_step[1] : above_step[0];
      end else begin
        hold_words <= step_up ? above_step[2] : above_step[1];
      end
      unissued_within <= within_step[retire];
      unissued_near <= near_step[retire];
      // The first write-back of an occasion writes the running sums without
      // reading them, so the occasion's first symbol waits until the finish
      // of the previous occasion has read them.
      hold_other <= ((current_ends & (cov_pending | matrix_due)) | (current_starts & matrix_due)) != '0
                    || ((waiting || (match_valid && current_matched)) && !allocate);
      datapath_idle <= busy == '0 && count == '0 && !waiting && filter_idle && out_idle;
    end
  end

  // The front end registers re_ready from pace_hold, so the unissued bound is
  // applied to the count as it will stand in the next cycle. A count two
  // cycles old would hold back-to-back symbols at LANES = 4, which reach the
  // bound exactly.
  assign pace_hold = hold_words || hold_other || !(unissued_within || (unissued_near && issue));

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

  // queue invariants
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(desc_pop && count == '0));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(set_valid && !set_found));

  // a matched symbol is whole only once its count is in place
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    symbol_accepted && current_matched |-> count_ready);

  // A matched symbol is taken only once the previous matrix of every context
  // that it starts has been computed, and of every context that it ends has
  // also left.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    accepted |-> ((current_ends & (cov_pending | matrix_due)) | (current_starts & matrix_due)) == '0);

endmodule
