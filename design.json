{
 "top": "ebu",
 "files": [
  "rtl/ebu.v",
  "rtl/ebu_apb.v",
  "rtl/ebu_bank.v",
  "rtl/ebu_booth_recode.v",
  "rtl/ebu_booth_select.v",
  "rtl/ebu_check.v",
  "rtl/ebu_checksum.v",
  "rtl/ebu_checksum_product.v",
  "rtl/ebu_clock_gate.v",
  "rtl/ebu_csa.v",
  "rtl/ebu_csa_tree16.v",
  "rtl/ebu_csa_tree9.v",
  "rtl/ebu_element_product.v",
  "rtl/ebu_errlog.v",
  "rtl/ebu_fill_in.v",
  "rtl/ebu_group.v",
  "rtl/ebu_issue.v",
  "rtl/ebu_lookup_in.v",
  "rtl/ebu_out.v",
  "rtl/ebu_reset_stage.v",
  "rtl/ebu_reset_sync.v",
  "rtl/ebu_sram_256x128.v",
  "rtl/ebu_sram_256x32.v",
  "rtl/ebu_sync.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.709,
   "target_ns": 0.709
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
  "top": "ebu_tb",
  "files": [
   "model/ebu_model.sv",
   "tb/ebu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "timescale": "1ns/1ps",
  "seconds": 20,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=latency +seed=1",
   "+test=one_bank +seed=1",
   "+test=backpressure +seed=1",
   "+test=race +seed=1",
   "+test=fill_stream +seed=1",
   "+test=errors +seed=1",
   "+test=apb +seed=1",
   "+test=resets +seed=1",
   "+test=resets +seed=2 +verilator+rand+reset+2",
   "+test=gates +seed=1",
   "+test=saturation +seed=1"
  ],
  "defines": {
   "EBU_TOP": "ebu",
   "EBU_POOL_ELEMENTS": "128"
  }
 },
 "spec": "doc/interface.rst",
 "model": "model/ebu_model.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/ebu_func.sdc"
  ]
 },
 "goal": {
  "figure": "sustained_rows_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
