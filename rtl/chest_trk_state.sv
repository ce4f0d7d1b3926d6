// State macro sequencer: per-symbol write-back, occasion end, matrix reads
//
// The write-back adds each slot's sums into the context's running sums
// (words 4k to 4k + 2), or writes them alone on the occasion's first
// symbol, slot 0 first, and owns the macro port while it works. After the
// occasion's last symbol the finish reads the count and each sum in turn,
// divides it and updates the average in word 4k + 3. The output takes the
// port when neither needs it.

module chest_trk_state
  import chest_pkg::*;
(
  input  logic                          clk,
  input  logic                          ram_clock,
  input  logic                          reset,
  input  logic                          scan_en,
  input  context_cfg_t [CONTEXTS-1:0]   context_cfg,
  input  logic                          job_push,
  input  logic                          job_set,
  input  trk_slot_t [SLOTS-1:0]         job_slots,
  input  logic [1:0]                    set_busy,
  output logic                          sum_set,
  output logic [1:0]                    sum_slot,
  output logic [1:0]                    sum_word,
  input  logic [255:0]                  sum_data,
  input  logic [CONTEXTS-1:0]           first,
  output logic                          complete,
  output logic [3:0]                    complete_context,
  input  logic                          output_request,
  input  logic [3:0]                    output_context,
  output logic                          output_grant,
  output logic                          output_return,
  output logic [255:0]                  ram_data,
  output logic                          order_hold,
  output logic                          slot_clear,
  output logic [SLOTS-1:0]              slot_pending,
  output logic                          pending_set,
  output logic                          busy
);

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
    logic                  set;
    trk_slot_t [SLOTS-1:0] slots;
  } job_t;

  job_t [1:0] jobs;
  logic [1:0] job_valid;
  logic       job_done;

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
        jobs[0] <= '{set: job_set, slots: job_slots};
      end else begin
        jobs[1] <= '{set: job_set, slots: job_slots};
      end
    end
  end

  // Write-back of one slot in six cycles: the running sums are read in
  // cycles 0 to 2 (not on the occasion's first symbol), the slot's words are
  // taken from the accumulators through a register in cycles 1 to 3, added
  // in cycles 2 to 4 and written in cycles 3 to 5.
  logic                  back_active;
  logic [1:0]            back_slot;
  logic [2:0]            back_cycle;
  logic                  back_carry;
  logic [255:0]          back_data;
  trk_slot_t             back_entry;
  logic                  back_last;
  logic                  back_port;
  logic                  back_write;
  logic [1:0]            back_word;
  logic [1:0]            add_word;
  logic                  add_fresh;
  logic [255:0]          sum_q;
  logic [CONTEXTS-1:0]   finish_request;

  assign back_entry = jobs[0].slots[back_slot];
  assign back_last = back_cycle == 3'd5;

  always_ff @(posedge clk) begin
    if (reset) begin
      back_active <= 1'b0;
      back_slot <= '0;
      back_cycle <= '0;
    end else if (~back_active) begin
      if (job_valid[0] & ~set_busy[jobs[0].set]) begin
        back_active <= 1'b1;
        back_slot <= '0;
        back_cycle <= '0;
      end
    end else if (~back_entry.valid | back_last) begin
      back_cycle <= '0;
      if (back_slot == 2'd2) begin
        back_active <= 1'b0;
      end else begin
        back_slot <= back_slot + 2'd1;
      end
    end else begin
      back_cycle <= back_cycle + 3'd1;
    end
  end

  assign job_done = back_active & (back_slot == 2'd2) & (~back_entry.valid | back_last);

  always_comb begin
    back_port = 1'b0;
    back_write = back_cycle >= 3'd3;
    back_word = back_write ? 2'(back_cycle - 3'd3) : 2'(back_cycle);
    if (back_active & back_entry.valid) begin
      back_port = back_write | ~back_entry.starts_occasion;
    end
  end

  // accumulator word select, registered ahead of the wide mux
  always_ff @(posedge clk) begin
    sum_set <= jobs[0].set;
    sum_slot <= back_slot;
    sum_word <= 2'(back_cycle);
    add_word <= sum_word;
    add_fresh <= back_entry.starts_occasion;
    sum_q <= sum_data;
  end

  // Segmented add of one word: five independent 44-bit sums, then value 15
  // split over words 0 and 1 with the carry kept between them, and the
  // 12-bit count in word 2.
  logic [255:0] added;
  logic         added_carry;

  always_comb begin
    logic [36:0] top;
    logic [35:0] stored_top;
    logic [35:0] sum_top;
    for (int segment = 0; segment < 5; segment++) begin
      added[44*segment +: 44] = ram_data[44*segment +: 44] + sum_q[44*segment +: 44];
    end
    stored_top = ram_data[255:220];
    sum_top = sum_q[255:220];
    case (add_word)
      2'd0: begin
        top = 37'(stored_top) + 37'(sum_top);
      end
      2'd1: begin
        top = 37'(stored_top[7:0]) + 37'(sum_top[7:0]) + 37'(back_carry);
        top[36:8] = '0;
      end
      default: begin
        top = 37'(stored_top[11:0]) + 37'(sum_top[11:0]);
        top[36:12] = '0;
      end
    endcase
    added[255:220] = top[35:0];
    added_carry = top[36];
  end

  always_ff @(posedge clk) begin
    if (back_active & back_entry.valid & (back_cycle >= 3'd2) & (back_cycle <= 3'd4)) begin
      back_data <= add_fresh ? sum_q : added;
      back_carry <= added_carry;
    end
  end

  // occasion ends, requested once the last symbol's sums are written
  logic                finish_active;
  logic [3:0]          finish_context;
  logic                finish_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      finish_request <= '0;
    end else begin
      for (int index = 0; index < CONTEXTS; index++) begin
        if (back_active & back_entry.valid & back_last & back_entry.ends_occasion & (back_entry.context_index == 4'(index))) begin
          finish_request[index] <= 1'b1;
        end else if (finish_clear & (finish_context == 4'(index))) begin
          finish_request[index] <= 1'b0;
        end
      end
    end
  end

  // finish sequence: average word, count, then each sum, then the new average
  typedef enum logic [2:0] {
    FINISH_IDLE,
    FINISH_AVERAGE,
    FINISH_COUNT,
    FINISH_VALUES,
    FINISH_WRITE
  } finish_state_t;

  finish_state_t finish_state;
  logic          finish_port;
  logic          finish_write;
  logic [1:0]    finish_word;
  logic          finish_granted;
  logic          read_inflight;
  logic [255:0]  average_word;
  logic [11:0]   count;
  logic [4:0]    fetch_value;
  logic          fetch_high;
  logic [43:0]   hold;
  logic          hold_valid;
  logic [4:0]    divide_value;
  logic [3:0]    result_value;
  logic          divider_start;
  logic          divider_busy;
  logic          divider_done;
  logic [15:0]   divider_result;
  logic [3:0]    finish_cov_shift;
  logic [3:0]    finish_average_shift;
  logic [3:0]    next_context;
  logic          any_request;

  assign finish_cov_shift = context_cfg[finish_context].cov_shift;
  assign finish_average_shift = context_cfg[finish_context].average_shift;

  always_comb begin
    next_context = '0;
    any_request = |finish_request;
    for (int index = CONTEXTS - 1; index >= 0; index--) begin
      if (finish_request[index]) begin
        next_context = 4'(index);
      end
    end
  end

  // read tags, two cycles to the data
  typedef enum logic [2:0] {
    TAG_NONE,
    TAG_SUM,
    TAG_AVERAGE,
    TAG_COUNT,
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
    finish_word = 2'd3;
    case (finish_state)
      FINISH_AVERAGE: finish_port = ~read_inflight;
      FINISH_COUNT: begin
        finish_port = ~read_inflight;
        finish_word = 2'd2;
      end
      FINISH_VALUES: begin
        finish_port = ~read_inflight & ~hold_valid & (fetch_value < 5'd16);
        if (fetch_value == 5'd15) begin
          finish_word = fetch_high ? 2'd1 : 2'd0;
        end else begin
          finish_word = 2'(fetch_value / 5);
        end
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
    ram_write_data = back_data;
    tag_issued = TAG_NONE;
    if (back_port) begin
      ram_enable = 1'b1;
      ram_write = back_write;
      ram_address = {back_entry.context_index, back_word};
      tag_issued = back_write ? TAG_NONE : TAG_SUM;
    end else if (finish_granted) begin
      ram_enable = 1'b1;
      ram_write = finish_write;
      ram_address = {finish_context, finish_word};
      ram_write_data = average_word;
      if (~finish_write) begin
        case (finish_state)
          FINISH_AVERAGE: tag_issued = TAG_AVERAGE;
          FINISH_COUNT: tag_issued = TAG_COUNT;
          default: tag_issued = TAG_VALUE;
        endcase
      end
    end else if (output_grant) begin
      ram_enable = 1'b1;
      ram_address = {output_context, 2'd3};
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
      end else if (tag_returned inside {TAG_AVERAGE, TAG_COUNT, TAG_VALUE}) begin
        read_inflight <= 1'b0;
      end
      case (finish_state)
        FINISH_IDLE: begin
          if (any_request) begin
            finish_state <= FINISH_AVERAGE;
          end
        end
        FINISH_AVERAGE: begin
          if (tag_returned == TAG_AVERAGE) begin
            finish_state <= FINISH_COUNT;
          end
        end
        FINISH_COUNT: begin
          if (tag_returned == TAG_COUNT) begin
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
      end else if ((tag_returned == TAG_VALUE) & ((fetch_value != 5'd15) | fetch_high)) begin
        hold_valid <= 1'b1;
      end
    end
  end

  assign finish_clear = (finish_state == FINISH_WRITE) & finish_granted;
  assign finish_active = finish_state != FINISH_IDLE;

  always_ff @(posedge clk) begin
    if (finish_state == FINISH_IDLE) begin
      finish_context <= next_context;
      fetch_value <= '0;
      fetch_high <= 1'b0;
      divide_value <= '0;
    end else begin
      if (tag_returned == TAG_AVERAGE) begin
        average_word <= ram_data;
      end
      if (tag_returned == TAG_COUNT) begin
        count <= ram_data[231:220];
      end
      if (tag_returned == TAG_VALUE) begin
        if (fetch_value == 5'd15) begin
          if (fetch_high) begin
            hold[43:36] <= ram_data[227:220];
            fetch_value <= fetch_value + 5'd1;
          end else begin
            hold[35:0] <= ram_data[255:220];
            fetch_high <= 1'b1;
          end
        end else begin
          for (int segment = 0; segment < 5; segment++) begin
            if (fetch_value == 5'(segment) || fetch_value == 5'(segment + 5) || fetch_value == 5'(segment + 10)) begin
              hold <= ram_data[44*segment +: 44];
            end
          end
          fetch_value <= fetch_value + 5'd1;
        end
      end
      if (divider_start) begin
        divide_value <= divide_value + 5'd1;
        result_value <= divide_value[3:0];
      end
      // constant part-selects only, so that every reader of the RTL
      // elaborates the same write
      for (int value = 0; value < 16; value++) begin
        if (divider_done && result_value == 4'(value)) begin
          average_word[16*value +: 16] <= divider_result;
        end
      end
    end
  end

  assign divider_start = (finish_state == FINISH_VALUES) & hold_valid & ~divider_busy;

  logic [15:0] divide_average;

  always_comb begin
    divide_average = average_word[15:0];
    for (int value = 1; value < 16; value++) begin
      if (divide_value[3:0] == 4'(value)) begin
        divide_average = average_word[16*value +: 16];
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
    .average(divide_average),
    .average_shift(finish_average_shift),
    .first(first[finish_context]),
    .busy(divider_busy),
    .done(divider_done),
    .result(divider_result)
  );

  assign complete = finish_clear;
  assign complete_context = finish_context;

  // A new matrix may leave only when no occasion of the same symbol is
  // still on its way, so that matrices of one symbol leave in context order.
  assign order_hold = (|job_valid) | back_active | any_request | finish_active;

  // A slot is cleared as the write-back leaves it, so that the symbol after
  // next finds it empty; a slot that no residual reached reads as zero.
  assign slot_clear = back_active & (~back_entry.valid | back_last);

  // slots of the job in progress that the write-back has not left yet
  always_comb begin
    slot_pending = '0;
    pending_set = jobs[0].set;
    if (back_active) begin
      for (int index = 0; index < SLOTS; index++) begin
        slot_pending[index] = 2'(index) >= back_slot;
      end
    end
  end

  assign busy = (|job_valid) | back_active | any_request | finish_active | divider_busy | (tag_waiting != TAG_NONE) | (tag_returned != TAG_NONE);

  assert property (@(posedge clk) disable iff (reset !== 1'b0) job_push |-> ~(&job_valid) | job_done);

  // A context's next occasion must not start writing its running sums
  // before the finish of the previous one has read them.
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (back_port & back_write & back_entry.starts_occasion)
      |-> ~finish_request[back_entry.context_index] & ~(finish_active & (finish_context == back_entry.context_index)));

endmodule
