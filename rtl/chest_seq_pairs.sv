// Context tables derived from the configuration
//
// Occasion matching must decide within four cycles, so everything that depends
// only on the configuration is computed beforehand and kept here: for each
// context its lowest RB, RB count and occasion constants, and for each pair of
// contexts whether they share a 6-RB group below N_RB and which comes first in
// RB order. A context's row is recomputed in four cycles after any write to it,
// and every row after a CARRIER write or a reset.

module chest_seq_pairs
  import chest_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic [CONTEXTS-1:0]                   request,
  input  carrier_cfg_t [CARRIERS-1:0]           carrier_cfg,
  input  context_cfg_t [CONTEXTS-1:0]           context_cfg,
  output logic                                  busy,
  output logic [CONTEXTS-1:0][CONTEXTS-1:0]     overlap,
  output logic [CONTEXTS-1:0][CONTEXTS-1:0]     order,
  output logic [CONTEXTS-1:0][8:0]              low_rb,
  output logic [CONTEXTS-1:0][8:0]              rb_count,
  output logic [CONTEXTS-1:0][2:0]              offset_mod5,
  output logic [CONTEXTS-1:0]                   occasion_ok
);

  function automatic logic [2:0] mod5(input logic [11:0] value);
    logic [5:0] sum;
    logic [4:0] fold;
    sum = 6'(value[3:0]) + 6'(value[7:4]) + 6'(value[11:8]);
    fold = 5'(sum[5:4]) + 5'(sum[3:0]);
    if (fold >= 5'd15) begin
      fold = fold - 5'd15;
    end else if (fold >= 5'd10) begin
      fold = fold - 5'd10;
    end else if (fold >= 5'd5) begin
      fold = fold - 5'd5;
    end
    return fold[2:0];
  endfunction

  // 6 = 2 x 3, and 4 = 1 mod 3 lets base-4 digits sum to the residue
  function automatic logic [2:0] mod6(input logic [8:0] value);
    logic [3:0] sum;
    logic [2:0] fold;
    logic [1:0] three;
    sum = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]) + 4'(value[8]);
    fold = 3'(sum[1:0]) + 3'(sum[3:2]);
    three = fold >= 3'd6 ? 2'(fold - 3'd6) : fold >= 3'd3 ? 2'(fold - 3'd3) : fold[1:0];
    case ({value[0], three})
      3'b000: mod6 = 3'd0;
      3'b101: mod6 = 3'd1;
      3'b010: mod6 = 3'd2;
      3'b100: mod6 = 3'd3;
      3'b001: mod6 = 3'd4;
      3'b110: mod6 = 3'd5;
      default: mod6 = 3'd0;
    endcase
  endfunction

  logic                table_clock;
  logic [CONTEXTS-1:0] pending;
  logic [3:0]          pick;
  logic                pick_valid;

  logic                select_valid;
  logic [3:0]          select;
  logic                row_valid;
  logic                count_valid;

  assign busy = pending != '0 || select_valid || row_valid || count_valid;

  chest_clock_gate u_table_gate (
    .clk,
    .enable(busy | (request != '0) | reset),
    .test_enable(scan_en),
    .gated_clock(table_clock)
  );

  // stage 0: lowest pending row
  always_comb begin
    pick = '0;
    pick_valid = 1'b0;
    for (int index = CONTEXTS - 1; index >= 0; index--) begin
      if (pending[index]) begin
        pick = 4'(index);
        pick_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge table_clock) begin
    if (reset) begin
      pending <= '1;
      select_valid <= 1'b0;
      row_valid <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      pending <= (pending & ~(CONTEXTS'(pick_valid) << pick)) | request;
      select_valid <= pick_valid;
      row_valid <= select_valid;
      count_valid <= row_valid;
    end
  end

  always_ff @(posedge table_clock) begin
    select <= pick;
  end

  // stage 1: the row's groups below N_RB
  context_cfg_t      select_cfg;
  logic [8:0]        select_rbs;
  logic [GROUPS-1:0] in_range;
  context_cfg_t [15:0] context_table;

  // select has no reset, so it can hold 12 to 15 before the first pick
  always_comb begin
    context_table = '0;
    context_table[CONTEXTS-1:0] = context_cfg;
  end

  assign select_cfg = context_table[select];
  assign select_rbs = carrier_cfg[select_cfg.carrier].rbs;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      in_range[group] = select_rbs > 9'(6 * group);
    end
  end

  logic [3:0]        row;
  logic [1:0]        row_carrier;
  logic [GROUPS-1:0] row_groups;
  logic [8:0]        row_rbs;
  logic [11:0]       row_offset;
  logic [3:0]        row_exponent;
  logic              row_five;

  always_ff @(posedge table_clock) begin
    row <= select;
    row_carrier <= select_cfg.carrier;
    row_groups <= select_cfg.groups & in_range;
    row_rbs <= select_rbs;
    row_offset <= select_cfg.slot_offset;
    row_exponent <= select_cfg.period_exp;
    row_five <= select_cfg.period_five;
  end

  // stage 2: the row's own entries, and the groups it shares
  logic [8:0]          row_low_rb;
  logic [4:0]          row_ones_low;
  logic [4:0]          row_ones_high;
  logic [GROUPS-1:0]   full;
  logic [12:0]         row_period;
  logic [CONTEXTS-1:0] row_shared;

  always_comb begin
    row_low_rb = 9'h1ff;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (row_groups[group]) begin
        row_low_rb = 9'(6 * group);
      end
    end
  end

  // The group count is kept in two halves and added in stage 3, because
  // one count of all 46 groups took the whole cycle.
  always_comb begin
    row_ones_low = '0;
    row_ones_high = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (group < GROUPS / 2) begin
        row_ones_low = row_ones_low + 5'(row_groups[group]);
      end else begin
        row_ones_high = row_ones_high + 5'(row_groups[group]);
      end
      full[group] = row_rbs >= 9'(6 * group + 6);
    end
  end

  // groups of the other context need no N_RB mask, because a shared group
  // counts only for the same carrier
  always_comb begin
    for (int other = 0; other < CONTEXTS; other++) begin
      row_shared[other] = (row_groups & context_cfg[other].groups) != '0
                          && context_cfg[other].carrier == row_carrier;
    end
  end

  assign row_period = row_five ? 13'd5 << row_exponent : 13'd1 << row_exponent;

  always_ff @(posedge table_clock) begin
    if (row_valid) begin
      low_rb[row] <= row_low_rb;
      offset_mod5[row] <= mod5(row_offset);
      occasion_ok[row] <= row_exponent <= 4'd9 && {1'b0, row_offset} < row_period;
    end
  end

  // stage 3: order against every other context, and the RB count, which is 6
  // a group less the part of the last group above N_RB
  logic [3:0]          count_row;
  logic [8:0]          count_low_rb;
  logic [4:0]          count_ones_low;
  logic [4:0]          count_ones_high;
  logic [5:0]          count_ones;
  logic                count_partial;
  logic [2:0]          count_remainder;
  logic [CONTEXTS-1:0] row_first;

  always_ff @(posedge table_clock) begin
    count_row <= row;
    count_low_rb <= row_low_rb;
    count_ones_low <= row_ones_low;
    count_ones_high <= row_ones_high;
    count_partial <= (row_groups & ~full) != '0;
    count_remainder <= mod6(row_rbs);
  end

  assign count_ones = 6'(count_ones_low) + 6'(count_ones_high);

  always_comb begin
    for (int other = 0; other < CONTEXTS; other++) begin
      row_first[other] = count_low_rb < low_rb[other]
                         || (count_low_rb == low_rb[other] && count_row < 4'(other));
    end
  end

  always_ff @(posedge table_clock) begin
    if (count_valid) begin
      rb_count[count_row] <= {count_ones, 2'b00} + {1'b0, count_ones, 1'b0}
                             - (count_partial ? 9'd6 - 9'(count_remainder) : 9'd0);
    end
  end

  // pair entries, kept once for each pair with first < second
  for (genvar first = 0; first < CONTEXTS; first++) begin : g_first
    for (genvar second = 0; second < CONTEXTS; second++) begin : g_second
      if (first < second) begin : g_pair
        logic shared;
        logic ordered;

        always_ff @(posedge table_clock) begin
          if (row_valid && row == first) begin
            shared <= row_shared[second];
          end else if (row_valid && row == second) begin
            shared <= row_shared[first];
          end
        end

        always_ff @(posedge table_clock) begin
          if (count_valid && count_row == first) begin
            ordered <= row_first[second];
          end else if (count_valid && count_row == second) begin
            ordered <= !row_first[first];
          end
        end

        assign overlap[first][second] = shared;
        assign overlap[second][first] = shared;
        assign order[first][second] = ordered;
        assign order[second][first] = !ordered;
      end else if (first == second) begin : g_self
        assign overlap[first][second] = 1'b0;
        assign order[first][second] = 1'b0;
      end
    end
  end

endmodule
