{
 "top": "keygen_top",
 "files": [
  "rtl/clock_gate.sv",
  "rtl/byte_crossbar.sv",
  "rtl/range_encoder.sv",
  "rtl/prefix_mask.sv",
  "rtl/key_splitter.sv",
  "rtl/tile_config.sv",
  "rtl/keygen_tile.sv",
  "rtl/sync_cell.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_mux.sv",
  "rtl/clock_buf.sv",
  "rtl/clock_inv.sv",
  "rtl/sram_64x256.sv",
  "rtl/profile_memory.sv",
  "rtl/word_register.sv",
  "rtl/field_ingress.sv",
  "rtl/config_access.sv",
  "rtl/axi_slave.sv",
  "rtl/mbist_controller.sv",
  "rtl/key_egress.sv",
  "rtl/test_controller.sv",
  "rtl/keygen_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.714,
   "target_ns": 0.714
  },
  {
   "port": "axi_clk",
   "period_ns": 1.428,
   "target_ns": 1.428
  },
  {
   "port": "test_clk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "axi_rst_n",
   "active": "low",
   "sync": true
  },
  {
   "port": "test_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "keygen_tb",
  "files": [
   "tb/keygen_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=shift",
   "+test=resets",
   "+test=axi",
   "+test=back_to_back",
   "+test=commands",
   "+test=mbist",
   "+test=ranges",
   "+test=splitter",
   "+test=random",
   "+test=reset_copy",
   "+test=mode_change"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/keygen_model.py",
 "macros": [
  "fakeram7_64x256",
  "keygen_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "constraints/top/func.sdc"
  ]
 },
 "goal": {
  "figure": "throughput_gpps",
  "claimed": 1.4
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
