{
 "top": "frlt_lane",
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
  "rtl/frlt_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.8889,
   "target_ns": 0.8889
  },
  {
   "port": "rclk",
   "period_ns": 1.5,
   "target_ns": 1.5
  }
 ],
 "reset": {
  "port": "rclk_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "core_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "frlt_tb",
  "files": [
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
   "rtl/frlt_top.sv",
   "tb/frlt_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_lane0",
  "plusargs": [
   "+test=workload",
   "+test=lock",
   "+test=errors",
   "+test=skew",
   "+test=resets",
   "+test=ahb",
   "+test=trigger",
   "+test=stopped_counters +verilator+rand+reset+2 +verilator+seed+106"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/frlt_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/lane/config.mk",
  "sdc": [
   "constraints/frlt_lane.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}