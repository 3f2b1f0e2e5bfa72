{
 "top": "atu_slice",
 "files": [
  "build/eco/src/rtl/common/atu_pkg.sv",
  "build/eco/src/rtl/common/atu_clock_gate.sv",
  "build/eco/src/rtl/common/atu_skid.sv",
  "build/eco/src/rtl/common/atu_sram_256x32.sv",
  "build/eco/src/rtl/common/atu_sram_256x64.sv",
  "build/eco/src/rtl/common/atu_sram_64x256.sv",
  "build/eco/src/rtl/slice/atu_ecc_decode.sv",
  "build/eco/src/rtl/slice/atu_ecc_encode.sv",
  "build/eco/src/rtl/slice/atu_slice.sv",
  "build/eco/src/rtl/slice/atu_slice_cache.sv",
  "build/eco/src/rtl/slice/atu_slice_drain.sv",
  "build/eco/src/rtl/slice/atu_slice_queue.sv",
  "build/eco/src/rtl/slice/atu_slice_response.sv",
  "build/eco/src/rtl/slice/atu_slice_steer.sv",
  "build/eco/src/rtl/slice/atu_slice_table.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8889,
   "target_ns": 0.8889
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "atu_tb",
  "files": [
   "build/eco/src/rtl/common/atu_pkg.sv",
   "build/eco/src/rtl/common/atu_clock_gate.sv",
   "build/eco/src/rtl/common/atu_skid.sv",
   "build/eco/src/rtl/common/atu_sram_256x32.sv",
   "build/eco/src/rtl/common/atu_sram_256x64.sv",
   "build/eco/src/rtl/common/atu_sram_64x256.sv",
   "build/eco/src/rtl/slice/atu_ecc_decode.sv",
   "build/eco/src/rtl/slice/atu_ecc_encode.sv",
   "build/eco/src/rtl/slice/atu_slice.sv",
   "build/eco/src/rtl/slice/atu_slice_cache.sv",
   "build/eco/src/rtl/slice/atu_slice_drain.sv",
   "build/eco/src/rtl/slice/atu_slice_queue.sv",
   "build/eco/src/rtl/slice/atu_slice_response.sv",
   "build/eco/src/rtl/slice/atu_slice_steer.sv",
   "build/eco/src/rtl/slice/atu_slice_table.sv",
   "build/eco/src/rtl/top/atu_axil_slave.sv",
   "build/eco/src/rtl/top/atu_broadcast.sv",
   "build/eco/src/rtl/top/atu_copy_channel.sv",
   "build/eco/src/rtl/top/atu_copy_engine.sv",
   "build/eco/src/rtl/top/atu_ctrl.sv",
   "build/eco/src/rtl/top/atu_ctrl_error_counter.sv",
   "build/eco/src/rtl/top/atu_egress_xbar.sv",
   "build/eco/src/rtl/top/atu_regs.sv",
   "build/eco/src/rtl/top/atu_req_xbar.sv",
   "build/eco/src/rtl/top/atu_reset.sv",
   "build/eco/src/rtl/top/atu_rsp_xbar.sv",
   "build/eco/src/rtl/top/atu_staging_buffer.sv",
   "build/eco/src/rtl/top/atu_table_port.sv",
   "build/eco/src/rtl/top/atu_top.sv",
   "build/eco/src/rtl/top/atu_xbar_arbiter.sv",
   "build/eco/src/rtl/top/atu_xbar_channel.sv",
   "build/eco/src/rtl/top/atu_xbar_merge.sv",
   "build/eco/src/rtl/top/atu_xbar_queue.sv",
   "build/eco/src/tb/atu_tb_pkg.sv",
   "build/eco/src/tb/atu_ref_model.sv",
   "build/eco/src/tb/atu_tb_axi.sv",
   "build/eco/src/tb/atu_tb_media.sv",
   "build/eco/src/tb/atu_tb.sv"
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
  "instance": "dut.u_slice0",
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "build/eco/src/tb/atu_ref_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x32",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/atu_slice/config.mk",
  "sdc": [
   "constraints/atu_slice_func.sdc"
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
