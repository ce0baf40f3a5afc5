{
 "top": "nce_tile",
 "files": [
  "rtl/nce_clkgate.v",
  "rtl/nce_regfile.v",
  "rtl/nce_cordic.v",
  "rtl/nce_lane.v",
  "rtl/nce_sweep_ctl.v",
  "rtl/nce_cmul.v",
  "rtl/nce_acc.v",
  "rtl/nce_norm.v",
  "rtl/nce_divider.v",
  "rtl/nce_shrink.v",
  "rtl/nce_invroot.v",
  "rtl/nce_whiten.v",
  "rtl/nce_tile_fifo.v",
  "rtl/nce_tile_ctrl.v",
  "rtl/nce_tile.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.904,
   "target_ns": 0.904
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "nce_tile_tb",
  "files": [
   "tb/nce_tile_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=cases",
   "+test=cases +seed=2",
   "+test=cap +cap=1",
   "+test=cap +cap=2",
   "+test=cap +cap=3",
   "+test=cap +cap=4",
   "+test=cap +cap=5",
   "+test=bench",
   "+test=back_to_back",
   "+test=reset"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/nce_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/nce_tile/config.mk",
  "sdc": [
   "constraints/nce_tile_func.sdc"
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