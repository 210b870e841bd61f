{
  "top": "ufd_tile",
  "files": [
    "rtl/common/ufd_pkg.sv",
    "rtl/common/ufd_clock_gate.sv",
    "rtl/common/ufd_sync.sv",
    "rtl/tile/ufd_graph_pkg.sv",
    "rtl/tile/ufd_edge_scan.sv",
    "rtl/tile/ufd_find_union.sv",
    "rtl/tile/ufd_growth_array.sv",
    "rtl/tile/ufd_job_control.sv",
    "rtl/tile/ufd_link_interface.sv",
    "rtl/tile/ufd_peel_unit.sv",
    "rtl/tile/ufd_tile.sv",
    "rtl/tile/ufd_vertex_array.sv"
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
    "top": "ufd_pool_tb",
    "files": [
      "rtl/pool/ufd_clock_mux.sv",
      "rtl/pool/ufd_context_ram.sv",
      "rtl/pool/ufd_context_store.sv",
      "rtl/pool/ufd_counters.sv",
      "rtl/pool/ufd_dispatch_entry.sv",
      "rtl/pool/ufd_dispatcher.sv",
      "rtl/pool/ufd_frame_ram.sv",
      "rtl/pool/ufd_frame_unit.sv",
      "rtl/pool/ufd_ingress.sv",
      "rtl/pool/ufd_loader.sv",
      "rtl/pool/ufd_pool.sv",
      "rtl/pool/ufd_receive_buffer.sv",
      "rtl/pool/ufd_regs.sv",
      "rtl/pool/ufd_reset_sync.sv",
      "rtl/pool/ufd_result.sv",
      "rtl/pool/ufd_ring.sv",
      "rtl/pool/ufd_ring_ram.sv",
      "rtl/pool/ufd_test_control.sv",
      "rtl/pool/ufd_tile_link.sv",
      "rtl/pool/ufd_tournament.sv",
      "tb/ufd_bench_pkg.sv",
      "tb/ufd_port_monitor.sv",
      "tb/ufd_pool_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=load90",
      "+test=preempt",
      "+test=dense",
      "+test=dense_all",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=frame_port",
      "+test=overflow",
      "+test=ahb",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ufd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ufd_tile/config.mk",
    "sdc": [
      "constraints/ufd_tile/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_job",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
