{
 "top": "ppmrx",
 "files": [
  "build/eco1/src/rtl/ppm_clock_gate.sv",
  "build/eco1/src/rtl/ppm_sync.sv",
  "build/eco1/src/rtl/ppm_reset_sync.sv",
  "build/eco1/src/rtl/ppm_sram_2p.sv",
  "build/eco1/src/rtl/ppm_sram_1p.sv",
  "build/eco1/src/rtl/ppm_bin_input.sv",
  "build/eco1/src/rtl/ppm_frame_offset.sv",
  "build/eco1/src/rtl/ppm_lane_fold.sv",
  "build/eco1/src/rtl/ppm_lane_eval.sv",
  "build/eco1/src/rtl/ppm_lane_header.sv",
  "build/eco1/src/rtl/ppm_lane.sv",
  "build/eco1/src/rtl/ppm_hdr_row.sv",
  "build/eco1/src/rtl/ppm_result_row.sv",
  "build/eco1/src/rtl/ppm_search_ctrl.sv",
  "build/eco1/src/rtl/ppm_slot_former.sv",
  "build/eco1/src/rtl/ppm_timing_loop.sv",
  "build/eco1/src/rtl/ppm_correlator.sv",
  "build/eco1/src/rtl/ppm_metric.sv",
  "build/eco1/src/rtl/ppm_mode_ctrl.sv",
  "build/eco1/src/rtl/ppm_ebuf.sv",
  "build/eco1/src/rtl/ppm_reg_port_host.sv",
  "build/eco1/src/rtl/ppm_reg_port_core.sv",
  "build/eco1/src/rtl/ppm_reg_port.sv",
  "build/eco1/src/rtl/ppm_reg_file.sv",
  "build/eco1/src/rtl/ppm_frame_bus.sv",
  "build/eco1/src/rtl/ppmrx.sv"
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
   "build/eco1/src/tb/ppm_tb_pkg.sv",
   "build/eco1/src/tb/ppm_tb_sink.sv",
   "build/eco1/src/tb/ppm_tb_frame_bus.sv",
   "build/eco1/src/tb/ppmrx_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco1/src/tests/cases"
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
 "model": "build/eco1/src/model/ppm_model/scenario.py",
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