{
 "top": "ppmrx",
 "files": [
  "rtl/ppm_clock_gate.sv",
  "rtl/ppm_sync.sv",
  "rtl/ppm_reset_sync.sv",
  "rtl/ppm_sram_2p.sv",
  "rtl/ppm_sram_1p.sv",
  "rtl/ppm_bin_input.sv",
  "rtl/ppm_frame_offset.sv",
  "rtl/ppm_lane_fold.sv",
  "rtl/ppm_lane_eval.sv",
  "rtl/ppm_lane_header.sv",
  "rtl/ppm_lane.sv",
  "rtl/ppm_hdr_row.sv",
  "rtl/ppm_result_row.sv",
  "rtl/ppm_search_ctrl.sv",
  "rtl/ppm_slot_former.sv",
  "rtl/ppm_timing_loop.sv",
  "rtl/ppm_correlator.sv",
  "rtl/ppm_metric.sv",
  "rtl/ppm_mode_ctrl.sv",
  "rtl/ppm_ebuf.sv",
  "rtl/ppm_reg_port_host.sv",
  "rtl/ppm_reg_port_core.sv",
  "rtl/ppm_reg_port.sv",
  "rtl/ppm_reg_file.sv",
  "rtl/ppm_frame_bus.sv",
  "rtl/ppm_metal_tie.sv",
  "rtl/ppm_spare_island.sv",
  "rtl/ppmrx.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 6.666,
   "target_ns": 6.666
  },
  {
   "port": "reg_clk",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fb_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ppmrx_tb",
  "files": [
   "tb/ppm_tb_pkg.sv",
   "tb/ppm_tb_sink.sv",
   "tb/ppm_tb_frame_bus.sv",
   "tb/ppmrx_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=saturation",
   "+test=period_group",
   "+test=switch_locked",
   "+test=switch_unlocked",
   "+test=drift",
   "+test=resets",
   "+test=backpressure +seed=7",
   "+test=registers",
   "+test=manual",
   "+test=modes",
   "+test=unlock"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/ppm_model/scenario.py",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/ppmrx_func.sdc",
   "constraints/ppmrx_shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_search_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
