{
 "top": "wob_slice",
 "files": [
  "rtl/common/wob_pkg.sv",
  "rtl/common/wob_sync.sv",
  "rtl/common/wob_reset_sync.sv",
  "rtl/common/wob_clock_gate.sv",
  "rtl/common/wob_sram_64x64.sv",
  "rtl/common/wob_sram_128x64.sv",
  "rtl/slice/wob_slice.sv",
  "rtl/slice/wob_slice_advert.sv",
  "rtl/slice/wob_slice_egress.sv",
  "rtl/slice/wob_slice_field.sv",
  "rtl/slice/wob_slice_fifo.sv",
  "rtl/slice/wob_slice_hop.sv",
  "rtl/slice/wob_slice_links.sv",
  "rtl/slice/wob_slice_pick.sv",
  "rtl/slice/wob_slice_slots.sv",
  "rtl/slice/wob_slice_store.sv",
  "rtl/slice/wob_slice_streams.sv",
  "rtl/slice/wob_slice_window.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "wob_tb",
  "files": [
   "rtl/top/wob.sv",
   "rtl/top/wob_csr.sv",
   "rtl/top/wob_ingress.sv",
   "rtl/top/wob_iommu_port.sv",
   "rtl/top/wob_merge.sv",
   "rtl/top/wob_page_table.sv",
   "rtl/top/wob_slot_manager.sv",
   "tb/wob_tb_pkg.sv",
   "tb/wob_tb_root_port.sv",
   "tb/wob_tb_iommu.sv",
   "tb/wob_tb_fabric.sv",
   "tb/wob_tb_register_port.sv",
   "tb/wob_tb_scoreboard.sv",
   "tb/wob_tb_port_checks.sv",
   "tb/wob_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/identities.hex",
   "tests/cases/faults.hex",
   "tests/cases/reuse.hex",
   "tests/cases/protocol.hex"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=latency",
   "+test=one_stream",
   "+test=recycle",
   "+test=race",
   "+test=case",
   "+test=protocol",
   "+test=backpressure",
   "+test=resets",
   "+test=registers",
   "+test=sweep",
   "+test=advert"
  ],
  "instance": "dut.u_slice0"
 },
 "spec": "doc/specification.rst",
 "model": "model/wob_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/wob_slice.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
