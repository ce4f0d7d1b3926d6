// Sequencer: registers, Gold offsets, occasion matching and symbol descriptors

module chest_seq
  import chest_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        apb_reset,
  input  logic                        scan_en,
  input  logic                        request_sync,
  input  reg_request_t                request_data,
  output logic                        acknowledge,
  output reg_response_t               response_data,
  output logic [CONTEXTS-1:0]         busy,
  output logic                        datapath_idle,
  output carrier_cfg_t [CARRIERS-1:0] carrier_cfg,
  output context_cfg_t [CONTEXTS-1:0] context_cfg,
  output thresholds_t                 thresholds,
  output coef_write_t                 coef_write,
  output logic                        coef_write_valid,
  input  logic                        symbol_start,
  input  logic [1:0]                  symbol_carrier,
  input  logic [9:0]                  symbol_frame,
  input  logic [6:0]                  symbol_slot,
  input  logic [3:0]                  symbol_number,
  input  logic                        symbol_accepted,
  input  logic                        symbol_ended,
  output logic                        match_valid,
  output fe_match_t                   match,
  output logic                        pace_hold,
  input  logic                        set_valid,
  input  logic [1:0]                  set_slot,
  input  logic [4:0]                  set_value,
  output symbol_desc_t                desc_head,
  output logic                        desc_head_valid,
  output symbol_desc_t                desc_next,
  output logic                        desc_next_valid,
  output logic                        desc_change,
  input  logic                        desc_pop,
  input  logic                        issue,
  input  logic                        filter_idle,
  input  logic                        out_idle,
  input  logic                        est_transfer,
  output logic [CONTEXTS-1:0]         armed_from_idle,
  input  logic [CONTEXTS-1:0]         occasion_done,
  input  logic [CONTEXTS-1:0]         cov_pending,
  input  logic                        trk_idle
);

  logic [CONTEXTS-1:0] enable;
  logic [CONTEXTS-1:0] refused_set;
  logic                match_hold;
  logic                gold_start;
  logic [1:0]          gold_carrier;
  logic [11:0]         gold_offset;
  logic                gold_busy;
  gold_start_t [CARRIERS-1:0] gold;
  logic [CONTEXTS-1:0] rows_request;
  logic                rows_busy;
  logic [CONTEXTS-1:0] matrix_due;

  // registers
  chest_seq_regs u_regs (
    .clk,
    .reset,
    .apb_reset,
    .scan_en,
    .request_sync,
    .request_data,
    .acknowledge,
    .response_data,
    .hold(match_hold | gold_busy | rows_busy),
    .busy,
    .datapath_idle,
    .enable,
    .refused_set,
    .carrier_cfg,
    .context_cfg,
    .thresholds,
    .coef_write,
    .coef_write_valid,
    .gold_start,
    .gold_carrier,
    .gold_offset,
    .gold_busy,
    .rows_request
  );

  // Gold start state of each carrier
  chest_seq_gold u_gold (
    .clk,
    .reset,
    .scan_en,
    .start(gold_start),
    .start_carrier(gold_carrier),
    .start_offset(gold_offset),
    .busy(gold_busy),
    .gold
  );

  // tables derived from the configuration
  logic [CONTEXTS-1:0][CONTEXTS-1:0] overlap;
  logic [CONTEXTS-1:0][CONTEXTS-1:0] order;
  logic [CONTEXTS-1:0][8:0]          low_rb;
  logic [CONTEXTS-1:0][8:0]          rb_count;
  logic [CONTEXTS-1:0][2:0]          offset_mod5;
  logic [CONTEXTS-1:0]               occasion_ok;

  chest_seq_pairs u_pairs (
    .clk,
    .reset,
    .scan_en,
    .request(rows_request),
    .carrier_cfg,
    .context_cfg,
    .busy(rows_busy),
    .overlap,
    .order,
    .low_rb,
    .rb_count,
    .offset_mod5,
    .occasion_ok
  );

  // contexts and occasion matching
  logic                current_matched;
  symbol_desc_t        current;
  logic [CONTEXTS-1:0] current_starts;
  logic [CONTEXTS-1:0] current_ends;
  logic [13:0]         current_words;
  logic                count_ready;

  chest_seq_match u_match (
    .clk,
    .reset,
    .scan_en,
    .symbol_start,
    .symbol_ended,
    .symbol_carrier,
    .symbol_frame,
    .symbol_slot,
    .symbol_number,
    .carrier_cfg,
    .context_cfg,
    .gold,
    .enable,
    .occasion_done,
    .overlap,
    .order,
    .low_rb,
    .rb_count,
    .offset_mod5,
    .occasion_ok,
    .busy,
    .matrix_due,
    .armed_from_idle,
    .refused_set,
    .hold(match_hold),
    .match_valid,
    .match,
    .current_matched,
    .current,
    .current_starts,
    .current_ends,
    .current_words,
    .count_ready
  );

  // descriptors and pacing
  chest_seq_queue u_queue (
    .clk,
    .reset,
    .scan_en,
    .match_valid,
    .current_matched,
    .current,
    .current_starts,
    .current_ends,
    .current_words,
    .count_ready,
    .symbol_start,
    .symbol_accepted,
    .set_valid,
    .set_slot,
    .set_value,
    .desc_pop,
    .issue,
    .est_transfer,
    .cov_pending,
    .matrix_due,
    .busy,
    .filter_idle,
    .out_idle,
    .desc_head,
    .desc_head_valid,
    .desc_next,
    .desc_next_valid,
    .desc_change,
    .pace_hold,
    .datapath_idle
  );

endmodule
