{
 "top": "ebu",
 "files": [
  "build/ebu_eco/src/rtl/ebu.v",
  "build/ebu_eco/src/rtl/ebu_apb.v",
  "build/ebu_eco/src/rtl/ebu_bank.v",
  "build/ebu_eco/src/rtl/ebu_booth_recode.v",
  "build/ebu_eco/src/rtl/ebu_booth_select.v",
  "build/ebu_eco/src/rtl/ebu_check.v",
  "build/ebu_eco/src/rtl/ebu_checksum.v",
  "build/ebu_eco/src/rtl/ebu_checksum_product.v",
  "build/ebu_eco/src/rtl/ebu_clock_gate.v",
  "build/ebu_eco/src/rtl/ebu_csa.v",
  "build/ebu_eco/src/rtl/ebu_csa_tree16.v",
  "build/ebu_eco/src/rtl/ebu_csa_tree9.v",
  "build/ebu_eco/src/rtl/ebu_element_product.v",
  "build/ebu_eco/src/rtl/ebu_errlog.v",
  "build/ebu_eco/src/rtl/ebu_fill_in.v",
  "build/ebu_eco/src/rtl/ebu_group.v",
  "build/ebu_eco/src/rtl/ebu_issue.v",
  "build/ebu_eco/src/rtl/ebu_lookup_in.v",
  "build/ebu_eco/src/rtl/ebu_out.v",
  "build/ebu_eco/src/rtl/ebu_reset_stage.v",
  "build/ebu_eco/src/rtl/ebu_reset_sync.v",
  "build/ebu_eco/src/rtl/ebu_sram_256x128.v",
  "build/ebu_eco/src/rtl/ebu_sram_256x32.v",
  "build/ebu_eco/src/rtl/ebu_sync.v"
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
   "build/ebu_eco/src/model/ebu_model.sv",
   "build/ebu_eco/src/tb/ebu_tb.sv"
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
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/ebu_eco/src/model/ebu_model.sv",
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
