{
 "top": "psd_tile",
 "files": [
  "rtl/psd_sync.sv",
  "rtl/psd_clock_gate.sv",
  "rtl/psd_compare_sign.sv",
  "rtl/psd_acs.sv",
  "rtl/psd_window.sv",
  "rtl/psd_farrow.sv",
  "rtl/psd_gain.sv",
  "rtl/psd_branch.sv",
  "rtl/psd_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8,
   "target_ns": 0.8
  }
 ],
 "reset": {
  "port": "rst",
  "active": "high",
  "sync": true
 },
 "bench": {
  "top": "psd_tile_tb",
  "files": [
   "tb/psd_tile_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "plusargs": [
   "+test=basic",
   "+test=reset",
   "+test=ties",
   "+test=loops",
   "+test=cleared"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/psd_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/tile/config.mk",
  "sdc": [
   "constraints/psd_tile_func.sdc"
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