{
 "top": "vtl_chip",
 "files": [
  "rtl/vtl_pkg.sv",
  "rtl/vtl_chip.sv",
  "rtl/vtl_clkgate.sv",
  "rtl/vtl_clkmux.sv",
  "rtl/vtl_clkrst.sv",
  "rtl/vtl_code_gen.sv",
  "rtl/vtl_core.sv",
  "rtl/vtl_cov_path.sv",
  "rtl/vtl_cov_pht.sv",
  "rtl/vtl_dump_writer.sv",
  "rtl/vtl_epoch_timer.sv",
  "rtl/vtl_fe_capture.sv",
  "rtl/vtl_fma.sv",
  "rtl/vtl_fma_lzc.sv",
  "rtl/vtl_fma_tree.sv",
  "rtl/vtl_fp_cvt.sv",
  "rtl/vtl_host_bridge.sv",
  "rtl/vtl_lane.sv",
  "rtl/vtl_lane_mixer.sv",
  "rtl/vtl_mbist_ctrl.sv",
  "rtl/vtl_mbist_engine.sv",
  "rtl/vtl_misr_not.sv",
  "rtl/vtl_padring.sv",
  "rtl/vtl_rate_xfer.sv",
  "rtl/vtl_recip_seed.sv",
  "rtl/vtl_rst_ctrl.sv",
  "rtl/vtl_rst_sync.sv",
  "rtl/vtl_seq_rom.sv",
  "rtl/vtl_sequencer.sv",
  "rtl/vtl_spi_slave.sv",
  "rtl/vtl_sram_dp.sv",
  "rtl/vtl_sram_sp.sv",
  "rtl/vtl_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 7.1428,
   "target_ns": 7.1428
  },
  {
   "port": "fe_clk",
   "period_ns": 28.5714,
   "target_ns": 28.5714
  },
  {
   "port": "spi_sclk",
   "period_ns": 100.0,
   "target_ns": 100.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "vtl_chip_tb",
  "files": [
   "tb/vtl_chip_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=spi +seed=1",
   "+test=resets +seed=2",
   "+test=bist",
   "+test=dr1",
   "+test=dr2",
   "+test=dr5",
   "+test=review +seed=3",
   "+test=probes",
   "+test=half_drop +period_ns=430"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/vtl_iss.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/vtl_chip_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_filter_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
