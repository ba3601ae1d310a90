{
 "top": "khiva_oc",
 "files": [
  "rtl/oc_pkg.sv",
  "rtl/oc_sram_128x64.sv",
  "rtl/oc_sram_256x64.sv",
  "rtl/oc_clock_gate.sv",
  "rtl/oc_sync.sv",
  "rtl/oc_reset_sync.sv",
  "rtl/oc_bank.sv",
  "rtl/oc_collector.sv",
  "rtl/oc_xbar.sv",
  "rtl/oc_swizzle.sv",
  "rtl/oc_operand_out.sv",
  "rtl/oc_result_in.sv",
  "rtl/khiva_part.sv",
  "rtl/oc_issue.sv",
  "rtl/oc_ring_arbiter.sv",
  "rtl/oc_ring_carry.sv",
  "rtl/oc_bank_sched.sv",
  "rtl/oc_uniform.sv",
  "rtl/oc_exchange.sv",
  "rtl/oc_wb_select.sv",
  "rtl/oc_apb_regs.sv",
  "rtl/oc_ldret_station.sv",
  "rtl/khiva_oc.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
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
  "top": "khiva_oc_tb",
  "files": [
   "tb/oc_model.sv",
   "tb/khiva_oc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=balanced +seed=2",
   "+test=conflict +seed=3",
   "+test=shuffle +seed=4",
   "+test=uniform +seed=5",
   "+test=writeback +seed=6",
   "+test=apb +seed=7",
   "+test=reset_core +seed=8",
   "+test=reset_apb +seed=9",
   "+test=reset_cross +seed=10",
   "+test=ldret +seed=11",
   "+test=mixed +seed=12"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/oc_model.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeram_256x64",
  "khiva_part"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/khiva_oc.func.sdc"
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