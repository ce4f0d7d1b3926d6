// Covariance output: pending flags, context sideband and the four beats

module chest_trk_output
  import chest_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  context_cfg_t [CONTEXTS-1:0]   context_cfg,
  input  logic                          complete,
  input  logic [3:0]                    complete_context,
  input  logic                          order_hold,
  input  logic [3:0]                    oldest_context,
  output logic                          sent,
  output logic                          read_request,
  output logic [3:0]                    read_context,
  input  logic                          read_grant,
  input  logic                          read_return,
  input  logic [255:0]                  read_data,
  output logic [CONTEXTS-1:0]           pending,
  output logic                          busy,
  output logic                          cov_valid,
  input  logic                          cov_ready,
  output logic [63:0]                   cov_data,
  output logic [1:0]                    cov_carrier,
  output logic [1:0]                    cov_coreset,
  output logic [1:0]                    cov_beat,
  output logic                          cov_last
);

  // sideband latched when the matrix is complete, because the context may
  // be configured anew once it is idle
  logic [CONTEXTS-1:0][3:0] sideband;

  always_ff @(posedge clk) begin
    for (int index = 0; index < CONTEXTS; index++) begin
      if (complete & (complete_context == 4'(index))) begin
        sideband[index] <= {context_cfg[index].carrier, context_cfg[index].coreset};
      end
    end
  end

  typedef enum logic [1:0] {
    OUTPUT_IDLE,
    OUTPUT_READ,
    OUTPUT_WAIT,
    OUTPUT_SEND
  } output_state_t;

  output_state_t state;
  logic          valid;
  logic [191:0]  later_beats;

  assign read_request = state == OUTPUT_READ;
  assign sent = valid & cov_ready & (cov_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= OUTPUT_IDLE;
      valid <= 1'b0;
      cov_beat <= '0;
    end else begin
      case (state)
        OUTPUT_IDLE: begin
          if ((|pending) & ~order_hold) begin
            state <= OUTPUT_READ;
            read_context <= oldest_context;
          end
        end
        OUTPUT_READ: begin
          if (read_grant) begin
            state <= OUTPUT_WAIT;
          end
        end
        OUTPUT_WAIT: begin
          if (read_return) begin
            state <= OUTPUT_SEND;
            valid <= 1'b1;
            cov_beat <= 2'd0;
          end
        end
        OUTPUT_SEND: begin
          if (valid & cov_ready) begin
            cov_beat <= cov_beat + 2'd1;
            if (cov_beat == 2'd3) begin
              valid <= 1'b0;
              state <= OUTPUT_IDLE;
            end
          end
        end
        default: state <= OUTPUT_IDLE;
      endcase
    end
  end

  logic load;
  logic beat_clock;

  assign load = (state == OUTPUT_WAIT) & read_return;

  // cov_ready comes late from the port, so it selects at the registers and
  // stays out of the gate's enable. The gate leads its 256 registers by their
  // own tree, which left too little of the cycle after the input budget.
  chest_clock_gate u_beat_gate (
    .clk,
    .enable(load | valid),
    .test_enable(scan_en),
    .gated_clock(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (load) begin
      {later_beats, cov_data} <= read_data;
    end else if (cov_ready) begin
      {later_beats, cov_data} <= {64'd0, later_beats};
    end
  end

  // The context is decoded rather than used as an index, so that a number
  // past the last context reads zero instead of past the array.
  logic [3:0] read_sideband;

  always_comb begin
    read_sideband = '0;
    for (int index = 0; index < CONTEXTS; index++) begin
      if (read_context == 4'(index)) begin
        read_sideband = sideband[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {cov_carrier, cov_coreset} <= read_sideband;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      for (int index = 0; index < CONTEXTS; index++) begin
        if (complete & (complete_context == 4'(index))) begin
          pending[index] <= 1'b1;
        end else if (sent & (read_context == 4'(index))) begin
          pending[index] <= 1'b0;
        end
      end
    end
  end

  // no transfer while the clk domain is in reset
  assign cov_valid = valid & ~reset;
  assign cov_last = cov_beat == 2'd3;
  assign busy = (state != OUTPUT_IDLE) | (|pending);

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

  // the oldest matrix in the order queue is always a pending one
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) (|pending) |-> pending[oldest_context]);

endmodule
