// Tracker: noise covariance from the pilot residuals, averaged over occasions
//
// Each residual's outer products are added into the ring of its slot. When
// a symbol's residuals end, the next symbol moves on to other rings and the
// write-back adds the finished ones into the contexts' running sums in the
// state macro, emptying them. After an occasion's last symbol the matrix is
// divided out, averaged and left pending for the covariance output.

module chest_trk
  import chest_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  context_cfg_t [CONTEXTS-1:0]   context_cfg,
  input  logic                          filter_start,
  input  logic                          filter_blank,
  input  trk_slot_t [SLOTS-1:0]         filter_slots,
  input  logic                          residual_valid,
  input  residual_word_t                residual,
  input  logic                          residual_end,
  input  logic [CONTEXTS-1:0]           armed_from_idle,
  output logic [CONTEXTS-1:0]           occasion_done,
  output logic [CONTEXTS-1:0]           cov_pending,
  output logic                          trk_idle,
  output logic                          cov_valid,
  input  logic                          cov_ready,
  output logic [63:0]                   cov_data,
  output logic [1:0]                    cov_carrier,
  output logic [1:0]                    cov_coreset,
  output logic [1:0]                    cov_beat,
  output logic                          cov_last
);

  logic busy;
  logic enable_next;
  logic unit_clock;

  assign enable_next = busy | filter_start;

  chest_root_gate u_root_gate (
    .clk,
    .reset,
    .enable_next,
    .test_enable(scan_en),
    .gated_clock(unit_clock)
  );

  // Pulses that can arrive while the unit clock is off are caught on the
  // ungated clock: the slots of a starting symbol, held until the unit takes
  // them, and the first-occasion flags. The awake flop mirrors the root
  // gate's enable, so the hold clears at the edge that takes the slots.
  logic                  awake;
  logic                  start_held;
  trk_slot_t [SLOTS-1:0] start_slots;
  logic                  start_blank;
  logic [CONTEXTS-1:0]   first;
  logic [CONTEXTS-1:0]   first_clear;

  always_ff @(posedge clk) begin
    awake <= enable_next | reset;
    if (reset) begin
      start_held <= 1'b0;
      first <= '0;
    end else begin
      start_held <= filter_start | (start_held & ~awake);
      first <= (first | armed_from_idle) & ~first_clear;
    end
    if (filter_start) begin
      start_slots <= filter_slots;
      start_blank <= filter_blank;
    end
  end

  // Symbols started and not yet ended, three deep, oldest first. A blank
  // symbol has no RB in any slot, so no residual will end it. It ends as soon
  // as it is the oldest and takes no rings.
  trk_slot_t [2:0][SLOTS-1:0] symbol_slots;
  logic [2:0]                 symbol_blank;
  logic [1:0]                 symbol_count;
  logic                       take;
  logic [1:0]                 fill_base;
  logic                       fill_set;
  logic                       symbol_end;
  logic [1:0]                 free_index;

  assign take = start_held;
  assign symbol_end = (residual_end | symbol_blank[0]) & (symbol_count != 2'd0);
  assign free_index = symbol_count - 2'(symbol_end);

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      symbol_count <= '0;
      fill_base <= '0;
    end else begin
      symbol_count <= symbol_count + 2'(take) - 2'(symbol_end);
      if (symbol_end & ~symbol_blank[0]) begin
        fill_base <= fill_base - 2'd1;
      end
    end
  end

  // Slot s of a symbol sums into ring base + s (mod 4), and the base steps
  // down by one a symbol. The next symbol's slot 0 then takes the ring that
  // this symbol leaves free, and its slot s + 1 the ring of this symbol's
  // slot s, which the write-back empties first. Symbols of one parity form
  // the two sets whose residuals in flight are tracked apart.
  logic [1:0] residual_ring;

  assign fill_set = fill_base[0];
  assign residual_ring = fill_base + ((residual.slot == 2'd3) ? 2'd2 : residual.slot);

  always_ff @(posedge unit_clock) begin
    if (symbol_end) begin
      symbol_slots[1:0] <= symbol_slots[2:1];
      symbol_blank[1:0] <= symbol_blank[2:1];
    end
    if (take) begin
      symbol_slots[free_index] <= start_slots;
      symbol_blank[free_index] <= start_blank;
    end
  end

  // residual products, LANES values a cycle to match the residual rate
  localparam int DOTS = LANES;
  localparam int BEATS = 16 / DOTS;
  localparam int FLIGHT = BEATS;

  logic                   value_valid;
  logic                   value_first;
  logic [3:0]             value_ring_select;
  logic                   value_set;
  logic [DOTS-1:0][33:0]  value;

  chest_trk_products #(
    .DOTS(DOTS)
  ) u_products (
    .clk(unit_clock),
    .reset,
    .scan_en,
    .residual_valid,
    .residual,
    .residual_ring,
    .fill_set,
    .value_valid,
    .value_first,
    .value_ring_select,
    .value_set,
    .value
  );

  // residuals of each set still on their way into the sums
  logic [FLIGHT-1:0] flight_valid;
  logic [FLIGHT-1:0] flight_set;

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      flight_valid <= '0;
      flight_set <= '0;
    end else begin
      flight_valid <= FLIGHT'({flight_valid, residual_valid});
      flight_set <= FLIGHT'({flight_set, fill_set});
    end
  end

  // per-symbol sums
  logic                   drain;
  logic [3:0]             drain_ring_select;
  logic [3:0][43:0]       sum_beat;
  logic [COUNT_BITS-1:0]  sum_count;
  logic [1:0]             set_busy;

  chest_trk_accum #(
    .DOTS(DOTS)
  ) u_accum (
    .clk(unit_clock),
    .reset,
    .scan_en,
    .value_valid,
    .value_first,
    .value_ring_select,
    .value,
    .drain,
    .drain_ring_select,
    .read_beat(sum_beat),
    .read_count(sum_count)
  );

  // A residual's last beat is in its ring FLIGHT + 4 cycles after it
  // arrived, which is when a write-back that starts in the first cycle
  // without residuals in flight first reads the ring.
  assign set_busy[0] = (residual_valid & ~fill_set) | (|(flight_valid & ~flight_set));
  assign set_busy[1] = (residual_valid & fill_set) | (|(flight_valid & flight_set));

  // state macro
  logic                 complete;
  logic [3:0]           complete_context;
  logic                 order_hold;
  logic                 read_request;
  logic [3:0]           oldest_context;
  logic                 matrix_sent;
  logic [3:0]           read_context;
  logic                 read_grant;
  logic                 read_return;
  logic [255:0]         ram_data;
  logic [1:0]           set_pending;
  logic [1:0][3:0]      ring_pending;
  logic                 state_busy;

  chest_trk_state #(
    .DOTS(DOTS)
  ) u_state (
    .clk(unit_clock),
    .ram_clock(clk),
    .reset,
    .scan_en,
    .context_cfg,
    .job_push(symbol_end),
    .job_base(fill_base),
    .job_slots(symbol_slots[0]),
    .job_blank(symbol_blank[0]),
    .set_busy,
    .drain,
    .drain_ring_select,
    .sum_beat,
    .sum_count,
    .first,
    .complete,
    .complete_context,
    .output_request(read_request),
    .output_context(read_context),
    .output_sent(matrix_sent),
    .oldest_context,
    .output_grant(read_grant),
    .output_return(read_return),
    .ram_data,
    .order_hold,
    .set_pending,
    .ring_pending,
    .busy(state_busy)
  );

  // occasion completion
  always_ff @(posedge unit_clock) begin
    if (reset) begin
      occasion_done <= '0;
    end else begin
      for (int index = 0; index < CONTEXTS; index++) begin
        occasion_done[index] <= complete & (complete_context == 4'(index));
      end
    end
  end

  assign first_clear = occasion_done;

  // covariance output
  logic output_busy;

  chest_trk_output u_output (
    .clk(unit_clock),
    .reset,
    .scan_en,
    .context_cfg,
    .complete,
    .complete_context,
    .order_hold,
    .oldest_context,
    .sent(matrix_sent),
    .read_request,
    .read_context,
    .read_grant,
    .read_return,
    .read_data(ram_data),
    .pending(cov_pending),
    .busy(output_busy),
    .cov_valid,
    .cov_ready,
    .cov_data,
    .cov_carrier,
    .cov_coreset,
    .cov_beat,
    .cov_last
  );

  assign busy = start_held | (symbol_count != 2'd0) | (|flight_valid) | state_busy | output_busy | (|occasion_done);
  assign trk_idle = ~busy;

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

  // residual_end closes the symbol whose residuals came before it
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) ~(residual_valid & residual_end));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) ~(residual_end & symbol_blank[0] & (symbol_count != 2'd0)));

  // A symbol must not start filling a set whose write-back has not finished.
  // Symbols of one set are two apart, and a symbol takes at least 12 x 24
  // input cycles, so this holds with a wide margin.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) residual_valid |-> ~set_pending[fill_set]);

  // A slot of the next symbol must not reach a ring that the write-back of
  // the symbol before has not emptied yet.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) value_valid |-> ~(|(ring_pending[~value_set] & value_ring_select)));

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) take |-> (symbol_count != 2'd3) | symbol_end);

endmodule
