{
 "top": "nce_top",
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
  "rtl/nce_tile.v",
  "rtl/nce_sync.v",
  "rtl/nce_reset_sync.v",
  "rtl/nce_cdc_handshake.v",
  "rtl/nce_apb_regs.v",
  "rtl/nce_core_regs.v",
  "rtl/nce_sram_256x64.v",
  "rtl/nce_axis_in.v",
  "rtl/nce_beam_select.v",
  "rtl/nce_in_buffer.v",
  "rtl/nce_dispatch.v",
  "rtl/nce_collect.v",
  "rtl/nce_out_buffer.v",
  "rtl/nce_axis_out.v",
  "rtl/nce_chest_pipe.v",
  "rtl/nce_top.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.904,
   "target_ns": 0.904
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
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
  "top": "nce_top_tb",
  "files": [
   "tb/nce_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=config",
   "+test=framing",
   "+test=pressure",
   "+test=core_reset",
   "+test=reset_width",
   "+test=apb_reset",
   "+test=cases",
   "+test=cases +seed=2"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/nce_model.py",
 "macros": [
  "fakeram_256x64",
  "nce_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/nce_top/config.mk",
  "sdc": [
   "constraints/nce_top_func.sdc"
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