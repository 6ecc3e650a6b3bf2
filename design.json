{
 "top": "rlu",
 "files": [
  "rtl/rlu_ack.v",
  "rtl/rlu_ack_lane.v",
  "rtl/rlu_axil.v",
  "rtl/rlu_bitmap.v",
  "rtl/rlu_block_match.v",
  "rtl/rlu_catchup.v",
  "rtl/rlu_clock_gate.v",
  "rtl/rlu_commit.v",
  "rtl/rlu_first_zero.v",
  "rtl/rlu_ingress.v",
  "rtl/rlu_lead_match.v",
  "rtl/rlu_live.v",
  "rtl/rlu_log_end_terms.v",
  "rtl/rlu_log.v",
  "rtl/rlu_quorum.v",
  "rtl/rlu_regs.v",
  "rtl/rlu_reset_tree.v",
  "rtl/rlu_sram_bitmap.v",
  "rtl/rlu_sram_hdr.v",
  "rtl/rlu_sram_log.v",
  "rtl/rlu.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.941176,
   "target_ns": 0.941176
  },
  {
   "port": "cfg_clk",
   "period_ns": 1.882353,
   "target_ns": 1.882353
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "rlu_tb",
  "files": [
   "model/rlu_ref.sv",
   "tb/rlu_tb.sv"
  ],
  "inc": [
   "tb",
   "model"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=latency +seed=2",
   "+test=backlog +seed=3",
   "+test=stale +seed=4",
   "+test=wrap +seed=5",
   "+test=gaps +seed=6",
   "+test=resets +seed=7",
   "+test=regs +seed=8",
   "+test=loss +seed=9",
   "+test=model +seed=10",
   "+test=config +seed=11",
   "+test=errors +seed=12"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/rlu_ref.sv",
 "macros": [
  "fakeram7_256x256",
  "fakeram_256x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/synth/config.mk",
  "sdc": [
   "constraints/rlu_func.sdc"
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