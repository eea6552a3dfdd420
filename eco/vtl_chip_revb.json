{
 "top": "vtl_chip",
 "files": [
  "build/revb/src/rtl/vtl_pkg.sv",
  "build/revb/src/rtl/vtl_chip.sv",
  "build/revb/src/rtl/vtl_clkgate.sv",
  "build/revb/src/rtl/vtl_clkmux.sv",
  "build/revb/src/rtl/vtl_clkrst.sv",
  "build/revb/src/rtl/vtl_code_gen.sv",
  "build/revb/src/rtl/vtl_core.sv",
  "build/revb/src/rtl/vtl_cov_path.sv",
  "build/revb/src/rtl/vtl_cov_pht.sv",
  "build/revb/src/rtl/vtl_dump_writer.sv",
  "build/revb/src/rtl/vtl_epoch_timer.sv",
  "build/revb/src/rtl/vtl_fe_capture.sv",
  "build/revb/src/rtl/vtl_fma.sv",
  "build/revb/src/rtl/vtl_fma_lzc.sv",
  "build/revb/src/rtl/vtl_fma_tree.sv",
  "build/revb/src/rtl/vtl_fp_cvt.sv",
  "build/revb/src/rtl/vtl_host_bridge.sv",
  "build/revb/src/rtl/vtl_lane.sv",
  "build/revb/src/rtl/vtl_lane_mixer.sv",
  "build/revb/src/rtl/vtl_mbist_ctrl.sv",
  "build/revb/src/rtl/vtl_mbist_engine.sv",
  "build/revb/src/rtl/vtl_misr_not.sv",
  "build/revb/src/rtl/vtl_padring.sv",
  "build/revb/src/rtl/vtl_rate_xfer.sv",
  "build/revb/src/rtl/vtl_recip_seed.sv",
  "build/revb/src/rtl/vtl_rst_ctrl.sv",
  "build/revb/src/rtl/vtl_rst_sync.sv",
  "build/revb/src/rtl/vtl_seq_rom.sv",
  "build/revb/src/rtl/vtl_sequencer.sv",
  "build/revb/src/rtl/vtl_spi_slave.sv",
  "build/revb/src/rtl/vtl_sram_dp.sv",
  "build/revb/src/rtl/vtl_sram_sp.sv",
  "build/revb/src/rtl/vtl_sync.sv"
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
   "build/revb/src/tb/vtl_chip_tb.sv"
  ],
  "inc": [
   "build/revb/src/tb"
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