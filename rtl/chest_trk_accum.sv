// Per-symbol sums of the tracker: two sets of three slot accumulators
//
// Each slot holds the 16 values of the symbol's outer-product sum and its
// count of pilot REs. The beat of a residual is read in one cycle and
// written back added in the next; the same beat of the next residual comes
// four cycles later. A slot is cleared once the write-back has taken it, and
// the first write after that loads instead of adding. The write-back side
// reads a slot as the three 256-bit words of the state macro layout.

module chest_trk_accum
  import chest_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              value_valid,
  input  logic [1:0]        value_beat,
  input  logic [1:0]        value_slot,
  input  logic              value_set,
  input  logic [3:0][33:0]  value,
  input  logic              clear,
  input  logic              clear_set,
  input  logic [1:0]        clear_slot,
  input  logic              read_set,
  input  logic [1:0]        read_slot,
  input  logic [1:0]        read_word,
  output logic [255:0]      read_data
);

  localparam int ACCUMULATOR_BITS = 42;
  localparam int STORED_BITS = 44;

  logic [1:0][SLOTS-1:0][3:0][3:0][ACCUMULATOR_BITS-1:0] sums;
  logic [1:0][SLOTS-1:0][COUNT_BITS-1:0]                 counts;
  logic [1:0][SLOTS-1:0][3:0]                            fresh;

  function automatic logic [1:0] slot_index(input logic [1:0] slot);
    return (slot == 2'd3) ? 2'd2 : slot;
  endfunction

  // read stage
  logic                              update_valid;
  logic [1:0]                        update_beat;
  logic [1:0]                        update_slot;
  logic                              update_set;
  logic                              update_fresh;
  logic [3:0][ACCUMULATOR_BITS-1:0]  update_old;
  logic [3:0][33:0]                  update_new;
  logic [COUNT_BITS-1:0]             update_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= value_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_beat <= value_beat;
    update_slot <= slot_index(value_slot);
    update_set <= value_set;
    update_fresh <= fresh[value_set][slot_index(value_slot)][value_beat];
    update_old <= sums[value_set][slot_index(value_slot)][value_beat];
    update_new <= value;
    update_count <= counts[value_set][slot_index(value_slot)];
  end

  // write stage, one gated bank per set, slot and beat
  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      for (genvar beat = 0; beat < 4; beat++) begin : g_beat
        logic                             write;
        logic                             bank_clock;
        logic [3:0][ACCUMULATOR_BITS-1:0] bank;
        logic                             empty;

        assign write = update_valid & (update_set == 1'(set)) & (update_slot == 2'(slot)) & (update_beat == 2'(beat));

        chest_clock_gate u_clock_gate (
          .clk,
          .enable(write | reset),
          .test_enable(scan_en),
          .gated_clock(bank_clock)
        );

        always_ff @(posedge bank_clock) begin
          for (int index = 0; index < 4; index++) begin
            bank[index] <= (update_fresh ? '0 : update_old[index]) + ACCUMULATOR_BITS'($signed(update_new[index]));
          end
        end

        assign sums[set][slot][beat] = bank;

        // the count of pilot REs goes with the first beat
        if (beat == 0) begin : g_count
          logic [COUNT_BITS-1:0] bank_count;
          always_ff @(posedge bank_clock) begin
            bank_count <= (update_fresh ? '0 : update_count) + COUNT_BITS'(1);
          end
          assign counts[set][slot] = bank_count;
        end

        always_ff @(posedge clk) begin
          if (reset | (clear & (clear_set == 1'(set)) & (clear_slot == 2'(slot)))) begin
            empty <= 1'b1;
          end else if (write) begin
            empty <= 1'b0;
          end
        end

        assign fresh[set][slot][beat] = empty;
      end
    end
  end


  // write-back view: values 5w to 5w + 4 in bits 44j + 43 to 44j of word w;
  // the top 36 bits hold value 15 in words 0 and 1 and the count in word 2
  logic [15:0][STORED_BITS-1:0] stored;
  logic [COUNT_BITS-1:0]        stored_count;

  // a beat that saw no residual reads as zero
  for (genvar index = 0; index < 16; index++) begin : g_stored
    assign stored[index] = fresh[read_set][slot_index(read_slot)][index/4] ? '0
                         : STORED_BITS'($signed(sums[read_set][slot_index(read_slot)][index/4][index%4]));
  end

  assign stored_count = fresh[read_set][slot_index(read_slot)][0] ? '0 : counts[read_set][slot_index(read_slot)];

  always_comb begin
    read_data = '0;
    for (int segment = 0; segment < 5; segment++) begin
      case (read_word)
        2'd0: read_data[44*segment +: 44] = stored[segment];
        2'd1: read_data[44*segment +: 44] = stored[5+segment];
        default: read_data[44*segment +: 44] = stored[10+segment];
      endcase
    end
    case (read_word)
      2'd0: read_data[255:220] = stored[15][35:0];
      2'd1: read_data[255:220] = 36'(stored[15][43:36]);
      default: read_data[255:220] = 36'(stored_count);
    endcase
  end

endmodule
