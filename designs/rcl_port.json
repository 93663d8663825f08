{
 "top": "rcl_port",
 "files": [
  "rtl/rcl_pkg.sv",
  "rtl/rcl_sync.sv",
  "rtl/rcl_reset_sync.sv",
  "rtl/rcl_clock_gate.sv",
  "rtl/rcl_rx_fifo.sv",
  "rtl/rcl_gearbox.sv",
  "rtl/rcl_decap.sv",
  "rtl/rcl_merge.sv",
  "rtl/rcl_port.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rx_clk",
   "period_ns": 2.56,
   "target_ns": 2.56
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rcl_tb",
  "files": [
   "rtl/rcl_sram_256x256.sv",
   "rtl/rcl_regfile_128x64.sv",
   "rtl/rcl_ret_ingress.sv",
   "rtl/rcl_loop_buffer.sv",
   "rtl/rcl_ctx_table.sv",
   "rtl/rcl_reentry.sv",
   "rtl/rcl_arbiter.sv",
   "rtl/rcl_tm_pipe.sv",
   "rtl/rcl_apb_regs.sv",
   "rtl/rcl_top.sv",
   "tb/rcl_bench_pkg.sv",
   "tb/rcl_ref_model.sv",
   "tb/rcl_scoreboard.sv",
   "tb/rcl_parser_model.sv",
   "tb/rcl_mac_driver.sv",
   "tb/rcl_ret_driver.sv",
   "tb/rcl_apb_master.sv",
   "tb/rcl_tm_checker.sv",
   "tb/rcl_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_port0",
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
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/rcl_port/config.mk",
  "sdc": [
   "constraints/rcl_port.func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}