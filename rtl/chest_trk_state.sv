// State macro sequencer: per-symbol write-back, occasion end, matrix reads
//
// The write-back adds each slot's sums into the context's running sums, one
// beat word at a time, or writes them alone on the occasion's first symbol,
// slot 0 first, and owns the macro port while it works. After the
// occasion's last symbol the finish reads the average and each sum in turn,
// divides it and updates the average word. The output takes the port when
// neither needs it.

module chest_trk_state
  import chest_pkg::*;
#(
  parameter int DOTS = 4
) (
  input  logic                          clk,
  input  logic                          ram_clock,
  input  logic                          reset,
  input  logic                          scan_en,
  input  context_cfg_t [CONTEXTS-1:0]   context_cfg,
  input  logic                          job_push,
  input  logic [1:0]                    job_base,
  input  trk_slot_t [SLOTS-1:0]         job_slots,
  input  logic                          job_blank,
  input  logic [1:0]                    set_busy,
  output logic                          drain,
  output logic [3:0]                    drain_ring_select,
  input  logic [3:0][43:0]              sum_beat,
  input  logic [COUNT_BITS-1:0]         sum_count,
  input  logic [CONTEXTS-1:0]           first,
  output logic                          complete,
  output logic [3:0]                    complete_context,
  input  logic                          output_request,
  input  logic [3:0]                    output_context,
  input  logic                          output_sent,
  output logic [3:0]                    oldest_context,
  output logic                          output_grant,
  output logic                          output_return,
  output logic [255:0]                  ram_data,
  output logic                          order_hold,
  output logic [1:0]                    set_pending,
  output logic [1:0][3:0]               ring_pending,
  output logic                          busy
);

  // Context k keeps beat b of its running sums in word 4k + b (values 4b to
  // 4b + 3 in bits 44j + 43 to 44j, the count in bits 187:176 of word 4k)
  // and its average in word 48 + k.
  function automatic logic [5:0] average_address(input logic [3:0] context_index);
    return {2'b11, context_index};
  endfunction

  localparam int COUNT_LOW = 176;

  // macro port
  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;
  logic [255:0] ram_write_data;

  chest_ram_64x256 u_ram (
    .clk(ram_clock),
    .scan_en,
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_data)
  );

  // write-back jobs, two deep
  typedef struct packed {
    logic                  blank;
    logic [1:0]            base;
    trk_slot_t [SLOTS-1:0] slots;
  } job_t;

  job_t [1:0] jobs;
  logic [1:0] job_valid;
  logic       job_done;
  logic       job_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_valid <= '0;
    end else begin
      if (job_done) begin
        job_valid <= {1'b0, job_valid[1]};
      end
      if (job_push) begin
        if (job_done) begin
          job_valid[job_valid[1] ? 1 : 0] <= 1'b1;
        end else begin
          job_valid[job_valid[0] ? 1 : 0] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_done) begin
      jobs[0] <= jobs[1];
    end
    if (job_push) begin
      if (job_done ? ~job_valid[1] : ~job_valid[0]) begin
        jobs[0] <= '{blank: job_blank, base: job_base, slots: job_slots};
      end else begin
        jobs[1] <= '{blank: job_blank, base: job_base, slots: job_slots};
      end
    end
  end

  // Write-back in steps of two cycles, one beat word a step. In the first
  // cycle of step j the running word of beat j is read (not on the
  // occasion's first symbol). In step j + 1 it is back from the macro and
  // the beat is at the head of its ring: the sum is formed in the first
  // cycle and written in the second, while the ring turns past the beat.
  logic       back_active;
  logic       back_phase;
  logic       issue_valid;
  logic [1:0] issue_slot;
  logic [1:0] issue_beat;
  logic       process_valid;
  logic [1:0] process_slot;
  logic [3:0] process_ring_select;
  logic [1:0] process_beat;
  trk_slot_t  issue_entry;
  trk_slot_t  process_entry;
  logic [1:0] next_slot;
  logic       next_found;
  logic [1:0] first_slot;
  logic       first_found;

  // Slot numbers are decoded, not used as indices, so that no read passes
  // the three slots.
  always_comb begin
    issue_entry = '0;
    process_entry = '0;
    for (int index = 0; index < SLOTS; index++) begin
      if (issue_slot == 2'(index)) begin
        issue_entry = jobs[0].slots[index];
      end
      if (process_slot == 2'(index)) begin
        process_entry = jobs[0].slots[index];
      end
    end
  end

  always_comb begin
    first_slot = '0;
    first_found = 1'b0;
    next_slot = '0;
    next_found = 1'b0;
    for (int index = SLOTS - 1; index >= 0; index--) begin
      if (jobs[0].slots[index].valid) begin
        first_slot = 2'(index);
        first_found = 1'b1;
        if (2'(index) > issue_slot) begin
          next_slot = 2'(index);
          next_found = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      back_active <= 1'b0;
      back_phase <= 1'b0;
      issue_valid <= 1'b0;
      process_valid <= 1'b0;
    end else if (~back_active) begin
      back_phase <= 1'b0;
      issue_beat <= '0;
      issue_slot <= first_slot;
      if (job_start) begin
        back_active <= 1'b1;
        issue_valid <= first_found;
      end
    end else begin
      back_phase <= ~back_phase;
      if (back_phase) begin
        process_valid <= issue_valid;
        process_slot <= issue_slot;
        // A blank job selects no ring, so it adds zero sums and a zero count
        // and leaves the rings of the symbol being filled alone.
        process_ring_select <= jobs[0].blank ? 4'd0 : 4'(1) << (jobs[0].base + issue_slot);
        process_beat <= issue_beat;
        issue_beat <= issue_beat + 2'd1;
        if (issue_beat == 2'd3) begin
          issue_slot <= next_slot;
          issue_valid <= issue_valid & next_found;
        end
        if (~issue_valid) begin
          back_active <= 1'b0;
        end
      end
    end
  end

  assign job_start = ~back_active & job_valid[0] & (jobs[0].blank | ~set_busy[jobs[0].base[0]]);
  assign job_done = back_active & back_phase & ~issue_valid;

  // the ring turns once a step for each bank of the beat
  assign drain = back_active & process_valid & (~back_phase | (DOTS < 4));
  assign drain_ring_select = process_ring_select;

  // Segmented add of one beat word: four independent 44-bit sums, and the
  // count in word 0.
  logic [187:0] back_data;
  logic [255:0] running;
  logic         back_clock;

  assign running = process_entry.starts_occasion ? '0 : ram_data;

  chest_clock_gate u_back_gate (
    .clk,
    .enable(back_active & process_valid & ~back_phase),
    .test_enable(scan_en),
    .gated_clock(back_clock)
  );

  always_ff @(posedge back_clock) begin
    for (int index = 0; index < 4; index++) begin
      back_data[44*index +: 44] <= running[44*index +: 44] + sum_beat[index];
    end
    back_data[COUNT_LOW +: 12] <= running[COUNT_LOW +: 12] + ((process_beat == 2'd0) ? 12'(sum_count) : 12'd0);
  end

  logic back_read;
  logic back_write;

  assign back_read = back_active & ~back_phase & issue_valid & ~issue_entry.starts_occasion;
  assign back_write = back_active & back_phase & process_valid;

  // occasion ends, requested once the last symbol's sums are written
  logic                finish_active;
  logic [3:0]          finish_context;
  logic                finish_clear;
  logic [CONTEXTS-1:0] finish_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      finish_request <= '0;
    end else begin
      for (int index = 0; index < CONTEXTS; index++) begin
        if (back_write & (process_beat == 2'd3) & process_entry.ends_occasion & (process_entry.context_index == 4'(index))) begin
          finish_request[index] <= 1'b1;
        end else if (finish_clear & (finish_context == 4'(index))) begin
          finish_request[index] <= 1'b0;
        end
      end
    end
  end

  // finish sequence: average word, then each sum, then the new average
  typedef enum logic [1:0] {
    FINISH_IDLE,
    FINISH_AVERAGE,
    FINISH_VALUES,
    FINISH_WRITE
  } finish_state_t;

  finish_state_t finish_state;
  logic          finish_port;
  logic          finish_write;
  logic [5:0]    finish_address;
  logic          finish_granted;
  logic          read_inflight;
  logic [255:0]  average_word;
  logic [11:0]   count;
  logic [4:0]    fetch_value;
  logic [43:0]   hold;
  logic          hold_valid;
  logic [3:0]    result_value;
  logic          divider_start;
  logic          divider_busy;
  logic          divider_done;
  logic [15:0]   divider_result;
  logic [3:0]    finish_cov_shift;
  logic [3:0]    finish_average_shift;
  logic [3:0]    next_context;
  logic          any_request;
  logic          head_request;


  // Matrices are finished and sent in the order of their symbols, and in
  // context order within a symbol. A job's ending contexts enter the order
  // queue lowest first when its write-back starts. Entries from the finish
  // pointer on wait for the finish, those from the output pointer on for the
  // output. A context has at most one entry, so 16 entries never fill.
  logic [CONTEXTS-1:0] job_ends;
  logic [CONTEXTS-1:0] ending;
  logic [3:0]          ending_pick;
  logic [15:0][3:0]    order;
  logic [3:0]          order_write;
  logic [3:0]          order_finish;
  logic [3:0]          order_output;
  logic [3:0]          order_head;

  always_comb begin
    job_ends = '0;
    for (int index = 0; index < SLOTS; index++) begin
      if (jobs[0].slots[index].valid & jobs[0].slots[index].ends_occasion) begin
        job_ends[jobs[0].slots[index].context_index] = 1'b1;
      end
    end
    ending_pick = '0;
    for (int index = CONTEXTS - 1; index >= 0; index--) begin
      if (ending[index]) begin
        ending_pick = 4'(index);
      end
    end
    order_head = '0;
    oldest_context = '0;
    for (int index = 0; index < 16; index++) begin
      if (order_finish == 4'(index)) begin
        order_head = order[index];
      end
      if (order_output == 4'(index)) begin
        oldest_context = order[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ending <= '0;
      order_write <= '0;
      order_finish <= '0;
      order_output <= '0;
    end else begin
      ending <= (ending & ~(CONTEXTS'(1) << ending_pick)) | (job_start ? job_ends : '0);
      if (ending != '0) begin
        order_write <= order_write + 4'd1;
      end
      if (finish_clear) begin
        order_finish <= order_finish + 4'd1;
      end
      if (output_sent) begin
        order_output <= order_output + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ending != '0) begin
      order[order_write] <= ending_pick;
    end
  end

  always_comb begin
    next_context = order_head;
    any_request = |finish_request;
    head_request = 1'b0;
    for (int index = 0; index < CONTEXTS; index++) begin
      if (order_head == 4'(index)) begin
        head_request = finish_request[index];
      end
    end
  end

  // read tags, two cycles to the data
  typedef enum logic [1:0] {
    TAG_NONE,
    TAG_AVERAGE,
    TAG_VALUE,
    TAG_OUTPUT
  } tag_t;

  tag_t tag_issued;
  tag_t tag_waiting;
  tag_t tag_returned;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_waiting <= TAG_NONE;
      tag_returned <= TAG_NONE;
    end else begin
      tag_waiting <= tag_issued;
      tag_returned <= tag_waiting;
    end
  end

  // port requests of the finish
  always_comb begin
    finish_port = 1'b0;
    finish_write = 1'b0;
    finish_address = average_address(finish_context);
    case (finish_state)
      FINISH_AVERAGE: finish_port = ~read_inflight;
      FINISH_VALUES: begin
        finish_port = ~read_inflight & ~hold_valid & ~fetch_value[4];
        finish_address = {finish_context, fetch_value[3:2]};
      end
      FINISH_WRITE: begin
        finish_port = ~divider_busy;
        finish_write = 1'b1;
      end
      default: ;
    endcase
  end

  assign finish_granted = finish_port & ~back_active;
  assign output_grant = output_request & ~back_active & ~finish_port;
  assign output_return = tag_returned == TAG_OUTPUT;

  // port mux: write-back, then finish, then output
  always_comb begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_address = '0;
    ram_write_data = {68'd0, back_data};
    tag_issued = TAG_NONE;
    if (back_write) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = {process_entry.context_index, process_beat};
    end else if (back_read) begin
      ram_enable = 1'b1;
      ram_address = {issue_entry.context_index, issue_beat};
    end else if (finish_granted) begin
      ram_enable = 1'b1;
      ram_write = finish_write;
      ram_address = finish_address;
      ram_write_data = average_word;
      if (~finish_write) begin
        tag_issued = (finish_state == FINISH_AVERAGE) ? TAG_AVERAGE : TAG_VALUE;
      end
    end else if (output_grant) begin
      ram_enable = 1'b1;
      ram_address = average_address(output_context);
      tag_issued = TAG_OUTPUT;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      finish_state <= FINISH_IDLE;
      read_inflight <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (finish_granted & ~finish_write) begin
        read_inflight <= 1'b1;
      end else if (tag_returned inside {TAG_AVERAGE, TAG_VALUE}) begin
        read_inflight <= 1'b0;
      end
      case (finish_state)
        FINISH_IDLE: begin
          if (head_request & (order_finish != order_write)) begin
            finish_state <= FINISH_AVERAGE;
          end
        end
        FINISH_AVERAGE: begin
          if (tag_returned == TAG_AVERAGE) begin
            finish_state <= FINISH_VALUES;
          end
        end
        FINISH_VALUES: begin
          if (divider_done & (result_value == 4'd15)) begin
            finish_state <= FINISH_WRITE;
          end
        end
        FINISH_WRITE: begin
          if (finish_granted) begin
            finish_state <= FINISH_IDLE;
          end
        end
        default: finish_state <= FINISH_IDLE;
      endcase
      if (divider_start) begin
        hold_valid <= 1'b0;
      end else if (tag_returned == TAG_VALUE) begin
        hold_valid <= 1'b1;
      end
    end
  end

  assign finish_clear = (finish_state == FINISH_WRITE) & finish_granted;
  assign finish_active = finish_state != FINISH_IDLE;

  // shifts of the 16 context numbers that an order entry can hold
  logic [15:0][3:0] cov_shifts;
  logic [15:0][3:0] average_shifts;

  always_comb begin
    cov_shifts = '0;
    average_shifts = '0;
    for (int index = 0; index < CONTEXTS; index++) begin
      cov_shifts[index] = context_cfg[index].cov_shift;
      average_shifts[index] = context_cfg[index].average_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_state == FINISH_IDLE) begin
      finish_context <= next_context;
      finish_cov_shift <= cov_shifts[next_context];
      finish_average_shift <= average_shifts[next_context];
      fetch_value <= '0;
      result_value <= '0;
    end else begin
      if (divider_done) begin
        result_value <= result_value + 4'd1;
      end
      if (tag_returned == TAG_VALUE) begin
        if (fetch_value == 5'd0) begin
          count <= ram_data[COUNT_LOW +: 12];
        end
        fetch_value <= fetch_value + 5'd1;
      end
    end
  end

  // The average word shifts down by one value as each result comes in, so
  // the old value of the next division is always in the low 16 bits.
  logic average_load;
  logic average_clock;
  logic hold_load;
  logic hold_clock;

  assign average_load = (tag_returned == TAG_AVERAGE) & finish_active;
  assign hold_load = (tag_returned == TAG_VALUE) & finish_active;

  chest_clock_gate u_average_gate (
    .clk,
    .enable(average_load | (divider_done & finish_active)),
    .test_enable(scan_en),
    .gated_clock(average_clock)
  );

  always_ff @(posedge average_clock) begin
    average_word <= average_load ? ram_data : {divider_result, average_word[255:16]};
  end

  chest_clock_gate u_hold_gate (
    .clk,
    .enable(hold_load),
    .test_enable(scan_en),
    .gated_clock(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    for (int segment = 0; segment < 4; segment++) begin
      if (fetch_value[1:0] == 2'(segment)) begin
        hold <= ram_data[44*segment +: 44];
      end
    end
  end

  assign divider_start = (finish_state == FINISH_VALUES) & hold_valid & ~divider_busy;

  logic finish_first;

  always_comb begin
    finish_first = 1'b0;
    for (int index = 0; index < CONTEXTS; index++) begin
      if (finish_context == 4'(index)) begin
        finish_first = first[index];
      end
    end
  end

  chest_trk_divider u_divider (
    .clk,
    .reset,
    .start(divider_start),
    .sum(hold),
    .count,
    .cov_shift(finish_cov_shift),
    .average(average_word[15:0]),
    .average_shift(finish_average_shift),
    .first(finish_first),
    .busy(divider_busy),
    .done(divider_done),
    .result(divider_result)
  );

  assign complete = finish_clear;
  assign complete_context = finish_context;

  // A new matrix may leave only when no occasion of the same symbol is
  // still on its way, so that matrices of one symbol leave in context order.
  assign order_hold = (|job_valid) | back_active | any_request | finish_active;

  // sets with a write-back queued or in progress, and rings still to be
  // emptied, by set
  always_comb begin
    set_pending = '0;
    ring_pending = '0;
    for (int job = 0; job < 2; job++) begin
      if (job_valid[job] & ~jobs[job].blank) begin
        set_pending[jobs[job].base[0]] = 1'b1;
        for (int index = 0; index < SLOTS; index++) begin
          if (jobs[job].slots[index].valid
              & ((job == 1) | ~back_active
                 | (issue_valid & (2'(index) >= issue_slot))
                 | (process_valid & (2'(index) >= process_slot)))) begin
            ring_pending[jobs[job].base[0]][jobs[job].base + 2'(index)] = 1'b1;
          end
        end
      end
    end
  end

  assign busy = (|job_valid) | back_active | any_request | finish_active | divider_busy | (tag_waiting != TAG_NONE) | (tag_returned != TAG_NONE);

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

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) job_push |-> ~(&job_valid) | job_done);

  // A job's ending contexts are queued before the next job starts, and every
  // finish request has its context queued.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) job_start |-> ending == '0);
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) ~((ending != '0) & (order_write + 4'd1 == order_output)));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) any_request & ~finish_active & (ending == '0) |-> order_finish != order_write);

  // A context's next occasion must not start writing its running sums
  // before the finish of the previous one has read them.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    (back_write & process_entry.starts_occasion)
      |-> ~finish_request[process_entry.context_index] & ~(finish_active & (finish_context == process_entry.context_index)));

endmodule
