{
 "top": "atu_top",
 "files": [
  "rtl/common/atu_pkg.sv",
  "rtl/common/atu_clock_gate.sv",
  "rtl/common/atu_skid.sv",
  "rtl/common/atu_sram_256x32.sv",
  "rtl/common/atu_sram_256x64.sv",
  "rtl/common/atu_sram_64x256.sv",
  "rtl/slice/atu_ecc_decode.sv",
  "rtl/slice/atu_ecc_encode.sv",
  "rtl/slice/atu_slice.sv",
  "rtl/slice/atu_slice_cache.sv",
  "rtl/slice/atu_slice_drain.sv",
  "rtl/slice/atu_slice_queue.sv",
  "rtl/slice/atu_slice_response.sv",
  "rtl/slice/atu_slice_steer.sv",
  "rtl/slice/atu_slice_table.sv",
  "rtl/top/atu_axil_slave.sv",
  "rtl/top/atu_broadcast.sv",
  "rtl/top/atu_copy_channel.sv",
  "rtl/top/atu_copy_engine.sv",
  "rtl/top/atu_ctrl.sv",
  "rtl/top/atu_ctrl_error_counter.sv",
  "rtl/top/atu_egress_xbar.sv",
  "rtl/top/atu_pin_station.sv",
  "rtl/top/atu_regs.sv",
  "rtl/top/atu_req_xbar.sv",
  "rtl/top/atu_reset.sv",
  "rtl/top/atu_rsp_xbar.sv",
  "rtl/top/atu_staging_buffer.sv",
  "rtl/top/atu_table_port.sv",
  "rtl/top/atu_top.sv",
  "rtl/top/atu_xbar_arbiter.sv",
  "rtl/top/atu_xbar_channel.sv",
  "rtl/top/atu_xbar_merge.sv",
  "rtl/top/atu_xbar_queue.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8889,
   "target_ns": 0.8889
  },
  {
   "port": "axi_clk",
   "period_ns": 1.7778,
   "target_ns": 1.7778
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
  }
 ],
 "bench": {
  "top": "atu_tb",
  "files": [
   "tb/atu_tb_pkg.sv",
   "tb/atu_ref_model.sv",
   "tb/atu_tb_axi.sv",
   "tb/atu_tb_media.sv",
   "tb/atu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=migration",
   "+test=resets",
   "+test=faults",
   "+test=backpressure",
   "+test=onebank",
   "+test=dirwrite",
   "+test=tablewrites",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=scenarios"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "tb/atu_ref_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x32",
  "fakeram7_64x256",
  "atu_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/atu_top/config.mk",
  "sdc": [
   "constraints/atu_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "translations_per_kcycle",
  "claimed": 4000
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}