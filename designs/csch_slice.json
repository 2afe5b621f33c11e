{
  "top": "csch_slice",
  "files": [
    "rtl/csch_clock_gate.v",
    "rtl/csch_sram_256x32.v",
    "rtl/csch_sram_256x64.v",
    "rtl/csch_slice_admission.v",
    "rtl/csch_slice_apply.v",
    "rtl/csch_slice_bound_compare.v",
    "rtl/csch_slice_find_first.v",
    "rtl/csch_slice_ingress.v",
    "rtl/csch_slice_memory.v",
    "rtl/csch_slice_pick.v",
    "rtl/csch_slice_pick_port.v",
    "rtl/csch_slice_refresh.v",
    "rtl/csch_slice_registers.v",
    "rtl/csch_slice_report_buffer.v",
    "rtl/csch_slice_window.v",
    "rtl/csch_slice.v"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "csch_tb",
    "files": [
      "rtl/csch_reset_sync.v",
      "rtl/csch_sync2.v",
      "rtl/csch_grant_buffer.v",
      "rtl/csch_grant_config.v",
      "rtl/csch_grant_lane.v",
      "rtl/csch_grant_select.v",
      "rtl/csch_grant.v",
      "rtl/csch_ring_node_core.v",
      "rtl/csch_ring_node_ring.v",
      "rtl/csch_ring_node.v",
      "rtl/csch_top_credit_return.v",
      "rtl/csch_top_distribute.v",
      "rtl/csch_top_drop_counter.v",
      "rtl/csch_top_enq_in.v",
      "rtl/csch_top_fifo.v",
      "rtl/csch_top_grant_out.v",
      "rtl/csch_top_merge_lane.v",
      "rtl/csch_top_occ_in.v",
      "rtl/csch_top_registers.v",
      "rtl/csch_top_report_in.v",
      "rtl/csch_top_report_queue.v",
      "rtl/csch_top_reset.v",
      "rtl/csch_top_thru_stage.v",
      "rtl/csch_top.v",
      "tb/csch_tb_pkg.sv",
      "tb/csch_reference.sv",
      "tb/csch_fabric.sv",
      "tb/csch_ring_master.sv",
      "tb/csch_ring_timing.sv",
      "tb/csch_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=1",
      "+test=release +seed=1",
      "+test=hot_bank +seed=1",
      "+test=bound +seed=1",
      "+test=invalid +seed=1",
      "+test=wrap +seed=1",
      "+test=single_lane +seed=1",
      "+test=resets +seed=1",
      "+test=reset_ring +seed=1",
      "+test=ring +seed=1",
      "+test=corners +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/csch_reference.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/csch_slice/config.mk", "sdc": ["constraints/csch_slice.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
