// Output stage: gather, FIFO, sideband and the estimate register
//
// Lane results are gathered into RE words of four antennas. A word goes
// straight to a four-word queue whose head is the estimate register, unless
// the 64-word FIFO already holds words or the queue is full. The FIFO macros
// are read ahead whenever the queue has room for the data two cycles later,
// so the FIFO drains at one word a cycle without waiting for est_ready. The
// sideband of each word is regenerated from a queue of segment descriptors as
// the word enters the estimate register.

module chest_out
  import chest_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     item_next,
  input  lane_result_t [LANES-1:0] lane_result,
  input  logic                     segment_push,
  input  segment_t                 segment,
  input  logic                     issue,
  output logic                     out_allow,
  output logic                     out_idle,
  output logic                     est_valid,
  input  logic                     est_ready,
  output logic [127:0]             est_data,
  output logic [1:0]               est_carrier,
  output logic [1:0]               est_coreset,
  output logic [3:0]               est_symbol,
  output logic [8:0]               est_rb,
  output logic [3:0]               est_sc,
  output logic                     est_last,
  output logic                     residual_valid,
  output residual_word_t           residual,
  output logic                     residual_end
);

  localparam int QUEUE_WORDS = 4;
  localparam int SEGMENTS = 8;

  // Every issued RE owns a place until it leaves. A group of four REs that
  // the window unit has started runs on without out_allow, and out_allow is
  // a cycle old, so the bound leaves room for five more. With segments of at
  // least 12 REs it also keeps the segment queue within its eight entries.
  localparam int OUTSTANDING_LIMIT = FIFO_DEPTH - 8;

  logic gated_clock;
  logic word_valid;
  logic work;
  logic enable_next;

  // est_ready at the flops
  // est_ready arrives late in the cycle, so every register that it reaches
  // has its next value formed twice, as if a transfer were taken (choice 1)
  // and as if it were not (choice 0), and est_ready only picks one. The
  // choices are kept nets, which stops synthesis from pulling est_ready back
  // into their cones. The reset is folded into both.
  typedef struct packed {
    logic [6:0] outstanding;
    logic       out_allow;
    logic       out_idle;
    logic [1:0] skid_write;
    logic [1:0] skid_read;
    logic [1:0] skid_count;
    logic       word_valid;
    logic       enter;
    segment_t   current;
  } choice_t;

  (* keep *) choice_t [1:0] choice;
  choice_t chosen;

  assign chosen = est_ready ? choice[1] : choice[0];

  // issued REs not yet transferred, with the bounds compared ahead of issue
  logic [6:0] outstanding;
  logic [6:0] outstanding_up;
  logic [6:0] outstanding_down;

  assign outstanding_up = outstanding + 7'd1;
  assign outstanding_down = outstanding - 7'd1;

  always_ff @(posedge gated_clock) begin
    outstanding <= chosen.outstanding;
    out_allow <= chosen.out_allow;
    out_idle <= chosen.out_idle;
  end

  // Every issued RE is outstanding until it is transferred, so the words in
  // the gather, FIFO, skid and estimate registers are all covered by it.
  assign work = outstanding != '0 || issue || segment_push;

  assign enable_next = item_next | work;

  chest_root_gate u_root_gate (
    .clk,
    .reset,
    .enable_next,
    .test_enable(scan_en),
    .gated_clock
  );

  // gather, lane l of step s holding antenna l + LANES s
  logic [127:0] gather_estimate;
  logic [127:0] gather_pilot;
  logic [1:0]   gather_slot;
  logic         gather_valid;
  logic         gather_pilot_re;
  logic         gather_symbol_last;
  logic         result_done;

  assign result_done = lane_result[0].valid && lane_result[0].step == 2'(STEPS - 1);

  for (genvar step = 0; step < STEPS; step++) begin : g_step
    logic gather_clock;

    chest_clock_gate u_gather_gate (
      .clk(gated_clock),
      .enable((lane_result[0].valid && lane_result[0].step == 2'(step)) | reset),
      .test_enable(scan_en),
      .gated_clock(gather_clock)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int ANTENNA = lane + LANES * step;
      logic [31:0] estimate;
      logic [31:0] pilot;

      always_ff @(posedge gather_clock) begin
        estimate <= lane_result[lane].estimate;
        pilot <= lane_result[lane].pilot;
      end

      assign gather_estimate[32 * ANTENNA +: 32] = estimate;
      assign gather_pilot[32 * ANTENNA +: 32] = pilot;
    end
  end

  always_ff @(posedge gated_clock) begin
    gather_slot <= lane_result[0].slot;
    gather_pilot_re <= lane_result[0].pilot_re;
    gather_symbol_last <= lane_result[0].symbol_last;
    if (reset) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= result_done;
    end
  end

  // residual words to the tracker
  assign residual_valid = gather_valid & gather_pilot_re;
  assign residual.estimate = gather_estimate;
  assign residual.pilot = gather_pilot;
  assign residual.slot = gather_slot;
  assign residual_end = gather_valid & gather_symbol_last;

  // FIFO macros, bits 63:0 and 127:64
  logic [5:0]   write_address;
  logic [5:0]   read_address;
  logic [6:0]   stored;
  logic [1:0]   reading;
  logic         push;
  logic         read;
  logic [127:0] fifo_data;
  logic [6:0]   stored_up;
  logic [6:0]   stored_down;

  // estimate register with three skid words behind it
  logic [2:0][127:0] skid;
  logic [1:0]        skid_write;
  logic [1:0]        skid_read;
  logic [1:0]        skid_count;
  logic [2:0]        queued;
  logic              landing;
  logic              direct;
  logic [127:0]      arriving;
  logic              arrive;

  assign queued = 3'(word_valid) + 3'(skid_count);
  assign landing = reading[1];
  assign direct = gather_valid && stored == '0 && reading == '0 && queued < 3'(QUEUE_WORDS);
  assign push = gather_valid && !direct;
  assign read = stored != '0 && queued + 3'(reading[0]) + 3'(reading[1]) < 3'(QUEUE_WORDS);
  assign arrive = direct | landing;
  assign arriving = landing ? fifo_data : gather_estimate;
  assign stored_up = stored + 7'd1;
  assign stored_down = stored - 7'd1;

  chest_rf_64x64 u_fifo_low (
    .clk,
    .scan_en,
    .write(push),
    .write_address,
    .write_data(gather_estimate[63:0]),
    .read,
    .read_address,
    .read_data(fifo_data[63:0])
  );

  chest_rf_64x64 u_fifo_high (
    .clk,
    .scan_en,
    .write(push),
    .write_address,
    .write_data(gather_estimate[127:64]),
    .read,
    .read_address,
    .read_data(fifo_data[127:64])
  );

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      write_address <= '0;
      read_address <= '0;
      stored <= '0;
      reading <= '0;
    end else begin
      write_address <= write_address + 6'(push);
      read_address <= read_address + 6'(read);
      if (push && !read) begin
        stored <= stored_up;
      end else if (read && !push) begin
        stored <= stored_down;
      end
      reading <= {reading[0], read};
    end
  end

  // The estimate register takes the oldest skid word, or else the arriving
  // one. An arriving word is always written at the skid's tail and counted
  // only when it does not go straight into the register.
  function automatic logic [1:0] skid_next(logic [1:0] index);
    return index == 2'd2 ? 2'd0 : index + 2'd1;
  endfunction

  // oldest skid word, decoded so that no read passes the three entries
  logic [127:0] skid_oldest;

  always_comb begin
    skid_oldest = '0;
    for (int index = 0; index < 3; index++) begin
      if (skid_read == 2'(index)) begin
        skid_oldest = skid[index];
      end
    end
  end

  // The estimate register and the position and sideband registers that go
  // with it change only when a word enters, so they share one clock gate. The
  // gate opens for any word that may enter, and est_ready, which comes late
  // from the port, selects at the registers, because the gate leads them by
  // their own tree.
  logic data_clock;

  chest_clock_gate u_data_gate (
    .clk(gated_clock),
    .enable(skid_count != '0 || arrive || reset),
    .test_enable(scan_en),
    .gated_clock(data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (chosen.enter) begin
      est_data <= skid_count != '0 ? skid_oldest : arriving;
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_skid
    logic skid_clock;

    chest_clock_gate u_skid_gate (
      .clk(gated_clock),
      .enable((arrive && skid_write == 2'(index)) | reset),
      .test_enable(scan_en),
      .gated_clock(skid_clock)
    );

    logic [127:0] word;

    always_ff @(posedge skid_clock) begin
      word <= arriving;
    end

    assign skid[index] = word;
  end

  always_ff @(posedge gated_clock) begin
    skid_write <= chosen.skid_write;
    skid_read <= chosen.skid_read;
    skid_count <= chosen.skid_count;
    word_valid <= chosen.word_valid;
  end

  // segment queue
  segment_t [SEGMENTS-1:0] segments;
  logic [2:0]              segment_write;
  logic [2:0]              segment_read;
  logic [2:0]              segment_after;
  segment_t                current;
  segment_t                following;
  logic                    segment_done;

  // position of the next word to enter the estimate register
  logic       fresh;
  logic [8:0] position_rb;
  logic [3:0] position_sc;
  logic [8:0] rbs_left;
  logic [8:0] word_rb;
  logic [8:0] word_left;

  assign word_rb = fresh ? current.first_rb : position_rb;
  assign word_left = fresh ? current.rbs : rbs_left;
  assign segment_done = position_sc == 4'd11 && word_left == 9'd1;
  assign segment_after = segment_read + 3'd1;
  assign following = segments[segment_after];

  // both choices
  // The head entry is kept in its own register, because the queue read was
  // the deepest path of the stage. It is loaded with the entry that the read
  // pointer will point at, including one pushed in the same cycle.
  always_comb begin
    for (int ready = 0; ready < 2; ready++) begin
      logic transfer;
      logic open;
      logic enter;
      logic skid_keep;
      logic skid_take;

      transfer = word_valid && ready == 1;
      open = transfer || !word_valid;
      enter = open && (skid_count != '0 || arrive);
      skid_keep = arrive && !(open && skid_count == '0);
      skid_take = open && skid_count != '0;

      choice[ready].outstanding = outstanding;
      choice[ready].out_allow = outstanding <= 7'(OUTSTANDING_LIMIT);
      choice[ready].out_idle = outstanding == '0;
      if (issue && !transfer) begin
        choice[ready].outstanding = outstanding_up;
        choice[ready].out_allow = outstanding < 7'(OUTSTANDING_LIMIT);
        choice[ready].out_idle = 1'b0;
      end else if (transfer && !issue) begin
        choice[ready].outstanding = outstanding_down;
        choice[ready].out_allow = outstanding <= 7'(OUTSTANDING_LIMIT + 1);
        choice[ready].out_idle = outstanding == 7'd1;
      end

      choice[ready].skid_write = skid_keep ? skid_next(skid_write) : skid_write;
      choice[ready].skid_read = skid_take ? skid_next(skid_read) : skid_read;
      if (open) begin
        choice[ready].skid_count = skid_count == '0 ? '0 : skid_count - 2'(!arrive);
      end else begin
        choice[ready].skid_count = skid_count + 2'(arrive);
      end
      choice[ready].word_valid = open ? skid_count != '0 || arrive : 1'b1;
      choice[ready].enter = enter || reset;

      if (enter && segment_done) begin
        choice[ready].current = segment_push && segment_write == segment_after ? segment : following;
      end else if (segment_push && segment_write == segment_read) begin
        choice[ready].current = segment;
      end else begin
        choice[ready].current = current;
      end

      if (reset) begin
        choice[ready].outstanding = '0;
        choice[ready].out_allow = 1'b0;
        choice[ready].out_idle = 1'b1;
        choice[ready].skid_write = '0;
        choice[ready].skid_read = '0;
        choice[ready].skid_count = '0;
        choice[ready].word_valid = 1'b0;
        choice[ready].current = segment_push && segment_write == '0 ? segment : segments[0];
      end
    end
  end

  for (genvar index = 0; index < SEGMENTS; index++) begin : g_segment
    logic segment_clock;

    chest_clock_gate u_segment_gate (
      .clk(gated_clock),
      .enable((segment_push && segment_write == 3'(index)) | reset),
      .test_enable(scan_en),
      .gated_clock(segment_clock)
    );

    segment_t entry;

    always_ff @(posedge segment_clock) begin
      entry <= segment;
    end

    assign segments[index] = entry;
  end

  always_ff @(posedge gated_clock) begin
    current <= chosen.current;
    if (reset) begin
      segment_write <= '0;
    end else begin
      segment_write <= segment_write + 3'(segment_push);
    end
  end

  // position and sideband, on the estimate register's gate
  always_ff @(posedge data_clock) begin
    if (reset) begin
      segment_read <= '0;
      fresh <= 1'b1;
      position_sc <= '0;
    end else if (chosen.enter) begin
      segment_read <= segment_read + 3'(segment_done);
      fresh <= segment_done;
      position_sc <= position_sc == 4'd11 ? 4'd0 : position_sc + 4'd1;
    end
    if (chosen.enter) begin
      position_rb <= position_sc == 4'd11 ? word_rb + 9'd1 : word_rb;
      rbs_left <= position_sc == 4'd11 ? word_left - 9'd1 : word_left;
      est_carrier <= current.carrier;
      est_coreset <= current.coreset;
      est_symbol <= current.symbol;
      est_rb <= word_rb;
      est_sc <= position_sc;
      est_last <= current.last && segment_done;
    end
  end

  assign est_valid = word_valid & ~reset;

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

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    (issue | segment_push | lane_result[0].valid | word_valid) |-> $past(enable_next | reset));

  // no overflow of the FIFO or the word queue
  always_ff @(posedge gated_clock) begin
    if (!reset && reset_seen) begin
      assert (!(push && stored == 7'(FIFO_DEPTH)));
      assert (!(skid_count == 2'd3 && chosen.skid_count == 2'd0));
    end
  end

endmodule
