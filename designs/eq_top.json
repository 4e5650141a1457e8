{
 "top": "eq_top",
 "files": [
  "rtl/common/eq_pkg.sv",
  "rtl/estimator/eq_est_sched_pkg.sv",
  "rtl/common/eq_clock_gate.sv",
  "rtl/common/eq_regfile_128x64.sv",
  "rtl/common/eq_reset_sync.sv",
  "rtl/common/eq_sram_256x128.sv",
  "rtl/common/eq_sram_256x64.sv",
  "rtl/common/eq_sram_64x256.sv",
  "rtl/common/eq_sync.sv",
  "rtl/estimator/eq_est_average.sv",
  "rtl/estimator/eq_est_core.sv",
  "rtl/estimator/eq_est_inverse.sv",
  "rtl/estimator/eq_est_mult.sv",
  "rtl/estimator/eq_est_mult_slice.sv",
  "rtl/estimator/eq_est_receiver.sv",
  "rtl/estimator/eq_est_recip.sv",
  "rtl/estimator/eq_est_regs.sv",
  "rtl/estimator/eq_est_round.sv",
  "rtl/estimator/eq_est_smooth.sv",
  "rtl/estimator/eq_est_writer.sv",
  "rtl/estimator/eq_estimator.sv",
  "rtl/lane/eq_lane.sv",
  "rtl/lane/eq_lane_accum_station.sv",
  "rtl/lane/eq_lane_coef_station.sv",
  "rtl/lane/eq_lane_coef_store.sv",
  "rtl/lane/eq_lane_control.sv",
  "rtl/lane/eq_lane_correlator.sv",
  "rtl/lane/eq_lane_datapath.sv",
  "rtl/lane/eq_lane_multiplier.sv",
  "rtl/lane/eq_lane_pilot_buffer.sv",
  "rtl/lane/eq_lane_result_station.sv",
  "rtl/lane/eq_lane_status_station.sv",
  "rtl/lane/eq_lane_stream_station.sv",
  "rtl/top/eq_top.sv",
  "rtl/top/eq_top_accum_station.sv",
  "rtl/top/eq_top_cfg_station.sv",
  "rtl/top/eq_top_coef_station.sv",
  "rtl/top/eq_top_commit_seq.sv",
  "rtl/top/eq_top_east_station.sv",
  "rtl/top/eq_top_frame_counter.sv",
  "rtl/top/eq_top_pilot_gen.sv",
  "rtl/top/eq_top_registers.sv",
  "rtl/top/eq_top_reset.sv",
  "rtl/top/eq_top_ring_crossing.sv",
  "rtl/top/eq_top_ring_node.sv",
  "rtl/top/eq_top_west_station.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_i",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ring_clk_i",
   "period_ns": 8.0,
   "target_ns": 8.0
  }
 ],
 "reset": {
  "port": "rst_ni",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_ni",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "eq_tb",
  "files": [
   "tb/eq_tb_pkg.sv",
   "tb/eq_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=registers",
   "+test=ring_reset",
   "+test=first_refresh",
   "+test=zero_input",
   "+test=keep_floor",
   "+test=refresh_timing",
   "+test=core_reset",
   "+test=reset_frames",
   "+test=ring_release"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/eq_model.py",
 "macros": [
  "eq_lane",
  "eq_estimator",
  "fakeram7_64x256",
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/eq_top.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
