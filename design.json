{
 "top": "chest",
 "files": [
  "rtl/chest_pkg.sv",
  "rtl/chest_lane_pkg.sv",
  "rtl/chest_seq_gold_pkg.sv",
  "rtl/chest_win_pkg.sv",
  "rtl/chest.sv",
  "rtl/chest_acorr.sv",
  "rtl/chest_acorr_booth.sv",
  "rtl/chest_acorr_csa.sv",
  "rtl/chest_acorr_dot.sv",
  "rtl/chest_acorr_rows.sv",
  "rtl/chest_acorr_select.sv",
  "rtl/chest_acorr_sum.sv",
  "rtl/chest_apb.sv",
  "rtl/chest_cdc.sv",
  "rtl/chest_clock_gate.sv",
  "rtl/chest_fe.sv",
  "rtl/chest_fe_gold.sv",
  "rtl/chest_fe_input.sv",
  "rtl/chest_fe_ls.sv",
  "rtl/chest_fe_queue.sv",
  "rtl/chest_fe_seed.sv",
  "rtl/chest_lane.sv",
  "rtl/chest_lane_compress.sv",
  "rtl/chest_lane_mac.sv",
  "rtl/chest_out.sv",
  "rtl/chest_pbuf.sv",
  "rtl/chest_ram_256x128.sv",
  "rtl/chest_ram_256x64.sv",
  "rtl/chest_ram_64x256.sv",
  "rtl/chest_reset_sync.sv",
  "rtl/chest_rf_64x64.sv",
  "rtl/chest_root_gate.sv",
  "rtl/chest_seq.sv",
  "rtl/chest_seq_gold.sv",
  "rtl/chest_seq_match.sv",
  "rtl/chest_seq_pairs.sv",
  "rtl/chest_seq_queue.sv",
  "rtl/chest_seq_regs.sv",
  "rtl/chest_sync.sv",
  "rtl/chest_trk.sv",
  "rtl/chest_trk_accum.sv",
  "rtl/chest_trk_divider.sv",
  "rtl/chest_trk_output.sv",
  "rtl/chest_trk_products.sv",
  "rtl/chest_trk_state.sv",
  "rtl/chest_win.sv",
  "rtl/chest_win_walk.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.6779,
   "target_ns": 0.6779
  },
  {
   "port": "pclk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "chest_tb",
  "files": [
   "tb/chest_tb_pkg.sv",
   "tb/chest_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=one_carrier",
   "+test=idle",
   "+test=stalls +seed=1",
   "+test=segments +seed=2",
   "+test=fullscale",
   "+test=apb +seed=3",
   "+test=resets +seed=4",
   "+test=covblock",
   "+test=occasions +seed=5",
   "+test=selection +seed=6",
   "+test=empty,short_symbol,overlap,response,wrong_size"
  ],
  "timescale": "1ps/1fs"
 },
 "spec": "doc/specification.rst",
 "model": "model/chest.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_64x256",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/chest.sdc"
  ]
 },
 "goal": {
  "figure": "est_rate_vs_target",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}