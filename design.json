{
  "top": "rxe_cluster",
  "files": [
    "rtl/common/rxe_size_pkg.sv",
    "rtl/common/rxe_clkgate.sv",
    "rtl/common/rxe_reset_sync.sv",
    "rtl/common/rxe_sram_256x128.sv",
    "rtl/common/rxe_sram_256x32.sv",
    "rtl/tile/rxe_context_swap.sv",
    "rtl/tile/rxe_counter.sv",
    "rtl/tile/rxe_first_set.sv",
    "rtl/tile/rxe_flow_state.sv",
    "rtl/tile/rxe_prefix_compare.sv",
    "rtl/tile/rxe_prefix_adder.sv",
    "rtl/tile/rxe_report_queue.sv",
    "rtl/tile/rxe_rule_image.sv",
    "rtl/tile/rxe_state_segment.sv",
    "rtl/tile/rxe_tile.sv",
    "rtl/tile/rxe_tile_control.sv",
    "rtl/tile/rxe_tile_inputs.sv",
    "rtl/cluster/rxe_cluster.sv",
    "rtl/cluster/rxe_cluster_channel.sv",
    "rtl/cluster/rxe_cluster_config.sv",
    "rtl/cluster/rxe_cluster_dispatch.sv",
    "rtl/cluster/rxe_cluster_feed.sv",
    "rtl/cluster/rxe_cluster_ingress.sv",
    "rtl/cluster/rxe_cluster_merge.sv",
    "rtl/cluster/rxe_cluster_store.sv",
    "rtl/cluster/rxe_cluster_swap_bus.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rxe_cluster_tb",
    "files": [
      "tb/rxe_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +verilator+rand+reset+1",
      "+test=counters +verilator+rand+reset+2 +verilator+seed+2",
      "+test=switches +verilator+rand+reset+1",
      "+test=clears +verilator+rand+reset+2 +verilator+seed+3",
      "+test=config +verilator+rand+reset+2 +verilator+seed+4",
      "+test=disabled +verilator+rand+reset+1",
      "+test=backpressure +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+6",
      "+test=nextlane +verilator+rand+reset+1",
      "+test=random +verilator+rand+reset+2 +verilator+seed+7",
      "+test=channels +verilator+rand+reset+1",
      "+test=reset +test_mode_release"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "rxe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxe_cluster/config.tcl",
    "sdc": [
      "constraints/rxe_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
