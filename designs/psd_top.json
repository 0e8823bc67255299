{
 "top": "psd_top",
 "files": [
  "rtl/psd_sync.sv",
  "rtl/psd_clock_gate.sv",
  "rtl/psd_revision.sv",
  "rtl/psd_compare_sign.sv",
  "rtl/psd_acs.sv",
  "rtl/psd_window.sv",
  "rtl/psd_farrow.sv",
  "rtl/psd_gain.sv",
  "rtl/psd_branch.sv",
  "rtl/psd_tile.sv",
  "rtl/psd_equalizer.sv",
  "rtl/psd_target.sv",
  "rtl/psd_pick.sv",
  "rtl/psd_output.sv",
  "rtl/psd_apb.sv",
  "rtl/psd_control.sv",
  "rtl/psd_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8,
   "target_ns": 0.8
  },
  {
   "port": "pclk",
   "period_ns": 10,
   "target_ns": 10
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
  "top": "psd_tb",
  "files": [
   "tb/psd_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=reset_clk",
   "+test=reset_pclk",
   "+test=gate_gap",
   "+test=gate_short",
   "+test=apb",
   "+test=ties",
   "+test=defect",
   "+test=noisy",
   "+test=config_mid",
   "+test=phases",
   "+test=loops"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/psd_model.py",
 "macros": [
  "psd_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "constraints/psd_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}