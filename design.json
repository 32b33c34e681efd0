{
 "top": "frlt_top",
 "files": [
  "rtl/frlt_code_pkg.sv",
  "rtl/frlt_sync.sv",
  "rtl/frlt_reset_sync.sv",
  "rtl/frlt_clock_gate.sv",
  "rtl/frlt_align.sv",
  "rtl/frlt_decode.sv",
  "rtl/frlt_descramble.sv",
  "rtl/frlt_ebuf.sv",
  "rtl/frlt_rs_syndrome.sv",
  "rtl/frlt_rs_solve.sv",
  "rtl/frlt_rs_search.sv",
  "rtl/frlt_lane.sv",
  "rtl/frlt_clock_mux.sv",
  "rtl/frlt_sram.sv",
  "rtl/frlt_buffer_write.sv",
  "rtl/frlt_fix_queue.sv",
  "rtl/frlt_deskew.sv",
  "rtl/frlt_correct.sv",
  "rtl/frlt_merge.sv",
  "rtl/frlt_parse.sv",
  "rtl/frlt_matcher.sv",
  "rtl/frlt_sequencer.sv",
  "rtl/frlt_regs.sv",
  "rtl/frlt_ahb.sv",
  "rtl/frlt_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.8889,
   "target_ns": 0.8889
  },
  {
   "port": "rclk0",
   "period_ns": 1.5,
   "target_ns": 1.5
  },
  {
   "port": "rclk1",
   "period_ns": 1.5,
   "target_ns": 1.5
  },
  {
   "port": "rclk2",
   "period_ns": 1.5,
   "target_ns": 1.5
  },
  {
   "port": "rclk3",
   "period_ns": 1.5,
   "target_ns": 1.5
  },
  {
   "port": "hclk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "test_clk",
   "period_ns": null,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "lane0_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane1_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane2_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane3_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "frlt_tb",
  "files": [
   "tb/frlt_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=lock",
   "+test=errors",
   "+test=skew",
   "+test=resets",
   "+test=ahb",
   "+test=trigger",
   "+test=drops",
   "+test=failed_heads",
   "+test=hunt",
   "+test=stopped_status +verilator+rand+reset+2",
   "+test=stopped_counters +verilator+rand+reset+2 +verilator+seed+106"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/frlt_model.py",
 "macros": [
  "fakeregfile_128x64",
  "frlt_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "constraints/frlt_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_line_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}