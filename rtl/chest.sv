// CHEST top level

module chest
  import chest_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         re_valid,
  output logic         re_ready,
  input  logic [127:0] re_data,
  input  logic [1:0]   re_carrier,
  input  logic [9:0]   re_frame,
  input  logic [6:0]   re_slot,
  input  logic [3:0]   re_symbol,
  input  logic         re_first,
  input  logic         re_last,

  output logic         est_valid,
  input  logic         est_ready,
  output logic [127:0] est_data,
  output logic [1:0]   est_carrier,
  output logic [1:0]   est_coreset,
  output logic [3:0]   est_symbol,
  output logic [8:0]   est_rb,
  output logic [3:0]   est_sc,
  output logic         est_last,

  output logic         cov_valid,
  input  logic         cov_ready,
  output logic [63:0]  cov_data,
  output logic [1:0]   cov_carrier,
  output logic [1:0]   cov_coreset,
  output logic [1:0]   cov_beat,
  output logic         cov_last,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic clk_reset;
  logic clk_apb_reset;
  logic pclk_reset;
  logic pclk_core_reset;

  // register handshake
  logic          request;
  reg_request_t  request_data;
  logic          request_sync;
  logic          acknowledge;
  reg_response_t response_data;
  logic          acknowledge_sync;

  // status into pclk
  logic [CONTEXTS-1:0] busy;
  logic                datapath_idle;
  logic [CONTEXTS-1:0] busy_sync;
  logic                datapath_idle_sync;

  // configuration
  carrier_cfg_t [CARRIERS-1:0] carrier_cfg;
  context_cfg_t [CONTEXTS-1:0] context_cfg;
  thresholds_t                 thresholds;
  coef_write_t                 coef_write;
  logic                        coef_write_valid;

  // front end and sequencer
  logic        symbol_start;
  logic [1:0]  symbol_carrier;
  logic [9:0]  symbol_frame;
  logic [6:0]  symbol_slot;
  logic [3:0]  symbol_number;
  logic        symbol_accepted;
  logic        symbol_ended;
  logic        match_valid;
  fe_match_t   match;
  logic        pace_hold;
  logic        stream_next;

  // pilot stream
  logic        pilot_valid;
  pilot_t      pilot;
  logic        pilots_start;
  logic        pilots_end;
  logic        written_half;
  logic [PILOT_BITS:0] written_count;
  logic        written_change;

  // set selection
  logic        set_valid;
  logic [1:0]  set_slot;
  logic [4:0]  set_value;

  // symbol descriptors
  symbol_desc_t desc_head;
  logic         desc_head_valid;
  symbol_desc_t desc_next;
  logic         desc_next_valid;
  logic         desc_change;
  logic         desc_pop;
  logic         issue;
  logic         filter_idle;

  // pilot buffer read
  logic                  pbuf_read;
  logic                  pbuf_read_half;
  logic [PILOT_BITS-1:0] pbuf_read_index;
  logic [127:0]          pbuf_read_data;
  logic                  pbuf_read_miss;
  logic                  fetch_next;

  // lanes
  lane_pilot_t                lane_pilot;
  lane_item_t                 lane_item;
  logic                       lane_next;
  logic                       item_next;
  lane_result_t [LANES-1:0]   lane_result;

  // output stage
  logic        segment_push;
  segment_t    segment;
  logic        out_allow;
  logic        out_idle;
  logic        residual_valid;
  residual_word_t residual;
  logic        residual_end;

  // tracker
  logic                filter_start;
  logic                filter_blank;
  trk_slot_t [SLOTS-1:0] filter_slots;
  logic [CONTEXTS-1:0] armed_from_idle;
  logic [CONTEXTS-1:0] occasion_done;
  logic [CONTEXTS-1:0] cov_pending;
  logic                trk_idle;

  chest_cdc u_cdc (
    .clk,
    .pclk,
    .rst_n,
    .presetn,
    .test_mode,
    .clk_reset,
    .clk_apb_reset,
    .pclk_reset,
    .pclk_core_reset,
    .request,
    .request_sync,
    .acknowledge,
    .acknowledge_sync,
    .busy,
    .datapath_idle,
    .busy_sync,
    .datapath_idle_sync
  );

  chest_apb u_apb (
    .pclk,
    .reset(pclk_reset),
    .core_reset(pclk_core_reset),
    .apb_psel,
    .apb_penable,
    .apb_pwrite,
    .apb_paddr,
    .apb_pwdata,
    .apb_prdata,
    .apb_pready,
    .apb_pslverr,
    .request,
    .request_data,
    .acknowledge_sync,
    .response_data,
    .busy_sync,
    .datapath_idle_sync
  );

  chest_seq u_seq (
    .clk,
    .reset(clk_reset),
    .apb_reset(clk_apb_reset),
    .scan_en,
    .request_sync,
    .request_data,
    .acknowledge,
    .response_data,
    .busy,
    .datapath_idle,
    .carrier_cfg,
    .context_cfg,
    .thresholds,
    .coef_write,
    .coef_write_valid,
    .symbol_start,
    .symbol_carrier,
    .symbol_frame,
    .symbol_slot,
    .symbol_number,
    .symbol_accepted,
    .symbol_ended,
    .match_valid,
    .match,
    .pace_hold,
    .set_valid,
    .set_slot,
    .set_value,
    .desc_head,
    .desc_head_valid,
    .desc_next,
    .desc_next_valid,
    .desc_change,
    .desc_pop,
    .issue,
    .filter_idle,
    .out_idle,
    .est_transfer(est_valid & est_ready),
    .armed_from_idle,
    .occasion_done,
    .cov_pending,
    .trk_idle
  );

  // Assertions start once each synchronized reset of the handshake has been
  // high on three edges in a row, as in the units.
  logic [1:0] clk_reset_edges = '0;
  logic [1:0] pclk_reset_edges = '0;
  logic       clk_reset_seen = 1'b0;
  logic       pclk_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    clk_reset_edges <= {clk_reset_edges[0], clk_reset};
    if (clk_reset && clk_reset_edges == 2'b11) begin
      clk_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    pclk_reset_edges <= {pclk_reset_edges[0], pclk_reset};
    if (pclk_reset && pclk_reset_edges == 2'b11) begin
      pclk_reset_seen <= 1'b1;
    end
  end

  // The response word is held data for pclk. From the edge after the
  // acknowledge rises until the APB side drops the request, having completed
  // or aborted the access, no clk edge may change it, reset or not.
  logic          response_window = 1'b0;
  reg_response_t response_held;

  always_ff @(posedge clk) begin
    response_window <= clk_reset_seen && pclk_reset_seen && request && (response_window || acknowledge);
    response_held <= response_data;
  end

  assert property (@(posedge clk) response_window |-> response_data == response_held)
    else $error("response word changed from %h to %h while the APB side may take it", response_held, response_data);

  // the written count moves at the end of a cycle with a stream event
  assign written_change = pilot_valid | pilots_start | pilots_end;

  chest_fe u_fe (
    .clk,
    .reset(clk_reset),
    .scan_en,
    .re_valid,
    .re_ready,
    .re_data,
    .re_carrier,
    .re_frame,
    .re_slot,
    .re_symbol,
    .re_first,
    .re_last,
    .carrier_cfg,
    .symbol_start,
    .symbol_carrier,
    .symbol_frame,
    .symbol_slot,
    .symbol_number,
    .symbol_accepted,
    .symbol_ended,
    .match_valid,
    .match,
    .pace_hold,
    .stream_next,
    .pilot_valid,
    .pilot,
    .pilots_start,
    .pilots_end,
    .written_half,
    .written_count
  );

  chest_acorr u_acorr (
    .clk,
    .reset(clk_reset),
    .scan_en,
    .thresholds,
    .stream_next,
    .pilot_valid,
    .pilot,
    .pilots_start,
    .pilots_end,
    .set_valid,
    .set_slot,
    .set_value
  );

  chest_pbuf u_pbuf (
    .clk,
    .reset(clk_reset),
    .scan_en,
    .write(pilot_valid),
    .write_half(pilot.half),
    .write_index(pilot.index),
    .write_data(pilot.data),
    .read(pbuf_read),
    .read_half(pbuf_read_half),
    .read_index(pbuf_read_index),
    .read_data(pbuf_read_data),
    .read_miss(pbuf_read_miss),
    .fetch_next
  );

  chest_win u_win (
    .clk,
    .reset(clk_reset),
    .scan_en,
    .desc_head,
    .desc_head_valid,
    .desc_next,
    .desc_next_valid,
    .desc_change,
    .desc_pop,
    .issue,
    .filter_idle,
    .written_half,
    .written_count,
    .written_change,
    .pbuf_read,
    .pbuf_read_half,
    .pbuf_read_index,
    .pbuf_read_data,
    .pbuf_read_miss,
    .fetch_next,
    .lane_pilot,
    .lane_item,
    .lane_next,
    .item_next,
    .segment_push,
    .segment,
    .out_allow,
    .filter_start,
    .filter_blank,
    .filter_slots
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    chest_lane #(
      .INDEX(lane)
    ) u_lane (
      .clk,
      .reset(clk_reset),
      .scan_en,
      .coef_write,
      .coef_write_valid,
      .lane_pilot,
      .lane_item,
      .lane_result(lane_result[lane]),
      .lane_next
    );
  end

  chest_out u_out (
    .clk,
    .reset(clk_reset),
    .scan_en,
    .lane_result,
    .segment_push,
    .segment,
    .issue,
    .out_allow,
    .out_idle,
    .est_valid,
    .est_ready,
    .est_data,
    .est_carrier,
    .est_coreset,
    .est_symbol,
    .est_rb,
    .est_sc,
    .est_last,
    .residual_valid,
    .residual,
    .residual_end,
    .item_next
  );

  chest_trk u_trk (
    .clk,
    .reset(clk_reset),
    .scan_en,
    .context_cfg,
    .filter_start,
    .filter_blank,
    .filter_slots,
    .residual_valid,
    .residual,
    .residual_end,
    .armed_from_idle,
    .occasion_done,
    .cov_pending,
    .trk_idle,
    .cov_valid,
    .cov_ready,
    .cov_data,
    .cov_carrier,
    .cov_coreset,
    .cov_beat,
    .cov_last
  );

endmodule
