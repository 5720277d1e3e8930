{
  "top": "etm_top",
  "files": [
    "build/etm_top_mcast_floor/src/rtl/etm_pkg.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_clock_gate.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_ram_1r1w_64x64.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_part_config.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_part_free_list.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_part_link_array.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_part_queue_table.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_part_ingress.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_part_store.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_part_charge_adder.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_part_port_scheduler.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_part_port_arbiter.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_part_dequeue.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_part_transmit.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_partition.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_sync.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_reset_sync.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_ram_1rw_256x64.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_tod.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_fabric_rx.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_config.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_repl_queue.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_mcast_walker.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_steer.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_credit_gen.sv",
    "build/etm_top_mcast_floor/src/rtl/etm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "tod_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tod_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "etm_tb",
    "files": [
      "build/etm_top_mcast_floor/src/tb/etm_ref_model.sv",
      "build/etm_top_mcast_floor/src/tb/etm_bench.sv",
      "build/etm_top_mcast_floor/src/tb/etm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=multicast",
      "+test=config",
      "+test=credit",
      "+test=drops",
      "+test=core_reset +verilator+rand+reset+2",
      "+test=tod_reset",
      "+test=tx_patterns",
      "+test=pointer",
      "+test=random +seed=1",
      "+test=counterexamples"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/etm_top_mcast_floor/src/tb/etm_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "etm_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/etm_top.mk",
    "sdc": [
      "constraints/etm_top.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dequeue_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
