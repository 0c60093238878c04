{
  "top": "cd_tracker",
  "files": [
    "rtl/lookup_table_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/bank_memory.sv",
    "rtl/history_memory.sv",
    "rtl/tap_ingest.sv",
    "rtl/stage_sequencer.sv",
    "rtl/permutation_network.sv",
    "rtl/butterfly.sv",
    "rtl/cost_lane.sv",
    "rtl/chirp_accumulator.sv",
    "rtl/coefficient_generator.sv",
    "rtl/coefficient_port.sv",
    "rtl/loop_filter.sv",
    "rtl/ring_node.sv",
    "rtl/config_sync.sv",
    "rtl/status_sync.sv",
    "rtl/cd_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cd_tracker_tb",
    "files": [
      "tb/bulk_filter_model.sv",
      "tb/ring_driver.sv",
      "tb/cd_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload_1g25",
      "+test=resets",
      "+test=history",
      "+test=window",
      "+test=loop",
      "+test=protocol",
      "+test=extremes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cd_tracker_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/cd_tracker_1g25_func.sdc"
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
