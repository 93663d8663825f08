{
 "top": "rcl_top",
 "files": [
  "rtl/rcl_pkg.sv",
  "rtl/rcl_sync.sv",
  "rtl/rcl_reset_sync.sv",
  "rtl/rcl_clock_gate.sv",
  "rtl/rcl_rx_fifo.sv",
  "rtl/rcl_gearbox.sv",
  "rtl/rcl_decap.sv",
  "rtl/rcl_merge.sv",
  "rtl/rcl_port.sv",
  "rtl/rcl_sram_256x256.sv",
  "rtl/rcl_regfile_128x64.sv",
  "rtl/rcl_ret_ingress.sv",
  "rtl/rcl_loop_buffer.sv",
  "rtl/rcl_ctx_table.sv",
  "rtl/rcl_reentry.sv",
  "rtl/rcl_arbiter.sv",
  "rtl/rcl_tm_pipe.sv",
  "rtl/rcl_apb_regs.sv",
  "rtl/rcl_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rx_clk_0",
   "period_ns": 2.56,
   "target_ns": 2.56
  },
  {
   "port": "rx_clk_1",
   "period_ns": 2.56,
   "target_ns": 2.56
  },
  {
   "port": "rx_clk_2",
   "period_ns": 2.56,
   "target_ns": 2.56
  },
  {
   "port": "rx_clk_3",
   "period_ns": 2.56,
   "target_ns": 2.56
  },
  {
   "port": "rx_clk_4",
   "period_ns": 2.56,
   "target_ns": 2.56
  },
  {
   "port": "rx_clk_5",
   "period_ns": 2.56,
   "target_ns": 2.56
  },
  {
   "port": "rx_clk_6",
   "period_ns": 2.56,
   "target_ns": 2.56
  },
  {
   "port": "rx_clk_7",
   "period_ns": 2.56,
   "target_ns": 2.56
  },
  {
   "port": "apb_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst_n_0",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n_1",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n_2",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n_3",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n_4",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n_5",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n_6",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n_7",
   "active": "low",
   "sync": false
  },
  {
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rcl_tb",
  "files": [
   "tb/rcl_bench_pkg.sv",
   "tb/rcl_ref_model.sv",
   "tb/rcl_scoreboard.sv",
   "tb/rcl_parser_model.sv",
   "tb/rcl_parser_checker.sv",
   "tb/rcl_mac_driver.sv",
   "tb/rcl_ret_driver.sv",
   "tb/rcl_apb_master.sv",
   "tb/rcl_tm_checker.sv",
   "tb/rcl_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=worst257",
   "+test=jumbo",
   "+test=strip",
   "+test=credits",
   "+test=resets_rx",
   "+test=resets_core",
   "+test=drops",
   "+test=apb",
   "+test=overflow",
   "+test=looped",
   "+test=fifo_positions"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/rcl_ref_model.sv",
 "macros": [
  "fakeram7_256x256",
  "fakeregfile_128x64",
  "rcl_port"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/rcl_top/config.mk",
  "sdc": [
   "constraints/rcl_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_parser_slot_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}