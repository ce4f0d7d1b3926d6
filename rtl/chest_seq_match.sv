// Context states and occasion matching
//
// Each context is idle, armed or running. At every symbol_start we find the
// contexts that cover the symbol in four pipeline steps: the absolute slot
// number, then coverage per context, then the refusals in context order, and
// last the slots in RB order. The result is held as the current symbol until
// the next symbol_start, and drives the front end's match and the descriptor
// of the symbol. Once the last symbol of an occasion has been matched, an
// enabled context may start its next occasion before the tracker has computed
// the previous matrix. Pacing then holds the last RE of the new occasion's
// first symbol until that matrix is computed, and of its last symbol until
// the matrix has left.

module chest_seq_match
  import chest_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic                                  symbol_start,
  input  logic                                  symbol_ended,
  input  logic [1:0]                            symbol_carrier,
  input  logic [9:0]                            symbol_frame,
  input  logic [6:0]                            symbol_slot,
  input  logic [3:0]                            symbol_number,
  input  carrier_cfg_t [CARRIERS-1:0]           carrier_cfg,
  input  context_cfg_t [CONTEXTS-1:0]           context_cfg,
  input  gold_start_t [CARRIERS-1:0]            gold,
  input  logic [CONTEXTS-1:0]                   enable,
  input  logic [CONTEXTS-1:0]                   occasion_done,
  input  logic [CONTEXTS-1:0][CONTEXTS-1:0]     overlap,
  input  logic [CONTEXTS-1:0][CONTEXTS-1:0]     order,
  input  logic [CONTEXTS-1:0][8:0]              low_rb,
  input  logic [CONTEXTS-1:0][8:0]              rb_count,
  input  logic [CONTEXTS-1:0][2:0]              offset_mod5,
  input  logic [CONTEXTS-1:0]                   occasion_ok,
  output logic [CONTEXTS-1:0]                   busy,
  output logic [CONTEXTS-1:0]                   matrix_due,
  output logic [CONTEXTS-1:0]                   armed_from_idle,
  output logic [CONTEXTS-1:0]                   refused_set,
  output logic                                  hold,
  output logic                                  match_valid,
  output fe_match_t                             match,
  output logic                                  current_matched,
  output symbol_desc_t                          current,
  output logic [CONTEXTS-1:0]                   current_starts,
  output logic [CONTEXTS-1:0]                   current_ends,
  output logic [13:0]                           current_words,
  output logic                                  count_ready
);

  function automatic logic [2:0] slot_mod5(input logic [6:0] value);
    logic [4:0] sum;
    sum = 5'(value[3:0]) + 5'(value[6:4]);
    if (sum >= 5'd20) begin
      sum = sum - 5'd20;
    end else if (sum >= 5'd15) begin
      sum = sum - 5'd15;
    end else if (sum >= 5'd10) begin
      sum = sum - 5'd10;
    end else if (sum >= 5'd5) begin
      sum = sum - 5'd5;
    end
    return sum[2:0];
  endfunction

  function automatic logic [CONTEXTS-1:0] lowest(input logic [CONTEXTS-1:0] value);
    logic [CONTEXTS-1:0] seen;
    seen = '0;
    for (int index = 0; index < CONTEXTS; index++) begin
      lowest[index] = value[index] && seen == '0;
      seen[index] = value[index];
    end
  endfunction

  logic [CONTEXTS-1:0] running;
  logic [CONTEXTS-1:0] in_occasion;
  logic                stage2;
  logic                stage3;
  logic                stage4;
  logic                stage5;
  logic                match_live;
  logic                ended;
  logic                later;
  logic                commit;

  // step 1: low 9 bits of n = frame x 10 x 2^mu + slot, and n mod 5 = slot mod 5
  logic [1:0] carrier2;
  logic [3:0] symbol2;
  logic [8:0] slot_number2;
  logic [2:0] slot_mod2;
  logic [8:0] frame_slots;
  logic [1:0] mu;

  assign mu = carrier_cfg[symbol_carrier].mu;
  assign frame_slots = {symbol_frame[5:0], 3'b000} + {symbol_frame[7:0], 1'b0};

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2 <= 1'b0;
      stage3 <= 1'b0;
      stage4 <= 1'b0;
      stage5 <= 1'b0;
      match_live <= 1'b0;
    end else begin
      stage2 <= symbol_start;
      stage3 <= stage2;
      stage4 <= stage3;
      stage5 <= stage4;
      match_live <= stage4 && !later;
    end
  end

  // A symbol that has ended by step 4, by its last RE or by a first RE that
  // waits behind it, is outside the specification and shorter than the steps.
  // We treat it as unmatched: it changes no context and loads an empty match.
  // Its match reaches the front end only while no later symbol has started,
  // because the front end reads the match of the symbol in progress.
  always_ff @(posedge clk) begin
    if (reset) begin
      ended <= 1'b0;
    end else begin
      ended <= symbol_ended || (ended && !symbol_start);
    end
  end

  assign later = symbol_start || stage2 || stage3;
  assign commit = stage4 && !(later || ended || symbol_ended);
  assign match_valid = match_live && !symbol_start;

  always_ff @(posedge clk) begin
    if (symbol_start) begin
      carrier2 <= symbol_carrier;
      symbol2 <= symbol_number;
      slot_number2 <= (frame_slots << mu) + 9'(symbol_slot);
      slot_mod2 <= slot_mod5(symbol_slot);
    end
  end

  // step 2: coverage, starts and continuing occasions
  logic [CONTEXTS-1:0] covers;
  logic [CONTEXTS-1:0] at_first;
  logic [CONTEXTS-1:0] at_last;
  logic [CONTEXTS-1:0] start;
  logic [CONTEXTS-1:0] continuing;
  logic [CONTEXTS-1:0] eligible;

  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      logic [4:0] distance;
      logic [8:0] period_mask;
      logic       slot_match;
      distance = {1'b0, symbol2} - {1'b0, context_cfg[index].first_symbol};
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        period_mask[bit_index] = bit_index < context_cfg[index].period_exp;
      end
      slot_match = ((slot_number2 ^ context_cfg[index].slot_offset[8:0]) & period_mask) == '0
                   && (!context_cfg[index].period_five || slot_mod2 == offset_mod5[index])
                   && occasion_ok[index];
      covers[index] = context_cfg[index].carrier == carrier2 && !distance[4]
                     && distance[3:0] < {2'b00, context_cfg[index].duration} && slot_match;
      at_first[index] = distance == '0;
      at_last[index] = distance[3:0] == {2'b00, context_cfg[index].duration} - 4'd1 || symbol2 == 4'd13;
    end
  end

  // a running context sits in the symbol ahead of every context that starts there
  always_comb begin
    start = covers & at_first & ~in_occasion & ((running & enable) | (~running & busy));
    continuing = covers & ~at_first & in_occasion;
    for (int index = 0; index < CONTEXTS; index++) begin
      eligible[index] = start[index] && (continuing & overlap[index]) == '0;
    end
  end

  logic [CONTEXTS-1:0] start3;
  logic [CONTEXTS-1:0] continuing3;
  logic [CONTEXTS-1:0] eligible3;
  logic [CONTEXTS-1:0] last3;
  logic [1:0]          carrier3;
  logic [3:0]          symbol3;

  always_ff @(posedge clk) begin
    if (stage2) begin
      start3 <= start;
      continuing3 <= continuing;
      eligible3 <= eligible;
      last3 <= at_last;
      carrier3 <= carrier2;
      symbol3 <= symbol2;
    end
  end

  // step 3: up to three starts in context order, each clear of the earlier ones
  logic [3:0]          continuing_count;
  logic [2:0]          allow;
  logic [CONTEXTS-1:0] first_pick;
  logic [CONTEXTS-1:0] second_pick;
  logic [CONTEXTS-1:0] third_pick;
  logic [CONTEXTS-1:0] first_conflict;
  logic [CONTEXTS-1:0] accept;

  always_comb begin
    first_pick = lowest(eligible3);
    first_conflict = '0;
    second_pick = '0;
    third_pick = '0;
    for (int index = 0; index < CONTEXTS; index++) begin
      if (first_pick[index]) begin
        first_conflict = first_conflict | overlap[index];
      end
    end
    for (int index = 0; index < CONTEXTS; index++) begin
      logic [CONTEXTS-1:0] after;
      after = ~((CONTEXTS'(2) << index) - CONTEXTS'(1));
      if (first_pick[index]) begin
        second_pick = second_pick | lowest(eligible3 & after & ~overlap[index]);
      end
    end
    for (int index = 0; index < CONTEXTS; index++) begin
      logic [CONTEXTS-1:0] after;
      after = ~((CONTEXTS'(2) << index) - CONTEXTS'(1));
      if (second_pick[index]) begin
        third_pick = third_pick | lowest(eligible3 & after & ~overlap[index] & ~first_conflict);
      end
    end
    continuing_count = '0;
    for (int index = 0; index < CONTEXTS; index++) begin
      continuing_count = continuing_count + 4'(continuing3[index]);
    end
    allow = {continuing_count == 4'd0, continuing_count <= 4'd1, continuing_count <= 4'd2};
    accept = (allow[0] ? first_pick : '0) | (allow[1] ? second_pick : '0) | (allow[2] ? third_pick : '0);
  end

  logic [CONTEXTS-1:0] accept4;
  logic [CONTEXTS-1:0] refused4;
  logic [CONTEXTS-1:0] select4;
  logic [CONTEXTS-1:0] last4;
  logic [1:0]          carrier4;
  logic [3:0]          symbol4;

  always_ff @(posedge clk) begin
    if (stage3) begin
      accept4 <= accept;
      refused4 <= start3 & ~accept;
      select4 <= continuing3 | accept;
      last4 <= last3;
      carrier4 <= carrier3;
      symbol4 <= symbol3;
    end
  end

  // step 4: slots ordered by lowest RB; with three selected, the middle one
  // is neither the first nor the last
  logic [SLOTS-1:0][CONTEXTS-1:0] slot_pick;
  logic [CONTEXTS-1:0]            first_in_order;
  logic [CONTEXTS-1:0]            last_in_order;
  logic [CONTEXTS-1:0]            middle;

  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      logic [CONTEXTS-1:0] ahead;
      for (int other = 0; other < CONTEXTS; other++) begin
        ahead[other] = order[other][index];
      end
      first_in_order[index] = select4[index] && (select4 & ahead) == '0;
      last_in_order[index] = select4[index] && (select4 & order[index]) == '0;
    end
    middle = select4 & ~first_in_order & ~last_in_order;
    slot_pick[0] = first_in_order;
    slot_pick[1] = middle != '0 ? middle : last_in_order & ~first_in_order;
    slot_pick[2] = middle != '0 ? last_in_order : '0;
  end

  // current symbol, kept until the next one is matched
  logic                current_clock;
  logic                half;
  logic [1:0]          current_carrier;
  logic [3:0]          current_symbol;
  logic                current_half;
  logic [8:0]          current_rb_total;
  gold_start_t         current_gold;

  typedef struct packed {
    logic              valid;
    logic [3:0]        context_index;
    logic [1:0]        coreset;
    logic [GROUPS-1:0] groups;
    logic [1:0]        bundle;
    logic              contiguous;
    logic              origin;
    logic [15:0]       nid;
    logic [8:0]        low_rb;
    logic              starts;
    logic              ends;
  } current_slot_t;

  current_slot_t [SLOTS-1:0] current_slots;
  current_slot_t [SLOTS-1:0] next_slots;

  always_comb begin
    next_slots = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int index = 0; index < CONTEXTS; index++) begin
        if (slot_pick[slot][index]) begin
          next_slots[slot].valid = 1'b1;
          next_slots[slot].context_index = next_slots[slot].context_index | 4'(index);
          next_slots[slot].coreset = next_slots[slot].coreset | context_cfg[index].coreset;
          next_slots[slot].groups = next_slots[slot].groups | context_cfg[index].groups;
          next_slots[slot].bundle = next_slots[slot].bundle | context_cfg[index].bundle;
          next_slots[slot].contiguous = next_slots[slot].contiguous | context_cfg[index].contiguous;
          next_slots[slot].origin = next_slots[slot].origin | context_cfg[index].origin;
          next_slots[slot].nid = next_slots[slot].nid | context_cfg[index].nid;
          next_slots[slot].low_rb = next_slots[slot].low_rb | low_rb[index];
          next_slots[slot].starts = next_slots[slot].starts | accept4[index];
          next_slots[slot].ends = next_slots[slot].ends | last4[index];
        end
      end
    end
  end

  chest_clock_gate u_current_gate (
    .clk,
    .enable(stage4 | reset),
    .test_enable(scan_en),
    .gated_clock(current_clock)
  );

  always_ff @(posedge current_clock) begin
    if (reset) begin
      current_matched <= 1'b0;
      current_starts <= '0;
      current_ends <= '0;
      current_slots <= '0;
    end else if (commit) begin
      current_matched <= select4 != '0;
      current_starts <= accept4;
      current_ends <= select4 & last4;
      current_slots <= next_slots;
    end else begin
      current_matched <= 1'b0;
      current_starts <= '0;
      current_ends <= '0;
      current_slots <= '0;
    end
  end

  always_ff @(posedge current_clock) begin
    current_carrier <= carrier4;
    current_symbol <= symbol4;
    current_half <= half;
    current_rb_total <= carrier_cfg[carrier4].rbs;
    current_gold <= gold[carrier4];
  end

  // pilot-buffer half, alternating over matched symbols
  always_ff @(posedge clk) begin
    if (reset) begin
      half <= 1'b0;
    end else if (commit && select4 != '0) begin
      half <= !half;
    end
  end

  // estimate words of the current symbol, for pacing
  logic [SLOTS-1:0][8:0] slot_rbs;
  logic [9:0]            symbol_rbs;
  logic                  words_ready;
  logic                  sum_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_ready <= 1'b0;
      words_ready <= 1'b0;
    end else begin
      sum_ready <= stage5;
      words_ready <= sum_ready;
    end
  end

  logic [15:0][8:0] rb_table;

  always_comb begin
    rb_table = '0;
    rb_table[CONTEXTS-1:0] = rb_count;
  end

  always_ff @(posedge clk) begin
    if (stage5) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_rbs[slot] <= current_slots[slot].valid ? rb_table[current_slots[slot].context_index] : '0;
      end
    end
    if (sum_ready) begin
      symbol_rbs <= 10'(slot_rbs[0]) + 10'(slot_rbs[1]) + 10'(slot_rbs[2]);
    end
    if (words_ready) begin
      current_words <= {symbol_rbs, 3'b000} + {1'b0, symbol_rbs, 2'b00};
    end
  end

  // The count is ready when no symbol start is in the steps or the sums
  // behind it, so it is that of the latest symbol. The front end completes a
  // matched symbol to 12 N_RB positions, so its end never comes before the count.
  always_ff @(posedge clk) begin
    if (reset) begin
      count_ready <= 1'b0;
    end else begin
      count_ready <= current_matched && !(later || stage4 || stage5 || sum_ready);
    end
  end

  // views of the current symbol
  always_comb begin
    current.carrier = current_carrier;
    current.symbol = current_symbol;
    current.rbs = current_rb_total;
    current.half = current_half;
    current.sets_ready = '0;
    match.matched = current_matched;
    match.half = current_half;
    match.rbs = current_rb_total;
    match.gold = current_gold;
    for (int slot = 0; slot < SLOTS; slot++) begin
      match.slots[slot].valid = current_slots[slot].valid;
      match.slots[slot].origin = current_slots[slot].origin;
      match.slots[slot].nid = current_slots[slot].nid;
      match.slots[slot].groups = current_slots[slot].groups;
      match.slots[slot].low_rb = current_slots[slot].low_rb;
      match.slots[slot].bundle = current_slots[slot].bundle;
      match.slots[slot].contiguous = current_slots[slot].contiguous;
      current.slots[slot].valid = current_slots[slot].valid;
      current.slots[slot].context_index = current_slots[slot].context_index;
      current.slots[slot].coreset = current_slots[slot].coreset;
      current.slots[slot].groups = current_slots[slot].groups;
      current.slots[slot].bundle = current_slots[slot].bundle;
      current.slots[slot].contiguous = current_slots[slot].contiguous;
      current.slots[slot].starts_occasion = current_slots[slot].starts;
      current.slots[slot].ends_occasion = current_slots[slot].ends;
      current.slots[slot].set = '0;
    end
  end

  // context states; enables act only outside steps 2 to 4, which read them
  logic freeze;

  assign freeze = stage2 || stage3 || stage4;
  assign hold = symbol_start || freeze;
  assign refused_set = commit ? refused4 : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      running <= '0;
      in_occasion <= '0;
      matrix_due <= '0;
      armed_from_idle <= '0;
    end else begin
      armed_from_idle <= '0;
      for (int index = 0; index < CONTEXTS; index++) begin
        if (commit && accept4[index]) begin
          running[index] <= 1'b1;
          in_occasion[index] <= !last4[index];
          matrix_due[index] <= running[index] && !occasion_done[index];
        end else begin
          if (commit && select4[index] && last4[index]) begin
            in_occasion[index] <= 1'b0;
          end
          if (running[index]) begin
            if (occasion_done[index] && matrix_due[index]) begin
              matrix_due[index] <= 1'b0;
            end else if (occasion_done[index]) begin
              running[index] <= 1'b0;
              busy[index] <= enable[index];
            end
          end else if (!freeze) begin
            if (!busy[index] && enable[index]) begin
              busy[index] <= 1'b1;
              armed_from_idle[index] <= 1'b1;
            end else if (busy[index] && !enable[index]) begin
              busy[index] <= 1'b0;
            end
          end
        end
      end
    end
  end

endmodule
