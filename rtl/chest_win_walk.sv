// Segment walker of the window unit
//
// The walker cuts the CORESETs of the head symbol, then of the next one, into
// filter segments in ascending RB order. It keeps the 6-RB groups of the
// symbol that are not yet walked in a mask, so a run of empty groups costs a
// single step, and finds the end of a contiguous run by adding the lowest
// group to the slot's mask. A segment takes six cycles and then waits in the
// output register until the window unit takes it.

module chest_win_walk
  import chest_pkg::*;
  import chest_win_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         active,
  input  symbol_desc_t desc_head,
  input  logic         desc_head_valid,
  input  symbol_desc_t desc_next,
  input  logic         desc_next_valid,
  input  logic         pop,
  input  logic         take,
  output win_segment_t segment,
  output logic         segment_valid,
  output logic         segment_which,
  output logic         idle,
  output logic         moving
);

  typedef enum logic [3:0] {
    WAIT,
    LOAD,
    FIND,
    SLOT,
    SELECT,
    MEASURE,
    CLIP,
    EMIT,
    HOLD,
    DONE
  } walk_state_t;

  walk_state_t state;
  logic        which;

  // descriptor being walked
  symbol_desc_t           desc;
  logic                   desc_valid;
  logic [3:0][GROUPS-1:0] slot_groups;
  logic [3:0][1:0]        slot_bundle;
  logic [3:0]             slot_contiguous;
  logic [GROUPS-1:0]      held;
  logic [GROUPS-1:0]      in_range;

  assign desc = which ? desc_next : desc_head;
  assign desc_valid = which ? desc_next_valid : desc_head_valid;

  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    assign slot_groups[index] = desc.slots[index].valid ? desc.slots[index].groups : '0;
    assign slot_bundle[index] = desc.slots[index].bundle;
    assign slot_contiguous[index] = desc.slots[index].contiguous;
  end

  // slot number 3 is never chosen
  assign slot_groups[3] = '0;
  assign slot_bundle[3] = '0;
  assign slot_contiguous[3] = 1'b0;

  assign held = slot_groups[0] | slot_groups[1] | slot_groups[2];

  for (genvar group = 0; group < GROUPS; group++) begin : g_range
    assign in_range[group] = desc.rbs > 9'(6 * group);
  end

  // first RB of a group given as one bit
  function automatic logic [8:0] group_rb(logic [GROUPS-1:0] group_bit);
    logic [8:0] rb;
    rb = '0;
    for (int group = 0; group < GROUPS; group++) begin
      rb |= group_bit[group] ? 9'(6 * group) : 9'd0;
    end
    return rb;
  endfunction

  // walk state
  logic [GROUPS-1:0] remaining;
  logic [2:0]        offset;
  logic              first;
  logic [8:0]        rbs;
  logic [GROUPS-1:0] found;
  logic [1:0]        slot;
  logic [GROUPS-1:0] slot_left;
  logic [2:0]        bundle_size;
  logic              contiguous;
  logic [GROUPS-1:0] run;
  logic [GROUPS-1:0] stop;
  logic [8:0]        start_rb;
  logic [8:0]        end_rb;

  // Adding the lowest group to the slot's mask carries through the run of
  // groups that starts there and stops on the first group after it.
  logic [GROUPS-1:0] carried;
  logic [8:0]        run_end;
  logic [9:0]        bundle_end;
  logic              group_done;

  assign carried = slot_left + found;
  assign run_end = stop == '0 ? rbs : group_rb(stop);
  assign bundle_end = 10'(start_rb) + 10'(bundle_size);
  assign group_done = offset + bundle_size == 3'd6 || bundle_end >= 10'(rbs);

  always_ff @(posedge clk) begin
    case (state)
      LOAD: begin
        remaining <= held & in_range;
        offset <= '0;
        first <= 1'b1;
        rbs <= desc.rbs;
      end

      FIND: begin
        found <= remaining & (~remaining + 1'b1);
        segment <= '0;
        segment.empty <= 1'b1;
        segment.symbol_first <= 1'b1;
        segment.symbol_last <= 1'b1;
      end

      SLOT: begin
        slot <= |(found & slot_groups[1]) ? 2'd1 : |(found & slot_groups[2]) ? 2'd2 : 2'd0;
      end

      SELECT: begin
        slot_left <= remaining & slot_groups[slot];
        bundle_size <= bundle_rbs(slot_bundle[slot]);
        contiguous <= slot_contiguous[slot];
      end

      MEASURE: begin
        run <= (carried ^ slot_left) & slot_left;
        stop <= carried & ~slot_left;
        start_rb <= group_rb(found) + 9'(offset);
      end

      CLIP: begin
        if (contiguous) begin
          end_rb <= run_end < rbs ? run_end : rbs;
          remaining <= remaining & ~run;
        end else begin
          end_rb <= bundle_end < 10'(rbs) ? bundle_end[8:0] : rbs;
          if (group_done) begin
            remaining <= remaining & ~found;
            offset <= '0;
          end else begin
            offset <= offset + bundle_size;
          end
        end
      end

      EMIT: begin
        segment.empty <= 1'b0;
        segment.symbol_first <= first;
        segment.symbol_last <= remaining == '0;
        segment.last <= (remaining & slot_left) == '0;
        segment.slot <= slot;
        segment.first_rb <= start_rb;
        segment.rbs <= end_rb - start_rb;
        segment.first_pilot <= 10'(start_rb) + {start_rb, 1'b0};
        first <= 1'b0;
      end

      default: begin
      end
    endcase
  end

  // sequence and the symbol being walked
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= WAIT;
      which <= 1'b0;
      segment_valid <= 1'b0;
    end else begin
      case (state)
        WAIT: begin
          if (active && desc_valid) begin
            state <= LOAD;
          end
        end

        FIND: begin
          if (remaining == '0) begin
            segment_valid <= 1'b1;
            state <= HOLD;
          end else begin
            state <= SLOT;
          end
        end

        EMIT: begin
          segment_valid <= 1'b1;
          state <= HOLD;
        end

        HOLD: begin
          if (take) begin
            segment_valid <= 1'b0;
            if (!segment.symbol_last) begin
              state <= FIND;
            end else if (which && !pop) begin
              state <= DONE;
            end else begin
              state <= WAIT;
            end
          end
        end

        DONE: begin
          if (pop) begin
            state <= WAIT;
          end
        end

        default: begin
          state <= walk_state_t'(state + 4'd1);
        end
      endcase

      // A pop makes the next symbol the head. After the head's last segment
      // the walker turns to the next symbol, which it walks once it is valid.
      if (state == HOLD && take && segment.symbol_last) begin
        which <= 1'b1;
      end else if (pop && state != DONE) begin
        which <= 1'b0;
      end
    end
  end

  // WAIT, HOLD and DONE wait for an input, every other state steps on
  always_comb begin
    case (state)
      WAIT: moving = active && desc_valid;
      HOLD: moving = take;
      DONE: moving = pop;
      default: moving = 1'b1;
    endcase
  end

  assign segment_which = which;
  assign idle = state == WAIT;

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

  // the head is only popped after the walker has left it
  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (!(pop && !which));
    end
  end

endmodule
